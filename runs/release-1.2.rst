Release 1.2 from an empty folder
================================

Release 1.2 carries the crossing's write stop on the clk_core synchronizer of rst_fab_n (commit
2c7a76a), which closes the reset_stall_fab failure of release 1.1. Commit 58124bb, which holds
that change and only documents and run records after it, was cloned afresh and built by one
command in an empty build folder, with an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4

It ended with exit status 0 after 16,131 s, and build/signoff.failed stayed empty. The
partitions' release runs (``make release-rfc_coder release-rfc_frontend release-rfc_coder_eco``,
SIGNOFF_CORES=2) started once their recorded sign-off runs had ended, while the top was being
built. The top's release run (``make release-rfc_top``, SIGNOFF_CORES=4) started about 17 minutes
after the top's recorded run, and ``make release-rfc_top_eco`` (SIGNOFF_CORES=8) once the
whole make signoff had ended. All ran in the same folder with the same environment, and no other
job shared the machine.

Layout
------

Every partition database is byte for byte the one of release 1.1 (compared with cmp: the coder's,
the front end's and the ECO coder's 6_final.odb), since the RTL change lies in the top alone. The
top's synthesis and detailed placement are byte for byte those of the same commit's top built
earlier in the main build folder; its clock tree differs from that build's (global route read
+39.1 ps of setup here against +10.5 ps there), so the tree step does not repeat exactly from run
to run even at the pinned thread count. The top's figures below replace those in
runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - rfc_coder
     - rfc_frontend
     - rfc_top
   * - stage time, synthesis to views (s)
     - 2,293
     - 3,583
     - 6,726 (detailed route 4,305)
   * - placed cells (routed database)
     - 20,514
     - 25,414
     - 24,616
   * - router violations
     - 0
     - 0
     - 0
   * - setup at SS, sign-off (ps)
     - +36.2
     - +58.0
     - +56.7
   * - hold, sign-off (ps)
     - +7.3
     - +1.6
     - +2.7
   * - worst slew (ps, at most 320)
     - 225.4
     - 258.5
     - 296.8
   * - clk_core port-register skew at SS (ps, at most 62.5)
     - 23.6
     - 44.5
     - 46.0
   * - clk_fab port-register skew at SS (ps, at most 83.35)
     -
     -
     - 20.0
   * - static IR drop, VDD and VSS
     - 0.313%, 0.296%
     - 0.325%, 0.353%
     - 0.971%, 0.999%
   * - power in the load window (mW)
     - 40.1
     - 28.8
     - 191.9

The top's worst setup path at SS runs from u_merge.gen_receive[0].u_receive.read_index[0] to
u_merge.write_data[109]. Its worst hold, +2.7 ps at FF, lies between two of its own registers,
gen_coder_port[0].cb_data[16] and u_merge.gen_receive[0].u_receive.gen_entry[3].word[16] (release
1.1: +4.6 ps from scan_in[21]). The flow's final report read +56.7 ps of setup and +2.7 ps of hold,
as sign-off did. The ECO coder took 1,398 s from its synthesis to its views, with 35 cells added
and none moved (sign-off eco_cells 35).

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
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - rfc_top_eco
     - SIGNOFF OPEN, 28 checks passed, open only on frozen and goals (the two 'tool:' rows of
       signoff/pending; the frozen check stopped again with "frozen.start is the final layout
       itself")
     - SIGNOFF FAIL on exactly frozen and goals, the checks of its two 'tool:' rows, which a
       release run does not leave open; 29 checks passed

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - run
     - result
   * - ``make flat-timing``
     - PASS at SS, TT and FF in both modes. Whole design setup +36.7 ps at SS and hold +1.7 ps at
       FF in func mode; the judged worst at FF is +2.5 ps of hold, from the front end's
       raw_data[29] into the top's raw_data_q[29]. In shift mode the whole design reads down to
       -10.8 ps of hold at FF, from the top's port scan_in[21] into its port register
       u_merge.gen_receive[1].u_receive.write_index[1], a path between the top's ports and its own
       registers, which the top's sign-off times (+2.7 ps is its worst hold in shift mode).
   * - ``make scan-flush``
     - PASS, 4, 4 and 25 chains
   * - ``make four-state``
     - PASS on RTL and netlists of every level
   * - ``make check-slvt``
     - PASS, 0.2% of 132,086 cells
   * - ``make check-idle-power``
     - PASS, 8.9% (load 31.70 mW, idle 2.83 mW)
   * - ``make check-final-floorplan``
     - PASS at every level
   * - ``make reset-jitter``, ``make reset-chain``, ``make reset-overlap``, ``make reset-stall``,
       ``make reset-stall-fab``
     - PASS, 20, 2, 42, 102 and 164 runs
   * - ``make review-runs``
     - run, reports written (range loop at SS: 16 registers, worst slack +50.2 ps)

What stays open
---------------

rfc_top_eco stays open on its two 'tool:' rows, with make's check that the ECO coder's abstract
(391 lines of outline, pins and obstructions) and the top's synthesis equal the base's standing in
for them. The two bench rows of signoff/pending (the 33-tile frame of review finding R6, and the
reset sweep's stride) stay as they were. Paths through the SRAM macros rest on their typical-only
views and are estimates.
