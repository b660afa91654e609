// Self-checking bench of the interleaver top against the vectors of model/gen_top_cases.py.
`timescale 1ns / 1ps

module mvi_top_tb;
  import mvi_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] MISS_COUNT = 8'h03;
  localparam logic [7:0] DROP_COUNT = 8'h04;
  localparam logic [7:0] BIST_CTRL = 8'h05;
  localparam logic [7:0] BIST_FAIL = 8'h06;
  localparam logic [7:0] VIEWS = 8'h08;
  localparam logic [7:0] SLANT = 8'h0A;
  localparam logic [7:0] SRC_WIDTH = 8'h0C;
  localparam logic [7:0] FIRST_COL0 = 8'h10;
  localparam logic [7:0] REGION_PHASE0 = 8'h14;
  localparam logic [7:0] H_TOTAL = 8'h20;
  localparam logic [7:0] H_ACTIVE = 8'h21;
  localparam logic [7:0] HSYNC_START = 8'h22;
  localparam logic [7:0] HSYNC_END = 8'h23;
  localparam logic [7:0] V_TOTAL = 8'h24;
  localparam logic [7:0] V_ACTIVE = 8'h25;
  localparam logic [7:0] VSYNC_START = 8'h26;
  localparam logic [7:0] VSYNC_END = 8'h27;

  localparam logic [31:0] STATUS_BUSY = 32'h10;
  localparam logic [31:0] STATUS_DONE = 32'h20;
  localparam logic [31:0] STATUS_PASS = 32'h40;

  localparam int UNLISTED = 0;
  localparam int READ_ONLY = 1;
  localparam int READ_WRITE = 2;
  localparam int WRITE_CLEARS = 3;
  localparam int WRITE_ONLY = 4;

  // VECTOR FILES
  localparam int PARAM_WORDS = 17;
  localparam int REGISTER_WORDS = 256;
  localparam int ROW_WORDS = 64;
  localparam int SOURCE_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam logic [39:0] GROUP_END = 40'hFF_FFFF_FFFF;

  localparam int BIST_CYCLES = 5120;
  localparam int BLACK_MARGIN = LATENCY + 16;     // BIST start to black pixels, after reg_ack
  localparam int FLUSH_LIMIT = 4096;              // shift cycles, above the longest scan chain

  // PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_test = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_test_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_phase0;
  logic src_valid;
  logic src_ready;
  logic [WORD_BITS-1:0] src_data;
  logic [VIEW_BITS-1:0] src_view;
  logic [PAIR_BITS-1:0] src_col;
  logic src_buf;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic [PIXEL_BITS-1:0] out_rgb0;
  logic [PIXEL_BITS-1:0] out_rgb1;
  logic [PIXEL_BITS-1:0] out_rgb2;
  logic [PIXEL_BITS-1:0] out_rgb3;
  logic out_de0;
  logic out_de1;
  logic out_de2;
  logic out_de3;
  logic out_hsync;
  logic out_vsync;

  mvi_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .clk_test   (clk_test),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .rst_test_n (rst_test_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_phase0 (scan_phase0),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .src_view   (src_view),
    .src_col    (src_col),
    .src_buf    (src_buf),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .out_rgb0   (out_rgb0),
    .out_de0    (out_de0),
    .out_rgb1   (out_rgb1),
    .out_de1    (out_de1),
    .out_rgb2   (out_rgb2),
    .out_de2    (out_de2),
    .out_rgb3   (out_rgb3),
    .out_de3    (out_de3),
    .out_hsync  (out_hsync),
    .out_vsync  (out_vsync)
  );

  // RESULTS
  int errors = 0;
  string first_error = "";
  longint unsigned cycle = 0;

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    if (errors < 20)
      $display("%0d ns ERROR %s", $time, message);
    errors++;
  endfunction

  // The shift run drives the test clock alone, as a tester does, so that
  // clk_core and clk_reg add no activity at the clock multiplexers.
  logic functional_clocks = 1'b1;

  // $finish ends the run at the end of the time step, so the caller waits here.
  logic finished = 1'b0;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (functional_clocks)
        $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      $finish;
    end
    forever #1000;
  endtask

  task automatic give_up(string message);
    fail(message);
    finish_run();
  endtask

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // VECTORS
  string test_name = "workload";
  string case_name = "workload";
  string case_dir = "";
  logic [31:0] params [PARAM_WORDS];
  logic [39:0] register_words [REGISTER_WORDS];
  logic [31:0] row_start [ROW_WORDS];
  logic [80:0] source_words [SOURCE_DEPTH];
  logic [119:0] expect_words [EXPECT_DEPTH];
  int group_start [8];

  int h_total = 0;
  int h_active = 0;
  int hsync_start = 0;
  int hsync_end = 0;
  int v_total = 0;
  int v_active = 0;
  int vsync_start = 0;
  int vsync_end = 0;
  int row_repeat = 4;
  int rows = 0;
  int pixels = 0;
  int drops = 0;
  logic [3:0] miss_mask = '0;
  int mark [4] = '{0, 0, 0, 0};

  task automatic read_vectors(string name, output logic missing);
    int handle;
    handle = $fopen({case_dir, "/", name}, "r");
    missing = handle == 0;
    if (missing)
      fail($sformatf("vector file %s/%s missing, run model/gen_top_cases.py", case_dir, name));
    else
      $fclose(handle);
  endtask

  task automatic load_case();
    logic missing;
    int group;
    case_dir = {"tests/cases/top/", case_name};
    foreach (params[index])
      params[index] = '0;
    foreach (register_words[index])
      register_words[index] = GROUP_END;

    read_vectors("params.hex", missing);
    if (!missing)
      $readmemh({case_dir, "/params.hex"}, params);
    read_vectors("regs.hex", missing);
    if (!missing)
      $readmemh({case_dir, "/regs.hex"}, register_words);
    read_vectors("rows.hex", missing);
    if (!missing)
      $readmemh({case_dir, "/rows.hex"}, row_start);
    read_vectors("source.hex", missing);
    if (!missing)
      $readmemh({case_dir, "/source.hex"}, source_words);
    read_vectors("expect.hex", missing);
    if (!missing)
      $readmemh({case_dir, "/expect.hex"}, expect_words);
    if (errors != 0)
      finish_run();

    h_total = params[0];
    h_active = params[1];
    hsync_start = params[2];
    hsync_end = params[3];
    v_total = params[4];
    v_active = params[5];
    vsync_start = params[6];
    vsync_end = params[7];
    row_repeat = params[8];
    rows = params[9];
    pixels = params[10];
    drops = params[11];
    miss_mask = params[12][3:0];
    for (int index = 0; index < 4; index++)
      mark[index] = params[13 + index];
    if (rows + 1 > ROW_WORDS || row_start[rows] > SOURCE_DEPTH || pixels > EXPECT_DEPTH || h_total == 0)
      give_up($sformatf("vectors of %s do not fit the bench", test_name));

    group = 0;
    group_start[0] = 0;
    for (int index = 0; index < REGISTER_WORDS && group < 7; index++) begin
      if (register_words[index] == GROUP_END) begin
        group++;
        group_start[group] = index + 1;
      end
    end
  endtask

  // CLOCKS
  real core_period_ns = 8.4595;
  real reg_period_ns = 50.0;
  real reg_offset_ns = 3.1;
  real test_period_ns = 10.0;
  real reg_slip_ns = 0;                          // added once to the next low phase of clk_reg
  logic reg_slipped = 1'b0;

  task automatic start_clocks();
    fork
      if (functional_clocks)
        forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      if (functional_clocks) begin
        #(reg_offset_ns);
        forever begin
          #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
          if (!clk_reg && reg_slip_ns > 0) begin
            #(reg_slip_ns);
            reg_slip_ns = 0;
            reg_slipped = 1'b1;
          end
        end
      end
      begin
        #1.7;
        forever #(test_period_ns / 2.0) clk_test = ~clk_test;
      end
    join_none
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge clk_reg);
    #1;
  endtask

  task automatic test_cycles(int count);
    repeat (count) @(posedge clk_test);
    #1;
  endtask

  // SOURCE PORT
  // The flow moves the stream by raising source_load_count, so that only this
  // block writes source_index.
  int source_index = 0;
  int source_end = 0;
  int source_load_index = 0;
  int source_load_count = 0;
  int source_load_seen = 0;
  longint unsigned stalls = 0;
  logic [80:0] source_word;

  assign source_word = source_index < SOURCE_DEPTH ? source_words[source_index] : '0;
  assign src_valid = source_index < source_end;
  assign src_buf = source_word[80];
  assign src_col = source_word[79:70];
  assign src_view = source_word[69:64];
  assign src_data = source_word[63:0];

  always @(posedge clk_core) begin
    if (source_load_count != source_load_seen) begin
      source_index <= source_load_index;
      source_load_seen <= source_load_count;
    end else if (src_valid && src_ready) begin
      source_index <= source_index + 1;
    end
    if (src_valid && !src_ready && rst_core_n)
      stalls <= stalls + 1;
  end

  task automatic send_rows(int first, int last);
    if (source_index != row_start[first])
      fail($sformatf("stream at pair %0d, row %0d starts at %0d", source_index, first, row_start[first]));
    source_end = row_start[last + 1];
  endtask

  task automatic wait_stream(int limit = 0);
    int waited = 0;
    if (limit == 0)
      limit = 2 * (source_end - source_index) + 1000;
    while (source_index < source_end) begin
      core_cycles(1);
      if (++waited > limit)
        give_up($sformatf("source stream stuck at pair %0d of %0d", source_index, source_end));
    end
  endtask

  // PIXEL CHECKERS
  // Every out_de0 cycle takes the next entry of expect.hex. Regions in
  // miss_mask may show black for a gather miss. Before window_end, relax
  // allows black and blackout requires it (memory BIST).
  logic check_on = 1'b0;
  logic relax = 1'b0;
  logic blackout = 1'b0;
  int window_end = 0;
  int expect_index = 0;
  int expect_load_index = 0;
  int expect_load_count = 0;
  int expect_load_seen = 0;
  longint unsigned first_pixel_cycle = 0;
  longint unsigned exact_pixels = 0;
  longint unsigned missed_pixels = 0;
  longint unsigned blackout_pixels = 0;
  logic [PIXEL_BITS-1:0] region_rgb [REGIONS];

  assign region_rgb[0] = out_rgb0;
  assign region_rgb[1] = out_rgb1;
  assign region_rgb[2] = out_rgb2;
  assign region_rgb[3] = out_rgb3;

  always @(posedge clk_core) begin
    logic [PIXEL_BITS-1:0] want;
    logic [PIXEL_BITS-1:0] seen;
    logic in_window;
    logic good;
    if (expect_load_count != expect_load_seen) begin
      expect_index <= expect_load_index;
      expect_load_seen <= expect_load_count;
    end else if (check_on && rst_core_n && out_de0 && expect_index < pixels) begin
      in_window = expect_index < window_end;
      for (int region = 0; region < REGIONS; region++) begin
        want = expect_words[expect_index][PIXEL_BITS*region +: PIXEL_BITS];
        seen = region_rgb[region];
        if (in_window && blackout) begin
          good = seen == '0;
          blackout_pixels++;
        end else if ((in_window && relax) || miss_mask[region]) begin
          good = seen == want || seen == '0;
          if (miss_mask[region] && seen == '0 && want != '0)
            missed_pixels++;
        end else begin
          good = seen == want;
        end
        if (seen == want)
          exact_pixels++;
        if (!good)
          fail($sformatf("region %0d pixel %0d (line %0d, x %0d): expected %08h, seen %08h",
                         region, expect_index, expect_index / h_active, expect_index % h_active, want, seen));
      end
      if (expect_index == 0)
        first_pixel_cycle <= cycle;
      expect_index <= expect_index + 1;
    end
  end

  task automatic wait_pixels(int count, int limit);
    int waited = 0;
    while (expect_index < count) begin
      core_cycles(1);
      if (++waited > limit)
        give_up($sformatf("display stuck at pixel %0d, waiting for %0d", expect_index, count));
    end
  endtask

  task automatic move_checker(int index);
    expect_load_index = index;
    expect_load_count++;
    core_cycles(2);
  endtask

  task automatic move_stream(int index);
    source_load_index = index;
    source_load_count++;
    core_cycles(2);
  endtask

  // TEST CLOCK PHASES
  // Copy of the divider count. The reset synchronizer releases over two
  // clk_test edges, and the count then steps from 0 at every edge, so phase p
  // rises where the count becomes p in shift and 0 in capture.
  localparam int TOP = REGIONS;
  localparam int CHANGEOVER_EDGES = 24;        // scan_en change to the last edge that may keep the old alignment

  logic [1:0] test_release = '0;
  logic [1:0] test_count = '0;

  always @(posedge clk_test or negedge rst_test_n) begin
    if (!rst_test_n) begin
      test_release <= '0;
      test_count <= '0;
    end else begin
      test_release <= {test_release[0], 1'b1};
      if (test_release[1])
        test_count <= test_count + 2'd1;
    end
  end

  // PHASE MONITOR
  // In test mode the outputs of partition p change only at a rising edge of
  // phase p, and the syncs, src_ready and the register port at one of phase 0.
  // For CHANGEOVER_EDGES after a scan_en change either alignment is accepted,
  // because the divider switches at its own next decision. Once that has
  // passed with scan_en low, the single capture edge is over and nothing may
  // change. A netlist shifts scan data through the same registers, so only
  // the instants are checked. Changes while a reset is asserted are not
  // clocked and are left out.
  logic phase_check = 1'b0;
  logic scan_en_seen = 1'b0;
  int changeover = 0;
  logic changed [REGIONS + 1] = '{default: 1'b0};
  int change_edges [REGIONS + 1] = '{default: 0};
  realtime change_ns [REGIONS + 1];

  function automatic void note_change(int group);
    if (phase_check && rst_core_n && rst_reg_n) begin
      changed[group] = 1'b1;
      change_ns[group] = $realtime;
    end
  endfunction

  always @(out_de0 or out_rgb0 or out_hsync or out_vsync)
    note_change(0);
  always @(out_de1 or out_rgb1)
    note_change(1);
  always @(out_de2 or out_rgb2)
    note_change(2);
  always @(out_de3 or out_rgb3)
    note_change(3);
  always @(src_ready or reg_ack or reg_rdata)
    note_change(TOP);

  function automatic string group_name(int group);
    return group == TOP ? "top" : $sformatf("partition %0d", group);
  endfunction

  always @(posedge clk_test) begin
    realtime edge_ns;
    logic shift_edge;
    logic capture_edge;
    string mode;
    edge_ns = $realtime;
    if (scan_en != scan_en_seen) begin
      scan_en_seen = scan_en;
      changeover = CHANGEOVER_EDGES;
    end else if (changeover > 0) begin
      changeover--;
    end
    #1;
    for (int group = 0; group <= TOP; group++) begin
      if (!changed[group])
        continue;
      changed[group] = 1'b0;
      change_edges[group]++;
      shift_edge = test_count == (group == TOP ? 2'd0 : 2'(group));
      capture_edge = test_count == 2'd0;
      mode = scan_en_seen ? "shift" : "capture";
      if (change_ns[group] != edge_ns)
        fail($sformatf("%s outputs changed at %0.1f ns, between test clock edges", group_name(group), change_ns[group]));
      else if (!scan_en_seen && changeover == 0)
        fail($sformatf("%s outputs changed at test clock count %0d after the capture edge", group_name(group), test_count));
      else if (!((shift_edge && (scan_en_seen || changeover > 0)) || (capture_edge && (!scan_en_seen || changeover > 0))))
        fail($sformatf("%s outputs changed at test clock count %0d in %s", group_name(group), test_count, mode));
    end

    // PHASE 0 MARKER
    // Low in function mode, and low once a fall of scan_en has been served.
    if (!test_mode && scan_phase0)
      fail("scan_phase0 high in function mode");
    else if (test_mode && !scan_en_seen && changeover == 0 && scan_phase0)
      fail($sformatf("scan_phase0 high %0d test clock edges after scan_en fell", CHANGEOVER_EDGES));
  end

  // TIMING MONITOR
  // Locks on the first out_hsync after RUN, which is HSYNC_START of line
  // V_ACTIVE, and then predicts out_de0 to out_de3 and both syncs.
  logic monitor_arm = 1'b0;
  logic quiet_check = 1'b0;
  logic locked = 1'b0;
  int monitor_h = 0;
  int monitor_v = 0;

  // While the timing is idle each sync shows its polarity bit. A write of
  // HSYNC_START or VSYNC_START moves that level, so the syncs are not judged
  // from the request until LATENCY + 8 cycles after reg_ack.
  logic hsync_polarity = 1'b0;                   // bit 15 of HSYNC_START as last written
  logic vsync_polarity = 1'b0;                   // bit 15 of VSYNC_START as last written
  int polarity_settle = 0;

  always @(negedge rst_core_n) begin
    hsync_polarity = 1'b0;
    vsync_polarity = 1'b0;
  end

  always @(posedge clk_core) begin
    logic want_de;
    logic want_hsync;
    logic want_vsync;
    if (polarity_settle > 0)
      polarity_settle--;
    if (quiet_check && rst_core_n && (out_de0 || out_de1 || out_de2 || out_de3))
      fail("out_de high while the timing is idle");
    if (quiet_check && rst_core_n && polarity_settle == 0 && (out_hsync != hsync_polarity || out_vsync != vsync_polarity))
      fail($sformatf("out_hsync %0b, out_vsync %0b while the timing is idle, polarity bits %0b and %0b",
                     out_hsync, out_vsync, hsync_polarity, vsync_polarity));
    if (!rst_core_n || !monitor_arm) begin
      locked <= 1'b0;
    end else if (!locked) begin
      if (out_de0 || out_de1 || out_de2 || out_de3 || out_vsync)
        fail("out_de or out_vsync before the first horizontal sync after RUN");
      if (out_hsync) begin
        locked <= 1'b1;
        monitor_h <= hsync_start + 1;
        monitor_v <= v_active;
      end
    end else begin
      want_de = monitor_v < v_active && monitor_h >= h_total - h_active;
      want_hsync = monitor_h >= hsync_start && monitor_h < hsync_end;
      want_vsync = monitor_v >= vsync_start && monitor_v < vsync_end;
      if (out_de0 != want_de)
        fail($sformatf("out_de0 %0b at line %0d cycle %0d", out_de0, monitor_v, monitor_h));
      if ({out_de3, out_de2, out_de1} != {3{out_de0}})
        fail($sformatf("out_de3..0 %b not aligned at line %0d cycle %0d",
                       {out_de3, out_de2, out_de1, out_de0}, monitor_v, monitor_h));
      if (out_hsync != want_hsync)
        fail($sformatf("out_hsync %0b at line %0d cycle %0d", out_hsync, monitor_v, monitor_h));
      if (out_vsync != want_vsync)
        fail($sformatf("out_vsync %0b at line %0d cycle %0d", out_vsync, monitor_v, monitor_h));
      if (monitor_h + 1 < h_total) begin
        monitor_h <= monitor_h + 1;
      end else begin
        monitor_h <= 0;
        monitor_v <= monitor_v + 1 < v_total ? monitor_v + 1 : 0;
      end
    end
  end

  // REGISTER PORT
  // Drives and samples 1 ns after each clk_reg edge. The monitor checks the
  // four-phase order at the edges.
  logic reg_monitor = 1'b0;
  logic ack_last = 1'b0;
  logic req_last = 1'b0;
  int reg_timeout = 100;
  longint unsigned request_cycle = 0;
  longint unsigned acknowledge_cycle = 0;
  int longest_access = 0;                        // core cycles from reg_req to the fall of reg_ack

  always @(posedge clk_reg) begin
    if (reg_monitor) begin
      if (!rst_reg_n && reg_ack)
        fail("reg_ack high in register port reset");
      else if (rst_reg_n && reg_ack && !ack_last && !req_last)
        fail("reg_ack rose without reg_req");
      else if (rst_reg_n && !reg_ack && ack_last && req_last)
        fail("reg_ack fell while reg_req was high");
    end
    ack_last <= reg_ack;
    req_last <= reg_req;
  end

  task automatic raise_request(input logic write, input logic [7:0] address, input logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = cycle;
    if (write && (address == HSYNC_START || address == VSYNC_START))
      polarity_settle = 1 << 30;
  endtask

  // Completes the request on the port: waits for reg_ack, drops reg_req and
  // waits for reg_ack to fall.
  task automatic finish_request(output logic [31:0] value);
    int waited = 0;
    while (!reg_ack) begin
      reg_cycles(1);
      if (++waited > reg_timeout)
        give_up($sformatf("no reg_ack for %s of 0x%02h", reg_we ? "write" : "read", reg_addr));
    end
    value = reg_rdata;
    acknowledge_cycle = cycle;
    if (reg_we && reg_addr == HSYNC_START)
      hsync_polarity = reg_wdata[15];
    if (reg_we && reg_addr == VSYNC_START)
      vsync_polarity = reg_wdata[15];
    if (reg_we && (reg_addr == HSYNC_START || reg_addr == VSYNC_START))
      polarity_settle = LATENCY + 8;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      if (!reg_we && reg_rdata != value)
        fail($sformatf("reg_rdata of 0x%02h changed while reg_ack was high", reg_addr));
      reg_cycles(1);
      if (++waited > reg_timeout)
        give_up($sformatf("reg_ack of 0x%02h stays high", reg_addr));
    end
    if (cycle - request_cycle > longest_access)
      longest_access = cycle - request_cycle;
  endtask

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    reg_cycles(1);
    raise_request(write, address, data);
    finish_request(value);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] want, string what = "");
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want)
      fail($sformatf("register 0x%02h %s reads %08h, expected %08h", address, what, value, want));
  endtask

  function automatic logic [31:0] written_value(int group, logic [7:0] address);
    for (int index = group_start[group]; register_words[index] != GROUP_END; index++)
      if (register_words[index][39:32] == address)
        return register_words[index][31:0];
    fail($sformatf("regs.hex group %0d does not write 0x%02h", group, address));
    return '0;
  endfunction

  task automatic program_group(int group);
    for (int index = group_start[group]; register_words[index] != GROUP_END; index++)
      reg_write(register_words[index][39:32], register_words[index][31:0]);
  endtask

  // Reset values and access from the register table of the interface
  function automatic int register_info(logic [7:0] address, output logic [31:0] mask, output logic [31:0] reset);
    mask = '0;
    reset = '0;
    case (address)
      8'h00: begin mask = 32'hFFFF_FFFF; reset = 32'h4D56_4931; return READ_ONLY; end
      8'h01: begin mask = 32'h3; return READ_WRITE; end
      8'h02: begin mask = 32'h7F; return READ_ONLY; end
      8'h03: begin mask = 32'hFFFF_FFFF; return WRITE_CLEARS; end
      8'h04: begin mask = 32'hFFFF_FFFF; return WRITE_CLEARS; end
      8'h05: begin mask = 32'h1; return WRITE_ONLY; end
      8'h06: begin mask = 32'hFFFF; return READ_ONLY; end
      8'h08: begin mask = 32'h7F; reset = 8; return READ_WRITE; end
      8'h09: begin mask = 32'h1_FFFF; reset = 32'h1_0000; return READ_WRITE; end
      8'h0A: begin mask = 32'h3F_FFFF; return READ_WRITE; end
      8'h0B: begin mask = 32'h1_FFFF; reset = 32'h0_4000; return READ_WRITE; end
      8'h0C: begin mask = 32'h7FF; reset = 256; return READ_WRITE; end
      8'h0D: begin mask = 32'hFF; reset = 4; return READ_WRITE; end
      8'h10: begin mask = 32'h7FF; reset = 0; return READ_WRITE; end
      8'h11: begin mask = 32'h7FF; reset = 256; return READ_WRITE; end
      8'h12: begin mask = 32'h7FF; reset = 512; return READ_WRITE; end
      8'h13: begin mask = 32'h7FF; reset = 768; return READ_WRITE; end
      8'h14, 8'h15, 8'h16, 8'h17: begin mask = 32'h3F_FFFF; return READ_WRITE; end
      8'h20: begin mask = 32'h7FF; reset = 1064; return READ_WRITE; end
      8'h21: begin mask = 32'h7FF; reset = 1024; return READ_WRITE; end
      8'h22: begin mask = 32'h87FF; reset = 4; return READ_WRITE; end
      8'h23: begin mask = 32'h7FF; reset = 26; return READ_WRITE; end
      8'h24: begin mask = 32'hFFF; reset = 2222; return READ_WRITE; end
      8'h25: begin mask = 32'hFFF; reset = 2160; return READ_WRITE; end
      8'h26: begin mask = 32'h8FFF; reset = 2164; return READ_WRITE; end
      8'h27: begin mask = 32'hFFF; reset = 2174; return READ_WRITE; end
      default: return UNLISTED;
    endcase
  endfunction

  task automatic expect_reset_values(logic [7:0] first, logic [7:0] last);
    logic [31:0] mask;
    logic [31:0] reset;
    int kind;
    for (int address = first; address <= last; address++) begin
      kind = register_info(address[7:0], mask, reset);
      reg_expect(address[7:0], reset, "after reset");
    end
  endtask

  // DISPLAY CONTROL
  task automatic run_display();
    quiet_check = 1'b0;
    monitor_arm = 1'b1;
    reg_write(CTRL, 32'h1);
  endtask

  task automatic stop_display();
    monitor_arm = 1'b0;
    reg_write(CTRL, 32'h0);
    core_cycles(LATENCY + 24);
    quiet_check = 1'b1;
  endtask

  // The resets are low from time 0 and fall again at 1 ns, ahead of the
  // first clock edge, so that a netlist that starts from random state is held
  // in reset while its clocks run. They fall once more after the
  // synchronizers have released, so that every register with an asynchronous
  // reset sees a falling reset edge even when the simulation starts from
  // zeros.
  task automatic reset_all();
    #0.5;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_test_n = 1'b1;
    #0.5;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_test_n = 1'b0;
    #99;
    rst_test_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    #50;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_test_n = 1'b0;
    #200;
    rst_test_n = 1'b1;
    #13.3;
    rst_reg_n = 1'b1;
    #7.1;
    rst_core_n = 1'b1;
    reg_monitor = !test_mode;
    if (functional_clocks)
      core_cycles(8);
    else
      test_cycles(8);
    quiet_check = !test_mode;
    phase_check = test_mode;
  endtask

  // Polls STATUS until the BIST is no longer busy. Gives the request cycle of
  // the last busy read and the acknowledge cycle of the first idle one.
  task automatic wait_bist(output longint unsigned last_busy, output longint unsigned first_idle,
                           output logic [31:0] status);
    int polls = 0;
    last_busy = 0;
    forever begin
      reg_read(STATUS, status);
      if (!(status & STATUS_BUSY))
        break;
      last_busy = request_cycle;
      if (++polls > 400)
        give_up("memory BIST does not finish");
    end
    first_idle = acknowledge_cycle;
  endtask

  // Records the first cycle from the next one on in which src_ready is high
  longint unsigned ready_rise = 0;

  task automatic watch_ready(int limit);
    int waited = 0;
    ready_rise = 0;
    core_cycles(1);
    while (!src_ready) begin
      core_cycles(1);
      if (++waited > limit)
        give_up("src_ready does not return");
    end
    ready_rise = cycle;
  endtask

  task automatic wait_ready_rise();
    while (ready_rise == 0)
      core_cycles(1);
  endtask

  // TESTS
  task automatic test_workload();
    longint unsigned period;
    longint unsigned held_before;
    real ratio;
    program_group(0);
    send_rows(0, 0);
    wait_stream();
    run_display();
    wait_pixels(1, 4 * h_total * v_total);
    $display("FIGURE workload_start_ns %0d", $time);

    // rows 1 and up at the full port rate, one row per row period
    period = row_repeat * h_total;
    for (int row = 1; row < rows; row++) begin
      while (cycle < first_pixel_cycle + (row - 1) * period)
        core_cycles(1);
      held_before = stalls;
      send_rows(row, row);
      wait_stream(period);
      if (stalls != held_before)
        fail($sformatf("source port stalled %0d cycles in row %0d", stalls - held_before, row));
    end

    wait_pixels(pixels, 2 * h_total * v_total);
    $display("FIGURE workload_end_ns %0d", $time);
    ratio = real'(exact_pixels) / real'(expect_index);
    $display("FIGURE pixels_per_cycle %0.4f", ratio);
    stop_display();
  endtask

  task automatic test_seams();
    program_group(0);
    send_rows(0, 1);
    wait_stream();
    core_cycles(16);
    reg_expect(DROP_COUNT, drops, "DROP_COUNT");
    run_display();
    wait_pixels(pixels, 2 * h_total * v_total);
    stop_display();
    reg_write(DROP_COUNT, 32'h1);
    reg_expect(DROP_COUNT, 0, "DROP_COUNT after clear");
  endtask

  task automatic test_runahead();
    program_group(0);
    send_rows(0, 1);
    wait_stream();
    run_display();
    wait_pixels(1, 4 * h_total * v_total);
    send_rows(2, rows - 1);
    wait_pixels(pixels, 3 * h_total * v_total);
    if (stalls == 0)
      fail("src_ready never held the renderer");
    $display("NOTE renderer held for %0d cycles", stalls);
    source_end = source_index;
    stop_display();
  endtask

  task automatic test_reconfig();
    program_group(0);
    send_rows(0, 1);
    wait_stream();
    run_display();
    wait_pixels(1, 4 * h_total * v_total);
    send_rows(2, rows - 1);
    wait_pixels(mark[1], 2 * h_total * v_total);
    program_group(1);
    reg_expect(VIEWS, 64, "VIEWS");
    if (expect_index >= mark[0])
      fail("VIEWS written after the end of active video");
    wait_pixels(pixels, 3 * h_total * v_total);
    if (stalls == 0)
      fail("src_ready never held the next frame's row");
    source_end = source_index;
    stop_display();
  endtask

  // Like reg_expect, and prints the value read whatever the outcome.
  task automatic reg_note(logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    reg_read(address, value);
    $display("NOTE %s reads %08h, expected %08h", what, value, want);
    if (value !== want)
      fail($sformatf("%s reads %08h, expected %08h", what, value, want));
  endtask

  // Rows of holds.hex: 0 and 1, row 2 without its last pair, that pair, row 3,
  // rows 4 to 7 of frame 1, then row 0 of frame 2 in the new layout.
  task automatic test_holds();
    int counted;

    program_group(0);
    send_rows(0, 1);
    wait_stream();
    quiet_check = 1'b0;
    monitor_arm = 1'b1;
    reg_write(CTRL, 32'h1);
    wait_pixels(1, 4 * h_total * v_total);

    // LATE PAIR
    // One pair of row 2 comes after the swap that shows row 2. Row 3 and the
    // next frame's row 0 follow at once and must not be delayed by it.
    send_rows(2, 2);
    wait_pixels(mark[2], 2 * h_total * v_total);
    if (source_index != row_start[3])
      fail($sformatf("row 2 not taken before its swap, stream at pair %0d", source_index));
    send_rows(3, 5);

    // CONFIGURATION ACROSS THE LOAD
    // VIEWS is written just before the end of active video and the rest of
    // the new layout after it. Without COMMIT the old set stays in force for
    // frame 1, and with it the whole new set loads at the end of frame 1.
    wait_pixels(mark[1], 2 * h_total * v_total);
    program_group(1);
    if (expect_index >= mark[0])
      fail("VIEWS written after the end of active video");
    wait_pixels(mark[0], 2 * h_total * v_total);
    $display("NOTE frame 0 with the late pair: %0d errors", errors);
    counted = errors;
    core_cycles(LATENCY + 64);
    reg_note(DROP_COUNT, drops, "DROP_COUNT with the late pair");
    program_group(2);
    reg_write(CTRL, 32'h3);
    reg_note(CTRL, 32'h3, "CTRL with COMMIT waiting for the load");
    reg_note(STATUS, 32'h0, "STATUS in frame 1");
    if (expect_index >= mark[3] - h_active)
      fail("new layout committed in the last line of frame 1");

    // NEXT FRAME OFFERED EARLY
    // The renderer starts on row 5 once frame 1 is shown, because nothing
    // holds a row two ahead in vertical blanking. Row 0 of frame 2 then
    // comes while frame 1 still shows rows 6 and 7, so its pairs wait at the
    // holds with the old region ranges in force.
    wait_pixels(mark[0] + 1, 2 * h_total * v_total);
    send_rows(6, 9);
    wait_pixels(mark[3], 2 * h_total * v_total);
    $display("NOTE frame 1 in the old layout: %0d errors", errors - counted);
    counted = errors;
    core_cycles(LATENCY + 64);
    reg_note(CTRL, 32'h1, "CTRL after the load that took the new layout");
    wait_pixels(pixels, 2 * h_total * v_total);
    $display("NOTE first row of frame 2 in the new layout: %0d errors", errors - counted);
    if (source_index != row_start[rows])
      fail($sformatf("renderer at pair %0d of %0d after the first row of frame 2", source_index, row_start[rows]));
    source_end = source_index;
    reg_note(DROP_COUNT, drops, "DROP_COUNT after the new layout");
    reg_note(STATUS, 32'h0, "STATUS in frame 2");
    stop_display();
  endtask

  // BURSTS AT A RELEASE
  // A row held at the router starts when its buffer is released, and the
  // port then takes pairs until the queue of the partition that gets the
  // burst is full. Every such burst records the pairs taken before the first
  // stall, which must not change from row to row.
  localparam int HELD_CYCLES = 64;                 // stall that counts as a row held at the router

  int held = 0;
  int burst_row = -1;
  int burst_taken = 0;
  int burst_pairs [ROW_WORDS];

  initial
    foreach (burst_pairs[row])
      burst_pairs[row] = 0;

  function automatic int row_of(int index);
    for (int row = 0; row < rows; row++)
      if (index >= row_start[row] && index < row_start[row + 1])
        return row;
    return -1;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      held <= 0;
      burst_row <= -1;
    end else if (src_valid && !src_ready) begin
      if (burst_row >= 0)
        burst_pairs[burst_row] <= burst_taken;
      burst_row <= -1;
      held <= held + 1;
    end else if (src_valid) begin
      if (held >= HELD_CYCLES) begin
        burst_row <= row_of(source_index);
        burst_taken <= 1;
      end else if (burst_row >= 0) begin
        burst_taken <= burst_taken + 1;
      end
      held <= 0;
    end
  end

  task automatic expect_same_bursts(int first, int second, string what);
    $display("NOTE %s: %0d pairs taken before the first stall in row %0d, %0d in row %0d",
             what, burst_pairs[first], first, burst_pairs[second], second);
    if (burst_pairs[first] == 0 || burst_pairs[first] != burst_pairs[second])
      fail($sformatf("%s took %0d pairs in row %0d and %0d in row %0d before the first stall",
                     what, burst_pairs[first], first, burst_pairs[second], second));
  endtask

  // Rows of traffic.hex: session A rows 0 to 7, session B rows 8 to 11. Rows
  // 2, 3 and 4 are sent at once and wait for their buffers. Row 5 repeats
  // row 3 and is sent just before its swap, so its late pairs are dropped at
  // the router and in the write queues without a change of pixel.
  task automatic test_traffic();
    logic [31:0] dropped;

    // SESSION A
    program_group(0);
    send_rows(0, 1);
    wait_stream();
    run_display();
    wait_pixels(1, 4 * h_total * v_total);
    send_rows(2, 4);
    wait_pixels(mark[0], 2 * h_total * v_total);
    send_rows(5, 7);
    wait_pixels(mark[1], 2 * h_total * v_total);
    reg_read(DROP_COUNT, dropped);
    $display("NOTE DROP_COUNT %0d after the late row", dropped);
    if (dropped == 0)
      fail("no pair of the late row was dropped");
    stop_display();
    expect_same_bursts(2, 4, "region 1 bursts");
    expect_same_bursts(3, 7, "region 2 bursts around the late row");

    // SESSION B
    program_group(1);
    send_rows(8, 9);
    wait_stream();
    run_display();
    wait_pixels(mark[1] + 1, 4 * h_total * v_total);
    send_rows(10, 11);
    wait_pixels(pixels, 2 * h_total * v_total);
    stop_display();
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] reset;
    logic [31:0] pattern;
    int kind;

    // RESET VALUES
    // Read-only and unlisted addresses are written with ones first.
    for (int address = 0; address < 256; address++) begin
      kind = register_info(address[7:0], mask, reset);
      if (kind == UNLISTED || kind == READ_ONLY)
        reg_write(address[7:0], 32'hFFFF_FFFF);
    end
    expect_reset_values(8'h00, 8'hFF);

    // READ AND WRITE
    for (int address = 8'h08; address < 256; address++) begin
      kind = register_info(address[7:0], mask, reset);
      if (kind != READ_WRITE)
        continue;
      pattern = $urandom();
      reg_write(address[7:0], 32'hFFFF_FFFF);
      reg_expect(address[7:0], mask, "after writing ones");
      reg_write(address[7:0], pattern);
      reg_expect(address[7:0], pattern & mask, "after writing a pattern");
      reg_write(address[7:0], reset);
    end
    reg_write(BIST_CTRL, 32'h0);
    reg_expect(BIST_CTRL, 0, "BIST_CTRL");
    reg_expect(STATUS, 0, "STATUS after BIST_CTRL = 0");
    quiet_check = 1'b0;
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_expect(CTRL, 3, "CTRL");
    reg_write(CTRL, 32'h0);
    reg_expect(CTRL, 0, "CTRL");
    core_cycles(LATENCY + 24);
    quiet_check = 1'b1;

    // CONFIGURATION ERRORS
    reg_write(VIEWS, 7);
    core_cycles(24);
    reg_expect(STATUS, 32'hF, "STATUS with 7 views");
    reg_write(VIEWS, 65);
    core_cycles(24);
    reg_expect(STATUS, 32'hF, "STATUS with 65 views");
    reg_write(VIEWS, 64);
    reg_write(SRC_WIDTH, 32);
    for (int region = 0; region < REGIONS; region++)
      reg_write(FIRST_COL0 + region, 32 * region);
    core_cycles(24);
    reg_expect(STATUS, 32'h0, "STATUS with 64 views of 32 columns");
    reg_write(FIRST_COL0 + 1, 33);
    core_cycles(24);
    reg_expect(STATUS, 32'h0, "STATUS with region 1 from an odd column");
    reg_write(SRC_WIDTH, 33);
    core_cycles(24);
    reg_expect(STATUS, 32'hF, "STATUS with 64 views of 33 columns");
    reg_write(SRC_WIDTH, 32);
    reg_write(VIEWS, 40);
    core_cycles(24);
    reg_expect(STATUS, 32'h0, "STATUS with 40 views");
    reg_write(REGION_PHASE0 + 2, 40 << 16);
    core_cycles(24);
    reg_expect(STATUS, 32'h4, "STATUS with REGION_PHASE2 = N");
    reg_write(SLANT, 40 << 16);
    core_cycles(24);
    reg_expect(STATUS, 32'hF, "STATUS with SLANT = N");

    // DROPS AND MISSES
    program_group(0);
    core_cycles(24);
    reg_expect(STATUS, 32'h2, "STATUS with region 1 in error");

    // LONG FRAME
    // A frame of more than 1,023 lines starts with a long vertical blanking.
    v_total += 1024;
    reg_write(V_TOTAL, v_total);
    run_display();
    core_cycles(8 * h_total);
    stop_display();
    v_total -= 1024;
    reg_write(V_TOTAL, v_total);
    send_rows(0, 0);
    wait_stream();
    core_cycles(16);
    reg_expect(DROP_COUNT, drops, "DROP_COUNT");
    reg_write(DROP_COUNT, 32'hFFFF_FFFF);
    reg_expect(DROP_COUNT, 0, "DROP_COUNT after clear");
    run_display();
    wait_pixels(pixels, 3 * h_total * v_total);
    stop_display();
    $display("NOTE %0d pixels missed", missed_pixels);
    if (missed_pixels == 0)
      fail("no gather miss at PITCH 1.875, so MISS_COUNT is not tested");
    reg_expect(MISS_COUNT, missed_pixels, "MISS_COUNT");
    reg_write(MISS_COUNT, 32'h0);
    reg_expect(MISS_COUNT, 0, "MISS_COUNT after clear");
    reg_expect(STATUS, 32'h2, "STATUS after the frame");

    // CORE RESET WITH A WAITING READ
    // The reset configuration fits every region, so a STATUS read that waits
    // through the reset is served in the first cycles after it without error.
    #2;
    rst_core_n = 1'b0;
    reg_cycles(1);
    raise_request(1'b0, STATUS, '0);
    reg_cycles(2);
    @(posedge clk_core);
    #3;
    rst_core_n = 1'b1;
    finish_request(status);
    if (status != 0)
      fail($sformatf("STATUS %02h served after core reset, expected 0", status));

    // CORE RESET AFTER AN ACKNOWLEDGE
    // reg_req falls at reg_ack of a SLANT write, reg_wdata changes at once and
    // a core reset ends somewhere in the next clk_reg cycle. The core may
    // serve the write again, but reg_wdata is not part of any request then.
    for (int release_ns = 5; release_ns < 49; release_ns += 2)
      reset_after_acknowledge(release_ns);
    $display("NOTE SLANT write served again after %0d of 22 core resets", served_again);
  endtask

  localparam logic [31:0] ACKED_SLANT = 32'h0012_3456;
  localparam int ACCESS_RESET_TRIALS = 40;             // core resets met by each kind of access
  localparam logic [31:0] LATER_SLANT = 32'h002D_CBA9;

  int served_again = 0;

  task automatic reset_after_acknowledge(int release_ns);
    logic [31:0] value;
    int waited = 0;
    reg_cycles(1);
    raise_request(1'b1, SLANT, ACKED_SLANT);
    while (!reg_ack) begin
      reg_cycles(1);
      if (++waited > reg_timeout)
        give_up("no reg_ack for the SLANT write before the core reset");
    end
    reg_req = 1'b0;
    reg_wdata = LATER_SLANT;
    rst_core_n = 1'b0;
    #(release_ns - 1);
    rst_core_n = 1'b1;
    waited = 0;
    while (reg_ack) begin
      reg_cycles(1);
      if (++waited > reg_timeout)
        give_up("reg_ack stays high after the core reset");
    end
    reg_read(SLANT, value);
    if (value == ACKED_SLANT)
      served_again++;
    else if (value != 0)
      fail($sformatf("SLANT %08h after a core reset %0d ns after reg_ack, expected 0 or %08h",
                     value, release_ns, ACKED_SLANT));
  endtask

  task automatic test_bist();
    logic [31:0] status;
    longint unsigned start_request;
    longint unsigned start_ack;
    longint unsigned last_busy;
    longint unsigned first_idle;

    // PASS, WITH A RESTART
    reg_write(BIST_CTRL, 32'h1);
    ready_rise = 0;
    fork
      watch_ready(3 * BIST_CYCLES);
    join_none
    reg_read(STATUS, status);
    if (status != STATUS_BUSY)
      fail($sformatf("STATUS %02h after BIST start, expected busy", status));
    core_cycles(1500);
    reg_write(BIST_CTRL, 32'h1);
    start_request = request_cycle;
    start_ack = acknowledge_cycle;
    wait_bist(last_busy, first_idle, status);
    if (status != (STATUS_DONE | STATUS_PASS))
      fail($sformatf("STATUS %02h after BIST, expected done and passed", status));
    if (first_idle - start_request < BIST_CYCLES || last_busy - start_ack > BIST_CYCLES + 64)
      fail($sformatf("BIST restart took %0d to %0d cycles", last_busy - start_ack, first_idle - start_request));
    wait_ready_rise();
    if (ready_rise <= last_busy)
      fail($sformatf("src_ready high in cycle %0d while the BIST ran", ready_rise));
    reg_expect(BIST_FAIL, 0, "BIST_FAIL");

    // START WHILE THE DISPLAY RUNS
    program_group(0);
    send_rows(0, 1);
    wait_stream();
    run_display();
    wait_pixels(mark[1], 4 * h_total * v_total);
    window_end = mark[0];
    relax = 1'b1;
    reg_write(BIST_CTRL, 32'h1);
    start_ack = acknowledge_cycle;
    ready_rise = 0;
    fork
      watch_ready(4 * BIST_CYCLES);
    join_none
    send_rows(2, 3);
    fork
      begin
        while (cycle < start_ack + BLACK_MARGIN)
          core_cycles(1);
        blackout = 1'b1;
      end
    join_none
    wait_bist(last_busy, first_idle, status);
    if (status != (STATUS_DONE | STATUS_PASS))
      fail($sformatf("STATUS %02h after BIST in display, expected done and passed", status));
    wait_ready_rise();
    if (ready_rise <= last_busy)
      fail($sformatf("src_ready high in cycle %0d while the BIST ran", ready_rise));
    if (blackout_pixels == 0)
      fail("BIST started after the last line of the frame");
    wait_pixels(pixels, 4 * h_total * v_total);
    stop_display();
  endtask

  task automatic test_bist_fault();
    logic [31:0] status;
    logic [31:0] want = '0;
    longint unsigned last_busy;
    longint unsigned first_idle;
    if (!$value$plusargs("bist_fail=%h", want) || want == 0)
      give_up("+bist_fail=<expected BIST_FAIL> missing");
    for (int pass = 0; pass < 2; pass++) begin
      reg_write(BIST_CTRL, 32'h1);
      reg_expect(BIST_FAIL, 0, "BIST_FAIL after start");
      wait_bist(last_busy, first_idle, status);
      if (status != STATUS_DONE)
        fail($sformatf("STATUS %02h after BIST with a fault, expected done and not passed", status));
      reg_expect(BIST_FAIL, want, "BIST_FAIL");
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] reset;
    int kind;

    program_group(0);
    send_rows(0, 1);
    wait_stream();
    run_display();
    wait_pixels(1, 4 * h_total * v_total);
    send_rows(2, 3);

    // REGISTER PORT RESET
    // A write of SLANT with its own value is abandoned, and a read raised in
    // the reset is taken after it. After a second reset a read is raised in
    // the first clk_reg cycle.
    wait_pixels(mark[1], 2 * h_total * v_total);
    reg_cycles(1);
    raise_request(1'b1, SLANT, written_value(0, SLANT));
    reg_cycles(1);
    #19;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_cycles(2);
    raise_request(1'b0, VIEWS, '0);
    reg_cycles(2);
    #17;
    rst_reg_n = 1'b1;
    finish_request(value);
    if (value != written_value(0, VIEWS))
      fail($sformatf("VIEWS %0d read across a register port reset, expected %0d", value, written_value(0, VIEWS)));
    reg_cycles(1);
    #19;
    rst_reg_n = 1'b0;
    reg_cycles(3);
    #17;
    rst_reg_n = 1'b1;
    reg_expect(FIRST_COL0 + 2, written_value(0, FIRST_COL0 + 2), "FIRST_COL2 after register port reset");

    // TEST CLOCK RESET
    wait_pixels(mark[2], 2 * h_total * v_total);
    #3.3;
    rst_test_n = 1'b0;
    #107.9;
    rst_test_n = 1'b1;
    reg_expect(FIRST_COL0 + 3, written_value(0, FIRST_COL0 + 3), "FIRST_COL3 after test reset");

    // CORE RESET
    wait_pixels(mark[3], 2 * h_total * v_total);
    if (source_index >= source_end)
      fail("renderer idle at the core reset");
    check_on = 1'b0;
    monitor_arm = 1'b0;
    #2;
    rst_core_n = 1'b0;
    core_cycles(1);
    for (int count = 0; count < 6; count++) begin
      if (src_ready || out_de0 || out_de1 || out_de2 || out_de3 || out_hsync || out_vsync)
        fail("src_ready, out_de or sync high in core reset");
      core_cycles(1);
    end

    // The next row is offered through the reset and its release.
    move_stream(row_start[rows / 2]);
    source_end = row_start[rows / 2 + 2];
    reg_cycles(1);
    raise_request(1'b0, VIEWS, '0);
    for (int count = 0; count < 3; count++) begin
      reg_cycles(1);
      if (reg_ack)
        fail("reg_ack high while the core is in reset");
      if (src_ready || out_de0 || out_hsync || out_vsync)
        fail("src_ready, out_de or sync high in core reset");
    end
    @(posedge clk_core);
    #3;
    rst_core_n = 1'b1;
    for (int count = 1; count <= 3; count++) begin
      @(posedge clk_core);
      #1;
      if (src_ready != (count == 3))
        fail($sformatf("src_ready %0b after clock edge %0d past core reset, rises at edge 3", src_ready, count));
      if (source_index != row_start[rows / 2])
        fail($sformatf("pair taken before src_ready rose, edge %0d", count));
    end
    finish_request(value);
    kind = register_info(VIEWS, mask, reset);
    if (value != reset)
      fail($sformatf("VIEWS %0d after core reset, expected %0d", value, reset));
    core_cycles(4);
    quiet_check = 1'b1;
    foreach (register_words[index]) begin
      if (index >= group_start[0] && index < group_start[1] - 1) begin
        kind = register_info(register_words[index][39:32], mask, reset);
        reg_expect(register_words[index][39:32], reset, "after core reset");
      end
    end
    reg_expect(CTRL, 0, "CTRL after core reset");
    reg_expect(MISS_COUNT, 0, "MISS_COUNT after core reset");
    reg_expect(DROP_COUNT, 0, "DROP_COUNT after core reset");
    reg_expect(STATUS, 0, "STATUS after core reset");

    // AFTER THE CORE RESET
    // Reset configuration with the short frame, the next frame from mark0.
    program_group(1);
    wait_stream();
    move_checker(mark[0]);
    check_on = 1'b1;
    run_display();
    wait_pixels(mark[0] + 1, 4 * h_total * v_total);
    send_rows(rows / 2 + 2, rows - 1);
    wait_pixels(pixels, 2 * h_total * v_total);
    stop_display();

    // CORE RESET DURING AN ACCESS
    // A core reset of three clk_reg cycles meets a read of ID, then a write
    // of SLANT: the request is raised after a clk_reg edge, and the reset
    // falls 2 to 47 ns after that edge or after one of the next three, never
    // at an edge. An access that reg_ack had not completed when the reset
    // came waits: reg_ack stays low while the core is in reset, then the
    // core serves it, so the read returns ID and the write stands.
    for (int trial = 0; trial < 2 * ACCESS_RESET_TRIALS; trial++) begin
      logic write;
      logic acked;
      int edges;
      int delay_ns;
      string kind;
      write = trial >= ACCESS_RESET_TRIALS;
      edges = (trial % ACCESS_RESET_TRIALS) / 10;
      delay_ns = 2 + 5 * (trial % 10);
      if (write)
        kind = "write";
      else
        kind = "read";
      reg_cycles(1);
      raise_request(write, write ? SLANT : ID, write ? ACKED_SLANT : '0);
      if (edges > 0)
        reg_cycles(edges);
      #(delay_ns - 1);
      acked = reg_ack;
      rst_core_n = 1'b0;
      for (int count = 0; count < 3; count++) begin
        reg_cycles(1);
        if (reg_ack && !acked) begin
          fail($sformatf("reg_ack rose in a core reset %0d ns after clk_reg edge %0d of a %s request",
                         delay_ns, edges, kind));
          acked = 1'b1;
        end
      end
      @(posedge clk_core);
      #3;
      rst_core_n = 1'b1;
      finish_request(value);
      if (!write && value != 32'h4D56_4931)
        fail($sformatf("ID %08h read across a core reset %0d ns after clk_reg edge %0d of the request",
                       value, delay_ns, edges));
      if (write && !acked) begin
        reg_read(SLANT, value);
        if (value != ACKED_SLANT)
          fail($sformatf("SLANT %08h after a write met by a core reset %0d ns after clk_reg edge %0d, expected %08h",
                         value, delay_ns, edges, ACKED_SLANT));
      end
    end
  endtask

  // SHIFT WORKLOAD
  // Random data in every chain at the 25 MHz step rate, then zeros. Each
  // step follows the tester timing: scan_in changes in the clk_test cycle
  // that scan_phase0 marks (after edge k) and scan_out is sampled half a
  // cycle before edge k + 3. The power window is the middle part, in which
  // the chains hold random data only.
  localparam int CHAIN_LIMIT = 2048;              // shift steps, above the longest chain (top and four partitions)
  localparam int SHIFT_WINDOW = 2048;
  localparam int SHIFT_STEPS = 2 * CHAIN_LIMIT + SHIFT_WINDOW;
  localparam int MARK_LIMIT = 64;                 // clk_test cycles from reset to the first marker

  logic [SCAN_CHAINS-1:0] shifted_in [SHIFT_STEPS];
  logic [SCAN_CHAINS-1:0] shifted_out [SHIFT_STEPS];

  task automatic test_shift();
    int waited = 0;

    // FIRST MARKER
    do begin
      @(negedge clk_test);
      if (++waited > MARK_LIMIT)
        give_up($sformatf("no scan_phase0 within %0d test clock cycles of reset", MARK_LIMIT));
    end while (!scan_phase0);

    // STEPS
    // scan_phase0 must mark every fourth clk_test cycle while scan_en is high.
    for (int step = 0; step < SHIFT_STEPS; step++) begin
      if (step == CHAIN_LIMIT)
        $display("FIGURE shift_start_ns %0d", $time);
      if (step == CHAIN_LIMIT + SHIFT_WINDOW)
        $display("FIGURE shift_end_ns %0d", $time);
      shifted_in[step] = step < CHAIN_LIMIT + SHIFT_WINDOW ? SCAN_CHAINS'($urandom()) : '0;
      scan_in = shifted_in[step];
      for (int offset = 1; offset <= 4; offset++) begin
        @(negedge clk_test);
        if (offset == 2)
          shifted_out[step] = scan_out;
        if (scan_phase0 != (offset == 4))
          give_up($sformatf("scan_phase0 %0b %0d test clock cycles after a marker, step %0d", scan_phase0, offset, step));
      end
    end
    $display("FIGURE shift_steps %0d", SHIFT_STEPS);

    check_chains();
    if (shifted_out[SHIFT_STEPS-1] != '0)
      fail($sformatf("scan_out %b after %0d steps of zeros", shifted_out[SHIFT_STEPS-1], CHAIN_LIMIT));
  endtask

  // Each chain must carry scan_in to scan_out with a fixed delay of at most
  // CHAIN_LIMIT steps. The RTL ties the chain ends low, so there every
  // scan_out stays low, and chains of both kinds in one design fail.
  task automatic check_chains();
    int carried = 0;
    int length;
    logic high;
    logic same;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      high = 1'b0;
      for (int step = 0; step < SHIFT_STEPS; step++)
        high |= shifted_out[step][chain];
      if (!high)
        continue;
      length = 0;
      for (int delay = 1; delay <= CHAIN_LIMIT && length == 0; delay++) begin
        same = 1'b1;
        for (int step = delay; step < SHIFT_STEPS && same; step++)
          same = shifted_out[step][chain] == shifted_in[step - delay][chain];
        if (same)
          length = delay;
      end
      if (length == 0) begin
        fail($sformatf("scan_out[%0d] is not scan_in[%0d] delayed by up to %0d steps", chain, chain, CHAIN_LIMIT));
      end else begin
        $display("NOTE chain %0d: %0d steps from scan_in to scan_out", chain, length);
        carried++;
      end
    end
    if (carried == 0)
      $display("NOTE every scan_out held low, the chains are not stitched");
    else if (carried != SCAN_CHAINS)
      fail($sformatf("%0d of %0d chains carry data", carried, SCAN_CHAINS));
  endtask

  // Shift, a long capture, a test clock reset, a short shift, shift again
  // with a single capture between, and flush the chains. Test mode bypasses
  // the reset synchronizers, so the resets in capture act directly and clear
  // whatever the shift left in the registers.
  task automatic test_capture();
    int flushes;
    repeat (24) begin
      @(negedge clk_test);
      scan_in = $urandom();
    end

    // LONG CAPTURE
    scan_en = 1'b0;
    repeat (48) @(negedge clk_test);
    #3;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #100;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;

    // TEST CLOCK RESET
    // The phases stop in the reset and stay low after it while scan_en is low.
    #3;
    rst_test_n = 1'b0;
    #200;
    rst_test_n = 1'b1;
    repeat (16) @(negedge clk_test);

    // SHORT SHIFT
    scan_en = 1'b1;
    repeat (8) @(negedge clk_test);
    scan_en = 1'b0;
    repeat (CHANGEOVER_EDGES) @(negedge clk_test);

    // SHIFT AND SINGLE CAPTURE
    scan_en = 1'b1;
    repeat (48) begin
      @(negedge clk_test);
      scan_in = $urandom();
      if ($isunknown(scan_out))
        fail($sformatf("scan_out unknown: %b", scan_out));
    end
    scan_en = 1'b0;
    repeat (8) @(negedge clk_test);
    scan_en = 1'b1;
    repeat (48) begin
      @(negedge clk_test);
      scan_in = $urandom();
      if ($isunknown(scan_out))
        fail($sformatf("scan_out unknown: %b", scan_out));
    end

    // SCAN FLUSH
    // Zeros at scan_in reach every scan_out once they have passed the longest chain.
    scan_in = '0;
    flushes = 0;
    while (scan_out != '0) begin
      repeat (4) @(negedge clk_test);
      if (++flushes > FLUSH_LIMIT)
        give_up($sformatf("scan_out %b after %0d shift cycles of zeros", scan_out, FLUSH_LIMIT));
    end
    $display("NOTE scan_out low after %0d shift cycles of zeros", flushes);

    // DISPLAY TIMING IN SHIFT
    // CTRL is written with RUN through the register port, which runs on phase
    // 0 in test mode, while the chains shift. scan_en falls once reg_ack is
    // seen, so that the rising tim_de is still on its way through every
    // partition when the capture edge has passed, and nothing may change in
    // the long capture that follows. A netlist shifts its handshake registers
    // and need not acknowledge, so the wait is bounded.
    raise_request(1'b1, CTRL, 32'h1);
    for (int step = 0; step < 24 && !reg_ack; step++)
      repeat (4) @(negedge clk_test);
    scan_en = 1'b0;
    reg_req = 1'b0;
    repeat (160) @(negedge clk_test);
    $display("NOTE outputs changed at %0d, %0d, %0d, %0d and %0d test clock edges (partitions 0 to 3, top)",
             change_edges[0], change_edges[1], change_edges[2], change_edges[3], change_edges[TOP]);
  endtask

  // SYNC POLARITY
  // The monitor predicts out_de0 to out_de3 and both syncs in every cycle
  // from the first change after RUN, with the polarity in effect. A load
  // announced by the test changes the polarity from cycle LOAD_CYCLE + 1 of
  // line V_ACTIVE at the ports. An open load takes whichever hsync polarity
  // the ports show in that cycle, and the test decides whether it was right.
  localparam int LOAD_CYCLE = 32;
  localparam string POLARITY_CASE = "seams";
  localparam int SWEEP_STEPS = 16;

  logic polarity_arm = 1'b0;
  logic polarity_locked = 1'b0;
  int polarity_h = 0;
  int polarity_v = 0;
  logic hsync_level = 1'b0;
  logic vsync_level = 1'b0;
  logic next_hsync = 1'b0;
  logic next_vsync = 1'b0;
  logic load_open = 1'b0;
  logic load_resolve = 1'b0;
  logic loaded_hsync = 1'b0;
  int loads_announced = 0;
  int loads_taken = 0;
  int load_points = 0;
  realtime loaded_ns = 0;
  longint unsigned loaded_cycle = 0;
  realtime core_edge_ns = 0;
  realtime core_step_ns = 0;
  realtime reg_edge_ns = 0;
  realtime reg_fall_ns = 0;
  realtime reg_step_ns = 0;
  longint unsigned polarity_cycles = 0;

  function automatic logic hsync_pulse(int h);
    return h >= hsync_start && h < hsync_end;
  endfunction

  function automatic logic vsync_pulse(int v);
    return v >= vsync_start && v < vsync_end;
  endfunction

  // The period of clk_reg is taken from edges that no slip has moved.
  always @(posedge clk_reg) begin
    if (reg_edge_ns > 0 && !reg_slipped)
      reg_step_ns = $realtime - reg_edge_ns;
    reg_slipped = 1'b0;
    reg_edge_ns = $realtime;
  end

  always @(negedge clk_reg)
    reg_fall_ns = $realtime;

  always @(posedge clk_core) begin
    logic want_de;
    logic want_hsync;
    logic want_vsync;
    logic level;
    int first_h;
    if (core_edge_ns > 0)
      core_step_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
    if (!rst_core_n || !polarity_arm) begin
      polarity_locked <= 1'b0;
      load_resolve <= 1'b0;
      hsync_level <= hsync_polarity;
      vsync_level <= vsync_polarity;
      loads_taken <= loads_announced;
    end else if (!polarity_locked) begin
      if (out_de0 || out_de1 || out_de2 || out_de3)
        fail("out_de before the first sync after RUN");
      if (out_hsync != hsync_level || out_vsync != vsync_level) begin
        first_h = vsync_pulse(v_active) ? 0 : hsync_start;
        want_hsync = hsync_level ^ hsync_pulse(first_h);
        want_vsync = vsync_level ^ vsync_pulse(v_active);
        if (out_hsync != want_hsync || out_vsync != want_vsync)
          fail($sformatf("first sync change after RUN: out_hsync %0b, out_vsync %0b, expected %0b and %0b",
                         out_hsync, out_vsync, want_hsync, want_vsync));
        polarity_locked <= 1'b1;
        polarity_h <= first_h + 1;
        polarity_v <= v_active;
      end
    end else begin
      level = hsync_level;
      if (load_resolve) begin
        level = out_hsync ^ hsync_pulse(polarity_h);
        hsync_level <= level;
        loaded_hsync <= level;
        load_resolve <= 1'b0;
      end
      polarity_cycles++;
      want_de = polarity_v < v_active && polarity_h >= h_total - h_active;
      want_hsync = level ^ hsync_pulse(polarity_h);
      want_vsync = vsync_level ^ vsync_pulse(polarity_v);
      if ({out_de3, out_de2, out_de1, out_de0} != {4{want_de}})
        fail($sformatf("out_de3..0 %b at line %0d cycle %0d, expected %0b",
                       {out_de3, out_de2, out_de1, out_de0}, polarity_v, polarity_h, want_de));
      if (out_hsync != want_hsync)
        fail($sformatf("out_hsync %0b at line %0d cycle %0d, expected %0b with HSYNC_POL %0b",
                       out_hsync, polarity_v, polarity_h, want_hsync, level));
      if (out_vsync != want_vsync)
        fail($sformatf("out_vsync %0b at line %0d cycle %0d, expected %0b with VSYNC_POL %0b",
                       out_vsync, polarity_v, polarity_h, want_vsync, vsync_level));
      if (polarity_v == v_active && polarity_h == LOAD_CYCLE + 1) begin
        loaded_ns <= $realtime;
        loaded_cycle <= cycle;
        load_points <= load_points + 1;
      end
      if (polarity_v == v_active && polarity_h == LOAD_CYCLE && loads_taken != loads_announced) begin
        hsync_level <= next_hsync;
        vsync_level <= next_vsync;
        loaded_hsync <= next_hsync;
        load_resolve <= load_open;
        loads_taken <= loads_taken + 1;
      end
      if (polarity_h + 1 < h_total) begin
        polarity_h <= polarity_h + 1;
      end else begin
        polarity_h <= 0;
        polarity_v <= polarity_v + 1 < v_total ? polarity_v + 1 : 0;
      end
    end
  end

  // Core edges from now to the one at which the ports first show a load
  function automatic int cycles_to_load();
    int frame_cycles;
    int ahead;
    frame_cycles = h_total * v_total;
    ahead = (v_active * h_total + LOAD_CYCLE + 1) - (polarity_v * h_total + polarity_h);
    return (ahead + frame_cycles) % frame_cycles + 1;
  endfunction

  // Core cycles that a commit needs ahead of the load at the ports: one
  // access, the clk_reg cycle before it, the pipeline and a margin.
  function automatic int commit_room();
    return longest_access + int'($ceil(reg_step_ns / core_step_ns)) + LATENCY + 8;
  endfunction

  // IDLE TRANSITIONS
  // A write while the timing is idle moves each sync at most once.
  logic sync_watch = 1'b0;
  logic watched_hsync = 1'b0;
  logic watched_vsync = 1'b0;
  int hsync_moves = 0;
  int vsync_moves = 0;

  always @(posedge clk_core) begin
    if (sync_watch && out_hsync != watched_hsync) begin
      hsync_moves++;
      watched_hsync = out_hsync;
    end
    if (sync_watch && out_vsync != watched_vsync) begin
      vsync_moves++;
      watched_vsync = out_vsync;
    end
  end

  task automatic idle_write(logic [7:0] address, logic [31:0] data);
    logic old_hsync;
    logic old_vsync;
    old_hsync = hsync_polarity;
    old_vsync = vsync_polarity;
    watched_hsync = out_hsync;
    watched_vsync = out_vsync;
    hsync_moves = 0;
    vsync_moves = 0;
    sync_watch = 1'b1;
    reg_write(address, data);
    core_cycles(LATENCY + 8);
    sync_watch = 1'b0;
    if (hsync_moves != int'(hsync_polarity != old_hsync) || vsync_moves != int'(vsync_polarity != old_vsync))
      fail($sformatf("idle write of %08h to 0x%02h moved out_hsync %0d and out_vsync %0d times, polarity %0b%0b to %0b%0b",
                     data, address, hsync_moves, vsync_moves, old_hsync, old_vsync, hsync_polarity, vsync_polarity));
    if (out_hsync != hsync_polarity || out_vsync != vsync_polarity)
      fail($sformatf("idle syncs %0b%0b after a write of %08h to 0x%02h, expected %0b%0b",
                     out_hsync, out_vsync, data, address, hsync_polarity, vsync_polarity));
  endtask

  task automatic write_polarity(logic hsync, logic vsync);
    reg_write(HSYNC_START, {hsync, 15'(hsync_start)});
    reg_write(VSYNC_START, {vsync, 15'(vsync_start)});
  endtask

  task automatic announce_load(logic open);
    next_hsync = hsync_polarity;
    next_vsync = vsync_polarity;
    load_open = open;
    loads_announced++;
  endtask

  // The ports show a load LATENCY cycles after the core makes it, and
  // reg_ack follows the core's access by two clk_reg edges or more. A
  // commit is therefore raised only with room for a whole access before the
  // load at the ports, and otherwise after that load, so that the load
  // which takes it is known when reg_ack returns.
  task automatic commit_load(logic open);
    int points;
    if (polarity_locked) begin
      core_cycles(1);
      if (cycles_to_load() < commit_room()) begin
        core_cycles(cycles_to_load() + 2);
        if (cycles_to_load() < commit_room())
          give_up($sformatf("frame of %0d cycles too short for a commit of %0d cycles",
                            h_total * v_total, commit_room()));
      end
    end
    points = load_points;
    reg_write(CTRL, 32'h3);
    if (polarity_locked && (load_points != points || cycles_to_load() <= LATENCY + 4))
      fail($sformatf("commit acknowledged %0d cycles ahead of the load at the ports", cycles_to_load()));
    announce_load(open);
  endtask

  task automatic wait_loads();
    int waited = 0;
    while (loads_taken != loads_announced) begin
      core_cycles(1);
      if (++waited > 4 * h_total * v_total)
        give_up("configuration load not seen at the ports");
    end
    core_cycles(2);
  endtask

  task automatic wait_position(int line, int column);
    int waited = 0;
    while (!(polarity_locked && polarity_v == line && polarity_h == column)) begin
      core_cycles(1);
      if (++waited > 4 * h_total * v_total)
        give_up($sformatf("ports never reach line %0d cycle %0d", line, column));
    end
  endtask

  task automatic run_polarity();
    quiet_check = 1'b0;
    polarity_arm = 1'b1;
    reg_write(CTRL, 32'h1);
  endtask

  task automatic stop_polarity();
    polarity_arm = 1'b0;
    reg_write(CTRL, 32'h0);
    core_cycles(LATENCY + 24);
    quiet_check = 1'b1;
  endtask

  // One write of HSYNC_START that inverts its polarity bit while a commit
  // waits. One low phase of clk_reg is stretched so that the clk_reg edge
  // that registers the request comes a fraction of a core cycle after the
  // core edge that lies `ahead` edges before the load at the ports. The
  // edges between the two are then counted, whatever the clock periods.
  task automatic sweep_write(int ahead, real fraction, output logic taken, output int counted);
    realtime load_ns;
    realtime target_ns;
    realtime fall_ns;
    realtime rise_ns;
    longint unsigned raise_cycle;
    logic [31:0] ignored;
    wait_position(0, 0);
    commit_load(1'b1);
    core_cycles(1);
    load_ns = core_edge_ns + core_step_ns * cycles_to_load();
    target_ns = load_ns - (ahead + fraction) * core_step_ns;

    // clk_reg edge to move
    fall_ns = reg_fall_ns;
    while (fall_ns < $realtime + reg_step_ns / 8)
      fall_ns += reg_step_ns;
    rise_ns = reg_edge_ns;
    while (rise_ns < fall_ns)
      rise_ns += reg_step_ns;
    if (rise_ns > target_ns)
      give_up($sformatf("no clk_reg edge left for a write %0d cycles ahead of the load at the ports", ahead));
    while (rise_ns + reg_step_ns <= target_ns)
      rise_ns += reg_step_ns;
    reg_slip_ns = target_ns - rise_ns;

    #(target_ns - reg_step_ns / 4 - $realtime);
    raise_request(1'b1, HSYNC_START, {!hsync_polarity, 15'(hsync_start)});
    @(posedge clk_reg);
    raise_cycle = cycle;
    if ($realtime < target_ns - 0.01 || $realtime > target_ns + 0.01)
      give_up($sformatf("clk_reg edge for the polarity write at %0.3f ns, planned %0.3f ns", $realtime, target_ns));
    finish_request(ignored);
    wait_loads();
    if (loaded_ns < load_ns - 0.01 || loaded_ns > load_ns + 0.01)
      fail($sformatf("load at the ports at %0.3f ns, predicted %0.3f ns", loaded_ns, load_ns));
    counted = int'(loaded_cycle - raise_cycle);
    taken = loaded_hsync == hsync_polarity;
  endtask

  task automatic test_polarity();
    logic taken;
    int ahead;
    int counted;
    int waited_most;
    int loaded_least;
    int steps;
    string outcome;
    logic [1:0] frame_polarity [3] = '{2'b01, 2'b00, 2'b11};

    // READ-BACK AND IDLE LEVELS
    reg_expect(HSYNC_START, 4, "after reset");
    reg_expect(VSYNC_START, 2164, "after reset");
    idle_write(HSYNC_START, 32'hFFFF_FFFF);
    reg_expect(HSYNC_START, 32'h87FF, "after writing ones");
    idle_write(VSYNC_START, 32'hFFFF_FFFF);
    reg_expect(VSYNC_START, 32'h8FFF, "after writing ones");
    idle_write(HSYNC_START, 32'hFFFF_7FFF);
    reg_expect(HSYNC_START, 32'h07FF, "with bit 15 clear");
    idle_write(VSYNC_START, 32'h0000_8000);
    reg_expect(VSYNC_START, 32'h8000, "with bit 15 alone");
    idle_write(VSYNC_START, 32'hFFFF_7FFF);
    reg_expect(VSYNC_START, 32'h0FFF, "with bit 15 clear");
    idle_write(HSYNC_START, 32'h0000_8000);
    reg_expect(HSYNC_START, 32'h8000, "with bit 15 alone");
    reg_write(HSYNC_END, 32'hFFFF_FFFF);
    reg_expect(HSYNC_END, 32'h7FF, "after writing ones");
    reg_write(VSYNC_END, 32'hFFFF_FFFF);
    reg_expect(VSYNC_END, 32'hFFF, "after writing ones");
    idle_write(HSYNC_START, 32'h0000_0004);

    // WHOLE FRAMES
    // Frames start with hsync low-active, then each commit loads the next
    // pair at the end of active video. Every frame repeats the same rows.
    program_group(0);
    send_rows(0, 1);
    wait_stream();
    idle_write(HSYNC_START, {1'b1, 15'(hsync_start)});
    run_polarity();
    for (int frame = 0; frame < 4; frame++) begin
      wait_pixels(h_active, 4 * h_total * v_total);
      if (frame < 3) begin
        write_polarity(frame_polarity[frame][1], frame_polarity[frame][0]);
        commit_load(1'b0);
        if (frame == 0)
          reg_expect(CTRL, 32'h3, "with the polarity change committed");
      end
      wait_pixels(pixels, 2 * h_total * v_total);
      if (frame < 3) begin
        wait_loads();
        if (frame == 0)
          reg_expect(CTRL, 32'h1, "after the load");
        move_checker(0);
      end
    end

    // IDLE
    stop_polarity();
    core_cycles(64);
    idle_write(HSYNC_START, {1'b0, 15'(hsync_start)});
    idle_write(VSYNC_START, {1'b0, 15'(vsync_start)});
    idle_write(HSYNC_START, {1'b1, 15'(hsync_start)});

    // RESETS WHILE IDLE
    reg_cycles(1);
    #(reg_step_ns * 0.4);
    rst_reg_n = 1'b0;
    reg_cycles(3);
    #(reg_step_ns * 0.35);
    rst_reg_n = 1'b1;
    reg_expect(HSYNC_START, {1'b1, 15'(hsync_start)}, "after register port reset");
    #3.3;
    rst_test_n = 1'b0;
    #107.9;
    rst_test_n = 1'b1;
    reg_expect(VSYNC_START, {1'b0, 15'(vsync_start)}, "after test clock reset");
    core_cycles(LATENCY + 8);

    // LOAD BOUNDARY
    // A short frame, with a vertical sync in the load line, so that vsync
    // inverts inside its pulse at each load. A line is longer than the room
    // that a commit needs, so the frame follows the measured register
    // access. Every polarity write is followed by a frame whose commit loads
    // for certain.
    check_on = 1'b0;
    h_total = commit_room() + int'($ceil(reg_step_ns / core_step_ns)) + 32;
    if (h_total < 64)
      h_total = 64;
    if (h_total > 2047)
      give_up($sformatf("register access of %0d core cycles too long for a short frame", longest_access));
    h_active = 32;
    hsync_end = 26;
    v_total = 4;
    v_active = 2;
    vsync_start = 2;
    vsync_end = 3;
    reg_write(H_ACTIVE, h_active);
    reg_write(H_TOTAL, h_total);
    reg_write(HSYNC_END, hsync_end);
    reg_write(V_ACTIVE, v_active);
    reg_write(V_TOTAL, v_total);
    idle_write(VSYNC_START, {1'b0, 15'(vsync_start)});
    reg_write(VSYNC_END, vsync_end);
    $display("NOTE load boundary frames of %0d x %0d cycles, core %0.4f ns, clk_reg %0.4f ns, access %0d cycles",
             h_total, v_total, core_step_ns, reg_step_ns, longest_access);
    run_polarity();

    // The search counts core edges between the clk_reg edge that registers
    // the write and the load at the ports, and halves the bracket each frame.
    waited_most = -(LATENCY + 8);
    loaded_least = commit_room();
    steps = 0;
    while (steps < SWEEP_STEPS && (steps < 2 || loaded_least - waited_most > 1)) begin
      if (steps == 0)
        ahead = loaded_least;
      else if (steps == 1)
        ahead = waited_most;
      else
        ahead = (waited_most + loaded_least) / 2;
      sweep_write(ahead, 0.25 * (1 + steps % 3), taken, counted);
      outcome = taken ? "loads with it" : "waits for the next load";
      $display("NOTE HSYNC_START write registered %0d core cycles ahead of the load at the ports %s", counted, outcome);
      if (counted != ahead)
        fail($sformatf("polarity write registered %0d core cycles ahead of the load, planned %0d", counted, ahead));
      if (steps == 0 && !taken)
        fail($sformatf("polarity written %0d core cycles ahead of the load at the ports missed it", counted));
      if (steps == 1 && taken)
        fail($sformatf("polarity written %0d core cycles after the load at the ports took effect there", -counted));
      if (taken && counted <= waited_most || !taken && counted >= loaded_least)
        fail($sformatf("polarity write %0d core cycles ahead of the load %s, against %0d (waited) and %0d (loaded)",
                       counted, taken ? "loaded" : "waited", waited_most, loaded_least));
      if (taken && counted < loaded_least)
        loaded_least = counted;
      if (!taken && counted > waited_most)
        waited_most = counted;
      wait_position(0, 0);
      reg_write(VSYNC_START, {!vsync_polarity, 15'(vsync_start)});
      commit_load(1'b0);
      wait_loads();
      steps++;
    end
    $display("NOTE polarity boundary: writes registered %0d core cycles or more ahead of the load at the ports load with it, %0d or fewer wait",
             loaded_least, waited_most);
    if (loaded_least - waited_most > 1)
      fail($sformatf("no two polarity writes one core cycle apart across the load after %0d frames", steps));

    // RESETS WHILE RUNNING
    wait_position(0, 0);
    write_polarity(1'b1, 1'b1);
    commit_load(1'b0);
    wait_loads();
    reg_cycles(1);
    #(reg_step_ns * 0.4);
    rst_reg_n = 1'b0;
    reg_cycles(3);
    #(reg_step_ns * 0.35);
    rst_reg_n = 1'b1;
    reg_expect(HSYNC_START, {1'b1, 15'(hsync_start)}, "after register port reset");
    #3.3;
    rst_test_n = 1'b0;
    #107.9;
    rst_test_n = 1'b1;
    reg_expect(VSYNC_START, {1'b1, 15'(vsync_start)}, "after test clock reset");
    core_cycles(h_total * v_total);

    // CORE RESET
    polarity_arm = 1'b0;
    @(posedge clk_core);
    #(core_step_ns / 4);
    rst_core_n = 1'b0;
    #(core_step_ns / 8);
    for (int count = 0; count < 8; count++) begin
      if (out_hsync || out_vsync || out_de0 || out_de1 || out_de2 || out_de3)
        fail($sformatf("out_hsync %0b, out_vsync %0b or out_de high in core reset", out_hsync, out_vsync));
      core_cycles(1);
    end
    @(posedge clk_core);
    #(core_step_ns / 2);
    rst_core_n = 1'b1;
    quiet_check = 1'b1;
    reg_expect(HSYNC_START, 4, "after core reset");
    reg_expect(VSYNC_START, 2164, "after core reset");
    core_cycles(2 * LATENCY);
    idle_write(HSYNC_START, 32'h0000_8004);
    idle_write(VSYNC_START, 32'h0000_8874);
    $display("NOTE %0d running cycles checked for out_de and both syncs, %0d loads", polarity_cycles, loads_taken);
  endtask

  // MAIN
  // A comma-separated list in +test runs its tests in turn, with every
  // domain reset between them.
  string segments [$];

  task automatic split_tests();
    int first = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        segments.push_back(test_name.substr(first, position - 1));
        first = position + 1;
      end
    end
  endtask

  task automatic prepare(string name);
    case_name = name == "polarity" ? POLARITY_CASE : name;
    if (name != "shift" && name != "capture" && name != "bist_fault")
      load_case();
  endtask

  task automatic restart();
    monitor_arm = 1'b0;
    polarity_arm = 1'b0;
    quiet_check = 1'b0;
    check_on = 1'b0;
    source_end = 0;
    #2;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_test_n = 1'b0;
    core_cycles(8);
    rst_test_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    #(core_step_ns / 2);
    rst_core_n = 1'b1;
    core_cycles(8);
    move_stream(0);
    move_checker(0);
    quiet_check = 1'b1;
    check_on = 1'b1;
  endtask

  initial begin
    longint unsigned watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    split_tests();
    if (test_name == "registers") begin
      reg_period_ns = 50.3;
      reg_offset_ns = 7.7;
    end
    void'($value$plusargs("reg_phase_ns=%f", reg_offset_ns));
    if (test_name == "shift" || test_name == "capture") begin
      test_mode = 1'b1;
      scan_en = 1'b1;
    end
    functional_clocks = test_name != "shift";
    watchdog_ns = 1_500_000;
    start_clocks();
    fork
      begin
        #(watchdog_ns);
        give_up($sformatf("watchdog after %0d ns", watchdog_ns));
      end
    join_none

    prepare(segments[0]);
    reset_all();
    check_on = 1'b1;
    foreach (segments[index]) begin
      if (index > 0) begin
        restart();
        prepare(segments[index]);
      end
      case (segments[index])
        "workload": test_workload();
        "seams": test_seams();
        "runahead": test_runahead();
        "reconfig": test_reconfig();
        "registers": test_registers();
        "bist": test_bist();
        "bist_fault": test_bist_fault();
        "resets": test_resets();
        "shift": test_shift();
        "capture": test_capture();
        "holds": test_holds();
        "traffic": test_traffic();
        "polarity": test_polarity();
        default: fail($sformatf("unknown test %s", segments[index]));
      endcase
      if (expect_index != pixels)
        fail($sformatf("%0d of %0d pixels checked in test %s", expect_index, pixels, segments[index]));
    end
    finish_run();
  end

endmodule
