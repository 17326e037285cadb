Release 1.5
===========

Release 1.5 carries the mend of the abort beat that a reset of clk_core alone lost when rst_core_n
fell within about 3 ns of the rise of rst_fab_n (commit 37c1b64). The clk_fab side took the start
of a reset of clk_core at once, but cleared it while fab_reset, one register behind the two-flop
synchronizer of rst_fab_n, was still high, so a reset of clk_core that began up to three clk_fab
edges after rst_fab_n rose was neither owed an abort beat nor given a resume record. The start now
waits two clk_fab edges, and the open flag of the abort three, so that both meet fab_reset as it
stands for the sample of rst_fab_n taken at the edge that first saw rst_core_n low. The change adds
five flops to the top's crossing and reaches both revisions. The reset_order run (test plan,
section Reset overlap) failed at 18 of its 70 steps on the RTL of commit 828dc58 and passes at
every step on the mended RTL.

Build
-----

The machine was new, so every level was built again in one build folder of one checkout, at the
Makefile's thread counts. The partitions and the ECO coder were built from an empty folder by
``make -j3 views-rfc_coder views-rfc_frontend views-rfc_coder_eco``, and the top by ``make
views-rfc_top``. Each level was signed off with ``signoff run --record`` through its make target
(partitions three cores each). This is not one ``make signoff`` from an empty folder of a fresh
clone, as releases 1.1 to 1.4 were, because that recipe takes about five hours in sequence.

The partitions' inputs are release 1.4's. Their sign-off figures and layout pictures are the same
as release 1.4's, and each ended in SIGNOFF PASS: rfc_coder (28 checks, setup +32.2 ps at SS, hold
+5.7 ps at FF), rfc_frontend (28 checks, +62.8 and +7.7 ps) and rfc_coder_eco (29 checks, +13.5
and +5.8 ps).

First layout of the top
-----------------------

The top of commit 9989cf7 took 10,189 s from synthesis to views (detailed route 6,926 s, against
4,352 s in release 1.4, with 11,979 router violations after the first pass, 40 after the
fourth and 0 at the end). It placed 23,824 cells with 864 hold buffers, and its flow report read setup +52.2 ps at
SS and hold +5.5 ps at FF, -0.3 ps at TT and -9.2 ps at SS. The eco stage judged hold at FF alone,
against sign-off's port references, and inserted no hold cell.

Sign-off of that top failed its slack check on one endpoint in both modes, and so did the ECO
top's, built on it:

.. code-block:: text

   fail hold/func/SS: -0.003451 ns (at least 0), scan_in[23] to u_crossing.gen_entry[12].word[119]$_DFF_P_/SI;
        1 of 15352 endpoints miss, by 0.003451 ns in all
   fail hold/shift/SS: -0.003451 ns (at least 0), scan_in[23] to u_crossing.gen_entry[12].word[119]$_DFF_P_/SI

Flat timing failed at SS on the same path (hold -3.5 ps in both modes, setup +32.6 ps), and read
+4.8 ps at TT and +7.8 ps at FF. The capture register is a FIFO entry behind its clock gate, whose
insertion grows from FF to SS faster than the scan port's path does, so the miss shows at SS alone.
Every other check of the two runs that had ended passed (25 of rfc_top's, lock to lvs and
mutants, and 23 of rfc_top_eco's, the frozen check included). Both runs were stopped in their DRC
once the slack check had failed.

The eco stage now reads hold at FF, TT and SS, and sizes each delay cell to cover the miss at every
corner that has one, by the cell's delay at SS for a miss there and at FF otherwise
(flow/hold_insert.tcl). The partitions have no endpoint within 7 ps of their aim at TT or SS (their
worst are +18.5 ps and more), so the change inserts the same cells there.
