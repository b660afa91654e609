// Self-checking testbench of the region partition, driven by vectors from the reference model.
module mvi_region_tb;
  import mvi_pkg::*;

  // VECTOR LIMITS
  localparam int MAX_COMMANDS = 65536;
  localparam int MAX_PIXELS = 131072;
  localparam int MAX_FRAMES = 64;
  localparam int HISTORY = 64;

  // CONFIGURATION LOAD, CYCLE OF THE FIRST BLANKING LINE
  localparam int LOAD_CYCLE = 32;

  // COMMAND CODES
  localparam logic [3:0] WRITE = 4'd0;
  localparam logic [3:0] WAIT = 4'd1;
  localparam logic [3:0] START = 4'd2;
  localparam logic [3:0] CONFIG = 4'd3;
  localparam logic [3:0] ROW_END = 4'd4;
  localparam logic [3:0] BIST = 4'd5;
  localparam logic [3:0] IDLE = 4'd6;
  localparam logic [3:0] SESSION = 4'd7;
  localparam logic [3:0] FINISH = 4'd8;
  localparam logic [3:0] ROW = 4'd9;
  localparam logic [3:0] RELEASE = 4'd10;
  localparam logic [3:0] SWAP = 4'd11;

  // DUT SIGNALS
  logic                      clk;
  logic                      rst_n;
  logic [SCAN_CHAINS-1:0]    scan_out;
  logic                      wr_valid;
  logic                      wr_ready;
  logic [WORD_BITS-1:0]      wr_data;
  logic [VIEW_BITS-1:0]      wr_view;
  logic [PAIR_BITS-1:0]      wr_col;
  logic                      wr_buf;
  logic [VIEWS_BITS-1:0]     cfg_views;
  logic [PITCH_BITS-1:0]     cfg_pitch;
  logic [SLANT_BITS-1:0]     cfg_slant;
  logic [SCALE_BITS-1:0]     cfg_scale;
  logic [COLUMN_BITS-1:0]    cfg_width;
  logic [COLUMN_BITS-1:0]    cfg_first_col;
  logic [SLANT_BITS-1:0]     cfg_phase;
  logic                      tim_de;
  logic                      tim_hsync;
  logic                      tim_vsync;
  logic                      tim_line;
  logic                      tim_frame;
  logic                      tim_rdbuf;
  logic [1:0]                tim_hold;
  logic                      bist_en;
  logic                      bist_we;
  logic                      bist_re;
  logic [BANK_ADDR_BITS-1:0] bist_addr;
  logic                      bist_data;
  logic                      bist_clear;
  logic [BANKS-1:0]          bist_fail;
  logic                      sts_miss;
  logic                      sts_drop;
  logic                      sts_cfg_err;
  logic [PIXEL_BITS-1:0]     out_rgb;
  logic                      out_de;
  logic                      out_hsync;
  logic                      out_vsync;

  // SCAN
  // Every run ends by shifting zeros through the chains. The chain-end
  // latches pass them to scan_out, in RTL where the latch inputs are tied
  // low and on a stitched netlist alike.
  localparam int SCAN_FLUSH = 1024;                // longer than any partition chain

  // SHIFT WORKLOAD
  // The run test=shift takes its clock from +period_ns, which must be the
  // 40 ns shift step. Random data fills the chains for SCAN_FLUSH steps,
  // the power window follows, and zeros flush the chains at the end.
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  SHIFT_WINDOW = 2048;
  localparam int  SHIFT_STEPS = 2 * SCAN_FLUSH + SHIFT_WINDOW;

  logic                      test_mode = 1'b0;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;

  mvi_region dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_view       (wr_view),
    .wr_col        (wr_col),
    .wr_buf        (wr_buf),
    .cfg_views     (cfg_views),
    .cfg_pitch     (cfg_pitch),
    .cfg_slant     (cfg_slant),
    .cfg_scale     (cfg_scale),
    .cfg_width     (cfg_width),
    .cfg_first_col (cfg_first_col),
    .cfg_phase     (cfg_phase),
    .tim_de        (tim_de),
    .tim_hsync     (tim_hsync),
    .tim_vsync     (tim_vsync),
    .tim_line      (tim_line),
    .tim_frame     (tim_frame),
    .tim_rdbuf     (tim_rdbuf),
    .tim_hold      (tim_hold),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .sts_miss      (sts_miss),
    .sts_drop      (sts_drop),
    .sts_cfg_err   (sts_cfg_err),
    .out_rgb       (out_rgb),
    .out_de        (out_de),
    .out_hsync     (out_hsync),
    .out_vsync     (out_vsync)
  );

  // VECTORS
  string       test;
  logic [31:0] setup [0:31];
  logic [31:0] frames [0:8*MAX_FRAMES-1];
  logic [95:0] commands [0:MAX_COMMANDS-1];
  logic [30:0] pixels [0:MAX_PIXELS-1];            // bit 30: black with sts_miss

  int h_total;
  int h_active;
  int hsync_start;
  int hsync_end;
  int v_total;
  int v_active;
  int vsync_start;
  int vsync_end;
  int row_repeat;
  int last_swap;
  int frame_count;
  int pixel_count;
  int write_gap;
  longint watchdog;
  int reset_enabled;
  int reset_line;
  int reset_h;
  int reset_cycles;
  int second_session;
  int workload;
  int command_count;
  int steady;
  int expected_drops;
  int expected_bursts;

  // BENCH STATE
  longint cycle;
  bit     checking;                            // outputs are judged
  bit     running;                             // panel timing runs
  bit     start_request;
  int     start_frame;
  int     frame;
  int     h;
  int     v;
  int     ordinal;                             // lines since the session's start
  int     session;
  bit     abort;                               // reset in mid-traffic
  int     config_request;
  longint accepted;
  int     drops;
  bit     burst_watch;                         // counting writes taken since a buffer release
  longint burst_start;
  int     bursts;
  int     burst_least;
  bit     bist_active;
  int     bist_cycles;
  bit     bist_running;
  logic [BANKS-1:0] expected_fail;

  // checker
  int     index;
  longint correct;
  longint missed;
  longint blacked;
  longint unchecked;
  longint active_cycles;
  longint first_de_cycle;
  longint first_out_cycle;
  int     ready_delay;
  bit     history_de [HISTORY];
  bit     history_hsync [HISTORY];
  bit     history_vsync [HISTORY];
  bit     history_bist [HISTORY];
  int     history_frame [HISTORY];
  int     history_line [HISTORY];
  int     history_x [HISTORY];

  // FAILURE
  bit finished;

  task automatic fail(input string reason);
    if (!finished)
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test, cycle);
    finished = 1'b1;
    $finish;
  endtask

  // CLOCK
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.4595;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // LOAD
  initial begin
    for (int i = 0; i < 32; i++)
      setup[i] = '0;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    if (test == "shift") begin
      test_mode = 1'b1;
      scan_en = 1'b1;
      row_repeat = 4;
      watchdog = 2 * SHIFT_STEPS + 100;
    end else begin
      load_vectors();
    end
  end

  task automatic load_vectors();
    $readmemh({"tests/cases/region/", test, "/setup.hex"}, setup);
    $readmemh({"tests/cases/region/", test, "/frames.hex"}, frames);
    $readmemh({"tests/cases/region/", test, "/commands.hex"}, commands);
    $readmemh({"tests/cases/region/", test, "/pixels.hex"}, pixels);
    h_total = int'(setup[0]);
    h_active = int'(setup[1]);
    hsync_start = int'(setup[2]);
    hsync_end = int'(setup[3]);
    v_total = int'(setup[4]);
    v_active = int'(setup[5]);
    vsync_start = int'(setup[6]);
    vsync_end = int'(setup[7]);
    row_repeat = int'(setup[8]) < 4 ? 4 : int'(setup[8]);
    frame_count = int'(setup[9]);
    pixel_count = int'(setup[10]);
    write_gap = int'(setup[11]);
    watchdog = longint'(setup[12]);
    reset_enabled = int'(setup[13]);
    reset_line = int'(setup[14]);
    reset_h = int'(setup[15]);
    reset_cycles = int'(setup[16]);
    second_session = int'(setup[17]);
    workload = int'(setup[18]);
    command_count = int'(setup[19]);
    steady = int'(setup[20]);
    expected_drops = int'(setup[21]);
    expected_bursts = int'(setup[22]);
    last_swap = ((v_active - 1) / row_repeat) * row_repeat;
    if (h_total == 0 || command_count == 0 || commands[command_count-1][95:92] != FINISH) begin
      $display("BENCH FAIL vectors of test %s missing or incomplete", test);
      $finish;
    end
  endtask

  // CONFIGURATION
  task automatic apply_config(input int number);
    cfg_views <= frames[8*number][VIEWS_BITS-1:0];
    cfg_pitch <= frames[8*number+1][PITCH_BITS-1:0];
    cfg_slant <= frames[8*number+2][SLANT_BITS-1:0];
    cfg_scale <= frames[8*number+3][SCALE_BITS-1:0];
    cfg_width <= frames[8*number+4][COLUMN_BITS-1:0];
    cfg_first_col <= frames[8*number+5][COLUMN_BITS-1:0];
    cfg_phase <= frames[8*number+6][SLANT_BITS-1:0];
  endtask

  function automatic bit frame_error(input int number);
    return frames[8*number+7][0];
  endfunction

  function automatic bit frame_misses(input int number);
    return frames[8*number+7][1];
  endfunction

  function automatic bit frame_checked(input int number);
    return !frames[8*number+7][2];
  endfunction

  function automatic void clear_history();
    for (int i = 0; i < HISTORY; i++) begin
      history_de[i] = 1'b0;
      history_hsync[i] = 1'b0;
      history_vsync[i] = 1'b0;
      history_bist[i] = 1'b0;
      history_frame[i] = 0;
      history_line[i] = 0;
      history_x[i] = 0;
    end
  endfunction

  // INITIAL VALUES AND RESET
  initial begin
    rst_n = 1'b0;
    wr_valid = 1'b0;
    wr_data = '0;
    wr_view = '0;
    wr_col = '0;
    wr_buf = 1'b0;
    cfg_views = 7'd8;
    cfg_pitch = 17'h10000;
    cfg_slant = '0;
    cfg_scale = 17'h04000;
    cfg_width = 11'd256;
    cfg_first_col = '0;
    cfg_phase = '0;
    tim_de = 1'b0;
    tim_hsync = 1'b0;
    tim_vsync = 1'b0;
    tim_line = 1'b0;
    tim_frame = 1'b0;
    tim_rdbuf = 1'b0;
    tim_hold = 2'b00;
    bist_en = 1'b0;
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_clear = 1'b0;
    cycle = 0;
    finished = 1'b0;
    checking = 1'b0;
    running = 1'b0;
    start_request = 1'b0;
    start_frame = 0;
    frame = 0;
    h = 0;
    v = 0;
    ordinal = 0;
    session = 0;
    abort = 1'b0;
    config_request = -1;
    accepted = 0;
    drops = 0;
    burst_watch = 1'b0;
    burst_start = 0;
    bursts = 0;
    burst_least = -1;
    bist_active = 1'b0;
    bist_cycles = 0;
    bist_running = 1'b0;
    expected_fail = '0;
    index = 0;
    correct = 0;
    missed = 0;
    blacked = 0;
    unchecked = 0;
    active_cycles = 0;
    first_de_cycle = -1;
    first_out_cycle = -1;
    ready_delay = -1;
    clear_history();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  end

  // RESET IN MID-TRAFFIC
  initial begin
    @(posedge rst_n);
    if (reset_enabled != 0) begin
      while (!(running && ordinal == reset_line && h == reset_h))
        @(negedge clk);
      rst_n = 1'b0;
      // The simulator passes a reset change made in a clock-edge wake-up to the
      // asynchronous clears only at the next time step, so time is advanced here.
      #(period_ns / 8.0);
      abort = 1'b1;
      running = 1'b0;
      clear_history();
      repeat (reset_cycles) @(negedge clk);
      rst_n = 1'b1;
      $display("reset released at cycle %0d with %0d pixels checked", cycle, index);

      // the writer offers its first write in this same instant
      ready_delay = 0;
      @(negedge clk);
      while (!wr_ready && ready_delay < 16) begin
        ready_delay++;
        @(negedge clk);
      end
      if (ready_delay == 0)
        fail("wr_ready high in the first cycle after reset");
      if (ready_delay >= 16)
        fail("wr_ready did not rise after reset");
      $display("wr_ready rose %0d cycles after reset", ready_delay);
    end
  end

  // TIMING DRIVER AND CHECKER
  always @(posedge clk) begin
    int slot;
    int expected_slot;
    bit de;
    bit rdbuf;
    cycle++;
    slot = int'(cycle % HISTORY);
    expected_slot = int'((cycle + HISTORY - 1 - LATENCY) % HISTORY);

    if (watchdog != 0 && cycle > watchdog)
      fail("watchdog");

    // RESET VALUES
    if (!rst_n) begin
      if (checking || cycle > 2) begin
        if (out_de || out_hsync || out_vsync || sts_miss || wr_ready || bist_fail != '0)
          fail($sformatf("outputs not at reset values in reset: de %b hsync %b vsync %b miss %b ready %b fail %b",
                         out_de, out_hsync, out_vsync, sts_miss, wr_ready, bist_fail));
      end
    end

    // OUTPUT CHECKS
    if (checking && rst_n) begin
      if (out_de !== history_de[expected_slot] || out_hsync !== history_hsync[expected_slot]
          || out_vsync !== history_vsync[expected_slot])
        fail($sformatf("syncs: out_de %b out_hsync %b out_vsync %b, expected %b %b %b (frame %0d line %0d x %0d)",
                       out_de, out_hsync, out_vsync, history_de[expected_slot], history_hsync[expected_slot],
                       history_vsync[expected_slot], history_frame[expected_slot], history_line[expected_slot],
                       history_x[expected_slot]));
      if (out_de) begin
        int pixel_frame;
        pixel_frame = history_frame[expected_slot];
        if (first_out_cycle < 0)
          first_out_cycle = cycle - 1;
        if (index >= pixel_count && frame_checked(pixel_frame))
          fail("more pixels than expected");
        if (!frame_checked(pixel_frame)) begin
          if (sts_miss && !frame_misses(pixel_frame))
            fail($sformatf("sts_miss in frame %0d line %0d x %0d", pixel_frame,
                           history_line[expected_slot], history_x[expected_slot]));
          if (sts_miss)
            missed++;
          else
            unchecked++;
        end else if (frame_error(pixel_frame)) begin
          if (out_rgb != '0 || sts_miss)
            fail($sformatf("configuration error frame %0d line %0d x %0d: rgb %h miss %b",
                           pixel_frame, history_line[expected_slot], history_x[expected_slot],
                           out_rgb, sts_miss));
          correct++;
        end else begin
          if (history_bist[expected_slot]) begin
            if (out_rgb != '0)
              fail($sformatf("pixel %h during memory BIST, line %0d x %0d", out_rgb,
                             history_line[expected_slot], history_x[expected_slot]));
            blacked++;
          end else if (out_rgb == pixels[index][29:0] && sts_miss == pixels[index][30]) begin
            if (sts_miss)
              missed++;
            else
              correct++;
          end else if (out_rgb == '0 && sts_miss && frame_misses(pixel_frame)) begin
            missed++;
          end else begin
            fail($sformatf("pixel frame %0d line %0d x %0d: rgb %h miss %b, expected %h miss %b",
                           pixel_frame, history_line[expected_slot], history_x[expected_slot],
                           out_rgb, sts_miss, pixels[index][29:0], pixels[index][30]));
          end
        end
        if (frame_checked(pixel_frame))
          index++;
      end else if (sts_miss) begin
        fail("sts_miss without out_de");
      end
      if (running && v < v_active && sts_cfg_err !== frame_error(frame))
        fail($sformatf("sts_cfg_err %b in frame %0d line %0d", sts_cfg_err, frame, v));
      if (!bist_running && bist_fail !== expected_fail)
        fail($sformatf("bist_fail %b, expected %b", bist_fail, expected_fail));
      if (bist_cycles > 2 && wr_ready)
        fail("wr_ready high while the memory BIST runs");
    end
    bist_cycles = bist_en ? bist_cycles + 1 : 0;
    if (rst_n && wr_valid && wr_ready)
      accepted++;
    if (rst_n && sts_drop)
      drops++;
    if (burst_watch && wr_valid && !wr_ready) begin
      if (burst_least < 0 || accepted - burst_start < burst_least)
        burst_least = int'(accepted - burst_start);
      bursts++;
      burst_watch = 1'b0;
    end
    if (config_request >= 0) begin
      apply_config(config_request);
      config_request = -1;
    end

    // PANEL TIMING
    if (!rst_n) begin
      running = 1'b0;
    end else if (start_request) begin
      start_request = 1'b0;
      running = 1'b1;
      frame = start_frame;
      v = v_active;
      h = 0;
      ordinal = 0;
      session++;
      if (session > 1)
        index = second_session;
      apply_config(frame);
    end else if (running) begin
      h++;
      if (h == h_total) begin
        h = 0;
        ordinal++;
        v++;
        if (v == v_total)
          v = 0;
      end

      // The next frame's configuration and the end of the holds wait for the
      // load cycle, so that the frame's last pixels leave the phase stages first.
      if (v == v_active && h == LOAD_CYCLE && ordinal > 0) begin
        frame++;
        if (frame < frame_count)
          apply_config(frame);
      end
    end

    de = running && v < v_active && h >= h_total - h_active;
    rdbuf = running ? 1'(((v / row_repeat) % 2)) : 1'(((v_active / row_repeat) % 2));
    tim_de <= de;
    tim_hsync <= running && h >= hsync_start && h < hsync_end;
    tim_vsync <= running && v >= vsync_start && v < vsync_end;
    tim_line <= running && v < v_active && h == 0;
    tim_frame <= running && v == 0 && h == 0;
    tim_rdbuf <= rdbuf;
    if (running && (v < v_active || (v == v_active && h < LOAD_CYCLE && ordinal > 0)))
      tim_hold <= v >= last_swap ? 2'b11 : (rdbuf ? 2'b10 : 2'b01);
    else
      tim_hold <= 2'b00;

    history_de[slot] = de;
    history_hsync[slot] = running && h >= hsync_start && h < hsync_end;
    history_vsync[slot] = running && v >= vsync_start && v < vsync_end;
    history_bist[slot] = bist_active;
    history_frame[slot] = frame;
    history_line[slot] = v;
    history_x[slot] = h - (h_total - h_active);
    if (de) begin
      active_cycles++;
      if (first_de_cycle < 0) begin
        first_de_cycle = cycle;
        if (workload != 0)
          $display("FIGURE workload_start_ns %0d", $time);
      end
    end
  end

  // WRITE PORT STALLS
  // In the normal write order the port may stop only for a held buffer. The
  // last eight writes taken stand for the queue, and a buffer stays excused for
  // the hold extension and the drain of a full queue after its hold ends.
  localparam int QUEUE_ENTRIES = 8;
  localparam int INPUT_REGISTERS = 2;                      // input and skid registers of the write port
  localparam int DRAIN_CYCLES = WINDOW_DEPTH + READ_RETURN + 2 * QUEUE_ENTRIES;

  longint held_cycle [2];
  longint quiet_cycle;
  bit     queued_buf [QUEUE_ENTRIES];
  int     queued_next;

  initial begin
    held_cycle[0] = 0;
    held_cycle[1] = 0;
    quiet_cycle = 0;
    queued_next = 0;
    for (int i = 0; i < QUEUE_ENTRIES; i++)
      queued_buf[i] = 1'b0;
  end

  always @(posedge clk) begin
    bit excused;
    for (int b = 0; b < 2; b++)
      if (tim_hold[b])
        held_cycle[b] = cycle;
    if (!rst_n || bist_en)
      quiet_cycle = cycle;
    excused = cycle - quiet_cycle <= DRAIN_CYCLES || cycle - held_cycle[wr_buf] <= DRAIN_CYCLES;
    for (int i = 0; i < QUEUE_ENTRIES; i++)
      excused |= cycle - held_cycle[queued_buf[i]] <= DRAIN_CYCLES;
    if (steady != 0 && wr_valid && !wr_ready && !excused)
      fail($sformatf("write port stalled in frame %0d line %0d, buffer %0d", frame, v, wr_buf));
    if (rst_n && wr_valid && wr_ready) begin
      queued_buf[queued_next] = wr_buf;
      queued_next = (queued_next + 1) % QUEUE_ENTRIES;
    end
  end

  // WRITES QUEUED AT A SWAP
  // A write taken at the pins at most QUEUED_LEAD cycles before the partition
  // samples its buffer's hold is still in the queue when the hold arrives,
  // because the input stage registers the pair and the hold alike and the
  // queue places a write over further stages before its bank can take it.
  // Each such write must be dropped and pulse sts_drop once.
  localparam int QUEUED_LEAD = 3;
  localparam int QUEUED_MAX = 8;

  bit     queued_write;                    // the write on offer is one of them
  longint queued_cycle [QUEUED_MAX];
  bit     queued_buffer [QUEUED_MAX];
  int     queued_count;
  int     queued_total;
  longint clock_count;                     // own count, as the blocks share an edge
  logic [1:0] hold_sampled;

  initial begin
    queued_write = 1'b0;
    queued_count = 0;
    queued_total = 0;
    clock_count = 0;
    hold_sampled = 2'b00;
  end

  always @(posedge clk) begin
    int kept;
    clock_count++;
    if (rst_n && wr_valid && wr_ready && queued_write) begin
      if (queued_count == QUEUED_MAX)
        fail("too many queued late writes at once");
      queued_cycle[queued_count] = clock_count;
      queued_buffer[queued_count] = wr_buf;
      queued_count++;
      queued_total++;
    end
    kept = 0;
    for (int i = 0; i < queued_count; i++) begin
      if (tim_hold[queued_buffer[i]] && !hold_sampled[queued_buffer[i]]) begin
        if (clock_count - queued_cycle[i] < 1 || clock_count - queued_cycle[i] > QUEUED_LEAD)
          fail($sformatf("queued late write taken %0d cycles before the hold of buffer %0d, expected 1 to %0d",
                         clock_count - queued_cycle[i], queued_buffer[i], QUEUED_LEAD));
      end else if (clock_count - queued_cycle[i] >= QUEUED_LEAD) begin
        fail($sformatf("queued late write to buffer %0d not followed by its hold within %0d cycles",
                       queued_buffer[i], QUEUED_LEAD));
      end else begin
        queued_cycle[kept] = queued_cycle[i];
        queued_buffer[kept] = queued_buffer[i];
        kept++;
      end
    end
    queued_count = kept;
    hold_sampled = tim_hold;
  end

  // SOURCE WRITER
  // Every writer and BIST input changes at a falling edge, and the clocked
  // block above counts the accepted writes, so no input races the sampling edge.
  task automatic offer(input logic [95:0] word);
    longint previous;
    previous = accepted;
    wr_buf = word[80];
    wr_col = word[79:70];
    wr_view = word[69:64];
    wr_data = word[63:0];
    wr_valid = 1'b1;
    @(negedge clk);
    while (accepted == previous && !abort)
      @(negedge clk);
    wr_valid = 1'b0;
  endtask

  task automatic write_row(input int number, input bit buffer);
    int views;
    int first;
    int pairs;
    logic [63:0] data;
    views = int'(frames[8*number]) < 64 ? int'(frames[8*number]) : 64;
    first = int'(frames[8*number+5]);
    pairs = (first + int'(frames[8*number+4]) - 1) / 2 - first / 2 + 1;
    data = 64'h9E37_79B9_7F4A_7C15 ^ 64'(number);
    for (int pair = 0; pair < pairs && !abort; pair++) begin
      for (int view = 0; view < views && !abort; view++) begin
        data = {data[62:0], data[63] ^ data[62] ^ data[60] ^ data[59]};
        repeat (write_gap) @(negedge clk);
        offer({15'd0, buffer, PAIR_BITS'(first / 2 + pair), VIEW_BITS'(view), data});
      end
    end
  endtask

  task automatic bist_step(input bit write, input bit read, input int address, input bit value);
    bist_we = write;
    bist_re = read;
    bist_addr = BANK_ADDR_BITS'(address);
    bist_data = value;
    @(negedge clk);
  endtask

  task automatic run_bist(input logic [BANKS-1:0] mask);
    bist_running = 1'b1;
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_en = 1'b1;
    bist_active = 1'b1;
    @(negedge clk);

    // MARCH C-
    for (int address = 0; address < 512; address++)
      bist_step(1'b1, 1'b0, address, 1'b0);
    for (int address = 0; address < 512; address++) begin
      bist_step(1'b0, 1'b1, address, 1'b0);
      bist_step(1'b1, 1'b0, address, 1'b1);
    end
    for (int address = 0; address < 512; address++) begin
      bist_step(1'b0, 1'b1, address, 1'b1);
      bist_step(1'b1, 1'b0, address, 1'b0);
    end
    for (int address = 511; address >= 0; address--) begin
      bist_step(1'b0, 1'b1, address, 1'b0);
      bist_step(1'b1, 1'b0, address, 1'b1);
    end
    for (int address = 511; address >= 0; address--) begin
      bist_step(1'b0, 1'b1, address, 1'b1);
      bist_step(1'b1, 1'b0, address, 1'b0);
    end
    for (int address = 511; address >= 0; address--)
      bist_step(1'b0, 1'b1, address, 1'b0);
    bist_we = 1'b0;
    bist_re = 1'b0;
    repeat (16) @(negedge clk);
    bist_en = 1'b0;
    repeat (16) @(negedge clk);

    // RESULT AND CLEAR
    if (bist_fail !== mask)
      fail($sformatf("bist_fail %b after March C-, expected %b", bist_fail, mask));
    $display("memory BIST done at cycle %0d, bist_fail %b", cycle, bist_fail);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_fail !== '0)
      fail($sformatf("bist_fail %b after bist_clear", bist_fail));
    expected_fail = '0;
    bist_running = 1'b0;
    repeat (LATENCY) @(negedge clk);
    bist_active = 1'b0;
  endtask

  // SHIFT RUN
  // Every input change and scan_out sample falls in the low phase of clk,
  // while the chain-end latches are open.
  logic [SCAN_CHAINS-1:0] shifted_in [SHIFT_STEPS];
  logic [SCAN_CHAINS-1:0] shifted_out [SHIFT_STEPS];

  task automatic shift_run();
    if (period_ns < 0.99 * SHIFT_PERIOD_NS || period_ns > 1.01 * SHIFT_PERIOD_NS)
      fail($sformatf("test=shift runs at %0.4f ns, give +period_ns=40 first", period_ns));
    for (int step = 0; step < SHIFT_STEPS; step++) begin
      if (step == SCAN_FLUSH)
        $display("FIGURE shift_start_ns %0d", $time);
      if (step == SCAN_FLUSH + SHIFT_WINDOW)
        $display("FIGURE shift_end_ns %0d", $time);
      shifted_in[step] = step < SCAN_FLUSH + SHIFT_WINDOW ? SCAN_CHAINS'($urandom()) : '0;
      scan_in = shifted_in[step];
      #(period_ns / 4.0);
      shifted_out[step] = scan_out;
      @(negedge clk);
    end
    $display("FIGURE shift_steps %0d", SHIFT_STEPS);
    check_chains();
    if (shifted_out[SHIFT_STEPS-1] != '0)
      fail($sformatf("scan_out %b after %0d shifts of zeros", shifted_out[SHIFT_STEPS-1], SCAN_FLUSH));
    if (!finished)
      $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  // Each chain must carry scan_in to scan_out with a fixed delay of at most
  // SCAN_FLUSH steps. The RTL ties the chain ends low, so there every
  // scan_out stays low, and chains of both kinds in one design fail.
  task automatic check_chains();
    int carried;
    int length;
    bit high;
    bit same;
    carried = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      high = 1'b0;
      for (int step = 0; step < SHIFT_STEPS; step++)
        high |= shifted_out[step][chain];
      if (!high)
        continue;
      length = 0;
      for (int delay = 1; delay <= SCAN_FLUSH && length == 0; delay++) begin
        same = 1'b1;
        for (int step = delay; step < SHIFT_STEPS && same; step++)
          same = shifted_out[step][chain] == shifted_in[step - delay][chain];
        if (same)
          length = delay;
      end
      if (length == 0)
        fail($sformatf("scan_out[%0d] is not scan_in[%0d] delayed by up to %0d steps", chain, chain, SCAN_FLUSH));
      else
        $display("chain %0d: %0d steps from scan_in to scan_out", chain, length);
      carried++;
    end
    if (carried == 0)
      $display("every scan_out held low, the chains are not stitched");
    else if (carried != SCAN_CHAINS)
      fail($sformatf("%0d of %0d chains carry data", carried, SCAN_CHAINS));
  endtask

  initial begin : writer
    int     pc;
    bit     fresh;
    logic [95:0] word;
    @(posedge rst_n);
    @(negedge clk);
    if (test == "shift") begin
      shift_run();
      forever @(negedge clk);
    end
    checking = 1'b1;
    fresh = 1'b0;
    pc = 0;
    while (pc < command_count) begin
      word = commands[pc];
      case (word[95:92])
        WRITE: begin
          // Late writes (bit 81) and bursts (bit 82) go back to back, so that
          // the next late write is taken while the queue head drops the one
          // before.
          if (word[81] && !tim_hold[word[80]])
            fail($sformatf("late write offered while buffer %0d is not held", word[80]));
          if (!word[82])
            burst_watch = 1'b0;
          if (!fresh && !word[81] && !word[82] && !word[83])
            repeat (write_gap) @(negedge clk);
          fresh = 1'b0;
          queued_write = word[83];
          offer(word);
          queued_write = 1'b0;
        end
        WAIT: begin
          while (ordinal < int'(word[31:0]) && !abort)
            @(negedge clk);
        end
        START: begin
          start_frame = int'(word[15:0]);
          start_request = 1'b1;
          @(negedge clk);
        end
        CONFIG: config_request = int'(word[15:0]);
        ROW_END: begin
          if (running && ordinal >= int'(word[31:0]))
            fail($sformatf("row late: last write taken on line %0d, row shown from line %0d", ordinal, word[31:0]));
        end
        ROW: write_row(int'(word[15:0]), word[16]);
        BIST: run_bist(word[BANKS-1:0]);
        IDLE: repeat (int'(word[31:0])) @(negedge clk);
        // The bursts that follow begin at the fall of the hold, so the head
        // waits out the hold extension and the queue fills behind it. The
        // port must take every entry and both input registers before it
        // stalls.
        RELEASE: begin
          while (!tim_hold[word[0]])
            @(negedge clk);
          while (tim_hold[word[0]])
            @(negedge clk);
          burst_start = accepted;
          burst_watch = 1'b1;
        end
        // The queued late writes that follow go back to back, the first taken
        // word[39:32] cycles before the partition samples the hold of the row
        // that starts at line word[31:0].
        SWAP: begin
          if (ordinal >= int'(word[31:0]))
            fail($sformatf("queued late writes for the row from line %0d come after its swap", word[31:0]));
          while (!(ordinal == int'(word[31:0]) - 1 && h == h_total - int'(word[39:32])))
            @(negedge clk);
        end
        SESSION: begin
          while (!abort)
            @(negedge clk);
        end
        FINISH: begin
          while (ordinal < int'(word[31:0]))
            @(negedge clk);
          repeat (LATENCY + 4) @(negedge clk);
          if (index != pixel_count)
            fail($sformatf("%0d pixels checked, %0d expected", index, pixel_count));
          if (drops != expected_drops)
            fail($sformatf("%0d sts_drop pulses, %0d writes dropped as late", drops, expected_drops));
          if (queued_count != 0)
            fail($sformatf("%0d queued late writes without their hold", queued_count));
          if (bursts != expected_bursts)
            fail($sformatf("%0d of %0d write bursts stalled the port", bursts, expected_bursts));
          if (bursts != 0 && burst_least < QUEUE_ENTRIES + INPUT_REGISTERS)
            fail($sformatf("port stalled after %0d writes of a burst, expected %0d", burst_least,
                           QUEUE_ENTRIES + INPUT_REGISTERS));
          $display("pixels %0d: exact %0d, missed %0d, black in BIST %0d, not compared %0d; latency %0d cycles; %0d late drops, %0d of them queued at a swap",
                   index, correct, missed, blacked, unchecked, first_out_cycle - first_de_cycle, drops, queued_total);
          if (bursts != 0)
            $display("port stalled after %0d writes of a burst at a buffer release", burst_least);
          if (first_out_cycle - first_de_cycle != LATENCY)
            fail($sformatf("latency %0d cycles, expected %0d", first_out_cycle - first_de_cycle, LATENCY));
          if (workload != 0) begin
            $display("FIGURE pixels_per_cycle %0.4f", real'(correct) / real'(active_cycles));
            $display("FIGURE latency_cycles %0d", first_out_cycle - first_de_cycle);
            $display("FIGURE window_depth %0d", WINDOW_DEPTH);
            $display("FIGURE cycles %0d", cycle);
            $display("FIGURE workload_end_ns %0d", $time);
          end
          checking = 1'b0;
          test_mode = 1'b1;
          scan_en = 1'b1;
          repeat (SCAN_FLUSH) @(negedge clk);
          if (scan_out !== '0)
            fail($sformatf("scan_out %b after %0d shifts of zeros", scan_out, SCAN_FLUSH));
          test_mode = 1'b0;
          scan_en = 1'b0;
          if (!finished)
            $display("BENCH PASS");
          finished = 1'b1;
          $finish;
          forever @(negedge clk);
        end
        default: fail($sformatf("unknown command %h", word));
      endcase
      pc++;

      // after a reset the writer restarts at the next session
      if (abort) begin
        wr_valid = 1'b0;
        while (pc < command_count && commands[pc][95:92] != SESSION)
          pc++;
        pc++;
        wait (rst_n);
        abort = 1'b0;
        fresh = 1'b1;
      end
    end
    fail("commands ended without a finish");
    forever @(negedge clk);
  end

endmodule
