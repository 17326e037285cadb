module rfc_top_handshake #(
  parameter int ANSWER_CYCLES = 11
) (
  input  logic clock,
  input  logic reset,
  input  logic peer_down,
  input  logic peer_held,
  output logic down,
  output logic held,
  output logic clear,
  output logic run_next,
  output logic peer_reset_start
);

  logic       pending;
  logic       hold_start;
  logic [3:0] down_cycles;
  logic       answered;

  // A held flag is only taken as the answer once this side has been down for
  // longer than the round trip through both synchronizers, so a flag left over
  // from an earlier reset is never mistaken for it.
  assign answered = peer_held && (down_cycles == 4'(ANSWER_CYCLES));

  // pointer clear
  assign clear = hold_start || ((reset || pending) && answered);

  assign run_next = !reset && !pending && !peer_down && !hold_start && !held;
  assign peer_reset_start = hold_start && !held;

  // The handshake state has no reset of its own and settles from any start.
  always_ff @(posedge clock) begin
    pending    <= (reset || pending) && !clear;
    down       <= reset || pending;
    hold_start <= peer_down;
    held       <= hold_start;
  end

  always_ff @(posedge clock) begin
    if (!down) begin
      down_cycles <= '0;
    end else if (down_cycles != 4'(ANSWER_CYCLES)) begin
      down_cycles <= down_cycles + 4'd1;
    end
  end

endmodule
