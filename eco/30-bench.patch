--- a/tb/mvi_top_tb.sv
+++ b/tb/mvi_top_tb.sv
@@ -19,6 +19,8 @@
   localparam logic [7:0] REGION_PHASE0 = 8'h14;
   localparam logic [7:0] H_TOTAL = 8'h20;
   localparam logic [7:0] H_ACTIVE = 8'h21;
+  localparam logic [7:0] HSYNC_START = 8'h22;
+  localparam logic [7:0] HSYNC_END = 8'h23;
   localparam logic [7:0] V_TOTAL = 8'h24;
   localparam logic [7:0] V_ACTIVE = 8'h25;
   localparam logic [7:0] VSYNC_START = 8'h26;
@@ -161,6 +163,7 @@
 
   // VECTORS
   string test_name = "workload";
+  string case_name = "workload";
   string case_dir = "";
   logic [31:0] params [PARAM_WORDS];
   logic [39:0] register_words [REGISTER_WORDS];
@@ -197,7 +200,7 @@
   task automatic load_case();
     logic missing;
     int group;
-    case_dir = {"tests/cases/top/", test_name};
+    case_dir = {"tests/cases/top/", case_name};
     foreach (params[index])
       params[index] = '0;
     foreach (register_words[index])
@@ -254,6 +257,8 @@
   real reg_period_ns = 50.0;
   real reg_offset_ns = 3.1;
   real test_period_ns = 10.0;
+  real reg_slip_ns = 0;                          // added once to the next low phase of clk_reg
+  logic reg_slipped = 1'b0;
 
   task automatic start_clocks();
     fork
@@ -261,7 +266,14 @@
         forever #(core_period_ns / 2.0) clk_core = ~clk_core;
       if (functional_clocks) begin
         #(reg_offset_ns);
-        forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
+        forever begin
+          #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
+          if (!clk_reg && reg_slip_ns > 0) begin
+            #(reg_slip_ns);
+            reg_slip_ns = 0;
+            reg_slipped = 1'b1;
+          end
+        end
       end
       begin
         #1.7;
@@ -515,12 +527,29 @@
   int monitor_h = 0;
   int monitor_v = 0;
 
+  // While the timing is idle each sync shows its polarity bit. A write of
+  // HSYNC_START or VSYNC_START moves that level, so the syncs are not judged
+  // from the request until LATENCY + 8 cycles after reg_ack.
+  logic hsync_polarity = 1'b0;                   // bit 15 of HSYNC_START as last written
+  logic vsync_polarity = 1'b0;                   // bit 15 of VSYNC_START as last written
+  int polarity_settle = 0;
+
+  always @(negedge rst_core_n) begin
+    hsync_polarity = 1'b0;
+    vsync_polarity = 1'b0;
+  end
+
   always @(posedge clk_core) begin
     logic want_de;
     logic want_hsync;
     logic want_vsync;
-    if (quiet_check && rst_core_n && (out_de0 || out_de1 || out_de2 || out_de3 || out_hsync || out_vsync))
-      fail("out_de or sync high while the timing is idle");
+    if (polarity_settle > 0)
+      polarity_settle--;
+    if (quiet_check && rst_core_n && (out_de0 || out_de1 || out_de2 || out_de3))
+      fail("out_de high while the timing is idle");
+    if (quiet_check && rst_core_n && polarity_settle == 0 && (out_hsync != hsync_polarity || out_vsync != vsync_polarity))
+      fail($sformatf("out_hsync %0b, out_vsync %0b while the timing is idle, polarity bits %0b and %0b",
+                     out_hsync, out_vsync, hsync_polarity, vsync_polarity));
     if (!rst_core_n || !monitor_arm) begin
       locked <= 1'b0;
     end else if (!locked) begin
@@ -562,6 +591,7 @@
   int reg_timeout = 100;
   longint unsigned request_cycle = 0;
   longint unsigned acknowledge_cycle = 0;
+  int longest_access = 0;                        // core cycles from reg_req to the fall of reg_ack
 
   always @(posedge clk_reg) begin
     if (reg_monitor) begin
@@ -582,6 +612,8 @@
     reg_wdata = data;
     reg_req = 1'b1;
     request_cycle = cycle;
+    if (write && (address == HSYNC_START || address == VSYNC_START))
+      polarity_settle = 1 << 30;
   endtask
 
   // Completes the request on the port: waits for reg_ack, drops reg_req and
@@ -595,6 +627,12 @@
     end
     value = reg_rdata;
     acknowledge_cycle = cycle;
+    if (reg_we && reg_addr == HSYNC_START)
+      hsync_polarity = reg_wdata[15];
+    if (reg_we && reg_addr == VSYNC_START)
+      vsync_polarity = reg_wdata[15];
+    if (reg_we && (reg_addr == HSYNC_START || reg_addr == VSYNC_START))
+      polarity_settle = LATENCY + 8;
     reg_req = 1'b0;
     waited = 0;
     while (reg_ack) begin
@@ -604,6 +642,8 @@
       if (++waited > reg_timeout)
         give_up($sformatf("reg_ack of 0x%02h stays high", reg_addr));
     end
+    if (cycle - request_cycle > longest_access)
+      longest_access = cycle - request_cycle;
   endtask
 
   task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
@@ -667,11 +707,11 @@
       8'h14, 8'h15, 8'h16, 8'h17: begin mask = 32'h3F_FFFF; return READ_WRITE; end
       8'h20: begin mask = 32'h7FF; reset = 1064; return READ_WRITE; end
       8'h21: begin mask = 32'h7FF; reset = 1024; return READ_WRITE; end
-      8'h22: begin mask = 32'h7FF; reset = 4; return READ_WRITE; end
+      8'h22: begin mask = 32'h87FF; reset = 4; return READ_WRITE; end
       8'h23: begin mask = 32'h7FF; reset = 26; return READ_WRITE; end
       8'h24: begin mask = 32'hFFF; reset = 2222; return READ_WRITE; end
       8'h25: begin mask = 32'hFFF; reset = 2160; return READ_WRITE; end
-      8'h26: begin mask = 32'hFFF; reset = 2164; return READ_WRITE; end
+      8'h26: begin mask = 32'h8FFF; reset = 2164; return READ_WRITE; end
       8'h27: begin mask = 32'hFFF; reset = 2174; return READ_WRITE; end
       default: return UNLISTED;
     endcase
@@ -1533,11 +1573,534 @@
              change_edges[0], change_edges[1], change_edges[2], change_edges[3], change_edges[TOP]);
   endtask
 
+  // SYNC POLARITY
+  // The monitor predicts out_de0 to out_de3 and both syncs in every cycle
+  // from the first change after RUN, with the polarity in effect. A load
+  // announced by the test changes the polarity from cycle LOAD_CYCLE + 1 of
+  // line V_ACTIVE at the ports. An open load takes whichever hsync polarity
+  // the ports show in that cycle, and the test decides whether it was right.
+  localparam int LOAD_CYCLE = 32;
+  localparam string POLARITY_CASE = "seams";
+  localparam int SWEEP_STEPS = 16;
+
+  logic polarity_arm = 1'b0;
+  logic polarity_locked = 1'b0;
+  int polarity_h = 0;
+  int polarity_v = 0;
+  logic hsync_level = 1'b0;
+  logic vsync_level = 1'b0;
+  logic next_hsync = 1'b0;
+  logic next_vsync = 1'b0;
+  logic load_open = 1'b0;
+  logic load_resolve = 1'b0;
+  logic loaded_hsync = 1'b0;
+  int loads_announced = 0;
+  int loads_taken = 0;
+  int load_points = 0;
+  realtime loaded_ns = 0;
+  longint unsigned loaded_cycle = 0;
+  realtime core_edge_ns = 0;
+  realtime core_step_ns = 0;
+  realtime reg_edge_ns = 0;
+  realtime reg_fall_ns = 0;
+  realtime reg_step_ns = 0;
+  longint unsigned polarity_cycles = 0;
+
+  function automatic logic hsync_pulse(int h);
+    return h >= hsync_start && h < hsync_end;
+  endfunction
+
+  function automatic logic vsync_pulse(int v);
+    return v >= vsync_start && v < vsync_end;
+  endfunction
+
+  // The period of clk_reg is taken from edges that no slip has moved.
+  always @(posedge clk_reg) begin
+    if (reg_edge_ns > 0 && !reg_slipped)
+      reg_step_ns = $realtime - reg_edge_ns;
+    reg_slipped = 1'b0;
+    reg_edge_ns = $realtime;
+  end
+
+  always @(negedge clk_reg)
+    reg_fall_ns = $realtime;
+
+  always @(posedge clk_core) begin
+    logic want_de;
+    logic want_hsync;
+    logic want_vsync;
+    logic level;
+    int first_h;
+    if (core_edge_ns > 0)
+      core_step_ns = $realtime - core_edge_ns;
+    core_edge_ns = $realtime;
+    if (!rst_core_n || !polarity_arm) begin
+      polarity_locked <= 1'b0;
+      load_resolve <= 1'b0;
+      hsync_level <= hsync_polarity;
+      vsync_level <= vsync_polarity;
+      loads_taken <= loads_announced;
+    end else if (!polarity_locked) begin
+      if (out_de0 || out_de1 || out_de2 || out_de3)
+        fail("out_de before the first sync after RUN");
+      if (out_hsync != hsync_level || out_vsync != vsync_level) begin
+        first_h = vsync_pulse(v_active) ? 0 : hsync_start;
+        want_hsync = hsync_level ^ hsync_pulse(first_h);
+        want_vsync = vsync_level ^ vsync_pulse(v_active);
+        if (out_hsync != want_hsync || out_vsync != want_vsync)
+          fail($sformatf("first sync change after RUN: out_hsync %0b, out_vsync %0b, expected %0b and %0b",
+                         out_hsync, out_vsync, want_hsync, want_vsync));
+        polarity_locked <= 1'b1;
+        polarity_h <= first_h + 1;
+        polarity_v <= v_active;
+      end
+    end else begin
+      level = hsync_level;
+      if (load_resolve) begin
+        level = out_hsync ^ hsync_pulse(polarity_h);
+        hsync_level <= level;
+        loaded_hsync <= level;
+        load_resolve <= 1'b0;
+      end
+      polarity_cycles++;
+      want_de = polarity_v < v_active && polarity_h >= h_total - h_active;
+      want_hsync = level ^ hsync_pulse(polarity_h);
+      want_vsync = vsync_level ^ vsync_pulse(polarity_v);
+      if ({out_de3, out_de2, out_de1, out_de0} != {4{want_de}})
+        fail($sformatf("out_de3..0 %b at line %0d cycle %0d, expected %0b",
+                       {out_de3, out_de2, out_de1, out_de0}, polarity_v, polarity_h, want_de));
+      if (out_hsync != want_hsync)
+        fail($sformatf("out_hsync %0b at line %0d cycle %0d, expected %0b with HSYNC_POL %0b",
+                       out_hsync, polarity_v, polarity_h, want_hsync, level));
+      if (out_vsync != want_vsync)
+        fail($sformatf("out_vsync %0b at line %0d cycle %0d, expected %0b with VSYNC_POL %0b",
+                       out_vsync, polarity_v, polarity_h, want_vsync, vsync_level));
+      if (polarity_v == v_active && polarity_h == LOAD_CYCLE + 1) begin
+        loaded_ns <= $realtime;
+        loaded_cycle <= cycle;
+        load_points <= load_points + 1;
+      end
+      if (polarity_v == v_active && polarity_h == LOAD_CYCLE && loads_taken != loads_announced) begin
+        hsync_level <= next_hsync;
+        vsync_level <= next_vsync;
+        loaded_hsync <= next_hsync;
+        load_resolve <= load_open;
+        loads_taken <= loads_taken + 1;
+      end
+      if (polarity_h + 1 < h_total) begin
+        polarity_h <= polarity_h + 1;
+      end else begin
+        polarity_h <= 0;
+        polarity_v <= polarity_v + 1 < v_total ? polarity_v + 1 : 0;
+      end
+    end
+  end
+
+  // Core edges from now to the one at which the ports first show a load
+  function automatic int cycles_to_load();
+    int frame_cycles;
+    int ahead;
+    frame_cycles = h_total * v_total;
+    ahead = (v_active * h_total + LOAD_CYCLE + 1) - (polarity_v * h_total + polarity_h);
+    return (ahead + frame_cycles) % frame_cycles + 1;
+  endfunction
+
+  // Core cycles that a commit needs ahead of the load at the ports: one
+  // access, the clk_reg cycle before it, the pipeline and a margin.
+  function automatic int commit_room();
+    return longest_access + int'($ceil(reg_step_ns / core_step_ns)) + LATENCY + 8;
+  endfunction
+
+  // IDLE TRANSITIONS
+  // A write while the timing is idle moves each sync at most once.
+  logic sync_watch = 1'b0;
+  logic watched_hsync = 1'b0;
+  logic watched_vsync = 1'b0;
+  int hsync_moves = 0;
+  int vsync_moves = 0;
+
+  always @(posedge clk_core) begin
+    if (sync_watch && out_hsync != watched_hsync) begin
+      hsync_moves++;
+      watched_hsync = out_hsync;
+    end
+    if (sync_watch && out_vsync != watched_vsync) begin
+      vsync_moves++;
+      watched_vsync = out_vsync;
+    end
+  end
+
+  task automatic idle_write(logic [7:0] address, logic [31:0] data);
+    logic old_hsync;
+    logic old_vsync;
+    old_hsync = hsync_polarity;
+    old_vsync = vsync_polarity;
+    watched_hsync = out_hsync;
+    watched_vsync = out_vsync;
+    hsync_moves = 0;
+    vsync_moves = 0;
+    sync_watch = 1'b1;
+    reg_write(address, data);
+    core_cycles(LATENCY + 8);
+    sync_watch = 1'b0;
+    if (hsync_moves != int'(hsync_polarity != old_hsync) || vsync_moves != int'(vsync_polarity != old_vsync))
+      fail($sformatf("idle write of %08h to 0x%02h moved out_hsync %0d and out_vsync %0d times, polarity %0b%0b to %0b%0b",
+                     data, address, hsync_moves, vsync_moves, old_hsync, old_vsync, hsync_polarity, vsync_polarity));
+    if (out_hsync != hsync_polarity || out_vsync != vsync_polarity)
+      fail($sformatf("idle syncs %0b%0b after a write of %08h to 0x%02h, expected %0b%0b",
+                     out_hsync, out_vsync, data, address, hsync_polarity, vsync_polarity));
+  endtask
+
+  task automatic write_polarity(logic hsync, logic vsync);
+    reg_write(HSYNC_START, {hsync, 15'(hsync_start)});
+    reg_write(VSYNC_START, {vsync, 15'(vsync_start)});
+  endtask
+
+  task automatic announce_load(logic open);
+    next_hsync = hsync_polarity;
+    next_vsync = vsync_polarity;
+    load_open = open;
+    loads_announced++;
+  endtask
+
+  // The ports show a load LATENCY cycles after the core makes it, and
+  // reg_ack follows the core's access by two clk_reg edges or more. A
+  // commit is therefore raised only with room for a whole access before the
+  // load at the ports, and otherwise after that load, so that the load
+  // which takes it is known when reg_ack returns.
+  task automatic commit_load(logic open);
+    int points;
+    if (polarity_locked) begin
+      core_cycles(1);
+      if (cycles_to_load() < commit_room()) begin
+        core_cycles(cycles_to_load() + 2);
+        if (cycles_to_load() < commit_room())
+          give_up($sformatf("frame of %0d cycles too short for a commit of %0d cycles",
+                            h_total * v_total, commit_room()));
+      end
+    end
+    points = load_points;
+    reg_write(CTRL, 32'h3);
+    if (polarity_locked && (load_points != points || cycles_to_load() <= LATENCY + 4))
+      fail($sformatf("commit acknowledged %0d cycles ahead of the load at the ports", cycles_to_load()));
+    announce_load(open);
+  endtask
+
+  task automatic wait_loads();
+    int waited = 0;
+    while (loads_taken != loads_announced) begin
+      core_cycles(1);
+      if (++waited > 4 * h_total * v_total)
+        give_up("configuration load not seen at the ports");
+    end
+    core_cycles(2);
+  endtask
+
+  task automatic wait_position(int line, int column);
+    int waited = 0;
+    while (!(polarity_locked && polarity_v == line && polarity_h == column)) begin
+      core_cycles(1);
+      if (++waited > 4 * h_total * v_total)
+        give_up($sformatf("ports never reach line %0d cycle %0d", line, column));
+    end
+  endtask
+
+  task automatic run_polarity();
+    quiet_check = 1'b0;
+    polarity_arm = 1'b1;
+    reg_write(CTRL, 32'h1);
+  endtask
+
+  task automatic stop_polarity();
+    polarity_arm = 1'b0;
+    reg_write(CTRL, 32'h0);
+    core_cycles(LATENCY + 24);
+    quiet_check = 1'b1;
+  endtask
+
+  // One write of HSYNC_START that inverts its polarity bit while a commit
+  // waits. One low phase of clk_reg is stretched so that the clk_reg edge
+  // that registers the request comes a fraction of a core cycle after the
+  // core edge that lies `ahead` edges before the load at the ports. The
+  // edges between the two are then counted, whatever the clock periods.
+  task automatic sweep_write(int ahead, real fraction, output logic taken, output int counted);
+    realtime load_ns;
+    realtime target_ns;
+    realtime fall_ns;
+    realtime rise_ns;
+    longint unsigned raise_cycle;
+    logic [31:0] ignored;
+    wait_position(0, 0);
+    commit_load(1'b1);
+    core_cycles(1);
+    load_ns = core_edge_ns + core_step_ns * cycles_to_load();
+    target_ns = load_ns - (ahead + fraction) * core_step_ns;
+
+    // clk_reg edge to move
+    fall_ns = reg_fall_ns;
+    while (fall_ns < $realtime + reg_step_ns / 8)
+      fall_ns += reg_step_ns;
+    rise_ns = reg_edge_ns;
+    while (rise_ns < fall_ns)
+      rise_ns += reg_step_ns;
+    if (rise_ns > target_ns)
+      give_up($sformatf("no clk_reg edge left for a write %0d cycles ahead of the load at the ports", ahead));
+    while (rise_ns + reg_step_ns <= target_ns)
+      rise_ns += reg_step_ns;
+    reg_slip_ns = target_ns - rise_ns;
+
+    #(target_ns - reg_step_ns / 4 - $realtime);
+    raise_request(1'b1, HSYNC_START, {!hsync_polarity, 15'(hsync_start)});
+    @(posedge clk_reg);
+    raise_cycle = cycle;
+    if ($realtime < target_ns - 0.01 || $realtime > target_ns + 0.01)
+      give_up($sformatf("clk_reg edge for the polarity write at %0.3f ns, planned %0.3f ns", $realtime, target_ns));
+    finish_request(ignored);
+    wait_loads();
+    if (loaded_ns < load_ns - 0.01 || loaded_ns > load_ns + 0.01)
+      fail($sformatf("load at the ports at %0.3f ns, predicted %0.3f ns", loaded_ns, load_ns));
+    counted = int'(loaded_cycle - raise_cycle);
+    taken = loaded_hsync == hsync_polarity;
+  endtask
+
+  task automatic test_polarity();
+    logic taken;
+    int ahead;
+    int counted;
+    int waited_most;
+    int loaded_least;
+    int steps;
+    string outcome;
+    logic [1:0] frame_polarity [3] = '{2'b01, 2'b00, 2'b11};
+
+    // READ-BACK AND IDLE LEVELS
+    reg_expect(HSYNC_START, 4, "after reset");
+    reg_expect(VSYNC_START, 2164, "after reset");
+    idle_write(HSYNC_START, 32'hFFFF_FFFF);
+    reg_expect(HSYNC_START, 32'h87FF, "after writing ones");
+    idle_write(VSYNC_START, 32'hFFFF_FFFF);
+    reg_expect(VSYNC_START, 32'h8FFF, "after writing ones");
+    idle_write(HSYNC_START, 32'hFFFF_7FFF);
+    reg_expect(HSYNC_START, 32'h07FF, "with bit 15 clear");
+    idle_write(VSYNC_START, 32'h0000_8000);
+    reg_expect(VSYNC_START, 32'h8000, "with bit 15 alone");
+    idle_write(VSYNC_START, 32'hFFFF_7FFF);
+    reg_expect(VSYNC_START, 32'h0FFF, "with bit 15 clear");
+    idle_write(HSYNC_START, 32'h0000_8000);
+    reg_expect(HSYNC_START, 32'h8000, "with bit 15 alone");
+    reg_write(HSYNC_END, 32'hFFFF_FFFF);
+    reg_expect(HSYNC_END, 32'h7FF, "after writing ones");
+    reg_write(VSYNC_END, 32'hFFFF_FFFF);
+    reg_expect(VSYNC_END, 32'hFFF, "after writing ones");
+    idle_write(HSYNC_START, 32'h0000_0004);
+
+    // WHOLE FRAMES
+    // Frames start with hsync low-active, then each commit loads the next
+    // pair at the end of active video. Every frame repeats the same rows.
+    program_group(0);
+    send_rows(0, 1);
+    wait_stream();
+    idle_write(HSYNC_START, {1'b1, 15'(hsync_start)});
+    run_polarity();
+    for (int frame = 0; frame < 4; frame++) begin
+      wait_pixels(h_active, 4 * h_total * v_total);
+      if (frame < 3) begin
+        write_polarity(frame_polarity[frame][1], frame_polarity[frame][0]);
+        commit_load(1'b0);
+        if (frame == 0)
+          reg_expect(CTRL, 32'h3, "with the polarity change committed");
+      end
+      wait_pixels(pixels, 2 * h_total * v_total);
+      if (frame < 3) begin
+        wait_loads();
+        if (frame == 0)
+          reg_expect(CTRL, 32'h1, "after the load");
+        move_checker(0);
+      end
+    end
+
+    // IDLE
+    stop_polarity();
+    core_cycles(64);
+    idle_write(HSYNC_START, {1'b0, 15'(hsync_start)});
+    idle_write(VSYNC_START, {1'b0, 15'(vsync_start)});
+    idle_write(HSYNC_START, {1'b1, 15'(hsync_start)});
+
+    // RESETS WHILE IDLE
+    reg_cycles(1);
+    #(reg_step_ns * 0.4);
+    rst_reg_n = 1'b0;
+    reg_cycles(3);
+    #(reg_step_ns * 0.35);
+    rst_reg_n = 1'b1;
+    reg_expect(HSYNC_START, {1'b1, 15'(hsync_start)}, "after register port reset");
+    #3.3;
+    rst_test_n = 1'b0;
+    #107.9;
+    rst_test_n = 1'b1;
+    reg_expect(VSYNC_START, {1'b0, 15'(vsync_start)}, "after test clock reset");
+    core_cycles(LATENCY + 8);
+
+    // LOAD BOUNDARY
+    // A short frame, with a vertical sync in the load line, so that vsync
+    // inverts inside its pulse at each load. A line is longer than the room
+    // that a commit needs, so the frame follows the measured register
+    // access. Every polarity write is followed by a frame whose commit loads
+    // for certain.
+    check_on = 1'b0;
+    h_total = commit_room() + int'($ceil(reg_step_ns / core_step_ns)) + 32;
+    if (h_total < 64)
+      h_total = 64;
+    if (h_total > 2047)
+      give_up($sformatf("register access of %0d core cycles too long for a short frame", longest_access));
+    h_active = 32;
+    hsync_end = 26;
+    v_total = 4;
+    v_active = 2;
+    vsync_start = 2;
+    vsync_end = 3;
+    reg_write(H_ACTIVE, h_active);
+    reg_write(H_TOTAL, h_total);
+    reg_write(HSYNC_END, hsync_end);
+    reg_write(V_ACTIVE, v_active);
+    reg_write(V_TOTAL, v_total);
+    idle_write(VSYNC_START, {1'b0, 15'(vsync_start)});
+    reg_write(VSYNC_END, vsync_end);
+    $display("NOTE load boundary frames of %0d x %0d cycles, core %0.4f ns, clk_reg %0.4f ns, access %0d cycles",
+             h_total, v_total, core_step_ns, reg_step_ns, longest_access);
+    run_polarity();
+
+    // The search counts core edges between the clk_reg edge that registers
+    // the write and the load at the ports, and halves the bracket each frame.
+    waited_most = -(LATENCY + 8);
+    loaded_least = commit_room();
+    steps = 0;
+    while (steps < SWEEP_STEPS && (steps < 2 || loaded_least - waited_most > 1)) begin
+      if (steps == 0)
+        ahead = loaded_least;
+      else if (steps == 1)
+        ahead = waited_most;
+      else
+        ahead = (waited_most + loaded_least) / 2;
+      sweep_write(ahead, 0.25 * (1 + steps % 3), taken, counted);
+      outcome = taken ? "loads with it" : "waits for the next load";
+      $display("NOTE HSYNC_START write registered %0d core cycles ahead of the load at the ports %s", counted, outcome);
+      if (counted != ahead)
+        fail($sformatf("polarity write registered %0d core cycles ahead of the load, planned %0d", counted, ahead));
+      if (steps == 0 && !taken)
+        fail($sformatf("polarity written %0d core cycles ahead of the load at the ports missed it", counted));
+      if (steps == 1 && taken)
+        fail($sformatf("polarity written %0d core cycles after the load at the ports took effect there", -counted));
+      if (taken && counted <= waited_most || !taken && counted >= loaded_least)
+        fail($sformatf("polarity write %0d core cycles ahead of the load %s, against %0d (waited) and %0d (loaded)",
+                       counted, taken ? "loaded" : "waited", waited_most, loaded_least));
+      if (taken && counted < loaded_least)
+        loaded_least = counted;
+      if (!taken && counted > waited_most)
+        waited_most = counted;
+      wait_position(0, 0);
+      reg_write(VSYNC_START, {!vsync_polarity, 15'(vsync_start)});
+      commit_load(1'b0);
+      wait_loads();
+      steps++;
+    end
+    $display("NOTE polarity boundary: writes registered %0d core cycles or more ahead of the load at the ports load with it, %0d or fewer wait",
+             loaded_least, waited_most);
+    if (loaded_least - waited_most > 1)
+      fail($sformatf("no two polarity writes one core cycle apart across the load after %0d frames", steps));
+
+    // RESETS WHILE RUNNING
+    wait_position(0, 0);
+    write_polarity(1'b1, 1'b1);
+    commit_load(1'b0);
+    wait_loads();
+    reg_cycles(1);
+    #(reg_step_ns * 0.4);
+    rst_reg_n = 1'b0;
+    reg_cycles(3);
+    #(reg_step_ns * 0.35);
+    rst_reg_n = 1'b1;
+    reg_expect(HSYNC_START, {1'b1, 15'(hsync_start)}, "after register port reset");
+    #3.3;
+    rst_test_n = 1'b0;
+    #107.9;
+    rst_test_n = 1'b1;
+    reg_expect(VSYNC_START, {1'b1, 15'(vsync_start)}, "after test clock reset");
+    core_cycles(h_total * v_total);
+
+    // CORE RESET
+    polarity_arm = 1'b0;
+    @(posedge clk_core);
+    #(core_step_ns / 4);
+    rst_core_n = 1'b0;
+    #(core_step_ns / 8);
+    for (int count = 0; count < 8; count++) begin
+      if (out_hsync || out_vsync || out_de0 || out_de1 || out_de2 || out_de3)
+        fail($sformatf("out_hsync %0b, out_vsync %0b or out_de high in core reset", out_hsync, out_vsync));
+      core_cycles(1);
+    end
+    @(posedge clk_core);
+    #(core_step_ns / 2);
+    rst_core_n = 1'b1;
+    quiet_check = 1'b1;
+    reg_expect(HSYNC_START, 4, "after core reset");
+    reg_expect(VSYNC_START, 2164, "after core reset");
+    core_cycles(2 * LATENCY);
+    idle_write(HSYNC_START, 32'h0000_8004);
+    idle_write(VSYNC_START, 32'h0000_8874);
+    $display("NOTE %0d running cycles checked for out_de and both syncs, %0d loads", polarity_cycles, loads_taken);
+  endtask
+
   // MAIN
+  // A comma-separated list in +test runs its tests in turn, with every
+  // domain reset between them.
+  string segments [$];
+
+  task automatic split_tests();
+    int first = 0;
+    for (int position = 0; position <= test_name.len(); position++) begin
+      if (position == test_name.len() || test_name[position] == ",") begin
+        segments.push_back(test_name.substr(first, position - 1));
+        first = position + 1;
+      end
+    end
+  endtask
+
+  task automatic prepare(string name);
+    case_name = name == "polarity" ? POLARITY_CASE : name;
+    if (name != "shift" && name != "capture" && name != "bist_fault")
+      load_case();
+  endtask
+
+  task automatic restart();
+    monitor_arm = 1'b0;
+    polarity_arm = 1'b0;
+    quiet_check = 1'b0;
+    check_on = 1'b0;
+    source_end = 0;
+    #2;
+    rst_core_n = 1'b0;
+    rst_reg_n = 1'b0;
+    rst_test_n = 1'b0;
+    core_cycles(8);
+    rst_test_n = 1'b1;
+    @(negedge clk_reg);
+    rst_reg_n = 1'b1;
+    @(posedge clk_core);
+    #(core_step_ns / 2);
+    rst_core_n = 1'b1;
+    core_cycles(8);
+    move_stream(0);
+    move_checker(0);
+    quiet_check = 1'b1;
+    check_on = 1'b1;
+  endtask
+
   initial begin
     longint unsigned watchdog_ns;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", core_period_ns));
+    split_tests();
     if (test_name == "registers") begin
       reg_period_ns = 50.3;
       reg_offset_ns = 7.7;
@@ -1557,27 +2120,33 @@
       end
     join_none
 
-    if (test_name != "shift" && test_name != "capture" && test_name != "bist_fault")
-      load_case();
+    prepare(segments[0]);
     reset_all();
     check_on = 1'b1;
-    case (test_name)
-      "workload": test_workload();
-      "seams": test_seams();
-      "runahead": test_runahead();
-      "reconfig": test_reconfig();
-      "registers": test_registers();
-      "bist": test_bist();
-      "bist_fault": test_bist_fault();
-      "resets": test_resets();
-      "shift": test_shift();
-      "capture": test_capture();
-      "holds": test_holds();
-      "traffic": test_traffic();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    if (expect_index != pixels)
-      fail($sformatf("%0d of %0d pixels checked", expect_index, pixels));
+    foreach (segments[index]) begin
+      if (index > 0) begin
+        restart();
+        prepare(segments[index]);
+      end
+      case (segments[index])
+        "workload": test_workload();
+        "seams": test_seams();
+        "runahead": test_runahead();
+        "reconfig": test_reconfig();
+        "registers": test_registers();
+        "bist": test_bist();
+        "bist_fault": test_bist_fault();
+        "resets": test_resets();
+        "shift": test_shift();
+        "capture": test_capture();
+        "holds": test_holds();
+        "traffic": test_traffic();
+        "polarity": test_polarity();
+        default: fail($sformatf("unknown test %s", segments[index]));
+      endcase
+      if (expect_index != pixels)
+        fail($sformatf("%0d of %0d pixels checked in test %s", expect_index, pixels, segments[index]));
+    end
     finish_run();
   end
 
