..
   ===========================================================================
   galatea_pre_htree_legs.rst : record of the top's H-tree legs routed first
   ===========================================================================

===================================
Top level: H-tree legs routed first
===================================

Release 1.3's top of run 56 (commit ac89761) missed one layout target of
the implementation specification, section 4.1, that release 1.2's layout
had met: the legs of one H-tree level are matched in length, which *Galatea-PRE
layout target measurements* judge with a limit of 2 um::

    FAIL H-tree legs on their layers, equal length: 95.8% on its layer at worst (clk_row_0_1), levels within 4.2 um (pair_1) (limit 95% on layer, 2 um)

Pair 0's leg up to row 1 was 165.5 um long and pair 1's 161.3 um. Runs
57 to 59 (record *Release 1.3: ring node snapshot through a clk reset*,
section 4) were router settings around that route, and left it as it was.
This record follows run 60, which changes the order in which the legs and
the other nets are routed.

1 Where the leg turns aside
===========================

The route stage's global routing was run again on run 56's clock tree
database, in a scratch folder, with the guides written out. The guide of
``clk_pair_0_1`` already holds the detour: from the pair buffer at y 177 um
it keeps to the gcell column x 116.28 to 116.85 um on M7, but at y 180 um it
steps west on M6 to x 114.57 um and then to 113.43 um, runs up there to y
220 um, and comes back to the column only at row 1's buffer (y 256.5 um).
The guide of ``clk_trunk_2``, which runs down the same stretch to the pair
buffer, turns west the same way between y 210 and 281 um. In that stretch
the column and its neighbours carry the vertical M7 wires between the mid
station (y 145 to 209 um) and row bank 1 (y 216 to 296 um). In run 56's
layout, routed again in the scratch folder with commit ac89761's route stage
(the same global route timing report, byte for byte), 374 nets have
vertical M7 wire between x 112 and 120.5 um and y 175 and 260 um, 68 of them
in the two gcell columns x 116.28 to 117.42 um between y 181 and 256 um, and
the M7 supply straps at x 115.4 and 120.8 um bound that stretch on both
sides.

Global routing with run 57's length bound (163 um on both pair legs) wrote
a guide file identical, byte for byte, to the one without it (SHA-256
``dac321e1...``): the bound acts in detailed routing only, and the detailed
router keeps to the guides. The detour is set in global routing, where the
legs and the stations' wires share the column's capacity and no net is
routed ahead of the others.

2 The change (run 60)
=====================

The route stage now routes the 21 legs (the nets that carry the H-tree's
non-default rule) on their own before every other net: the 41,635 other
signal nets are set aside as special nets, which the routers leave alone,
the legs are routed globally and in detail (1,482 um of wire, no marker),
the other nets are set back, and global and detailed routing then run for
them round the legs' wires. A trial of these steps in the scratch folder,
on the same clock tree database, gave pair legs of 161.1 and 160.7 um before
the stage was changed.

Run 60 is the flow from run 56's clock tree database (the same DEF, MD5
c3e930539522e910fb72b274dd65074b) with the new route stage. Global routing
of the other nets ended with 162 gcell edges over the adjusted capacity,
all with free tracks (run 56: 192), and detailed routing ended with no
marker. In run 60's layout 40 nets have vertical M7 wire in those two
columns between y 181 and 256 um. The legs, from the target script on the final DEF (um):

============= ========== ==========
Level         Run 56     Run 60
============= ========== ==========
trunk 0       168.0      167.6
trunk 1       170.4      170.1
trunk 2       328.3      319.7
legs 0        165.0      164.7
foot leg 1    165.0      164.5
pair 1        161.3 to   160.7 to
              165.5      161.0
row 1         35.7 to    35.6 to
              36.1       36.2
tap 1         2.8 to 4.1 2.8 to 4.1
============= ========== ==========

Every level is now within 1.3 um (the tap stubs), the pair legs within
0.3 um, and the worst share of a leg on its layer is 97.1% (row 0's leg,
which enters its buffers' pins on M5)::

    PASS H-tree legs on their layers, equal length: 97.1% on its layer at worst (clk_row_0_1), levels within 1.3 um (tap_1) (limit 95% on layer, 2 um)

The flow's final reports of run 60: setup +32.1 ps at SS and hold +6.4 ps
at FF (run 56: +28.3 and +7.0), no marker, die area 123,097 um2. The ECO
stage routed 328 nets again after its repairs. Of the wire of the
non-default rule, 62 um is written as taper (run 56: 67 um).

3 Targets and flat timing
=========================

``make targets TARGETS_LEVEL=galatea_pre`` on run 60 met all nine top
targets: insertion 501.6 ps at SS (508.0 in run 56), skew between levels
66.6 ps, tap spread 2.5 ps (4.2), row banks within 6.0 ps of their slices'
port registers (7.7), hold buffers 2.99% of cell area, SLVT 7.41% of cells,
channels 8.05 um. The slice (run 52) is unchanged.

Flat timing across both levels (``make flat-timing``, run 52's slice in
run 60's top), in ps:

========= ======== ======= ======== =======
Mode      SS setup SS hold FF setup FF hold
========= ======== ======= ======== =======
func      +15.0    +35.6   +232.7   +6.4
shift     +3865.7  +35.6   +4405.0  +6.4
========= ======== ======= ======== =======

4 Sign-off (runs 52 and 60)
===========================

``make signoff`` ran from a clean checkout of commit bfb3e41 (107
minutes, 6 jobs), with the top's whole run in the working build beside it
(4 jobs, with ``--record``). Both builds gave the same final DEF of each
level (MD5 287e0cde60d45aaf6b2447aed71b5cdb for the slice, unchanged since
run 52, and 1450c58517da886d4ccd8ef36ebf4e7b for the top). The clean
checkout's whole runs ended::

    PASS  frozen       3 of 3 items passed, 63 s
    SIGNOFF PASS pre_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4106 s
    SIGNOFF PASS galatea_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every step passed

The top's figures: 146.3 mW at the workload, setup +42.9 ps and hold
+5.1 ps over both modes and all corners (run 56: +34.2 and +6.6), IR drop
1.22% on VDD and on VSS, the DRC deck on 317 of 1,584 windows, mutants 26
of 30 and 17 of 20 with two more proved to change no output, and the same
survivors as run 56. Both builds' top runs gave these figures. The slice's
figures are run 52's: 15.31 mW, setup +24.7 ps and hold +8.2 ps, IR drop
0.32% (VDD) and 0.34% (VSS), coverage 99.70% of lines and 99.64% of
branches. Its mutants drew other survivors than in run 52's recorded run:
27 of 30 and 19 of 20, of which the slice extra bench alone caught two and
one, so the locked bench alone caught 25 of 30 and 18 of 20.

Every own step of ``make signoff`` passed: the flush tests through the
slice's five chains and the top's nine, the four-state check, flat timing
(section 3) and its self-test, the target scripts of both levels, the
models (op protocol 207 s), the 13 deliberate faults, and the extra bench
with its self-test.

``.ci/run`` from a clean clone of commit 03d3e24, which records these
runs, with an empty HOME and no other run on the machine, passed in 779 s.

The integration notes' generated tables were written again from runs 52
and 60 by the steps of ``make doc-tables``, and the top's picture by ``make
pictures``.

5 Not run or open
=================

* No sign-off run with ``--release`` was made. The slice's mutants by the
  locked bench alone were 25 of 30 in the clean checkout's run, under the
  bar of 26, so such a run may fail the slice's mutants check.
* The route stage's first pass writes no database of its own; the legs'
  wires after that pass were not compared with the final ones, only the
  final legs were measured.
* Detailed routing of run 60 writes 62 um of the non-default rule's wire as
  taper, as run 56 did (67 um); the target script does not judge spacing.
* In this working folder the slice's timing views were written again from
  the same layout, because their constraint file had a newer date after
  the checkout; their content was the same, but the top's synthesis and
  every later stage ran again from them. A clean checkout runs every stage
  in any case.
