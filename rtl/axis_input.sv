module axis_input #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [16*LANES-1:0]   s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic [15:0]           drain_timeout,
  output logic                  beat_valid,
  output logic [16*LANES-1:0]   beat_samples,
  output logic                  stream_end,
  output logic                  drain_due,
  output logic                  drain_next,
  output logic                  pad_window,
  output logic                  lanes_active,
  output logic                  active_next
);

  localparam int ACTIVE_CYCLES = 36;
  localparam int DRAIN_LAG = 10;

  logic [15:0]          idle_count;
  logic [15:0]          idle_next;
  logic                 timed_out;
  logic [DRAIN_LAG-1:0] end_delay;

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

  // reset leaves the count saturated and timed out, so no stream end follows a reset without traffic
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

  // stream end, once an idle period reaches the drain timeout
  // The drain follows DRAIN_LAG cycles later, after the padded pair of the packer has been written and
  // before the first pair of a stream that starts with the next beat reaches the delay line.
  assign stream_end = idle_count >= drain_timeout && !timed_out;
  assign drain_due = end_delay[DRAIN_LAG-1];
  assign drain_next = end_delay[DRAIN_LAG-2];
  // From the stream end until the drain, the packer's padded pair passes the frame tracker and reaches the
  // pilot unit, whose loop flag wakes the lanes gate. The window announces that wake-up, since the lanes
  // gate has closed by then (the stream end comes at least 48 idle cycles after the last beat).
  assign pad_window = stream_end | (|end_delay[DRAIN_LAG-2:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timed_out <= 1'b1;
      end_delay <= '0;
    end else begin
      timed_out <= idle_count >= drain_timeout;
      end_delay <= {end_delay[DRAIN_LAG-2:0], stream_end};
    end
  end

endmodule
