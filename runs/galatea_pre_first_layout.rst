..
   ===========================================================================
   galatea_pre_first_layout.rst : clock trees and first routing of the top
   ===========================================================================

==================================================
Top level: H-tree, clock trees and first routing
==================================================

The placed top level (setup WNS +31.8 ps at SS with ideal clocks) was given
its ``clk`` H-tree, the station and ``ring_clk`` trees, and timing repair at
SS and FF with both corners loaded. The tree meets its tap spread and the
repaired design meets setup and hold on placement estimates. Global routing
then stops on congestion where the spine leaves the foot strip, so no routed
layout, DRC count, GDS or sign-off run exists yet.

1 Slice views
=============

The slice's placement-stage Liberty view has an ideal clock, so its ``clk``
pin carries the whole unbuffered clock net (2,330 fF) and a clock tree path
of 0 ps. Driven from an H-tree tap, that pin arrived about 2.1 ns after the
clock port, and hold repair stopped at its buffer limit (run 1 in section
6). Runs 2 to 6 therefore read interim SS and FF views, written from the
slice's clock-tree database with propagated clocks and placement
parasitics, into ``build/galatea_pre/interim_slice_views/``. The routed
slice's final views appeared during this work, and run 7 reads them. Its
figures are the ones given in sections 3 and 4. All runs start from the
same placement, which was made with the placement-stage view (the abstract
LEF is unchanged). Run 7 was made as follows:

.. code-block:: text

   make top-cts top-route -o build/galatea_pre/results/3_place.def -o build/galatea_pre/results/3_place.odb \
        TOP_SLICE_LIB=build/pre_slice/final/pre_slice_ss.lib TOP_SLICE_LIB_FF=build/pre_slice/final/pre_slice_ff.lib

The make targets now read the final views by themselves, which also redoes
synthesis, floorplan and placement. The slice figures that the tree uses are
listed below.

=================================== ========== ========== ==========
Figure                              SS         FF         Interim SS
=================================== ========== ========== ==========
``clk`` pin capacitance             7.34 fF    7.83 fF    8.87 fF
clock tree path, smallest slew      182.9 ps   121.2 ps   197.8 ps
=================================== ========== ========== ==========

2 H-tree as built
=================

The script finds the clock port and the slice clock pins by query and
derives every point from the slice instances. The array centre is at
y = 334.09 um, the row-pair centres 159.0 um from it and the row centres
79.5 um from those. Each tap buffer stands just inside the spine rows,
beside its slice's clock pin and about 17 um from the row centre. No wire of the tree runs more than 170 um
without a buffer. The levels are listed below, from the pin.

=============== =================== ====== =====================================
Level           Cell                Count  Place (um)
=============== =================== ====== =====================================
pin buffer      BUFx24              1      x = 116.05, y = 0
trunk           BUFx24              2      y = 166.86 and 333.99 (array centre)
row pairs       BUFx16f             2      y = 174.96 and 493.02
rows            BUFx16f             4      y = 95.58, 254.34, 413.37, 572.40
slice taps      BUFx16f             8      x = 99.04 and 133.60, row centres
station roots   BUFx6f              12     one for the registers and one for
                                           the clock gates of each station
F and J legs    BUFx6f              3      one shared at row 0, one at the
                                           end of each 85.5 um leg
=============== =================== ====== =====================================

The 20 H-tree nets have a rule of twice the width and spacing and are under
dont_touch, and their buffers are FIRM. The router may put them on M4 to M7
(the clock layers of the settings), because no rule ties the vertical legs
to M7 and the horizontal legs to M6. Which layers they take is unchecked
until routing passes.

Each buffer inside a station region joins that region's group. Without
that, the legalizer pushed the row buffers and the first pair buffer to the
edges of the row bank and J regions (up to 40 um off), and the taps spread
by 30 ps (run 4).

Each station has two roots at the end of its leg: one for its registers,
built by the tree builder, and one for its clock gates, so that the gates
are not clocked at the far end of the registers' tree. Delay
buffers (BUFx4f) then go in ahead of each root's loads until the mean late
arrival of its registers at SS reaches the slice registers of its row
(tap arrival plus the slice's clock tree path).

3 Clock figures
===============

The figures below come from the clock report of the tree stage after
repair (``cts_clock_repaired.txt``) of run 7. Times are in ps, with the 5%
derates.

3.1 Taps
--------

The arrivals at the eight slice clock pins span the ranges below.

=========== ================ ======== ======================
Corner      Arrival          Spread   Budget
=========== ================ ======== ======================
SS early    301.4 to 302.4   1.0      within 20
SS late     342.9 to 344.3   1.4      within 20, about 330
FF early    183.7 to 184.4   0.7      within 20
FF late     209.0 to 209.9   0.9      within 20
=========== ================ ======== ======================

The late tap arrival at SS is 14 ps over the 330 ps budget.

3.2 Stations against their slices
---------------------------------

Each station's mean late arrival at SS is compared below with the slice
registers of its row (row 0 for F and J). The design target is 15 ps.

=========== =========== ========== ========== ==========
Station     Registers   Mean       Range      To slices
=========== =========== ========== ========== ==========
F           662         552.0      13.6       +24.8
F gated     1,518       644.9      71.5       +117.7
J           950         601.8      56.3       +74.6
J gated     828         647.1      108.2      +119.9
R0          580         576.1      21.9       +48.9
R0 gated    680         549.4      30.1       +22.3
R1          580         526.7      32.3       +0.7
R1 gated    680         529.3      45.9       +3.3
R2          580         534.4      9.6        +8.3
R2 gated    680         590.0      44.3       +64.0
R3          580         571.0      7.8        +44.9
R3 gated    680         573.5      87.7       +47.4
=========== =========== ========== ========== ==========

Three of the twelve groups are within 15 ps. F, J and the gated groups of
R2 and R3 are late already without padding, because a gate, its buffer and
its own tree (or J's 950 registers) lie behind the leg. R0 and R3 were
padded to 11 and 9 ps past their target and then moved 38 and 36 ps later
in repair and legalization. The delay buffers of a station are all put on
one spot and spread by legalization, which is the likely cause.

3.3 Insertion and skew
----------------------

Insertion and skew over every ``clk`` register are listed below. The slice
registers are counted at their tap arrival plus the slice's tree path.

=========== ============ ================= ===========
Corner      Insertion    Top registers     Skew
=========== ============ ================= ===========
SS          702.1        496.1 to 702.1    206.0
FF          391.6        284.2 to 391.6    107.4
=========== ============ ================= ===========

Insertion at SS is 107 ps over the 595 ps limit, set by the gated registers
of J. ``ring_clk`` has an ordinary tree with 366 to 443 ps of latency and
77 ps of skew.

4 Timing after the tree
=======================

Setup was repaired at SS and hold at FF, with both corners loaded and the
port budgets read again against the built tree. Timing is on placement
estimates.

=================================== ======================
Figure                              Value
=================================== ======================
setup WNS / TNS                     +26.5 ps / 0
hold WNS / TNS                      +10.1 ps / 0
hold before repair                  -178.7 ps (F ``beat_skid``)
hold buffers                        6,808
hold buffer share of cell area      9.31% (590.9 of 6,347.2 um2)
standard cells                      41,341
Liberty limits                      no violations
=================================== ======================

The hold buffer share is under the 10% budget of the top, but most of it
repairs the skew between the gated and free registers of F and J that
section 3.2 shows.

5 Routing
=========

Global routing ends with congestion (GRT-0116), so detailed routing,
antennas, fill, the final DEF and netlist, the GDS merge and the sign-off
layout run were not reached. The router reports:

.. code-block:: text

   9% of the die asks for more than detailed routing can fill, up to 1703%
   near (136.8, 22.8) um. With 176671 tracks over 115% and 57207 gcell
   edges short of free tracks ...
   7983 nets must cross the edge of the area from (96.3, 20.5) to
   (137.4, 133.4) um, but at these settings the router counts 3438 tracks
   across it

The worst gcells lie at the slice edges just above the foot strip
(x = 96.3 and 136.8 um, y = 20.5 to 24 um), where the foot's logic, spread
over the whole die width, turns up into the 40 um spine. The spine above
the foot has about 3,400 tracks for about 8,000 nets. A fix needs a change
of the floorplan (a wider spine, a taller foot, or F's logic kept inside the
spine column), which is outside this run.

6 Runs
======

The runs of this record are listed below. Timing is after repair at the
tree stage, on placement estimates.

=== ======================================== ========== ========= ========== ========
#   Change                                   Setup WNS  Hold WNS  Tap spread Result
=== ======================================== ========== ========= ========== ========
1   H-tree, placement-stage slice views      n/a        n/a       n/a        stopped
2   interim slice views, gates on the        n/a        -229.5    n/a        stopped
    station trees
3   gates on own roots, legs up to 170 um    +19.7      +9.9      30.2       failed
4   supplies of new cells connected          +11.6      +9.8      30.2       passed
5   tree buffers join the station groups     +15.3      +9.3      1.0        passed
6   taps inside the spine rows               +28.0      +9.3      1.4        passed
7   final slice views                        +26.5      +10.1     1.4        passed
=== ======================================== ========== ========= ========== ========

Run 1 stopped in hold repair at its buffer limit (RSZ-0060) with taps at
about 2.1 ns. Run 2 stopped the same way after 3,540 hold buffers. Run 3
failed the power grid check, because the cells added by repair were not
connected to the supplies. The tap spread is the late SS figure. Global
routing of runs 4 to 7 ended with congestion at the same place (peak
1731%, 1670%, 1695% and 1703%).

7 Not checked
=============

The following were not run or not checked:

* detailed routing, DRC, antennas (the kit's LEF has no antenna rules),
  fill, the final DEF and netlist, and the GDS merge with the slice GDS
* timing on extracted parasitics, and a placement made with the routed
  slice's final views
* the final-stage script and the GDS merge recipe, which no run reached
* the sign-off timing and layout checks
* the layers taken by the H-tree nets
* shift mode
