// Word indices and blend tag of the six operands of a pixel.
module request_gen
  import mvi_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      pixel_valid,
  input  logic [2:0][VIEW_BITS-1:0]                 view_a,
  input  logic [2:0][VIEW_BITS-1:0]                 view_b,
  input  logic [2:0][PHASE_BITS-1:0]                blend_phase,
  input  logic [WORD_INDEX_BITS-1:0]                word_base,
  input  logic                                      half,
  input  logic                                      last,
  input  logic                                      rdbuf,
  input  logic                                      config_error,
  input  logic                                      bist_en_q,
  output logic                                      req_valid,
  output logic [OPERANDS-1:0][WORD_INDEX_BITS-1:0]  req_word,
  output logic [OPERANDS-1:0]                       req_half,
  output logic                                      req_buf,
  output logic [3*PHASE_BITS:0]                     req_tag
);

  // The read buffer can change in the cycle after the last pixel of a line, so it is delayed to stay with its pixel through the phase stages.
  logic [1:0] buffer_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      buffer_delay <= '0;
    else
      buffer_delay <= {buffer_delay[0], rdbuf};
  end

  // OPERAND VIEWS
  // The odd last column holds two views a word, so its word follows view div 2 and its half view mod 2.
  logic [OPERANDS-1:0][VIEW_BITS-1:0] operand_view;

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      operand_view[2*component] = view_a[component];
      operand_view[2*component+1] = view_b[component];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_word <= '0;
      req_half <= '0;
      req_buf <= 1'b0;
      req_tag <= '0;
    end else begin
      req_valid <= pixel_valid;
      for (int operand = 0; operand < OPERANDS; operand++) begin
        if (last) begin
          req_word[operand] <= word_base + WORD_INDEX_BITS'(operand_view[operand][VIEW_BITS-1:1]);
          req_half[operand] <= operand_view[operand][0];
        end else begin
          req_word[operand] <= word_base + WORD_INDEX_BITS'(operand_view[operand]);
          req_half[operand] <= half;
        end
      end
      req_buf <= buffer_delay[1];
      req_tag <= {config_error || bist_en_q, blend_phase};
    end
  end

endmodule
