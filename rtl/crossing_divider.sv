// ----------------------------------------------------------------------------
// crossing_divider.sv
// Restoring divider for one crossing lane
// ----------------------------------------------------------------------------

module crossing_divider (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_valid,
  input  logic [3:0] in_index,
  input  logic [9:0] in_num,
  input  logic [9:0] in_den,
  output logic       out_valid,
  output logic [3:0] out_index,
  output logic [8:0] out_quotient,
  output logic       busy
);

  // One restoring step on a partial remainder below twice the divisor
  function automatic logic [10:0] divide_step(input logic [10:0] partial, input logic [9:0] divisor);
    logic [11:0] difference;
    difference = {1'b0, partial} - {2'b00, divisor};
    if (difference[11]) begin
      return {1'b0, partial[9:0]};
    end
    return {1'b1, difference[9:0]};
  endfunction

  logic [10:0] step [9];
  logic        first_valid;
  logic [3:0]  first_index;
  logic [9:0]  first_remainder;
  logic [9:0]  first_divisor;
  logic [2:0]  first_quotient;
  logic        second_valid;
  logic [3:0]  second_index;
  logic [9:0]  second_remainder;
  logic [9:0]  second_divisor;
  logic [5:0]  second_quotient;

  // --------------------------------------------------------------------------
  // Edge 6: quotient bits 8 to 6
  // --------------------------------------------------------------------------

  // The numerator never exceeds the divisor, so bit 8 needs no shift
  assign step[8] = divide_step({1'b0, in_num}, in_den);
  assign step[7] = divide_step({step[8][9:0], 1'b0}, in_den);
  assign step[6] = divide_step({step[7][9:0], 1'b0}, in_den);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      first_index     <= in_index;
      first_remainder <= step[6][9:0];
      first_divisor   <= in_den;
      first_quotient  <= {step[8][10], step[7][10], step[6][10]};
    end
  end

  // --------------------------------------------------------------------------
  // Edge 7: quotient bits 5 to 3
  // --------------------------------------------------------------------------

  assign step[5] = divide_step({first_remainder, 1'b0}, first_divisor);
  assign step[4] = divide_step({step[5][9:0], 1'b0}, first_divisor);
  assign step[3] = divide_step({step[4][9:0], 1'b0}, first_divisor);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_index     <= first_index;
      second_remainder <= step[3][9:0];
      second_divisor   <= first_divisor;
      second_quotient  <= {first_quotient, step[5][10], step[4][10], step[3][10]};
    end
  end

  // --------------------------------------------------------------------------
  // Edge 8: quotient bits 2 to 0
  // --------------------------------------------------------------------------

  assign step[2] = divide_step({second_remainder, 1'b0}, second_divisor);
  assign step[1] = divide_step({step[2][9:0], 1'b0}, second_divisor);
  assign step[0] = divide_step({step[1][9:0], 1'b0}, second_divisor);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      out_index    <= second_index;
      out_quotient <= {second_quotient, step[2][10], step[1][10], step[0][10]};
    end
  end

  assign busy = first_valid | second_valid | out_valid;

endmodule
