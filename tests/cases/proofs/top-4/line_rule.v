// Line rule at the partition's inputs, from the panel timing and the partition's input register.
module line_rule (
  input         clk,
  input         rst_n,
  input         run,
  input         commit,
  input  [10:0] h_total_next,
  input  [10:0] h_active_next,
  input  [11:0] v_total,
  input  [11:0] v_active
);

  wire        cfg_load;
  wire        tim_de;
  wire        tim_line;
  wire        de;
  wire        line;
  wire [10:0] h;
  wire        active;
  wire [10:0] h_start;
  wire        load_pending;

  // SHADOW SETTINGS
  // The shadows load at a committed configuration load and in every cycle
  // while stopped. Their reset values are those of the register file.
  reg  [10:0] h_total;
  reg  [10:0] h_active;
  wire        shadow_load = (cfg_load && commit) || !run;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      h_total <= 11'd1064;
      h_active <= 11'd1024;
    end else if (shadow_load) begin
      h_total <= h_total_next;
      h_active <= h_active_next;
    end

  always @*
    assume ({1'b0, h_total_next} >= {1'b0, h_active_next} + 12'd32);

  panel_timing u_timing (
    .clk (clk), .rst_n (rst_n), .run (run), .h_total (h_total), .h_active (h_active),
    .v_total (v_total), .v_active (v_active), .tim_de (tim_de), .tim_line (tim_line),
    .cfg_load (cfg_load), .h (h), .active (active), .h_start (h_start), .load_pending (load_pending)
  );

  region_input u_input (
    .clk (clk), .rst_n (rst_n), .tim_de (tim_de), .tim_line (tim_line), .de (de), .line (line)
  );

  // LINE RULE
  reg de_last;
  reg line_last;
  reg line_armed;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      de_last <= 1'b0;
      line_last <= 1'b0;
      line_armed <= 1'b1;
    end else begin
      de_last <= de;
      line_last <= line;
      if (de)
        line_armed <= 1'b0;
      else if (line_last)
        line_armed <= 1'b1;
    end

  always @*
    if (rst_n && de && !de_last)
      assert (line_armed);

  // LINE INVARIANTS
  // In an active line the pulse of h = 0 passes tim_line, line and line_last
  // while de is still low, so line_armed is set from h = 4 until de rises
  // at h = h_start + 2. A configuration load can fall at h = 0 of an active
  // line, so h_start is stable only from h = 2.
  reg started;
  reg shadow_changed;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      started <= 1'b0;
      shadow_changed <= 1'b0;
    end else begin
      started <= 1'b1;
      shadow_changed <= shadow_load;
    end

  wire [11:0] h_wide = {1'b0, h};
  wire [11:0] h_start_wide = {1'b0, h_start};

  always @*
    if (rst_n) begin
      assert ({1'b0, h_total} >= {1'b0, h_active} + 12'd32);
      if (started && !shadow_changed)
        assert (h_start == h_total - h_active);
      if (active)
        assert (h_start >= 11'd32);
      if (load_pending)
        assert (!active && h <= 11'd31);
      if (cfg_load)
        assert ((!active && h == 11'd32) || h == 11'd0);
      if (active && h >= 11'd2)
        assert (!shadow_changed && started);
      if (active && h >= 11'd1 && h_wide <= h_start_wide)
        assert (!tim_de);
      if (active && h >= 11'd2 && h_wide <= h_start_wide + 12'd1)
        assert (!de);
      if (active && h == 11'd1)
        assert (tim_line);
      if (active && h == 11'd2)
        assert (line);
      if (active && h == 11'd3)
        assert (line_last);
      if (active && h >= 11'd4 && h_wide <= h_start_wide + 12'd2)
        assert (line_armed);
    end

  initial assume (!rst_n);

endmodule
