..
   ===========================================================================
   eco_length_check.rst : functional ECO of the LENGTH rule
   ===========================================================================

=============================================
Functional ECO: LENGTH rule (release 1.1)
=============================================

Release 1.1 adds rule 7 of the interface specification (section 4.2): a
TRANSMIT of a READY slot whose frame is shorter than 60 bytes faults with
LENGTH (5). The change was made as an ECO on the routed slice of release
1.0 (run 18 of the runs table), and the top keeps its released database
(run 43). ``rtl/`` stays as released. The RTL change is the patch
``eco/length_check_rtl.patch`` and the testbench change
``eco/length_check_tb.patch``, which make applies to a copy in
``build/eco/src``.

1 The patch
===========

The pointer unit compares each slot's ``end`` - ``data`` with 60 from the
slot's own registers (``slot_short``), and ranks LENGTH after STATE and
ahead of BOUNDS. The patch changes the next state of seven registers, which
``eco/length_check.registers`` lists: bits 0 of the four slot states
(READY against SENDING), bits 0 and 2 of the check status, and
``transmit_ok_q``. The spine passes the status through and is not changed
(plan review, section 5).

The size goals of the slice's ECO sign-off are derived from the patch. The
patched RTL was synthesized, and the fan-in cones of the seven registers
were matched against the released routed netlist by simulation signatures
(65,536 random patterns on the kit's Liberty functions). The match left 191
cells to copy, with 199 new nets, reading 198 released nets.

=============== ====== ===================================================
Goal            Bound  Derivation
=============== ====== ===================================================
cells added     450    191 cone cells, at most 198 isolation buffers (one
                       for each released net read), 15% for repair
cells moved     0      every released cell is locked during placement
nets rerouted   800    199 new nets, 198 released nets with a new load, up
                       to 198 isolation outputs, a third more for repair
                       and for nets the router moves beside new cells
=============== ====== ===================================================

2 Steps
=======

``make eco-layout`` rebuilds release 1.0 and then runs the steps below.

1. Synthesis of the patched copy, with the release's script and settings.
2. Cone matching (``flow/common/eco_cones.py``), which writes the cells to
   copy as a script.
3. The ECO stage (``flow/pre_slice/eco.tcl``) reads the released routed
   database, removes the fillers, creates the cone cells, reconnects the
   changed registers' D pins, puts a ``BUFx2_ASAP7_75t_R`` between each
   released net and the new loads, and removes the gates that no longer
   drive anything. It locks every released cell, places the new ones near
   the mean of their pins, repairs setup and hold, destroys the wires of
   changed nets only, routes incrementally, and fills.
4. Equivalence of the changed routed netlist with the patched RTL, which
   must pass before any view is written. Its self-test
   (``make eco-equivalence-selftest``) copies the cones without
   ``transmit_ok_q`` and was seen to fail.
5. The release's final stage writes the slice's DEF, netlist, SPEF, LEF and
   one timing view for each corner, and the GDS is streamed again.
6. The top's GDS is streamed again with the new slice, and its timing views
   are written again from the new slice views.

3 Figures
=========

The table compares release 1.0 with the ECO. Flow figures come from the
final stage's reports, sign-off figures from the whole runs with
``--record`` at commits f10eba9 (slice) and aaecef9 (top), and flat timing
from ``make flat-timing`` on the same databases.

================================= ================== ==================
Figure                            Release 1.0        ECO
================================= ================== ==================
slice synthesis cells             25,616             25,778
cells added, removed, moved       n/a                418, 10, 0
cells resized, nets rerouted      n/a                0, 686
slice setup at SS, flow           +15.66 ps          +11.41 ps
slice hold at SS, flow            +28.12 ps          +28.12 ps
slice setup at FF, flow           +272.63 ps         +272.57 ps
slice hold at FF, flow            +8.89 ps           +8.89 ps
slice setup, sign-off             +25.0 ps           +19.9 ps
slice hold, sign-off              +8.0 ps            +8.0 ps
slice placed area                 7,859 um2          7,894 um2
slice power, sign-off             30.40 mW           30.41 mW
top setup, sign-off               +46.6 ps           +46.6 ps
top hold, sign-off                +2.4 ps            +2.4 ps
================================= ================== ==================

The worst slice path at SS ends at ``u_pointer_unit.check_wait_q`` in both,
and starts at the op queue's issue register (``issue_q[89]`` in release
1.0, ``issue_q[88]`` after the ECO), whose nets now also select the length
compare of the issued slot. The flow's slack on it fell by 4.3 ps.

The ECO stage's log gives the steps' own counts:

.. code-block:: text

   eco_cones: 7 registers, 191 cells copied, 199 new nets, 198 released nets read
   [WARNING DPL-9537] On the routed layout 45 cell(s) moved over 12 rows, eco_cell_32 by 7.1 um, since no place was free nearer.
   [INFO RSZ-0059] Removed 15 buffers.
   [INFO RSZ-0040] Inserted 47 buffers.
   [INFO DRT-0199]   Number of violations = 112.
   cells_removed 10
   cells_added 418
   nets_rerouted 624

The router started from 112 violations around the new cells and ended with
none. The stage counts 624 nets whose wires it destroyed, and sign-off's
frozen check counts 686 nets whose wires differ from release 1.0.

4 What failed on the way
========================

The first ECO copied the changed registers' cones whole from the patched
netlist. That added 753 cells, loaded the slot select registers that start
the worst paths, and left setup at SS at -18.6 ps after the ECO stage. A
match by structure (same cell and the same matched inputs) was tried next
and replaced by the match by simulation signatures, which also finds
released nets that synthesis built with other cells. Its figures were not
kept. Every matched net rests on the equivalence step and on sign-off's
``equiv`` and ``rtl`` checks.

A target-specific variable of the equivalence step, first written without
``private``, reached the slice's own synthesis through make's inheritance
and rebuilt release 1.0 from the patched RTL. It is private now. Release
1.0 was rebuilt, and its routed database is equal byte for byte to the one
built before (MD5 67c662bba2daa4bfb621ff127741449f).

The top's ECO sign-off cannot pass its frozen check. The top's DEF is the
release's, so start and final layout are equal, and the check stops with
``frozen.start is the final layout itself``. This is an open item of the
pending list. ``make eco-top-unchanged`` stands in. It compares the top's
GDS with release 1.0's outside the slice's cell (581,781 shapes, 734,698
placements and the 218 other cells placed at the top, all equal), and its
self-test fails on a slice moved by one site and on a kit cell with an
extra shape.

5 Clean checkout
================

``make signoff-eco SIGNOFF_JOBS=4`` ran from a clean checkout of commit
5ce4f52, with its own build folder. Release 1.0 was rebuilt (routed slice
database MD5 67c662bba2daa4bfb621ff127741449f, as above), and the ECO's
slice DEF equals the one of the runs above byte for byte. The run ended:

.. code-block:: text

   SIGNOFF PASS pre_slice_length_check: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN galatea_pre_length_check (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
   PASS flat timing func_ss: setup +11.4 ps, hold +28.1 ps
   PASS flat timing func_ff: setup +236.5 ps, hold +3.8 ps
   PASS flat timing shift_ss: setup +3858.1 ps, hold +28.1 ps
   PASS flat timing shift_ff: setup +4429.2 ps, hold +3.8 ps
   top unchanged outside the block
   make signoff-eco: every step passed

``make signoff`` ran in a second clean checkout of the same commit and gave
SIGNOFF PASS on ``pre_slice`` (29 checks) and ``galatea_pre`` (30 checks),
with every own check passing, so release 1.0 is still rebuilt and signed
off as it was.

6 Not checked
=============

The ECO's testbench patch was run by sign-off's bench, coverage, mutants
and gate simulation of the slice's configuration. The deliberate faults of
``make bench-faults`` were not applied to the patched copy at the release
commit; section 7 covers that.

7 After the release
===================

The work below changed no layout input. It added tests and records only,
so release 1.1 stays at commit 5ce4f52.

The frozen row of the pending list was tried again with signoff 1.6d
(``--only frozen``) and stopped with the same message. A start given as the
top's released database (``5_eco.odb``) instead of its DEF was tried once
in a scratch configuration, not kept. The command's OpenROAD stopped on
reading it with "incompatible database schema revision 0.139 > 0.129". A
third scratch configuration took the top's released netlist as start, with
only the four kinds that a netlist can show. Its frozen check passed 4 of 4
(ports, netlist, clock tree and logic). A netlist start cannot hold the
placement, base layers, pins, pin order or outline, so the committed
configuration keeps the released DEF as start with every kind, and the row
stays open.

The tool notes on closing now say that a block's timing views must each be
written in a session of their own and from constraints without
``set_driving_cell``. Both levels already do this (``flow/pre_slice/final.tcl``
and ``flow/galatea_pre/views.tcl`` write one corner per run, from
``views.sdc``). The clock-to-output arcs of the written views were read
back to confirm it. They are listed in the table below, as the first entry
of each rising-edge arc's table, over all output arcs.

============================ ====== ================ ================ ================
View                         Arcs   SS (ps)          TT (ps)          FF (ps)
============================ ====== ================ ================ ================
slice, release 1.0 and ECO   726    253.0 to 494.7   177.3 to 340.4   135.6 to 255.0
top, release 1.0 and ECO     736    479.7 to 1338.8  362.9 to 939.9   299.5 to 718.9
============================ ====== ================ ================ ================

The fast views carry fast delays, so the top's hold check at FF does not
read slow arcs from them. Flat timing reads one corner per run as well.

The ECO's testbench patch gained the part ``tail_after_reset`` of
``test=reset_clk``, and the deliberate faults now run on the patched copy
(``make eco-bench-faults``, 12 of 12 caught). Both are described in the
record *Testbench: faults of the port registers*, section 6. ``make
signoff-eco`` then ran again on the working build at commit 03c90ce with
8 jobs. Every step passed, with the figures below.

================================ ================================= ===========================
Check                            Run 44 (commit 5ce4f52)           Commit 03c90ce
================================ ================================= ===========================
slice ECO sign-off               SIGNOFF PASS, 30 checks           SIGNOFF PASS, 30 checks
top ECO sign-off                 SIGNOFF OPEN, frozen open         SIGNOFF OPEN, frozen open
slice mutants, all and control   26 of 30, 17 of 20                26 of 30, 17 of 20
top mutants, all and control     29 of 30, 17 of 20                29 of 30, 17 of 20
slice coverage, lines, branches  99.70%, 99.63%                    99.70%, 99.63%
flat timing func SS, FF          +11.4 / +28.1, +236.5 / +3.8 ps   the same
================================ ================================= ===========================

``make signoff-eco SIGNOFF_JOBS=8`` then ran in a clean checkout of commit
4c48ed0, with its own build folder, and every step passed with the same
figures. Release 1.0 was rebuilt (routed slice database MD5
67c662bba2daa4bfb621ff127741449f), the ECO's slice DEF came out byte for
byte as before (MD5 74f8b6650b4234fcabf81892fad463d6), and the
faults on the patched copy caught 12 of 12. ``make signoff SIGNOFF_JOBS=4``
ran at the same time in a second clean checkout of 4c48ed0 and gave
SIGNOFF PASS on ``pre_slice`` (29 checks) and ``galatea_pre`` (30 checks),
with every own step passing, the four-state check's new reset case
included (flat timing func SS +15.7 / +28.1 ps, FF +236.5 / +3.8 ps).

The survivors are the same mutants as at the release. At the top, the
writer's ``open_q`` mutant was shown to be invisible at the ports (record
*Testbench: faults of the port registers*, section 6), the store mask's bit
13 cannot be set, the reservation mutant changes only latency, and the
allocator's reset of ``mid_eg_ready`` is masked by the row bank's later
reset (section 5 of that record). In the slice the survivors are in the
places that the record *Slice: mutants* discusses, the hazard tracker and the
op queue's replay select. Which tracker entry mutant 29 (the crossing
compare) changes was not read from the sign-off command's output; section
8 reads it.

8 Second round after the release
================================

This round also changed tests, models and records only, so release 1.1
stays at commit 5ce4f52.

The frozen row was tried once more with signoff 1.6d. A scratch
configuration gave a byte copy of the top's released DEF, at another path,
as the final layout (``--only frozen``), and the check stopped at once with
the same message, "frozen.start is the final layout itself". The command
therefore compares the files' content and not their paths, and a top that
the ECO leaves as it is cannot pass it. The committed configuration is
unchanged and the row stays open.

Mutant 29 of the slice's draw was read from the mutated netlist of the
slice's whole ECO run (``mutants/mutated.v``). Its gate ANDs the adjust's
valid with bit 6 of a seven-bit register that is read in the same way for
each of the seven tracker entries, so it changes entry 6, one of the
entries that the record *Slice: mutants* (section 4) shows are never taken.

The patched protocol models now give short frames to both slices of the op
protocol model, and each model has a known defect of the LENGTH rule
(*Galatea-PRE protocol model checking*, section 4.1). ``make eco-model``
at commit e82e615 passed with 8 threads in 3.5 minutes: the op protocol
model explored 65,485,810 states without error, and both new defects gave
counterexamples. A length compare one cycle late, which the models cannot
show, was added as a deliberate fault and is caught by ``test=length``
(record *Testbench: faults of the port registers*, section 8).

The model script now takes a thread count (``MODEL_THREADS``, 4 by default)
and a list of further defects (``MODEL_DEFECTS``), which only ``make
eco-model`` sets. Run on release 1.0's models with a list that names a
constant the model lacks and a model that does not exist, it ran the five
runs of release 1.0 with their expected results (op protocol 17,027,706
states, no error) and exited with status 1 on both bad entries ("no
constant NO_SUCH_DEFECT", "unknown model in bogus:X").

``make signoff-eco SIGNOFF_JOBS=8`` then ran in a clean checkout of commit
f35bae2, with its own build folder, in 67 minutes, and every step passed.
The figures equal those of section 7: slice ECO sign-off SIGNOFF PASS, top
ECO sign-off SIGNOFF OPEN with only ``frozen`` open, mutants slice 26 of 30
and 17 of 20, top 29 of 30 and 17 of 20, coverage of the slice 99.70% and
99.63%, flat timing func SS +11.4 / +28.1 ps and FF +236.5 / +3.8 ps.
Release 1.0's routed slice (MD5 67c662bba2daa4bfb621ff127741449f) and the
ECO's slice DEF (MD5 74f8b6650b4234fcabf81892fad463d6) came out byte for
byte as before, and the faults on the patched copy caught 13 of 13. The
clean checkout lay outside the project's usual folder, so the sign-off
command found no lock to compare and marked ``lock`` not applicable (29
checks passed at each level, not 30). ``signoff run ... --only lock`` of
both ECO configurations at the same commit in the working tree passed.

9 Third round after the release
===============================

This round changed a model, its make target and records only, so release
1.1 stays at commit 5ce4f52.

The frozen row was tried again with the committed configuration and signoff
1.6d (``--only frozen``), and stopped in 10 s with the same message,
"frozen.start is the final layout itself". The row stays open.

The sign-off command's notes on closing now say that a block's timing views
must be written one corner to a session, since with several corners loaded
the fast view takes the slow clock-to-output. The slice's and the top's
views were already written so (``final.tcl`` and ``views.tcl``, one make
rule per corner, each loading one corner's libraries). In the ECO slice's
views of the working build, the clock-to-output arcs (726 rising-edge
arcs, least table entry) run from 135.6 to 255.0 ps at FF and from 253.0 to
494.7 ps at SS, so the fast view holds fast delays.

In the op protocol model of the patched copy an ACCESS of a READY slot now
stands for a resize that may leave the frame short or make it long enough,
as the core chooses when it issues the op, and a new defect
``LENGTH_ONLY_GROWS`` (a slice that clears its length flag but never sets
it) must give a counterexample (*Galatea-PRE protocol model checking*,
section 4.1). The same defect in a scratch copy of the earlier model, where
an ACCESS could only lengthen a frame, passed with 65,485,810 states, so
the change lets the model see it. The source's length flag is now cleared
when a TRANSMIT or DROP closes the slot, since nothing reads it before the
next start beat, which took the run from 102,699,374 to 94,215,638 states.
``make eco-model`` in the working tree passed in 5.6 minutes, the op
protocol model taking 215 s of its 300 s.

``make signoff-eco SIGNOFF_JOBS=8`` then ran in a clean checkout of commit
a7a935d, with its own build folder, in 84 minutes, and every step passed.
The figures equal those of sections 7 and 8: slice ECO sign-off SIGNOFF
PASS, top ECO sign-off SIGNOFF OPEN with only ``frozen`` open, mutants
slice 26 of 30 and 17 of 20, top 29 of 30 and 17 of 20 (the same
survivors), coverage of the slice 99.70% and 99.63%, flat timing func SS
+11.4 / +28.1 ps and FF +236.5 / +3.8 ps. Release 1.0's routed slice (MD5
67c662bba2daa4bfb621ff127741449f) and the ECO's slice DEF (MD5
74f8b6650b4234fcabf81892fad463d6) came out byte for byte as before, the
faults on the patched copy caught 13 of 13, and ``make eco-model`` passed
with the op protocol model at 94,215,638 states in 208 s. As in section 8
the clean checkout had no lock beside it, and ``--only lock`` of both ECO
configurations passed in the working tree at the same commit.

CI now runs in two lanes (README, section on tests). From a clean clone of
a7a935d with an empty home folder, ``.ci/run`` took 1,111 s in one lane and
806 s with the two lanes applied, with the same survivors on both levels.

The CI rehearsal was repeated at commit d396e6c, with the two lanes
committed: ``.ci/run`` from a clean clone with an empty home folder passed
in 892 s. ``make signoff SIGNOFF_JOBS=8`` of release 1.0 then ran alone in
a clean checkout of d396e6c and every step passed in 72 minutes: SIGNOFF
PASS on ``pre_slice`` (28 checks) and ``galatea_pre`` (29 checks), with
``lock`` not applicable for want of a lock beside the checkout, and flat
timing func SS +15.7 / +28.1 ps and FF +236.5 / +3.8 ps. The routed slice
came out byte for byte as before (MD5 67c662bba2daa4bfb621ff127741449f).
``--only lock`` of both release configurations passed in the working tree.

10 On the machine that replaced the earlier one
===============================================

The work moved to another machine (Debian 13, same tool versions: synthesis
0.19.0, the router 0.25.0, the equivalence check 0.14.0, the simulator of
2026-12-14, signoff 1.6d). The build folder started empty. ``make layout``
rebuilt release 1.0, whose routed slice database came out byte for byte as
before (MD5 67c662bba2daa4bfb621ff127741449f), and ``make eco-layout
eco-equivalence`` gave the ECO's slice DEF byte for byte as before (MD5
74f8b6650b4234fcabf81892fad463d6).

The frozen row was tried again there with the committed configuration
(``--only frozen``): it stopped in 14 s with the same message,
"frozen.start is the final layout itself". The row stays open.

The model checker (Debian's rumur) was not installed on the new machine and
``make eco-model`` stopped at once on the missing command; it was
installed by hand, as the README's table of targets says. The op protocol
model of the patched copy then took 251 s of the script's 300 s on the idle
machine (94,215,638 states, the same count). So that sign-off runs beside
it cannot make it fail on time alone, ``make eco-model`` now gives the
script a limit of 900 s (``MODEL_LIMIT``); the release's ``make model``
keeps 300 s. With ``MODEL_LIMIT=5`` the script reported ``TIMEOUT after 5
s`` and exited with status 1.

``.ci/run`` from a clean clone with an empty home folder passed in 1,133 s
at commit 6ee9edb, in two lanes. The top's lane ended last: its function
run took 12.6 minutes and the ECO's checks after it 6.3 minutes, nearly all
of that in one compile of the patched bench, while the other lane had ended
after 14.4 minutes. CI now runs the ECO's checks in a third lane on two
cores, with eight for the top's function run and five for the rest. At
commit ff8afd2 ``.ci/run`` passed in 836 s (ECO lane 6.4 minutes, top 12.3,
rest 13.9). The release configurations' mutants gave slice 26 of 30 and
17 of 20, top 29 of 30 and 17 of 20. The slice's survivors are mutants 1,
8, 15 and 28 and control mutants 90, 91 and 101, and the command proved
control mutant 97 equivalent. In run 43 it had proved mutant 90 equivalent
instead, which gave 18 of 20 there; which mutant its proof settles varies
from run to run (record *Slice: mutants*, section 4).

``make signoff-eco SIGNOFF_JOBS=8`` then ran in a clean checkout of commit
ff8afd2, with its own build folder, in 134 minutes (8,056 s; the earlier
machine took 67 to 84), and every step passed. The figures equal those of
sections 7 to 9: slice ECO sign-off SIGNOFF PASS (29 checks, ``lock`` not
applicable without a lock beside the checkout), top ECO sign-off SIGNOFF
OPEN with only ``frozen`` open (29 passed), ECO size 418 cells added, 10
removed, 0 moved and 686 nets rerouted, mutants slice 26 of 30 and 17 of
20 and top 29 of 30 and 17 of 20 with the same survivors, coverage of the
slice 99.70% and 99.63%, flat timing func SS +11.4 / +28.1 ps and FF
+236.5 / +3.8 ps, shift met. The routed slice of release 1.0 and the ECO's
slice DEF came out with the MD5 sums above, the faults on the patched copy
caught 13 of 13, and ``make eco-model`` passed with the op protocol model
at 94,215,638 states in 216 s. ``--only lock`` of both ECO configurations
and of both release configurations passed in the working tree.

``make signoff SIGNOFF_JOBS=8`` of release 1.0 then ran alone in a clean
checkout of commit d2158ce (whose inputs to it equal those of section 9) and
every step passed in 111 minutes (6,678 s): SIGNOFF PASS on ``pre_slice``
(28 checks) and ``galatea_pre`` (29 checks), ``lock`` not applicable for
want of a lock beside the checkout, flat timing func SS +15.7 / +28.1 ps
and FF +236.5 / +3.8 ps, shift met. The routed slice came out byte for byte
as before (MD5 67c662bba2daa4bfb621ff127741449f).

11 A further session on the same machine
========================================

The frozen row was tried again with the committed configuration and
signoff 1.6d (``--only frozen``, commit 34f939d): it stopped in 12 s with
the same message, "frozen.start is the final layout itself". The row stays
open.

CI at the landing of commit 34f939d passed in 1,085 s, against 836 s for
``.ci/run`` on this machine at commit ff8afd2 (section 10). To see where
the time goes, the three lanes' targets were run one at a time in a clean
clone of 34f939d, with the lanes side by side and their cores as in CI:

====================== ====== ======== ==========
Target                 Lane   Cores    Time (s)
====================== ====== ======== ==========
``ci-function-top``    top    8        746
``ci-eco``             ECO    2        405
``model-test``         rest   5        2
``ci-function-slice``  rest   5        535
``ci-slice``           rest   5        224
``ci-top-early``       rest   5        116
whole                                  877
====================== ====== ======== ==========

A split that moved the slice's flow and the early runs into the ECO's lane
behind its checks (three cores, with ``-j`` of the early runs pinned to the
lane's cores) and left the slice's function run on four took longer:
``.ci/run`` passed in 902 s, since the slice's early run took 318 s on
three cores against 138 s on all of them, and the slice's bench 396 s on
four cores against 232 s on five. The split was not kept; CI stays as at
commit ff8afd2.
