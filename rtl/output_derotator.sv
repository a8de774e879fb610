module output_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        out_recip_hp,
  input  logic [15:0]        out_recip_pp,
  input  logic [15:0]        out_recip_ph,
  input  logic               ref_valid,
  input  logic [15:0]        ref_anchor,
  input  logic signed [31:0] ref_phase,
  input  logic               ref_header,
  input  logic               ref_stream,
  input  logic               drain_start,
  input  logic               pair_valid,
  input  logic [47:0]        pair_symbols,
  input  logic [1:0]         pair_frame,
  input  logic [1:0]         pair_pilot,
  output logic               out_valid,
  output logic [47:0]        out_symbols,
  output logic [1:0]         out_frame,
  output logic [1:0]         out_pilot,
  output logic               busy
);

  function automatic logic [11:0] saturate(input logic signed [24:0] value);
    logic signed [13:0] shifted;
    shifted = 14'(value >>> 11);
    if (shifted > 14'sd2047) begin
      saturate = 12'h7FF;
    end else if (shifted < -14'sd2048) begin
      saturate = 12'h800;
    end else begin
      saturate = shifted[11:0];
    end
  endfunction

  // reference queue, oldest anchor at the head
  logic [15:0] entry_anchor [4];
  logic [15:0] entry_angle [4];
  logic [31:0] entry_step [4];
  logic [3:0]  entry_known;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;

  // newest reference, the start of the next spacing
  logic               newest_valid;
  logic signed [31:0] newest_phase;
  logic               newest_header;
  logic [1:0]         newest_stream;
  logic [1:0]         newest_slot;
  logic [1:0]         stream_count;
  logic [1:0]         ref_stream_number;
  logic [15:0]        spacing_recip;

  // ramp step of a spacing
  logic               step_valid1;
  logic               step_valid2;
  logic [1:0]         step_slot1;
  logic [1:0]         step_slot2;
  logic signed [31:0] step_difference;
  logic [15:0]        step_recip;
  logic [23:0]        product_high;
  logic [23:0]        product_low;
  logic [31:0]        step_value;

  // the reference may arrive after the drain that ends its stream, never after the next one
  assign ref_stream_number = ref_stream == stream_count[0] ? stream_count : stream_count - 2'd1;

  always_comb begin
    if (newest_header) begin
      spacing_recip = out_recip_hp;
    end else if (ref_header) begin
      spacing_recip = out_recip_ph;
    end else begin
      spacing_recip = out_recip_pp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= 3'd0;
      newest_valid <= 1'b0;
      stream_count <= 2'd0;
      step_valid1 <= 1'b0;
      step_valid2 <= 1'b0;
    end else begin
      if (drain_start) begin
        stream_count <= stream_count + 2'd1;
      end
      if (ref_valid) begin
        queue_tail <= queue_tail + 3'd1;
        newest_valid <= 1'b1;
      end
      step_valid1 <= ref_valid && newest_valid && newest_stream == ref_stream_number;
      step_valid2 <= step_valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_valid) begin
      entry_anchor[queue_tail[1:0]] <= ref_anchor;
      entry_angle[queue_tail[1:0]] <= ref_phase[15:0];
      entry_known[queue_tail[1:0]] <= 1'b0;
      newest_phase <= ref_phase;
      newest_header <= ref_header;
      newest_stream <= ref_stream_number;
      newest_slot <= queue_tail[1:0];
      step_difference <= ref_phase - newest_phase;
      step_recip <= spacing_recip;
      step_slot1 <= newest_slot;
    end
    step_slot2 <= step_slot1;
    product_high <= 24'(signed'(step_difference[31:16])) * 24'(signed'({1'b0, step_recip}));
    product_low <= 24'((32'(step_difference[15:0]) * 32'(step_recip)) >> 8);
    if (step_valid2) begin
      entry_step[step_slot2] <= step_value;
      entry_known[step_slot2] <= 1'b1;
    end
  end

  // bits 39:8 of the product, whose low half has no carry into bit 8
  assign step_value = {product_high, 8'd0} + {8'd0, product_low};

  // phase ramp, two symbols a pair
  logic [14:0] pair_count;
  logic [31:0] phase;
  logic [31:0] step;
  logic [1:0]  head_slot;
  logic        anchor_here;
  logic        anchor_first;
  logic [31:0] anchor_phase;
  logic [31:0] anchor_step;
  logic [9:0]  angle0;
  logic [31:0] phase1;

  assign head_slot = queue_head[1:0];
  assign anchor_here = pair_valid && queue_head != queue_tail && entry_anchor[head_slot][15:1] == pair_count;
  assign anchor_first = !entry_anchor[head_slot][0];
  assign anchor_phase = {entry_angle[head_slot], 16'd0};
  assign anchor_step = entry_known[head_slot] ? entry_step[head_slot] : step;

  always_comb begin
    angle0 = 10'((phase + step) >> 22);
    phase1 = phase + {step[30:0], 1'b0};
    if (anchor_here && anchor_first) begin
      angle0 = entry_angle[head_slot][15:6];
      phase1 = anchor_phase + anchor_step;
    end else if (anchor_here) begin
      phase1 = anchor_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 15'd0;
      phase <= 32'd0;
      step <= 32'd0;
      queue_head <= 3'd0;
    end else begin
      if (pair_valid) begin
        pair_count <= pair_count + 15'd1;
        phase <= phase1;
      end
      if (anchor_here) begin
        step <= anchor_step;
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  // derotation: phase, table, products, sums
  logic        valid_a;
  logic        valid_b;
  logic        valid_c;
  logic [9:0]  angle_a [2];
  logic [47:0] symbols_a;
  logic [47:0] symbols_b;
  logic [1:0]  frame_a;
  logic [1:0]  frame_b;
  logic [1:0]  frame_c;
  logic [1:0]  pilot_a;
  logic [1:0]  pilot_b;
  logic [1:0]  pilot_c;
  logic signed [11:0] table_cos [2];
  logic signed [11:0] table_sin [2];
  logic signed [11:0] cos_b [2];
  logic signed [11:0] sin_b [2];
  logic signed [23:0] i_cos [2];
  logic signed [23:0] q_sin [2];
  logic signed [23:0] q_cos [2];
  logic signed [23:0] i_sin [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_a <= pair_valid;
      valid_b <= valid_a;
      valid_c <= valid_b;
      out_valid <= valid_c;
    end
  end

  sincos_table u_table0 (
    .phase     (angle_a[0]),
    .cos_value (table_cos[0]),
    .sin_value (table_sin[0])
  );

  sincos_table u_table1 (
    .phase     (angle_a[1]),
    .cos_value (table_cos[1]),
    .sin_value (table_sin[1])
  );

  always_ff @(posedge clk) begin
    angle_a[0] <= angle0;
    angle_a[1] <= phase1[31:22];
    symbols_a <= pair_symbols;
    frame_a <= pair_frame;
    pilot_a <= pair_pilot;

    for (int k = 0; k < 2; k++) begin
      cos_b[k] <= table_cos[k];
      sin_b[k] <= table_sin[k];
    end
    symbols_b <= symbols_a;
    frame_b <= frame_a;
    pilot_b <= pilot_a;

    for (int k = 0; k < 2; k++) begin
      i_cos[k] <= signed'(symbols_b[24*k +: 12]) * cos_b[k];
      q_sin[k] <= signed'(symbols_b[24*k+12 +: 12]) * sin_b[k];
      q_cos[k] <= signed'(symbols_b[24*k+12 +: 12]) * cos_b[k];
      i_sin[k] <= signed'(symbols_b[24*k +: 12]) * sin_b[k];
    end
    frame_c <= frame_b;
    pilot_c <= pilot_b;

    for (int k = 0; k < 2; k++) begin
      out_symbols[24*k +: 12] <= saturate(25'(i_cos[k]) + 25'(q_sin[k]));
      out_symbols[24*k+12 +: 12] <= saturate(25'(q_cos[k]) - 25'(i_sin[k]));
    end
    out_frame <= frame_c;
    out_pilot <= pilot_c;
  end

  assign busy = valid_a || valid_b || valid_c || out_valid || step_valid1 || step_valid2;

endmodule
