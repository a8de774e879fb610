module gardner_loop #(
  parameter int LANES = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       restart,
  input  logic [28:0]                step_nom,
  input  logic [4:0]                 timing_kp,
  input  logic [4:0]                 timing_ki,
  input  logic [4:0]                 timing_kp_next,
  input  logic [4:0]                 timing_ki_next,
  input  logic                       decision,
  input  logic                       interp_beat,
  input  logic [$clog2(LANES+1)-1:0] interp_count,
  input  logic [LANES-1:0]           interp_strobe,
  input  logic signed [11:0]         interp_i [LANES],
  input  logic signed [11:0]         interp_q [LANES],
  output logic                       step_load,
  output logic [28:0]                mu_step,
  output logic                       busy
);

  localparam int SLOTS = (LANES + 1) / 2;
  localparam logic signed [33:0] STEP_MIN = 34'sh1000000;
  localparam logic signed [33:0] STEP_MAX = 34'sh1fffffff;

  logic                     offset;
  logic                     slot_valid [SLOTS];
  logic signed [11:0]       current_i [SLOTS];
  logic signed [11:0]       current_q [SLOTS];
  logic signed [11:0]       middle_i [SLOTS];
  logic signed [11:0]       middle_q [SLOTS];
  logic signed [11:0]       former_i [SLOTS];
  logic signed [11:0]       former_q [SLOTS];

  logic                     strobe_seen;
  logic signed [11:0]       strobe_i;
  logic signed [11:0]       strobe_q;
  logic                     midpoint_seen;
  logic signed [11:0]       midpoint_i;
  logic signed [11:0]       midpoint_q;
  logic                     strobe_found;
  logic signed [11:0]       strobe_next_i;
  logic signed [11:0]       strobe_next_q;
  logic                     midpoint_found;
  logic signed [11:0]       midpoint_next_i;
  logic signed [11:0]       midpoint_next_q;

  logic signed [12:0]       difference_i [SLOTS];
  logic signed [12:0]       difference_q [SLOTS];
  logic signed [11:0]       factor_i [SLOTS];
  logic signed [11:0]       factor_q [SLOTS];
  logic signed [24:0]       product_i [SLOTS];
  logic signed [24:0]       product_q [SLOTS];
  logic signed [25:0]       error_term [SLOTS];
  logic signed [26:0]       error_sum;
  logic signed [26:0]       error_total;
  logic signed [26:0]       error_kp;
  logic signed [26:0]       error_ki;

  logic [14:11]             beat_delay;
  logic                     update;
  logic signed [31:0]       integ;
  logic signed [31:0]       integ_next;
  logic signed [26:0]       proportional;
  logic signed [26:0]       integral;
  logic signed [33:0]       step_raw;
  logic [28:0]              step_next;
  logic [13:0]              decision_delay;

  // strobes of this decision with their midpoint and previous strobe
  assign offset = ~interp_strobe[0];

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      current_i[j] = interp_i[2*j + int'(offset)];
      current_q[j] = interp_q[2*j + int'(offset)];
      slot_valid[j] = interp_beat && (2*j + int'(offset) < int'(interp_count));
      if (j == 0 && !offset) begin
        middle_i[j] = midpoint_i;
        middle_q[j] = midpoint_q;
        slot_valid[j] = slot_valid[j] && midpoint_seen;
      end else begin
        middle_i[j] = interp_i[2*j + int'(offset) - 1];
        middle_q[j] = interp_q[2*j + int'(offset) - 1];
      end
      if (j == 0) begin
        former_i[j] = strobe_i;
        former_q[j] = strobe_q;
        slot_valid[j] = slot_valid[j] && strobe_seen;
      end else begin
        former_i[j] = current_i[j-1];
        former_q[j] = current_q[j-1];
      end
    end
  end

  // latest strobe and midpoint carried to the next decision
  always_comb begin
    strobe_found = 1'b0;
    strobe_next_i = strobe_i;
    strobe_next_q = strobe_q;
    midpoint_found = 1'b0;
    midpoint_next_i = midpoint_i;
    midpoint_next_q = midpoint_q;
    for (int k = 0; k < LANES; k++) begin
      if (k < int'(interp_count)) begin
        if (interp_strobe[k]) begin
          strobe_found = 1'b1;
          strobe_next_i = interp_i[k];
          strobe_next_q = interp_q[k];
        end else begin
          midpoint_found = 1'b1;
          midpoint_next_i = interp_i[k];
          midpoint_next_q = interp_q[k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
      midpoint_seen <= 1'b0;
    end else if (restart) begin
      strobe_seen <= 1'b0;
      midpoint_seen <= 1'b0;
    end else if (interp_beat) begin
      strobe_seen <= strobe_seen | strobe_found;
      midpoint_seen <= midpoint_seen | midpoint_found;
    end
  end

  always_ff @(posedge clk) begin
    if (interp_beat) begin
      strobe_i <= strobe_next_i;
      strobe_q <= strobe_next_q;
      midpoint_i <= midpoint_next_i;
      midpoint_q <= midpoint_next_q;
    end
  end

  // differences, zero for a missing error term
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      difference_i[j] <= slot_valid[j] ? 13'(current_i[j]) - 13'(former_i[j]) : '0;
      difference_q[j] <= slot_valid[j] ? 13'(current_q[j]) - 13'(former_q[j]) : '0;
      factor_i[j] <= slot_valid[j] ? middle_i[j] : '0;
      factor_q[j] <= slot_valid[j] ? middle_q[j] : '0;
    end
  end

  // error products
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      product_i[j] <= difference_i[j] * factor_i[j];
      product_q[j] <= difference_q[j] * factor_q[j];
      error_term[j] <= 26'(product_i[j]) + 26'(product_q[j]);
    end
  end

  always_comb begin
    error_sum = '0;
    for (int j = 0; j < SLOTS; j++) begin
      error_sum = error_sum + 27'(error_term[j]);
    end
  end

  // the error is registered shifted by the gains as they stand in the next cycle
  always_ff @(posedge clk) begin
    error_total <= error_sum;
    error_kp <= error_sum >>> timing_kp_next;
    error_ki <= error_sum >>> timing_ki_next;
  end

  // loop filter, one update for every decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_delay <= '0;
      step_load <= 1'b0;
    end else begin
      beat_delay <= {beat_delay[13:11], interp_beat};
      step_load <= update | restart;
    end
  end

  assign update = beat_delay[14];
  assign proportional = error_kp;
  assign integral = error_ki;
  assign integ_next = integ + 32'(integral);
  assign step_raw = 34'(step_nom) - 34'(proportional) - 34'(integ_next);

  always_comb begin
    if (step_raw < STEP_MIN) begin
      step_next = STEP_MIN[28:0];
    end else if (step_raw > STEP_MAX) begin
      step_next = STEP_MAX[28:0];
    end else begin
      step_next = 29'(step_raw);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ <= '0;
    end else if (restart) begin
      integ <= '0;
    end else if (update) begin
      integ <= integ_next;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      mu_step <= step_nom;
    end else if (update) begin
      mu_step <= step_next;
    end
  end

  assign busy = |beat_delay | step_load;

  // every decision reaches the step 14 cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_delay <= '0;
    end else begin
      decision_delay <= {decision_delay[12:0], decision};
    end
  end

  assert property (@(posedge clk) decision_delay[13] == update);

  // The shifted errors hold what the gains give in the cycle of an update. Only this check reads
  // error_total, which synthesis therefore removes.
  gains_are_current: assert property (@(posedge clk) disable iff (!rst_n)
    !update || (error_kp == (error_total >>> timing_kp) && error_ki == (error_total >>> timing_ki)));

endmodule
