`timescale 1ns / 10ps

module xcheck_tb;

  localparam real REG_PERIOD_NS = 50.0;
  localparam real TEST_PERIOD_NS = 10.0;
  localparam int  REG_TIMEOUT = 200;
  localparam int  RUN_CYCLES = 600;           // core cycles with RUN set, over a frame of 512

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_test = 1'b0;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        rst_test_n;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  wire         src_ready;
  wire  [7:0]  scan_out;
  wire         scan_phase0;
  wire  [3:0]  out_de;
  wire         out_hsync;
  wire         out_vsync;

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
    .scan_out   (scan_out),
    .scan_phase0 (scan_phase0),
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
    .out_de0    (out_de[0]),
    .out_rgb1   (),
    .out_de1    (out_de[1]),
    .out_rgb2   (),
    .out_de2    (out_de[2]),
    .out_rgb3   (),
    .out_de3    (out_de[3]),
    .out_hsync  (out_hsync),
    .out_vsync  (out_vsync)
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
      $display("FAIL xcheck: core period %0.4f ns", core_period_ns);
      $finish;
    end else begin
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  always #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  always #(TEST_PERIOD_NS / 2.0) clk_test = ~clk_test;

  int errors = 0;
  int checks = 0;
  int de_cycles = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // CONTROL OUTPUTS
  wire [15:0] control = {src_ready, out_de, out_hsync, out_vsync, scan_phase0, scan_out};

  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      if ($isunknown(control))
        fail($sformatf("src_ready %b, out_de3..0 %b, out_hsync %b, out_vsync %b, scan_phase0 %b, scan_out %b",
                       control[15], control[14:11], control[10], control[9], control[8], control[7:0]));
      if (out_de[0] === 1'b1)
        de_cycles++;
    end
  end

  always @(negedge clk_reg) begin
    if (checking && $isunknown(reg_ack))
      fail($sformatf("reg_ack %b", reg_ack));
  end

  // REGISTER PORT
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
        break;
      end
    end
    value = reg_rdata;
    if (!write && $isunknown(reg_rdata))
      fail($sformatf("reg_rdata %h for register 0x%02h", reg_rdata, address));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack of register 0x%02h stays high", address));
        break;
      end
    end
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  // SHORT FRAME
  // 64 x 8 cycles with four active lines of 32 cycles.
  logic [7:0]  frame_address [6] = '{8'h20, 8'h21, 8'h24, 8'h25, 8'h26, 8'h27};
  logic [31:0] frame_value [6] = '{64, 32, 8, 4, 5, 6};

  initial begin
    logic [31:0] value;

    // RESET
    // Every register starts unknown. The resets are unknown too until they
    // are asserted together, and are released in the order reg, core, test.
    #(REG_PERIOD_NS);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_test_n = 1'b0;
    #(2 * REG_PERIOD_NS);
    @(negedge clk_reg) rst_reg_n = 1'b1;
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_test) rst_test_n = 1'b1;
    checking = 1'b1;

    // SHORT FRAME AND RUN
    for (int i = 0; i < 6; i++)
      reg_write(frame_address[i], frame_value[i]);
    reg_write(CTRL, 32'h1);
    repeat (RUN_CYCLES) @(negedge clk_core);
    reg_access(1'b0, ID, 32'h0, value);
    if (value !== 32'h4D56_4931)
      fail($sformatf("ID reads %08h", value));
    repeat (16) @(negedge clk_core);

    $display("FIGURE xcheck_core_cycles %0d", checks);
    $display("FIGURE xcheck_de_cycles %0d", de_cycles);
    if (de_cycles == 0)
      fail("out_de0 never rose, so the frame did not run");
    if (errors == 0)
      $display("PASS xcheck: no control output unknown in %0d core cycles after reset, reg_rdata known", checks);
    else
      $display("FAIL xcheck: %0d errors", errors);
    $finish;
  end

endmodule
