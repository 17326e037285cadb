jewelweed-rfc integration notes
===============================

jewelweed-rfc is delivered as one hard block, rfc_top, whose GDS holds its five partitions. The SoC
carries two instances, one for each decode pipe, and each compresses half of an 8K60 stream of
reference frames. Both instances are the same master with the same views. The pixel stream comes
from the decoder's reconstruction stage beside the west edge, and the output stream goes to the NoC
write bridge across the die from the east edge. Formats and records are given in the interface
specification, and the sizes and budgets are derived in the specification.

The base revision is signed off: the sign-off runs of rfc_coder, rfc_frontend and rfc_top pass.
The partitions' figures below are those of the third pass (run record Third pass), and the top's
those of its rebuild with the read hold after an abort beat (run record Top rebuild with the read
hold after an abort beat), on the same outline, pins and grid. They are read from those runs' views, sign-off runs and reports,
unless a row names another run. Coordinates are given as rules, and the LEF of the delivered revision gives
every pin's exact place.

Outline
-------

The outline follows from the partitions' outlines. Its width is two coders, the front end, two
channels of 10 um and two core margins of 1.08 um. Its height is the taller of the coder and the
front end, a spine of 20 um, one coder and the two margins.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - figure
     - value
     - source
   * - rfc_top outline
     - 346.754 x 211.7 um (73,407.8 um\ :sup:`2`)
     - LEF and sign-off, third pass
   * - rfc_top core
     - 344.574 x 209.52 um
     - sign-off, third pass
   * - aspect
     - 1.64:1
     - scripts/check_floorplan.tcl, third pass
   * - rfc_coder, rfc_frontend outlines
     - 114.264 x 92.34 um, 96.066 x 97.2 um
     - their LEFs, third pass
   * - outline limit
     - at most 73,408 um\ :sup:`2`
     - the top's limits (die_area_um2)

The outline, the pins and the grid are frozen for the ECO (specification, section ECO), so the
ECO revision has the same outline and pins as the base one.

Inside the block the partitions stand in two rows with the spine between them.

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

The merge region lies in the south row between u_coder2 and u_coder3, under the front end.

An instance of rfc_top may be placed in R0, MY, MX or R180. A quarter turn is not allowed, because
the west and east pins lie on horizontal layers and the south pins on vertical ones. A mirrored
instance has its pixel pins on the east edge (MY) or its clock, reset and scan pins on the north
edge (MX). Every signal pin lies on a routing track of its layer, counted with the kit's track
offsets from the block's lower left corner, so each instance must be placed with its pins on the
SoC's tracks of M4 to M7.

Pins
----

Pins are placed by rule (flow/rfc_top/pins.tcl). Each group takes a share of its edge's span,
in the order below, and inside a group the pins run in dictionary order of their names, bus bits upward, so
pix_data[0] is the southmost pixel data pin. Pins of one bus are 0.096 um apart, which is two
tracks of M4 or M5. The spans are those of the third pass's LEF, measured from the block's lower
left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 44 16 30

   * - edge
     - groups, in order
     - layers
     - span in the third pass
   * - west
     - pix_cfg, pix_last, pix_ready, pix_valid, then pix_data[0] to pix_data[159], south to north
     - M6 for the four controls, M4 for pix_data
     - y 95.440 to 116.220 um, within the spine
   * - east
     - m_axis_tlast, m_axis_tready, m_axis_tuser[0], m_axis_tuser[1], m_axis_tvalid, then
       m_axis_tdata[0] to m_axis_tdata[127], south to north
     - M4
     - y 95.484 to 108.444 um, within the spine
   * - south
     - scan_in[0] to scan_in[24], clk_core, rst_core_n, scan_en, test_mode, clk_fab, rst_fab_n,
       scan_out[0] to scan_out[24], west to east
     - M5, M7 for clk_fab and rst_fab_n
     - x 162.972 to 181.692 um, under the merge region

The west and east groups lie in the band of the spine, between the rows' halos. The south groups lie
between u_coder2 and u_coder3, where the clock root is. The LEF has 353 signal pins, all of them on
track, and none on the north edge.

Layers
------

rfc_top routes signals on M1 to M7, using M7 over the partitions, and the partitions route on M1
to M6. The grid goes up to M9. The abstract obstructs every layer from M1 to M9 over the outline,
so the SoC routes no wire across the block and reaches it only at its pins and its M9 supply pins.
In the third pass's LEF the obstructions end at y = 211.08 um, 0.62 um below the north edge.

Power
-----

The supply nets are VDD and VSS, and their pins are the block's M9 straps. The top's grid is M1
and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7, M8 and M9 straps at a 10.8 um pitch.
Over each partition, M7 straps at a 5.4 um pitch join the partition's M6 supply pins to the M8
grid.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - supply pins
     - third pass's LEF
   * - VSS
     - 32 straps on M9, 1.6 um wide, at x = 2.28 + 10.8 k um (k = 0 to 31)
   * - VDD
     - 32 straps on M9, 1.6 um wide, at x = 4.28 + 10.8 k um
   * - both
     - vertical, from y = 1.071 to 210.609 um

Sign-off feeds each supply over the whole of its M9 pins, which stands for a flip-chip bump array
on the straps, and the SoC must feed every strap from above M9. Static IR drop is limited to 2% per
rail, shared between the levels because their drops add. The shares count from the M9 straps, so
the drop in the SoC's bumps and package comes on top of the block's 2%.

.. list-table::
   :header-rows: 1
   :widths: 28 18 28 26

   * - part of the path
     - limit
     - measured
     - run
   * - rfc_top's grid, from the M9 straps to a cell or a partition pin
     - 1.5%
     - 0.97% (VDD), 1.00% (VSS)
     - sign-off, top rebuild
   * - inside a coder
     - 0.5%
     - 0.313% (VDD), 0.296% (VSS)
     - the coder's sign-off, third pass
   * - inside the front end
     - 0.5%
     - 0.325% (VDD), 0.353% (VSS)
     - the front end's sign-off, third pass

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - power, one instance
     - value
     - run
   * - the bench's load window, at TT
     - 191.9 mW
     - sign-off power, top rebuild
   * - of which the standard cells
     - 31.7 mW
     - scripts/idle_power.py, top rebuild
   * - of which the 28 SRAMs
     - 160.2 mW
     - the partitions' sign-off power, third pass
   * - standard cells idle against load
     - 8.9%
     - scripts/idle_power.py, top rebuild

The SRAMs have no power model. Sign-off takes the placeholder power of the kit's fakeram7 and
fakeregfile views and adds 1.5 mW for each 1R1W macro and 2.0 mW for each 64x256, 44 mW over the
28 macros. The SRAMs' share, the total and the drop are therefore estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 14 42

   * - port
     - period
     - uncertainty (setup, hold)
     - pin load at SS
     - clocks
   * - clk_core
     - 1.25 ns
     - 40 ps, 10 ps
     - 11.3 fF
     - everything but the output side, the partitions included
   * - clk_fab
     - 1.667 ns
     - 50 ps, 10 ps
     - 4.6 fF
     - the read side of the crossing FIFO and the m_axis\_ registers

In the shift mode both clocks run at 10 ns, with 50 ps setup and 10 ps hold uncertainty. The pin
loads are those of the third pass's SS Liberty view. The delivered functional SDC also sets 35 ps
of hold uncertainty on the clk_core pins of u_coder0 to u_coder3 and u_frontend. It is the margin
to which the top's flow repairs hold into the partitions (run record Third pass, section Top,
first build), and sign-off times the block with 10 ps there.

The two clocks are asynchronous, and the block carries its own crossing. Its synchronizer and
FIFO paths are bounded in the block's SDC by set_max_delay of 1.25 ns without clock latency, with
no hold check, and the SDC declares no clock groups. When the SoC times the block flat, a clock
group or false path between clk_core and clk_fab must not cover the block's own paths, because it
would remove those bounds. The port delays must keep the delivered SDC's reference pins, since a
mean over the partitions' registers as well lies later (872.7 ps against 848.3 ps for clk_core at
SS in release 1.2). With OpenSTA, the clock gates' views must be read without the when condition
on their GCLK fall arc, or the shift mode leaves every register behind a gate untimed.

Both clock roots are at the south pins, and the block's trees add an insertion delay that the
SoC's tree must take into account, so that the SoC's registers at the ports are clocked in step
with the block's port registers. The port budgets count from the mean arrival below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - mean clock arrival from the pin
     - SS
     - TT
     - FF
   * - clk_core
     - 843.6 ps
     - 593.1 ps
     - 448.0 ps
   * - clk_fab
     - 288.0 ps
     - 211.0 ps
     - 166.7 ps

These are the top's sign-off clock figures in release 1.3 (port-register skew check, functional mode). The
Liberty views also give the insertion delay as min_clock_tree_path and max_clock_tree_path arcs.
For clk_core at SS the view gives 714.5 ps as the minimum and 374.9 ps as the maximum of a rising
edge, so its maximum lies below its minimum, and the mean arrival above is the figure to use.

Port timing
-----------

The budgets below are the external delays that the block is signed off with. They count from the
mean clock arrival at the top level's own registers, without the partitions' registers, which the
delivered SDC gives as a -reference_pin on every port delay. The SoC's paths to and from these
ports must fit in the budgets for setup. Every minimum delay is 0 ps, counted from the same
arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 14 18

   * - ports
     - modes
     - clock
     - input delay
     - output delay
     - driver, load
   * - pix\_
     - func, shift
     - clk_core
     - 500 ps
     - 500 ps
     - BUFx4, 4 fF
   * - m_axis\_
     - func, shift
     - clk_fab
     - 750 ps
     - 750 ps
     - BUFx4, 10 fF
   * - scan_in[23:0], scan_out[23:0]
     - func
     - clk_core
     - 250 ps
     - 250 ps
     - BUFx4, 4 fF
   * - scan_in[24], scan_out[24]
     - func
     - clk_fab
     - 250 ps
     - 250 ps
     - BUFx4, 4 fF
   * - scan_in, scan_out
     - shift
     - as in func
     - 3 ns
     - 3 ns
     - BUFx4, 4 fF

A scan flop times its scan input in the functional mode too, so the scan ports keep a budget there.
The partitions' chains pass straight through the top, whose share of the period is spent on the
wires, so the scan ports keep a fifth of the period outside. scan_en and test_mode are held
constant in each mode. The reset inputs are asynchronous and are bounded inside the block by
set_max_delay of 1.25 ns without clock latency, with no hold check.

The views stage picks each reference register as sign-off does at SS. It reads the extracted
parasitics before the SDC, and the clock gates' views without the when condition on their GCLK
fall arc, so that the registers behind a gate count in the shift mode too. The SDCs delivered with
release 1.3 were written before this change, on wires without parasitics and, in the shift mode,
with the stock clock-gate views, under which only 343 of the top's 7,193 clk_core registers are
clocked. Their references therefore lie off the sign-off mean. Rerun on release 1.3's final
databases, the views stage picks at every level and in each mode the register that release 1.3's
sign-off picked at SS. The table gives the top's references before and after the change, with the
clock arrival at SS at each, timed with the parasitics and clock-gate views that sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 10 8 32 32 18

   * - clock
     - mode
     - release 1.3 views
     - views stage now
     - mean arrival
   * - clk_core
     - func
     - gen_coder_port[3].cb_data[11], 834.5 ps
     - u_crossing.gen_entry[15].word[68], 843.6 ps
     - 843.6 ps
   * - clk_core
     - shift
     - cb_valid_q[0], 775.7 ps
     - u_crossing.gen_entry[15].word[68], 843.6 ps
     - 843.6 ps
   * - clk_fab
     - func
     - u_output.m_axis_tdata[102], 291.8 ps
     - u_output.m_axis_tdata[17], 289.7 ps
     - 288.0 ps
   * - clk_fab
     - shift
     - u_core_reset_sync_fab.u_stage1, 291.1 ps
     - u_output.m_axis_tdata[17], 289.7 ps
     - 288.0 ps

Each name stands for the register's CLK pin.

The timing views carry no driving cell, because write_timing_model would add its delay to every
arc. They have no combinational arc from port to port. Every port of rfc_top is taken by or driven
from a register of the top or of a partition, and the top holds no SRAM of its own.

The top's sign-off meets setup, hold and recovery in both modes at SS, TT and FF, the ports' paths
included. In release 1.3 its worst setup is +70.4 ps at SS, its worst hold +7.3 ps at FF between
two registers of its own (gen_coder_port[2].cfg_data[43] into the scan input of
u_merge.gen_receive[0].u_receive.gen_entry[10].word[50]), and its worst output hold +55.0 ps at
FF, at pix_ready. The port registers' clock arrivals lie within 57.9 ps of the mean for clk_core
(335 registers, at SS) and 21.8 ps for clk_fab (143 registers, at SS), where the functional mode
allows 62.5 ps and 83.35 ps.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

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
released through a two-flop synchronizer in its own domain. The minimum length holds for each
reset alone and for both together, and at speed it is 26.7 ns, set by clk_fab. It covers the
pointer handshake across the crossing (specification, section Clocks, resets and modes). At power-up
both resets are asserted together. In test mode the synchronizers are bypassed and each reset tree
follows its pin.

Either reset may be applied alone. A reset of clk_core alone clears the configuration and is
followed on the output by one abort beat, and a reset of clk_fab alone by a resume record
(interface specification, section Resets).

Each pin is also synchronized into the other clock, so that the crossing learns of the other
domain's reset within a cycle. The two resets overlap when rst_fab_n falls before the first
clk_core edge that sees rst_core_n high and rises after rst_core_n falls. A fall of rst_core_n less
than one clk_fab cycle before rst_fab_n rises may be taken either way, and a fall after rst_fab_n
has risen is never taken as overlapping. A reset of clk_fab that begins after that edge, before the
abort beat has been taken, may lose it, like any word before a resume record. A reset of clk_core
alone also loses a resume record that has not yet been presented, and its abort beat then marks
the new stream. A second reset of clk_core alone is covered by the first one's abort beat when
rst_core_n falls before the clk_fab edge that takes that beat. ``make reset-chain`` and
``make reset-overlap`` run both boundaries in steps of one clk_core cycle, with m_axis_tready high,
and pass (verification plan, sections Reset chain and Reset overlap). ``make reset-stall`` runs a
second reset of clk_core alone while the sink holds the abort beat, at every clk_fab edge from two
before to 48 after the fall of rst_core_n, and passes on the RTL with the read hold after an abort
beat (verification plan, section Reset stall). ``make reset-stall-fab`` runs a reset of clk_fab alone
while the sink holds that beat, and passes on the RTL of release 1.2, in which the clk_core side
forms no FIFO word after the first clk_core edge that follows the fall of rst_fab_n. Releases 1.1
and earlier predate that change, and there a status record whose request is taken within about
five clk_core cycles of the fall can be lost (verification plan, section Reset of clk_fab during a
stall). ``make reset-order`` runs a reset of clk_core alone that falls from about two clk_fab
cycles before to six after the rise of a reset of clk_fab, in steps of 0.175 ns, and passes
(verification plan, section Reset overlap). Starts between those steps were not run. A pin that
changes within a flop's setup window of the deciding edge can be taken either way.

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

scan_en is also the SE input of every clock gate. The eight flops of the four reset synchronizers
are the only flops outside the chains. The kit's scan flop has only an inverting output, so the data
inverts at every stage, and a chain with an odd number of inversions delivers its pattern
inverted. The views are written for these two modes only, and no capture mode is constrained.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 32

   * - bits
     - chains
     - clock
     - flops
     - scan_out against scan_in
   * - [0], [4], [8], [12]
     - chain 0 of u_coder0 to u_coder3
     - clk_core
     - 625
     - inverted
   * - [3:1], [7:5], [11:9], [15:13]
     - chains 1 to 3 of each coder
     - clk_core
     - 626
     - not inverted
   * - [16]
     - chain 0 of u_frontend
     - clk_core
     - 1,315
     - inverted
   * - [19:17]
     - chains 1 to 3 of u_frontend
     - clk_core
     - 1,316
     - not inverted
   * - [23:20]
     - rfc_top's own
     - clk_core
     - 1,796
     - not inverted
   * - [24]
     - rfc_top's own
     - clk_fab
     - 168
     - not inverted

The lengths and senses are those of ``make scan-flush`` on the third pass's netlists, which
shifted a pattern through all 25 chains from the top's ports, 22,627 flops in all. The longest
chain takes 1,796 shift cycles, 18.0 us at 100 MHz. The flow stitches the chains by placement, so
a new layout can change the lengths and senses, and its chain reports and netlist give them.

Output stream
-------------

m_axis\_ is AXI4-Stream with 128-bit tdata, tlast and a 2-bit tuser that gives the kind of every
packet on each of its beats. Every byte of every beat is valid. The fields are given in the
interface specification, section Output stream.

.. list-table::
   :header-rows: 1
   :widths: 8 18 24 50

   * - tuser
     - packet
     - beats
     - use in the sink
   * - 0
     - tile payload
     - 2 x size for a coded tile, 30 for a raw tile
     - the tile, in tile order within its frame
   * - 1
     - size record
     - 1
     - sizes of a group of 32 tiles, 4 bits each in 32-byte units, 0 for a raw tile
   * - 2
     - status record
     - 1
     - counts and error flags at a frame end (kind 0), on request (kind 1) or after a reset of
       clk_fab alone (kind 2, resume, with the next tile's frame and index)
   * - 3
     - abort
     - 1
     - after a reset of clk_core alone, the unfinished frame is discarded

Within a frame the tile payloads come in tile order, each group's size record after its last tile,
and the frame ends with its status record of kind 0 (interface specification, section Record
order). The sink may hold m_axis_tready low for any time. The output
is busy at most 42% of its cycles, with every tile raw at the fastest tile rate (specification,
section Output bandwidth), so the sink may hold the stream for the rest before the block slows
down.

Estimates
---------

The SRAM macros have a typical timing view only, which is read at every corner, and no power
model. The figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - what it rests on
   * - setup and hold slack inside the partitions at SS and FF, and the block's slack
     - the SRAMs' typical view on every path into or out of a macro
   * - power at TT, and the static IR drop
     - the placeholder power of the SRAMs' views, with 1.5 mW added for each 1R1W macro and 2.0 mW
       for each 64x256
   * - the partitions' and the top's Liberty views
     - not on the SRAMs, because every arc starts or ends at a register beside the port (interface
       specification, section Partition ports) or at a scan flop, and none reaches a macro

Hand-off views
--------------

``make handoff`` writes the hand-off of both revisions to build/handoff/base/LEVEL and
build/handoff/eco/LEVEL, where LEVEL is rfc_top, rfc_coder or rfc_frontend. Each folder holds the
level's database, GDS, LEF, Liberty views at SS, TT and FF, netlist, SPEF, the SDC of each mode and
a MANIFEST, as the table below gives them. Each level's folder depends on the level's views target,
so make first builds whatever is missing or out of date, and the files are then copied, never
committed. The base revision comes from build/LEVEL. The ECO revision takes the coder from
build/rfc_coder_eco (views-rfc_coder_eco), the top from build/rfc_top_eco (views-rfc_top_eco) and
the base front end, which the ECO leaves unchanged.
``make handoff-base``, ``make handoff-eco`` and ``make handoff-REVISION-LEVEL`` build a part.
rfc_top's GDS already holds the partitions' layouts, and the partitions' folders serve timing
across the hierarchy, with every level's netlist and SPEF as ``make flat-timing`` reads them. The
ECO revision's stages start from the base databases, so make builds each ECO level after the base
level that it starts from. Both revisions' hand-off folders were made from the partitions of the third pass,
the top of its rebuild with the read hold after an abort beat and the ECO coder of its run 8.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - LEVEL.odb
     - the final database (6_final.odb)
   * - LEVEL.gds
     - the layout, rfc_top with its partitions merged in. The kit has no layout of the three SRAM
       masters, so they stay empty cells under their LEF names, in rfc_top's GDS as well
   * - LEVEL.lef
     - the abstract, with pins, supply pins and obstructions
   * - LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - timing models, one corner a file, with the clock tree path arcs
   * - LEVEL.v
     - the final netlist
   * - LEVEL.spef
     - the extracted parasitics, for every corner
   * - LEVEL.func.sdc, LEVEL.shift.sdc
     - the constraints of each mode, as they stand on the built tree with propagated clocks
   * - MANIFEST
     - the size, sha256 and source of every file above

The kit has one set of extraction rules, so the one extracted SPEF holds the parasitics of SS, TT
and FF alike. It is delivered once, and the manifest says that it serves every corner. The timing
views are written one corner a session, because with several corners loaded the fast view would
take the slow corner's clock-to-output. The copy stops, and no folder is replaced, if a file is
missing or empty or if the views are incomplete or older than the final database.

What the SoC must guarantee
---------------------------

* Both clocks run whenever either reset is asserted, and every reset stays low for at least 16
  cycles of each clock. Outside a reset either clock may stop and start again.
* The SoC's clock tree takes the block's insertion delay into account, and its paths to and from
  the ports fit in the budgets above.
* Every M9 strap of VDD and VSS is fed, and the SoC's own drop above M9 is budgeted outside the
  block's 2%.
* Configuration packets (geometry, enables, CDF) come only between frames. A packet inside a frame
  is discarded and flagged, and the tiles are not coded with it.
* A CDF packet is loaded after every reset of clk_core, and after any CDF packet that was rejected,
  because until then every tile is sent raw.
* Pixel beats come in whole tile pairs in the order of the interface specification, section Input
  stream, and pix_last is set on the last pixel beat of every frame.
* The pixel stream is valid/ready. A beat is taken in every cycle in which pix_valid and pix_ready
  are both high, and pix_ready comes from a register.
* The sink follows AXI4-Stream on m_axis\_. It must accept that m_axis_tvalid falls during a reset
  of clk_fab, discard the unfinished frame at an abort beat (tuser 3), and take up the stream after
  a resume record (status kind 2) at the tile that the record names.
* test_mode and scan_en stay 0 in functional operation.
