Release 1.5
===========

Release 1.5 carries the mend of the abort beat that a reset of clk_core alone lost when rst_core_n
fell within about 3 ns of the rise of rst_fab_n (commit 37c1b64). The clk_fab side took the start
of a reset of clk_core at once, but cleared it while fab_reset, one register behind the two-flop
synchronizer of rst_fab_n, was still high, so a reset of clk_core that began up to three clk_fab
edges after rst_fab_n rose was neither owed an abort beat nor given a resume record. The start now
waits two clk_fab edges, and the open flag of the abort three, so that both meet fab_reset as it
stands for the sample of rst_fab_n taken at the edge that first saw rst_core_n low. The change adds
five flops to the top's crossing and reaches both revisions. The reset_order run (test plan,
section Reset overlap) failed at 18 of its 70 steps on the RTL of commit 828dc58 and passes at
every step on the mended RTL.

Build
-----

The machine was new, so every level was built again in one build folder of one checkout, at the
Makefile's thread counts. The partitions and the ECO coder were built from an empty folder by
``make -j3 views-rfc_coder views-rfc_frontend views-rfc_coder_eco``, and the top by ``make
views-rfc_top``. Each partition was signed off with ``signoff run --record`` through its make target
(three cores each), and each top by the same command with seven and six cores. This is not one ``make signoff`` from an empty folder of a fresh
clone, as releases 1.1 to 1.4 were, because that recipe takes about five hours in sequence.

The partitions' inputs are release 1.4's. Their sign-off figures and layout pictures are the same
as release 1.4's, and each ended in SIGNOFF PASS: rfc_coder (28 checks, setup +32.2 ps at SS, hold
+5.7 ps at FF), rfc_frontend (28 checks, +62.8 and +7.7 ps) and rfc_coder_eco (29 checks, +13.5
and +5.8 ps).

First layout of the top
-----------------------

The top of commit 9989cf7 took 10,189 s from synthesis to views (detailed route 6,926 s, against
4,352 s in release 1.4, with 11,979 router violations after the first pass, 40 after the
fourth and 0 at the end). It placed 23,824 cells with 864 hold buffers, and its flow report read setup +52.2 ps at
SS and hold +5.5 ps at FF, -0.3 ps at TT and -9.2 ps at SS. The eco stage judged hold at FF alone,
against sign-off's port references, and inserted no hold cell.

Sign-off of that top failed its slack check on one endpoint in both modes, and so did the ECO
top's, built on it:

.. code-block:: text

   fail hold/func/SS: -0.003451 ns (at least 0), scan_in[23] to u_crossing.gen_entry[12].word[119]$_DFF_P_/SI;
        1 of 15352 endpoints miss, by 0.003451 ns in all
   fail hold/shift/SS: -0.003451 ns (at least 0), scan_in[23] to u_crossing.gen_entry[12].word[119]$_DFF_P_/SI

Flat timing failed at SS on the same path (hold -3.5 ps in both modes, setup +32.6 ps), and read
+4.8 ps at TT and +7.8 ps at FF. The capture register is a FIFO entry behind its clock gate, whose
insertion grows from FF to SS faster than the scan port's path does, so the miss shows at SS alone.
Every other check of the two runs that had ended passed (25 of rfc_top's, lock to lvs and
mutants, and 23 of rfc_top_eco's, the frozen check included). Both runs were stopped in their DRC
once the slack check had failed.

An eco stage that read hold at FF, TT and SS and sized each delay cell to cover the miss at every
corner that had one (commit 355a0c3) was then tried. On the partitions it found no endpoint within
7 ps of their aim at TT or SS, and their eco, final and GDS files came out byte for byte as before.
On the top it found the one endpoint at TT and SS, but the route of its delay cell stopped after
eight minutes with

.. code-block:: text

   [ERROR DRT-1231] Pin u_crossing.gen_entry\[1\].word\[100\]$_DFF_P_/SE does not have access point

on a register beside the new cell, whose net the stage had not touched. The change was taken back
(the stage judges hold at FF alone again), so the committed flow builds the first layout above,
which does not pass sign-off. A variant of that stage, run on a copy of the top's build outside
the repository, also destroyed and routed again the signal nets of every cell within 2 um of the
new cell (116 nets), and stopped on the same pin after 16 minutes. The new cell's place itself
therefore takes that pin's access, and a place further from the register was not tried.

.. image:: images/rfc_top_1.5_first_final.png

Own scripts
-----------

The reset runs simulate the RTL and ran on the mended RTL of commit 9989cf7:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``make reset-jitter``, ``make reset-chain``, ``make reset-overlap``, ``make reset-stall``,
       ``make reset-stall-fab``, ``make reset-order``, ``make reset-sweep``
     - PASS, 20, 2, 42, 102, 164, 280 and 2 runs (the sweep at every clk_core cycle)
   * - ``make reset-overlap-fault``, ``make reset-chain-fault``, ``make reset-stall-fault``,
       ``make reset-stall-fab-fault``, ``make reset-order-fault``
     - PASS, each fault fails as required
   * - ``make four-state``
     - PASS on the RTL of every level and the coder's netlist; the front end's and the top's
       netlists were not yet built when it ran, and it was not run again
   * - ``make flat-timing`` on the first top
     - FAIL at SS in both modes (hold -3.5 ps, above); PASS at TT (+4.8 ps) and FF (+7.8 ps)

scan-flush, check-slvt, cell-classes, check-idle-power, check-final-floorplan and review-runs were
not run on the new top. The test command ``.ci/run`` passed on fresh clones of commits 68fb533 (17 min 43 s)
and 202c66c, each with an empty HOME and beside the layout runs.

What stays open
---------------

- The top of release 1.5 misses hold at SS by 3.5 ps on one scan input path, so rfc_top and
  rfc_top_eco fail sign-off, and their DRC was not run to its end. Release 1.4 stays the last
  release signed off at every level.
- rfc_top:goals:all_levels_cells stays open (signoff/pending).
- No release run (``signoff run --release``) was made for release 1.5, and its build was not
  repeated in a second folder.
