// Row, pixel and column accumulators giving the views, phases and source word of every pixel.
module phase_unit
  import mvi_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      de,
  input  logic                                      line,
  input  logic                                      frame,
  input  logic [VIEWS_BITS-1:0]                     views,
  input  logic [PITCH_BITS-1:0]                     pitch,
  input  logic [SLANT_BITS-1:0]                     slant,
  input  logic [SCALE_BITS-1:0]                     scale,
  input  logic [COLUMN_BITS-1:0]                    width,
  input  logic [SLANT_BITS-1:0]                     phase,
  output logic                                      pixel_valid,
  output logic [2:0][VIEW_BITS-1:0]                 view_a,
  output logic [2:0][VIEW_BITS-1:0]                 view_b,
  output logic [2:0][PHASE_BITS-1:0]                blend_phase,
  output logic [WORD_INDEX_BITS-1:0]                word_base,
  output logic                                      half,
  output logic                                      last          // odd last column, two views a word
);

  localparam int POSITION_BITS = SLANT_BITS;                      // below N * 2^16 <= 2^22
  localparam int COLUMN_ACC_BITS = COLUMN_BITS + 1 + FRACTION_BITS;  // 28, never wraps
  localparam int PITCH3_BITS = PITCH_BITS + 2;
  localparam int KEPT_BITS = POSITION_BITS - (FRACTION_BITS - PHASE_BITS);
  localparam int STEP_BITS = VIEWS_BITS + 1;                      // signed, -127 to 3

  // Subtract N * 2^16 once when the sum reaches it. Only the integer bits change.
  function automatic logic [POSITION_BITS-1:0] wrap(input logic [POSITION_BITS:0] sum,
                                                    input logic [VIEWS_BITS-1:0] count);
    logic [VIEWS_BITS-1:0] integer_part;
    integer_part = sum[POSITION_BITS:FRACTION_BITS];
    if (integer_part >= count)
      integer_part = integer_part - count;
    return {integer_part[VIEW_BITS-1:0], sum[FRACTION_BITS-1:0]};
  endfunction

  // Wrapped G or B integer part for either fraction carry
  function automatic logic [VIEW_BITS-1:0] wrap_select(input logic [VIEW_BITS-1:0] position_integer,
                                                       input logic [1:0]           step_integer,
                                                       input logic [STEP_BITS-1:0] step_less_count,
                                                       input logic                 carry);
    logic [STEP_BITS-1:0] kept [2];
    logic [STEP_BITS-1:0] reduced [2];
    logic [VIEW_BITS-1:0] chosen [2];
    for (int c = 0; c < 2; c++) begin
      kept[c] = STEP_BITS'(position_integer) + STEP_BITS'(step_integer) + STEP_BITS'(c);
      reduced[c] = STEP_BITS'(position_integer) + step_less_count + STEP_BITS'(c);
      chosen[c] = reduced[c][STEP_BITS-1] ? kept[c][VIEW_BITS-1:0] : reduced[c][VIEW_BITS-1:0];
    end
    return carry ? chosen[1] : chosen[0];
  endfunction

  // STATIC STEPS
  // The steps less N lag a change of pitch or N by one cycle, in which the G
  // and B views still wrap with the old step. The configuration only changes
  // at its load in vertical blanking or while the timing is stopped.
  logic [PITCH3_BITS-1:0] pitch3;
  logic [STEP_BITS-1:0]   step_g;         // integer part of pitch - N
  logic [STEP_BITS-1:0]   step_b;         // integer part of 2 * pitch - N
  logic                   odd_width;
  logic [COLUMN_BITS:0]   last_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pitch3 <= '0;
      odd_width <= 1'b0;
      last_column <= '0;
    end else begin
      pitch3 <= PITCH3_BITS'(pitch) + {pitch, 1'b0};
      odd_width <= width[0];
      last_column <= (COLUMN_BITS+1)'(width) - 1'b1;
    end
  end

  // The wrap steps have no reset, so that they already hold the
  // configuration when the reset is released and the first wrap after it
  // matches the unregistered compare.
  always_ff @(posedge clk) begin
    step_g <= STEP_BITS'(pitch[PITCH_BITS-1]) - STEP_BITS'(views);
    step_b <= STEP_BITS'(pitch[PITCH_BITS-1 -: 2]) - STEP_BITS'(views);
  end

  // ROW POSITION
  logic [POSITION_BITS-1:0] row_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_pos <= '0;
    else if (frame)
      row_pos <= phase;
    else if (line)
      row_pos <= wrap({1'b0, row_pos} + slant, views);
  end

  // PIXEL AND COLUMN ACCUMULATORS
  // The pixel position restarts one cycle after the line pulse, once the row position holds the new line.
  // The column counts from FIRST_COL, so that pairs are indexed from the region's first column.
  logic                         restart;
  logic [POSITION_BITS-1:0]     pixel_pos;
  logic [COLUMN_ACC_BITS-1:0]   column;
  logic [WORD_INDEX_BITS-1:0]   word_acc;
  logic [FRACTION_BITS+1:0]     column_low_sum;

  assign column_low_sum = column[FRACTION_BITS:0] + scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      pixel_pos <= '0;
      column <= '0;
      word_acc <= '0;
    end else begin
      restart <= line;
      if (restart) begin
        pixel_pos <= row_pos;
        column <= '0;
        word_acc <= '0;
      end else if (de) begin
        pixel_pos <= wrap({1'b0, pixel_pos} + (POSITION_BITS+1)'(pitch3), views);
        column <= column + COLUMN_ACC_BITS'(scale);
        // A carry out of bit 16 steps the pair index j, which moves the word base by N
        if (column_low_sum[FRACTION_BITS+1])
          word_acc <= word_acc + WORD_INDEX_BITS'(views);
      end
    end
  end

  // STAGE 1 SUBPIXEL POSITIONS
  logic                      valid_1;
  logic [2:0][KEPT_BITS-1:0] position_1;
  logic [WORD_INDEX_BITS-1:0] word_1;
  logic                      half_1;
  logic                      last_1;
  logic [FRACTION_BITS:0]    fraction_g;
  logic [FRACTION_BITS:0]    fraction_b;
  logic [KEPT_BITS-1:0]      position_g;
  logic [KEPT_BITS-1:0]      position_b;

  // G and B wrap by carry select
  // The compare with N would wait for the carry out of the fraction add, so
  // the integer results for both carries are formed beside that add and the
  // carry only selects.
  assign fraction_g = {1'b0, pixel_pos[FRACTION_BITS-1:0]} + {1'b0, pitch[FRACTION_BITS-1:0]};
  assign fraction_b = {1'b0, pixel_pos[FRACTION_BITS-1:0]} + {pitch[FRACTION_BITS-2:0], 1'b0};

  // Bits below the phase only feed carries and are not kept
  assign position_g = {wrap_select(pixel_pos[POSITION_BITS-1:FRACTION_BITS], {1'b0, pitch[PITCH_BITS-1]},
                                   step_g, fraction_g[FRACTION_BITS]),
                       fraction_g[FRACTION_BITS-1 -: PHASE_BITS]};
  assign position_b = {wrap_select(pixel_pos[POSITION_BITS-1:FRACTION_BITS], pitch[PITCH_BITS-1 -: 2],
                                   step_b, fraction_b[FRACTION_BITS]),
                       fraction_b[FRACTION_BITS-1 -: PHASE_BITS]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      position_1 <= '0;
      word_1 <= '0;
      half_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= de;
      position_1[0] <= pixel_pos[POSITION_BITS-1:POSITION_BITS-KEPT_BITS];
      position_1[1] <= position_g;
      position_1[2] <= position_b;
      word_1 <= word_acc;
      half_1 <= column[FRACTION_BITS];
      last_1 <= odd_width && column[COLUMN_ACC_BITS-1:FRACTION_BITS] == last_column;
    end
  end

  // STAGE 2 VIEWS AND PHASES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      view_a <= '0;
      view_b <= '0;
      blend_phase <= '0;
      word_base <= '0;
      half <= 1'b0;
      last <= 1'b0;
    end else begin
      pixel_valid <= valid_1;
      for (int component = 0; component < 3; component++) begin
        view_a[component] <= position_1[component][KEPT_BITS-1:PHASE_BITS];
        if ({1'b0, position_1[component][KEPT_BITS-1:PHASE_BITS]} + 1'b1 == views)
          view_b[component] <= '0;
        else
          view_b[component] <= position_1[component][KEPT_BITS-1:PHASE_BITS] + 1'b1;
        blend_phase[component] <= position_1[component][PHASE_BITS-1:0];
      end
      word_base <= word_1;
      half <= half_1;
      last <= last_1;
    end
  end

endmodule
