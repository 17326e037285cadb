# jewelweed-rfc

jewelweed-rfc is the reference frame compressor of an 8K TV decoder SoC. It takes decoded 10-bit
4:2:0 pixels as 4x4 blocks on a 160-bit stream, codes every 64x4 luma tile with its chroma through
an adaptive multi-symbol range coder, and sends the coded tiles, their sizes and status on a 128-bit
AXI4-Stream in a second clock domain. It is built in ASAP7 at 800 MHz as three levels: the top
rfc_top, four copies of the partition rfc_coder and one rfc_frontend, with 28 SRAM macros.

![rfc_top after routing, release 1.5](runs/images/rfc_top_1.5_final.png)

Release 1.5 carries the mend of the abort beat that a reset of clk_core alone lost when rst_core_n
fell just after the rise of rst_fab_n (commit 37c1b64, checked by the reset-order run). Its
partitions and ECO coder are laid out as in release 1.4, with release 1.4's sign-off figures. Its
top is laid out on them with the eco stage of commit bfa9c60, which reads hold at FF, TT and SS
and, where the hold cells' route stops on a pin without an access point (DRT-1231), starts it
again in a new session with that pin's net routed from scratch as well. Every level of both
revisions was built from an empty build folder at commit 4feb86b, whose flow and RTL are those of
commit bfa9c60, level by level on a new machine (runs/release-1.5.rst, section Build from an empty
folder). There rfc_coder, rfc_frontend, rfc_coder_eco and rfc_top_eco end in SIGNOFF PASS in their
recorded runs, rfc_top in SIGNOFF OPEN on its one open item, the design-size goal (28 checks
passed, slack and DRC among them), and every one of the project's own scripts passes, flat timing
at every corner in both modes among them. The table below still gives release 1.4's figures;
release 1.5's top figures are in its record.

Release 1.4 is commit cc32cf5. On a fresh clone of it, in an empty build folder with an empty
HOME, `make -j3 signoff SIGNOFF_FLAGS=--record` built every level of both revisions in 18,371 s
and ended with exit status 0: SIGNOFF PASS at rfc_coder, rfc_frontend, rfc_coder_eco and
rfc_top_eco, and SIGNOFF OPEN at rfc_top, whose one open item is the design-size goal
all_levels_cells of signoff/pending (108,649 against at most 101,416). Every one of the project's
own scripts passed (flat timing over the whole design, scan shift, four-state, SLVT share, idle
power, the cell census by class, final floorplan, review runs, and the jitter, chain, overlap,
stall, stall_fab and full reset sweep runs). The release runs ended in SIGNOFF PASS at rfc_coder,
rfc_frontend and rfc_coder_eco; rfc_top_eco's release run ended in SIGNOFF PASS (31 checks), and rfc_top's, which cannot pass while its size goal is open, was stopped in its DRC before it ended (runs/release-1.4.rst).

Release 1.4 takes hold buffers back at their causes (runs/hold-recovery.rst): the kit's hold cells
HB1xp67 to HB4xp67 serve hold repair alone, the coder's SRAMs are clocked 75 ps ahead of its
registers, the top's global route repairs hold with a margin for each class of endpoint, and the
stage after routing mends what is left with delay cells and swaps, judged against the port
references that sign-off takes at FF. The design places 124,418 cells against release 1.3's
133,915, with 1,994 hold buffers against 11,494 (coder 179 a copy, front end 404, top 874), at
power within 2% of release 1.3's at every level (runs/cell-classes.rst, runs/release-1.4.rst).
The margins of setup +25 ps at SS and hold +5 ps at FF (the ECO coder's setup +6.3 ps) are goals
of every sign-off configuration, and every configuration meets them.

The ECO top is built on a database of its own: the routed base top with its four coders bound to
the ECO coder's abstract, checked in the same session to hold every instance, net, pin, wire and
via of the base. Its frozen check passes with no cell added or moved (eco_cells 0). The ECO
revision (luma adaptation steps) is laid out on the routed base coder with 35 added cells and no
moved cell, and rfc_coder_eco passes with its frozen layers unchanged (runs/eco-layout.rst, run
8).

The layout repeats: a second build of the top from commit cc32cf5 in a folder of its own, on the
release's partitions, gave a 6_final.odb and a GDS byte for byte the release's, as were its
database after every stage; the release's partitions and top are also byte for byte those of the
build of commit adbe8b2 in another folder. The figures below are release 1.4's. Timing on paths
through the SRAM macros rests on their typical-only views and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| setup, clk_core, SS | met at 1.25 ns | coder +32.2 ps, front end +62.8 ps, top +44.2 ps, ECO coder +13.5 ps (sign-off) | runs/release-1.4.rst |
| setup, clk_fab, SS | met at 1.667 ns | met in the top's sign-off slack check, every mode and corner | runs/release-1.4.rst |
| hold, both clocks | met | coder +5.7 ps, front end +7.7 ps, top +6.8 ps at FF, both modes (sign-off) | runs/release-1.4.rst |
| flat timing, whole design | met | setup +32.6 ps at SS, hold +6.8 ps at FF, in both modes, the top's ports included | runs/release-1.4.rst (make flat-timing) |
| pixel input and output delay | 500 ps | constrained, timed in sign-off at the top | runs/release-1.4.rst |
| m_axis_ delay on clk_fab | 750 ps | constrained, timed in sign-off at the top | runs/release-1.4.rst |
| throughput | 192 cycles a tile | 192 (bench_tile_cycles) | bench run workload |
| cells | about 112,000 placed | 124,418 placed and routed (over; the specification's size section gives what makes them) | make cell-classes, runs/release-1.4.rst |
| hold buffers | about five for each macro input | 1,994 over the design (coder 179, front end 404, top 874), against 11,494 in release 1.3 | runs/release-1.4.rst, runs/hold-recovery.rst |
| clock skew in a partition | about 60 ps at SS | coder 46.9 ps, front end 63.5 ps (sign-off clock_skew) | runs/release-1.4.rst |
| SRAM macros | 28 | 28 | |
| starting utilization | coder 50%, front end 53% | 50.1%, 53.3% | scripts/check_floorplan.tcl |
| channels between partitions | at most 12 um | 10.01 and 9.92 um | scripts/check_floorplan.tcl |
| top aspect | about 1.6:1 | 1.64:1 | scripts/check_floorplan.tcl |
| SLVT share | at most 25% of cells | 0.4% over the design (coder 0.6%, front end 0.0%, top 0.0%) | make check-slvt, runs/release-1.4.rst |
| idle power | at most 15% of full load | 8.6% over the four coders, the front end and the top's own cells (load 31.1 mW, idle 2.7 mW) | scripts/idle_power.py, runs/release-1.4.rst |
| static IR drop | at most 2% a rail (0.5% a partition, 1.5% top) | coder 0.313%, front end 0.353%, top 0.996% (sign-off) | runs/release-1.4.rst |
| port-register skew | ASAP7: 5% of the period | coder 30.9 ps, front end 45.0 ps, top 53.4 ps clk_core and 19.1 ps clk_fab (sign-off) | runs/release-1.4.rst |
| ECO cells added and moved | at most 400 in the coder | 35 (sign-off eco_cells of rfc_coder_eco), 0 at the ECO top | runs/eco-layout.rst, runs/release-1.4.rst |

RTL freeze is declared at commit 5a07685. From there on an RTL change needs a reason from a report,
a review or a failing test, given in its commit message, and CI checks coverage. Four changes came
after it: commit 06ddd7f, for the failing reset-chain and reset-overlap runs, commit 31d5d30, for
the failing reset-stall run, commit 2c7a76a, for the failing reset-stall-fab run, and commit
37c1b64, for the abort beat that a reset of clk_core alone lost when it fell within about 3 ns of
the rise of rst_fab_n (the reset-order run). Releases 1.2 to 1.4 carry the first three, and
release 1.5 all four.

## Releases

| release | commit | how it was built | release runs |
|---|---|---|---|
| 1.5 | 4feb86b (flow and RTL of bfa9c60) | level by level in an empty build folder of a new machine (runs/release-1.5.rst) | SIGNOFF PASS at rfc_coder, rfc_frontend, rfc_coder_eco and rfc_top_eco; none at rfc_top (its recorded run SIGNOFF OPEN on its size goal) |
| 1.4 | cc32cf5 | one make signoff in an empty folder of a fresh clone, empty HOME (runs/release-1.4.rst) | SIGNOFF PASS at rfc_coder, rfc_frontend, rfc_coder_eco and rfc_top_eco; rfc_top's stopped before it ended (it cannot pass while its goal is open) |
| 1.3 | 66cbcff | one make signoff in an empty folder of a fresh clone, empty HOME (runs/release-1.3.rst) | SIGNOFF PASS at rfc_coder, rfc_frontend, rfc_top, rfc_coder_eco and rfc_top_eco |
| 1.2 | 58124bb | one make signoff in an empty folder of a fresh clone, empty HOME (runs/release-1.2.rst) | SIGNOFF PASS at rfc_coder, rfc_frontend, rfc_top and rfc_coder_eco; rfc_top_eco SIGNOFF FAIL on exactly the frozen and goals checks of its two 'tool:' rows, 29 checks passed |
| 1.1 | 9555d78 | one make signoff in an empty folder of a fresh clone, empty HOME (runs/release-1.1.rst) | SIGNOFF PASS at rfc_coder, rfc_frontend, rfc_top and rfc_coder_eco; rfc_top_eco stopped, since its 'tool:' rows stay open |
| 1.0 | c172388 | make in a folder that held the earlier passes | SIGNOFF PASS at rfc_coder, rfc_frontend, rfc_top and rfc_coder_eco; rfc_top_eco SIGNOFF FAIL on exactly the frozen and goals checks of its two 'tool:' rows, 29 checks passed |

Releases 1.0 to 1.2 built the ECO top's database as a copy of the base top's, which signoff's
frozen check refused to compare with itself, so rfc_top_eco stayed open on two 'tool:' rows there.
Release 1.0 predates the reset_stall run, whose failure on its RTL commit 31d5d30 closed. Release
1.1 predates the reset_stall_fab run, whose failure on its RTL commit 2c7a76a closed. The test
command `.ci/run` passed in CI on release 1.4's commit cc32cf5 (783 s), on a fresh clone of
release 1.3's commit 66cbcff with an empty HOME (725 s, exit 0), and in CI on release 1.2's commit
58124bb (1,006 s).

## Open items

- The eco stage finds the pins that stop its hold cells' route one at a time: each DRT-1231 costs
  a new attempt (about 15 minutes at the top), and a fourth such pin stops the stage. The top of
  release 1.5 needed three attempts. Why the router's first pass takes up those two scan-enable
  nets was not found.
- scripts/handoff.sh judges a level's views by their date against its final database, while make
  redoes a stage by content: where the final stage runs again and writes the same database, the
  views stage is skipped and the hand-off refuses the level as older. A build from an empty folder
  does not meet it (runs/release-1.5.rst).
- rfc_top:goals:all_levels_cells stands in signoff/pending at 108,649 (108,733 on release 1.5's RTL; the
  pending row's text still gives the first figure) against a max of 101,416
  (the figure that stands for 125,000 placed cells). It counts synthesized logic only, so the
  buffers removed in layout leave it as it was, and the coder mapped for area, which met it, broke
  the ECO coder's route on the frozen layers (runs/hold-recovery.rst, signoff/pending).
- rfc_top's release run cannot pass while that goal is open, since a release run bars every open
  item. Release 1.4's release run of rfc_top was stopped in its DRC before it ended, so it has no verdict.
- The design places 124,418 cells against the plan's 112,000 (runs/release-1.4.rst).
- The coder's hold at FF is +5.7 ps in sign-off: above the goal of +5 ps, below its flow's aim of
  6 ps, since the hold cells after routing are picked from Liberty delays at a light load.
- The front end's blk_data inputs keep about two hold buffers a bit, since their budget counts
  from the mean clock arrival with no clock-to-output delay of the top's launching registers.
- The top's tree stage still repairs hold with one margin of 10 ps on placement parasitics, and
  the partitions' global route with one of 10 ps.
- Hold cells after routing are chosen from Liberty delays at a light load, and their new nets have
  no parasitics until the stage extracts again. Their route runs the router over the whole level
  (about ten minutes on a partition), with the clock nets' double-spacing rule taken off in the
  database.
- A hold swap is kept only if its own endpoint improves. A kept LVT capture register can still
  take hold from other endpoints above the worst; no guard on the summed shortfall exists, which
  matters only if LVT capture swaps are widened beyond paths below zero.
- The ECO coder's M4 landing strips are placed without a spacing check of their own; sign-off's
  routing and DRC checks passed on the one strip that releases so far have needed.
- Threshold recovery and downsizing (repair_timing -recover_power) on paths with slack beyond the
  margins was not tried.
- The partitions keep their mirroring after the threaded hold repair, which made the top's tree
  differ from run to run; they have repeated byte for byte in every build so far, and the top
  repeated byte for byte in release 1.4's second build.
- Flat timing names paths inside the partitions only through the whole design's worst, and leaves
  recovery, removal and gating checks to sign-off.
- make reset-sweep covers resets of clk_core alone; the ECO revision's sweep keeps a stride of 13.
- The chain, overlap, stall, stall_fab and order vectors are not in the bench that the mutants run,
  and the mutants listed in the verification plan survive.
- The order run's checks for a resume record or an old-stream beat ahead of the abort beat were
  never reached on either RTL, so they have not been seen to fail. Both RTLs took every step within
  the last clk_fab cycle before the rise of rst_fab_n as overlapping, where either is allowed, and
  rst_fab_n rises at one phase of clk_fab only.
- The clk_fab side decides whether rst_core_n fell after rst_fab_n rose from the two pins'
  samples at one clk_fab edge. Where both change within the flops' setup and resolution window of
  that edge, a fall just after the rise can be taken as overlapping.
- flow/eco_top.tcl reads the ECO coder's abstract with OpenROAD's internal ord::read_lef_cmd; its
  comparison with the base top guards one file, and its fault covers instances and signal wires.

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
(flat timing, scan shift, four-state reset, SLVT share, the cell census by class, idle power, the
final floorplan check, the
jitter, chain, overlap, stall, stall_fab and order reset runs, the reset sweep at every clk_core cycle
and the review runs). In a parallel make (`make -j3 signoff`)
each level's sign-off starts once its views are built, a top's after its partitions' runs, and the
scripts that read layouts once both revisions are built. A failed run or script is listed in
build/signoff.failed and fails the target after the rest have run. `make signoff
SIGNOFF_FLAGS=--record` records the figures in runs/signoff.csv, and `make release` then runs
`signoff run --release` on every configuration. Each level's layout stages run at a pinned thread
count (THREADS_rfc_coder and THREADS_rfc_frontend 7, THREADS_rfc_top 10), since a layout repeats
exactly only at a fixed count. It takes hours and runs outside CI. `make level-power` gives each level's power and leakage at SS and TT. `make cases` and `make eco-cases`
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
