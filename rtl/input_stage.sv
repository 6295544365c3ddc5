// ----------------------------------------------------------------------------
// input_stage.sv
// Sample word input register
// ----------------------------------------------------------------------------

module input_stage (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst,
  input  logic [79:0] smp_data,
  input  logic        smp_valid,
  input  logic        trg_sync,
  output logic [79:0] word_data,
  output logic        word_valid,
  output logic        word_ts0
);

  logic reset_last;

  // Word flags
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_ts0   <= 1'b0;
    end else begin
      word_valid <= smp_valid;
      word_ts0   <= trg_sync | reset_last;
    end
  end

  // First word after reset
  always_ff @(posedge clk) begin
    reset_last <= rst;
  end

  // Samples
  always_ff @(posedge data_clk) begin
    if (smp_valid) begin
      word_data <= smp_data;
    end
  end

endmodule
