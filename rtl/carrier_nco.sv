module carrier_nco #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [47:0] nco_freq,
  input  logic [23:0] nco_rate,
  input  logic        beat_valid,
  input  logic        delta_valid,
  input  logic [47:0] delta,
  input  logic        rate_valid,
  input  logic [23:0] rate_update,
  output logic [47:0] frequency,
  output logic [9:0]  lane_phase [LANES]
);

  logic [31:0] phase;
  logic [23:0] rate;
  logic [31:0] step;
  logic [47:0] rate_term;
  logic [47:0] delta_term;
  logic [31:0] phase_next;
  logic [47:0] frequency_next;

  assign step = frequency[47:16];

  // recurrence
  assign rate_term = beat_valid ? 48'(signed'(rate)) : '0;
  assign phase_next = beat_valid ? phase + 32'(LANES) * step : phase;

  assign delta_term = delta_valid ? delta : '0;
  assign frequency_next = frequency + rate_term + delta_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frequency <= '0;
      rate <= '0;
    end else if (restart) begin
      phase <= '0;
      frequency <= nco_freq;
      rate <= nco_rate;
    end else begin
      phase <= phase_next;
      frequency <= frequency_next;
      if (rate_valid) begin
        rate <= rate_update;
      end
    end
  end

  // lane phases
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_phase[k] <= 10'((phase + 32'(k) * step) >> 22);
    end
  end

endmodule
