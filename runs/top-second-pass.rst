Second pass of the top
======================

The top was built again from its floorplan on the partitions' second-pass views, with the grid,
stream, slew margin and port balancing of the second pass (runs/second-pass.rst), and routed with
``make THREADS=8 final-rfc_top``. Its floorplan to global routing ran on the front end's views
from before the hold swaps (runs/hold-eco.rst); its eco and final stages, and sign-off, read the
front end after the swaps. It was signed off with ``signoff run signoff/rfc_top.toml -j 12
--record``, after both partitions' runs had ended in SIGNOFF PASS.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route (before this session)
     - setup +4.3 ps at SS, hold +5.8 ps at FF, no overflow, 1,446 hold buffers
   * - detailed route
     - 0 violations after the 6th iteration (12,011 after the first), 0 unrouted and 0 antenna
       nets, about 150 minutes at 8 threads
   * - after routing, the flow's extraction
     - setup +16.5 ps at SS, hold +2.8 ps at FF, 6 slew and 0 capacitance misses; no hold miss,
       so the eco stage passed the routed database on
   * - final
     - 24,347 cells of the top's own, 7,356 of them flops; 139,771 over the design

Sign-off
--------

The run ends in SIGNOFF FAIL: 21 checks pass; macros and slack fail on the design; ir, drc, lvs
and levels failed only because their pending rows had nothing left to hold (the rows are now
removed); clocks and electrical stay open under their rows. Both partitions' runs were found PASS
on the same GDS and RTL (levels). DRC ended 59 minutes into the run, on 154 of the die's 770 windows.

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - this pass
   * - static drop
     - 3.14% (VDD), 3.01% (VSS)
     - 0.97% (VDD), 1.00% (VSS), at most 1.5%: passes
   * - LVS (metal and vias traced to the cells' and partitions' pins)
     - not traced: the turned copies sat wrongly in the GDS
     - passes
   * - DRC
     - markers where the misplaced coder copies overlapped the front end
     - passes (no marker in the judged rules)
   * - slew at SS
     - 14 pins over, worst 399 ps
     - 5 pins over, worst 352 ps (at most 320 ps); at TT and FF one pin, 321 and 323 ps
   * - port-register skew at SS
     - 64.2 ps, 28 of 335 over
     - 72.6 ps, 1 of 335 over (at most 62.5 ps)
   * - hold at FF
     - +0.5 ps
     - -5.3 ps, 2 of 15,330 endpoints, from scan_in[20]
   * - setup at SS
     - +26.4 ps
     - +16.5 ps
   * - macros
     - passes
     - the front end's abstract differs from the one the top was laid out with (LVTN, LVTP)

The hold miss lies on a scan input: the port's delay counts from the register nearest the mean
clock arrival, and the flow's timing (SS and FF loaded) took a register 14.5 ps later at FF than
sign-off did, so the flow's extraction read +9.2 ps on the same path. The abstract difference
comes from the front end's one LVT register, which the top's floorplan had not seen.

The project's own scripts
-------------------------

On the final netlists and databases of this pass (``make THREADS=2 flat-timing scan-flush
four-state check-slvt check-final-floorplan``, and ``python3 scripts/idle_power.py --cores 2``
with the partitions' window reports of runs/hold-eco.rst):

- Flat timing between levels passes at every corner and mode. Through the partitions' pins, setup
  is +441.0 ps at SS func and hold +8.4 ps at FF func, the worst from u_coder2's st_idle to the
  top's coder_st_idle_q[2]. Over the whole design, hold at FF func reads -15.4 ps, on paths from
  the top's input ports, whose delay counts from the mean as above; TT func reads -8.1 ps.
- The scan shift passes through all 25 chains of the top with the partitions linked (22,627 flops).
- The four-state reset simulation passes at every level: at the top 47 control outputs, none
  unknown over 833 cycles after release.
- SLVT is 0.3% of the design's 139,771 cells.
- The final floorplan check passes (aspect 1.64, ports on their edges, chains traced).
- Idle power: standard cells over four coders, the front end and the top's own cells draw
  31.5961 mW in the load window and 2.4811 mW in the idle window, 7.9% of load (at most 15%).
  The top's own cells draw 2.3612 and 1.4399 mW.
