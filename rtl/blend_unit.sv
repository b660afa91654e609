// Blends the A and B components of each subpixel by its phase.
module blend_unit
  import mvi_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      ret_valid,
  input  logic [OPERANDS-1:0][COMPONENT_BITS-1:0]   ret_operand,
  input  logic                                      ret_missing,
  input  logic [3*PHASE_BITS:0]                     ret_tag,
  output logic                                      pixel_valid,
  output logic [PIXEL_BITS-1:0]                     pixel,
  output logic                                      miss
);

  localparam int SUM_BITS = COMPONENT_BITS + PHASE_BITS;
  localparam int LOW_BITS = COMPONENT_BITS + 3;

  // STAGE 1 PARTIAL SUMS
  // 64A + f(B - A) equals A plus, for each bit i of f, B or A shifted left by i as the bit selects.
  // This avoids the signed multiply. Rows 0 and 1 go with A and the rounding constant, rows 2 to 5 in a second sum.
  logic                                valid_1;
  logic                                black_1;
  logic                                miss_1;
  logic [2:0][LOW_BITS-1:0]            low_sum;
  logic [2:0][SUM_BITS-1:0]            high_sum;
  logic [2:0][PHASE_BITS-1:0][COMPONENT_BITS-1:0] row;
  logic [2:0][PHASE_BITS-1:0]          phase;

  assign phase = ret_tag[3*PHASE_BITS-1:0];

  always_comb begin
    for (int component = 0; component < 3; component++)
      for (int bit_index = 0; bit_index < PHASE_BITS; bit_index++)
        row[component][bit_index] = phase[component][bit_index] ? ret_operand[2*component+1]
                                                                : ret_operand[2*component];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      black_1 <= 1'b0;
      miss_1 <= 1'b0;
      low_sum <= '0;
      high_sum <= '0;
    end else begin
      valid_1 <= ret_valid;
      black_1 <= ret_tag[3*PHASE_BITS] || ret_missing;
      miss_1 <= ret_missing && !ret_tag[3*PHASE_BITS];
      for (int component = 0; component < 3; component++) begin
        low_sum[component] <= LOW_BITS'(ret_operand[2*component])
                              + LOW_BITS'(row[component][0])
                              + LOW_BITS'({row[component][1], 1'b0})
                              + LOW_BITS'(32);
        high_sum[component] <= SUM_BITS'({row[component][2], 2'b00})
                               + SUM_BITS'({row[component][3], 3'b000})
                               + SUM_BITS'({row[component][4], 4'b0000})
                               + SUM_BITS'({row[component][5], 5'b00000});
      end
    end
  end

  // STAGE 2 ROUNDED SUM
  logic [2:0][SUM_BITS-1:0] total;

  always_comb begin
    for (int component = 0; component < 3; component++)
      total[component] = high_sum[component] + SUM_BITS'(low_sum[component]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel <= '0;
      miss <= 1'b0;
    end else begin
      pixel_valid <= valid_1;
      miss <= miss_1;
      for (int component = 0; component < 3; component++)
        pixel[PIXEL_BITS-1-COMPONENT_BITS*component -: COMPONENT_BITS]
          <= black_1 ? '0 : total[component][SUM_BITS-1:PHASE_BITS];
    end
  end

endmodule
