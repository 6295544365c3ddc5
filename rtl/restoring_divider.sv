// ----------------------------------------------------------------------------
// restoring_divider.sv
// Unsigned restoring divider, several quotient bits a cycle
// ----------------------------------------------------------------------------

module restoring_divider #(
  parameter int DIVIDEND_WIDTH = 19,
  parameter int DIVISOR_WIDTH  = 8,
  parameter int QUOTIENT_WIDTH = 12,
  parameter int STEP_BITS      = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int STEPS      = QUOTIENT_WIDTH / STEP_BITS;
  localparam int STEP_WIDTH = $clog2(STEPS + 1);

  // The caller keeps the quotient within QUOTIENT_WIDTH bits, so the high
  // dividend bits start below the divisor and seed the remainder directly.
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [DIVISOR_WIDTH-1:0]  divisor_held;
  logic [QUOTIENT_WIDTH-1:0] shift;
  logic [STEP_WIDTH-1:0]     steps_left;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      steps_left <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy       <= 1'b1;
        steps_left <= STEP_WIDTH'(STEPS);
      end else if (busy) begin
        steps_left <= steps_left - 1'b1;
        if (steps_left == STEP_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quotient bits of one cycle
  // --------------------------------------------------------------------------

  logic [DIVISOR_WIDTH-1:0]  remainder_next;
  logic [QUOTIENT_WIDTH-1:0] shift_next;
  logic [DIVISOR_WIDTH:0]    trial;

  always_comb begin
    remainder_next = remainder;
    shift_next     = shift;
    trial          = '0;
    for (int i = 0; i < STEP_BITS; i++) begin
      trial = {remainder_next, shift_next[QUOTIENT_WIDTH-1]} - {1'b0, divisor_held};
      if (trial[DIVISOR_WIDTH]) begin
        remainder_next = {remainder_next[DIVISOR_WIDTH-2:0], shift_next[QUOTIENT_WIDTH-1]};
      end else begin
        remainder_next = trial[DIVISOR_WIDTH-1:0];
      end
      shift_next = {shift_next[QUOTIENT_WIDTH-2:0], ~trial[DIVISOR_WIDTH]};
    end
  end

  // --------------------------------------------------------------------------
  // Remainder and quotient
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start) begin
      remainder    <= DIVISOR_WIDTH'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
      shift        <= dividend[QUOTIENT_WIDTH-1:0];
      divisor_held <= divisor;
    end else if (busy) begin
      remainder <= remainder_next;
      shift     <= shift_next;
    end
  end

  assign quotient = shift;

endmodule
