module apb_regs #(
  parameter int LANES = 3
) (
  // pclk domain
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq_lock,

  // clk domain
  input  logic        clk,
  input  logic        config_clk,
  input  logic        rst_n,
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
  output logic        load_pending,
  output logic        history_pending,
  output logic        history_request,
  output logic        history_track,
  output logic [7:0]  history_address,
  input  logic        history_done,
  input  logic [31:0] history_data,
  input  logic [1:0]  lock_state,
  input  logic        lock_gained,
  input  logic        lock_lost,
  input  logic        output_active,
  input  logic        draining,
  input  logic [7:0]  ref_count
);

  // held configuration
  logic        ctrl_restart;
  logic [47:0] held_nco_freq;
  logic [23:0] held_nco_rate;
  logic [28:0] held_step_nom;
  logic [4:0]  held_timing_kp;
  logic [4:0]  held_timing_ki;
  logic [8:0]  held_frame_slots;
  logic [17:0] held_scramble_x0;
  logic [17:0] held_scramble_x1;
  logic [63:0] held_pls_code;
  logic [4:0]  held_sof_threshold;
  logic [3:0]  held_lock_frames;
  logic [3:0]  held_unlock_frames;
  logic [5:0]  held_fll_kp;
  logic [5:0]  held_fll_ki;
  logic [23:0] held_recip_hp;
  logic [23:0] held_recip_pp;
  logic [23:0] held_recip_ph;
  logic [15:0] held_out_recip_hp;
  logic [15:0] held_out_recip_pp;
  logic [15:0] held_out_recip_ph;
  logic [15:0] held_rate_scale;
  logic [9:1]  held_delay_pairs;
  logic [15:0] held_drain_timeout;

  // status and interrupt
  logic        load_busy;
  logic        loading;
  logic        restore_owed;
  logic        restore_copy;
  logic        copy_checking;
  logic [1:0]  copy_count;
  logic        copy_dropped;
  logic        restore_done;
  logic        clk_running;
  logic        clk_ready;
  logic        clk_reset;
  logic        clk_reset_seen;
  logic [1:0]  status_lock_state;
  logic        status_output_active;
  logic        status_draining;
  logic [7:0]  status_ref_count;
  logic [1:0]  gained_last;
  logic [1:0]  lost_last;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;

  // crossings
  logic        load_request;
  logic        load_release;
  logic        load_acknowledge;
  logic        load_acknowledge_sync;
  logic        load_done;
  logic        taken_restart;
  logic        history_request_pclk;
  logic        history_release;
  logic        history_ready;
  logic        history_acknowledge;
  logic        history_acknowledge_sync;
  logic        held_history_track;
  logic [7:0]  held_history_address;
  logic [31:0] history_word;
  logic [31:0] history_value;
  logic        status_request;
  logic        status_request_sync;
  logic        status_acknowledge;
  logic [15:0] status_word;
  logic        status_take;

  // access decode
  logic        access;
  logic [7:0]  word;
  logic        history_area;
  logic        register_area;
  logic        register_known;
  logic [31:0] register_value;
  logic        read_only;
  logic        is_ctrl;
  logic        is_config;
  logic        history_access;
  logic        access_error;
  logic        write_done;
  logic        load_write;
  logic        history_start;

  assign access = apb_psel && apb_penable;
  assign word = apb_paddr[9:2];
  assign history_area = apb_paddr[11] != apb_paddr[10];
  assign register_area = apb_paddr[11:10] == 2'b00;

  always_comb begin
    register_known = 1'b1;
    register_value = 32'd0;
    case (word)
      8'h00: register_value = {16'h4B44, 8'h00, 8'(LANES)};
      8'h01: register_value = {31'd0, ctrl_restart};
      8'h02: register_value = {16'd0, clk_reset ? 14'd0 : {status_ref_count, 2'd0, status_draining,
                               status_output_active, status_lock_state}, clk_reset, loading};
      8'h03: register_value = {30'd0, irq_status};
      8'h04: register_value = {30'd0, irq_enable};
      8'h08: register_value = held_nco_freq[31:0];
      8'h09: register_value = {16'd0, held_nco_freq[47:32]};
      8'h0A: register_value = {8'd0, held_nco_rate};
      8'h0B: register_value = {3'd0, held_step_nom};
      8'h0C: register_value = {19'd0, held_timing_ki, 3'd0, held_timing_kp};
      8'h0D: register_value = {23'd0, held_frame_slots};
      8'h0E: register_value = {14'd0, held_scramble_x0};
      8'h0F: register_value = {14'd0, held_scramble_x1};
      8'h10: register_value = held_pls_code[31:0];
      8'h11: register_value = held_pls_code[63:32];
      8'h12: register_value = {12'd0, held_unlock_frames, 4'd0, held_lock_frames, 3'd0, held_sof_threshold};
      8'h13: register_value = {18'd0, held_fll_ki, 2'd0, held_fll_kp};
      8'h14: register_value = {8'd0, held_recip_hp};
      8'h15: register_value = {8'd0, held_recip_pp};
      8'h16: register_value = {8'd0, held_recip_ph};
      8'h17: register_value = {16'd0, held_out_recip_hp};
      8'h18: register_value = {16'd0, held_out_recip_pp};
      8'h19: register_value = {16'd0, held_out_recip_ph};
      8'h1A: register_value = {16'd0, held_rate_scale};
      8'h1B: register_value = {22'd0, held_delay_pairs, 1'b1};
      8'h1C: register_value = {16'd0, held_drain_timeout};
      default: register_known = 1'b0;
    endcase
  end

  // access rules
  assign read_only = history_area || (register_area && (word == 8'h00 || word == 8'h02));
  assign is_ctrl = register_area && word == 8'h01;
  assign is_config = register_area && register_known && word[7:3] != 5'd0;
  assign history_access = access && !apb_pwrite && history_area;

  assign access_error = !(history_area || (register_area && register_known))
                        || (apb_pwrite && read_only)
                        || (apb_pwrite && (is_config || is_ctrl) && loading)
                        || (apb_pwrite && is_ctrl && apb_pwdata[8] && clk_reset)
                        || (history_access && clk_reset);

  // registered response
  // the APB budgets leave no time for a path from an APB input to an APB output, so the response is
  // decided in the setup phase (or in each waiting cycle) and registered; it is held low in reset
  logic respond;
  logic response_error;

  assign respond = apb_psel && !(apb_penable && apb_pready)
                   && (!(history_area && !apb_pwrite) || access_error || history_ready);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      response_error <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= respond;
      response_error <= respond && access_error;
      apb_prdata <= respond && !apb_pwrite && !access_error ? (history_area ? history_value : register_value)
                                                            : 32'd0;
    end
  end

  assign apb_pslverr = apb_pready && response_error;

  assign write_done = apb_pready && apb_penable && apb_pwrite && !response_error;
  assign load_write = write_done && is_ctrl && apb_pwdata[8];

  // register writes
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ctrl_restart <= 1'b0;
      held_nco_freq <= 48'd0;
      held_nco_rate <= 24'd0;
      held_step_nom <= 29'h1800000;
      held_timing_kp <= 5'd16;
      held_timing_ki <= 5'd20;
      held_frame_slots <= 9'd360;
      held_scramble_x0 <= 18'h00001;
      held_scramble_x1 <= 18'h01008;
      held_pls_code <= 64'd0;
      held_sof_threshold <= 5'd22;
      held_lock_frames <= 4'd2;
      held_unlock_frames <= 4'd3;
      held_fll_kp <= 6'd4;
      held_fll_ki <= 6'd12;
      held_recip_hp <= 24'd0;
      held_recip_pp <= 24'd0;
      held_recip_ph <= 24'd0;
      held_out_recip_hp <= 16'd0;
      held_out_recip_pp <= 16'd0;
      held_out_recip_ph <= 16'd0;
      held_rate_scale <= 16'd0;
      held_delay_pairs <= 9'd400;
      held_drain_timeout <= 16'd256;
    end else if (copy_dropped) begin
      ctrl_restart <= 1'b0;
      held_nco_freq <= 48'd0;
      held_nco_rate <= 24'd0;
      held_step_nom <= 29'h1800000;
      held_timing_kp <= 5'd16;
      held_timing_ki <= 5'd20;
      held_frame_slots <= 9'd360;
      held_scramble_x0 <= 18'h00001;
      held_scramble_x1 <= 18'h01008;
      held_pls_code <= 64'd0;
      held_sof_threshold <= 5'd22;
      held_lock_frames <= 4'd2;
      held_unlock_frames <= 4'd3;
      held_fll_kp <= 6'd4;
      held_fll_ki <= 6'd12;
      held_recip_hp <= 24'd0;
      held_recip_pp <= 24'd0;
      held_recip_ph <= 24'd0;
      held_out_recip_hp <= 16'd0;
      held_out_recip_pp <= 16'd0;
      held_out_recip_ph <= 16'd0;
      held_rate_scale <= 16'd0;
      held_delay_pairs <= 9'd400;
      held_drain_timeout <= 16'd256;
    end else if (restore_copy) begin
      ctrl_restart <= taken_restart;
      held_nco_freq <= nco_freq;
      held_nco_rate <= nco_rate;
      held_step_nom <= step_nom;
      held_timing_kp <= timing_kp;
      held_timing_ki <= timing_ki;
      held_frame_slots <= frame_slots;
      held_scramble_x0 <= scramble_x0;
      held_scramble_x1 <= scramble_x1;
      held_pls_code <= pls_code;
      held_sof_threshold <= sof_threshold;
      held_lock_frames <= lock_frames;
      held_unlock_frames <= unlock_frames;
      held_fll_kp <= fll_kp;
      held_fll_ki <= fll_ki;
      held_recip_hp <= recip_hp;
      held_recip_pp <= recip_pp;
      held_recip_ph <= recip_ph;
      held_out_recip_hp <= out_recip_hp;
      held_out_recip_pp <= out_recip_pp;
      held_out_recip_ph <= out_recip_ph;
      held_rate_scale <= rate_scale;
      held_delay_pairs <= delay_pairs[9:1];
      held_drain_timeout <= drain_timeout;
    end else if (write_done && word != 8'h03 && word != 8'h04) begin
      case (word)
        8'h01: ctrl_restart <= apb_pwdata[0];
        8'h08: held_nco_freq[31:0] <= apb_pwdata;
        8'h09: held_nco_freq[47:32] <= apb_pwdata[15:0];
        8'h0A: held_nco_rate <= apb_pwdata[23:0];
        8'h0B: held_step_nom <= apb_pwdata[28:0];
        8'h0C: begin
          held_timing_kp <= apb_pwdata[4:0];
          held_timing_ki <= apb_pwdata[12:8];
        end
        8'h0D: held_frame_slots <= apb_pwdata[8:0];
        8'h0E: held_scramble_x0 <= apb_pwdata[17:0];
        8'h0F: held_scramble_x1 <= apb_pwdata[17:0];
        8'h10: held_pls_code[31:0] <= apb_pwdata;
        8'h11: held_pls_code[63:32] <= apb_pwdata;
        8'h12: begin
          held_sof_threshold <= apb_pwdata[4:0];
          held_lock_frames <= apb_pwdata[11:8];
          held_unlock_frames <= apb_pwdata[19:16];
        end
        8'h13: begin
          held_fll_kp <= apb_pwdata[5:0];
          held_fll_ki <= apb_pwdata[13:8];
        end
        8'h14: held_recip_hp <= apb_pwdata[23:0];
        8'h15: held_recip_pp <= apb_pwdata[23:0];
        8'h16: held_recip_ph <= apb_pwdata[23:0];
        8'h17: held_out_recip_hp <= apb_pwdata[15:0];
        8'h18: held_out_recip_pp <= apb_pwdata[15:0];
        8'h19: held_out_recip_ph <= apb_pwdata[15:0];
        8'h1A: held_rate_scale <= apb_pwdata[15:0];
        8'h1B: held_delay_pairs <= apb_pwdata[9:1];
        default: held_drain_timeout <= apb_pwdata[15:0];
      endcase
    end
  end

  // load busy from reset, a load write or the end of a clk reset until the load has returned
  // the first handshake after presetn is a restore, which copies the clk side's values back
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      load_busy <= 1'b1;
      restore_owed <= 1'b1;
    end else begin
      if (load_write || (clk_reset_seen && !clk_reset)) begin
        load_busy <= 1'b1;
      end else if ((load_done && !restore_owed) || restore_done) begin
        load_busy <= 1'b0;
      end
      if (restore_done) begin
        restore_owed <= 1'b0;
      end
    end
  end

  // the automatic load is busy from the cycle in which CLK_RESET falls
  assign loading = load_busy || (clk_reset_seen && !clk_reset);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      clk_reset_seen <= 1'b1;
    end else begin
      clk_reset_seen <= clk_reset;
    end
  end

  // restore copy
  // rst_n clears the clk side's registers asynchronously, so the copy stands only if the clk reset has
  // not shown up three cycles after it. Otherwise the register file returns to its reset values, which
  // the automatic load after the clk reset then takes.
  assign restore_copy = load_done && restore_owed && !copy_checking;
  assign restore_done = copy_checking && copy_count == 2'd2 && !clk_reset;
  assign copy_dropped = copy_checking && clk_reset;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      copy_checking <= 1'b0;
      copy_count <= 2'd0;
    end else if (clk_reset) begin
      copy_checking <= 1'b0;
      copy_count <= 2'd0;
    end else if (restore_copy) begin
      copy_checking <= 1'b1;
      copy_count <= 2'd0;
    end else if (copy_checking) begin
      copy_checking <= copy_count != 2'd2;
      copy_count <= copy_count + 2'd1;
    end
  end

  // lock interrupt
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq_enable <= 2'd0;
      irq_status <= 2'd0;
      irq_lock <= 1'b0;
    end else begin
      if (write_done && word == 8'h04) begin
        irq_enable <= apb_pwdata[1:0];
      end
      if (write_done && word == 8'h03) begin
        irq_status <= irq_status & ~apb_pwdata[1:0];
      end
      if (status_take) begin
        if (status_word[13:12] != gained_last) begin
          irq_status[0] <= 1'b1;
        end
        if (status_word[15:14] != lost_last) begin
          irq_status[1] <= 1'b1;
        end
      end
      irq_lock <= |(irq_status & irq_enable);
    end
  end

  // clk reset state, stretched on the clk side and taken here as data
  sync_bit u_clk_running_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (clk_running),
    .q     (clk_ready)
  );

  assign clk_reset = !clk_ready;

  // load handshake
  sync_bit u_load_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (load_acknowledge),
    .q     (load_acknowledge_sync)
  );

  assign load_done = load_release && !load_acknowledge_sync && !clk_reset;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      load_request <= 1'b0;
      load_release <= 1'b0;
    end else if (clk_reset) begin
      load_request <= 1'b0;
      load_release <= 1'b0;
    end else if (load_request && load_acknowledge_sync) begin
      load_request <= 1'b0;
      load_release <= 1'b1;
    end else if (load_done) begin
      load_release <= 1'b0;
    end else if (load_busy && !load_release && !load_acknowledge_sync && !copy_checking) begin
      load_request <= 1'b1;
    end
  end

  // history read handshake
  sync_bit u_history_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (history_acknowledge),
    .q     (history_acknowledge_sync)
  );

  assign history_start = history_access && !access_error && !history_request_pclk && !history_release
                         && !history_ready && !history_acknowledge_sync;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      history_request_pclk <= 1'b0;
      history_release <= 1'b0;
      history_ready <= 1'b0;
    end else if (clk_reset) begin
      history_request_pclk <= 1'b0;
      history_release <= 1'b0;
      history_ready <= 1'b0;
    end else begin
      if (history_request_pclk && history_acknowledge_sync) begin
        history_request_pclk <= 1'b0;
        history_release <= 1'b1;
      end else if (history_release && !history_acknowledge_sync) begin
        history_release <= 1'b0;
      end else if (history_start) begin
        history_request_pclk <= 1'b1;
      end
      history_ready <= (history_request_pclk && history_acknowledge_sync) || (history_ready && !apb_pready);
    end
  end

  always_ff @(posedge pclk) begin
    if (history_start) begin
      held_history_track <= apb_paddr[11];
      held_history_address <= word;
    end
    if (history_request_pclk && history_acknowledge_sync) begin
      history_value <= history_word;
    end
  end

  // status snapshots
  sync_bit u_status_request_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (status_request),
    .q     (status_request_sync)
  );

  assign status_take = status_request_sync && !status_acknowledge && !clk_reset;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      status_acknowledge <= 1'b0;
      status_lock_state <= 2'd0;
      status_output_active <= 1'b0;
      status_draining <= 1'b0;
      status_ref_count <= 8'd0;
      gained_last <= 2'd0;
      lost_last <= 2'd0;
    end else if (clk_reset) begin
      status_acknowledge <= 1'b0;
      status_lock_state <= 2'd0;
      status_output_active <= 1'b0;
      status_draining <= 1'b0;
      status_ref_count <= 8'd0;
      gained_last <= 2'd0;
      lost_last <= 2'd0;
    end else if (status_take) begin
      status_acknowledge <= 1'b1;
      status_lock_state <= status_word[1:0];
      status_output_active <= status_word[2];
      status_draining <= status_word[3];
      status_ref_count <= status_word[11:4];
      gained_last <= status_word[13:12];
      lost_last <= status_word[15:14];
    end else if (!status_request_sync) begin
      status_acknowledge <= 1'b0;
    end
  end

  apb_clk_side u_clk_side (
    .clk                     (clk),
    .config_clk              (config_clk),
    .rst_n                   (rst_n),
    .pclk_rst_n              (presetn),
    .clk_running             (clk_running),
    .pclk_load_request       (load_request),
    .held_restore            (restore_owed),
    .held_restart            (ctrl_restart),
    .held_nco_freq           (held_nco_freq),
    .held_nco_rate           (held_nco_rate),
    .held_step_nom           (held_step_nom),
    .held_timing_kp          (held_timing_kp),
    .held_timing_ki          (held_timing_ki),
    .held_frame_slots        (held_frame_slots),
    .held_scramble_x0        (held_scramble_x0),
    .held_scramble_x1        (held_scramble_x1),
    .held_pls_code           (held_pls_code),
    .held_sof_threshold      (held_sof_threshold),
    .held_lock_frames        (held_lock_frames),
    .held_unlock_frames      (held_unlock_frames),
    .held_fll_kp             (held_fll_kp),
    .held_fll_ki             (held_fll_ki),
    .held_recip_hp           (held_recip_hp),
    .held_recip_pp           (held_recip_pp),
    .held_recip_ph           (held_recip_ph),
    .held_out_recip_hp       (held_out_recip_hp),
    .held_out_recip_pp       (held_out_recip_pp),
    .held_out_recip_ph       (held_out_recip_ph),
    .held_rate_scale         (held_rate_scale),
    .held_delay_pairs        ({held_delay_pairs, 1'b1}),
    .held_drain_timeout      (held_drain_timeout),
    .load_acknowledge        (load_acknowledge),
    .pclk_history_request    (history_request_pclk),
    .held_history_track      (held_history_track),
    .held_history_address    (held_history_address),
    .history_acknowledge     (history_acknowledge),
    .history_word            (history_word),
    .status_request          (status_request),
    .status_word             (status_word),
    .pclk_status_acknowledge (status_acknowledge),
    .nco_freq                (nco_freq),
    .nco_rate                (nco_rate),
    .step_nom                (step_nom),
    .timing_kp               (timing_kp),
    .timing_ki               (timing_ki),
    .frame_slots             (frame_slots),
    .scramble_x0             (scramble_x0),
    .scramble_x1             (scramble_x1),
    .pls_code                (pls_code),
    .sof_threshold           (sof_threshold),
    .lock_frames             (lock_frames),
    .unlock_frames           (unlock_frames),
    .fll_kp                  (fll_kp),
    .fll_ki                  (fll_ki),
    .recip_hp                (recip_hp),
    .recip_pp                (recip_pp),
    .recip_ph                (recip_ph),
    .out_recip_hp            (out_recip_hp),
    .out_recip_pp            (out_recip_pp),
    .out_recip_ph            (out_recip_ph),
    .rate_scale              (rate_scale),
    .delay_pairs             (delay_pairs),
    .drain_timeout           (drain_timeout),
    .timing_kp_next          (timing_kp_next),
    .timing_ki_next          (timing_ki_next),
    .fll_kp_next             (fll_kp_next),
    .fll_ki_next             (fll_ki_next),
    .recip_hp_next           (recip_hp_next),
    .recip_pp_next           (recip_pp_next),
    .recip_ph_next           (recip_ph_next),
    .rate_scale_next         (rate_scale_next),
    .load                    (load),
    .restart                 (restart),
    .taken_restart           (taken_restart),
    .load_pending            (load_pending),
    .history_pending         (history_pending),
    .history_request         (history_request),
    .history_track           (history_track),
    .history_address         (history_address),
    .history_done            (history_done),
    .history_data            (history_data),
    .lock_state              (lock_state),
    .lock_gained             (lock_gained),
    .lock_lost               (lock_lost),
    .output_active           (output_active),
    .draining                (draining),
    .ref_count               (ref_count)
  );

endmodule
