..
   ===========================================================================
   interface.rst : ports, ops, registers and ordering rules
   ===========================================================================

=====================================
Galatea-PRE interface specification
=====================================

Galatea-PRE holds received frames in on-chip SRAM while the XDP core cluster
reads, writes and resizes them, then streams each frame out lane-0 aligned.
This document states what is seen at the ports of ``galatea_pre`` and of the
hardened slice ``pre_slice``, and at the control ring's registers. It is the
reference for the testbench and for the Python reference model. Every port is
sampled and driven on the rising edge of its clock.

1 Clocks and resets
===================

1.1 Clocks
----------

The clocks are listed in the table below.

============ ========= ====================================================
Clock        Period    Use
============ ========= ====================================================
``clk``      0.889 ns  core clock: ingress, egress, op and response ports
``ring_clk`` 5.0 ns    control ring, asynchronous to ``clk``
============ ========= ====================================================

Both clocks must run while their resets are asserted. In scan shift mode
(``test_mode`` = 1, ``scan_en`` = 1) both clocks run at 10 ns.

1.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, asserted asynchronously and released
synchronously inside the spine by a two-stage reset synchronizer. The spine
passes each synchronized reset to the slices as a pipelined synchronous
reset.

The minimum lengths below cover the synchronizer, the reset pipeline to the
farthest slice and every handshake that the reset must clear.

============== ====================== ========================================
Reset          Minimum assertion      Ports open again
============== ====================== ========================================
``rst_n``      16 cycles of ``clk``   ``in_ready`` and ``op_ready`` rise at
                                      most 16 ``clk`` cycles after release
``ring_rst_n`` 4 cycles of            the ring opens at the 4th rising edge
               ``ring_clk``           of ``ring_clk`` after release
============== ====================== ========================================

A reset of the ``clk`` domain alone does the following:

* Every slot becomes FREE and every pointer returns to zero. Frames in the
  buffer are lost. SRAM contents are not cleared, so bytes that an adjust
  brings into a frame can be bytes of a frame from before the reset.
* Ops in flight are dropped without a response. Ingress and egress beats in
  flight are dropped. A frame that was being sent stops without its end beat.
* ``in_ready``, ``op_ready``, ``eg_valid`` and ``rsp_valid`` are low from the
  first ``clk`` edge at which ``rst_n`` is sampled low until the ports open
  again. No transfer is accepted in that time.
* The ``clk``-domain statistics counters return to zero.
* The ring registers are unchanged. A status read returns the last snapshot
  taken before the reset until a new snapshot completes. After the release the
  ``clk`` domain loads the current value of each CONTROL register again.

A reset of the ``ring_clk`` domain alone does the following:

* SCRATCH and CONTROL of every ring node return to their reset values, and
  the ``clk`` domain loads the reset value of CONTROL within 16 ``clk``
  cycles plus 8 ``ring_clk`` cycles of the release.
* Ring bytes in flight are dropped, and ``ring_out_valid`` is low until a new
  frame leaves the ring. The ring opens at the 4th rising edge, and bytes
  presented at the first three are ignored.
* Nothing in the ``clk`` domain changes. Frames, ops and egress go on.

Both resets together do both lists.

2 Top-level ports
=================

All ports of ``galatea_pre`` sit on the south edge. Every input and output is
registered at the foot station. No path runs combinationally from an input to
an output. The table gives the ports of each interface.

================== === ===== ==================================================
Port               Dir Width Meaning
================== === ===== ==================================================
``in_valid``       in  1     ingress beat valid
``in_ready``       out 1     ingress ready, registered
``in_data``        in  256   beat bytes; byte *i* of the beat is
                             ``in_data[8i+7:8i]``
``in_sop``         in  1     first beat of a frame
``in_eop``         in  1     last beat of a frame
``in_bytes``       in  6     valid bytes of the end beat, 1 to 32
``in_slot``        out 5     slot that the next start beat is written to
``eg_valid``       out 1     egress beat valid
``eg_ready``       in  1     egress ready
``eg_data``        out 256   beat bytes, lane-0 aligned
``eg_sop``         out 1     first beat of a frame
``eg_eop``         out 1     last beat of a frame
``eg_bytes``       out 6     valid bytes of the beat, 1 to 32
``eg_slot``        out 5     slot that the frame was sent from
``op_valid``       in  1     op valid
``op_ready``       out 1     op ready, registered
``op_code``        in  4     opcode (section 4)
``op_tag``         in  5     tag, returned with the response
``op_slot``        in  5     slot, ``{slice[2:0], local_slot[1:0]}``
``op_offset``      in  16    signed byte offset or adjust amount
``op_size``        in  2     access size, 1, 2, 4 or 8 bytes for 0 to 3
``op_wdata``       in  64    store data, little-endian
``rsp_valid``      out 1     response valid, no ready
``rsp_rdata``      out 64    load data or pointers, little-endian
``rsp_tag``        out 5     tag of the op
``rsp_status``     out 3     status (section 4.3)
``ring_in_valid``  in  1     ring byte valid, on ``ring_clk``
``ring_in_data``   in  8     ring byte
``ring_out_valid`` out 1     ring byte valid, on ``ring_clk``
``ring_out_data``  out 8     ring byte
``clk``            in  1     core clock
``ring_clk``       in  1     ring clock
``rst_n``          in  1     ``clk`` domain reset, active low
``ring_rst_n``     in  1     ``ring_clk`` domain reset, active low
``scan_en``        in  1     scan shift enable, opens the other clock gates
``test_mode``      in  1     test mode, opens the stations' and writers' gates, holds resets
``scan_in``        in  9     scan chain inputs
``scan_out``       out 9     scan chain outputs
================== === ===== ==================================================

2.1 Transfers
-------------

A transfer on a valid/ready interface takes place at a rising edge of ``clk``
at which both valid and ready are high. ``in_ready`` and ``op_ready`` are
driven from registers, and each input has a port register and a two-entry
skid buffer behind it.
The source may assert valid at any time and must hold the beat or op stable
until the transfer. The spine's egress output follows the same rule, and
``eg_ready`` may change in any cycle.

The response port has no ready. The core cluster must take one response in
every cycle.

3 Frames and slots
==================

3.1 Slots
---------

The engine holds 32 slots. Slot *s* lives in slice ``s[4:2]`` as local slot
``s[1:0]``. Each slot is a 2,048-byte window of its slice's frame buffer, and
its first 256 bytes are headroom. Three byte pointers, each relative to the
start of the slot, describe its contents.

========== ====================================================================
Pointer    Meaning
========== ====================================================================
``meta``   first byte of the metadata area
``data``   first byte of the frame
``end``    one past the last byte of the frame
========== ====================================================================

After ingress, ``meta`` = ``data`` = 256 and ``end`` = 256 + frame length.
Every successful adjust keeps 0 <= ``meta`` <= ``data``, ``data`` + 14 <=
``end`` and ``end`` <= 2048. The frame sent at egress is the bytes from
``data`` up to ``end``. The metadata area, from ``meta`` up to ``data``, can
be read and written by ops and is never sent. A byte that no frame or
STORE has written since power-up reads as an undefined value, and so do the
bytes of an end beat beyond ``in_bytes``. Adjusts move pointers and write no
byte, so bytes that an adjust brings into a frame hold what the slot held
before, which can be bytes of an earlier frame.

3.2 Slot states
---------------

Each slot is in one of the states below, held in its slice.

=========== ================================================================
State       Meaning
=========== ================================================================
FREE        holds no frame
FILLING     its start beat has reached the slice, its end row is not written
READY       holds a frame, visible to every op
SENDING     a successful TRANSMIT has named it; every later op faults
=========== ================================================================

The transitions are FREE to FILLING when the start beat reaches the slice,
FILLING to READY when the row holding the end beat is written, READY to
SENDING on a successful TRANSMIT, SENDING to FREE when the last row of the
frame has been read for egress, and READY to FREE on a successful DROP.

3.3 Ingress
-----------

``in_slot`` shows the slot that the next start beat will be written to. The
spine allocates it ahead of time, round robin over the slices that have a
free slot, starting with the slice after the one that was allocated last,
and the lowest free local slot in that slice. After a reset the first slot
allocated is slot 0. ``in_slot`` changes only in the cycle
after a start beat is accepted, or when a slot becomes free while none was
allocated. While no slot is allocated, ``in_ready`` is low whenever the next
beat would be a start beat.

A frame is a start beat (``in_sop``), any number of middle beats and an end
beat (``in_eop``). One beat can be both. Every beat but the end beat carries
32 bytes. ``in_bytes`` is read on the end beat only, and 0 or a value above
32 there counts as 32. Beat *k* of a frame is written to bytes 256 + 32k to
256 + 32k + 31 of its slot. The 56th beat ends a frame whether or not it
carries ``in_eop``. Its end counts as accepted with that beat, and the beats
that follow, up to the next start beat, are accepted and discarded. A beat
that arrives without a start beat before it is accepted and discarded. A start
beat that arrives inside a frame ends the previous frame at the last beat
accepted, as if that beat had carried ``in_eop`` with 32 bytes, and the
previous frame counts as having its end beat accepted at the edge that
accepts the new start beat. If no slot is allocated at that edge, the new
start beat and the rest of its frame are accepted and discarded.

The foot keeps each beat that is not an end beat until the next beat is
accepted, because only the next beat tells whether a start beat ends the
frame early. A start beat therefore reaches its slice, and the slot becomes
FILLING, only after the following beat has been accepted.

When the row that holds the end beat is written, the slot becomes READY with
``meta`` = ``data`` = 256 and ``end`` = 256 + length.

3.4 Egress
----------

Frames leave in the order of their successful TRANSMIT ops as accepted at
``op_*``. Each frame is sent as ceil((``end`` - ``data``) / 32) beats. Beat
*k* carries the frame bytes from ``data`` + 32k, starting at
``eg_data[7:0]``. ``eg_bytes`` is 32 on every beat but the last, which
carries the remainder. Bytes of the last beat beyond ``eg_bytes`` are
undefined. ``eg_slot`` holds the slot on every beat. Beats of one frame leave
back to back unless ``eg_ready`` is low or the frame buffer is busy. A
faulted TRANSMIT sends nothing at egress.

4 Ops and responses
===================

4.1 Opcodes
-----------

Every op accepted at ``op_*`` gets exactly one response, unless a reset of
the ``clk`` domain intervenes. The table lists the opcodes.

====== ================= ====================================================
Code   Op                Action
====== ================= ====================================================
0      LOAD              read ``size`` bytes at ``data`` + ``offset``
1      STORE             write ``size`` bytes of ``op_wdata`` at
                         ``data`` + ``offset``
2      ADJUST_HEAD       ``data`` += ``offset``
3      ADJUST_TAIL       ``end`` += ``offset``
4      ADJUST_META       ``meta`` += ``offset``
5      READ_POINTERS     return the pointers
6      TRANSMIT          queue the frame for egress, slot becomes SENDING
7      DROP              free the slot
8-15   (none)            fault OPCODE
====== ================= ====================================================

``op_offset`` is a signed 16-bit value. ``op_size`` selects 1, 2, 4 or 8
bytes for codes 0 to 3. ``op_offset`` is ignored by READ_POINTERS, TRANSMIT
and DROP, ``op_size`` by every op but LOAD and STORE, and ``op_wdata`` by
every op but STORE.

4.2 Rules
---------

An op is checked in the order below, and the first rule that fails gives the
status. A faulted op changes nothing: no byte, pointer or slot state.

1. The opcode is defined, or the status is OPCODE.
2. The slot is READY, or the status is STATE. A slot whose end beat has been
   accepted at ``in_*`` but whose end row is not written yet is not faulted:
   the op is held at the foot (``op_ready`` low) until the row is written.
3. For LOAD and STORE, with the address *a* = ``data`` + ``offset``, both
   ``meta`` <= *a* and *a* + size <= ``end`` hold, or the status is BOUNDS.
4. For ADJUST_HEAD, with *d* = ``data`` + ``offset``: 0 <= *d* and *d* + 14
   <= ``end``, or the status is ADJUST. On success ``data`` = *d*, and if
   *d* < ``meta`` then ``meta`` = *d* too, so a push overwrites metadata in
   its way.
5. For ADJUST_TAIL, with *e* = ``end`` + ``offset``: ``data`` + 14 <= *e* <=
   2048, or the status is ADJUST.
6. For ADJUST_META, with *m* = ``meta`` + ``offset``: 0 <= *m* <= ``data``,
   or the status is ADJUST.
7. For TRANSMIT: ``end`` - ``data`` >= 60, or the status is LENGTH. Sixty
   bytes is the Ethernet minimum of 64 without the FCS, which the MAC
   appends.

A LOAD or STORE may start at any byte and spans at most two 8-byte lanes. An
access that crosses a 32-byte row reads lane 3 of the row and lane 0 of the
next row in one access.

A TRANSMIT of a READY slot whose frame holds 60 bytes or more makes it
SENDING at once, even while the frame waits for egress. A TRANSMIT of a slot
in any other state, a second TRANSMIT included, faults with STATE. A
TRANSMIT of a READY slot with a shorter frame faults with LENGTH and leaves
the slot READY. The core cluster must then either DROP the slot, or lengthen
the frame with ADJUST_TAIL or ADJUST_HEAD, STORE its padding and send it
again. A slot that is neither sent nor dropped stays READY and is never
freed, and once no slot is free ``in_ready`` stays low. Rule 7 came with
release 1.1, and release 1.0 sends a frame of any length.

A DROP of a READY slot frees it. A DROP of a slot in any other state, a slot
queued for or in egress included, faults with STATE.

An op to a slot after its successful TRANSMIT or DROP faults with STATE,
unless the slot has been allocated again and its new frame is READY when the
op is issued in the slice. The core cluster must send no op to a slot between
its successful TRANSMIT or DROP and the next start beat that ``in_slot``
assigns to it.

4.3 Responses
-------------

The response carries the op's tag. Statuses are listed below.

====== ========== ==========================================================
Code   Status     Meaning
====== ========== ==========================================================
0      OK         the op was carried out
1      STATE      the slot's state does not allow the op
2      BOUNDS     a LOAD or STORE outside ``meta`` to ``end``
3      ADJUST     an adjust that would break the pointer rules
4      OPCODE     an undefined opcode
5      LENGTH     a TRANSMIT of a frame shorter than 60 bytes (release 1.1)
====== ========== ==========================================================

``rsp_rdata`` is 0 for every fault. For a successful LOAD it holds the bytes
read, byte *a* in ``rsp_rdata[7:0]``, with zeros above ``size``. For
READ_POINTERS and for every successful adjust it holds the pointers after the
op, as below. For STORE, TRANSMIT and DROP it is 0.

============== ==============================
Bits           Field
============== ==============================
``[15:0]``     ``data``
``[31:16]``    ``end``
``[47:32]``    ``meta``
``[63:48]``    0
============== ==============================

4.4 Latency
-----------

Without contention, the response to an op accepted at rising edge *n* is
sampled by the core cluster at edge *n* + 12, for every op and every slice.
Responses then leave in op order. Contention delays a response and can
reorder responses; the tag matches them. Contention is any of the following:

* A buffer access that finds the slice's buffer port busy. A STORE takes the
  port twice, at its read and three cycles later at its write, so an op that
  would read at that second cycle waits one cycle.
* An ingress or egress request of the slice that has waited 8 cycles, which
  takes the port for one cycle ahead of ops.
* The ops to the slot of an adjust that waits for an unretired store
  (section 5.3). The adjust's own response may leave at the normal latency.
* An adjust that finds the side register holding another adjust while a
  store to its own slot is in flight, and the ops to its slot behind it.
* An op to the same slot right behind an adjust that waits, which is sent
  back to the op queue ahead of younger ops.
* Two responses that meet at a merge point of the spine.
* An op held at the foot, because its slot's ready bit is not yet set, its
  slice has no op credit or it is a TRANSMIT beyond the limit of section
  5.6, and the ops behind it.

5 Ordering where requests meet
==============================

Ops to one slot take effect in the order in which they were accepted at
``op_*``. Ops to different slots have no order among them, apart from
TRANSMIT order at egress.

5.1 STORE then LOAD, STORE then STORE
-------------------------------------

A LOAD returns the bytes of every STORE accepted before it, whether or not
the STORE has reached the SRAM. The slice forwards the merged bytes of
stores in flight from its hazard tracker, youngest store first. A STORE that
overlaps an earlier STORE's lane merges into that store's bytes, so neither
store's bytes are lost.

5.2 Hazard tracker entries
--------------------------

Each STORE takes a tracker entry from its read until every access that read
the SRAM before its write has passed its merge stage. The slice holds
``FWD_ENTRIES`` entries (7). A STORE waits for a free entry, which happens
only when ``FWD_ENTRIES`` is below the store pipeline's depth of four.

5.3 Resize against an unretired store
-------------------------------------

An adjust crosses a store when the store is to the same slot, holds a
tracker entry, and one of its bytes lies between the moved pointer's old and
new values. Such an adjust, if its rules pass, waits in a one-entry side
register of the pointer and bounds unit until no crossed store holds an
entry. An adjust writes its pointers when it issues in the slice, also when
it then waits for a crossed store, and only its response waits in the side
register. Ops to other slots pass it. Ops to its slot wait behind it and
keep their order. This is the only case in which
an op waits for the hazard tracker.

5.4 Ingress, egress and ops on one buffer port
----------------------------------------------

Each slice's buffer makes one 32-byte access per cycle. Ops come first. An
ingress row write or an egress row read that has waited 8 cycles takes the
next free cycle ahead of ops, and ingress and egress then take turns. No
requester waits without bound.

An op can never see a slot's ingress rows being written, because the slot
becomes visible only once its end row is written (rule 2 of section 4.2).

5.5 TRANSMIT, DROP and the tracker
----------------------------------

The realigner starts reading a slot, and a DROP frees it, only when no
tracker entry holds that slot. A frame therefore leaves with the bytes of
every STORE accepted before its TRANSMIT.

5.6 TRANSMIT order
------------------

Every TRANSMIT yields exactly one egress token from its slice, the frame or
a skip marker for a faulted TRANSMIT. The slice enters each TRANSMIT into
its egress queue in op arrival order, even while it waits behind an adjust,
and serves the head of the queue once its outcome is known. The spine merges
the slices' tokens in the order of the TRANSMIT ops, so a skip marker keeps
the order moving. Each slice may hold at most 4 TRANSMIT ops that have not
left egress. A further TRANSMIT to it is held at the foot, where it and the
ops behind it fill the two-entry skid buffer and the port register before
``op_ready`` falls, so at most 7 TRANSMITs to one slice are accepted while
its egress is stopped. A frame counts as left egress one cycle after its
end beat is taken at ``eg_*``.

5.7 Ingress and ops to a slot being received
--------------------------------------------

The spine keeps a ready bit per slot. It is cleared at reset and when the
slice reports the slot free, and set when the slice reports the end row
written. Each op is classified at the edge that accepts it, from the state
of its slot before that edge. An op to a slot whose end beat was accepted at
an earlier edge goes to the slice, once the slot's ready bit is set, and is
held at the foot until then. Any other op with a defined opcode is sent to
the slice marked as rejected, and the slice answers it with STATE at the
normal latency. An op
accepted at the same edge as its slot's end beat is therefore rejected, and
so is an op whose slot receives its end beat while the op waits at the
foot. A rejected TRANSMIT still yields a skip marker and counts toward the
limit of section 5.6.

6 Control ring
==============

6.1 Frames
----------

The ring carries frames of four bytes on ``ring_clk``. ``ring_in_valid``
marks each byte, and bytes of a frame need not be in consecutive cycles.
Every node counts bytes from ring reset, so the first byte after a reset
starts a frame.

====== ===================================================================
Byte   Content
====== ===================================================================
0      ``{write, node[3:0], register[2:0]}``
1      flags; bit 0 is set by the node that carried out the frame
2      data bits 15 to 8
3      data bits 7 to 0
====== ===================================================================

Node 0 is the spine and nodes 1 to 8 are slices 0 to 7. A node whose number
matches and whose flag bit 0 is clear carries out the frame and sets the
flag. A write loads bytes 2 and 3 into the register. A read replaces bytes 2
and 3 with the register's value. Bits 7 to 1 of byte 1 pass unchanged. A
frame for a node that does not exist returns with the flag clear.

The ring runs from ``ring_in_*`` through the spine's node, slices 0 to 7 in
turn and back through the spine to ``ring_out_*``. A byte sampled at
``ring_in_*`` at rising edge *e* is driven on ``ring_out_*`` from edge
*e* + 12, so it is sampled there at edge *e* + 13.

6.2 Registers
-------------

Every node has the registers below. Writes to read-only registers are
ignored, and the frame still returns with its flag set.

==== =========== ====== ========= ===========================================
Reg  Name        Access Reset     Content
==== =========== ====== ========= ===========================================
0    SCRATCH     RW     0x0000    no effect
1    CONTROL     RW     0x0001    bit 0 counters run, bit 1 clears the
                                  counters and holds them at zero; bits 15
                                  to 2 read as 0
2    COUNT0      RO     0x0000    see below
3    COUNT1      RO     0x0000    see below
4    COUNT2      RO     0x0000    see below
5    COUNT3      RO     0x0000    see below
6    COUNT4      RO     0x0000    see below
7    STATUS      RO     0x0000    see below
==== =========== ====== ========= ===========================================

The counters are 16 bits wide and wrap. They count in the ``clk`` domain
while CONTROL bit 0 is 1 and bit 1 is 0. The spine's counters count an event
at the edge after the transfer.

========= ====================================== =============================
Register  Slice                                  Spine
========= ====================================== =============================
COUNT0    ops issued, rejected ones included     ops accepted at ``op_*``
COUNT1    fault responses                        cycles in which the op at
                                                 the head of the foot cannot
                                                 be dispatched
COUNT2    cycles an adjust waited in the side    beats accepted at ``in_*``
          register                               with ``in_eop`` set,
                                                 discarded ones included
COUNT3    frames whose end row was written       frames sent at ``eg_*``
COUNT4    frames read for egress                 skip markers consumed
STATUS    bits 7 to 0: state of local slots 3    bits 5 to 0: free slots, the
          to 0, two bits each (FREE 0, FILLING   slot shown on ``in_slot``
          1, READY 2, SENDING 3); bits 11 to 8:  excluded; bits 13 to 8:
          tracker entries in use                 slots with the ready bit set
========= ====================================== =============================

A frame cut by a start beat or at its 56th beat adds nothing of its own to
the spine's COUNT2. The spine's COUNT1 and the slice's COUNT2 count internal
waits that the ports do not show, so their exact values depend on internal
timing. The spine's COUNT1 stays at zero while no op is held at the foot,
and the slice's COUNT2 while no adjust waits.

The read-only values cross into ``ring_clk`` as one snapshot through a
request and acknowledge handshake. A read returns a snapshot at most 16
``ring_clk`` cycles old. Until the first snapshot after power-up completes,
within 8 ``ring_clk`` cycles of the later release, a read returns the Reset
column's value. A CONTROL write reaches the ``clk`` domain within 8
``ring_clk`` cycles plus 4 ``clk`` cycles.

7 Test ports
============

With ``test_mode`` = 1, the clock gates of the spine's stations and of the
slices' ingress writers are open, and the synchronized resets follow
``rst_n`` and ``ring_rst_n`` directly. The slot allocator's gate and the
slices' other gates (the SRAM lanes' and those of the op pipeline and the
realigner) open with ``scan_en`` = 1. With ``scan_en`` = 0 their registers
load only on their own enables, as in functional mode, so the shown slot
and the round-robin pointer load as in functional mode, and a reset in test
mode leaves the next frame in slot 0. With ``scan_en`` = 1 as well,
every register but the synchronizer stages shifts. There are nine chains.
Chain *k* (0 to 7) runs on ``clk`` through part of the spine and the four
``clk`` chains of slice *k*. Chain 8 runs on ``ring_clk`` through the spine's
ring registers and the ring chain of every slice. In functional mode
``test_mode`` and ``scan_en`` must be 0, and ``scan_out`` is undefined.
Ops, frames and ring traffic are carried only in functional mode. With
``test_mode`` = 1 only the reset behaviour above is defined.

8 Slice ports
=============

The slice ``pre_slice`` talks only to its row bank in the spine. Its ports,
all on its spine edge, are listed below. Directions are the slice's. A beat,
op, response or report moves in a cycle in which its valid is high and, where
there is a ready, ready is high.

=================== === ===== ================================================
Port                Dir Width Meaning
=================== === ===== ================================================
``clk``             in  1     core clock
``ring_clk``        in  1     ring clock
``rst_n``           in  1     synchronous reset from the row bank, active low
``ring_rst_n``      in  1     synchronous ring reset, active low
``slice_id``        in  3     the slice's number, tied at the top
``ig_valid``        in  1     ingress beat for this slice
``ig_data``         in  256   beat bytes
``ig_sop``          in  1     start beat
``ig_eop``          in  1     end beat
``ig_bytes``        in  6     valid bytes of the end beat
``ig_slot``         in  2     local slot
``ig_credit``       out 1     one ingress FIFO entry freed
``op_valid``        in  1     op for this slice
``op_code``         in  4     opcode
``op_tag``          in  5     tag
``op_slot``         in  2     local slot
``op_offset``       in  16    signed offset
``op_size``         in  2     size code
``op_wdata``        in  64    store data
``op_reject``       in  1     slot not visible at the foot: answer STATE
                              (an undefined opcode still gets OPCODE)
``op_credit``       out 1     one op queue entry freed
``rsp_valid``       out 1     response valid
``rsp_ready``       in  1     row bank can take a response
``rsp_rdata``       out 64    response data
``rsp_tag``         out 5     tag
``rsp_status``      out 3     status
``eg_valid``        out 1     egress token valid
``eg_ready``        in  1     row bank takes the token
``eg_data``         out 256   beat bytes
``eg_sop``          out 1     first beat
``eg_eop``          out 1     last beat, or a skip marker
``eg_bytes``        out 6     valid bytes
``eg_slot``         out 2     local slot
``eg_skip``         out 1     skip marker for a faulted TRANSMIT
``rdy_valid``       out 1     end row of a frame written
``rdy_slot``        out 2     its local slot
``free_valid``      out 1     slot freed
``free_slot``       out 2     its local slot
``ring_in_valid``   in  1     ring byte in
``ring_in_data``    in  8     ring byte
``ring_out_valid``  out 1     ring byte out
``ring_out_data``   out 8     ring byte
``scan_en``         in  1     scan shift enable
``test_mode``       in  1     test mode
``scan_in``         in  5     chains 0 to 3 on ``clk``, chain 4 on
                              ``ring_clk``
``scan_out``        out 5     chain outputs
=================== === ===== ================================================

The row bank dispatches ingress beats and ops against credits: 8 ingress
FIFO entries and 8 op queue entries per slice. ``ig_credit`` and
``op_credit`` pulse once for each entry freed. ``rsp_ready`` and
``eg_ready`` are driven from row bank registers, and the slice may present a
new response or token in any cycle. The slice holds a presented response or
token unchanged until it is taken. A skip marker is one transfer with
``eg_skip`` and ``eg_eop`` set.

Inside the slice an op takes the stages below, counted from the edge at which
its input register captures it.

===== ======================================================================
Edge  Stage
===== ======================================================================
+0    input register
+1    decode, pointer check, address and tracker compare; SRAM captures the
      address; a STORE takes its tracker entry
+2    SRAM read data register
+3    extract and merge with forwarded bytes; a STORE's merged lanes are
      ready
+4    response register; a STORE's write is captured by the SRAM
+5    a STORE's tracker entry is freed
===== ======================================================================
