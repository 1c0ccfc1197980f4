..
   ===========================================================================
   signoff_runs.rst : whole sign-off runs of both levels
   ===========================================================================

==================================
Whole sign-off runs of both levels
==================================

Both levels were run whole, every mode (``func``, ``shift``) at SS, TT and
FF, the slice first, because the top's run asks for the slice's verdict. The
slice's run was made at commit 20be38c and the top's at commit d302a68, on
the layouts of runs 18 and 34 of the runs table. ``runs/signoff.csv`` holds
the main figures of both, as ``--record`` wrote them.

.. code-block:: text

   signoff run signoff/pre_slice.toml -j 4
   signoff run signoff/galatea_pre.toml -j 6 --record

1 Verdicts
==========

The last lines of the two runs were:

.. code-block:: text

   SIGNOFF PASS pre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN galatea_pre (not signed off): 26 passed; open: ir, slack, electrical; not applicable:
   frozen, antenna, rebuilt, faults, record

The slice's run took 26 minutes and the top's 47, most of it in the rule
deck (317 of the top's 1,584 windows, drawn by the command).

2 Open items of the top
=======================

The three checks that stay open are on ``signoff/pending``. Their report
lines were:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 6 pins over; worst load_slew809/A 0.851 ns (at most 0.32),
         u_slice_2/test_mode 0.6859 ns (at most 0.2889)
   OPEN  slack        47 of 48 items passed
         fail setup/func/SS: -0.021803 ns (at least 0), op_wdata[55] to
         u_spine.u_foot.op_head[56]$_DFFE_PP_/D; 82 of 21414 endpoints miss, by 1.025 ns in all
   OPEN  ir           1 of 2 items passed
         fail drop/VSS: 2.4324 % (at most 1.7), 17 mV at clkbuf_leaf_0_u_spine_u_foot__02082_
         (99.522, 19.44)

The slew misses are on static nets: ``test_mode`` at slice 2, at two
stations' clock gates and at one buffer of its tree, and the AND that takes
scan segment 4 into slice 4. Hold passes at every corner (+3.9 ps at FF),
and so do the clocks check, with the port registers within its window of
the mean arrival, and the levels check on the slice's run.

3 What was not run
==================

Sign-off ran the rule deck on the windows that it draws (36 of the slice's
160, 317 of the top's 1,584); other windows were not checked, and the
markers of the rules that stock blocks break too (13 rules in the slice, 15 at
the top) are not judged. The kit has
no LVS deck, so LVS traced metal and vias to the cells' pins and extracted no
device, and did not look inside the slices at the top. The SRAM has no
layout and is a black box in both.
