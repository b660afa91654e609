`timescale 1ns / 10ps

module marker_tb;
  import mvi_pkg::*;

  localparam real TEST_PERIOD_NS = 10.0;
  localparam int  STEADY_CYCLES = 24;             // scan_en high this long before shift edges are judged
  localparam int  RUN_CYCLES = 64;

  logic clk_core = 1'b0;
  logic clk_test = 1'b0;
  logic rst_test_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic scan_phase0;

  mvi_top dut (
    .clk_core    (clk_core),
    .clk_reg     (1'b0),
    .clk_test    (clk_test),
    .rst_core_n  (1'b1),
    .rst_reg_n   (1'b1),
    .rst_test_n  (rst_test_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (),
    .scan_phase0 (scan_phase0),
    .src_valid   (1'b0),
    .src_ready   (),
    .src_data    (64'h0),
    .src_view    (6'd0),
    .src_col     (10'd0),
    .src_buf     (1'b0),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'h0),
    .reg_wdata   (32'h0),
    .reg_rdata   (),
    .reg_ack     (),
    .out_rgb0    (),
    .out_de0     (),
    .out_rgb1    (),
    .out_de1     (),
    .out_rgb2    (),
    .out_de2     (),
    .out_rgb3    (),
    .out_de3     (),
    .out_hsync   (),
    .out_vsync   ()
  );

  always #(TEST_PERIOD_NS / 2.0) clk_test = ~clk_test;

  // CORE CLOCK
  // +period_ns sets the core period, 8.4595 ns by default. A period that is
  // not positive is refused, since the clock would toggle in zero time.
  real core_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.4595;
    if (!(core_period_ns > 0.0)) begin
      $display("FAIL marker: core period %0.4f ns", core_period_ns);
      $finish;
    end else begin
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // Phase 0 clocks partition 0 in test mode.
  wire phase0 = dut.u_region0.clk;

  // RESULTS
  int errors = 0;

  function automatic void fail(string message);
    if (errors < 20)
      $display("%0.1f ns ERROR %s", $realtime, message);
    errors++;
  endfunction

  // MARKER CHECK
  // Edge k is judged 1 ns after it, when the registered marker and the
  // phases have settled. With scan_en steady high the marker must equal
  // "phase 0 rose at edge k", and phase 0 must rise every fourth edge. Around
  // a capture the marker may only stand with a rising edge of phase 0. In
  // function mode it stays low.
  logic    judging = 1'b0;
  longint  edge_index = 0;
  realtime edge_ns = 0;
  logic    phase0_before = 1'b0;
  int      steady = 0;
  longint  last_rise = -1;
  int      marked = 0;
  int      rise_residues [4] = '{0, 0, 0, 0};

  always @(negedge clk_test)
    phase0_before <= phase0;

  always @(posedge clk_test) begin
    logic rose;
    edge_index++;
    edge_ns = $realtime;
    steady = scan_en && test_mode ? steady + 1 : 0;
    #1;
    rose = phase0 && !phase0_before;
    if (judging) begin
      if (!test_mode) begin
        if (scan_phase0 !== 1'b0)
          fail($sformatf("scan_phase0 %b in function mode", scan_phase0));
      end else if (steady > STEADY_CYCLES) begin
        if (scan_phase0 !== rose)
          fail($sformatf("scan_phase0 %b after test clock edge %0d, phase 0 %s", scan_phase0, edge_index,
                         rose ? "rose there" : "did not rise"));
        if (rose && last_rise >= 0 && edge_index - last_rise != 4)
          fail($sformatf("phase 0 rose at edge %0d, %0d edges after its last rise", edge_index,
                         edge_index - last_rise));
      end else if (scan_phase0 !== 1'b0 && !rose) begin
        fail($sformatf("scan_phase0 %b after test clock edge %0d without a rising edge of phase 0", scan_phase0,
                       edge_index));
      end
      if (scan_phase0 === 1'b1)
        marked++;
      if (rose && test_mode && steady > STEADY_CYCLES)
        rise_residues[edge_index % 4]++;
    end
    if (rose)
      last_rise = edge_index;
    else if (!test_mode || !rst_test_n || steady <= STEADY_CYCLES)
      last_rise = -1;
  end

  // The marker is a register on clk_test, so it moves only at a rising edge.
  always @(scan_phase0) begin
    if (judging && $realtime != edge_ns)
      fail($sformatf("scan_phase0 changed to %b between test clock edges", scan_phase0));
  end

  // STIMULUS
  // The divider reset is released at several offsets from a test clock edge.
  // Releases just before and just after an edge start the divider one cycle
  // apart, which moves phase 0 by one edge against the tester's count.
  real release_ns [7] = '{-0.2, 0.0, 0.2, 2.5, 5.0, 7.5, 9.8};

  initial begin
    int used;
    #0.5;
    judging = 1'b1;
    foreach (release_ns[index]) begin
      @(posedge clk_test);
      rst_test_n = 1'b0;
      repeat (3) @(posedge clk_test);
      #(TEST_PERIOD_NS + release_ns[index]);
      rst_test_n = 1'b1;
      repeat (RUN_CYCLES) @(negedge clk_test);
    end

    // CAPTURE AND BACK TO SHIFT
    scan_en = 1'b0;
    repeat (24) @(negedge clk_test);
    scan_en = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_test);

    // FUNCTION MODE
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_test_n = 1'b0;
    repeat (3) @(negedge clk_test);
    rst_test_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_test);
    scan_en = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_test);

    used = 0;
    foreach (rise_residues[residue])
      used += rise_residues[residue] != 0;
    $display("NOTE phase 0 rose at test clock edges of residues mod 4: %0d %0d %0d %0d; marker high %0d cycles",
             rise_residues[0], rise_residues[1], rise_residues[2], rise_residues[3], marked);
    if (used < 2)
      fail("every reset release started the divider at the same edge, so a late start was not tried");
    if (marked == 0)
      fail("scan_phase0 never rose");
    if (errors == 0)
      $display("PASS marker");
    else
      $display("FAIL marker (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100_000;
    $display("FAIL marker: watchdog");
    $finish;
  end

endmodule
