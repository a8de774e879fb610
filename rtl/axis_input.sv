module axis_input #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [16*LANES-1:0]   s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  beat_valid,
  output logic [16*LANES-1:0]   beat_samples,
  output logic [15:0]           idle_count,
  output logic                  lanes_active,
  output logic                  active_next
);

  localparam int ACTIVE_CYCLES = 36;

  logic [15:0] idle_next;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid) begin
      beat_samples <= s_axis_tdata;
    end
  end

  // cycles without a beat, saturating
  always_comb begin
    idle_next = idle_count + {15'd0, ~&idle_count};
    if (s_axis_tvalid) begin
      idle_next = '0;
    end
  end

  // reset leaves the count saturated, so no drain or padding follows a reset without traffic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '1;
      lanes_active <= 1'b0;
    end else begin
      idle_count <= idle_next;
      lanes_active <= active_next;
    end
  end

  assign active_next = idle_next < 16'(ACTIVE_CYCLES);

endmodule
