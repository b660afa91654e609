// Test clock divider with staggered shift phases, aligned capture phases and the clock selects.
module test_clocking
  import mvi_pkg::*;
(
  input  logic               clk_core,
  input  logic               clk_reg,
  input  logic               clk_test,
  input  logic               rst_test_n,
  input  logic               test_mode,
  input  logic               scan_en,
  output logic               core_clk,
  output logic               reg_clk,
  output logic [REGIONS-1:0] region_clk,
  output logic               scan_shift
);

  // DIVIDER RESET
  // The divider is not scanned, so its reset release stays synchronous in test mode too.
  logic test_rst_n;

  reset_sync u_test_reset_sync (
    .clk        (clk_test),
    .rst_n      (rst_test_n),
    .test_mode  (1'b0),
    .rst_sync_n (test_rst_n)
  );

  // SCAN ENABLE
  logic scan_en_sync;

  sync_cell u_scan_en_sync (
    .clk   (clk_test),
    .rst_n (test_rst_n),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  // DIVIDER
  logic [1:0] count;
  logic [1:0] count_next;

  assign count_next = count + 2'd1;

  always_ff @(posedge clk_test or negedge test_rst_n) begin
    if (!test_rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // CHANGE DETECTION
  // An edge of scan_en is kept until it is served, so that a change that
  // comes back during the quiet period of the previous one still gives its
  // round of edges. A level that differs from the alignment is a change too,
  // so the alignment always returns to the scan_en level.
  logic scan_en_last;
  logic staggered;                 // current alignment, high in shift
  logic scan_en_edge;
  logic change_waiting;
  logic change;
  logic change_served;

  assign scan_en_edge = scan_en_sync != scan_en_last;
  assign change = change_waiting || scan_en_edge || (scan_en_sync != staggered);

  always_ff @(posedge clk_test or negedge test_rst_n) begin
    if (!test_rst_n) begin
      scan_en_last <= 1'b0;
      change_waiting <= 1'b0;
    end else begin
      scan_en_last <= scan_en_sync;
      change_waiting <= (change_waiting || scan_en_edge) && !change_served;
    end
  end

  // SEQUENCER
  // Decisions are taken once per 40 ns, at the edge that makes the count 2.
  // The phase enables take a new run state over the next four edges in phase
  // order, so a stop or a start always covers whole rounds of phases 0 to 3.
  // A change stops the phases, waits one tick with all of them low and
  // restarts them in the other alignment. The first start after reset takes
  // the alignment from the scan_en level instead.
  logic       tick;
  logic       running;
  logic       started;
  logic       restart;
  logic       quiet_tick;          // second tick of the stop

  assign tick = count_next == 2'd2;
  assign restart = tick && !running && quiet_tick;
  assign change_served = (tick && running && change) || (restart && !started);

  always_ff @(posedge clk_test or negedge test_rst_n) begin
    if (!test_rst_n) begin
      running <= 1'b0;
      started <= 1'b0;
      quiet_tick <= 1'b0;
      staggered <= 1'b0;
    end else if (tick) begin
      if (running) begin
        if (change) begin
          running <= 1'b0;
          quiet_tick <= 1'b0;
        end
      end else if (quiet_tick) begin
        running <= 1'b1;
        started <= 1'b1;
        staggered <= started ? !staggered : scan_en_sync;
      end else begin
        quiet_tick <= 1'b1;
      end
    end
  end

  // PHASES
  // Phase p rises at count p in shift and at count 0 in capture, and stays
  // high for two counts. Its enable changes only at the edge before its rising
  // edge, where the phase is low on both sides, so no pulse is cut short.
  logic [REGIONS-1:0] phase_enable;
  logic [REGIONS-1:0] phase_q;

  for (genvar p = 0; p < REGIONS; p++) begin : gen_phase
    logic [1:0] rise_count;
    logic       high_next;
    logic       enable_edge;

    assign rise_count = staggered ? 2'(p) : 2'd0;
    assign high_next = (count_next == rise_count) || (count_next == rise_count + 2'd1);
    assign enable_edge = count_next == rise_count - 2'd1;

    always_ff @(posedge clk_test or negedge test_rst_n) begin
      if (!test_rst_n) begin
        phase_enable[p] <= 1'b0;
        phase_q[p] <= 1'b0;
      end else begin
        if (enable_edge) begin
          phase_enable[p] <= running;
        end
        phase_q[p] <= phase_enable[p] && high_next;
      end
    end
  end

  // SCAN ENABLE TO THE REGISTERS
  // The registers take the alignment, not the scan_en port. The alignment
  // changes only at a restart, while every phase is low, so the last round
  // of staggered edges after a change still shifts and the first aligned
  // round captures.
  assign scan_shift = test_mode && staggered;

  // CLOCK SELECTS
  clock_mux u_core_clock_mux (
    .func_clk    (clk_core),
    .test_clk    (phase_q[0]),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  clock_mux u_reg_clock_mux (
    .func_clk    (clk_reg),
    .test_clk    (phase_q[0]),
    .select_test (test_mode),
    .clk_out     (reg_clk)
  );

  clock_mux u_region0_clock_mux (
    .func_clk    (clk_core),
    .test_clk    (phase_q[0]),
    .select_test (test_mode),
    .clk_out     (region_clk[0])
  );

  clock_mux u_region1_clock_mux (
    .func_clk    (clk_core),
    .test_clk    (phase_q[1]),
    .select_test (test_mode),
    .clk_out     (region_clk[1])
  );

  clock_mux u_region2_clock_mux (
    .func_clk    (clk_core),
    .test_clk    (phase_q[2]),
    .select_test (test_mode),
    .clk_out     (region_clk[2])
  );

  clock_mux u_region3_clock_mux (
    .func_clk    (clk_core),
    .test_clk    (phase_q[3]),
    .select_test (test_mode),
    .clk_out     (region_clk[3])
  );

endmodule
