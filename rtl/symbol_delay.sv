module symbol_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        drain_due,
  input  logic [9:0]  delay_pairs,
  input  logic        pair_valid,
  input  logic [47:0] pair_symbols,
  input  logic [1:0]  pair_frame,
  input  logic [1:0]  pair_pilot,
  output logic        out_valid,
  output logic [47:0] out_symbols,
  output logic [1:0]  out_frame,
  output logic [1:0]  out_pilot,
  output logic        drain_start,
  output logic        output_active,
  output logic        draining,
  output logic        busy
);

  logic [9:0]  write_index;
  logic [9:0]  read_index;
  logic [9:0]  drain_end;
  logic [9:0]  unread;
  logic        stream_open;
  logic        read_wanted;
  logic        read_now;
  logic        steady_read;
  logic [1:0]  write_select;
  logic [1:0]  read_select;
  logic [25:0] write_word0;
  logic [25:0] write_word1;

  // bus registers at the macros
  logic [3:0]  ram_csb;
  logic [3:0]  ram_web;
  logic [8:0]  ram_addr [4];
  logic [25:0] ram_din [4];
  logic [31:0] ram_dout [4];

  // read pipeline: at the macros, macro access, wrapper register
  logic        read_valid1;
  logic        read_valid2;
  logic        read_valid3;
  logic        read_bank1;
  logic        read_bank2;
  logic        read_bank3;
  logic [25:0] read_word0;
  logic [25:0] read_word1;

  assign unread = write_index - read_index;

  // a drain starts once per stream, after its end
  assign drain_start = stream_open && drain_due;

  // read with each write once D pairs wait, or one a cycle while draining
  assign steady_read = pair_valid && !draining && unread >= delay_pairs;
  assign read_wanted = draining || steady_read;

  // the write keeps its bank, so a read that falls in it waits a cycle
  assign read_now = read_wanted && !(pair_valid && write_index[0] == read_index[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 10'd0;
      read_index <= 10'd0;
      stream_open <= 1'b0;
      draining <= 1'b0;
      output_active <= 1'b0;
    end else begin
      if (pair_valid) begin
        write_index <= write_index + 10'd1;
      end
      if (read_now) begin
        read_index <= read_index + 10'd1;
      end

      if (drain_start) begin
        stream_open <= 1'b0;
        draining <= 1'b1;
        output_active <= 1'b0;
      end else begin
        if (pair_valid) begin
          stream_open <= 1'b1;
        end
        if (read_now && draining && read_index + 10'd1 == drain_end) begin
          draining <= 1'b0;
        end
        if (steady_read) begin
          output_active <= 1'b1;
        end
      end
    end
  end

  // a pair written in the drain cycle still belongs to the old stream
  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_end <= write_index + 10'(pair_valid);
    end
  end

  // macro buses
  assign write_select = pair_valid ? {write_index[0], !write_index[0]} : 2'b00;
  assign read_select = read_now ? {read_index[0], !read_index[0]} : 2'b00;
  assign write_word0 = {pair_pilot[0], pair_frame[0], pair_symbols[23:0]};
  assign write_word1 = {pair_pilot[1], pair_frame[1], pair_symbols[47:24]};

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      ram_csb[m] <= !(write_select[m/2] || read_select[m/2]);
      ram_web[m] <= !write_select[m/2];
      ram_addr[m] <= write_select[m/2] ? write_index[9:1] : read_index[9:1];
      ram_din[m] <= m[0] ? write_word1 : write_word0;
    end
  end

  sram_512x32 u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (ram_csb[0]),
    .web     (ram_web[0]),
    .addr    (ram_addr[0]),
    .din     ({6'd0, ram_din[0]}),
    .dout    (ram_dout[0])
  );

  sram_512x32 u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (ram_csb[1]),
    .web     (ram_web[1]),
    .addr    (ram_addr[1]),
    .din     ({6'd0, ram_din[1]}),
    .dout    (ram_dout[1])
  );

  sram_512x32 u_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (ram_csb[2]),
    .web     (ram_web[2]),
    .addr    (ram_addr[2]),
    .din     ({6'd0, ram_din[2]}),
    .dout    (ram_dout[2])
  );

  sram_512x32 u_ram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (ram_csb[3]),
    .web     (ram_web[3]),
    .addr    (ram_addr[3]),
    .din     ({6'd0, ram_din[3]}),
    .dout    (ram_dout[3])
  );

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      read_valid3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_valid1 <= read_now;
      read_valid2 <= read_valid1;
      read_valid3 <= read_valid2;
      out_valid <= read_valid3;
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= read_index[0];
    read_bank2 <= read_bank1;
    read_bank3 <= read_bank2;
  end

  assign read_word0 = read_bank3 ? ram_dout[2][25:0] : ram_dout[0][25:0];
  assign read_word1 = read_bank3 ? ram_dout[3][25:0] : ram_dout[1][25:0];

  always_ff @(posedge clk) begin
    if (read_valid3) begin
      out_symbols <= {read_word1[23:0], read_word0[23:0]};
      out_frame <= {read_word1[24], read_word0[24]};
      out_pilot <= {read_word1[25], read_word0[25]};
    end
  end

  // unread pairs keep the clock for the drain
  assign busy = unread != 10'd0 || read_valid1 || read_valid2 || read_valid3 || out_valid;

endmodule
