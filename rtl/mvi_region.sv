// Region partition: gathers and blends the two views under every subpixel of one panel region.
module mvi_region
  import mvi_pkg::*;
(
  // CLOCK, RESET AND TEST
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // SOURCE WRITES
  input  logic                     wr_valid,
  output logic                     wr_ready,
  input  logic [WORD_BITS-1:0]     wr_data,
  input  logic [VIEW_BITS-1:0]     wr_view,
  input  logic [PAIR_BITS-1:0]     wr_col,
  input  logic                     wr_buf,

  // CONFIGURATION
  input  logic [VIEWS_BITS-1:0]    cfg_views,
  input  logic [PITCH_BITS-1:0]    cfg_pitch,
  input  logic [SLANT_BITS-1:0]    cfg_slant,
  input  logic [SCALE_BITS-1:0]    cfg_scale,
  input  logic [COLUMN_BITS-1:0]   cfg_width,
  input  logic [COLUMN_BITS-1:0]   cfg_first_col,
  input  logic [SLANT_BITS-1:0]    cfg_phase,

  // PANEL TIMING
  input  logic                     tim_de,
  input  logic                     tim_hsync,
  input  logic                     tim_vsync,
  input  logic                     tim_line,
  input  logic                     tim_frame,
  input  logic                     tim_rdbuf,
  input  logic [1:0]               tim_hold,

  // MEMORY BIST
  input  logic                     bist_en,
  input  logic                     bist_we,
  input  logic                     bist_re,
  input  logic [BANK_ADDR_BITS-1:0] bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_clear,
  output logic [BANKS-1:0]         bist_fail,

  // STATUS
  output logic                     sts_miss,
  output logic                     sts_drop,
  output logic                     sts_cfg_err,

  // REGION OUTPUT
  output logic [PIXEL_BITS-1:0]    out_rgb,
  output logic                     out_de,
  output logic                     out_hsync,
  output logic                     out_vsync
);

  localparam int TAG_BITS = 1 + 3 * PHASE_BITS;
  localparam int CANDIDATES = 2 * WINDOW_DEPTH;
  localparam int CAPTURE_AGES = WINDOW_DEPTH + READ_RETURN - 1;

  // RESET
  logic                                                       reset_n;

  reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_n)
  );

  // INPUT REGISTERS
  logic                                                       write_valid;
  logic                                                       write_ready;
  logic [WORD_BITS-1:0]                                       write_data;
  logic [VIEW_BITS-1:0]                                       write_view;
  logic [PAIR_BITS-1:0]                                       write_col;
  logic                                                       write_buf;
  logic [VIEWS_BITS-1:0]                                      views;
  logic [PITCH_BITS-1:0]                                      pitch;
  logic [SLANT_BITS-1:0]                                      slant;
  logic [SCALE_BITS-1:0]                                      scale;
  logic [COLUMN_BITS-1:0]                                     first_col;
  logic [SLANT_BITS-1:0]                                      phase;
  logic [COLUMN_BITS-1:0]                                     width;
  logic                                                       config_error;
  logic                                                       de;
  logic                                                       hsync;
  logic                                                       vsync;
  logic                                                       line;
  logic                                                       frame;
  logic                                                       rdbuf;
  logic [1:0]                                                 hold;
  logic                                                       bist_en_q;
  logic                                                       bist_we_q;
  logic                                                       bist_re_q;
  logic [BANK_ADDR_BITS-1:0]                                  bist_addr_q;
  logic                                                       bist_data_q;
  logic                                                       bist_clear_q;

  region_input u_input (
    .clk           (clk),
    .rst_n         (reset_n),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_view       (wr_view),
    .wr_col        (wr_col),
    .wr_buf        (wr_buf),
    .write_ready   (write_ready),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_view    (write_view),
    .write_col     (write_col),
    .write_buf     (write_buf),
    .cfg_views     (cfg_views),
    .cfg_pitch     (cfg_pitch),
    .cfg_slant     (cfg_slant),
    .cfg_scale     (cfg_scale),
    .cfg_width     (cfg_width),
    .cfg_first_col (cfg_first_col),
    .cfg_phase     (cfg_phase),
    .views         (views),
    .pitch         (pitch),
    .slant         (slant),
    .scale         (scale),
    .first_col     (first_col),
    .phase         (phase),
    .width         (width),
    .config_error  (config_error),
    .tim_de        (tim_de),
    .tim_hsync     (tim_hsync),
    .tim_vsync     (tim_vsync),
    .tim_line      (tim_line),
    .tim_frame     (tim_frame),
    .tim_rdbuf     (tim_rdbuf),
    .tim_hold      (tim_hold),
    .de            (de),
    .hsync         (hsync),
    .vsync         (vsync),
    .line          (line),
    .frame         (frame),
    .rdbuf         (rdbuf),
    .hold          (hold),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_en_q     (bist_en_q),
    .bist_we_q     (bist_we_q),
    .bist_re_q     (bist_re_q),
    .bist_addr_q   (bist_addr_q),
    .bist_data_q   (bist_data_q),
    .bist_clear_q  (bist_clear_q)
  );

  assign sts_cfg_err = config_error;

  // VIEWS AND PHASES
  logic                                                       pixel_valid;
  logic [2:0][VIEW_BITS-1:0]                                  view_a;
  logic [2:0][VIEW_BITS-1:0]                                  view_b;
  logic [2:0][PHASE_BITS-1:0]                                 blend_phase;
  logic [WORD_INDEX_BITS-1:0]                                 word_base;
  logic                                                       half;
  logic                                                       last;

  phase_unit u_phase (
    .clk         (clk),
    .rst_n       (reset_n),
    .de          (de),
    .line        (line),
    .frame       (frame),
    .views       (views),
    .pitch       (pitch),
    .slant       (slant),
    .scale       (scale),
    .width       (width),
    .phase       (phase),
    .pixel_valid (pixel_valid),
    .view_a      (view_a),
    .view_b      (view_b),
    .blend_phase (blend_phase),
    .word_base   (word_base),
    .half        (half),
    .last        (last)
  );

  // OPERAND REQUESTS
  logic                                                       req_valid;
  logic [OPERANDS-1:0][WORD_INDEX_BITS-1:0]                   req_word;
  logic [OPERANDS-1:0]                                        req_half;
  logic                                                       req_buf;
  logic [TAG_BITS-1:0]                                        req_tag;

  request_gen u_request (
    .clk          (clk),
    .rst_n        (reset_n),
    .pixel_valid  (pixel_valid),
    .view_a       (view_a),
    .view_b       (view_b),
    .blend_phase  (blend_phase),
    .word_base    (word_base),
    .half         (half),
    .last         (last),
    .rdbuf        (rdbuf),
    .config_error (config_error),
    .bist_en_q    (bist_en_q),
    .req_valid    (req_valid),
    .req_word     (req_word),
    .req_half     (req_half),
    .req_buf      (req_buf),
    .req_tag      (req_tag)
  );

  // GATHER WINDOW
  logic [BANKS-1:0]                                           issue_valid;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       issue_addr;
  logic [BANKS-1:0]                                           access_valid;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       access_addr;
  logic [BANKS-1:0]                                           last_valid;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       last_addr;
  logic [BANKS-1:0][CANDIDATES-1:0]                           request;
  logic [BANKS-1:0][CANDIDATES-1:0][BANK_ADDR_BITS-1:0]       request_addr;
  logic [BANKS-1:0][CANDIDATES-1:0]                           grant;
  logic [CAPTURE_AGES-1:0][OPERANDS-1:0]                      capture_half;
  logic [CAPTURE_AGES-1:0][OPERANDS-1:0][1:0]                 capture_bank;
  logic [CAPTURE_AGES-1:0][OPERANDS-1:0][COMPONENT_BITS-1:0]  capture_data;
  logic                                                       ret_valid;
  logic [OPERANDS-1:0][COMPONENT_BITS-1:0]                    ret_operand;
  logic                                                       ret_missing;
  logic [TAG_BITS-1:0]                                        ret_tag;

  gather_window u_window (
    .clk          (clk),
    .rst_n        (reset_n),
    .req_valid    (req_valid),
    .req_word     (req_word),
    .req_half     (req_half),
    .req_buf      (req_buf),
    .req_tag      (req_tag),
    .issue_valid  (issue_valid),
    .issue_addr   (issue_addr),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .last_valid   (last_valid),
    .last_addr    (last_addr),
    .request      (request),
    .request_addr (request_addr),
    .grant        (grant),
    .capture_half (capture_half),
    .capture_bank (capture_bank),
    .capture_data (capture_data),
    .ret_valid    (ret_valid),
    .ret_operand  (ret_operand),
    .ret_missing  (ret_missing),
    .ret_tag      (ret_tag)
  );

  // BANK ARBITER
  // A full write queue takes a slot before reads only above the supported
  // pitch. There reads can fill every slot and would leave rows incomplete;
  // within the range it would cost misses when writes crowd one bank.
  logic                                                       above_range;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      above_range <= 1'b0;
    end else begin
      above_range <= pitch > PITCH_BITS'(1 << FRACTION_BITS);
    end
  end

  logic [BANKS-1:0]                                           bank_write_valid;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       bank_write_addr;
  logic [BANKS-1:0]                                           bank_write_take;
  logic                                                       bank_write_urgent;
  logic [BANKS-1:0]                                           mem_enable;
  logic [BANKS-1:0]                                           mem_write;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       mem_addr;

  bank_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (reset_n),
    .request      (request),
    .request_addr (request_addr),
    .grant        (grant),
    .write_valid  (bank_write_valid),
    .write_addr   (bank_write_addr),
    .write_take   (bank_write_take),
    .write_urgent (bank_write_urgent && above_range),
    .line_start   (line || frame),
    .bist_en      (bist_en_q),
    .mem_enable   (mem_enable),
    .mem_write    (mem_write),
    .mem_addr     (mem_addr),
    .issue_valid  (issue_valid),
    .issue_addr   (issue_addr),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .last_valid   (last_valid),
    .last_addr    (last_addr)
  );

  // READ CROSSBAR
  logic [BANKS-1:0][WORD_BITS-1:0]                            bank_rdata;
  logic [BANKS-1:0][WORD_BITS-1:0]                            bank_word;
  logic                                                       bist_read;

  read_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (scan_en),
    .bank_rdata   (bank_rdata),
    .load         (access_valid | {BANKS{bist_read}}),
    .bank_word    (bank_word),
    .capture_half (capture_half),
    .capture_bank (capture_bank),
    .capture_data (capture_data)
  );

  // WRITE QUEUE
  logic [WORD_BITS-1:0]                                       write_word;
  logic [1:0]                                                 write_mask;

  write_queue u_write_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_data  (write_data),
    .write_view  (write_view),
    .write_col   (write_col),
    .write_buf   (write_buf),
    .views       (views),
    .first_col   (first_col),
    .width       (width),
    .hold        (hold),
    .bist_en     (bist_en_q),
    .bank_valid  (bank_write_valid),
    .bank_addr   (bank_write_addr),
    .bank_take   (bank_write_take),
    .bank_urgent (bank_write_urgent),
    .write_word  (write_word),
    .write_mask  (write_mask),
    .late_drop   (sts_drop)
  );

  // MEMORY BIST
  logic                                                       macro_bist_en;
  logic                                                       macro_bist_enable;
  logic                                                       macro_bist_write;
  logic [BANK_ADDR_BITS-1:0]                                  macro_bist_addr;
  logic [WORD_BITS-1:0]                                       macro_bist_wdata;

  bist_collar u_bist (
    .clk           (clk),
    .rst_n         (reset_n),
    .bist_en       (bist_en_q),
    .bist_we       (bist_we_q),
    .bist_re       (bist_re_q),
    .bist_addr     (bist_addr_q),
    .bist_data     (bist_data_q),
    .bist_clear    (bist_clear_q),
    .macro_bist_en (macro_bist_en),
    .macro_enable  (macro_bist_enable),
    .macro_write   (macro_bist_write),
    .macro_addr    (macro_bist_addr),
    .macro_wdata   (macro_bist_wdata),
    .bist_read     (bist_read),
    .bank_word     (bank_word),
    .bist_fail     (bist_fail)
  );

  // BANKS
  // Both macro enables are forced low in shift, where the scanned address and
  // control registers carry random data.
  logic                                                       shift;
  logic [BANKS-1:0]                                           bank_enable;
  logic                                                       bank_bist_enable;

  assign shift = test_mode && scan_en;
  assign bank_enable = mem_enable & ~{BANKS{shift}};
  assign bank_bist_enable = macro_bist_enable && !shift;

  sram_512x64 u_bank0 (
    .clk         (clk),
    .enable      (bank_enable[0]),
    .write       (mem_write[0]),
    .addr        (mem_addr[0]),
    .wdata       (write_word),
    .whalf       (write_mask),
    .rdata       (bank_rdata[0]),
    .bist_en     (macro_bist_en),
    .bist_enable (bank_bist_enable),
    .bist_write  (macro_bist_write),
    .bist_addr   (macro_bist_addr),
    .bist_wdata  (macro_bist_wdata)
  );

  sram_512x64 u_bank1 (
    .clk         (clk),
    .enable      (bank_enable[1]),
    .write       (mem_write[1]),
    .addr        (mem_addr[1]),
    .wdata       (write_word),
    .whalf       (write_mask),
    .rdata       (bank_rdata[1]),
    .bist_en     (macro_bist_en),
    .bist_enable (bank_bist_enable),
    .bist_write  (macro_bist_write),
    .bist_addr   (macro_bist_addr),
    .bist_wdata  (macro_bist_wdata)
  );

  sram_512x64 u_bank2 (
    .clk         (clk),
    .enable      (bank_enable[2]),
    .write       (mem_write[2]),
    .addr        (mem_addr[2]),
    .wdata       (write_word),
    .whalf       (write_mask),
    .rdata       (bank_rdata[2]),
    .bist_en     (macro_bist_en),
    .bist_enable (bank_bist_enable),
    .bist_write  (macro_bist_write),
    .bist_addr   (macro_bist_addr),
    .bist_wdata  (macro_bist_wdata)
  );

  sram_512x64 u_bank3 (
    .clk         (clk),
    .enable      (bank_enable[3]),
    .write       (mem_write[3]),
    .addr        (mem_addr[3]),
    .wdata       (write_word),
    .whalf       (write_mask),
    .rdata       (bank_rdata[3]),
    .bist_en     (macro_bist_en),
    .bist_enable (bank_bist_enable),
    .bist_write  (macro_bist_write),
    .bist_addr   (macro_bist_addr),
    .bist_wdata  (macro_bist_wdata)
  );

  // BLEND
  // Pixels already in the window when the BIST starts can capture BIST
  // data, so every pixel that leaves the window during the BIST is black.
  logic [TAG_BITS-1:0]                                        blend_tag;

  assign blend_tag = {ret_tag[TAG_BITS-1] | bist_en_q, ret_tag[TAG_BITS-2:0]};

  logic                                                       blend_valid;
  logic [PIXEL_BITS-1:0]                                      blend_pixel;
  logic                                                       blend_miss;

  blend_unit u_blend (
    .clk         (clk),
    .rst_n       (reset_n),
    .ret_valid   (ret_valid),
    .ret_operand (ret_operand),
    .ret_missing (ret_missing),
    .ret_tag     (blend_tag),
    .pixel_valid (blend_valid),
    .pixel       (blend_pixel),
    .miss        (blend_miss)
  );

  // OUTPUT REGISTERS
  region_output u_output (
    .clk         (clk),
    .rst_n       (reset_n),
    .pixel_valid (blend_valid),
    .pixel       (blend_pixel),
    .miss        (blend_miss),
    .de          (de),
    .hsync       (hsync),
    .vsync       (vsync),
    .out_rgb     (out_rgb),
    .out_de      (out_de),
    .out_hsync   (out_hsync),
    .out_vsync   (out_vsync),
    .sts_miss    (sts_miss)
  );

  // SCAN CHAIN ENDS
  // Each chain of the partition ends in a lockup latch. The scan stitcher
  // connects its input to the last scan register of the chain.
  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_chain
    lockup_latch u_lockup (
      .clk (clk),
      .d   (1'b0),
      .q   (scan_out[chain])
    );
  end

endmodule
