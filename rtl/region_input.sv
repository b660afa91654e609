// Input registers of the partition: write skid buffer, configuration with its checks, timing and BIST.
module region_input
  import mvi_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // SOURCE WRITES
  input  logic                      wr_valid,
  output logic                      wr_ready,
  input  logic [WORD_BITS-1:0]      wr_data,
  input  logic [VIEW_BITS-1:0]      wr_view,
  input  logic [PAIR_BITS-1:0]      wr_col,
  input  logic                      wr_buf,
  input  logic                      write_ready,
  output logic                      write_valid,
  output logic [WORD_BITS-1:0]      write_data,
  output logic [VIEW_BITS-1:0]      write_view,
  output logic [PAIR_BITS-1:0]      write_col,
  output logic                      write_buf,

  // CONFIGURATION
  input  logic [VIEWS_BITS-1:0]     cfg_views,
  input  logic [PITCH_BITS-1:0]     cfg_pitch,
  input  logic [SLANT_BITS-1:0]     cfg_slant,
  input  logic [SCALE_BITS-1:0]     cfg_scale,
  input  logic [COLUMN_BITS-1:0]    cfg_width,
  input  logic [COLUMN_BITS-1:0]    cfg_first_col,
  input  logic [SLANT_BITS-1:0]     cfg_phase,
  output logic [VIEWS_BITS-1:0]     views,
  output logic [PITCH_BITS-1:0]     pitch,
  output logic [SLANT_BITS-1:0]     slant,
  output logic [SCALE_BITS-1:0]     scale,
  output logic [COLUMN_BITS-1:0]    first_col,
  output logic [SLANT_BITS-1:0]     phase,
  output logic [COLUMN_BITS-1:0]    width,
  output logic                      config_error,

  // PANEL TIMING
  input  logic                      tim_de,
  input  logic                      tim_hsync,
  input  logic                      tim_vsync,
  input  logic                      tim_line,
  input  logic                      tim_frame,
  input  logic                      tim_rdbuf,
  input  logic [1:0]                tim_hold,
  output logic                      de,
  output logic                      hsync,
  output logic                      vsync,
  output logic                      line,
  output logic                      frame,
  output logic                      rdbuf,
  output logic [1:0]                hold,

  // MEMORY BIST
  input  logic                      bist_en,
  input  logic                      bist_we,
  input  logic                      bist_re,
  input  logic [BANK_ADDR_BITS-1:0] bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_clear,
  output logic                      bist_en_q,
  output logic                      bist_we_q,
  output logic                      bist_re_q,
  output logic [BANK_ADDR_BITS-1:0] bist_addr_q,
  output logic                      bist_data_q,
  output logic                      bist_clear_q
);

  localparam int MIN_VIEWS = 8;
  localparam int MAX_VIEWS = 64;
  localparam int HALF_WORDS = 2 << WORD_INDEX_BITS;

  // WIDTH LIMIT TABLE
  // Entry N holds 2048 div N, the widest region of N views that fits a buffer.
  // Out-of-range counts hold the largest value, so that only the range check flags them.
  typedef logic [8:0] width_limit_table_t [2**VIEWS_BITS];

  function automatic width_limit_table_t build_width_limits();
    width_limit_table_t table_value;
    for (int count = 0; count < 2**VIEWS_BITS; count++) begin
      if (count < MIN_VIEWS || count > MAX_VIEWS)
        table_value[count] = 9'h1ff;
      else
        table_value[count] = 9'(HALF_WORDS / count);
    end
    return table_value;
  endfunction

  localparam width_limit_table_t WIDTH_LIMIT = build_width_limits();

  // WRITE SKID BUFFER
  logic                  skid_valid;
  logic [WORD_BITS-1:0]  skid_data;
  logic [VIEW_BITS-1:0]  skid_view;
  logic [PAIR_BITS-1:0]  skid_col;
  logic                  skid_buf;
  logic                  accept;
  logic                  output_free;
  logic                  skid_valid_next;

  assign accept = wr_valid && wr_ready;
  assign output_free = !write_valid || write_ready;
  assign skid_valid_next = skid_valid ? !output_free : accept && !output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      wr_ready <= !skid_valid_next && !bist_en;
    end
  end

  // The skid register captures the port whenever it is empty, so its enable does not wait for write_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_view <= '0;
      skid_col <= '0;
      skid_buf <= 1'b0;
    end else if (!skid_valid) begin
      skid_data <= wr_data;
      skid_view <= wr_view;
      skid_col <= wr_col;
      skid_buf <= wr_buf;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_data <= '0;
      write_view <= '0;
      write_col <= '0;
      write_buf <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        write_valid <= 1'b1;
        write_data <= skid_data;
        write_view <= skid_view;
        write_col <= skid_col;
        write_buf <= skid_buf;
      end else begin
        write_valid <= accept;
        write_data <= wr_data;
        write_view <= wr_view;
        write_col <= wr_col;
        write_buf <= wr_buf;
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      views <= '0;
      pitch <= '0;
      slant <= '0;
      scale <= '0;
      width <= '0;
      first_col <= '0;
      phase <= '0;
    end else begin
      views <= cfg_views;
      pitch <= cfg_pitch;
      slant <= cfg_slant;
      scale <= cfg_scale;
      width <= cfg_width;
      first_col <= cfg_first_col;
      phase <= cfg_phase;
    end
  end

  // CONFIGURATION CHECKS
  // The range, slant and phase checks are masked in the first cycle after reset, because views at its reset value would flag them.
  logic                   config_loaded;
  logic [8:0]             width_limit;
  logic [COLUMN_BITS-1:0] checked_width;
  logic                   setting_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_loaded <= 1'b0;
      width_limit <= '0;
      checked_width <= '0;
      setting_error <= 1'b0;
      config_error <= 1'b0;
    end else begin
      config_loaded <= 1'b1;
      width_limit <= WIDTH_LIMIT[views];
      checked_width <= width;
      setting_error <= config_loaded
                       && (views < VIEWS_BITS'(MIN_VIEWS)
                           || views > VIEWS_BITS'(MAX_VIEWS)
                           || {1'b0, slant[SLANT_BITS-1:FRACTION_BITS]} >= views
                           || {1'b0, phase[SLANT_BITS-1:FRACTION_BITS]} >= views);
      config_error <= setting_error || checked_width > COLUMN_BITS'(width_limit);
    end
  end

  // TIMING AND BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de <= 1'b0;
      hsync <= 1'b0;
      vsync <= 1'b0;
      line <= 1'b0;
      frame <= 1'b0;
      rdbuf <= 1'b0;
      hold <= '0;
      bist_en_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      de <= tim_de;
      hsync <= tim_hsync;
      vsync <= tim_vsync;
      line <= tim_line;
      frame <= tim_frame;
      rdbuf <= tim_rdbuf;
      hold <= tim_hold;
      bist_en_q <= bist_en;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_clear_q <= bist_clear;
    end
  end

endmodule
