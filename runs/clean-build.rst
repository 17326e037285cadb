Build and sign-off from an empty folder
=======================================

Commit 123074c was cloned afresh and built by one command in an empty build folder, with an empty
HOME and only PATH, FLOW_HOME and PYTHON_EXE set:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4

It ended with exit status 0 after 15,362 s, and build/signoff.failed stayed empty. The make built
both partitions side by side at seven threads each, then the top at ten threads on their views,
the ECO coder on the routed base coder and the ECO top on the base top, and ran each level's
sign-off as soon as its views were built. The reset runs started at once and the other own scripts
after the hand-off. The machine was shared with a second top build for about 100 minutes, so the
times below are longer than on an idle machine.

Layout
------

Every partition database that the folder holds is byte for byte the one of the third pass
(compared with cmp: the coder's and the front end's 6_final.odb, the coder's GDS, abstract and FF
timing view, and the ECO coder's 6_final.odb). The top repeats the third pass's top up to detailed
placement (the same 3_2_detail_place.odb), and its routed database differs from the one that the
top rebuild with the reset crossing recorded, so its figures below replace those in
runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - rfc_coder
     - rfc_frontend
     - rfc_top
   * - stage time, synthesis to views (s)
     - 1,867
     - 3,073
     - 6,600 (detailed route 4,454)
   * - placed cells (routed database)
     - 20,514
     - 25,414
     - 24,478 (7,366 flops)
   * - router violations
     - 0
     - 0
     - 0
   * - setup at SS, sign-off (ps)
     - +36.2
     - +58.0
     - +76.3
   * - hold, sign-off (ps)
     - +7.3
     - +1.6
     - +4.6
   * - worst slew (ps, at most 320)
     - 225.4
     - 258.5
     - 311.7
   * - clk_core port-register skew at SS (ps, at most 62.5)
     - 23.6
     - 44.5
     - 55.0
   * - clk_fab port-register skew at SS (ps, at most 83.35)
     - 
     - 
     - 8.3
   * - static IR drop, VDD and VSS
     - 0.313%, 0.296%
     - 0.325%, 0.353%
     - 0.971%, 0.999%
   * - power in the load window (mW)
     - 40.1
     - 28.8
     - 191.9

The ECO coder took 1,247 s from its synthesis to its views, with 35 cells added and none moved.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - level
     - verdict
   * - rfc_coder
     - SIGNOFF PASS, 28 checks
   * - rfc_frontend
     - SIGNOFF PASS, 28 checks
   * - rfc_coder_eco
     - SIGNOFF PASS, 29 checks
   * - rfc_top
     - SIGNOFF PASS, 29 checks
   * - rfc_top_eco
     - SIGNOFF OPEN, 28 checks passed, open only on frozen and goals (the two 'tool:' rows of
       signoff/pending)

The record changed only the top's and the ECO top's setup slack, hold slack and wire length in
runs/signoff.csv. The release runs on this folder (``signoff run --release``) ended in SIGNOFF PASS
at rfc_coder (29 checks), rfc_frontend (29 checks) and rfc_coder_eco (30 checks).

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - run
     - result
   * - ``make flat-timing``
     - PASS at SS, TT and FF in both modes. Whole design setup +36.7 ps at SS and hold +1.8 ps at
       FF in func mode. The worst judged hold through a partition's pins is +3.2 ps at FF in func
       mode, from the front end's raw_data[44] into the top's raw_data_q[44]. In shift mode
       the whole design reads -4.3 ps of hold at FF, from scan_in[22] into the top's port register
       u_merge.gen_receive[3].u_receive.write_index[3], a path between the top's ports and its own
       registers that the top's sign-off times and passes.
   * - ``make scan-flush``
     - PASS, 25 chains of the top and 4 of each partition
   * - ``make four-state``
     - PASS on RTL and netlists at every level
   * - ``make check-slvt``
     - PASS, 0.2% of 131,948 cells (coder 0.4%, front end 0.0%, top 0.0%)
   * - ``make check-idle-power``
     - PASS, 8.9% (load 31.70 mW, idle 2.82 mW)
   * - ``make check-final-floorplan``
     - PASS at every level
   * - ``make review-runs``
     - run, reports written
   * - ``make reset-jitter``, ``make reset-chain``, ``make reset-overlap``
     - PASS, 20, 2 and 42 runs

The reset_stall run was not part of this commit's make signoff. It fails on this commit's RTL, and
the top rebuild with the read hold after an abort beat (runs/reset-stall.rst) closes it.
