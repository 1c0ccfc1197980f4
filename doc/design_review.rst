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
