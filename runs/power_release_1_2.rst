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
15.38 mW. The table compares the slice by unit with release 1.1, both by
``make power-units``; the fixed 1.5 mW of each SRAM is left out of the
rows.

=================== ========== ========
Unit                1.1 (mW)   run 46
=================== ========== ========
SRAM lanes          13.14      4.04
egress realigner    2.50       1.85
hazard tracker      2.68       0.54
op queue            1.95       0.81
LSU                 1.20       0.18
response queue      0.87       0.10
ingress writer      0.84       0.89
pointer unit        0.75       0.42
ring node, counters 0.39       0.43
ports, arbiter      0.09       0.10
fixed SRAM power    6.00       6.00
slice               30.41      15.38
=================== ========== ========

The realigner keeps the most, since its output rows load whenever a row
is pushed or held and its sequencer runs on the free clock.

3 Top with the new slice (run 47)
=================================

The top was laid out again from run 46's views with the spine of release
1.1. The flow reported +40.1 ps of setup and +5.1 ps of hold, the H-tree's
taps within 2.4 ps of each other at SS, and the slice's tree latency at
193.7 ps at SS against 211.9 ps before.

4 Other findings
================

The project's own bench script built the testbench in one piece at the
compiler's default optimization. The testbench's initial blocks become one
coroutine of about 80 MB of C++, which the compiler had not finished after
more than an hour. Built as the sign-off build builds it, without
optimization of that file, the build takes about six minutes.
