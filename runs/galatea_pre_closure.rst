..
   ===========================================================================
   galatea_pre_closure.rst : top-level closure of clocks, supply and slew
   ===========================================================================

========================================================
Top level: closure of clocks, supply and static nets
========================================================

Run 34 left the top open on setup at the op ports, on slew of the test
controls and on IR drop at the foot, and outside sign-off it missed the
insertion delay, the routed tap spread and one row bank's skew. Runs 36 to
40 took the slice views and the synthesized netlist of run 34 unchanged and
changed the layout scripts alone. Each run went from the floorplan or the
clock tree to the final database, and each was judged by the target scripts
and, for runs 39 and 40, by sign-off's slack, electrical and IR checks.

1 Causes and fixes
==================

IR drop. VSS dropped 2.43% against 1.24% on VDD, both at the left edge of
the spine's rows at the foot, under a cluster of F's clock leaves. The two
grids carry the same straps and vias, but the spine's rows start at
98.98 um, where the first VDD strap on M5 stands 1.2 um in and the first
VSS strap 3.9 um in (4.99 um at the right edge). The leaves drew their
current along the 18 nm M2 rails. Run 36 adds one M5 strap of a net just
inside each edge where its first strap lies more than 2 um in (VSS at both
edges, VDD at the right one).

Static nets. Slice 4's chain input was driven by its scan gate from row
bank 0, 290 um away (331 um of wire, 660 ps of slew), and ``test_mode``'s
tree had 323 um between two of its buffers (684 ps). Both were built by the
electrical repair on estimated wires. Run 36 places each scan gate beside its
slice's pin and builds ``test_mode`` and ``scan_en`` as a trunk of repeaters
up the spine with a branch buffer at each station, all kept with
dont_touch.

Placement. The legalizer pushed repair buffers that belong to no group out
of the station regions: one of J's reset buffers landed 136 um below its
region and drove 280 um of wire at 740 ps of slew, and placement read
-120.7 ps with 754 slew misses. Repair cells inside a region now join its
group before each legalization, and placement read +73.2 ps with none.

Clock tree. Run 36 kept the legs on their layers but was slower (latest
sink 682.1 ps): the router laid every leg at the least width despite the
double-width rule, and a 170 um stage of RVT BUFx24 took 107 to 115 ps at
SS, mostly in the cell. Run 37 made the H-tree SLVT and gave F's and J's
legs their own root at the array centre, which had loaded only the
downward branch of the trunk's last net (tap spread 26.0 to 6.1 ps). Runs
38 and 39 made the station roots, clock gates and local trees SLVT, so that
no station tree comes late before padding, and halved the padding stage to
about 15 ps; the banks then met 15 ps with 6.2 ps at worst.

Slew after routing. Run 39 still had three pins over their limit on one net
between row bank 1 and J. Run 40's ECO buffers each net with a pin over its
limit right after its driver and touches no other net.

2 Figures
=========

The table gives each run's figures. Target figures are from the project's
target scripts on the final database; sign-off figures are from
``signoff run signoff/galatea_pre.toml --only slack,electrical,ir``.

============================== ======== ======== ======== ======== ======== ========
Figure                         Run 34   Run 36   Run 37   Run 38   Run 39   Run 40
============================== ======== ======== ======== ======== ======== ========
insertion, SS (ps, 595)        644.0    682.1    523.8    528.7    494.2    494.2
tap spread (ps, 20)            22.9     26.0     6.1      8.4      3.9      3.9
worst bank offset (ps, 15)     16.4     13.7     19.8     18.6     6.2      6.2
skew between levels (ps, 100)  89.1     94.5     92.5     95.9     53.7     53.7
flow setup / hold (ps)         -0.7     +0.1     +6.9     +23.1    +16.2    +16.5
                               -7.8     -9.3     +5.3     +5.9     +5.2     +5.2
sign-off setup / hold (ps)     -21.8                               +23.3    +24.5
                               +3.9                                +4.7     +4.7
sign-off IR, VDD / VSS (%)     1.24                                1.26
                               2.43                                1.26
sign-off slew misses           6                                   3        0
============================== ======== ======== ======== ======== ======== ========

Run 34's flow figures were read before the fix of the record *Top level:
flow timing against sign-off*; runs 36 to 40 read the constraints again on
extracted wires. Runs 36 to 38 were not given to sign-off. Run 40 did not
run the IR check again; its grid is run 39's. Hold buffers were 4.21% of the
cell area in run 34 and 3.47% in run 39; SLVT cells 4.59% and 4.98%.

3 What was not run
==================

None of these runs had the foot's port registers of the RTL change that
followed, and none ran the whole sign-off. The router's clock-tree repair
and its routed timing repair were read but not tried, because the tree met
its targets without them.
