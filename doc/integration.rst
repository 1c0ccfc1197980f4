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
clock arrival sessions of runs 52 and 56. It gives the arrival of the rising
``clk`` edge at each slice clock pin in ps from the top's ``clk`` pin, with
the 5% derates, and the earliest and latest arrival at the slice's registers
and SRAM clock pins from its own clock pin.

==================  ========  =======  ========  =======
Clock pin           SS early  SS late  FF early  FF late
==================  ========  =======  ========  =======
``u_slice_0/clk``   245.2     279.3    184.7     210.3
``u_slice_1/clk``   244.7     278.7    184.3     209.7
``u_slice_2/clk``   246.2     280.5    185.8     211.4
``u_slice_3/clk``   246.0     280.2    185.6     211.2
``u_slice_4/clk``   242.7     276.7    182.8     208.0
``u_slice_5/clk``   242.4     276.3    182.5     207.7
``u_slice_6/clk``   242.9     276.9    183.1     208.4
``u_slice_7/clk``   242.6     276.6    182.8     208.1
spread              3.8       4.2      3.3       3.8
slice pin to sinks  142.8     218.3    87.2      132.7
==================  ========  =======  ========  =======

In the same sessions the latest sink of the block is reached at SS, 508.0 ps
at ``u_spine.u_row_1.eg_head[159]$_DFF_P_/CLK``, within the 595 ps limit
(*Galatea-PRE layout target measurements*, section 2).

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
modes and the flat timing sessions of runs 52 and 56 (netlists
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
reset in          1     clk       300     3000    +215.1    +225.4   +529.6    +95.8    +9326.5   +225.4   +9640.8   +95.8
ingress in        267   clk       300     3000    +197.5    +164.5   +534.1    +72.8    +9308.5   +164.5   +9645.3   +72.8
ingress out       1     clk       300     3000    +451.1    +213.0   +659.2    +88.4    +9562.1   +213.0   +9770.2   +88.4
op in             95    clk       300     3000    +110.6    +181.0   +473.5    +77.6    +9221.6   +181.0   +9584.5   +77.6
op out            1     clk       300     3000    +472.1    +205.3   +665.5    +85.2    +9583.1   +205.3   +9776.5   +85.2
response in       1     clk       300     3000    +137.4    +172.3   +467.3    +83.8    +9248.4   +172.3   +9578.3   +83.8
response out      73    clk       300     3000    +178.0    +99.6    +519.6    +35.9    +9289.0   +99.6    +9630.6   +35.9
egress in         1     clk       300     3000    +196.3    +189.1   +490.8    +92.6    +9307.3   +189.1   +9601.8   +92.6
egress out        268   clk       300     3000    +102.6    +113.3   +482.3    +41.7    +9213.6   +113.3   +9593.3   +41.7
slot reports out  6     clk       300     3000    +428.7    +153.1   +641.4    +71.5    +9539.7   +153.1   +9752.4   +71.5
scan 0 to 3 in    4     clk       300     3000    +315.0    +266.7   +595.7    +113.9   +9376.1   +262.8   +9654.5   +106.2
scan 0 to 3 out   4     clk       300     3000    +142.5    +266.7   +377.2    +113.9   +4353.5   +266.7   +4588.2   +113.9
control ring in   13    ring_clk  2500    3000    +3524.6   +236.2   +4248.8   +104.6   +8524.6   +236.2   +9248.8   +104.6
control ring out  9     ring_clk  2500    3000    +3868.5   +236.2   +4414.5   +104.6   +8868.5   +236.2   +9414.5   +104.6
scan 4 in         1     ring_clk  2500    3000    +4282.3   +310.2   +4638.7   +132.8   +9282.3   +310.2   +9638.7   +132.8
scan 4 out        1     ring_clk  2500    3000    +3754.4   +310.2   +4307.1   +132.8   +3854.4   +310.2   +4407.1   +132.8
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.2 ``u_slice_0``
-----------------

``u_slice_0`` is the left slice of row 0 and faces row bank R0. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +216.5    +238.3   +531.0    +99.0    +9327.9   +238.3   +9642.2   +99.0
ingress in        267   clk       300     3000    +204.0    +179.1   +535.1    +80.8    +9315.0   +179.1   +9646.1   +80.8
ingress out       1     clk       300     3000    +451.1    +251.6   +659.2    +115.7   +9562.1   +251.6   +9770.2   +115.7
op in             95    clk       300     3000    +124.4    +197.2   +488.3    +81.8    +9235.3   +197.2   +9599.3   +81.8
op out            1     clk       300     3000    +473.4    +236.5   +665.5    +110.1   +9584.4   +236.5   +9776.5   +110.1
response in       1     clk       300     3000    +159.3    +204.6   +488.6    +92.8    +9270.3   +204.6   +9599.6   +92.8
response out      73    clk       300     3000    +188.8    +101.6   +520.2    +36.2    +9299.8   +101.6   +9631.2   +36.2
egress in         1     clk       300     3000    +226.6    +219.0   +522.1    +101.0   +9337.6   +219.0   +9633.1   +101.0
egress out        268   clk       300     3000    +203.7    +124.8   +510.3    +48.7    +9314.7   +124.8   +9621.3   +48.7
slot reports out  6     clk       300     3000    +459.9    +157.9   +660.2    +74.7    +9570.9   +157.9   +9771.2   +74.7
scan 0 to 3 in    4     clk       300     3000    +367.7    +269.9   +629.1    +114.9   +9478.7   +269.9   +9730.7   +114.9
scan 0 to 3 out   4     clk       300     3000    +256.3    +269.9   +513.1    +114.9   +4467.3   +269.9   +4724.1   +114.9
control ring in   13    ring_clk  2500    3000    +4188.3   +265.4   +4585.7   +121.3   +9188.3   +265.4   +9585.7   +121.3
control ring out  9     ring_clk  2500    3000    +4283.1   +248.3   +4643.3   +112.5   +9283.1   +248.3   +9643.3   +112.5
scan 4 in         1     ring_clk  2500    3000    no path   no path  no path   no path  +9503.5   +341.4   +9751.6   +150.2
scan 4 out        1     ring_clk  2500    3000    +4511.1   +320.6   +4755.9   +139.6   +9511.1   +320.6   +9755.9   +139.6
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.3 ``u_slice_1``
-----------------

``u_slice_1`` is the right slice of row 0 and faces row bank R0. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +215.1    +239.7   +529.6    +100.4   +9326.5   +239.7   +9640.8   +100.4
ingress in        267   clk       300     3000    +204.8    +182.3   +540.0    +84.2    +9315.8   +182.3   +9651.2   +84.2
ingress out       1     clk       300     3000    +462.0    +243.1   +664.4    +110.6   +9573.0   +243.1   +9775.4   +110.6
op in             95    clk       300     3000    +119.2    +197.9   +480.1    +83.5    +9230.2   +197.9   +9591.1   +83.5
op out            1     clk       300     3000    +472.1    +237.4   +666.5    +108.8   +9583.1   +237.4   +9777.5   +108.8
response in       1     clk       300     3000    +159.8    +204.3   +489.5    +92.1    +9270.8   +204.3   +9600.5   +92.1
response out      73    clk       300     3000    +192.3    +106.3   +526.0    +39.6    +9303.3   +106.3   +9637.0   +39.6
egress in         1     clk       300     3000    +242.4    +205.4   +531.1    +93.3    +9353.4   +205.4   +9642.1   +93.3
egress out        268   clk       300     3000    +212.2    +113.3   +515.1    +42.7    +9323.2   +113.3   +9626.1   +42.7
slot reports out  6     clk       300     3000    +462.9    +153.1   +663.2    +71.5    +9573.9   +153.1   +9774.2   +71.5
scan 0 to 3 in    4     clk       300     3000    +315.0    +275.4   +595.7    +118.0   +9426.0   +275.4   +9706.1   +118.0
scan 0 to 3 out   4     clk       300     3000    +278.1    +275.4   +522.7    +118.0   +4489.1   +275.4   +4733.7   +118.0
control ring in   13    ring_clk  2500    3000    +4190.1   +248.3   +4587.2   +112.5   +9190.1   +248.3   +9587.2   +112.5
control ring out  9     ring_clk  2500    3000    +4070.0   +411.8   +4529.0   +196.8   +9070.0   +411.8   +9529.0   +196.8
scan 4 in         1     ring_clk  2500    3000    +4511.1   +320.6   +4755.9   +139.6   +9511.1   +320.6   +9755.9   +139.6
scan 4 out        1     ring_clk  2500    3000    +4319.5   +481.0   +4666.3   +219.9   +9319.5   +481.0   +9666.3   +219.9
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.4 ``u_slice_2``
-----------------

``u_slice_2`` is the left slice of row 1 and faces row bank R1. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +219.3    +236.4   +535.0    +95.8    +9330.7   +236.4   +9646.2   +95.8
ingress in        267   clk       300     3000    +201.6    +168.4   +544.2    +72.8    +9312.6   +168.4   +9655.4   +72.8
ingress out       1     clk       300     3000    +478.2    +231.5   +670.9    +105.6   +9589.2   +231.5   +9781.9   +105.6
op in             95    clk       300     3000    +141.4    +195.3   +498.9    +80.2    +9252.4   +195.3   +9609.9   +80.2
op out            1     clk       300     3000    +490.8    +223.8   +674.2    +102.5   +9601.8   +223.8   +9785.2   +102.5
response in       1     clk       300     3000    +178.5    +188.0   +498.5    +84.3    +9289.5   +188.0   +9609.5   +84.3
response out      73    clk       300     3000    +178.0    +100.0   +519.6    +36.2    +9289.0   +100.0   +9630.6   +36.2
egress in         1     clk       300     3000    +203.1    +242.0   +499.9    +120.7   +9314.1   +242.0   +9610.9   +120.7
egress out        268   clk       300     3000    +179.3    +127.4   +507.4    +49.1    +9290.3   +127.4   +9618.4   +49.1
slot reports out  6     clk       300     3000    +428.7    +181.5   +641.4    +91.1    +9539.7   +181.5   +9752.4   +91.1
scan 0 to 3 in    4     clk       300     3000    +378.5    +267.4   +632.7    +114.3   +9393.5   +267.4   +9689.9   +114.3
scan 0 to 3 out   4     clk       300     3000    +199.4    +267.4   +439.1    +114.3   +4410.4   +267.4   +4650.1   +114.3
control ring in   13    ring_clk  2500    3000    +3909.8   +411.8   +4453.5   +196.8   +8909.8   +411.8   +9453.5   +196.8
control ring out  9     ring_clk  2500    3000    +4280.4   +249.8   +4641.1   +113.3   +9280.4   +249.8   +9641.1   +113.3
scan 4 in         1     ring_clk  2500    3000    +4319.5   +481.0   +4666.3   +219.9   +9319.5   +481.0   +9666.3   +219.9
scan 4 out        1     ring_clk  2500    3000    +4507.6   +323.5   +4753.3   +140.7   +9507.6   +323.5   +9753.3   +140.7
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.5 ``u_slice_3``
-----------------

``u_slice_3`` is the right slice of row 1 and faces row bank R1. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +218.7    +237.1   +534.4    +96.4    +9330.1   +237.1   +9645.6   +96.4
ingress in        267   clk       300     3000    +203.2    +171.5   +546.0    +76.0    +9314.2   +171.5   +9657.2   +76.0
ingress out       1     clk       300     3000    +492.5    +220.0   +677.9    +99.2    +9603.5   +220.0   +9788.9   +99.2
op in             95    clk       300     3000    +110.6    +195.9   +479.2    +81.1    +9221.6   +195.9   +9590.2   +81.1
op out            1     clk       300     3000    +504.0    +213.2   +680.8    +96.5    +9615.0   +213.2   +9791.8   +96.5
response in       1     clk       300     3000    +162.8    +202.5   +482.3    +98.7    +9273.8   +202.5   +9593.3   +98.7
response out      73    clk       300     3000    +212.3    +107.0   +547.2    +39.3    +9323.3   +107.0   +9658.2   +39.3
egress in         1     clk       300     3000    +204.7    +240.1   +502.0    +119.1   +9315.7   +240.1   +9613.0   +119.1
egress out        268   clk       300     3000    +189.8    +113.5   +513.1    +41.7    +9300.8   +113.5   +9624.1   +41.7
slot reports out  6     clk       300     3000    +445.1    +170.1   +649.7    +83.4    +9556.1   +170.1   +9760.7   +83.4
scan 0 to 3 in    4     clk       300     3000    +350.9    +269.2   +619.0    +116.4   +9461.9   +269.2   +9730.0   +116.4
scan 0 to 3 out   4     clk       300     3000    +163.4    +269.2   +424.5    +116.4   +4374.4   +269.2   +4635.5   +116.4
control ring in   13    ring_clk  2500    3000    +3910.0   +249.8   +4453.8   +113.3   +8910.0   +249.8   +9453.8   +113.3
control ring out  9     ring_clk  2500    3000    +4072.7   +394.6   +4545.0   +181.0   +9072.7   +394.6   +9545.0   +181.0
scan 4 in         1     ring_clk  2500    3000    +4507.6   +323.5   +4753.3   +140.7   +9507.6   +323.5   +9753.3   +140.7
scan 4 out        1     ring_clk  2500    3000    +4340.6   +448.3   +4673.5   +200.0   +9340.6   +448.3   +9673.5   +200.0
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.6 ``u_slice_4``
-----------------

``u_slice_4`` is the left slice of row 2 and faces row bank R2. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +220.8    +234.5   +533.3    +97.3    +9332.2   +234.5   +9644.5   +97.3
ingress in        267   clk       300     3000    +197.5    +173.4   +534.1    +80.4    +9308.5   +173.4   +9645.3   +80.4
ingress out       1     clk       300     3000    +485.4    +223.2   +680.8    +94.2    +9596.4   +223.2   +9791.8   +94.2
op in             95    clk       300     3000    +142.3    +198.2   +490.7    +89.8    +9253.3   +198.2   +9601.7   +89.8
op out            1     clk       300     3000    +497.5    +215.8   +684.0    +91.0    +9608.5   +215.8   +9795.0   +91.0
response in       1     clk       300     3000    +170.3    +194.6   +492.2    +90.0    +9281.3   +194.6   +9603.2   +90.0
response out      73    clk       300     3000    +256.0    +99.6    +559.3    +35.9    +9367.0   +99.6    +9670.3   +35.9
egress in         1     clk       300     3000    +196.3    +247.7   +490.8    +129.1   +9307.3   +247.7   +9601.8   +129.1
egress out        268   clk       300     3000    +154.2    +132.4   +502.8    +54.4    +9265.2   +132.4   +9613.8   +54.4
slot reports out  6     clk       300     3000    +446.3    +165.3   +655.3    +75.6    +9557.3   +165.3   +9766.3   +75.6
scan 0 to 3 in    4     clk       300     3000    +363.1    +266.7   +624.4    +113.9   +9376.1   +266.7   +9654.5   +113.9
scan 0 to 3 out   4     clk       300     3000    +167.6    +266.7   +417.1    +113.9   +4378.6   +266.7   +4628.1   +113.9
control ring in   13    ring_clk  2500    3000    +3619.2   +394.6   +4315.8   +181.0   +8619.2   +394.6   +9315.8   +181.0
control ring out  9     ring_clk  2500    3000    +4291.6   +236.2   +4647.2   +104.6   +9291.6   +236.2   +9647.2   +104.6
scan 4 in         1     ring_clk  2500    3000    +4340.6   +448.3   +4673.5   +200.0   +9340.6   +448.3   +9673.5   +200.0
scan 4 out        1     ring_clk  2500    3000    +4518.4   +310.2   +4759.1   +132.8   +9518.4   +310.2   +9759.1   +132.8
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.7 ``u_slice_5``
-----------------

``u_slice_5`` is the right slice of row 2 and faces row bank R2. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +221.2    +234.4   +533.7    +97.0    +9332.6   +234.4   +9644.9   +97.0
ingress in        267   clk       300     3000    +199.2    +176.4   +536.0    +83.6    +9310.2   +176.4   +9647.2   +83.6
ingress out       1     clk       300     3000    +497.9    +213.0   +687.0    +88.4    +9608.9   +213.0   +9798.0   +88.4
op in             95    clk       300     3000    +116.7    +198.8   +473.5    +90.3    +9227.7   +198.8   +9584.5   +90.3
op out            1     clk       300     3000    +510.4    +205.3   +690.4    +85.2    +9621.4   +205.3   +9801.4   +85.2
response in       1     clk       300     3000    +137.4    +223.9   +467.3    +111.6   +9248.4   +223.9   +9578.3   +111.6
response out      73    clk       300     3000    +273.0    +103.3   +557.2    +36.1    +9384.0   +103.3   +9668.2   +36.1
egress in         1     clk       300     3000    +204.6    +238.9   +497.1    +122.8   +9315.6   +238.9   +9608.1   +122.8
egress out        268   clk       300     3000    +170.6    +115.4   +509.5    +45.5    +9281.6   +115.4   +9620.5   +45.5
slot reports out  6     clk       300     3000    +452.5    +162.6   +661.7    +73.1    +9563.5   +162.6   +9772.7   +73.1
scan 0 to 3 in    4     clk       300     3000    +359.3    +267.3   +623.4    +114.1   +9470.3   +267.3   +9734.4   +113.3
scan 0 to 3 out   4     clk       300     3000    +154.1    +267.3   +413.9    +114.1   +4365.1   +267.3   +4624.9   +114.1
control ring in   13    ring_clk  2500    3000    +3629.6   +236.2   +4322.1   +104.6   +8629.6   +236.2   +9322.1   +104.6
control ring out  9     ring_clk  2500    3000    +4081.6   +415.6   +4532.1   +207.3   +9081.6   +415.6   +9532.1   +207.3
scan 4 in         1     ring_clk  2500    3000    +4518.4   +310.2   +4759.1   +132.8   +9518.4   +310.2   +9759.1   +132.8
scan 4 out        1     ring_clk  2500    3000    +4282.3   +516.1   +4638.7   +245.4   +9282.3   +516.1   +9638.7   +245.4
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.8 ``u_slice_6``
-----------------

``u_slice_6`` is the left slice of row 3 and faces row bank R3. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +228.7    +225.6   +531.0    +98.4    +9340.1   +225.6   +9642.2   +98.4
ingress in        267   clk       300     3000    +223.0    +164.5   +552.4    +72.8    +9334.0   +164.5   +9663.6   +72.8
ingress out       1     clk       300     3000    +480.8    +230.4   +672.7    +103.9   +9591.8   +230.4   +9783.7   +103.9
op in             95    clk       300     3000    +159.3    +181.2   +503.8    +77.9    +9270.3   +181.2   +9614.8   +77.9
op out            1     clk       300     3000    +493.5    +222.6   +676.3    +100.7   +9604.5   +222.6   +9787.3   +100.7
response in       1     clk       300     3000    +193.1    +172.3   +497.7    +83.8    +9304.1   +172.3   +9608.7   +83.8
response out      73    clk       300     3000    +209.9    +104.0   +532.5    +37.7    +9320.9   +104.0   +9643.5   +37.7
egress in         1     clk       300     3000    +238.9    +208.3   +520.1    +102.3   +9349.9   +208.3   +9631.1   +102.3
egress out        268   clk       300     3000    +102.6    +129.2   +482.3    +53.8    +9213.6   +129.2   +9593.3   +53.8
slot reports out  6     clk       300     3000    +435.7    +176.7   +648.3    +84.7    +9546.7   +176.7   +9759.3   +84.7
scan 0 to 3 in    4     clk       300     3000    +358.7    +266.9   +626.6    +113.9   +9469.7   +262.8   +9737.6   +106.2
scan 0 to 3 out   4     clk       300     3000    +142.5    +266.9   +377.2    +113.9   +4353.5   +266.9   +4588.2   +113.9
control ring in   13    ring_clk  2500    3000    +3524.6   +415.6   +4248.8   +207.3   +8524.6   +415.6   +9248.8   +207.3
control ring out  9     ring_clk  2500    3000    +4296.6   +236.3   +4650.4   +106.0   +9296.7   +236.3   +9650.4   +106.0
scan 4 in         1     ring_clk  2500    3000    +4282.3   +516.1   +4638.7   +245.4   +9282.3   +516.1   +9638.7   +245.4
scan 4 out        1     ring_clk  2500    3000    +4522.5   +310.7   +4761.8   +134.1   +9522.5   +310.7   +9761.8   +134.1
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.9 ``u_slice_7``
-----------------

``u_slice_7`` is the right slice of row 3 and faces row bank R3. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +229.1    +225.4   +531.5    +98.1    +9340.5   +225.4   +9642.7   +98.1
ingress in        267   clk       300     3000    +224.2    +167.2   +553.2    +75.6    +9335.2   +167.2   +9665.0   +75.6
ingress out       1     clk       300     3000    +488.5    +224.2   +677.9    +99.2    +9599.5   +224.2   +9788.9   +99.2
op in             95    clk       300     3000    +117.0    +181.0   +479.9    +77.6    +9228.0   +181.0   +9590.9   +77.6
op out            1     clk       300     3000    +502.5    +215.4   +681.8    +95.5    +9613.5   +215.4   +9792.8   +95.5
response in       1     clk       300     3000    +187.0    +180.0   +494.7    +87.2    +9298.0   +180.0   +9605.7   +87.2
response out      73    clk       300     3000    +225.9    +106.3   +551.9    +39.1    +9336.9   +106.3   +9662.9   +39.1
egress in         1     clk       300     3000    +260.7    +189.1   +531.1    +92.6    +9371.7   +189.1   +9642.1   +92.6
egress out        268   clk       300     3000    +113.9    +116.3   +488.5    +45.5    +9224.9   +116.3   +9599.5   +45.5
slot reports out  6     clk       300     3000    +447.9    +177.9   +655.1    +84.9    +9558.9   +177.9   +9766.1   +84.9
scan 0 to 3 in    4     clk       300     3000    +373.3    +267.3   +630.2    +114.1   +9435.2   +267.3   +9707.9   +114.1
scan 0 to 3 out   4     clk       300     3000    +158.0    +267.3   +392.9    +114.1   +4369.0   +267.3   +4603.9   +114.1
control ring in   13    ring_clk  2500    3000    +3534.5   +236.3   +4254.5   +106.0   +8534.5   +236.3   +9254.5   +106.0
control ring out  9     ring_clk  2500    3000    +3868.5   +752.9   +4414.5   +398.8   +8868.5   +753.3   +9414.5   +398.9
scan 4 in         1     ring_clk  2500    3000    +4522.5   +310.7   +4761.8   +134.1   +9522.5   +310.7   +9761.8   +134.1
scan 4 out        1     ring_clk  2500    3000    +3754.4   +872.9   +4307.1   +446.9   +3854.4   +872.9   +4407.1   +446.9
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

.. generated slice-ports end

8 Power and IR drop
===================

The static IR drop limit of 2.5% per rail is shared between the levels:
0.8% inside a slice and 1.7% at the top, because their drops add at the
slice's cells. The SRAMs count with 1.5 mW each.

.. generated ir-drop begin

The table below was generated by ``scripts/doc_tables/clock_ir.py`` from the
IR drop sum of runs 52 and 56, which reads the static IR reports of both
levels' whole sign-off runs. Drops are in percent of VDD. The drop of both
levels is the top's worst drop at a slice's supply pins plus the slice's own
worst drop.

====  =====  =====  =====  =====  =====================  =====  ========
Rail  Slice  Slice  Top    Top    Top at                 Both   Both
      share  worst  share  worst  slice pins             limit  measured
====  =====  =====  =====  =====  =====================  =====  ========
VDD   0.8%   0.32%  1.7%   1.23%  0.53% (``u_slice_3``)  2.5%   0.85%
VSS   0.8%   0.34%  1.7%   1.22%  0.43% (``u_slice_2``)  2.5%   0.77%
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

The table below was generated by ``scripts/doc_tables/signoff_notes.py`` from
the reports of the whole sign-off runs of runs 52 and 56. The DRC deck runs on
a sample of the die's windows, and markers in the rules that stock blocks
break too are not judged.

===============  ============  ======  ======  ===========  ==========
Level            Verdict       Checks  Failed  DRC windows  Rules
                               passed          checked      not judged
===============  ============  ======  ======  ===========  ==========
``pre_slice``    SIGNOFF PASS  29      none    36 of 160    13
``galatea_pre``  SIGNOFF PASS  29      none    317 of 1584  16
===============  ============  ======  ======  ===========  ==========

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
