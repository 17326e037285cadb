Top rebuild with the read hold after an abort beat
==================================================

The reset_stall run (verification plan, section Reset stall) holds m_axis_tready low from before a
reset of clk_core alone and lets a second such reset fall at each clk_fab edge from two before to
48 after the edge at which the sink takes the waiting abort beat. On the RTL of commit 123074c it
failed 4 of 102 runs, at offsets 0 and 1 with both seeds, in the step with five status records
written to the FIFO between the two resets.

.. code-block:: text

   reset_stall+stall=0 seed 1 (clk_fab offset 0.837 ns): FAIL, exit 0: BENCH FAIL reset_stall: an
   output beat came before the bench started the segment after a reset: tuser 2 tlast 1 tdata
   00000000000100200000000000000000 (clk_core cycle 235, 294.229 ns)

rst_core_n fell at 290.995 ns, 0.1 ns after a clk_fab edge. The sink took the abort beat at
292.562 ns, and at that edge core_reset_at_fab rose and the output side loaded the first record.
The reset was covered by the abort beat, as the interface specification allows, but fab_run fell
only at 295.896 ns, so a second record was loaded at 294.229 ns. Both records, written between the
resets, reached the sink after the covering abort beat and ahead of the new stream.

Commit 31d5d30 gates read_valid with abort_open_last, which is high from the cycle after an abort
is owed to the edge after the one that takes the beat. The output side therefore takes no FIFO word
at the edge that takes an abort beat or at the next one, and a covered reset has stopped the reads
by then. No flop is added. The interface specification (section Reset of clk_core alone) states
the hold. The partitions' RTL is unchanged, so make rebuilt only the top from synthesis, on the
partitions' views of the third pass (``make views-rfc_top_eco``, top at ten threads, 6,222 s while
another build shared the machine).

Verification on RTL
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``make reset-stall``
     - PASS, 102 of 102 runs (4 failed before the change)
   * - ``make reset-stall-fault``
     - both faults fail at 47 of 47 offsets, as required
   * - ``make reset-chain``, ``make reset-overlap``, ``make reset-jitter``
     - PASS (2, 42 and 20 runs)
   * - their fault targets
     - each fault fails as required
   * - sign-off design and bench (``--only design,bench``)
     - 14 of 14 and 16 of 16 items, 192 cycles a tile
   * - sign-off mutants at the top (``--only mutants``)
     - 28 of 30 and 19 of 20 caught, the survivors that the verification plan lists

Layout
------

The figures are the flow's, from the stage reports of this rebuild and of the top built by make
signoff from an empty folder on commit 123074c (runs clean build).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - commit 123074c
     - with the read hold
   * - cells after the tree
     - 24,282
     - 24,500
   * - hold at FF after the tree (ps)
     - +6.9
     - +5.2
   * - global route overflow
     - 0
     - 0
   * - global route, hold at FF after repair (ps)
     - +5.9
     - +6.9
   * - hold buffers
     - 1,557
     - 1,567
   * - detailed route (s), router violations
     - 4,454, 0
     - 3,816, 0
   * - routed, setup at SS and hold at FF before the eco stage (ps)
     - +76.3, +2.5
     - +115.7, -2.4
   * - final, setup at SS and hold at FF (ps)
     - +76.3, +4.6
     - +115.7, +4.4
   * - placed cells (routed database)
     - 24,478 (7,366 flops)
     - 24,645 (7,366 flops)

The routed hold miss of -2.4 ps at FF was closed by the eco stage's hold swaps (three buffers
to HB delay cells) and the top's route fix (one input buffer to HB1xp67). The eco stage counted no
slew or capacitance miss on the routed wires, so the route fix replaced no driver. Both detailed routes ran beside other jobs, so their times are long.

Sign-off
--------

``make -j3 signoff SIGNOFF_FLAGS=--record`` then ran on the build folder. Make found every level
but the rebuilt top up to date, ran sign-off on all five configurations and ran every own script.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure (sign-off)
     - commit 123074c
     - with the read hold
   * - verdict of rfc_top
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS (ps)
     - +76.3
     - +115.7
   * - hold at FF (ps)
     - +4.6
     - +5.6
   * - output hold at FF (ps)
     - 
     - +59.3, m_axis_tdata[99]
   * - worst slew (ps, at most 320)
     - 311.7
     - 277.2
   * - clk_core port-register skew at SS (ps, at most 62.5)
     - 55.0
     - 42.3
   * - clk_fab port-register skew at SS (ps, at most 83.35)
     - 8.3
     - 23.8
   * - IR drop, VDD and VSS
     - 0.971%, 0.999%
     - 0.971%, 0.999%
   * - power in the load window, at TT
     - 191.9 mW
     - 191.9 mW

The worst hold at FF is scan_in[21] into the port register
u_merge.gen_receive[1].u_receive.write_index[1], which is also the earliest clk_core port register,
42.3 ps before the mean arrival of 851.2 ps at SS. rfc_coder, rfc_frontend and rfc_coder_eco passed
again on their unchanged layouts with the figures that runs/signoff.csv already held.

Own scripts on this build:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - run
     - result
   * - ``make flat-timing``
     - PASS at SS, TT and FF in both modes. Whole design setup +36.8 ps at SS and hold +1.3 ps at
       FF in func mode, the judged worst, at the front end's raw_data[66] into the top's
       raw_data_q[66]. In shift mode the whole design reads down to -7.6 ps of hold (at TT),
       on paths between the top's ports and its own registers, which the top's sign-off times.
   * - ``make scan-flush``, ``make four-state``, ``make check-final-floorplan``
     - PASS
   * - ``make check-slvt``
     - PASS, 0.2% of 132,115 cells
   * - ``make check-idle-power``
     - PASS, 8.8% (load 31.68 mW, idle 2.80 mW)
   * - ``make reset-jitter``, ``make reset-chain``, ``make reset-overlap``, ``make reset-stall``
     - PASS, 20, 2, 42 and 102 runs
   * - ``make review-runs``
     - run, reports written

Release runs on this build ended in SIGNOFF PASS at rfc_coder, rfc_frontend and rfc_coder_eco. The
top's release runs were not made. The front end's hold of +1.6 ps and the whole design's +1.3 ps
at FF stay below the 4 to 6 ps that flat timing can take from a block.
