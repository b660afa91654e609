`timescale 1ns / 10ps

module region_scan_tb;

  localparam real PERIOD_NS = 40.0;

  logic       clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  mvi_region dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .wr_valid      (1'b0),
    .wr_ready      (),
    .wr_data       (64'h0),
    .wr_view       (6'd0),
    .wr_col        (10'd0),
    .wr_buf        (1'b0),
    .cfg_views     (7'd8),
    .cfg_pitch     (17'h10000),
    .cfg_slant     (22'd0),
    .cfg_scale     (17'h04000),
    .cfg_width     (11'd256),
    .cfg_first_col (11'd0),
    .cfg_phase     (22'd0),
    .tim_de        (1'b0),
    .tim_hsync     (1'b0),
    .tim_vsync     (1'b0),
    .tim_line      (1'b0),
    .tim_frame     (1'b0),
    .tim_rdbuf     (1'b0),
    .tim_hold      (2'd0),
    .bist_en       (1'b0),
    .bist_we       (1'b0),
    .bist_re       (1'b0),
    .bist_addr     (9'd0),
    .bist_data     (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (),
    .sts_miss      (),
    .sts_drop      (),
    .sts_cfg_err   (),
    .out_rgb       (),
    .out_de        (),
    .out_hsync     (),
    .out_vsync     ()
  );

  // CAPTURE RECORD
  // Every flop notes the value at its D pin on each of its own rising edges
  // with scan_en low. A flop behind a closed clock gate keeps its loaded bit.
  int   errors = 0;
  int   captured = 0;
  int   captured_x = 0;
  logic expected [8][4096];
  int   capture_edges [8][4096];

  function automatic void flop_edge(int chain, int position, logic d);
    if (!scan_en) begin
      expected[chain][position] = d;
      capture_edges[chain][position]++;
    end
  endfunction

  `include "scan_flops.svh"
  `include "sdf_annotate.svh"

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // SHIFT
  // Bit b of a chain enters at rising edge b, so scan_out, sampled just
  // before rising edge e, shows the bit that entered at edge e - LENGTH.
  localparam int HISTORY = 8192;

  logic history [8][HISTORY];

  task automatic shift(int edges, bit unload);
    for (int e = 0; e < edges; e++) begin
      for (int k = 0; k < CHAINS; k++) begin
        history[k][e] = 1'($urandom);
        scan_in[k] = history[k][e];
      end
      #(PERIOD_NS / 2.0 - 1.0);
      for (int k = 0; k < CHAINS; k++) begin
        logic want;
        if (unload && e < LENGTH[k])
          want = expected[k][LENGTH[k] - 1 - e];
        else if (e >= LENGTH[k] || unload)
          want = history[k][e - LENGTH[k]];
        else
          continue;
        if (scan_out[k] !== want)
          fail($sformatf("chain %0d, %s edge %0d: scan_out %b, expected %b",
                         k, unload ? "unload" : "load", e, scan_out[k], want));
      end
      #1.0 clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  endtask

  initial begin
    int loaded;
    int lengths;
    realtime start;

    start = $realtime;
    lengths = 0;
    for (int k = 0; k < CHAINS; k++)
      lengths += LENGTH[k];
    $display("NOTE %0d chains, %0d flops, lengths %0d to %0d", CHAINS, lengths, MIN_LENGTH, MAX_LENGTH);

    // FLUSH AND LOAD
    loaded = MAX_LENGTH + 64;
    shift(loaded, 1'b0);
    for (int k = 0; k < CHAINS; k++)
      for (int i = 0; i < LENGTH[k]; i++)
        expected[k][i] = history[k][loaded - 1 - i];

    // CAPTURE
    // One rising edge with scan_en low, set at the falling edge before it.
    scan_en = 1'b0;
    #(PERIOD_NS / 2.0) clk = 1'b1;
    #(PERIOD_NS / 2.0) clk = 1'b0;
    scan_en = 1'b1;
    for (int k = 0; k < CHAINS; k++)
      for (int i = 0; i < LENGTH[k]; i++) begin
        if (capture_edges[k][i] > 1)
          fail($sformatf("chain %0d position %0d: %0d capture edges", k, i, capture_edges[k][i]));
        captured += capture_edges[k][i];
        if (expected[k][i] === 1'bx)
          captured_x++;
      end

    // UNLOAD AND FLUSH
    shift(MAX_LENGTH + 64, 1'b1);

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_max_length %0d", MAX_LENGTH);
    $display("FIGURE scan_shift_edges %0d", 2 * (MAX_LENGTH + 64));
    $display("FIGURE scan_captured_flops %0d", captured);
    $display("FIGURE scan_captured_unknown %0d", captured_x);
    if (captured == 0)
      fail("no flop saw the capture edge");
    if (errors == 0)
      $display("PASS scan region: %0d chains shifted, loaded and unloaded intact, %0d flops captured their D input",
               CHAINS, captured);
    else
      $display("FAIL scan region: %0d mismatches", errors);
    $finish;
  end

endmodule
