module apb_clk_side (
  input  logic        clk,
  input  logic        config_clk,
  input  logic        rst_n,

  // reset state of each domain, crossing as data
  input  logic        pclk_rst_n,
  output logic        clk_running,

  // from the pclk side, held while its request is high
  input  logic        pclk_load_request,
  input  logic        held_restore,
  input  logic        held_restart,
  input  logic [47:0] held_nco_freq,
  input  logic [23:0] held_nco_rate,
  input  logic [28:0] held_step_nom,
  input  logic [4:0]  held_timing_kp,
  input  logic [4:0]  held_timing_ki,
  input  logic [8:0]  held_frame_slots,
  input  logic [17:0] held_scramble_x0,
  input  logic [17:0] held_scramble_x1,
  input  logic [63:0] held_pls_code,
  input  logic [4:0]  held_sof_threshold,
  input  logic [3:0]  held_lock_frames,
  input  logic [3:0]  held_unlock_frames,
  input  logic [5:0]  held_fll_kp,
  input  logic [5:0]  held_fll_ki,
  input  logic [23:0] held_recip_hp,
  input  logic [23:0] held_recip_pp,
  input  logic [23:0] held_recip_ph,
  input  logic [15:0] held_out_recip_hp,
  input  logic [15:0] held_out_recip_pp,
  input  logic [15:0] held_out_recip_ph,
  input  logic [15:0] held_rate_scale,
  input  logic [9:0]  held_delay_pairs,
  input  logic [15:0] held_drain_timeout,
  output logic        load_acknowledge,
  input  logic        pclk_history_request,
  input  logic        held_history_track,
  input  logic [7:0]  held_history_address,
  output logic        history_acknowledge,
  output logic [31:0] history_word,
  output logic        status_request,
  output logic [15:0] status_word,
  input  logic        pclk_status_acknowledge,

  // configuration
  output logic [47:0] nco_freq,
  output logic [23:0] nco_rate,
  output logic [28:0] step_nom,
  output logic [4:0]  timing_kp,
  output logic [4:0]  timing_ki,
  output logic [8:0]  frame_slots,
  output logic [17:0] scramble_x0,
  output logic [17:0] scramble_x1,
  output logic [63:0] pls_code,
  output logic [4:0]  sof_threshold,
  output logic [3:0]  lock_frames,
  output logic [3:0]  unlock_frames,
  output logic [5:0]  fll_kp,
  output logic [5:0]  fll_ki,
  output logic [23:0] recip_hp,
  output logic [23:0] recip_pp,
  output logic [23:0] recip_ph,
  output logic [15:0] out_recip_hp,
  output logic [15:0] out_recip_pp,
  output logic [15:0] out_recip_ph,
  output logic [15:0] rate_scale,
  output logic [9:0]  delay_pairs,
  output logic [15:0] drain_timeout,

  // words that arithmetic reads in the cycle after a register takes them, as they stand after the
  // current edge: the captured word in a take cycle, else the configuration word
  output logic [4:0]  timing_kp_next,
  output logic [4:0]  timing_ki_next,
  output logic [5:0]  fll_kp_next,
  output logic [5:0]  fll_ki_next,
  output logic [23:0] recip_hp_next,
  output logic [23:0] recip_pp_next,
  output logic [23:0] recip_ph_next,
  output logic [15:0] rate_scale_next,
  output logic        load,
  output logic        restart,
  output logic        taken_restart,
  output logic        load_pending,

  // history memories
  output logic        history_pending,
  output logic        history_request,
  output logic        history_track,
  output logic [7:0]  history_address,
  input  logic        history_done,
  input  logic [31:0] history_data,

  // status
  input  logic [1:0]  lock_state,
  input  logic        lock_gained,
  input  logic        lock_lost,
  input  logic        output_active,
  input  logic        draining,
  input  logic [7:0]  ref_count
);

  logic pclk_ready;
  logic pclk_reset;
  logic load_request_sync;
  logic history_request_sync;
  logic status_acknowledge_sync;
  logic [4:0] release_count;

  // the pclk reset arrives as data and clears this end of the crossings
  sync_bit u_pclk_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pclk_rst_n),
    .q     (pclk_ready)
  );

  assign pclk_reset = !pclk_ready;

  // hold the reset state for 16 cycles after release, so that pclk sees even a short rst_n pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 5'd0;
    end else if (!release_count[4]) begin
      release_count <= release_count + 5'd1;
    end
  end

  assign clk_running = release_count[4];

  sync_bit u_load_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pclk_load_request),
    .q     (load_request_sync)
  );

  sync_bit u_history_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pclk_history_request),
    .q     (history_request_sync)
  );

  sync_bit u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pclk_status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  // configuration load
  // The held words are captured when the request arrives and committed three cycles later. presetn
  // clears them asynchronously, so a capture is dropped if the pclk reset shows up before the commit,
  // by which time a reset that came before the capture has crossed. The next request then takes again.
  logic        request_open;
  logic        capture;
  logic        checking;
  logic [1:0]  check_count;
  logic        commit;
  logic        take;
  logic        restart_owed;
  logic        take_owed;
  logic        captured_restore;
  logic        captured_restart;
  logic [47:0] captured_nco_freq;
  logic [23:0] captured_nco_rate;
  logic [28:0] captured_step_nom;
  logic [4:0]  captured_timing_kp;
  logic [4:0]  captured_timing_ki;
  logic [8:0]  captured_frame_slots;
  logic [17:0] captured_scramble_x0;
  logic [17:0] captured_scramble_x1;
  logic [63:0] captured_pls_code;
  logic [4:0]  captured_sof_threshold;
  logic [3:0]  captured_lock_frames;
  logic [3:0]  captured_unlock_frames;
  logic [5:0]  captured_fll_kp;
  logic [5:0]  captured_fll_ki;
  logic [23:0] captured_recip_hp;
  logic [23:0] captured_recip_pp;
  logic [23:0] captured_recip_ph;
  logic [15:0] captured_out_recip_hp;
  logic [15:0] captured_out_recip_pp;
  logic [15:0] captured_out_recip_ph;
  logic [15:0] captured_rate_scale;
  logic [9:0]  captured_delay_pairs;
  logic [15:0] captured_drain_timeout;
  logic [9:0]  delay_limited;
  logic [15:0] timeout_limited;

  // a request raised before a clk reset is dropped by the pclk side while clk_running is low
  assign request_open = load_request_sync && !load_acknowledge && !pclk_reset && clk_running;
  assign capture = request_open && !checking;
  assign commit = checking && check_count == 2'd2 && !pclk_reset;

  // a restore only acknowledges, unless a clk reset or a dropped take still owes a load
  assign take = commit && (!captured_restore || restart_owed || take_owed);

  // open the gates for the commit and for the load and restart that follow it
  assign load_pending = checking && check_count != 2'd0 && !pclk_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      check_count <= 2'd0;
    end else if (pclk_reset) begin
      checking <= 1'b0;
      check_count <= 2'd0;
    end else if (capture) begin
      checking <= 1'b1;
      check_count <= 2'd0;
    end else if (checking) begin
      checking <= check_count != 2'd2;
      check_count <= check_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_restore <= held_restore;
      captured_restart <= held_restart;
      captured_nco_freq <= held_nco_freq;
      captured_nco_rate <= held_nco_rate;
      captured_step_nom <= held_step_nom;
      captured_timing_kp <= held_timing_kp;
      captured_timing_ki <= held_timing_ki;
      captured_frame_slots <= held_frame_slots;
      captured_scramble_x0 <= held_scramble_x0;
      captured_scramble_x1 <= held_scramble_x1;
      captured_pls_code <= held_pls_code;
      captured_sof_threshold <= held_sof_threshold;
      captured_lock_frames <= held_lock_frames;
      captured_unlock_frames <= held_unlock_frames;
      captured_fll_kp <= held_fll_kp;
      captured_fll_ki <= held_fll_ki;
      captured_recip_hp <= held_recip_hp;
      captured_recip_pp <= held_recip_pp;
      captured_recip_ph <= held_recip_ph;
      captured_out_recip_hp <= held_out_recip_hp;
      captured_out_recip_pp <= held_out_recip_pp;
      captured_out_recip_ph <= held_out_recip_ph;
      captured_rate_scale <= held_rate_scale;
      captured_delay_pairs <= held_delay_pairs;
      captured_drain_timeout <= held_drain_timeout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_acknowledge <= 1'b0;
      load <= 1'b0;
      restart <= 1'b0;
    end else begin
      if (pclk_reset) begin
        load_acknowledge <= 1'b0;
      end else if (commit) begin
        load_acknowledge <= 1'b1;
      end else if (!load_request_sync) begin
        load_acknowledge <= 1'b0;
      end
      load <= take;
      restart <= take && (captured_restart || restart_owed);
    end
  end

  // the first load after a clk reset always restarts, and a dropped take is repeated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_owed <= 1'b1;
      take_owed <= 1'b0;
    end else if (take) begin
      restart_owed <= 1'b0;
      take_owed <= 1'b0;
    end else if (checking && pclk_reset && (!captured_restore || restart_owed)) begin
      take_owed <= 1'b1;
    end
  end

  // out-of-range values act as the nearest limit
  always_comb begin
    delay_limited = captured_delay_pairs;
    if (captured_delay_pairs < 10'd801) begin
      delay_limited = 10'd801;
    end else if (captured_delay_pairs > 10'd1021) begin
      delay_limited = 10'd1021;
    end
    timeout_limited = captured_drain_timeout;
    if (captured_drain_timeout < 16'd48) begin
      timeout_limited = 16'd48;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq <= 48'd0;
      nco_rate <= 24'd0;
      step_nom <= 29'h1800000;
      timing_kp <= 5'd16;
      timing_ki <= 5'd20;
      frame_slots <= 9'd360;
      scramble_x0 <= 18'h00001;
      scramble_x1 <= 18'h01008;
      pls_code <= 64'd0;
      sof_threshold <= 5'd22;
      lock_frames <= 4'd2;
      unlock_frames <= 4'd3;
      fll_kp <= 6'd4;
      fll_ki <= 6'd12;
      recip_hp <= 24'd0;
      recip_pp <= 24'd0;
      recip_ph <= 24'd0;
      out_recip_hp <= 16'd0;
      out_recip_pp <= 16'd0;
      out_recip_ph <= 16'd0;
      rate_scale <= 16'd0;
      delay_pairs <= 10'd801;
      drain_timeout <= 16'd256;
      taken_restart <= 1'b0;
    end else if (take) begin
      nco_freq <= captured_nco_freq;
      nco_rate <= captured_nco_rate;
      step_nom <= captured_step_nom;
      timing_kp <= captured_timing_kp;
      timing_ki <= captured_timing_ki;
      frame_slots <= captured_frame_slots;
      scramble_x0 <= captured_scramble_x0;
      scramble_x1 <= captured_scramble_x1;
      pls_code <= captured_pls_code;
      sof_threshold <= captured_sof_threshold;
      lock_frames <= captured_lock_frames;
      unlock_frames <= captured_unlock_frames;
      fll_kp <= captured_fll_kp;
      fll_ki <= captured_fll_ki;
      recip_hp <= captured_recip_hp;
      recip_pp <= captured_recip_pp;
      recip_ph <= captured_recip_ph;
      out_recip_hp <= captured_out_recip_hp;
      out_recip_pp <= captured_out_recip_pp;
      out_recip_ph <= captured_out_recip_ph;
      rate_scale <= captured_rate_scale;
      delay_pairs <= delay_limited;
      drain_timeout <= timeout_limited;
      taken_restart <= captured_restart;
    end
  end

  assign timing_kp_next = take ? captured_timing_kp : timing_kp;
  assign timing_ki_next = take ? captured_timing_ki : timing_ki;
  assign fll_kp_next = take ? captured_fll_kp : fll_kp;
  assign fll_ki_next = take ? captured_fll_ki : fll_ki;
  assign recip_hp_next = take ? captured_recip_hp : recip_hp;
  assign recip_pp_next = take ? captured_recip_pp : recip_pp;
  assign recip_ph_next = take ? captured_recip_ph : recip_ph;
  assign rate_scale_next = take ? captured_rate_scale : rate_scale;

  // history read
  logic history_start;

  assign history_pending = history_request_sync && !history_acknowledge && !pclk_reset && clk_running;
  assign history_start = history_pending && !history_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_request <= 1'b0;
      history_acknowledge <= 1'b0;
    end else if (pclk_reset) begin
      history_request <= 1'b0;
      history_acknowledge <= 1'b0;
    end else begin
      if (history_start) begin
        history_request <= 1'b1;
      end else if (history_done) begin
        history_request <= 1'b0;
      end
      if (history_request && history_done) begin
        history_acknowledge <= 1'b1;
      end else if (!history_request_sync) begin
        history_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (history_start) begin
      history_track <= held_history_track;
      history_address <= held_history_address;
    end
    if (history_request && history_done) begin
      history_word <= history_data;
    end
  end

  // status snapshots, one after another
  logic [1:0] gained_count;
  logic [1:0] lost_count;
  logic       gained_level;
  logic       lost_level;
  logic       snapshot;

  // the word holds through a clk reset, since pclk may still take it until it sees the reset
  assign snapshot = clk_running && !status_request && !status_acknowledge_sync;

  // count rising edges, since a strobe behind a closed gate can stay high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      gained_count <= 2'd0;
      lost_count <= 2'd0;
    end else if (pclk_reset) begin
      status_request <= 1'b0;
      gained_count <= 2'd0;
      lost_count <= 2'd0;
    end else begin
      if (snapshot) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
      if (lock_gained && !gained_level) begin
        gained_count <= gained_count + 2'd1;
      end
      if (lock_lost && !lost_level) begin
        lost_count <= lost_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    gained_level <= lock_gained;
    lost_level <= lock_lost;
    if (snapshot) begin
      status_word <= {lost_count, gained_count, ref_count, draining, output_active, lock_state};
    end
  end

endmodule
