Top rebuild with the reset crossing
===================================

The third pass ended with two of the project's reset runs failing on the top's crossing (runs
third pass, section Own scripts). ``make reset-chain`` gave a second abort beat when a second reset
of clk_core alone began 2 to 11 clk_core cycles after the first one's release, because the clk_fab
side counted one abort for each note of the core side's down flag. ``make reset-overlap`` gave a
resume record when rst_fab_n fell 0.44 to 2.94 ns before rst_core_n rose, because the note of the
fabric reset reached the clk_core side after its own release. Both notes come through the
handshake's synchronizers, 6 to 8 ns after the pin, so neither side could tell in time.

Commit 06ddd7f synchronizes each reset pin into the other clock as well, with the same two-flop
reset synchronizer (u_core_reset_sync_fab, u_fab_reset_sync_core). On clk_fab an abort is owed at
the first edge that sees rst_core_n low, unless one was owed or presented in the cycle before, and
the FIFO is no longer read from the next edge. On clk_core, rst_fab_n seen low at the first edge
that sees rst_core_n high makes the release hold off the resume record for the note that follows.
The interface specification (section Resets) now gives both boundaries at those edges. The
partitions' RTL is unchanged, so only the top was rebuilt, from synthesis, on the partitions'
views of the third pass (``make views-rfc_top``, ten threads).

Verification on RTL
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``make reset-chain``
     - PASS, seeds 1 and 2 (FAIL at a delay of 2 cycles before the change)
   * - ``make reset-overlap``
     - PASS, 42 of 42 runs (edges -3 to -1 failed before the change)
   * - ``make reset-chain-fault``, ``make reset-overlap-fault``, ``make reset-jitter-fault``
     - each fault fails its runs as required
   * - ``make reset-jitter``
     - PASS, 20 of 20 runs
   * - sign-off bench and coverage (``--only design,bench,coverage``)
     - 16 of 16 bench items, lines and branches 100%
   * - sign-off mutants (``--only mutants``)
     - 28 of 30 and 19 of 20 caught, the same survivors as before (verification plan)
   * - four-state run of the top on RTL
     - PASS, 0 unknown control outputs

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - third pass
     - rebuild
   * - placed cells (routed database)
     - 25,062 (7,356 flops)
     - 24,478 (7,366 flops)
   * - hold buffers
     - 1,855
     - 1,557
   * - setup at SS after the tree (ps)
     - +17.3
     - +74.0
   * - global route, setup at SS and hold at FF (ps)
     - +62.2, +5.1
     - +28.8, +5.9
   * - global route overflow
     - 0
     - 0
   * - clk_core port registers on the routed estimate (ps from the mean)
     - -37.7 to +21.1
     - -53.5 to +22.7
   * - detailed route (s)
     - 2,981
     - 3,410
   * - setup at SS, routed (ps)
     - +87.7
     - +78.9
   * - hold at FF, routed (ps)
     - +3.8
     - +2.3, then +5.1 after the top's route fix

The first sign-off run of the rebuild (stopped after the IR check, 600 s in) failed two checks:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst _20827_/B2 0.3279 ns (at most 0.32), _26841_/B1 0.3271 ns (at most 0.32)
   fail hold/func/FF: -0.000667 ns (at least 0), scan_in[23] to u_crossing.gen_entry[1].word[22]$_DFF_P_/SI

The six pins lie on one net (net1853), which a BUFx5 repair buffer drives to 35 loads over 66 um.
It met the limit on global routing's estimate and the flow's eco stage counted the six misses on
the routed parasitics, but that stage repairs only hold. The hold path is a scan input, which the
flow read at +2.3 ps. Sign-off takes its own register as the mean clock arrival of the port
(u_merge.gen_receive[1].u_receive.gen_entry[7].word[3]), and read 3.0 ps less.

Commit 598d5cc adds a repair to the top's eco stage (flow/rfc_top/route_fix.tcl). The driver of a
slew miss becomes its LVT twin, which has the same layout, and the hold swaps of the eco stage run
once more with a target of 5 ps. No wire moves. On the rebuild it swapped place1858 to
BUFx5_ASAP7_75t_L, which left no pin over the limit, and made input182 and hold3763 hold buffers
(HB4xp67 and HB1xp67) with their pin access kept. Hold rose to +5.1 ps at FF in the flow's reading,
and setup stayed at +78.9 ps.

Sign-off
--------

The partitions' layouts are those of the third pass, but sign-off's levels check ties each
partition's run to the RTL, so the top's second run failed only there (``rfc_coder:
build/signoff/rfc_coder/report.json says PASS, but changed since: rtl/rfc_top.sv,
rtl/rfc_top_crossing.sv``), with 28 checks passed. Both partitions were signed off again on the
same layouts (``make signoff-LEVEL SIGNOFF_FLAGS=--record``) and passed, with figures equal to those
recorded in runs/signoff.csv. The top then passed in a release run (``make signoff-rfc_top
SIGNOFF_FLAGS=--release``), whose record check compares with the figures that the second run
recorded.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (sign-off)
     - third pass
     - rebuild
   * - setup at SS (ps)
     - +87.7
     - +78.9
   * - hold at FF (ps)
     - +4.8
     - +5.1
   * - slew at SS, worst pin (ps, at most 320)
     - met
     - 310.8
   * - clk_core port-register skew at SS (ps, at most 62.5)
     - 38.4
     - 54.9
   * - clk_fab port-register skew (ps, at most 83.35)
     - 19.4 at FF
     - 8.8 at SS
   * - IR drop, VDD and VSS
     - 0.97%, 1.00%
     - 0.97%, 1.00%
   * - power in the load window, at TT
     - 191.8 mW
     - 191.9 mW

The clk_core port registers lie within the limit by 7.6 ps, against 24.1 ps in the third pass.
The earliest is u_merge.gen_receive[3].u_receive.write_index[3], 54.9 ps before the mean at SS.

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - run
     - result
   * - ``make flat-timing``
     - PASS at SS, TT and FF in both modes. Whole design setup +36.7 ps at SS and hold +1.8 ps at
       FF. The worst hold through a partition's pins is +3.6 ps at FF, at the front end's
       raw_data[44] into the top's raw_data_q[44].
   * - ``make scan-flush``
     - PASS, 25 chains of the top and every chain of the partitions
   * - ``make four-state``
     - PASS on RTL and netlists at every level
   * - ``make check-slvt``
     - PASS, 0.2% of 131,948 cells
   * - ``make check-final-floorplan``
     - PASS
   * - ``make check-idle-power``
     - PASS, 8.9% (load 31.7 mW, idle 2.82 mW)
   * - ``make review-runs``
     - run, reports written
   * - ``make reset-jitter``, ``make reset-chain``, ``make reset-overlap``
     - PASS (section Verification on RTL)
