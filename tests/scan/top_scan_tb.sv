`timescale 1ns / 10ps

module top_scan_tb;

  localparam real TEST_PERIOD_NS = 10.0;
  localparam int  REGIONS = 4;

  logic       clk_test = 1'b0;
  logic       rst_test_n = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  mvi_top dut (
    .clk_core   (1'b0),
    .clk_reg    (1'b0),
    .clk_test   (clk_test),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .rst_test_n (rst_test_n),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_phase0 (),
    .src_valid  (1'b0),
    .src_ready  (),
    .src_data   (64'h0),
    .src_view   (6'd0),
    .src_col    (10'd0),
    .src_buf    (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'h0),
    .reg_wdata  (32'h0),
    .reg_rdata  (),
    .reg_ack    (),
    .out_rgb0   (),
    .out_de0    (),
    .out_rgb1   (),
    .out_de1    (),
    .out_rgb2   (),
    .out_de2    (),
    .out_rgb3   (),
    .out_de3    (),
    .out_hsync  (),
    .out_vsync  ()
  );

  always #(TEST_PERIOD_NS / 2.0) clk_test = ~clk_test;

  wire [REGIONS-1:0] phase = {dut.u_region3.clk, dut.u_region2.clk, dut.u_region1.clk, dut.u_region0.clk};

  // The scan registers take the test clocking's alignment, which follows
  // scan_en only at a restart of the phases.
  wire               flop_shift = dut.scan_shift;

  // CAPTURE RECORD
  // Every flop notes the value at its D pin on each of its own rising edges
  // with scan_en low. A flop behind a closed clock gate keeps its loaded bit.
  int   errors = 0;
  logic expected [8][4096];
  int   capture_edges [8][4096];

  function automatic void flop_edge(int chain, int position, logic d);
    if (!flop_shift) begin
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

  // PHASE EDGES
  // Rising edges of each partition clock, counted by the scan_en level that
  // the flops see. Shift edge n of phase 0 takes bit n of the stream, and
  // shift edge n of phase 3 shows bit n - LENGTH at scan_out.
  localparam int HISTORY = 8192;

  logic    history [8][HISTORY];
  int      shift_edges [REGIONS];
  int      capture_count [REGIONS];
  real     capture_ns [REGIONS];
  real     last_edge_ns [REGIONS];
  int      staggered_edges = 0;
  int      aligned_edges = 0;
  int      loaded = -1;               // phase 3 shift edges before the capture
  bit      checking = 1'b0;

  for (genvar p = 0; p < REGIONS; p++) begin : gen_phase
    always @(posedge phase[p]) begin
      if (!flop_shift) begin
        capture_count[p]++;
        capture_ns[p] = $realtime;
      end else begin
        shift_edges[p]++;
        if (p == REGIONS - 1)
          last_shift_edge();
      end
      last_edge_ns[p] = $realtime;
    end
  end

  always @(posedge phase[0]) begin
    if (flop_shift) begin
      #(TEST_PERIOD_NS / 2.0);
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = history[k][shift_edges[0]];
    end
  end

  // Phase 0 rose 30 ns before phase 3 in a staggered round.
  function automatic void last_shift_edge();
    if ($realtime - last_edge_ns[0] == 3 * TEST_PERIOD_NS)
      staggered_edges++;
    else
      aligned_edges++;
    if (checking)
      unload_check(shift_edges[REGIONS - 1] - 1);
  endfunction

  function automatic void unload_check(int edge_number);
    for (int k = 0; k < CHAINS; k++) begin
      logic want;
      int   unloaded;
      unloaded = edge_number - loaded;
      if (loaded >= 0 && unloaded >= 0 && unloaded < LENGTH[k])
        want = expected[k][LENGTH[k] - 1 - unloaded];
      else if (edge_number >= LENGTH[k])
        want = history[k][edge_number - LENGTH[k]];
      else
        continue;
      if (scan_out[k] !== want)
        fail($sformatf("chain %0d, phase 3 shift edge %0d: scan_out %b, expected %b", k, edge_number, scan_out[k], want));
    end
  endfunction

  task automatic wait_phase3_shift_edges(int count);
    while (shift_edges[3] < count)
      @(posedge phase[3]);
  endtask

  initial begin
    int capture_cycles;
    int run_length;
    int total;
    int captured;

    if (!$value$plusargs("capture_cycles=%d", capture_cycles))
      capture_cycles = 8;
    if (!$value$plusargs("run_length=%d", run_length))
      run_length = 1;
    total = 0;
    for (int k = 0; k < CHAINS; k++)
      total += LENGTH[k];
    $display("NOTE %0d chains, %0d flops, lengths %0d to %0d, scan_en low for %0d test clock cycles, mean run %0d",
             CHAINS, total, MIN_LENGTH, MAX_LENGTH, capture_cycles, run_length);
    // A run length above one flips the stream at random with probability
    // 1/run_length, which keeps the gate activity, and so the run time, down.
    for (int k = 0; k < CHAINS; k++)
      for (int b = 0; b < HISTORY; b++)
        if (run_length <= 1 || b == 0)
          history[k][b] = 1'($urandom);
        else
          history[k][b] = history[k][b - 1] ^ ($urandom % run_length == 0);
    for (int k = 0; k < CHAINS; k++)
      scan_in[k] = history[k][0];

    // START IN SHIFT
    repeat (3) @(negedge clk_test);
    rst_test_n = 1'b1;
    checking = 1'b1;
    fork
      forever begin
        #20us;
        $display("NOTE %0.0f us: %0d shift edges", $realtime / 1000.0, shift_edges[3]);
        $fflush;
      end
    join_none

    // LOAD
    // scan_en falls at the falling test clock edge after a phase 3 edge, so
    // the change is aligned to the divider's round. The chains hold their
    // load once the registers leave shift, after the last staggered round.
    wait_phase3_shift_edges(MAX_LENGTH + 16);
    @(negedge clk_test);
    scan_en = 1'b0;
    fork
      begin
        repeat (capture_cycles) @(negedge clk_test);
        scan_en = 1'b1;
      end
    join_none
    @(negedge flop_shift);
    for (int k = 0; k < CHAINS; k++)
      for (int i = 0; i < LENGTH[k]; i++)
        expected[k][i] = history[k][shift_edges[0] - 1 - i];
    loaded = shift_edges[3];
    if (shift_edges[0] != loaded)
      fail($sformatf("phase 0 has %0d shift edges and phase 3 %0d before the capture", shift_edges[0], loaded));

    // CAPTURE
    // scan_en is back high after its capture window, and the one aligned
    // round of the phases comes after that.

    // UNLOAD
    wait_phase3_shift_edges(loaded + MAX_LENGTH + 16);
    checking = 1'b0;
    #(TEST_PERIOD_NS);

    // EDGE COUNTS
    for (int p = 0; p < REGIONS; p++) begin
      $display("NOTE partition %0d clock: %0d shift edges, %0d capture edges, the last at %0.1f ns",
               p, shift_edges[p], capture_count[p], capture_ns[p]);
      if (capture_count[p] != 1)
        fail($sformatf("partition %0d clock has %0d rising edges out of shift, expected exactly one", p, capture_count[p]));
      else if (capture_count[0] == 1 && capture_ns[p] != capture_ns[0])
        fail($sformatf("partition %0d captures at %0.1f ns and partition 0 at %0.1f ns, not aligned", p, capture_ns[p], capture_ns[0]));
      if (shift_edges[p] != shift_edges[0])
        fail($sformatf("partition %0d clock has %0d shift edges and partition 0 %0d", p, shift_edges[p], shift_edges[0]));
    end
    captured = 0;
    for (int k = 0; k < CHAINS; k++)
      for (int i = 0; i < LENGTH[k]; i++) begin
        captured += capture_edges[k][i];
        if (capture_edges[k][i] > 1)
          fail($sformatf("chain %0d position %0d: %0d capture edges", k, i, capture_edges[k][i]));
      end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_max_length %0d", MAX_LENGTH);
    $display("FIGURE scan_shift_edges %0d", shift_edges[3]);
    $display("FIGURE scan_staggered_shift_rounds %0d", staggered_edges);
    $display("FIGURE scan_aligned_shift_rounds %0d", aligned_edges);
    $display("FIGURE scan_captured_flops %0d", captured);
    if (captured == 0)
      fail("no flop saw a capture edge");
    if (errors == 0)
      $display("PASS scan top: %0d chains through the top and four partitions shifted intact, one aligned capture edge per partition, %0d flops captured",
               CHAINS, captured);
    else
      $display("FAIL scan top: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL scan top: time limit, phase shift edges %0d %0d %0d %0d",
             shift_edges[0], shift_edges[1], shift_edges[2], shift_edges[3]);
    $finish;
  end

endmodule
