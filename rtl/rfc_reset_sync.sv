module rfc_reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1_qn;
  logic stage2_qn;

  // asynchronous assertion, release after two edges
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clock),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_pin_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clock),
    .D      (stage1_qn),
    .RESETN (reset_pin_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  // the reset tree follows its pin in test mode
  assign reset_n = test_mode ? reset_pin_n : ~stage2_qn;

endmodule
