module rfc_frontend_residual (
  input  logic [9:0] sample,
  input  logic [9:0] left,
  input  logic [9:0] above,
  input  logic [9:0] corner,
  input  logic       has_left,
  input  logic       has_above,
  output logic [9:0] residual_left,
  output logic [9:0] residual_above,
  output logic [9:0] residual_median
);

  logic [9:0]  from_left;
  logic [9:0]  from_above;
  logic [9:0]  from_gradient;
  logic [9:0]  from_median;
  logic [9:0]  from_midrange;
  logic [10:0] corner_minus_left;
  logic [10:0] corner_minus_above;
  logic        left_below_above;
  logic        corner_above_both;
  logic        corner_below_both;

  // candidate residuals, all modulo 1024
  // The gradient residual s - (L + A - C) is formed as (s - A) + (C - L),
  // reusing the difference that also orders the corner against the left.
  assign corner_minus_left = {1'b0, corner} - {1'b0, left};
  assign corner_minus_above = {1'b0, corner} - {1'b0, above};
  assign from_left = sample - left;
  assign from_above = sample - above;
  assign from_gradient = from_above + corner_minus_left[9:0];
  assign from_midrange = sample ^ 10'h200;

  assign left_below_above = left < above;
  assign corner_above_both = !corner_minus_left[10] && !corner_minus_above[10];
  assign corner_below_both = (corner_minus_left[10] || corner_minus_left == 11'd0) && (corner_minus_above[10] || corner_minus_above == 11'd0);

  // median edge
  always_comb begin
    if (corner_above_both) begin
      from_median = left_below_above ? from_left : from_above;
    end else if (corner_below_both) begin
      from_median = left_below_above ? from_above : from_left;
    end else begin
      from_median = from_gradient;
    end
  end

  // plane edges override the predictor
  always_comb begin
    if (!has_left && !has_above) begin
      residual_left = from_midrange;
      residual_above = from_midrange;
      residual_median = from_midrange;
    end else if (!has_above) begin
      residual_left = from_left;
      residual_above = from_left;
      residual_median = from_left;
    end else if (!has_left) begin
      residual_left = from_above;
      residual_above = from_above;
      residual_median = from_above;
    end else begin
      residual_left = from_left;
      residual_above = from_above;
      residual_median = from_median;
    end
  end

endmodule
