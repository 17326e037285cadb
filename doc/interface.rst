jewelweed-rfc interface specification
=====================================

rfc_top takes 4x4 pixel blocks and configuration packets on one 160-bit valid/ready stream in
clk_core and returns coded tiles, size records and status records on a 128-bit AXI4-Stream in
clk_fab. Inside it, the front end assembles tiles and feeds four coders, and the merge returns the
coded tiles in order. This specification fixes what is seen at the top's ports and at the
partitions' ports to the bit, and gives the outcome wherever two requests meet on one address or
resource. The reference model follows it exactly.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - clk_fab
     - in
     - 1
     -
     - output clock, 1.667 ns, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - none
     - resets the clk_core domain while low
   * - rst_fab_n
     - in
     - 1
     - none
     - resets the clk_fab domain while low
   * - scan_en
     - in
     - 1
     -
     - 1 in shift mode, also the SE input of every clock gate
   * - test_mode
     - in
     - 1
     -
     - 1 in shift mode, the reset tree then follows the reset pins
   * - scan_in
     - in
     - 25
     -
     - one bit a chain (integration notes, section Modes and scan)
   * - scan_out
     - out
     - 25
     -
     - one bit a chain
   * - pix_valid
     - in
     - 1
     - clk_core
     - a beat is offered
   * - pix_cfg
     - in
     - 1
     - clk_core
     - the beat belongs to a configuration packet
   * - pix_last
     - in
     - 1
     - clk_core
     - last beat of a packet (pix_cfg = 1) or of a frame (pix_cfg = 0)
   * - pix_data
     - in
     - 160
     - clk_core
     - 16 samples of a 4x4 block, or packet data
   * - pix_ready
     - out
     - 1
     - clk_core
     - the block takes the beat
   * - m_axis_tvalid
     - out
     - 1
     - clk_fab
     - a beat is offered
   * - m_axis_tready
     - in
     - 1
     - clk_fab
     - the sink takes the beat
   * - m_axis_tdata
     - out
     - 128
     - clk_fab
     - beat data
   * - m_axis_tlast
     - out
     - 1
     - clk_fab
     - last beat of a packet
   * - m_axis_tuser
     - out
     - 2
     - clk_fab
     - kind of packet (section Output stream)

pix\_ is a valid/ready stream, and a beat transfers in every cycle in which pix_valid and pix_ready
are both high. pix_ready comes from a register and does not depend on pix_valid in the same cycle.
m_axis\_ is AXI4-Stream. Once m_axis_tvalid is high it stays high, with tdata, tlast and tuser
unchanged, until the beat is taken, except at a reset of clk_fab. Every byte of every beat is valid.

Partition ports
---------------

Every partition port but clk_core, scan_en and test_mode is registered beside its pin, in the
partition (an input goes into a flop, an output comes from a flop) and again in the top. A signal
from the front end to a coder therefore passes the front end's output flop, the top's flop and the
coder's input flop. rst_n is synchronous and active low. In the RTL the partition scan ports are
wired straight to the top's scan ports, and the chains are stitched in the flow.

rfc_coder
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 67

   * - port
     - dir
     - bits
     - meaning
   * - clk_core, rst_n, scan_en, test_mode
     - in
     - 1
     -
   * - scan_in, scan_out
     - in, out
     - 4
     - four chains
   * - res_valid
     - in
     - 1
     - residual beat
   * - res_ready
     - out
     - 1
     - throttle
   * - res_data
     - in
     - 10
     - residual, two's complement
   * - res_first
     - in
     - 1
     - first residual of a tile, and res_pred, res_raw and res_frame_last are valid with it
   * - res_pred
     - in
     - 2
     - predictor of the tile (0 left, 1 above, 2 median edge)
   * - res_raw
     - in
     - 1
     - the tile is sent raw, so its residuals are consumed, nothing is coded and the size is 0
   * - res_frame_last
     - in
     - 1
     - the tile is the last of its frame
   * - cb_valid
     - out
     - 1
     - beat of the tile result stream
   * - cb_ready
     - in
     - 1
     - throttle
   * - cb_head
     - out
     - 1
     - 1 on a head beat, where cb_data[3:0] is the size (0 raw, 1 to 15 units of 32 bytes),
       cb_data[4] is frame_last and the other bits are 0
   * - cb_data
     - out
     - 64
     - head beat, or a 64-bit payload word
   * - cfg_valid
     - in
     - 1
     - configuration write strobe
   * - cfg_addr
     - in
     - 9
     - configuration address
   * - cfg_data
     - in
     - 64
     - configuration data
   * - st_idle
     - out
     - 1
     - nothing is in flight in the partition
   * - st_error
     - out
     - 1
     - sticky, an internal overflow was seen, cleared by reset

A coder receives the 384 residuals of each tile in coding order, the first with res_first set. For
each tile it sends a head beat, then 4 x size payload words, none for a raw tile. Word w holds
payload bytes 8w to 8w + 7, byte 8w in bits [7:0].

rfc_frontend
~~~~~~~~~~~~

The front end has the parameter LANES (default 4, legal 4 to 8), which changes no port and no output.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 63

   * - port
     - dir
     - bits
     - meaning
   * - clk_core, rst_n, scan_en, test_mode
     - in
     - 1
     -
   * - scan_in, scan_out
     - in, out
     - 4
     - four chains
   * - blk_valid
     - in
     - 1
     - pixel beat (always whole pairs of 48 beats, because the top pads a short pair)
   * - blk_ready
     - out
     - 1
     - throttle
   * - blk_data
     - in
     - 160
     - the 16 samples of a 4x4 block, sample i = 4y + x at bits [10i+9:10i]
   * - blk_last
     - in
     - 1
     - on the 48th beat of the last pair of a frame
   * - resK_valid, resK_ready, resK_data, resK_first, resK_pred, resK_raw, resK_frame_last
     -
     - 17
     - K = 0 to 3, the coder's res\_ stream with the front end as sender
   * - raw_req_valid
     - in
     - 1
     - request of the merge for the oldest tile not yet released
   * - raw_req_send
     - in
     - 1
     - 1 sends the tile raw on raw\_ and then frees its slot, 0 frees its slot only
   * - raw_req_ready
     - out
     - 1
     - throttle
   * - raw_valid
     - out
     - 1
     - raw tile beat
   * - raw_ready
     - in
     - 1
     - throttle
   * - raw_data
     - out
     - 128
     - beat k is bits [128k+127:128k] of the tile image (k = 0 to 29)
   * - raw_last
     - out
     - 1
     - on beat 29
   * - cfg_valid, cfg_addr, cfg_data
     - in
     - 1, 9, 64
     - configuration write
   * - st_idle, st_error
     - out
     - 1
     - as in the coder

The merge sends exactly one raw_req\_ beat for each tile, in tile order. raw_req_send is 1 for a
tile whose head beat gave size 0 and 0 for a coded tile.

Throttled stream
~~~~~~~~~~~~~~~~

Every partition stream (blk\_, res0\_ to res3\_ and res\_, cb\_, raw_req\_, raw\_) follows one rule.
NAME_valid and the payload go forward and NAME_ready goes backward.

* A beat transfers in every cycle in which valid is high at the receiver's input. The receiver must
  take it, since the transfer is not qualified by ready.
* The sender's valid output register may be high in a cycle only if its own registered copy of
  ready was high in one of the three cycles before.
* The receiver keeps ready high only while it has room for at least 8 more beats than it already
  holds or has in flight.
* During reset a receiver drives ready low and a sender drives valid low.

Ready passes two registers to reach the sender's copy (the top's and the sender's pin register),
the sender may go on for 3 cycles, and a beat passes three registers on its way (the sender's
output, the top's and the receiver's input), so at most 2 + 3 + 3 = 8 beats arrive after ready
falls. A receiver that sees more beats than it has room for sets st_error.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

cfg\_ carries writes only. A write takes one cycle with cfg_valid high and is always accepted. The
top sends configuration writes only between frames, when no tile is in flight. Each partition
decodes cfg_addr itself, and a write to an address that is not listed below has no effect.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - partition
     - cfg_addr
     - data
   * - front end
     - 9'h000
     - [2:0] predictor enables (bit 0 left, bit 1 above, bit 2 median edge), [3] force_raw, other
       bits ignored
   * - coder
     - 9'h100 + 4 x row + slice (row 0 to 63, slice 0 to 3)
     - bits [64 x slice + 63 : 64 x slice] of INIT row ``row``

A coder stages slices 0 to 2 and writes INIT row ``row`` (the row of the slice 3 address) with the
staged slices when slice 3 arrives. The top writes the four slices of a row in order, and it writes
every row to all four coders at once.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - register
     - reset value
     - meaning
   * - front end enables
     - 3'b111
     - predictors that the choice may take
   * - front end force_raw
     - 1
     - every tile is dispatched with res_raw = 1

The top writes the front end register whenever its enables, raw_only or CDF-valid change, with
force_raw = raw_only | !cdf_valid. INIT holds no defined value after power-up and is not reset,
which is harmless because CDF-valid is 0 after reset.

Input stream
------------

Pixel beats
~~~~~~~~~~~

A beat with pix_cfg = 0 is a pixel beat. Sample i of its 4x4 block (i = 4y + x, raster order) is at
pix_data bits [10i+9:10i]. A frame is the pixel beats up to and including the pixel beat with
pix_last, so pix_last alone ends a frame. Between frames means after reset, or after a frame's
pix_last, until the next pixel beat.

Pixel beats arrive in tile pairs of 48 beats. Pair p of a frame holds tile 2p (upper) and tile
2p + 1 (lower) of a 64x8 luma area, and tiles are numbered within their frame from 0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - beats
     - content
   * - 0 to 15
     - luma block b = beat of the upper tile, covering luma x = 4b to 4b + 3 and rows 0 to 3
   * - 16 to 31
     - luma block b = beat - 16 of the lower tile
   * - 32 to 39
     - Cb block h = beat - 32, covering chroma x = 4h to 4h + 3 and chroma rows 0 to 3 of the pair
   * - 40 to 47
     - Cr block h = beat - 40, laid out as Cb

Chroma rows 0 and 1 of a chroma block (samples 0 to 7) belong to the upper tile and rows 2 and 3
(samples 8 to 15) to the lower tile, where they are that tile's chroma rows 0 and 1.

Beats of a configuration packet may come between the pixel beats of a pair. They are not pixel
beats, and the pair goes on at the next pixel beat.

Short pairs and the pair count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pix_last before a pair's 48th beat closes the pair, and its missing beats are zero samples. It
sets error flag 3 and ends the frame like any pix_last. The top pads the pair to 48 beats toward the
front end and holds pix_ready low meanwhile, so the next frame starts a new pair at its first beat.
A short pair counts as a pair of two tiles.

At every frame end, if the geometry's tile pairs per frame is not 0 and the frame's pairs differ
from it, error flag 4 is set. The frame still ends at its pix_last, with as many tiles as it
carried. The end of a frame travels with its last tile (blk_last, res_frame_last and the
frame_last bit of the head beat) to the merge, which closes the size group and sends the status
record.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is a run of beats with pix_cfg = 1, from a header beat to the beat with
pix_last. A packet also ends at a pixel beat that arrives before its pix_last, and that beat then
counts as a pixel beat. The header's pix_data[3:0] gives the type, and its other bits are ignored
except for the fields below.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - type
     - packet
     - beats
     - fields
   * - 1
     - geometry
     - 1
     - [31:16] tiles per row, [47:32] tile pairs per frame (0 is not checked)
   * - 2
     - enables
     - 1
     - [6:4] predictor enables (bit 4 left, bit 5 above, bit 6 median edge), [8] raw_only
   * - 3
     - CDF
     - 129
     - the header, then 128 data beats, where data beat 2r + 1 pix_data[127:0] is INIT row r bits
       [127:0] and data beat 2r + 2 is bits [255:128], and pix_data[159:128] is ignored
   * - 4
     - status request
     - 1
     -
   * - other
     - unknown
     - any
     - consumed and discarded with error flag 5

The top's configuration state is loaded only by these packets.

.. list-table::
   :header-rows: 1
   :widths: 26 10 28 12 24

   * - state
     - bits
     - loaded by
     - reset
     - use
   * - tiles per row
     - 16
     - geometry [31:16]
     - 0
     - held, no output depends on it
   * - tile pairs per frame
     - 16
     - geometry [47:32]
     - 0
     - pair count check (flag 4)
   * - predictor enables
     - 3
     - enables [6:4]
     - 3'b111
     - front end enables
   * - raw_only
     - 1
     - enables [8]
     - 0
     - force_raw
   * - CDF-valid
     - 1
     - CDF packet
     - 0
     - force_raw

A packet's new state applies to every tile of every frame that starts after the packet's last
beat.

Packet rules
~~~~~~~~~~~~

A header that arrives between frames while tiles are still in flight waits in the input register
until the top's own count of tiles in flight (pairs sent x 2 minus tiles merged) is zero, and
pix_ready falls once one more beat has been taken behind it. This holds for every type. A tile
counts as merged once its payload has been written into the crossing FIFO. The frame's size and
status records may still wait for room in the FIFO, and they are written ahead of every later
record and tile, so a packet between frames never reaches them. Inside a frame no header waits.

A packet is inside or between frames according to where its header arrives. Each condition below
sets its flag, and a packet may set more than one.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - condition
     - flag
   * - geometry, enables or CDF packet inside a frame
     - 0
   * - packet of a known type whose pix_last is not on its last beat (too short or too long)
     - 1
   * - packet of any type ended by a pixel beat before its pix_last
     - 1
   * - CDF packet between frames with an unordered row
     - 2
   * - unknown type
     - 5

A packet that sets any flag is discarded, and one that sets none is used.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - packet, with no flag set
     - outcome
   * - geometry or enables between frames
     - applied
   * - CDF packet between frames
     - CDF-valid set at its end
   * - status request between frames
     - answered with a record of kind 1 once no tile is in flight
   * - status request inside a frame
     - answered after the frame's status record of kind 0

All the status requests that come inside one frame are answered by one record of kind 1. A
discarded geometry or enables packet changes no state, and a CDF packet inside a frame writes
nothing to INIT.

Loading CDF rows
~~~~~~~~~~~~~~~~

A CDF packet between frames loads INIT as it arrives, so that no tile is ever coded from a mix of
old and new rows.

* Each row is checked once both of its beats are in, for b[0] >= b[1] >= ... >= b[14] (section
  CDF rows), and if it is ordered it is written to INIT of all four coders.
* The first unordered row rejects the packet. That row and every row after it are neither checked
  nor written.
* CDF-valid is cleared at the packet's first INIT write, which is row 0 at data beat 2 when row 0
  is ordered.
* CDF-valid is set only when a CDF packet of exactly 129 beats with no rejected row ends.
* While CDF-valid is clear every tile is sent raw.

A CDF packet that writes no row, because it ends before data beat 2 or because row 0 is unordered,
leaves INIT and CDF-valid as they were. A packet that writes some rows and then fails leaves
CDF-valid clear, and the tiles stay raw until a later packet succeeds.

Tile image and coding order
---------------------------

A tile has 384 samples, a luma plane of 64x4 and Cb and Cr planes of 32x2. Coding order index j is
defined as follows (x' = x mod 4).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - plane
     - index
     - range
   * - luma
     - j = 16b + 4y + x'
     - block b = 0 to 15, x = 4b + x', y = 0 to 3
   * - Cb
     - j = 256 + 8h + 4y + x'
     - half-block h = 0 to 7, x = 4h + x', y = 0 to 1
   * - Cr
     - j = 320 + 8h + 4y + x'
     - as Cb

The tile image holds sample j at bits [10j+9:10j], 3,840 bits or 480 bytes, with byte i at bits
[8i+7:8i]. Luma beat b of a tile is image bits [160b+159:160b]. Chroma beat h of a pair gives its
pix_data[79:0] to the upper tile and pix_data[159:80] to the lower tile, both at image bits
[2560+80h+79:2560+80h] for Cb and [3200+80h+79:3200+80h] for Cr.

The raw buffer holds the image in rows of 256 bits, row k being image bits [256k+255:256k] for rows
0 to 14 of a 16-row slot. Slot s is rows 16s to 16s + 15 of R0 to R3 side by side, and R\ :sub:`m`
holds bits [64m+63:64m] of each row. Row 15 of a slot is unused. A raw tile leaves the front end as
30 beats of 128 image bits in order.

Residuals and predictors
------------------------

Each plane of the tile is predicted on its own, from samples of the same tile only. For a sample
s(x, y) of a plane, L = s(x-1, y), A = s(x, y-1) and C = s(x-1, y-1).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - position
     - prediction p
   * - x = 0, y = 0
     - 512
   * - y = 0, x > 0
     - L
   * - x = 0, y > 0
     - A
   * - x > 0, y > 0, predictor 0 (left)
     - L
   * - x > 0, y > 0, predictor 1 (above)
     - A
   * - x > 0, y > 0, predictor 2 (median edge)
     - min(L, A) if C >= max(L, A), max(L, A) if C <= min(L, A), else L + A - C

The residual is e = s - p wrapped to 10-bit two's complement (-512 to 511), and a decoder recovers
s = (p + e) mod 1024. Residuals leave the front end, and are coded, in coding order j = 0 to 383.

Cost and choice
~~~~~~~~~~~~~~~

The cost of a predictor is the sum over the 384 samples of bitlen(\|e\|), where bitlen(0) = 0,
bitlen(1) = 1, bitlen(2 to 3) = 2 and so on, up to bitlen(512) = 10. The cheapest enabled predictor
is chosen, and ties go to the lower index. With no predictor enabled, predictor 0 is chosen. The
choice is made for every tile and goes to the coder as res_pred, including a tile that is sent raw.

Symbols
-------

Each residual gives a class symbol, coded with the adaptive CDF of its context, and then its suffix
symbols, which are equiprobable. Class c is 0 for e = 0 and otherwise follows \|e\|.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 20 18 26

   * - class
     - base
     - extra bits
     - \|e\|
     - suffix bits n
     - suffix symbols (bits)
   * - 1
     - 1
     - 0
     - 1
     - 1
     - 1
   * - 2
     - 2
     - 0
     - 2
     - 1
     - 1
   * - 3
     - 3
     - 1
     - 3 to 4
     - 2
     - 2
   * - 4
     - 5
     - 1
     - 5 to 6
     - 2
     - 2
   * - 5
     - 7
     - 2
     - 7 to 10
     - 3
     - 3
   * - 6
     - 11
     - 2
     - 11 to 14
     - 3
     - 3
   * - 7
     - 15
     - 3
     - 15 to 22
     - 4
     - 4
   * - 8
     - 23
     - 3
     - 23 to 30
     - 4
     - 4
   * - 9
     - 31
     - 4
     - 31 to 46
     - 5
     - 4, 1
   * - 10
     - 47
     - 4
     - 47 to 62
     - 5
     - 4, 1
   * - 11
     - 63
     - 5
     - 63 to 94
     - 6
     - 4, 2
   * - 12
     - 95
     - 5
     - 95 to 126
     - 6
     - 4, 2
   * - 13
     - 127
     - 6
     - 127 to 190
     - 7
     - 4, 3
   * - 14
     - 191
     - 6
     - 191 to 254
     - 7
     - 4, 3
   * - 15
     - 255
     - 9
     - 255 to 512
     - 10
     - 4, 4, 2

For c >= 1 the suffix is the n = extra + 1 bit word (\|e\| - base) x 2 + sign, that is the
magnitude bits MSB first and then the sign bit (1 for negative). It is cut from its MSB into chunks
of 4 bits, the last chunk possibly shorter, and each chunk is one suffix symbol of an alphabet of
2\ :sup:`bits` with the chunk as its value. Class 0 has no suffix. A residual is therefore one
symbol in class 0, two in classes 1 to 8, three in classes 9 to 14 and four in class 15. Two
symbols a sample means classes 1 to 8 only.

Contexts
~~~~~~~~

The context of a class symbol comes from the class cl of the left residual (x-1, y) and the class
ca of the above residual (x, y-1) in the same plane, which count as 0 where the neighbour is outside
the tile.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16

   * - plane
     - context
     - range
   * - luma
     - 8 x min(ca, 3) + min(cl, 7)
     - 0 to 31
   * - Cb
     - 32 + 4 x min(ca, 3) + min(cl, 3)
     - 32 to 47
   * - Cr
     - 48 + 4 x min(ca, 3) + min(cl, 3)
     - 48 to 63

.. list-table:: Luma contexts
   :header-rows: 1
   :stub-columns: 1

   * - min(ca,3) \\ min(cl,7)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - 2
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
   * - 3
     - 24
     - 25
     - 26
     - 27
     - 28
     - 29
     - 30
     - 31

.. list-table:: Chroma contexts (Cb, and Cr = Cb + 16)
   :header-rows: 1
   :stub-columns: 1

   * - min(ca,3) \\ min(cl,3)
     - 0
     - 1
     - 2
     - 3
   * - 0
     - 32
     - 33
     - 34
     - 35
   * - 1
     - 36
     - 37
     - 38
     - 39
   * - 2
     - 40
     - 41
     - 42
     - 43
   * - 3
     - 44
     - 45
     - 46
     - 47

CDF rows
--------

A row has 15 boundaries b[0] to b[14] of 15 bits and a 5-bit count. The boundaries are an inverse
CDF as in AV1, b[i] = 32768 x P(symbol > i), so 32767 >= b[0] >= ... >= b[14] >= 0.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - field
     - row bits
     - slice
   * - b[i], i = 0 to 14
     - [64 x (i / 4) + 15 x (i mod 4) +: 15]
     - i / 4, in W\ :sub:`i/4`
   * - count
     - [241:237]
     - 3 (field 3)
   * - other bits
     - [63:60], [127:124], [191:188], [255:242]
     - written as 0

Slice k is row bits [64k+63:64k] and lives in W\ :sub:`k`. The coder writes zeros into the other
bits, and the loaded INIT bits there are ignored.

Every tile starts each context from its INIT row, including the count. Within a tile, a class
symbol codes with the row of its context as left by every earlier class symbol of the tile on that
context, whatever the distance between them.

Adaptation
~~~~~~~~~~

After coding class s on a row with count c, the row is adapted as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - rule
   * - shift (base)
     - 4 if c < 15, 5 if c < 31, else 6, for every context
   * - shift (ECO)
     - luma contexts 0 to 31: 4 if c < 7, 5 if c < 23, else 6. Chroma contexts 32 to 63 as base.
   * - boundaries below s
     - for i < s, b[i] = b[i] + ((32768 - b[i]) >> shift)
   * - boundaries from s
     - for i >= s, b[i] = b[i] - (b[i] >> shift)
   * - count
     - c = min(c + 1, 31)

Both updates are monotonic, so an ordered row stays ordered, and every boundary stays within 0 to
32767. Suffix symbols do not adapt any row.

Range coder
-----------

Each tile is coded on its own. The state is rng (16 bits), low (an unbounded integer in the model)
and the shift count S. A tile starts with rng = 32768, low = 0 and S = 0, and codes the symbols of
its residuals in coding order.

A symbol s of an alphabet of M symbols (N = M - 1) has the bounds fl and fh.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - symbol
     - fl
     - fh
   * - class (M = 16)
     - ``s > 0 ? b[s-1] : 32768``
     - ``s < 15 ? b[s] : 0``
   * - suffix of n bits (M = 2^n)
     - ``s > 0 ? (2^n - s) << (15 - n) : 32768``
     - ``(2^n - 1 - s) << (15 - n)``

With r8 = rng >> 8 the update is:

.. code-block:: text

   v   = ((r8 * (fh >> 6)) >> 1) + 4 * (N - s)
   u   = s > 0 ? ((r8 * (fl >> 6)) >> 1) + 4 * (N - s + 1) : rng
   low = low + (rng - u)
   r   = u - v
   d   = 15 - floor(log2(r))
   rng = r << d
   low = low << d
   S   = S + d

Minimum range
~~~~~~~~~~~~~

The terms 4 x (N - s) and 4 x (N - s + 1) give every symbol at least four units of range. For s > 0,
fl >= fh because rows are ordered, so r >= 4. For s = 0, r8 >= 128 and fh >> 6 <= 511, so
r >= 256 r8 - 255.5 r8 - 4N >= 64 - 60 = 4. The intervals of the M symbols tile [0, rng) exactly,
because u(s) = v(s - 1), u(0) = rng and v(N) = 0. Since 4 <= r <= 65535, d is 0 to 13, rng[15] is 1
after every symbol, and at most two bytes are completed by one symbol. The case s = 0 (fl = 32768)
is taken on its own, because u is rng itself and not the product.

Reduced-depth form
~~~~~~~~~~~~~~~~~~

With fl6 = fl >> 6, fh6 = fh >> 6 and the width w = fl6 - fh6, the range for s > 0 is

.. code-block:: text

   r = (r8 * w - (r8[0] & fl6[0]) + (r8[0] & fh6[0])) / 2 + 4

The identity holds because floor(a / 2) - floor(b / 2) = (a - b - a[0] + b[0]) / 2 for the products
a = r8 x fl6 and b = r8 x fh6, whose low bits are r8[0] & fl6[0] and r8[0] & fh6[0], and the division
is exact. The width can be formed a cycle early, so one product tree serves the range loop. For
s = 0 the range is r = rng - ((r8 * fh6) >> 1) - 4N. The low update, a stage later, still uses
rng - u. Any hardware form that gives the same r and low gives the same bytes.

End of tile
~~~~~~~~~~~

At the end of a tile B = ceil((S + 15) / 8). The range coder's bytes are the B big-endian bytes of
low x 2\ :sup:`8B - 15 - S`, since low < 2\ :sup:`15 + S` always. In hardware, carries are resolved
with a pending byte and a count of 0xFF bytes, so each byte is written to OB once.

A decoder that knows the size takes the payload from byte 1 on as a binary fraction F (byte 1 most
significant), so trailing zero bytes change nothing. At a symbol, with the state (low, rng, S) that
the encoder had before it, the symbol is the s for which
low + rng - u(s) <= F x 2\ :sup:`15 + S` < low + rng - v(s). The reference model's decoder decodes
every tile this way, which shows that no two symbols' intervals overlap.

Payload, size and raw fallback
------------------------------

A coded tile's payload is byte 0, the header, which holds the predictor (0, 1 or 2), then the B
range coder bytes as bytes 1 to B, then zero bytes up to the next multiple of 32. Its size is
(1 + B + 31) / 32 units of 32 bytes, in integer division.

A tile is raw if 1 + B >= 480, which is S >= 3810, or if it was dispatched with res_raw. A raw tile
has size 0 and its payload is the 480-byte tile image. The coder stops writing OB once 480 bytes are
counted but consumes the rest of the residuals.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - 1 + B
     - size
     - payload
   * - 448
     - 14
     - 448 bytes, 28 beats
   * - 449
     - 15
     - 480 bytes, 30 beats
   * - 479
     - 15
     - 480 bytes, 30 beats
   * - 480 and more
     - 0
     - the tile image, 30 beats

Output stream
-------------

Every packet on m_axis\_ ends with tlast, and its kind is given by tuser on every one of its beats.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - tuser
     - packet
     - beats
   * - 0
     - tile payload
     - 2 x size beats for a coded tile, 30 for a raw tile. Beat k tdata[8m+7:8m] is payload byte
       16k + m. tlast on the last beat.
   * - 1
     - size record
     - one beat, tdata[4i+3:4i] is the size of tile 32g + i of the frame, tlast
   * - 2
     - status record
     - one beat, fields below, tlast
   * - 3
     - abort
     - one beat, tdata 0, tlast

Tile n of a frame is coded by coder n mod 4, and every frame starts at coder 0.

Size records
~~~~~~~~~~~~

A frame's tiles form groups of 32, and group g holds tiles 32g to 32g + 31. Each group has exactly
one size record, sent right after the payload of its last tile. A frame's last group is closed
early after the frame's last tile, and its nibbles past that tile are 0 and are not tiles. A size
of 1 to 15 is a coded tile of that many 32-byte units, and a size of 0 is a raw tile of 480 bytes.
Half an 8K frame is 64,800 tiles, a multiple of 32, and still gets one record for each group.

Status record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - tdata bits
     - field
   * - [15:0]
     - frames ended since the last reset of clk_core, including the one this record ends
   * - [31:16]
     - tiles in the last ended frame
   * - [47:32]
     - raw tiles in the last ended frame
   * - [63:48]
     - tiles dropped by resets of clk_fab since the previous status record
   * - [79:64]
     - error flags, bit 64 + k for flag k, as given below the table
   * - [81:80]
     - kind, 0 frame end, 1 request, 2 resume
   * - [111:96]
     - resume only, index within its frame of the next tile that will be sent
   * - [127:112]
     - resume only, frame number of that tile (frames ended before it)

All other bits are 0, and in records of kind 0 and 1 bits [127:96] are 0. In a resume record, [15:0]
to [47:32] count and describe the frames whose last tile was merged or dropped before the record was
formed. The counts are modulo 2\ :sup:`16`. The frame and tile counts are kept by the clk_core side
and survive a reset of clk_fab alone. A tile counts as raw when its size is 0, and a dropped tile
still counts in its frame.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - flag
     - meaning
   * - 0
     - geometry, enables or CDF packet inside a frame
   * - 1
     - malformed or cut-short packet
   * - 2
     - unordered CDF row
   * - 3
     - short pair
   * - 4
     - pair count differs from the geometry
   * - 5
     - unknown packet type
   * - 6
     - a reset of clk_fab lost data
   * - 7
     - a partition reported an internal overflow on st_error, or a coder result word arrived where a
       head beat was due (the word is discarded); never set in normal operation

Flags 0 to 5 go to the record of kind 0 of the frame whose pix_last follows the event in the input,
or to the record of kind 1 of a status request between frames that comes first. Records of kind 1
for requests inside a frame, and resume records, carry none of them. Flag 6 is set in every resume
record, and flag 7 is reported in the first record formed after its event.

Record order
~~~~~~~~~~~~

Within a frame the order is fixed: tile payloads in tile order, each group's size record after its
last tile. A frame ends with its last tile payload, its last size record and its status record of
kind 0, followed by one status record of kind 1 if a status request came inside the frame. A
status request between frames is answered with a record of kind 1 once no tile is in flight, in
the order of the requests, ahead of the next frame's first tile.

Error handling
--------------

No input sequence can hang the block. pix_ready is held low only in reset, under backpressure from
the stream behind it, while the top pads a short pair, and under a packet header between frames
until the tiles in flight are merged. None of these waits on a later input beat, because every
tile in flight belongs to a frame whose last beat has already arrived. Packets inside a frame never
wait, an early pix_last realigns the pairs at once, and every discarded packet is reported by its
flag (section Packet rules).

Resets
------

Each reset is asserted asynchronously and released through the reset synchronizer of its domain.
The partitions get their synchronous rst_n from a register of the synchronized core reset. No port
accepts a transfer while the logic behind it is in reset. pix_ready is low while the clk_core
domain is in reset, m_axis_tvalid is low while the clk_fab domain is in reset, and every partition
stream's ready and valid are low while the partition is in reset. Because these ports come from
registers, each falls at the first edge of its clock after its reset is asserted. A pixel beat
taken at that edge is discarded with the rest of the clk_core state, and an output beat taken at
that edge counts as received.

Every reset, alone or with the other, must stay low for at least 16 cycles of clk_core and at least
16 cycles of clk_fab, with both clocks running. At speed that is 26.7 ns, set by clk_fab. After
release pix_ready rises once the clk_core domain has left reset. A beat offered in the first cycle
after release waits until pix_ready is high and is then taken normally. The sink may raise
m_axis_tready in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset
     - clk_core side
     - clk_fab side
     - seen at m_axis\_
   * - rst_core_n alone
     - every register to its reset value, configuration included (CDF-valid 0), tiles in flight and
       counts lost
     - completes the beat it is presenting, discards the FIFO's content, and sends one abort beat
     - the beat in progress, the abort beat, then a new stream whose next frame starts at tile 0
   * - rst_fab_n alone
     - keeps its configuration, counts and pair alignment, holds while the clk_fab side is in
       reset, drops the rest of the tile it was writing, then sends a resume record
     - output registers cleared, FIFO content lost
     - m_axis_tvalid low during the reset, then the resume record, then the stream goes on
   * - both, asserted in the same cycle or overlapping
     - every register to its reset value
     - every register to its reset value
     - no abort beat and no resume record, a new stream whose next frame starts at tile 0

The two resets overlap when rst_fab_n falls before the first clk_core edge that sees rst_core_n
high and rises after rst_core_n falls. A fall of rst_core_n less than one clk_fab cycle before
rst_fab_n rises may be taken either way, and a fall after rst_fab_n has risen is never taken as
overlapping. Each side learns of the other side's reset from a reset synchronizer of the other pin in its own
clock, so the clk_fab side takes no FIFO word after the second clk_fab edge that follows the fall
of rst_core_n, and the clk_core side forms none after the first clk_core edge that follows the fall
of rst_fab_n.

Crossing pointers
~~~~~~~~~~~~~~~~~

Each side of the crossing FIFO holds its pointer while the other side's reset, synchronized into it,
is asserted. On its own reset a side stops at once, but keeps its pointer's value until it sees the
other side held (a held flag synchronized back), and only then clears it. The minimum reset length
covers this handshake and the cleared pointer's way to the other side. The side that is not in
reset therefore never takes an entry from an earlier lap, and no word leaves twice.

Reset of clk_fab alone
~~~~~~~~~~~~~~~~~~~~~~

The output registers clear and the FIFO's content is lost. The clk_core side drops the rest of the
tile that it was writing into the FIFO and counts it as dropped. It goes on consuming that tile's
words from the coder or the front end, so every buffer is released. Once the clk_fab side is out of
reset, the clk_core side first sends a status record of kind resume. It carries the index and frame
of the next tile that will be sent, flag 6 and the dropped count. The stream then goes on with what
follows the dropped tile, so a size or status record that falls before the next whole tile is sent
first. A resume record is sent after every reset of clk_fab alone, even one that found the FIFO
empty.

Everything that the sink had not received before the resume record may be lost, size and status
records included. Whatever comes of a pixel or packet beat taken after rst_fab_n falls follows the
resume record, because the clk_core side forms no FIFO word from it before then. Size records still
carry every tile's size, dropped tiles included, so the sink can place every tile that follows.

Reset of clk_core alone
~~~~~~~~~~~~~~~~~~~~~~~

After every reset of clk_core alone the output side sends exactly one abort beat (tuser 3, tlast),
after completing a beat that it was already presenting, whether or not a packet was open. It comes
ahead of every word that the clk_core side writes after the reset. A further reset of clk_core alone
whose rst_core_n falls before the clk_fab edge at which the abort beat is taken is covered by the
same abort. The output side takes no FIFO word at the edge at which the abort beat is taken or at
the next one, so m_axis_tvalid is low for at least two clk_fab cycles after the abort beat, and a
covered reset has stopped the reads before they resume. A reset of clk_fab that begins after the
first clk_core edge that sees rst_core_n high, before the abort beat has been taken, may lose it,
like any word before a resume record. A reset of clk_core alone also loses a resume record that has
not yet been presented, and its abort beat then marks the new stream. The abort tells the sink to
discard the unfinished frame. The next frame starts at tile 0, with the reset configuration, so
every tile is raw until a CDF packet has been loaded.

Shared resources
----------------

The table gives, for every address or resource on which two requests can meet, the outcome or that
the order is free.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - resource
     - requests
     - outcome
   * - W0 to W3 row of one context
     - S1 read and S3 write of the same row in one cycle
     - The macro returns the old row, and that read is never used. The bypass gives the newest
       adapted row in flight, so every class symbol codes with its context's row as left by all
       earlier class symbols of the tile.
   * - INIT (single port)
     - coding reads and cfg\_ writes
     - Never in one cycle, because configuration comes only between frames with no tile in flight.
       The outcome of a collision is not specified.
   * - raw buffer read port
     - four dispatch readers and the merge's raw read-out
     - Round robin. The order of service is free and has no effect on the output, because each
       reader keeps a row ahead and gets its rows in order.
   * - raw buffer slot
     - assembly writes and reads
     - Never the same slot, because a tile is dispatched only once assembled and its slot is freed
       only by the merge, in tile order.
   * - configuration
     - a packet header and tiles in flight
     - The header waits, with pix_ready low, until no tile is in flight.
   * - OB halves
     - the coder's next tile and the merge's read of the previous
     - The coder waits for a free half. A half is never written and read at once.
   * - merge
     - four coders and the front end
     - Tile order, tile n from coder n mod 4, fixed. A coder that finishes early waits on cb\_.
   * - status records
     - a status request inside a frame and the frame's records
     - Deferred, one record of kind 1 after the frame's record of kind 0.
   * - crossing FIFO
     - the merge's writes and the output's reads
     - The merge waits while the FIFO is full, m_axis_tvalid is low while it is empty.
   * - output registers
     - a beat in progress and the abort beat
     - The beat in progress completes first.
