module interp_control #(
  parameter int LANES = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       restart,
  input  logic                       beat_valid,
  input  logic                       step_load,
  input  logic [28:0]                mu_step,
  output logic                       window_load,
  output logic [$clog2(LANES)-1:0]   base [LANES],
  output logic [9:0]                 farrow_u [LANES],
  output logic [9:0]                 farrow_u2 [LANES],
  output logic                       interp_beat,
  output logic [$clog2(LANES+1)-1:0] interp_count,
  output logic [LANES-1:0]           interp_strobe,
  output logic                       busy
);

  localparam int BASE_WIDTH = $clog2(LANES);
  localparam int COUNT_WIDTH = $clog2(LANES + 1);
  localparam int WIDTH = 24 + $clog2(32 * (LANES + 1));
  localparam logic [WIDTH-1:0] LIMIT = WIDTH'(LANES) << 24;

  // reset value of STEP_NOM, so that beats ahead of the first configuration load see a valid step
  localparam logic [28:0] STEP_RESET = 29'h1800000;

  logic [28:0]            tau;
  logic                   toggle;
  logic [WIDTH-1:0]       multiple [1:LANES];
  logic [WIDTH-1:0]       candidate [LANES+1];
  logic [COUNT_WIDTH-1:0] count;
  logic [WIDTH-1:0]       selected;

  logic                   beat_delay [1:10];
  logic [COUNT_WIDTH-1:0] count_delay [1:10];
  logic                   toggle_delay [1:10];
  logic [BASE_WIDTH-1:0]  base_delay [1:5][LANES];
  logic [9:0]             u_delay [1:7][LANES];
  logic [9:0]             u2_delay [2:7][LANES];

  // candidates from the registered step multiples
  always_comb begin
    candidate[0] = WIDTH'(tau);
    for (int k = 1; k <= LANES; k++) begin
      candidate[k] = WIDTH'(tau) + multiple[k];
    end
  end

  always_comb begin
    count = '0;
    for (int k = 0; k < LANES; k++) begin
      if (candidate[k] < LIMIT) begin
        count = COUNT_WIDTH'(k + 1);
      end
    end
  end

  always_comb begin
    selected = candidate[0];
    for (int k = 1; k <= LANES; k++) begin
      if (COUNT_WIDTH'(k) == count) begin
        selected = candidate[k];
      end
    end
  end

  // timing accumulator and strobe toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tau <= '0;
      toggle <= 1'b0;
    end else if (restart) begin
      tau <= '0;
      toggle <= 1'b0;
    end else if (beat_valid) begin
      tau <= 29'(selected - LIMIT);
      toggle <= toggle ^ count[0];
    end
  end

  // step multiples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= LANES; k++) begin
        multiple[k] <= WIDTH'(k) * WIDTH'(STEP_RESET);
      end
    end else if (step_load) begin
      for (int k = 1; k <= LANES; k++) begin
        multiple[k] <= WIDTH'(k) * WIDTH'(mu_step);
      end
    end
  end

  // decision and its delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 10; s++) begin
        beat_delay[s] <= 1'b0;
      end
    end else begin
      beat_delay[1] <= beat_valid;
      for (int s = 2; s <= 10; s++) begin
        beat_delay[s] <= beat_delay[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    count_delay[1] <= count;
    toggle_delay[1] <= toggle;
    for (int s = 2; s <= 10; s++) begin
      count_delay[s] <= count_delay[s-1];
      toggle_delay[s] <= toggle_delay[s-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      base_delay[1][k] <= candidate[k][24 +: BASE_WIDTH];
      u_delay[1][k] <= candidate[k][23:14];
      u2_delay[2][k] <= 10'((20'(u_delay[1][k]) * 20'(u_delay[1][k])) >> 10);
      for (int s = 2; s <= 5; s++) begin
        base_delay[s][k] <= base_delay[s-1][k];
      end
      for (int s = 2; s <= 7; s++) begin
        u_delay[s][k] <= u_delay[s-1][k];
      end
      for (int s = 3; s <= 7; s++) begin
        u2_delay[s][k] <= u2_delay[s-1][k];
      end
    end
  end

  // outputs aligned with the lanes
  assign window_load = beat_delay[4];
  assign interp_beat = beat_delay[10];
  assign interp_count = count_delay[10];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign base[k] = base_delay[5][k];
    assign farrow_u[k] = u_delay[7][k];
    assign farrow_u2[k] = u2_delay[7][k];
    assign interp_strobe[k] = toggle_delay[10] == 1'(k % 2);
  end

  always_comb begin
    busy = step_load;
    for (int s = 1; s <= 10; s++) begin
      busy = busy | beat_delay[s];
    end
  end

endmodule
