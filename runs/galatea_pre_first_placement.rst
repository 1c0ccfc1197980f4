..
   ===========================================================================
   galatea_pre_first_placement.rst : first placement of the top level
   ===========================================================================

==========================================
Top level: first synthesis and placement
==========================================

The first synthesis of the top, with the slice as a macro timed by its
placement-stage Liberty view, and the first placement of the spine between
the eight slices. Timing is at SS with ideal clocks, OCV derates, 27 ps of
uncertainty and the port budgets of the specification.

1 Result
========

The figures of the run are given below.

=============================== =====================================
Figure                          Value
=============================== =====================================
die                             235.44 x 652.59 um
slice placement                 left column R0 at x = 0, right column
                                MY at x = 137.724; rows from y = 20.16
                                at a pitch of 160.128 um
channels between slice rows     8.118 um
spine cells                     25,556, of which 8,961 registers
setup WNS / TNS                 -109.6 ps / -4,599.8 ps
failing setup endpoints         142
hold, ideal clocks              -5.4 ps, not repaired before the tree
=============================== =====================================

2 Failing paths
===============

The worst paths are listed below, from the placement report.

========== ============================================== ==========================================
Slack      Path                                           Cause
========== ============================================== ==========================================
-109.6 ps  J: row ready to egress order                   about 15 levels of logic, fanouts of 22
                                                          to 28
-107.9 ps  slice ``eg_data`` pin to row bank egress head  the slice's view gives 645 ps from clock
                                                          to output with a 381 ps slew: the slice's
                                                          outputs are driven weakly
-90.6 ps   ``eg_ready`` port to the foot's egress         400 ps outside, then an enable buffered to
           registers                                      about 270 registers and a multiplexer
-80.5 ps   J: egress order to egress head                 logic in J
========== ============================================== ==========================================

Three placement seeds moved WNS between -153 and -195 ps before the slice
views were renewed, and a pin order that put each bus's valid and ready in
the middle of its data made the mean worse (-235 against -178 ps), so the
pin order was kept. These are causes in the RTL and in the slice's port
drive, not in the floorplan.

3 Fix that follows
==================

The slice gets a buffer at every input pin and a strong buffer at every
output pin, with an output load for the wire to the row bank. J computes its
next egress selection a cycle ahead from registered state, and ``eg_ready``
reaches only the enable of a clock gate in front of the foot's egress
registers.

4 Not checked
=============

Hold at FF, shift mode, the clock tree and routing were not run.
