Hold margin at the top
======================

Release 1.2's top met hold at FF by +2.7 ps at sign-off, and a rebuild of it by +1.2 ps. Its worst
path runs from gen_coder_port[0].cb_data[16] to u_merge.gen_receive[0].u_receive.gen_entry[3].word[16],
two registers that sit side by side in the spine. Their clocks part at clkbuf_1_0_0_clk_core,
0.10 ns from the root, and each side then runs through about 0.3 ns of BUFx12 delay buffers of its
own (delaybuf_50 to 60 against 63 to 75), with six BUFx2 of the gated-branch balance ahead of the
port registers' gate. From release 1.2's final hold report at FF:

.. code-block:: text

   0.3  419.8 ^ gen_coder_port[0].cb_data[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   3.1  488.1 ^ u_merge.gen_receive[0].u_receive.gen_entry[3].word[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  10.0  498.1   clock uncertainty
 -13.3  484.8   clock reconvergence pessimism
          2.7   slack (MET)

The derate on the unshared length costs about 35 ps there, against 13.3 ps of reconvergence credit.
Hold also fell by about 8 ps between global route (+3.5 ps) and the extracted routed database
(-4.6 ps), which the final cell swaps brought back only to +2.7 ps.

Changes
-------

- The top's clock_balance.tcl moves each coder's data port gate (gen_coder_port[N].u_cb_gate) and
  the twelve entry gates of its receive buffer onto one BUFx12 of their own, placed at their
  centroid. It is driven from the latest tree net above them that leaves their registers at the
  top's mean arrival once the buffer's own delay is measured, with shared BUFx2 delays ahead of it
  where that brings them nearer the mean. The chains that drove only these gates are removed. The
  configuration port's gate keeps its own branch (see the trials below).
- Global route repairs hold with a margin of 20 ps at the top (route_hold_margin), where 10 ps
  left +3.5 ps once the round's legalization and rerouting were done.
- The top's final hold swaps, which aim at 5 ps, fail the eco stage with the endpoints that miss,
  where before they wrote the database at whatever they reached.

Trials
------

Tree stage at four threads, from one database after the gated-branch balance (release 1.2's
placement), and global route at four threads with the release's margin of 10 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2's tree
     - shared branch, configuration gate included
   * - tree: hold at FF after repair
     - +7.6 ps
     - +7.9 ps
   * - tree: worst hold at FF from a cb_data register
     - +8.2 ps (cb_data[41] to a receive entry)
     - +15.7 ps (cb_data[22] to cb_data[6], the scan path)
   * - tree: setup at SS
     - +40.5 ps
     - +16.3 ps (u_decoder.padding to the configuration gate's enable)
   * - tree: hold buffers
     - 1,514
     - 1,429
   * - global route: setup at SS, hold at FF
     - +7.9 ps, +10.0 ps (two rounds)
     - +52.1 ps, +0.9 ps (one round)
   * - global route: hold buffers
     - 1,728
     - 1,546

The shared branch cleared the cb_data paths from the worst hold at the tree stage and saved 85 hold
buffers, but the configuration gate, whose enable comes late from the decoder, lost 24 ps of setup
on it. The first top build at ten threads with the configuration gate shared and a route margin
of 20 ps read +7.5 ps of setup at global route on that enable, so the gate was taken off the
shared branch.

Build of commit 66cbcff at ten threads (folder of its own, release 1.2's partitions):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - commit 66cbcff
   * - tree: setup at SS, hold at FF
     - +40.5 ps, +7.6 ps
     - +25.9 ps, +9.7 ps
   * - tree: hold buffers
     - 1,514
     - 1,425
   * - global route: setup at SS, hold at FF
     - +39.1 ps, +3.5 ps
     - +25.9 ps, +14.2 ps
   * - global route: hold buffers
     - 1,635
     - 3,594
   * - routed, extracted: setup at SS, hold at FF
     - +56.7 ps, -4.6 ps
     - +68.5 ps, +5.7 ps (no swap needed)
   * - sign-off: setup at SS, hold at FF
     - +56.7 ps, +2.7 ps
     - to be completed

The 20 ps route margin costs 2,169 hold buffers at global route, against 121 at 10 ps. The
configuration gates' enable from u_decoder.padding is still the worst setup path at the tree
stage, with the gate taken off the shared branch: its capture clock arrives as in release 1.2
(727.7 against 724.3 ps at SS for gen_coder_port[1]), and its data 18 ps later (1,820.3 against
1,802.4 ps). The top's mean arrival at SS falls from 883.8 to 879.3 ps with the shared branches, which
changes the partition clock delays and the port-register balance after them. Which of these delays
the enable's launch was not traced.
