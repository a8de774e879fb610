module doppler_predictor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic        [15:0] rate_scale,
  input  logic        [15:0] rate_scale_next,
  input  logic               block_done,
  input  logic               correction_valid,
  input  logic               correction_first,
  input  logic signed [47:0] frequency,
  input  logic signed [31:0] old_entry,
  output logic               entry_write,
  output logic signed [31:0] entry_value,
  output logic               rate_valid,
  output logic signed [23:0] rate,
  output logic               busy
);

  // sliding sums (c0+14)
  logic               entry_first;
  logic signed [39:0] sum0;
  logic signed [43:0] sum1;
  logic        [4:0]  entries;
  logic signed [39:0] sum0_base;
  logic signed [43:0] sum1_base;
  logic        [4:0]  entries_base;
  logic signed [43:0] leaving;
  logic signed [43:0] arriving;
  logic               slope_valid;

  assign entry_value = 32'(frequency >>> 16);

  // the first reference after lock gained starts from empty sums
  assign sum0_base = entry_first ? 40'sd0 : sum0;
  assign sum1_base = entry_first ? 44'sd0 : sum1;
  assign entries_base = entry_first ? 5'd0 : entries;
  assign leaving = entries_base[4] ? 44'(old_entry) : 44'sd0;
  assign arriving = 44'(entry_value);

  always_ff @(posedge clk) begin
    if (correction_valid) begin
      entry_first <= correction_first;
    end
    if (restart) begin
      sum0 <= 40'sd0;
      sum1 <= 44'sd0;
      entries <= 5'd0;
    end else if (entry_write) begin
      sum0 <= sum0_base - 40'(leaving) + 40'(arriving);
      sum1 <= sum1_base - 44'(sum0_base) + leaving + (arriving <<< 4) - arriving;
      entries <= entries_base[4] ? entries_base : entries_base + 5'd1;
    end
  end

  // window slope (c0+15)
  logic signed [46:0] slope;
  logic signed [23:0] slope_24;

  assign slope = (47'(sum1) <<< 1) - (47'(sum0) <<< 4) + 47'(sum0);

  always_ff @(posedge clk) begin
    if (slope_valid) begin
      if (slope > 47'sd8388607) begin
        slope_24 <= 24'sh7FFFFF;
      end else if (slope < -47'sd8388608) begin
        slope_24 <= 24'sh800000;
      end else begin
        slope_24 <= slope[23:0];
      end
    end
  end

  // rate multiply (c0+16, c0+17)
  logic               slope_24_valid;
  logic               product_valid;
  logic signed [32:0] partial_low;
  logic signed [32:0] partial_high;
  logic signed [39:0] product;

  logic        [15:0] operand_scale;

  // the scale is registered with the slope, as it stands after that edge, so that each multiply starts
  // from a local register
  always_ff @(posedge clk) begin
    if (slope_valid) begin
      operand_scale <= rate_scale_next;
    end
  end

  // the product is split by halves of rate_scale, so each cycle holds one 24x8 multiply or one add
  always_ff @(posedge clk) begin
    if (slope_24_valid) begin
      partial_low <= slope_24 * $signed({1'b0, operand_scale[7:0]});
      partial_high <= slope_24 * $signed({1'b0, operand_scale[15:8]});
    end
  end

  // |slope_24 * rate_scale| stays below 2^39, so the shifted product already fits s24
  assign product = (40'(partial_high) <<< 8) + 40'(partial_low);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      rate <= 24'(product >>> 16);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
      slope_valid <= 1'b0;
      slope_24_valid <= 1'b0;
      product_valid <= 1'b0;
      rate_valid <= 1'b0;
    end else begin
      entry_write <= correction_valid;
      slope_valid <= entry_write && entries_base >= 5'd15;
      slope_24_valid <= slope_valid;
      product_valid <= slope_24_valid;
      rate_valid <= product_valid;
    end
  end

  assign busy = correction_valid || entry_write || slope_valid || slope_24_valid || product_valid || rate_valid;

  scale_is_current: assert property (@(posedge clk) disable iff (!rst_n) !slope_24_valid || operand_scale == rate_scale);

  // block_done is high in c0+1, so the rate lands 18 cycles after c0
  rate_latency: assert property (@(posedge clk) !rate_valid || $past($past(block_done, 9), 8));

endmodule
