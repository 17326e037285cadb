Bench bring-up on the whole RTL
===============================

The first run of the top-level bench on the integrated RTL (``signoff run signoff/rfc_top.toml
--only lock,design,bench`` on the RTL of commit 2431f9f) failed all ten runs. Three causes were found,
one in the bench, one in the design and one in the form of the RTL.

Bench: inputs racing the design's registers
-------------------------------------------

Every run lost its first input beat, and in the workload the lost beat was the CDF packet's header::

    BENCH FAIL workload: output mismatch at segment 1 beat 0, next tile 0 of frame 0: expected
    tuser 0 tlast 0 tdata df0eef043fdcb7473a22f1f556d1fd00, got tuser 0 tlast 0 tdata
    00000000000000000000000000000000 (clk_core cycle 703, 878.919 ns)

A monitor sampled at the falling edge showed the header accepted, so the bench counted a transfer
that the design never saw. The bench read pix_ready right at the rising edge, where Verilator had
already applied the design's own update, and it changed pix_data with a plain nonblocking
assignment at the same edge, which the input register on the gated clock could take. The bench now
samples the design's outputs ahead of each edge and drives its inputs 100 ps after it.

Design: ports still open at the second edge of a reset
------------------------------------------------------

With the race gone, the reset runs failed the stream rules::

    BENCH FAIL rule broken at 1485.625 ns: pix_ready high while rst_core_n is low
    BENCH FAIL rule broken at 4342.945 ns: m_axis_tvalid high while rst_fab_n is low

pix_ready and m_axis_tvalid took their reset from the same register stage as the logic behind them,
so they fell one edge later than the interface specification states. Both now also take the reset
synchronizer's output and fall at the first edge. A reset of clk_fab at an edge where a beat was
taken also showed that the bench judged that beat after the reset; it now judges a transfer before
it notes the reset.

RTL form: a part-select that simulates wrongly once read by Yosys
-----------------------------------------------------------------

The mutation check first runs the bench on the RTL as Yosys reads it, and the workload failed there::

    BENCH FAIL workload: output mismatch at segment 1 beat 576, next tile 32 of frame 0: expected
    tuser 1 tlast 1 tdata 99999999999999999999999999999999, got tuser 1 tlast 1 tdata
    00000000000000000000000000000009

The size record's ``size_record[4 * tile_index[4:0] +: 4] <=`` write became a select with a
negative offset, which simulates as zero, so only nibble 0 survived. The write is now a loop over the
32 nibbles with an index compare, the same logic.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench runs passing (rfc_top)
     - 0 of 10
     - 10 of 10
   * - mutants (rfc_top, LANES 8)
     - baseline failed
     - 2 of 2 items passed, 6 survivors
   * - tile_cycles
     - not reached
     - 192 (commit f764c16)

The six survivors of that draw are listed in the verification plan's section Known weaknesses.
