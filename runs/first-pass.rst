First full pass
===============

Every level was built from synthesis to GDS by make (``make THREADS=4 final-rfc_coder``,
``make THREADS=8 final-rfc_frontend``, then ``make THREADS=8 final-rfc_top``, which first writes the
partitions' views from their routed databases), and each level had a whole ``signoff run`` in both
modes, func and shift, with the partitions recorded in runs/signoff.csv. Timing is on extracted
parasitics with 5% derate. The SRAM macros have a typical view only, with 10% derate, so every
figure on a path through them is an estimate.

Three changes went into this pass before its partitions were routed. Synchronous resets became a
gate of their own ahead of each flop, since abc had merged the reset of the coder's packer bit
into logic that stayed unknown in a four-state simulation. The coder's R1 and R2 assertions wait
for a first reset, since gate-level simulation of the other levels runs the coders' RTL from a
random start. Chains are stitched one clock-gate branch after another (runs/top-clock-tree.rst).

Partitions
----------

.. list-table::
   :header-rows: 1

   * - stage
     - coder setup (ps)
     - coder hold (ps)
     - coder cells
     - front end setup (ps)
     - front end hold (ps)
     - front end cells
   * - detailed placement, ideal clocks
     - +5.3
     - +24.8
     - 18,290
     - +191.7
     - +27.8
     - 23,507
   * - clock tree
     - +13.6
     - +8.1
     - 22,456
     - +2.5
     - +8.6
     - 26,023
   * - global route
     - +7.0
     - +10.3
     - 22,472
     - +3.3
     - +7.9
     - 26,035
   * - final, extracted
     - +31.3
     - +4.4
     - 22,472
     - +47.4
     - +0.0
     - 26,035

Setup is at SS and hold at FF. Both routes ended with no router violation, no unrouted net and no
antenna violation. The coder took 3,759 hold buffers and the front end 1,659. Detailed routing took
47 minutes on four threads for the coder and 54 minutes on eight for the front end.

Sign-off of the partitions
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - rfc_coder
     - rfc_frontend
   * - verdict
     - FAIL, ir
     - OPEN, clocks
   * - setup, func, SS
     - +31.3 ps
     - +49.9 ps
   * - hold, func, FF
     - +5.6 ps
     - +0.03 ps
   * - setup, shift, SS
     - +6,697 ps
     - +6,540 ps
   * - mean clock arrival, SS
     - 367 ps
     - 441 ps
   * - port-register skew, SS
     - 49.3 ps (at most 62.5)
     - 92.9 ps, 188 of 385 port registers over
   * - power, load window, TT
     - 40.2 mW, 34.1 mW of it the SRAMs
     - 28.8 mW, 23.8 mW of it the SRAMs
   * - static drop
     - 0.571% on VDD, 0.528% on VSS (at most 0.5%)
     - 0.346%
   * - DRC, LVS
     - clean
     - clean
   * - mutants caught
     - 28 of 30, 16 of 20 in control logic
     - 27 of 30, 16 of 20
   * - coverage
     - 100% of lines and branches
     - 100% of lines and branches

The coder's drop peaks at the supply pins of SRAM u_w2 (61.9, 77.1 um): it is fed over its 17 M6
pin shapes, and the power check counts the SRAM models' own internal power besides the
specification's 1.5 mW, so the SRAMs draw 34.1 mW of the coder's 40.2 mW. The macro straps on M5
(0.12 um wide at a 2.16 um pitch) are the part to widen. The coder's run was made before its row
stood in signoff/pending, which is why its verdict reads FAIL and not OPEN.

The front end's port registers spread from the mean clock arrival by up to 92.9 ps at SS, because
its clock gates sit at different depths and the tree builder balances the gated branches only
coarsely (skew 194 ps at SS). Its hold slack at FF, +0.03 ps, leaves nothing for the 4 to 6 ps that
flat timing can read worse inside a block.

Own scripts on the partitions
-----------------------------

.. list-table::
   :header-rows: 1

   * - script
     - rfc_coder
     - rfc_frontend
   * - scan shift (make scan-flush)
     - pass, 4 chains of 625 and 626 flops
     - pass, 4 chains of 1,315 and 1,316 flops
   * - four-state reset
     - pass, 1,120 cycles
     - pass, 801 cycles
   * - SLVT share
     - 0.6% (145 of 22,472)
     - 0%
   * - range loop, SS (review finding R9)
     - +49.6 ps, 16 registers
     -
   * - idle power, standard cells
     - 0.221 mW idle against 6.06 mW load
     - 0.191 mW idle against 5.05 mW load

Over four coders and the front end, idle standard-cell power is 3.7% of load (1.075 against
29.27 mW), from the power check's runs over the workload's idle and load windows.

The congestion map of the coder's global route (review finding R11) shows the 10 um band east of
INIT about as full as the rest of the core, with a mean of 64.5% against 62.7% on M2 and 43.1%
against 39.0% on M4, the map's per-cell figure of the OpenROAD viewer.

Top
---

The top was built on the partitions' routed views. Its clock tree put each partition's clock pin
behind five or six delay buffers, so that the pin's arrival and the partition's own mean latency
meet the top's mean register arrival at SS:

::

   u_coder0: pin 454.8 ps and 371.6 ps inside against the top's 822.4 ps, 6 delay buffers
   u_frontend: pin 367.3 ps and 451.5 ps inside against the top's 822.4 ps, 6 delay buffers

The views' midpoints (371.6 and 451.5 ps) lie within 5 and 10 ps of the mean arrivals that the
partitions' own sign-off runs measured (367 and 441 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells
     - other
   * - detailed placement, ideal clocks
     - +166.2
     - +36.9
     - 21,494
     - global-route estimate 11.05% of the tracks, no overflow
   * - clock tree
     - +58.8
     - +7.5
     - 24,308
     - before repair +57.9 and -57.7; 1,472 hold buffers
   * - global route
     - +11.1
     - +5.3
     - 24,441
     - 12.13% of the tracks, no overflow; 1,604 hold buffers
   * - final, extracted
     - +26.4
     - +1.6
     - 24,441
     - no router violation, no unrouted net

The whole design then holds 140,364 placed cells (four coders of 22,472, the front end's 26,035 and
the top's 24,441), against the about 112,000 of the specification. The hold buffers account for
18,327 of them (3,759 in each coder, 1,659 in the front end, 1,604 in the top), and the partitions'
clock skew, which they follow, is the first thing to reduce.

Detailed routing of the top took 125 minutes on eight threads, the longest stage of the pass: its
first pass ended with 11,770 violations after 31 minutes, and the next passes left 1,707, 1,011,
56, 1, 1 and then no violation, the first three of them about 30 minutes each. The GDS merges the
partitions' layouts. The three SRAM masters have no layout in the kit and stay empty cells.

Along the spine between the partition rows (review finding R10), the global route has no overflow.
The OpenROAD viewer's congestion map reads the spine fuller than the rest of the top on the layers
that carry its buses (means of 70.3% against 44.8% on M2, 62.7% against 34.4% on M4 and 66.6%
against 41.0% on M6, with the cells over the partitions left out). Where the detailed router's
violations lie has not been read yet.

Sign-off of the top
-------------------

The top's whole run (``signoff run signoff/rfc_top.toml -j 6 --record``, on the same final database,
with the partitions' reports of their own runs) ended after 108 minutes with SIGNOFF FAIL. DRC took
6,495 s of it over 217 of the die's 1,085 windows. The top's figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - verdict and figure
   * - drc
     - FAIL: 609,513 markers in rules that stock blocks also break are not judged, and the rest lie
       in front-end layers where the misplaced coder copies overlap the front end (79,209 of
       GATE.S.3, 38,446 of LIG.LISD.S.9A and 42 more rules)
   * - lvs
     - OPEN: u_coder1, u_coder2 and u_coder3, the copies placed MY, MX and R180, are not at their
       places in the streamed GDS, so the connections were not traced
   * - ir
     - OPEN: 3.14% on VDD and 3.01% on VSS against 1.5%, worst at u_coder1, fed over the 16 M9 pin
       shapes
   * - electrical
     - OPEN: 14 pins over their slew limit at SS, worst 399 ps against 320 ps at the output of
       _19657_ and 369 ps at the enable of the output data gate
   * - clocks
     - OPEN: port registers up to 64.2 ps from the mean clock arrival at SS (at most 62.5 ps), 28 of 335
   * - levels
     - OPEN: both partitions' own runs are OPEN

Setup and hold slack passed in both modes at every corner (36 items, setup +26.4 ps at SS and hold
+0.5 ps at FF), as did equivalence, the netlist's match with the RTL, crossings, structure, the
bench, coverage, mutants, gate-level simulation, placement, grid, routing, power (191.8 mW with
the partitions at the power of their own runs), the SDC and the port budgets of the constraints.

The misplaced copies came from the stream, not from the layout. flow/stream.py gave KLayout the
partitions' LEFs by paths relative to the working folder, which KLayout resolves from the DEF's
folder, so it found no macro and turned each copy about an empty cell's origin. The DRC markers
follow from the overlap. The stream now passes absolute paths and compares each block's streamed
box with the DEF's, a comparison that fails on the old relative paths with this top's DEF.
Streamed again by the corrected script from the same DEF, the top's GDS passed the lvs check alone
(``--only lvs`` of a copy of the configuration pointing at that GDS, 1,216 s, 7 of 7 items). Its
DRC has not been run again.

The drop at both levels comes from how the analysis feeds a macro: at the middle of each of its
supply pins. The nearest M7 strap stood 1.5 um from that point along a 0.288 um M6 pin in the top,
and the nearest M5 strap up to 1.3 um along a 0.096 um M4 pin in the coder. The grids now put a
VSS and VDD strap pair astride each pin's middle (flow/partition_grid.tcl, flow/rfc_top/grid.tcl).
The new grids' drop has not been measured by sign-off yet.

Flat timing
-----------

``make flat-timing-fault``, with the coder's capacitances twenty times too large, failed as it
must (setup -1,902.8 ps at SS). ``scripts/flat_timing.tcl`` linked the three final netlists and their parasitics in sta, one corner
and mode a session, with two threads each and about four minutes a run. Every path through a
partition copy's pins meets setup and hold:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - judged setup (ps)
     - judged hold (ps)
     - whole design setup (ps)
     - whole design hold (ps)
   * - SS, func
     - +406.3
     - +34.6
     - +26.4
     - +16.7
   * - FF, func
     - +625.8
     - +2.5
     - +444.4
     - -8.9
   * - TT, func
     - +545.7
     - +14.5
     - +308.5
     - +0.2
   * - SS, shift
     - +6,360.2
     - +100.1
     - +893.3
     - +38.8
   * - TT, shift
     - +6,509.1
     - +63.9
     - +1,008.3
     - +22.6
   * - FF, shift
     - +6,603.4
     - +43.4
     - +1,069.8
     - +7.2

The worst hold between levels is the front end's res_raw output into the top's res_raw_q (+2.5 ps
at FF), with the coders' cb_head and cb_valid outputs next (+10.2 to +11.5 ps). The negative
whole-design hold at FF (-8.9 ps) is on the pixel inputs into the top's skid registers, whose
budget counts from the mean arrival of every register of the design in a flat run rather than of
the top's own. The top's own sign-off passes those paths.

Own scripts on the top
----------------------

On the final netlists, the scan shift passed all 25 chains of the top with the partitions linked
(the 20 partition chains, four clk_core chains of 1,796 flops and the clk_fab chain of 168), and the
four-state reset simulation passed with all 47 control outputs known in the 833 cycles judged after release. The
SLVT share is 0.4% over the whole design (583 of 140,364 cells, the coder counted four times). The
idle power of the top's own cells has not been measured yet, so the design's idle share stands at
3.7% over the partitions alone.
