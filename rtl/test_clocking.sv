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
  output logic               scan_shift,
  output logic               scan_phase0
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

  // SCAN ENABLE EDGES
  // Each edge of scan_en is kept until the sequencer serves it, so that a
  // short period of either level is not lost while a change is in progress.
  logic scan_en_last;
  logic scan_en_rise;
  logic scan_en_fall;
  logic rise_waiting;
  logic fall_waiting;
  logic rise_seen;
  logic fall_seen;
  logic rise_served;
  logic fall_served;

  assign scan_en_rise = scan_en_sync && !scan_en_last;
  assign scan_en_fall = !scan_en_sync && scan_en_last;
  assign rise_seen = rise_waiting || scan_en_rise;
  assign fall_seen = fall_waiting || scan_en_fall;

  always_ff @(posedge clk_test or negedge test_rst_n) begin
    if (!test_rst_n) begin
      scan_en_last <= 1'b0;
      rise_waiting <= 1'b0;
      fall_waiting <= 1'b0;
    end else begin
      scan_en_last <= scan_en_sync;
      rise_waiting <= rise_seen && !rise_served;
      fall_waiting <= fall_seen && !fall_served;
    end
  end

  // SEQUENCER
  // Decisions are taken once per 40 ns, at the edge that makes the count 2.
  // The phase enables take a new run state over the next four edges in phase
  // order, so a stop or a start always covers whole rounds of phases 0 to 3.
  // Shift runs from a rise of scan_en until a fall has been seen. The stop
  // is followed by one quiet tick and a single aligned round, and the phases
  // then stay low until the next rise.
  logic tick;
  logic running;
  logic staggered;                 // current alignment, high in shift
  logic quiet;                     // every phase low for a full tick

  assign tick = count_next == 2'd2;
  assign rise_served = tick && !running && quiet && !staggered && rise_seen;
  assign fall_served = tick && running && staggered && fall_seen;

  always_ff @(posedge clk_test or negedge test_rst_n) begin
    if (!test_rst_n) begin
      running <= 1'b0;
      staggered <= 1'b0;
      quiet <= 1'b1;
    end else if (tick) begin
      if (running) begin
        if (!staggered) begin
          running <= 1'b0;
          quiet <= 1'b1;
        end else if (fall_seen) begin
          running <= 1'b0;
          quiet <= 1'b0;
        end
      end else if (!quiet) begin
        quiet <= 1'b1;
      end else if (staggered) begin
        running <= 1'b1;
        staggered <= 1'b0;
      end else if (rise_seen) begin
        running <= 1'b1;
        staggered <= 1'b1;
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
  // of staggered edges after a change still shifts and the aligned round
  // captures.
  assign scan_shift = test_mode && staggered;

  // PHASE 0 MARKER
  // High for the clk_test cycle that begins with a rising edge of shift
  // phase 0, so that a tester can align scan_in and scan_en to the divider.
  always_ff @(posedge clk_test or negedge test_rst_n) begin
    if (!test_rst_n) begin
      scan_phase0 <= 1'b0;
    end else begin
      scan_phase0 <= test_mode && staggered && phase_enable[0] && (count_next == 2'd0);
    end
  end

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
