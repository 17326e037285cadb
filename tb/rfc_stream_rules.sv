`timescale 1ns/1ps

module rfc_stream_rules (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         pix_ready,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         m_axis_tlast,
  input  logic [127:0] m_axis_tdata,
  input  logic [1:0]   m_axis_tuser,
  output int           violations
);

  initial violations = 0;

  function automatic void report(input string rule);
    violations++;
    $display("BENCH FAIL rule broken at %0.3f ns: %s", $realtime, rule);
    $finish;
  endfunction

  // reset seen at the previous edge
  // A registered port can still show its old value at the first edge after an asynchronous reset assertion,
  // so the quiet rules start at the second edge of each reset.
  logic core_in_reset = 1'b0;
  logic fab_in_reset = 1'b0;

  always @(posedge clk_core) core_in_reset <= !rst_core_n;
  always @(posedge clk_fab) fab_in_reset <= !rst_fab_n;

  // no transfer while in reset
  pix_quiet_in_reset: assert property (@(posedge clk_core) core_in_reset && !rst_core_n |-> !pix_ready)
    else report("pix_ready high while rst_core_n is low");

  axis_quiet_in_reset: assert property (@(posedge clk_fab) fab_in_reset && !rst_fab_n |-> !m_axis_tvalid)
    else report("m_axis_tvalid high while rst_fab_n is low");

  // axi4-stream hold
  axis_beat_held: assert property (@(posedge clk_fab) disable iff (!rst_fab_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast) && $stable(m_axis_tuser))
    else report("m_axis_ beat withdrawn or changed before m_axis_tready");

  // records are single beats
  axis_record_last: assert property (@(posedge clk_fab) disable iff (!rst_fab_n)
      m_axis_tvalid && m_axis_tuser != 2'd0 |-> m_axis_tlast)
    else report("size, status or abort beat without m_axis_tlast");

  axis_abort_empty: assert property (@(posedge clk_fab) disable iff (!rst_fab_n)
      m_axis_tvalid && m_axis_tuser == 2'd3 |-> m_axis_tdata == 128'd0)
    else report("abort beat with nonzero m_axis_tdata");

endmodule
