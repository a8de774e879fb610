module carrier_fll (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic        [23:0] recip_hp,
  input  logic        [23:0] recip_pp,
  input  logic        [23:0] recip_ph,
  input  logic        [5:0]  fll_kp,
  input  logic        [5:0]  fll_ki,
  input  logic        [23:0] recip_hp_next,
  input  logic        [23:0] recip_pp_next,
  input  logic        [23:0] recip_ph_next,
  input  logic        [5:0]  fll_kp_next,
  input  logic        [5:0]  fll_ki_next,
  input  logic               block_done,
  input  logic               ref_valid,
  input  logic               ref_first,
  input  logic signed [15:0] ref_step,
  input  logic        [1:0]  ref_kind,
  input  logic               ref_load,
  input  logic        [1:0]  ref_kind_next,
  output logic               correction_valid,
  output logic               correction_first,
  output logic signed [47:0] correction,
  output logic               busy
);

  localparam logic [1:0] KIND_HP = 2'd0;
  localparam logic [1:0] KIND_PP = 2'd1;

  // reciprocal operand (c0+9)
  // The reciprocal of the reference's kind is registered at the edge that registers the reference,
  // from the kind and the configuration words as they stand after that edge, so that each multiply
  // starts from a local register.
  logic        [23:0] recip;
  logic        [23:0] recip_next;
  logic        [23:0] operand_recip;

  always_comb begin
    case (ref_kind_next)
      KIND_HP: recip_next = recip_hp_next;
      KIND_PP: recip_next = recip_pp_next;
      default: recip_next = recip_ph_next;
    endcase
  end

  always_ff @(posedge clk) begin
    if (ref_load) begin
      operand_recip <= recip_next;
    end
  end

  // partial products (c0+10)
  // the 16 x 25 product is split at bit 12 of the reciprocal, so neither cycle holds the whole multiply
  logic               operand_valid;
  logic               operand_first;
  logic signed [28:0] partial_low;
  logic signed [28:0] partial_high;

  always_ff @(posedge clk) begin
    if (ref_valid) begin
      operand_first <= ref_first;
      partial_low <= ref_step * $signed({1'b0, operand_recip[11:0]});
      partial_high <= ref_step * $signed({1'b0, operand_recip[23:12]});
    end
  end

  // frequency error (c0+11), shifted by the gains as they stand in the next cycle
  logic               error_valid;
  logic               error_first;
  logic signed [39:0] error;
  logic signed [39:0] product;
  logic signed [47:0] product_wide;
  logic signed [47:0] error_ki;
  logic signed [47:0] error_kp;

  assign product = (40'(partial_high) <<< 12) + 40'(partial_low);
  assign product_wide = 48'(product);

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      error_first <= operand_first;
      error <= product;
      error_ki <= product_wide >>> fll_ki_next;
      error_kp <= product_wide >>> fll_kp_next;
    end
  end

  // loop filter (c0+12)
  logic signed [47:0] integ;
  logic signed [47:0] integ_base;
  logic signed [47:0] error_wide;

  // the first reference after lock gained starts from a clear integrator
  assign integ_base = error_first ? 48'sd0 : integ;
  assign error_wide = 48'(error);

  always_ff @(posedge clk) begin
    if (restart) begin
      integ <= 48'sd0;
    end else if (error_valid) begin
      integ <= integ_base + error_ki;
    end
    if (error_valid) begin
      correction_first <= error_first;
      correction <= error_kp + integ_base + error_ki;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      error_valid <= 1'b0;
      correction_valid <= 1'b0;
    end else begin
      operand_valid <= ref_valid;
      error_valid <= operand_valid;
      correction_valid <= error_valid;
    end
  end

  assign busy = ref_valid || operand_valid || error_valid || correction_valid;

  // Each register taken a cycle early holds what the configuration words give in the cycle that reads
  // it. Only these checks read recip and error, which synthesis therefore removes.
  always_comb begin
    case (ref_kind)
      KIND_HP: recip = recip_hp;
      KIND_PP: recip = recip_pp;
      default: recip = recip_ph;
    endcase
  end

  operand_is_current: assert property (@(posedge clk) disable iff (!rst_n) !ref_valid || operand_recip == recip);
  gains_are_current: assert property (@(posedge clk) disable iff (!rst_n)
    !error_valid || (error_ki == (error_wide >>> fll_ki) && error_kp == (error_wide >>> fll_kp)));

  // block_done is high in c0+1, so the correction lands 13 cycles after c0
  correction_latency: assert property (@(posedge clk) !correction_valid || $past($past(block_done, 6), 6));

endmodule
