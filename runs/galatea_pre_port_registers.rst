..
   ===========================================================================
   galatea_pre_port_registers.rst : port registers at the foot station
   ===========================================================================

=========================================
Top level: port registers at the foot
=========================================

Sign-off of run 34 reported setup at SS missing by up to 22 ps on 82 of
21,414 endpoints, the op ports' paths into F's ``op_head``. Of the 889 ps,
480 ps are taken outside and 27 ps by uncertainty, and the 382 ps left held
a deep cone: ``op_head``'s load enable was built from ``op_valid`` and the
dispatch decision (a 32-way lookup of ready bits, credits and TRANSMIT
counts by the head's slot), and the arriving op's ``end_seen`` was a 32-way
lookup by ``op_slot``. Hold repair found no window there.

1 Change
========

The change was made after RTL freeze, with the report line above as its
reason, and the specification was changed and reviewed first (plan review,
section 3, findings P1 to P9). Each input of ``in_*`` and ``op_*`` now has a
port register that holds through a clock gate enabled from registers, in
front of two skid entries, and F classifies and dispatches one cycle later.
The load latency grows from 11 to 12 cycles against the bound of 13. The
ring inputs got a port register too, with one return stage fewer, so the
ring's latency is unchanged. The testbench, the op protocol model and the
plan's store pipeline edges follow the new latency.

2 Figures
=========

The table compares the two RTL versions.

==================================== ================ ================
Figure                               Run 40           Run 42
==================================== ================ ================
load latency                         11 cycles        12 cycles
spine cells (synthesis)              26,277           27,343
spine registers                      9,181            9,564
``op_*`` depth to first register     8 cells          0
``in_*`` data depth                  4 cells          0
``in_valid``, ``in_sop``, ``in_eop`` 9 cells          8 cells (limit 3)
``eg_ready`` depth                   11 cells         3
``ring_in_*`` depth                  5 cells          0
sustained workload                   256.5 Gbit/s     256.5 Gbit/s
flow setup / hold after the ECO      +16.5 / +5.2 ps  +55.6 / +6.3 ps
==================================== ================ ================

Depths are those of the port depth script on the synthesized netlist. The
ingress handshake is still eight cells deep, against the plan's three,
because synthesis folds the shown slot's load term into the allocator's
round-robin pointer. It is listed as open.

Run 41 missed hold in flat timing at FF by 1.5 ps at the new ring port
register: across both levels the spine's ring registers are clocked 40 ps
after the mean ``ring_clk`` arrival, which counts the slices' ring
registers too. Run 42 gives the ring inputs the larger hold buffer
(HB4xp67), and all four flat timing runs meet (SS setup +15.7 ps, FF hold
+6.3 ps).
