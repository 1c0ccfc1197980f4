..
   ===========================================================================
   README.rst : table of layout runs
   ===========================================================================

=================
Galatea-PRE runs
=================

Each run that decided something has a record beside this table. Timing is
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

Overflow and DRC are n/a until global and detailed routing are run. Hold
at the top is with ideal clocks, before any repair.
