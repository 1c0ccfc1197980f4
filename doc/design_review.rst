..
   ===========================================================================
   design_review.rst : plan review findings and their coverage
   ===========================================================================

=========================
Galatea-PRE plan review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came from a later
reading of the plan. Each row gives the failing case, its severity, the fix
in the specification, and the test or run that covers it. Test names are runs
of the top-level testbench (``test=NAME``).

1 First review
==============

The table lists the findings of the first review.

==== ============================================ ========== ====================================== ==========================
ID   Failing case                                 Severity   Fix                                    Covered by
==== ============================================ ========== ====================================== ==========================
R1   TRANSMIT one cycle behind a STORE to the     serious    the realigner starts a slot only when  ``test=hazards``
     frame's first row leaves with the old bytes             no tracker entry holds it; DROP alike
R2   an op sent right after the end beat of a     serious    a slot is visible only once its end    ``test=ingress``
     long frame reads the previous frame                     row is written; such ops are held at
                                                             the foot
R3   a tracker entry freed at the store's write   serious    an entry lives until every access      ``test=hazards``, pipeline
     loses forwarding to a load two ops behind               that read before the write has passed  model
                                                             its merge stage (four cycles)
R4   a stalled adjust holds another slot's load   serious    one-entry side register; ops to other  ``test=hazards``
     past 13 cycles                                          slots pass it
R5   a faulted TRANSMIT or a DROP of a queued     serious    one egress token per TRANSMIT (frame   ``test=order``
     slot stops egress                                       or skip marker); such a DROP faults
R6   ADJUST_META then ADJUST_HEAD past meta       serious    every adjust keeps meta <= data and    ``test=ops``
     breaks meta <= data                                     data + 14 <= end <= 2048
R7   foot clock latency undefined; F to J hold    moderate   F and J on legs from the array centre, run 34: station means 576
                                                             each gate padded to the slice latency  to 620 ps at SS, 351 to
                                                                                                    383 ps at FF; sign-off's
                                                                                                    clocks check passes
R8   trunk ends at the die centre, tap spread     moderate   trunk ends at the slice array's        run 40 routed: 3.9 ps at
     19 to 23.5 ps                                           centre, found from the instances; F    SS, 3.1 ps at FF (late
                                                             and J legs from their own root         arrivals); legs on their
                                                                                                    layers within 1.8 um
R9   cross-level skew eats hold on the broadcast  moderate   one row bank per row at its tap; 15 ps run 40: 8 of 8 bank groups
     buses                                                   target between bank and slice          within 15 ps, worst 6.2
                                                                                                    ps; hold buffers 3.47%
                                                                                                    of cell area
R10  insertion margin without the derate          minor      budget from measured stages with the   run 40: 494.2 ps at SS
                                                             5% derate (282 + 212 ps)               against 595
==== ============================================ ========== ====================================== ==========================

2 Second review
===============

The table lists the cases of the second reading, each with the rule now in
the interface specification.

==== ============================================ ========== ====================================== ==========================
ID   Failing case                                 Severity   Fix                                    Covered by
==== ============================================ ========== ====================================== ==========================
S1   a head push on a new frame (meta = data =    serious    a head push is checked against the     ``test=ops``, reference
     256) always faulted, so the headroom could              slot base; meta follows data down      model tests
     not be used
S2   TRANSMITs to two slots of one slice pass     serious    TRANSMITs enter the slice's egress     ``test=hazards``
     each other behind a stalled adjust                      queue in arrival order
S3   a STORE or adjust to a slot already being    moderate   a successful TRANSMIT makes the slot   ``test=order``
     sent had no defined outcome                             SENDING at once; later ops fault
S4   a stale ready bit lets an op overtake a      serious    the ready bit is cleared when the      ``test=ingress``,
     frame that was accepted but not written                 slot is freed, not at the next start   protocol model
                                                             beat
==== ============================================ ========== ====================================== ==========================

3 Review of the port registers
==============================

The port registers at the foot and the load latency of 12 cycles were
reviewed as a change to the plan, and the table lists the cases found.

==== ============================================ ========== ====================================== ==========================
ID   Failing case                                 Severity   Fix                                    Covered by
==== ============================================ ========== ====================================== ==========================
P1   a port register that captures every cycle    serious    the port register holds through a      ``test=backpressure`` ops
     holds nothing, so with two skid entries an              clock gate enabled from registers,     at full rate behind an op
     op is lost (ops A to D accepted at edges 10             three places behind each input, ready  held at the foot, one
     to 13, B blocked at the head, D overwritten             over three places, classification      response each;
     at edge 14), or with a safe ready rule                  once at the first edge and stored      ``test=ingress`` in_ready
     ingress runs at 66.7% of cycles (needs 70%)             with the op                            high in 99% of cycles;
                                                                                                    ``test=workload`` 200
                                                                                                    Gbit/s
P2   the rule that in_ready is low with no slot   serious    the frame-open bit and in_ready take   ``test=ingress`` 31 slots
     allocated before a start beat needs in_eop              in_valid, in_sop and in_eop            in use, back-to-back two-
     at the accepting edge (31 slots in use,                                                        beat and one-beat frames,
     two-beat frame at edges 40 and 41, start                                                       no start beat taken
     beat at 42 discarded)                                                                          without a slot
P3   the contention list of the interface         moderate   added to the list                      ``test=ops`` end beat
     specification (section 4.4) left out an op                                                     and LOAD to one slot one
     held at the foot (ready bit, credit,                                                           edge apart, late response
     TRANSMIT limit) and the ops behind it                                                          with its tag and data
P4   with the port register the TRANSMIT limit    minor      both corrected                         ``test=order``
     is 7 accepted, not 6, and the interface                                                        eg_ready low, 8 TRANSMITs
     specification (section 2.1) named only a                                                       to one slice, exactly 7
     two-entry skid buffer                                                                          accepted, all answered
P5   back-to-back one-beat frames lose the shown  minor      the port register captures in_slot     ``test=ingress`` 32 one-
     slot unless the port register captures it               and whether a slot was allocated       beat frames back to back,
                                                                                                    each slot checked
P6   COUNT3 and the TRANSMIT counts need          minor      a transfer copy register, counted one  ``test=order``
     eg_ready                                                cycle later                            eg_ready toggled at
                                                                                                    random, COUNT3 against
                                                                                                    frames seen, limit freed;
                                                                                                    a one-beat frame's end
                                                                                                    beat held at the pins,
                                                                                                    exactly 7 TRANSMITs taken
P7   COUNT1 would count every cycle of an op in   minor      COUNT1 counts cycles in which the      ``test=ring`` one LOAD to
     the port register                                       head cannot be dispatched, and the     a READY slot leaves COUNT1
                                                             spine counts at the edge after the     at 0
                                                             transfer
P8   the rule cannot hold for scan_en,            minor      the rule covers functional inputs      port depth script on the
     test_mode, scan_in and the resets, and the              only, and the data inputs' port        synthesized netlist
     place of the hold cell was unclear                      buffer is the hold buffer
P9   the wording of section 2.2 of the plan on    minor      reworded                               reading of the plan
     which edge is the port register
==== ============================================ ========== ====================================== ==========================

The checks named for P1 to P7 were each seen to fail on a deliberate fault
in a copy of the RTL, as the record *Testbench: faults of the port
registers* lists.

4 Review of the handshake in kit cells
======================================

The port depth script found ``in_valid`` eight cells deep, against three in
the plan, after the port registers. The change that drew the last step of
the handshake's next states in kit cells, and put the allocator's shown
slot and pointer behind a clock gate, was reviewed against the interface
specification (sections 3 and 7) and section 2.3 of the plan. The table
lists the cases found.

==== ============================================ ========== ====================================== ==========================
ID   Failing case                                 Severity   Fix                                    Covered by
==== ============================================ ========== ====================================== ==========================
R1   with ``in_valid`` unknown during reset,      moderate   the allocator stores its slot-empty    four-state check drives
     ``slot_valid`` and the slot gate's enable               bit, so the reset folds in as a zero,  ``in_valid`` unknown
     stayed unknown, and in a four-state                     and the gate's test enable takes the   through two resets, first
     simulation the first frame after release                reset with ``scan_en``                 frame in slot 0
     went to slot 4
R2   with the gate open in test mode the pointer  moderate   the gate's test enable is ``scan_en``; ``test=reset_clk``
     ran on, and after a reset in test mode the              the interface specification (section   reset in test mode, first
     first frame went to slot 24                             7) and the plan say so                 frame in slot 0
R3   the gate's enable is a port path, timed at   moderate   read in the routed run's setup and     sign-off slack on the
     the gate's own clock pin                                hold checks                            routed layout
R4   ``in_eop`` drives both allocator selects     minor      kept: six more loads on the port       port depth script, sign-
     without effect                                          buffer                                 off slew
R5   the reset reaches the gate's test enable     minor      accepted: the reset lasts 16 cycles    none
     and, in test mode, the raw ``rst_n``                    and every gated register is reset
R6   in RTL with ``scan_en`` = 1 and no scan      minor      none: only the stitched netlist's      scan shift simulation of
     flops the pointer runs on                               shift matters                          the final netlist
R7   the plan's depth table and a testbench       minor      corrected                              reading
     comment still named the old design
==== ============================================ ========== ====================================== ==========================

5 Review of the LENGTH rule (release 1.1)
=========================================

Release 1.1 adds rule 7 of the interface specification (section 4.2), by
which a TRANSMIT of a frame shorter than 60 bytes faults with LENGTH. The
change was reviewed before any patch was written, against the
requirements, both specifications and the released RTL and reports, as an
ECO on the routed slice. No fault of function was found, and the spine
needs no change: it passes the status through without decoding it, and the
foot's TRANSMIT limit and the egress order release on the skip marker that
every faulted TRANSMIT already yields. The table lists the cases found.

==== ============================================ ========== ====================================== ==========================
ID   Failing case                                 Severity   Fix                                    Covered by
==== ============================================ ========== ====================================== ==========================
E1   the changed status registers read every      moderate   the length of each slot is compared    ECO equivalence step and
     rule sum, so copying their cones whole adds             from its own registers; LENGTH is      sign-off equiv and rtl;
     about 760 cells and loads the slot select               ranked ahead of BOUNDS; the cone copy  slack in the ECO sign-off
     flops that start the worst paths                        reuses every released net it equals,   and flat timing
                                                             and new loads sit behind buffers
E2   software written for 1.0 sends a short       moderate   none in hardware, since the slot       ``test=length`` (32 slots
     frame and forgets the slot, which stays                 stays READY on purpose; section 4.2    held, no start beat taken,
     READY, and after 32 such frames ingress                 says the core must DROP the slot or    a DROP lets the next frame
     stops                                                   lengthen, pad and send it              in); model test
E3   a short frame lengthened by ADJUST_TAIL      moderate   section 3.1 says adjusts bring old     ``test=length`` (egress
     sends bytes of the slot's earlier frame                 bytes into a frame; section 4.2 says   bytes 64 to 79 are the
                                                             the core must STORE the padding        earlier frame's); model
                                                                                                    test
E4   the 1.0 testbench, case files and models     minor      the ECO's testbench patch changes      the 12 bench runs of the
     expect short frames at egress                           them with the model                    ECO sign-off, model tests,
                                                                                                    protocol models
==== ============================================ ========== ====================================== ==========================

6 Review of the power plan (release 1.2)
========================================

The power plan (implementation specification, section 9) was reviewed
before any RTL change was committed, by a reviewer who had only the
requirements, both specifications and the plan. The cases worked were a
gated SRAM read whose data is needed the next cycle, the store's
read-modify-write pair, the realigner's neighbour merge, the first access
after each reset, back-to-back stores, a gate's enable in the cycle that a
reset or ``scan_en`` changes, shift and capture, and the budgets of enable
timing at SS, hold at FF, skew, insertion and the worst flat path. The
table lists the findings. Three were reported as critical. Two of them
rested on readings that the plan did not rule out, and the plan now says
why they do not occur.

==== ============================================ ========== ====================================== ==========================
ID   Failing case                                 Severity   Fix                                    Covered by
==== ============================================ ========== ====================================== ==========================
P1   the plan gave 3.03 mW of SRAM clock once     critical   section 9.1 gives each lane's 3.18 mW  run 45: the lanes' gates
     for the four lanes and once a lane, so the   (wording)  with its 3.03 mW of clock pin          alone took the slice from
     8.5 mW saving and the budget were unsure                                                       30.41 to 21.69 mW
P2   an op that reads only its touched lanes      critical   none needed: the LSU takes the second  ``test=hazards``,
     leaves the LSU's second lane stale, which a  (not a     lane only when the access spans, a     ``test=workload`` (the
     tracker entry could forward to a later       fault)     store writes it only then, and the     program's 4-byte stores
     access of the next lane                                 tracker forwards an entry's second     at 8 and 12); the slice
                                                             lane only when the entry spans         bench's ``test=forward``
P3   a crossed adjust released from the side      critical   none needed: an adjust writes its      ``test=hazards`` (crossed
     register after another slot's op issued      (not a     pointers when it issues; the side      adjusts), sign-off equiv
     misses the slot's pointer gate               fault)     register holds only its response;      and rtl
                                                             section 9.5 says so
P4   the side register's enable was taken to be   moderate   the enable is ``check_live_q`` AND     slack in sign-off, run 46
     the late rule check and crossing compare                ``check_wait_q``, two registers;
                                                             section 9.5 names it
P5   a gate standing in for the SRAM's leaf       moderate   the gate hangs two levels above the    run 46: 272 hold buffers
     buffer clocks the SRAM with its registers               leaf buffer's input, about one buffer  after the tree, SRAMs 13
     and loses the skew that met its 50 ps hold              ahead of the registers                 to 25 ps ahead
P6   the new gates take ``scan_en``, so in        moderate   interface specification section 7 and  ``make scan-shift``,
     capture with ``test_mode`` = 1 they follow              implementation specification section   ``make scan-shift-top``,
     their enables, unlike section 7's rule                  8 now say which gates take which       ``make xcheck``
P7   8 x 21.0 mW + 24.0 mW is 192 mW, over the    moderate   section 9.4 sets the slice's budget    sign-off goals of both
     top's 190 mW, and slice 6 runs busier than              at 20.7 mW and the spine's at 24.1,    levels
     slice 0, whose activity sets the slice's                and notes slice 6's 1.3 mW more
     figure
P8   enables from free-running valid bits may     minor      the claim is dropped; gate enables are sign-off slack at FF,
     miss hold at a gate that is clocked later               timed and repaired like other paths    ``make flat-timing``
P9   savings arithmetic: 5,040 ungated flops,     minor      section 9.3 recomputes the banks by    section 9.3
     entry 0 of the op queue nearly always open,             their bits and duties (4.7 mW), the
     0.31 mW for touched lanes, 0.2 mW in the                lanes from the measured reads (0.31
     drivers of the SRAMs' data pins                         mW) and names the drivers' 0.23 mW
==== ============================================ ========== ====================================== ==========================
