module pilot_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               pair_valid,
  input  logic        [47:0] pair_symbols,
  input  logic        [1:0]  symbol_usable,
  input  logic        [1:0]  symbol_reference,
  input  logic        [1:0]  symbol_header,
  input  logic        [1:0]  block_first,
  input  logic        [1:0]  block_last,
  input  logic        [1:0]  block_anchor,
  input  logic        [3:0]  symbol_rotation,
  input  logic               lock_gained,
  input  logic               drain_start,
  output logic               block_done,
  output logic        [31:0] correlation_word,
  output logic               history_read,
  output logic        [7:0]  ref_count,
  output logic        [7:0]  ref_index,
  output logic               ref_valid,
  output logic               ref_first,
  output logic signed [31:0] ref_phase,
  output logic signed [15:0] ref_step,
  output logic        [1:0]  ref_kind,
  output logic               ref_load,
  output logic        [1:0]  ref_kind_next,
  output logic        [15:0] ref_anchor,
  output logic               ref_header,
  output logic               ref_stream,
  output logic               busy,
  output logic               loop_busy
);

  localparam logic [1:0] KIND_HP = 2'd0;
  localparam logic [1:0] KIND_PP = 2'd1;
  localparam logic [1:0] KIND_PH = 2'd2;

  localparam logic [16*14-1:0] ARCTAN = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // multiply by j^-rotation, then by (1 - j)
  function automatic logic [27:0] reference_term(input logic signed [11:0] i_value,
                                                 input logic signed [11:0] q_value,
                                                 input logic [1:0] rotation);
    logic signed [13:0] real_part;
    logic signed [13:0] imag_part;
    logic signed [13:0] i_wide;
    logic signed [13:0] q_wide;
    i_wide = 14'(i_value);
    q_wide = 14'(q_value);
    case (rotation)
      2'd0: begin
        real_part = i_wide;
        imag_part = q_wide;
      end
      2'd1: begin
        real_part = q_wide;
        imag_part = -i_wide;
      end
      2'd2: begin
        real_part = -i_wide;
        imag_part = -q_wide;
      end
      default: begin
        real_part = -q_wide;
        imag_part = i_wide;
      end
    endcase
    reference_term = {imag_part - real_part, real_part + imag_part};
  endfunction

  function automatic logic signed [23:0] shift_right(input logic signed [23:0] value, input logic [3:0] amount);
    shift_right = value >>> amount;
  endfunction

  // two vectoring iterations, at shifts first and first + 1
  function automatic logic [63:0] cordic_pair(input logic signed [23:0] x_in, input logic signed [23:0] y_in,
                                              input logic [15:0] z_in, input logic [3:0] first);
    logic signed [23:0] x_value;
    logic signed [23:0] y_value;
    logic        [15:0] z_value;
    logic signed [23:0] x_next;
    logic signed [23:0] y_next;
    logic        [15:0] z_next;
    logic        [3:0]  amount;
    x_value = x_in;
    y_value = y_in;
    z_value = z_in;
    for (int iteration = 0; iteration < 2; iteration++) begin
      amount = first + 4'(iteration);
      if (!y_value[23]) begin
        x_next = x_value + shift_right(y_value, amount);
        y_next = y_value - shift_right(x_value, amount);
        z_next = z_value + ARCTAN[16*amount +: 16];
      end else begin
        x_next = x_value - shift_right(y_value, amount);
        y_next = y_value + shift_right(x_value, amount);
        z_next = z_value - ARCTAN[16*amount +: 16];
      end
      x_value = x_next;
      y_value = y_next;
      z_value = z_next;
    end
    cordic_pair = {x_value, y_value, z_value};
  endfunction

  // correlation terms (t+15)
  logic               term_valid;
  logic signed [13:0] term0_i;
  logic signed [13:0] term0_q;
  logic signed [13:0] term1_i;
  logic signed [13:0] term1_q;
  logic        [1:0]  term_usable;
  logic        [1:0]  term_reference;
  logic        [1:0]  term_first;
  logic        [1:0]  term_last;
  logic        [14:0] pair_count;
  logic        [15:0] block_anchor_index;
  logic               block_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      pair_count <= 15'd0;
    end else begin
      term_valid <= pair_valid;
      if (pair_valid) begin
        pair_count <= pair_count + 15'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      {term0_q, term0_i} <= reference_term(pair_symbols[11:0], pair_symbols[23:12], symbol_rotation[1:0]);
      {term1_q, term1_i} <= reference_term(pair_symbols[35:24], pair_symbols[47:36], symbol_rotation[3:2]);
      term_usable <= symbol_usable;
      term_reference <= symbol_reference;
      term_first <= block_first;
      term_last <= block_last;
      if (block_anchor != 2'b00) begin
        block_anchor_index <= {pair_count, block_anchor[1]};
      end
      if (block_first != 2'b00) begin
        block_header <= block_first[0] ? symbol_header[0] : symbol_header[1];
      end
    end
  end

  // block accumulation (c0)
  logic signed [20:0] base_i;
  logic signed [20:0] base_q;
  logic signed [20:0] add0_i;
  logic signed [20:0] add0_q;
  logic signed [20:0] add1_i;
  logic signed [20:0] add1_q;
  logic signed [20:0] correlation_i;
  logic signed [20:0] correlation_q;
  logic               block_ok;
  logic               block_ok_next;
  logic               complete;
  logic               have_reference;
  logic               window_full;
  logic               stream;
  logic               stream_start;
  logic               update_first;
  logic               update_stream;

  assign base_i = term_first != 2'b00 ? 21'sd0 : correlation_i;
  assign base_q = term_first != 2'b00 ? 21'sd0 : correlation_q;
  assign add0_i = term_reference[0] ? 21'(term0_i) : 21'sd0;
  assign add0_q = term_reference[0] ? 21'(term0_q) : 21'sd0;
  assign add1_i = term_reference[1] ? 21'(term1_i) : 21'sd0;
  assign add1_q = term_reference[1] ? 21'(term1_q) : 21'sd0;

  // a block survives only while every symbol is usable and no drain or restart comes
  always_comb begin
    block_ok_next = block_ok;
    complete = 1'b0;
    if (term_valid) begin
      for (int k = 0; k < 2; k++) begin
        if (term_first[k]) begin
          block_ok_next = 1'b1;
        end else if (!term_usable[k]) begin
          block_ok_next = 1'b0;
        end
        if (term_last[k]) begin
          complete = block_ok_next;
          block_ok_next = 1'b0;
        end
      end
    end
    if (drain_start || restart) begin
      block_ok_next = 1'b0;
      complete = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      correlation_i <= base_i + add0_i + add1_i;
      correlation_q <= base_q + add0_q + add1_q;
    end
    if (complete) begin
      ref_index <= ref_count;
      update_first <= !have_reference;
      update_stream <= stream;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_ok <= 1'b0;
      block_done <= 1'b0;
      history_read <= 1'b0;
      stream <= 1'b0;
      stream_start <= 1'b0;
      ref_count <= 8'd0;
      have_reference <= 1'b0;
      window_full <= 1'b0;
    end else begin
      block_ok <= block_ok_next;
      block_done <= complete;
      history_read <= term_valid && term_first != 2'b00 && window_full;
      // the next pair opens a new stream, unless it comes in the drain cycle itself
      if (drain_start) begin
        stream <= !stream;
        stream_start <= 1'b1;
      end else if (pair_valid) begin
        stream_start <= 1'b0;
      end
      if (lock_gained || restart || (pair_valid && stream_start)) begin
        ref_count <= 8'd0;
        have_reference <= 1'b0;
        window_full <= 1'b0;
      end else if (complete) begin
        ref_count <= ref_count + 8'd1;
        have_reference <= 1'b1;
        if (ref_count == 8'd15) begin
          window_full <= 1'b1;
        end
      end
    end
  end

  // vectoring cordic, two iterations a stage, seven stages (c0+1 to c0+8)
  logic signed [23:0] stage_x [8];
  logic signed [23:0] stage_y [8];
  logic        [15:0] stage_z [8];
  logic        [15:0] cordic_z;
  logic        [2:0]  cordic_step;
  logic               cordic_active;
  logic               angle_ready;

  // the stages run at fixed shifts, so no variable shifter sits in the two chained adds
  always_ff @(posedge clk) begin
    if (block_done) begin
      if (correlation_i < 0) begin
        stage_x[0] <= -24'(correlation_i);
        stage_y[0] <= -24'(correlation_q);
        stage_z[0] <= 16'h8000;
      end else begin
        stage_x[0] <= 24'(correlation_i);
        stage_y[0] <= 24'(correlation_q);
        stage_z[0] <= 16'h0000;
      end
    end
    for (int stage = 1; stage < 8; stage++) begin
      {stage_x[stage], stage_y[stage], stage_z[stage]} <= cordic_pair(stage_x[stage-1], stage_y[stage-1],
                                                                      stage_z[stage-1], 4'(2 * stage - 2));
    end
  end

  assign cordic_z = stage_z[7];

  always_ff @(posedge clk) begin
    if (block_done) begin
      cordic_step <= 3'd0;
    end else if (cordic_active) begin
      cordic_step <= cordic_step + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_active <= 1'b0;
      angle_ready <= 1'b0;
      ref_valid <= 1'b0;
    end else begin
      cordic_active <= block_done || (cordic_active && cordic_step != 3'd6);
      angle_ready <= cordic_active && cordic_step == 3'd6;
      ref_valid <= angle_ready;
    end
  end

  // unwrap and reference output (c0+9)
  logic [15:0] last_angle;
  logic        last_header;
  logic [15:0] angle_step;

  assign angle_step = update_first ? 16'd0 : cordic_z - last_angle;

  always_ff @(posedge clk) begin
    if (angle_ready) begin
      last_angle <= cordic_z;
      last_header <= block_header;
      ref_step <= angle_step;
      ref_phase <= update_first ? {16'd0, cordic_z} : ref_phase + 32'(signed'(angle_step));
      ref_kind <= ref_kind_next;
    end
  end

  // the first reference has no spacing, so its kind is fixed rather than taken from a stale type
  always_comb begin
    if (last_header && !update_first) begin
      ref_kind_next = KIND_HP;
    end else if (block_header) begin
      ref_kind_next = KIND_PH;
    end else begin
      ref_kind_next = KIND_PP;
    end
  end

  // the FLL takes the kind's reciprocal at the edge that registers the reference
  assign ref_load = angle_ready;

  assign correlation_word = {correlation_q[20:5], correlation_i[20:5]};
  assign ref_first = update_first;
  assign ref_anchor = block_anchor_index;
  assign ref_header = block_header;
  assign ref_stream = update_stream;

  assign busy = pair_valid || term_valid || block_done || cordic_active || angle_ready || ref_valid;
  assign loop_busy = (term_valid && term_reference != 2'b00) || block_ok || block_done || cordic_active
                     || angle_ready || ref_valid;

endmodule
