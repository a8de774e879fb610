module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        csb,
  input  logic        web,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] macro_dout;
  logic [31:0] unused_read_port;

  // port 0 is deselected during scan shift, so the contents survive a scan test, and port 1 stays deselected
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb | scan_en),
    .web0   (web),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (din),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_read_port)
  );

  // the macro drives dout0 after the falling edge, so take it at the next rising edge
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
