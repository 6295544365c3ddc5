// ----------------------------------------------------------------------------
// record_control.sv
// Record states, windows and histogram clear sweep
// ----------------------------------------------------------------------------

module record_control
  import trigger_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // TIE lanes at edge 11
  input  logic [LANES-1:0]           tie_valid,
  input  logic [LANES*TIE_BITS-1:0]  tie_value,
  input  logic                       tie_ts0,

  // Configuration and command
  input  logic                       cfg_hist_en,
  input  logic                       cfg_spec_en,
  input  logic [15:0]                cfg_record_len,
  input  logic                       cmd_start,

  // Work in flight
  input  logic                       histogram_busy,
  input  logic                       spectrum_busy,
  input  logic                       finish_busy,

  // State
  output logic [2:0]                 rec_state,
  output logic                       record_active,
  output logic                       bank,

  // Histogram updates and clear sweep
  output logic [LANES-1:0]           update_valid,
  output logic                       clearing,
  output logic [6:0]                 clear_addr,

  // Record words at edge 12
  output logic [13:0]                word_sum,
  output logic [2:0]                 word_count,
  output logic                       window_start,
  output logic                       window_end,
  output logic                       record_begin,

  // Events
  output logic                       finish_start,
  output logic                       ev_window,
  output logic                       ev_record_done
);

  // --------------------------------------------------------------------------
  // Window position
  // --------------------------------------------------------------------------

  logic [4:0] position;
  logic       begins_window;

  assign begins_window = tie_ts0 | (position == 5'd31);

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (tie_ts0) begin
      position <= '0;
    end else begin
      position <= position + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Cycles since START
  // --------------------------------------------------------------------------

  // The START pulse follows the edge that executes the command, so the count
  // is 1 one edge later. A word seen here was captured 11 cycles earlier, so
  // a count of 171 marks the first word captured 160 cycles after the
  // command.
  localparam logic [7:0] SETTLE_CYCLES = 8'd171;
  localparam logic [7:0] CLEAR_LAST    = 8'd126;
  localparam logic [7:0] SWEEP_LAST    = 8'd128;

  logic [7:0] since_start;
  logic       settled;
  logic       start_accepted;

  assign start_accepted = cmd_start & ((rec_state == REC_IDLE) | (rec_state == REC_DONE));
  assign settled        = since_start >= SETTLE_CYCLES;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_start <= '0;
    end else if (start_accepted) begin
      since_start <= 8'd1;
    end else if (since_start != 8'hff) begin
      since_start <= since_start + 8'd1;
    end
  end

  // The sweep runs one edge behind the state, since the state turns to WAIT
  // 127 edges after the command.
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
    end else if (start_accepted) begin
      clearing <= 1'b1;
    end else if (since_start == SWEEP_LAST) begin
      clearing <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Record words
  // --------------------------------------------------------------------------

  logic [15:0] windows_left;
  logic        ended;
  logic        first_word;
  logic        running;
  logic        last_window_done;
  logic        record_word;
  logic        record_window_start;
  logic        record_window_end;

  assign first_word          = (rec_state == REC_WAIT) & begins_window & settled;
  assign running             = (rec_state == REC_RUN) & ~ended;
  assign last_window_done    = running & begins_window & (windows_left == '0);
  assign record_word         = first_word | (running & ~last_window_done);
  assign record_window_start = first_word | (running & begins_window & ~last_window_done);
  assign record_window_end   = running & begins_window;

  assign update_valid = tie_valid & {LANES{record_word & cfg_hist_en}};

  // --------------------------------------------------------------------------
  // Record state
  // --------------------------------------------------------------------------

  // DONE comes 60 edges after the edge at which the last window ends at
  // edge 10, one edge before it is seen here. That is the time its spectrum
  // pass takes; DONE waits longer only if work is still in flight.
  localparam logic [5:0] TAIL_LAST = 6'd58;

  logic [15:0] record_windows;
  logic [5:0]  tail;
  logic        drained;

  assign record_windows = (cfg_record_len < 16'd16) ? 16'd16 : cfg_record_len;
  assign drained        = (tail >= TAIL_LAST) & ~histogram_busy & ~spectrum_busy & ~finish_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_state      <= REC_IDLE;
      ended          <= 1'b0;
      tail           <= '0;
      windows_left   <= '0;
      bank           <= 1'b0;
      finish_start   <= 1'b0;
      ev_record_done <= 1'b0;
    end else begin
      finish_start   <= 1'b0;
      ev_record_done <= 1'b0;
      if (ended & (tail != 6'h3f)) begin
        tail <= tail + 6'd1;
      end

      case (rec_state)
        REC_IDLE,
        REC_DONE: begin
          if (start_accepted) begin
            rec_state    <= REC_CLEAR;
            windows_left <= record_windows - 16'd1;
          end
        end

        REC_CLEAR: begin
          if (since_start == CLEAR_LAST) begin
            rec_state <= REC_WAIT;
          end
        end

        REC_WAIT: begin
          if (first_word) begin
            rec_state <= REC_RUN;
            bank      <= ~bank;
          end
        end

        REC_RUN: begin
          if (last_window_done) begin
            ended <= 1'b1;
            tail  <= 6'd1;
          end else if (running & begins_window) begin
            windows_left <= windows_left - 16'd1;
          end

          if (ended & drained) begin
            rec_state      <= REC_DONE;
            ended          <= 1'b0;
            tail           <= '0;
            finish_start   <= cfg_spec_en;
            ev_record_done <= 1'b1;
          end
        end

        default: begin
          rec_state <= REC_IDLE;
        end
      endcase
    end
  end

  assign record_active = (rec_state == REC_WAIT) | (rec_state == REC_RUN);
  assign clear_addr    = since_start[6:0];

  // --------------------------------------------------------------------------
  // TIE sum and count of record crossings
  // --------------------------------------------------------------------------

  // The sum runs over every valid lane and the record test selects it
  // afterwards, so the two paths run side by side.
  logic [13:0] sum_next;
  logic [2:0]  count_next;

  always_comb begin
    sum_next   = '0;
    count_next = '0;
    for (int l = 0; l < LANES; l++) begin
      if (tie_valid[l]) begin
        sum_next   = sum_next + 14'($signed(tie_value[TIE_BITS*l +: TIE_BITS]));
        count_next = count_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_sum     <= '0;
      word_count   <= '0;
      window_start <= 1'b0;
      window_end   <= 1'b0;
      record_begin <= 1'b0;
    end else begin
      if ((record_word & (tie_valid != '0)) | (word_count != '0)) begin
        word_sum   <= record_word ? sum_next : 14'd0;
        word_count <= record_word ? count_next : 3'd0;
      end
      window_start <= record_window_start;
      window_end   <= record_window_end;
      record_begin <= first_word;
    end
  end

  assign ev_window = window_end;

endmodule
