// ----------------------------------------------------------------------------
// hit_counters.sv
// Hit points counted for each mask condition
// ----------------------------------------------------------------------------

module hit_counters
  import trigger_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Mask results at edge 8, hit word at edge 9
  input  logic [POINTS-1:0]   hit_point,
  input  logic [3*POINTS-1:0] hit_cond,
  input  logic                hit_tested,
  input  logic                hit_word_9,

  // Register file
  input  logic                clear,
  input  logic                copy,
  output logic [31:0]         hits_eye,
  output logic [31:0]         hits_upper,
  output logic [31:0]         hits_lower
);

  localparam int CONDITIONS = 3;

  // --------------------------------------------------------------------------
  // Counts at edge 9
  // --------------------------------------------------------------------------

  logic                       word_hit;
  logic                       count_clk;
  logic [CONDITIONS-1:0][4:0] count_8;
  logic [CONDITIONS-1:0][4:0] count_9;

  assign word_hit = hit_tested & (|hit_point);

  always_comb begin
    for (int c = 0; c < CONDITIONS; c++) begin
      count_8[c] = '0;
      for (int k = 0; k < POINTS; k++) begin
        count_8[c] = count_8[c] + 5'(hit_cond[3*k + c]);
      end
    end
  end

  // Read only with the hit word flag, which is reset, so no reset here
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (word_hit),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_9 <= count_8;
  end

  // --------------------------------------------------------------------------
  // Counters at edge 10 and their copies
  // --------------------------------------------------------------------------

  logic [CONDITIONS-1:0]       counter_clk;
  logic [CONDITIONS-1:0]       copy_clk;
  logic [CONDITIONS-1:0][31:0] counter;
  logic [CONDITIONS-1:0][31:0] counter_copy;

  for (genvar c = 0; c < CONDITIONS; c++) begin : g_condition
    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      ((hit_word_9 & (|count_9[c])) | clear | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[c])
    );

    always_ff @(posedge counter_clk[c]) begin
      if (rst | clear) begin
        counter[c] <= '0;
      end else begin
        counter[c] <= counter[c] + 32'(count_9[c]);
      end
    end

    // A POINTS_TESTED read takes the counter as it is at the read's edge
    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy | clear | rst),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[c])
    );

    always_ff @(posedge copy_clk[c]) begin
      if (rst | clear) begin
        counter_copy[c] <= '0;
      end else begin
        counter_copy[c] <= counter[c];
      end
    end
  end

  assign hits_eye   = counter_copy[0];
  assign hits_upper = counter_copy[1];
  assign hits_lower = counter_copy[2];

endmodule
