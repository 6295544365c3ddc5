// ----------------------------------------------------------------------------
// reset_tb.sv
// Control outputs known after each reset, in four states
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_tb;

  localparam logic [31:0] ID = 32'h5452_4731;

  // --------------------------------------------------------------------------
  // Design with every unit enable at its reset value
  // --------------------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        apb_pclk    = 1'b0;
  logic        rst_n       = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic [15:0] apb_paddr   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        trg_out;
  logic        trg_rec_valid;

  // Core clock of 941 ps in whole picoseconds, APB clock of 8 ns
  initial begin
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #4.0 apb_pclk = 1'b1;
      #4.0 apb_pclk = 1'b0;
    end
  end

  trigger_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_data      ('0),
    .smp_valid     (1'b0),
    .trg_out       (trg_out),
    .trg_sync      (1'b0),
    .trg_rec_valid (trg_rec_valid),
    .trg_rec_ready (1'b1),
    .trg_rec_data  (),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (1'b0),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    ('0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // --------------------------------------------------------------------------
  // Checks at every edge once the first reset has acted
  // --------------------------------------------------------------------------

  bit core_checking = 1'b0;
  bit apb_checking  = 1'b0;
  int core_checks   = 0;
  int apb_checks    = 0;
  int errors        = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown({trg_out, trg_rec_valid})) begin
        fail($sformatf("trg_out %b, trg_rec_valid %b", trg_out, trg_rec_valid));
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_checking) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr, apb_irq})) begin
        fail($sformatf("apb_pready %b, apb_pslverr %b, apb_irq %b", apb_pready, apb_pslverr, apb_irq));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  // A read of ID shows that the transfer path is known and working
  task automatic read_id(input string after);
    int waited;
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_paddr   = 16'h0000;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited      = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    if (apb_pready !== 1'b1) begin
      fail({"no pready for the read of ID after the ", after});
    end else if (apb_pslverr !== 1'b0 || apb_prdata !== ID) begin
      fail($sformatf("read of ID after the %s gave %h with pslverr %b", after, apb_prdata, apb_pslverr));
    end
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // Both resets from power-on; the checks start once each has acted
    repeat (8) @(posedge clk);
    core_checking = 1'b1;
    repeat (4) @(posedge apb_pclk);
    apb_checking = 1'b1;
    repeat (28) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (32) @(posedge apb_pclk);
    read_id("power-on reset");

    // Core reset alone
    @(negedge clk);
    rst_n = 1'b0;
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (32) @(posedge apb_pclk);
    read_id("core reset");

    // APB reset alone
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (6) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (32) @(posedge apb_pclk);
    read_id("APB reset");
    repeat (16) @(posedge apb_pclk);

    if (errors == 0) begin
      $display("PASS reset_sim: control outputs known at %0d core and %0d APB edges over three resets",
               core_checks, apb_checks);
    end else begin
      $display("FAIL reset_sim: %0d unknown or wrong control outputs", errors);
    end
    $finish;
  end

endmodule
