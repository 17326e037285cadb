jewelweed-rfc integration notes
===============================

jewelweed-rfc is delivered as one hard block, rfc_top, which holds its five partitions. The SoC
carries two instances, one for each decode pipe, and each compresses half of an 8K60 stream of
reference frames. The pixel stream comes from the decoder's reconstruction stage beside the west
edge, and the output stream goes to the NoC write bridge across the die from the east edge. The
ports, formats and records are given in the interface specification, and the sizes and budgets in
the specification.

Instances
---------

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 44

   * - instance
     - module
     - orientation
     - place in rfc_top
   * - u_coder0
     - rfc_coder
     - R0
     - north row, west
   * - u_frontend
     - rfc_frontend
     - R0
     - north row, middle
   * - u_coder1
     - rfc_coder
     - MY
     - north row, east
   * - u_coder2
     - rfc_coder
     - MX
     - south row, west
   * - u_coder3
     - rfc_coder
     - R180
     - south row, east

The merge region lies in the south row under the front end, and the spine runs the full width
between the rows. The four coders are one master, so their views are shared.

The outline of rfc_top is about 340 x 215 um. The pixel pins are on the west edge, the output
stream pins on the east edge, and the clock, reset and scan pins on the south edge under the merge
region. The final outline and pin positions are those of the LEF.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - port
     - period
     - source
     - clocks
   * - clk_core
     - 1.25 ns
     - the decode pipe's clock
     - everything but the output side
   * - clk_fab
     - 1.667 ns
     - the NoC write bridge's clock
     - the read side of the crossing FIFO and the m_axis\_ registers

The two clocks are asynchronous, and the block carries its own crossing. No timing relation between
them is assumed, and the SoC's constraints must treat them as asynchronous. Setup uncertainty is
40 ps on clk_core and 50 ps on clk_fab, and hold uncertainty 10 ps on both. The clock root of
clk_core is at the south edge, and each level's clock latency is given in its Liberty view.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - port
     - domain
     - minimum length
   * - rst_core_n
     - clk_core
     - 16 cycles of clk_core and 16 cycles of clk_fab, both clocks running
   * - rst_fab_n
     - clk_fab
     - 16 cycles of clk_core and 16 cycles of clk_fab, both clocks running

Both resets are active low and may be asserted at any time without regard to the clocks. Each is
released through a synchronizer in its own domain. The minimum length holds for each reset alone
and for both together, and at speed it is 26.7 ns. Either reset may be applied alone. A reset of
clk_core alone is followed on the output by one abort beat, and a reset of clk_fab alone by a
resume record (interface specification, section Resets). At power-up both are asserted together.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - mode
     - scan_en
     - test_mode
     - clocks
   * - func
     - 0
     - 0
     - both at speed
   * - shift
     - 1
     - 1
     - both at 10 ns (100 MHz)

In test mode the reset synchronizers are bypassed and the reset tree follows the reset pins. The
four flops of the two reset synchronizers are the only flops outside the chains. The kit's scan flop
has only an inverting output, so the data inverts at every stage of a chain, and the chain lengths
are given by the scan insertion report.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - scan_in, scan_out bits
     - chains
     - clock
   * - [3:0]
     - u_coder0
     - clk_core
   * - [7:4]
     - u_coder1
     - clk_core
   * - [11:8]
     - u_coder2
     - clk_core
   * - [15:12]
     - u_coder3
     - clk_core
   * - [19:16]
     - u_frontend
     - clk_core
   * - [23:20]
     - rfc_top
     - clk_core
   * - [24]
     - rfc_top
     - clk_fab

Each chain holds at most about 2,000 flops.

Port timing
-----------

The budgets below are the external delays that the block is signed off with, counted from the mean
clock arrival at its port registers. The SoC's paths to and from these ports must fit in them.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 16 16 16

   * - ports
     - mode
     - clock
     - input delay
     - output delay
     - driver, load
   * - pix\_
     - func
     - clk_core
     - 500 ps
     - 500 ps
     - BUFx4, 4 fF
   * - m_axis\_
     - func
     - clk_fab
     - 750 ps
     - 750 ps
     - BUFx4, 10 fF
   * - scan_in, scan_out
     - shift
     - 10 ns
     - 3 ns
     - 3 ns
     - BUFx4, 4 fF

The reset inputs are asynchronous. They are bounded inside the block by set_max_delay of at most
1.25 ns without clock latency and have no hold check.

Hand-off views
--------------

``make handoff`` builds the following views for each level (rfc_top, rfc_coder, rfc_frontend) from
its routed database into build/LEVEL/views. The timing views are written one corner a session,
without a driving cell on the clock port, because with several corners loaded the fast view would
take the slow clock-to-output, and a driving cell would be counted into every arc.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - the layout, rfc_top with its partitions merged in
   * - LEF
     - the abstract, with pins, supply pins and obstructions
   * - Liberty
     - timing models at SS, TT and FF, one corner for each file, including the clock latency
   * - netlist
     - the final Verilog netlist
   * - SPEF
     - the extracted parasitics, from the kit's one set of extraction rules
   * - SDC
     - the constraints of the func and shift modes

Views that rest on the SRAM macros' abstract or typical-only models are estimates in that part.

Power
-----

The supply nets are VDD and VSS. The partitions have their supply pins on M6, and rfc_top carries
its grid to M9. Over each partition, M7 straps at a 5.4 um pitch join the partition's M6 pins to
the M8 grid. Sign-off feeds VDD and VSS over every M9 strap of the top (a 10.8 um pitch), which
stands for a flip-chip bump array, so the SoC must feed rfc_top on M9 at least as densely. Static IR drop is held to 1.5% of
the supply in the top and 0.5% inside each partition, 2% in all. rfc_top routes signals on M1 to M7,
using M7 over the partitions, and the partitions on M1 to M6.

Standard-cell power at full load and in idle will be measured on the bench's workload, and idle
(clocks running, no tile in flight) is held to at most 15% of full load. The 28 SRAM macros are
counted at 1.5 mW for each 1R1W macro and 2.0 mW for each 64x256, 44 mW in all, because they have
no power model.

What the SoC must guarantee
---------------------------

* Both clocks run whenever either reset is asserted, and every reset stays low for at least 16
  cycles of each clock.
* Configuration packets (geometry, enables, CDF) come only between frames. A packet inside a frame
  is discarded and flagged, and the tiles are not coded with it.
* A CDF packet is loaded after every reset of clk_core, and after any CDF packet that was rejected,
  because until then every tile is sent raw.
* Pixel beats come in whole tile pairs in the order of the interface specification, section Input
  stream, and pix_last is set on the last pixel beat of every frame.
* The pixel stream is valid/ready. A beat is taken in every cycle in which pix_valid and pix_ready
  are both high, and pix_ready comes from a register.
* The sink follows AXI4-Stream on m_axis\_. It may hold m_axis_tready low for any time. It must accept
  that m_axis_tvalid falls during a reset of clk_fab, discard the unfinished frame at an abort beat
  (tuser 3), and take up the stream after a resume record (status kind 2) at the tile that the
  record names.
* test_mode and scan_en stay 0 in functional operation.
