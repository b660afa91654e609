// Output registers of the partition with the sync delay that matches the pixel latency.
module region_output
  import mvi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pixel_valid,
  input  logic [PIXEL_BITS-1:0]  pixel,
  input  logic                   miss,
  input  logic                   de,
  input  logic                   hsync,
  input  logic                   vsync,
  output logic [PIXEL_BITS-1:0]  out_rgb,
  output logic                   out_de,
  output logic                   out_hsync,
  output logic                   out_vsync,
  output logic                   sts_miss
);

  // The inputs are already one cycle after the pins, and the output register is the last delay stage.
  localparam int SYNC_DELAY = LATENCY - 1;

  // SYNC DELAY
  logic [SYNC_DELAY-2:0] de_delay;
  logic [SYNC_DELAY-2:0] hsync_delay;
  logic [SYNC_DELAY-2:0] vsync_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_delay <= '0;
      hsync_delay <= '0;
      vsync_delay <= '0;
    end else begin
      de_delay <= {de_delay[SYNC_DELAY-3:0], de};
      hsync_delay <= {hsync_delay[SYNC_DELAY-3:0], hsync};
      vsync_delay <= {vsync_delay[SYNC_DELAY-3:0], vsync};
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_rgb <= '0;
      out_de <= 1'b0;
      out_hsync <= 1'b0;
      out_vsync <= 1'b0;
      sts_miss <= 1'b0;
    end else begin
      out_rgb <= pixel_valid ? pixel : '0;
      out_de <= de_delay[SYNC_DELAY-2];
      out_hsync <= hsync_delay[SYNC_DELAY-2];
      out_vsync <= vsync_delay[SYNC_DELAY-2];
      sts_miss <= pixel_valid && miss;
    end
  end

  // The window retires one pixel for every de, in step with the delay line.
  pixel_follows_de: assert property (@(posedge clk) disable iff (!rst_n) pixel_valid == de_delay[SYNC_DELAY-2]);

endmodule
