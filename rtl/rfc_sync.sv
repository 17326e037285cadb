module rfc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;

  // only static or Gray-coded signals may cross here
  always_ff @(posedge clock) begin
    stage1   <= data_in;
    data_out <= stage1;
  end

endmodule
