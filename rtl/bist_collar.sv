// Memory BIST collar: drives the BIST ports of the four banks and keeps a sticky fail bit per bank.
module bist_collar
  import mvi_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // COMMANDS
  input  logic                                bist_en,
  input  logic                                bist_we,
  input  logic                                bist_re,
  input  logic [BANK_ADDR_BITS-1:0]           bist_addr,
  input  logic                                bist_data,
  input  logic                                bist_clear,

  // MACRO BIST PORTS, SHARED BY THE BANKS
  output logic                                macro_bist_en,
  output logic                                macro_enable,
  output logic                                macro_write,
  output logic [BANK_ADDR_BITS-1:0]           macro_addr,
  output logic [WORD_BITS-1:0]                macro_wdata,

  // READ REGISTERS OF THE BANKS
  output logic                                bist_read,      // loads the read registers
  input  logic [BANKS-1:0][WORD_BITS-1:0]     bank_word,

  // RESULT
  output logic [BANKS-1:0]                    bist_fail
);

  // PIN REGISTERS
  logic                                       background;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en <= 1'b0;
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_addr <= '0;
      background <= 1'b0;
    end else begin
      macro_bist_en <= bist_en;
      macro_enable <= bist_en && (bist_we || bist_re);
      macro_write <= bist_en && bist_we;
      macro_addr <= bist_addr;
      background <= bist_data;
    end
  end

  assign macro_wdata = {WORD_BITS{background}};

  // READ CHECK
  // A read is compared once its word is in the read register, three cycles
  // after the command entered the collar.
  logic                                       read_expected;
  logic                                       check;
  logic                                       expected;
  logic [BANKS-1:0]                           mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read <= 1'b0;
      read_expected <= 1'b0;
      check <= 1'b0;
      expected <= 1'b0;
    end else begin
      bist_read <= macro_enable && !macro_write;
      read_expected <= background;
      check <= bist_read;
      expected <= read_expected;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      mismatch[b] = |(bank_word[b] ^ {WORD_BITS{expected}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (bist_clear)
          bist_fail[b] <= 1'b0;
        else if (check && mismatch[b])
          bist_fail[b] <= 1'b1;
      end
    end
  end

endmodule
