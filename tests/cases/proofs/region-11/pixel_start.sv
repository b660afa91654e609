// Input registers and phase unit of the partition, checked to hold pixel_valid low at the first two edges after reset.
module pixel_start
  import mvi_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  // Every other input of the two units is left undriven, so it is free.
  logic                      wr_valid, wr_ready, wr_buf, write_ready, write_valid, write_buf;
  logic [WORD_BITS-1:0]      wr_data, write_data;
  logic [VIEW_BITS-1:0]      wr_view, write_view;
  logic [PAIR_BITS-1:0]      wr_col, write_col;
  logic [VIEWS_BITS-1:0]     cfg_views, views;
  logic [PITCH_BITS-1:0]     cfg_pitch, pitch;
  logic [SLANT_BITS-1:0]     cfg_slant, slant, cfg_phase, phase;
  logic [SCALE_BITS-1:0]     cfg_scale, scale;
  logic [COLUMN_BITS-1:0]    cfg_width, width, cfg_first_col, first_col;
  logic                      config_error;
  logic                      tim_de, tim_hsync, tim_vsync, tim_line, tim_frame, tim_rdbuf;
  logic [1:0]                tim_hold, hold;
  logic                      de, hsync, vsync, line, frame, rdbuf;
  logic                      bist_en, bist_we, bist_re, bist_data, bist_clear;
  logic                      bist_en_q, bist_we_q, bist_re_q, bist_data_q, bist_clear_q;
  logic [BANK_ADDR_BITS-1:0] bist_addr, bist_addr_q;
  logic                      pixel_valid, half, last;
  logic [2:0][VIEW_BITS-1:0] view_a, view_b;
  logic [2:0][PHASE_BITS-1:0] blend_phase;
  logic [WORD_INDEX_BITS-1:0] word_base;

  region_input u_input (.*);
  phase_unit u_phase (.*);

  // EDGES SINCE RESET
  logic [1:0] edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      edges <= 2'd0;
    else if (edges != 2'd3)
      edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges < 2'd2)
      assert (!pixel_valid);
  end

endmodule
