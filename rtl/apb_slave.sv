// ----------------------------------------------------------------------------
// apb_slave.sv
// APB3 slave with request handshake into the core
// ----------------------------------------------------------------------------

module apb_slave (
  // APB
  input  logic        pclk,
  input  logic        prst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Core domain levels
  input  logic        core_reset,
  input  logic        irq_level,

  // Handshake to the core
  output logic        hs_req,
  output logic [15:0] hs_addr,
  output logic        hs_write,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        hs_err
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic core_reset_sync;

  bit_sync #(.STAGES(2)) u_ack_sync (
    .clk      (pclk),
    .reset    (prst),
    .data_in  (hs_ack),
    .data_out (ack_sync)
  );

  bit_sync #(.STAGES(2)) u_core_reset_sync (
    .clk      (pclk),
    .reset    (prst),
    .data_in  (core_reset),
    .data_out (core_reset_sync)
  );

  bit_sync #(.STAGES(2)) u_irq_sync (
    .clk      (pclk),
    .reset    (prst),
    .data_in  (irq_level),
    .data_out (irq)
  );

  // New requests wait until the synchronizers hold real samples again after
  // reset, because their reset value would show a stale acknowledge as low.
  // The request is then low for three cycles, long enough for the faster
  // core clock to see it fall.
  logic [1:0] refill;
  logic       sync_filled;

  always_ff @(posedge pclk) begin
    if (prst) begin
      refill <= '0;
    end else begin
      refill <= {refill[0], 1'b1};
    end
  end

  assign sync_filled = refill[1];

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAITING
  } state_t;

  state_t state;
  logic   request_aged;
  logic   unserved;
  logic   transfer_open;
  logic   handshake_idle;
  logic   start_request;
  logic   refuse;
  logic   abandon;
  logic   answer;

  // A setup phase sampled just before the synchronized reset rose is lost,
  // so an access phase that is not completing is taken up as well.
  assign unserved       = psel & (~penable | ~pready);
  assign transfer_open  = ((state == IDLE) & unserved) | (state == PENDING);
  assign handshake_idle = sync_filled & ~hs_req & ~ack_sync;
  assign start_request  = transfer_open & ~core_reset_sync & handshake_idle;
  assign refuse         = transfer_open & core_reset_sync;

  // A core reset level seen on the first edge after the request rose may have
  // been sampled before it, and the core may already have executed the
  // request, so the transfer is ended early only from the second edge on.
  assign abandon = (state == WAITING) & core_reset_sync & request_aged;
  assign answer  = (state == WAITING) & ack_sync & ~abandon;

  // State
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= IDLE;
    end else if (refuse | abandon | answer) begin
      state <= IDLE;
    end else if (start_request) begin
      state <= WAITING;
    end else if (transfer_open) begin
      state <= PENDING;
    end
  end

  // An abandoned request stays raised until the core answers it, so the
  // handshake always completes its four phases before the next request.
  always_ff @(posedge pclk) begin
    if (prst) begin
      hs_req       <= 1'b0;
      request_aged <= 1'b0;
    end else begin
      hs_req       <= start_request | (hs_req & ~ack_sync);
      request_aged <= hs_req & ~ack_sync;
    end
  end

  // Request contents, held while the request is raised
  logic [15:2] request_addr;
  logic [27:0] request_wdata;

  always_ff @(posedge pclk) begin
    if (start_request) begin
      request_addr  <= paddr[15:2];
      hs_write      <= pwrite;
      request_wdata <= pwdata[27:0];
    end
  end

  // No register or memory word holds write data bits 31:28
  assign hs_addr  = {request_addr, 2'b00};
  assign hs_wdata = {4'h0, request_wdata};

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (prst) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (answer) begin
      pready  <= 1'b1;
      pslverr <= hs_err;
      prdata  <= hs_rdata;
    end else if (refuse | abandon) begin
      pready  <= 1'b1;
      pslverr <= 1'b1;
      prdata  <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end
  end

endmodule
