..
   ===========================================================================
   plan.rst : specification of structure, floorplan and clocking
   ===========================================================================

==========================================
Galatea-PRE implementation specification
==========================================

Galatea-PRE is the XDP packet adjust-and-rewrite engine of a 2x200G SmartNIC.
It holds received frames in SRAM while the XDP core cluster reads, writes and
resizes them, and then sends each frame lane-0 aligned. It is built in ASAP7
at 1.125 GHz (889 ps) as eight hardened slices around a vertical spine. The
NIC carries two engines, one per port. The behaviour at the ports is given in
the interface specification (*Galatea-PRE interface specification*). This
document gives the structure that implements it, the floorplan, the clocking
and the budgets, with the figures they are derived from.

1 Levels and names
==================

Two levels are hardened. The names below are used by the sign-off limits.

=================================== ==========================================
Item                                Name
=================================== ==========================================
top level                           ``galatea_pre``
hardened slice, one abstract, 8x    ``pre_slice``, ``u_slice_0`` to
                                    ``u_slice_7``
spine logic, flat in the top        ``pre_spine``, ``u_spine``
core clock, 889 ps                  ``clk``
control ring clock, 5 ns            ``ring_clk``
resets, active low                  ``rst_n``, ``ring_rst_n``
modes                               ``func``, ``shift``
forwarding entries per slice        ``FWD_ENTRIES`` (7; 6 to 12 accepted)
=================================== ==========================================

Slice 2k is the left slice of row k and slice 2k+1 the right one. Row 0 lies
next to the foot of the spine.

2 Data flow
===========

2.1 Stations
------------

The spine is pipelined in three stations so that no wire between registers
is longer than about 380 um. Each station boundary is a register boundary, and
every ready or credit signal between stations comes straight from a
register.

============ ====================== ===========================================
Station      Place                  Content
============ ====================== ===========================================
F            foot strip, south edge port registers, skid buffers, slot
                                    allocator, per-slot ready bits, op
                                    dispatch and credits, response and egress
                                    output registers, ring node 0
J            spine between rows 0   op, ingress, response and egress stages,
             and 1                  egress order by row
R0 to R3     spine, at each row's   row bank: talks only to the row's two
             clock tap              slices, egress order by slice
============ ====================== ===========================================

The ingress and op streams go down through F, J and the row bank to the
slice, against credits that the slice returns: 8 ingress FIFO entries and 8
op queue entries per slice. Responses come up through two-entry skid
buffers, one per slice in each row bank and one per row in J. Egress tokens
come up the same way. Each row bank and J keep a FIFO of the TRANSMIT ops
that they passed down, and select the source named at its head, so tokens
merge in TRANSMIT order without a bubble between frames.

2.2 Load latency
----------------

The core cluster's scoreboard depends on a bound of 13 cycles from op to
response. The table gives the path, 12 cycles, which leaves one cycle for one
more station if placed timing needs it. Edge 1 is the port register stage of
section 2.3, and edge 2 holds what was F's first edge before that stage.

======== ===============================================================
Edge     Stage
======== ===============================================================
1        op captured by F's port register
2        F's skid buffer and head; classification and dispatch
3, 4     J, then the row bank of the op's slice
5        slice input register
6        decode, pointer check, address and tracker compare; SRAM captures
7        SRAM read data register
8        extract and merge
9        slice response register
10, 11   row bank, then J
12       response register at F, on the pins; the core samples at edge 13
======== ===============================================================

2.3 Port registers
------------------

Every functional input on ``clk`` and ``ring_clk`` reaches its first
register through its port buffer alone, and the load enable of that
register, where it has one, comes from registers only. The data inputs'
port buffers are the kit's hold buffer (section 5.2), so no further delay
cell stands between pin and register. The test and reset inputs
(``scan_en``, ``test_mode``, ``scan_in``, ``rst_n``, ``ring_rst_n``) are
outside the rule, because they are constant in functional mode and run at
100 MHz in shift.

F's port registers capture ``in_*`` and ``op_*`` at the edge that accepts a
beat or op, together with the ready that was shown. The ingress port
register also captures the ``in_slot`` that was shown and whether a slot was
allocated. A port register holds its content while its skid buffer is full
and the head does not leave, through a clock gate whose enable comes from
registers. The port register and the two skid entries therefore give three
places behind each input, and ``in_ready`` and ``op_ready`` load high only
if the entries in use after the edge, the port register and one possible
arrival fit in these three.

F's classification, slot lookups, frame close, dispatch, credits and
counters take a port register's content once, at the first edge after the
transfer, and the classification is stored with the op. Ingress and ops are
delayed alike, so an op is still classified against the slot state as it
was before the edge that accepted it, and an op that waits in the port
register is never classified against later state. The spine's statistics
counters count at the edge after the transfer.

Three handshake paths cannot wait for a register without changing the
interface, and each keeps to at most three cells:

* ``in_slot`` must show the next slot in the cycle after a start beat is
  accepted, so the clock gate of the allocator's shown slot and round-robin
  pointer, and its slot-empty bit, take ``in_valid`` and ``in_sop`` with the
  registered ``in_ready``. The rest of the allocator's update works from
  registers.
* ``in_ready`` must be low whenever no slot is allocated and the next beat
  would be a start beat (interface specification, section 3.3), so the
  frame-open bit and ``in_ready`` take ``in_valid``, ``in_sop`` and
  ``in_eop``.
* ``eg_ready`` decides at the edge whether the output registers load the
  next token, so it reaches their clock gate's enable and the skid's valid
  bits. A port register copies each egress transfer, and the TRANSMIT counts
  and COUNT3 take that copy one cycle later.

The last step of the next states of ``in_ready``, the frame-open bit, the
slot-empty bit and the allocator's gate enable is drawn in kit cells (an
inverter on each input, an AND4 term for each beat kind, an AND2 term for no
beat and an OR5), because synthesis otherwise folded the start beat into the
allocator's pointer logic, up to eight cells deep. Every other input of the
cells comes from registers, and the reset is folded into those terms.

Every output is driven by a register through its port buffer alone. The
table gives the logic depth of each port group, counted in cells between
the port buffer and its first register, or between its last register and
the port buffer, with the depth measured on the synthesized netlist by the
port depth script. The inverter on a register's QN output counts with the
register, because the flops in use have no Q output.

================== ========== ======== ========================================
Group              Depth      Measured Note
================== ========== ======== ========================================
``op_*``           0          0        port register
``in_*``           0          0        port register
``in_valid``,      3 at most  3        allocator's clock gate enable and
``in_sop``,                            slot-empty bit, frame-open bit and
``in_eop``                             ``in_ready``
``eg_ready``       3 at most  3        output clock gate enables, skid
                                       valid bits and transfer copy
``ring_in_*``      0          0        ring node 0 input register
outputs            0          0        from their registers
================== ========== ======== ========================================

3 Slice
=======

3.1 Units
---------

The slice contains the units below.

======================= ======================================================
Unit                    Function
======================= ======================================================
ingress writer          8-entry FIFO, clock gated per entry; writes one row
                        per port cycle; reports the end row written
op queue                8 entries; issues the oldest op whose slot is not
                        held by the side register; bypass when empty
pointer and bounds unit pointers and slot state; rule checks; side register
                        for an adjust that crosses an unretired store
load/store unit         1 to 8 bytes at any offset, two lanes at most;
                        read-modify-write stores
hazard tracker          ``FWD_ENTRIES`` store entries; one-cycle compare;
                        youngest-first forwarding
egress realigner        4-entry egress queue in TRANSMIT arrival order;
                        rotates rows by ``data`` mod 32 and merges neighbours
buffer port arbiter     one 32-byte access a cycle; store writes, then ops,
                        then ingress and egress, with an 8-cycle wait bound
ring node               control and status registers on ``ring_clk``
======================= ======================================================

3.2 Frame buffer
----------------

Four ``fakeram_256x64`` macros, one per 8-byte lane, hold 256 rows of 32
bytes, which is 8 KB. Local slot *s* owns rows 64s to 64s + 63. Each lane has
its own address, so an access that crosses a row boundary reads lane 3 of row
*r* and lane 0 of row *r* + 1 in one cycle.

3.3 Store pipeline and tracker size
-----------------------------------

A STORE reads at edge 6 and writes at edge 9. The last access that can read
before that write reads at edge 8 and merges between edges 9 and 10, so the
store's tracker entry lives from edge 6 to edge 10, four cycles. A STORE
takes the port twice, at its read and at its write three cycles later, so at
most one store issues every two cycles on average, and no store can read in
the third cycle after another store's read. Any four consecutive cycles
therefore hold at most three store reads, and at most three entries are in
use at once. The testbench records the peak over every RTL run.
``test=hazards`` (seed 1), which ends with 32 back-to-back stores to each
slice, measured 3 entries in the simulator, on the RTL from before the port
register stage of section 2.3, which leaves the slice unchanged. Any value
from 6 to 12 therefore never stalls a store. ``FWD_ENTRIES`` was set from the first synthesis to the
value that brings a slice nearest its planned 26,000 cells. The table gives
the cells of the synthesized slice, scan flops not yet swapped in.

=============== ========
``FWD_ENTRIES`` Cells
=============== ========
6               24,777
7               25,838
8               26,405
9               27,328
10              28,118
12              29,798
=============== ========

Seven entries come nearest, so ``FWD_ENTRIES`` is 7.

3.4 Buffer port
---------------

A store's write is fixed three cycles after its read and always wins the
port. Ops come next, so that the load latency stays fixed. Ingress writes and
egress reads use the free cycles. One that has waited 8 cycles takes the
next cycle ahead of ops, and the two then take turns, so no requester waits
without bound. At the workload of section 7 a slice uses about a quarter of
its port cycles.

3.5 Rule checks
---------------

The pointer and bounds unit checks an op in the cycle it issues, against the
pointers of its slot. Each bounds and adjust rule is the sign of one sum, so
synthesis builds a carry-save row ahead of a single carry chain for each
rule, and the status is a priority choice among the results in the order of
the interface specification (section 4.2).

The LENGTH rule of release 1.1 compares each slot's ``end`` - ``data`` with 60
from the slot's own registers, four compares in all, and only the result is
chosen by the op's slot. It follows the STATE rule and comes ahead of BOUNDS
in the priority, which costs no depth, because only one of the rules after
STATE applies to an opcode. The rule changes the next state of bit 0 of each
slot's state (READY is 2, SENDING is 3), bits 0 and 2 of the checked status
(LENGTH is 5) and the TRANSMIT outcome that the egress queue reads. A LENGTH
fault yields the skip marker of every faulted TRANSMIT, so the spine is
unchanged. Release 1.1 was made as an ECO on the routed slice of release
1.0, as the integration notes describe.

4 Clocks and resets
===================

4.1 Core clock
--------------

``clk`` is distributed by a scripted H-tree from the clock pin at the middle
of the south edge to one tap per slice, at the middle of the slice's spine
edge. Vertical legs run on M7 and horizontal legs inside the spine on M6. The
legs are the trunk from the pin to the centre of the slice array (found from
the slice instances, not from the die), plus and minus 152 um to the centres
of the row pairs, plus and minus 76 um to the row centres, and left and right
to the slice pins. Every tap sees the same wire, buffers and load. The strong
drivers sit in the trunk, so that little latency lies below the first split.

At each row the tap point also feeds a local tree for that row's bank,
balanced to the slice's own pin-to-register latency. F and J hang on legs
from the centre of the slice array, as the row pairs do: F's leg runs down
the spine to the foot strip in two buffered sections and J's to the channel
above row 0 in one. Their latency is then made of the same wires and
buffers as the banks' and tracks it at SS and at FF. Each station's
registers and each of its clock gates start from a root of their own and are
padded with delay buffers until their mean arrival at SS is within 8 ps of
the port registers of their row's slices, as the routed slice's own clock
arrival session gives them, because the port budgets count from the mean
clock arrival at the top's registers and the gates' trees differ in depth.
The stations' clock gates are the kit's ICGx4 cell, since each drives a
tree of up to 270 registers.

The H-tree's buffers, the stations' roots, clock gates and local trees are
SLVT cells. The legs run on M7 up and down the spine and on M6 across it,
with double spacing, and the legs of one level are matched in length. They
are routed on their own before every other net, because the stations'
vertical wires fill the spine's centre column where the legs pass. The
router keeps clock wires at the least width whatever the rule asks, so a
stage's delay is set by the cell and the length of its leg. With RVT
buffers a 170 um stage took 107 to 115 ps at SS, most of it in the cell, and
the latest sink came 682 ps after the pin. F's and J's legs start from a
buffer of their own at the array centre, so that the trunk's last net is
loaded alike up and down. Hung on that net directly, they loaded only its
downward branch, and the lower rows' taps came about 20 ps after the upper
rows'.

The table gives the latency budget from the stage delays measured on the
routed top at SS, late, with the 5% derate (run 40 of the run table).

=========================== ========== ====================== ==========
Stage                       Cell       Wire                   Delay
=========================== ========== ====================== ==========
pin buffer                  BUFx24     at the pin             31 ps
trunk, two stages           BUFx24     170 um of M7 each      70, 75 ps
row pair leg                BUFx16f    152 um of M7           66 ps
row leg                     BUFx16f    76 um of M7            40 ps
tap leg                     BUFx16f    35 um of M6            25 ps
clock pin to slice pin      6 stages                          282 ps
slice pin to its latest                                       212 ps
register
total                                                         494 ps
limit                                                         595 ps
=========================== ========== ====================== ==========

The margin of 101 ps is left to the slice's own tree and to the stations'
padding, which only adds delay. The padding stages are SLVT BUFx2 cells of
about 15 ps each.

Inside a slice the SRAM clock pins are driven from an earlier point of the
tree than the registers that feed them, within the 80 ps slice skew, so that
the SRAMs' 50 ps hold is met mostly by skew.

4.2 Ring clock and crossings
----------------------------

``ring_clk`` has an ordinary tree. Every crossing between ``ring_clk`` and
``clk`` goes through the two-stage synchronizer wrapper, or is held data
qualified by a synchronized handshake: the status snapshot (request and
acknowledge) and the CONTROL copy (toggle).

4.3 Resets
----------

Each reset is synchronized in the spine, with asynchronous assertion and
synchronous release, and sent down to the slices as a pipelined synchronous
reset through the stations. Every register except the synchronizer stages
uses synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
The spine keeps ``in_ready`` and ``op_ready`` low until every slice has left
reset. The minimum reset lengths are in the interface specification,
section 1.2.

5 Floorplan
===========

5.1 Slice
---------

The first outline was derived from about 4,000 um2 of cells and 2,809 um2 of
SRAM (four macros of 16.72 x 42 um) at 53% utilization, which gives a core
of about 90 x 144 um with the long edge on the spine. The size is set again
from each synthesis by the floorplan script. The four SRAMs form a 2 x 2
block, vertically centred at the far edge, and are oriented so that their
pins face the spine edge. The far column's lane registers sit in a channel
of about 12 um between the columns. Logic fills the band between the SRAMs
and the spine edge.

Every signal pin and ``clk`` lies on the spine edge, which is the slice's
east edge. The left column places the slice in R0 and the right column in
MY, so the same edge faces the spine on both sides. Pins are on M4 and M6 in
the spine's pin order, which groups each bus by byte lane. The slice routes
on M1 to M6, and its supply straps run on M5 and M6, ending short of the pin
band.

5.2 Top
-------

A foot strip 22 um high holds F along the south edge, with about 740 pins on
M5 and M7 over 150 um centred on the spine. Its rows stop 3 um below the
slices, which leaves a channel for the wires that turn from the foot into
the spine. Above it are four rows of slice pairs with plain channels of 8 um
between rows. The spine is 40 um wide. The die is 233.8 x 650.2 um. Each
station is a module of its own in synthesis, so that every cell of it
carries its name and its region holds all of its logic: F the whole foot
strip, J 64 um of the spine centred on the channel above row 0, and each row
bank 80 um centred on its row. Without that, the stations' logic spread out
of their regions and about 4,400 nets crossed the foot's edge, where the
spine has about 3,400 tracks.

Every port has a buffer at its pin. The outputs' and the control inputs'
buffers keep to a band of six rows under the pins, which no other cell may
take. The data inputs' buffers are the kit's hold buffers (HB2xp67), because
their least delay outside is 0 from the mean arrival, and they belong to F's
region. Each scan segment enters its slice through an AND with ``scan_en``,
so that the slice's chain input keeps its functional value of 0 outside
shift. The gate stands in the row bank's region, level with the slice's
pin. Left to placement, slice 4's gate sat 290 um from its pin in row bank
0, and its wire reached 660 ps of slew once routed.

``test_mode`` and ``scan_en`` run up the spine on repeaters (BUFx6f), one at
each station, and each repeater feeds a branch buffer (BUFx4f) that carries
that station's loads and the two slices of its row. Repeaters and branches
keep their place and size, and only the branch nets are left to the
electrical repair, whose wires are short there. Built on estimated wires
alone, these nets had up to 323 um between buffers and up to 851 ps of slew
after routing.

The legalizer keeps cells that belong to no group out of the station
regions, so every repair cell that stands inside a region joins that
region's group before each legalization. Left out, one of J's reset
buffers was pushed 136 um below its region and drove 280 um of wire.

The top routes signals on M2 to M7, and M8 and M9 carry only power straps at
a pitch of 10.8 um, which reach the slices' M6 straps through M7 straps over
the slices. The M5 straps stand 5.4 um apart, VSS and VDD 2.7 um apart, and
the spine's rows end between two of them. At the left edge the first VSS
strap stood 3.9 um in, so the foot's clock leaves at that edge drew their
current along the 18 nm M2 rails, and VSS dropped 2.43% where VDD dropped
1.24%. A net whose first M5 strap lies more than 2 um inside an edge of the
spine column gets one more strap 0.3 um (VDD 0.8 um) inside that edge,
which gave 1.26% on both rails. Global routing keeps 15% of each layer in reserve.

6 Budgets
=========

6.1 Slice ports
---------------

The slice talks only to its row bank, whose registers sit in the spine about
100 um from the farthest slice pin. Slices 2k and 2k + 1 face row bank R\ *k*.
A port budget is the share of the cycle left outside the slice for the
bank's register and that wire, counted from the mean clock arrival at the
port registers. It is set as the input or output delay of the slice's
constraints and is derived below.

=============================== ============ ===================================
Path                            Budget       Derivation
=============================== ============ ===================================
row bank register to slice pin  300 ps       clock-to-output about 50 ps, 100 um
(input delay)                                of buffered wire about 150 ps,
                                             100 ps margin
slice pin to row bank register  300 ps       the same wire, the bank's setup
(output delay)                               about 50 ps, 100 ps margin
inside the slice                562 ps       889 - 300 - 27 ps setup uncertainty
early side of every port        0 ps         the bank is clocked from the same
                                             tap, so new data may arrive at the
                                             edge, and the bank's own hold is met
                                             at the top
ring ports and scan chain 4     2500 ps      half of the 5 ns ``ring_clk``
                                             period, because each ring node
                                             launches and captures in registers
scan shift mode                 3000 ps      30% of 10 ns on each side, which
                                             leaves 4 ns for the top's wire
                                             between two slices' chain ports
=============================== ============ ===================================

.. generated slice-budgets begin

The table below was generated by ``scripts/doc_tables/port_tables.py`` from
the slice's constraints of both modes. It gives each port group's input or
output delay in ps, the share of the period that lies outside the slice.

================  ====  ========  ====  ====  =====  =====
Group             Pins  Clock     func  func  shift  shift
                                  min   max   min    max
================  ====  ========  ====  ====  =====  =====
reset in          1     clk       0     300   0      3000
ingress in        267   clk       0     300   0      3000
ingress out       1     clk       0     300   0      3000
op in             95    clk       0     300   0      3000
op out            1     clk       0     300   0      3000
response in       1     clk       0     300   0      3000
response out      73    clk       0     300   0      3000
egress in         1     clk       0     300   0      3000
egress out        268   clk       0     300   0      3000
slot reports out  6     clk       0     300   0      3000
scan 0 to 3 in    4     clk       0     300   0      3000
scan 0 to 3 out   4     clk       0     300   0      3000
control ring in   13    ring_clk  0     2500  0      3000
control ring out  9     ring_clk  0     2500  0      3000
scan 4 in         1     ring_clk  0     2500  0      3000
scan 4 out        1     ring_clk  0     2500  0      3000
================  ====  ========  ====  ====  =====  =====

.. generated slice-budgets end

Every input is driven by a BUFx4f cell, which stands in for the bank's
register and buffer. Every output carries the wire to the bank and one
register input there. The load below is the ``set_load`` of both modes of
the slice's constraints and the output load of its sign-off configuration.

=========================================== ==========
Part                                        Load
=========================================== ==========
100 um of M4 at 0.189 fF/um (the kit's RC)  18.9 fF
vias and the detour of the route, a fifth   3.8 fF
D pin of the bank's scan flop (SDFHx1, SS)  0.5 fF
sum                                         23.2 fF
output load, rounded up                     24 fF
=========================================== ==========

The routed top of run 34 has at most 14.9 fF of wire on a slice output net,
4.5 fF on average, as its SPEF gives them without pin loads, so the load
covers every output.

6.2 Other budgets
-----------------

The remaining budgets are listed below.

=================== ===========================================================
Budget              Value
=================== ===========================================================
IR drop per rail    0.8% inside a slice and 1.7% at the top, 2.5% in all; 1.5
                    mW per SRAM
hold buffers        under 8% of cell area in a slice and 10% at the top
SLVT                at most 25% of cells at each level
skew                80 ps in a slice, 100 ps between levels, H-tree taps within
                    20 ps at SS and FF; 15 ps between a row bank and the port
                    registers of its slices at SS
cells               about 25,600 a slice and 27,400 in the spine, 232,300 in
                    all; the limits allow 52,000 a slice and 28,000 in the spine
=================== ===========================================================

The spine was first estimated at 14,000 cells. Its synthesis holds almost
twice that, and the size above is the synthesized one, with nothing padded
or cut. The spine's limit of 28,000 cells leaves about 2% above it, after the port
registers and the handshake cells of section 2.3.

.. generated spine-cells begin

The tables below were generated by ``scripts/doc_tables/spine_cells.py`` from
the synthesized netlists of runs 52 and 60
(``build/galatea_pre/synth/galatea_pre.v`` and
``build/pre_slice/synth/pre_slice.v``). Standard cells are counted, the SRAMs
and slices left out. The stations are kept as modules in synthesis, so every
cell carries its station's path. Synchronizers are the two-stage and reset
synchronizer wrappers wherever they sit, and the rest is the ring node, the
reset fan-out and the top's own cells.

=============  =========  ======
Station        Registers  Cells
=============  =========  ======
F              2,459      7,238
J              1,778      5,334
R0             1,260      3,420
R1             1,260      3,421
R2             1,260      3,412
R3             1,260      3,423
synchronizers  8          24
rest           279        898
spine          9,564      27,170
=============  =========  ======

The cells of both levels add up as below, against the estimate of the
specification.

===========  =======  ===========  ======  =======
Level        Planned  Synthesized  Copies  Cells
===========  =======  ===========  ======  =======
slice        26,000   22,992       8       183,936
spine        14,000   27,170       1       27,170
both levels  222,000                       211,106
===========  =======  ===========  ======  =======

.. generated spine-cells end

7 Throughput
============

The sustained workload sends frames of 64, 594 and 1518 bytes in the ratio
7:4:1, and each frame gets the rewrite program below, which inserts an
802.1Q tag.

== ================= ===========================================
#  Op                Purpose
== ================= ===========================================
1  LOAD 8 at 0       read the destination address
2  ADJUST_HEAD -4    open four bytes in the headroom
3  STORE 8 at 0      new destination and first source bytes
4  STORE 4 at 8      rest of the source address
5  STORE 4 at 12     the tag
6  TRANSMIT          send
== ================= ===========================================

Frames leave 4 bytes longer, as 3, 19 and 48 beats, so twelve frames carry
4,390 bytes in 145 beats. At one beat a cycle this is 272 Gbit/s, so the
200 Gbit/s target needs beats in 73.5% of egress cycles. Ingress needs 138
beats for the same frames and is not the bound. The six ops of a frame take
seven port cycles of its slice.

8 Scan
======

Scan covers every register except the synchronizer stages. Chains never mix
clocks. Each slice has four chains on ``clk`` and one on ``ring_clk``. The
top links slice *k*'s four ``clk`` chains behind a segment of the spine's
``clk`` registers into top chain *k*, and every slice's ring chain behind the
spine's ring registers into chain 8. Flops are swapped for scan flops after
the floorplan and chained by location after global placement. Clock gates
are the kit's ICG cell behind a wrapper. The ingress writer's and the spine
stations' gates have ``test_mode`` on the test enable. The slot allocator's
gate takes ``scan_en`` and the reset there, so that its registers load only
on their own enable in test mode outside shift, and open in reset whatever
``in_valid`` is. The SRAM lanes' gates and the gates added in release 1.2
take ``scan_en``, and the pointer unit's slot gates its reset as well, so
they are open in shift and follow their enables in capture (section 9.5).

Within a chain's band the flops behind one clock gate follow each other,
in the order of the band's walk, so that few links of a chain join
branches of the tree whose arrivals differ. With the slice's 55 gates of
release 1.2, chaining by location alone left 3,428 hold misses after the
tree and took 3,062 hold buffers. Grouped by gate, 679 misses took 966
buffers (runs 46a and 46b).

9 Power
=======

Release 1.2 cuts the power of both levels at the sustained workload of
section 7 without changing the function or the ports. The figures below are
the sign-off command's power check (typical corner, 2,399.9 ns of workload
at 889 ps, parasitics extracted), split by unit with
``scripts/power/unit_power.py``. Flip-flops, clock gates and SRAMs belong
to the unit that their names give, and every other cell to the unit of the
registers that its output reaches. The analysis adds a fixed 1.5 mW to each
SRAM, which is not in any unit's row.

9.1 Power of release 1.1
------------------------

The table gives the slice of release 1.1 by unit (run 44, sign-off of the
slice's ECO configuration). The SRAM row holds the four macros' own
Liberty power. Each lane takes 3.18 mW, of which 3.03 mW is its clock pin
and 0.13 mW its leakage.

=================== ====== ====== ========== ============= ======= ======
Unit                SRAM   Clock  Sequential Combinational Leakage Total
=================== ====== ====== ========== ============= ======= ======
four SRAM lanes     12.74  0.16   0.00       0.23          0.52    13.14
hazard tracker      0.00   0.76   1.83       0.08          0.00    2.68
egress realigner    0.00   0.61   1.57       0.32          0.00    2.50
op queue            0.00   0.48   1.38       0.08          0.00    1.95
LSU                 0.00   0.14   0.75       0.31          0.00    1.20
response queue      0.00   0.25   0.60       0.02          0.00    0.87
ingress writer      0.00   0.07   0.35       0.42          0.01    0.84
pointer unit        0.00   0.16   0.48       0.11          0.00    0.75
ring node           0.00   0.06   0.17       0.01          0.00    0.24
counters, arbiter   0.00   0.04   0.12       0.00          0.00    0.16
port buffers        0.00   0.00   0.00       0.08          0.00    0.08
fixed SRAM power                                                   6.00
slice                                                              30.41
=================== ====== ====== ========== ============= ======= ======

Leakage is counted inside the other columns as well. Of the slice's 7.25 mW
of flip-flops, only the ingress writer's 2,160 sit behind clock gates, at
0.16 uW each. The other 3,900 or so clock on every edge through enable
multiplexers, at 1.37 uW each (hazard tracker: 1.83 mW for 1,339).

The spine of release 1.1 is given below by station (run 44, sign-off of the
top's ECO configuration). The top's 267.3 mW holds eight slices at 30.41 mW
and the spine's 24.0 mW.

=================== ====== ====== ========== ============= ======= ======
Station             Gates  Clock  Sequential Combinational Leakage Total
=================== ====== ====== ========== ============= ======= ======
F                   0.05   2.15   3.59       1.19          0.01    6.99
J                   0.02   1.38   2.36       1.86          0.03    5.62
R0 to R3            0.04   2.75   4.57       2.83          0.03    10.16
ring node, rest     0.00   0.08   0.18       0.01          0.00    0.27
H-tree, taps        0.00   0.45   0.00       0.30          0.00    0.74
ports               0.00   0.00   0.00       0.24          0.00    0.24
spine                                                              24.03
=================== ====== ====== ========== ============= ======= ======

9.2 Access and load duty
------------------------

The duties below were measured on the RTL at the locked workload
(``scripts/power/access_duty.sh``, which attaches a counting probe to each
slice) over the traffic window, from the first ingress transfer to the
last egress transfer (edges 47 to 2,695 of 2,700), summed over the eight
slices. The table gives each SRAM lane's cycles with ce, by requester.

====== ======= ====== ======= =========== ====== ========== ============
Lane   Ingress Egress Op read Op read,    Store  Duty       Duty,
       write   read           lane needed write  release    touched
                                                 1.1        lanes only
====== ======= ====== ======= =========== ====== ========== ============
0      2,304   2,504  800     600         400    28.4%      27.4%
1      2,304   2,504  800     200         200    27.4%      24.6%
2      2,304   2,504  800     0           0      26.5%      22.7%
3      2,304   2,504  800     200         200    27.4%      24.6%
all    9,216   10,016 3,200   1,000       800    27.4%      24.8%
====== ======= ====== ======= =========== ====== ========== ============

The slices differ. The even slices carry more frames, and lane 0 runs from
20.6% (slices 3, 5 and 7) to 41.6% (slice 6); slice 0, whose netlist the
slice's sign-off run simulates, is at 30.9%. Of the 1,200 ops that the
eight slices issue in the window, 200 are LOADs that read one lane, 600 are
STOREs (400 read one lane and 200 read two), and 400 are adjusts and
TRANSMITs, which read nothing. No two requesters ever shared a cycle.

The next table gives the share of cycles in which each register bank
loads, per entry and summed over a unit's entries.

========================== =============================== ========= ======
Bank                       Load condition                  Entry     Summed
========================== =============================== ========= ======
realigner held row         landing, not flushed            11.8%
realigner output rows (3)  push or pop of that place       12.6%     37.7%
tracker entry fields (7)   store issued into the entry     0 to 0.9% 2.8%
tracker store data (7)     merge into the entry            0 to 0.9% 2.8%
LSU read register          every edge, used on check_valid 5.7%
LSU result register        every edge, used on read_valid  5.7%
op queue entries (8)       arrival into the entry          0.7%      5.6%
op queue issue register    every edge, used on issue       5.7%
response queue entries (6) push or pop at that place       5.8%      34.9%
pointer unit slot pointers ready or adjust of the slot     0.5%      2.0%
ingress writer FIFO (8)    arrival into the entry          1.4%      10.9%
========================== =============================== ========= ======

For registers that load on every edge, the figure is the share in which
the loaded value is used. The tracker never holds more than three entries
at this workload, so entries 3 to 6 never load.

9.3 Changes and their savings
-----------------------------

Each change below was derived from the figures of sections 9.1 and 9.2
before it was made. Savings are per slice at the workload unless stated.

**SRAM clock gates.** The macro's Liberty charges 1.345 pJ on each edge of
its clock pin, ce or not, so a lane costs 3.03 mW at 1.125 GHz whatever its
duty. Each lane's wrapper passes the clock through a clock gate enabled by
the lane's ce. A lane with duty *d* then costs 3.03 *d* mW, and at slice
0's duty of 0.29 to 0.31 the four lanes save 8.5 mW. Laid out with these
gates alone, the slice measured 21.69 mW at sign-off's power check, 8.72
mW below release 1.1, with 1.02 to 1.07 mW in each macro (run 45).

**Op reads in the touched lanes only.** An op read raised ce on all four
lanes, though a LOAD or STORE of up to 8 bytes touches one lane, or two when
it spans a lane boundary. The pointer unit gives the arbiter the touched
lanes, and the other lanes stay idle. In the workload's program (section 7)
the LOAD touches one lane, the STORE of 8 bytes after the head adjust two,
and each STORE of 4 bytes one, so a frame's four op reads touch 5 lanes
instead of 16. Section 9.2 measures 1,000 lane reads needed of 3,200, so
the lanes' duty falls from 27.4% to 24.8%, and 2.6% of 4 x 3.03 mW saves
0.31 mW. The LSU reads both lanes of its window whatever the size, so the
second lane holds stale data when the access does not span. No reader
takes it then: the LSU's load extract and store merge take bytes from the
second lane only when the access spans, a store writes that lane only
when it spans, and the tracker forwards an entry's second lane only when
the entry spans.

**Register banks.** An ungated flip-flop costs 1.37 uW at the workload and
one behind a clock gate 0.16 uW (section 9.1). A bank of *n* flip-flops that
loads in a share *d* of the cycles saves about 1.2 *n* (1 - *d*) uW once its
clock is gated, and the leaf buffers behind its gate stop as well. The
banks gated, with their gates, are listed in section 9.5, 4,271 bits in six
units. With the duties of section 9.2 (the op queue's entry 0 counted as
always open, since it is nearly always the lowest free entry) they save
about 4.7 mW, and their leaf buffers, 2.4 mW in release 1.1, about 2 mW.

**Not done.** The macros' own power on their address and data pins is under
0.01 mW for the four lanes at the workload. The cells that drive those pins
take 0.23 mW, so holding address and data while a lane is idle would save
at most that, against 288 holding registers a slice. Leakage is
0.54 mW, of which 0.52 mW is the SRAMs' own fixed figure, so a change of
threshold voltage has nothing to gain.

**Spine.** The spine keeps the RTL of release 1.1. Most of its registers
were gated in release 1.0, and those on the broadcast and merge paths load
on most cycles of the workload, whose egress carries a beat in about 90%
of them. A trial in a working copy measured the load share of the
stations' other banks at the workload and gated those under 60%: the
foot's op head (97 bits, 44.7%), the mid station's response heads (4 x 72
bits, 11.2%) and order FIFO (64 bits, 7.5%) and the row banks' order
FIFOs (4 x 8 bits, 3.7%). The testbench passed on it, and the estimated
saving is 0.45 mW. The row banks' slice registers, which load on every
edge, would save about 1.4 mW gated on their valid bits, and their
response heads about 0.65 mW with a slice port in the gate's enable. None
of this is in release 1.2: the top meets its budget with more than 40 mW
to spare, and the top's clock tree and port registers stay as they were
closed.

9.4 Budgets
-----------

The table sets the power budgets of release 1.2 at the workload. Eight
slices and the spine at their budgets make 189.7 mW, within the top's 190
mW. The sign-off configurations hold the goals of the release, 21.0 mW a
slice and 190 mW at the top. The slice's figure comes from slice 0, whose
netlist the slice's sign-off run simulates, and the top counts every slice
at that figure. Slice 6 carries the most frames, and its lanes' duty of
about 40% would add about 1.3 mW to its SRAMs.

=================== =========== ========== ============================
Level               Release 1.1 Budget     Planned
=================== =========== ========== ============================
slice               30.41 mW    20.7 mW    15.31 mW (run 48)
spine               24.03 mW    24.1 mW    24.03 mW
top (eight slices)  267.3 mW    190 mW     about 147 mW
=================== =========== ========== ============================

9.5 Clock gates
---------------

The table lists the slice's clock gates. An enable marked exact is the
bank's own load condition. Where the load condition holds a late signal
(named after "without"), the gate opens on the rest of it, and the bank
keeps the whole condition as its own enable, so it loads exactly as
before. The LSU's two registers loaded on every edge, and every reader
takes them only behind the valid bit that the enable names, so they now
hold their last op while no op passes.

================ ================== ===== ===== =========================================
Unit             Bank               Gates Bits  Enable
================ ================== ===== ===== =========================================
SRAM lanes       macro clock pin    4           the lane's ce, exact
hazard tracker   entry fields       7     350   store issued into the entry, exact
                 store data         7     896   merge into the entry, exact
LSU              read register      1     215   check_valid
                 result register    1     219   read_valid_q
egress realigner held row           1     256   landing, not flushed, exact
                 output rows        3     816   push or held row, without eg_ready
                 frame registers    1     45    head ready and checked, without slot_held
                 position registers 1     22    room or head ready, without port_grant
                 landing registers  1     13    room, without port_grant
response queue   entries            6     432   push or held entry, without rsp_ready
op queue         entries            8     792   lowest free entry, without op_valid
pointer unit     slot pointers      4     144   any ready, or an adjust of the slot
                 side register      1     71    side_load, exact
ingress writer   FIFO entries       8     2,160 arrival into the entry (release 1.0)
================ ================== ===== ===== =========================================

Left on the free clock are the banks that load on every edge and whose
readers do not all qualify them (the op queue's issue register, 103 bits,
and the pointer unit's check stage, 97 bits), the op queue's age matrix (64
bits, whose only early enable, a queue that is not full, held in every
cycle of the workload), the tracker's hit and select registers (56 bits),
registers under 8 bits, and registers with a reset.

Every gate is the kit's ICG cell behind the ``pre_clock_gate`` wrapper, and
the test enable of every new gate is ``scan_en``, so each gate is open
through scan shift and follows its enable in capture. A gate whose
registers are cleared by a reset is also open while that reset is asserted.
Registers with a reset otherwise stay on the free clock, so no gate holds
back a reset value.

A gate's clock input sits one or two tree levels above its registers, so
its enable must settle earlier than a register's D input by that part of
the tree, 20 to 50 ps at SS, plus the gate's setup. Enables come from
registers or a few cells behind them. Where a bank's exact load condition
is late (a port of the slice, a compare, the rule checks), its gate opens
on an earlier condition that contains it, and the bank keeps the exact
condition as its own enable. Enables whose bank loaded on every edge before
come from registers (the LSU's ``check_valid`` and ``read_valid_q``, the
side register's ``side_load``, which is two registers ANDed). A gate's
enable is timed for setup at SS and for hold at FF like any other path, and
its hold repairs count in the slice's hold buffers.

A pointer of a slot changes only when an op to that slot issues or the slot
becomes ready. An adjust writes its pointers when it issues in the slice,
also when it then waits for a crossed store, and only its response waits in
the side register. The pointer gates therefore need no term for the side
register.

Each SRAM's gate is placed beside the macro's clock pin and swapped for
the kit's ICGx4 (SLVT), since it drives the pin's 25 fF alone. The gate and
its stub take about 57 ps at SS, against a leaf buffer's 30, so its clock
input hangs two levels above the input of the nearest leaf buffer of the
ungated tree. The SRAM is then clocked about one buffer ahead of the
registers around it, as in release 1.0, which meets the macros' 50 ps of
hold mostly by skew (run 46 after the tree, at SS: SRAMs at 184 to 195 ps,
registers at 197 to 229 ps). Hung at the leaf buffer's input, the SRAMs
came 20 to 25 ps after the latest register and the slice's skew exceeded
80 ps.
