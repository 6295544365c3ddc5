// ----------------------------------------------------------------------------
// scan_tb.sv
// Shift of a random pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 32;
  localparam int LIMIT  = 700;
  localparam int EXTRA  = 64;
  localparam int DEPTH  = LIMIT + EXTRA;

  // --------------------------------------------------------------------------
  // Design in the shift mode
  // --------------------------------------------------------------------------

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks run at 10 ns in the shift mode, so one signal serves both
  always #5.0 shift_clk = ~shift_clk;

  trigger_engine dut (
    .clk           (shift_clk),
    .rst_n         (1'b1),
    .smp_data      ('0),
    .smp_valid     (1'b0),
    .trg_out       (),
    .trg_sync      (1'b0),
    .trg_rec_valid (),
    .trg_rec_ready (1'b0),
    .trg_rec_data  (),
    .apb_pclk      (shift_clk),
    .apb_presetn   (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .apb_irq       (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chains and pattern
  // --------------------------------------------------------------------------

  int   chain_length [CHAINS];
  logic pattern      [CHAINS][DEPTH];
  int   checked      [CHAINS];
  int   wrong        [CHAINS];
  int   errors = 0;

  // The SDFH flop has only an inverted output, which feeds the next scan
  // input, so a chain of odd length delivers the pattern inverted.
  task automatic check_outputs(input int edge_index);
    int   first;
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      first = edge_index - chain_length[c] + 1;
      if (first >= 0) begin
        expected = pattern[c][first] ^ chain_length[c][0];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          wrong[c]++;
          if (wrong[c] <= 3) begin
            $display("FAIL chain %0d: bit %0d left as %b after %0d edges, expected %b",
                     c, first, scan_out[c], edge_index + 1, expected);
          end
        end
      end
    end
  endtask

  initial begin
    string chains_file;
    int    flops;
    int    total;
    int    longest;
    int    shortest;

    if (!$value$plusargs("chains=%s", chains_file) || !$value$plusargs("flops=%d", flops)) begin
      $display("FAIL scan_sim: +chains=FILE and +flops=COUNT are needed");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_length[c] = 0;
      checked[c]      = 0;
      wrong[c]        = 0;
    end
    $readmemh(chains_file, chain_length);

    // Chain lengths against the netlist
    total    = 0;
    longest  = 0;
    shortest = LIMIT;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] < 1 || chain_length[c] > LIMIT) begin
        $display("FAIL scan_sim: chain %0d has %0d flops", c, chain_length[c]);
        $finish;
      end
      total += chain_length[c];
      longest  = chain_length[c] > longest ? chain_length[c] : longest;
      shortest = chain_length[c] < shortest ? chain_length[c] : shortest;
    end
    if (total != flops) begin
      $display("FAIL scan_sim: the chains hold %0d flops, the netlist %0d", total, flops);
      $finish;
    end

    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < DEPTH; t++) begin
        pattern[c][t] = 1'($urandom);
      end
    end

    // Shift: outputs after each edge, then the next input bit
    for (int t = 0; t < longest + EXTRA; t++) begin
      @(negedge shift_clk);
      if (t > 0) begin
        check_outputs(t - 1);
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
    end
    @(negedge shift_clk);
    check_outputs(longest + EXTRA - 1);

    // Verdict
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] > 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong", c, wrong[c], checked[c]);
        errors++;
      end else if (checked[c] < EXTRA) begin
        $display("FAIL chain %0d: only %0d bits checked", c, checked[c]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS scan_sim: %0d chains of %0d to %0d flops, %0d flops in all, each passed at least %0d bits",
               CHAINS, shortest, longest, total, EXTRA);
    end else begin
      $display("FAIL scan_sim: %0d of %0d chains wrong", errors, CHAINS);
    end
    $finish;
  end

endmodule
