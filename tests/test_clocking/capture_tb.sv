`timescale 1ns / 10ps

module capture_tb;
  import mvi_pkg::*;

  localparam real TEST_PERIOD_NS = 10.0;
  localparam int  CLOCKS = REGIONS + 1;           // four partitions and the top registers
  localparam int  TOP = REGIONS;
  localparam int  SETTLE_CYCLES = 40;
  localparam int  HIGH_CYCLES = 32;
  localparam int  SHORTEST_HIGH_CYCLES = 16;      // the shortest high period that scan_en may have

  logic       clk_test = 1'b0;
  logic       rst_test_n = 1'b0;
  logic       scan_en = 1'b1;

  mvi_top dut (
    .clk_core   (1'b0),
    .clk_reg    (1'b0),
    .clk_test   (clk_test),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .rst_test_n (rst_test_n),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (8'h00),
    .scan_out   (),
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

  // CLOCKS AND SCAN ENABLES AT THE REGISTERS
  // Partition p runs on phase p and the top registers on phase 0. Each takes
  // its scan enable at its own pin.
  wire [CLOCKS-1:0] clocks = {dut.u_reg_file.clk, dut.u_region3.clk, dut.u_region2.clk, dut.u_region1.clk,
                              dut.u_region0.clk};
  wire [CLOCKS-1:0] enables = {dut.u_reg_file.scan_en, dut.u_region3.scan_en, dut.u_region2.scan_en,
                               dut.u_region1.scan_en, dut.u_region0.scan_en};

  function automatic string clock_name(int index);
    return index == TOP ? "top registers" : $sformatf("partition %0d", index);
  endfunction

  // RESULTS
  int errors = 0;

  function automatic void fail(string message);
    if (errors < 200)
      $display("%0.1f ns ERROR %s", $realtime, message);
    errors++;
  endfunction

  // EDGE RECORD
  // Enables are sampled at the falling test clock edge before each rising
  // one, where every phase is steady. A shift edge of phase 0 at test clock
  // edge k must be followed by shift edges of phases 1, 2 and 3 at edges
  // k + 1 to k + 3, and a shift edge of any other phase must have been
  // announced so. A capture edge must reach all five clocks at once, once in
  // every low period of scan_en, and no edge may follow it while scan_en
  // stays low. Every high period must give a whole step between its low
  // period's capture edge and the next one. A short high period can end
  // before its first step has, so steps are counted from capture to capture.
  logic             judging = 1'b0;
  longint           edge_index = 0;
  logic [CLOCKS-1:0] clocks_before = '0;
  logic [CLOCKS-1:0] enables_before = '0;
  longint           expected_shift [REGIONS];
  int               captures [CLOCKS];
  int               window_rounds = 0;           // whole steps since the last capture edge
  logic             captured = 1'b0;
  string            stepped_name = "";           // window whose steps are being counted
  int               stepped_captures [CLOCKS];
  longint           phase0_edge = 0;             // test clock edge of the last shift edge of phase 0
  logic             alignment_before = 1'b0;
  longint           alignment_edge = -8;         // test clock edge of the last change of the alignment
  longint           rise_edge = -8;              // test clock edge of the last phase edge
  int               fall_offset = 0;             // test clock cycles from that edge to the fall of scan_en
  int               total_captures = 0;
  int               total_rounds = 0;
  string            window_name = "";

  initial
    foreach (expected_shift[p])
      expected_shift[p] = -1;

  always @(negedge clk_test) begin
    clocks_before <= clocks;
    enables_before <= enables;
    alignment_before <= dut.u_test_clocking.scan_shift;
  end

  always @(posedge clk_test) begin
    logic [CLOCKS-1:0] rose;
    logic [CLOCKS-1:0] shift_rose;
    logic [CLOCKS-1:0] capture_rose;
    edge_index++;
    #1;
    rose = clocks & ~clocks_before;
    shift_rose = rose & enables_before;
    capture_rose = rose & ~enables_before;
    if (judging) begin
      // ALIGNMENT AGAINST THE PHASES
      // The scan enable timing check judges hold from the alignment register
      // a test clock cycle before the launch, which holds only while no phase
      // edge comes at the edge before a change, at it or at the edge after.
      if (rose != '0)
        rise_edge = edge_index;
      if (dut.u_test_clocking.scan_shift != alignment_before) begin
        if (edge_index - rise_edge <= 1)
          fail($sformatf("alignment changed at test clock edge %0d, phase edge at %0d", edge_index, rise_edge));
        alignment_edge = edge_index;
      end
      if (rose != '0 && edge_index - alignment_edge == 1)
        fail($sformatf("phase edge at test clock edge %0d, after the alignment changed at %0d", edge_index,
                       alignment_edge));
      for (int index = 0; index < CLOCKS; index++)
        if (rose[index] && enables[index] != enables_before[index])
          fail($sformatf("scan enable of %s changed at its own clock edge", clock_name(index)));
      if (rose[TOP] != rose[0])
        fail($sformatf("top registers %s at edge %0d, partition 0 %s", rose[TOP] ? "clocked" : "not clocked",
                       edge_index, rose[0] ? "clocked" : "not clocked"));

      // SHIFT STEPS
      for (int p = 1; p < REGIONS; p++) begin
        if (expected_shift[p] == edge_index && !shift_rose[p])
          fail($sformatf("%s: shift step split, phase %0d gave no shift edge at test clock edge %0d",
                         window_name, p, edge_index));
        if (shift_rose[p] && expected_shift[p] != edge_index)
          fail($sformatf("%s: phase %0d shifted at edge %0d without phase %0d one edge before",
                         window_name, p, edge_index, p - 1));
      end
      if (shift_rose[REGIONS - 1])
        window_rounds++;

      // CAPTURE
      if (rose != '0 && captured && !scan_en)
        fail($sformatf("%s: clock edges %b after the capture edge while scan_en is low", window_name, rose));
      if (capture_rose != '0) begin
        if (!captured)
          count_steps();
        if (capture_rose != '1)
          fail($sformatf("%s: capture edge at %b only, not aligned over all clocks", window_name, capture_rose));
        for (int index = 0; index < CLOCKS; index++) begin
          if (capture_rose[index]) begin
            captures[index]++;
            if (captures[index] == 2)
              fail($sformatf("%s: second capture edge for %s", window_name, clock_name(index)));
          end
        end
        captured = 1'b1;
      end
    end
    for (int p = 0; p < REGIONS - 1; p++)
      if (shift_rose[p])
        expected_shift[p + 1] = edge_index + 1;
    if (shift_rose[0])
      phase0_edge = edge_index;
  end

  // Judges the steps of the window whose capture edge came last, at the next
  // capture edge or at the end.
  function automatic void count_steps();
    if (stepped_name != "") begin
      if (window_rounds == 0)
        fail($sformatf("%s: no whole shift step between its capture edge and the next", stepped_name));
      $display("NOTE %s: capture edges %0d %0d %0d %0d %0d (partitions 0 to 3, top), %0d whole shift steps",
               stepped_name, stepped_captures[0], stepped_captures[1], stepped_captures[2], stepped_captures[3],
               stepped_captures[TOP], window_rounds);
      total_rounds += window_rounds;
    end
    stepped_name = window_name;
    window_rounds = 0;
  endfunction

  // Ends a low period of scan_en and its following high period.
  task automatic close_window();
    if (window_name == "")
      return;
    for (int index = 0; index < CLOCKS; index++)
      if (captures[index] != 1)
        fail($sformatf("%s: %0d capture edges for %s, expected exactly one", window_name, captures[index],
                       clock_name(index)));
    if (stepped_name == window_name)
      stepped_captures = captures;
    total_captures += captures[0];
  endtask

  task automatic open_window(string name);
    close_window();
    window_name = name;
    foreach (captures[index])
      captures[index] = 0;
    captured = 1'b0;
  endtask

  // STIMULUS
  // Each low period starts a given number of test clock cycles after a shift
  // edge of phase 0, so that scan_en falls at every offset within a step.
  // Then low periods of 8 to 11 cycles alternate with the shortest high
  // period, with no wait for a step, so that the falls move through every
  // offset as well.
  int low_cycles [4] = '{8, 12, 16, 40};
  int short_lows [8] = '{8, 9, 10, 11, 11, 10, 9, 8};

  initial begin
    #3.3;
    rst_test_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_test);
    judging = 1'b1;
    for (int length = 0; length < 4; length++) begin
      for (int offset = 0; offset < 4; offset++) begin
        @(posedge clk_test);
        #1;
        while (!(dut.u_region0.clk && !clocks_before[0] && enables_before[0])) begin
          @(posedge clk_test);
          #1;
        end
        repeat (offset) @(posedge clk_test);
        @(negedge clk_test);
        open_window($sformatf("low for %0d cycles from offset %0d", low_cycles[length], offset));
        scan_en = 1'b0;
        repeat (low_cycles[length]) @(negedge clk_test);
        scan_en = 1'b1;
        repeat (HIGH_CYCLES) @(negedge clk_test);
      end
    end
    for (int round = 0; round < 2; round++) begin
      foreach (short_lows[number]) begin
        fall_offset = int'(edge_index - phase0_edge);
        open_window($sformatf("low for %0d cycles from offset %0d, then high for %0d", short_lows[number],
                              fall_offset, SHORTEST_HIGH_CYCLES));
        scan_en = 1'b0;
        repeat (short_lows[number]) @(negedge clk_test);
        scan_en = 1'b1;
        repeat (SHORTEST_HIGH_CYCLES) @(negedge clk_test);
      end
    end
    repeat (HIGH_CYCLES) @(negedge clk_test);
    close_window();
    count_steps();
    $display("NOTE %0d low periods, %0d capture edges at partition 0, %0d whole shift steps", 32, total_captures,
             total_rounds);
    if (errors == 0)
      $display("PASS capture");
    else
      $display("FAIL capture (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100_000;
    $display("FAIL capture: watchdog");
    $finish;
  end

endmodule
