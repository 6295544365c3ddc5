// ----------------------------------------------------------------------------
// trigger_pkg.sv
// Design constants of the trigger engine
// ----------------------------------------------------------------------------

package trigger_pkg;

  // Sizing
  localparam int SEGMENTS    = 4;
  localparam int SEG_BITS    = $clog2(SEGMENTS);
  localparam int SCAN_CHAINS = 32;

  // Data path widths
  localparam int SAMPLE_BITS = 10;
  localparam int POINTS      = 16;
  localparam int LANES       = 4;
  localparam int PHASE_BITS  = 24;
  localparam int TIE_BITS    = 12;
  localparam int QUOT_BITS   = 9;
  localparam int BOUNDS      = 4;
  localparam int BOUND_BITS  = 12;

  // Record states
  localparam logic [2:0] REC_IDLE  = 3'd0;
  localparam logic [2:0] REC_CLEAR = 3'd1;
  localparam logic [2:0] REC_WAIT  = 3'd2;
  localparam logic [2:0] REC_RUN   = 3'd3;
  localparam logic [2:0] REC_DONE  = 3'd4;

endpackage
