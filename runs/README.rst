Runs
====

Each row is one flow run, with the figures of its last stage at the SS corner (5% derate on cells
and nets, 10% on the macros, clock uncertainty), with ideal clocks before the clock tree and
extracted parasitics once routed. Hold is at FF once the tree is built. Overflow is the
global-route estimate after detailed placement, or the global route's own figure once routed. The
DRC column is the router's violation count, and the sign-off runs' KLayout DRC where one was made.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - utilization
   * - c8312cc, LANES 8
     - rfc_coder
     - detailed placement
     - +3.6
     - 0
     - +24.7
     - 0
     - not routed
     - 17,351
     - 2,295
     - 50.5%
   * - c8312cc, LANES 8
     - rfc_frontend
     - detailed placement
     - +183.7
     - 0
     - +26.6
     - 0
     - not routed
     - 27,156
     - 3,996
     - 53.4%
   * - c8312cc, LANES 8
     - rfc_top
     - global placement, stopped
     - 
     - 
     - 
     - 
     - not routed
     - 21,364 (synthesis)
     - 
     - 
   * - f764c16, LANES 4
     - rfc_frontend
     - detailed placement
     - +194.1
     - 0
     - +27.8
     - 0
     - not routed
     - 23,597
     - 3,602
     - 53.4%
   * - f764c16, LANES 4
     - rfc_top
     - detailed placement
     - +122.3
     - 0
     - +33.4
     - 0
     - not routed
     - 21,271
     - 3,945
     - 77.0% (partitions count as macros)

   * - c8312cc placement, trial stage scripts
     - rfc_coder
     - final, extracted
     - +30.6
     - 0
     - +1.3 (FF)
     - 0
     - 0 router violations
     - 20,884
     - 2,595
     - 53.5%
   * - e0d67f5, first full pass
     - rfc_coder
     - final and GDS (sign-off misses only static drop)
     - +31.3
     - 0
     - +4.4
     - 0
     - 0 router, 0 KLayout
     - 22,472
     - 2,718
     - 54.7%
   * - e0d67f5, first full pass
     - rfc_frontend
     - final and GDS (sign-off misses only port-register skew)
     - +47.4
     - 0
     - +0.0
     - 0
     - 0 router, 0 KLayout
     - 26,035
     - 3,957
     - 57.4%
   * - 5212095, second pass
     - rfc_coder
     - final and GDS (SIGNOFF PASS)
     - +35.2
     - 0
     - +3.0
     - 0
     - 0 router, 0 KLayout
     - 22,445
     - 2,716
     - 54.7%
   * - fe23b49, second pass
     - rfc_frontend
     - final and GDS (sign-off misses only hold at FF)
     - +64.8
     - 0
     - -2.5
     - 0
     - 0 router, 0 KLayout
     - 25,644
     - 3,929
     - 57.1%

   * - 0c45fa7, hold swaps
     - rfc_frontend
     - final and GDS (SIGNOFF PASS)
     - +64.8
     - 0
     - +1.7
     - 0
     - 0 router, 0 KLayout
     - 25,644
     - 3,929
     - 57.1%
   * - 0c45fa7, second pass
     - rfc_top
     - final and GDS (sign-off misses hold at FF, the front end's abstract, slew and port skew)
     - +16.5
     - 0
     - -5.3
     - 0
     - 0 router, 0 KLayout
     - 24,347
     - 4,394
     - 

   * - 3df63b8, third pass
     - rfc_coder
     - final and GDS (SIGNOFF PASS)
     - +36.2
     - 0
     - +7.3
     - 0
     - 0 router, 0 KLayout
     - 20,514
     - 2,580
     - 53.3%
   * - 3df63b8, third pass
     - rfc_frontend
     - final and GDS (SIGNOFF PASS)
     - +58.0
     - 0
     - +1.6
     - 0
     - 0 router, 0 KLayout
     - 25,414
     - 3,915
     - 56.9%

   * - 3df63b8, third pass, first top
     - rfc_top
     - final and GDS (sign-off misses port skew on 2 chain-end registers and one clock pin's slew)
     - +89.7
     - 0
     - +2.3
     - 0
     - 0 router, 0 KLayout
     - 24,869
     - 4,440
     - 77.7% (partitions count as macros)
   * - 2da7c0b, third pass, second top
     - rfc_top
     - final and GDS (SIGNOFF PASS)
     - +87.7
     - 0
     - +4.8
     - 0
     - 0 router, 0 KLayout
     - 25,062
     - 4,453
     - 77.7% (partitions count as macros)
   * - 45a1e4b to bc8d8cc, ECO layout
     - rfc_coder_eco
     - final and GDS (SIGNOFF OPEN on the frozen layers M5, V5 and M6)
     - +7.0
     - 0
     - +5.5
     - 
     - 0 router
     - 20,549
     - 
     - 
   * - 598d5cc, top rebuild with the reset crossing
     - rfc_top
     - final and GDS (SIGNOFF PASS)
     - +78.9
     - 0
     - +5.1
     - 0
     - 0 router, 0 KLayout
     - 24,478
     - 4,421
     - 77.7% (partitions count as macros)
   * - e2d6fff, ECO layout run 8
     - rfc_coder_eco
     - final and GDS (SIGNOFF PASS)
     - +6.3
     - 0
     - +5.5
     - 
     - 0 router
     - 20,549
     - 2,583
     - 
   * - 123074c, empty-folder build
     - rfc_top
     - final and GDS (SIGNOFF PASS)
     - +76.3
     - 0
     - +4.6
     - 0
     - 0 router, 0 KLayout
     - 24,478
     - 4,421
     - 77.7% (partitions count as macros)
   * - 31d5d30, top rebuild with the read hold
     - rfc_top
     - final and GDS (SIGNOFF PASS)
     - +115.7
     - 0
     - +5.6
     - 0
     - 0 router, 0 KLayout
     - 24,645
     - 4,433
     - 77.7% (partitions count as macros)
   * - 9555d78, release 1.1, empty-folder build
     - rfc_top
     - final and GDS (SIGNOFF PASS)
     - +115.7
     - 0
     - +4.6
     - 0
     - 0 router, 0 KLayout
     - 24,645
     - 4,433
     - 77.7% (partitions count as macros)
   * - 58124bb, release 1.2, empty-folder build
     - rfc_top
     - final and GDS (SIGNOFF PASS)
     - +56.7
     - 0
     - +2.7
     - 0
     - 0 router, 0 KLayout
     - 24,616
     - 4,429
     - 77.7% (partitions count as macros)
   * - 66cbcff, top build in a folder of its own (release 1.2's partitions)
     - rfc_top
     - final and GDS (not signed off)
     - +68.5
     - 0
     - +5.7
     - 0
     - 0 router
     - 26,445
     - 4,561
     - 77.8% (partitions count as macros)
   * - 66cbcff, release 1.3, empty-folder build
     - rfc_top
     - final and GDS (SIGNOFF PASS)
     - +70.4
     - 0
     - +7.3
     - 0
     - 0 router, 0 KLayout
     - 26,445
     - 4,561
     - 77.8% (partitions count as macros)
   * - cc32cf5, release 1.4, empty-folder build
     - rfc_coder
     - final and GDS (SIGNOFF PASS)
     - +32.2
     - 0
     - +5.7
     - 0
     - 0 router, 0 KLayout
     - 18,970
     - 2,471
     - 52.2%
   * - cc32cf5, release 1.4, empty-folder build
     - rfc_frontend
     - final and GDS (SIGNOFF PASS)
     - +62.8
     - 0
     - +7.7
     - 0
     - 0 router, 0 KLayout
     - 24,810
     - 3,882
     - 56.6%
   * - cc32cf5, release 1.4, empty-folder build
     - rfc_top
     - final and GDS (SIGNOFF OPEN on the pending goal)
     - +44.2
     - 0
     - +6.8
     - 0
     - 0 router, 0 KLayout
     - 23,728
     - 4,387
     - 77.6% (partitions count as macros)
   * - cc32cf5, top build in a folder of its own (release 1.4's partitions)
     - rfc_top
     - final and GDS (not signed off; byte for byte the release's)
     - +44.2
     - 0
     - +6.8
     - 0
     - 0 router
     - 23,728
     - 4,387
     - 77.6% (partitions count as macros)
   * - 9989cf7, release 1.5, one build folder (partitions as release 1.4's)
     - rfc_top
     - final and GDS (SIGNOFF FAIL in slack: hold -3.5 ps at SS; run stopped in its DRC)
     - +52.2
     - 0
     - +5.5 at FF, -9.2 at SS (flow)
     - 0
     - 0 router
     - 23,824
     - 4,386
     - 77.6% (partitions count as macros)
   * - bfa9c60, release 1.5, the first layout's routed top through the new eco stage
     - rfc_top
     - final and GDS (SIGNOFF OPEN on the size goal alone; the ECO top built on it SIGNOFF FAIL on the levels check alone)
     - +52.3
     - 0
     - +6.8 at FF, +23.6 at SS (flow)
     - 0
     - 0 router
     - 23,825
     - 4,386
     - 77.6% (partitions count as macros)
   * - 4feb86b, release 1.5, every level from an empty build folder
     - rfc_top
     - final and GDS (SIGNOFF OPEN on the size goal alone; the ECO top built on it SIGNOFF PASS)
     - +52.3
     - 0
     - +7.8 at FF, +29.3 at SS (sign-off)
     - 0
     - 0 router
     - 23,825
     - 4,386
     - 77.6% (partitions count as macros)

Records:

- Sizing of the front end's lanes (sizing.rst) sets LANES to 4 from the first placed counts.
- Bench bring-up (bench-bringup.rst) gives the three faults that the first whole-RTL bench runs
  showed and their fixes.
- First routed coder (coder-route.rst) gives the clock tree, routing and extraction of a coder.
- Trial placement (trial-placement.rst) gives each level's placed timing, its worst paths and
  the range loop of review finding R9.
- Top clock tree trials (top-clock-tree.rst) give the balance of the partitions' clock pins and
  the stitching by clock-gate branch.
- First full pass (first-pass.rst) gives every level's route, sign-off run, own scripts and flat
  timing.
- Second pass of the partitions (second-pass.rst) gives the grid, port-register and slew changes
  and the partitions' new sign-off runs.
- Hold repair after routing (hold-eco.rst) gives the front end's hold swaps, the check's refusals
  and both partitions' sign-off runs after them.
- Second pass of the top (top-second-pass.rst) gives the top's rebuild, its sign-off run, flat
  timing and the project's own scripts on this pass's netlists.
- Clock tree balance (clock-tree.rst) gives the cause of the partitions' hold buffers, the tree
  trials and the gate and macro balancing that the third pass builds with.
- Third pass (third-pass.rst) gives every level's rebuild from an empty build folder with that
  change, and its sign-off runs.
- ECO layout (eco-layout.rst) gives the ECO coder's patch, its placement and routing on the base
  coder, the threshold swaps, the attempts on the frozen layers and run 8, which keeps them.
- Top rebuild with the reset crossing (reset-crossing.rst) gives the RTL change for the two
  failing reset runs, the top's rebuild on the third pass's partitions, the top-only repair of
  what its first sign-off run read, and the sign-off runs and own scripts that followed.
- ECO function (eco-function.rst) gives the ECO revision's patch and synthesis, its vectors, the
  bench, mutation and coverage runs of both ECO configurations, and each revision's vectors on the
  other revision.
- Build and sign-off from an empty folder (clean-build.rst) gives make signoff on a fresh clone of
  commit 123074c, which repeats the third pass's partitions byte for byte, with its sign-off runs,
  own scripts and release runs.
- Top rebuild with the read hold after an abort beat (reset-stall.rst) gives the reset_stall run's
  failure, the one-line RTL change that closes it, the top's rebuild and its sign-off runs.
- Release 1.1 from an empty folder (release-1.1.rst) gives make signoff on a fresh clone of
  commit 9555d78, its sign-off and release runs and own scripts, and the reset_stall_fab failure on
  that RTL, with the change that closes it on RTL.
- Release 1.2 from an empty folder (release-1.2.rst) gives make signoff on a fresh clone of
  commit 58124bb, whose top carries that change, with its sign-off and release runs and own
  scripts.
- Repeatability of the top's layout (top-repeat.rst) gives the tree-stage steps that differed
  between two runs from one database, the two causes (mirroring after the threaded hold repair,
  and the port registers' order) and the stages compared before and after.
- Hold margin at the top (top-hold.rst) gives the shared receive branches, the global route's
  hold margin and the strict final swaps, with the trials and the top's figures before and after.
- Release 1.3 from an empty folder (release-1.3.rst) gives make signoff on a fresh clone of
  commit 66cbcff, with its sign-off and release runs and own scripts.
- Cell classes and hold buffers (cell-classes.rst) gives release 1.3's placed cells by class,
  level, copy and unit, and the trace of its hold buffers to the loads and launches that need them.
- Hold buffers at their causes (hold-recovery.rst) gives the trials of the kit's delay cells, the
  macro clocks' lead, the top's margins by endpoint class, the mending after routing against
  sign-off's port references and the swaps that are kept only when they help.
- Release 1.4 from an empty folder (release-1.4.rst) gives make signoff on a fresh clone of
  commit cc32cf5, with its sign-off and release runs, own scripts, the cell classes and power of
  releases 1.3 and 1.4 side by side, the margins and the top's second build.
- Release 1.5 (release-1.5.rst) gives the mend of the abort beat after a reset of clk_core that
  follows a reset of clk_fab, the layout of its top, whose sign-off failed on one hold endpoint at
  SS, the cause of the stop of an eco stage that read hold at every corner, and the top laid out
  again by the eco stage that reads every corner and routes again the nets of the pins that stop
  its route, with its sign-off runs and own scripts, and the build of every level from an empty
  folder, with its sign-off runs, release runs and own scripts.

The layout pictures of the placed levels are in images/.
