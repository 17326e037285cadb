Release 1.1 from an empty folder
================================

Commit 9555d78 was cloned afresh and built by one command in an empty build folder, with an empty
HOME and only PATH, FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4

It ended with exit status 0 after 17,817 s, and build/signoff.failed stayed empty. The
partitions' release runs (``make release-rfc_coder release-rfc_frontend release-rfc_coder_eco``)
started once their recorded sign-off runs had ended, while the top was being built, and the top's
(``make release-rfc_top release-rfc_top_eco``) while the top's recorded runs were in DRC. All ran
in the same folder with the same environment. The machine was shared with lower-priority jobs
(CI's test command, the reset runs below and a top build of a later commit), so the times are
longer than on an idle machine.

Layout
------

Every partition database is byte for byte the one in the build folder of the previous records
(compared with cmp: the coder's, the front end's and the ECO coder's 6_final.odb), so the
partitions repeat the third pass. The top repeats the top rebuilt with the read hold after an
abort beat (runs reset stall) through synthesis and detailed placement (the same 1_synth.v and
3_2_detail_place.odb). Its clock tree and routing differ from that build's, and its figures below
replace those in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - rfc_coder
     - rfc_frontend
     - rfc_top
   * - stage time, synthesis to views (s)
     - 2,577
     - 4,173
     - 6,977 (detailed route 4,328)
   * - placed cells (routed database)
     - 20,514
     - 25,414
     - 24,645
   * - router violations
     - 0
     - 0
     - 0
   * - setup at SS, sign-off (ps)
     - +36.2
     - +58.0
     - +115.7
   * - hold, sign-off (ps)
     - +7.3
     - +1.6
     - +4.6
   * - worst slew (ps, at most 320)
     - 225.4
     - 258.5
     - 279.0
   * - clk_core port-register skew at SS (ps, at most 62.5)
     - 23.6
     - 44.5
     - 40.6
   * - clk_fab port-register skew at SS (ps, at most 83.35)
     -
     -
     - 23.8
   * - static IR drop, VDD and VSS
     - 0.313%, 0.296%
     - 0.325%, 0.353%
     - 0.971%, 0.999%
   * - power in the load window (mW)
     - 40.1
     - 28.8
     - 191.9

The ECO coder took 1,734 s from its synthesis to its views, with 35 cells added and none moved.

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
     - SIGNOFF OPEN, 28 checks passed, open only on frozen and goals (the two 'tool:' rows of signoff/pending)
     - stopped before its end, after its frozen check had stopped on the 'tool:' row
       (frozen.start is the final layout itself), which a release run cannot leave open

A release run of rfc_top on the build folder of the previous records, whose top of the same
commit was rebuilt by make with the read hold after an abort beat (runs reset stall), ended in
SIGNOFF PASS with 30 checks.

The rfc_top_eco release run was stopped to give its cores to the others, because with its two
'tool:' rows open it cannot pass. Its last complete release run, on release 1.0, failed on exactly
those two checks.

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - run
     - result
   * - ``make flat-timing``
     - PASS at SS, TT and FF in both modes. Whole design setup +36.8 ps at SS and hold +1.3 ps at
       FF in func mode, the judged worst, at the front end's raw_data[66] into the top's
       raw_data_q[66]. In shift mode the whole design reads down to -7.3 ps of hold (at TT), on
       paths between the top's ports and its own registers, which the top's sign-off times.
   * - ``make scan-flush``
     - PASS, 4, 4 and 25 chains
   * - ``make four-state``
     - PASS on RTL and netlists of every level
   * - ``make check-slvt``
     - PASS, 0.2% of 132,115 cells
   * - ``make check-idle-power``
     - PASS, 8.8% (load 31.68 mW, idle 2.80 mW)
   * - ``make check-final-floorplan``
     - PASS at every level
   * - ``make reset-jitter``, ``make reset-chain``, ``make reset-overlap``, ``make reset-stall``
     - PASS, 20, 2, 42 and 102 runs
   * - ``make review-runs``
     - run, reports written

A run found after the release
-----------------------------

The reset_stall_fab run (verification plan, section Reset of clk_fab during a stall) was written
while this build ran and is not part of its make signoff. On the RTL of commit 9555d78 it fails 10
of 164 runs: a status record whose request is taken within about five clk_core cycles after
rst_fab_n falls is written to the FIFO and lost when the write pointer clears. The release's
layouts carry that behaviour, which signoff/pending lists under rfc_top_reset_stall_fab. Commit
2c7a76a stops the write side on the clk_core synchronizer of rst_fab_n, and make reset-stall-fab
then passes 164 of 164 runs, as do the other reset runs, four-state on the top's RTL, CI's test
command and the top's sign-off design and bench checks. That commit's top was built by make up to
global route (overflow 0, setup +10.5 ps at SS on u_decoder.padding into the coders' configuration
clock gates, against +66.4 ps for commit 9555d78 at the same stage). Its detailed route was
stopped by the kernel, which had been told to end that job first when memory ran short, so that
top is neither routed nor signed off.
