// Start of the pixel_valid check in reset.
module pixel_reset (
  input clk,
  input rst_n
);

  pixel_start u_start (.clk (clk), .rst_n (rst_n));

  initial assume (!rst_n);

endmodule
