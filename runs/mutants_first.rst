..
   ===========================================================================
   mutants_first.rst : first mutant runs of the top-level testbench
   ===========================================================================

==========================
Testbench: first mutants
==========================

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 26 and 14 of them. The first run
on the top level (``signoff run signoff/galatea_pre.toml --only mutants``)
caught 24 of 30 and 11 of 20. Most survivors sat in one slice or row bank,
because several directed sequences touched only one or two slices.

1 Fix
=====

The testbench now runs its hazard, resize, store-size, queue-depth and
back-pressure sequences in every slice, queues 32 TRANSMITs with egress
stopped, sweeps ``in_bytes`` over 1 to 32, checks that ingress and egress of
a slice finish under sustained loads, resets in the middle of a frame in
every slice, and checks the test-mode reset bypass. No new check failed on
the design.

2 Result
========

The table compares the two runs of the top level's configuration.

============= =========== ===========
Draw          First run   Second run
============= =========== ===========
all (30)      24          28
control (20)  11          17
verdict       FAIL        PASS
============= =========== ===========

3 Survivors left
================

The five mutants that still survive change nothing that the specification
makes visible. They are listed below.

====== ================================ ==========================================
Number Place                            Why no test catches it
====== ================================ ==========================================
1      load/store unit, store mask      the mask before the shift is at most 0xFF,
                                        so the stuck bit is always 0 (equivalent;
                                        the proof did not finish)
10     foot, end-beat byte count        the slice counts 0 and every value above
                                        32 as 32, so the changed constant has no
                                        effect (redundant logic)
98     foot, egress ready during reset  changes only a signal inside the foot
                                        while it is in reset, when beats in flight
                                        are dropped anyway
105    ingress writer, open-frame reset the foot sends a start beat first after
                                        every reset, which sets the register
                                        (redundant reset)
109    port arbiter, ingress reserve    the cycle is still granted to ingress or
                                        egress, and the 8-cycle bound holds
====== ================================ ==========================================

Mutants 10 and 105 point at logic that could be removed. That is a design
question for after RTL freeze, and the design is not changed to remove a
mutant.
