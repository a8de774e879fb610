module symbol_packer #(
  parameter int LANES = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       interp_beat,
  input  logic [$clog2(LANES+1)-1:0] interp_count,
  input  logic [LANES-1:0]           interp_strobe,
  input  logic signed [11:0]         interp_i [LANES],
  input  logic signed [11:0]         interp_q [LANES],
  input  logic                       stream_end,
  output logic                       pair_valid,
  output logic [47:0]                pair_symbols,
  output logic                       busy
);

  logic        found_first;
  logic        found_second;
  logic [23:0] symbol_first;
  logic [23:0] symbol_second;
  logic        waiting;
  logic [23:0] held;

  // strobe interpolants of this decision in order, at most two
  always_comb begin
    found_first = 1'b0;
    found_second = 1'b0;
    symbol_first = '0;
    symbol_second = '0;
    for (int k = 0; k < LANES; k++) begin
      if (interp_beat && k < int'(interp_count) && interp_strobe[k]) begin
        if (found_first) begin
          found_second = 1'b1;
          symbol_second = {interp_q[k], interp_i[k]};
        end else begin
          found_first = 1'b1;
          symbol_first = {interp_q[k], interp_i[k]};
        end
      end
    end
  end

  // pairing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= 1'b0;
      if (waiting) begin
        if (found_first) begin
          pair_valid <= 1'b1;
          waiting <= found_second;
        end else if (stream_end) begin
          pair_valid <= 1'b1;
          waiting <= 1'b0;
        end
      end else begin
        pair_valid <= found_second;
        waiting <= found_first & ~found_second;
      end
    end
  end

  // symbol_first is zero when no strobe arrived, which gives the padding symbol
  always_ff @(posedge clk) begin
    if (waiting) begin
      pair_symbols <= {symbol_first, held};
      if (found_first) begin
        held <= symbol_second;
      end
    end else begin
      pair_symbols <= {symbol_second, symbol_first};
      held <= symbol_first;
    end
  end

  assign busy = waiting | pair_valid;

endmodule
