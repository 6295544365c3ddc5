// ----------------------------------------------------------------------------
// trigger_engine.sv
// Eye-mask and jitter trigger engine, top level
// ----------------------------------------------------------------------------

module trigger_engine
  import trigger_pkg::*;
(
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Samples
  input  logic [79:0]            smp_data,
  input  logic                   smp_valid,

  // Acquisition controller
  output logic                   trg_out,
  input  logic                   trg_sync,
  output logic                   trg_rec_valid,
  input  logic                   trg_rec_ready,
  output logic [63:0]            trg_rec_data,

  // APB
  input  logic                   apb_pclk,
  input  logic                   apb_presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [15:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,

  // Test
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic prst;

  reset_sync #(.STAGES(3)) u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (rst)
  );

  reset_sync #(.STAGES(2)) u_apb_reset (
    .clk     (apb_pclk),
    .reset_n (apb_presetn),
    .reset   (prst)
  );

  // --------------------------------------------------------------------------
  // Control interconnect
  // --------------------------------------------------------------------------

  // APB to core handshake
  logic        hs_req;
  logic [15:0] hs_addr;
  logic        hs_write;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_err;
  logic        irq_level;

  // Configuration
  logic        cfg_mask_en;
  logic        cfg_cdr_en;
  logic        cfg_hist_en;
  logic        cfg_spec_en;
  logic        cfg_rec_en;
  logic        cfg_sync_nco;
  logic [9:0]  cfg_thr;
  logic [8:0]  cfg_hyst;
  logic [23:0] cfg_nco_freq;
  logic [3:0]  cfg_kp;
  logic [4:0]  cfg_ki;
  logic [2:0]  cfg_zoom;
  logic [15:0] cfg_record_len;
  logic [15:0] cfg_ratio;
  logic [15:0] cfg_holdoff;
  logic [2:0]  cfg_mask_ctrl;

  // Commands
  logic        cmd_start;
  logic        cmd_arm;

  // Status
  logic [2:0]  rec_state;
  logic        finish_busy;
  logic        frame_valid;
  logic        frame_front;
  logic [15:0] frame_sequence;
  logic        arming;
  logic        armed;

  // Events and counter increments
  logic        ev_record_done;
  logic        ev_spec_done;
  logic        ev_arm_done;
  logic        ev_word_tested;
  logic        ev_last_tested;
  logic [2:0]  ev_cross_timed;
  logic [3:0]  ev_cross_dropped;
  logic [1:0]  ev_bin_updates;
  logic        ev_hit_word;
  logic        ev_trigger;
  logic        ev_rec_written;
  logic        ev_rec_dropped;
  logic [13:0] ev_tie_sum;
  logic [2:0]  ev_tie_count;
  logic        ev_window;

  // Hit counters
  logic        hits_clear;
  logic        hits_copy;
  logic [31:0] hits_eye;
  logic [31:0] hits_upper;
  logic [31:0] hits_lower;

  // Oscillator readback
  logic [23:0] nco_phase;
  logic [23:0] nco_freq;

  // Spectrum results
  logic [47:0] res_floor;
  logic [53:0] res_pj;
  logic [53:0] res_rj;
  logic [63:0] res_pj_bins;
  logic [6:0]  res_pj_count;

  // Memory access channels
  logic        vtx_req;
  logic        vtx_we;
  logic [5:0]  vtx_addr;
  logic [27:0] vtx_wdata;
  logic        vtx_ack;
  logic [27:0] vtx_rdata;
  logic        hist_req;
  logic [1:0]  hist_lane;
  logic [6:0]  hist_bin;
  logic        hist_ack;
  logic [39:0] hist_rdata;
  logic        frame_req;
  logic [5:0]  frame_bin;
  logic        frame_ack;
  logic [47:0] frame_rdata;

  // --------------------------------------------------------------------------
  // Data path interconnect
  // --------------------------------------------------------------------------

  // Points and oscillator phase at edge 3
  logic [POINTS*SAMPLE_BITS-1:0] pt_data;
  logic                          pt_valid;
  logic                          pt_last;
  logic                          pt_ts0;
  logic [PHASE_BITS-1:0]         ph_base;
  logic [PHASE_BITS-1:0]         ph_step;

  // TIE lanes at edge 10
  logic [LANES-1:0]              tie_valid;
  logic [LANES*TIE_BITS-1:0]     tie_value;
  logic                          tie_ts0;

  // Mask results at edge 8
  logic [POINTS-1:0]             hit_point;
  logic [3*POINTS-1:0]           hit_cond;
  logic [POINTS*SAMPLE_BITS-1:0] hit_amp;
  logic [6*POINTS-1:0]           hit_phase;
  logic                          hit_tested;
  logic                          hit_ts0;

  // --------------------------------------------------------------------------
  // APB slave and register file
  // --------------------------------------------------------------------------

  apb_slave u_apb (
    .pclk        (apb_pclk),
    .prst        (prst),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .irq         (apb_irq),
    .core_reset  (rst),
    .irq_level   (irq_level),
    .hs_req      (hs_req),
    .hs_addr     (hs_addr),
    .hs_write    (hs_write),
    .hs_wdata    (hs_wdata),
    .hs_ack      (hs_ack),
    .hs_rdata    (hs_rdata),
    .hs_err      (hs_err)
  );

  core_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .hs_req           (hs_req),
    .hs_addr          (hs_addr),
    .hs_write         (hs_write),
    .hs_wdata         (hs_wdata),
    .hs_ack           (hs_ack),
    .hs_rdata         (hs_rdata),
    .hs_err           (hs_err),
    .irq_level        (irq_level),
    .cfg_mask_en      (cfg_mask_en),
    .cfg_cdr_en       (cfg_cdr_en),
    .cfg_hist_en      (cfg_hist_en),
    .cfg_spec_en      (cfg_spec_en),
    .cfg_rec_en       (cfg_rec_en),
    .cfg_sync_nco     (cfg_sync_nco),
    .cfg_thr          (cfg_thr),
    .cfg_hyst         (cfg_hyst),
    .cfg_nco_freq     (cfg_nco_freq),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_zoom         (cfg_zoom),
    .cfg_record_len   (cfg_record_len),
    .cfg_ratio        (cfg_ratio),
    .cfg_holdoff      (cfg_holdoff),
    .cfg_mask_ctrl    (cfg_mask_ctrl),
    .cmd_start        (cmd_start),
    .cmd_arm          (cmd_arm),
    .rec_state        (rec_state),
    .finish_busy      (finish_busy),
    .frame_valid      (frame_valid),
    .frame_front      (frame_front),
    .frame_sequence   (frame_sequence),
    .arming           (arming),
    .armed            (armed),
    .ev_record_done   (ev_record_done),
    .ev_spec_done     (ev_spec_done),
    .ev_arm_done      (ev_arm_done),
    .ev_word_tested   (ev_word_tested),
    .ev_last_tested   (ev_last_tested),
    .ev_cross_timed   (ev_cross_timed),
    .ev_cross_dropped (ev_cross_dropped),
    .ev_bin_updates   (ev_bin_updates),
    .ev_hit_word      (ev_hit_word),
    .ev_trigger       (ev_trigger),
    .trg_out          (trg_out),
    .ev_rec_written   (ev_rec_written),
    .ev_rec_dropped   (ev_rec_dropped),
    .ev_tie_sum       (ev_tie_sum),
    .ev_tie_count     (ev_tie_count),
    .ev_window        (ev_window),
    .hits_clear       (hits_clear),
    .hits_copy        (hits_copy),
    .hits_eye         (hits_eye),
    .hits_upper       (hits_upper),
    .hits_lower       (hits_lower),
    .nco_phase        (nco_phase),
    .nco_freq         (nco_freq),
    .res_floor        (res_floor),
    .res_pj           (res_pj),
    .res_rj           (res_rj),
    .res_pj_bins      (res_pj_bins),
    .res_pj_count     (res_pj_count),
    .vtx_req          (vtx_req),
    .vtx_we           (vtx_we),
    .vtx_addr         (vtx_addr),
    .vtx_wdata        (vtx_wdata),
    .vtx_ack          (vtx_ack),
    .vtx_rdata        (vtx_rdata),
    .hist_req         (hist_req),
    .hist_lane        (hist_lane),
    .hist_bin         (hist_bin),
    .hist_ack         (hist_ack),
    .hist_rdata       (hist_rdata),
    .frame_req        (frame_req),
    .frame_bin        (frame_bin),
    .frame_ack        (frame_ack),
    .frame_rdata      (frame_rdata)
  );

  // --------------------------------------------------------------------------
  // Input, interpolator, crossings and clock recovery
  // --------------------------------------------------------------------------

  front_end u_front (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .smp_data         (smp_data),
    .smp_valid        (smp_valid),
    .trg_sync         (trg_sync),
    .cfg_cdr_en       (cfg_cdr_en),
    .cfg_sync_nco     (cfg_sync_nco),
    .cfg_thr          (cfg_thr),
    .cfg_hyst         (cfg_hyst),
    .cfg_nco_freq     (cfg_nco_freq),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .pt_data          (pt_data),
    .pt_valid         (pt_valid),
    .pt_last          (pt_last),
    .pt_ts0           (pt_ts0),
    .ph_base          (ph_base),
    .ph_step          (ph_step),
    .tie_valid        (tie_valid),
    .tie_value        (tie_value),
    .tie_ts0          (tie_ts0),
    .nco_phase        (nco_phase),
    .nco_freq         (nco_freq),
    .ev_cross_timed   (ev_cross_timed),
    .ev_cross_dropped (ev_cross_dropped)
  );

  // --------------------------------------------------------------------------
  // Mask array and arming
  // --------------------------------------------------------------------------

  mask_unit u_mask (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pt_data        (pt_data),
    .pt_valid       (pt_valid),
    .pt_last        (pt_last),
    .pt_ts0         (pt_ts0),
    .ph_base        (ph_base),
    .ph_step        (ph_step),
    .cfg_mask_en    (cfg_mask_en),
    .cfg_cdr_en     (cfg_cdr_en),
    .cfg_mask_ctrl  (cfg_mask_ctrl),
    .cmd_arm        (cmd_arm),
    .vtx_req        (vtx_req),
    .vtx_we         (vtx_we),
    .vtx_addr       (vtx_addr),
    .vtx_wdata      (vtx_wdata),
    .vtx_ack        (vtx_ack),
    .vtx_rdata      (vtx_rdata),
    .arming         (arming),
    .armed          (armed),
    .ev_arm_done    (ev_arm_done),
    .ev_word_tested (ev_word_tested),
    .ev_last_tested (ev_last_tested),
    .hit_point      (hit_point),
    .hit_cond       (hit_cond),
    .hit_amp        (hit_amp),
    .hit_phase      (hit_phase),
    .hit_tested     (hit_tested),
    .hit_ts0        (hit_ts0)
  );

  // --------------------------------------------------------------------------
  // Trigger and hit records
  // --------------------------------------------------------------------------

  trigger_unit u_trigger (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hit_point      (hit_point),
    .hit_cond       (hit_cond),
    .hit_amp        (hit_amp),
    .hit_phase      (hit_phase),
    .hit_tested     (hit_tested),
    .hit_ts0        (hit_ts0),
    .cfg_mask_en    (cfg_mask_en),
    .cfg_holdoff    (cfg_holdoff),
    .cfg_rec_en     (cfg_rec_en),
    .trg_out        (trg_out),
    .trg_rec_valid  (trg_rec_valid),
    .trg_rec_ready  (trg_rec_ready),
    .trg_rec_data   (trg_rec_data),
    .ev_hit_word    (ev_hit_word),
    .ev_trigger     (ev_trigger),
    .ev_rec_written (ev_rec_written),
    .ev_rec_dropped (ev_rec_dropped)
  );

  hit_counters u_hits (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .hit_point  (hit_point),
    .hit_cond   (hit_cond),
    .hit_tested (hit_tested),
    .hit_word_9 (ev_hit_word),
    .clear      (hits_clear),
    .copy       (hits_copy),
    .hits_eye   (hits_eye),
    .hits_upper (hits_upper),
    .hits_lower (hits_lower)
  );

  // --------------------------------------------------------------------------
  // Records, histograms and spectrum
  // --------------------------------------------------------------------------

  jitter_unit u_jitter (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tie_valid      (tie_valid),
    .tie_value      (tie_value),
    .tie_ts0        (tie_ts0),
    .cfg_hist_en    (cfg_hist_en),
    .cfg_spec_en    (cfg_spec_en),
    .cfg_zoom       (cfg_zoom),
    .cfg_record_len (cfg_record_len),
    .cfg_ratio      (cfg_ratio),
    .cmd_start      (cmd_start),
    .hist_req       (hist_req),
    .hist_lane      (hist_lane),
    .hist_bin       (hist_bin),
    .hist_ack       (hist_ack),
    .hist_rdata     (hist_rdata),
    .frame_req      (frame_req),
    .frame_bin      (frame_bin),
    .frame_ack      (frame_ack),
    .frame_rdata    (frame_rdata),
    .rec_state      (rec_state),
    .finish_busy    (finish_busy),
    .frame_valid    (frame_valid),
    .frame_front    (frame_front),
    .frame_sequence (frame_sequence),
    .ev_record_done (ev_record_done),
    .ev_spec_done   (ev_spec_done),
    .ev_window      (ev_window),
    .ev_bin_updates (ev_bin_updates),
    .ev_tie_sum     (ev_tie_sum),
    .ev_tie_count   (ev_tie_count),
    .res_floor      (res_floor),
    .res_pj         (res_pj),
    .res_rj         (res_rj),
    .res_pj_bins    (res_pj_bins),
    .res_pj_count   (res_pj_count)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched after placement; until then the outputs are 0.
  assign scan_out = '0;

endmodule
