// Formal model of the kit's 512 x 64 single-port macro with BIST port, with free contents.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // The word at the address is left undriven here. The proof script makes it
  // an input that the original and the mutated copy share, so both read the
  // same word whatever was written before.
  wire [63:0] contents;
  reg  [63:0] read_data;

  // PORT SELECTION
  wire        clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [63:0] data   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask   = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ACCESS
  // A write with read enable returns the written word, as the kit's model does.
  wire [63:0] merged = (contents & ~mask) | (data & mask);

  always @(posedge clock) begin
    if (enable && write) begin
      if (read)
        read_data <= merged;
    end else if (enable && read) begin
      read_data <= contents;
    end
  end

  assign A_DOUT = read_data;

endmodule
