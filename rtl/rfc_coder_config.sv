module rfc_coder_config (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [8:0]   write_address,
  input  logic [63:0]  write_data,
  output logic         init_write,
  output logic [5:0]   init_row,
  output logic [255:0] init_data
);

  // INIT slice staging
  logic        slice_write;
  logic [63:0] slices [3];
  logic        stage_clock;

  assign slice_write = write_valid && write_address[8] && write_address[1:0] != 2'd3;
  assign init_write = write_valid && write_address[8] && write_address[1:0] == 2'd3;
  assign init_row = write_address[7:2];
  assign init_data = {write_data, slices[2], slices[1], slices[0]};

  rfc_clock_gate u_stage_gate (
    .clock       (clock),
    .enable      (reset || slice_write),
    .scan_en     (scan_en),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (slice_write) begin
      slices[write_address[1:0]] <= write_data;
    end
  end

endmodule
