..
   ===========================================================================
   galatea_pre_release.rst : leaf clusters, handshake depth, clean build
   ===========================================================================

====================================================
Top level: leaf clusters, handshake depth, release
====================================================

Run 42's whole sign-off of the top failed one check, clock slew at TT: 65.2
ps against 60 ps on 134 of 9,564 register clock pins in F. The tree builder
had filled F's and the row banks' leaves to 51 sinks over 92 um of wire,
priced on M5, and the router laid these leaves on M2 to M6. The port depth
script also read the ingress handshake eight cells deep against the plan's
three. Run 43 fixes both, and a clean checkout was built and signed off from
it.

1 Changes
=========

The local trees' leaves are capped at 24 sinks and 40 um
(``tree_cluster_size``, ``tree_cluster_diameter`` in the top's stage
settings). On run 42's RTL this alone brought the worst routed leaf to 46.7
ps at TT on the flow's extraction, with setup +48.9 ps and hold +5.6 ps in
the flow.

The RTL change after freeze draws the last step of the next states of
``in_ready``, the frame-open bit, the allocator's slot-empty bit and the
allocator's gate enable in kit cells, and loads the shown slot and
round-robin pointer through a clock gate (plan, section 2.3). The first
version opened that gate in test mode, and ``test=reset_clk`` failed (first
frame after a reset in test mode in slot 24), so its test enable is
``scan_en``. A review of the change (plan review, section 4) found that an
unknown ``in_valid`` during reset left the slot gate's enable unknown; the
allocator now stores the inverse bit and the gate's test enable takes the
reset.

2 Figures
=========

The table compares runs 42 and 43. Sign-off figures come from the whole
runs with ``--record`` on the RTL, testbench and layout of commit 43b6f6f,
the others from ``make targets``, ``make flat-timing`` and the port depth
script on the same databases.

========================================== ======================== ================
Figure                                     Run 42                   Run 43
========================================== ======================== ================
top sign-off                               28 passed, clocks failed 28 passed
clock slew at TT, worst register pin       65.2 ps (134 over)       47.3 ps (0 over)
setup at SS, sign-off                      +54.3 ps                 +46.6 ps
hold, sign-off                             +5.2 ps                  +2.4 ps
flow setup / hold after the ECO            +55.6 / +6.3 ps          +34.9 / +5.0 ps
``in_valid``, ``in_sop``, ``in_eop`` depth 8 cells                  3 cells
top synthesis cells                        27,343                   27,399
insertion, clock pin to every sink, SS     496.1 ps                 491.5 ps
H-tree tap spread                          5.6 ps                   2.1 ps
row bank to its slices, worst              8.7 ps                   10.2 ps (bank 3)
skew between levels                        59.7 ps                  56.0 ps
SLVT share of the top's cells              6.17%                    10.08%
IR drop, top, VDD / VSS                    passed, not noted        1.29% / 1.25%
flat timing, func SS setup / FF hold       +15.7 / +6.3 ps          +15.7 / +3.8 ps
========================================== ======================== ================

The worst setup path at SS now ends at the allocator's shown slot
(``in_port_fresh`` to ``slot[0]``). The SLVT share rose with the extra leaf
buffers, which are SLVT. The slice's whole run ended in SIGNOFF PASS (28
checks) with the same figures as its record.

3 Clean build
=============

A clone at commit 4f4e4fe stopped in ``make layout`` at the top's clock tree:
make had picked the slice's placement views when it started, and those have
no FF view. ``make layout`` now runs the top in a make of its own once the
slice's final views exist. The clone at commit 4f6e043 then built both
levels in about ten minutes, and its final DEF, netlists and timing views
equal those of the working build byte for byte.

The first record run of the top failed the levels check, because it read a
slice run left in the build folder by an earlier ``--out``. That folder was
removed. Sign-off does not combine ``--release`` with ``--record``, so the
record was written first and the release runs compare against it.

4 Flat timing
=============

Flat timing read both levels' final netlists with every slice copy's
extracted parasitics (``make flat-timing`` on run 43's databases, checked by
``scripts/flat_timing_check.py``). The table gives each session's worst
endpoints.

========== ========= ============================================== ========
Session    Check     Worst endpoint                                 Slack
========== ========= ============================================== ========
func SS    setup     ``u_slice_5/u_pointer_unit.check_wait_q/D``    +15.7 ps
func SS    hold      ``u_slice_0/u_op_queue.older_q[4]/SI``         +28.1 ps
func FF    setup     ``u_spine.u_foot.op_port[48]/D``               +236.5 ps
func FF    hold      ``u_spine.u_foot.in_ready/D``                  +3.8 ps
shift SS   setup     ``scan_out[5]``                                +3,858.1 ps
shift FF   hold      ``u_spine.u_foot.in_ready/D``                  +3.8 ps
========== ========= ============================================== ========

The clock figures of the same databases are tap spread 2.1 ps, insertion
491.5 ps at SS and skew between levels 56.0 ps (``make targets``). Each
session reports 48 drivers without parasitics, six in each slice copy:
outputs of adders and one tie cell that drive no load, so their nets are not
in the slice's parasitics.

5 Release runs
==============

Release 1.0 was judged from a clean clone of commit 295732a with ``make
signoff SIGNOFF_ARGS=--release`` (76 minutes, six cores for each sign-off
run). The verdict lines of its log follow.

.. code-block:: text

   SIGNOFF PASS pre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS galatea_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   5 passed, 0 failed          (scan shift, slice chains)
   9 passed, 0 failed          (scan shift, top chains)
   1 passed, 0 failed          (four-state check)
   4 of 4 flat timing runs met
   5 of 5 targets met or reported   (slice)
   9 of 9 targets met or reported   (top)
   make signoff: every step passed

After the release, ``make handoff`` from the same clean clone stopped at
the copy of the per-slice port slack table, which only ``make doc-tables``
had written. From commit 42eb51a, ``make handoff`` runs flat timing and the
port tables itself, and from the clean clone it then passed in one minute
with no change to the committed documents.

The release runs' figures lie within the bounds of ``runs/signoff.csv``,
which the record runs had written; the record check passed at both levels.
