Second pass of the partitions
=============================

The partitions were built again from their power grid on (``make THREADS=4 views-rfc_coder`` and
``make THREADS=6 views-rfc_frontend``), with three changes that the first pass's sign-off misses
called for, and signed off again with ``signoff run -j 4 --record``. The top has not been built
again on these views yet.

Static drop
-----------

Sign-off's drop analysis feeds a macro at the middle of each of its supply pins. In the coder the
nearest M5 strap stood up to 1.3 um from that point, along an SRAM's 0.096 um M4 supply pins, and
the cells beside the macro halos hung on rails fed from one side only, 3.2 um from the nearest
strap. The macro straps now come in VSS and VDD pairs astride each pin's middle at a 1.08 um pitch
(2.16 before), and the coder's core M5 straps stand at 2.7 um (5.4 before). The front end keeps its
core straps at 5.4 um, since its drop was 0.346% in the first pass.

The top's grid follows the same rule for the partitions' M6 pins (flow/rfc_top/grid.tcl): M7 pairs
at a 5.4 um pitch astride each pin's middle, and M8 and M9 at 10.8 um. That grid has been laid out
by pdngen on the top's new floorplan, but its drop has not been measured yet.

Port-register skew
------------------

The tree builder balances gated and free branches with chains of single-fanout delay buffers. In
the front end it overshot two branches, the pin gate's (the 160 beat_data registers) and the free
registers' (config and handshake registers), which arrived 70 to 90 ps after the mean. After the
tree, flow/port_balance.tcl hangs such a branch higher up its chain and gives an early branch
delay buffers, aiming at 30 ps. In the clock tree stage's log:

.. code-block:: text

   rfc_frontend  clk_core port registers before: -19.4 to 71.3 ps from the mean
                 u_pin_gate.u_icg: port registers 43.2 to 48.4 ps from the mean, hung above clkbuf_1_0__f_clk_core
                 clkbuf_0_clk_core_regs: port registers 63.8 to 71.3 ps from the mean, hung above delaybuf_38_clk_core
                 clk_core port registers after: -17.1 to 22.1 ps from the mean
   rfc_coder     clk_core port registers before: 4.0 to 32.3 ps from the mean
                 clk_core port registers after: 0.3 to 25.6 ps from the mean

Slew after routing
------------------

Global route's repair_design now keeps a 25% slew margin and a 20% capacitance margin, because the
top's 14 slew misses were long nets that met the limit at global route and missed it after
detailed routing. Neither partition had a slew miss before or after.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - coder, first pass
     - coder, this pass
     - front end, first pass
     - front end, this pass
   * - verdict
     - OPEN (drop)
     - PASS
     - OPEN (port skew)
     - OPEN (hold)
   * - static drop
     - 0.571%
     - 0.313%
     - 0.346%
     - 0.346%
   * - port-register skew at SS
     - 49.3 ps
     - 23.2 ps
     - 92.9 ps
     - 47.4 ps
   * - setup at SS
     - +31.3 ps
     - +35.2 ps
     - +49.9 ps
     - +64.8 ps
   * - hold at FF
     - +5.6 ps
     - +3.0 ps
     - +0.03 ps
     - -2.5 ps
   * - placed cells
     - 22,472
     - 22,445
     - 26,035
     - 25,644
   * - detailed route
     - 47 min, 4 threads
     - 54 min, 4 threads
     - 54 min, 8 threads
     - 76 min, 6 threads

The front end's port registers measured 47.4 ps from the mean in sign-off, where the tree stage
had estimated 22 ps on placement parasitics, so routing moved them by about 25 ps. Its only miss
is hold at FF, -2.5 ps on two endpoints, the worst the scan-in of beat_data[25], launched from the
beat FIFO's gated branch into the pin-gate branch. The flow's own extraction after routing showed
the same figure, and it stands in signoff/pending.

Rebuilt through the new stage after routing and the final stage, the coder's final database, DEF
and netlist came out identical, byte for byte, to the ones signed off.

Open
----

The repair of routed misses is not yet in the flow. A trial session on the front end's routed
database (incremental global route, ``repair_timing -hold``, detailed placement, the changed nets'
wires taken up) inserted three hold buffers, but the detailed route then held 372 M1 and M2
spacing markers through three iterations and stopped on DRT-1231 at two scan-in pins that had not
been touched. The stage after routing therefore only reports what the routed wires miss.

On the partitions' new final netlists the project's own scripts passed: the scan shift through all
four chains of each (``make scan-flush-rfc_coder scan-flush-rfc_frontend``, 2,503 and 5,263 flops),
the four-state reset simulation of each netlist (scripts/four_state.sh, 0 unknown control outputs
after release), and the SLVT share (scripts/check_slvt.tcl on the two databases: coder 0.5%, front
end 0.1%). The top, the flat timing run and the idle power have not been run on these databases.
