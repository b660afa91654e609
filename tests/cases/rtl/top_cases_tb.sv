// Directed top cases: resets during register accesses, frames of one source row and full-rate streams at a swap.
`timescale 1ns / 1ps

module top_cases_tb;
  import mvi_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] DROP_COUNT = 8'h04;
  localparam logic [7:0] VIEWS = 8'h08;
  localparam logic [7:0] PITCH = 8'h09;
  localparam logic [7:0] SLANT = 8'h0A;
  localparam logic [7:0] SCALE = 8'h0B;
  localparam logic [7:0] SRC_WIDTH = 8'h0C;
  localparam logic [7:0] ROW_REPEAT = 8'h0D;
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

  localparam logic [31:0] BLOCK_ID = 32'h4D56_4931;
  localparam logic [31:0] VIEWS_RESET = 32'd8;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_test = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic rst_test_n = 1'b1;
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
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_phase0;
  logic [PIXEL_BITS-1:0] out_rgb [REGIONS];
  logic [REGIONS-1:0] out_de;
  logic out_hsync;
  logic out_vsync;

  mvi_top dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .clk_test    (clk_test),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .rst_test_n  (rst_test_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .scan_phase0 (scan_phase0),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .src_view    (src_view),
    .src_col     (src_col),
    .src_buf     (src_buf),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .out_rgb0    (out_rgb[0]),
    .out_de0     (out_de[0]),
    .out_rgb1    (out_rgb[1]),
    .out_de1     (out_de[1]),
    .out_rgb2    (out_rgb[2]),
    .out_de2     (out_de[2]),
    .out_rgb3    (out_rgb[3]),
    .out_de3     (out_de[3]),
    .out_hsync   (out_hsync),
    .out_vsync   (out_vsync)
  );

  // RESULTS
  int errors = 0;
  string first_error = "";
  string summary = "";
  longint unsigned cycle = 0;

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    if (errors < 20)
      $display("%0.1f ns ERROR %s", $realtime, message);
    errors++;
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else if (summary != "")
      $display("BENCH FAIL %s; first: %s", summary, first_error);
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
    forever #1000;
  endtask

  task automatic give_up(string message);
    fail(message);
    summary = "";
    finish_run();
  endtask

  // CLOCKS
  localparam real CORE_PERIOD_NS = 7.0496;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real REG_PHASE_NS = 3.1;

  task automatic start_clocks();
    fork
      forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
      begin
        #(REG_PHASE_NS);
        forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
      end
      begin
        #1.7;
        forever #5.0 clk_test = ~clk_test;
      end
    join_none
  endtask

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge clk_reg);
    #1;
  endtask

  // The resets fall at 1 ns and again once their synchronizers have
  // released, so that the registers behind a synchronizer also see a falling
  // reset edge although the run starts from zeros.
  task automatic reset_all();
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_test_n = 1'b0;
    #200;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_test_n = 1'b1;
    #300;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_test_n = 1'b0;
    #200;
    rst_test_n = 1'b1;
    #13.3;
    rst_reg_n = 1'b1;
    #7.1;
    rst_core_n = 1'b1;
    core_cycles(8);
    reg_cycles(3);
  endtask

  // REGISTER PORT
  // Driven 1 ns after each clk_reg edge. The requester holds reg_req until
  // reg_ack, then drops it and waits for reg_ack to fall.
  localparam int REG_LIMIT = 200;                // clk_reg cycles

  logic [40:0] issued = '0;                      // write, address and data of the last request

  task automatic raise_request(logic write, logic [7:0] address, logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    issued = {write, address, data};
  endtask

  task automatic finish_request(output logic [31:0] value);
    int waited = 0;
    while (!reg_ack) begin
      reg_cycles(1);
      if (++waited > REG_LIMIT)
        give_up($sformatf("no reg_ack for %s of 0x%02h", reg_we ? "write" : "read", reg_addr));
    end
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      reg_cycles(1);
      if (++waited > REG_LIMIT)
        give_up($sformatf("reg_ack of 0x%02h stays high", reg_addr));
    end
  endtask

  task automatic reg_access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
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

  // SOURCE PORT
  // The stream offers source_words from source_index up to source_end. A
  // test moves source_end only, 1 ns after a core clock edge.
  localparam int SOURCE_DEPTH = 16384;
  localparam logic [63:0] WORD_MASK = 64'h3FFF_FFFF_3FFF_FFFF;

  logic [80:0] source_words [SOURCE_DEPTH];
  longint unsigned accept_cycle [SOURCE_DEPTH];
  int source_index = 0;
  int source_end = 0;
  int source_count = 0;
  logic [80:0] source_word;

  assign source_word = source_index < SOURCE_DEPTH ? source_words[source_index] : '0;
  assign src_valid = source_index < source_end;
  assign src_buf = source_word[80];
  assign src_col = source_word[79:70];
  assign src_view = source_word[69:64];
  assign src_data = source_word[63:0];

  always @(posedge clk_core) begin
    if (src_valid && src_ready) begin
      accept_cycle[source_index] <= cycle;
      source_index <= source_index + 1;
    end
  end

  task automatic add_pair(logic buffer, int col, int view, logic [63:0] data);
    if (source_count >= SOURCE_DEPTH)
      give_up("source stream longer than the bench holds");
    source_words[source_count] = {buffer, PAIR_BITS'(col), VIEW_BITS'(view), data};
    source_count++;
  endtask

  task automatic wait_stream(int limit);
    int waited = 0;
    while (source_index < source_end) begin
      core_cycles(1);
      if (++waited > limit)
        give_up($sformatf("source stream stuck at pair %0d of %0d", source_index, source_end));
    end
  endtask

  // LAYOUT OF THE STREAM CASES
  // Four adjacent regions of 64 columns and 8 views. Every pair of a row
  // carries its row, view and pair index in both pixels, so that a word left
  // from another row shows.
  localparam int LAYOUT_VIEWS = 8;
  localparam int LAYOUT_WIDTH = 64;
  localparam int REGION_PAIRS = LAYOUT_WIDTH / 2;
  localparam int ROW_PAIRS = REGIONS * REGION_PAIRS * LAYOUT_VIEWS;

  function automatic logic [63:0] pair_data(int row, int view, int col);
    logic [29:0] low;
    logic [29:0] high;
    low = {8'(row), 6'(view), 10'(col), 6'd21};
    high = {8'(row), 6'(view), 10'(col), 6'd42};
    return {2'b00, high, 2'b00, low};
  endfunction

  // Rows go region-interleaved and view-rotated, as the renderer sends them.
  task automatic add_row(int row, int first = 0, int count = ROW_PAIRS);
    int place = 0;
    int col;
    for (int pair = 0; pair < REGION_PAIRS; pair++)
      for (int view = 0; view < LAYOUT_VIEWS; view++)
        for (int region = 0; region < REGIONS; region++) begin
          col = region * REGION_PAIRS + pair;
          if (place >= first && place < first + count)
            add_pair(row[0], col, view, pair_data(row, view, col));
          place++;
        end
  endtask

  localparam int LAYOUT_H_TOTAL = 512;
  localparam int LAYOUT_HSYNC_START = 4;         // reset value

  int layout_v_total = 0;
  int layout_v_active = 0;

  task automatic program_layout(int v_total, int v_active);
    layout_v_total = v_total;
    layout_v_active = v_active;
    reg_write(VIEWS, LAYOUT_VIEWS);
    reg_write(SCALE, 32'h1000);
    reg_write(SRC_WIDTH, LAYOUT_WIDTH);
    reg_write(ROW_REPEAT, 4);
    for (int region = 0; region < REGIONS; region++)
      reg_write(FIRST_COL0 + 8'(region), region * LAYOUT_WIDTH);
    reg_write(H_TOTAL, LAYOUT_H_TOTAL);
    reg_write(H_ACTIVE, 64);
    reg_write(V_TOTAL, v_total);
    reg_write(V_ACTIVE, v_active);
    reg_write(VSYNC_START, v_active + 1);
    reg_write(VSYNC_END, v_active + 2);
  endtask

  // PANEL POSITION
  // The first out_hsync after RUN is cycle HSYNC_START of line V_ACTIVE of
  // the waveform at the ports. The ports show the panel timing LATENCY
  // cycles after tim_*, which follow the line and cycle counters by one
  // cycle, so the counters are LATENCY + 1 cycles ahead of the ports. The
  // position is that of the counters in the cycle after a core clock edge.
  localparam int PORT_DELAY = LATENCY + 1;

  logic panel_arm = 1'b0;
  logic panel_locked = 1'b0;
  int panel_h = 0;
  int panel_v = 0;

  task automatic step_panel(int count);
    repeat (count) begin
      if (panel_h + 1 < LAYOUT_H_TOTAL) begin
        panel_h++;
      end else begin
        panel_h = 0;
        panel_v = panel_v + 1 < layout_v_total ? panel_v + 1 : 0;
      end
    end
  endtask

  always @(posedge clk_core) begin
    #0.5;
    if (!panel_arm) begin
      panel_locked = 1'b0;
    end else if (panel_locked) begin
      step_panel(1);
    end else if (out_hsync) begin
      panel_locked = 1'b1;
      panel_h = LAYOUT_HSYNC_START;
      panel_v = layout_v_active;
      step_panel(PORT_DELAY);
    end
  end

  task automatic start_display();
    panel_arm = 1'b1;
    reg_write(CTRL, 32'h1);
  endtask

  task automatic wait_panel(int line, int position, int limit);
    int waited = 0;
    do begin
      core_cycles(1);
      if (++waited > limit)
        give_up($sformatf("panel timing never at line %0d cycle %0d", line, position));
    end while (!(panel_locked && panel_v == line && panel_h == position));
  endtask

  // SRAM CONTENTS
  function automatic logic [63:0] stored_word(int region, int bank, int address);
    case ({2'(region), 2'(bank)})
      4'h0: return dut.u_region0.u_bank0.u_macro.memory[address];
      4'h1: return dut.u_region0.u_bank1.u_macro.memory[address];
      4'h2: return dut.u_region0.u_bank2.u_macro.memory[address];
      4'h3: return dut.u_region0.u_bank3.u_macro.memory[address];
      4'h4: return dut.u_region1.u_bank0.u_macro.memory[address];
      4'h5: return dut.u_region1.u_bank1.u_macro.memory[address];
      4'h6: return dut.u_region1.u_bank2.u_macro.memory[address];
      4'h7: return dut.u_region1.u_bank3.u_macro.memory[address];
      4'h8: return dut.u_region2.u_bank0.u_macro.memory[address];
      4'h9: return dut.u_region2.u_bank1.u_macro.memory[address];
      4'hA: return dut.u_region2.u_bank2.u_macro.memory[address];
      4'hB: return dut.u_region2.u_bank3.u_macro.memory[address];
      4'hC: return dut.u_region3.u_bank0.u_macro.memory[address];
      4'hD: return dut.u_region3.u_bank1.u_macro.memory[address];
      4'hE: return dut.u_region3.u_bank2.u_macro.memory[address];
      default: return dut.u_region3.u_bank3.u_macro.memory[address];
    endcase
  endfunction

  // Word L = j * N + view of a row lies in bank L mod 4 at {buffer, L div 4}.
  task automatic check_row(int row, output int wrong, output string first);
    int index;
    int col;
    logic [63:0] want;
    logic [63:0] seen;
    wrong = 0;
    first = "";
    for (int region = 0; region < REGIONS; region++)
      for (int pair = 0; pair < REGION_PAIRS; pair++)
        for (int view = 0; view < LAYOUT_VIEWS; view++) begin
          index = pair * LAYOUT_VIEWS + view;
          col = region * REGION_PAIRS + pair;
          want = pair_data(row, view, col) & WORD_MASK;
          seen = stored_word(region, index % BANKS, (row % 2) * 256 + index / BANKS) & WORD_MASK;
          if (seen != want) begin
            if (wrong == 0)
              first = $sformatf("region %0d view %0d pair %0d holds %016h (row %0d), expected %016h",
                                region, view, col, seen, seen[29:22], want);
            wrong++;
          end
        end
  endtask

  // CORE RESET DURING AN ACCESS
  // A core reset pulse starts a number of core cycles after reg_req rises
  // and lasts a number of core cycles. reg_ack must not rise while
  // rst_core_n is low, nor in the clk_reg cycle after its release, because
  // the core domain cannot have served the access again by then.
  logic ack_watch = 1'b0;
  logic ack_last = 1'b0;
  realtime ack_rise_ns = 0;
  realtime reset_fall_ns = 0;
  realtime core_release_ns = -1.0e9;
  int acks_in_reset = 0;
  int acks_after_reset = 0;
  int wrong_values = 0;

  always @(posedge clk_reg) begin
    logic in_reset;
    logic just_released;
    realtime edge_ns;
    in_reset = !rst_core_n;
    just_released = $realtime - core_release_ns < REG_PERIOD_NS;
    edge_ns = $realtime;
    #0.5;
    if (reg_ack && !ack_last) begin
      ack_rise_ns = edge_ns;
      if (ack_watch && (in_reset || just_released)) begin
        if (in_reset)
          acks_in_reset++;
        else
          acks_after_reset++;
        fail($sformatf("reg_ack rose at %0.1f ns %s", edge_ns,
                       in_reset ? "while rst_core_n was low" :
                       $sformatf("%0.1f ns after the core reset ended", edge_ns - core_release_ns)));
      end
    end
    ack_last = reg_ack;
  end

  // READ DATA LOAD ENABLE
  // reg_rdata loads at a clk_reg edge on u_reg_port.rdata_load, and reg_ack
  // rises at the same edge. The enable may change only at a clk_reg edge,
  // with reg_req (driven on clk_reg) or with the register port reset. A
  // change between edges, as from a reset of another domain, reaches the 32
  // reg_rdata registers and reg_ack within the setup and hold window of an
  // edge, so that each may take the old or the new value: reg_ack could then
  // rise with part of reg_rdata still holding the previous read.
  logic load_watch = 1'b0;
  realtime reg_edge_ns = -1.0;
  realtime req_change_ns = -1.0;
  realtime reg_reset_ns = -1.0;
  int load_changes = 0;

  always @(posedge clk_reg)
    reg_edge_ns = $realtime;
  always @(reg_req)
    req_change_ns = $realtime;
  always @(rst_reg_n)
    reg_reset_ns = $realtime;

  always @(dut.u_reg_port.rdata_load) begin
    realtime change_ns;
    change_ns = $realtime;
    #0.001;
    if (load_watch && rst_reg_n && change_ns != reg_edge_ns && change_ns != req_change_ns
        && change_ns != reg_reset_ns) begin
      load_changes++;
      fail($sformatf("u_reg_port.rdata_load changed to %0b at %0.3f ns, %0.3f ns after a clk_reg edge, with rst_core_n %0b",
                     dut.u_reg_port.rdata_load, change_ns, change_ns - reg_edge_ns, rst_core_n));
    end
  end

  int trial_failures = 0;
  int first_start = 0;
  int last_start = 0;
  int first_length = 0;
  int last_length = 0;

  task automatic core_reset_trial(logic write, int start, int length);
    logic [31:0] data;
    logic [31:0] value;
    realtime acknowledged_ns;
    int errors_before;
    errors_before = errors;
    data = 9 + (start * 41 + length) % 56;
    reg_cycles(1);
    ack_rise_ns = -1.0;
    raise_request(write, write ? VIEWS : ID, data);
    fork
      begin
        repeat (start) @(posedge clk_core);
        #2;
        rst_core_n = 1'b0;
        reset_fall_ns = $realtime;
        repeat (length) @(posedge clk_core);
        #2;
        rst_core_n = 1'b1;
        core_release_ns = $realtime;
      end
      finish_request(value);
    join
    acknowledged_ns = ack_rise_ns;
    core_cycles(4);

    if (!write && value !== BLOCK_ID) begin
      wrong_values++;
      fail($sformatf("read of ID with a core reset from cycle %0d for %0d cycles returned %08h, expected %08h",
                     start, length, value, BLOCK_ID));
    end
    if (write) begin
      reg_read(VIEWS, value);
      // A reset after the acknowledge may clear the write, or the core may serve it again.
      if (acknowledged_ns >= 0 && acknowledged_ns < reset_fall_ns) begin
        if (value !== data && value !== VIEWS_RESET) begin
          wrong_values++;
          fail($sformatf("VIEWS %0d after a write of %0d and a core reset after reg_ack, expected %0d or %0d",
                         value, data, data, VIEWS_RESET));
        end
      end else if (value !== data) begin
        wrong_values++;
        fail($sformatf("VIEWS %0d after a write of %0d with a core reset from cycle %0d for %0d cycles, expected %0d",
                       value, data, start, length, data));
      end
    end

    if (errors != errors_before) begin
      if (trial_failures == 0) begin
        first_start = start;
        last_start = start;
        first_length = length;
        last_length = length;
      end
      first_start = start < first_start ? start : first_start;
      last_start = start > last_start ? start : last_start;
      first_length = length < first_length ? length : first_length;
      last_length = length > last_length ? length : last_length;
      trial_failures++;
    end
  endtask

  task automatic test_core_reset(logic write);
    int trials = 0;
    string access;
    access = write ? "VIEWS write" : "ID read";
    ack_watch = 1'b1;
    for (int start = 8; start <= 40; start++)
      for (int length = 1; length <= 40; length++) begin
        core_reset_trial(write, start, length);
        trials++;
      end
    ack_watch = 1'b0;
    $display("NOTE %0d of %0d %s trials failed: reg_ack rose in core reset in %0d, in the clk_reg cycle after it in %0d, %s in %0d, rdata_load changed between clk_reg edges %0d times",
             trial_failures, trials, access, acks_in_reset, acks_after_reset, write ? "write lost" : "wrong data", wrong_values,
             load_changes);
    if (trial_failures != 0) begin
      $display("NOTE failing trials: reset from core cycle %0d to %0d after reg_req, %0d to %0d cycles long",
               first_start, last_start, first_length, last_length);
      summary = $sformatf("%0d of %0d %s trials failed (reset from cycle %0d to %0d after reg_req, %0d to %0d cycles long): reg_ack rose in core reset in %0d, in the clk_reg cycle after it in %0d, %s in %0d, rdata_load changed between clk_reg edges %0d times",
                          trial_failures, trials, access, first_start, last_start, first_length, last_length,
                          acks_in_reset, acks_after_reset, write ? "write lost" : "wrong data", wrong_values,
                          load_changes);
    end
  endtask

  // REGISTER PORT RESET DURING A WRITE
  // The core domain takes the held request bits once it sees the request
  // level. From the rise of request_level until the acknowledge has
  // returned (reg_ack), or the core domain has seen the abandoned request
  // fall, those bits must stay the request that was issued, and every
  // capture must take exactly that request.
  logic hold_watch = 1'b0;
  logic hold_window = 1'b0;
  int hold_changes = 0;
  int capture_mixes = 0;
  logic [40:0] held;
  logic [40:0] captured;
  real reset_offset_ns = 0;

  assign held = {dut.u_reg_port.hold_we, dut.u_reg_port.hold_addr, dut.u_reg_port.hold_wdata};
  assign captured = {dut.u_reg_file.access_we, dut.u_reg_file.access_addr, dut.u_reg_file.access_wdata};

  always @(posedge dut.request_level)
    if (hold_watch)
      hold_window = 1'b1;

  always @(held) begin
    if (hold_window && held !== issued) begin
      hold_changes++;
      fail($sformatf("held request %0b/%02h/%08h became %0b/%02h/%08h before the core domain was done with it (rst_reg_n %0.1f ns after request_level)",
                     issued[40], issued[39:32], issued[31:0], held[40], held[39:32], held[31:0], reset_offset_ns));
    end
  end

  always @(posedge clk_core) begin
    #0.2;
    if (hold_watch && dut.u_reg_file.access && captured !== issued) begin
      capture_mixes++;
      fail($sformatf("core captured %0b/%02h/%08h for the request %0b/%02h/%08h (rst_reg_n %0.1f ns after request_level)",
                     captured[40], captured[39:32], captured[31:0], issued[40], issued[39:32], issued[31:0],
                     reset_offset_ns));
    end
    if (hold_window && !dut.request_level && !dut.u_reg_file.request_sync && !dut.u_reg_file.access)
      hold_window = 1'b0;
  end

  always @(posedge clk_reg) begin
    #0.2;
    if (hold_window && reg_ack)
      hold_window = 1'b0;
  end

  // Values other than the reset values in every shadowed register, with
  // the sync polarity bit set in HSYNC_START. PITCH is the one written.
  localparam int BASELINE = 23;
  localparam logic [7:0] BASELINE_ADDRESS [BASELINE] = '{
    CTRL, VIEWS, PITCH, SLANT, SCALE, SRC_WIDTH, ROW_REPEAT,
    FIRST_COL0, FIRST_COL0 + 8'd1, FIRST_COL0 + 8'd2, FIRST_COL0 + 8'd3,
    REGION_PHASE0, REGION_PHASE0 + 8'd1, REGION_PHASE0 + 8'd2, REGION_PHASE0 + 8'd3,
    H_TOTAL, H_ACTIVE, HSYNC_START, HSYNC_END, V_TOTAL, V_ACTIVE, VSYNC_START, VSYNC_END};
  localparam logic [31:0] BASELINE_VALUE [BASELINE] = '{
    32'h1, 32'd16, 32'h0_C000, 32'h2_8000, 32'h0_2000, 32'd128, 32'd6,
    32'd0, 32'd128, 32'd256, 32'd384,
    32'h0_1000, 32'h1_2000, 32'h2_3000, 32'h3_4000,
    32'd512, 32'd64, 32'h8004, 32'd26, 32'd40, 32'd32, 32'd34, 32'd36};
  int landed = 0;

  task automatic reg_reset_trial(real offset_ns, logic [31:0] data, inout logic [31:0] previous, input logic full_check);
    logic [31:0] value;
    reset_offset_ns = offset_ns;
    reg_cycles(1);
    raise_request(1'b1, PITCH, data);
    @(posedge dut.request_level);
    fork
      begin
        #(offset_ns);
        rst_reg_n = 1'b0;
        #(2.0 * REG_PERIOD_NS + 13.7);
        rst_reg_n = 1'b1;
      end
      begin
        forever begin
          reg_cycles(1);
          if (!rst_reg_n) begin
            reg_req = 1'b0;
            break;
          end
          if (reg_ack)
            reg_req = 1'b0;
          if (!reg_req && !reg_ack)
            break;
        end
      end
    join
    reg_cycles(4);

    reg_read(PITCH, value);
    if (value == data)
      landed++;
    else if (value != previous)
      fail($sformatf("PITCH %08h after a write of %08h abandoned %0.1f ns after request_level, expected %08h or %08h",
                     value, data, offset_ns, previous, data));
    previous = value;
    for (int index = 0; index < BASELINE; index++) begin
      if (BASELINE_ADDRESS[index] == PITCH || (!full_check && BASELINE_ADDRESS[index] != CTRL
                                               && BASELINE_ADDRESS[index] != HSYNC_START))
        continue;
      reg_read(BASELINE_ADDRESS[index], value);
      if (value != BASELINE_VALUE[index])
        fail($sformatf("register 0x%02h reads %08h after a PITCH write abandoned %0.1f ns after request_level, expected %08h",
                       BASELINE_ADDRESS[index], value, offset_ns, BASELINE_VALUE[index]));
    end
  endtask

  // The reset falls 0 to 143 ns after request_level rises, which spans the
  // core's capture and the whole access up to reg_ack.
  localparam int RESET_STEPS = 160;

  task automatic test_reg_reset();
    logic [31:0] previous;
    for (int index = BASELINE - 1; index >= 0; index--)
      reg_write(BASELINE_ADDRESS[index], BASELINE_VALUE[index]);
    previous = BASELINE_VALUE[2];
    hold_watch = 1'b1;
    for (int step = 0; step < RESET_STEPS; step++)
      reg_reset_trial(0.9 * step, previous == 32'h0001_0000 ? 32'h0000_C000 : 32'h0001_0000, previous, step % 8 == 7);
    hold_watch = 1'b0;
    $display("NOTE %0d trials, %0d writes landed, held bits changed in %0d, %0d mixed captures",
             RESET_STEPS, landed, hold_changes, capture_mixes);
    if (errors != 0)
      summary = $sformatf("%0d trials: held request bits changed before the acknowledge returned %0d times, %0d captures differ from the request, %0d other errors",
                          RESET_STEPS, hold_changes, capture_mixes, errors - hold_changes - capture_mixes);
  endtask

  // FRAMES OF ONE SOURCE ROW
  // V_ACTIVE 4 with ROW_REPEAT 4, so line 0 is the only swap of a frame.
  // After the load of frame k the renderer sends row k + 2, whose buffer is
  // not read, and holds back its last pair, which is then offered so that
  // the port takes it d core cycles before the edge that starts line 0 of
  // frame k + 1 (after it for a negative d). That pair must be written or
  // wait, and DROP_COUNT must stay 0. A pair that src_ready holds back
  // waits too. Row k is checked in its buffer at line 1 of frame k.
  localparam int FIRST_DISTANCE = -3;
  localparam int LAST_DISTANCE = 10;
  localparam int ONE_ROW_TRIALS = LAST_DISTANCE - FIRST_DISTANCE + 1;
  localparam int FRAME_CYCLES = 8 * 512;
  localparam int HELD = 1000;                    // distance of a pair that src_ready held back

  longint unsigned line0_cycle = 0;

  always @(posedge clk_core) begin
    #1;
    if (panel_locked && panel_v == 0 && panel_h == 0)
      line0_cycle = cycle - 1;
  end

  function automatic string distance_name(int distance);
    return distance == HELD ? "held at the port" : $sformatf("%0d", distance);
  endfunction

  function automatic string distance_list(string list);
    return list == "" ? "none" : list;
  endfunction

  task automatic test_one_row_frames();
    logic [31:0] dropped;
    logic [31:0] counted = 0;
    int wrong;
    string first;
    int wanted;
    int held_pairs = 0;
    int last_pair [ONE_ROW_TRIALS + 2];
    int distance [ONE_ROW_TRIALS + 2];
    string drops_at = "";
    string rows_at = "";

    program_layout(8, 4);
    add_row(0);
    add_row(1);
    source_end = source_count;
    wait_stream(4 * ROW_PAIRS);
    core_cycles(64);
    reg_read(DROP_COUNT, counted);
    if (counted != 0)
      fail($sformatf("DROP_COUNT %0d after rows 0 and 1", counted));
    start_display();

    for (int frame = 0; frame < ONE_ROW_TRIALS + 2; frame++) begin
      // ROW K AND DROP_COUNT AT LINE 1
      wait_panel(1, 0, 2 * FRAME_CYCLES);
      check_row(frame, wrong, first);
      if (wrong != 0) begin
        rows_at = {rows_at, rows_at == "" ? "" : ",", frame >= 2 ? distance_name(distance[frame]) : "?"};
        fail($sformatf("row %0d shown in frame %0d with %0d old words%s: %s", frame, frame, wrong,
                       frame >= 2 ? $sformatf(" (last pair taken %s cycles before line 0 of frame %0d)",
                                              distance_name(distance[frame]), frame - 1) : "", first));
      end
      reg_read(DROP_COUNT, dropped);
      if (dropped != counted) begin
        drops_at = {drops_at, drops_at == "" ? "" : ",", frame >= 1 ? distance_name(distance[frame + 1]) : "?"};
        fail($sformatf("DROP_COUNT %0d to %0d at line 0 of frame %0d, last pair of row %0d taken %s cycles before it",
                       counted, dropped, frame, frame + 1, frame >= 1 ? distance_name(distance[frame + 1]) : "?"));
        counted = dropped;
      end
      if (frame >= ONE_ROW_TRIALS)
        continue;

      // ROW K + 2 AFTER THE LOAD
      wanted = FIRST_DISTANCE + frame;
      wait_panel(4, 40, FRAME_CYCLES);
      last_pair[frame + 2] = source_count + ROW_PAIRS - 1;
      add_row(frame + 2);
      source_end = last_pair[frame + 2];
      if (wanted >= 0)
        wait_panel(7, 511 - wanted, FRAME_CYCLES);
      else
        wait_panel(0, -wanted - 1, FRAME_CYCLES);
      source_end++;
      wait_panel(0, 16, FRAME_CYCLES);
      if (source_index == source_end)
        distance[frame + 2] = int'(longint'(line0_cycle) - longint'(accept_cycle[last_pair[frame + 2]]));
      else
        distance[frame + 2] = HELD;
      if (distance[frame + 2] == HELD || distance[frame + 2] < wanted) begin
        distance[frame + 2] = HELD;
        held_pairs++;
      end else if (distance[frame + 2] != wanted) begin
        give_up($sformatf("last pair of row %0d taken %0d cycles before line 0, offered for %0d",
                          frame + 2, distance[frame + 2], wanted));
      end
    end
    $display("NOTE last pair taken d = %0d to %0d cycles before line 0, %0d held at the port: DROP_COUNT rose for d = %s, old words for d = %s",
             FIRST_DISTANCE, LAST_DISTANCE, held_pairs, distance_list(drops_at), distance_list(rows_at));
    if (errors != 0)
      summary = $sformatf("last pair of the row two ahead taken d = %0d to %0d cycles before line 0: DROP_COUNT rose for d = %s, old words shown for d = %s",
                          FIRST_DISTANCE, LAST_DISTANCE, distance_list(drops_at), distance_list(rows_at));
  endtask

  // FULL-RATE STREAM ACROSS A SWAP
  // Frames of four rows. Row q is sent whole while row q - 1 is shown, and
  // a burst of pairs tagged for row q then runs at the full port rate from
  // 40 cycles before the swap that shows row q to 40 cycles after it: pairs
  // of row q itself (lead 1, late from the swap), or pairs of no region.
  // src_ready must stay high through the burst. Every pair of the burst
  // taken three cycles or more after the swap must be counted, and every
  // pair of no region exactly once.
  localparam int BURST = 80;
  localparam int BURST_LEAD = 40;
  localparam int SWAP_TRIALS = 8;
  localparam int ROW_LINES = 4;
  localparam int STREAM_V_TOTAL = 20;

  logic ready_watch = 1'b0;
  longint unsigned ready_lows [$];

  always @(posedge clk_core)
    if (ready_watch && !src_ready)
      ready_lows.push_back(cycle);

  task automatic test_swap_stream(logic no_region);
    logic [31:0] dropped;
    logic [31:0] counted = 0;
    int line;
    int first_pair;
    int late;
    longint unsigned swap_cycle;
    int stalled_swaps = 0;
    int count_misses = 0;
    string offsets = "";

    program_layout(STREAM_V_TOTAL, 16);
    add_row(0);
    source_end = source_count;
    wait_stream(2 * ROW_PAIRS);
    core_cycles(64);
    reg_read(DROP_COUNT, counted);
    start_display();

    for (int row = 0; row < SWAP_TRIALS; row++) begin
      line = ROW_LINES * (row % 4);
      wait_panel(line == 0 ? STREAM_V_TOTAL - 1 : line - 1, 511 - BURST_LEAD, 2 * STREAM_V_TOTAL * 512);
      if (source_index != source_end)
        give_up($sformatf("row %0d not sent before its swap", row));

      // BURST
      first_pair = source_count;
      if (no_region)
        for (int index = 0; index < BURST; index++)
          add_pair(row[0], 128 + index / LAYOUT_VIEWS, index % LAYOUT_VIEWS, {2{32'h0ABC_0000 | 32'(index)}});
      else
        add_row(row, 0, BURST);
      ready_lows.delete();
      ready_watch = 1'b1;
      source_end = source_count;
      wait_panel(line, 0, 2 * BURST);
      swap_cycle = cycle - 1;
      wait_stream(4 * BURST);
      core_cycles(4);
      ready_watch = 1'b0;

      if (ready_lows.size() != 0) begin
        stalled_swaps++;
        foreach (ready_lows[index])
          offsets = {offsets, offsets == "" ? "" : ",", $sformatf("%0d", longint'(ready_lows[index]) - longint'(swap_cycle))};
        fail($sformatf("src_ready low in %0d cycles of the burst across the swap to row %0d (line %0d), first %0d cycles after the swap",
                       ready_lows.size(), row, line, longint'(ready_lows[0]) - longint'(swap_cycle)));
      end

      late = 0;
      for (int index = first_pair; index < first_pair + BURST; index++)
        if (accept_cycle[index] >= swap_cycle + 3)
          late++;

      // NEXT ROW
      core_cycles(16);
      add_row(row + 1);
      source_end = source_count;
      core_cycles(32);
      reg_read(DROP_COUNT, dropped);
      if (no_region ? dropped - counted != BURST : (dropped - counted < late || dropped - counted > BURST)) begin
        count_misses++;
        fail($sformatf("DROP_COUNT rose by %0d over the burst across the swap to row %0d, expected %s",
                       dropped - counted, row, no_region ? $sformatf("%0d", BURST) : $sformatf("%0d to %0d", late, BURST)));
      end
      $display("NOTE swap to row %0d (line %0d): %0d pairs taken after it, DROP_COUNT +%0d, src_ready low %0d cycles",
               row, line, late, dropped - counted, ready_lows.size());
      counted = dropped;
    end
    if (errors != 0)
      summary = $sformatf("src_ready fell at %0d of %0d swaps (cycles after the swap: %s), DROP_COUNT wrong at %0d",
                          stalled_swaps, SWAP_TRIALS, offsets == "" ? "none" : offsets, count_misses);
  endtask

  // MAIN
  string test_name = "";

  initial begin
    realtime limit_ns;
    void'($value$plusargs("test=%s", test_name));
    limit_ns = 20_000_000;
    start_clocks();
    fork
      begin
        #(limit_ns);
        give_up($sformatf("watchdog after %0.0f ns", limit_ns));
      end
    join_none
    reset_all();
    load_watch = 1'b1;
    case (test_name)
      "core_reset_read": test_core_reset(1'b0);
      "core_reset_write": test_core_reset(1'b1);
      "reg_reset_write": test_reg_reset();
      "one_row_frames": test_one_row_frames();
      "swap_stream_late": test_swap_stream(1'b0);
      "swap_stream_no_region": test_swap_stream(1'b1);
      default: give_up($sformatf("unknown test '%s'", test_name));
    endcase
    $display("NOTE %0d core cycles, rdata_load changed between clk_reg edges %0d times", cycle, load_changes);
    finish_run();
  end

endmodule
