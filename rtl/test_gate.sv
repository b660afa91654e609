// Output gate that holds a test signal low outside test mode.
module test_gate (
  input  logic test_mode,
  input  logic d,
  output logic q
);

  sg13g2_and2_2 u_cell (
    .A (test_mode),
    .B (d),
    .X (q)
  );

endmodule
