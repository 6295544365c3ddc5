// ----------------------------------------------------------------------------
// handshake_tb.sv
// APB wait states and outcomes around each reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module handshake_tb;

  // --------------------------------------------------------------------------
  // Registers and timing rules
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDRESS_ID        = 16'h0000;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0018;
  localparam logic [15:0] ADDRESS_LOOP_GAIN = 16'h0020;

  localparam logic [31:0] ID               = 32'h5452_4731;
  localparam logic [31:0] LOOP_GAIN_RESET  = 32'h0000_0D05;
  localparam logic [31:0] THRESHOLD_FIELDS = 32'h01FF_03FF;
  localparam logic [31:0] LOOP_GAIN_FIELDS = 32'h0000_1F0F;

  // Interface description, section 4: the request rises at the setup edge,
  // or one edge later when the setup phase directly follows the completion
  // of an acknowledged transfer, and the transfer takes 5 or 6 cycles from
  // the request edge's setup cycle. pready is therefore sampled 4 or 5
  // edges after the request edge, which gives 3 or 4 wait states to a
  // spaced transfer and 4 or 5 to a back-to-back one.
  localparam int DONE_AFTER_REQUEST_MIN = 4;
  localparam int DONE_AFTER_REQUEST_MAX = 5;

  // Interface description, section 6: after an APB reset the request of a
  // transfer set up earlier is raised at the fifth edge after the rise. The
  // bench raises apb_presetn just after an edge and the simulation has no
  // metastability, so the next edge always samples it high and the sixth
  // edge never applies.
  localparam int RESET_REQUEST_EDGE = 5;

  localparam int    TIMEOUT_CYCLES = 64;
  localparam int    WAIT_BINS      = 16;
  localparam int    PHASE_BINS     = 8;
  localparam real   WATCHDOG_NS    = 400000.0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        apb_pclk    = 1'b0;
  logic        rst_n       = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [15:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // Inputs reach the design 100 ps after the bench drives them, so that a
  // change made at an apb_pclk edge is first sampled at the next edge. A
  // clocked process can otherwise take, in Verilator, a nonblocking
  // assignment that the bench makes at the same edge.
  logic        rst_n_in;
  logic        presetn_in;
  logic        psel_in;
  logic        penable_in;
  logic        pwrite_in;
  logic [15:0] paddr_in;
  logic [31:0] pwdata_in;

  assign #0.1 rst_n_in   = rst_n;
  assign #0.1 presetn_in = apb_presetn;
  assign #0.1 psel_in    = apb_psel;
  assign #0.1 penable_in = apb_penable;
  assign #0.1 pwrite_in  = apb_pwrite;
  assign #0.1 paddr_in   = apb_paddr;
  assign #0.1 pwdata_in  = apb_pwdata;

  trigger_engine dut (
    .clk           (clk),
    .rst_n         (rst_n_in),
    .smp_data      ('0),
    .smp_valid     (1'b0),
    .trg_out       (),
    .trg_sync      (1'b0),
    .trg_rec_valid (),
    .trg_rec_ready (1'b1),
    .trg_rec_data  (),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (presetn_in),
    .apb_psel      (psel_in),
    .apb_penable   (penable_in),
    .apb_pwrite    (pwrite_in),
    .apb_paddr     (paddr_in),
    .apb_pwdata    (pwdata_in),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // --------------------------------------------------------------------------
  // Run selection and clocks
  // --------------------------------------------------------------------------

  string test_name = "";
  real   period_ns = 0.941;
  int    period_ps = 941;
  int    errors    = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
  end

  initial begin
    #0.5;
    forever begin
      #((period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // A stretch lengthens one low phase of apb_pclk, which moves its edges
  // against clk without ever shortening an APB cycle.
  int stretch_ps = 0;

  initial begin
    #1.3;
    forever begin
      #((4000 + stretch_ps) * 1ps);
      stretch_ps = 0;
      apb_pclk   = 1'b1;
      #4.0 apb_pclk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Failure report
  // --------------------------------------------------------------------------

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s at %0.3f ns", errors, test_name, period_ns);
      $error("handshake_tb: %0d mismatches", errors);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Outputs while the APB reset acts
  // --------------------------------------------------------------------------

  // The reset acts from the third edge that samples apb_presetn low, and the
  // check runs until the first edge that samples it high.
  int low_edges    = 0;
  int reset_checks = 0;

  always @(posedge apb_pclk) begin
    low_edges <= presetn_in ? 0 : low_edges + 1;
  end

  always @(negedge apb_pclk) begin
    if (low_edges >= 3) begin
      reset_checks++;
      if ({apb_pready, apb_pslverr, apb_irq} !== 3'b000) begin
        fail($sformatf("APB reset: pready %b, pslverr %b, irq %b", apb_pready, apb_pslverr, apb_irq));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bus driver
  // --------------------------------------------------------------------------

  // Every task starts and ends just after an apb_pclk edge. A transfer
  // started at the end of another has its setup phase in the next cycle.
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  task automatic shift_phase(input int picoseconds);
    stretch_ps = picoseconds;
    idle(1);
  endtask

  // Outputs are sampled at the falling edge before each rising edge
  realtime clk_rise_time = 0.0;
  int      setup_phase   = 0;
  int      checked       = 0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  task automatic transfer(
    input  logic        write,
    input  logic [15:0] address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output logic        error,
    output int          waits
  );
    logic ready;

    checked++;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write_data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    setup_phase = $rtoi(($realtime - clk_rise_time) * PHASE_BINS / period_ns);
    setup_phase = (setup_phase < PHASE_BINS) ? setup_phase : PHASE_BINS - 1;

    waits = -1;
    do begin
      @(negedge apb_pclk);
      ready     = apb_pready;
      read_data = apb_prdata;
      error     = apb_pslverr;
      @(posedge apb_pclk);
      waits++;
    end while (ready !== 1'b1 && waits < TIMEOUT_CYCLES);

    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    if (ready !== 1'b1) begin
      fail($sformatf("no pready within %0d cycles at address %h", TIMEOUT_CYCLES, address));
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int spaced_waits    [WAIT_BINS];
  int spaced_phases   [WAIT_BINS];
  int following_waits [WAIT_BINS];

  function automatic int bin(input int waits);
    return (waits < WAIT_BINS - 1) ? waits : WAIT_BINS - 1;
  endfunction

  function automatic void check_okay(
    input string       label,
    input logic        write,
    input logic [31:0] read_data,
    input logic        error,
    input logic [31:0] expected,
    input logic [31:0] mask
  );
    if (error !== 1'b0) begin
      fail($sformatf("%s: pslverr %b", label, error));
    end else if (!write && (read_data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h, expected %h under mask %h", label, read_data, expected, mask));
    end
  endfunction

  // Completion edge against the request edge, both counted from the setup edge
  function automatic void check_done(input string label, input int request, input int waits);
    int done;

    done = waits + 1;
    if (done < request + DONE_AFTER_REQUEST_MIN || done > request + DONE_AFTER_REQUEST_MAX) begin
      fail($sformatf("%s: %0d wait states, expected %0d to %0d", label, waits,
                     request + DONE_AFTER_REQUEST_MIN - 1, request + DONE_AFTER_REQUEST_MAX - 1));
    end
  endfunction

  task automatic timed(
    input string       label,
    input logic        write,
    input logic [15:0] address,
    input logic [31:0] value,
    input logic [31:0] mask,
    input bit          following
  );
    logic [31:0] read_data;
    logic        error;
    int          waits;

    transfer(write, address, value, read_data, error, waits);
    check_okay(label, write, read_data, error, value, mask);
    check_done(label, following ? 1 : 0, waits);
    if (following) begin
      following_waits[bin(waits)]++;
    end else begin
      spaced_waits[bin(waits)]++;
      spaced_phases[setup_phase]++;
    end
  endtask

  function automatic string histogram(input int counts [WAIT_BINS]);
    string text = "";

    for (int i = 0; i < WAIT_BINS; i++) begin
      if (counts[i] != 0) begin
        text = {text, $sformatf(" %0d:%0d", i, counts[i])};
      end
    end
    return (text == "") ? " none" : text;
  endfunction

  // --------------------------------------------------------------------------
  // Transfer timing
  // --------------------------------------------------------------------------

  localparam int TIMING_ROUNDS = 16;

  task automatic run_transfer_timing();
    logic [31:0] threshold;
    logic [31:0] loop_gain;

    timed("THRESHOLD reset value", 1'b0, ADDRESS_THRESHOLD, 32'h0, '1, 1'b0);
    idle(1);
    timed("LOOP_GAIN reset value", 1'b0, ADDRESS_LOOP_GAIN, LOOP_GAIN_RESET, '1, 1'b0);

    // Five sixteenths of a clk period a round, on top of the drift of 8 ns
    // against clk, so the request edge meets every phase of clk.
    for (int round = 0; round < TIMING_ROUNDS; round++) begin
      threshold = 32'h9E37_79B9 * (round + 1);
      loop_gain = 32'h7F4A_7C15 * (round + 3);
      shift_phase(period_ps * 5 / 16);

      // Spaced
      timed("ID read", 1'b0, ADDRESS_ID, ID, '1, 1'b0);
      idle(1 + round % 3);
      timed("THRESHOLD write", 1'b1, ADDRESS_THRESHOLD, threshold, '0, 1'b0);
      idle(1);
      timed("THRESHOLD read", 1'b0, ADDRESS_THRESHOLD, threshold, THRESHOLD_FIELDS, 1'b0);
      idle(2 + round % 2);

      // Back to back
      timed("ID read", 1'b0, ADDRESS_ID, ID, '1, 1'b0);
      timed("LOOP_GAIN write after a completion", 1'b1, ADDRESS_LOOP_GAIN, loop_gain, '0, 1'b1);
      timed("LOOP_GAIN read after a completion", 1'b0, ADDRESS_LOOP_GAIN, loop_gain, LOOP_GAIN_FIELDS, 1'b1);
      timed("ID read after a completion", 1'b0, ADDRESS_ID, ID, '1, 1'b1);
      timed("THRESHOLD write after a completion", 1'b1, ADDRESS_THRESHOLD, ~threshold, '0, 1'b1);
      timed("THRESHOLD read after a completion", 1'b0, ADDRESS_THRESHOLD, ~threshold, THRESHOLD_FIELDS, 1'b1);
      timed("ID read after a completion", 1'b0, ADDRESS_ID, ID, '1, 1'b1);
    end

    $display("transfer timing: wait states of spaced transfers%s, after a completion%s, setups by phase of clk%s",
             histogram(spaced_waits), histogram(following_waits), histogram(spaced_phases));

    // The core answers within 5 clk cycles, well inside one APB cycle, so
    // without metastability a fourth wait state does not occur. The sweep is
    // held to reaching every phase of clk instead.
    for (int i = 0; i < PHASE_BINS; i++) begin
      if (spaced_phases[i] == 0) begin
        fail($sformatf("no spaced transfer set up in phase %0d of %0d of clk", i, PHASE_BINS));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // APB reset alone
  // --------------------------------------------------------------------------

  int completed_early = 0;
  int abandoned       = 0;
  int done_edges      [8][WAIT_BINS];

  // Holds apb_presetn low for cycles edges and returns just after the edge
  // at which it rises. The bus goes idle with the reset, as a master's would.
  task automatic apb_reset(input int cycles);
    apb_presetn <= 1'b0;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    idle(cycles);
    apb_presetn <= 1'b1;
  endtask

  // LOOP_GAIN read cut by the reset after wait_point access edges, so a
  // stale answer would not read as ID
  task automatic abandon_read(input int wait_point, input int cycles);
    logic ready;
    logic [31:0] read_data;
    logic error;
    bit   done;

    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= ADDRESS_LOOP_GAIN;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;

    done = 1'b0;
    for (int access = 1; access <= wait_point && !done; access++) begin
      @(negedge apb_pclk);
      ready     = apb_pready;
      read_data = apb_prdata;
      error     = apb_pslverr;
      @(posedge apb_pclk);
      if (ready === 1'b1) begin
        done = 1'b1;
        completed_early++;
        check_okay("LOOP_GAIN read before the reset", 1'b0, read_data, error, LOOP_GAIN_RESET, '1);
        check_done("LOOP_GAIN read before the reset", 0, access - 1);
      end
    end
    if (!done) begin
      abandoned++;
    end
    apb_reset(cycles);
  endtask

  task automatic run_apb_reset_timing();
    int          lengths [3] = '{3, 4, 6};
    logic [31:0] read_data;
    logic        error;
    int          waits;
    int          request;
    int          trial;
    string       label;
    string       cut;

    trial = 0;
    foreach (lengths[l]) begin
      for (int wait_point = -1; wait_point <= 4; wait_point++) begin
        for (int setup = 1; setup <= 7; setup++) begin
          shift_phase((trial * 3 % 8) * period_ps / 8);
          trial++;

          if (wait_point < 0) begin
            apb_reset(lengths[l]);
          end else begin
            abandon_read(wait_point, lengths[l]);
          end

          // Setup phase sampled at edge number setup after the rise
          idle(setup - 1);
          transfer(1'b0, ADDRESS_ID, '0, read_data, error, waits);
          cut   = (wait_point < 0) ? "on an idle bus" : $sformatf("after %0d access edges of a read", wait_point);
          label = $sformatf("ID read at edge %0d after a %0d-cycle reset %s", setup, lengths[l], cut);
          check_okay(label, 1'b0, read_data, error, ID, '1);
          request = (setup < RESET_REQUEST_EDGE) ? RESET_REQUEST_EDGE - setup : 0;
          check_done(label, request, waits);
          done_edges[setup][bin(setup + waits + 1)]++;
          idle(2);
        end
      end
    end
    $display("apb reset: %0d reads cut by the reset, %0d completed before it, %0d output checks in reset",
             abandoned, completed_early, reset_checks);
    for (int setup = 1; setup <= 7; setup++) begin
      $display("apb reset: ID reads set up at edge %0d after the rise completed at edges%s",
               setup, histogram(done_edges[setup]));
    end
    if (abandoned == 0 || reset_checks == 0) begin
      fail("no read was cut by the reset or no output was checked in reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset under a write
  // --------------------------------------------------------------------------

  localparam int RISE_STEPS = 8;

  // The interface description, section 4, allows the first transfer after a
  // reset up to 10 cycles, but after a core reset it takes at most 9. The
  // abandoned request's acknowledge rises three clk cycles after the core
  // reset ends, so the APB side takes it at most one apb_pclk edge after it
  // takes the end of the reset, even where one of the two samples is late.
  // An OKAY read here therefore has 3 to 7 wait states.
  localparam int FIRST_WAITS_MAX = 7;

  int writes_cut      = 0;
  int writes_refused  = 0;
  int reads_refused   = 0;
  int reads_okay      = 0;
  int refused_after   [9];
  int okay_waits      [WAIT_BINS];

  // A transfer set up while the core reset is seen is refused without wait
  // states; any other one must answer ID on its own acknowledge.
  function automatic bit sort_read(
    input string       label,
    input logic [31:0] read_data,
    input logic        error,
    input int          waits
  );
    if (error === 1'b1 && waits == 0) begin
      reads_refused++;
      return 1'b0;
    end
    if (error === 1'b1) begin
      fail($sformatf("%s: pslverr after %0d wait states", label, waits));
      return 1'b0;
    end
    check_okay(label, 1'b0, read_data, error, ID, '1);
    if (waits < DONE_AFTER_REQUEST_MIN - 1 || waits > FIRST_WAITS_MAX) begin
      fail($sformatf("%s: OKAY after %0d wait states", label, waits));
    end
    reads_okay++;
    okay_waits[bin(waits)]++;
    return 1'b1;
  endfunction

  task automatic run_core_reset_abandon();
    logic [31:0] read_data;
    logic        error;
    int          waits;
    int          lead_ps;
    int          rise_ps;
    int          edges;
    int          trial;
    bit          okay;
    realtime     fall_time;
    string       label;

    trial = 0;
    for (int phase = 0; phase < RISE_STEPS; phase++) begin
      for (int setup = -1; setup <= 8; setup++) begin
        shift_phase((trial * 5 % 16) * period_ps / 16);
        trial++;

        // rst_n falls at least 8 clk cycles before the write's setup edge,
        // so the core is in reset before the request can reach it. The longer
        // leads let the APB side see the reset before the setup edge.
        lead_ps = 8 * period_ps + (trial * 7 % 10) * 2000;
        fork
          begin
            #((32000 - lead_ps) * 1ps);
            rst_n     = 1'b0;
            fall_time = $realtime;
          end
        join_none
        idle(3);
        transfer(1'b1, ADDRESS_THRESHOLD, 32'h0155_0123, read_data, error, waits);
        if (error !== 1'b1) begin
          fail($sformatf("THRESHOLD write under core reset: pslverr %b after %0d wait states", error, waits));
        end else if (waits == 0) begin
          writes_refused++;
        end else begin
          writes_cut++;
        end

        // rst_n rises a fraction of an APB cycle after edge 0, which comes at
        // least 20 clk cycles after the fall and two edges after the write
        edges   = $rtoi($ceil((fall_time + 20 * period_ns - $realtime) / 8.0));
        edges   = (edges < 2) ? 2 : edges;
        rise_ps = (2 * phase + 1) * 8000 / (2 * RISE_STEPS);
        fork
          begin
            idle(edges);
            #(rise_ps * 1ps);
            rst_n = 1'b1;
          end
        join_none

        if (setup < 0) begin
          okay = 1'b0;
          for (int i = 0; i < 32 && !okay; i++) begin
            transfer(1'b0, ADDRESS_ID, '0, read_data, error, waits);
            okay = sort_read("ID read after a completion under core reset", read_data, error, waits);
          end
          if (!okay) begin
            fail("ID reads after the core reset were refused 32 times");
          end
        end else begin
          idle(edges + setup - 1);
          transfer(1'b0, ADDRESS_ID, '0, read_data, error, waits);
          label = $sformatf("ID read at edge %0d after rst_n rose %0d ps after edge 0", setup, rise_ps);
          okay  = sort_read(label, read_data, error, waits);
          refused_after[setup] += okay ? 0 : 1;
        end

        // The write ended in error, so THRESHOLD keeps its reset value
        wait (rst_n === 1'b1);
        okay = 1'b0;
        for (int i = 0; i < 16 && !okay; i++) begin
          idle(1);
          transfer(1'b0, ADDRESS_THRESHOLD, '0, read_data, error, waits);
          okay = !(error === 1'b1 && waits == 0);
        end
        check_okay("THRESHOLD read after the core reset", 1'b0, read_data, error, 32'h0, '1);
        idle(2);
      end
    end

    // A write after the reset takes effect
    timed("THRESHOLD write after the core resets", 1'b1, ADDRESS_THRESHOLD, 32'h0155_0123, '0, 1'b0);
    idle(1);
    timed("THRESHOLD read after the core resets", 1'b0, ADDRESS_THRESHOLD, 32'h0155_0123, THRESHOLD_FIELDS, 1'b0);

    $display("core reset: writes cut after wait states %0d, refused %0d", writes_cut, writes_refused);
    $display("core reset: ID reads refused %0d, OKAY %0d, OKAY wait states%s",
             reads_refused, reads_okay, histogram(okay_waits));
    for (int setup = 0; setup <= 8; setup++) begin
      $display("core reset: single reads at edge %0d after the rise refused %0d of %0d",
               setup, refused_after[setup], RISE_STEPS);
    end
    if (writes_cut == 0 || writes_refused == 0 || reads_refused == 0 || reads_okay == 0) begin
      fail("a kind of write or read outcome did not occur");
    end
  endtask

  // --------------------------------------------------------------------------
  // Power-on and run
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $error("handshake_tb: no test");
      $finish;
    end

    // apb_presetn low for four edges before rst_n rises
    idle(4);
    #2.1 rst_n = 1'b1;
    idle(2);
    apb_presetn <= 1'b1;
    idle(16);

    case (test_name)
      "transfer_timing":    run_transfer_timing();
      "apb_reset_timing":   run_apb_reset_timing();
      "core_reset_abandon": run_core_reset_abandon();
      default:              fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d transfers checked at %0.3f ns", test_name, checked, period_ns);
    idle(4);
    finish_run();
  end

endmodule
