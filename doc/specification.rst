jewelweed-rfc specification
===========================

jewelweed-rfc compresses the decoded reference frames of the SoC's 8K decoder. The SoC carries two
instances, one for each decode pipe, and each takes half of an 8K60 stream as 4x4 blocks of 10-bit
4:2:0 samples. The block codes every 64x4 luma tile with its 32x2 Cb and Cr through an adaptive
multi-symbol range coder and sends the coded tiles, their sizes and status on a 128-bit AXI4-Stream
in a second clock domain. It is built in ASAP7 with the kit's fakeram7 and fakeregfile macros and
runs at 800 MHz at the slow corner.

What is seen at the ports and registers, and the coding to the bit, is given in the interface
specification.

Levels and sizes
----------------

The block has three levels. The coder and the front end are hardened partitions, and the top
places them as macros beside its own logic.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 18 34

   * - level
     - module
     - instances
     - placed cells
     - macros
   * - top
     - rfc_top
     - 1
     - 24,645 of its own
     - the five partitions
   * - coder
     - rfc_coder
     - 4 (u_coder0 to u_coder3)
     - 20,514
     - W0 to W3 (fakeregfile_64x64, u_w0 to u_w3), INIT (fakeram7_64x256, u_init),
       OB (fakeregfile_128x64, u_ob)
   * - front end
     - rfc_frontend
     - 1 (u_frontend)
     - 25,414 at 4 lanes
     - R0 to R3 (fakeregfile_128x64, u_r0 to u_r3)

The whole design is 4 x 20,514 + 25,414 + 24,645 = 132,115 placed cells and 4 x 6 + 4 = 28
macros. Every macro sits behind a wrapper whose macro instance is u_macro. The counts are those of
the routed databases of the third pass for the partitions and of the top's rebuild with the read
hold after an abort beat (run records Third pass and Top rebuild with the read hold after an abort
beat), with taps,
filler and decap left out and hold buffers, clock tree and repair buffers included. The first plan gave
4 x 21,000 + 18,000 + 10,000 = 112,000. The coder came out near its plan. The front end and the
top are larger than planned, and most of their registers are buffers and FIFOs: the front end's
lane read buffers and beat FIFO, and the top's receive buffers and crossing FIFO (table below). No
function was added or removed to move a count.

The front end's lane count LANES (legal 4 to 8, planned 8) is the sizing parameter, because the
analysis lanes move the front end's size most. The first placement at 8 lanes gave 17,351 cells in
each coder, 27,156 in the front end and 21,677 in the top, 118,237 in all before hold buffers, so
every lane count lies above 112,000 and LANES is 4, the count nearest it (run record, section
Sizing). The cells entries of the sign-off limits (42,000 for the coder, 36,000 for the front end
and 20,000 for the top) are twice the first estimates, and sign-off's size check allows each
synthesized netlist 1.5 times its entry. The outline goals of the limits hold the areas.

The cells of each level by kind, on the same routed databases, are as follows. make cell-classes
gives the finer classes of a build (run record Cell classes and hold buffers).

.. list-table::
   :header-rows: 1

   * - kind
     - coder
     - front end
     - top
   * - registers
     - 2,503
     - 5,263
     - 7,366
   * - clock gates
     - 8
     - 37
     - 81
   * - logic from synthesis
     - 14,046
     - 17,134
     - 12,635
   * - clock tree buffers
     - 384
     - 802
     - 1,484
   * - hold buffers
     - 1,723
     - 1,008
     - 1,567
   * - other repair buffers
     - 1,776
     - 1,169
     - 1,424
   * - spares and tie cells
     - 74
     - 1
     - 88
   * - total
     - 20,514
     - 25,414
     - 24,645

The registers are what set each level's size:

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - registers
   * - coder
     - CDF tables and their adaptation (u_cdf)
     - 790
   * - coder
     - output packer (u_packer)
     - 716
   * - coder
     - input buffer (u_input)
     - 317
   * - coder
     - configuration (u_config)
     - 192
   * - coder
     - range coder, symbol pipeline, carry and result
     - 326
   * - coder
     - port registers
     - 162
   * - front end
     - read buffers of the four lanes (g_reader)
     - 2,106
   * - front end
     - beat FIFO (u_beat_fifo)
     - 1,783
   * - front end
     - analysis, raw path, assembly and slots
     - 1,135
   * - front end
     - read port and port registers
     - 239
   * - top
     - the merge's receive buffers, one for each coder (u_merge.gen_receive)
     - 3,168
   * - top
     - crossing FIFO (u_crossing.gen_entry)
     - 2,096
   * - top
     - registers at the partitions' ports (gen_coder_port), the pixel inputs and the outputs
     - 1,073
   * - top
     - status decoder (u_decoder)
     - 495
   * - top
     - merge control, crossing pointers and synchronizers, reset synchronizers
     - 534

Throughput
----------

Each coder codes one symbol a cycle. A tile is 384 samples, and at two symbols a sample it is 768
symbols, so one coder takes 768 cycles for a tile. Four coders work on consecutive tiles, so the
block finishes a tile every 768 / 4 = 192 cycles. At 800 MHz that is 384 samples / 192 cycles x
0.8 GHz = 1.6 G samples/s.

Half of an 8K60 stream is 7680 x 4320 / (64 x 4) / 2 = 64,800 tiles a frame, or 3.888 M tiles/s at
60 frames/s. At 800 MHz that leaves 800 / 3.888 = 205.8 cycles a tile, against the 192 that the
block needs at two symbols a sample, a margin of 7%. The stream is therefore met while the frame
averages less than 205.8 x 4 / 384 = 2.14 symbols a sample.

A residual of class 0 is one symbol, classes 1 to 8 are two, classes 9 to 14 three and class 15
four (the interface specification, section Symbols). The rates that follow from this are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - case
     - cycles a tile
     - reason
   * - all-zero tile (one symbol a sample)
     - 96
     - 384 symbols a coder, four coders
   * - two symbols a sample
     - 192
     - the design rate
   * - every residual class 15 (four symbols a sample)
     - 384
     - 1,536 symbols a coder
   * - raw tile
     - 96 or more
     - the coder still takes the 384 residuals, one a cycle on res\_
   * - front end at 8 lanes
     - 54.5
     - blk_ready stays high only while the 11-beat input FIFO holds or is receiving at most one beat, so
       behind the top's sender 7 beats arrive in 16 cycles (2.27 cycles a beat, 24 beats a tile)
   * - front end at 4 lanes
     - 96
     - 4 cycles a beat
   * - pixel input
     - 24
     - one beat a cycle

No tile can leave the coders faster than one every 96 cycles, because each coder takes one residual
a cycle. Even at 4 lanes the front end keeps up with the coders at every content.

The bench measures the design rate as FIGURE tile_cycles, which is 768 times the cycles of a
steady-state window divided by the symbols coded in it, on tiles that code to two symbols a sample.
The four coders code at most four symbols a cycle, so the figure can never be below 768 / 4 = 192.
The goal bench_tile_cycles of at most 192 therefore needs a coder that loses no cycle, between tiles
as well, and the figure is printed exactly, not rounded.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - name
     - value
   * - clk_core
     - 1.25 ns (800 MHz at SS, 0.63 V, 100 C), setup uncertainty 40 ps, hold uncertainty 10 ps.
       It clocks everything but the output side.
   * - clk_fab
     - 1.667 ns (600 MHz), asynchronous to clk_core, setup uncertainty 50 ps, hold uncertainty
       10 ps. It clocks the read side of the crossing FIFO and the m_axis\_ output registers.
   * - rst_core_n, rst_fab_n
     - active low, asserted asynchronously, released through a two-flop synchronizer
       (rfc_reset_sync) in their own domain
   * - partition rst_n
     - active low and synchronous, driven by the top from a register of its synchronized core reset
   * - func mode
     - both clocks at speed, scan_en = 0, test_mode = 0
   * - shift mode
     - both clocks at 10 ns (100 MHz), scan_en = 1, test_mode = 1

rst_core_n resets the clk_core domain and rst_fab_n the clk_fab domain. Every register uses a
synchronous reset, because the kit's scan flops have no reset pin. Only the four reset synchronizers
(each pin into its own clock and into the other) use asynchronous-clear flops, eight DFFASRHQNx1,
which has no scan twin. They are left out of the scan chains, and in test mode the synchronizer's
output is replaced by its pin, so the reset tree follows the pin.

Each side of the crossing holds its pointer while the other side's reset, synchronized into it, is
asserted, so the two pointers restart together. A reset of clk_fab alone loses the FIFO's content,
and the output side then opens with a resume record. A reset of clk_core alone is followed by one
abort beat. Both clocks run during a reset. The rules for each reset alone and for both together are
given in the interface specification, section Resets.

Every reset, alone or with the other, must stay low for at least 16 cycles of clk_core and 16 cycles
of clk_fab, which is 26.7 ns at speed. The length must cover the longest sequence that a one-sided
reset starts, which is the pointer handshake across the crossing. The budget below gives the upper
bound of each step, in cycles of the resetting side's clock (own) and of the other side's (other).

.. list-table::
   :header-rows: 1
   :widths: 64 12 12

   * - step
     - own
     - other
   * - the reset flag reaches the other side through a two-flop synchronizer
     -
     - 3
   * - the other side holds its pointer and registers its held flag
     -
     - 1
   * - the held flag returns through a two-flop synchronizer
     - 3
     -
   * - the resetting side clears its pointer
     - 1
     -
   * - the cleared pointer reaches the other side before its hold is released
     -
     - 3
   * - total
     - 4
     - 7

At speed the worst order (a reset of clk_core alone) takes 4 x 1.25 + 7 x 1.667 = 16.7 ns, against
the 26.7 ns of the minimum length. In parallel, the partitions' rst_n passes the top's register and
the partition's pin register, and every clock gate's enable includes reset, so every register has
seen a reset edge within 3 cycles of clk_core. The implementation will confirm its own requirement,
and the bench tests each reset at exactly the minimum length.

Data flow
---------

Beats enter at the top's packet decoder. Tiles are assembled and analysed in the front end, the
four coders code them in turn, and the top's merge puts them back in order and sends them through
the crossing FIFO.

Input and configuration
~~~~~~~~~~~~~~~~~~~~~~~

A pixel beat is one 4x4 block of 16 samples. Blocks arrive in tile pairs of 48 beats: the 32 luma
blocks of a 64x8 area (upper tile first), then its 8 Cb and 8 Cr blocks. The upper two rows of each
chroma block belong to the upper tile and the lower two to the lower tile. A beat with pix_cfg set
belongs to a configuration packet, and pix_last marks the last beat of a packet or of a frame.

Packets load the geometry (tiles per row, tile pairs per frame), the enables (predictors, raw-only)
and the 64 initial CDF rows, or ask for a status record. Geometry, enable and CDF packets are
accepted only between frames. The packet decoder counts the tiles in flight itself (pairs sent
against tiles merged) and holds pix_ready low under a packet header until that count is zero, which
always happens because the frame before is complete. Each CDF row is checked for ordered boundaries
as it is loaded.

A packet inside a frame, or a malformed or cut-short one, is consumed and discarded with an error
flag, and a status request inside a frame is answered at its end. pix_last on a pixel beat alone
ends a frame. A pix_last before a pair's 48th beat closes the pair with zero samples, flags it and
ends the frame, and a frame whose pair count differs from the geometry is flagged. The block codes
every tile raw from reset until a complete, valid CDF packet has been loaded, and again from the
first INIT write of any later CDF packet until that packet ends complete and valid (the interface
specification, section Packet rules).

Front end
~~~~~~~~~

Tile assembly writes each tile into one of eight raw slots in R0 to R3, which are read side by side
as 128 rows of 256 bits. A tile (3,840 bits, 480 bytes) fills 15 rows of a 16-row slot, stored in
coding order: 16 luma blocks, then 8 Cb and 8 Cr half-blocks (4x2), each in raster order. Beats are
packed with the write mask. A chroma beat writes into both slots of its pair, and both halves sit
at the same offset of their slots, so every chroma beat takes two cycles, which the two-cycle beat
rate of the lanes covers.

The analysis lanes (LANES samples a cycle) form residuals under the left, above and median-edge
predictors within the tile and sum an estimated bit cost for each. The cheapest enabled predictor is
chosen for the tile.

Tile n of a frame goes to coder n mod 4. Each coder has its own dispatch reader, which reads the
tile's rows from the raw buffer, recomputes the residuals under the chosen predictor, and streams
one residual a cycle on its resK\_ port. The four readers and the merge's raw reads share the
macros' read port by round robin, and each reader keeps a row ahead. The merge releases the slots in
tile order, once it knows that a tile is coded or once it has read the tile out raw.

Coder
~~~~~

Each residual becomes a magnitude class symbol from a 16-symbol alphabet, coded with an adaptive CDF
chosen by its context, followed by zero to three equiprobable suffix symbols of up to 4 bits
(magnitude bits and sign). There are 64 contexts, luma 0 to 31, Cb 32 to 47 and Cr 48 to 63,
chosen within a component by the classes of the left and above residuals. The coder codes one symbol
a cycle, and no cycle is lost between tiles.

Every tile is coded on its own. A context starts each tile from its INIT row, and a 64-bit touched
vector marks the contexts adapted in the current tile. The vector is cleared when a tile's first
symbol reaches S1. Rows in flight carry a tile toggle that the coder keeps itself, because a coder
sees only every fourth tile and the low bit of the tile number never changes there. A CDF row holds
15 boundaries of 15 bits and the context's symbol count, split into four 64-bit slices over W0 to
W3. The count sets the adaptation shift, which is 4, then 5 after 15 symbols and 6 after 31.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - S0
     - class, suffix symbols and context of the next residual, INIT read
   * - S1
     - INIT row registered beside the datapath, W0 to W3 read
   * - S2
     - source row selected (the newest adapted row of this context in flight, else the W row if the
       context was touched in this tile, else the INIT row), fl and fh selected, interval width
       formed, adapted row computed
   * - S3
     - range update, adapted row written to W0 to W3
   * - S4
     - renormalization bytes, carry resolution, byte packer, OB write

Every symbol keeps at least four units of range. As in the AV1 coder, u and v each carry a term of 4
times the number of symbols above them, so r = u - v is never below 4, the normalizing shift is at
most 13 bits, and at most two bytes leave for each symbol. The bound at 32768 is taken as its own
case.

Two loops must close in one cycle, because pipelining either one halves the throughput. The range
loop takes rng through the product of rng[15:8] with the CDF bounds, the minimum-range term and the
normalizing shift back to rng. The CDF loop takes the adapted row register through the source mux
and the adaptation back to the register, so that the next symbol on the same context codes with the
adapted CDF. The source select is computed a cycle ahead from the contexts in flight. A W row is
written one cycle after it is adapted, and the bypass covers that write, so the macros'
read-during-write result is never used. Bypass matches and the touched vector carry the coder's
tile toggle, so a tile's first symbol on a context never takes a row adapted in the previous tile.
Tiles end in Cr and start in luma, so no context is shared inside the bypass window at a tile
boundary.

The low register follows the range loop a stage later. Carries are resolved with a pending byte and
a count of 0xFF bytes, so each byte is written to OB once. A tile's payload is one header byte (the
predictor), the range coder's bytes, and zero padding to a multiple of 32 bytes. OB holds two tiles
in halves of 512 bytes. When a tile's count reaches 480 bytes the coder stops writing OB and marks
the tile raw, but still consumes the rest of its residuals.

Top
~~~

The packet decoder sends pixel beats to the front end on blk\_ and turns configuration packets into
cfg\_ writes to the front end and the coders and into the top's own registers. It pads a short pair
to 48 beats, so the front end always receives whole pairs.

The merge takes tiles in order, tile n from coder n mod 4, and starts each frame at coder 0. It
streams a coded tile from the coder's cb\_ port, or a raw tile from the front end's raw\_ port,
packs 128-bit words, and keeps the size record of the current group of 32 tiles. After a frame's
last tile it closes the group and forms the status record.

The crossing is an asynchronous FIFO of 16 words of 131 bits (tdata, tlast, tuser), written by
clk_core and read by clk_fab, with Gray-coded pointers through two-flop synchronizers. Output
registers beside the east edge drive m_axis\_.

Buffers and bandwidth
---------------------

Raw slots
~~~~~~~~~

R0 to R3 are four 128x64 macros read side by side, which gives 128 rows of 256 bits. A tile fills
15 rows, so a slot is 16 rows and the buffer holds 128 / 16 = 8 slots. Eight are also what the flow
of tiles needs.

* Four slots hold the tiles in the coders, one a coder, until the merge releases them.
* Two slots hold the next pair, assembled and analysed, so that a coder that finishes starts its
  next tile at once.
* Two slots take the pair in assembly, because a pair's chroma beats write both of its tiles.

With six slots the pair in assembly could start only after the two oldest tiles are released. At 4
lanes a pair takes 192 cycles to assemble, which is exactly the interval at which the coders finish
tiles, so every pair would come late by the release latency and the coders would lose cycles. Under
full backpressure with every tile raw the merge still requests the oldest tile, whose slot is always
resident, so the buffer cannot deadlock.

The raw buffer's read port serves five readers. Each tile is read once by its dispatch reader (15
rows) and, if raw, once more by the merge (15 rows). At the fastest tile rate of 96 cycles that is at
most 30 reads in 96 cycles, or 31% of the port.

Output buffer
~~~~~~~~~~~~~

OB is one 128x64 macro, 1,024 bytes, used as two halves of 64 words (512 bytes). A coded tile is at
most 15 units of 32 bytes (480 bytes, 60 words), and the coder stops writing at 480 bytes, so a
half always holds a tile. With two halves a coder codes tile n + 4 while the merge reads tile n. The
merge reads a coded tile in at most 60 cycles, against the 384 or more that the coder needs for its
next tile, so a coder waits for a free half only while the output stream is held.

Crossing FIFO
~~~~~~~~~~~~~

A word written at a clk_core edge becomes visible to the reader after the write pointer register
and two clk_fab flops, at most 1.25 + 3 x 1.667 = 6.3 ns. A read frees its entry for the writer
after the read pointer register and two clk_core flops, at most 1.667 + 3 x 1.25 = 5.4 ns. The
pointer round trip is therefore at most 11.7 ns. Over it the reader, at one word a clk_fab cycle,
takes 11.7 / 1.667 = 7 words, and the writer, at one word a clk_core cycle, writes
11.7 / 1.25 = 9.4. A depth of 16, the next power of two as Gray pointers need, hides the round trip
for both sides. The FIFO holds 16 x 131 = 2,096 bits in clock-gated flops of the clk_core domain.

Output bandwidth
~~~~~~~~~~~~~~~~

The output carries 128 bits at 600 MHz, 9.6 GB/s. The worst case is a stream of raw tiles at the
fastest tile rate. A raw tile is 30 beats of payload and 1/32 of a size record, and it leaves at
most once every 96 clk_core cycles (120 ns), which is 72 clk_fab cycles. The output is then busy
30.03 / 72 = 42% of its cycles (4.0 GB/s). At the design rate of 192 cycles a tile it is busy at most
21%. A status record once a frame adds nothing measurable. The stream can therefore be held by the
sink for 58% of its cycles in the worst case before the block slows down.

Ports at the top
----------------

The ports, their meaning and timing are listed in the interface specification, section Top ports.
Their sides and counts follow from the data flow.

.. list-table::
   :header-rows: 1
   :widths: 50 12 14 12

   * - ports
     - bits
     - clock
     - edge
   * - pix_valid, pix_cfg, pix_last, pix_data, pix_ready
     - 164
     - clk_core
     - west
   * - m_axis_tvalid, m_axis_tlast, m_axis_tdata, m_axis_tuser, m_axis_tready
     - 133
     - clk_fab
     - east
   * - clk_core, clk_fab, rst_core_n, rst_fab_n, scan_en, test_mode
     - 6
     -
     - south
   * - scan_in, scan_out (25 chains)
     - 48
     -
     - south

The partitions' pins, clock, reset and scan included, follow from their port tables in the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - partition
     - pins
     - port edge
   * - rfc_coder
     - 172
     - east part of the south edge, east of INIT's escape band, about 80 um
   * - rfc_frontend
     - 453
     - south edge, 70 um

Every partition port but clk_core, scan_en and test_mode is registered beside its pin, both in the
partition and in the top. A signal from the front end to a coder therefore passes three registers:
the front end's output register, the top's register and the coder's input register.

Floorplan and clocking
----------------------

Outlines
~~~~~~~~

Starting utilization is standard cells and macros over the core. The outlines below come from the
macro areas, the estimated cells and a mean of about 0.13 um\ :sup:`2` a placed cell. The first
synthesized areas will replace the cell estimate, and the outlines then become the die_area_um2
goals at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - macro
     - size (um)
     - area (um\ :sup:`2`)
     - used
   * - fakeregfile_64x64
     - 8.36 x 28
     - 234.1
     - 4 a coder
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 280.9
     - 1 a coder, 4 in the front end
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 1 a coder

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - level
     - macros (um\ :sup:`2`)
     - cells (um\ :sup:`2`)
     - utilization
     - core (um\ :sup:`2`)
     - outline (um)
   * - coder
     - 2,773
     - 21,000 x 0.13 = 2,730
     - 50%
     - 11,007
     - 117 x 94
   * - front end
     - 1,124
     - 18,000 x 0.13 = 2,340
     - 53%
     - 6,535
     - 70 x 94

The coder's 94 um height takes INIT (46.8 um) in its south half and the W macros (28 um) with
their strips in the north half. The front end takes the same height, so the north row is even. The top's width is 117 + 70 + 117 = 304 um of partitions, 328 um with two
channels of 12 um, and about 340 um with the edge margins for the pins and the ring. Its height is
94 + 20 + 94 = 208 um with the spine, about 215 um with the margins. The top is therefore about
340 x 215 um, an aspect of 1.58:1. The partitions fill 4 x 10,998 + 6,580 = 50,572 um\ :sup:`2` of
its 73,100 um\ :sup:`2`.

Top placement
~~~~~~~~~~~~~

The north row holds u_coder0, u_frontend and u_coder1, with their port edges south. The south row
holds u_coder2, the merge region and u_coder3, with their port edges north. A spine about 20 um high
runs the full width between the rows. It holds the packet decoder at the west end beside the pixel
pins, the dispatch and configuration pipelines, and the crossing FIFO and the output registers at
the east end beside the output pins. The merge region lies under the front end, so the raw bus only
crosses the spine and the four cb\_ buses arrive from about equal distances. Clock, reset and scan
pins are on the south edge under the merge region, where the clock root is. Channels between
partitions are plain (repeaters only) and at most 12 um wide.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - instance
     - orientation
     - position
   * - u_coder0
     - R0
     - north row, west
   * - u_frontend
     - R0
     - north row, middle
   * - u_coder1
     - MY
     - north row, east
   * - u_coder2
     - MX
     - south row, west
   * - u_coder3
     - R180
     - south row, east

The coder is drawn with its signal pins at the east end of its south edge. These orientations put
that end of every coder toward the middle column, where the front end and the merge are.

Coder placement
~~~~~~~~~~~~~~~

In the north half, W0 (MY) and W1 (R0) face each other across datapath strip A, which holds slices 0
and 1 of the CDF row, and W2 (MY) and W3 (R0) face each other across strip B for slices 2 and 3.
INIT (R180) is in the south-west corner with its pins facing east and its read pins at its north
end, toward the strips. Its row is registered a stage early, so its route to the strips has a whole
cycle. OB (R0) is in the south-east corner beside the byte packer. The range coder and the fl and fh
select lie between the strips and the south edge. All signal pins (res\_, cfg\_, cb\_, st\_) are on
the east part of the south edge, east of INIT's escape band.

Front end placement
~~~~~~~~~~~~~~~~~~~

R0 (MY) and R1 (R0) face each other across one strip, and R2 (MY) and R3 (R0) across another, along
the north edge. Assembly and the analysis lanes are in the middle and the dispatch readers below
them. On the south edge res0\_ and res2\_ are on the west part and res1\_ and res3\_ on the east
part, raw\_ is in the middle over the merge region, and blk\_ and cfg\_ lie toward the west.

Macros, layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

Every macro has its pins on one vertical edge on M4 (the west edge in R0), so only R0, MY, MX and
R180 are used. Each macro has a halo, and M5 straps over it join its M4 supply stripes. Partitions
route signals on M1 to M6 and have their supply pins on M6. The top routes signals on M1 to M7,
using M7 over the partitions, and carries its grid to M9. It is fed from an assumed flip-chip bump
array on M9, which is given to sign-off as the power sources.

Static IR drop is limited to 2% per rail. The drops of the levels add along the path from the bumps
through the top's grid to a partition's M6 pins and on to a cell, so the limit is shared as 0.5%
inside each partition and 1.5% at the top. The top takes the larger share because its grid carries
the current of all five partitions. The SRAMs have no power model, so sign-off uses 1.5 mW for each
1R1W macro and 2.0 mW for each 64x256, which is 4 x 1.5 + 2.0 + 1.5 = 9.5 mW a coder, 6.0 mW in the
front end and 44 mW in all. The drops will be measured at sign-off.

Clocking
~~~~~~~~

The clock root of clk_core is at the south edge under the merge region. The top's tree drives each
partition's clk_core pin and the top's own registers. Each partition's clock latency appears in its
timing views, and the top's tree clocks its port registers at the partitions' internal arrival. A
flat timing run in sta, with every level's netlist and SPEF, checks every path of the whole design, the top's ports included.
At every level the port registers must be clocked within 62.5 ps (5% of the period) of the mean
arrival of all registers. The tree builder balances gated branches with chains of delay buffers
and can leave whole branches of port registers late or early, so after the tree is built a late
branch is hung higher up its chain and an early one gets delay buffers, aiming at 30 ps. The
top's global route stage reports the spread again on its own estimate, since routing moved a
branch of the second pass by about 40 ps.

The tree builder balances each clock gate's own subtree but not the gated groups against each
other, and it clocks a macro from wherever its buffer is hung. In the coder the groups below the
second level of gates arrived up to 37 ps before the root gate's own registers, and the macros 60 to
110 ps after the registers, so every macro input needed a chain of hold buffers on top of the
macros' 50 ps hold time. After the tree is built, each gate whose groups are all early against the
latest gated group gets delay buffers ahead of its clock pin until it is within 8 ps, and each
macro's clock buffer is hung higher up the register tree, one net at a time and timed after each
move, until the macro is clocked the lead ahead of the registers' mean (50 ps in the coder, 30 ps
in the front end). Timed before the move, the far macros had stayed at the mean. The macro inputs
have the setup to spare (above 600 ps in the coder), and their read paths gain the lead.

Hold repair uses the kit's hold buffers HB1xp67 to HB4xp67, which the platform's pattern
\*xp\*_ASAP7\* otherwise bars, so that one cell gives the delay of a chain of BUFx2. They are freed
for hold repair alone and barred again before any setup, slew or tree repair. On global routing's
estimate the top repairs hold with a margin for each class of endpoint: the final aim of 5 ps and
the move that 99.5% of the class made between global routing and extraction in release 1.3,
which is 3.4 ps at scan inputs and 10.3 ps at data inputs and partition pins. The margins are
9 ps and 16 ps, and the stage after routing mends the rest. The partitions keep 10 ps. The flow times and repairs with SS, TT and FF loaded together, as sign-off weighs all
three for the mean arrival that port delays count from.
clk_fab clocks only the read side of the crossing FIFO and the output registers at the east end of
the spine.

Hold repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~~

The stage after detailed routing extracts the routed wires and times hold at FF, TT and SS against
the port references that sign-off takes at FF, found in a session with the fast views alone. With
every corner loaded, a session picks the register nearest the mean at all three at once, and read
the coder's port paths up to 5 ps better than sign-off does. An endpoint below the aim (+6 ps in a
partition, +5 ps at the top) at any corner first gets a delay cell at its load pin: the smallest
hold buffer (HB1xp67 to HB4xp67) whose delay covers the miss at each corner that has one (TT sized
by the FF delay), placed beside the pin where setup at SS keeps 30 ps, with every other cell
locked. A miss at SS alone arises where the capturing register sits behind a clock gate whose
insertion grows from FF to SS faster than the data path. The nets that changed are routed again in
the same session, and the result is extracted again. Where that route stops on a pin without an
access point (DRT-1231), the stage starts it again in a new session with that pin's net also
routed again from scratch, up to four attempts. What is left at FF is then repaired without moving a cell
or a wire: a buffer on the failing path is swapped for a hold buffer of the same threshold flavor
that is no wider, and only where the new cell adds no metal within 36 nm of any via pad on it or
beside it, and each pad still touches its pin over at least the same overlap and keeps 18 nm from
the cell's other metal. Where no buffer on a missing path can be swapped, its capturing register
becomes the LVT twin of its cell, whose metal is the same. A swap stays only if its endpoint's
hold improves and the worst hold does not fall below the aim, since an LVT register launches its
own paths earlier and, at small slews, needs a longer hold time than the RVT cell. The final stage
fills the sites that a narrower cell frees. A swapped port register changes the partition's timing
view at that port. The clock nets' double-spacing rule is taken off before the new cells are
routed, because a new router session reads it as markers against the rails beside the routed
clock wires.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - interface
     - period
     - outside
     - inside
     - reason
   * - pix\_ inputs and output
     - 1.25 ns
     - 500 ps
     - 750 ps
     - the decoder's reconstruction stage is adjacent
   * - m_axis\_ outputs and m_axis_tready
     - 1.667 ns
     - 750 ps
     - 917 ps
     - the NoC write bridge is across the die
   * - scan_in, scan_out in shift
     - 10 ns
     - 3 ns
     - 7 ns
     -
   * - partition ports, as seen by the partition
     - 1.25 ns
     - 750 ps (60%)
     - 500 ps (40%)
     - the top takes its register and the spine wire
   * - partition ports, as seen by the top
     - 1.25 ns
     - 500 ps (40%)
     - 750 ps (60%)
     - the partition takes only a pin register

The 60/40 split stands in each partition's own configuration. The partition's 500 ps covers one
register beside the pin. The top's 750 ps covers its register's clock to output (about 140 ps at
SS), the uncertainty of 40 ps, the derate and the spine wire with its repeaters. The port budgets
count from the mean clock arrival at the registers.

The crossing and the asynchronous reset inputs are bounded by set_max_delay -ignore_clock_latency of
at most 1.25 ns, with a false path for hold. A pointer changes at most once a period of its own
clock, and the bound is one period of the faster clock, so every bit of one change arrives before
the next change starts and a capture sees at most one change in transition. A FIFO word is read at least two clk_fab cycles (3.3 ns) after its write, which
is well beyond the bound, so the word is stable when read.

Range loop
~~~~~~~~~~

The range loop is the block's deepest path. Mapped to RVT with stock adders, its estimate misses the
period.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - ps
   * - clock to output
     - 140
   * - partial products
     - 25
   * - six-level adder tree
     - 540
   * - 17-bit adder
     - 220
   * - select
     - 40
   * - leading-zero count
     - 120
   * - shifter
     - 160
   * - setup
     - 33
   * - uncertainty
     - 40
   * - 5% derate
     - 62
   * - total
     - 1,380

The estimate misses the 1,250 ps period by 130 ps, so the loop's depth is cut in the arithmetic that
the interface specification fixes. The interval width fl6 - fh6 (or its Booth recoding) is formed
in S2, a cycle early, so one product replaces the two products and their difference. The product,
its two correction bits and the minimum-range term are summed in one compressor tree. The normalized
value is chosen by a priority select on the leading one instead of a count and a shifter. The loop's
cells may be LVT or SLVT. Placed timing of rng to rng at SS, with derates and uncertainty, will be
measured at the trial netlist, and sign-off timing on the routed coder.

The CDF loop, from the adapted row register through the source mux and the 15 boundary updates back
to the register, is the second one-cycle loop. Its slack will be measured in the same runs.

Synthesis maps to RVT. The range loop and timing repair may use LVT and SLVT, and SLVT stays at most
25% of the cells, as the project's own SLVT share check will measure.

Test and power
--------------

Every flip-flop but the eight in the four reset synchronizers is a scan flop. The kit's scan flop
(SDFH) has only QN, so the chains invert at each stage. Chains are per level and per clock domain,
at most about 2,000 flops, stitched by location, and every partition chain reaches its own pair of
top scan ports. Each partition has 4 chains, and the top has 4 in clk_core and 1 in clk_fab, 25 in
all. The chain lengths will be measured at scan insertion.

Each partition's clock enters through a root gate (u_root_gate) that opens while the partition has
work, and register groups behind it have their own gates. Every gate's enable includes its level's
reset, so synchronous resets always see a clock edge. The pin registers of the reset, of every valid
and strobe and of cfg\_ sit on the ungated clock ahead of the root gate, and the root enable is
reset, any input valid (the registered copies), or busy. At the top the merge, the FIFO entries and
the configuration registers are gated. Clock gates are ICG cells behind a wrapper, with SE on
scan_en.

Standard-cell power with the clocks running and no tile in flight must be at most 15% of the power
at full load, because the TV idles in menus with the decoder clocked. Both will be measured on the
workload run's load and idle windows.

Each coder carries 60 spare gates for the ECO, five each of NAND2x1, NOR2x1, INVx1, XOR2x1,
AOI22x1 and OAI22x1 in each of strips A and B. The kit has no multiplexer cell, so a 2:1 select is
an AOI22 with an inverter. The spares stand in a column down the middle of each strip, beside the
adaptation datapath and the CDF macros, and are created after global placement. Their inputs are
tied low through one tie cell for every five spares, their outputs are open, and they are marked
dont_touch.

ECO
---

The base revision raises a context's adaptation shift from 4 to 5 after 15 symbols and to 6 after
31. The ECO moves the luma contexts' (0 to 31) steps to 7 and 23 symbols and leaves chroma at 15 and
31. The change is the two count comparisons of the shift select, made to depend on the context's
luma bit, which is tens of gates on the adaptation loop beside the CDF macros and no new flops.

The RTL change is a patch that make applies to a copy of the frozen RTL. The ECO script works on
the routed base coder, uses the spares first, and adds or moves at most 400 cells (cells added plus
cells moved) in the coder master. The clock tree, macros, pins, outlines and power grid are frozen.
The ECO coder is proved equivalent to the patched RTL, and the top is signed off again with the ECO
coder's views. Both revisions have their own sign-off configurations with the same limits.

ECO revision
~~~~~~~~~~~~

In the ECO revision a luma context takes shift 4 while its count is below 7, 5 while it is below 23
and 6 from there on, and a chroma context keeps the base steps at 15 and 31. The count is the base
revision's own: it starts each tile at the INIT row's count, rises by one with each class symbol on
its context and stops at 31. A luma context therefore steps exactly eight symbols earlier than in
the base revision, whatever its INIT count. The row layout, the count update, the range coder and
every port are unchanged, but a tile coded by one revision does not decode under the other's
schedule.

The change is the patch eco/luma_adaptation.patch to rfc_coder_cdf. The shift select takes a luma
bit beside each source count, and its two steps become 7 and 23 when the bit is set. The bit is the
inverted top bit of s2_context, a register that S2 already has, so no flop is added and the bit is
ready at the start of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - make target
     - builds
   * - eco-rtl
     - build/eco/rtl, a copy of rtl/ with the patch applied, made again when a source or the patch
       changes
   * - synth-rfc_coder_eco, synth-rfc_top_eco
     - the copy synthesized by flow/synth.tcl with the level's own settings, in build/rfc_coder_eco
       and build/rfc_top_eco
   * - eco-cases
     - the ECO vectors, tests/cases/eco_NAME for every bench run NAME
   * - ci-signoff-eco
     - sign-off of both ECO configurations with the checks that CI runs

The reference model takes the revision as an option, and the ECO vectors come from it through
tests/gen_cases.py --eco. They are the base runs coded with the ECO schedule, and the contexts run
adds a frame whose INIT counts lie on both sides of every step of either revision. The generator
stops if the base schedule, or any schedule with one step moved by one count, codes that frame as
the ECO schedule does. The configurations signoff/rfc_coder_eco.toml and signoff/rfc_top_eco.toml
include the levels' limits, read the patched copy and the eco\_ runs, and compare the final layouts
with the base ones. Their frozen tables hold the clock tree, the placement, the pins, the outline
and the layers of the grid's straps (M5 and M6 in the coder, M5 to M9 at the top). The rails on M1
and M2 are held through the placement, since those layers also carry every pin access. The coder's
own target is at most 400 cells added and moved. Figures of the ECO synthesis and bench are in the
run record, section ECO function.
