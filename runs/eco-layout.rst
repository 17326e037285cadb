ECO layout of the coder
=======================

The ECO coder is the routed base coder with a patch that makes it the patched RTL's synthesis
(specification, section ECO revision). ``make views-rfc_coder_eco`` builds it in
build/rfc_coder_eco from build/rfc_coder/6_final.odb and then runs the base's own final and view
stages on it. Every run below ran on 2026-12-26 with three threads, on the base coder that
``make views-rfc_coder`` had built from commit 3df63b8 the same morning (setup +36.2 ps at SS,
hold +5.5 ps at FF).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - step
     - what it does
   * - eco_patch
     - flow/eco_patch.py compares build/rfc_coder_eco/1_synth.v with the base's 6_final.v and
       writes the patch: the cut nets, the revised cells that drive them, and the base cells
       that the cut leaves without loads
   * - eco_layout
     - flow/eco_layout.tcl rewires free spares of the right function within 10 um, places the
       other patch cells as new cells legalized with every base cell locked, and leaves the
       replaced cells in place, unloaded. The nets whose pins changed lose their wires, get new
       guides from an incremental global route, lowered from M5 and M6 to M3 and M4, and are
       routed in detail, with the clock nets' rule of double spacing taken off for the route.
       The step stops on router markers, an unrouted net or more than 400
       added and moved cells, and writes 5_3_eco_route.odb with its extracted parasitics.
   * - eco_timing
     - flow/eco_timing.tcl lets repair_timing choose threshold swaps alone for setup at SS on
       those parasitics and writes them to eco_swaps.tcl
   * - eco_swap
     - flow/eco_swap.tcl makes the swaps on the routed database with replace_cell, checks that
       each is a threshold twin and that no net lost its wires, and stops on setup below 0 at SS
       or hold below 0 at FF; it writes 5_3_eco.odb for flow/final.tcl

Patch
-----

The patch is the same in every run, since the base and the ECO synthesis did not change:

.. code-block:: text

   changed endpoints  225
   agreeing patterns  11034 of 16384
   cut of 5 nets leaves 0 endpoints changed
   cut                5 nets, 35 revised cells behind them
   check, seed 7    0 endpoints differ
   check, seed 11    0 endpoints differ
   patch cells        41: 6 AND2x2_ASAP7_75t_R, 3 AND3x1_ASAP7_75t_R, 3 AO21x1_ASAP7_75t_R, ...
   dead base cells    31

The 31 replaced cells are kept. Removed, they would fail the frozen placement check, which
allows no start cell to move or go, and every net that feeds them would be routed again.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 12 14 14 14

   * - run
     - scripts
     - spares rewired
     - cells added, moved
     - setup at SS routed (ps)
     - setup at SS after swaps (ps)
     - hold at FF (ps)
   * - 1
     - before 4733a65, spare reach 30 um, no swaps
     - 15
     - 26, 0
     - -174.3
     -
     - +5.3
   * - 2
     - 4733a65
     - 6
     - 35, 0
     - -132.0
     - +6.9
     - +5.3
   * - 4
     - 45a1e4b
     - 6
     - 35, 0
     - -132.0
     - +6.9
     - +5.3
   * - 6
     - bc8d8cc
     - 6
     - 35, 0
     - -132.5
     - +7.0
     - +5.5
   * - 7
     - bc8d8cc with the route on held wiring, scratch folder
     - 6
     - 35, 0
     - -203.0
     - +9.6
     - +5.4
   * - 8
     - e2d6fff, port nets held (section Route with the port nets held)
     - 6
     - 35, 0
     - -204.3
     - +6.3
     - +5.5

Run 1 stopped on its own timing check (FLW-0100). Its worst path ran from u_cdf.s2_init
through the patch and a spare inverter 13 um away into u_cdf.adapted_row[27], where the base's
worst path through the replaced cells had +39.4 ps. The reach for spares went down to 10 um,
which left 6 spares and 35 new cells, and the routed patch of run 2 missed by 132.0 ps. Setup is
now repaired by threshold swaps. On run 2's routed parasitics repair_timing made 42 cells SLVT
twins (34 base cells, u_cdf.s2_init among them, and 8 patch cells), which have the same metal,
so no wire moves. SLVT is 0.5% of the cells.

The router took the same course in runs 2 and 4, 1,099 s in run 4: 307 markers after its
first pass, then 105 and 100 while it may route only the nets without wires, then 2 and 0 once
it rips up others. In run 6, with the clock nets' rule taken off (section Frozen layers), it
ended after four passes with 231, 12, 7 and 0 markers in 685 s. The stage report of run 4:

.. code-block:: text

   eco cells      35 added, 0 moved, 35 counted (limit 400); 0 removed, 0 resized
   nets rerouted  78
   guides         26 on M5 and M6 lowered, 1 rerouted nets without guides
   detailed route 0 violations, 0 unrouted nets, 0 antenna nets, 1099 s
   setup repair   42 threshold swaps
   SS             setup 6.9 ps (routed -132.0), hold 39.1 ps (routed 39.1)
   TT             setup 290.7 ps (routed 258.1), hold 16.6 ps (routed 16.6)
   FF             setup 337.0 ps (routed 337.0), hold 5.3 ps (routed 5.3)

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - slack (ps)
     - base
     - routed patch
     - after swaps
     - final stage
     - sign-off
   * - setup at SS
     - +36.2
     - -132.0
     - +6.9
     - +6.9
     - +6.9
   * - setup at TT
     - +291.0
     - +258.1
     - +290.7
     -
     -
   * - hold at FF
     - +5.5
     - +5.3
     - +5.3
     - +5.3
     - +6.8
   * - hold at TT
     - +16.8
     - +16.6
     - +16.6
     - +16.6
     -

Sign-off
--------

``signoff run signoff/rfc_coder_eco.toml -j 3 --out build/signoff/rfc_coder_eco`` without
--record. On run 2 it failed frozen, routing, lvs, parasitics and record. The routing, LVS and
parasitics checks found 83 nets open, such as _02628_ from eco_14/B. The session that chose the
swaps had run the global router incrementally, since the resizer crashes in
GlobalRouter::addDirtyNet otherwise, and that mode stripped the detailed wires of every net on a
swapped cell. Commit 45a1e4b makes the swaps in a session of its own on the routed database,
which gave the same slack and no open net. On run 4:

.. code-block:: text

   FAIL  frozen       4 of 7 items passed, 55 s
           fail layer/M5: 29 changes: _00182_ (VIA45 new at 62.412 52.092), _02195_ (VIA45 new at 60.3 46.38), ...
           fail layer/V5: 10 changes: _02628_ (VIA56 new at 45.036 69.328), _07121_ (VIA56 new at 79.5 63.504), ...
           fail layer/M6: 10 changes: _02628_ (VIA56 new at 45.036 69.328), _07121_ (VIA56 new at 79.5 63.504), ...
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rfc_coder_eco: run once with --record, and commit it
   SIGNOFF FAIL rfc_coder_eco (not signed off): 28 passed; failed: frozen, record; ...

Every other check passed, among them equiv, rtl, gatesim, lvs, routing, drc, slack (setup
+6.9 ps, hold +6.8 ps) and placement. The frozen items clock_tree, placement, pins and outline
passed, with 35 cells added, 0 moved, 0 removed and 34 resized, and eco_cells is 35 against
the limit of 400. The record check fails because runs/signoff.csv has no row for rfc_coder_eco
yet, which only a run with --record writes.

Frozen layers
-------------

The layers M5, V5 and M6 are not as the base has them. A comparison of the two DEFs that the
frozen check wrote (a one-off script, not kept) lists 29 nets that differ there, and shows two
causes. Sixteen are nets that the patch rerouted, which the detailed router took onto M5 and M6 for
short steps although their guides stay on M2 to M4; eco_net_64 alone has 33 segments and vias
there. The other 13 are nets that the patch did not touch, which the router ripped up in its
later passes, most of them clock nets such as clknet_0_clock_regs (a new VIA56) and
clknet_0_u_packer.queue_clock. Those passes clear the 100 markers, 93 of them spacing on M1 and
M2, that the first three passes leave behind because they may not rip up a net that has wires.

A route of the first three passes alone (same day, scratch folder) reported where those 100
markers lie: 96 more than 1 um from any new cell, all of them between a clock net and a rail or
a signal net, such as VSS against clknet_0_u_input.storage_clock on M1. They belong to the base.
A new router session holds the clock nets to their rule of double spacing, which sign-off does
not (its routing check holds such nets to the LEF's spacing). Commit bc8d8cc takes the rule off
the 34 nets that carry one for the detailed route and puts it back after. In run 6 the nets that
differ on M5, V5 and M6 fell from 29 to 16, all of them rerouted nets of the patch but _07120_,
and sign-off's frozen items read 30 changes on M5, 7 on V5 and 8 on M6. The 34 nets' wires are
now written as the default rule's (TAPER in the DEF), with the same widths, and the frozen check
counts clknet_0_u_cdf.u_written_row_gate.gated_clock as new on M6 for that.

A rule of 1 um wires on M5 and M6 for the rerouted nets (run 3, on 4733a65 with the rule added)
did not keep them off those layers. The router laid the wide wires there and ended its first
pass with 683 markers, 90 of them spacing on M5 and 42 shorts on M6, and the run was stopped. The
global router stops on such a rule with GRT-0229.

A route of the rerouted nets with M4 as the top layer (run 5, the script of 45a1e4b changed in a
scratch folder), after every guide on M5 and M6 had been lowered, stopped at once with DRT-0415
(net cb_data[0] already has routes). The coder's ports lie on M5 and M6, and below them the
router treats each port net as one that it must connect up to its pin. What is left to try is to
hold every other net as a special net, with its shapes as special wires, in a session of its
own, route the changed nets there and carry their wiring back into the patched database.

Route on held wiring
--------------------

Run 7 (same day, scripts changed in a scratch folder, four threads) tried the method that
section Frozen layers leaves open. The layout session writes the patched DEF and starts a
router session of its own on it. That session makes every net that is not rerouted special, with
its wires as special wires (21,024 nets), and routes the others on M2 to M4 with a global route
of its own. The
layout session then writes the routed wires back into the patched database op by op. Two
rerouted nets, _02628_ and u_w3.read_data[46], carry an M6 span of the base (7 shapes each). They
keep those paths, and the route reaches the four VIA45 cuts of the paths through a pin put on
each cut's M4 enclosure.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - run 6
     - run 7
   * - nets rerouted
     - 78
     - 141
   * - nets that differ on M5, V5 and M6 from the base
     - 16
     - 0
   * - router markers at the end
     - 0
     - 0
   * - setup at SS after swaps (ps)
     - +7.0 (42 swaps)
     - +9.6 (47 swaps)
   * - hold at FF (ps)
     - +5.5
     - +5.4
   * - sign-off routing check
     - pass
     - 27 violations
   * - sign-off DRC, M2.S.6 and M3.S.6
     - pass
     - 4 and 9

The comparison counted every wire, via and special shape per net on M5, V5 and M6 of the base's
6_final.odb and of the result's, with a one-off script, not kept. It read the same 16 nets as
section Frozen layers on run 6, and none on run 7. Sign-off ran with
``--only frozen,routing,lvs,placement,goals,drc`` on a project folder whose build/rfc_coder_eco
pointed at the scratch result. Its frozen layers passed, and the check failed only on the three
pending rows, which no longer match a failure. LVS and placement passed. The routing check failed:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 5 ... _01749_ and net3285 at 77.321 66.555 um, ...
   fail rules/Corner_Spacing/M3: 18 ... _00182_ and _06927_ at 54.639 37.200 um, ...
   fail rules/Lef58EolKeepOut/M4: 3 ... _02628_ and net2843 at 45.769 68.976 um, ...
   fail rules/Lef58SpacingEndOfLine/M4: 1 ... _02628_ and net2843 at 45.769 68.988 um

Every one of the 27 lies between a rerouted net and a held one, and the router had reported
none. The DRC deck found the same corners (M2.S.6 4 times and M3.S.6 9 times, in the 36 of 120
windows that it ran on), and the goals passed with 35 ECO cells. It does not hold its routes to corner spacing and end-of-line rules against special wiring.
The route of run 7 would therefore fail the routing check, which run 6 passes, so the flow was
not changed.

The route needed three changes before it ended clean. With the guides of the layout session,
lowered from M5 and M6 across the macros, it kept 11 shorts on M4 against VSS and the macros'
obstructions, since M4 over a macro is blocked. A global route on M2 to M4 in the route session
took those nets around the macros and left 3 to 5 shorts on M2, where held wires of neighbours
such as u_cdf.adapted_row[136] covered the pins of new cells. Releasing such nets after the route
and running detailed_route again in the same session stopped with DRT-0218 (guide is not connected
to design). Run 7 therefore reroutes from the start the 63 nets that are wired over a patch cell
on M1 or M2 and have no wires on M5, V5 and M6. The router ended in four passes with 291, 27, 16
and 0 markers, 2 min 47 s of detailed routing. The longer routes cost setup at SS: the net of
u_cdf.s2_init's QN grew from 7.5 to 14.6 fF, and the routed patch missed by 203.0 ps before the
swaps.

What remains is to have the router check the rerouted nets against the held ones, for example by
holding only the nets wired on M5, V5 and M6 as special wiring, which leaves the others to the
router's full checks.

Route with the port nets held
-----------------------------

Run 7 showed that the router does not check corner spacing and end-of-line rules against special
wiring. Run 8 holds as special wiring only the 172 port nets, whose pins on M5 and M6 lie above the
route's M2 to M4 and which stopped run 5 with DRT-0415 as regular nets. Every other net stays a
regular net, which the router checks in full and may rip up on M1 to M4. The layout session writes
the patched DEF and runs flow/eco_route.tcl on it, which routes the 141 nets of run 7 (the changed
nets and the 63 nets wired over patch cells on M1 and M2) on M2 to M4 with the clock nets' rule
taken off, and writes out every net whose shapes changed. The layout session then rebuilds those
wires in the patched database and stops (FLW 116) on a changed net that the base wired on M5, V5 or
M6.

Two scratch runs (four threads) came before the committed scripts. Holding the 744 nets wired on
M5, V5 and M6 (run 8a) still left 3 corner-spacing violations on M3 between rerouted and held nets,
and 51 router markers between untouched held nets that did not clear. Holding the port nets alone
(run 8c) routed clean. ``make views-rfc_coder_eco`` with the committed scripts (commit e2d6fff,
four threads) reproduced run 8c:

.. code-block:: text

   crossing nets  63 wired over patch cells on M1 and M2, routed again
   nets rerouted  141, 2 of them keep their wires on M5 V5 M6 (4 vias to M4)
   ripped up      0 other nets routed again by the router:
   frozen layers  2 rerouted nets wired on M5 V5 M6, 2 of them as in the base
   detailed route 0 violations, 0 unrouted nets, 0 antenna nets, 633 s
   routed         -204.3 ps setup slack at SS through 41 cells
   setup repair   44 threshold swaps
   SS             setup 6.3 ps (routed -204.3), hold 39.0 ps (routed 39.0)
   FF             setup 337.0 ps (routed 337.0), hold 5.5 ps (routed 5.5)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 7
     - run 8a
     - run 8
   * - router markers, pass by pass
     - 291, 27, 16, 0
     - 448, 66, 58, 51, 51 (stopped)
     - 393, 12, 6, 4, 4, 0
   * - nets that differ on M5, V5 and M6 from the base
     - 0
     - 0
     - 0
   * - sign-off routing check
     - 27 violations
     - 3 violations
     - pass
   * - setup at SS after swaps (ps)
     - +9.6 (47 swaps)
     - +7.4 (22 swaps)
     - +6.3 (44 swaps)

The port nets' wiring below M5 is still special in the route session, so the router does not check
it against the rerouted nets for corner spacing and end-of-line rules. Run 8 passes the routing
check, but another patch could meet that gap. The rerouted nets over patch cells cost setup as in
run 7 (-204.3 ps before the swaps against -132.5 ps in run 6). The route session sets no limit on
the router's passes. The write-back of a net that the router changed without being asked never ran,
since no such net occurred, and neither did the FLW 116 stop.

Sign-off of run 8
-----------------

``make signoff-rfc_coder_eco SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` on the database of run 8
ended in SIGNOFF PASS, with 29 checks passed and antenna, rebuilt, levels, faults and record not
applicable. The three pending rows of the frozen layers were removed before the run.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 80 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... setup_slack_ns=0.006335 hold_slack_ns=0.007314 ... eco_cells=35
   SIGNOFF PASS rfc_coder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO top was then built again from this coder (``make views-rfc_top_eco``).

Not checked
-----------

The DRC check ran on the windows that sign-off draws, not on the whole die. Runs 8a and 8c were
judged with ``--only frozen,routing,lvs,placement,goals,drc,slack`` in a scratch folder, and only
the committed run 8 had a whole sign-off run.
