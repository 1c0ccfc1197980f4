..
   ===========================================================================
   bench_faults.rst : deliberate faults against the port register checks
   ===========================================================================

=======================================
Testbench: faults of the port registers
=======================================

The plan review (section 3, findings P1 to P7) names a testbench check for
each case found in the foot's port registers. Those checks passed on the RTL
in both simulators but had never been seen to fail. Each finding now has a
deliberate fault in ``tests/faults/``, a patch of ``rtl/`` that breaks just
the behaviour of the finding. ``make bench-faults`` copies ``rtl/``, ``tb/``,
``tests/`` and ``tools/`` into ``build/faults/``, applies each patch to its
own copy, and runs the tests that the patch names in the simulator. A fault
counts as caught only when the run fails with the named check's message,
and the same run on an unchanged copy passes without that message. A patch
that does not apply, a copy that does not compile, a run without a verdict
and a time-out (600 s) each count as not caught.

Some checks sit at the end of long tests, behind cases that fail first on a
faulty design, and one of them was never reached before the watchdog. The
testbench therefore takes ``+part=NAME``, which runs one part of a test
alone from its own reset, and those checks are run that way.

1 Result
========

The figures come from commit 8c298a1 with ``make bench-faults``, which runs
on two simulation threads. The whole run took 21 s. The table lists each
fault, the run that must catch it and the message it printed.

======= ==================================================== ================================== ========================================================= =====
Finding Fault                                                Run                                Message of the failing check                              Time
======= ==================================================== ================================== ========================================================= =====
P1      op port register loads every edge                    ``test=backpressure seed=3``       ``egress frame of slot 11 byte 25 is c3, expected a0``    0.9 s
P1      op port register loads every edge                    the same, ``ops_behind_held_op``   ``held op: 41 ops queued, 41 taken, 39 responses``        1.1 s
P1      ingress ready rule one entry short                   ``test=ingress``                   ``one-beat frames: frame 2 taken 2 edges after ...``      0.6 s
P1      ingress ready rule one entry short                   the same, ``ingress_at_full_rate`` ``full rate: in_ready high at 66.71% of edges ...``       0.7 s
P1      ingress ready rule one entry short                   ``test=workload``                  ``workload: throughput 190.8 Gbit/s, below 200 ...``      0.8 s
P2      in_ready after an end beat ignores in_eop            ``test=ingress``                   ``last slot: 2 start beats taken with no slot ...``       0.7 s
P3      no hold for the slot's ready bit                     ``test=ops``                       ``tag 30 op 5 slot 0: status 1 ..., expected status 0``   0.6 s
P3      no hold for the slot's ready bit                     the same, ``late_loads_in_order``  ``late loads: LOAD one edge after its end beat ...``      0.5 s
P4      TRANSMIT limit 8 instead of 7                        ``test=order``                     ``order: 8 TRANSMITs to one slice taken ..., expected 7`` 1.0 s
P5      slot not taken from the port register                ``test=ingress``                   ``tag 0 op 5 slot 0: status 1 ..., expected status 0``    0.5 s
P5      slot not taken from the port register                the same, ``one_beat_frames``      ``tag 0 op 5 slot 0: status 1 ..., expected status 0``    0.5 s
P6      frame counted without eg_ready                       ``test=order``                     ``random egress: spine COUNT3 27, 16 frames seen ...``    1.0 s
P6      TRANSMIT counts freed without eg_ready, COUNT3 right ``test=order``                     ``held end beat: 8 TRANSMITs to one slice taken ...``     1.0 s
P7      COUNT1 counts ops in the port register               ``test=ring``                      ``ring: spine COUNT1 1 and COUNT0 1 after one LOAD ...``  1.2 s
======= ==================================================== ================================== ========================================================= =====

Every fault is caught, 9 of 9. The reference runs on the unchanged RTL
passed in 0.6 s to 1.6 s each. The ingress fault lowers the in_ready share
to 66.71%, the figure that the review gives for a safe ready rule without a
holding port register.

2 Miss and fix
==============

The first list had one miss. A fault that frees a TRANSMIT place at every
edge that shows an end beat, while COUNT3 still waits for eg_ready, passed
``test=order`` and the whole bench (12 of 12 in the simulator, at commit
1f475c0). The case with eg_ready at random took the eighth and ninth
TRANSMIT 3 and 2 edges after their frames left, inside its window, because
no end beat waited long at the pins with that seed. The earlier fault on
the same signal was caught only because COUNT3 shares it.

``test=order`` now holds the end beat of a one-beat frame at the pins with
eg_ready low for 60 cycles and requires exactly 7 TRANSMITs to its slice
taken, then 8 answered and 2 frames sent. The fault now fails with 8
TRANSMITs taken, and the unchanged RTL passes.

3 Check of the script
=====================

``make bench-faults-selftest`` runs two patches in ``tests/faults/selftest/``
that must not count as caught. A reworded comment was reported as ``FAIL
comment_only: test=order passes``, and a missing semicolon as a run in which
the testbench did not start. By hand, the script also reported a patch with
no hunk as one that does not apply, a wrong expected message as failed
without it, a 1 s time limit as a reference that did not pass, an unset
bench script with exit 2, and a ``PATH`` without the simulator as a
reference run that did not start.

4 Runs of the bench
===================

After the testbench change the simulator's whole list passed, 12 of 12 in
11 s. In Verilator, built with the flags of ``scripts/run_bench.sh`` on two
jobs, ``test=basic`` and ``test=order`` passed, and the new case passed
alone. The rest of the Verilator list was not run. The faults were run in
the simulator only.

5 Surviving mutants of the top
==============================

Four mutants of the top's mutation check were left alive. A part
``reset_held_egress`` was added to ``test=reset_clk``. In every slice it holds
a beat at egress with eg_ready low and then resets the core clock domain with
eg_ready still low, so only the reset can clear eg_valid. Because a register
that is never reset stays unknown in the four-state simulator, the simulator
bench now takes a run word ``two_state=N`` that starts the design from a
random two-state value (seed N), closer to Verilator. The results are listed
in the table below (testbench change 73c128a, bench option 8b897dc, patches
41fa738 and 8eec363).

========================= ==================================== ================================================ ==========
Mutant                    Run                                  Message                                          Result
========================= ==================================== ================================================ ==========
store_mask bit 13 at 0    none                                 none                                             not killed
egress reset stuck at 1   ``test=reset_clk                     ``held egress: eg_valid high at 16 of 16 reset   caught
                          part=reset_held_egress two_state=7   edges, slot 0 held with eg_ready low``
                          max_errors=400``
writer reset stuck at 1   ``test=reset_clk two_state=7``       ``egress frame of slot 4 has 94 bytes, expected  caught
                                                               1500``
ingress_reserved_q at 0   none                                 none                                             not killed
========================= ==================================== ================================================ ==========

Both reset patches also carry a four-state check, which fails on unknown
values from cycle 2 on (``eg_valid not low during reset``, and ``no response
for tag 5 (op 0 slot 0) after 4040 cycles``).

The store mask mutant is equivalent. ``size_bytes`` is ``4'd1 << read_size_q``
with a two-bit size, so it is at most 8 and bit 13 of
``(17'd1 << size_bytes) - 17'd1`` is always 0.

The egress patch removes the reset of eg_valid, eg_skid_valid, eg_select and
mid_eg_ready together. A variant that keeps mid_eg_ready alone out of reset
passed the whole list in the simulator (12 of 12). It is masked because the
row bank ahead of the foot takes its reset one edge later than the foot.
A beat that the early ready accepts in reset is lost with the cleared
egress registers. After the release, the row bank is still in reset for one
more edge and presents no beat. If the sign-off mutant is this narrower
one, it is not killed.

The writer mutant is caught only from a random start, where the FIFO count
and pointers come up inconsistent. From a zero start with a 16-cycle reset,
the FIFO drains inside the reset and the next start beat replaces the open
frame state, so a reset in mid-frame alone is not expected to show it. That
case was not run.

The arbiter mutant passed the whole list in the simulator (12 of 12). With
the reservation register stuck at 0, a request that has waited keeps
reserving, so ops lose a second cycle and the waiting request can take two
rows. Its only effect is on timing. In the ``contend_slices`` part of
``test=backpressure`` the notes changed as listed in the table below, but no
check in the testbench bounds these times.

======================== ======= =======
Slice 0 under loads      Clean   Mutant
======================== ======= =======
loads done (cycles)      708     709
end beat (cycles)        292     208
frame sent (cycles)      174     94
======================== ======= =======

No patch was written for the two mutants that were not killed.

After the change the simulator's whole list passed, 12 of 12, and
``make bench-faults`` caught 11 of 11 patches. Verilator and sign-off were
not run.

6 Faults on the ECO's patched copy
==================================

``make eco-bench-faults`` runs the same script on the patched copy of
release 1.1 (``FAULT_SOURCE`` and ``FAULT_WORK`` name the copy and its work
folder). The release's eleven patches touch only the foot station and the
ingress writer, which the ECO leaves as they are, so each applies there.
The target runs in ``make signoff-eco`` and in CI.

``test=reset_clk`` gained a part ``tail_after_reset`` in the ECO's
testbench patch. In each slice in turn it resets the core clock domain
while a 1,500-byte frame is open there, and then presents the frame's
remaining beats without a start beat, as a sender stalled by the reset would.
Per the interface specification (sections 1.2 and 3.3) the tail is taken
and discarded. The part then checks that every slot answers READ_POINTERS
with STATE, the spine's and slices' STATUS and COUNT3 read as after a reset,
and eight frames after it go to slots 0, 4 to 28 with exactly their own
bytes. The faults of this section are listed in the table below. They were
run at commit 03c90ce with ``make eco-bench-faults`` and by hand.

================================ ============================== ====================================================== ==========
Fault                            Run                            Message                                                Result
================================ ============================== ====================================================== ==========
release patches (11)             as in section 1                as in section 1                                        11 caught
foot's frame state kept          ``test=reset_clk``, also with  ``reset_clk tail after reset in slice 0: 32 of 32      caught
                                 ``part=tail_after_reset`` and  READ_POINTERS to free slots unanswered after 300
                                 ``two_state=7``                cycles``
writer's ``open_q`` kept         ``test=reset_clk``, default    none                                                   not caught
                                 start and ``two_state=7``
================================ ============================== ====================================================== ==========

The foot fault is in ``eco/faults`` and the writer fault in
``eco/faults/not_caught``. The whole target took 31 s. The patched
testbench without the new part passes all 12 runs under the foot fault, so
the part is what catches it. The patched bench passed the sign-off
command's ``lock``, ``design`` and ``bench`` checks of the slice's ECO
configuration (16 of 16 bench items).

The writer fault is the narrow form of the sign-off mutant "writer reset
stuck at 1" of section 5, which keeps only ``open_q`` out of reset. A probe
in a scratch copy of the testbench, not kept, saw writers leave a reset
with ``open_q`` still set 18 times in ``test=reset_clk`` from the default
start and 24 times from ``two_state=7``. In each case the first beat to reach
that writer was a start beat, which loads the frame state whatever
``open_q`` held. ``open_q`` is read only for beats without a start beat,
and after a reset the foot passes none of those on, since its own frame
state is cleared and such beats are discarded at the port (section 3.3). A
stale ``open_q`` is therefore never read, and no case at the top's ports can
show the fault. With both faults applied together the new part fails at
once, because the tail is then written into slot 0 as a 1,340-byte frame.
The patch is kept, outside the default set, as the record of this run.

7 Four-state check: ``in_valid`` unknown through a reset
========================================================

The plan review's finding R1 (section 4) had no case that drives
``in_valid`` unknown through a reset. The four-state check (``make
xcheck``) now holds ``in_valid``, ``in_sop`` and ``in_eop`` unknown through
the power-up reset and through a second core clock reset of 17 cycles,
taken while slot 0 holds a frame and ``in_slot`` shows 4. The inputs are
known again one cycle before each release. After each release ``in_slot``
must be exactly 0 when ``in_ready`` rises, one single-beat frame must be
READY in slot 0 (READ_POINTERS answers OK with its pointers), slot 4 must
answer STATE, and ``in_slot`` must then show 4 (interface specification,
sections 1.2 and 3.3). The count of unknown control outputs runs as before.

In the second reset the unknowns start one edge after ``rst_n`` falls. From
the assertion edge itself, ``in_ready`` is still high and the slot gate's
enable goes unknown, and the simulator takes the unknown gated edge as a
rising one, which runs the allocator's reset and hides a gate that the
reset does not open.

The runs below were made with ``tools/four_state_check.sh`` at the working
tree after commit 4ea3766. At commit dded48b, where the bench takes its op
code and statuses from the testbench package, the unchanged RTL, the slot
gate fault (``make xcheck-selftest``) and the patched copy gave the same
results.

======================================= ===================================================================== =========
Run                                     Message                                                               Result
======================================= ===================================================================== =========
unchanged RTL                           ``reset 2: in_ready rose 11 cycles after release, frame of 28 bytes   pass
                                        READY in slot 0, next slot 4``
unchanged RTL, ``+op_valid_unknown``    ``4 failed checks of the first frame after reset``                    fail
slot gate's test enable without the     ``reset 2: in_slot is 00100 when in_ready rose, expected slot 0``     fail
reset (``slot_gate_reset.patch``)
the same fault, check as before         ``1 passed, 0 failed``                                                pass
ECO's patched copy                      as for the unchanged RTL                                              pass
======================================= ===================================================================== =========

``make xcheck-selftest`` now applies the slot gate fault to a copy and
requires that message. The fault undoes half of the R1 fix and is caught
with known inputs as well, since the gate then never opens in reset and the
allocator keeps the slot it showed. An unknown ``in_valid`` alone could not
be made to outlast a release: the allocator's state is computed again at
every edge, and the reset edges with known inputs clear it. So the case
guards the first slot after a reset, and that R1's unknowns do not return,
but no fault that depends on the unknown ``in_valid`` itself was found.

8 A length compare one cycle late
=================================

The op protocol and slice pipeline models of release 1.1 never issue an op
to a slot in the cycle after an adjust of that slot has issued or left the
side register. A length compare that reads the slot's pointers one cycle
late is therefore invisible to them (*Galatea-PRE protocol model checking*,
section 4.1). A fault patch of that kind was written for the testbench
instead: ``eco/faults/length_compare_lag.patch`` judges a TRANSMIT's length
from copies of ``data`` and ``end`` that follow an ADJUST one cycle late,
while a new frame's pointers are taken at once. It was run with ``make
eco-bench-faults`` at commit e82e615 plus the patch, and was caught.

======================= ============================================================================ ==========
Run                     Message                                                                      Result
======================= ============================================================================ ==========
``test=length``         ``BENCH FAIL cycle 2148: tag 1 op 6 slot 0: status 5 rdata 0..0, expected    caught
                        status 0``
``test=ops,length``     ``BENCH FAIL cycle 1846: tag 27 op 6 slot 0: status 5 ...``                  caught
======================= ============================================================================ ==========

A wider form, a compare that also lags a new frame's pointers, failed at
the same cycle in a scratch copy and is not kept. The target now catches
13 of 13 patches and took 34 s.
