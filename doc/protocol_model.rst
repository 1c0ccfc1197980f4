..
   ===========================================================================
   protocol_model.rst : Murphi models of the op protocol and slice pipeline
   ===========================================================================

=====================================
Galatea-PRE protocol model checking
=====================================

The op protocol between the core cluster, the spine and the slices, and the
slice's store pipeline with its hazard tracker, are checked as two small
Murphi models with the rumur model checker. Both are exhaustive at the
smallest size at which requests collide. The rules they check are those of
the Galatea-PRE interface specification, and the decisions listed in
section 5 were made while writing them.

1 Op protocol model
===================

``model/op_protocol.m`` contains the foot station, the paths between the
foot and each slice, the slices' slot states and queues, and a core cluster
and ingress source that act at the pins. Every path is an in-order channel
with any delay, so each interleaving of the stations is covered. A message
that the receiving state does not expect is an error.

The model contains the following:

* ops with tags, dispatched against per-slice op credits, and one response
  per op with its tag;
* the foot's per-slot ready bit and end-beat-accepted bit, with the dispatch,
  hold and reject rule of the specification, section 5.7;
* the port registers of F for beats and ops, which both empty into the foot
  at one edge, so the foot classifies an op one edge after the pins took it;
* ingress start and end beats against per-slice ingress credits, end-row
  and free reports, and slot allocation on ``in_slot``;
* TRANSMIT tokens (a frame or a skip marker), the foot's order queue and the
  per-slice TRANSMIT limit;
* slot reuse after DROP and after egress.

The core cluster may send any op to any slot, except that after a successful
TRANSMIT or DROP it sends no op to that slot until its next start beat. The
checks are listed below.

* Every response matches an outstanding tag and carries the status that the
  pins predict: OK when the slot's end beat was accepted at an earlier edge
  than the op, otherwise STATE.
* Frames leave in TRANSMIT order, each with the generation of the frame that
  was TRANSMITted, and skip markers stand exactly where faulted TRANSMITs
  stand.
* An op to a slot whose end beat was accepted is never faulted.
* Once the core and the source stop, no reachable state with an op or a
  TRANSMIT outstanding is stuck.

The model sizes are given in the table below.

====================== ======= ===============================
Size                   Model   Chip
====================== ======= ===============================
slices                 2       8
slots per slice        1       4
tags                   2       32
op credits per slice   1       8
ingress credits        1       8
TRANSMIT limit         1       4
foot ingress skid      2       2
port register, each    1       1
return path depth      1       2 per station
====================== ======= ===============================

2 Slice pipeline model
======================

``model/slice_pipeline.m`` contains one slice, cycle by cycle. Each rule
firing is one ``clk`` cycle, in which the core may add one op. The model
contains the op queue (oldest op whose slot is not parked), the stages +0 to
+5 of the specification, section 8, the side register for a crossing
adjust, the data pointer of each slot, ``FWD_ENTRIES`` tracker entries, the
single buffer port, the egress queue and the realigner, and the ingress
refill of a freed slot.

The tracker and port rules are modelled as follows:

* A STORE takes an entry at +1 and frees it at +5. It waits at +0 for a free
  entry.
* The +3 merge takes the lane of the youngest ready entry of the slot.
* The port serves the store write at +4 first, then an ingress or egress
  request that has waited ``PORT_WAIT`` cycles, then the op read at +1.
* An adjust that crosses a store byte held by an entry waits in the side
  register. Ops to its slot wait in the queue, and ops to the other slot
  pass it.
* The realigner starts on a slot only when no entry holds it. A TRANSMIT
  enters the egress queue when it arrives.

Every op is applied at arrival to an atomic reference memory and reference
pointers. The checks are listed below.

* Every LOAD and every bounds or adjust check gives the reference result.
* Every egress frame and its data pointer equal the reference at its
  TRANSMIT.
* No stored byte is lost. With the pipeline empty, the buffer equals the
  reference.
* No requester goes 10 cycles without progress.

The model sizes are given in the table below.

====================== ============================= ===============
Size                   Model                         Chip
====================== ============================= ===============
slots                  2                             4
buffer per slot        one lane of two 1-bit bytes   64 rows of 4
                                                     lanes
op queue               1                             8
``FWD_ENTRIES``        2                             8
egress queue           1                             4
``PORT_WAIT``          2                             8
====================== ============================= ===============

With two entries, fewer than the store pipeline's depth of four, stores
wait for entries, so the entries collide.

3 What the models leave out
===========================

The op protocol model carries no data, offsets or pointers and only one
egress transfer per frame. Apart from the edge of F's port registers it has
no station timing, and it has no reset.

The slice pipeline model has no DROP, no skip marker, no tail or meta
adjust (the head moves by one byte), no access that crosses a row and no
response path or credits. A refill writes zeros. The full DROP rule, which
waits for the tracker like the realigner, is therefore not checked.

Liveness is checked as a bound rather than as a temporal property. A first
run of the op protocol model with a full liveness check did not finish in
five minutes.

4 Results
=========

Both models and the three known-defect variants are run by
``scripts/run_model.sh`` with four threads. Each variant sets one constant
of the model to true and must give a counterexample. The results are given
in the table below.

============================= =========== ============ ====== ================
Run                           States      Rules fired  Time   Result
============================= =========== ============ ====== ================
op protocol                   17,027,706  80,194,284   47 s   no error
slice pipeline                9,653,032   65,179,112   95 s   no error
op protocol, ``STALE_READY``  522,070     1,881,737    1 s    counterexample
op protocol,                  11,702      26,839       0 s    counterexample
``LATE_CLASSIFY``
slice pipeline,               27,704      92,051       0 s    counterexample
``EARLY_FREE``
============================= =========== ============ ====== ================

The counts of a run that stops at a counterexample change from run to run,
because the four threads search in a different order each time.

The script exits with status 1 on any error in the models, on a variant that
passes, on a crash, or on a run over its limit (300 s, or ``MODEL_LIMIT``
seconds).

4.1 Release 1.1
---------------

Release 1.1 adds the LENGTH rule to both models. In the op
protocol model a frame in either slice may be short, as the source chooses
at its start beat. An ACCESS of a READY slot stands for a resize that leaves
the frame short or makes it long enough to send, as the core chooses when it
issues the op. A faulted TRANSMIT leaves the slot READY and yields a skip
marker. Short frames in both slices give the op protocol model about twice
the states of short frames in slice 0 alone, so the run needs eight threads.

Three known-defect variants come with the rule. In ``LENGTH_SENDS`` the slice
answers a short frame's TRANSMIT with LENGTH but still makes the slot
SENDING and sends the frame, which reaches egress where the pins expect a
skip marker. In ``LENGTH_STALE_DATA`` the slice judges a TRANSMIT's length
from ``data`` as it stands when the op arrives, so an ADJUST_HEAD ahead of it
that still waits in the side register is missed and the TRANSMIT is carried
out although the reference faults it with LENGTH. In ``LENGTH_ONLY_GROWS``
the slice clears its length flag on an ACCESS that makes the frame long but
never sets it on one that makes it short, so a TRANSMIT after a shortening
resize is sent, and the earlier model, in which an ACCESS could only lengthen
a frame, passes this variant.

The models check less of the rule than the testbench does. The slice
pipeline model moves only the head, so the length is judged on ``data`` and
never on ``end``. It never issues an op to an adjust's slot in the cycle in
which that adjust issues or leaves the side register, so a length compare
that lags the pointers by one cycle is not caught (a scratch copy with such
a lag passed with 9,772,616 states). In both models a frame's length is a
single flag, so the bound of 60 bytes and the difference of ``end`` and
``data`` are checked only by the testbench, and an ACCESS never faults, so a
faulted adjust is not shown to leave the length as it was. Neither model
checks that a faulted TRANSMIT returns ``rsp_rdata`` of 0.

``make model`` runs the models with eight threads and the three LENGTH
variants, and gave the results below (5.6 minutes in all, as ``make
eco-model`` on the patched copy of release 1.1). With eight
threads the search order varies, so the states before a counterexample
differ from run to run.

The op protocol run took 215 s there, and 251 s on the idle machine of a
later session (same states, 6.8 minutes in all), against the script's
limit of 300 s. A run beside sign-off's could therefore fail on time
alone. ``make model`` gives the script a limit of 900 s
(``MODEL_LIMIT``). A run past the
limit still fails: with ``MODEL_LIMIT=5`` the script reported
``TIMEOUT after 5 s`` for the models and exited with status 1.

============================= =========== ============ ====== ================
Run                           States      Rules fired  Time   Result
============================= =========== ============ ====== ================
op protocol                   94,215,638  446,633,934  215 s  no error
slice pipeline                9,565,992   66,802,440   63 s   no error
op protocol, ``STALE_READY``  1,864,833   6,530,536    3 s    counterexample
op protocol,                  60,917      133,817      0 s    counterexample
``LATE_CLASSIFY``
slice pipeline,               70,603      183,299      0 s    counterexample
``EARLY_FREE``
op protocol,                  381,482     1,081,948    0 s    counterexample
``LENGTH_SENDS``
slice pipeline,               194,234     482,337      1 s    counterexample
``LENGTH_STALE_DATA``
op protocol,                  978,408     3,112,465    1 s    counterexample
``LENGTH_ONLY_GROWS``
============================= =========== ============ ====== ================

5 Findings and decisions
========================

5.1 Classification at the foot
------------------------------

An op accepted before its slot's end beat can wait in the foot register
while the end beat is accepted and its row written. If the foot decides hold
or reject only when the op leaves the register, the op is carried out,
although the pins predicted STATE (``LATE_CLASSIFY``). The outcome then
depends on credits that the core cannot see.

The foot therefore marks an op rejected when its slot's end beat was not
accepted at an earlier edge. An op accepted with the end beat in the same
edge is rejected. The specification, sections 4.2 and 5.7, must state this.

With the port registers of F the foot makes that decision one edge after
the pins took the op, when the op leaves its port register. The beats pass
a port register of their own, and the model empties both at one edge,
classifying the op before the beat of that edge sets its end bit. The pins
keep their own record of the edge at which each end beat was taken, so the
prediction does not read the foot's state. The model passes with this
order. ``LATE_CLASSIFY`` now decides when the op leaves the foot's skid
register and still gives a counterexample.

5.2 Stale ready bit
-------------------

If the ready bit is cleared when the next start beat leaves the foot, as the
architecture plan had it, an op after the new end beat finds the old ready
bit set while the start beat waits in the ingress path. The op reaches a
FREE slot and faults (``STALE_READY``). The specification's rule, which
clears the bit at the free report, passes.

5.3 Tracker entry life
----------------------

A STORE's entry freed at +4 lets a LOAD two ops behind it read the buffer
before the write and merge after the entry is gone, so it returns the old
byte (``EARLY_FREE``). "Freed at +5" means the valid bit is cleared at edge
+5, so the merge registered at that edge still sees the entry.

5.4 Core rule after TRANSMIT and DROP
-------------------------------------

Read literally, the rule that the core sends no op to a slot between its
TRANSMIT or DROP and its next start beat also applies after a faulted one.
A DROP of a slot that is still receiving then leaves the frame READY with no
op allowed to free it, and with every slot lost this way the engine stops.
The rule applies only after a successful TRANSMIT or DROP, and the
specification, section 4.2, now says so.

5.5 Start beat inside a frame
-----------------------------

A start beat that ends the previous frame may go to another slice, so the
previous slice would never learn of the end. The foot keeps each beat
without ``in_eop`` until the next beat is accepted. When that is a start
beat, it forwards the kept beat as an end beat of 32 bytes and counts the
previous slot's end beat as accepted at that edge. The specification,
section 3.3, now states the edge.

5.6 Op queue and side register
------------------------------

The crossing compare is made at +1, so an op to the same slot could be
selected into +0 while the adjust is still being decoded. The op queue
treats a slot as parked while an adjust to it is at +0 or in the side
register. With one queue entry the model cannot show the overtaking itself.

An adjust does not leave +0 while the side register holds another adjust,
so the ops behind it wait up to five cycles. This contention is listed in the
specification, section 4.4.

The RTL settles both cases differently from the model. An op to an adjust's
slot that has reached +0 is cancelled when the adjust parks, and goes back
to the queue ahead of younger ops. An adjust is sent back to the queue only
when the side register is full and a store to its own slot is in flight.
These two mechanisms were not model-checked. The testbench covers them
(``test=hazards`` and ``test=random``).

5.7 Port and TRANSMIT details
-----------------------------

The store write at +4 always has the port, and a waited ingress or egress
request takes the next cycle without a store write. A TRANSMIT that the
foot rejects still counts toward the slice's TRANSMIT limit and the order
queues, and its slice enters a skip marker for it.
