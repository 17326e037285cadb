Release 1.3 from an empty folder
================================

Release 1.3 is the first release in which the ECO top is signed off on a database of its own. It
also carries the top's shared receive branches and its larger hold margin (run record Hold margin
at the top), the top's tree stage without the mirroring that did not repeat (run record
Repeatability of the top's layout), the reset sweep at every clk_core cycle, and flat timing over
the whole design. Commit 66cbcff was cloned afresh and built by one command in an empty build
folder, with an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4

It ended with exit status 0 after 12,432 s, and no build/signoff.failed was written. The partitions' release runs (``make release-rfc_coder``,
``make release-rfc_frontend`` and ``make release-rfc_coder_eco``, SIGNOFF_CORES=2 each) started
once their recorded runs had ended, and the top's (SIGNOFF_CORES=6) once its recorded run had
ended, and the ECO top's (SIGNOFF_CORES=6) once the whole make signoff had ended. All ran in the
same folder with the same environment, and every release run ended in SIGNOFF PASS. The machine also ran the trial
builds of the two run records above during the build.

Layout
------

Every partition database is byte for byte the one of release 1.2 (compared with cmp: the coder's,
the front end's and the ECO coder's 6_final.odb). The top's synthesis and detailed placement are
byte for byte those of the same commit's top built in a folder of its own. Its tree differs from
that build's in the order of the port-register balance alone, which the commit after the release
fixes (run record Repeatability of the top's layout), and its figures below replace release
1.2's in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - rfc_coder
     - rfc_frontend
     - rfc_top
   * - stage time, synthesis to views (s)
     - 1,617
     - 2,814
     - 5,492 (detailed route 3,347)
   * - placed cells (routed database)
     - 20,514
     - 25,414
     - 26,445
   * - router violations
     - 0
     - 0
     - 0
   * - setup at SS, sign-off (ps)
     - +36.2
     - +58.0
     - +70.4
   * - hold, sign-off (ps)
     - +7.3
     - +1.6
     - +7.3
   * - worst slew (ps, at most 320)
     - 225.4
     - 258.5
     - 303.5
   * - clk_core port-register skew at SS (ps, at most 62.5)
     - 23.6
     - 44.5
     - 57.9
   * - clk_fab port-register skew at SS (ps, at most 83.35)
     -
     -
     - 21.8
   * - static IR drop, VDD and VSS
     - 0.313%, 0.296%
     - 0.325%, 0.353%
     - 0.971%, 0.999%
   * - power in the load window (mW)
     - 40.1
     - 28.8
     - 191.7

The top's worst setup path at SS runs from u_decoder.padding to the enable of
gen_coder_port[1].u_cfg_gate.u_icg. Its worst hold, +7.3 ps at FF in both modes, runs from
gen_coder_port[2].cfg_data[43] into the scan input of
u_merge.gen_receive[0].u_receive.gen_entry[10].word[50] (release 1.2: +2.7 ps, from
gen_coder_port[0].cb_data[16] into a receive entry). The flow's routed reading was +70.4 ps of
setup and +6.0 ps of hold, so the final hold swaps made no change. The top's clk_core
port-register skew rose from 46.0 to 57.9 ps, set by
u_merge.gen_receive[1].u_receive.write_index[1], an ungated register of the receive buffer that
starts scan chain 21, 57.9 ps before the mean. The top's hold buffers are 3,594 (release 1.2:
1,635), and the design has 133,915 placed cells.

The ECO top's database step bound the four coders to the ECO coder's abstract and found the base
top's outline, 501,913 instance records, 355 pins, 27,136 nets and the wires of 27,132 of them
unchanged, in 46 s.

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
     - SIGNOFF PASS, 30 checks (2,747 s)
   * - rfc_top_eco
     - SIGNOFF PASS, 30 checks (frozen 13 of 13 items with no cell added, moved, removed or
       resized and no net rerouted; eco_cells 0)
     - SIGNOFF PASS, 31 checks (2,719 s)

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - run
     - result
   * - ``make flat-timing``
     - PASS at SS, TT and FF in both modes, the top's ports included. Whole design setup +36.8 ps
       at SS (u_coder0/res_data_pin[1] into u_coder0/u_input.entries[4][16]) and hold +1.7 ps at
       FF (the front end's u_raw.request_count[3] into its raw_req_ready), in both modes. Shift
       mode reads +683.1 ps of setup at SS.
   * - ``make scan-flush``
     - PASS, 4, 4 and 25 chains
   * - ``make four-state``
     - PASS on RTL and netlists of every level
   * - ``make check-slvt``
     - PASS, 0.2% of 133,915 cells
   * - ``make check-idle-power``
     - PASS, 8.4% (load 31.55 mW, idle 2.67 mW)
   * - ``make check-final-floorplan``
     - PASS at every level
   * - ``make reset-jitter``, ``make reset-chain``, ``make reset-overlap``, ``make reset-stall``,
       ``make reset-stall-fab``, ``make reset-sweep``
     - PASS, 20, 2, 42, 102, 164 and 2 runs (the sweep at every clk_core cycle)
   * - ``make review-runs``
     - run, reports written (range loop at SS: 16 registers, worst slack +50.2 ps)

What stays open
---------------

- The top's tree stage of this commit does not repeat exactly: the port-register balance takes
  its registers in the timer's order, which follows memory addresses. Commit 58ec593 sorts them,
  and with it the tree, global route, detailed route and the final stages each repeat from one
  database at ten threads, but no release has been built with it.
- Hold stays thin in the front end (+1.6 ps at FF in its own sign-off, against its flow's aim of
  6 ps) and in flat timing (+1.7 ps at FF, on that path).
- The top's clk_core port-register skew is 57.9 ps against 62.5 ps.
- The top's route margin of 20 ps costs 2,169 hold buffers at global route.
