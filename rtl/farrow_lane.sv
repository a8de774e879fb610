module farrow_lane #(
  parameter int LANES = 3
) (
  input  logic                       clk,
  input  logic signed [11:0]         window_i [LANES+3],
  input  logic signed [11:0]         window_q [LANES+3],
  input  logic [$clog2(LANES)-1:0]   base,
  input  logic [9:0]                 u,
  input  logic [9:0]                 u2,
  output logic signed [11:0]         interp_i,
  output logic signed [11:0]         interp_q
);

  localparam int INDEX_WIDTH = $clog2(LANES + 3);

  logic signed [11:0] tap_i [4];
  logic signed [11:0] tap_q [4];
  logic signed [13:0] coef_a_i;
  logic signed [13:0] coef_a_q;
  logic signed [14:0] coef_b_i;
  logic signed [14:0] coef_b_q;
  logic signed [11:0] x1_i [3];
  logic signed [11:0] x1_q [3];
  logic signed [10:0] square;
  logic signed [10:0] linear;
  logic signed [23:0] product_a_i;
  logic signed [23:0] product_a_q;
  logic signed [24:0] product_b_i;
  logic signed [24:0] product_b_q;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  logic signed [15:0] value_i;
  logic signed [15:0] value_q;

  function automatic logic signed [11:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      saturate = 12'sd2047;
    end else if (value < -16'sd2048) begin
      saturate = -12'sd2048;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // window select
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      tap_i[j] <= window_i[INDEX_WIDTH'(base) + INDEX_WIDTH'(j)];
      tap_q[j] <= window_q[INDEX_WIDTH'(base) + INDEX_WIDTH'(j)];
    end
  end

  // coefficients, alpha = 1/2
  always_ff @(posedge clk) begin
    coef_a_i <= 14'(tap_i[3]) - 14'(tap_i[2]) - 14'(tap_i[1]) + 14'(tap_i[0]);
    coef_a_q <= 14'(tap_q[3]) - 14'(tap_q[2]) - 14'(tap_q[1]) + 14'(tap_q[0]);
    coef_b_i <= 15'(tap_i[2]) * 15'sd3 - 15'(tap_i[3]) - 15'(tap_i[1]) - 15'(tap_i[0]);
    coef_b_q <= 15'(tap_q[2]) * 15'sd3 - 15'(tap_q[3]) - 15'(tap_q[1]) - 15'(tap_q[0]);
    x1_i[0] <= tap_i[1];
    x1_q[0] <= tap_q[1];
  end

  // multiply
  assign square = signed'({1'b0, u2});
  assign linear = signed'({1'b0, u});

  always_ff @(posedge clk) begin
    product_a_i <= coef_a_i * square;
    product_a_q <= coef_a_q * square;
    product_b_i <= coef_b_i * linear;
    product_b_q <= coef_b_q * linear;
  end

  always_ff @(posedge clk) begin
    sum_i <= 26'(product_a_i) + 26'(product_b_i);
    sum_q <= 26'(product_a_q) + 26'(product_b_q);
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < 3; s++) begin
      x1_i[s] <= x1_i[s-1];
      x1_q[s] <= x1_q[s-1];
    end
  end

  // interpolant
  assign value_i = 16'(x1_i[2]) + 16'(sum_i >>> 11);
  assign value_q = 16'(x1_q[2]) + 16'(sum_q >>> 11);

  always_ff @(posedge clk) begin
    interp_i <= saturate(value_i);
    interp_q <= saturate(value_q);
  end

endmodule
