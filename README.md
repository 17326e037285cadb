# jewelweed-rfc

jewelweed-rfc is the reference frame compressor of an 8K TV decoder SoC. It takes decoded 10-bit
4:2:0 pixels as 4x4 blocks on a 160-bit stream, codes every 64x4 luma tile with its chroma through
an adaptive multi-symbol range coder, and sends the coded tiles, their sizes and status on a 128-bit
AXI4-Stream in a second clock domain. It is built in ASAP7 at 800 MHz as three levels: the top
rfc_top, four copies of the partition rfc_coder and one rfc_frontend, with 28 SRAM macros.

![rfc_top after routing](runs/images/rfc_top_final.png)

Release 1.2 is commit 58124bb. On a fresh clone of it, in an empty build folder with an empty
HOME, `make -j3 signoff SIGNOFF_FLAGS=--record` built every level of both revisions, ended in
SIGNOFF PASS at rfc_coder, rfc_frontend, rfc_top and rfc_coder_eco, and passed every one of the
project's own scripts that it ran (flat timing, scan shift, four-state, SLVT share, idle power,
final floorplan, review runs, and the jitter, chain, overlap, stall and stall_fab reset runs). The
release runs on that folder then ended in SIGNOFF PASS at rfc_coder, rfc_frontend,
rfc_coder_eco and rfc_top (runs/release-1.2.rst). rfc_top_eco is not signed off: its sign-off
run ends in SIGNOFF OPEN on two 'tool:' rows, and its release run in SIGNOFF FAIL on exactly those
two checks, with 29 passed: its database is the base top's, which the command refuses to compare with itself in
its frozen check (tried again with signoff 1.6d in release 1.2's make signoff), and it therefore
measures no added or moved cells for the eco_cells goal. make's check that the ECO coder's
abstract and the top's synthesis equal the base's stands in for both. The ECO revision (luma
adaptation steps) is laid out on the routed base coder with 35 added cells and no moved cell, and
rfc_coder_eco ends in SIGNOFF PASS with its frozen layers unchanged (runs/eco-layout.rst, run 8).

Release 1.2 carries the crossing's write stop on the clk_core synchronizer of rst_fab_n, which
closes the reset_stall_fab failure that release 1.1's RTL shows (a status record lost when its
request is taken within about five clk_core cycles after rst_fab_n falls): make reset-stall-fab
passes 164 of 164 runs in release 1.2's make signoff. The figures below are release 1.2's. Two
bench runs reach less than review finding R6 and the reset sweep ask for, and stay listed in
signoff/pending. Timing on paths through the SRAM macros rests on their typical-only views and is
an estimate.

| target | specification | measured | run |
|---|---|---|---|
| setup, clk_core, SS | met at 1.25 ns | coder +36.2 ps, front end +58.0 ps, top +56.7 ps (sign-off) | runs/release-1.2.rst |
| setup, clk_fab, SS | met at 1.667 ns | met in the top's sign-off slack check, every mode and corner | runs/release-1.2.rst |
| hold, both clocks | met | coder +7.3 ps, front end +1.6 ps, top +2.7 ps at FF (sign-off) | runs/release-1.2.rst |
| flat timing between levels | met | whole design setup +36.7 ps at SS, hold +1.7 ps at FF (func mode) | runs/release-1.2.rst (make flat-timing) |
| pixel input and output delay | 500 ps | constrained, timed in sign-off at the top | runs/release-1.2.rst |
| m_axis_ delay on clk_fab | 750 ps | constrained, timed in sign-off at the top | runs/release-1.2.rst |
| throughput | 192 cycles a tile | 192 (bench_tile_cycles) | bench run workload |
| cells | about 112,000 placed | 132,086 placed and routed (over; the specification's size section gives what makes them) | make check-slvt, runs/release-1.2.rst |
| hold buffers | about five for each macro input | 9,535 over the design (coder 1,723, front end 1,008, top 1,635), against 16,196 in the partitions alone before | runs/clock-tree.rst, runs/third-pass.rst, the top's final report in release 1.2 |
| clock skew in a partition | about 60 ps at SS | coder 45.8 ps, front end 64.6 ps (sign-off clock_skew) | runs/third-pass.rst |
| SRAM macros | 28 | 28 | |
| starting utilization | coder 50%, front end 53% | 50.1%, 53.3% | scripts/check_floorplan.tcl |
| channels between partitions | at most 12 um | 10.01 and 9.92 um | scripts/check_floorplan.tcl |
| top aspect | about 1.6:1 | 1.64:1 | scripts/check_floorplan.tcl |
| SLVT share | at most 25% of cells | 0.2% over the design (coder 0.4%, front end 0.0%, top 0.0%) | make check-slvt, runs/release-1.2.rst |
| idle power | at most 15% of full load | 8.9% over the four coders, the front end and the top's own cells (load 31.7 mW, idle 2.8 mW) | scripts/idle_power.py, runs/release-1.2.rst |
| static IR drop | at most 2% a rail (0.5% a partition, 1.5% top) | coder 0.313%, front end 0.353%, top 0.999% (sign-off) | runs/release-1.2.rst |
| port-register skew | ASAP7: 5% of the period | coder 23.6 ps, front end 44.5 ps, top 46.0 ps clk_core and 20.0 ps clk_fab (sign-off) | runs/release-1.2.rst |
| ECO cells added and moved | at most 400 in the coder | 35 (sign-off eco_cells of rfc_coder_eco) | runs/eco-layout.rst |

RTL freeze is declared at commit 5a07685. From there on an RTL change needs a reason from a report,
a review or a failing test, given in its commit message, and CI checks coverage. Three changes came
after it: commit 06ddd7f, for the failing reset-chain and reset-overlap runs, commit 31d5d30, for
the failing reset-stall run, and commit 2c7a76a, for the failing reset-stall-fab run. Release 1.2
is the first release with all three.

## Releases

| release | commit | how it was built | release runs |
|---|---|---|---|
| 1.2 | 58124bb | one make signoff in an empty folder of a fresh clone, empty HOME (runs/release-1.2.rst) | SIGNOFF PASS at rfc_coder, rfc_frontend, rfc_top and rfc_coder_eco; rfc_top_eco SIGNOFF FAIL on exactly the frozen and goals checks of its two 'tool:' rows, 29 checks passed |
| 1.1 | 9555d78 | one make signoff in an empty folder of a fresh clone, empty HOME (runs/release-1.1.rst) | SIGNOFF PASS at rfc_coder, rfc_frontend, rfc_top and rfc_coder_eco; rfc_top_eco stopped, since its 'tool:' rows stay open |
| 1.0 | c172388 | make in a folder that held the earlier passes | SIGNOFF PASS at rfc_coder, rfc_frontend, rfc_top and rfc_coder_eco; rfc_top_eco SIGNOFF FAIL on exactly the frozen and goals checks of its two 'tool:' rows, 29 checks passed |

rfc_top_eco cannot pass a release run while its two 'tool:' rows stay open, so each release goes
on from the ECO top's database as built, with make's abstract and synthesis equality check
standing in for those two items. Release 1.0 predates the reset_stall run, whose failure on its RTL
commit 31d5d30 closed. Release 1.1 predates the reset_stall_fab run, whose failure on its RTL
commit 2c7a76a closed, and which release 1.2 passes. The test command `.ci/run` passed in CI on
release 1.2's commit 58124bb (1,006 s), and again on a fresh clone with an empty HOME on commit
50effe6, which records release 1.2 (1,058 s, exit 0).

## Using it

`make ci` is the test command. It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at every level and `--only lock,design,bench` on both ECO
configurations, the flow through global placement of the coder, the floorplan and scan check with a
planted fault, and `signoff run --early` on every level.

`make views-LEVEL` builds a level to its routed database, GDS and hand-off views (the top first
builds the partitions and their views, and make redoes a stage only when the content of its inputs
changes). `make views-rfc_coder_eco` lays out the ECO on the routed base coder, and `make
views-rfc_top_eco` binds the routed base top's four coders to the ECO coder's abstract, in a
database of its own that is checked to hold the base top's instances, nets, pins and wires
unchanged. `make handoff` writes every level of
both revisions into build/handoff/base and build/handoff/eco (database, GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and the SDC of each mode, with a manifest). `make signoff` does all of that,
runs `signoff` on the three base levels and both ECO levels, and runs the project's own scripts
(flat timing, scan shift, four-state reset, SLVT share, idle power, the final floorplan check, the
jitter, chain, overlap, stall and stall_fab reset runs, the reset sweep at every clk_core cycle
and the review runs). In a parallel make (`make -j3 signoff`)
each level's sign-off starts once its views are built, a top's after its partitions' runs, and the
scripts that read layouts once both revisions are built. A failed run or script is listed in
build/signoff.failed and fails the target after the rest have run. `make signoff
SIGNOFF_FLAGS=--record` records the figures in runs/signoff.csv, and `make release` then runs
`signoff run --release` on every configuration. Each level's layout stages run at a pinned thread
count (THREADS_rfc_coder and THREADS_rfc_frontend 7, THREADS_rfc_top 10), since a layout repeats
exactly only at a fixed count. It takes hours and runs outside CI. `make cases` and `make eco-cases`
regenerate the bench's vectors from the model. doc/integration.rst is for the SoC's integration.

The project needs the machine's `signoff` command (its sign-off), Yosys with read_slang, OpenROAD
and its sta, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and Python 3 with NumPy and pytest; `.ci/run` installs pytest.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of every level, one module a file; rtl/macro/ holds the SRAM models for simulation |
| model/ | the bit-exact reference encoder and decoder, and its tests |
| tb/, tests/ | the self-checking top-level bench, its vectors and their generator, and planted faults |
| constraints/ | SDC by level and mode |
| flow/ | one Yosys or OpenROAD script a stage, and each level's floorplan settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, the locked limits and open items |
| doc/ | specification, interface, design review, integration notes and test plan |
| runs/ | run table, run records and layout pictures |
