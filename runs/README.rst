..
   ===========================================================================
   README.rst : table of layout runs
   ===========================================================================

=================
Galatea-PRE runs
=================

Each run that decided something has a record beside this table.
``signoff.csv`` holds the main figures of both levels' whole sign-off runs
and is written by ``signoff run signoff/NAME.toml --record`` (record *Whole
sign-off runs of both levels*). Timing is
setup and hold at SS with 5% OCV and 27 ps of uncertainty, at the stage
reached. Before the clock tree, clocks are ideal and hold is not repaired.
Area is the placed standard-cell and SRAM area as the placement report gives
it.

The table lists the runs in the order they were made.

.. csv-table::
   :header: "#", "Level", "Run", "Stage", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area (um2)", "Record"

   1, pre_slice, "first synthesis, FWD_ENTRIES 8", placement, +52.7, 0, -12.1, n/a, n/a, "7,668", "Slice: first synthesis and placement"
   2, pre_slice, "FWD_ENTRIES 7", placement, +34.0, 0, -9.7, n/a, n/a, "7,529", "Slice: first synthesis and placement"
   3, galatea_pre, "first placement", placement, -109.6, "-4,599.8", -5.4, n/a, n/a, "6,304 (spine)", "Top level: first synthesis and placement"
   4, pre_slice, "port buffers, 24 fF output load", placement, +29.4, 0, +20.9, n/a, n/a, "7,625", "Placement timing of the slice and top"
   5, galatea_pre, "new slice views, scan segment rule", placement, -108.2, "-3,205.6", -5.3, n/a, n/a, "122,734 (die)", "Placement timing of the slice and top"
   6, galatea_pre, "J order one-hot, merges a cycle ahead", placement, -71.8, -102.5, -5.1, n/a, n/a, "122,927 (die)", "Placement timing of the slice and top"
   7, galatea_pre, "select copies (placement moved)", placement, -126.4, "-8,009.9", -5.0, n/a, n/a, "122,835 (die)", "Placement timing of the slice and top"
   8, galatea_pre, "foot egress through a clock gate", placement, +31.8, 0, -5.4, n/a, n/a, "122,923 (die)", "Placement timing of the slice and top"
   9, galatea_pre, "H-tree, placement-stage slice views", clock tree, n/a, n/a, n/a, n/a, n/a, n/a, "Top level: H-tree, clock trees and first routing"
   10, galatea_pre, "interim slice views, gates on station trees", clock tree, n/a, n/a, -229.5, n/a, n/a, n/a, "Top level: H-tree, clock trees and first routing"
   11, galatea_pre, "gates on own roots, legs up to 170 um", clock tree, +19.7, 0, +9.9, n/a, n/a, "123,407 (die)", "Top level: H-tree, clock trees and first routing"
   12, galatea_pre, "supplies of new cells connected", global route, +11.6, 0, +9.8, "fails, peak 1731%", n/a, "123,462 (die)", "Top level: H-tree, clock trees and first routing"
   13, galatea_pre, "tree buffers join station groups", global route, +15.3, 0, +9.3, "fails, peak 1670%", n/a, "123,539 (die)", "Top level: H-tree, clock trees and first routing"
   14, galatea_pre, "taps inside spine rows", global route, +28.0, 0, +9.3, "fails, peak 1695%", n/a, "123,547 (die)", "Top level: H-tree, clock trees and first routing"
   15, galatea_pre, "final slice views", global route, +26.5, 0, +10.1, "fails, peak 1703%", n/a, "123,539 (die)", "Top level: H-tree, clock trees and first routing"
   16, pre_slice, "first clock tree, SRAMs on one net", clock tree, -76.4, "-27,242", -165.5, n/a, n/a, n/a, "Slice: first complete layout"
   17, pre_slice, "SRAM pins on leaf-buffer inputs", clock tree, +17.9, 0, +9.9, n/a, n/a, "7,792", "Slice: first complete layout"
   18, pre_slice, "first routed layout", "routed, extracted", +15.7, 0, +8.9, 0, 0, "7,859", "Slice: first complete layout"
   19, galatea_pre, "stations named by path, all logic in regions", placement, -151.5, -419.4, -7.8, "passes at placement", n/a, "123,358 (die)", "Top level: routing the spine and foot"
   20, galatea_pre, "as 19", clock tree, +22.1, 0, +10.0, n/a, n/a, "123,667 (die)", "Top level: routing the spine and foot"
   21, galatea_pre, "F and J legs from the array centre, gates padded one by one, ICGx4", clock tree, +12.7, 0, +10.0, n/a, n/a, "123,641 (die)", "Top level: routing the spine and foot"
   22, galatea_pre, "as 21, routed", "routed, extracted", -5.1, -13.1, -0.6, none, 0, "123,641 (die)", "Top level: routing the spine and foot"
   23, galatea_pre, "port buffers, test controls, scan gates, M8 and M9 at 10.8 um", clock tree, +12.5, 0, +6.3, "fails, 149%", n/a, n/a, "Top level: routing the spine and foot"
   24, galatea_pre, "foot strip 28 um", clock tree, -47.2, "-1,542.6", +0.1, n/a, n/a, n/a, "Top level: routing the spine and foot"
   25, galatea_pre, "F 20 ps ahead of the slices", clock tree, -26.3, -366.8, +0.8, "fails, 149%", n/a, n/a, "Top level: routing the spine and foot"
   26, galatea_pre, "kit hold cells allowed", clock tree, +0.4, 0, +10.0, "fails, 149%", n/a, n/a, "Top level: routing the spine and foot"
   27, galatea_pre, "timing-driven placement, foot 24 um", clock tree, -105.6, "-16,874.5", +3.7, "fails, 204%", n/a, n/a, "Top level: routing the spine and foot"
   28, galatea_pre, "spine 50 um", clock tree, -67.4, -414.6, +6.0, "fails, 140%", n/a, n/a, "Top level: routing the spine and foot"
   29, galatea_pre, "foot strip 30 um", clock tree, -71.3, -176.2, +2.4, "fails, 193%", n/a, n/a, "Top level: routing the spine and foot"
   30, galatea_pre, "port buffers in F's region, foot 24 um", clock tree, -125.5, "-4,068.1", +0.1, passes, n/a, n/a, "Top level: routing the spine and foot"
   31, galatea_pre, "as 30, test controls under case analysis", clock tree, -26.0, -875.3, +2.5, "fails, 279%", n/a, n/a, "Top level: routing the spine and foot"
   32, galatea_pre, "placement density 0.45, spine 50 um", clock tree, -177.8, "-8,190.9", +0.8, n/a, n/a, n/a, "Top level: routing the spine and foot"
   33, galatea_pre, "port band, hold buffers at the data inputs", clock tree, +6.8, 0, +2.0, passes, "21 to 30", n/a, "Top level: routing the spine and foot"
   34, galatea_pre, "foot 22 um, 3 um channel under the slices, ECO", "routed, extracted", -0.7, -1.2, -7.8, passes, 0, "123,276 (die)", "Top level: routing the spine and foot"
   35, galatea_pre, "as 34, F's region cut around the port band before placement", clock tree, -34.9, "-1,589.4", +2.5, "fails", n/a, n/a, "Top level: routing the spine and foot"
   36, galatea_pre, "spine-edge M5 straps, test control trunks, repair cells in station groups, legs on M7 and M6", "routed, extracted", +0.1, 0, -9.3, passes, 0, "123,001 (die)", "Top level: closure of clocks, supply and static nets"
   37, galatea_pre, "as 36, SLVT H-tree, F and J legs from their own root", "routed, extracted", +6.9, 0, +5.3, passes, 0, n/a, "Top level: closure of clocks, supply and static nets"
   38, galatea_pre, "as 37, SLVT station roots and clock gates", "routed, extracted", +23.1, 0, +5.9, passes, 0, n/a, "Top level: closure of clocks, supply and static nets"
   39, galatea_pre, "as 38, SLVT local trees, 15 ps padding stages", "routed, extracted", +16.2, 0, +5.2, passes, 0, n/a, "Top level: closure of clocks, supply and static nets"
   40, galatea_pre, "as 39, ECO buffers the nets over their slew limit", "routed, extracted", +16.5, 0, +5.2, passes, 0, "122,934 (die)", "Top level: closure of clocks, supply and static nets"
   41, galatea_pre, "RTL: F's port registers, load latency 12", "routed, extracted", +33.6, 0, +5.5, passes, 0, n/a, "Top level: port registers at the foot"
   42, galatea_pre, "as 41, larger hold buffer at the ring inputs", "routed, extracted", +55.6, 0, +6.3, passes, 0, n/a, "Top level: port registers at the foot"
   43, galatea_pre, "leaf clusters 24 sinks and 40 um; handshake in kit cells, allocator's slot gate", "routed, extracted", +34.9, 0, +5.0, passes, 0, n/a, "Top level: leaf clusters, handshake depth, release"
   44, pre_slice, "LENGTH ECO on run 18's routed slice: cones copied, released cells locked", "routed, extracted", +11.4, 0, +8.9, passes, 0, "7,894", "Functional ECO: LENGTH rule (release 1.1)"
   45, pre_slice, "release 1.2: SRAM lanes' clock gates alone", "routed, extracted", +15.2, 0, +5.4, passes, 0, "7,879", "Release 1.2: power recovery"
   46a, pre_slice, "every slice gate, chains by location, SRAM gates at the leaf input", clock tree, +4.6, 0, +9.3, n/a, n/a, n/a, "Release 1.2: power recovery"
   46b, pre_slice, "as 46a, chains grouped by clock gate", clock tree, +3.4, 0, +10.0, n/a, n/a, n/a, "Release 1.2: power recovery"
   46, pre_slice, "as 46b, SRAM gates two levels above the leaf input", "routed, extracted", +15.3, 0, +9.6, passes, 0, "7,544", "Release 1.2: power recovery"
   47, galatea_pre, "run 46's slice views, spine of release 1.1", "routed, extracted", +40.1, 0, +5.1, passes, 0, n/a, "Release 1.2: power recovery"
   48, pre_slice, "as 46 in release 1.0's outline, scan_en tree repaired without its case analysis", "routed, extracted", +15.1, 0, +5.7, passes, 0, "7,532", "Release 1.2: power recovery"
   49, galatea_pre, "run 48's slice views, spine of release 1.1", "routed, extracted", +27.0, 0, +5.0, passes, 0, "123,178 (die)", "Release 1.2: power recovery"
   50, pre_slice, "release 1.3: ring node's holding loaded only out of reset", "routed, extracted", +15.9, 0, +9.7, passes, 0, "7,529", "Release 1.3: ring node snapshot through a clk reset"
   51, galatea_pre, "run 50's slice views", "routed, extracted", +26.0, 0, +5.2, passes, 0, "123,164 (die)", "Release 1.3: ring node snapshot through a clk reset"
   52, pre_slice, "as 50 in release 1.0's core of 1,719 sites", "routed, extracted", +15.0, 0, +7.3, passes, 0, "7,517", "Release 1.3: ring node snapshot through a clk reset"
   53, galatea_pre, "run 52's slice views", "routed, extracted", +29.8, 0, +5.6, passes, 0, "123,074 (die)", "Release 1.3: ring node snapshot through a clk reset"
   54, galatea_pre, "as 53, row banks padded to the slices' port registers", "routed, extracted", +27.5, 0, +5.2, passes, 0, n/a, "Release 1.3: ring node snapshot through a clk reset"
   55, galatea_pre, "as 54, every H-tree buffer fixed on its site", clock tree, n/a, n/a, n/a, n/a, n/a, n/a, "Release 1.3: ring node snapshot through a clk reset"
   56, galatea_pre, "as 54, pair, row and tap buffers fixed on their sites", "routed, extracted", +28.3, 0, +7.0, passes, 0, "123,098 (die)", "Release 1.3: ring node snapshot through a clk reset"
   57, galatea_pre, "as 56, matched legs bounded in length", "routed, extracted", +28.3, 0, +7.0, passes, 0, n/a, "Release 1.3: ring node snapshot through a clk reset"
   58, galatea_pre, "as 56, short legs lengthened by ECO", "routed, extracted", +28.3, 0, +7.0, passes, 0, n/a, "Release 1.3: ring node snapshot through a clk reset"
   59, galatea_pre, "as 56, long leg bounded and routed again with the trunk by ECO", "routed, extracted", +28.3, 0, +7.0, passes, 0, n/a, "Release 1.3: ring node snapshot through a clk reset"
   60, galatea_pre, "as 56, H-tree legs routed first, every other net round them", "routed, extracted", +32.1, 0, +6.4, passes, 0, "123,097 (die)", "Top level: H-tree legs routed first"

Overflow and DRC are n/a until global and detailed routing are run; DRC
here counts the router's markers. Hold
before the clock tree is with ideal clocks and before any repair; after it,
hold is at FF. Run 18's whole sign-off run measured +25.0 ps of setup and
+8.0 ps of hold with extracted parasitics.
