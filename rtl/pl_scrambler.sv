module pl_scrambler (
  input  logic        clk,
  input  logic        pair_step,
  input  logic [1:0]  header,
  input  logic [17:0] scramble_x0,
  input  logic [17:0] scramble_x1,
  output logic [3:0]  scramble
);

  localparam logic [17:0] Y_START = 18'h3FFFF;
  localparam logic [17:0] Y_HALF = 18'h2FAA8;

  function automatic logic [17:0] step_x(input logic [17:0] state);
    step_x = {state[7] ^ state[0], state[17:1]};
  endfunction

  function automatic logic [17:0] step_y(input logic [17:0] state);
    step_y = {state[10] ^ state[7] ^ state[5] ^ state[0], state[17:1]};
  endfunction

  logic [17:0] x_low;
  logic [17:0] x_high;
  logic [17:0] y_low;
  logic [17:0] y_high;
  logic [17:0] x_low1;
  logic [17:0] x_high1;
  logic [17:0] y_low1;
  logic [17:0] y_high1;

  // state for symbol 1 of the pair
  always_comb begin
    if (header[0]) begin
      x_low1 = scramble_x0;
      x_high1 = scramble_x1;
      y_low1 = Y_START;
      y_high1 = Y_HALF;
    end else begin
      x_low1 = step_x(x_low);
      x_high1 = step_x(x_high);
      y_low1 = step_y(y_low);
      y_high1 = step_y(y_high);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_step) begin
      if (header[1]) begin
        x_low <= scramble_x0;
        x_high <= scramble_x1;
        y_low <= Y_START;
        y_high <= Y_HALF;
      end else begin
        x_low <= step_x(x_low1);
        x_high <= step_x(x_high1);
        y_low <= step_y(y_low1);
        y_high <= step_y(y_high1);
      end
    end
  end

  assign scramble[1:0] = {x_high[0] ^ y_high[0], x_low[0] ^ y_low[0]};
  assign scramble[3:2] = {x_high1[0] ^ y_high1[0], x_low1[0] ^ y_low1[0]};

endmodule
