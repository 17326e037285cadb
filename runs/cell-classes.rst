Cell classes and hold buffers
=============================

Release 1.3 (commit 66cbcff, built by one make signoff in an empty folder of a fresh clone, run
record Release 1.3 from an empty folder) places 133,915 cells in the whole design: four coders of
20,514 cells each, one front end of 25,414 and the top's own 26,445. Taps, fill, decap and macros
are counted apart.

Classes
-------

``make cell-classes`` runs scripts/cell_classes.tcl on each level's 6_final.odb beside its
1_synth.v, and writes one table for each level and one for the whole design to
$(CELL_CLASSES_DIR), which is $(BUILD)/cell_classes unless given. Each instance takes exactly one
class:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - class
     - rule
   * - registers and clock gates
     - sequential master, with its name in the synthesized netlist (scan replacement keeps the
       name and changes the master)
   * - functional logic
     - name and master as synthesized
   * - clock-tree buffers and inverters
     - the tree builder's ``clkbuf_*``, ``clkload*`` and ``delaybuf_*`` cells, and the flow's own
       macro clock buffers (``*_clock_buffer*``), gate and partition clock delays
       (``*_clock_delay*``), port-register delays (``*_port_delay*``), receive branches
       (``coderN_receive_clock*``, ``coderN_receive_delay*``) and top leaves (``clock_leaf_*``)
   * - repair: setup, slew and fanout buffers
     - the resizer's ``place``, ``rebuffer``, ``split``, ``gain``, ``wire``, ``load_slew``,
       ``max_cap``, ``max_length``, ``fanout``, ``input`` and ``output`` buffers (each name
       followed by a number), and ``scan_en_buffer*`` and ``test_mode_buffer*``. One that drives a
       clock net belongs to the tree.
   * - repair: hold buffers
     - ``hold*``
   * - repair: resized or threshold-swapped logic
     - name as synthesized, another drive or threshold of the same function
   * - tie cells, spares
     - tie master, and ``spare_*`` (the spares' own tie cells included)

The flow-buffer rules take masters of buffers, inverters and hold cells only. An instance that no
rule takes, a flow-named cell of another function, or a synthesized name on a master of another
function stops the script with an error that names it. The placed total must equal the cells and
cell area of the level's final stage report (reports/6_final.txt), or the script fails. In the
unit tables, a named cell belongs to the first hierarchy level of its name without indices, and
the synthesized gates (named ``_123_``) and the flow's cells take the unit of the cells that they
drive when those lie in one unit, else (top level).

The census ran on release 1.3 through a folder that links each level's 6_final.odb, 1_synth.v and
reports/6_final.txt from the release build, since make rewrites the stage stamps of any build
folder that it is given:

.. code-block:: text

   make cell-classes BUILD=<folder of links> CELL_CLASSES_DIR=<folder of links>/cell_classes

Release 1.3
-----------

Cells by class, per copy of each level, and in the whole design (four coders, one front end and
the top):

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 14 16

   * - class
     - rfc_coder
     - rfc_frontend
     - rfc_top
     - design
     - design area (um2)
   * - functional logic
     - 13,921
     - 17,103
     - 12,284
     - 85,071
     - 7,859.6
   * - registers and clock gates
     - 2,511
     - 5,300
     - 7,447
     - 22,791
     - 8,292.7
   * - clock-tree buffers and inverters
     - 384
     - 802
     - 1,353
     - 3,691
     - 746.5
   * - repair: setup, slew and fanout buffers
     - 1,778
     - 1,171
     - 1,411
     - 9,694
     - 953.9
   * - repair: hold buffers
     - 1,723
     - 1,008
     - 3,594
     - 11,494
     - 837.7
   * - repair: resized or threshold-swapped logic
     - 123
     - 29
     - 268
     - 789
     - 71.3
   * - repair, all
     - 3,624
     - 2,208
     - 5,273
     - 21,977
     - 1,862.9
   * - tie cells
     - 2
     - 1
     - 88
     - 97
     - 4.2
   * - spares
     - 72
     - 0
     - 0
     - 288
     - 29.5
   * - placed total
     - 20,514
     - 25,414
     - 26,445
     - 133,915
     - 18,795.4
   * - placed area (um2)
     - 2,580.1
     - 3,914.5
     - 4,560.6
     -
     -

Counted apart, the coder holds 1,300 taps, 144,551 fill cells and six macros (one
fakeram7_64x256, one fakeregfile_128x64 and four fakeregfile_64x64), the front end 1,435 taps,
122,394 fill cells and four fakeregfile_128x64, and the top 3,456 taps, 472,007 fill cells and
the five partitions. No level holds a decap cell. Each placed total equals its final stage report
and the release figures.

Repair makes 17.7% of the coder's cells, 8.7% of the front end's and 19.9% of the top's, and hold
buffers alone 8.6% of the whole design. Of the top's 268 resized cells, 194 are INVx1 placed as
INVx3, the size that global route gives the inverters of long nets, and 64 are AO21x1 placed as
AO21x2. Two of the top's wire buffers drive clock nets and are counted in its tree.

The top's cells by unit:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 8 10 8 9 6 10

   * - unit
     - logic
     - registers
     - clock tree
     - setup, slew
     - hold
     - resized
     - tie
     - total
   * - u_merge
     - 6,888
     - 3,666
     - 501
     - 359
     - 1,004
     - 9
     - 1
     - 12,428
   * - u_crossing
     - 286
     - 2,189
     - 441
     - 165
     - 663
     - 19
     - 0
     - 3,763
   * - u_decoder
     - 1,297
     - 498
     - 71
     - 189
     - 1,053
     - 0
     - 0
     - 3,108
   * - u_output
     - 2,687
     - 133
     - 20
     - 155
     - 32
     - 2
     - 0
     - 3,029
   * - (top level)
     - 690
     - 393
     - 181
     - 365
     - 515
     - 22
     - 0
     - 2,166
   * - gen_coder_port
     - 64
     - 558
     - 95
     - 157
     - 158
     - 64
     - 0
     - 1,096
   * - u_frontend
     - 44
     - 0
     - 8
     - 5
     - 11
     - 126
     - 69
     - 263
   * - u_coder0 to u_coder3
     - 328
     - 0
     - 29
     - 16
     - 154
     - 26
     - 6
     - 559
   * - u_raw_gate, u_blk_gate
     - 0
     - 2
     - 7
     - 0
     - 0
     - 0
     - 0
     - 9
   * - four reset synchronizers
     - 0
     - 8
     - 0
     - 0
     - 4
     - 0
     - 12
     - 24

The rows u_frontend and u_coder0 to u_coder3 are the top's cells that drive only that
partition's pins. The four reset synchronizers are u_core_reset_sync, u_core_reset_sync_fab,
u_fab_reset_sync and u_fab_reset_sync_core. The top has no spares.

Hold buffers
------------

scripts/hold_trace.tcl follows each hold buffer through the hold buffers below it to the pins
that it delays. Where those pins are logic, it goes on through combinational cells (at most 2,000
a buffer, a limit that no buffer reached) to register D, SI and SE pins, clock-gate enables,
macro and partition inputs and output ports. It walks the chain's driver back through buffers and
inverters to the launch. It ran on each level's 6_final.odb of release 1.3:

.. code-block:: text

   DB=<release 1.3>/LEVEL/6_final.odb openroad -no_init -exit scripts/hold_trace.tcl

The buffers by launch and endpoints, each buffer counted once, in the first row that fits its
endpoints (so the macro rows include cones that also reach register pins):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - launch and endpoints
     - rfc_coder
     - rfc_frontend
     - rfc_top
   * - register Q to a macro's write data, address or enable
     - 1,316
     - 1
     - 0
   * - register Q to a partition input
     -
     -
     - 205
   * - input port or partition output to register D
     - 368
     - 935
     - 1,239
   * - input port or partition output to register SI
     - 18
     - 17
     - 13
   * - register Q to register SI only
     - 12
     - 51
     - 1,433
   * - register Q to register D
     - 9
     - 4
     - 534
   * - logic to register D
     -
     -
     - 170
   * - hold buffers
     - 1,723
     - 1,008
     - 3,594
   * - of them with loads in logic, traced
     - 1,214
     - 572
     - 1,656

The launching ports and partition pins with the most hold buffers:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - level
     - launch
     - width (bits)
     - hold buffers
   * - rfc_coder
     - port cfg_data
     - 64
     - 256
   * - rfc_coder
     - port res_data
     - 10
     - 40
   * - rfc_coder
     - port cfg_addr
     - 9
     - 36
   * - rfc_frontend
     - port blk_data
     - 160
     - 791
   * - rfc_frontend
     - port cfg_addr
     - 9
     - 54
   * - rfc_top
     - port pix_data
     - 160
     - 929
   * - rfc_top
     - u_frontend raw_data
     - 128
     - 248
   * - rfc_top
     - u_coder0 to u_coder2 cb_data
     -
     - 49

In the coder, 1,316 of the 1,723 hold buffers lie on paths from registers into the macros' inputs:
404 reach the wd_in pins of u_init (223 pins), 707 the wdata_in pins of u_w0 to u_w3 (229 pins, 528
of the buffers on cones that also reach register D pins) and 205 the data, address and enable pins
of u_ob. The kit's Liberty of these macros, a typical view that the flow reads at every corner, asks
50 ps of hold at every input pin, so each write path must carry those 50 ps on top of the skew
between register and macro clocks. The next class is the configuration port, whose 64 cfg_data bits
take 256 buffers, four for each bit.

In the front end, 952 of the 1,008 hold buffers start at its input ports, and blk_data alone takes
791, about five for each of its 160 bits. The 940 buffers that reach register D pins reach only 189
of them. The top takes 929 on the pixel input pix_data, about six for each of its 160 bits, and the
census puts 1,053 of the top's hold buffers in u_decoder, which takes that stream. These ports are
constrained with a minimum input delay of 0 ps at the clock's mean arrival, so the path from the pin
alone must cover the register's hold time, the 10 ps hold uncertainty and any lateness of its clock
against the mean.

The top's largest class is its scan connections, where 1,433 buffers sit directly between one
register's output and the next register's SI pin with no logic between them. The 1,545 buffers that
reach SI pins reach 1,447 of them, about one buffer each. The next are the 1,239 buffers from the
pixel port and the partitions' outputs to register D, chiefly pix_data and u_frontend raw_data, and
534 on register-to-register data paths. The trace does not give the clock arrivals at either end of
these paths, so why the scan connections need their buffer is not measured here.

Fault
-----

``make cell-classes-fault`` copies the coder's final database with tests/faults/rename_cell.tcl,
which renames its first synthesized gate, and runs the census on the copy beside the coder's
netlist and stage report. The target passes only if the census fails with its message. On
release 1.3:

.. code-block:: text

   _16512_ (INVx1_ASAP7_75t_R) renamed misnamed_gate
   [ERROR FLW-0142] no class for misnamed_gate (INVx1_ASAP7_75t_R): not in the synthesized netlist, and no flow name

``make cell-classes`` on a build folder without the levels stops with
``[ERROR FLW-0144] rfc_coder has no .../rfc_coder/6_final.odb`` and exit status 2. make signoff runs
``make cell-classes`` among its own scripts once the hand-off views are built.

Unchecked
---------

- The flow's names were read from flow/ and flow/rfc_top/ as of commit d304ef1, whose buffer
  names are those of commit 66cbcff. The patterns also take names that no release 1.3 database holds
  (clkload, rebuffer, split, gain, max_cap, max_length, fanout), and a gate clone of the resizer
  would fail the census.
- A flow cell or synthesized gate whose loads lie in several units is counted in (top level), so
  the unit table understates the units whose nets or clock branches are shared.
- The hold trace counts buffers by the pins that their cones reach, not by the pin whose hold
  check each buffer repairs.

Build of commit adbe8b2
-----------------------

The census on the final databases of make signoff on a fresh clone of commit adbe8b2, in an empty
folder (run record Hold buffers at their causes), per copy and for the whole design:

.. code-block:: text

   class                                           rfc_coder x4 rfc_frontend x1      rfc_top x1     design   area (um2)
   functional logic                                      13,878          17,104          12,280     84,896       7839.6
   registers and clock gates                              2,511           5,300           7,447     22,791       8292.7
   clock-tree buffers and inverters                         383             802           1,362      3,696        746.2
   repair: setup, slew and fanout buffers                 1,779           1,171           1,405      9,692        953.2
   repair: hold buffers                                     179             404             874      1,994        196.2
   repair: resized or threshold-swapped logic               166              28             272        964         91.4
   repair, all                                            2,124           1,603           2,551     12,650       1240.8
   tie cells                                                  2               1              88         97          4.2
   spares                                                    72               0               0        288         29.5
   placed total                                          18,970          24,810          23,728    124,418      18153.1

Against release 1.3 the whole design lost 9,500 hold buffers (11,494 to 1,994, 837.7 to 196.2
um2) and placed 124,418 cells against 133,915. The other classes moved by a few tens of cells,
with the partitions' synthesis unchanged. make level-power on the same databases, vectorless at
the tool's default activity, against release 1.3's:

.. list-table::
   :header-rows: 1

   * - level
     - SS total (mW)
     - SS leakage (mW)
     - TT total (mW)
     - TT leakage (mW)
   * - rfc_coder
     - 44.18 (44.55)
     - 0.809 (0.808)
     - 49.55 (50.06)
     - 0.777 (0.776)
   * - rfc_frontend
     - 44.15 (44.19)
     - 0.561 (0.562)
     - 51.31 (51.36)
     - 0.519 (0.519)
   * - rfc_top
     - 9.34 (9.51)
     - 0.061 (0.065)
     - 11.77 (11.98)
     - 0.0043 (0.0045)

Most of each partition's leakage is the SRAMs' own.

Release 1.4
-----------

The census that make signoff ran on release 1.4 (commit cc32cf5, run record Release 1.4 from an
empty folder) gave the table above line for line, since the release's coder, front end and top
databases are byte for byte those of the build of commit adbe8b2; make level-power on the
release's databases gave the figures above as well. The side-by-side table of releases 1.3 and
1.4 is in that run record.
