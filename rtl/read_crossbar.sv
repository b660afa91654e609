// Read registers at the macro outputs and the component select of every capturing window operand.
module read_crossbar
  import mvi_pkg::*;
#(
  localparam int CAPTURE_AGES = WINDOW_DEPTH + READ_RETURN - 1
)
(
  input  logic                                                       clk,
  input  logic                                                       rst_n,
  input  logic                                                       test_enable,

  // MACRO OUTPUTS
  input  logic [BANKS-1:0][WORD_BITS-1:0]                            bank_rdata,
  input  logic [BANKS-1:0]                                           load,
  output logic [BANKS-1:0][WORD_BITS-1:0]                            bank_word,

  // OPERAND SELECT
  input  logic [CAPTURE_AGES-1:0][OPERANDS-1:0]                      capture_half,
  input  logic [CAPTURE_AGES-1:0][OPERANDS-1:0][1:0]                 capture_bank,
  output logic [CAPTURE_AGES-1:0][OPERANDS-1:0][COMPONENT_BITS-1:0]  capture_data
);

  // READ REGISTERS
  // Each holds the newest word read from its bank, functional or BIST. The
  // macro output arrives late in the cycle, so these registers sit at the
  // macro pins.
  logic [BANKS-1:0]                                                  word_clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[b]),
      .test_enable (test_enable),
      .gated_clk   (word_clk[b])
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge word_clk[b] or negedge rst_n) begin
      if (!rst_n)
        word <= '0;
      else
        word <= bank_rdata[b];
    end

    assign bank_word[b] = word;
  end

  // COMPONENT SELECT
  // Operand i is component i/2, with R in the high bits of each pixel.
  logic [2:0][BANKS-1:0][1:0][COMPONENT_BITS-1:0]                    component;

  for (genvar c = 0; c < 3; c++) begin : g_component
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      for (genvar h = 0; h < 2; h++) begin : g_half
        assign component[c][b][h] = bank_word[b][32*h + 20 - 10*c +: COMPONENT_BITS];
      end
    end
  end

  // Each operand has its own half, so the select is a one-hot AND-OR over
  // the eight bank halves rather than a tree of multiplexers.
  for (genvar a = 0; a < CAPTURE_AGES; a++) begin : g_age
    for (genvar i = 0; i < OPERANDS; i++) begin : g_operand
      logic [BANKS-1:0][1:0] pick;

      always_comb begin
        capture_data[a][i] = '0;
        for (int b = 0; b < BANKS; b++) begin
          for (int h = 0; h < 2; h++) begin
            pick[b][h] = capture_bank[a][i] == 2'(b) && capture_half[a][i] == 1'(h);
            capture_data[a][i] = capture_data[a][i] | (component[i/2][b][h] & {COMPONENT_BITS{pick[b][h]}});
          end
        end
      end
    end
  end

endmodule
