# jewelweed-rfc

jewelweed-rfc is the reference frame compressor of an 8K TV decoder SoC. It takes decoded 10-bit
4:2:0 pixels as 4x4 blocks on a 160-bit stream, codes every 64x4 luma tile with its chroma through
an adaptive multi-symbol range coder, and sends the coded tiles, their sizes and status on a 128-bit
AXI4-Stream in a second clock domain. It is built in ASAP7 at 800 MHz as three levels: the top
rfc_top, four copies of the partition rfc_coder and one rfc_frontend, with 28 SRAM macros.

![rfc_top after routing](runs/images/rfc_top_final.png)

The design is **not signed off**. Every level is built by make from synthesis to GDS. Both
partitions' sign-off runs end in SIGNOFF PASS (runs/second-pass.rst, runs/hold-eco.rst): the
front end's last hold miss was repaired after routing by cell swaps that leave every wire in place.
The top, rebuilt on the partitions of the second pass (runs/top-second-pass.rst), ends in SIGNOFF
FAIL on two items: hold at FF, -5.3 ps on a scan input, and its layout was made with the front end's
abstract from before that repair, so make builds the top again from the floorplan. Its drop, DRC,
LVS and levels now pass; it still misses the slew limit on 5 pins and its port-register skew on one
register. Every miss stands in signoff/pending with its figure. Flat timing across the three
levels, the scan shift through all chains, the four-state reset simulation, the SLVT share and the
idle power passed on this pass's netlists. Timing on paths through the SRAM macros rests on their
typical-only views and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| setup, clk_core, SS | met at 1.25 ns | coder +35.2 ps, front end +64.8 ps, top +16.5 ps (sign-off) | runs/hold-eco.rst, runs/top-second-pass.rst |
| setup, clk_fab, SS | met at 1.667 ns | met in the top's sign-off slack check, every mode and corner | runs/top-second-pass.rst |
| hold, both clocks | met | coder +3.0 ps, front end +1.7 ps at FF (sign-off); top -5.3 ps at FF on 2 endpoints from scan_in[20] (over) | runs/hold-eco.rst, runs/top-second-pass.rst |
| flat timing between levels | met | setup +441.0 ps at SS, hold +8.4 ps at FF, through every partition copy's pins | runs/top-second-pass.rst (make flat-timing) |
| pixel input and output delay | 500 ps | constrained, timed in sign-off at the top | runs/top-second-pass.rst |
| m_axis_ delay on clk_fab | 750 ps | constrained, timed in sign-off at the top | runs/top-second-pass.rst |
| throughput | 192 cycles a tile | 192 (bench_tile_cycles) | bench run workload |
| cells | about 112,000 placed | 139,771 placed and routed over the design (over) | runs/top-second-pass.rst (make check-slvt) |
| SRAM macros | 28 | 28 | |
| starting utilization | coder 50%, front end 53% | 50.1%, 53.3% | scripts/check_floorplan.tcl |
| channels between partitions | at most 12 um | 10.01 and 9.92 um | scripts/check_floorplan.tcl |
| top aspect | about 1.6:1 | 1.64:1 | scripts/check_floorplan.tcl |
| SLVT share | at most 25% of cells | 0.3% over the design (coder 0.5%, front end 0.1%, top 0.0%) | make check-slvt |
| idle power | at most 15% of full load | 7.9% over the four coders, the front end and the top's own cells | runs/top-second-pass.rst (scripts/idle_power.py) |
| static IR drop | at most 2% a rail (0.5% a partition, 1.5% top) | coder 0.313%, front end 0.346%, top 1.00% (sign-off) | runs/hold-eco.rst, runs/top-second-pass.rst |
| port-register skew | ASAP7: 5% of the period | coder 23.2 ps, front end 47.4 ps; top 72.6 ps on one of 335 registers (over) | sign-off clocks, runs/top-second-pass.rst |

RTL freeze is declared at commit 5a07685. From there on an RTL change needs a reason from a report,
a review or a failing test, given in its commit message, and CI checks coverage.

## Using it

`make ci` is the test command. It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at every level, the flow through global placement of the coder,
the floorplan and scan check with a planted fault, and `signoff run --early` on every level. `make
final-LEVEL` builds a level to its routed database and GDS (the top first builds the partitions and
their views), `make handoff` writes every level's hand-off views into build/LEVEL/views (LEF,
Liberty at SS, TT and FF, netlist, SPEF, GDS and the SDC of each mode), and `make signoff` does both,
runs `signoff` at every level and then the project's own scripts (scan shift, four-state reset,
flat timing, SLVT share, idle power, the final floorplan check and the review runs). It takes
hours and runs outside CI. `make cases` regenerates the bench's vectors from the model.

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
