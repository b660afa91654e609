// Partition pixel path from the phase unit to the output registers, wired as in mvi_region, with the read registers' words outside.
module datapath
  import mvi_pkg::*;
#(
  localparam int TAG_BITS = 1 + 3 * PHASE_BITS,
  localparam int CANDIDATES = 2 * WINDOW_DEPTH,
  localparam int CAPTURE_AGES = WINDOW_DEPTH + READ_RETURN - 1
)
(
  input  logic                                                       clk,
  input  logic                                                       rst_n,

  // PARTITION INPUT REGISTERS
  input  logic                                                       de,
  input  logic                                                       hsync,
  input  logic                                                       vsync,
  input  logic                                                       line,
  input  logic                                                       frame,
  input  logic                                                       rdbuf,
  input  logic [VIEWS_BITS-1:0]                                      views,
  input  logic [PITCH_BITS-1:0]                                      pitch,
  input  logic [SLANT_BITS-1:0]                                      slant,
  input  logic [SCALE_BITS-1:0]                                      scale,
  input  logic [COLUMN_BITS-1:0]                                     width,
  input  logic [SLANT_BITS-1:0]                                      phase,
  input  logic                                                       config_error,
  input  logic                                                       bist_en_q,

  // WRITE QUEUE
  input  logic [BANKS-1:0]                                           write_valid,
  input  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       write_addr,
  input  logic                                                       write_urgent,
  output logic [BANKS-1:0]                                           write_take,

  // MACROS AND READ REGISTERS
  output logic [BANKS-1:0]                                           mem_enable,
  output logic [BANKS-1:0]                                           mem_write,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       mem_addr,
  output logic [BANKS-1:0]                                           access_valid,
  output logic [CAPTURE_AGES-1:0][OPERANDS-1:0]                      capture_half,
  output logic [CAPTURE_AGES-1:0][OPERANDS-1:0][1:0]                 capture_bank,
  input  logic [CAPTURE_AGES-1:0][OPERANDS-1:0][COMPONENT_BITS-1:0]  capture_data,

  // REGION OUTPUT
  output logic [PIXEL_BITS-1:0]                                      out_rgb,
  output logic                                                       out_de,
  output logic                                                       out_hsync,
  output logic                                                       out_vsync,
  output logic                                                       sts_miss
);

  logic                                                       pixel_valid;
  logic [2:0][VIEW_BITS-1:0]                                  view_a;
  logic [2:0][VIEW_BITS-1:0]                                  view_b;
  logic [2:0][PHASE_BITS-1:0]                                 blend_phase;
  logic [WORD_INDEX_BITS-1:0]                                 word_base;
  logic                                                       half;
  logic                                                       last;

  phase_unit u_phase (
    .clk         (clk),
    .rst_n       (rst_n),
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

  logic                                                       req_valid;
  logic [OPERANDS-1:0][WORD_INDEX_BITS-1:0]                   req_word;
  logic [OPERANDS-1:0]                                        req_half;
  logic                                                       req_buf;
  logic [TAG_BITS-1:0]                                        req_tag;

  request_gen u_request (
    .clk          (clk),
    .rst_n        (rst_n),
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

  logic [BANKS-1:0]                                           issue_valid;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       issue_addr;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       access_addr;
  logic [BANKS-1:0]                                           last_valid;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       last_addr;
  logic [BANKS-1:0][CANDIDATES-1:0]                           request;
  logic [BANKS-1:0][CANDIDATES-1:0][BANK_ADDR_BITS-1:0]       request_addr;
  logic [BANKS-1:0][CANDIDATES-1:0]                           grant;
  logic                                                       ret_valid;
  logic [OPERANDS-1:0][COMPONENT_BITS-1:0]                    ret_operand;
  logic                                                       ret_missing;
  logic [TAG_BITS-1:0]                                        ret_tag;

  gather_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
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

  bank_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request),
    .request_addr (request_addr),
    .grant        (grant),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_take   (write_take),
    .write_urgent (write_urgent),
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

  logic [TAG_BITS-1:0]                                        blend_tag;
  logic                                                       blend_valid;
  logic [PIXEL_BITS-1:0]                                      blend_pixel;
  logic                                                       blend_miss;

  assign blend_tag = {ret_tag[TAG_BITS-1] | bist_en_q, ret_tag[TAG_BITS-2:0]};

  blend_unit u_blend (
    .clk         (clk),
    .rst_n       (rst_n),
    .ret_valid   (ret_valid),
    .ret_operand (ret_operand),
    .ret_missing (ret_missing),
    .ret_tag     (blend_tag),
    .pixel_valid (blend_valid),
    .pixel       (blend_pixel),
    .miss        (blend_miss)
  );

  region_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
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

endmodule
