Release 1.4 from an empty folder
================================

Release 1.4 takes back the hold buffers of release 1.3 at their causes (run record Hold buffers at
their causes), keeps the margins of setup +25 ps at SS and hold +5 ps at FF as goals of every
sign-off configuration (the ECO coder's setup at +6.3 ps), and is the first release built with
the top's sorted port-register balance (commit 58ec593, run record Repeatability of the top's
layout). Commit cc32cf5 was cloned afresh and built by one command in an empty build folder, with
an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4

It ended with exit status 0 after 18,371 s (03:30 to 08:36 on the build's clock), and no
build/signoff.failed was written. rfc_coder, rfc_frontend, rfc_coder_eco and rfc_top_eco ended in
SIGNOFF PASS, and rfc_top in SIGNOFF OPEN, with every check passed but goals, whose one failing
item, all_levels_cells (108,649 against at most 101,416), is the row of signoff/pending (run
record Hold buffers at their causes, section Design size). Every one of the project's own scripts
passed. The partitions' release runs (``make release-rfc_coder``, ``make release-rfc_frontend``
and ``make release-rfc_coder_eco``, SIGNOFF_CORES=2 each) started once their recorded runs had
ended, in the same folder with the same environment. The machine also ran the second build of the
top (below) and a partial sign-off run on the build of commit adbe8b2 during the build.

Layout
------

The partitions' databases are byte for byte those of the build of commit adbe8b2 (run record Hold
buffers at their causes), whose partition flow is the same; the ECO coder's differs from that
build's by its threshold swaps' margin and its M4 landing strip.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - rfc_coder
     - rfc_frontend
     - rfc_top
   * - stage time, synthesis to views (s)
     - 2,778 (detailed route 1,271, eco 696)
     - 4,395 (detailed route 2,597, eco 897)
     - 7,604 (detailed route 4,352, eco 1,105)
   * - placed cells (routed database)
     - 18,970 (20,514)
     - 24,810 (25,414)
     - 23,728 (26,445)
   * - router violations
     - 0
     - 0
     - 0
   * - setup at SS, sign-off (ps)
     - +32.2 (+36.2)
     - +62.8 (+58.0)
     - +44.2 (+70.4)
   * - hold at FF, sign-off, both modes (ps)
     - +5.7 (+7.3)
     - +7.7 (+1.6)
     - +6.8 (+7.3)
   * - worst slew (ps, at most 320)
     - 230.7 (225.4)
     - 229.2 (258.5)
     - 295.4 (303.5)
   * - clk_core port-register skew at SS (ps, at most 62.5)
     - 30.9 (23.6)
     - 45.0 (44.5)
     - 53.4 (57.9)
   * - clk_fab port-register skew at SS (ps, at most 83.35)
     -
     -
     - 19.1 (21.8)
   * - static IR drop, VDD and VSS
     - 0.313%, 0.296% (0.313%, 0.296%)
     - 0.325%, 0.353% (0.325%, 0.353%)
     - 0.969%, 0.996% (0.971%, 0.999%)
   * - power in the load window (mW)
     - 40.0 (40.1)
     - 28.8 (28.8)
     - 191.3 (191.7)

Release 1.3's figures are in parentheses. The stage times are the build's own, with the machine
shared by up to three levels and the sign-off runs; the eco stage's route of the inserted hold
cells is new in this release. The coder's worst setup path at SS runs from res_data_pin[1] into
u_input.entries[14][13], its worst hold from the port res_data[6] into res_data_pin[6]. The front
end's worst hold, +7.7 ps, runs from blk_data[100] into beat_data[100] (release 1.3: +1.6 ps).

The top's worst setup path at SS runs from u_crossing.u_sync_core.data_out[1] into
u_merge.write_data[102] (+44.2 ps). Its worst hold, +6.8 ps at FF in both modes, runs from the
port scan_in[24] into the scan input of u_crossing.u_sync_fab.stage1[0]. The flow's final report
read +44.2 ps of setup and +7.2 ps of hold at FF. Its clk_core port-register skew, 53.4 ps against
62.5 ps, is set by u_merge.gen_receive[1].u_receive.write_index[1], 53.4 ps before the mean. The
top placed 874 hold buffers (release 1.3: 3,594) and 23,728 cells, and the eco stage's insertion
and swaps left the router at 0 violations. The top's DRC took 5,946 s of its sign-off run at four
cores.

ECO coder: 19,005 placed cells (35 added by the patch), setup +13.5 ps at SS from
u_cdf.init_row[225] into u_cdf.adapted_row[13] (release 1.3: +6.3 ps, goal at least +6.3 ps),
hold +5.8 ps at FF, 0 router violations.

Cells by class
--------------

``make cell-classes`` ran in make signoff on the release's final databases. Per copy of each level
and for the whole design, release 1.4 against release 1.3 (run record Cell classes and hold
buffers):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - class
     - rfc_coder
     - rfc_frontend
     - rfc_top
     - design
     - design area (um2)
   * - functional logic
     - 13,878 (13,921)
     - 17,104 (17,103)
     - 12,280 (12,284)
     - 84,896 (85,071)
     - 7839.6 (7859.6)
   * - registers and clock gates
     - 2,511 (2,511)
     - 5,300 (5,300)
     - 7,447 (7,447)
     - 22,791 (22,791)
     - 8292.7 (8292.7)
   * - clock-tree buffers and inverters
     - 383 (384)
     - 802 (802)
     - 1,362 (1,353)
     - 3,696 (3,691)
     - 746.2 (746.5)
   * - repair: setup, slew and fanout buffers
     - 1,779 (1,778)
     - 1,171 (1,171)
     - 1,405 (1,411)
     - 9,692 (9,694)
     - 953.2 (953.9)
   * - repair: hold buffers
     - 179 (1,723)
     - 404 (1,008)
     - 874 (3,594)
     - 1,994 (11,494)
     - 196.2 (837.7)
   * - repair: resized or threshold-swapped logic
     - 166 (123)
     - 28 (29)
     - 272 (268)
     - 964 (789)
     - 91.4 (71.3)
   * - repair, all
     - 2,124 (3,624)
     - 1,603 (2,208)
     - 2,551 (5,273)
     - 12,650 (21,977)
     - 1240.8 (1862.9)
   * - tie cells
     - 2 (2)
     - 1 (1)
     - 88 (88)
     - 97 (97)
     - 4.2 (4.2)
   * - spares
     - 72 (72)
     - 0 (0)
     - 0 (0)
     - 288 (288)
     - 29.5 (29.5)
   * - placed total
     - 18,970 (20,514)
     - 24,810 (25,414)
     - 23,728 (26,445)
     - 124,418 (133,915)
     - 18153.1 (18795.4)

Release 1.3's figures are in parentheses. The whole design places 124,418 cells against 133,915
(-9,497), and 1,994 hold buffers against 11,494 (837.7 to 196.2 um2). Registers, ties and spares
are unchanged. In the coder, 43 synthesized gates moved from functional logic to resized or
threshold-swapped (13,921 to 13,878, and 123 to 166), with its synthesis unchanged; which repair
step resized them was not traced. Taps, fill and macros are counted apart, and no level holds a decap cell. The tables of
each level, with the top by unit, are build/cell_classes/*.txt of the release build.

Power
-----

``make level-power`` on the release's final databases, vectorless at the tool's default activity,
against release 1.3's figures from the same script:

.. list-table::
   :header-rows: 1

   * - level
     - SS total (mW)
     - SS leakage (mW)
     - TT total (mW)
     - TT leakage (mW)
   * - rfc_coder
     - 44.18 (44.55)
     - 0.809 (0.808)
     - 49.55 (50.06)
     - 0.777 (0.776)
   * - rfc_frontend
     - 44.15 (44.19)
     - 0.561 (0.562)
     - 51.31 (51.36)
     - 0.519 (0.519)
   * - rfc_top
     - 9.34 (9.51)
     - 0.061 (0.065)
     - 11.77 (11.98)
     - 0.0043 (0.0045)

Release 1.3's figures are in parentheses. Each partition's power fell by at most 1.0%, at SS and
TT, and the top's by 1.8%. Leakage moved by under 0.2% in the partitions, where the SRAMs' own
leakage is most of it, and fell by 5% at the top at SS (0.0613 against 0.0648 mW). Sign-off's
power in the load window (simulated workload) is in the layout table above.

Margins
-------

The margins of the release's sign-off runs, the goals of each configuration:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - configuration
     - setup at SS (goal)
     - hold at FF, func and shift (goal)
     - port-register skew at SS (limit)
     - static IR drop (limit)
   * - rfc_coder
     - +32.2 ps (+25)
     - +5.7 ps (+5)
     - 30.9 ps (62.5)
     - 0.313% (0.5%)
   * - rfc_frontend
     - +62.8 ps (+25)
     - +7.7 ps (+5)
     - 45.0 ps (62.5)
     - 0.353% (0.5%)
   * - rfc_top
     - +44.2 ps (+25)
     - +6.8 ps (+5)
     - 53.4 ps clk_core (62.5), 19.1 ps clk_fab (83.35)
     - 0.996% (1.5%)
   * - rfc_coder_eco
     - +13.5 ps (+6.3)
     - +5.8 ps (+5)
     - 30.6 ps (62.5)
     - 0.313% (0.5%)
   * - rfc_top_eco
     - +44.2 ps (+25)
     - +6.8 ps (+5)
     - 53.4 ps clk_core (62.5), 19.1 ps clk_fab (83.35)
     - 0.996% (1.5%)

Flat timing over the whole design passed in both modes at every corner (setup +32.6 ps at SS,
hold +6.8 ps at FF; Own scripts below). The SLVT share is 0.4% of the design's cells (at most
25%), and idle power 8.6% of load power (at most 15%). The coder's hold, +5.7 ps, is above its
goal of +5 ps and below its flow's aim of 6 ps. Area was recovered only by removing hold
buffers; no downsizing or threshold recovery was run.

Second build of the top
-----------------------

A second clone of commit cc32cf5 built the top alone in a folder of its own, on the release's
partition views, with an empty HOME and the same environment:

.. code-block:: text

   make final-rfc_top BLOCK_BUILD=<the release's build folder>

It ran beside the release build at a lower priority, and its detailed route was held stopped
(SIGSTOP) for about half an hour while the release's ran; the router's thread count stayed at
ten. Compared with cmp, its 1_synth.v, 2_1_floorplan.odb, 3_2_detail_place.odb, 4_cts.odb,
5_1_global_route.odb, 5_2_route.odb, 5_3_eco.odb, 6_final.odb (159,565,921 bytes) and 6_final.gds
are byte for byte the release's: the two 6_final.odb are the same database. The release's top is
also byte for byte the top of the build of commit adbe8b2, made in another folder with partitions
of its own (which were byte for byte the release's), the top's stages having changed between the two commits
only in moving the router's marker count into a shared procedure.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - level
     - recorded run in make signoff
     - release run (``signoff run --release``)
   * - rfc_coder
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - rfc_frontend
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - rfc_coder_eco
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - rfc_top
     - SIGNOFF OPEN, 28 checks passed, goals open on all_levels_cells (signoff/pending); DRC
       5,946 s
     - started at SIGNOFF_CORES=5 once rfc_top's recorded run had ended, and stopped in its DRC (126 of 154 windows) before it ended: no verdict; every earlier check of it had passed
   * - rfc_top_eco
     - SIGNOFF PASS, 30 checks (frozen 13 of 13 items with no cell added, moved, removed or
       resized and no net rerouted; eco_cells 0)
     - SIGNOFF PASS, 31 checks (SIGNOFF_CORES=8, started once the whole make signoff had ended)

A release run bars every open item, so rfc_top's release run cannot pass while all_levels_cells
stays in signoff/pending.

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - run
     - result
   * - ``make flat-timing``
     - PASS at SS, TT and FF in both modes, the top's ports included. Whole design setup +32.6 ps
       at SS (u_coder3/res_data_pin[1] into u_coder3/u_input.entries[14][13]) and hold +6.8 ps at
       FF (the port scan_in[24] into u_crossing.u_sync_fab.stage1[0] SI), in both modes (release
       1.3: +36.8 and +1.7 ps). Shift mode reads +683.0 ps of setup at SS.
   * - ``make scan-flush``
     - PASS, 4, 4 and 25 chains
   * - ``make four-state``
     - PASS on RTL and netlists of every level
   * - ``make check-slvt``
     - PASS, 0.4% of 124,418 cells (coder 0.6%, front end 0.0%, top 0.0%)
   * - ``make check-idle-power``
     - PASS, 8.6% (load 31.10 mW, idle 2.67 mW)
   * - ``make cell-classes``
     - PASS; the table above
   * - ``make check-final-floorplan``
     - PASS at every level
   * - ``make reset-jitter``, ``make reset-chain``, ``make reset-overlap``, ``make reset-stall``,
       ``make reset-stall-fab``, ``make reset-sweep``
     - PASS, 20, 2, 42, 102, 164 and 2 runs (the sweep at every clk_core cycle)
   * - ``make review-runs``
     - run, reports written (range loop at SS: 16 registers, worst slack +56.5 ps)

What stays open
---------------

- rfc_top:goals:all_levels_cells stays open at 108,649 against 101,416 (signoff/pending). The
  figure counts synthesized logic, so the 9,497 placed cells taken back here leave it as it was.
- The whole design places 124,418 cells against the plan's 112,000.
- The coder's hold is +5.7 ps at FF, above the goal of +5 ps and below its flow's aim of 6 ps.
- The front end's blk_data inputs keep about two hold buffers a bit (run record Hold buffers at
  their causes, section Not done).
- No downsizing or threshold recovery was tried on paths with slack beyond the margins.
