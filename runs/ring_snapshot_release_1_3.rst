..
   ===========================================================================
   ring_snapshot_release_1_3.rst : record of the release 1.3 runs
   ===========================================================================

===================================================
Release 1.3: ring node snapshot through a clk reset
===================================================

Release 1.2 had two faults: the ring node's ``holding`` register loaded
again inside a reset of the ``clk`` domain while the ring side could be
copying it, and the flat timing sessions of shift mode ran without the check
that every end is timed. Both were mended in the sources, both levels were
laid out again, and a comparison of the new slice's abstract with release
1.0's found a third fault, in release 1.2's floorplan settings.

1 Snapshot reload in a clk reset
================================

The clk side of the ring node loaded ``holding`` on ``request_clk !=
acknowledge`` with no reset term. A reset of the ``clk`` domain clears
``request_clk`` at once, through the synchronizer's asynchronous reset, but
``acknowledge`` only at the next edge, so after an answer that had not yet
reached the ring side the register loaded again inside the reset, up to
2 ns before the ring side copied it into ``snapshot``. The path from
``holding`` to ``snapshot`` is bounded at 2 ns in the slice and at one
``clk`` period at the top, so the 96-bit copy could take a mix of old and
new bits. The load now needs ``rst_n``, as the ring side's
``control_sent`` already needs ``ring_rst_n``. No other register in the
design is loaded by a handshake of the two clocks.

The slice extra bench has a new test, ``snapshot``, written from the
interface specification and the handshake's description. It asserts the slice's clk reset, with ``ring_rst_n`` high, in each of the
36 ``clk`` cycles after a rising request, while undefined opcodes keep
COUNT0 and COUNT1 moving. A monitor of the ring node requires ``holding``
to stay unchanged from the clk side's answer to the ring side's copy and
each copy to equal the last answer, and ring reads of COUNT0 and COUNT1
must return part of an answer at most 16 ``ring_clk`` cycles old. The test
reads the ring node inside the design, which the sign-off command's benches
must not, so it is built only with ``PRE_RTL_HIERARCHY`` and runs in ``make
extra-bench``, not in the sign-off runs. In the simulator and in Verilator:

=================== ====== ======= ========== ============ ========== =========
Ring node           Resets Copies  Ring reads ``holding``  Bad copies Bad reads
                                              changed
=================== ====== ======= ========== ============ ========== =========
release 1.2         36     194     123        13           25         12
release 1.3         36     194     123        0            0          0
=================== ====== ======= ========== ============ ========== =========

``make extra-bench-selftest`` puts the old load back (``tests/bench/
faults/holding_in_reset.patch``) and requires the test to fail::

    BENCH FAIL 346000: snapshot: holding changed from 0000000000000000003e0041 to 0000000000000000003f0042 before the ring side copied it

2 Untimed resets in shift-mode flat timing
==========================================

In shift mode ``rst_n`` and ``ring_rst_n`` reach the first register of
each reset pipeline through the synchronizers' test bypass. The shift
constraints gave them a max delay and a hold cut but no input delay, so the
flat sessions counted two ends as untimed (``u_spine.u_foot.mid_reset_n``
and the register of ``slice_ring_rst_n``), and the shift sessions were let
off the check that every end is timed, by message number, for the whole
session.

Two ways to time the resets were tried on run 53. An input delay on
each reset, with the hold cut kept, was refused by the top's sign-off::

    fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): ring_rst_n, rst_n

With hold timed as well, the synchronizers' reset pins missed removal at
every corner (-37.2 ps at SS, -44.1 ps at FF, 4 to 6 of 8 ends), although
no reset edge comes while shifting. The tester holds both resets high while
shifting, so the shift constraints now hold them at 1 by case analysis, as
they hold ``scan_en`` and ``test_mode``. Every flat session, in both modes,
now ends by every end-of-run check, and ``make flat-timing-selftest`` drops
the case analysis and requires the shift session to stop on the two resets
as inputs without delay (the timer's message is kept in ``tools/``).

3 Slice outline
===============

Release 1.2 set the slice's core to 92.88 x 148.77 um, taken to be release
1.0's. A pin-by-pin comparison of run 50's abstract with that of release
1.0, rebuilt here from commit 295732a, showed every signal pin 54 nm
further east and the die 96.96 um wide against 96.906 um: release 1.0's
core is 1,719 sites of 0.054 um, 92.826 um, and 92.88 um is 1,720. Release
1.1's ECO runs had recorded the narrower die (14,626 um2 in
``signoff.csv``), and release 1.2's top was 233.93 um wide against 233.82.
The slice's core is now 92.826 um. Run 52's abstract then equals release
1.0's in size, every pin's layers and shapes, and pin order, and the top's
die is release 1.0's again.

The slice's sign-off configuration now holds pins, pin order and outline
with its ``frozen`` check, against ``tests/cases/slice_outline_release_1_0.def``,
the die, rows, pins and four SRAM macros of that rebuild, written by
``scripts/slice_outline_reference.py``. Without the macros the check
stopped (``start.v holds no cell in pre_slice``).

4 Layout (runs 50 to 59)
========================

Runs 50 and 51 laid both levels out with the mended ring node and release
1.2's core, and were dropped for the outline. Run 52 is the slice of the
release. Run 53, the top on run 52's views, passed every sign-off check,
but the own target scripts found the row banks 10 to 22 ps ahead of their
slices' port registers, against 15 ps::

    FAIL row bank to slice port registers, SS: 2 of 8 groups within, worst 22.3 ps (bank_0_gates) (limit 15 ps)

The clock tree stage pads each row bank's tree until its registers arrive
within 8 ps of its row's tap arrival plus the slice's tree latency, which
it took from the slice's timing view: the first entry of that table, 190.7
ps at SS. The slice's own clock arrival session, which the target script
uses, gives its port registers 204.8 ps on average. The stage now pads to
that session's figure, and run 54 brought every bank within 6.6 ps.

In run 54 the H-tree's pair legs differed by 3.0 um against the 2 um of
the target. The legalizer had placed the pair 0 and row 1 buffers 1 um
west of their twins, since the station roots and single legs that share
their centre points stood there. Run 55 fixed every H-tree buffer on its
site before legalizing and stopped on buffers that overlap each other;
run 56 fixes only the pair, row and tap buffers, which put every twin on
the same site and brought the row legs within 0.4 um. Pair 0's leg up to
row 1 still turns aside for 4.3 um on M6 around the mid station's M7 wires,
which crowd the spine's centre between 181 and 256 um, while pair 1's leg
runs straight: 165.5 um against 161.3 um. A length bound for the matched
legs, which the router takes to route them first (run 57), a least length
for the shorter leg in an ECO round (run 58), and a bound for the longer
leg routed again with the trunk in an ECO round (run 59) each left that
route as it was, and none of them was kept. The tap spread that the legs
serve is 4.2 ps at SS against 20 ps.

The flow's final reports:

==== =========== ================= ========== ========= ======= ===========
Run  Level       Die (um)          SS setup   FF hold   Markers Area (um2)
==== =========== ================= ========== ========= ======= ===========
50   pre_slice   96.96 x 150.93    +15.9 ps   +9.7 ps   0       7,529
51   galatea_pre 233.93 x 650.16   +26.0 ps   +5.2 ps   0       123,164
52   pre_slice   96.906 x 150.93   +15.0 ps   +7.3 ps   0       7,517
53   galatea_pre 233.82 x 650.16   +29.8 ps   +5.6 ps   0       123,074
54   galatea_pre 233.82 x 650.16   +27.5 ps   +5.2 ps   0
56   galatea_pre 233.82 x 650.16   +28.3 ps   +7.0 ps   0       123,098
==== =========== ================= ========== ========= ======= ===========

5 Sign-off of release 1.3 (runs 52 and 56)
==========================================

``make signoff`` ran at commit ac89761 in the working build, with
``--record``, and from a clean checkout beside it (7 jobs each; the clean
one took 80 minutes). Both builds gave the same final DEF of each level
(MD5 287e0cde60d45aaf6b2447aed71b5cdb for the slice and
fad264df5c83253fc92b23ed755f593c for the top). The clean checkout's whole
runs ended::

    PASS  frozen       3 of 3 items passed, 59 s
    SIGNOFF PASS pre_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2830 s
    SIGNOFF PASS galatea_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's figures: 15.31 mW at the workload, setup +24.7 ps and hold
+8.2 ps over both modes and all corners, IR drop 0.32% (VDD) and 0.34%
(VSS), coverage 99.70% of lines and 99.64% of branches, mutants 28 of 30
and 19 of 20 (26 of 30 and 18 of 20 by the locked bench alone), and the
frozen pins, pin order and outline unchanged against release 1.0. The
first whole run of run 52's slice, on the same RTL, drew other survivors
and reached 27 of 30 (25 by the locked bench alone). The top's figures:
146.4 mW, setup +34.2 ps and hold +6.6 ps, IR drop 1.23% (VDD) and 1.22%
(VSS), mutants 26 of 30 and 17 of 20 with two more proved to change no
output, and the same survivors as release 1.2.

Every own step passed but the top's target scripts, which fail the H-tree
leg target (section 4): the flush tests through the slice's five chains
and the top's nine, the four-state check, flat timing (the table below, in
ps) and its self-test, the slice's targets, the models (op protocol 196 s),
the 13 deliberate faults, and the extra bench with its self-test.

========= ======== ======= ======== =======
Mode      SS setup SS hold FF setup FF hold
========= ======== ======= ======== =======
func      +15.0    +34.2   +230.7   +6.9
shift     +3854.4  +34.2   +4407.1  +6.9
========= ======== ======= ======== =======

The integration notes' generated tables (clock arrivals with the latest
sink, slice ports, IR drop and sign-off verdicts) were written again from
these runs by the steps of ``make doc-tables``, and the README's pictures
by ``make pictures``.

6 Not run or open
=================

* The H-tree leg target fails at pair level 1 (4.2 um against 2 um) in
  run 56. Run 60 meets it (record *Top level: H-tree legs routed first*).
* No sign-off run with ``--release`` was made. The slice's mutants by the
  locked bench alone were 26 of 30 in one whole run and 25 of 30 in
  another on the same RTL, so such a run may fail the slice's mutants
  check.
* The snapshot test counts for no sign-off check, since it reads inside
  the design. Its self-test puts back the one fault that it was written
  for; no other fault of the handshake was tried.
* ``.ci/run`` from a clean clone of commit 45e576a with an empty HOME
  passed in 817 s. Two earlier tries in one folder were spoiled by a run
  left going from the first, and are not counted.
* The Debian package rumur was missing on this machine at first, and the
  model step of the first two ``make signoff`` runs failed on it; it was
  installed before the runs above.
