..
   ===========================================================================
   pre_slice_first_layout.rst : first clock tree, routing and GDS of the slice
   ===========================================================================

==============================
Slice: first complete layout
==============================

The placed slice (run 4 of the runs table) was taken through the clock
trees, hold and setup repair, global and detailed routing, fill,
extraction and the GDS merge, and then through a whole sign-off run. The
stages are ``make slice-cts``, ``make slice-route`` and ``make slice-final``,
which write the database, DEF, netlist, SPEF, abstract LEF, GDS and one
Liberty view per corner to ``build/pre_slice/final/``. Repair loads SS and
FF together, with a hold margin of 10 ps.

1 Clock trees
=============

``clk`` and ``ring_clk`` each get a tree of SLVT buffers (BUFx4 to BUFx12f,
BUFx16f at the root) with a skew bound of 50 ps, and clock wires are
estimated on M5. The four SRAM clock pins are taken off ``clk`` before the
tree is built and then each is joined to the input net of the nearest leaf
buffer of the ungated tree, one buffer ahead of the registers around it.
The tree builder reported the lines below.

.. code-block:: text

   [INFO CTS-0901]  Latency 175.9 - 193.1 ps, skew 17.2 ps, largest slew at a register 43.8 ps, wire 13220 um
   [INFO CTS-0901]  Latency 89.5 - 91.3 ps, skew 1.9 ps, largest slew at a register 30.8 ps, wire 289 um
   [WARNING CTS-0927] clk reaches a clock gate or divider 137.6 ps before its last register.

The ``clk`` tree counted 7,064 sinks, the registers behind the eight clock
gates among them, and ``ring_clk`` got 6 buffers for its 144 registers.
``scan_en`` reaches its 7,204 scan enable pins through a tree of 370
buffers and inverters with a fanout of at most 45.

The eight clock gates sit high in the tree, so their enables are timed
against an early clock. Timing reports therefore show up to 150 ps of
"setup skew" to a gate's clock pin, which is a gating check and not skew
between registers.

2 Routing
=========

Signals route on M2 to M6 and clocks on M4 to M6. Global routing with a
capacity adjustment of 0.25 ended with 18 gcell edges over the adjusted
capacity and free tracks on all of them, so no edge overflowed. The
detailed router converged from 3,353 markers in its first pass to none in
its sixth. After fill no marker was left.

.. code-block:: text

   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DPL-0001] Placed 185590 filler instances.

ASAP7 states no antenna rules, so neither an antenna check nor a repair
was run by the flow.

3 Results
=========

The figures at each stage are given below. The clock-tree and global-route
figures come from one session with SS and FF loaded, so setup is that of SS
and hold that of FF. The routed figures come from one session per corner
on the extracted SPEF. Insertion delay is the latest register arrival of
``clk`` at SS with the 5% late derate.

=================================== ============ ============ ============
Figure                              Clock tree   Global route Routed
=================================== ============ ============ ============
setup WNS at SS                     +17.9 ps     +12.6 ps     +15.7 ps
setup TNS at SS                     0            0            0
hold WNS at FF                      +9.9 ps      +11.2 ps     +8.9 ps
hold WNS at SS                      n/a          n/a          +28.1 ps
setup WNS at FF                     n/a          n/a          +272.6 ps
``clk`` insertion delay at SS       229.5 ps     n/a          211.9 ps
``clk`` arrival spread at SS        74.9 ps      n/a          78.2 ps
global route overflow               n/a          0            0
DRC markers                         n/a          n/a          0
design area, with SRAMs and taps    7,792 um2    n/a          7,859 um2
=================================== ============ ============ ============

The arrival spread is the latest late arrival less the earliest early one,
so it holds the 10% between the derates as well as the skew. Its earliest
pin at SS is an SRAM clock pin (133.7 ps), as intended.

The cell figures of the routed netlist (without taps and fillers) are
given below.

=================================== ===================================
Figure                              Value
=================================== ===================================
cells                               31,152, of 4,984 um2
hold buffers                        2,770 (BUFx2 and BUFx4), 220.5 um2,
                                    4.4% of cell area (limit 8%)
SLVT cells                          533, 1.7% (limit 25%)
clock buffers                       257 on ``clk`` and ``ring_clk``
utilization                         57% of the core
=================================== ===================================

About two thirds of the hold-buffer chains end at a flop's scan input,
on the short scan paths between neighbouring flops. The scan flop's hold
check at its scan input holds whatever the scan enable, so these paths are
repaired at FF in functional mode too.

4 Sign-off
==========

The whole sign-off run of the routed slice ended OPEN, with 26 checks
passed and two open. Every check that the layout reaches passed: placement, grid, routing, drc, lvs, macros, ir, power,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, equiv, rtl, gatesim and structure. The figures that it gave are
listed below.

=================================== ===================================
Figure                              Value
=================================== ===================================
setup slack, functional mode, SS    +25.0 ps
hold slack, functional mode, FF     +8.0 ps
hold slack, functional mode, SS     +27.9 ps
mean ``clk`` arrival at SS          168.2 ps
clock skew                          38.9 ps
port skew                           19.5 ps
clock slew                          33.1 ps
IR drop                             0.53% (3.7 mV)
power                               30.4 mW, 18.7 mW of it in SRAMs
DRC markers                         0, with 16,120 markers of rules
                                    that stock blocks break too
=================================== ===================================

Two checks remain open, as listed below.

============ ===============================================================
Check        Finding
============ ===============================================================
crossings    100 crossings of the ring node between ``clk`` and
             ``ring_clk`` (the request and acknowledge synchronizers, the
             status snapshot and the CONTROL copy) have no crossing entry
             in the sign-off configuration
record       the table of sign-off runs has no row for the slice until a
             run made with ``--record`` is committed
============ ===============================================================

5 Not checked
=============

The SRAM has no layout in the kit, so it stays an empty cell in the GDS,
and drc and lvs take it as a black box at its LEF pins. The kit's DRC deck
ran on 36 of the 160 windows of the die. Timing of paths through the SRAM
uses its typical view at every corner, with the 10% derate. Only one set of
RC rules exists, which serves SS and FF alike. The slice was not timed
flat inside the top level.
