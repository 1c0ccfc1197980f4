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

1.2 Release 1.1
---------------

Release 1.1 adds the LENGTH rule of the interface specification (section
4.2). It was made as an ECO on the routed slice of release 1.0, and the
spine is unchanged. ``make handoff-eco`` at commit 5ce4f52 builds the views
of release 1.1 into ``build/handoff_1.1/``. The table lists which views
differ from release 1.0.

=============================== ============================================
File                            Release 1.1 against release 1.0
=============================== ============================================
``pre_slice.gds``               changed cells and wires in the pointer unit
``pre_slice.v``                 changed netlist
``pre_slice.spef``              extracted again
``pre_slice_*.lib``             written again from the changed slice
``galatea_pre.gds``             streamed again with the changed slice
``galatea_pre_*.lib``           written again with the slice's new views
``pre_slice.lef``               equal, byte for byte
``galatea_pre.lef``,            equal, from the released top database
``galatea_pre.v``,
``galatea_pre.spef``
constraints, ``htree.tcl``      equal
=============================== ============================================

The slice's pins, pin order and outline are those of release 1.0, which the
slice's ECO sign-off holds under its frozen checks, so the top's database
and every slice placement stay as they were.

1.3 Release 1.2
---------------

Release 1.2 has the function of release 1.1 at lower power (implementation
specification, section 9). Both levels were laid out again from the RTL,
so every view of ``make handoff`` is new. The table lists what changed for
chip integration.

=============================== ============================================
File                            Release 1.2 against release 1.1
=============================== ============================================
``pre_slice.lef``               die one site (54 nm) wider, 96.96 um, so
                                every pin lies 54 nm further east; pin
                                layers and order equal
``pre_slice_*.lib``             new arcs, from the gated slice
``pre_slice.gds``, ``.v``,      new layout, with 55 clock gates
``.spef``
``galatea_pre.*``               new layout of the top, with the spine's RTL
                                of release 1.1, die 233.93 um wide
constraints, ``htree.tcl``      equal
=============================== ============================================

The slice's ports keep their budgets (section 6.1 of the implementation
specification). Scan shift now needs ``scan_en`` = 1 as well as
``test_mode`` = 1 to open every gate of the slice (section 5).

1.4 Release 1.3
---------------

Release 1.3 has the function of release 1.2, with the ring node's snapshot
kept whole through a reset of the ``clk`` domain alone (*Galatea-PRE
interface specification*, section 1.2). The ring node sits in the spine and
in every slice, so both levels were laid out again from the RTL. The table
lists what changed for chip integration.

=============================== ============================================
File                            Release 1.3 against release 1.2
=============================== ============================================
``pre_slice.lef``               release 1.0's outline, pins, pin layers and
                                pin order again (die 96.906 x 150.93 um);
                                obstructions follow the new routing
``pre_slice_*.lib``, ``.gds``,  new layout
``.v``, ``.spef``
``galatea_pre.*``               new layout, die 233.82 x 650.16 um as in
                                releases 1.0 and 1.1
``galatea_pre_shift.sdc``       ``rst_n`` and ``ring_rst_n`` held high
                                (section 5)
other constraints,               equal
``htree.tcl``
=============================== ============================================

1.5 Parasitics and corners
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
clock arrival sessions of run 43 of both levels. It gives the arrival of the
rising ``clk`` edge at each slice clock pin in ps from the top's ``clk`` pin,
with the 5% derates, and the earliest and latest arrival at the slice's
registers and SRAM clock pins from its own clock pin.

==================  ========  =======  ========  =======
Clock pin           SS early  SS late  FF early  FF late
==================  ========  =======  ========  =======
``u_slice_0/clk``   245.5     279.6    184.9     210.3
``u_slice_1/clk``   245.4     279.4    184.8     210.2
``u_slice_2/clk``   245.2     279.2    184.7     210.0
``u_slice_3/clk``   245.0     279.0    184.5     209.8
``u_slice_4/clk``   244.1     278.1    183.8     209.2
``u_slice_5/clk``   243.8     277.8    183.6     208.9
``u_slice_6/clk``   243.9     277.9    183.8     209.2
``u_slice_7/clk``   243.5     277.4    183.5     208.8
spread              2.0       2.1      1.4       1.5
slice pin to sinks  133.7     211.9    86.7      135.4
==================  ========  =======  ========  =======

.. generated clock-arrivals end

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
``test_mode`` 1 opens the clock gates of the spine's stations and the
              slices' ingress writers and lets the synchronized resets
              follow ``rst_n`` and ``ring_rst_n`` directly
``scan_en``   1 with ``test_mode`` = 1 shifts every register but the
              synchronizer stages, and opens every other clock gate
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

With ``test_mode`` = 1, ``rst_n`` and ``ring_rst_n`` reach the first
register of each reset pipeline directly. The tester must hold both high
while shifting, as the shift constraints assume.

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
modes and the flat timing sessions of run 43 of both levels (netlists
build/galatea_pre/final/galatea_pre.v build/pre_slice/final/pre_slice.v;
parasitics build/galatea_pre/final/galatea_pre.spef,
build/pre_slice/final/pre_slice.spef beneath each slice).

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
reset in          1     clk       300     3000    +313.0    +229.1   +591.3    +104.1   +9424.0   +229.1   +9702.3   +104.1
ingress in        267   clk       300     3000    +165.6    +170.7   +515.0    +69.6    +9276.6   +170.7   +9626.0   +69.6
ingress out       1     clk       300     3000    +546.0    +133.1   +704.2    +48.2    +9657.0   +133.1   +9815.2   +48.2
op in             95    clk       300     3000    +97.2     +183.9   +467.6    +73.6    +9208.2   +183.9   +9578.6   +73.6
op out            1     clk       300     3000    +459.2    +218.7   +668.1    +90.8    +9570.2   +218.7   +9779.1   +90.8
response in       1     clk       300     3000    +159.7    +191.2   +489.2    +92.8    +9270.7   +191.2   +9600.2   +92.8
response out      73    clk       300     3000    +190.3    +63.3    +524.8    +19.5    +9301.3   +63.3    +9635.8   +19.5
egress in         1     clk       300     3000    +189.5    +225.9   +508.4    +101.0   +9300.5   +225.9   +9619.4   +101.0
egress out        268   clk       300     3000    +130.5    +100.7   +492.8    +39.6    +9241.5   +100.7   +9603.8   +39.6
slot reports out  6     clk       300     3000    +470.0    +135.6   +665.4    +57.6    +9581.0   +135.6   +9776.4   +57.6
scan 0 to 3 in    4     clk       300     3000    +309.8    +243.0   +608.1    +106.1   +9416.7   +243.0   +9681.5   +105.1
scan 0 to 3 out   4     clk       300     3000    +168.4    +243.0   +390.5    +106.1   +4379.4   +243.0   +4601.5   +106.1
control ring in   13    ring_clk  2500    3000    +3293.4   +255.1   +4152.0   +115.9   +8293.4   +255.1   +9152.0   +115.9
control ring out  9     ring_clk  2500    3000    +3844.2   +255.1   +4409.0   +115.9   +8844.2   +255.1   +9409.0   +115.9
scan 4 in         1     ring_clk  2500    3000    +4386.4   +282.2   +4682.8   +120.2   +9386.4   +282.2   +9682.8   +120.2
scan 4 out        1     ring_clk  2500    3000    +3758.1   +282.2   +4329.2   +120.2   +3858.1   +282.2   +4429.2   +120.2
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.2 ``u_slice_0``
-----------------

``u_slice_0`` is the left slice of row 0 and faces row bank R0. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +313.5    +256.7   +597.3    +114.5   +9424.5   +256.7   +9708.3   +114.5
ingress in        267   clk       300     3000    +173.4    +195.5   +515.0    +82.8    +9284.4   +195.5   +9626.0   +82.8
ingress out       1     clk       300     3000    +546.0    +175.8   +704.2    +77.0    +9657.0   +175.8   +9815.2   +77.0
op in             95    clk       300     3000    +139.2    +207.8   +483.0    +92.4    +9250.2   +207.8   +9594.0   +92.4
op out            1     clk       300     3000    +459.2    +246.2   +668.8    +107.9   +9570.2   +246.2   +9779.8   +107.9
response in       1     clk       300     3000    +159.7    +221.5   +493.6    +100.1   +9270.7   +221.5   +9604.6   +100.1
response out      73    clk       300     3000    +190.3    +63.3    +534.4    +19.5    +9301.3   +63.3    +9645.4   +19.5
egress in         1     clk       300     3000    +189.5    +252.2   +513.3    +114.8   +9300.5   +252.2   +9624.3   +114.8
egress out        268   clk       300     3000    +199.0    +115.8   +522.1    +48.4    +9310.0   +115.8   +9633.1   +48.4
slot reports out  6     clk       300     3000    +499.7    +152.1   +681.7    +69.0    +9610.7   +152.1   +9792.7   +69.0
scan 0 to 3 in    4     clk       300     3000    +309.8    +245.5   +608.1    +107.5   +9420.8   +245.5   +9719.1   +107.5
scan 0 to 3 out   4     clk       300     3000    +272.9    +245.5   +532.1    +107.5   +4483.9   +245.5   +4743.1   +107.5
control ring in   13    ring_clk  2500    3000    +3950.5   +283.2   +4492.9   +122.3   +8950.5   +283.2   +9492.9   +122.3
control ring out  9     ring_clk  2500    3000    +4273.1   +263.8   +4643.2   +120.1   +9273.1   +263.8   +9643.2   +120.1
scan 4 in         1     ring_clk  2500    3000    no path   no path  no path   no path  +9533.9   +316.4   +9764.4   +133.5
scan 4 out        1     ring_clk  2500    3000    +4556.3   +290.3   +4773.2   +123.6   +9556.3   +290.3   +9773.2   +123.6
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.3 ``u_slice_1``
-----------------

``u_slice_1`` is the right slice of row 0 and faces row bank R0. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +314.0    +256.3   +597.8    +114.1   +9425.0   +256.3   +9708.8   +114.1
ingress in        267   clk       300     3000    +176.0    +197.6   +517.7    +85.0    +9287.0   +197.6   +9628.7   +85.0
ingress out       1     clk       300     3000    +562.8    +160.2   +716.1    +63.8    +9673.8   +160.2   +9827.1   +63.8
op in             95    clk       300     3000    +121.8    +206.4   +468.8    +91.7    +9232.8   +206.4   +9579.8   +91.7
op out            1     clk       300     3000    +464.5    +243.1   +670.9    +105.7   +9575.5   +243.1   +9781.9   +105.7
response in       1     clk       300     3000    +160.4    +222.1   +489.5    +104.4   +9271.4   +222.1   +9600.5   +104.4
response out      73    clk       300     3000    +205.1    +87.6    +524.8    +34.2    +9316.1   +87.6    +9635.8   +34.2
egress in         1     clk       300     3000    +221.2    +225.9   +528.3    +101.0   +9332.2   +225.9   +9639.3   +101.0
egress out        268   clk       300     3000    +206.2    +100.7   +526.1    +40.6    +9317.2   +100.7   +9637.1   +40.6
slot reports out  6     clk       300     3000    +520.5    +135.6   +694.7    +57.6    +9631.5   +135.6   +9805.7   +57.6
scan 0 to 3 in    4     clk       300     3000    +337.1    +251.0   +617.2    +110.2   +9424.5   +251.0   +9693.5   +110.2
scan 0 to 3 out   4     clk       300     3000    +276.7    +251.0   +530.4    +110.2   +4487.7   +251.0   +4741.4   +110.2
control ring in   13    ring_clk  2500    3000    +3946.6   +263.8   +4492.1   +120.1   +8946.6   +263.8   +9492.1   +120.1
control ring out  9     ring_clk  2500    3000    +4088.2   +437.8   +4531.9   +214.2   +9088.2   +437.8   +9531.9   +214.2
scan 4 in         1     ring_clk  2500    3000    +4556.3   +290.3   +4773.2   +123.6   +9556.3   +290.3   +9773.2   +123.6
scan 4 out        1     ring_clk  2500    3000    +4387.8   +432.9   +4682.8   +205.6   +9387.8   +432.9   +9682.8   +205.6
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.4 ``u_slice_2``
-----------------

``u_slice_2`` is the left slice of row 1 and faces row bank R1. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +316.1    +254.7   +595.3    +116.3   +9427.1   +254.7   +9706.3   +116.3
ingress in        267   clk       300     3000    +165.6    +196.9   +516.0    +82.6    +9276.6   +196.9   +9627.0   +82.6
ingress out       1     clk       300     3000    +577.7    +148.8   +720.9    +60.0    +9688.7   +148.8   +9831.9   +60.0
op in             95    clk       300     3000    +151.5    +207.9   +493.7    +92.2    +9262.5   +207.9   +9604.7   +92.2
op out            1     clk       300     3000    +471.6    +237.4   +672.9    +104.2   +9582.6   +237.4   +9784.0   +104.2
response in       1     clk       300     3000    +164.6    +216.8   +489.2    +104.1   +9275.6   +216.8   +9600.2   +104.1
response out      73    clk       300     3000    +223.3    +71.2    +525.5    +24.5    +9334.3   +71.2    +9636.5   +24.5
egress in         1     clk       300     3000    +196.2    +251.2   +512.7    +115.2   +9307.2   +251.2   +9623.7   +115.2
egress out        268   clk       300     3000    +159.0    +122.6   +502.3    +49.0    +9270.0   +122.6   +9613.3   +49.0
slot reports out  6     clk       300     3000    +477.9    +163.3   +668.0    +76.9    +9588.9   +163.3   +9779.0   +76.9
scan 0 to 3 in    4     clk       300     3000    +353.9    +243.5   +624.5    +106.4   +9427.0   +243.5   +9707.1   +106.4
scan 0 to 3 out   4     clk       300     3000    +254.6    +243.5   +476.8    +106.4   +4465.6   +243.5   +4687.8   +106.4
control ring in   13    ring_clk  2500    3000    +3698.6   +437.8   +4365.8   +214.2   +8698.6   +437.8   +9365.8   +214.2
control ring out  9     ring_clk  2500    3000    +4279.8   +260.8   +4645.0   +119.8   +9279.8   +260.8   +9645.0   +119.8
scan 4 in         1     ring_clk  2500    3000    +4387.8   +432.9   +4682.8   +205.6   +9387.8   +432.9   +9682.8   +205.6
scan 4 out        1     ring_clk  2500    3000    +4562.1   +286.3   +4775.6   +123.0   +9562.1   +286.3   +9775.6   +123.0
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.5 ``u_slice_3``
-----------------

``u_slice_3`` is the right slice of row 1 and faces row bank R1. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +315.7    +255.2   +594.9    +116.7   +9426.7   +255.2   +9705.9   +116.7
ingress in        267   clk       300     3000    +168.1    +199.5   +518.7    +85.3    +9279.1   +199.5   +9629.7   +85.3
ingress out       1     clk       300     3000    +594.4    +133.1   +732.3    +48.2    +9705.4   +133.1   +9843.3   +48.2
op in             95    clk       300     3000    +104.1    +207.2   +471.2    +91.8    +9215.1   +207.2   +9582.2   +91.8
op out            1     clk       300     3000    +491.5    +218.7   +685.9    +90.8    +9602.5   +218.7   +9796.9   +90.8
response in       1     clk       300     3000    +172.3    +211.7   +495.4    +99.3    +9283.3   +211.7   +9606.4   +99.3
response out      73    clk       300     3000    +223.2    +68.4    +530.9    +24.1    +9334.2   +68.4    +9641.9   +24.1
egress in         1     clk       300     3000    +199.8    +243.3   +516.2    +111.9   +9310.8   +243.3   +9627.2   +111.9
egress out        268   clk       300     3000    +166.5    +108.2   +506.3    +39.6    +9277.5   +108.2   +9617.3   +39.6
slot reports out  6     clk       300     3000    +492.7    +150.3   +680.1    +66.5    +9603.7   +150.3   +9791.1   +66.5
scan 0 to 3 in    4     clk       300     3000    +351.9    +244.2   +621.2    +106.8   +9460.2   +244.2   +9725.6   +106.8
scan 0 to 3 out   4     clk       300     3000    +265.1    +244.2   +474.4    +106.8   +4476.1   +244.2   +4685.4   +106.8
control ring in   13    ring_clk  2500    3000    +3699.7   +260.8   +4366.9   +119.8   +8699.7   +260.8   +9366.9   +119.8
control ring out  9     ring_clk  2500    3000    +4066.9   +397.4   +4542.6   +189.6   +9066.9   +397.4   +9542.6   +189.6
scan 4 in         1     ring_clk  2500    3000    +4562.1   +286.3   +4775.6   +123.0   +9562.1   +286.3   +9775.6   +123.0
scan 4 out        1     ring_clk  2500    3000    +4386.4   +415.8   +4687.2   +188.4   +9386.4   +415.8   +9687.2   +188.4
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.6 ``u_slice_4``
-----------------

``u_slice_4`` is the left slice of row 2 and faces row bank R2. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +313.4    +257.3   +591.7    +119.4   +9424.4   +257.3   +9702.7   +119.4
ingress in        267   clk       300     3000    +178.7    +194.9   +520.6    +82.4    +9289.7   +194.9   +9631.6   +82.4
ingress out       1     clk       300     3000    +578.5    +149.0   +721.6    +59.4    +9689.5   +149.0   +9832.6   +59.4
op in             95    clk       300     3000    +163.2    +204.0   +498.1    +90.1    +9274.2   +204.0   +9609.1   +90.1
op out            1     clk       300     3000    +476.2    +234.5   +675.5    +101.9   +9587.2   +234.5   +9786.5   +101.9
response in       1     clk       300     3000    +175.7    +206.3   +491.8    +101.2   +9286.7   +206.3   +9602.8   +101.2
response out      73    clk       300     3000    +296.8    +72.9    +559.1    +26.2    +9407.8   +72.9    +9670.1   +26.2
egress in         1     clk       300     3000    +215.3    +232.9   +522.2    +106.6   +9326.3   +232.9   +9633.2   +106.6
egress out        268   clk       300     3000    +130.5    +142.7   +492.8    +60.6    +9241.5   +142.7   +9603.8   +60.6
slot reports out  6     clk       300     3000    +486.4    +166.2   +673.5    +76.2    +9597.4   +166.2   +9784.5   +76.2
scan 0 to 3 in    4     clk       300     3000    +353.7    +243.0   +625.1    +106.1   +9416.7   +243.0   +9681.5   +106.1
scan 0 to 3 out   4     clk       300     3000    +169.6    +243.0   +410.7    +106.1   +4380.6   +243.0   +4621.7   +106.1
control ring in   13    ring_clk  2500    3000    +3403.0   +397.4   +4216.5   +189.6   +8403.0   +397.4   +9216.5   +189.6
control ring out  9     ring_clk  2500    3000    +4274.2   +257.8   +4644.5   +117.7   +9274.2   +257.8   +9644.5   +117.7
scan 4 in         1     ring_clk  2500    3000    +4386.4   +415.8   +4687.2   +188.4   +9386.4   +415.8   +9687.2   +188.4
scan 4 out        1     ring_clk  2500    3000    +4562.7   +284.6   +4775.7   +122.0   +9562.7   +284.6   +9775.7   +122.0
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.7 ``u_slice_5``
-----------------

``u_slice_5`` is the right slice of row 2 and faces row bank R2. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +313.0    +257.8   +591.3    +119.8   +9424.0   +257.8   +9702.3   +119.8
ingress in        267   clk       300     3000    +181.5    +197.6   +523.6    +84.0    +9292.5   +197.6   +9634.6   +84.0
ingress out       1     clk       300     3000    +591.7    +137.6   +729.6    +51.9    +9702.7   +137.6   +9840.6   +51.9
op in             95    clk       300     3000    +97.2     +203.7   +467.6    +89.3    +9208.2   +203.7   +9578.6   +89.3
op out            1     clk       300     3000    +488.8    +223.2   +683.1    +94.6    +9599.8   +223.2   +9794.1   +94.6
response in       1     clk       300     3000    +183.8    +201.4   +501.2    +94.1    +9294.8   +201.4   +9612.2   +94.1
response out      73    clk       300     3000    +273.8    +80.3    +555.2    +29.4    +9384.8   +80.3    +9666.2   +29.4
egress in         1     clk       300     3000    +201.9    +243.5   +518.3    +110.0   +9312.9   +243.5   +9629.3   +110.0
egress out        268   clk       300     3000    +139.6    +126.9   +497.7    +53.0    +9250.6   +126.9   +9608.7   +53.0
slot reports out  6     clk       300     3000    +494.3    +154.7   +679.6    +69.9    +9605.3   +154.7   +9790.6   +69.9
scan 0 to 3 in    4     clk       300     3000    +340.2    +243.8   +618.5    +106.5   +9451.2   +243.8   +9729.5   +106.5
scan 0 to 3 out   4     clk       300     3000    +168.4    +243.8   +415.9    +106.5   +4379.4   +243.8   +4626.9   +106.5
control ring in   13    ring_clk  2500    3000    +3404.6   +257.8   +4217.9   +117.7   +8404.6   +257.8   +9217.9   +117.7
control ring out  9     ring_clk  2500    3000    +4095.9   +413.3   +4557.0   +198.3   +9095.9   +413.3   +9557.0   +198.3
scan 4 in         1     ring_clk  2500    3000    +4562.7   +284.6   +4775.7   +122.0   +9562.7   +284.6   +9775.7   +122.0
scan 4 out        1     ring_clk  2500    3000    +4387.1   +432.7   +4691.5   +197.5   +9387.1   +432.7   +9691.5   +197.5
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.8 ``u_slice_6``
-----------------

``u_slice_6`` is the left slice of row 3 and faces row bank R3. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +344.7    +229.1   +608.4    +104.1   +9455.7   +229.1   +9719.4   +104.1
ingress in        267   clk       300     3000    +200.0    +170.7   +536.5    +69.6    +9311.0   +170.7   +9647.5   +69.6
ingress out       1     clk       300     3000    +560.7    +168.2   +712.2    +69.7    +9671.7   +168.2   +9823.2   +69.7
op in             95    clk       300     3000    +182.5    +184.0   +510.9    +74.7    +9293.5   +184.0   +9621.9   +74.7
op out            1     clk       300     3000    +463.2    +249.9   +668.1    +110.3   +9574.2   +249.9   +9779.1   +110.3
response in       1     clk       300     3000    +191.8    +191.2   +500.9    +92.8    +9302.8   +191.2   +9611.9   +92.8
response out      73    clk       300     3000    +240.8    +75.6    +553.6    +25.7    +9351.8   +75.6    +9664.6   +25.7
egress in         1     clk       300     3000    +205.9    +240.8   +508.4    +117.8   +9316.9   +240.8   +9619.4   +117.8
egress out        268   clk       300     3000    +167.7    +124.3   +511.2    +50.4    +9278.7   +124.3   +9622.2   +50.4
slot reports out  6     clk       300     3000    +472.7    +179.9   +666.3    +84.5    +9583.7   +179.9   +9777.3   +84.5
scan 0 to 3 in    4     clk       300     3000    +334.9    +243.6   +617.4    +106.5   +9445.9   +243.6   +9728.4   +105.1
scan 0 to 3 out   4     clk       300     3000    +169.1    +243.6   +390.5    +106.5   +4380.1   +243.6   +4601.5   +106.5
control ring in   13    ring_clk  2500    3000    +3293.4   +413.3   +4152.0   +198.3   +8293.4   +413.3   +9152.0   +198.3
control ring out  9     ring_clk  2500    3000    +4298.9   +255.1   +4647.0   +115.9   +9298.9   +255.1   +9647.0   +115.9
scan 4 in         1     ring_clk  2500    3000    +4387.1   +432.7   +4691.5   +197.5   +9387.1   +432.7   +9691.5   +197.5
scan 4 out        1     ring_clk  2500    3000    +4566.2   +282.2   +4777.3   +120.2   +9566.2   +282.2   +9777.3   +120.2
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.9 ``u_slice_7``
-----------------

``u_slice_7`` is the right slice of row 3 and faces row bank R3. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +344.8    +229.2   +608.5    +104.2   +9455.8   +229.2   +9719.5   +104.2
ingress in        267   clk       300     3000    +202.1    +173.4   +538.8    +72.5    +9313.1   +173.4   +9649.8   +72.5
ingress out       1     clk       300     3000    +571.1    +160.6   +716.6    +66.4    +9682.1   +160.6   +9827.6   +66.4
op in             95    clk       300     3000    +145.0    +183.9   +488.8    +73.6    +9256.0   +183.9   +9599.8   +73.6
op out            1     clk       300     3000    +468.5    +246.1   +670.2    +108.9   +9579.5   +246.1   +9781.2   +108.9
response in       1     clk       300     3000    +180.5    +203.0   +489.2    +103.7   +9291.5   +203.0   +9600.2   +103.7
response out      73    clk       300     3000    +241.3    +87.8    +559.5    +33.8    +9352.3   +87.8    +9670.5   +33.8
egress in         1     clk       300     3000    +222.8    +225.9   +516.0    +110.7   +9333.8   +225.9   +9627.0   +110.7
egress out        268   clk       300     3000    +179.7    +113.9   +515.8    +43.2    +9290.7   +113.9   +9626.8   +43.2
slot reports out  6     clk       300     3000    +470.0    +181.8   +665.4    +85.2    +9581.0   +181.8   +9776.4   +85.2
scan 0 to 3 in    4     clk       300     3000    +361.5    +243.8   +627.8    +106.5   +9462.1   +243.8   +9722.9   +106.5
scan 0 to 3 out   4     clk       300     3000    +176.1    +243.8   +399.5    +106.5   +4387.1   +243.8   +4610.5   +106.5
control ring in   13    ring_clk  2500    3000    +3294.8   +255.1   +4153.4   +115.9   +8294.8   +255.1   +9153.4   +115.9
control ring out  9     ring_clk  2500    3000    +3844.2   +790.1   +4409.0   +422.3   +8844.2   +790.1   +9409.0   +422.3
scan 4 in         1     ring_clk  2500    3000    +4566.2   +282.2   +4777.3   +120.2   +9566.2   +282.2   +9777.3   +120.2
scan 4 out        1     ring_clk  2500    3000    +3758.1   +886.0   +4329.2   +442.2   +3858.1   +886.0   +4429.2   +442.2
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

.. generated slice-ports end

8 Power and IR drop
===================

The static IR drop limit of 2.5% per rail is shared between the levels:
0.8% inside a slice and 1.7% at the top, because their drops add at the
slice's cells. The SRAMs count with 1.5 mW each.

.. generated ir-drop begin

The table below was generated by ``scripts/doc_tables/clock_ir.py`` from the
IR drop sum of run 43 of both levels, which reads the static IR reports of
both levels' whole sign-off runs. Drops are in percent of VDD. The drop of
both levels is the top's worst drop at a slice's supply pins plus the slice's
own worst drop.

====  =====  =====  =====  =====  =====================  =====  ========
Rail  Slice  Slice  Top    Top    Top at                 Both   Both
      share  worst  share  worst  slice pins             limit  measured
====  =====  =====  =====  =====  =====================  =====  ========
VDD   0.8%   0.51%  1.7%   1.29%  1.05% (``u_slice_3``)  2.5%   1.56%
VSS   0.8%   0.53%  1.7%   1.25%  0.86% (``u_slice_2``)  2.5%   1.38%
====  =====  =====  =====  =====  =====================  =====  ========

.. generated ir-drop end

The sum of both levels adds two worst cases that need not lie under the
same slice pin.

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

.. generated signoff-verdicts begin

.. generated signoff-verdicts end

The checks below passed with limits that integration must know.

=========================== ===============================================
Check                       What was left out
=========================== ===============================================
DRC                         The rule deck ran on the sampled windows of the
                            table above, and markers in the rules that
                            stock blocks break too were not judged.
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
