// ----------------------------------------------------------------------------
// tie_window.sv
// TIE window mean and Goertzel pass sequencing
// ----------------------------------------------------------------------------

module tie_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_spec_en,

  // Record words
  input  logic [13:0] word_sum,
  input  logic [2:0]  word_count,
  input  logic        window_start,
  input  logic        window_end,
  input  logic        record_begin,

  // Pass issue
  output logic        issue_valid,
  output logic [4:0]  issue_slot,
  output logic        issue_read,
  output logic        issue_seed,
  output logic [11:0] issue_x,
  output logic [11:0] seed_x,

  output logic        busy
);

  // --------------------------------------------------------------------------
  // Window sum and count
  // --------------------------------------------------------------------------

  logic signed [18:0] window_sum;
  logic [7:0]         window_count;

  always_ff @(posedge clk) begin
    if (window_start | (word_count != '0)) begin
      window_sum   <= (window_start ? 19'sd0 : window_sum) + 19'($signed(word_sum));
      window_count <= (window_start ? 8'd0 : window_count) + 8'(word_count);
    end
  end

  // --------------------------------------------------------------------------
  // Queue of ended windows
  // --------------------------------------------------------------------------

  // Windows cut short by trg_sync end faster than their passes run, so up to
  // four ended windows wait for the divider. A window that ends while all
  // four entries are taken gets no pass.
  localparam int QUEUE_DEPTH = 4;

  logic               push;
  logic               pop;
  logic               push_accepted;
  logic [2:0]         queue_fill;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic signed [18:0] queue_sum [QUEUE_DEPTH];
  logic [7:0]         queue_count [QUEUE_DEPTH];
  logic signed [18:0] head_sum;
  logic [7:0]         head_count;

  assign push          = window_end & cfg_spec_en;
  assign push_accepted = push & (queue_fill != 3'(QUEUE_DEPTH));
  assign head_sum      = queue_sum[read_pointer];
  assign head_count    = queue_count[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_fill    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push_accepted) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push_accepted & ~pop) begin
        queue_fill <= queue_fill + 3'd1;
      end else if (pop & ~push_accepted) begin
        queue_fill <= queue_fill - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_accepted) begin
      queue_sum[write_pointer]   <= window_sum;
      queue_count[write_pointer] <= window_count;
    end
  end

  // --------------------------------------------------------------------------
  // Mean divider
  // --------------------------------------------------------------------------

  logic        divide_busy;
  logic        divide_done;
  logic [11:0] magnitude;
  logic        negative;
  logic        empty;
  logic [11:0] mean;
  logic        mean_full;

  assign pop = (queue_fill != '0) & ~divide_busy & ~divide_done & ~mean_full;

  always_ff @(posedge clk) begin
    if (pop) begin
      negative <= head_sum < 0;
      empty    <= head_count == '0;
    end
  end

  restoring_divider #(
    .DIVIDEND_WIDTH (19),
    .DIVISOR_WIDTH  (8),
    .QUOTIENT_WIDTH (12)
  ) u_divider (
    .clk      (clk),
    .rst      (rst),
    .start    (pop),
    .dividend (head_sum < 0 ? 19'(-head_sum) : 19'(head_sum)),
    .divisor  (head_count),
    .busy     (divide_busy),
    .done     (divide_done),
    .quotient (magnitude)
  );

  // --------------------------------------------------------------------------
  // Pass sequencer
  // --------------------------------------------------------------------------

  logic       pass_start;
  logic [1:0] passes;

  assign pass_start = mean_full & (~issue_valid | (issue_slot == 5'd31));

  always_ff @(posedge clk) begin
    if (rst) begin
      mean_full   <= 1'b0;
      issue_valid <= 1'b0;
      issue_slot  <= '0;
      passes      <= '0;
    end else begin
      if (divide_done) begin
        mean_full <= 1'b1;
      end else if (pass_start) begin
        mean_full <= 1'b0;
      end

      if (pass_start) begin
        issue_valid <= 1'b1;
        issue_slot  <= '0;
      end else if (issue_valid) begin
        issue_slot <= issue_slot + 5'd1;
        if (issue_slot == 5'd31) begin
          issue_valid <= 1'b0;
        end
      end

      if (record_begin) begin
        passes <= '0;
      end else if (pass_start & (passes != 2'd2)) begin
        passes <= passes + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_done) begin
      mean <= empty ? 12'd0 : (negative ? -magnitude : magnitude);
    end
  end

  // The first two passes of a record know their states: zero, then the
  // first mean in s1 and zero in s2.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      issue_x    <= mean;
      issue_read <= passes == 2'd2;
      issue_seed <= passes == 2'd1;
      if (passes == 2'd0) begin
        seed_x <= mean;
      end
    end
  end

  assign busy = (queue_fill != '0) | divide_busy | divide_done | mean_full | issue_valid;

endmodule
