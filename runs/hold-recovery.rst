Hold buffers at their causes
============================

Release 1.3 placed 11,494 hold buffers over the design: 1,723 in each coder, 1,008 in the front
end and 3,594 at the top (run record Cell classes and hold buffers). The trace of that record puts
most of them in three places. In the coder they sit at the SRAM inputs, whose Liberty asks 50 ps of
hold, on a clock that reached the macros no earlier than the registers. In the front end they sit
behind the blk_data inputs, whose budget counts from the mean clock arrival with no delay at all.
At the top about one sits ahead of every scan input, since global route repaired every endpoint to
a margin of 20 ps. Every buffer was a BUFx2, because the platform's pattern \*xp\*_ASAP7\* bars the
kit's hold buffers.

The trials below ran the flow of the commits named, on release 1.3's placed databases from the
tree stage on for the partitions, and from the floorplan for the top on those partitions. The
figures are the flow's own stage reports unless a sign-off run is named.

Delay cells
-----------

HB1xp67 to HB4xp67 are freed around each hold repair (repair_hold in flow/corners.tcl) and barred
again for setup, slew and tree repair. At FF and a light load they give about 15, 22, 30 and 38 ps,
where a BUFx2, of the same area as HB2xp67, gives 15 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - hold buffers
     - release 1.3
     - trial
     - change
   * - coder, tree stage
     - 1,640
     - 257
     - -1,383
   * - coder, after global route
     - 1,723
     - 350
     - -1,373
   * - front end, tree stage
     - 996
     - 388
     - -608
   * - front end, after global route
     - 1,008
     - 397
     - -611

The coder's trial then went through detailed route with 0 router markers and 0 unrouted nets, and
its sign-off run of the routing, DRC, placement, layout and timing groups passed (setup +36.1 ps at
SS). The front end routed with 0 markers as well. No cell of the HB family gave a pin-access marker.
The coder's trial carried the macro clocks of the next section, so its count is of both changes.

Macro clocks
------------

After the tree is built, each macro's clock buffer is moved higher up the register tree until the
macro is clocked the lead ahead of the registers' mean. The move was judged on an estimate taken
before it, which left out the wire from the new parent to the buffer, so the far macros came out at
the mean, 50 ps later than their lead. From the tree stage's log, at SS:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - macro
     - release 1.3 (lead 50 ps)
     - timed after each move, lead 50 ps
     - timed after each move, lead 75 ps
   * - u_init
     - 367.7 ps
     - 367.7 ps
     - 325.3 ps
   * - u_ob
     - 384.2 ps
     - 384.2 ps
     - 342.9 ps
   * - u_w0 to u_w3
     - 415.5 to 428.8 ps
     - 357.9 to 366.5 ps
     - 329.0 to 338.2 ps
   * - target (mean less lead)
     - 366.8 ps
     - 366.8 ps
     - 341.8 ps

Hold buffers at the coder's macro inputs after the tree stage:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - release 1.3 (final)
     - lead 50 ps, timed
     - lead 75 ps, timed
   * - u_init wd_in
     - 404
     - 45
     - 0
   * - u_ob wdata_in and waddr_in
     - 204
     - 65
     - 0
   * - u_w0 to u_w3 wdata_in
     - 707
     - 0
     - 0

The macros' write paths keep over 600 ps of setup at SS, and the read paths gain the lead: setup
before the tree stage's repair was -5.1 ps at 75 ps against -10.7 ps at 50 ps. The coder's lead is
75 ps. The front end keeps 30 ps, where no hold buffer sits at a macro input.

Margins by endpoint class at the top
------------------------------------

scripts/hold_move.tcl writes the hold at FF of every endpoint below 60 ps, once on global
routing's estimate and once on the extracted routed database, and scripts/hold_move.py compares
them. On release 1.3's top, for the endpoints below 30 ps at global route:

.. code-block:: text

   class                              endpoints   worst    0.5%      1%  median
   data input (D)                           875   -12.6   -10.3    -9.6     2.5
   other (partition and port pins)           84    -7.8    -7.8    -7.8    -3.8
   scan input (SI)                         5835   -21.6    -3.4    -2.8    -0.8

Scan paths join neighbouring registers and hardly move once routed; data paths into the receive
buffers and the decoder cross the spine and move up to 10 ps. The margin of a class is the final
aim of 5 ps and the move that 99.5% of its endpoints made, rounded up: 9 ps at the scan inputs and
16 ps at data inputs and partition pins. Global route repairs the data class first, with the scan
inputs' checks disabled, and then every endpoint at 9 ps. On the partitions of the trials above:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top, global route
     - release 1.3 (20 ps)
     - trial (16 and 9 ps)
   * - hold buffers added at global route
     - 2,169
     - 264
   * - hold buffers in all
     - 3,594
     - 922
   * - cells
     - 26,445
     - 23,807
   * - setup at SS
     - +25.9 ps
     - +21.6 ps
   * - hold at FF
     - +14.2 ps
     - +4.2 ps

Routed, the trial top read +40.8 ps of setup at SS and -5.4 ps of hold at FF, with two endpoints
below the aim of 5 ps. Two hold cells and the route of their nets (4 minutes at ten threads, 0
router markers) brought hold to +5.3 ps, and the final database held 924 hold buffers in 23,809
cells. Its sign-off run of the slack, corner, clock, electrical, parasitics, constraint and
exception groups passed with setup +40.7 ps, hold +5.3 ps and port-register skew 46.5 ps (57.9 ps
in release 1.3).

Mending after routing
---------------------

Sign-off times each corner in a run of its own and takes the register nearest that corner's mean
as the port reference. The flow's sessions load all three corners and take the register nearest
all three means at once. On the coder's trial that read the port paths at FF 5 ps better than
sign-off: +5.4 ps in the flow against +0.54 ps in sign-off (hold_slack_ns 0.000537), from
cfg_data[24] through the port register cfg_data_pin[24]. The eco stage now finds sign-off's
references at FF in a session with the fast views alone (flow/references.tcl), and its hold
sessions read them through port_reference in the SDCs. With them the flow read +0.54 ps on the
same database.

Endpoints below the aim then get a delay cell at the load pin (flow/hold_insert.tcl), the changed
nets are routed again, the database is extracted again, and the swaps follow. A new router
session read the routed clock nets' double-spacing rule as 394 markers against the rails on the
front end, and took them off again only by rerouting; with the rule taken off the clock nets, the
route of the new cells ended with 0 markers.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - routed trial
     - hold cells
     - hold at FF after cells and swaps (sign-off references)
     - setup at SS
   * - front end
     - 5
     - +6.0 ps
     - +65.1 ps
   * - coder, cells below the aim only
     - 30
     - +5.3 ps
     - +35.0 ps

On the coder four port paths came out up to 0.7 ps below the aim, since the references moved once
the cells were in, so endpoints within 1 ps above the aim now take a cell as well.

Swaps
-----

A swap now stays only if the hold of its endpoint improves and the worst hold does not fall below
the lower of its value before and the aim. The trial in which the strict swaps took capture
registers to LVT did not repeat on release 1.3's routed top at the aim of 5 ps, where no endpoint
missed (+6.0 ps). At an aim of 20 ps, with capture registers allowed to LVT wherever a path missed
it, the old code kept 721 swaps (646 LVT registers) and the new one undid 62 of them, each an LVT
capture register whose own endpoint got worse (main_data[120]/D from 15.8 to 11.7 ps). The
shortfall below the aim, summed over endpoints, was 925 ps before the swaps, 3,601 ps after the
old code's and 3,283 ps after the new code's. In the FF library the LVT SDFHx1 needs a longer hold
than the RVT cell at small slews (SI about -3.1 against -5.9 ps), which the old comment and
specification had the other way round. With the committed rule (LVT only where slack is below
zero) the old and new code gave the same database at aims of 5, 10 and 20 ps.

Design size
-----------

The top's sign-off configuration bounds all_levels_cells. In release 1.3's top run it was 108,649:
the top's logic_cells (19,999) and those of four coders (16,555 each) and the front end (22,430).
logic_cells counts the synthesized netlist's cells, buffers, ties and macros aside, so it stands
apart from the 133,915 placed cells, which add the clock tree, the hold and repair buffers, the
ties and the spares (25,266 cells). At release 1.3's ratio, 125,000 placed cells stand for
101,416, which is the goal's max. Hold and repair buffers removed in layout do not move the
figure. Three attempts were made:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - attempt
     - all_levels_cells
     - outcome
   * - hold and repair buffers at their causes (this record)
     - 108,649
     - about 17,000 fewer placed cells on the trials, the figure unchanged
   * - coder mapped for area (ABC map -a; 14,639 logic cells)
     - 100,985
     - routed setup at SS +31.5 ps and the ECO patch at 26 cells, but the ECO coder's route
       rerouted base clock and long nets on M5 and M6 beside the patch, which the frozen check
       holds (FLW-0116); holding every net wired there as special wiring left a register pin
       without access (DRT-1231)
   * - front end and top mapped for area, synthesis only
     - 106,772
     - still over the max

The coder stays mapped for delay, and the goal stands in signoff/pending at 108,649.

Build of commit adbe8b2
-----------------------

make -j3 signoff ran on a fresh clone of commit adbe8b2 in an empty folder with an empty HOME,
without --record, so each run's record check failed against release 1.3's figures in
runs/signoff.csv, as it must where the layout changed. The sign-off runs gave:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - level
     - placed cells
     - hold buffers
     - setup at SS
     - hold at FF
     - port skew
     - other checks
   * - rfc_coder
     - 18,970 (20,514)
     - 179 (1,723)
     - +32.2 ps
     - +5.7 ps
     - 30.9 ps
     - all passed
   * - rfc_frontend
     - 24,810 (25,414)
     - 404 (1,008)
     - +62.8 ps
     - +7.7 ps
     - 45.0 ps
     - all passed
   * - rfc_top
     - 23,728 (26,445)
     - 874 (3,594)
     - +44.2 ps
     - +6.8 ps
     - 
     - see below
   * - rfc_coder_eco
     - 19,005
     - 
     - +5.6 ps
     - +5.8 ps
     - 
     - routing: one Min_Area marker on M4

Release 1.3's figures are in parentheses. The top's figures are the worst slacks of the timing
reports that its sign-off run wrote, in both modes at SS, TT and FF; that run was still in its DRC
when the build's session ended. A later ``signoff run signoff/rfc_top.toml --only`` of the
structure, equiv, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals checks on the same
database passed all but goals (DRC 5,623 s at three cores); goals measured no all_levels_cells
and no bench figures, whose checks that run left out. The eco stage put 39 hold cells into the coder and 7
into the front end. The ECO coder's threshold swaps stopped at their margin of 5 ps, which left
+5.6 ps against release 1.3's +6.3 ps; with a margin of 12 ps the same patch read +13.5 ps on that
base. Its routing marker lies on a landing where the route reached a kept M5 wire's via with a via
from M3 and no M4 wire of its own, so that the two enclosures there fall short of M4's minimum
area. Strips of M4 at every landing, given to the route as the pins, blocked a clock net
(DRT-0255). The ECO stage now measures, after the route, the M4 metal joined to each landing
along its track, and adds a strip of M4 of the minimum area only where that metal falls short.
Rerun on the same base at seven threads, the route came out as before and the stage added one
strip, at the marked landing, where 70 nm of M4 stood.

Not done
--------

The front end's blk_data inputs still take 306 hold buffers, about two a bit, because their
budget counts from the mean arrival with no clock-to-output delay of the top's launching
registers. The top's cts stage still repairs hold with one margin of 10 ps on placement
parasitics.
