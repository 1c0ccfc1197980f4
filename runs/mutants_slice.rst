..
   ===========================================================================
   mutants_slice.rst : mutant runs of the slice's sign-off configuration
   ===========================================================================

=================
Slice: mutants
=================

The slice is verified by the top-level testbench with its mutants placed in
``u_slice_0``. Its draw over all modules must catch 26 of 30, and earlier runs
caught 25 or 26, because one survivor was proved equivalent in some runs and
not in others. The run before the fix
(``signoff run signoff/pre_slice.toml --only mutants``) caught 25 of 30 and
16 of 20.

1 Cause
=======

Every surviving mutant sits in the hazard tracker, the pointer and bounds
unit or the op queue. The testbench crossed adjusts with stores, but it never
checked an adjust that stops right beside a store in flight, and it never
checked the pointers of an adjust that the pointer and bounds unit sends back
to the op queue while the side register is taken.

2 Fix
=====

``test=hazards`` now ends with new cases, after a fresh reset of the core
clock domain. They do the following in every slice, with the store in the
first, second and third tracker entry:

* adjusts of the head, tail and metadata pointers that end exactly at the
  first or last byte of a store in flight, followed by a READ_POINTERS, all
  at the fixed latency and with COUNT2 still zero afterwards
* the same adjusts one byte further, each of which must wait, so that COUNT2
  counts at least one cycle for each
* an adjust of a second slot while the side register holds a crossed adjust
  and a store to the second slot is in flight, crossing that store or not,
  with loads, a store and READ_POINTERS behind it, after zero to three ops
  that move the op queue entries in use

Each new COUNT2 check was seen to fail: the zero check under mutant 26, and
the lower bound on a copy of the RTL, outside the repository, with the
crossing compare forced off. The cases first ran as a thirteenth run, which
the design check refused (at most 12 runs), so they moved into
``test=hazards``. The 12 runs take about 10 s together in Verilator, and
``test=hazards`` 2.5 s of it.

3 Result
========

The fix was run twice, first as a thirteenth run and then inside
``test=hazards``. The table gives the verdict of each mutant that survived
the run before the fix.

====== ========= ====================================== ========== ==================
Number Draw      Place                                  Before     After
====== ========= ====================================== ========== ==================
1      all       tracker forwarding data, entry 6       survived   survived
8      all       op queue replay select, entry 0        survived   survived
15     all       tracker span hit, entry 3              survived   survived
26     all       tracker first address bit 3, entry 1   survived   caught (hazards)
28     all       tracker crossing compare, entry 6      survived   survived, then
                                                                   set aside
90     control   tracker entry write, entry 5           survived   equivalent
91     control   tracker age reset, entry 4             survived   survived
101    control   tracker data write, entry 6            survived   survived
107    control   pointer unit replay flag               survived   caught (hazards)
====== ========= ====================================== ========== ==================

The totals of the three runs are compared below. In the last run the sign-off
command set mutant 28 aside by rule and drew another, which was caught.

============= =========== ============== ===============
Draw          Before      After, 13 runs After, 12 runs
============= =========== ============== ===============
all (30)      25          26             27
control (20)  16          18             18
verdict       FAIL        PASS           PASS
============= =========== ============== ===============

4 Survivors left
================

Mutants 1, 15, 28, 90, 91 and 101 change only tracker entries 3 to 6, which
are never taken. A STORE that passes its checks reads the buffer in its issue
cycle *i* and writes it in cycle *i* + 3, and no op that reads may issue into
the cycle of a store's write. So no two stores that take entries issue three
cycles apart. An entry is held in cycles *i* + 1 to *i* + 4. When a store
takes an entry, the entries in use belong to stores issued in cycles *i* - 4
to *i* - 1. The store in cycle *i* - 3 is ruled out by the new store, and
those in *i* - 4 and *i* - 1 rule each other out, so at most two entries are
in use. The tracker takes the lowest free entry, so only entries 0 to 2 are
ever taken. A monitor bound to the tracker outside the repository confirmed
this in the 12 runs and in the new cases: at most three entries in use at
once, and entries 3 to 6 never valid after reset. The implementation specification (section 3.3)
gives four entries at once as the bound, one more than the issue rule allows.

Mutant 8 only changes when an op behind a replayed adjust issues. The op
queue holds younger ops to a slot for the cycle in which a replayed adjust
of that slot is in the issue register, and the mutant drops that hold when
the adjust sits in queue entry 0. The new cases issue a replayed adjust
from entry 0 four times in slice 0. Under the mutant, every op is accepted at
the same cycle and the responses carry the same tags, statuses and data. Only
160 of 3,416 responses come at other cycles, 128 one cycle sooner and 32 four
cycles later, all of them in the replay cases. The interface specification
(section 4.4) counts ops behind such an adjust as contention and leaves their
delay open, so a test drawn from it cannot tell the two designs apart.

The monitors and the RTL copy were used once and are not kept. The
equivalence of the six tracker mutants rests on the argument above and on
the monitor. The sign-off proof marked mutant 90 equivalent in this run and
mutant 28 in some earlier runs.
