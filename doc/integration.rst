..
   ===========================================================================
   integration.rst : notes for chip integration
   ===========================================================================

================================
Galatea-PRE integration notes
================================

Galatea-PRE is delivered as one hard block, ``galatea_pre``, which contains
eight copies of the hardened slice ``pre_slice`` in four rows around a
vertical spine. The NIC places one engine per port. The behaviour at the
ports is given in the interface specification (*Galatea-PRE interface
specification*). This document gives what chip integration needs beyond it:
the views, pins, clocks, resets, test controls, timing and power figures,
and what sign-off has not covered.

1 Levels and views
==================

1.1 Files
---------

``make handoff`` builds the views below into ``build/handoff/``. None of
them is committed. The top's abstract and timing views treat the slices as
part of the block, and the slice's views are delivered as well so that the
block can be timed flat.

=============================== ============ ====================================
File                            Level        Corner or mode
=============================== ============ ====================================
``galatea_pre.gds``             top          layout with the routed slice and the
                                             kit's cells merged in
``pre_slice.gds``               slice        layout of the routed slice
``galatea_pre.lef``             top          abstract, signal pins on M5 and M7,
                                             supply pins on M9
``pre_slice.lef``               slice        abstract, pins on M4 and M6
``galatea_pre_ss.lib``          top          SS, 0.63 V, 100 C, functional mode
``galatea_pre_tt.lib``          top          TT, 0.70 V, 25 C, functional mode
``galatea_pre_ff.lib``          top          FF, 0.77 V, 0 C, functional mode
``pre_slice_ss.lib``,           slice        SS, TT and FF as for the top,
``_tt.lib``, ``_ff.lib``                     functional mode
``galatea_pre.v``               top          routed netlist, slices as instances
``pre_slice.v``                 slice        routed netlist
``galatea_pre.spef``            top          extracted parasitics, every corner
``pre_slice.spef``              slice        extracted parasitics, every corner
``galatea_pre_func.sdc``        top          functional mode
``galatea_pre_shift.sdc``       top          scan shift mode
``pre_slice_func.sdc``          slice        functional mode
``pre_slice_shift.sdc``         slice        scan shift mode
``pre_slice_port_budgets.sdc``  slice        port budgets of the functional mode
``pre_slice_port_slack.csv``    slice        budgets and in-context slack of
                                             every slice port group (section 7)
``htree.tcl``                   top          H-tree script, both modes
=============================== ============ ====================================

1.2 Parasitics and corners
--------------------------

The kit's extraction rules hold a single RC model, with no process corner
of their own. Each level is extracted once, and its SPEF is the nominal
wiring that every corner reads: SS, TT and FF differ only in their cell
libraries. The Liberty views were written from the functional constraints
without the port driving cells, in one session per corner. Shift mode is
timed from the netlist, the SPEF and the shift constraints.

To time the block flat, link ``galatea_pre.v`` with ``pre_slice.v`` beneath
every slice instance, read ``galatea_pre.spef``, and read ``pre_slice.spef``
beneath each copy (``read_spef -path u_slice_N``). This is how the slack of
section 7 was measured.

2 Placement and pins
====================

2.1 Top
-------

The die is 233.8 x 650.2 um. Every port of ``galatea_pre`` lies on its south
edge, within 150 um centred on the spine, on M5 and M7. The order from west
to east is the core cluster's and is read by the top's pin script from the
data file ``flow/common/top_pin_order.txt``. ``clk`` enters at the middle of
the south edge. The block routes signals on M2 to M7 and carries only power
on M8 and M9, with straps at a pitch of 10.8 um. Supply must be brought in
on M9 over the whole block.

2.2 Slice
---------

Every signal pin and ``clk`` of ``pre_slice`` lies on its east edge, which
faces the spine, on M4 and M6. The order from south to north groups each bus
by byte lane and is read by the slice's floorplan from the data file
``flow/common/slice_pin_order.txt``. The left column places the slice in R0
and the right one in MY, so the same edge and the same south-to-north order
face the spine on both sides. The slice routes on M1 to M6.

3 Clocks
========

``clk`` (889 ps) is distributed by the H-tree of ``htree.tcl`` from the clock
pin to one tap per slice at the middle of the slice's spine edge. Its
vertical legs run on M7, and its horizontal legs inside the spine on M6.
``ring_clk`` (5 ns) has an ordinary tree and is asynchronous to ``clk``. In
scan shift mode both clocks run at 10 ns. The latency budget is 330 ps from
the clock pin to a slice clock pin and 230 ps inside the slice, 595 ps in
all (*Galatea-PRE implementation specification*, section 4.1).

.. generated clock-arrivals begin

The table below was generated by ``scripts/doc_tables/clock_ir.py`` from the
clock arrival sessions of run 34 of the top and run 18 of the slice. It gives
the arrival of the rising ``clk`` edge at each slice clock pin in ps from the
top's ``clk`` pin, with the 5% derates, and the earliest and latest arrival at
the slice's registers and SRAM clock pins from its own clock pin.

==================  ========  =======  ========  =======
Clock pin           SS early  SS late  FF early  FF late
==================  ========  =======  ========  =======
``u_slice_0/clk``   367.7     422.2    241.9     278.5
``u_slice_1/clk``   367.2     421.7    241.5     278.0
``u_slice_2/clk``   367.8     422.4    242.0     278.6
``u_slice_3/clk``   367.6     422.0    241.7     278.3
``u_slice_4/clk``   350.9     400.1    227.0     259.0
``u_slice_5/clk``   350.6     399.6    226.7     258.6
``u_slice_6/clk``   350.7     399.8    227.0     259.0
``u_slice_7/clk``   350.4     399.4    226.7     258.6
spread              17.4      22.9     15.3      20.0
slice pin to sinks  133.7     211.9    86.7      135.4
==================  ========  =======  ========  =======

.. generated clock-arrivals end

In the same sessions the latest sink of the block is a register of row bank
0 at 644.0 ps at SS, over the 595 ps limit, and the taps of rows 0 and 1
arrive about 22 ps after those of rows 2 and 3 (*Galatea-PRE layout target
measurements*, section 2).

4 Resets and bring-up
=====================

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, asserted asynchronously and released
synchronously inside the spine, and either may be asserted alone. The
minimum lengths and what each reset clears are given in *Galatea-PRE
interface specification*, section 1.2. The sequence below brings the block
up.

1. Start ``clk`` and ``ring_clk``. Both must run while their resets are
   asserted.
2. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``ring_rst_n`` low
   for at least 4 ``ring_clk`` cycles, then release them in any order.
3. Wait for ``in_ready`` and ``op_ready``, which rise at most 16 ``clk``
   cycles after the release. The ring accepts bytes from the 4th rising
   edge of ``ring_clk`` after ``ring_rst_n`` rises.
4. Hold ``scan_en`` and ``test_mode`` low in functional mode.

5 Test
======

The test controls are static inputs on the south edge. Each is buffered at
its pin and distributed to both levels.

============= ============================================================
Port          Function
============= ============================================================
``test_mode`` 1 opens every clock gate but the slot allocator's and lets
              the synchronized resets follow ``rst_n`` and ``ring_rst_n``
              directly
``scan_en``   1 with ``test_mode`` = 1 shifts every register but the
              synchronizer stages, and opens the allocator's gate
============= ============================================================

The scan chains of both levels are listed below. Chains never mix clocks.

========== ============================= ===========================================
Level      Chain                         Content
========== ============================= ===========================================
slice      ``scan_in[0..3]`` to          the slice's ``clk`` registers in four chains
           ``scan_out[0..3]``
slice      ``scan_in[4]`` to             the slice's ``ring_clk`` registers
           ``scan_out[4]``
top        chain *k*, 0 to 7             a segment of the spine's ``clk`` registers,
                                         then the four ``clk`` chains of slice *k*
top        chain 8                       the spine's ring registers, then the ring
                                         chain of every slice
========== ============================= ===========================================

Each slice chain input enters through an AND with ``scan_en``, so that it
holds 0 outside shift. In functional mode ``scan_out`` is undefined.

6 Timing at the boundary
========================

The input and output delays below are the share of the cycle that lies
outside the block. They count from the mean clock arrival at the block's port
registers, at the slow corner with 5% on-chip variation. The core cluster
must sample ``rsp_*`` in every cycle, because the response port has no
ready.

============== ========================
Interface      Input and output delay
============== ========================
``in_*``       355 ps
``eg_*``       400 ps
``op_*``       480 ps
``rsp_*``      480 ps
ring           2.5 ns of ``ring_clk``
============== ========================

7 Slice ports
=============

Each slice talks only to its row bank. Slices 2k and 2k + 1 face row bank
R\ *k*, and row 0 lies next to the foot of the spine. The budgets are derived
in *Galatea-PRE implementation specification*, section 6.1. The slack is
that of the flat sessions with extracted parasitics of both levels, for the
paths that start or end at each slice copy's ports, so it includes the
top's wires and the row bank's registers.

.. generated slice-ports begin

The tables of this section were generated by
``scripts/doc_tables/port_tables.py`` from the slice's constraints of both
modes and the flat timing sessions of run 34 of the top and run 18 of the
slice (netlists build/galatea_pre/final/galatea_pre.v
build/pre_slice/final/pre_slice.v; parasitics
build/galatea_pre/final/galatea_pre.spef, build/pre_slice/final/pre_slice.spef
beneath each slice).

7.1 Worst over the eight copies
-------------------------------

The table below gives the worst slack of each port group over the eight slice
copies, in ps. A budget is the outside share of the cycle for the group's -max
input or output delay, counted from the mean clock arrival at the port
registers, and every -min delay is 0 unless a range is shown. The clock column
names the functional clock, and in shift mode both clocks run at 10 ns. No
path means that the pins are tied or unused in that mode.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +278.5    +232.5   +589.0    +85.2    +9389.5   +232.5   +9700.0   +85.2
ingress in        267   clk       300     3000    +128.2    +172.4   +513.4    +60.9    +9239.2   +172.4   +9624.4   +60.9
ingress out       1     clk       300     3000    +550.0    +115.9   +692.2    +60.9    +9661.0   +115.9   +9803.2   +60.9
op in             95    clk       300     3000    +105.4    +189.6   +485.9    +69.3    +9216.4   +189.6   +9596.9   +69.3
op out            1     clk       300     3000    +452.3    +192.0   +647.5    +96.4    +9563.3   +192.0   +9758.5   +96.4
response in       1     clk       300     3000    +141.9    +212.7   +492.7    +79.1    +9252.9   +212.7   +9603.7   +79.1
response out      73    clk       300     3000    +115.3    +56.3    +483.5    +36.6    +9226.3   +56.3    +9594.5   +36.6
egress in         1     clk       300     3000    +177.6    +210.7   +521.9    +77.1    +9288.6   +210.7   +9632.9   +77.1
egress out        268   clk       300     3000    +156.6    +55.6    +495.6    +21.9    +9267.6   +55.6    +9606.6   +21.9
slot reports out  6     clk       300     3000    +447.2    +134.8   +640.3    +76.3    +9558.2   +134.8   +9751.3   +76.3
scan 0 to 3 in    4     clk       300     3000    +335.6    +243.5   +602.4    +106.4   +8879.4   +243.5   +9382.6   +89.8
scan 0 to 3 out   4     clk       300     3000    +82.7     +243.5   +392.4    +106.4   +4293.7   +243.5   +4603.4   +106.4
control ring in   13    ring_clk  2500    3000    +3301.7   +243.1   +4127.3   +99.8    +8301.7   +243.1   +9127.3   +99.8
control ring out  9     ring_clk  2500    3000    +2650.5   +243.1   +3887.8   +110.6   +7650.5   +243.1   +8887.8   +110.6
scan 4 in         1     ring_clk  2500    3000    +4320.1   +268.6   +4638.9   +114.2   +9320.1   +253.0   +9638.9   +102.4
scan 4 out        1     ring_clk  2500    3000    +3498.2   +268.6   +4201.1   +114.2   +3598.2   +268.6   +4301.1   +114.2
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.2 ``u_slice_0``
-----------------

``u_slice_0`` is the left slice of row 0 and faces row bank R0. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +334.0    +232.5   +628.2    +85.2    +9445.0   +232.5   +9739.2   +85.2
ingress in        267   clk       300     3000    +189.0    +187.9   +543.4    +64.8    +9300.0   +187.9   +9654.4   +64.8
ingress out       1     clk       300     3000    +559.2    +160.2   +696.1    +86.3    +9670.2   +160.2   +9807.1   +86.3
op in             95    clk       300     3000    +113.5    +192.8   +492.0    +70.0    +9224.5   +192.8   +9603.0   +70.0
op out            1     clk       300     3000    +458.3    +245.2   +651.1    +127.7   +9569.3   +245.2   +9762.1   +127.7
response in       1     clk       300     3000    +160.3    +212.7   +515.1    +79.1    +9271.3   +212.7   +9626.1   +79.1
response out      73    clk       300     3000    +210.2    +56.3    +514.5    +36.6    +9321.2   +56.3    +9625.5   +36.6
egress in         1     clk       300     3000    +208.9    +230.2   +543.6    +86.3    +9319.9   +230.2   +9654.6   +86.3
egress out        268   clk       300     3000    +218.2    +74.7    +524.4    +32.0    +9329.2   +74.7    +9635.4   +32.0
slot reports out  6     clk       300     3000    +485.1    +154.7   +660.0    +88.2    +9596.1   +154.7   +9771.0   +88.2
scan 0 to 3 in    4     clk       300     3000    +366.6    +247.7   +625.6    +108.5   +9477.6   +247.7   +9736.6   +108.5
scan 0 to 3 out   4     clk       300     3000    +213.5    +247.7   +502.4    +108.5   +4424.5   +247.7   +4713.4   +108.5
control ring in   13    ring_clk  2500    3000    +4086.9   +245.3   +4532.7   +99.8    +9086.9   +245.3   +9532.7   +99.8
control ring out  9     ring_clk  2500    3000    +4274.6   +250.9   +4643.2   +115.1   +9274.6   +250.9   +9643.2   +115.1
scan 4 in         1     ring_clk  2500    3000    no path   no path  no path   no path  +9589.0   +253.0   +9795.8   +102.4
scan 4 out        1     ring_clk  2500    3000    +4556.7   +279.8   +4773.5   +120.1   +9556.7   +279.8   +9773.5   +120.1
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.3 ``u_slice_1``
-----------------

``u_slice_1`` is the right slice of row 0 and faces row bank R0. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +332.6    +233.9   +626.8    +86.5    +9443.6   +233.9   +9737.8   +86.5
ingress in        267   clk       300     3000    +190.7    +191.2   +545.3    +67.3    +9301.7   +191.2   +9656.3   +67.3
ingress out       1     clk       300     3000    +550.0    +172.1   +692.2    +89.7    +9661.0   +172.1   +9803.2   +89.7
op in             95    clk       300     3000    +105.4    +193.9   +485.9    +69.3    +9216.4   +193.9   +9596.9   +69.3
op out            1     clk       300     3000    +452.3    +254.5   +647.5    +131.2   +9563.3   +254.5   +9758.5   +131.2
response in       1     clk       300     3000    +157.8    +216.8   +512.2    +81.8    +9268.8   +216.8   +9623.2   +81.8
response out      73    clk       300     3000    +214.3    +88.1    +507.0    +53.0    +9325.3   +88.1    +9618.0   +53.0
egress in         1     clk       300     3000    +229.7    +213.4   +552.3    +78.0    +9340.7   +213.4   +9663.3   +78.0
egress out        268   clk       300     3000    +233.8    +55.6    +529.1    +21.9    +9344.8   +55.6    +9640.1   +21.9
slot reports out  6     clk       300     3000    +506.7    +145.2   +670.2    +82.7    +9617.7   +145.2   +9781.2   +82.7
scan 0 to 3 in    4     clk       300     3000    +364.7    +253.1   +626.0    +111.3   +9475.7   +253.1   +9737.0   +111.3
scan 0 to 3 out   4     clk       300     3000    +194.8    +253.1   +496.4    +111.3   +4405.8   +253.1   +4707.4   +111.3
control ring in   13    ring_clk  2500    3000    +4085.8   +250.9   +4531.4   +115.1   +9085.8   +250.9   +9531.4   +115.1
control ring out  9     ring_clk  2500    3000    +4086.2   +381.1   +4533.0   +186.8   +9086.2   +381.1   +9533.0   +186.8
scan 4 in         1     ring_clk  2500    3000    +4556.7   +279.8   +4773.5   +120.1   +9556.7   +279.8   +9773.5   +120.1
scan 4 out        1     ring_clk  2500    3000    +4401.5   +390.4   +4688.7   +185.1   +9401.5   +390.4   +9688.7   +185.1
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.4 ``u_slice_2``
-----------------

``u_slice_2`` is the left slice of row 1 and faces row bank R1. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +301.8    +258.6   +608.2    +101.7   +9412.8   +258.6   +9719.2   +101.7
ingress in        267   clk       300     3000    +128.2    +206.1   +513.4    +73.7    +9239.2   +206.1   +9624.4   +73.7
ingress out       1     clk       300     3000    +595.4    +123.5   +715.2    +64.7    +9706.4   +123.5   +9826.2   +64.7
op in             95    clk       300     3000    +118.5    +215.9   +493.1    +85.1    +9229.5   +215.9   +9604.1   +85.1
op out            1     clk       300     3000    +490.7    +213.1   +666.3    +111.3   +9601.7   +213.1   +9777.3   +111.3
response in       1     clk       300     3000    +153.7    +219.3   +492.7    +97.8    +9264.7   +219.3   +9603.7   +97.8
response out      73    clk       300     3000    +115.3    +63.1    +483.5    +37.7    +9226.3   +63.1    +9594.5   +37.7
egress in         1     clk       300     3000    +191.6    +244.8   +527.0    +98.5    +9302.6   +244.8   +9638.0   +98.5
egress out        268   clk       300     3000    +167.9    +89.9    +500.0    +53.4    +9278.9   +89.9    +9611.0   +53.4
slot reports out  6     clk       300     3000    +447.2    +134.8   +640.3    +79.1    +9558.2   +134.8   +9751.3   +79.1
scan 0 to 3 in    4     clk       300     3000    +366.9    +243.5   +623.8    +106.4   +9301.5   +243.5   +9668.5   +106.4
scan 0 to 3 out   4     clk       300     3000    +92.0     +243.5   +406.1    +106.4   +4303.0   +243.5   +4617.1   +106.4
control ring in   13    ring_clk  2500    3000    +3805.8   +381.1   +4391.5   +186.8   +8805.8   +381.1   +9391.5   +186.8
control ring out  9     ring_clk  2500    3000    +4275.4   +243.1   +4643.3   +110.6   +9275.4   +243.1   +9643.3   +110.6
scan 4 in         1     ring_clk  2500    3000    +4401.5   +390.4   +4688.7   +185.1   +9401.5   +390.4   +9688.7   +185.1
scan 4 out        1     ring_clk  2500    3000    +4556.7   +268.6   +4773.7   +114.2   +9556.7   +268.6   +9773.7   +114.2
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.5 ``u_slice_3``
-----------------

``u_slice_3`` is the right slice of row 1 and faces row bank R1. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +302.0    +258.5   +608.5    +101.6   +9413.0   +258.5   +9719.5   +101.6
ingress in        267   clk       300     3000    +130.6    +208.0   +515.8    +80.5    +9241.6   +208.0   +9626.8   +80.5
ingress out       1     clk       300     3000    +606.7    +115.9   +720.2    +60.9    +9717.7   +115.9   +9831.2   +60.9
op in             95    clk       300     3000    +126.6    +216.3   +494.7    +85.1    +9237.6   +216.3   +9605.7   +85.1
op out            1     clk       300     3000    +509.3    +192.0   +679.6    +96.4    +9620.3   +192.0   +9790.6   +96.4
response in       1     clk       300     3000    +149.6    +222.3   +501.2    +90.4    +9260.6   +222.3   +9612.2   +90.4
response out      73    clk       300     3000    +120.8    +84.4    +492.0    +49.6    +9231.8   +84.4    +9603.0   +49.6
egress in         1     clk       300     3000    +177.6    +254.8   +521.9    +103.7   +9288.6   +254.8   +9632.9   +103.7
egress out        268   clk       300     3000    +173.1    +74.9    +502.3    +45.5    +9284.1   +74.9    +9613.3   +45.5
slot reports out  6     clk       300     3000    +502.5    +138.4   +664.0    +81.5    +9613.5   +138.4   +9775.0   +81.5
scan 0 to 3 in    4     clk       300     3000    +335.6    +243.9   +602.4    +106.4   +9281.2   +243.9   +9637.8   +106.4
scan 0 to 3 out   4     clk       300     3000    +82.7     +243.9   +392.4    +106.4   +4293.7   +243.9   +4603.4   +106.4
control ring in   13    ring_clk  2500    3000    +3808.4   +243.1   +4392.0   +110.6   +8808.4   +243.1   +9392.0   +110.6
control ring out  9     ring_clk  2500    3000    +4108.5   +344.6   +4544.7   +167.8   +9108.5   +344.6   +9544.7   +167.8
scan 4 in         1     ring_clk  2500    3000    +4556.7   +268.6   +4773.7   +114.2   +9556.7   +268.6   +9773.7   +114.2
scan 4 out        1     ring_clk  2500    3000    +4380.2   +380.0   +4676.2   +178.3   +9380.2   +380.0   +9676.2   +178.3
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.6 ``u_slice_4``
-----------------

``u_slice_4`` is the left slice of row 2 and faces row bank R2. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +279.1    +282.3   +589.5    +119.6   +9390.1   +282.3   +9700.5   +119.6
ingress in        267   clk       300     3000    +156.7    +198.3   +530.5    +72.2    +9267.7   +198.3   +9641.5   +72.2
ingress out       1     clk       300     3000    +581.0    +137.2   +708.3    +71.2    +9692.0   +137.2   +9819.3   +71.2
op in             95    clk       300     3000    +140.0    +215.7   +503.4    +77.1    +9251.0   +215.7   +9614.4   +77.1
op out            1     clk       300     3000    +481.7    +220.2   +663.5    +112.3   +9592.7   +220.2   +9774.5   +112.3
response in       1     clk       300     3000    +141.9    +233.4   +504.3    +89.4    +9252.9   +233.4   +9615.3   +89.4
response out      73    clk       300     3000    +307.5    +62.8    +563.6    +38.9    +9418.5   +62.8    +9674.6   +38.9
egress in         1     clk       300     3000    +198.9    +242.4   +527.1    +100.1   +9309.9   +242.4   +9638.1   +100.1
egress out        268   clk       300     3000    +157.3    +86.2    +500.8    +46.0    +9268.3   +86.2    +9611.9   +46.0
slot reports out  6     clk       300     3000    +489.2    +154.6   +657.4    +90.5    +9600.2   +154.6   +9768.4   +90.5
scan 0 to 3 in    4     clk       300     3000    +370.0    +244.3   +630.4    +106.8   +8879.4   +244.3   +9382.6   +106.8
scan 0 to 3 out   4     clk       300     3000    +126.4    +244.3   +403.6    +106.8   +4337.4   +244.3   +4614.6   +106.8
control ring in   13    ring_clk  2500    3000    +3594.3   +344.6   +4289.3   +167.8   +8594.3   +344.6   +9289.3   +167.8
control ring out  9     ring_clk  2500    3000    +4258.5   +252.6   +4632.2   +117.0   +9258.5   +252.6   +9632.2   +117.0
scan 4 in         1     ring_clk  2500    3000    +4380.2   +380.0   +4676.2   +178.3   +9380.2   +380.0   +9676.2   +178.3
scan 4 out        1     ring_clk  2500    3000    +4542.3   +278.8   +4762.5   +121.1   +9542.3   +278.8   +9762.5   +121.1
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.7 ``u_slice_5``
-----------------

``u_slice_5`` is the right slice of row 2 and faces row bank R2. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +278.5    +282.9   +589.0    +120.2   +9389.5   +282.9   +9700.0   +120.2
ingress in        267   clk       300     3000    +158.6    +200.7   +532.5    +74.3    +9269.6   +200.7   +9643.5   +74.3
ingress out       1     clk       300     3000    +592.2    +128.9   +714.8    +66.3    +9703.2   +128.9   +9825.8   +66.3
op in             95    clk       300     3000    +140.3    +215.8   +504.0    +78.1    +9251.3   +215.8   +9615.0   +78.1
op out            1     clk       300     3000    +490.9    +213.3   +669.1    +108.2   +9601.9   +213.3   +9780.1   +108.2
response in       1     clk       300     3000    +154.2    +221.2   +500.1    +92.8    +9265.2   +221.2   +9611.1   +92.8
response out      73    clk       300     3000    +268.9    +85.8    +548.4    +50.4    +9379.9   +85.8    +9659.4   +50.4
egress in         1     clk       300     3000    +190.3    +246.8   +524.5    +102.3   +9301.3   +246.8   +9635.5   +102.3
egress out        268   clk       300     3000    +167.1    +70.6    +506.2    +37.7    +9278.1   +70.6    +9617.2   +37.7
slot reports out  6     clk       300     3000    +494.0    +142.5   +665.6    +81.2    +9605.0   +142.5   +9776.6   +81.2
scan 0 to 3 in    4     clk       300     3000    +364.1    +243.7   +623.0    +106.5   +9475.1   +243.7   +9734.0   +103.9
scan 0 to 3 out   4     clk       300     3000    +130.3    +243.7   +414.3    +106.5   +4341.3   +243.7   +4625.3   +106.5
control ring in   13    ring_clk  2500    3000    +3583.9   +252.6   +4280.7   +117.0   +8583.9   +252.6   +9280.7   +117.0
control ring out  9     ring_clk  2500    3000    +4027.5   +448.0   +4506.2   +231.9   +9027.5   +448.0   +9506.2   +231.9
scan 4 in         1     ring_clk  2500    3000    +4542.3   +278.8   +4762.5   +121.1   +9542.3   +278.8   +9762.5   +121.1
scan 4 out        1     ring_clk  2500    3000    +4320.1   +475.0   +4638.9   +237.1   +9320.1   +475.0   +9638.9   +237.1
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.8 ``u_slice_6``
-----------------

``u_slice_6`` is the left slice of row 3 and faces row bank R3. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +319.7    +245.0   +603.3    +106.1   +9430.7   +245.0   +9714.3   +106.1
ingress in        267   clk       300     3000    +175.4    +172.4   +533.2    +60.9    +9286.4   +172.4   +9644.2   +60.9
ingress out       1     clk       300     3000    +572.0    +151.2   +710.3    +70.1    +9683.0   +151.2   +9821.3   +70.1
op in             95    clk       300     3000    +159.5    +189.6   +509.7    +70.8    +9270.5   +189.6   +9620.7   +70.8
op out            1     clk       300     3000    +467.5    +238.8   +663.0    +113.6   +9578.5   +238.8   +9774.0   +113.6
response in       1     clk       300     3000    +155.0    +217.1   +502.8    +89.5    +9266.0   +217.1   +9613.8   +89.5
response out      73    clk       300     3000    +296.2    +86.0    +578.9    +53.4    +9407.2   +86.0    +9689.9   +53.4
egress in         1     clk       300     3000    +203.8    +233.9   +540.4    +88.3    +9314.8   +233.9   +9651.4   +88.3
egress out        268   clk       300     3000    +156.6    +112.7   +495.6    +61.5    +9267.6   +112.7   +9606.6   +61.5
slot reports out  6     clk       300     3000    +483.4    +158.0   +663.4    +82.8    +9594.4   +158.0   +9774.4   +82.8
scan 0 to 3 in    4     clk       300     3000    +369.6    +243.5   +630.1    +106.4   +9480.6   +243.5   +9741.1   +89.8
scan 0 to 3 out   4     clk       300     3000    +164.2    +243.5   +396.9    +106.4   +4375.2   +243.5   +4607.9   +106.4
control ring in   13    ring_clk  2500    3000    +3301.7   +448.0   +4127.3   +231.9   +8301.7   +448.0   +9127.3   +231.9
control ring out  9     ring_clk  2500    3000    +4296.8   +254.7   +4648.1   +117.7   +9296.8   +254.7   +9648.1   +117.7
scan 4 in         1     ring_clk  2500    3000    +4320.1   +475.0   +4638.9   +237.1   +9320.1   +475.0   +9638.9   +237.1
scan 4 out        1     ring_clk  2500    3000    +4562.6   +282.7   +4777.5   +122.5   +9562.6   +282.7   +9777.5   +122.5
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.9 ``u_slice_7``
-----------------

``u_slice_7`` is the right slice of row 3 and faces row bank R3. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +319.2    +245.6   +602.9    +106.7   +9430.2   +245.6   +9713.9   +106.7
ingress in        267   clk       300     3000    +177.0    +177.0   +534.9    +62.9    +9288.0   +177.0   +9645.9   +62.9
ingress out       1     clk       300     3000    +586.0    +135.9   +716.4    +65.0    +9697.0   +135.9   +9827.4   +65.0
op in             95    clk       300     3000    +139.0    +190.3   +496.4    +72.4    +9250.0   +190.3   +9607.4   +72.4
op out            1     clk       300     3000    +486.2    +219.1   +671.3    +106.4   +9597.2   +219.1   +9782.3   +106.4
response in       1     clk       300     3000    +160.8    +216.0   +505.2    +88.3    +9271.8   +216.0   +9616.2   +88.3
response out      73    clk       300     3000    +287.4    +92.1    +569.4    +55.8    +9398.4   +92.1    +9680.4   +55.8
egress in         1     clk       300     3000    +231.3    +210.7   +552.3    +77.1    +9342.3   +210.7   +9663.3   +77.1
egress out        268   clk       300     3000    +167.0    +99.3    +501.2    +54.7    +9278.0   +99.3    +9612.2   +54.7
slot reports out  6     clk       300     3000    +501.1    +143.2   +671.7    +76.3    +9612.1   +143.2   +9782.7   +76.3
scan 0 to 3 in    4     clk       300     3000    +370.8    +243.6   +631.1    +106.4   +9447.7   +243.6   +9737.9   +106.4
scan 0 to 3 out   4     clk       300     3000    +178.6    +243.6   +405.8    +106.4   +4389.6   +243.6   +4616.8   +106.4
control ring in   13    ring_clk  2500    3000    +3302.0   +254.7   +4128.3   +117.7   +8302.0   +254.7   +9128.3   +117.7
control ring out  9     ring_clk  2500    3000    +2650.5   +1744.8  +3887.8   +845.0   +7650.5   +1744.8  +8887.8   +845.0
scan 4 in         1     ring_clk  2500    3000    +4562.6   +282.7   +4777.5   +122.5   +9562.6   +282.7   +9777.5   +122.5
scan 4 out        1     ring_clk  2500    3000    +3498.2   +1101.8  +4201.1   +554.2   +3598.2   +1101.8  +4301.1   +554.2
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

.. generated slice-ports end

8 Power and IR drop
===================

The static IR drop limit of 2.5% per rail is shared between the levels:
0.8% inside a slice and 1.7% at the top, because their drops add at the
slice's cells. The SRAMs count with 1.5 mW each.

.. generated ir-drop begin

The table below was generated by ``scripts/doc_tables/clock_ir.py`` from the
IR drop sum of run 34 of the top and run 18 of the slice, which reads the
static IR reports of both levels' whole sign-off runs. Drops are in percent of
VDD. The drop of both levels is the top's worst drop at a slice's supply pins
plus the slice's own worst drop.

====  =====  =====  =====  =====  =====================  =====  ========
Rail  Slice  Slice  Top    Top    Top at                 Both   Both
      share  worst  share  worst  slice pins             limit  measured
====  =====  =====  =====  =====  =====================  =====  ========
VDD   0.8%   0.51%  1.7%   1.24%  1.05% (``u_slice_3``)  2.5%   1.56%
VSS   0.8%   0.53%  1.7%   2.43%  0.86% (``u_slice_2``)  2.5%   1.38%
====  =====  =====  =====  =====  =====================  =====  ========

.. generated ir-drop end

The top's VSS drop of 2.43% lies in the foot strip, away from the slices,
and is open in the top's sign-off. The sum of both levels adds two worst
cases that need not lie under the same slice pin.

9 SRAM model
============

The frame buffer's ``fakeram_256x64`` macro has a typical Liberty view only,
an abstract and no layout. Both levels time it with that view at every
corner, with its derate doubled to 10%. The figures below rest on it and are
estimates:

* setup and hold of every path that starts or ends at an SRAM pin, at SS and
  at FF, in the slice's sign-off and in the flat sessions
* the SRAM arcs inside the slice's timing views at SS and FF, and so every
  slice port path of the top that passes through an SRAM
* the slice's power and static IR drop, which count the SRAM with the
  1.5 mW of the specification rather than a figure of the model

10 What sign-off did not check
==============================

The last whole sign-off runs end in SIGNOFF PASS for the slice and in
SIGNOFF OPEN for the top, on the top's setup at SS, slew on static nets
after routing and the VSS drop in the foot strip. The checks below passed
with limits that integration must know.

=========================== ===============================================
Check                       What was left out
=========================== ===============================================
DRC                         The rule deck ran on 36 of the slice die's 160
                            windows and on 317 of the top die's 1,584.
                            Markers in the rules that stock blocks break
                            too (13 rules at the slice, 15 at the top) are
                            not judged.
LVS                         The kit has no LVS deck. Metal and vias of the
                            GDS were traced to the cells' pins and no
                            device was extracted. At the top the slices
                            were traced to their pins, not inside.
SRAM                        ``fakeram_256x64`` is a black box taken as its
                            LEF pins in DRC and LVS. Its views were not
                            compared at the top, where it is not placed.
antennas                    The kit has no antenna rules.
equivalence                 Proved with ``scan_en`` = 0, with the scan
                            outputs left out.
top timing                  The top's own sign-off times the slices by
                            their Liberty views. Flat timing across both
                            levels is the project's own session (section
                            7), which sign-off does not judge.
=========================== ===============================================
