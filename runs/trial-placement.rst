Trial placement of every level
==============================

Every level was synthesized with scan flops and clock gates in and placed on its floorplan
(``make place``, commit f764c16 for the front end at 4 lanes and the top, c8312cc for the coder,
whose inputs did not change since). Timing is at SS with RVT, LVT and SLVT Liberty loaded, 5% derate
on cells and nets, 10% on the macros' typical-only views, the clock uncertainties and ideal clocks,
so the figures are estimates until the clock tree and extraction.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - cells
     - worst setup (ps)
     - worst hold (ps)
     - goal (about 5% of the period)
   * - rfc_coder
     - 114.264 x 92.340
     - 17,351
     - +3.6 (range loop)
     - +24.7
     - -62, met
   * - rfc_frontend
     - 96.066 x 97.200
     - 23,597
     - +194.1
     - +27.8
     - -62, met
   * - rfc_top, clk_core
     - 346.754 x 211.700
     - 21,271
     - +122.3
     - +33.4
     - -62, met
   * - rfc_top, clk_fab
     - 
     - 
     - +198.6
     - 
     - -83, met

Every cell is RVT so far: repair found no failing path, so the LVT and SLVT that the plan allows the
range loop are not used.

Range loop (review finding R9)
------------------------------

The range loop is reported as its own path (build/rfc_coder/reports/range_loop.txt)::

    Startpoint: u_range.rng[8]$_SDFF_PP0_
    Endpoint: u_range.rng[8]$_SDFF_PP0_
         1    1.2   34.8   77.6   77.6 ^ u_range.rng[8]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
                    37.5    0.2 1167.7 v u_range.rng[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                1167.7   data arrival time
                                1171.4   data required time
                                   3.6   slack (MET)

It holds about 27 levels of AOI, OAI and NAND cells after the clock-to-output. The width fl6 - fh6
formed in S2 leaves one 8 by 9 product with two correction bits ahead of the normalizing select,
which is how the review's 1,380 ps estimate for two products and a subtraction comes down to
1,168 ps in RVT. The margin is small, so the routed coder must be watched here first.

Worst paths
-----------

- rfc_frontend: u_slots.free[4] to u_assembly.stage_units[14], +194.1 ps.
- rfc_top, clk_core: the top's scan_in ports to u_coder3/scan_in[3] in the functional mode, where
  the 750 ps port budget and the spine wire meet, +122.3 ps.
- rfc_top, clk_fab: the FIFO read to u_output.m_axis_tdata[86], +198.6 ps. The crossing paths
  under their 1.25 ns bound have at least +700 ps.

Floorplan and scan check
------------------------

scripts/check_floorplan.tcl passes on every placed level: starting utilization 50.0% in the coder
and 53.0% in the front end, every macro and partition at its planned orientation and side, no row in
a macro's keep-out, every port on its planned edge and below the top routing layer, channels of
10.01 and 9.92 um at the top, a die aspect of 1.64, and 4, 4 and 25 chains traced from scan_out to
scan_in. The top's own clk_core flops (7,190) need four chains of at most 2,000, so the top has 25
scan ports.

Not run
-------

Clock tree, routing, extraction, hold repair, the hold buffers at the macro inputs, power and IR
drop. The global-route congestion runs of review findings R10 and R11 have only the placement
estimate (overflow 0 at every level, 14.9% of tracks in the coder, 10.5% at the top).
