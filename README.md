# jewelweed-rfc

jewelweed-rfc is the reference frame compressor of an 8K TV decoder SoC. It takes decoded 10-bit
4:2:0 pixels as 4x4 blocks on a 160-bit stream, codes every 64x4 luma tile with its chroma through
an adaptive multi-symbol range coder, and sends the coded tiles, their sizes and status on a 128-bit
AXI4-Stream in a second clock domain. It is built in ASAP7 at 800 MHz as three levels: the top
rfc_top, four copies of the partition rfc_coder and one rfc_frontend, with 28 SRAM macros.

![rfc_top after placement](runs/images/rfc_top_placed.png)

The design is **not signed off**. Every level is synthesized with scan and clock gates and placed,
and a trial run took the coder through its clock tree, routing and GDS; the other levels' trees and
routes, the hand-off views and the sign-off runs are still to come. The figures below are from the
placed databases of commit f764c16 (the coder's inputs are unchanged since c8312cc) and from the
bench at the same commit; `runs/` holds the records.

| target | specification | measured | run |
|---|---|---|---|
| setup, clk_core, SS | met at 1.25 ns | +3.6 ps coder, +194.1 ps front end, +122.3 ps top (placed, ideal clocks, estimate) | runs/trial-placement.rst |
| setup, clk_fab, SS | met at 1.667 ns | +198.6 ps (placed, estimate) | runs/trial-placement.rst |
| hold, both clocks | met | coder +1.3 ps at FF after a trial route and extraction; other levels not measured | runs/coder-route.rst |
| pixel input and output delay | 500 ps | constrained; signoff --early passes | make ci-early |
| m_axis_ delay on clk_fab | 750 ps | constrained; signoff --early passes | make ci-early |
| throughput | 192 cycles a tile | 192 (bench_tile_cycles) | bench run workload |
| cells | about 112,000 placed | 114,272 placed before hold buffers (LANES 4) | runs/sizing.rst |
| SRAM macros | 28 | 28 | |
| starting utilization | coder 50%, front end 53% | 50.0%, 53.0% | scripts/check_floorplan.tcl |
| channels between partitions | at most 12 um | 10.01 and 9.92 um | scripts/check_floorplan.tcl |
| top aspect | about 1.6:1 | 1.64:1 | scripts/check_floorplan.tcl |
| SLVT share | at most 25% of cells | 0% | placed reports |
| idle power | at most 15% of full load | not measured | |
| static IR drop | at most 2% a rail (0.5% a partition, 1.5% top) | not measured | |

## Using it

`make ci` is the test command. It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants` at every level, the flow through global placement of the coder, the
floorplan and scan check with a planted fault, and `signoff run --early` on every level. `make place`
builds every level to detailed placement (`make -j2 place` runs two levels side by side),
`make final-rfc_coder` and `make final-rfc_frontend` build a partition to its routed database and
GDS, and `make cases` regenerates the bench's vectors from the model.

The project needs the machine's `signoff` command (its sign-off), Yosys with read_slang, OpenROAD,
Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with NumPy and
pytest; `.ci/run` installs pytest.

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
