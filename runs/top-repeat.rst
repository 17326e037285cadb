Repeatability of the top's layout
=================================

Two builds of one commit gave two different top databases in release 1.2's records (global route
setup +39.1 against +10.5 ps), and a rebuild of release 1.2 gave the same global route figures but
+64.2 against +56.7 ps of setup and +1.2 against +2.7 ps of hold at sign-off. Synthesis, placement
and the partitions repeated byte for byte in every build. This record finds the step that differs
and gives the two builds compared before and after the change.

Method
------

The tree stage was run twice (A and B) from release 1.2's 3_2_detail_place.odb into two folders,
with the partitions' views of the same build and four threads each. A copy of flow/cts.tcl wrote
the database after each step: repair_design, clock_tree_synthesis, the macro buffers and their
legalization, the gated-branch balance, the top's partition clock delays (clock_balance.tcl), the
rest of clock_balance.tcl with its legalization, the port-register balance, setup repair, hold
repair, and the last legalization with mirroring. Global route was run in the same way twice (G1
and G2) from A's tree database, with the database written after each step of each repair round.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - database after
     - A
     - B
   * - repair_design
     - 1968bea8
     - 1968bea8
   * - clock_tree_synthesis
     - 9f209f1c
     - 9f209f1c
   * - macro buffers, legalized
     - 86c0c8e7
     - 86c0c8e7
   * - gated-branch balance
     - e8d06ad0
     - e8d06ad0
   * - partition clock delays
     - 6f82ef39
     - 6f82ef39
   * - clock_balance.tcl, legalized
     - 62257287
     - 62257287
   * - port-register balance
     - 80dc3505
     - 80dc3505
   * - setup repair
     - 80dc3505
     - 80dc3505
   * - hold repair
     - 8ab0db88
     - 8ab0db88
   * - legalization and mirroring
     - bba00d40
     - 44c00dcc

The first database that differs is the last one. The two differ in the orientation of two cells,
delaybuf_86_clk_core and delaybuf_89_clk_core (R180 in one, MX in the other), at the same places,
and both runs report "Mirrored 7952 instances". The steps were then split, each from a database
read back from the checkpoints:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - runs
     - threads
     - result
   * - legalization, then mirroring, from the hold repair's database (three runs)
     - 4, 4, 1
     - all three databases equal after each step
   * - hold repair, legalization, mirroring, from the setup repair's database (E1, E2)
     - 4
     - equal after the hold repair and after legalization; after mirroring 7,971 and 7,972 cells
       mirrored, three clock delay buffers turned differently
   * - the same (E3, E4)
     - 1
     - equal after every step
   * - global route with its repair rounds (G1, G2)
     - 4
     - equal after every step, 12 databases, and the final 5_1_global_route.odb

optimize_mirroring therefore picks among cells of equal gain by something that a threaded hold
repair before it in the same session leaves different from run to run, though the database that
the repair writes is the same. Read back from that database, or after a repair at one thread, it
repeats. No setting of the command pins it, so the top's tree stage now leaves it out
(repair_mirroring 0 in the top's settings). The placement stage's own mirroring runs on a
freshly read database and stays. The partitions keep the mirroring after their repair, which
repeated in every build so far, and they carry the same hazard.

Two builds after the change
---------------------------

Commit 66cbcff, which leaves the mirroring out, was built twice at ten threads from an empty top
folder: once in a folder of its own with release 1.2's partitions, and once in the empty-folder
build of release 1.3, whose partitions came out byte for byte as release 1.2's. Synthesis and
placement came out equal, and the tree databases did not. The two tree stages' logs differ in one
place only, the order in which the port-register balance delays the early leaves:

.. code-block:: text

   3744d3743
   < clkbuf_leaf_38_clk_core_regs: port registers now -29.2 to -29.2 ps from the mean, 1 delay buffers
   3747a3747
   > clkbuf_leaf_38_clk_core_regs: port registers now -29.2 to -29.2 ps from the mean, 1 delay buffers

The port registers come from the timer's fanout of the ports, whose order follows memory
addresses, and the top sorted its list with lsort -unique on the database handles, whose text is
an address too. The inserted buffers then take their numbered names and places in another order.
port_balance_registers now returns the registers sorted by name, at every level.

Two tree stages of the top with this change, at ten threads from one placed database, gave the
same database (a9980fcb), and their logs are equal line for line.

Detailed route was run a second time at ten threads from the global route database of the first
of the two builds of 66cbcff, in a folder of its own: its 5_2_route.odb equals the first build's
(f4103423), with the same violation counts at every iteration. Global route was run twice at ten threads from
the sorted tree stage's database, and the two 5_1_global_route.odb are equal. The eco stage, the
route fixes and the final stage were run again on the second detailed route, and its 5_3_eco.odb,
6_final.odb, 6_final.gds and 6_final.v equal the first build's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage, ten threads
     - before (release 1.2's flow, 66cbcff)
     - after (58ec593)
   * - synthesis, placement
     - equal
     - equal
   * - tree
     - differs (mirroring; then the port-register order)
     - equal (a9980fcb)
   * - global route
     - follows the tree
     - equal
   * - detailed route
     - follows the tree
     - equal, from one global route (f4103423)
   * - eco, route fixes, final, GDS, netlist
     - follows the tree
     - equal, from one detailed route

The two builds of 66cbcff, whose trees differ only in that order, came out at +68.5 and +70.4 ps
of routed setup at SS and +5.7 and +6.0 ps of hold at FF.
