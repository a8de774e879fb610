module frame_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [8:0]  frame_slots,
  input  logic [17:0] scramble_x0,
  input  logic [17:0] scramble_x1,
  input  logic [63:0] pls_code,
  input  logic [4:0]  sof_threshold,
  input  logic [3:0]  lock_frames,
  input  logic [3:0]  unlock_frames,
  input  logic        pair_valid,
  input  logic [47:0] pair_symbols,
  output logic        out_valid,
  output logic [47:0] out_symbols,
  output logic [1:0]  out_frame,
  output logic [1:0]  out_pilot,
  output logic [1:0]  out_usable,
  output logic [1:0]  out_reference,
  output logic [1:0]  out_header,
  output logic [1:0]  out_first,
  output logic [1:0]  out_last,
  output logic [1:0]  out_anchor,
  output logic [3:0]  out_rotation,
  output logic [1:0]  lock_state,
  output logic        lock_gained,
  output logic        lock_lost,
  output logic        busy
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  // expected turns, 1 for +90 degrees, E_1 in the top bit
  localparam logic [24:0] SOF_TURNS = 25'b0000_1111_0111_0110_0100_1011_0;
  localparam logic [25:0] SOF_BITS = 26'h18D2E82;

  typedef struct packed {
    logic        header;
    logic [4:0]  group;
    logic [10:0] offset;
  } position_t;

  localparam position_t HEADER_26 = {1'b1, 5'd0, 11'd26};
  localparam position_t HEADER_27 = {1'b1, 5'd0, 11'd27};

  typedef struct packed {
    logic [1:0] state;
    logic [3:0] confirms;
    logic [3:0] misses;
    logic       gained;
    logic       lost;
  } lock_t;

  // sign of Qh(n)*Ih(n-1) - Ih(n)*Qh(n-1) as {positive, negative}
  function automatic logic [1:0] turn(input logic signed [5:0] i_now, input logic signed [5:0] q_now,
                                      input logic signed [5:0] i_before, input logic signed [5:0] q_before);
    logic signed [12:0] difference;
    difference = 13'(q_now * i_before) - 13'(i_now * q_before);
    turn = {difference > 13'sd0, difference < 13'sd0};
  endfunction

  function automatic logic [4:0] count_matches(input logic [24:0] positive, input logic [24:0] negative);
    logic [4:0] total;
    total = 5'd0;
    for (int e = 0; e < 25; e++) begin
      total = total + 5'(SOF_TURNS[e] ? positive[e] : negative[e]);
    end
    count_matches = total;
  endfunction

  function automatic position_t advance(input position_t here, input logic [4:0] pilot_groups,
                                        input logic [10:0] last_offset);
    position_t next;
    next = here;
    next.offset = here.offset + 11'd1;
    if (here.header) begin
      if (here.offset == 11'd89) begin
        next.header = 1'b0;
        next.group = 5'd0;
        next.offset = 11'd0;
      end
    end else if (here.group == pilot_groups && here.offset == last_offset) begin
      next.header = 1'b1;
      next.offset = 11'd0;
    end else if (here.offset == 11'd1475) begin
      next.group = here.group + 5'd1;
      next.offset = 11'd0;
    end
    advance = next;
  endfunction

  function automatic lock_t lock_update(input lock_t current, input logic hit, input logic at_sof_end,
                                        input logic [3:0] need_hits, input logic [3:0] allow_misses);
    lock_t next;
    next = current;
    next.gained = 1'b0;
    next.lost = 1'b0;
    case (current.state)
      SEARCH: begin
        if (hit) begin
          next.state = VERIFY;
          next.confirms = 4'd0;
        end
      end
      VERIFY: begin
        if (at_sof_end) begin
          if (!hit) begin
            next.state = SEARCH;
          end else if ({1'b0, current.confirms} + 5'd1 >= {1'b0, need_hits}) begin
            next.state = LOCKED;
            next.misses = 4'd0;
            next.gained = 1'b1;
          end else begin
            next.confirms = current.confirms + 4'd1;
          end
        end
      end
      default: begin
        if (at_sof_end) begin
          if (hit) begin
            next.misses = 4'd0;
          end else if ({1'b0, current.misses} + 5'd1 >= {1'b0, allow_misses}) begin
            next.state = SEARCH;
            next.lost = 1'b1;
          end else begin
            next.misses = current.misses + 4'd1;
          end
        end
      end
    endcase
    lock_update = next;
  endfunction

  // reference, first, last and anchor marks of one symbol
  function automatic logic [3:0] block_marks(input logic header, input logic [10:0] offset, input logic usable);
    if (header) begin
      block_marks = {usable, usable && offset == 11'd0, usable && offset == 11'd89, usable && offset == 11'd45};
    end else begin
      block_marks = {usable && offset >= 11'd1440, usable && offset == 11'd1440, usable && offset == 11'd1475,
                     usable && offset == 11'd1458};
    end
  endfunction

  // turns (t+11)
  logic        stage1_valid;
  logic [47:0] stage1_symbols;
  logic [25:0] turn_positive;
  logic [25:0] turn_negative;
  logic [11:0] previous_top;
  logic [1:0]  turn0;
  logic [1:0]  turn1;

  assign turn0 = turn(pair_symbols[11:6], pair_symbols[23:18], previous_top[5:0], previous_top[11:6]);
  assign turn1 = turn(pair_symbols[35:30], pair_symbols[47:42], pair_symbols[11:6], pair_symbols[23:18]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      turn_positive <= '0;
      turn_negative <= '0;
      previous_top <= '0;
    end else begin
      stage1_valid <= pair_valid;
      if (pair_valid) begin
        turn_positive <= {turn_positive[23:0], turn0[1], turn1[1]};
        turn_negative <= {turn_negative[23:0], turn0[0], turn1[0]};
        previous_top <= {pair_symbols[47:42], pair_symbols[35:30]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      stage1_symbols <= pair_symbols;
    end
  end

  // match counts (t+12)
  logic        stage2_valid;
  logic [47:0] stage2_symbols;
  logic [4:0]  matches0;
  logic [4:0]  matches1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_symbols <= stage1_symbols;
      matches0 <= count_matches(turn_positive[25:1], turn_negative[25:1]);
      matches1 <= count_matches(turn_positive[24:0], turn_negative[24:0]);
    end
  end

  // lock state and positions (t+13)
  logic [4:0]  pilot_groups;
  logic [3:0]  last_slots;
  logic [10:0] last_offset;
  position_t   next_position;
  position_t   ahead1;
  position_t   ahead2;
  logic        header0;
  logic        header1;
  logic [10:0] offset0;
  logic [10:0] offset1;
  lock_t       lock_now;
  lock_t       lock_after0;
  lock_t       lock_after1;
  logic        hit0;
  logic        hit1;
  logic        found0;
  logic        found1;
  logic        at_sof_end0;
  logic        at_sof_end1;
  logic [3:0]  confirm_count;
  logic [3:0]  miss_count;

  // the layout is registered to keep the configuration bus out of the position chain, so a frame_slots
  // load reaches the positions one cycle after the other settings
  assign last_slots = 4'(frame_slots - 9'd1);

  always_ff @(posedge clk) begin
    pilot_groups <= 5'((frame_slots - 9'd1) >> 4);
    last_offset <= 11'd90 * {7'd0, last_slots} + 11'd89;
  end

  assign ahead1 = advance(next_position, pilot_groups, last_offset);
  assign ahead2 = advance(ahead1, pilot_groups, last_offset);

  assign hit0 = matches0 >= sof_threshold;
  assign hit1 = matches1 >= sof_threshold;

  assign lock_now = {lock_state, confirm_count, miss_count, 2'b00};
  assign found0 = lock_state == SEARCH && hit0;
  assign header0 = found0 || next_position.header;
  assign offset0 = found0 ? 11'd25 : next_position.offset;
  assign at_sof_end0 = header0 && offset0 == 11'd25;
  assign lock_after0 = lock_update(lock_now, hit0, at_sof_end0, lock_frames, unlock_frames);

  assign found1 = lock_after0.state == SEARCH && hit1;
  assign header1 = found1 || found0 || ahead1.header;
  assign offset1 = found1 ? 11'd25 : (found0 ? 11'd26 : ahead1.offset);
  assign at_sof_end1 = header1 && offset1 == 11'd25;
  assign lock_after1 = lock_update(lock_after0, hit1, at_sof_end1, lock_frames, unlock_frames);

  logic        stage3_valid;
  logic [47:0] stage3_symbols;
  logic [1:0]  stage3_usable;
  logic [1:0]  stage3_frame;
  logic [1:0]  stage3_pilot;
  logic [1:0]  stage3_header;
  logic [10:0] stage3_offset0;
  logic [10:0] stage3_offset1;
  logic [1:0]  locked_now;
  logic [1:0]  usable_now;

  // blocks count only while locked with no missed sof
  assign locked_now[0] = lock_after0.state == LOCKED;
  assign locked_now[1] = lock_after1.state == LOCKED;
  assign usable_now[0] = locked_now[0] && lock_after0.misses == 4'd0;
  assign usable_now[1] = locked_now[1] && lock_after1.misses == 4'd0;

  // restart wins over the pair of its cycle, which then leaves unlocked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      lock_state <= SEARCH;
      lock_gained <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      lock_gained <= stage2_valid && !restart && (lock_after0.gained || lock_after1.gained);
      lock_lost <= stage2_valid && !restart && (lock_after0.lost || lock_after1.lost);
      if (restart) begin
        lock_state <= SEARCH;
      end else if (stage2_valid) begin
        lock_state <= lock_after1.state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      confirm_count <= lock_after1.confirms;
      miss_count <= lock_after1.misses;
      next_position <= found1 ? HEADER_26 : (found0 ? HEADER_27 : ahead2);
      stage3_symbols <= stage2_symbols;
      stage3_usable <= restart ? 2'b00 : usable_now;
      stage3_frame[0] <= !restart && locked_now[0] && header0 && offset0 == 11'd0;
      stage3_frame[1] <= !restart && locked_now[1] && header1 && offset1 == 11'd0;
      stage3_pilot[0] <= !restart && locked_now[0] && !header0 && offset0 >= 11'd1440;
      stage3_pilot[1] <= !restart && locked_now[1] && !header1 && offset1 >= 11'd1440;
      stage3_header <= {header1, header0};
      stage3_offset0 <= offset0;
      stage3_offset1 <= offset1;
    end
  end

  // scrambling values and block markers (t+14)
  logic [3:0]  scramble;
  logic [89:0] header_bits;
  logic [3:0]  marks0;
  logic [3:0]  marks1;
  logic [3:0]  rotation_now;

  pl_scrambler u_scrambler (
    .clk         (clk),
    .pair_step   (stage3_valid),
    .header      (stage3_header),
    .scramble_x0 (scramble_x0),
    .scramble_x1 (scramble_x1),
    .scramble    (scramble)
  );

  assign header_bits = {SOF_BITS, pls_code};
  assign marks0 = block_marks(stage3_header[0], stage3_offset0, stage3_usable[0]);
  assign marks1 = block_marks(stage3_header[1], stage3_offset1, stage3_usable[1]);

  // quarter turns to take off: {y_j, j[0]} on the header, the scrambling value on pilots
  assign rotation_now[1:0] = stage3_header[0] ? {header_bits[7'd89 - stage3_offset0[6:0]], stage3_offset0[0]}
                                              : scramble[1:0];
  assign rotation_now[3:2] = stage3_header[1] ? {header_bits[7'd89 - stage3_offset1[6:0]], stage3_offset1[0]}
                                              : scramble[3:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      out_symbols <= stage3_symbols;
      out_frame <= stage3_frame;
      out_pilot <= stage3_pilot;
      out_usable <= stage3_usable;
      out_header <= stage3_header;
      {out_reference[0], out_first[0], out_last[0], out_anchor[0]} <= marks0;
      {out_reference[1], out_first[1], out_last[1], out_anchor[1]} <= marks1;
      out_rotation <= rotation_now;
    end
  end

  assign busy = pair_valid || stage1_valid || stage2_valid || stage3_valid || out_valid;

endmodule
