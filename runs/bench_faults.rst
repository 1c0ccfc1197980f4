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
eg_ready still low, so only the reset can clear eg_valid. The results are
listed in the table below (testbench change 73c128a, patches 41fa738).

========================= ================================== ==================================== ==========
Mutant                    Test                               Message                              Result
========================= ================================== ==================================== ==========
store_mask bit 13 at 0    none                               none                                 not killed
egress reset stuck at 1   ``test=reset_clk                   ``eg_valid not low during reset``    caught
                          part=reset_held_egress``
writer reset stuck at 1   ``test=reset_clk``                 ``no response for tag 5 (op 0 slot   caught
                                                             0) after 4040 cycles``
ingress_reserved_q at 0   none                               none                                 not killed
========================= ================================== ==================================== ==========

The store mask mutant is equivalent. ``size_bytes`` is ``4'd1 << read_size_q``
with a two-bit size, so it is at most 8 and bit 13 of
``(17'd1 << size_bytes) - 17'd1`` is always 0.

The two reset mutants are caught in the four-state simulator, but mostly
through unknown values. Because the registers are never reset they stay
unknown from power-on, and the first errors come at cycle 2. With the
simulator's random two-state start (seed 7), which is closer to Verilator,
the egress mutant also failed the new part. It showed eg_valid high in a
reset inside the part at cycles 163 to 166. Which of the part's resets that
was was not checked. The writer mutant was
not run from a two-state start. With a 16-cycle reset the FIFO drains inside
the reset, and the next start beat replaces the open frame state, so it may
not be visible at the ports at all. That case is left open.

The arbiter mutant passed the whole list in the simulator (12 of 12). With
the reservation register stuck at 0, a request that has waited keeps
reserving, so ops lose a second cycle and the waiting request can take two
rows. This changes only timing, and no test measures cycle-exact op latency
under an urgent ingress row. No patch was written for the two mutants that
were not killed.

After the change the simulator's whole list passed, 12 of 12, and
``make bench-faults`` caught 11 of 11 patches. Verilator and sign-off were
not run.
