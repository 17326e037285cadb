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

on a register whose net the stage had not touched. The change was taken back (commit 202c66c) for
a while. A variant of that stage, run on a copy of the top's build outside the repository, also
destroyed and routed again the signal nets of every cell within 2 um of the new cell (116 nets),
and stopped on the same pin after 16 minutes. The cause of that stop is in the next section: the
register lies 13 um from the new cell, and the new cell's place was not the cause.

.. image:: images/rfc_top_1.5_first_final.png

Cause of the route's stop
-------------------------

Runs on a scratch copy of the top's routed database, outside the repository, with the eco stage of
commit 355a0c3 at 10 threads:

- The stage put one HB1xp67 (hold_eco3832) at (297.702, 99.900) um, beside the capturing register
  u_crossing.gen_entry[12].word[119] at (297.270, 99.360) um. The register that the route named,
  u_crossing.gen_entry[1].word[100], lies at (310.986, 102.600) um, 13 um away, and its SE pin is
  on a scan-enable net of 43 pins (net2613).
- ``pin_access`` on the database with the new cell placed gave a preferred access point to every
  one of the 89,263 signal pins of its standard cells, so no place had taken a pin's access.
  OpenROAD's detailed router raises DRT-1231 where a worker that routes a net again holds none of
  that pin's access points inside its route box (FlexDRWorker::initNet_term_helper).
- With net2613 also destroyed and routed from scratch, the route passed that register and stopped
  after 15 minutes on the SE pin of u_crossing.gen_entry[15].word[116], on a second scan-enable
  net (net2616, 56 pins) whose pins reach to 298.3 um, beside the new cell.
- With both nets destroyed and routed from scratch, the route ended with no violation (28 minutes,
  beside two partition runs).

Second layout of the top
------------------------

The eco stage of commit bfa9c60 reads hold at FF, TT and SS as commit 355a0c3 did, and where the
hold cells' route stops with DRT-1231 it writes the pin down, and starts the route again in a new
session with the nets of the pins named so far routed from scratch as well (four attempts at
most). ``make views-rfc_top`` then rebuilt the top's eco, final and views stages on the routed
database of the first layout (eco 3,155 s at 10 threads, beside a run of the test command):

.. code-block:: text

   hold cells, attempt 1: pins without an access point: {u_crossing.gen_entry\[1\].word\[100\]$_DFF_P_/SE}
   hold cells, attempt 2: pins without an access point: {u_crossing.gen_entry\[15\].word\[116\]$_DFF_P_/SE}
   routed again from scratch: net2613, on u_crossing.gen_entry\[1\].word\[100\]$_DFF_P_/SE
   routed again from scratch: net2616, on u_crossing.gen_entry\[15\].word\[116\]$_DFF_P_/SE
   hold cells     1 inserted at load pins, 0 left to the swaps for setup
   after cells    setup 52.3 ps at SS, hold 6.8 ps at FF, 0 slew and 0 capacitance misses
   after swaps    setup 52.3 ps at SS, hold 7.8 ps at FF (were 52.3, 7.8)

The third attempt's route ended with no violation. The final stage's report reads 23,825 cells with
865 hold buffers, setup +52.3 ps at SS and hold +6.8 ps at FF, +16.7 ps at TT and +23.6 ps at SS,
in the flow's session with every corner loaded. The partitions' eco stages ran again under the new
stage and wrote their eco, final, GDS and views files byte for byte as before, save the date line
of the SPEF; the ECO coder's layout stage ran again on its unchanged base.

.. image:: images/rfc_top_1.5_final.png

Sign-off of the second layout, with ``signoff run --record`` at 7 cores (rfc_top) and 6 cores
(rfc_top_eco), side by side:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 2203 s
   PASS  drc          3 of 3 items passed, 5365 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail all_levels_cells: 1.0873e+05 (at most 1.0142e+05) [open: ...]
   SIGNOFF OPEN rfc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  levels       1 of 2 items passed, 0 s
           fail rfc_coder: build/signoff/rfc_coder_eco/report.json says PASS, but changed since: build/eco/rtl/rfc_top_crossing.sv
   SIGNOFF FAIL rfc_top_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

rfc_top's figures: setup +52.3 ps at SS, hold +7.8 ps at FF, +19.8 ps at TT and +29.3 ps at SS
(both modes), port-register skew 28.0 ps, clock skew 144.1 ps, static IR drop 0.996%, 23,825
placed cells. Its one open item is the design-size goal all_levels_cells, whose figure was
108,649 in release 1.4 and is 108,733 on the mended RTL.

rfc_top_eco's run passed every other check, the frozen check with no cell added or moved
(eco_cells 0), slack and DRC among them (101 minutes). Its levels check failed because the ECO
coder's recorded sign-off run (from the first layout's build) is older than the ECO RTL copy in
build/eco/rtl, which was written again when the mended RTL came in; the copy's
rfc_top_crossing.sv is the mended file, which the ECO coder does not hold. The ECO coder's
sign-off then ran again (``signoff run --record`` at 12 cores, 9 min 56 s): SIGNOFF PASS, 29
checks. ``signoff run --only levels`` of rfc_top_eco, in a folder of its own, then passed its levels
check (2 of 2 items). rfc_top_eco was not run again as a whole in that build folder; its whole run on the build
from an empty folder is in the section Build from an empty folder.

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
     - PASS on the RTL of every level and the coder's netlist before the top was laid out; run
       again on the second layout, PASS on the RTL and netlist of every level (the top's netlist
       with 39,145 samples, 0 unknown)
   * - ``make flat-timing`` on the first top
     - FAIL at SS in both modes (hold -3.5 ps, above); PASS at TT (+4.8 ps) and FF (+7.8 ps)
   * - ``make flat-timing`` on the second top
     - PASS: setup +32.6 ps at SS, hold +29.3 ps at SS, +19.5 ps at TT and +7.8 ps at FF, in both
       modes
   * - ``make scan-flush`` on the second top
     - PASS, 25 chains at the top (22,637 flops on them, the 8 reset synchronizer flops outside)
   * - ``make check-slvt``
     - PASS, SLVT 0.4% of the design's 124,515 cells (coder 0.6%, front end 0.0%, top 0.0%)
   * - ``make cell-classes``
     - 124,515 placed cells, 1,985 hold buffers (coder 179 a copy, front end 404, top 865)
   * - ``make check-final-floorplan``
     - FLOORPLAN CHECK PASS
   * - ``make review-runs``
     - ended with exit status 0 (its reports were not read again here)
   * - ``make check-idle-power``
     - PASS, idle standard-cell power 8.7% of load over the four coders, the front end and the top
       (load 31.1 mW, idle 2.7 mW)

These ran with two threads each, one after the other, beside the two sign-off runs. The test
command ``.ci/run`` passed on fresh clones of commits 68fb533 (17 min 43 s), 202c66c and bfa9c60
(21 min 29 s), each with an empty HOME and beside the layout runs.

Build from an empty folder
--------------------------

The machine was replaced again and its build folder was empty, so commit 4feb86b, whose flow and
RTL are those of commit bfa9c60, was built from an empty build folder at the Makefile's thread
counts: ``make -j2 views-rfc_top views-rfc_coder_eco`` (172 minutes), then ``make
views-rfc_top_eco``. Stage times from synthesis to views, with the machine shared by the other
runs below:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - synthesis to views (s)
     - detailed route (s)
     - eco (s)
   * - rfc_coder
     - 2,017
     - 870
     - 508
   * - rfc_frontend
     - 3,186
     - 1,783
     - 666
   * - rfc_top
     - 7,139
     - 3,796
     - 1,575
   * - rfc_coder_eco (layout on the base coder)
     - 889
     -
     -
   * - rfc_top_eco (bound to the ECO coder's abstract)
     - 206
     -
     -

The top's router read 11,979 violations after its first pass and 0 at the end, as in the first
layout, and its eco stage stopped on the same two pins and routed the hold cell in its third
attempt:

.. code-block:: text

   hold cells, attempt 1: pins without an access point: {u_crossing.gen_entry\[1\].word\[100\]$_DFF_P_/SE}
   hold cells, attempt 2: pins without an access point: {u_crossing.gen_entry\[15\].word\[116\]$_DFF_P_/SE}
   hold cells     1 inserted at load pins, 0 left to the swaps for setup
   after swaps    setup 52.3 ps at SS, hold 7.8 ps at FF (were 52.3, 7.8)

The final report reads 23,825 cells with 865 hold buffers, setup +52.3 ps at SS and hold +6.8 ps
at FF, +16.7 ps at TT and +23.6 ps at SS, and the top's layout picture is byte for byte the one
above. Each level was signed off with ``signoff run --record`` through its make target, the
partitions at three cores each as their views were built, rfc_top_eco at eight and rfc_top at six
cores side by side:

.. code-block:: text

   SIGNOFF PASS rfc_coder: 28 passed          setup +32.2 ps at SS, hold +5.7 ps at FF
   SIGNOFF PASS rfc_frontend: 28 passed       setup +62.8 ps, hold +7.7 ps
   SIGNOFF PASS rfc_coder_eco: 29 passed      setup +13.5 ps, hold +5.8 ps, eco_cells 35
   PASS  levels       2 of 2 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 118 s
   PASS  drc          3 of 3 items passed, 3171 s
   SIGNOFF PASS rfc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN rfc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

rfc_top_eco's run took 3,180 s and rfc_top's 3,873 s. Both tops read setup +52.3 ps at SS (from
u_merge.tile_index[0] into u_merge.gen_receive[0].u_receive.count[3]), hold +7.8 ps at FF, +19.8
ps at TT and +29.3 ps at SS in both modes, clk_core port-register skew 28.0 ps and clk_fab 17.6 ps
at SS, and static IR drop 0.969% on VDD and 0.996% on VSS; rfc_top_eco's frozen check reads no
change to the base top's placement, clock tree, pins, outline or layers M5 to M9 (eco_cells 0).
rfc_top's one open item is all_levels_cells (108,733 against at most 101,416). The figures that
these runs wrote to runs/signoff.csv are those already in it.

The release runs (``make release-LEVEL``, four cores, one after the other beside the top's layout)
ended in SIGNOFF PASS at rfc_coder (29 checks), rfc_frontend (29) and rfc_coder_eco (30).
rfc_top_eco's release run, at eleven cores once its recorded run had ended, ended in SIGNOFF PASS
(31 checks, 1,819 s).

The project's own scripts ran on this build, one after the other at two threads beside the tops'
sign-off runs: ``make reset-jitter``, ``reset-chain``, ``reset-overlap``, ``reset-stall``,
``reset-stall-fab``, ``reset-order`` and ``reset-sweep`` passed (20, 2, 42, 102, 164 and 280 runs,
and the sweep at every clk_core cycle), and each of their fault targets failed its fault as
required; ``make flat-timing`` passed (setup +32.6 ps at SS, hold +29.3 ps at SS, +19.5 ps at TT
and +7.8 ps at FF, in both modes); ``make scan-flush`` passed (25 chains, 22,637 flops);
``make four-state`` passed on the RTL and netlist of every level; ``make check-slvt`` passed (0.4%
of 124,515 cells); ``make cell-classes`` counted 124,515 placed cells; ``make check-idle-power``
passed (8.7% of load; load 31.1 mW, idle 2.7 mW); ``make check-final-floorplan`` passed; ``make
review-runs`` ended with exit status 0 (its reports were not read again here); and ``make
handoff`` wrote both revisions' hand-off folders.

The test command ``.ci/run`` passed on a fresh clone of commit 663f0a6, which carries this record
but not its release run of rfc_top_eco, with an empty HOME (650 s, beside that release run).

What stays open
---------------

- rfc_top:goals:all_levels_cells stays open (signoff/pending), at 108,733 on this release's RTL;
  the pending row's text still gives release 1.4's 108,649.
- rfc_top has no release run, since a release run bars the open goal. The build from an empty
  folder was made level by level, not by one ``make signoff`` on a fresh clone, and was not
  repeated in a second folder.
- In the first layout's build folder, ``make handoff-base`` stopped at rfc_coder, since the
  coder's final stage ran again with the same output and its views, left as they were, were older
  than its database (README, Open items); the build from an empty folder did not meet it.
