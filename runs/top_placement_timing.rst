..
   ===========================================================================
   top_placement_timing.rst : placed setup timing of both levels at SS
   ===========================================================================

======================================
Placement timing of the slice and top
======================================

The top level (the spine flat and eight slice macros) placed with a setup
WNS of -109.6 ps at SS, against a goal of -44 ps (5% of the 889 ps period)
or better at both levels. Timing is at SS with ideal clocks, scan flops,
clock gates, 5% OCV derates, 27 ps of uncertainty and the port budgets in
force. No constraint or budget was relaxed. After the changes below both
levels meet setup at placement, the top with +31.8 ps.

1 Causes
========

The worst paths of the first top placement fell into four groups.

* The egress order FIFO of the mid station was a shift register of 32
  entries. A pop, decoded from ``row_eg_ready`` and the rows' end flags,
  enabled all 64 entry bits and the 33-bit fill count, about 15 levels with
  fanouts of 22 to 28.
* The token select of the mid station and of the row banks came from one
  register per bit and fanned out to about 270 muxes.
* The slice outputs were driven weakly. The slice's view gave 645 ps from
  clock to ``eg_data[231]`` with a 381 ps slew. Several slice inputs
  (``ig_data[133]`` to ``ig_data[143]`` among them) led straight onto nets
  that spread inside the slice, and the top could not hold the slew limit
  at these pins.
* ``eg_ready`` arrives at the foot 400 ps into the cycle and was the load
  enable of about 270 output registers, through a buffer tree and a mux.

Once these were mended the next paths showed the same pattern elsewhere:
the response merges of the mid station and the row banks chose their row
from the valid bits in the same cycle as the long wire to the next station,
the mid station's ready registers fed both the nets up to the rows and its
own logic, and the select of the foot's ingress skid buffer spread over the
whole foot strip.

2 Fixes
=======

2.1 Slice ports
---------------

Every slice input is given a BUFx2 at its pin and every output a BUFx6f,
inserted after the scan chains are stitched so that the scan ports are
buffered too (380 and 363 buffers). The output load of the slice
constraints was raised from 10 fF to 24 fF, derived as follows.

=================================================== ==========
Part of the load                                     Value
=================================================== ==========
100 um of M4 to the row bank at 0.19 fF/um           19.0 fF
one fifth more for vias and the detour of the route   3.8 fF
D pin of the bank's scan flop                         0.5 fF
total, rounded up                                    24 fF
=================================================== ==========

The slow view now gives 268 ps from clock to ``eg_data[231]`` at 23 fF
with a 35 ps output slew, and each input pin presents about 1.1 fF.

2.2 Spine RTL
-------------

The changes below keep every port and every interface toward the slices
as they were. The op latency, throughput and ordering rules of the
interface specification, section 4.4, are unchanged.

======================= ====================================================
Station                 Change
======================= ====================================================
mid station, egress     The order FIFO is a ring of 32 two-bit entries with
                        read and write pointers. The two oldest rows are
                        kept one-hot in registers, a third is read from the
                        ring by the read pointer, and the "three or more"
                        flag is registered a cycle ahead. A pop only
                        chooses among registers.
mid station, egress     The TRANSMIT row is registered locally from the
                        foot's op, off the op nets to the rows.
mid and row, egress     The token select is held in 17 copies, one per 16
                        data lanes and one for the control fields.
mid and row, responses  The merge computes its pick a cycle ahead from the
                        next valid bits, and the output mux selects from
                        five registered copies of the pick.
mid station, readies    ``row_rsp_ready`` and ``row_eg_ready`` have local
                        copies for the station's own logic.
foot station, egress    The output registers load through a clock gate
                        whose enable is the load condition (or reset), so
                        ``eg_ready`` reaches only the gate's enable. The
                        skid select is held in 17 copies.
foot station, ingress   The skid select of the port skid buffer is held in
                        17 copies.
======================= ====================================================

The op classification at the accepting edge (``op_t.end_seen``) is kept.

2.3 Scan segments of the top
----------------------------

The first top run with the new RTL stopped before repair. Its scan stitch
had ended the segment into slice 4 on ``u_row_1.slice_ig_data[123]``, a
copy of the row 2 register that drives the same slice's ``ig_data[123]``,
so two pins of one slice switched as one. The stitch already refused a
segment end that drives the slice. It now also refuses a flop whose D has
the same driver (through buffers and inverters) as a flop that drives the
slice.

3 Results
=========

The figures at placement before and after the changes are given below.

========================== ================ ================ ================ ================
Figure                     Slice before     Slice after      Top before       Top after
========================== ================ ================ ================ ================
setup WNS                  +34.0 ps         +29.4 ps         -109.6 ps        +31.8 ps
setup TNS                  0 ps             0 ps             -4,599.8 ps      0 ps
failing setup endpoints    0                0                142              0
hold WNS, ideal clocks     -9.7 ps          +20.9 ps         -5.4 ps          -5.4 ps
slew faults                not checked      none             4 (2 slice pins) 12 (none at
                                                                              slice pins)
design area                7,529 um2 (55%)  7,625 um2 (55%)  125,134 um2      122,923 um2
                                                             (81%)            (81%)
========================== ================ ================ ================ ================

The timing reports of the top read as follows before:

.. code-block:: text

   worst slack max -109.6
   tns max -4599.8
   worst slack min -5.4

and after:

.. code-block:: text

   worst slack max 31.8
   tns max 0.0
   worst slack min -5.4
   Design area 122923 um^2 81% utilization.

The worst top path now runs from ``op_valid`` to ``u_foot.op_head[0]``.
The slice's reports after the change:

.. code-block:: text

   worst slack max 29.40
   tns max 0.00
   worst slack min 20.91

The top runs in order are listed below. Each followed a change of the RTL
or of the stitch, and none changed a setting of the flow.

=== ====================================== ============ ============ =========
Run Change before the run                  WNS          TNS          Failing
=== ====================================== ============ ============ =========
1   slice ports, order ring, token select  stopped
    copies, foot output gate
2   segment end rule of the scan stitch    -108.2 ps    -3,205.6 ps  63
3   response merges a cycle ahead, local   -71.8 ps     -102.5 ps    3
    TRANSMIT row in the mid station
4   row bank token select copies,          -126.4 ps    -8,009.9 ps  183
    registered "three or more" flag
5   local ready copies, foot select        +31.8 ps     0 ps         0
    copies
6   comments only                          +31.8 ps     0 ps         0
7   segment end rule written with a shared +31.8 ps     0 ps         0
    driver search
=== ====================================== ============ ============ =========

Run 4 shows how far the placement of the same design moves between small
changes: its worst paths (the mid station's pick and the foot's ingress
skid) had met in run 3. Runs 5 to 7 gave the same figures.

4 Verification
==============

The checks below ran on the final RTL.

========================================== ====================================
Check                                      Result
========================================== ====================================
smoke test of the top, real slices         37 checks passed
random test, real slices, seeds 1 to 8     7 passed, seed 1 fails as before
random test, model slices, seeds 1 to 3    passed
project testbench, 12 runs                 12 passed
port traces against the old RTL            identical, every cycle, seeds 1, 2,
                                           3, 5 and 11 (33,001 cycles each)
placed slice netlist against its RTL       equivalent
========================================== ====================================

Seed 1 of the random test reports one op without a response, with ops and
responses counted equal. The old RTL gives the same trace and the same
failure, so it was not caused by these changes.

5 Not checked
=============

* Equivalence of the top netlist, the early sign-off run and every stage
  after placement (clock tree, routing, hold repair) were not run.
* Twelve slew faults remain in the top after setup repair, at
  ``u_foot.eg_data[247]``, ``u_foot.eg_data[245]``, ``u_foot.eg_data[219]``
  and a ring node register among others (376 ps against 320 ps at worst).
  None is at a slice pin. The placement script runs no electrical repair
  after setup repair.
* Hold at placement is -5.4 ps at the top, as before, and is left to the
  hold repair after the clock tree.
* The shift-mode constraints of the slice carry the new load but were not
  timed. The top was timed at SS only.
* The margin of run 5 was not tried against other placement seeds.
