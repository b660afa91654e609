// Latch clock gate of the kit's standard cells, as its Verilog model behaves.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule
