`timescale 1ns / 1ps

module kanun_demod_tb;

  localparam int LANES = 3;
  localparam int INPUT_DEPTH = 1 << 19;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int REF_DEPTH = 1 << 13;
  localparam int EVENT_DEPTH = 1 << 10;
  localparam int CONFIG_DEPTH = 1 << 8;
  localparam int META_DEPTH = 1 << 6;
  localparam int RACE_DEPTH = 16;
  localparam int TRACE_DEPTH = 64;

  localparam real PCLK_PERIOD = 40.0;
  localparam real PCLK_PHASE = 7.3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_CONFIG_FIRST = 12'h020;
  localparam logic [11:0] ADDR_CONFIG_LAST = 12'h070;
  localparam logic [11:0] ADDR_DELAY_PAIRS = 12'h06C;
  localparam logic [11:0] ADDR_DRAIN_TIMEOUT = 12'h070;
  localparam logic [11:0] ADDR_HIST_CORR = 12'h400;
  localparam logic [11:0] ADDR_HIST_TRACK = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4B44_0000 | LANES;
  localparam logic [31:0] CTRL_RESTART = 32'h0000_0001;
  localparam logic [31:0] CTRL_LOAD = 32'h0000_0100;

  localparam int LOCK_GAINED = 1;
  localparam int LOCK_LOST = 2;

  typedef enum int {
    OUTPUT_IGNORE,
    OUTPUT_SILENT,
    OUTPUT_CHECK
  } output_mode_t;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [16*LANES-1:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [47:0] m_axis_tdata;
  logic [3:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq_lock;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  kanun_demod dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq_lock      (irq_lock),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // case files
  logic [67:0]  input_words [0:INPUT_DEPTH-1];
  logic [51:0]  expect_words [0:EXPECT_DEPTH-1];
  logic [127:0] ref_words [0:REF_DEPTH-1];
  logic [31:0]  event_words [0:EVENT_DEPTH-1];
  logic [43:0]  config_words [0:CONFIG_DEPTH-1];
  logic [31:0]  meta_words [0:META_DEPTH-1];

  string test_name;
  string part_name;
  string case_name;
  int input_count;
  int expect_count;
  int ref_count;
  int event_count;
  int config_count;
  int meta_count;
  int input_beats;
  int case_drain_timeout;
  int case_delay_pairs;
  int case_flow_beats;

  // run state
  real clk_period;
  longint clk_count;
  longint pclk_count;
  longint cycle_zero;
  int unsigned error_count;
  int unsigned beat_errors;
  int unsigned max_errors;
  bit finishing;
  longint watchdog_limit;
  longint watchdog_end;

  bit stream_stop;
  bit stream_running;
  bit stream_started;
  int beats_sent;
  longint last_beat_cycle;
  real first_beat_ns;
  real last_beat_ns;

  output_mode_t output_mode;
  int out_index;
  real first_check_ns;
  real last_check_ns;
  longint previous_beat_clock;
  longint run_start_cycle;
  int run_length;
  int beats_before_run;
  real last_ns_before_run;
  bit draining_seen;
  bit input_paused;
  bit status_watch;
  bit status_watch_running;
  int status_reads;

  int unsigned stray_beats;
  longint stray_first_clock;
  longint sent_clock;
  logic [31:0] trace_word [0:TRACE_DEPTH-1];
  int trace_edge [0:TRACE_DEPTH-1];
  int trace_count;
  logic [31:0] edge_word [0:TRACE_DEPTH-1];
  bit edge_read [0:TRACE_DEPTH-1];

  bit irq_service_on;
  int irq_count;
  int irq_kind [0:EVENT_DEPTH-1];
  longint irq_cycle [0:EVENT_DEPTH-1];

  logic [31:0] register_shadow [0:31];
  logic [31:0] loaded_shadow [0:31];

  logic [31:0] corr_image [0:255];
  logic [31:0] track_image [0:255];
  bit corr_written [0:255];
  bit track_written [0:255];
  bit corr_wanted [0:255];
  bit track_wanted [0:255];

  logic [31:0] pending_data;
  bit pending_error;
  bit pending_done;
  real pending_done_ns;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.5;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The pclk phase keeps its edges away from clk edges for the 12.5 ns period.
  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial clk_count = 0;

  always @(posedge clk)
    clk_count++;

  initial pclk_count = 0;

  always @(posedge pclk)
    pclk_count++;

  function automatic longint case_cycle();
    return clk_count - cycle_zero;
  endfunction

  // verdict
  function automatic string run_label();
    if (part_name == "")
      return test_name;
    return {test_name, ", part ", part_name};
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    error_count += u_apb.prdata_errors;
    $display("FIGURE cycles %0d", clk_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, run_label());
    $finish;
  endtask

  // watchdog
  always @(posedge clk) begin
    if (watchdog_limit > 0 && clk_count >= watchdog_end) begin
      $display("BENCH FAIL: watchdog after %0d cycles in run %s", watchdog_limit, run_label());
      $finish;
    end
  end

  task automatic fail(input string message);
    error_count++;
    if (error_count - beat_errors <= 30)
      $display("error: %s (case cycle %0d, %0.1f ns)", message, case_cycle(), $realtime);
    if (error_count >= max_errors)
      finish_run();
  endtask

  task automatic fail_beat(input string message);
    beat_errors++;
    if (beat_errors <= 10)
      $display("error: %s (case cycle %0d, %0.1f ns)", message, case_cycle(), $realtime);
    error_count++;
    if (error_count >= max_errors)
      finish_run();
  endtask

  task automatic fatal(input string message);
    error_count++;
    $display("error: %s (case cycle %0d, %0.1f ns)", message, case_cycle(), $realtime);
    finish_run();
  endtask

  // register map
  function automatic bit is_config(input logic [11:0] address);
    return address >= ADDR_CONFIG_FIRST && address <= ADDR_CONFIG_LAST && address[1:0] == 2'b00;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      12'h004: return 32'h0000_0001;
      12'h010: return 32'h0000_0003;
      12'h020: return 32'hFFFF_FFFF;
      12'h024: return 32'h0000_FFFF;
      12'h028: return 32'h00FF_FFFF;
      12'h02C: return 32'h1FFF_FFFF;
      12'h030: return 32'h0000_1F1F;
      12'h034: return 32'h0000_01FF;
      12'h038: return 32'h0003_FFFF;
      12'h03C: return 32'h0003_FFFF;
      12'h040: return 32'hFFFF_FFFF;
      12'h044: return 32'hFFFF_FFFF;
      12'h048: return 32'h000F_0F1F;
      12'h04C: return 32'h0000_3F3F;
      12'h050: return 32'h00FF_FFFF;
      12'h054: return 32'h00FF_FFFF;
      12'h058: return 32'h00FF_FFFF;
      12'h05C: return 32'h0000_FFFF;
      12'h060: return 32'h0000_FFFF;
      12'h064: return 32'h0000_FFFF;
      12'h068: return 32'h0000_FFFF;
      12'h06C: return 32'h0000_03FF;
      12'h070: return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      12'h000: return ID_VALUE;
      12'h02C: return 32'h0180_0000;
      12'h030: return 32'h0000_1410;
      12'h034: return 32'd360;
      12'h038: return 32'h0000_0001;
      12'h03C: return 32'h0000_1008;
      12'h048: return 32'h0003_0216;
      12'h04C: return 32'h0000_0C04;
      12'h06C: return 32'd801;
      12'h070: return 32'd256;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] readback(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] forced;
    forced = ({address[11:2], 2'b00} == ADDR_DELAY_PAIRS) ? 32'h1 : 32'h0;
    return (value & field_mask(address)) | forced;
  endfunction

  function automatic bit is_read_write(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return is_config(word) || word == ADDR_CTRL || word == ADDR_IRQ_ENABLE;
  endfunction

  task automatic reset_shadow();
    for (int i = 0; i < 32; i++)
      register_shadow[i] = reset_value(12'(4 * i));
  endtask

  // case loading
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("case file %s is missing", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "config.hex"});
    require_file({folder, "input.hex"});
    require_file({folder, "expect.hex"});
    require_file({folder, "refs.hex"});
    require_file({folder, "events.hex"});
    require_file({folder, "meta.hex"});

    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "input.hex"}, input_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    $readmemh({folder, "refs.hex"}, ref_words);
    $readmemh({folder, "events.hex"}, event_words);
    $readmemh({folder, "meta.hex"}, meta_words);

    config_count = int'(config_words[0]);
    input_count = int'(input_words[0]);
    expect_count = int'(expect_words[0]);
    ref_count = int'(ref_words[0]);
    event_count = int'(event_words[0]);
    meta_count = int'(meta_words[0]);
    if (config_count < 0 || config_count >= CONFIG_DEPTH || input_count <= 0 || input_count >= INPUT_DEPTH
        || expect_count < 0 || expect_count >= EXPECT_DEPTH || ref_count < 0 || ref_count >= REF_DEPTH
        || event_count < 0 || event_count >= EVENT_DEPTH || meta_count < 15 || meta_count >= META_DEPTH)
      fatal($sformatf("case %s has a record count out of range", name));

    if (meta_words[1] != 32'(input_count) || meta_words[2] != 32'(expect_count))
      fail($sformatf("meta.hex gives %0d input cycles and %0d beats, the files hold %0d and %0d",
                     meta_words[1], meta_words[2], input_count, expect_count));

    input_beats = 0;
    for (int i = 0; i < input_count; i++) begin
      if (input_words[i + 1][64])
        input_beats++;
    end

    case_drain_timeout = 256;
    for (int i = 1; i <= config_count; i++) begin
      if (config_words[i][43:32] == ADDR_DRAIN_TIMEOUT)
        case_drain_timeout = int'(config_words[i][15:0]);
    end

    $display("case %s: %0d input cycles (%0d beats), %0d output beats, %0d references, %0d lock events",
             name, input_count, input_beats, expect_count, ref_count, event_count);
    case_delay_pairs = int'(meta_words[13]);
    case_flow_beats = int'(meta_words[15]);

    $display("case %s: the model counted %0d symbols and %0d interpolants on %0d lanes",
             name, meta_words[4], meta_words[5], meta_words[3]);
    $display("case %s: %0d output beats leave before the last drain starts, DELAY_PAIRS %0d", name, case_flow_beats,
             case_delay_pairs);
  endtask

  // Each case gets its own watchdog, counted from its load, because the reset run loads one case after another.
  task automatic use_case(input string name);
    output_mode = OUTPUT_IGNORE;
    stop_traffic();
    case_name = name;
    load_case(name);
    watchdog_limit = 4 * longint'(input_count) + 80000;
    watchdog_end = clk_count + watchdog_limit;
  endtask

  function automatic int effective_drain_timeout(input int value);
    return (value < 48) ? 48 : value;
  endfunction

  function automatic int event_kind(input int index);
    return int'(event_words[index + 1][31:28]);
  endfunction

  function automatic longint event_cycle(input int index);
    return longint'(event_words[index + 1][27:0]);
  endfunction

  function automatic int first_event(input int kind);
    for (int i = 0; i < event_count; i++) begin
      if (event_kind(i) == kind)
        return i;
    end
    return -1;
  endfunction

  function automatic bit event_near(input longint cycle);
    for (int i = 0; i < event_count; i++) begin
      if (event_cycle(i) >= cycle - 800 && event_cycle(i) <= cycle + 100)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // sample stream
  task automatic drive_stream();
    beats_sent = 0;
    last_beat_cycle = -1;
    input_paused = 1'b0;
    for (int i = 0; i < input_count; i++) begin
      @(negedge clk);
      if (stream_stop)
        break;
      if (i == 0) begin
        cycle_zero = clk_count;
        stream_started = 1'b1;
      end
      s_axis_tvalid = input_words[i + 1][64];
      s_axis_tdata = input_words[i + 1][16*LANES-1:0];
      if (s_axis_tvalid) begin
        if (beats_sent == 0)
          first_beat_ns = $realtime;
        beats_sent++;
        last_beat_ns = $realtime;
        last_beat_cycle = i;
      end else if (beats_sent > 0 && i - last_beat_cycle >= 48) begin
        input_paused = 1'b1;
      end
    end
    if (!stream_stop)
      @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    stream_running = 1'b0;
  endtask

  task automatic start_traffic(input output_mode_t mode);
    out_index = 0;
    run_length = 0;
    previous_beat_clock = -16;
    draining_seen = 1'b0;
    status_reads = 0;
    stream_stop = 1'b0;
    stream_started = 1'b0;
    stream_running = 1'b1;
    output_mode = mode;
    fork
      drive_stream();
    join_none
    wait (stream_started);
    if (mode == OUTPUT_CHECK && status_watch) begin
      status_watch_running = 1'b1;
      fork
        status_monitor();
      join_none
    end else if (mode == OUTPUT_CHECK) begin
      fork
        status_probe();
      join_none
    end
  endtask

  // status during fill and flow
  task automatic status_probe();
    logic [31:0] status;
    int gained;
    while (stream_running && case_cycle() < 200)
      @(negedge clk);
    if (stream_running && out_index == 0) begin
      read_register(ADDR_STATUS, status);
      if (status[4])
        fail($sformatf("STATUS %h before the first output beat: OUTPUT_ACTIVE set", status));
    end
    while (stream_running && output_mode == OUTPUT_CHECK && out_index < 100)
      @(negedge clk);
    if (stream_running && output_mode == OUTPUT_CHECK) begin
      read_register(ADDR_STATUS, status);
      if (!status[4] || status[5])
        fail($sformatf("STATUS %h while beats flow: OUTPUT_ACTIVE clear or DRAINING set", status));
      gained = first_event(LOCK_GAINED);
      if (status[3:2] == 2'd2 && (gained < 0 || case_cycle() < event_cycle(gained)))
        fail($sformatf("STATUS %h: LOCK_STATE locked before the model gains lock", status));
    end
  endtask

  // status through a whole stream
  task automatic status_monitor();
    logic [31:0] status;
    logic [31:0] previous;
    bit error;
    bit flowing;
    int unsigned waits;
    int gained;
    previous = 32'h0;
    status_reads = 0;
    gained = first_event(LOCK_GAINED);
    while (status_watch) begin
      // Any access waiting for this edge takes the bus first, so the interrupt service and the checks of the run
      // wait for one STATUS read at most.
      @(negedge pclk);
      #2;
      if (u_apb.busy)
        continue;
      flowing = stream_running && !input_paused && out_index >= 100 && case_cycle() - last_beat_cycle < 40;
      u_apb.transfer(ADDR_STATUS, 1'b0, 32'h0, 1'b1, status, error, waits);
      status_reads++;
      if (error)
        fail("STATUS read ended with apb_pslverr");
      if (status[1:0] != 2'b00)
        fail($sformatf("STATUS %h during a stream: LOAD_BUSY or CLK_RESET set", status));
      if (status[4] && status[5])
        fail($sformatf("STATUS %h: OUTPUT_ACTIVE and DRAINING set together", status));
      if (previous[4] && !status[4] && !status[5])
        fail($sformatf("STATUS %h after %h: OUTPUT_ACTIVE fell without DRAINING", status, previous));
      if (status[4] && stream_running && case_cycle() < case_delay_pairs)
        fail($sformatf("STATUS %h in case cycle %0d: OUTPUT_ACTIVE before %0d pairs can have been written", status,
                       case_cycle(), case_delay_pairs));
      if (flowing && (!status[4] || status[5]))
        fail($sformatf("STATUS %h while beats flow: OUTPUT_ACTIVE clear or DRAINING set", status));
      if (status[3:2] == 2'd2 && (gained < 0 || case_cycle() < event_cycle(gained)))
        fail($sformatf("STATUS %h: LOCK_STATE locked before the model gains lock", status));
      previous = status;
    end
    status_watch_running = 1'b0;
  endtask

  task automatic stop_traffic();
    stream_stop = 1'b1;
    wait (!stream_running);
  endtask

  // symbol stream
  task automatic check_beat();
    logic [51:0] observed;
    logic [51:0] expected;
    if (clk_count - previous_beat_clock <= 3) begin
      run_length++;
    end else begin
      run_start_cycle = case_cycle();
      run_length = 1;
      beats_before_run = out_index;
      last_ns_before_run = last_check_ns;
    end
    previous_beat_clock = clk_count;

    observed = {m_axis_tuser, m_axis_tdata};
    if (out_index >= expect_count) begin
      fail_beat($sformatf("extra output beat %0d: tuser %h tdata %h", out_index, m_axis_tuser, m_axis_tdata));
    end else begin
      expected = expect_words[out_index + 1][51:0];
      if (observed !== expected)
        fail_beat($sformatf("output beat %0d: tuser %h tdata %h, expected tuser %h tdata %h", out_index,
                       observed[51:48], observed[47:0], expected[51:48], expected[47:0]));
    end
    if (out_index == 0)
      first_check_ns = $realtime;
    last_check_ns = $realtime;
    out_index++;
  endtask

  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1) begin
      if (output_mode == OUTPUT_IGNORE) begin
        if (stray_beats == 0)
          stray_first_clock = clk_count;
        stray_beats++;
      end
      case (output_mode)
        OUTPUT_SILENT:
          fail($sformatf("output beat tuser %h tdata %h while the output must stay idle", m_axis_tuser, m_axis_tdata));
        OUTPUT_CHECK: check_beat();
        default: ;
      endcase
    end
  end

  // register access
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int unsigned waits;
    u_apb.transfer(address, 1'b0, 32'h0, 1'b0, data, error, waits);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    int unsigned waits;
    u_apb.transfer(address, 1'b1, data, 1'b0, ignored, error, waits);
    if (!error && is_read_write(address))
      register_shadow[address[6:2]] = readback(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h ended with apb_pslverr", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of %h to %h ended with apb_pslverr", data, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_read_refused(input logic [11:0] address, input string why);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error)
      fail($sformatf("read of %h (%s) completed without apb_pslverr", address, why));
    if (data !== 32'h0)
      fail($sformatf("read of %h (%s) returned %h with apb_pslverr", address, why, data));
  endtask

  task automatic expect_write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
    bit error;
    apb_write(address, data, error);
    if (!error)
      fail($sformatf("write of %h to %h (%s) completed without apb_pslverr", data, address, why));
  endtask

  // The access starts at the falling edge after the load request, and a STATUS read right behind it shows that
  // LOAD_BUSY was still set.
  task automatic access_while_loading(input logic [11:0] address, input bit write, input logic [31:0] data,
                                      input bit refused, input string what);
    logic [31:0] read_data;
    logic [31:0] status;
    bit error;
    bit status_error;
    int unsigned waits;
    write_register(ADDR_CTRL, CTRL_LOAD);
    @(negedge pclk);
    u_apb.transfer(address, write, data, 1'b1, read_data, error, waits);
    @(negedge pclk);
    u_apb.transfer(ADDR_STATUS, 1'b0, 32'h0, 1'b1, status, status_error, waits);
    if (status_error || !status[0])
      fail($sformatf("%s: STATUS %h right after it, LOAD_BUSY already clear", what, status));
    if (error != refused)
      fail($sformatf("%s to %h while LOAD_BUSY: apb_pslverr is %b, expected %b", what, address, error, refused));
    if (!write && !error && read_data !== register_shadow[address[6:2]])
      fail($sformatf("%s while LOAD_BUSY returned %h, expected %h", what, read_data, register_shadow[address[6:2]]));
    if (write && !error && is_read_write(address))
      register_shadow[address[6:2]] = readback(address, data);
    wait_ready(what);
  endtask

  task automatic check_register_map(input string what);
    expect_register(ADDR_ID, ID_VALUE, what);
    expect_register(ADDR_CTRL, register_shadow[ADDR_CTRL[6:2]], what);
    expect_register(ADDR_IRQ_ENABLE, register_shadow[ADDR_IRQ_ENABLE[6:2]], what);
    for (int address = ADDR_CONFIG_FIRST; address <= ADDR_CONFIG_LAST; address += 4)
      expect_register(12'(address), register_shadow[address[6:2]], what);
  endtask

  task automatic wait_ready(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_register(ADDR_STATUS, status);
      if (!status[0] && !status[1])
        break;
      polls++;
      if (polls >= 1000)
        fatal($sformatf("%s: STATUS still %h after %0d polls", what, status, polls));
    end
  endtask

  // lock interrupt
  task automatic service_irq();
    logic [31:0] status;
    longint seen;
    seen = case_cycle();
    read_register(ADDR_IRQ_STATUS, status);
    status &= 32'h3;
    if (status == 32'h0) begin
      fail("irq_lock is high with IRQ_STATUS clear");
    end else if (status == 32'h3) begin
      fail("lock gained and lock lost are pending together");
    end else if (irq_count < EVENT_DEPTH) begin
      irq_kind[irq_count] = (status == 32'h1) ? LOCK_GAINED : LOCK_LOST;
      irq_cycle[irq_count] = seen;
      irq_count++;
    end
    write_register(ADDR_IRQ_STATUS, status);
    @(negedge pclk);
    @(negedge pclk);
    if (irq_lock !== 1'b0)
      fail("irq_lock still high two pclk cycles after IRQ_STATUS was cleared");
  endtask

  initial begin
    irq_service_on = 1'b0;
    irq_count = 0;
    forever begin
      @(negedge pclk);
      if (irq_service_on && irq_lock === 1'b1)
        service_irq();
    end
  end

  task automatic prepare_irq(input bit service, input logic [31:0] enable);
    irq_service_on = 1'b0;
    write_register(ADDR_IRQ_STATUS, 32'h3);
    write_register(ADDR_IRQ_ENABLE, enable);
    irq_count = 0;
    irq_service_on = service;
  endtask

  task automatic check_events();
    int count;
    count = (irq_count < event_count) ? irq_count : event_count;
    if (irq_count != event_count)
      fail($sformatf("%0d lock interrupts, the model has %0d lock events", irq_count, event_count));
    for (int i = 0; i < count; i++) begin
      $display("lock interrupt %0d: kind %0d seen in case cycle %0d, the model's event in cycle %0d", i, irq_kind[i],
               irq_cycle[i], event_cycle(i));
      if (irq_kind[i] != event_kind(i))
        fail($sformatf("lock interrupt %0d is of kind %0d, the model's event is of kind %0d", i, irq_kind[i],
                       event_kind(i)));
      if (irq_cycle[i] < event_cycle(i) || irq_cycle[i] > event_cycle(i) + 200)
        fail($sformatf("lock interrupt %0d seen in case cycle %0d, the model's event is in cycle %0d", i, irq_cycle[i],
                       event_cycle(i)));
    end
  endtask

  // resets
  task automatic power_up();
    irq_service_on = 1'b0;
    output_mode = OUTPUT_IGNORE;
    stop_traffic();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4)
      @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_shadow();
    wait_ready("power-up");
    output_mode = OUTPUT_SILENT;
  endtask

  task automatic pulse_clk_reset(input int cycles);
    @(negedge clk);
    #3;
    rst_n = 1'b0;
    output_mode = OUTPUT_SILENT;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic program_case();
    restore_case_values();
    write_register(ADDR_CTRL, CTRL_LOAD | CTRL_RESTART);
    wait_ready("case load");
  endtask

  // The clk side must keep the loaded values while the pclk copies differ, so every field is inverted, and
  // DELAY_PAIRS, whose inverse would act as 801, moves to the other end of its range.
  function automatic logic [31:0] other_value(input logic [11:0] address, input logic [31:0] value);
    if (address == ADDR_DELAY_PAIRS)
      return (value < 32'd901) ? 32'd1001 : 32'd801;
    return ~value & field_mask(address);
  endfunction

  task automatic hold_other_values();
    for (int i = 1; i <= config_count; i++)
      write_register(config_words[i][43:32], other_value(config_words[i][43:32], config_words[i][31:0]));
    check_register_map("values held without a load");
  endtask

  task automatic restore_case_values();
    for (int i = 1; i <= config_count; i++)
      write_register(config_words[i][43:32], config_words[i][31:0]);
  endtask

  task automatic launch_pending_read(input logic [11:0] address);
    wait (!u_apb.busy);
    pending_done = 1'b0;
    fork
      begin
        logic [31:0] data;
        bit error;
        int unsigned waits;
        u_apb.transfer(address, 1'b0, 32'h0, 1'b0, data, error, waits);
        pending_data = data;
        pending_error = error;
        pending_done = 1'b1;
        pending_done_ns = $realtime;
      end
    join_none
    wait (u_apb.access_pending);
  endtask

  task automatic check_pending_read(input string what);
    wait (pending_done);
    if (!pending_error)
      fail($sformatf("history read pending at %s completed without apb_pslverr", what));
    if (pending_data !== 32'h0)
      fail($sformatf("history read pending at %s returned %h", what, pending_data));
  endtask

  // The reset state reaches the pclk side through two stages and the response is registered, so the access ends
  // by the fourth pclk edge after the reset falls.
  task automatic check_pending_time(input real fell_ns, input string what);
    wait (pending_done);
    $display("%s: pending history read ended %0.1f ns after the reset fell", what, pending_done_ns - fell_ns);
    if (pending_done_ns - fell_ns > 4.0 * PCLK_PERIOD)
      fail($sformatf("history read pending at %s ended %0.1f ns after the reset fell, the bound is %0.1f ns", what,
                     pending_done_ns - fell_ns, 4.0 * PCLK_PERIOD));
  endtask

  // The clk side holds its reset state for 16 cycles after its synchronizer releases, and the pclk synchronizer
  // adds at least one more pclk period, so a STATUS read judged before then must still show CLK_RESET.
  task automatic follow_clk_reset(input real rose_ns, input string what);
    logic [31:0] status;
    bit error;
    bit cleared;
    int unsigned waits;
    int polls;
    int reset_reads;
    real judged_ns;
    real earliest_ns;
    cleared = 1'b0;
    reset_reads = 0;
    earliest_ns = rose_ns + 16.0 * clk_period + PCLK_PERIOD;
    for (polls = 0; polls < 1000; polls++) begin
      @(negedge pclk);
      #2;
      u_apb.transfer(ADDR_STATUS, 1'b0, 32'h0, 1'b1, status, error, waits);
      judged_ns = u_apb.setup_edge_ns;
      if (error)
        fail($sformatf("%s: STATUS read ended with apb_pslverr", what));
      if (status[1]) begin
        reset_reads++;
        if (cleared)
          fail($sformatf("%s: STATUS %h, CLK_RESET set again after it had cleared", what, status));
        if (status[15:2] != 14'h0)
          fail($sformatf("%s: STATUS %h with CLK_RESET set: status fields not zero", what, status));
      end else begin
        if (judged_ns <= earliest_ns)
          fail($sformatf("%s: STATUS %h judged %0.1f ns after rst_n rose, CLK_RESET clear before %0.1f ns", what,
                         status, judged_ns - rose_ns, earliest_ns - rose_ns));
        cleared = 1'b1;
        if (!status[0])
          break;
      end
    end
    if (polls >= 1000)
      fatal($sformatf("%s: STATUS still %h after %0d polls", what, status, polls));
    if (reset_reads == 0)
      fail($sformatf("%s: STATUS.CLK_RESET never read 1 after rst_n rose", what));
    $display("%s: CLK_RESET read 1 in %0d STATUS reads after rst_n rose, the load ended %0.1f ns after it", what,
             reset_reads, judged_ns - rose_ns);
  endtask

  // STATUS reads back to back from the end of a presetn pulse
  task automatic follow_restore(input string what);
    logic [31:0] status;
    bit error;
    int unsigned waits;
    int polls;
    int busy_reads;
    busy_reads = 0;
    for (polls = 0; polls < 1000; polls++) begin
      @(negedge pclk);
      #2;
      u_apb.transfer(ADDR_STATUS, 1'b0, 32'h0, 1'b1, status, error, waits);
      if (error)
        fail($sformatf("%s: STATUS read ended with apb_pslverr", what));
      if (status[1])
        fail($sformatf("%s: STATUS %h, CLK_RESET set after the first two cycles out of presetn", what, status));
      if (!status[0])
        break;
      busy_reads++;
    end
    if (polls >= 1000)
      fatal($sformatf("%s: LOAD_BUSY still set after %0d polls", what, polls));
    if (busy_reads == 0)
      fail($sformatf("%s: LOAD_BUSY clear in the first STATUS read out of reset", what));
    $display("%s: LOAD_BUSY read 1 in %0d STATUS reads", what, busy_reads);
  endtask

  // The newest reference's words stay in place for another 128 references.
  task automatic check_reference_history(input string what);
    int newest;
    logic [7:0] m;
    newest = 0;
    for (int r = 1; r <= ref_count; r++) begin
      if (longint'(ref_words[r][127:104]) + 20 <= case_cycle())
        newest = r;
    end
    if (newest == 0) begin
      fail($sformatf("%s: case %s has no reference before case cycle %0d", what, case_name, case_cycle()));
      return;
    end
    m = ref_words[newest][103:96];
    expect_register(ADDR_HIST_CORR + 12'(4 * m), ref_words[newest][95:64], what);
    expect_register(ADDR_HIST_TRACK + 12'(8 * m[6:0]), ref_words[newest][63:32], what);
    expect_register(ADDR_HIST_TRACK + 12'(8 * m[6:0] + 4), ref_words[newest][31:0], what);
    $display("%s: history words of reference %0d read and compared", what, m);
  endtask

  task automatic wait_reset_point(input longint earliest, input longint latest);
    forever begin
      @(negedge clk);
      if (!stream_running || case_cycle() > latest)
        fatal($sformatf("case %s has no mid-traffic point for the reset between cycles %0d and %0d", case_name,
                        earliest, latest));
      if (out_index >= 64 && case_cycle() >= earliest && !event_near(case_cycle()))
        break;
    end
  endtask

  // history memories
  task automatic build_history_image(input int records);
    for (int i = 0; i < 256; i++) begin
      corr_written[i] = 1'b0;
      track_written[i] = 1'b0;
    end
    for (int r = 1; r <= records; r++) begin
      logic [7:0] m;
      m = ref_words[r][103:96];
      corr_image[m] = ref_words[r][95:64];
      corr_written[m] = 1'b1;
      track_image[{m[6:0], 1'b0}] = ref_words[r][63:32];
      track_image[{m[6:0], 1'b1}] = ref_words[r][31:0];
      track_written[{m[6:0], 1'b0}] = 1'b1;
      track_written[{m[6:0], 1'b1}] = 1'b1;
    end
  endtask

  task automatic check_history(input bit every_word);
    int words;
    int first;
    build_history_image(ref_count);
    for (int i = 0; i < 256; i++) begin
      corr_wanted[i] = every_word && corr_written[i];
      track_wanted[i] = every_word && track_written[i];
    end
    first = (ref_count > 128) ? ref_count - 127 : 1;
    for (int r = first; r <= ref_count; r++) begin
      logic [7:0] m;
      m = ref_words[r][103:96];
      corr_wanted[m] = 1'b1;
      track_wanted[{m[6:0], 1'b0}] = 1'b1;
      track_wanted[{m[6:0], 1'b1}] = 1'b1;
    end

    words = 0;
    for (int i = 0; i < 256; i++) begin
      logic [31:0] data;
      if (corr_wanted[i]) begin
        read_register(ADDR_HIST_CORR + 12'(4 * i), data);
        if (data !== corr_image[i])
          fail($sformatf("HIST_CORR[%0d] reads %h, expected %h", i, data, corr_image[i]));
        words++;
      end
    end
    for (int i = 0; i < 256; i++) begin
      logic [31:0] data;
      if (track_wanted[i]) begin
        read_register(ADDR_HIST_TRACK + 12'(4 * i), data);
        if (data !== track_image[i])
          fail($sformatf("HIST_TRACK[%0d] reads %h, expected %h", i, data, track_image[i]));
        words++;
      end
    end
    $display("history: %0d words read over APB and compared", words);
  endtask

  // end of a case
  task automatic wait_for_outputs(input int drain_timeout);
    longint deadline;
    logic [31:0] status;
    deadline = clk_count + longint'(drain_timeout) + 4 * 1024 + 2000;
    while (out_index < expect_count && clk_count < deadline) begin
      read_register(ADDR_STATUS, status);
      if (status[5])
        draining_seen = 1'b1;
      repeat (16)
        @(negedge clk);
    end
    if (out_index < expect_count)
      fail($sformatf("only %0d of %0d output beats arrived", out_index, expect_count));
  endtask

  task automatic check_drain(input int drain_timeout, input int delay_pairs);
    longint latency;
    int timeout;
    int flow_beats;
    timeout = effective_drain_timeout(drain_timeout);
    if (run_length < 64 || last_beat_cycle < 0)
      return;
    latency = run_start_cycle - last_beat_cycle;
    $display("final drain: %0d beats, starting %0d cycles after the last input beat (DRAIN_TIMEOUT %0d)", run_length,
             latency, timeout);

    // beats that leave while samples flow
    flow_beats = case_flow_beats - (delay_pairs - case_delay_pairs);
    if (beats_before_run != flow_beats)
      fail($sformatf("%0d output beats left before the final drain with DELAY_PAIRS %0d, the model gives %0d",
                     beats_before_run, delay_pairs, flow_beats));
    if (latency < timeout || latency > timeout + 64)
      fail($sformatf("final drain started %0d cycles after the last input beat with DRAIN_TIMEOUT %0d", latency,
                     timeout));
    if (run_length >= 200 && !draining_seen)
      fail("STATUS.DRAINING never read 1 during the final drain");
  endtask

  // first beat after the last pause long enough for a drain
  function automatic longint last_stream_start(input int drain_timeout);
    longint previous;
    longint start;
    previous = -1;
    start = 0;
    for (int i = 0; i < input_count; i++) begin
      if (input_words[i + 1][64]) begin
        if (previous >= 0 && i - previous - 1 >= effective_drain_timeout(drain_timeout))
          start = i;
        previous = i;
      end
    end
    return start;
  endfunction

  task automatic check_final_status(input int drain_timeout);
    logic [31:0] status;
    int last_gained;
    longint lock_cycle;
    longint count_from;
    int counted_refs;
    read_register(ADDR_STATUS, status);
    if (status[1:0] != 2'b00)
      fail($sformatf("STATUS %h after the case: LOAD_BUSY or CLK_RESET set", status));
    if (status[5])
      fail($sformatf("STATUS %h after the case: DRAINING still set", status));
    if (status[4])
      fail($sformatf("STATUS %h after the case: OUTPUT_ACTIVE set with no stream filled", status));

    last_gained = -1;
    for (int i = 0; i < event_count; i++) begin
      if (event_kind(i) == LOCK_GAINED)
        last_gained = i;
    end
    if (event_count > 0 && event_kind(event_count - 1) == LOCK_GAINED) begin
      if (status[3:2] != 2'd2)
        fail($sformatf("STATUS %h after the case: LOCK_STATE is not locked", status));
      lock_cycle = event_cycle(last_gained);
      count_from = last_stream_start(drain_timeout);
      if (lock_cycle > count_from)
        count_from = lock_cycle;
      counted_refs = 0;
      for (int r = 1; r <= ref_count; r++) begin
        if (longint'(ref_words[r][127:104]) >= count_from)
          counted_refs++;
      end
      if (status[15:8] != 8'(counted_refs))
        fail($sformatf("STATUS %h after the case: REF_COUNT should be %0d", status, counted_refs % 256));
    end else if (status[3:2] == 2'd2) begin
      fail($sformatf("STATUS %h after the case: LOCK_STATE is locked, the model ends unlocked", status));
    end
  endtask

  task automatic complete_case(input bit events, input bit history, input int drain_timeout, input int delay_pairs);
    wait (!stream_running);
    wait_for_outputs(drain_timeout);
    repeat (300)
      @(negedge clk);
    status_watch = 1'b0;
    wait (!status_watch_running);
    if (status_reads > 0)
      $display("status: %0d STATUS reads during the stream", status_reads);
    $display("output: %0d of %0d beats checked, %0d differ", out_index, expect_count, beat_errors);
    check_drain(drain_timeout, delay_pairs);
    check_final_status(drain_timeout);
    if (events)
      check_events();
    if (history)
      check_history(1'b0);
  endtask

  // runs
  task automatic run_case(input bit history);
    power_up();
    program_case();
    hold_other_values();
    prepare_irq(1'b1, 32'h3);
    status_watch = 1'b1;
    start_traffic(OUTPUT_CHECK);
    complete_case(1'b1, history, case_drain_timeout, case_delay_pairs);
    restore_case_values();
  endtask

  task automatic run_workload();
    logic [31:0] id;
    real input_msps;
    real output_mbd;
    run_case(1'b1);
    read_register(ADDR_ID, id);
    input_msps = real'(input_beats) * real'(LANES) * 1000.0 / (last_beat_ns - first_beat_ns);
    output_mbd = real'(out_index) * 2.0 * 1000.0 / (last_check_ns - first_check_ns);
    $display("output over every checked beat, final drain included: %0.3f MBd", output_mbd);

    // The final drain follows DRAIN_TIMEOUT idle cycles and then runs at one pair a cycle, so the sustained rate is
    // taken over the checked beats that leave while samples flow.
    if (run_length >= 64 && run_start_cycle > last_beat_cycle && beats_before_run > 1)
      output_mbd = real'(beats_before_run) * 2.0 * 1000.0 / (last_ns_before_run - first_check_ns);
    $display("FIGURE lanes %0d", id[7:0]);
    $display("FIGURE input_msps %0.3f", input_msps);
    $display("FIGURE output_mbd %0.3f", output_mbd);
  endtask

  task automatic run_idle();
    run_case(1'b0);
    repeat (200)
      @(negedge clk);
    check_history(1'b1);
    repeat (100)
      @(negedge clk);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (2000)
      @(negedge clk);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // The mid-traffic writes touch only DELAY_PAIRS and DRAIN_TIMEOUT, which leave the case's symbols unchanged, so the
  // replay still matches the model. Its drain start then shows which DRAIN_TIMEOUT the automatic load took.
  // A zero-delay simulation settles every synchronizer stage at once, so these runs show the order and the bounds of
  // the reset crossings but cannot show the metastable hazard that the synchronizers guard against.
  task automatic run_reset_clk();
    use_case("idle");
    for (int pass = 1; pass <= 2; pass++) begin
      int timeout;
      int delay;
      int prefix;
      real reset_fell_ns;
      real reset_rose_ns;
      logic [31:0] data;
      bit error;
      int unsigned waits;
      power_up();
      program_case();
      prepare_irq(1'b1, 32'h3);
      start_traffic(OUTPUT_CHECK);
      wait_reset_point(longint'(input_count) * 2 / 5, longint'(input_count) - 1000);

      if (pass == 1) begin
        timeout = 160;
        delay = case_delay_pairs;
        write_register(ADDR_DRAIN_TIMEOUT, 32'(timeout));
      end else begin
        timeout = 112;
        delay = 901;
        write_register(ADDR_DELAY_PAIRS, 32'(delay));
        write_register(ADDR_DRAIN_TIMEOUT, 32'd200);
      end
      irq_service_on = 1'b0;
      launch_pending_read(ADDR_HIST_CORR);

      @(negedge clk);
      #3;
      rst_n = 1'b0;
      reset_fell_ns = $realtime;
      output_mode = OUTPUT_SILENT;
      stream_stop = 1'b1;
      prefix = out_index;
      if (pending_done)
        fail("history read finished before rst_n fell");
      if (pass == 1) begin
        @(negedge clk);
        #0.5;
      end else begin
        repeat (40)
          @(negedge clk);
        for (int i = 0; i < 100 && !pending_done; i++)
          @(negedge clk);
        if (!pending_done)
          fail("history read still pending 140 cycles into the clk reset");
        check_pending_time(reset_fell_ns, "rst_n");

        // status during the clk reset
        read_register(ADDR_STATUS, data);
        if (!data[1] || data[15:2] != 14'h0)
          fail($sformatf("STATUS %h while rst_n is low: CLK_RESET clear or status fields not zero", data));
        write_register(ADDR_DRAIN_TIMEOUT, 32'(timeout));
        @(negedge clk);
        #0.5;
      end
      rst_n = 1'b1;
      reset_rose_ns = $realtime;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = (16*LANES)'(64'h7F80_817F_8001_7F7F);
      $display("reset_clk pass %0d: rst_n low for %0.1f ns after %0d checked beats", pass, $realtime - reset_fell_ns,
               prefix);

      fork
        begin
          @(negedge clk);
          #0.5;
          s_axis_tvalid = 1'b0;
          s_axis_tdata = '0;
        end
      join_none

      // first pclk cycle after rst_n
      @(negedge pclk);
      if (pass == 1) begin
        check_pending_read("a 10 ns rst_n pulse");
        check_pending_time(reset_fell_ns, "a 10 ns rst_n pulse");
      end else begin
        check_pending_read("rst_n");
        u_apb.transfer(ADDR_HIST_TRACK + 12'h004, 1'b0, 32'h0, 1'b1, data, error, waits);
        if (!error)
          fail("history read in the first pclk cycle after rst_n rose completed without apb_pslverr");
        if (data !== 32'h0)
          fail($sformatf("history read refused after rst_n returned %h", data));
      end

      follow_clk_reset(reset_rose_ns, $sformatf("reset_clk pass %0d", pass));
      check_register_map("after rst_n");
      expect_register(ADDR_IRQ_STATUS, 32'h0, "after rst_n");
      prepare_irq(1'b1, 32'h3);
      status_watch = 1'b1;
      start_traffic(OUTPUT_CHECK);
      complete_case(1'b1, 1'b1, timeout, delay);
    end
  endtask

  // The stream runs with values unlike the reset values wherever the case allows, so its beats still match the model
  // only if each presetn pulse restores the register file from the clk side and leaves the datapath alone.
  task automatic run_reset_apb();
    logic [31:0] data;
    bit error;
    int unsigned waits;
    int gained;
    int timeout;
    int delay;
    real released_ns;

    use_case("fll_step");

    // configuration unlike the reset values
    timeout = 320;
    delay = 1001;
    power_up();
    restore_case_values();
    write_register(ADDR_DELAY_PAIRS, 32'(delay));
    write_register(ADDR_DRAIN_TIMEOUT, 32'(timeout));
    write_register(ADDR_CTRL, CTRL_LOAD | CTRL_RESTART);
    wait_ready("case load");
    for (int address = ADDR_CONFIG_FIRST; address <= ADDR_CONFIG_LAST; address += 4) begin
      if (register_shadow[address[6:2]] == reset_value(12'(address)))
        $display("reset_apb: case %s needs register %h at its reset value %h", case_name, address,
                 register_shadow[address[6:2]]);
    end
    loaded_shadow = register_shadow;
    loaded_shadow[ADDR_IRQ_ENABLE[6:2]] = reset_value(ADDR_IRQ_ENABLE);
    prepare_irq(1'b0, 32'h1);
    start_traffic(OUTPUT_CHECK);

    gained = first_event(LOCK_GAINED);
    if (gained < 0)
      fatal($sformatf("case %s has no lock-gained event", case_name));
    wait_reset_point(event_cycle(gained) + 3000, longint'(input_count) - 6000);
    expect_register(ADDR_IRQ_STATUS, 32'h1, "before presetn");
    if (irq_lock !== 1'b1)
      fail("irq_lock low with LOCK_GAINED set and enabled");

    // presetn during a history read
    launch_pending_read(ADDR_HIST_TRACK);
    @(negedge pclk);
    presetn = 1'b0;
    $display("reset_apb: presetn fell after %0d checked beats", out_index);
    if (pending_done)
      fail("history read finished before presetn fell");
    @(negedge pclk);
    if (irq_lock !== 1'b0)
      fail("irq_lock still high during presetn");
    repeat (3)
      @(negedge pclk);
    if (apb_pready !== 1'b0)
      fail("apb_pready high during presetn");
    presetn = 1'b1;
    released_ns = $realtime;
    check_pending_read("presetn");
    $display("reset_apb: pending read ended %0.1f pclk cycles after presetn rose",
             (pending_done_ns - released_ns) / PCLK_PERIOD);
    if (pending_done_ns - released_ns > 4.0 * PCLK_PERIOD)
      fail("pending history read not completed within four pclk cycles of presetn rising");
    follow_restore("reset_apb, presetn during a history read");
    check_restored("after presetn during a history read");

    // first pclk cycle after presetn
    repeat (8)
      @(negedge pclk);
    presetn = 1'b0;
    repeat (3)
      @(negedge pclk);
    presetn = 1'b1;
    u_apb.transfer(ADDR_DRAIN_TIMEOUT, 1'b1, 32'h0000_0200, 1'b1, data, error, waits);
    if (waits == 0)
      fail("write in the first pclk cycle after presetn completed while the pclk domain was in reset");
    if (waits > 2)
      fail($sformatf("write in the first pclk cycle after presetn waited %0d pclk cycles", waits));
    if (!error)
      fail("configuration write in the first cycle out of presetn completed without apb_pslverr");
    $display("reset_apb: access after presetn waited %0d pclk cycles", waits);
    follow_restore("reset_apb, access in the first cycle");
    check_restored("after presetn");
    if (!stream_running)
      fail("the case ended before the checks after presetn");
    complete_case(1'b0, 1'b1, timeout, delay);

    // reprogram and replay
    restore_case_values();
    pulse_clk_reset(20);
    wait_ready("clk reset");
    check_register_map("after reprogramming and rst_n");
    prepare_irq(1'b1, 32'h3);
    status_watch = 1'b1;
    start_traffic(OUTPUT_CHECK);
    complete_case(1'b1, 1'b1, case_drain_timeout, case_delay_pairs);
  endtask

  // register file, interrupt and datapath after a restore
  task automatic check_restored(input string what);
    logic [31:0] status;
    register_shadow = loaded_shadow;
    check_register_map(what);
    for (int polls = 0; polls < 8; polls++) begin
      read_register(ADDR_STATUS, status);
      if (status[3:2] == 2'd2 && status[4])
        break;
    end
    if (status[1:0] != 2'b00 || status[3:2] != 2'd2 || !status[4] || status[5])
      fail($sformatf("%s: STATUS %h, expected locked and active with no load", what, status));
    expect_register(ADDR_IRQ_STATUS, 32'h0, what);
    if (irq_lock !== 1'b0)
      fail($sformatf("%s: irq_lock high", what));
    check_reference_history(what);
  endtask

  // An APB read of a history word that the datapath rewrites. The clk-side read cycle is not visible at the ports,
  // so a read that lands just before the write returns the old word, and one that meets or follows it the new word.
  task automatic history_race_reads();
    logic [11:0] race_address [0:RACE_DEPTH-1];
    logic [31:0] race_old [0:RACE_DEPTH-1];
    logic [31:0] race_new [0:RACE_DEPTH-1];
    longint race_cycle [0:RACE_DEPTH-1];
    int lead [0:RACE_DEPTH-1];
    int races;
    int newer;
    int older;
    longint previous;

    lead = '{12, 8, 10, 6, 14, 4, 9, 11, 7, 13, 5, 15, 3, 16, 2, 0};
    for (int i = 0; i < 256; i++) begin
      corr_written[i] = 1'b0;
      track_written[i] = 1'b0;
    end
    races = 0;
    previous = -100000;
    for (int r = 1; r <= ref_count; r++) begin
      logic [7:0] m;
      logic [7:0] slot;
      longint c0;
      m = ref_words[r][103:96];
      slot = {m[6:0], 1'b0};
      c0 = longint'(ref_words[r][127:104]);
      if (races < RACE_DEPTH && c0 > previous + 400) begin
        if (corr_written[m] && corr_image[m] != ref_words[r][95:64] && (races % 2 == 0 || !track_written[slot])) begin
          race_address[races] = ADDR_HIST_CORR + 12'(4 * m);
          race_old[races] = corr_image[m];
          race_new[races] = ref_words[r][95:64];
          race_cycle[races] = c0 + 1;
          races++;
          previous = c0;
        end else if (track_written[slot] && track_image[slot] != ref_words[r][63:32]) begin
          race_address[races] = ADDR_HIST_TRACK + 12'(4 * slot);
          race_old[races] = track_image[slot];
          race_new[races] = ref_words[r][63:32];
          race_cycle[races] = c0 + 10;
          races++;
          previous = c0;
        end
      end
      corr_image[m] = ref_words[r][95:64];
      corr_written[m] = 1'b1;
      track_image[slot] = ref_words[r][63:32];
      track_image[slot + 1] = ref_words[r][31:0];
      track_written[slot] = 1'b1;
      track_written[slot + 1] = 1'b1;
    end
    if (races == 0)
      fatal($sformatf("case %s rewrites no history word, so no read can meet a datapath write", case_name));

    newer = 0;
    older = 0;
    for (int k = 0; k < races; k++) begin
      logic [31:0] data;
      while (case_cycle() < race_cycle[k] - lead[k])
        @(negedge clk);
      read_register(race_address[k], data);
      if (data === race_new[k]) begin
        newer++;
        $display("history read of %h started %0d cycles before its rewrite: new word", race_address[k], lead[k]);
      end else if (data === race_old[k]) begin
        older++;
        $display("history read of %h started %0d cycles before its rewrite: old word", race_address[k], lead[k]);
      end else
        fail($sformatf("history read of %h during its rewrite returned %h, neither the old %h nor the new %h",
                       race_address[k], data, race_old[k], race_new[k]));
    end
    $display("history reads meeting a datapath write: %0d returned the new word, %0d the old", newer, older);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] kinds;
    bit error;

    // reset values and ID
    power_up();
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(12'h003, ID_VALUE, "ID with address bits 1:0 set");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the automatic load");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "reset value");
    check_register_map("reset value");

    // write and readback
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int address = ADDR_CONFIG_FIRST; address <= ADDR_CONFIG_LAST + 4; address += 4) begin
        logic [11:0] target;
        logic [31:0] value;
        target = (address > ADDR_CONFIG_LAST) ? ADDR_IRQ_ENABLE : 12'(address);
        case (pattern)
          0: value = 32'hFFFF_FFFF;
          1: value = 32'h9E37_79B9 * 32'(address + 1) ^ 32'h5A5A_A5A5;
          default: value = 32'h0;
        endcase
        write_register(target, value);
      end
      check_register_map($sformatf("readback of pattern %0d", pattern));
    end
    for (int address = ADDR_CONFIG_FIRST; address <= ADDR_CONFIG_LAST; address += 4)
      write_register(12'(address), reset_value(12'(address)));
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_DRAIN_TIMEOUT | 12'h002, 32'h0000_1234);
    expect_register(ADDR_DRAIN_TIMEOUT, 32'h0000_1234, "write with address bits 1:0 set");
    write_register(ADDR_DRAIN_TIMEOUT, 32'd256);
    write_register(ADDR_CTRL, CTRL_RESTART);
    expect_register(ADDR_CTRL, CTRL_RESTART, "CTRL.RESTART");
    write_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, "CTRL");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS with no event");

    // writes while LOAD_BUSY
    write_register(ADDR_CTRL, CTRL_LOAD);
    expect_write_refused(ADDR_DRAIN_TIMEOUT, 32'h0000_0300, "configuration write while LOAD_BUSY");
    read_register(ADDR_STATUS, data);
    if (data[0])
      expect_write_refused(ADDR_CTRL, CTRL_RESTART, "CTRL write while LOAD_BUSY");
    else
      $display("note: LOAD_BUSY cleared before a CTRL write could be tried");
    wait_ready("load without restart");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a load");
    expect_register(ADDR_DRAIN_TIMEOUT, 32'd256, "configuration write refused while LOAD_BUSY");

    // other offsets while LOAD_BUSY
    access_while_loading(ADDR_IRQ_ENABLE, 1'b1, 32'h2, 1'b0, "IRQ_ENABLE write");
    expect_register(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE written while LOAD_BUSY");
    access_while_loading(ADDR_IRQ_STATUS, 1'b1, 32'h3, 1'b0, "IRQ_STATUS write");
    access_while_loading(ADDR_ID, 1'b0, 32'h0, 1'b0, "ID read");
    access_while_loading(ADDR_IRQ_ENABLE, 1'b0, 32'h0, 1'b0, "IRQ_ENABLE read");
    access_while_loading(12'h014, 1'b1, 32'hFFFF_FFFF, 1'b1, "write of an unmapped offset");
    access_while_loading(12'h01C, 1'b0, 32'h0, 1'b1, "read of an unmapped offset");
    access_while_loading(12'h074, 1'b1, 32'hFFFF_FFFF, 1'b1, "write of an unmapped offset");
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // unmapped and read-only offsets
    begin
      logic [11:0] unmapped [0:15];
      unmapped = '{12'h014, 12'h018, 12'h01C, 12'h074, 12'h078, 12'h07C, 12'h080, 12'h0F0, 12'h100, 12'h204,
                   12'h3F8, 12'h3FC, 12'hC00, 12'hC04, 12'hE40, 12'hFFC};
      for (int i = 0; i < 16; i++) begin
        expect_read_refused(unmapped[i], "unmapped");
        expect_write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped");
      end
    end
    expect_write_refused(ADDR_ID, 32'h0, "ID is read-only");
    expect_write_refused(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS is read-only");
    expect_write_refused(ADDR_HIST_CORR, 32'hFFFF_FFFF, "HIST_CORR is read-only");
    expect_write_refused(ADDR_HIST_TRACK + 12'h3FC, 32'hFFFF_FFFF, "HIST_TRACK is read-only");
    expect_register(ADDR_ID, ID_VALUE, "ID after a refused write");
    check_register_map("after refused accesses");

    // requests during clk reset
    @(negedge clk);
    rst_n = 1'b0;
    for (int polls = 0; polls <= 20; polls++) begin
      read_register(ADDR_STATUS, data);
      if (data[1])
        break;
      if (polls == 20)
        fatal("STATUS.CLK_RESET not set while rst_n is low");
    end
    if (data[15:2] != 14'h0)
      fail($sformatf("STATUS %h during clk reset: status fields not zero", data));
    write_register(ADDR_DRAIN_TIMEOUT, 32'h0000_0155);
    expect_read_refused(ADDR_HIST_CORR + 12'h00C, "history read during clk reset");
    expect_read_refused(ADDR_HIST_TRACK + 12'h024, "history read during clk reset");
    expect_write_refused(ADDR_CTRL, CTRL_LOAD, "load during clk reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("clk reset");
    check_register_map("after a clk reset");

    // history reads during rewrites
    program_case();
    prepare_irq(1'b0, 32'h0);
    start_traffic(OUTPUT_CHECK);
    history_race_reads();
    complete_case(1'b0, 1'b1, case_drain_timeout, case_delay_pairs);

    // W1C and enables
    kinds = 32'h0;
    for (int i = 0; i < event_count; i++)
      kinds |= (event_kind(i) == LOCK_GAINED) ? 32'h1 : 32'h2;
    expect_register(ADDR_IRQ_STATUS, kinds, "IRQ_STATUS after the case");
    if (kinds != 32'h3)
      fatal($sformatf("case %s lacks a lock-gained or a lock-lost event", case_name));
    if (irq_lock !== 1'b0)
      fail("irq_lock high with IRQ_ENABLE clear");
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    repeat (2)
      @(negedge pclk);
    if (irq_lock !== 1'b1)
      fail("irq_lock low with LOCK_LOST set and enabled");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    expect_register(ADDR_IRQ_STATUS, 32'h2, "W1C of LOCK_GAINED");
    write_register(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, 32'h2, "W1C of nothing");
    if (irq_lock !== 1'b1)
      fail("irq_lock fell while LOCK_LOST stayed set");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
    repeat (2)
      @(negedge pclk);
    if (irq_lock !== 1'b0)
      fail("irq_lock high after LOCK_LOST was cleared");
    expect_register(ADDR_IRQ_STATUS, 32'h0, "W1C of LOCK_LOST");
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    repeat (2)
      @(negedge pclk);
    if (irq_lock !== 1'b0)
      fail("irq_lock high with IRQ_STATUS clear");
    expect_register(ADDR_ID, ID_VALUE, "ID");
  endtask

  // beats of the case's samples after the case has ended, one a cycle
  task automatic send_beats(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_words[(i % input_count) + 1][16*LANES-1:0];
      sent_clock = clk_count;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
  endtask

  task automatic stop_interrupts();
    irq_service_on = 1'b0;
    write_register(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  task automatic expect_stream_ended(input string what);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[5:4] != 2'b00)
      fail($sformatf("%s: STATUS %h, OUTPUT_ACTIVE or DRAINING still set", what, status));
  endtask

  // A pause of DRAIN_TIMEOUT - 1 idle cycles must keep the stream and one of exactly DRAIN_TIMEOUT cycles must end
  // it. The stream stays short of DELAY_PAIRS pairs, so its drain gives the first output beat.
  task automatic run_drain();
    int timeout;
    int unsigned before_end;
    longint last_clock;
    longint latency;
    run_case(1'b1);

    timeout = effective_drain_timeout(case_drain_timeout);
    stop_interrupts();
    output_mode = OUTPUT_IGNORE;
    stray_beats = 0;
    send_beats(300);
    repeat (timeout - 2)
      @(negedge clk);
    send_beats(300);
    last_clock = sent_clock;
    repeat (timeout - 1)
      @(negedge clk);
    before_end = stray_beats;
    send_beats(1);
    while (stray_beats == 0 && clk_count < sent_clock + 2 * timeout + 200)
      @(negedge clk);

    latency = stray_first_clock - last_clock;
    if (before_end > 0)
      fail($sformatf("%0d output beats before a pause of DRAIN_TIMEOUT idle cycles ended a stream of 600 beats",
                     before_end));
    else if (stray_beats == 0)
      fail($sformatf("no drain within %0d cycles of a pause of exactly DRAIN_TIMEOUT (%0d) idle cycles",
                     2 * timeout + 200, timeout));
    else if (latency < timeout || latency > timeout + 64)
      fail($sformatf("drain started %0d cycles after the last beat before a pause of exactly DRAIN_TIMEOUT (%0d) idle cycles",
                     latency, timeout));
    else
      $display("pause of exactly DRAIN_TIMEOUT idle cycles: drain started %0d cycles after the last beat", latency);

    repeat (timeout + 1200)
      @(negedge clk);
    expect_stream_ended("after the pauses at DRAIN_TIMEOUT");
  endtask

  // Both streams of this case end with the first symbol of a reference block in the padded pair, a pilot block and
  // then a PLHEADER. The pilot loop then wakes after the lanes gate has closed for want of beats, which only the
  // gate assertions of the RTL show. The case also runs alone as +test=padded_block.
  task automatic run_padded_block();
    part_name = "padded_block";
    use_case("padded_block");
    run_case(1'b1);
    part_name = "";
  endtask

  // The strong case comes in at full scale, so most symbols that end a pair in each SOF have Q at half the 12-bit range
  // or more, where bit 10 no longer repeats the sign. The case also runs alone as +test=strong.
  task automatic run_strong();
    part_name = "strong";
    use_case("strong");
    run_case(1'b1);
    part_name = "";
  endtask

  // The lowrate case has 24 samples a symbol, so a lone beat forms one symbol at most, and its stream leaves one
  // padded pair at most. A stream whose beats formed no symbol wrote no pair, so its end must not start a drain.
  task automatic run_lowrate();
    int timeout;
    run_case(1'b1);

    timeout = effective_drain_timeout(case_drain_timeout);
    stop_interrupts();
    output_mode = OUTPUT_IGNORE;
    stray_beats = 0;
    for (int i = 0; i < 6; i++) begin
      send_beats(1);
      repeat (timeout + 300)
        @(negedge clk);
    end
    repeat (1200)
      @(negedge clk);

    $display("lone beats: 6 streams of one beat left %0d output beats", stray_beats);
    if (stray_beats > 6)
      fail($sformatf("6 streams of one beat at 24 samples a symbol left %0d output beats, at most 6 pairs can be formed",
                     stray_beats));
    expect_stream_ended("after the streams of one beat");
  endtask

  // The second stream must number its references from zero again, so the case needs one that reaches a reference.
  task automatic run_gap();
    int restarts;
    restarts = 0;
    for (int r = 2; r <= ref_count; r++) begin
      if (ref_words[r][103:96] == 8'h0)
        restarts++;
    end
    if (meta_words[10] < 2 || restarts == 0)
      fatal($sformatf("case %s has %0d drains and %0d references numbered from zero after the first", case_name,
                      meta_words[10], restarts));
    run_case(1'b1);
  endtask

  // Beats run through a clk reset, and the automatic load lets one of them in first at a cycle that the ports do not
  // show. Every beat of the case carries the same samples, so the output must still match the model from the first
  // output beat on.
  task automatic run_first_beat(input int checked_beats);
    logic [16*LANES-1:0] tone;
    longint deadline;
    tone = input_words[1][16*LANES-1:0];
    for (int i = 0; i < input_count; i++) begin
      if (input_words[i + 1][64] && input_words[i + 1][16*LANES-1:0] !== tone)
        fatal($sformatf("case %s: input beat %0d differs from the first", case_name, i));
    end

    power_up();
    restore_case_values();
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = tone;
    pulse_clk_reset(20);
    cycle_zero = clk_count;
    out_index = 0;
    run_length = 0;
    previous_beat_clock = -16;
    output_mode = OUTPUT_CHECK;

    deadline = clk_count + 4 * (longint'(case_delay_pairs) + checked_beats) + 2000;
    while (out_index < checked_beats && clk_count < deadline)
      @(negedge clk);
    output_mode = OUTPUT_IGNORE;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    if (out_index < checked_beats)
      fail($sformatf("beats through rst_n: only %0d of %0d output beats arrived", out_index, checked_beats));
    $display("beats through rst_n: %0d output beats checked, %0d differ", out_index, beat_errors);
  endtask

  // The case stops its input for a while once DELAY_PAIRS pairs are complete, so the fill is one pair short of the
  // first read.
  task automatic run_fill();
    logic [31:0] status;
    int pause_start;
    int pause_length;
    run_first_beat(300);

    pause_start = -1;
    pause_length = 0;
    for (int i = 0; i < input_count; i++) begin
      if (!input_words[i + 1][64] && pause_start < 0)
        pause_start = i;
      if (!input_words[i + 1][64] && pause_start >= 0)
        pause_length++;
      if (input_words[i + 1][64] && pause_start >= 0)
        break;
    end
    if (pause_start < 0 || pause_length >= case_drain_timeout)
      fatal($sformatf("case %s has no pause in its input shorter than DRAIN_TIMEOUT", case_name));

    power_up();
    program_case();
    prepare_irq(1'b1, 32'h3);
    start_traffic(OUTPUT_CHECK);
    while (stream_running && case_cycle() < pause_start + pause_length / 2)
      @(negedge clk);
    read_register(ADDR_STATUS, status);
    $display("fill: STATUS %h in the pause with %0d pairs written", status, case_delay_pairs);
    if (status[4] || status[5])
      fail($sformatf("STATUS %h with DELAY_PAIRS pairs written and none read: OUTPUT_ACTIVE or DRAINING set", status));
    if (out_index != 0)
      fail($sformatf("%0d output beats with DELAY_PAIRS pairs written", out_index));
    complete_case(1'b1, 1'b0, case_drain_timeout, case_delay_pairs);
  endtask

  // The block must read ready twice, 16 pclk cycles apart, so that a fault of the ready bits around the automatic
  // load does not pass for a fault of the load itself.
  task automatic wait_settled(input string what);
    wait_ready(what);
    repeat (16)
      @(negedge pclk);
    wait_ready(what);
  endtask

  // first beats against the model
  task automatic check_stream_start(input int beats, input string what);
    longint deadline;
    int unsigned errors;
    errors = beat_errors;
    start_traffic(OUTPUT_CHECK);
    deadline = clk_count + 4 * longint'(case_delay_pairs) + 4 * longint'(beats) + 2000;
    while (out_index < beats && beat_errors == errors && stream_running && clk_count < deadline)
      @(negedge clk);
    output_mode = OUTPUT_IGNORE;
    if (beat_errors == errors && out_index < beats)
      fail($sformatf("%s: only %0d of the first %0d output beats arrived", what, out_index, beats));
    stop_traffic();
    if (beat_errors == errors)
      $display("%s: the first %0d output beats match the model", what, out_index);
  endtask

  // Beats in the 16 clk cycles after rst_n rises come before any automatic load can start, so each must be dropped.
  task automatic beats_after_reset();
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_words[i + 1][16*LANES-1:0];
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
  endtask

  // written or reset values
  task automatic check_config_source(input string what, output bit written);
    int same_written;
    int same_reset;
    int other;
    string values;
    same_written = 0;
    same_reset = 0;
    other = 0;
    values = "";
    for (int address = ADDR_CTRL; address <= ADDR_CONFIG_LAST; address += 4) begin
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] initial_value;
      if (!is_config(12'(address)) && address != ADDR_CTRL)
        continue;
      read_register(12'(address), data);
      expected = register_shadow[address[6:2]];
      initial_value = readback(12'(address), reset_value(12'(address)));
      if (expected == initial_value)
        continue;
      if (data === expected)
        same_written++;
      else if (data === initial_value)
        same_reset++;
      else
        other++;
      values = {values, $sformatf(" %h:%h", address, data)};
    end
    written = same_reset == 0 && other == 0;
    if (other > 0 || (same_written > 0 && same_reset > 0))
      fail($sformatf("%s: %0d registers read the written value, %0d the reset value and %0d neither:%s", what,
                     same_written, same_reset, other, values));
    if (written)
      $display("%s: the configuration reads the written values", what);
    else
      $display("%s: the configuration reads the reset values", what);
  endtask

  // rst_n during a load
  task automatic reset_during_load(input real delay_ns, input real width_ns);
    string what;
    what = $sformatf("rst_n %0.1f ns after a load write, low for %0.1f ns", delay_ns, width_ns);
    power_up();
    restore_case_values();
    write_register(ADDR_CTRL, CTRL_LOAD);
    #(delay_ns);
    rst_n = 1'b0;
    output_mode = OUTPUT_IGNORE;
    stray_beats = 0;
    #(width_ns);
    rst_n = 1'b1;
    beats_after_reset();
    wait_settled(what);

    // drain of any beat taken early
    repeat (effective_drain_timeout(case_drain_timeout) + 200)
      @(negedge clk);
    if (stray_beats > 0) begin
      fail($sformatf("%s: %0d output beats from beats sent in the first 16 clk cycles after rst_n rose", what,
                     stray_beats));
      return;
    end

    output_mode = OUTPUT_SILENT;
    check_stream_start(64, what);
  endtask

  // presetn during the automatic load
  task automatic apb_reset_during_automatic_load(input real width_ns, input real delay_ns);
    string what;
    bit written;
    what = $sformatf("presetn %0.1f ns after a %0.1f ns rst_n pulse", delay_ns, width_ns);
    power_up();
    program_case();
    @(negedge clk);
    rst_n = 1'b0;
    output_mode = OUTPUT_SILENT;
    #(width_ns);
    rst_n = 1'b1;
    #(delay_ns);
    presetn = 1'b0;
    repeat (4)
      @(negedge pclk);
    presetn = 1'b1;
    wait_settled(what);
    check_config_source(what, written);
    if (written)
      check_stream_start(64, what);
    reset_shadow();
  endtask

  task automatic run_reset_load();
    use_case("workload");
    for (real delay = 80.0; delay <= 120.0; delay += 10.0) begin
      for (real width = 25.0; width <= 50.0; width += 12.5)
        reset_during_load(delay, width);
    end
    for (real delay = 300.0; delay <= 460.0; delay += 10.0) begin
      apb_reset_during_automatic_load(20.0, delay);
      apb_reset_during_automatic_load(40.0, delay);
    end
  endtask

  // Sixteen clk cycles last five pclk cycles, so both clocks repeat their phases on a grid of five pclk cycles.
  task automatic wait_clock_grid();
    do
      @(negedge pclk);
    while (pclk_count % 5 != 0);
  endtask

  // Every part starts where a run of its own starts at time zero, on the common period of both clocks, so that
  // +only repeats the clock phases of its resets.
  task automatic wait_clock_period();
    real period;
    real delay;
    period = 5.0 * PCLK_PERIOD;
    delay = period * $ceil($realtime / period) - $realtime;
    if (delay > 0.0)
      #(delay);
  endtask

  // STATUS back to back
  task automatic trace_status(input real grid_ns, input int reads);
    trace_count = 0;
    for (int i = 0; i < reads && i < TRACE_DEPTH; i++) begin
      logic [31:0] status;
      bit error;
      int unsigned waits;
      @(negedge pclk);
      #2;
      u_apb.transfer(ADDR_STATUS, 1'b0, 32'h0, 1'b1, status, error, waits);
      if (error)
        fail("STATUS read ended with apb_pslverr");
      trace_word[i] = status;
      trace_edge[i] = int'((u_apb.setup_edge_ns - grid_ns - PCLK_PERIOD / 2.0) / PCLK_PERIOD);
      trace_count++;
    end
  endtask

  // STATUS around rst_n in a locked stream
  task automatic status_around_reset(input real fall_ns, input real width_ns, input int shift);
    real grid_ns;
    int gained;
    bit reset_seen;
    bit cleared;
    bit loaded;
    bit busy_checked;
    string what;
    power_up();
    program_case();
    start_traffic(OUTPUT_CHECK);
    gained = first_event(LOCK_GAINED);
    if (gained < 0)
      fatal($sformatf("case %s has no lock-gained event", case_name));
    while (stream_running && case_cycle() < event_cycle(gained) + 300)
      @(negedge clk);

    wait_clock_grid();
    grid_ns = $realtime;
    fork
      begin
        #(fall_ns);
        rst_n = 1'b0;
        output_mode = OUTPUT_SILENT;
        stream_stop = 1'b1;
        #(width_ns);
        rst_n = 1'b1;
      end
    join_none
    repeat (shift)
      @(negedge pclk);
    trace_status(grid_ns, 32);
    what = $sformatf("rst_n %0.1f ns after grid edge 0 for %0.1f ns, reads from edge %0d", fall_ns, width_ns,
                     trace_edge[0]);

    if (trace_word[0][3:2] != 2'd2 || !trace_word[0][4])
      fail($sformatf("%s: STATUS %h before rst_n, expected locked and active", what, trace_word[0]));
    reset_seen = 1'b0;
    cleared = 1'b0;
    loaded = 1'b0;
    busy_checked = 1'b1;
    for (int i = 0; i < trace_count; i++) begin
      logic [31:0] status;
      status = trace_word[i];
      if (trace_edge[i] >= 0 && trace_edge[i] < TRACE_DEPTH) begin
        edge_word[trace_edge[i]] = status;
        edge_read[trace_edge[i]] = 1'b1;
      end
      if (status[1]) begin
        if (cleared)
          fail($sformatf("%s: STATUS %h at edge %0d, CLK_RESET set again", what, status, trace_edge[i]));
        if (status[15:2] != 14'h0)
          fail($sformatf("%s: STATUS %h judged at edge %0d with CLK_RESET set: status fields not zero", what, status,
                         trace_edge[i]));
        reset_seen = 1'b1;
      end else if (reset_seen) begin
        if (!cleared && !status[0]) begin
          fail($sformatf("%s: STATUS %h judged at edge %0d, the first read with CLK_RESET clear: LOAD_BUSY clear before the automatic load",
                         what, status, trace_edge[i]));
          busy_checked = 1'b0;
        end else if (busy_checked && loaded && status[0]) begin
          fail($sformatf("%s: STATUS %h judged at edge %0d: LOAD_BUSY set again after the automatic load", what,
                         status, trace_edge[i]));
          busy_checked = 1'b0;
        end
        cleared = 1'b1;
        loaded = loaded | !status[0];
      end
    end
    if (!reset_seen || !loaded)
      fail($sformatf("%s: %0d STATUS reads saw no clk reset and automatic load", what, trace_count));
    $display("%s: %0d STATUS reads up to edge %0d", what, trace_count, trace_edge[trace_count - 1]);
  endtask

  // A configuration write judged in the first cycle in which CLK_RESET reads 0 must be refused, since the automatic
  // load has started.
  task automatic write_after_reset(input real fall_ns, input real width_ns);
    real grid_ns;
    int first_clear;
    logic [31:0] data;
    logic [31:0] kept;
    bit error;
    int unsigned waits;
    string what;
    what = $sformatf("rst_n %0.1f ns after grid edge 0 for %0.1f ns", fall_ns, width_ns);

    first_clear = -1;
    for (int k = 1; k < TRACE_DEPTH; k++) begin
      if (edge_read[k] && edge_read[k - 1] && edge_word[k - 1][1] && !edge_word[k][1]) begin
        first_clear = k;
        break;
      end
    end
    if (first_clear < 0)
      fatal($sformatf("%s: no STATUS read found the edge at which CLK_RESET falls", what));

    power_up();
    program_case();
    kept = register_shadow[ADDR_DRAIN_TIMEOUT[6:2]];
    wait_clock_grid();
    grid_ns = $realtime;
    fork
      begin
        #(fall_ns);
        rst_n = 1'b0;
        #(width_ns);
        rst_n = 1'b1;
      end
    join_none
    repeat (first_clear)
      @(negedge pclk);
    #2;
    u_apb.transfer(ADDR_DRAIN_TIMEOUT, 1'b1, 32'h0000_0123, 1'b1, data, error, waits);
    if (int'((u_apb.setup_edge_ns - grid_ns - PCLK_PERIOD / 2.0) / PCLK_PERIOD) != first_clear)
      fatal($sformatf("%s: the write was not judged at edge %0d", what, first_clear));
    if (!error)
      fail($sformatf("%s: configuration write judged at edge %0d, the first with CLK_RESET clear, completed without apb_pslverr",
                     what, first_clear));
    wait_settled(what);
    expect_register(ADDR_DRAIN_TIMEOUT, kept, $sformatf("%s, after a write at edge %0d", what, first_clear));
  endtask

  task automatic run_status_reset();
    real fall [0:1];
    real width [0:1];

    use_case("idle");
    fall = '{93.1, 131.9};
    width = '{2.0, 287.5};
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < TRACE_DEPTH; k++)
        edge_read[k] = 1'b0;
      status_around_reset(fall[pass], width[pass], 0);
      status_around_reset(fall[pass], width[pass], 1);
      write_after_reset(fall[pass], width[pass]);
    end
  endtask

  // values unlike the reset values
  task automatic write_crossing_values();
    restore_case_values();
    write_register(ADDR_DELAY_PAIRS, 32'd1001);
    write_register(ADDR_DRAIN_TIMEOUT, 32'd320);
  endtask

  task automatic check_crossing_result(input string what);
    bit written;
    wait_settled(what);
    check_config_source(what, written);
    if (written)
      check_stream_start(64, what);
    reset_shadow();
  endtask

  // presetn around a take
  task automatic apb_reset_around_take(input real delay_ns);
    string what;
    what = $sformatf("presetn %0.1f ns after a load write", delay_ns);
    power_up();
    write_crossing_values();
    write_register(ADDR_CTRL, CTRL_LOAD | CTRL_RESTART);
    #(delay_ns);
    presetn = 1'b0;
    repeat (4)
      @(negedge pclk);
    presetn = 1'b1;
    check_crossing_result(what);
  endtask

  // rst_n around a restore copy
  task automatic reset_around_restore(input real delay_ns);
    string what;
    what = $sformatf("rst_n %0.1f ns after presetn rose", delay_ns);
    power_up();
    write_crossing_values();
    write_register(ADDR_CTRL, CTRL_LOAD | CTRL_RESTART);
    wait_ready("case load");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4)
      @(negedge pclk);
    presetn = 1'b1;
    #(delay_ns);
    rst_n = 1'b0;
    output_mode = OUTPUT_SILENT;
    #(50.0);
    rst_n = 1'b1;
    check_crossing_result(what);
  endtask

  // A zero-delay simulation settles a capture on one side of the other domain's reset, so these runs show only the
  // order of events around the take and the copy, never a register caught in its setup window.
  task automatic run_reset_crossing();
    use_case("workload");
    for (real delay = 40.0; delay <= 130.0; delay += 5.0)
      apb_reset_around_take(delay);
    for (real delay = 240.0; delay <= 640.0; delay += 10.0)
      reset_around_restore(delay);
  endtask

  // The reset tests run one after another in one run, each from its own power-up and case. Those that can end in
  // a failed RTL assertion come last, because the assertion stops the simulation. +only=NAME runs one of them.
  task automatic run_resets();
    string parts [0:4];
    string only;
    bit found;
    parts = '{"reset_clk", "reset_apb", "status_reset", "reset_load", "reset_crossing"};
    if (!$value$plusargs("only=%s", only))
      only = "";

    found = 1'b0;
    for (int i = 0; i < 5; i++) begin
      int unsigned errors;
      if (only != "" && only != parts[i])
        continue;
      found = 1'b1;
      wait_clock_period();
      part_name = parts[i];
      errors = error_count + u_apb.prdata_errors;
      $display("resets: part %s from %0.1f ns", part_name, $realtime);
      case (part_name)
        "reset_clk": run_reset_clk();
        "reset_apb": run_reset_apb();
        "status_reset": run_status_reset();
        "reset_load": run_reset_load();
        default: run_reset_crossing();
      endcase
      $display("resets: part %s ended with %0d errors", part_name, error_count + u_apb.prdata_errors - errors);
    end
    part_name = "";

    if (!found)
      fatal($sformatf("the reset run has no part named %s", only));
  endtask

  // test selection
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle_zero = 0;
    error_count = 0;
    beat_errors = 0;
    finishing = 1'b0;
    part_name = "";
    watchdog_limit = 0;
    watchdog_end = 0;
    stream_stop = 1'b0;
    stream_running = 1'b0;
    stream_started = 1'b0;
    output_mode = OUTPUT_IGNORE;
    out_index = 0;
    run_length = 0;
    previous_beat_clock = -16;
    run_start_cycle = 0;
    beats_before_run = 0;
    last_ns_before_run = 0.0;
    beats_sent = 0;
    last_beat_cycle = -1;
    first_beat_ns = 0.0;
    last_beat_ns = 0.0;
    first_check_ns = 0.0;
    last_check_ns = 0.0;
    draining_seen = 1'b0;
    input_paused = 1'b0;
    status_watch = 1'b0;
    status_watch_running = 1'b0;
    status_reads = 0;
    pending_done = 1'b0;
    pending_error = 1'b0;
    pending_data = '0;
    pending_done_ns = 0.0;
    reset_shadow();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    if (test_name != "resets") begin
      case_name = (test_name == "apb") ? "lockloss" : test_name;
      void'($value$plusargs("case=%s", case_name));
      use_case(case_name);
    end

    case (test_name)
      "workload": run_workload();
      "lowrate": run_lowrate();
      "drain": begin
        run_drain();
        run_padded_block();
      end
      "idle": run_idle();
      "lockloss": begin
        run_case(1'b1);
        run_strong();
      end
      "resets": run_resets();
      "apb": run_apb();
      "gap": run_gap();
      "fill": run_fill();
      default: run_case(1'b1);
    endcase
    finish_run();
  end

endmodule
