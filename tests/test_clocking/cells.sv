// Functional models of the kit cells that the RTL instantiates, for Verilator runs outside sign-off.
module sg13g2_dllrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);
  always_latch begin
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;
  end
endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;
endmodule

module sg13g2_and2_2 (
  output logic X,
  input  logic A,
  input  logic B
);
  assign X = A & B;
endmodule
