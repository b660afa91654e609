`timescale 1ns / 10ps

module bist_tb;

  localparam real REG_PERIOD_NS = 50.0;
  localparam real TEST_PERIOD_NS = 10.0;
  localparam int  REG_TIMEOUT = 200;          // register clock cycles for one handshake phase
  localparam int  BIST_TIMEOUT = 2000;        // status polls, about 6,000 core cycles each way

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] BIST_CTRL = 8'h05;
  localparam logic [7:0] BIST_FAIL = 8'h06;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_test = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        rst_test_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  wire         src_ready;

  mvi_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .clk_test   (clk_test),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .rst_test_n (rst_test_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (),
    .scan_phase0 (),
    .src_valid  (1'b0),
    .src_ready  (src_ready),
    .src_data   (64'h0),
    .src_view   (6'd0),
    .src_col    (10'd0),
    .src_buf    (1'b0),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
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

`ifdef SDF_ANNOTATE
  `include "sdf_annotate.svh"
`endif

  // CORE CLOCK
  // +period_ns sets the core period, 8.4595 ns by default. A period that is
  // not positive is refused, since the clock would toggle in zero time.
  real core_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.4595;
    if (!(core_period_ns > 0.0)) begin
      $display("FAIL bist: core period %0.4f ns", core_period_ns);
      $finish;
    end else begin
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  always #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  always #(TEST_PERIOD_NS / 2.0) clk_test = ~clk_test;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish(string summary);
    if (errors == 0)
      $display("PASS bist: %s", summary);
    else
      $display("FAIL bist: %0d errors", errors);
    $finish;
  endtask

  // REGISTER PORT
  // Four-phase handshake, with the requester working on falling clk_reg edges.
  task automatic reg_access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    int waited;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for register 0x%02h", address));
        finish("");
      end
    end
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack of register 0x%02h stays high", address));
        finish("");
      end
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] want_fail;
    int          polls;
    realtime     started;

    if (!$value$plusargs("bist_fail=%h", want_fail))
      want_fail = '0;

    // RESET
    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_test_n = 1'b1;
    repeat (4) @(negedge clk_reg);

    reg_read(ID, value);
    if (value !== 32'h4D56_4931)
      fail($sformatf("ID reads %08h", value));

    // RUN
    started = $realtime;
    reg_write(BIST_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(STATUS, status);
      if (++polls > BIST_TIMEOUT) begin
        fail($sformatf("BIST not done after %0d status reads, STATUS %08h", polls, status));
        finish("");
      end
    end while (status[5] !== 1'b1);
    $display("FIGURE bist_run_us %0.1f", ($realtime - started) / 1000.0);
    $display("NOTE STATUS %08h after %0d reads", status, polls);

    // RESULT
    reg_read(BIST_FAIL, value);
    $display("NOTE BIST_FAIL %04h, expected %04h", value[15:0], want_fail);
    if (value !== {16'h0, want_fail})
      fail($sformatf("BIST_FAIL reads %08h, expected %08h", value, {16'h0, want_fail}));
    if (status[4] !== 1'b0)
      fail("STATUS shows the BIST busy after done");
    if (status[6] !== (want_fail == 0))
      fail($sformatf("STATUS passed bit %b with BIST_FAIL %04h expected", status[6], want_fail));
    if (status[3:0] !== 4'h0)
      fail($sformatf("STATUS configuration error bits %b", status[3:0]));
    finish($sformatf("March C- done, BIST_FAIL %04h as expected", value[15:0]));
  end

endmodule
