..
   ===========================================================================
   pre_slice_first_synthesis.rst : first full synthesis and placement of the slice
   ===========================================================================

======================================
Slice: first synthesis and placement
======================================

The first synthesis of the complete slice RTL, with ``FWD_ENTRIES`` = 8,
sets the slice's cell count and outline. It ran at SS with RVT, LVT and SLVT
cells, registers kept by name and polarity, and the functional constraints.
The flow then went on through the floorplan, the scan flop swap, global
placement, the scan chains, electrical repair and legal placement.

1 Synthesis
===========

Synthesis estimated that the 889 ps clock is met with 4 ps to spare after
layout, for 6,832 um2 including the SRAMs. The cell counts of the netlist are given below. The four SRAMs are not
counted as cells.

=============================== ========
Count                           Value
=============================== ========
all cells                       26,405
cells without buffers and ties  26,397
registers                       7,399
clock gates                     8
SLVT cells                      986 (3.7%)
=============================== ========

2 Floorplan and placement
=========================

The outline comes from 4,079 um2 of cells, 539 um2 that the scan swap adds
and 2,809 um2 of SRAM at 53% utilization. The results at placement are given
below. Timing is at SS with ideal clocks, OCV derates, uncertainty and the
port budgets in force.

=============================== =================================
Figure                          Value
=============================== =================================
core                            93.64 x 149.85 um
die                             97.72 x 152.01 um
utilization after placement     54.7% (cells, taps and SRAMs)
scan flops                      7,395 in four ``clk`` chains of
                                1,811 to 1,814 and one ``ring_clk``
                                chain of 142
setup WNS / TNS                 +52.7 ps / 0 ps
worst setup path                ``u_op_queue.issue_q[88]`` to
                                ``u_hazard_tracker.end_q[95]``
hold at SS, ideal clocks        -12.1 ps, not repaired before the
                                clock tree
=============================== =================================

The placed netlist, with ``scan_en`` held at 0 and the scan outputs left
out, was proved equivalent to the RTL, and the floorplan check passed. The
early sign-off run could not run on the slice's configuration, which has no
design file and no port budgets yet. With both supplied it passed its
constraint, exception and tap checks.

3 Seven forwarding entries
==========================

Synthesis of each value of ``FWD_ENTRIES`` gave the counts in the
implementation specification, section 3.3, and 7 came nearest 26,000 cells.
The rerun with 7 entries (``make ci-slice``) gave the figures below.

=============================== ========
Figure                          Value
=============================== ========
cells                           25,838
registers                       7,207
placed area                     7,529 um2 (55%)
setup WNS / TNS at placement    +34.0 ps / 0 ps
hold, ideal clocks              -9.7 ps
=============================== ========

The floorplan check, the equivalence proof and the early sign-off run
passed on this placement.
