jewelweed-rfc design review
===========================

The plan was reviewed before design work by working concrete cases through it step by step and
recomputing its budgets, and every fault that could be shown with a failing case was fixed in the
plan (R1 to R12). A second reading of the plan against the requirements gave five more cases (SR1 to
SR5). Each was settled in the specification and the reference model, built into the RTL and given
a bench run, except where the row below says otherwise.

Bench runs are named as in the verification plan, section Bench runs. A run marked "to be run" is a
later flow or sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - From a uniform INIT row, about 160 class-0 symbols on one luma context push every boundary
       above 32704, so fl >> 6 equals fh >> 6 for classes 1 to 14 and the next edge residual codes
       with r = 0.
     - serious
     - Every symbol keeps at least 4 units of range, the bound at 32768 is its own case, every
       loaded row is checked for order, and tiles are raw until a complete CDF packet is loaded.
     - sizes run, test_round_trip_random_tiles and the two R1 model tests, range assertion (r >= 4
       before and rng[15] after normalization)
   * - R2
     - Coder 1 codes tiles 1, 5 and 9, so a touched vector tagged with bit 0 of the tile number
       starts tile 5 from a W row of tile 1.
     - serious
     - The coder keeps its own tile toggle, and the touched vector is cleared when a tile's first
       symbol reaches S1.
     - contexts run, test_r2_repeated_contexts, assertion that no source row carries another
       tile's toggle
   * - R3
     - A status request after beat 20 of a pair holds pix_ready low for a drain that needs the
       beats behind it, and a pix_last at beat 30 lets the next frame's first 18 beats complete the
       old pair.
     - serious
     - Packets are accepted only between frames against the top's own in-flight count, others are
       discarded with a flag, a status request inside a frame is deferred, and an early pix_last
       closes the pair with zeros and realigns.
     - errors run, with its pix_ready watchdog, test_status_records_and_requests
   * - R4
     - At the drain before configuration every coder's root gate is closed, so its cfg\_ registers
       capture nothing, and a tile counter left at 2 in a closed group sends tile 0 to coder 2.
     - serious
     - Every gate's enable includes reset, the pin registers of reset, valids, strobes and cfg\_
       are on the ungated clock, and the root enable is reset, any input valid, or busy.
     - config run, reset_sweep run, four-state reset simulation
   * - R5
     - A reset of clk_fab alone cleared the core's pair alignment while the upstream kept sending,
       and a reset of clk_core alone left the sink with a packet that never closed.
     - serious
     - Resets are per domain, each side of the crossing holds while the other is in reset, the
       lost tile is counted, an abort beat ends the stream after a core reset, and minimum lengths
       are given in cycles of both clocks.
     - reset_core, reset_fab and reset_both runs, with FIFO occupancy and no-loss assertions
   * - R6
     - Half an 8K frame is 64,800 tiles, a multiple of 32, so "after every 32 tiles" and "after the
       last tile" both emit a size record, and the second, all zero, reads as 32 raw tiles.
     - minor
     - One record for each group, the last group closed early, unused nibbles are not tiles, and
       the status record gives the tile count.
     - config run, with frames of 64 and 34 tiles. A frame carries whole tile pairs, so a frame of
       34 tiles gives the partial last group in place of one of 33. That group is closed after two
       tiles, and its size record (30 zero nibbles) and status record (34 tiles, none raw) are
       compared with the model's. test_size_records_of_64_and_66_tile_frames, test_half_8k_frame
   * - R7
     - DFFASRHQNx1 has no scan input, so the reset synchronizers cannot join a chain.
     - minor
     - They are left out of the chains, and in test mode the reset tree is driven from its pin.
     - scan shift simulation, which lists exactly the eight synchronizer flops as unscanned
   * - R8
     - The locked cell ceilings of 42,000, 36,000 and 20,000 are twice the planned sizes, and the
       size check allows 1.5 times each.
     - serious as reported, not changed
     - Intended, because synthesis settings alone move a count by half. The planned sizes are held
       by the first synthesis counts, by LANES and by the outline goals at RTL freeze.
     - first synthesis of each level, in the run table (to be run)
   * - R9
     - Mapped to RVT with stock adders, the range loop is estimated at 1,380 ps at SS against the
       1,250 ps period.
     - serious
     - The interval width is formed a cycle early, one compressor tree sums the product, a priority
       select normalizes, and the loop may use LVT and SLVT within the 25% share.
     - model test of the reduced-depth identity (to be written), placed rng to rng timing at SS on
       the trial netlist and routed sign-off timing of the coder (to be run)
   * - R10
     - With every coder at R0 or MX, the cb\_ pins of u_coder1 and u_coder3 sat 78 to 106 um from
       the merge, and the spine cuts carried about 390 and 418 nets against about 560 free tracks.
     - minor
     - All coder signal pins sit at the end nearest the middle column, with u_coder1 at MY and
       u_coder3 at R180.
     - pin-side check in CI, top global-route congestion along the spine (to be run)
   * - R11
     - As MY, INIT's 256 read pins leave at its south end and climb 37 um through its write-data
       band to the strips.
     - minor
     - INIT is at R180, and the coder's pins lie east of its escape band.
     - macro orientation check in CI, coder global-route congestion at INIT's edge (to be run)
   * - R12
     - Hold buffers at the macro inputs (about 3,300 a coder and 2,900 in the front end) and scan
       hold repair add about 20,000 cells to the synthesized count on which LANES was to be set.
     - minor
     - LANES is set from the placed count with the expected hold buffers, and each figure says
       which count it is.
     - placed cells of every level after hold repair (to be run)
   * - SR1
     - After a good CDF packet A, packet B writes rows 0 to 39 and fails at row 40, so the next frame
       codes with 40 rows of B and 24 of A while the decompressor, told that B was discarded, uses
       A.
     - serious
     - CDF-valid is cleared at a CDF packet's first INIT write and set only when a complete, valid
       packet ends, and every tile is raw while it is clear.
     - errors run (rejected CDF packet, tiles raw until a good one),
       test_rejected_cdf_packet_keeps_tiles_raw
   * - SR2
     - With m_axis_tready low and the FIFO holding tiles 28 to 31, their size record and the first
       beat of tile 32, a pulse on rst_fab_n loses all of them but reports one dropped tile.
     - serious
     - After a reset of clk_fab alone a resume record gives the next tile and its frame and sets
       flag 6, and everything not received before it may be lost.
     - reset_fab run
   * - SR3
     - With 100 pairs in the geometry and pix_last on beat 48 of pair 99, the merge counting 200
       tiles takes the next frame's first two tiles as tiles 198 and 199.
     - serious
     - pix_last alone ends a frame in every unit and travels with the last tile to the merge, and a
       pair count that differs from the geometry sets flag 4.
     - errors run (pair count against geometry), test_error_flags
   * - SR4
     - With the FIFO empty and both pointers at 5 (Gray 0111), rst_core_n alone clears the write
       pointer, and a clk_fab edge that sees the new pointer before the reset pops entry 5 of an
       earlier lap as a complete record.
     - serious
     - On its own reset a side stops at once but keeps its pointer until it sees the other side
       held, and the minimum reset length covers this handshake.
     - reset_transfer run (every cycle of a record's transfer with both pointers at 5), and make
       reset-jitter, which runs the reset runs on the synchronizer model that takes a changing bit
       a clock late (RFC_SYNC_JITTER) and checks that a pointer cleared in parts is never seen
       while the other side runs
   * - SR5
     - Tiles 0 to 4 of a group have been sent when rst_core_n alone is asserted between packets,
       so no abort is sent and the sink takes the next frame's tile 0 as tile 5.
     - serious
     - One abort beat follows every reset of clk_core alone, whether or not a packet was open, and
       the next frame starts at tile 0.
     - reset_core run (abort also between packets)

Cases that were worked through without a fault included the bypass at distances of one, two and
three symbols, raw slot occupancy under full backpressure with every tile raw, the size boundaries
at 448, 479, 480 and 512 bytes, the all-zero tile at 96 cycles, the output bandwidth, the macro areas
in both outlines, the top's aspect of 1.58:1, the port budgets, the crossing bound, the IR-drop
split and the idle power estimate.
