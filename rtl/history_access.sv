module history_access (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               block_done,
  input  logic        [31:0] correlation_word,
  input  logic        [6:0]  block_index,
  input  logic        [7:0]  ref_index,
  input  logic               history_read,
  input  logic               ref_valid,
  input  logic signed [31:0] ref_phase,
  input  logic               entry_write,
  input  logic signed [31:0] entry_value,
  output logic signed [31:0] old_entry,
  input  logic               apb_request,
  input  logic               apb_track,
  input  logic        [7:0]  apb_word,
  output logic               apb_done,
  output logic        [31:0] apb_data,
  output logic               corr_csb,
  output logic               corr_web,
  output logic        [7:0]  corr_addr,
  output logic        [31:0] corr_din,
  input  logic        [31:0] corr_dout,
  output logic               track_csb,
  output logic               track_web,
  output logic        [7:0]  track_addr,
  output logic        [31:0] track_din,
  input  logic        [31:0] track_dout,
  output logic               busy
);

  logic [6:0] leaving_index;
  logic       track_busy;
  logic       apb_waiting;
  logic       apb_issue;
  logic       apb_read1;
  logic       apb_read2;
  logic       apb_served;
  logic       old_read1;
  logic       old_read2;

  assign leaving_index = block_index - 7'd16;
  assign track_busy = history_read || ref_valid || entry_write;

  // apb reads take the first cycle the datapath leaves free
  assign apb_waiting = apb_request && !apb_served && !apb_read1 && !apb_read2;
  assign apb_issue = apb_waiting && (apb_track ? !track_busy : !block_done);

  // correlation history
  assign corr_csb = !(block_done || (apb_issue && !apb_track));
  assign corr_web = !block_done;
  assign corr_addr = block_done ? ref_index : apb_word;
  assign corr_din = correlation_word;

  // track history
  assign track_csb = !(track_busy || (apb_issue && apb_track));
  assign track_web = !(ref_valid || entry_write);

  always_comb begin
    if (history_read) begin
      track_addr = {leaving_index, 1'b1};
    end else if (ref_valid || entry_write) begin
      track_addr = {ref_index[6:0], entry_write};
    end else begin
      track_addr = apb_word;
    end
  end

  assign track_din = entry_write ? entry_value : ref_phase;

  // read data returns two cycles after the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_read1 <= 1'b0;
      apb_read2 <= 1'b0;
      apb_served <= 1'b0;
      old_read1 <= 1'b0;
      old_read2 <= 1'b0;
    end else begin
      apb_read1 <= apb_issue;
      apb_read2 <= apb_read1;
      apb_served <= apb_request && (apb_served || apb_read2);
      old_read1 <= history_read;
      old_read2 <= old_read1;
    end
  end

  always_ff @(posedge clk) begin
    if (old_read2) begin
      old_entry <= track_dout;
    end
  end

  assign apb_done = apb_read2;
  assign apb_data = apb_track ? track_dout : corr_dout;

  assign busy = block_done || history_read || ref_valid || entry_write || (apb_request && !apb_served) || apb_read1
                || apb_read2 || old_read1 || old_read2;

endmodule
