..
   ===========================================================================
   power_release_1_2.rst : record of the power recovery runs
   ===========================================================================

==============================
Release 1.2: power recovery
==============================

Release 1.1 drew 30.41 mW a slice and 267.3 mW at the top at the
workload, by sign-off's power check. Of the slice's power, 12.1 mW went to
the SRAMs' clock pins, which the macro's Liberty charges on every edge
whatever ce is, and 6.6 mW to about 5,000 flip-flops that loaded through
enable multiplexers on every edge. The plan (implementation specification,
section 9) gates each SRAM lane's clock with its ce, lets an op read only
the lanes that it touches, and gates the register banks of six units. The
runs below were made in working copies of the slice and then in the main
build.

1 SRAM gates alone (run 45)
===========================

With the wrapper's ICGx1 driving the macro's clock pin, the first clock
tree clocked the SRAMs at 356 ps at SS against 154 ps for the earliest
register, and hold repair stopped on its buffer limit with the macros'
data pins 69 ps short::

    [INFO RSZ-0046] Found 2655 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -68.865 | -9987.021 | u_lane_0.u_ram/wd_in[39]
    [ERROR RSZ-0060] Max buffer count reached.

The placement script now puts each SRAM's gate at the macro's clock pin
and swaps it for ICGx4 (SLVT), and the tree step hangs it where the macro's
pin hung before. One gate was hung on the root's own net, since the tree
builder had put a leaf buffer there, and the lane came 140 ps early; such
buffers are no longer taken. The slice then routed clean with +15.2 ps of
setup at SS and +5.4 ps of hold at FF, and sign-off's power check measured
21.69 mW, each macro at 1.02 to 1.07 mW against 3.18 mW before.

2 Every slice gate (runs 46a to 46c and 46)
===========================================

With the 46 new gates of the plan's section 9.5 the tree step found 3,428
hold misses, most of them on scan inputs, and needed 3,062 hold buffers
once its limit was raised (run 46a). The chains had been stitched by
location, so neighbouring flops of a chain sat behind different gates
whose arrivals differ. Stitched with each gate's flops in a row within a
band (run 46b), 679 misses took 966 buffers. The SRAMs were then the
latest sinks, 20 to 25 ps after the latest register, because the ICGx4
and its stub take about 57 ps at SS against a leaf buffer's 30, and the
slice's skew was 90 ps. Hung two levels above the leaf buffer's input,
the SRAM gates clocked the macros at 184 to 195 ps against 197 to 229 ps
for the registers, and the tree step needed 272 hold buffers (run 46c).

The table compares the three trials after the clock tree, at SS with
estimated wires. Run 46a ran with a hold buffer limit of 20% of the cells.

====== ======================= ============ ============ ======= =========
Run    Change                  Hold misses  Hold         Setup   Skew
                               before       buffers      (ps)    (ps)
====== ======================= ============ ============ ======= =========
46a    chains by location      3,428        3,062        +4.6    84.3
46b    chains grouped by gate  679          966          +3.4    90.3
46c    SRAM gates two up       444          272          +14.2   45.0
====== ======================= ============ ============ ======= =========

Run 46 is run 46c routed. It routed with no marker, with +15.3 ps of setup
at SS and +9.6 ps of hold at FF in the flow's report, and sign-off's slack,
electrical and clocks checks passed on it. Sign-off's power check measured
15.38 mW. The table compares the slice by unit with release 1.1, all by
``make power-units``, with the fixed 1.5 mW of each SRAM in a row of its
own.

=================== ========== ======== ========
Unit                1.1 (mW)   run 46   run 48
=================== ========== ======== ========
SRAM lanes          13.14      4.04     4.02
egress realigner    2.50       1.85     1.88
hazard tracker      2.68       0.54     0.49
op queue            1.95       0.81     0.81
LSU                 1.20       0.18     0.19
response queue      0.87       0.10     0.12
ingress writer      0.84       0.89     0.88
pointer unit        0.75       0.42     0.40
ring node, counters 0.39       0.43     0.42
ports, arbiter      0.09       0.10     0.10
fixed SRAM power    6.00       6.00     6.00
slice               30.41      15.38    15.31
=================== ========== ======== ========

Run 48's column comes from the slice's whole sign-off run (section 5).

The realigner keeps the most, since its output rows load whenever a row
is pushed or held and its sequencer runs on the free clock.

3 Outline, and the top (runs 47 to 49)
======================================

The top was laid out again from run 46's views with the spine of release
1.1 (run 47). The flow reported +40.1 ps of setup and +5.1 ps of hold, the
H-tree's taps within 2.4 ps of each other at SS, and the slice's tree
latency at 193.7 ps at SS against 211.9 ps before. A comparison of run 46's
abstract with release 1.0's then showed a smaller slice, 95.61 x 148.77 um
against 96.96 x 150.93 um, because the floorplan sizes the core from the
synthesized cells at 53%, and the gates had taken out about 2,600 enable
multiplexers (3,767 um2 of cells against 3,979). The slice's settings now
give a core of 92.88 x 148.77 um, taken to be release 1.0's, so the
floorplan's utilization is 51.4%. That core is one site wider than release
1.0's 92.826 um, so run 48's die is 96.96 um wide against 96.906 um and
every pin lies 54 nm east of release 1.0's, with the same layer, shape and
order (record *Release 1.3: ring node snapshot through a clk reset*,
section 3). Run 47 was dropped.

The whole sign-off run of the slice then failed its slew check::

    fail slew/func/SS: 19 pins over; worst rebuffer359/A 0.3544 ns (at most 0.32)

The net is a branch of ``scan_en``, whose tree timing repair had built with
an INVx2 driving 18 INVx4. The flow's constraints hold ``scan_en`` and
``test_mode`` at 0 by case analysis, so the flow's timer gave that net no
slew (48 to 60 ps at the loads), and a repair with a 20% margin changed
nothing. The route stage now lifts the case analysis of both ports for one
more repair, which found 13 slew misses and mended 11 nets. The 46 new test
pins on ``scan_en`` are what made its tree this large. Run 48 routed with
no marker, +15.1 ps of setup at SS and +5.7 ps of hold at FF, and run 49,
the top on its views, with +27.0 ps and +5.0 ps in the flow's reports.

4 Mutants
=========

The slice's mutants check on the gated RTL caught 25 of 30 mutants, under
the 26 it asks for, and 18 of 20 in control logic. The survivors were
tracker entry 6 (two mutants, an entry that no port sequence reaches,
since a store writes three cycles after its read and each entry lives four
edges, so at most three are in use), the op queue's age matrix with entry 6
(two), forwarding from a spanning store's second lane, and, in control
logic, the tracker's age reset on a store and the response queue's shift
into entry 4. A slice-level bench written from the interface
specification (``tests/bench/pre_slice_extra_tb.sv``, an extra bench of the
slice's configuration) sends spanning stores with a load or store of the
second lane right behind, fills the response queue behind ``rsp_ready``,
and fills the op queue with ops to one slot. Applied by hand to copies of
the RTL, each of the five mutants outside tracker entry 6 made one of its
runs fail, and every run passes without a mutant. The bench drives the
slice's inputs at the falling edge: driven at the rising edge, its inputs
raced with the ingress writer's gated clocks in the simulator.

5 Sign-off of release 1.2 (runs 48 and 49)
==========================================

The steps of ``make signoff`` ran in the working build at commit 12c4587,
in two lanes side by side: the whole runs of the slice and then the top
with ``--record`` (8 jobs each), followed by the target scripts, and beside
them the scan flush tests, the four-state check, flat timing, the models
and the deliberate faults. The slice's whole run ended::

    PASS  power        4 of 4 items passed, 1282 s
    PASS  mutants      2 of 2 items passed, 2022 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: 15.31 mW at the workload, setup +25.0 ps and hold +6.0 ps
over both modes and all corners, 0.42% of IR drop, clock skew 40 ps,
coverage 99.70% of lines and 99.64% of branches, mutants 27 of 30 and 19 of
20 with the extra bench. The sign-off command counts an extra bench only
outside a release run, so a run with ``--release`` would find the slice's
mutants at 25 of 30 with the locked bench alone, under its bar of 26.

The top's whole run ended::

    PASS  drc          3 of 3 items passed, 4901 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS galatea_pre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures:
146.3 mW at the workload (eight slices at 15.31 mW and the spine's 23.83 mW),
setup +38.1 ps and hold +2.2 ps, the top's own IR drop 1.19% on VDD and
1.49% on VSS, mutants 26 of 30 and 17 of 20, with two more proved to change
no output (one is the realigner's output-row gate enable, marked
equivalent). The target scripts measured, on the top: insertion 509.6 ps
to every sink, H-tree tap spread 5.4 ps, skew between levels 76.1 ps, every
row bank within 8.2 ps of its slices, hold buffers 3.06% of cell area,
SLVT 7.73% of cells, channels 8.05 um and 0.93% of IR drop over both levels;
on the slice: insertion 225.3 ps, skew 71.9 ps, hold buffers 1.57%, SLVT
2.44% and 54.0% utilization.

The own checks all passed: the flush tests through the slice's five chains
and the top's nine, the four-state check, flat timing (the table below, in
ps), the models (op protocol 269 s of the 900 s limit) and the 13
deliberate faults, each caught.

========= ======== ======= ======== =======
Mode      SS setup SS hold FF setup FF hold
========= ======== ======= ======== =======
func      +15.0    +33.3   +234.1   +5.0
shift     +3872.1  +33.3   +4400.2  +5.0
========= ======== ======= ======== =======

6 Other findings
================

The project's own bench script built the testbench in one piece at the
compiler's default optimization. The testbench's initial blocks become one
coroutine of about 80 MB of C++, which the compiler had not finished after
more than an hour. Built as the sign-off build builds it, without
optimization of that file, the build takes about six minutes.
