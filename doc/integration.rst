..
   ===========================================================================
   integration.rst : notes for chip integration
   ===========================================================================

================================
Galatea-PRE integration notes
================================

Galatea-PRE is delivered as one hard block, ``galatea_pre``, with its eight
``pre_slice`` macros inside. The NIC places one engine per port. This
document lists what chip integration needs beyond the port behaviour of the
interface specification.

1 Views
=======

``make handoff`` builds the views below into ``build/handoff/``. None of them
is committed.

==================== =========================================================
View                 Content
==================== =========================================================
GDS                  ``galatea_pre.gds`` with the slice merged, and
                     ``pre_slice.gds``
LEF                  abstracts of both levels
Liberty              timing views of both levels at SS, TT and FF
netlist              final Verilog of both levels
SPEF                 extracted parasitics of both levels (one set of RC rules
                     serves every corner)
SDC                  constraints by mode (``func``, ``shift``) and level
port budgets         the slice's port budgets as its functional constraints
                     state them (implementation specification, section 6.1)
H-tree script        the clock distribution of the top
==================== =========================================================

2 Placement at the chip level
=============================

All ports of ``galatea_pre`` lie on its south edge, centred on the spine, in
the core cluster's pin order, on M5 and M7. ``clk`` enters at the middle of
the south edge. The block uses M2 to M7 for signals and M8 and M9 for power
only. Supply must be brought in on M9 over the whole block.

3 Bring-up
==========

1. Start ``clk`` and ``ring_clk``.
2. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``ring_rst_n`` low
   for at least 4 ``ring_clk`` cycles, then release them in any order.
3. Wait for ``in_ready`` and ``op_ready``. The ring accepts bytes from the
   4th rising edge of ``ring_clk`` after ``ring_rst_n`` rises.
4. Hold ``scan_en`` and ``test_mode`` low in functional mode.

4 Timing at the boundary
========================

The input and output delays below are the share of the cycle that lies
outside the block. They count from the mean clock arrival at the block's port
registers, at the slow corner with 5% on-chip variation. The core cluster
must sample ``rsp_*`` in every cycle, because the response port has no
ready.

============== ========================
Interface      Input and output delay
============== ========================
``in_*``       355 ps
``eg_*``       400 ps
``op_*``       480 ps
``rsp_*``      480 ps
ring           2.5 ns of ``ring_clk``
============== ========================
