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
The legs are routed before every other net of the top, and the legs of one
level are within 2 um of each other in length (*Galatea-PRE layout target
measurements*, section 2).
``ring_clk`` (5 ns) has an ordinary tree and is asynchronous to ``clk``. In
scan shift mode both clocks run at 10 ns. The latency budget is 330 ps from
the clock pin to a slice clock pin and 230 ps inside the slice, 595 ps in
all (*Galatea-PRE implementation specification*, section 4.1).

.. generated clock-arrivals begin

The table below was generated by ``scripts/doc_tables/clock_ir.py`` from the
clock arrival sessions of runs 52 and 60. It gives the arrival of the rising
``clk`` edge at each slice clock pin in ps from the top's ``clk`` pin, with
the 5% derates, and the earliest and latest arrival at the slice's registers
and SRAM clock pins from its own clock pin.

==================  ========  =======  ========  =======
Clock pin           SS early  SS late  FF early  FF late
==================  ========  =======  ========  =======
``u_slice_0/clk``   239.2     272.7    179.6     204.6
``u_slice_1/clk``   238.8     272.2    179.2     204.1
``u_slice_2/clk``   239.2     272.7    179.5     204.4
``u_slice_3/clk``   238.9     272.4    179.2     204.1
``u_slice_4/clk``   237.4     270.8    177.9     202.7
``u_slice_5/clk``   237.1     270.4    177.7     202.4
``u_slice_6/clk``   237.3     270.6    177.9     202.7
``u_slice_7/clk``   236.9     270.3    177.6     202.4
spread              2.2       2.5      2.0       2.2
slice pin to sinks  142.8     218.3    87.2      132.7
==================  ========  =======  ========  =======

In the same sessions the latest sink of the block is reached at SS, 501.6 ps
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
modes and the flat timing sessions of runs 52 and 60 (netlists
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
reset in          1     clk       300     3000    +213.1    +229.7   +528.6    +94.9    +9324.5   +229.7   +9639.8   +94.9
ingress in        267   clk       300     3000    +189.9    +165.8   +531.0    +73.4    +9300.9   +165.8   +9642.2   +73.4
ingress out       1     clk       300     3000    +450.7    +212.1   +659.4    +87.7    +9561.7   +212.1   +9770.4   +87.7
op in             95    clk       300     3000    +109.2    +181.2   +473.9    +78.1    +9220.2   +181.2   +9584.9   +78.1
op out            1     clk       300     3000    +472.6    +204.9   +664.9    +84.7    +9583.6   +204.9   +9775.9   +84.7
response in       1     clk       300     3000    +134.6    +173.5   +466.0    +84.2    +9245.6   +173.5   +9577.0   +84.2
response out      73    clk       300     3000    +181.3    +99.3    +518.0    +35.2    +9292.3   +99.3    +9629.0   +35.2
egress in         1     clk       300     3000    +192.2    +190.4   +489.6    +93.5    +9303.2   +190.4   +9600.6   +93.5
egress out        268   clk       300     3000    +102.0    +107.6   +481.2    +38.4    +9213.0   +107.6   +9592.2   +38.4
slot reports out  6     clk       300     3000    +424.0    +152.3   +638.8    +70.9    +9535.0   +152.3   +9749.8   +70.9
scan 0 to 3 in    4     clk       300     3000    +311.1    +266.8   +595.3    +113.8   +9403.3   +260.6   +9677.5   +105.4
scan 0 to 3 out   4     clk       300     3000    +145.1    +266.8   +377.0    +113.8   +4356.1   +266.8   +4588.0   +113.8
control ring in   13    ring_clk  2500    3000    +3541.8   +234.2   +4262.1   +104.1   +8541.8   +234.2   +9262.1   +104.1
control ring out  9     ring_clk  2500    3000    +3855.5   +234.2   +4405.8   +104.1   +8855.5   +234.2   +9405.8   +104.1
scan 4 in         1     ring_clk  2500    3000    +4282.1   +308.9   +4638.8   +131.7   +9282.1   +308.9   +9638.8   +131.7
scan 4 out        1     ring_clk  2500    3000    +3765.7   +308.9   +4305.0   +131.7   +3865.7   +308.9   +4405.0   +131.7
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.2 ``u_slice_0``
-----------------

``u_slice_0`` is the left slice of row 0 and faces row bank R0. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +214.1    +240.3   +530.1    +100.0   +9325.5   +240.3   +9641.3   +100.0
ingress in        267   clk       300     3000    +202.0    +178.0   +533.0    +80.7    +9313.0   +178.0   +9644.0   +80.7
ingress out       1     clk       300     3000    +458.9    +244.5   +663.0    +112.3   +9569.9   +244.5   +9774.0   +112.3
op in             95    clk       300     3000    +122.6    +198.1   +486.9    +84.3    +9233.6   +198.1   +9597.9   +84.3
op out            1     clk       300     3000    +472.6    +237.1   +664.9    +110.7   +9583.6   +237.1   +9775.9   +110.7
response in       1     clk       300     3000    +162.7    +201.5   +490.9    +90.8    +9273.7   +201.5   +9601.9   +90.8
response out      73    clk       300     3000    +189.9    +100.6   +519.3    +35.8    +9300.9   +100.6   +9630.3   +35.8
egress in         1     clk       300     3000    +226.0    +219.7   +521.8    +101.4   +9337.0   +219.7   +9632.8   +101.4
egress out        268   clk       300     3000    +212.1    +117.6   +515.4    +44.3    +9323.1   +117.6   +9626.4   +44.3
slot reports out  6     clk       300     3000    +456.0    +155.1   +658.7    +73.2    +9567.0   +155.1   +9769.7   +73.2
scan 0 to 3 in    4     clk       300     3000    +373.1    +271.2   +629.9    +115.6   +9484.1   +271.2   +9728.5   +115.6
scan 0 to 3 out   4     clk       300     3000    +258.1    +271.2   +513.9    +115.6   +4469.1   +271.2   +4724.9   +115.6
control ring in   13    ring_clk  2500    3000    +4187.1   +259.4   +4584.6   +118.2   +9187.1   +259.4   +9584.6   +118.2
control ring out  9     ring_clk  2500    3000    +4283.1   +247.3   +4644.1   +111.0   +9283.1   +247.3   +9644.1   +111.0
scan 4 in         1     ring_clk  2500    3000    no path   no path  no path   no path  +9513.7   +333.7   +9753.2   +148.4
scan 4 out        1     ring_clk  2500    3000    +4510.7   +320.0   +4756.7   +138.2   +9510.7   +320.0   +9756.7   +138.2
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.3 ``u_slice_1``
-----------------

``u_slice_1`` is the right slice of row 0 and faces row bank R0. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +213.1    +241.4   +529.0    +101.0   +9324.5   +241.4   +9640.2   +101.0
ingress in        267   clk       300     3000    +204.5    +181.2   +539.0    +84.1    +9315.5   +181.2   +9650.7   +84.1
ingress out       1     clk       300     3000    +450.7    +251.7   +659.4    +115.1   +9561.7   +251.7   +9770.4   +115.1
op in             95    clk       300     3000    +113.1    +198.5   +475.9    +86.0    +9224.1   +198.5   +9586.9   +86.0
op out            1     clk       300     3000    +473.9    +235.7   +667.4    +107.8   +9584.9   +235.7   +9778.4   +107.8
response in       1     clk       300     3000    +157.8    +205.9   +488.1    +93.3    +9268.8   +205.9   +9599.1   +93.3
response out      73    clk       300     3000    +188.6    +105.5   +524.5    +39.6    +9299.6   +105.5   +9635.5   +39.6
egress in         1     clk       300     3000    +241.9    +205.8   +531.0    +93.5    +9352.9   +205.8   +9642.0   +93.5
egress out        268   clk       300     3000    +220.0    +107.6   +519.8    +38.4    +9331.0   +107.6   +9630.8   +38.4
slot reports out  6     clk       300     3000    +463.3    +152.3   +663.5    +70.9    +9574.3   +152.3   +9774.5   +70.9
scan 0 to 3 in    4     clk       300     3000    +311.1    +275.3   +595.3    +116.1   +9422.1   +275.3   +9706.3   +116.1
scan 0 to 3 out   4     clk       300     3000    +286.0    +275.3   +526.1    +116.1   +4497.0   +275.3   +4737.1   +116.1
control ring in   13    ring_clk  2500    3000    +4189.9   +247.3   +4587.1   +111.0   +9189.8   +247.3   +9587.1   +111.0
control ring out  9     ring_clk  2500    3000    +4069.2   +408.9   +4530.0   +195.9   +9069.2   +408.9   +9530.0   +195.9
scan 4 in         1     ring_clk  2500    3000    +4510.7   +320.0   +4756.7   +138.2   +9510.7   +320.0   +9756.7   +138.2
scan 4 out        1     ring_clk  2500    3000    +4314.2   +484.7   +4664.5   +221.3   +9314.2   +484.7   +9664.5   +221.3
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.4 ``u_slice_2``
-----------------

``u_slice_2`` is the left slice of row 1 and faces row bank R1. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +220.6    +235.5   +535.5    +95.4    +9332.0   +235.5   +9646.6   +95.4
ingress in        267   clk       300     3000    +200.9    +174.8   +543.6    +76.0    +9311.9   +174.8   +9654.8   +76.0
ingress out       1     clk       300     3000    +479.2    +230.5   +671.2    +105.0   +9590.2   +230.5   +9782.2   +105.0
op in             95    clk       300     3000    +143.6    +196.1   +499.4    +81.4    +9254.6   +196.1   +9610.4   +81.4
op out            1     clk       300     3000    +491.4    +223.0   +674.5    +102.1   +9602.4   +223.0   +9785.5   +102.1
response in       1     clk       300     3000    +179.4    +187.1   +498.6    +84.2    +9290.4   +187.1   +9609.6   +84.2
response out      73    clk       300     3000    +181.3    +99.3    +518.0    +35.4    +9292.3   +99.3    +9629.0   +35.4
egress in         1     clk       300     3000    +205.7    +239.3   +501.8    +119.0   +9316.7   +239.3   +9612.8   +119.0
egress out        268   clk       300     3000    +179.4    +128.7   +507.6    +50.2    +9290.4   +128.7   +9618.6   +50.2
slot reports out  6     clk       300     3000    +424.0    +180.3   +638.8    +88.4    +9535.0   +180.3   +9749.8   +88.4
scan 0 to 3 in    4     clk       300     3000    +382.7    +267.7   +635.8    +113.8   +9404.8   +267.7   +9696.1   +113.8
scan 0 to 3 out   4     clk       300     3000    +193.6    +267.7   +434.3    +113.8   +4404.6   +267.7   +4645.3   +113.8
control ring in   13    ring_clk  2500    3000    +3922.4   +408.9   +4462.6   +195.9   +8922.4   +408.9   +9462.6   +195.9
control ring out  9     ring_clk  2500    3000    +4284.2   +246.8   +4643.6   +110.7   +9284.2   +246.8   +9643.6   +110.7
scan 4 in         1     ring_clk  2500    3000    +4314.2   +484.7   +4664.5   +221.3   +9314.2   +484.7   +9664.5   +221.3
scan 4 out        1     ring_clk  2500    3000    +4508.2   +322.0   +4754.5   +138.9   +9508.2   +322.0   +9754.5   +138.9
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.5 ``u_slice_3``
-----------------

``u_slice_3`` is the right slice of row 1 and faces row bank R1. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +220.0    +236.2   +534.8    +96.1    +9331.4   +236.2   +9646.0   +96.1
ingress in        267   clk       300     3000    +202.7    +178.3   +545.6    +79.6    +9313.7   +178.3   +9656.8   +79.6
ingress out       1     clk       300     3000    +493.7    +218.7   +678.9    +98.0    +9604.7   +218.7   +9789.9   +98.0
op in             95    clk       300     3000    +109.2    +196.4   +477.6    +82.5    +9220.2   +196.4   +9588.6   +82.5
op out            1     clk       300     3000    +504.1    +212.8   +681.4    +95.7    +9615.1   +212.8   +9792.4   +95.7
response in       1     clk       300     3000    +165.5    +199.7   +484.2    +97.1    +9276.5   +199.7   +9595.2   +97.1
response out      73    clk       300     3000    +205.1    +107.7   +545.3    +40.2    +9316.1   +107.7   +9656.3   +40.2
egress in         1     clk       300     3000    +199.7    +244.3   +500.4    +120.6   +9310.7   +244.3   +9611.4   +120.6
egress out        268   clk       300     3000    +189.2    +113.8   +513.0    +42.5    +9300.2   +113.8   +9624.0   +42.5
slot reports out  6     clk       300     3000    +443.8    +170.8   +650.9    +82.3    +9554.8   +170.8   +9761.9   +82.3
scan 0 to 3 in    4     clk       300     3000    +347.5    +271.3   +616.0    +114.2   +9458.5   +271.3   +9727.0   +114.2
scan 0 to 3 out   4     clk       300     3000    +181.7    +271.3   +434.8    +114.2   +4392.7   +271.3   +4645.8   +114.2
control ring in   13    ring_clk  2500    3000    +3924.3   +246.8   +4464.2   +110.7   +8924.3   +246.8   +9464.2   +110.7
control ring out  9     ring_clk  2500    3000    +4056.6   +399.9   +4530.1   +187.3   +9056.6   +399.9   +9530.1   +187.3
scan 4 in         1     ring_clk  2500    3000    +4508.2   +322.0   +4754.5   +138.9   +9508.2   +322.0   +9754.5   +138.9
scan 4 out        1     ring_clk  2500    3000    +4322.7   +462.5   +4662.8   +209.5   +9322.7   +462.5   +9662.8   +209.5
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.6 ``u_slice_4``
-----------------

``u_slice_4`` is the left slice of row 2 and faces row bank R2. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +225.6    +230.0   +535.5    +95.2    +9337.0   +230.0   +9646.6   +95.2
ingress in        267   clk       300     3000    +189.9    +172.5   +531.0    +80.3    +9300.9   +172.5   +9642.2   +80.3
ingress out       1     clk       300     3000    +482.8    +225.0   +680.4    +94.2    +9593.8   +225.0   +9791.4   +94.2
op in             95    clk       300     3000    +144.6    +197.5   +492.4    +89.4    +9255.6   +197.5   +9603.4   +89.4
op out            1     clk       300     3000    +499.4    +214.1   +685.4    +89.8    +9610.4   +214.1   +9796.4   +89.8
response in       1     clk       300     3000    +173.7    +191.5   +494.3    +88.0    +9284.7   +191.5   +9605.3   +88.0
response out      73    clk       300     3000    +254.5    +99.9    +558.9    +36.2    +9365.5   +99.9    +9669.9   +36.2
egress in         1     clk       300     3000    +192.2    +251.6   +489.6    +130.2   +9303.2   +251.6   +9600.6   +130.2
egress out        268   clk       300     3000    +152.0    +133.3   +505.2    +54.3    +9263.0   +133.3   +9616.2   +54.3
slot reports out  6     clk       300     3000    +445.6    +165.3   +655.6    +76.1    +9556.6   +165.3   +9766.6   +76.1
scan 0 to 3 in    4     clk       300     3000    +360.1    +266.8   +624.4    +113.8   +9403.3   +266.8   +9677.5   +113.8
scan 0 to 3 out   4     clk       300     3000    +149.5    +266.8   +396.4    +113.8   +4360.5   +266.8   +4607.4   +113.8
control ring in   13    ring_clk  2500    3000    +3634.0   +399.9   +4325.0   +187.3   +8634.0   +399.9   +9325.0   +187.3
control ring out  9     ring_clk  2500    3000    +4293.0   +234.2   +4648.2   +104.1   +9293.0   +234.2   +9648.2   +104.1
scan 4 in         1     ring_clk  2500    3000    +4322.7   +462.5   +4662.8   +209.5   +9322.7   +462.5   +9662.8   +209.5
scan 4 out        1     ring_clk  2500    3000    +4519.7   +308.9   +4760.1   +131.7   +9519.7   +308.9   +9760.1   +131.7
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.7 ``u_slice_5``
-----------------

``u_slice_5`` is the right slice of row 2 and faces row bank R2. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +226.0    +229.7   +536.0    +94.9    +9337.4   +229.7   +9647.2   +94.9
ingress in        267   clk       300     3000    +191.9    +174.8   +533.1    +82.7    +9302.9   +174.8   +9644.3   +82.7
ingress out       1     clk       300     3000    +498.8    +212.1   +687.5    +87.7    +9609.8   +212.1   +9798.5   +87.7
op in             95    clk       300     3000    +116.1    +198.0   +473.9    +89.8    +9227.1   +198.0   +9584.9   +89.8
op out            1     clk       300     3000    +510.8    +204.9   +690.7    +84.7    +9621.8   +204.9   +9801.7   +84.7
response in       1     clk       300     3000    +134.6    +226.7   +466.0    +112.8   +9245.6   +226.7   +9577.0   +112.8
response out      73    clk       300     3000    +273.9    +101.6   +559.9    +35.2    +9384.9   +101.6   +9670.9   +35.2
egress in         1     clk       300     3000    +201.2    +242.2   +496.5    +123.4   +9312.2   +242.2   +9607.5   +123.4
egress out        268   clk       300     3000    +170.3    +116.3   +512.6    +45.5    +9281.3   +116.3   +9623.6   +45.5
slot reports out  6     clk       300     3000    +456.3    +166.0   +663.2    +75.5    +9567.3   +166.0   +9774.2   +75.5
scan 0 to 3 in    4     clk       300     3000    +347.5    +267.6   +615.8    +114.1   +9458.5   +267.6   +9726.8   +112.8
scan 0 to 3 out   4     clk       300     3000    +150.2    +267.6   +414.2    +114.1   +4361.2   +267.6   +4625.2   +114.1
control ring in   13    ring_clk  2500    3000    +3645.6   +234.2   +4332.2   +104.1   +8645.6   +234.2   +9332.2   +104.1
control ring out  9     ring_clk  2500    3000    +4083.5   +418.6   +4531.0   +208.8   +9083.5   +418.6   +9531.0   +208.8
scan 4 in         1     ring_clk  2500    3000    +4519.7   +308.9   +4760.1   +131.7   +9519.7   +308.9   +9760.1   +131.7
scan 4 out        1     ring_clk  2500    3000    +4282.1   +516.4   +4638.8   +245.4   +9282.1   +516.4   +9638.8   +245.4
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.8 ``u_slice_6``
-----------------

``u_slice_6`` is the left slice of row 3 and faces row bank R3. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +224.2    +229.7   +528.6    +100.6   +9335.6   +229.7   +9639.8   +100.6
ingress in        267   clk       300     3000    +220.0    +165.8   +550.3    +73.4    +9331.0   +165.8   +9661.3   +73.4
ingress out       1     clk       300     3000    +481.9    +229.0   +673.4    +103.1   +9592.9   +229.0   +9784.4   +103.1
op in             95    clk       300     3000    +156.1    +181.4   +502.3    +78.4    +9267.1   +181.4   +9613.3   +78.4
op out            1     clk       300     3000    +495.3    +220.7   +677.0    +99.8    +9606.3   +220.7   +9788.0   +99.8
response in       1     clk       300     3000    +191.8    +173.5   +497.1    +84.3    +9302.8   +173.5   +9608.1   +84.3
response out      73    clk       300     3000    +210.9    +105.5   +532.2    +39.5    +9321.9   +105.5   +9643.2   +39.5
egress in         1     clk       300     3000    +243.8    +203.8   +522.4    +100.2   +9354.8   +203.8   +9633.4   +100.2
egress out        268   clk       300     3000    +102.0    +130.4   +481.2    +52.2    +9213.0   +130.4   +9592.2   +52.2
slot reports out  6     clk       300     3000    +435.0    +172.6   +646.1    +83.2    +9546.0   +172.6   +9757.1   +83.2
scan 0 to 3 in    4     clk       300     3000    +355.7    +267.1   +625.5    +113.9   +9466.7   +260.6   +9736.5   +105.4
scan 0 to 3 out   4     clk       300     3000    +158.6    +267.1   +387.0    +113.9   +4369.6   +267.1   +4598.0   +113.9
control ring in   13    ring_clk  2500    3000    +3541.8   +418.6   +4262.1   +208.8   +8541.8   +418.6   +9262.1   +208.8
control ring out  9     ring_clk  2500    3000    +4295.7   +234.9   +4649.9   +106.3   +9295.7   +234.9   +9649.9   +106.3
scan 4 in         1     ring_clk  2500    3000    +4282.1   +516.4   +4638.8   +245.4   +9282.1   +516.4   +9638.8   +245.4
scan 4 out        1     ring_clk  2500    3000    +4523.5   +310.0   +4762.4   +133.7   +9523.5   +310.0   +9762.4   +133.7
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

7.9 ``u_slice_7``
-----------------

``u_slice_7`` is the right slice of row 3 and faces row bank R3. Its port
groups have the budgets and slack below, in ps.

================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
Group             Pins  Clock     Budget  Budget  func      func     func      func     shift     shift    shift     shift
                                  func    shift   SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======
reset in          1     clk       300     3000    +224.3    +229.7   +528.8    +100.5   +9335.7   +229.7   +9640.0   +100.5
ingress in        267   clk       300     3000    +221.1    +168.2   +550.2    +75.8    +9332.1   +168.2   +9663.5   +75.8
ingress out       1     clk       300     3000    +489.8    +222.9   +678.6    +98.5    +9600.8   +222.9   +9789.6   +98.5
op in             95    clk       300     3000    +115.2    +181.2   +479.0    +78.1    +9226.2   +181.2   +9590.0   +78.1
op out            1     clk       300     3000    +503.4    +214.4   +682.4    +95.0    +9614.4   +214.4   +9793.4   +95.0
response in       1     clk       300     3000    +182.2    +184.3   +492.1    +89.5    +9293.2   +184.3   +9603.1   +89.5
response out      73    clk       300     3000    +226.2    +107.6   +553.8    +39.9    +9337.2   +107.6   +9664.8   +39.9
egress in         1     clk       300     3000    +259.1    +190.4   +530.0    +93.5    +9370.1   +190.4   +9641.0   +93.5
egress out        268   clk       300     3000    +113.2    +117.6   +487.3    +44.7    +9224.2   +117.6   +9598.3   +44.7
slot reports out  6     clk       300     3000    +446.4    +171.0   +654.3    +80.3    +9557.4   +171.0   +9765.3   +80.3
scan 0 to 3 in    4     clk       300     3000    +384.5    +267.8   +636.5    +114.0   +9431.8   +267.8   +9706.4   +114.0
scan 0 to 3 out   4     clk       300     3000    +145.1    +267.8   +377.0    +114.0   +4356.1   +267.8   +4588.0   +114.0
control ring in   13    ring_clk  2500    3000    +3551.4   +234.9   +4267.4   +106.3   +8551.4   +234.9   +9267.4   +106.3
control ring out  9     ring_clk  2500    3000    +3855.5   +776.2   +4405.8   +408.8   +8855.5   +776.6   +9405.8   +408.9
scan 4 in         1     ring_clk  2500    3000    +4523.5   +310.0   +4762.4   +133.7   +9523.5   +310.0   +9762.4   +133.7
scan 4 out        1     ring_clk  2500    3000    +3765.7   +866.3   +4305.0   +446.2   +3865.7   +866.3   +4405.0   +446.2
================  ====  ========  ======  ======  ========  =======  ========  =======  ========  =======  ========  =======

.. generated slice-ports end

8 Power and IR drop
===================

The static IR drop limit of 2.5% per rail is shared between the levels:
0.8% inside a slice and 1.7% at the top, because their drops add at the
slice's cells. The SRAMs count with 1.5 mW each.

.. generated ir-drop begin

The table below was generated by ``scripts/doc_tables/clock_ir.py`` from the
IR drop sum of runs 52 and 60, which reads the static IR reports of both
levels' whole sign-off runs. Drops are in percent of VDD. The drop of both
levels is the top's worst drop at a slice's supply pins plus the slice's own
worst drop.

====  =====  =====  =====  =====  =====================  =====  ========
Rail  Slice  Slice  Top    Top    Top at                 Both   Both
      share  worst  share  worst  slice pins             limit  measured
====  =====  =====  =====  =====  =====================  =====  ========
VDD   0.8%   0.32%  1.7%   1.22%  0.53% (``u_slice_3``)  2.5%   0.85%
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
the reports of the whole sign-off runs of runs 52 and 60. The DRC deck runs on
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
