// ----------------------------------------------------------------------------
// core_regs.sv
// Core-domain register file and request executor
// ----------------------------------------------------------------------------

module core_regs
  import trigger_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Handshake from the APB slave
  input  logic        hs_req,
  input  logic [15:0] hs_addr,
  input  logic        hs_write,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic [31:0] hs_rdata,
  output logic        hs_err,
  output logic        irq_level,

  // Configuration
  output logic        cfg_mask_en,
  output logic        cfg_cdr_en,
  output logic        cfg_hist_en,
  output logic        cfg_spec_en,
  output logic        cfg_rec_en,
  output logic        cfg_sync_nco,
  output logic [9:0]  cfg_thr,
  output logic [8:0]  cfg_hyst,
  output logic [23:0] cfg_nco_freq,
  output logic [3:0]  cfg_kp,
  output logic [4:0]  cfg_ki,
  output logic [2:0]  cfg_zoom,
  output logic [15:0] cfg_record_len,
  output logic [15:0] cfg_ratio,
  output logic [15:0] cfg_holdoff,
  output logic [2:0]  cfg_mask_ctrl,

  // Commands
  output logic        cmd_start,
  output logic        cmd_arm,

  // Status
  input  logic [2:0]  rec_state,
  input  logic        finish_busy,
  input  logic        frame_valid,
  input  logic        frame_front,
  input  logic [15:0] frame_sequence,
  input  logic        arming,
  input  logic        armed,

  // Events
  input  logic        ev_record_done,
  input  logic        ev_spec_done,
  input  logic        ev_arm_done,
  input  logic        ev_word_tested,
  input  logic        ev_last_tested,
  input  logic [2:0]  ev_cross_timed,
  input  logic [3:0]  ev_cross_dropped,
  input  logic [1:0]  ev_bin_updates,
  input  logic        ev_hit_word,
  input  logic        ev_trigger,
  input  logic        trg_out,
  input  logic        ev_rec_written,
  input  logic        ev_rec_dropped,
  input  logic [13:0] ev_tie_sum,
  input  logic [2:0]  ev_tie_count,
  input  logic        ev_window,

  // Hit counters
  output logic        hits_clear,
  output logic        hits_copy,
  input  logic [31:0] hits_eye,
  input  logic [31:0] hits_upper,
  input  logic [31:0] hits_lower,

  // Oscillator readback
  input  logic [23:0] nco_phase,
  input  logic [23:0] nco_freq,

  // Spectrum results
  input  logic [47:0] res_floor,
  input  logic [53:0] res_pj,
  input  logic [53:0] res_rj,
  input  logic [63:0] res_pj_bins,
  input  logic [6:0]  res_pj_count,

  // Vertex channel
  output logic        vtx_req,
  output logic        vtx_we,
  output logic [5:0]  vtx_addr,
  output logic [27:0] vtx_wdata,
  input  logic        vtx_ack,
  input  logic [27:0] vtx_rdata,

  // Histogram channel
  output logic        hist_req,
  output logic [1:0]  hist_lane,
  output logic [6:0]  hist_bin,
  input  logic        hist_ack,
  input  logic [39:0] hist_rdata,

  // Frame channel
  output logic        frame_req,
  output logic [5:0]  frame_bin,
  input  logic        frame_ack,
  input  logic [47:0] frame_rdata
);

  // --------------------------------------------------------------------------
  // Register offsets
  // --------------------------------------------------------------------------

  localparam logic [7:0] ID            = 8'h00;
  localparam logic [7:0] CTRL          = 8'h04;
  localparam logic [7:0] CMD           = 8'h08;
  localparam logic [7:0] STATUS        = 8'h0C;
  localparam logic [7:0] IRQ_STATUS    = 8'h10;
  localparam logic [7:0] IRQ_ENABLE    = 8'h14;
  localparam logic [7:0] THRESHOLD     = 8'h18;
  localparam logic [7:0] NCO_FREQ      = 8'h1C;
  localparam logic [7:0] LOOP_GAIN     = 8'h20;
  localparam logic [7:0] HIST_CFG      = 8'h24;
  localparam logic [7:0] RECORD_LEN    = 8'h28;
  localparam logic [7:0] RATIO         = 8'h2C;
  localparam logic [7:0] HOLDOFF       = 8'h30;
  localparam logic [7:0] MASK_CTRL     = 8'h34;
  localparam logic [7:0] POINTS_TESTED = 8'h40;
  localparam logic [7:0] CROSSINGS     = 8'h44;
  localparam logic [7:0] CROSS_DROPPED = 8'h48;
  localparam logic [7:0] BIN_UPDATES   = 8'h4C;
  localparam logic [7:0] HIT_WORDS     = 8'h50;
  localparam logic [7:0] TRIGGERS      = 8'h54;
  localparam logic [7:0] REC_WRITTEN   = 8'h58;
  localparam logic [7:0] REC_DROPPED   = 8'h5C;
  localparam logic [7:0] TIE_SUM       = 8'h60;
  localparam logic [7:0] TIE_COUNT     = 8'h64;
  localparam logic [7:0] WINDOWS       = 8'h68;
  localparam logic [7:0] NCO_PHASE     = 8'h6C;
  localparam logic [7:0] NCO_FREQ_NOW  = 8'h70;
  localparam logic [7:0] FLOOR_LO      = 8'h74;
  localparam logic [7:0] FLOOR_HI      = 8'h78;
  localparam logic [7:0] PJ_LO         = 8'h7C;
  localparam logic [7:0] PJ_HI         = 8'h80;
  localparam logic [7:0] RJ_LO         = 8'h84;
  localparam logic [7:0] RJ_HI         = 8'h88;
  localparam logic [7:0] PJ_BINS_LO    = 8'h8C;
  localparam logic [7:0] PJ_BINS_HI    = 8'h90;
  localparam logic [7:0] PJ_COUNT      = 8'h94;
  localparam logic [7:0] FRAME_SEQ     = 8'h98;
  localparam logic [7:0] HITS_EYE      = 8'h9C;
  localparam logic [7:0] HITS_UPPER    = 8'hA0;
  localparam logic [7:0] HITS_LOWER    = 8'hA4;

  localparam logic [31:0] ID_VALUE = 32'h5452_4731;

  // Counter indices
  localparam int COUNT_POINTS        = 0;
  localparam int COUNT_CROSSINGS     = 1;
  localparam int COUNT_CROSS_DROPPED = 2;
  localparam int COUNT_BIN_UPDATES   = 3;
  localparam int COUNT_HIT_WORDS     = 4;
  localparam int COUNT_TRIGGERS      = 5;
  localparam int COUNT_REC_WRITTEN   = 6;
  localparam int COUNT_REC_DROPPED   = 7;
  localparam int COUNT_TIE_SUM       = 8;
  localparam int COUNT_TIE_COUNT     = 9;
  localparam int COUNT_WINDOWS       = 10;
  localparam int COUNTERS            = 11;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  logic       req_sync;
  logic [1:0] refill;
  logic       sync_filled;
  logic       seen_low;

  bit_sync #(.STAGES(2)) u_req_sync (
    .clk      (clk),
    .reset    (rst),
    .data_in  (hs_req),
    .data_out (req_sync)
  );

  // The synchronizer reads 0 after reset, so a low counts only once real
  // samples of the request have filled it.
  always_ff @(posedge clk) begin
    if (rst) begin
      refill   <= '0;
      seen_low <= 1'b0;
    end else begin
      refill   <= {refill[0], 1'b1};
      seen_low <= seen_low | (sync_filled & ~req_sync);
    end
  end

  assign sync_filled = refill[1];

  // --------------------------------------------------------------------------
  // Request executor
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    MEMORY,
    ANSWER
  } state_t;

  state_t      state;
  logic        abandoned;
  logic [15:2] request_addr;
  logic        request_write;
  logic [27:0] request_wdata;
  logic        arrival;
  logic        refusal;
  logic        execute;

  assign arrival = (state == IDLE) & req_sync & sync_filled;
  assign refusal = arrival & ~seen_low;
  assign execute = state == EXECUTE;

  // Request capture
  always_ff @(posedge clk) begin
    if (arrival) begin
      request_addr  <= hs_addr[15:2];
      request_write <= hs_write;
      request_wdata <= hs_wdata[27:0];
    end
  end

  // Address decode
  logic [7:0] offset;
  logic       in_registers;
  logic       register_page;
  logic       in_vertices;
  logic       in_histograms;
  logic       in_frame;
  logic       upper_word;

  assign offset        = {request_addr[7:2], 2'b00};
  assign in_registers  = request_addr[15:10] == 6'd0;
  assign register_page = request_addr[9:8] == 2'd0;
  assign in_vertices   = request_addr[15:8] == 8'h04;
  assign in_histograms = request_addr[15:12] == 4'h1;
  assign in_frame      = request_addr[15:9] == 7'h10;
  assign upper_word    = request_addr[2];

  // Memory addresses
  assign vtx_we    = request_write;
  assign vtx_addr  = request_addr[7:2];
  assign vtx_wdata = request_wdata[27:0];
  assign hist_lane = request_addr[11:10];
  assign hist_bin  = request_addr[9:3];
  assign frame_bin = request_addr[8:3];

  // --------------------------------------------------------------------------
  // Error rules
  // --------------------------------------------------------------------------

  logic start_allowed;
  logic command_legal;
  logic request_error;
  logic memory_access;

  assign start_allowed = (rec_state == REC_IDLE) | (rec_state == REC_DONE);
  assign command_legal = ~(request_wdata[0] & ~start_allowed) & ~(request_wdata[1] & arming);

  always_comb begin
    if (in_registers) begin
      request_error = request_write & register_page & (offset == CMD) & ~command_legal;
    end else if (in_vertices) begin
      request_error = 1'b0;
    end else if (in_histograms) begin
      request_error = request_write | (rec_state != REC_DONE);
    end else if (in_frame) begin
      request_error = request_write | ~frame_valid;
    end else begin
      request_error = 1'b1;
    end
  end

  assign memory_access = ~in_registers & ~request_error;

  // --------------------------------------------------------------------------
  // Executor state
  // --------------------------------------------------------------------------

  logic memory_ack;
  logic respond;

  assign memory_ack = (vtx_req & vtx_ack) | (hist_req & hist_ack) | (frame_req & frame_ack);

  // Answer only a request that is still raised and was never dropped, so an
  // APB reset during a memory wait cannot leave a late acknowledge.
  assign respond = req_sync & ~abandoned;

  always_ff @(posedge clk) begin
    if (rst | (state == IDLE)) begin
      abandoned <= 1'b0;
    end else begin
      abandoned <= abandoned | ~req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      hs_ack    <= 1'b0;
      vtx_req   <= 1'b0;
      hist_req  <= 1'b0;
      frame_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (refusal) begin
            hs_ack <= 1'b1;
            state  <= ANSWER;
          end else if (arrival) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (memory_access) begin
            vtx_req   <= in_vertices;
            hist_req  <= in_histograms;
            frame_req <= in_frame;
            state     <= MEMORY;
          end else if (respond) begin
            hs_ack <= 1'b1;
            state  <= ANSWER;
          end else begin
            state <= IDLE;
          end
        end

        MEMORY: begin
          if (memory_ack) begin
            vtx_req   <= 1'b0;
            hist_req  <= 1'b0;
            frame_req <= 1'b0;
            if (respond) begin
              hs_ack <= 1'b1;
              state  <= ANSWER;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          if (~req_sync) begin
            hs_ack <= 1'b0;
            state  <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic       register_write;
  logic [5:0] control;

  assign register_write = execute & request_write & in_registers & register_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      control        <= 6'h20;
      cfg_thr        <= '0;
      cfg_hyst       <= '0;
      cfg_nco_freq   <= 24'h3C3C3C;
      cfg_kp         <= 4'h5;
      cfg_ki         <= 5'h0D;
      cfg_zoom       <= 3'd3;
      cfg_record_len <= 16'd256;
      cfg_ratio      <= 16'd100;
      cfg_holdoff    <= '0;
      cfg_mask_ctrl  <= 3'h7;
    end else if (register_write) begin
      case (offset)
        CTRL: begin
          control <= request_wdata[5:0];
        end
        THRESHOLD: begin
          cfg_thr  <= request_wdata[9:0];
          cfg_hyst <= request_wdata[24:16];
        end
        NCO_FREQ: begin
          cfg_nco_freq <= request_wdata[23:0];
        end
        LOOP_GAIN: begin
          cfg_kp <= request_wdata[3:0];
          cfg_ki <= request_wdata[12:8];
        end
        HIST_CFG: begin
          cfg_zoom <= request_wdata[2:0];
        end
        RECORD_LEN: begin
          cfg_record_len <= request_wdata[15:0];
        end
        RATIO: begin
          cfg_ratio <= request_wdata[15:0];
        end
        HOLDOFF: begin
          cfg_holdoff <= request_wdata[15:0];
        end
        MASK_CTRL: begin
          cfg_mask_ctrl <= request_wdata[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_mask_en  = control[0];
  assign cfg_cdr_en   = control[1];
  assign cfg_hist_en  = control[2];
  assign cfg_spec_en  = control[3];
  assign cfg_rec_en   = control[4];
  assign cfg_sync_nco = control[5];

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  logic command_write;
  logic start_command;
  logic clear_command;

  assign command_write = register_write & (offset == CMD) & command_legal;
  assign start_command = command_write & request_wdata[0];
  assign clear_command = command_write & request_wdata[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_start <= 1'b0;
      cmd_arm   <= 1'b0;
    end else begin
      cmd_start <= start_command;
      cmd_arm   <= command_write & request_wdata[1];
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] irq_events;
  logic [4:0] irq_clear;

  // TRIGGER is set after every edge with trg_out high, so consecutive
  // triggers each set it again
  assign irq_events = {trg_out, ev_rec_dropped, ev_arm_done, ev_spec_done, ev_record_done};
  assign irq_clear  = (register_write & (offset == IRQ_STATUS)) ? request_wdata[4:0] : 5'h00;

  // A new event wins over its clear
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_level  <= |(irq_status & irq_enable);
      if (register_write & (offset == IRQ_ENABLE)) begin
        irq_enable <= request_wdata[4:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0]         counter [COUNTERS];
  logic [31:0]         counter_step [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;

  // Increments
  assign counter_step[COUNT_POINTS]        = ev_last_tested ? 32'd16 : 32'd15;
  assign counter_step[COUNT_CROSSINGS]     = 32'(ev_cross_timed);
  assign counter_step[COUNT_CROSS_DROPPED] = 32'(ev_cross_dropped);
  assign counter_step[COUNT_BIN_UPDATES]   = 32'(ev_bin_updates);
  assign counter_step[COUNT_HIT_WORDS]     = 32'd1;
  assign counter_step[COUNT_TRIGGERS]      = 32'd1;
  assign counter_step[COUNT_REC_WRITTEN]   = 32'd1;
  assign counter_step[COUNT_REC_DROPPED]   = 32'd1;
  assign counter_step[COUNT_TIE_SUM]       = 32'(signed'(ev_tie_sum));
  assign counter_step[COUNT_TIE_COUNT]     = 32'(ev_tie_count);
  assign counter_step[COUNT_WINDOWS]       = 32'd1;

  // Load enables
  assign counter_event[COUNT_POINTS]        = ev_word_tested;
  assign counter_event[COUNT_CROSSINGS]     = |ev_cross_timed;
  assign counter_event[COUNT_CROSS_DROPPED] = |ev_cross_dropped;
  assign counter_event[COUNT_BIN_UPDATES]   = |ev_bin_updates;
  assign counter_event[COUNT_HIT_WORDS]     = ev_hit_word;
  assign counter_event[COUNT_TRIGGERS]      = ev_trigger;
  assign counter_event[COUNT_REC_WRITTEN]   = ev_rec_written;
  assign counter_event[COUNT_REC_DROPPED]   = ev_rec_dropped;
  assign counter_event[COUNT_TIE_SUM]       = |ev_tie_sum;
  assign counter_event[COUNT_TIE_COUNT]     = |ev_tie_count;
  assign counter_event[COUNT_WINDOWS]       = ev_window;

  // Clears
  always_comb begin
    counter_clear                    = {COUNTERS{clear_command}};
    counter_clear[COUNT_BIN_UPDATES] = clear_command | start_command;
    counter_clear[COUNT_TIE_SUM]     = clear_command | start_command;
    counter_clear[COUNT_TIE_COUNT]   = clear_command | start_command;
    counter_clear[COUNT_WINDOWS]     = clear_command | start_command;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst | counter_clear[i]) begin
        counter[i] <= '0;
      end else if (counter_event[i]) begin
        counter[i] <= counter[i] + counter_step[i];
      end
    end
  end

  // The hit counters clear with POINTS_TESTED, and a read of POINTS_TESTED
  // takes their copies at its own edge
  assign hits_clear = clear_command;
  assign hits_copy  = execute & ~request_write & ~request_error & in_registers & register_page &
                      (offset == POINTS_TESTED);

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] register_data;
  logic [31:0] memory_data;

  always_comb begin
    case (offset)
      ID:            register_data = ID_VALUE;
      CTRL:          register_data = {26'd0, control};
      CMD:           register_data = '0;
      STATUS:        register_data = {23'd0, 1'b1, armed, arming, frame_front, frame_valid, finish_busy, rec_state};
      IRQ_STATUS:    register_data = {27'd0, irq_status};
      IRQ_ENABLE:    register_data = {27'd0, irq_enable};
      THRESHOLD:     register_data = {7'd0, cfg_hyst, 6'd0, cfg_thr};
      NCO_FREQ:      register_data = {8'd0, cfg_nco_freq};
      LOOP_GAIN:     register_data = {19'd0, cfg_ki, 4'd0, cfg_kp};
      HIST_CFG:      register_data = {29'd0, cfg_zoom};
      RECORD_LEN:    register_data = {16'd0, cfg_record_len};
      RATIO:         register_data = {16'd0, cfg_ratio};
      HOLDOFF:       register_data = {16'd0, cfg_holdoff};
      MASK_CTRL:     register_data = {29'd0, cfg_mask_ctrl};
      POINTS_TESTED: register_data = counter[COUNT_POINTS];
      CROSSINGS:     register_data = counter[COUNT_CROSSINGS];
      CROSS_DROPPED: register_data = counter[COUNT_CROSS_DROPPED];
      BIN_UPDATES:   register_data = counter[COUNT_BIN_UPDATES];
      HIT_WORDS:     register_data = counter[COUNT_HIT_WORDS];
      TRIGGERS:      register_data = counter[COUNT_TRIGGERS];
      REC_WRITTEN:   register_data = counter[COUNT_REC_WRITTEN];
      REC_DROPPED:   register_data = counter[COUNT_REC_DROPPED];
      TIE_SUM:       register_data = counter[COUNT_TIE_SUM];
      TIE_COUNT:     register_data = counter[COUNT_TIE_COUNT];
      WINDOWS:       register_data = counter[COUNT_WINDOWS];
      NCO_PHASE:     register_data = {8'd0, nco_phase};
      NCO_FREQ_NOW:  register_data = {8'd0, nco_freq};
      FLOOR_LO:      register_data = res_floor[31:0];
      FLOOR_HI:      register_data = {16'd0, res_floor[47:32]};
      PJ_LO:         register_data = res_pj[31:0];
      PJ_HI:         register_data = {10'd0, res_pj[53:32]};
      RJ_LO:         register_data = res_rj[31:0];
      RJ_HI:         register_data = {10'd0, res_rj[53:32]};
      PJ_BINS_LO:    register_data = res_pj_bins[31:0];
      PJ_BINS_HI:    register_data = res_pj_bins[63:32];
      PJ_COUNT:      register_data = {25'd0, res_pj_count};
      FRAME_SEQ:     register_data = {16'd0, frame_sequence};
      HITS_EYE:      register_data = hits_eye;
      HITS_UPPER:    register_data = hits_upper;
      HITS_LOWER:    register_data = hits_lower;
      default:       register_data = '0;
    endcase
  end

  always_comb begin
    if (in_vertices) begin
      memory_data = {4'd0, vtx_rdata};
    end else if (in_histograms) begin
      memory_data = upper_word ? {24'd0, hist_rdata[39:32]} : hist_rdata[31:0];
    end else begin
      memory_data = upper_word ? {16'd0, frame_rdata[47:32]} : frame_rdata[31:0];
    end
  end

  // Response, held while the acknowledge is raised
  always_ff @(posedge clk) begin
    if (refusal) begin
      hs_err   <= 1'b1;
      hs_rdata <= '0;
    end else if (execute & ~memory_access) begin
      hs_err   <= request_error;
      hs_rdata <= (request_write | request_error | ~register_page) ? '0 : register_data;
    end else if (memory_ack) begin
      hs_err   <= 1'b0;
      hs_rdata <= request_write ? '0 : memory_data;
    end
  end

endmodule
