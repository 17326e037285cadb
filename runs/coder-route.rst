First routed coder
==================

The coder was taken through the new clock tree, routing and finishing stages (flow/cts.tcl,
flow/global_route.tcl, flow/detail_route.tcl, flow/final.tcl). The run started from the placed
database of commit c8312cc, and its clock tree and global route ran before two later script changes
(a buffered scan-enable tree and repeated repair rounds at global route), so it is a trial of the
stages and not the database that ``make final-rfc_coder`` now builds. Timing is on extracted
parasitics at SS and FF with 5% derate and the uncertainties; the macros have their typical view
with 10% derate, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - hold buffers
     - other
   * - clock tree
     - +19.0
     - +7.1
     - 3,155
     - before repair -35.1 setup and -54.5 hold; latency 341 to 486 ps at SS
   * - global route
     - -1.4
     - +3.8
     - 3,166
     - overflow 0, 15.75% of the tracks
   * - detailed route
     -
     -
     -
     - router violations 5,144, 526, 354, 16, then 0 over its passes; 0 unrouted nets
   * - final, extracted
     - +30.6
     - +1.3
     - 3,166
     - latency 314 to 447 ps at SS, skew 133 ps; 144,050 filler cells

The hold buffers (3,166) match the design review's estimate for a coder (about 3,300, finding
R12), so the sizing record's expected total stands. Three points are open for the next runs. Hold
at FF is only +1.3 ps, below the 4 to 6 ps by which flat timing reads worse inside a block. The
clock arrives over a 133 ps spread, through three levels of clock gates, and signoff's port-register
skew limit (5% of the period or 30 ps) is not yet measured. In this database one buffer drives all
2,512 scan-enable pins, which the scan-enable tree of the current scripts removes.

The front end reached global route (overflow 0, setup +23.8 ps, hold +10.0 ps at FF after two
repair rounds, 4,002 hold buffers against about 2,900 expected); its detailed route was stopped
half-way through its first pass. No sign-off run has been made on either.
