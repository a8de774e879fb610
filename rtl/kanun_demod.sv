module kanun_demod #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [16*LANES-1:0] s_axis_tdata,
  input  logic                s_axis_tvalid,

  output logic [47:0]         m_axis_tdata,
  output logic [3:0]          m_axis_tuser,
  output logic                m_axis_tvalid,

  input  logic                pclk,
  input  logic                presetn,
  input  logic [11:0]         apb_paddr,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  output logic                irq_lock,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // scan ports, stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  logic clk_rst_n;
  // pclk_rst_n is also synchronized into clk as data, which lint flags
  // verilator lint_off SYNCASYNCNET
  logic pclk_rst_n;
  // verilator lint_on SYNCASYNCNET

  sync_reset u_rst_clk (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (clk_rst_n)
  );

  sync_reset u_rst_pclk (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (pclk_rst_n)
  );

  // configuration bus
  logic [47:0] nco_freq;
  logic [23:0] nco_rate;
  logic [28:0] step_nom;
  logic [4:0]  timing_kp;
  logic [4:0]  timing_ki;
  logic [8:0]  frame_slots;
  logic [17:0] scramble_x0;
  logic [17:0] scramble_x1;
  logic [63:0] pls_code;
  logic [4:0]  sof_threshold;
  logic [3:0]  lock_frames;
  logic [3:0]  unlock_frames;
  logic [5:0]  fll_kp;
  logic [5:0]  fll_ki;
  logic [23:0] recip_hp;
  logic [23:0] recip_pp;
  logic [23:0] recip_ph;
  logic [15:0] out_recip_hp;
  logic [15:0] out_recip_pp;
  logic [15:0] out_recip_ph;
  logic [15:0] rate_scale;
  logic [9:0]  delay_pairs;
  logic [15:0] drain_timeout;
  logic [4:0]  timing_kp_next;
  logic [4:0]  timing_ki_next;
  logic [5:0]  fll_kp_next;
  logic [5:0]  fll_ki_next;
  logic [23:0] recip_hp_next;
  logic [23:0] recip_pp_next;
  logic [23:0] recip_ph_next;
  logic [15:0] rate_scale_next;
  logic        load;
  logic        restart;
  logic        load_pending;
  logic        history_pending;
  logic        history_request;
  logic        history_track;
  logic [7:0]  history_address;
  logic        history_done;
  logic [31:0] history_data;

  // root clock gates
  logic clk_lanes;
  logic clk_back;
  logic clk_loops;
  logic test_enable;
  logic lanes_enable;
  logic back_enable;
  logic loops_enable;
  logic configured;
  logic load_delayed;
  logic config_window;

  logic lanes_active;
  logic interp_busy;
  logic gardner_busy;
  logic packer_busy;
  logic frame_busy;
  logic pilot_busy;
  logic pilot_loop_busy;
  logic delay_busy;
  logic derotator_busy;
  logic output_busy;
  logic fll_busy;
  logic predictor_busy;
  logic history_busy;
  logic stream_end;
  logic drain_due;
  logic drain_next;
  logic pad_window;

  assign test_enable = scan_en | test_mode;

  // beats wait for the first configuration load after reset
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      configured <= 1'b0;
      load_delayed <= 1'b0;
    end else begin
      configured <= configured | load;
      load_delayed <= load;
    end
  end

  // a restart needs every clock in its own cycle and the next
  assign config_window = load | load_delayed;

  assign lanes_enable = lanes_active | config_window | interp_busy | gardner_busy | packer_busy
                      | pilot_loop_busy | fll_busy | predictor_busy;
  assign back_enable = lanes_enable | frame_busy | pilot_busy | delay_busy | derotator_busy | output_busy;
  assign loops_enable = back_enable | fll_busy | predictor_busy | history_busy;

  // registered gate enables
  // Each enable is taken one cycle ahead into a flop beside its gate, so no enable path crosses the
  // channel, and a busy flag holds its gate open one cycle longer. Gated logic wakes only from the
  // ungated side. The next beat's activity, the drain and the padded pair's passage after a stream end are
  // taken from the input stage, and load_pending and history_pending, which no gated register reads,
  // announce the load and the history request a cycle before the gated logic acts on them.
  logic lanes_active_next;
  logic lanes_gate_enable;
  logic back_gate_enable;
  logic loops_gate_enable;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      lanes_gate_enable <= 1'b0;
      back_gate_enable <= 1'b0;
      loops_gate_enable <= 1'b0;
    end else begin
      lanes_gate_enable <= lanes_enable | lanes_active_next | pad_window | load_pending;
      back_gate_enable <= back_enable | lanes_active_next | drain_next | load_pending;
      loops_gate_enable <= loops_enable | lanes_active_next | load_pending | history_pending;
    end
  end

  clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (lanes_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_lanes)
  );

  clock_gate u_gate_back (
    .clk         (clk),
    .enable      (back_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_back)
  );

  clock_gate u_gate_loops (
    .clk         (clk),
    .enable      (loops_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_loops)
  );

  // input stage
  logic                beat_valid;
  logic [16*LANES-1:0] beat_samples;
  logic                accepted_tvalid;

  assign accepted_tvalid = s_axis_tvalid & configured;

  axis_input #(
    .LANES (LANES)
  ) u_input (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (accepted_tvalid),
    .drain_timeout (drain_timeout),
    .beat_valid    (beat_valid),
    .beat_samples  (beat_samples),
    .stream_end    (stream_end),
    .drain_due     (drain_due),
    .drain_next    (drain_next),
    .pad_window    (pad_window),
    .lanes_active  (lanes_active),
    .active_next   (lanes_active_next)
  );

  // oscillator
  logic        correction_valid;
  logic        correction_first;
  logic [47:0] correction;
  logic        rate_valid;
  logic [23:0] rate;
  logic [47:0] frequency;
  logic [9:0]  lane_phase [LANES];

  carrier_nco #(
    .LANES (LANES)
  ) u_nco (
    .clk         (clk_lanes),
    .rst_n       (clk_rst_n),
    .restart     (restart),
    .nco_freq    (nco_freq),
    .nco_rate    (nco_rate),
    .beat_valid  (beat_valid),
    .delta_valid (correction_valid),
    .delta       (correction),
    .rate_valid  (rate_valid),
    .rate_update (rate),
    .frequency   (frequency),
    .lane_phase  (lane_phase)
  );

  // interpolator control
  logic                       window_load;
  logic [$clog2(LANES)-1:0]   base [LANES];
  logic [9:0]                 farrow_u [LANES];
  logic [9:0]                 farrow_u2 [LANES];
  logic                       interp_beat;
  logic [$clog2(LANES+1)-1:0] interp_count;
  logic [LANES-1:0]           interp_strobe;
  logic                       step_load;
  logic [28:0]                mu_step;

  interp_control #(
    .LANES (LANES)
  ) u_interp (
    .clk           (clk_lanes),
    .rst_n         (clk_rst_n),
    .restart       (restart),
    .beat_valid    (beat_valid),
    .step_load     (step_load),
    .mu_step       (mu_step),
    .window_load   (window_load),
    .base          (base),
    .farrow_u      (farrow_u),
    .farrow_u2     (farrow_u2),
    .interp_beat   (interp_beat),
    .interp_count  (interp_count),
    .interp_strobe (interp_strobe),
    .busy          (interp_busy)
  );

  // derotator and Farrow lanes
  logic signed [11:0] current_i [LANES];
  logic signed [11:0] current_q [LANES];
  logic signed [11:0] previous_i [LANES];
  logic signed [11:0] previous_q [LANES];
  logic signed [11:0] window_i [LANES+3];
  logic signed [11:0] window_q [LANES+3];
  logic signed [11:0] interp_i [LANES];
  logic signed [11:0] interp_q [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      window_i[k] = previous_i[k];
      window_q[k] = previous_q[k];
    end
    for (int k = 0; k < 3; k++) begin
      window_i[LANES+k] = current_i[k];
      window_q[LANES+k] = current_q[k];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    derotator_lane u_derotator (
      .clk         (clk_lanes),
      .rst_n       (clk_rst_n),
      .sample      (beat_samples[16*lane +: 16]),
      .phase       (lane_phase[lane]),
      .window_load (window_load),
      .current_i   (current_i[lane]),
      .current_q   (current_q[lane]),
      .previous_i  (previous_i[lane]),
      .previous_q  (previous_q[lane])
    );

    farrow_lane #(
      .LANES (LANES)
    ) u_farrow (
      .clk      (clk_lanes),
      .window_i (window_i),
      .window_q (window_q),
      .base     (base[lane]),
      .u        (farrow_u[lane]),
      .u2       (farrow_u2[lane]),
      .interp_i (interp_i[lane]),
      .interp_q (interp_q[lane])
    );
  end

  // timing loop
  gardner_loop #(
    .LANES (LANES)
  ) u_gardner (
    .clk           (clk_lanes),
    .rst_n         (clk_rst_n),
    .restart       (restart),
    .step_nom      (step_nom),
    .timing_kp     (timing_kp),
    .timing_ki     (timing_ki),
    .timing_kp_next (timing_kp_next),
    .timing_ki_next (timing_ki_next),
    .decision      (beat_valid),
    .interp_beat   (interp_beat),
    .interp_count  (interp_count),
    .interp_strobe (interp_strobe),
    .interp_i      (interp_i),
    .interp_q      (interp_q),
    .step_load     (step_load),
    .mu_step       (mu_step),
    .busy          (gardner_busy)
  );

  // symbol pairs
  logic        pair_valid;
  logic [47:0] pair_symbols;

  symbol_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk           (clk_lanes),
    .rst_n         (clk_rst_n),
    .interp_beat   (interp_beat),
    .interp_count  (interp_count),
    .interp_strobe (interp_strobe),
    .interp_i      (interp_i),
    .interp_q      (interp_q),
    .stream_end    (stream_end),
    .pair_valid    (pair_valid),
    .pair_symbols  (pair_symbols),
    .busy          (packer_busy)
  );

  // frame tracker
  logic        framed_valid;
  logic [47:0] framed_symbols;
  logic [1:0]  framed_frame;
  logic [1:0]  framed_pilot;
  logic [1:0]  framed_usable;
  logic [1:0]  framed_reference;
  logic [1:0]  framed_header;
  logic [1:0]  framed_first;
  logic [1:0]  framed_last;
  logic [1:0]  framed_anchor;
  logic [3:0]  framed_rotation;
  logic [1:0]  lock_state;
  logic        lock_gained;
  logic        lock_lost;

  frame_tracker u_frame (
    .clk           (clk_back),
    .rst_n         (clk_rst_n),
    .restart       (restart),
    .frame_slots   (frame_slots),
    .scramble_x0   (scramble_x0),
    .scramble_x1   (scramble_x1),
    .pls_code      (pls_code),
    .sof_threshold (sof_threshold),
    .lock_frames   (lock_frames),
    .unlock_frames (unlock_frames),
    .pair_valid    (pair_valid),
    .pair_symbols  (pair_symbols),
    .out_valid     (framed_valid),
    .out_symbols   (framed_symbols),
    .out_frame     (framed_frame),
    .out_pilot     (framed_pilot),
    .out_usable    (framed_usable),
    .out_reference (framed_reference),
    .out_header    (framed_header),
    .out_first     (framed_first),
    .out_last      (framed_last),
    .out_anchor    (framed_anchor),
    .out_rotation  (framed_rotation),
    .lock_state    (lock_state),
    .lock_gained   (lock_gained),
    .lock_lost     (lock_lost),
    .busy          (frame_busy)
  );

  // pilot unit
  logic        drain_start;
  logic        block_done;
  logic [31:0] correlation_word;
  logic        history_read;
  logic [7:0]  ref_count;
  logic [7:0]  ref_index;
  logic        ref_valid;
  logic        ref_first;
  logic [31:0] ref_phase;
  logic [15:0] ref_step;
  logic [1:0]  ref_kind;
  logic        ref_load;
  logic [1:0]  ref_kind_next;
  logic [15:0] ref_anchor;
  logic        ref_header;
  logic        ref_stream;

  pilot_unit u_pilot (
    .clk              (clk_back),
    .rst_n            (clk_rst_n),
    .restart          (restart),
    .pair_valid       (framed_valid),
    .pair_symbols     (framed_symbols),
    .symbol_usable    (framed_usable),
    .symbol_reference (framed_reference),
    .symbol_header    (framed_header),
    .block_first      (framed_first),
    .block_last       (framed_last),
    .block_anchor     (framed_anchor),
    .symbol_rotation  (framed_rotation),
    .lock_gained      (lock_gained),
    .drain_start      (drain_start),
    .block_done       (block_done),
    .correlation_word (correlation_word),
    .history_read     (history_read),
    .ref_count        (ref_count),
    .ref_index        (ref_index),
    .ref_valid        (ref_valid),
    .ref_first        (ref_first),
    .ref_phase        (ref_phase),
    .ref_step         (ref_step),
    .ref_kind         (ref_kind),
    .ref_load         (ref_load),
    .ref_kind_next    (ref_kind_next),
    .ref_anchor       (ref_anchor),
    .ref_header       (ref_header),
    .ref_stream       (ref_stream),
    .busy             (pilot_busy),
    .loop_busy        (pilot_loop_busy)
  );

  // carrier loops
  logic        entry_write;
  logic [31:0] entry_value;
  logic [31:0] old_entry;

  carrier_fll u_fll (
    .clk              (clk_loops),
    .rst_n            (clk_rst_n),
    .restart          (restart),
    .recip_hp         (recip_hp),
    .recip_pp         (recip_pp),
    .recip_ph         (recip_ph),
    .fll_kp           (fll_kp),
    .fll_ki           (fll_ki),
    .recip_hp_next    (recip_hp_next),
    .recip_pp_next    (recip_pp_next),
    .recip_ph_next    (recip_ph_next),
    .fll_kp_next      (fll_kp_next),
    .fll_ki_next      (fll_ki_next),
    .block_done       (block_done),
    .ref_valid        (ref_valid),
    .ref_first        (ref_first),
    .ref_step         (ref_step),
    .ref_kind         (ref_kind),
    .ref_load         (ref_load),
    .ref_kind_next    (ref_kind_next),
    .correction_valid (correction_valid),
    .correction_first (correction_first),
    .correction       (correction),
    .busy             (fll_busy)
  );

  doppler_predictor u_predictor (
    .clk              (clk_loops),
    .rst_n            (clk_rst_n),
    .restart          (restart),
    .rate_scale       (rate_scale),
    .rate_scale_next  (rate_scale_next),
    .block_done       (block_done),
    .correction_valid (correction_valid),
    .correction_first (correction_first),
    .frequency        (frequency),
    .old_entry        (old_entry),
    .entry_write      (entry_write),
    .entry_value      (entry_value),
    .rate_valid       (rate_valid),
    .rate             (rate),
    .busy             (predictor_busy)
  );

  // history memories
  logic        corr_csb;
  logic        corr_web;
  logic [7:0]  corr_addr;
  logic [31:0] corr_din;
  logic [31:0] corr_dout;
  logic        track_csb;
  logic        track_web;
  logic [7:0]  track_addr;
  logic [31:0] track_din;
  logic [31:0] track_dout;

  history_access u_history (
    .clk              (clk_loops),
    .rst_n            (clk_rst_n),
    .block_done       (block_done),
    .correlation_word (correlation_word),
    .block_index      (ref_count[6:0]),
    .ref_index        (ref_index),
    .history_read     (history_read),
    .ref_valid        (ref_valid),
    .ref_phase        (ref_phase),
    .entry_write      (entry_write),
    .entry_value      (entry_value),
    .old_entry        (old_entry),
    .apb_request      (history_request),
    .apb_track        (history_track),
    .apb_word         (history_address),
    .apb_done         (history_done),
    .apb_data         (history_data),
    .corr_csb         (corr_csb),
    .corr_web         (corr_web),
    .corr_addr        (corr_addr),
    .corr_din         (corr_din),
    .corr_dout        (corr_dout),
    .track_csb        (track_csb),
    .track_web        (track_web),
    .track_addr       (track_addr),
    .track_din        (track_din),
    .track_dout       (track_dout),
    .busy             (history_busy)
  );

  sram_256x32 u_hist_corr (
    .clk     (clk_loops),
    .scan_en (scan_en),
    .csb     (corr_csb),
    .web     (corr_web),
    .addr    (corr_addr),
    .din     (corr_din),
    .dout    (corr_dout)
  );

  sram_256x32 u_hist_track (
    .clk     (clk_loops),
    .scan_en (scan_en),
    .csb     (track_csb),
    .web     (track_web),
    .addr    (track_addr),
    .din     (track_din),
    .dout    (track_dout)
  );

  // delay line
  logic        delayed_valid;
  logic [47:0] delayed_symbols;
  logic [1:0]  delayed_frame;
  logic [1:0]  delayed_pilot;
  logic        output_active;
  logic        draining;

  symbol_delay u_delay (
    .clk           (clk_back),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .drain_due     (drain_due),
    .delay_pairs   (delay_pairs),
    .pair_valid    (framed_valid),
    .pair_symbols  (framed_symbols),
    .pair_frame    (framed_frame),
    .pair_pilot    (framed_pilot),
    .out_valid     (delayed_valid),
    .out_symbols   (delayed_symbols),
    .out_frame     (delayed_frame),
    .out_pilot     (delayed_pilot),
    .drain_start   (drain_start),
    .output_active (output_active),
    .draining      (draining),
    .busy          (delay_busy)
  );

  // output derotator and output stage
  logic        corrected_valid;
  logic [47:0] corrected_symbols;
  logic [1:0]  corrected_frame;
  logic [1:0]  corrected_pilot;

  output_derotator u_derotator (
    .clk          (clk_back),
    .rst_n        (clk_rst_n),
    .out_recip_hp (out_recip_hp),
    .out_recip_pp (out_recip_pp),
    .out_recip_ph (out_recip_ph),
    .ref_valid    (ref_valid),
    .ref_anchor   (ref_anchor),
    .ref_phase    (ref_phase),
    .ref_header   (ref_header),
    .ref_stream   (ref_stream),
    .drain_start  (drain_start),
    .pair_valid   (delayed_valid),
    .pair_symbols (delayed_symbols),
    .pair_frame   (delayed_frame),
    .pair_pilot   (delayed_pilot),
    .out_valid    (corrected_valid),
    .out_symbols  (corrected_symbols),
    .out_frame    (corrected_frame),
    .out_pilot    (corrected_pilot),
    .busy         (derotator_busy)
  );

  axis_output u_output (
    .clk           (clk_back),
    .rst_n         (clk_rst_n),
    .in_valid      (corrected_valid),
    .in_symbols    (corrected_symbols),
    .in_frame      (corrected_frame),
    .in_pilot      (corrected_pilot),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .busy          (output_busy)
  );

  // register file
  apb_regs #(
    .LANES (LANES)
  ) u_regs (
    .pclk                (pclk),
    .presetn             (pclk_rst_n),
    .apb_paddr           (apb_paddr[11:2]),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .irq_lock            (irq_lock),
    .clk                 (clk),
    .config_clk          (clk_loops),
    .rst_n               (clk_rst_n),
    .nco_freq            (nco_freq),
    .nco_rate            (nco_rate),
    .step_nom            (step_nom),
    .timing_kp           (timing_kp),
    .timing_ki           (timing_ki),
    .frame_slots         (frame_slots),
    .scramble_x0         (scramble_x0),
    .scramble_x1         (scramble_x1),
    .pls_code            (pls_code),
    .sof_threshold       (sof_threshold),
    .lock_frames         (lock_frames),
    .unlock_frames       (unlock_frames),
    .fll_kp              (fll_kp),
    .fll_ki              (fll_ki),
    .recip_hp            (recip_hp),
    .recip_pp            (recip_pp),
    .recip_ph            (recip_ph),
    .out_recip_hp        (out_recip_hp),
    .out_recip_pp        (out_recip_pp),
    .out_recip_ph        (out_recip_ph),
    .rate_scale          (rate_scale),
    .delay_pairs         (delay_pairs),
    .drain_timeout       (drain_timeout),
    .timing_kp_next      (timing_kp_next),
    .timing_ki_next      (timing_ki_next),
    .fll_kp_next         (fll_kp_next),
    .fll_ki_next         (fll_ki_next),
    .recip_hp_next       (recip_hp_next),
    .recip_pp_next       (recip_pp_next),
    .recip_ph_next       (recip_ph_next),
    .rate_scale_next     (rate_scale_next),
    .load                (load),
    .restart             (restart),
    .load_pending        (load_pending),
    .history_pending     (history_pending),
    .history_request     (history_request),
    .history_track       (history_track),
    .history_address     (history_address),
    .history_done        (history_done),
    .history_data        (history_data),
    .lock_state          (lock_state),
    .lock_gained         (lock_gained),
    .lock_lost           (lock_lost),
    .output_active       (output_active),
    .draining            (draining),
    .ref_count           (ref_count)
  );

  // every edge that the busy flags ask for passes its gate
  lanes_gate_covers: assert property (@(posedge clk) disable iff (!clk_rst_n) !lanes_enable || lanes_gate_enable);
  back_gate_covers: assert property (@(posedge clk) disable iff (!clk_rst_n) !back_enable || back_gate_enable);
  loops_gate_covers: assert property (@(posedge clk) disable iff (!clk_rst_n) !loops_enable || loops_gate_enable);

  // hold-open cases
  load_opens_gates: assert property (@(posedge clk) disable iff (!clk_rst_n)
    $past(load_pending) |-> lanes_gate_enable && back_gate_enable && loops_gate_enable);
  history_holds_loops: assert property (@(posedge clk) disable iff (!clk_rst_n)
    !(history_request && !history_done) || loops_gate_enable);
  update_holds_lanes: assert property (@(posedge clk) disable iff (!clk_rst_n)
    !(correction_valid || rate_valid) || lanes_gate_enable);
  drain_holds_back: assert property (@(posedge clk) disable iff (!clk_rst_n) !draining || back_gate_enable);

endmodule
