Hold repair after routing
=========================

The front end's second pass missed hold at FF by 2.5 ps on two scan-in endpoints, the worst that
of beat_data[25], launched from the beat FIFO's gated branch into the pin-gate branch. The stage
after detailed routing (flow/eco.tcl) now hands such a miss to flow/hold_swap.tcl, which swaps
cells on the routed database without moving a cell or a wire. The rule is in the specification,
section Hold repair after routing.

Why swaps
---------

Two trial sessions had inserted three hold buffers, legalised them and rerouted. In both, the
router took up the whole block again (track assignment of about 112,000 wires, 33 minutes for
the first iteration at three threads): the first trial stopped on DRT-1231 at two scan-in pins
that had not been touched, and the second ended its first iteration with 1,408 markers. A swap to
a cell whose metal is the same where the wires land needs no routing.

The front end's run
-------------------

``make views-rfc_frontend`` at commit 0c45fa7, from the routed database of the second pass. The
stage's log, shortened:

.. code-block:: text

   routed: setup 59.2 ps at SS, hold -2.5 ps at FF, 0 slew and 0 capacitance misses
   swap hold2955 to HB2xp67_ASAP7_75t_R refused: OBS metal on M1 near the pad at 10944 8404 is new
   swap hold2955 to HB1xp67_ASAP7_75t_R refused: Y covers less of the pad at 10944 8404 than before
   swap hold2203 to HB2xp67_ASAP7_75t_R refused: OBS metal on M1 near the pad at 10512 13534 is new
   swap hold2203 to HB1xp67_ASAP7_75t_R refused: Y covers less of the pad at 10512 13534 than before
   swap hold2954 to HB2xp67_ASAP7_75t_R refused: OBS metal on M1 near the pad at 10692 18664 is new
   swap hold2855 to HB2xp67_ASAP7_75t_R refused: OBS metal on M1 near the pad at 46044 25684 is new
   swap hold2855 to HB1xp67_ASAP7_75t_R refused: Y covers less of the pad at 46044 25684 than before
   swap hold2943 to HB2xp67_ASAP7_75t_R refused: OBS metal on M1 near the pad at 52380 1924 is new
   swapped hold2954 BUFx2_ASAP7_75t_R -> HB1xp67_ASAP7_75t_R
   swapped hold2119 BUFx2_ASAP7_75t_R -> HB2xp67_ASAP7_75t_R
   swapped hold2943 BUFx2_ASAP7_75t_R -> HB1xp67_ASAP7_75t_R
   swapped beat_data\[25\]$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L

The swap check refused the bad candidates above. It is the check's first rule set, at commit
add5aa0, that sign-off showed to be short: it swapped five buffers, three of them to HB1xp67,
whose Y pin starts 3 nm further right than BUFx2's. Hold then read +2.7 ps on the flow's
extraction, but sign-off's routing check marked NS Metal at those three pins (a 14 nm joint
between via pad and pin, where BUFx2 gave 17 nm), on net2199, net2851 and net2951. The rule that
a pad's overlap with its pin must not shrink came from that run. With it only three buffers could
be swapped, and beat_data[25]'s scan-in stayed at -0.04 ps, so that port register became the LVT
twin of its cell (same metal, shorter hold time).

Sign-off
--------

Both partitions were signed off again with ``signoff run -j 3 --record`` (coder) and ``-j 4
--record`` (front end):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - coder
     - front end, second pass
     - front end, after the swaps
   * - verdict
     - PASS
     - OPEN (hold)
     - PASS
   * - hold at FF
     - +3.0 ps
     - -2.5 ps
     - +1.7 ps
   * - setup at SS
     - +35.2 ps
     - +64.8 ps
     - +64.8 ps
   * - static drop
     - 0.313%
     - 0.346%
     - 0.346%
   * - port-register skew at SS
     - 23.2 ps
     - 47.4 ps
     - 47.4 ps

The coder's layout did not change: its eco stage found hold at +1.1 ps on the flow's extraction
and passed the routed database on. Its GDS is now streamed without timestamps (flow/stream.py),
so it was signed off again on the new file, with the same figures.

What the swaps change at the top
--------------------------------

With its first LVT cell the front end's abstract gained obstructions on LVTN and LVTP, and its
timing views changed in the cell area (5029.234 to 5029.205 um2) and at the pins whose registers
share a clock branch with beat_data[25]: the largest change is blk_data[25]'s setup constraint at
FF, 4.2 ps smaller, and its hold constraint, up to 2.1 ps larger. The top's stages from floorplan
to global routing had been built on the abstract and views from before the swaps, and their stamps
were carried over by hand, on a comparison of the timing views alone that missed the abstract's
new layers. Sign-off's macros check then found the top made with the earlier abstract (see the
top's run in this pass), so the top's stamps now stand so that make builds it again from the
floorplan.

The idle power of the partitions on these databases, ``python3 scripts/idle_power.py --cores 2
rfc_coder rfc_frontend``: standard cells over four coders and the front end use 29.2349 mW in the
load window and 1.0412 mW in the idle window, 3.6% of load (at most 15%).
