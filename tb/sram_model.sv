// Simulation model of the kit's 512 x 64 single-port SRAM with BIST port and an optional stuck-at-1 read fault.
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

  reg [63:0] memory [0:511];
  reg [63:0] read_data;
  reg [63:0] fault_mask;

  // FAULT SELECTION
  // The pattern may list alternatives separated by '|', so that one plusarg
  // finds the same bank under RTL names and under flattened netlist names.
  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit selected(string text, string patterns);
    int first;
    first = 0;
    for (int position = 0; position <= patterns.len(); position++) begin
      if (position == patterns.len() || patterns[position] == "|") begin
        if (position > first && contains(text, patterns.substr(first, position - 1)))
          return 1'b1;
        first = position + 1;
      end
    end
    return 1'b0;
  endfunction

  string path = $sformatf("%m");

  initial begin : fault_select
    string patterns;
    int fault_bit;
    fault_mask = 64'd0;
    if ($value$plusargs("sram_fault=%s", patterns) && selected(path, patterns)) begin
      fault_bit = 0;
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      fault_mask[fault_bit[5:0]] = 1'b1;
      $display("sram_model: bit %0d of %s stuck at 1 on reads", fault_bit, path);
    end
  end

  // PORT SELECTION
  wire        clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask   = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ACCESS
  // A write with read enable returns the written word, as the kit's model does.
  wire [63:0] merged = (memory[addr] & ~mask) | (data & mask);

  always @(posedge clock) begin
    if (enable && write) begin
      memory[addr] <= merged;
      if (read)
        read_data <= merged | fault_mask;
    end else if (enable && read) begin
      read_data <= memory[addr] | fault_mask;
    end
  end

  assign A_DOUT = read_data;

endmodule
