// Multiview subpixel interleaver: four region partitions with source routing, panel timing, registers, memory BIST and test clocking.
module mvi_top
  import mvi_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                     clk_core,
  input  logic                     clk_reg,
  input  logic                     clk_test,
  input  logic                     rst_core_n,
  input  logic                     rst_reg_n,
  input  logic                     rst_test_n,

  // TEST
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,
  output logic                     scan_phase0,

  // SOURCE INPUT
  input  logic                     src_valid,
  output logic                     src_ready,
  input  logic [WORD_BITS-1:0]     src_data,
  input  logic [VIEW_BITS-1:0]     src_view,
  input  logic [PAIR_BITS-1:0]     src_col,
  input  logic                     src_buf,

  // REGISTER PORT
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [7:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata,
  output logic                     reg_ack,

  // REGION OUTPUTS
  output logic [PIXEL_BITS-1:0]    out_rgb0,
  output logic                     out_de0,
  output logic [PIXEL_BITS-1:0]    out_rgb1,
  output logic                     out_de1,
  output logic [PIXEL_BITS-1:0]    out_rgb2,
  output logic                     out_de2,
  output logic [PIXEL_BITS-1:0]    out_rgb3,
  output logic                     out_de3,
  output logic                     out_hsync,
  output logic                     out_vsync
);

  // CLOCKS
  logic               core_clk;
  logic               reg_clk;
  logic [REGIONS-1:0] region_clk;

  logic               scan_shift;

  test_clocking u_test_clocking (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .clk_test    (clk_test),
    .rst_test_n  (rst_test_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .region_clk  (region_clk),
    .scan_shift  (scan_shift),
    .scan_phase0 (scan_phase0)
  );

  // RESETS
  // The register port also takes the core reset, released on reg_clk, so
  // that an acknowledge which a core reset took back is not used.
  logic core_rst_n;
  logic reg_rst_n;
  logic core_rst_reg_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  reset_sync u_core_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_reg_n)
  );

  // REGISTER PORT
  logic        request_level;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic [31:0] read_data;

  reg_port u_reg_port (
    .clk            (reg_clk),
    .rst_n          (reg_rst_n),
    .core_rst_n     (core_rst_reg_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .request_level  (request_level),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_ack_level (ack_level),
    .core_read_data (read_data)
  );

  // REGISTER FILE
  logic [REGIONS-1:0]       sts_miss;
  logic [REGIONS-1:0]       sts_drop;
  logic [REGIONS-1:0]       sts_cfg_err;
  logic                     drop;
  logic                     bist_busy;
  logic                     bist_done;
  logic                     bist_pass;
  logic [REGIONS*BANKS-1:0] bist_fail_status;
  logic                     cfg_load;
  logic                     run;
  logic                     bist_start;
  logic [VIEWS_BITS-1:0]    cfg_views;
  logic [PITCH_BITS-1:0]    cfg_pitch;
  logic [SLANT_BITS-1:0]    cfg_slant;
  logic [SCALE_BITS-1:0]    cfg_scale;
  logic [COLUMN_BITS-1:0]   cfg_width;
  logic [7:0]               cfg_row_repeat;
  logic [COLUMN_BITS-1:0]   cfg_first_col [REGIONS];
  logic [COLUMN_BITS:0]     cfg_range_end [REGIONS];
  logic [SLANT_BITS-1:0]    cfg_phase [REGIONS];
  logic [10:0]              h_total;
  logic [10:0]              h_active;
  logic [10:0]              hsync_start;
  logic [10:0]              hsync_end;
  logic [11:0]              v_total;
  logic [11:0]              v_active;
  logic [11:0]              vsync_start;
  logic [11:0]              vsync_end;
  logic                     hsync_pol;
  logic                     vsync_pol;

  reg_file u_reg_file (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_shift),
    .request_level  (request_level),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .ack_level      (ack_level),
    .read_data      (read_data),
    .sts_miss       (sts_miss),
    .sts_cfg_err    (sts_cfg_err),
    .drop           (drop),
    .sts_drop       (sts_drop),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail_status),
    .cfg_load       (cfg_load),
    .run            (run),
    .bist_start     (bist_start),
    .cfg_views      (cfg_views),
    .cfg_pitch      (cfg_pitch),
    .cfg_slant      (cfg_slant),
    .cfg_scale      (cfg_scale),
    .cfg_width      (cfg_width),
    .cfg_row_repeat (cfg_row_repeat),
    .cfg_first_col  (cfg_first_col),
    .cfg_range_end  (cfg_range_end),
    .cfg_phase      (cfg_phase),
    .h_total        (h_total),
    .h_active       (h_active),
    .hsync_start    (hsync_start),
    .hsync_end      (hsync_end),
    .v_total        (v_total),
    .v_active       (v_active),
    .vsync_start    (vsync_start),
    .vsync_end      (vsync_end),
    .hsync_pol      (hsync_pol),
    .vsync_pol      (vsync_pol)
  );

  // PANEL TIMING
  logic       tim_de;
  logic       tim_hsync;
  logic       tim_vsync;
  logic       tim_line;
  logic       tim_frame;
  logic       tim_rdbuf;
  logic [1:0] tim_hold;
  logic [1:0] src_hold;

  panel_timing u_panel_timing (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .run         (run),
    .h_total     (h_total),
    .h_active    (h_active),
    .hsync_start (hsync_start),
    .hsync_end   (hsync_end),
    .v_total     (v_total),
    .v_active    (v_active),
    .vsync_start (vsync_start),
    .vsync_end   (vsync_end),
    .row_repeat  (cfg_row_repeat),
    .hsync_pol   (hsync_pol),
    .vsync_pol   (vsync_pol),
    .tim_de      (tim_de),
    .tim_hsync   (tim_hsync),
    .tim_vsync   (tim_vsync),
    .tim_line    (tim_line),
    .tim_frame   (tim_frame),
    .tim_rdbuf   (tim_rdbuf),
    .tim_hold    (tim_hold),
    .src_hold    (src_hold),
    .cfg_load    (cfg_load)
  );

  // SOURCE ROUTER
  logic [REGIONS-1:0]   wr_valid;
  logic [REGIONS-1:0]   wr_ready;
  logic [WORD_BITS-1:0] wr_data [REGIONS];
  logic [VIEW_BITS-1:0] wr_view [REGIONS];
  logic [PAIR_BITS-1:0] wr_col [REGIONS];
  logic [REGIONS-1:0]   wr_buf;

  src_router u_src_router (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .src_view      (src_view),
    .src_col       (src_col),
    .src_buf       (src_buf),
    .cfg_first_col (cfg_first_col),
    .cfg_range_end (cfg_range_end),
    .run           (run),
    .tim_line      (tim_line),
    .tim_frame     (tim_frame),
    .tim_rdbuf     (tim_rdbuf),
    .src_hold      (src_hold),
    .bist_busy     (bist_busy),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_view       (wr_view),
    .wr_col        (wr_col),
    .wr_buf        (wr_buf),
    .drop          (drop)
  );

  // MEMORY BIST
  logic                      bist_en;
  logic                      bist_we;
  logic                      bist_re;
  logic [BANK_ADDR_BITS-1:0] bist_addr;
  logic                      bist_data;
  logic                      bist_clear;
  logic [BANKS-1:0]          bist_fail [REGIONS];

  mbist_ctrl u_mbist_ctrl (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail),
    .busy       (bist_busy),
    .done       (bist_done),
    .pass       (bist_pass),
    .fail       (bist_fail_status)
  );

  // SCAN CHAINS
  // Chain k enters the top segment, which ends in a lockup latch on the top
  // core clock, and then passes partitions 0 to 3 in order.
  logic [SCAN_CHAINS-1:0] top_scan_out;
  logic [SCAN_CHAINS-1:0] region_scan_out [REGIONS];

  for (genvar k = 0; k < SCAN_CHAINS; k++) begin : gen_scan_lockup
    lockup_latch u_lockup_latch (
      .clk (core_clk),
      .d   (scan_in[k]),
      .q   (top_scan_out[k])
    );
  end

  // Each chain ends at partition 3, on the east side, and its port is on
  // the west edge. The outputs are held low outside test mode, so that the
  // chain ends carry no path in function.
  for (genvar k = 0; k < SCAN_CHAINS; k++) begin : gen_scan_gate
    test_gate u_scan_gate (
      .test_mode (test_mode),
      .d         (region_scan_out[REGIONS-1][k]),
      .q         (scan_out[k])
    );
  end

  // REGIONS
  logic [PIXEL_BITS-1:0] region_rgb [REGIONS];
  logic [REGIONS-1:0]    region_de;

  // Only the syncs of partition 0 are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REGIONS-1:0]    region_hsync;
  logic [REGIONS-1:0]    region_vsync;
  /* verilator lint_on UNUSEDSIGNAL */

  mvi_region u_region0 (
    .clk           (region_clk[0]),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_shift),
    .scan_in       (top_scan_out),
    .scan_out      (region_scan_out[0]),
    .wr_valid      (wr_valid[0]),
    .wr_ready      (wr_ready[0]),
    .wr_data       (wr_data[0]),
    .wr_view       (wr_view[0]),
    .wr_col        (wr_col[0]),
    .wr_buf        (wr_buf[0]),
    .cfg_views     (cfg_views),
    .cfg_pitch     (cfg_pitch),
    .cfg_slant     (cfg_slant),
    .cfg_scale     (cfg_scale),
    .cfg_width     (cfg_width),
    .cfg_first_col (cfg_first_col[0]),
    .cfg_phase     (cfg_phase[0]),
    .tim_de        (tim_de),
    .tim_hsync     (tim_hsync),
    .tim_vsync     (tim_vsync),
    .tim_line      (tim_line),
    .tim_frame     (tim_frame),
    .tim_rdbuf     (tim_rdbuf),
    .tim_hold      (tim_hold),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[0]),
    .sts_miss      (sts_miss[0]),
    .sts_drop      (sts_drop[0]),
    .sts_cfg_err   (sts_cfg_err[0]),
    .out_rgb       (region_rgb[0]),
    .out_de        (region_de[0]),
    .out_hsync     (region_hsync[0]),
    .out_vsync     (region_vsync[0])
  );

  mvi_region u_region1 (
    .clk           (region_clk[1]),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_shift),
    .scan_in       (region_scan_out[0]),
    .scan_out      (region_scan_out[1]),
    .wr_valid      (wr_valid[1]),
    .wr_ready      (wr_ready[1]),
    .wr_data       (wr_data[1]),
    .wr_view       (wr_view[1]),
    .wr_col        (wr_col[1]),
    .wr_buf        (wr_buf[1]),
    .cfg_views     (cfg_views),
    .cfg_pitch     (cfg_pitch),
    .cfg_slant     (cfg_slant),
    .cfg_scale     (cfg_scale),
    .cfg_width     (cfg_width),
    .cfg_first_col (cfg_first_col[1]),
    .cfg_phase     (cfg_phase[1]),
    .tim_de        (tim_de),
    .tim_hsync     (tim_hsync),
    .tim_vsync     (tim_vsync),
    .tim_line      (tim_line),
    .tim_frame     (tim_frame),
    .tim_rdbuf     (tim_rdbuf),
    .tim_hold      (tim_hold),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[1]),
    .sts_miss      (sts_miss[1]),
    .sts_drop      (sts_drop[1]),
    .sts_cfg_err   (sts_cfg_err[1]),
    .out_rgb       (region_rgb[1]),
    .out_de        (region_de[1]),
    .out_hsync     (region_hsync[1]),
    .out_vsync     (region_vsync[1])
  );

  mvi_region u_region2 (
    .clk           (region_clk[2]),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_shift),
    .scan_in       (region_scan_out[1]),
    .scan_out      (region_scan_out[2]),
    .wr_valid      (wr_valid[2]),
    .wr_ready      (wr_ready[2]),
    .wr_data       (wr_data[2]),
    .wr_view       (wr_view[2]),
    .wr_col        (wr_col[2]),
    .wr_buf        (wr_buf[2]),
    .cfg_views     (cfg_views),
    .cfg_pitch     (cfg_pitch),
    .cfg_slant     (cfg_slant),
    .cfg_scale     (cfg_scale),
    .cfg_width     (cfg_width),
    .cfg_first_col (cfg_first_col[2]),
    .cfg_phase     (cfg_phase[2]),
    .tim_de        (tim_de),
    .tim_hsync     (tim_hsync),
    .tim_vsync     (tim_vsync),
    .tim_line      (tim_line),
    .tim_frame     (tim_frame),
    .tim_rdbuf     (tim_rdbuf),
    .tim_hold      (tim_hold),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[2]),
    .sts_miss      (sts_miss[2]),
    .sts_drop      (sts_drop[2]),
    .sts_cfg_err   (sts_cfg_err[2]),
    .out_rgb       (region_rgb[2]),
    .out_de        (region_de[2]),
    .out_hsync     (region_hsync[2]),
    .out_vsync     (region_vsync[2])
  );

  mvi_region u_region3 (
    .clk           (region_clk[3]),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_shift),
    .scan_in       (region_scan_out[2]),
    .scan_out      (region_scan_out[3]),
    .wr_valid      (wr_valid[3]),
    .wr_ready      (wr_ready[3]),
    .wr_data       (wr_data[3]),
    .wr_view       (wr_view[3]),
    .wr_col        (wr_col[3]),
    .wr_buf        (wr_buf[3]),
    .cfg_views     (cfg_views),
    .cfg_pitch     (cfg_pitch),
    .cfg_slant     (cfg_slant),
    .cfg_scale     (cfg_scale),
    .cfg_width     (cfg_width),
    .cfg_first_col (cfg_first_col[3]),
    .cfg_phase     (cfg_phase[3]),
    .tim_de        (tim_de),
    .tim_hsync     (tim_hsync),
    .tim_vsync     (tim_vsync),
    .tim_line      (tim_line),
    .tim_frame     (tim_frame),
    .tim_rdbuf     (tim_rdbuf),
    .tim_hold      (tim_hold),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[3]),
    .sts_miss      (sts_miss[3]),
    .sts_drop      (sts_drop[3]),
    .sts_cfg_err   (sts_cfg_err[3]),
    .out_rgb       (region_rgb[3]),
    .out_de        (region_de[3]),
    .out_hsync     (region_hsync[3]),
    .out_vsync     (region_vsync[3])
  );

  // REGION OUTPUTS
  // Every partition carries the syncs through its own pipeline, and those of
  // partition 0 drive the shared ports.
  assign out_rgb0 = region_rgb[0];
  assign out_de0 = region_de[0];
  assign out_rgb1 = region_rgb[1];
  assign out_de1 = region_de[1];
  assign out_rgb2 = region_rgb[2];
  assign out_de2 = region_de[2];
  assign out_rgb3 = region_rgb[3];
  assign out_de3 = region_de[3];
  assign out_hsync = region_hsync[0];
  assign out_vsync = region_vsync[0];

endmodule
