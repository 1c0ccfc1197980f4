..
   ===========================================================================
   targets.rst : own measurements of the layout targets
   ===========================================================================

======================================
Galatea-PRE layout target measurements
======================================

Galatea-PRE is built as eight hardened slices around a spine in the top
level. The implementation specification (*Galatea-PRE implementation
specification*, sections 4.1, 5 and 6.2) sets layout targets that the
sign-off command does not judge. Each of them has a script of its own in
``scripts/targets/``, and ``make targets`` runs those of one level and
prints a table. A script that cannot find or read its input, or finds a
section missing, writes no result, and the table counts that target as a
failure.

1 Measurement
=============

The clock targets are measured from one timing session per corner
(``clock_arrivals.tcl``), which writes the early and late arrival of the
rising ``clk`` edge at every clock sink, with the constraints of the level
and the 5% derates they set. The slice is timed from its final netlist and
SPEF. The top is timed with the slices as their timing views, from its
final netlist and SPEF, or, when it is only placed, from its database with
wires estimated as its clock tree stage estimates them. A slice register
counts at the arrival at its slice's clock pin plus its own arrival in the
slice's session. The layout targets are read from the DEF and the LEFs, and
the IR drop from the sign-off command's IR reports of both levels.

The table gives each target, its limit and how its script measures it.

=========================== ============ ===================== ==================================================
Target                      Limit        Script                Measured as
=========================== ============ ===================== ==================================================
insertion delay, top        595 ps       ``insertion.py``      latest late arrival at SS over every top register
                                                               and every slice register
insertion delay, slice      230 ps       ``insertion.py``      latest late arrival at SS from the slice pin (the
                                                               budget's slice segment)
skew in a slice             80 ps        ``slice_skew.py``     spread of late arrivals over the registers and
                                                               SRAMs, at SS and at FF
skew between levels         100 ps       ``level_skew.py``     worst pair of a top register and a slice register,
                                                               late arrivals, at SS and at FF
H-tree tap spread           20 ps        ``tap_spread.py``     spread over the eight slice clock pins, early and
                                                               late, at SS and at FF
row bank to slices (R9)     15 ps        ``bank_skew.py``      mean late arrival at SS of each bank's registers
                                                               that exchange data with its two slices, plain and
                                                               gated apart, less the mean of those slices' port
                                                               registers
hold buffers                8% slice,    ``hold_buffers.py``   area of the cells named ``hold<N>`` over the
                            10% top                            standard cell area, fillers, decaps and taps left
                                                               out
SLVT share                  25%          ``slvt_share.py``     share of standard cells by count, the area share
                                                               printed beside it
slice utilization, aspect   53%, 1.6     ``slice_outline.py``  cell and SRAM area over the rows' extent, and its
                                                               height over width, reported against the planned
                                                               90 x 144 um core and not judged
channels between slice rows 10 um        ``channels.py``       gap between the top edge of one row of slices and
                                                               the bottom edge of the next
IR drop of both levels      2.5% a rail  ``ir_sum.py``         the top's worst drop at a slice's supply pins plus
                                                               the slice's own worst drop, in percent of VDD
=========================== ============ ===================== ==================================================

The skew between a row bank and its slices is judged by mean arrivals,
because the port budgets count from the mean clock arrival. The worst pair
of a bank register and a slice port register is printed beside it. Skew is
taken between late arrivals at one corner, so the early and late derates do
not add to it.

2 Results
=========

The figures below were measured with ``make targets`` on three layouts: the
slice's final layout (run 18 of the runs table), the top after its clock
tree (run 15, estimated wires) and the routed and extracted top of run 34.
Each top row uses the slice's run 18 arrivals and timing views, and the IR
drop of both levels reads the whole sign-off runs of both levels.

====================================== ============ =============== =============== ================
Target                                 Limit        Slice, run 18   Top, run 15     Top, run 34
====================================== ============ =============== =============== ================
insertion delay at SS                  595 ps       211.9 ps (230)  702.1 ps, fails 644.0 ps, fails
skew in the slice, worst of SS and FF  80 ps        56.4 ps (SS)    n/a             n/a
skew between levels, worst corner      100 ps       n/a             203.7 ps, fails 89.1 ps (SS)
H-tree tap spread, SS and FF           20 ps        n/a             1.4 ps          22.9 ps, fails
row bank to slices at SS               15 ps        n/a             3 of 8 within,  7 of 8 within,
                                                                    65.5 ps, fails  16.4 ps, fails
hold buffers                           8%, 10%      4.42%           9.31%           4.21%
SLVT share of cells                    25%          1.71%           4.67%           4.59%
slice utilization and aspect           53%, 1.6     56.4%, 1.60     n/a             n/a
channels between slice rows            10 um        n/a             8.05 um         8.05 um
IR drop of both levels                 2.5%         n/a             not measured    1.56% (VDD)
====================================== ============ =============== =============== ================

In run 15 the latest top registers are J's gated ones (702.1 ps). In run 34
the latest sink is a register of row bank 0 (644.0 ps), the taps of rows 0
and 1 arrive about 22 ps after those of rows 2 and 3, and bank 2's registers
are 16.4 ps off its slices. The IR drop of both levels adds the top's drop at
each slice's supply pins (worst 1.05% on VDD at ``u_slice_3``) to the slice's
own worst drop (0.51% on VDD, 0.53% on VSS); the top's own worst VSS drop,
2.43% in the foot strip, lies away from the slices. The slice core is 92.8 x
148.8 um.

Release 1.3 was measured the same way on the routed slice of run 52 and
the routed top of run 60, with the IR drop of both levels' whole sign-off
runs. The table gives the figures.

====================================== ============ ==========================
Target                                 Limit        Runs 52 and 60
====================================== ============ ==========================
insertion delay at SS                  595 ps       slice 218.3 ps (230), top
                                                    501.6 ps
skew in the slice, worst of SS and FF  80 ps        53.6 ps (SS)
skew between levels, worst corner      100 ps       66.6 ps (SS)
H-tree tap spread, SS and FF           20 ps        2.5 ps (SS late)
H-tree legs on their layers, equal     95%, 2 um    97.1% on its layer; levels
length                                              within 1.3 um (tap 1)
row bank to slices at SS               15 ps        8 of 8 within, 6.0 ps
hold buffers                           8%, 10%      slice 1.43%, top 2.99%
SLVT share of cells                    25%          slice 3.34%, top 7.41%
slice utilization and aspect           53%, 1.6     54.0%, 1.60
channels between slice rows            10 um        8.05 um
IR drop of both levels                 2.5%         0.85% (VDD)
====================================== ============ ==========================

The legs of pair level 1 are 161.0 and 160.7 um long, and the tap legs,
short stubs into the slices' clock pins, 2.8 to 4.1 um.

Flat timing of runs 52 and 60 met every session: func +15.0 ps of setup and
+35.6 ps of hold at SS, +232.7 ps and +6.4 ps at FF; shift +3865.7 and
+35.6 ps at SS, +4405.0 and +6.4 ps at FF.

3 Flat timing
=============

``scripts/flat_timing.tcl`` links the top's netlist with the slice's netlist
beneath every slice instance, reads the top's SPEF and the slice's SPEF
beneath each copy (``read_spef -path u_slice_N``), and reports worst setup
and hold, the worst endpoints and the worst paths. ``make flat-timing``
runs one session for each mode and corner, from the constraints in
``constraints/``. Every session ends by every check of the timer's run
record, the check that every end is timed among them, and the shift
constraints hold both resets at 1, as the tester does while shifting.
``FLAT_LEVEL=pre_slice`` times the slice alone. A top that
is only placed (``TARGET_TOP_DB``) is first written out as a netlist with
parasitics estimated from its placement (``scripts/estimated_parasitics.tcl``).

The table gives the worst slack of each session in ps.

================================= ======= ======== ======= ======== =======
Layout                            Mode    SS setup SS hold FF setup FF hold
================================= ======= ======== ======= ======== =======
slice alone, run 18               func    +15.7    +28.1   +271.8   +8.9
\                                 shift   +686.7   +28.1   +792.2   +8.9
top run 15, estimated top wires   func    +15.7    -27.9   +195.6   -4.3
\                                 shift   +3995.5  -27.9   +4450.3  -4.3
top run 22, extracted             func    +13.3    +6.0    +196.4   -11.9
\                                 shift   +3079.8  +6.0    +4036.2  -11.9
top run 34, extracted             func    -10.1    +22.4   +150.3   +5.2
\                                 shift   +3598.2  +22.4   +4301.1  +5.2
================================= ======= ======== ======= ======== =======

Port budgets in a flat session count from the mean clock arrival over the
registers of both levels, not over the top's alone, so port paths time
differently from the top's own session. The worst hold paths are such port
paths: ``op_head`` at the foot from the op inputs in run 15 (133 endpoints
at SS), and one endpoint in run 22, ``scan_in[3]`` into bank 0's
``slice_ig_data[251]`` at FF, which the top's own final timing has at
-0.6 ps. In run 34 the worst setup paths are the op ports' paths into ``op_head``
at the foot (-10.1 ps), which the top's own sign-off run has at -21.8 ps.
The crossings between ``clk`` and ``ring_clk`` inside the slices are
bounded by the top's constraints (one ``clk`` period), not by the slice's
2 ns. The SRAMs' doubled derate is set in the session, as the slice's
constraints set it.

In run 15 the estimated top parasitics leave 448 top nets without
parasitics (buffer nets that the estimate does not write), and the top's
part of a slice port net is not joined to the slice's part, so that run is
an estimate only. In the routed tops only the slice's own six unannotated
drivers remain in each copy. The timer sums the entries of two nets in each
slice copy when it reads the slice's SPEF beneath the instance, and the
cause was not found.

4 Use
=====

The commands below measure a level. The inputs default to the project's own
build folders and may be set to another run's files.

.. code-block:: text

   make targets TARGETS_LEVEL=pre_slice
   make targets TARGETS_LEVEL=galatea_pre TARGETS_RUN="name of the run"
   make targets TARGETS_LEVEL=galatea_pre TARGET_TOP_DB=PLACED.odb TARGET_TOP_DEF=PLACED.def
   make flat-timing FLAT_LEVEL=galatea_pre
   make flat-timing-selftest
   make targets-selftest

``make targets-selftest`` runs each script on the case files in
``tests/cases/targets/``, where it must pass, and on a copy altered in one
place, where it must fail. It also gives the arrivals session a netlist that
does not exist, and the table a missing result. ``make
flat-timing-selftest`` drops the case analysis of the resets from a copy of
the top's shift constraints and requires the shift session to stop on the
inputs without delay.

5 Limits of the measurements
============================

* The slice's internal arrivals come from its own session, whose clock pin
  is driven by the constraints' port driver, not by the H-tree's tap
  buffer.
* Hold buffers are found by the name that the repair gives them. A hold
  buffer renamed by a later step is not counted.
* The IR sum adds two worst cases that need not lie under the same slice
  pin, and it has been run on the case files only.
* Flat timing of a top that is only placed is an estimate (section 3).
