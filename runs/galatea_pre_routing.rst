..
   ===========================================================================
   galatea_pre_routing.rst : floorplan and clock changes that route the top
   ===========================================================================

=====================================
Top level: routing the spine and foot
=====================================

Run 15 (*Top level: H-tree, clock trees and first routing*) ended in global
routing at 1,703% where the spine leaves the foot strip. This record
follows the top from there to a routed layout. Runs 19 to 35 below were
made with the routed slice's final views, one placement after another from
the same synthesis unless a row says otherwise.

1 Stations held in their regions
================================

The stations' regions held only their registers, because synthesis named
nothing else. Their logic spread across the foot strip and into the spine,
and 4,430 nets crossed the foot's top edge into a spine column that has about
3,400 vertical tracks. The placement of run 15 already failed global routing
(1,597% at (93.5, 21.7) um) before any clock buffer was added.

Synthesis now keeps F, J and the row banks as modules and writes the netlist
flat with each station's path in front of every cell name, so that each
region holds all of its station's logic. Global routing of the placed top
then passes (run 19, 4,071 gcell edges over the adjusted capacity, all with
free tracks).

2 Station clocks
================

With the stations' logic in place, the gated groups of F and J still came
125 ps after the slices, because F and J hung on 85 um legs from the row-0
centre and their clock gates (ICGx1) took 60 to 100 ps into trees of 270
registers. Run 20 measured insertion 692.4 ps at SS and 7,923 hold buffers.

F and J now hang on legs from the array centre, as the row pairs do (F's in
two sections down the spine, J's in one), each gate of a station is padded
on its own, the delay buffers join their region's group (the legalizer had
pushed them out of the regions, 48 ps later than padded), and the gates are
ICGx4. A run that fed F and J straight from the trunk met SS but left F
50 ps early at FF, because chains of delay buffers scale apart from the
H-tree's wires between corners; the legs from the array centre keep the
stations within 30 ps of each other at both corners.

=========== ================ ================ ============== ==============
Run         Station means SS Station means FF Insertion SS   Hold buffers
=========== ================ ================ ============== ==============
20          525 to 653 ps    309 to 366 ps    692.4 ps       7,923
21          583 to 611 ps    360 to 389 ps    631.7 ps       7,319 (9.5%)
=========== ================ ================ ============== ==============

Run 21 then routed with no marker, and its final timing was -5.1 ps of setup
(three ``op_head`` bits) and -0.6 ps of hold at SS and FF after extraction
(run 22).

3 Sign-off findings on run 22
=============================

``signoff run signoff/galatea_pre.toml --only timing,layout,logic`` on run 22
found the following, besides rows of ``signoff/pending`` that no longer
failed:

* 275 ports met logic with no buffer, and ``test_mode`` reached the slices
  and the stations' gates at 870 ps of slew (electrical)
* the raw ``rst_n`` and ``ring_rst_n`` reached 851 registers in functional
  mode through a consensus term of the reset bypass (crossings)
* the slices' chain inputs, rewired by the scan stitch, differed from the
  RTL's tied value (equiv, rtl)
* 3.2% of static drop on VSS in the foot strip against 1.7% (ir)
* 32 of J's clock pins over 60 ps of slew at TT (clocks)

Each has its fix in the flow or the RTL: a buffer at every port, the test
controls freed for the electrical repair, the bypass built of kit cells, an
AND with ``scan_en`` into each slice's chain input, M8 and M9 at half their
pitch, and a slew aim for the station trees.

4 Port buffers and the foot strip
=================================

The port buffers brought back the overflow at the foot (run 23, 164% at
(136.8, 20.5) um with 20% of each layer kept, 149% with 15%). The legalizer
had put 584 of the 753 port buffers into the spine above the full foot strip,
so their nets ran from the pins up through the foot and back. Runs 24 to 32
tried the floorplan and placement settings below; none of them both routed
and met the clock tree stage's timing.

=== ======================================== ============== ============= ==========================
#   Change                                   Setup after    Hold buffers  Global routing
                                             the tree (ps)
=== ======================================== ============== ============= ==========================
23  port buffers after the chains            +12.5          4,465         149%, foot centre
24  foot strip 28 um                         -47.2          n/a           not reached
25  F clocked 20 ps ahead of the slices      -26.3          4,801         149%, foot centre
26  hold cells of the kit (HB) allowed       +0.4           2,817         149%, foot centre
27  timing-driven placement, port buffers    -105.6         3,296         204%, foot top
    placed again, foot 24 um
28  spine 50 um, port buffers ahead of       -67.4          n/a           140%, foot centre
    placement
29  foot strip 30 um                         -71.3          3,329         193%, foot top corner
30  port buffers in F's region, foot 24 um   -125.5         3,535         passes
31  as 30, test controls under case          -26.0          3,593         279%, J's corner
    analysis again
32  placement density 0.45, spine 50 um      -177.8         3,664         not reached
=== ======================================== ============== ============= ==========================

Run 33 keeps the plan's 20 um foot and 40 um spine. The outputs' and control
inputs' buffers keep to an exclusive band of six rows under the pins, and
each data input's buffer is the kit's hold buffer HB2xp67, placed freely.
The hold delay that every input path needs (its least delay is 0 from the
mean arrival, about 50 ps at FF) then sits at the pin, not on the enables of
the valid inputs, where hold buffers had cost the ``op_head`` paths their
setup. After the tree, setup is +6.8 ps, hold +2.0 ps, with 2,602 hold
buffers. Global routing passes (2,089 gcell edges over the adjusted
capacity, all with free tracks), but detailed routing still left 21 to 30
markers after 20 rounds, all within 2 um of the corner where the foot strip
meets slice 0, on the nets of data inputs whose hold buffers stood in the
spine above it.

5 Routed layout
===============

Run 34 makes the foot strip 22 um tall with its rows stopping 3 um below the
slices, a channel for the wires that turn from the foot into the spine, and
puts the data inputs' hold buffers into F's region. Detailed routing then
ends with no marker. The ECO stage repairs on extracted parasitics and
routes the 602 nets that it changed, again with no marker. The figures
below come from the flow's reports (SS and FF loaded together, the flow's
own extraction).

=================================== ================= =================
Figure                              Before the ECO    After the ECO
=================================== ================= =================
setup WNS / TNS at SS               +15.5 ps          -0.7 ps / -1.2 ps
hold WNS / TNS at FF                -7.9 ps           -7.8 ps / -76.9 ps
hold buffers, share of cell area    n/a               4.21%
markers                             0                 0
=================================== ================= =================

The hold misses are 14 bits of ``op_head`` at F, whose short path from
``op_valid`` meets its long enable path at one gate, so that hold repair
found no room inside the setup window (RSZ-0064). The clock report of the
final layout gives the figures below (ps, 5% derates).

=================================== ================= =================
Figure                              SS                FF
=================================== ================= =================
tap spread, late                    22.9              20.0
tap spread, early                   17.4              15.3
station means                       575.7 to 620.1    351.2 to 382.5
insertion                           644.0             406.4
=================================== ================= =================

After routing, the taps of the two upper rows arrive about 22 ps before
those of the two lower rows. The H-tree nets may take any of M4 to M7, and
their routed wires differ between the two halves; the tree was within 1.4
ps on placement estimates. Which layers each leg took was not checked.

F's region covered the whole foot strip, the port band too. Where two
regions overlap, the sign-off's placement check took all 382 cells of the
band as misplaced, so the ECO stage cuts F's region around the band without
moving a cell. The same cut made in the floorplan (run 35) gave another
placement, whose global routing failed.
