module derotator_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        sample,
  input  logic [9:0]         phase,
  input  logic               window_load,
  output logic signed [11:0] current_i,
  output logic signed [11:0] current_q,
  output logic signed [11:0] previous_i,
  output logic signed [11:0] previous_q
);

  logic [15:0]        sample_delay;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [11:0] cos_value;
  logic signed [11:0] sin_value;
  logic signed [11:0] cos_hold;
  logic signed [11:0] sin_hold;
  logic signed [19:0] product_ic;
  logic signed [19:0] product_qs;
  logic signed [19:0] product_qc;
  logic signed [19:0] product_is;
  logic signed [11:0] rotated_i;
  logic signed [11:0] rotated_q;

  sincos_table u_table (
    .phase     (phase),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // table lookup, sample aligned with it
  always_ff @(posedge clk) begin
    sample_delay <= sample;
    sample_i <= signed'(sample_delay[7:0]);
    sample_q <= signed'(sample_delay[15:8]);
    cos_hold <= cos_value;
    sin_hold <= sin_value;
  end

  // complex multiply
  always_ff @(posedge clk) begin
    product_ic <= sample_i * cos_hold;
    product_qs <= sample_q * sin_hold;
    product_qc <= sample_q * cos_hold;
    product_is <= sample_i * sin_hold;
  end

  always_ff @(posedge clk) begin
    rotated_i <= 12'((product_ic + product_qs) >>> 8);
    rotated_q <= 12'((product_qc - product_is) >>> 8);
  end

  // the newer half resets to zero, so the first beat sees a zero older half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_i <= '0;
      current_q <= '0;
    end else if (window_load) begin
      current_i <= rotated_i;
      current_q <= rotated_q;
    end
  end

  always_ff @(posedge clk) begin
    if (window_load) begin
      previous_i <= current_i;
      previous_q <= current_q;
    end
  end

endmodule
