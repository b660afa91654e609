// BIST controller of the top and one partition from its input registers to its outputs, with bank 1 behind its macro.
module bist_path (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          bist_start,
  input  [11:0]  other_fail,      // partitions 0, 1 and 3
  input          tim_de,
  input          tim_hsync,
  input          tim_vsync,
  input          tim_line,
  input          tim_frame,
  input          req_valid,
  input  [59:0]  req_word,
  input  [5:0]   req_half,
  input          req_buf,
  input  [18:0]  req_tag,
  input  [3:0]   write_valid,
  input  [35:0]  write_addr,
  input          write_urgent,
  input  [63:0]  write_word,
  input  [1:0]   write_mask,
  input  [63:0]  contents,
  input  [191:0] other_rdata,     // banks 0, 2 and 3
  output [29:0]  out_rgb,
  output         out_de,
  output         out_hsync,
  output         out_vsync,
  output         sts_miss,
  output [3:0]   write_take,
  output         bist_busy,
  output         bist_done,
  output         bist_pass,
  output [15:0]  bist_fail_status,
  output [63:0]  read_seen,
  output [63:0]  word_seen,
  output [359:0] operand_seen,
  output [59:0]  ret_seen,
  output [86:0]  sum_seen
);

  // BIST CONTROLLER
  wire         bist_en;
  wire         bist_we;
  wire         bist_re;
  wire [8:0]   bist_addr;
  wire         bist_data;
  wire         bist_clear;
  wire [3:0]   bist_fail;
  wire [1:0]   state;
  wire [2:0]   element;
  wire [8:0]   address;
  wire         second;
  wire [4:0]   drain_count;

  mbist_ctrl u_mbist (
    .clk (clk), .rst_n (rst_n), .start (bist_start), .bist_en (bist_en), .bist_we (bist_we),
    .bist_re (bist_re), .bist_addr (bist_addr), .bist_data (bist_data), .bist_clear (bist_clear),
    .bist_fail ({other_fail[11:4], bist_fail, other_fail[3:0]}), .busy (bist_busy), .done (bist_done),
    .pass (bist_pass), .fail (bist_fail_status), .state (state), .element (element), .address (address),
    .second (second), .drain_count (drain_count)
  );

  // PARTITION INPUT REGISTERS
  wire         de;
  wire         hsync;
  wire         vsync;
  wire         line;
  wire         frame;
  wire         bist_en_q;
  wire         bist_we_q;
  wire         bist_re_q;
  wire [8:0]   bist_addr_q;
  wire         bist_data_q;
  wire         bist_clear_q;

  region_input u_input (
    .clk (clk), .rst_n (rst_n), .wr_valid (1'b0), .wr_data (64'd0), .wr_view (6'd0), .wr_col (10'd0),
    .wr_buf (1'b0), .write_ready (1'b0), .cfg_views (7'd0), .cfg_pitch (17'd0), .cfg_slant (22'd0),
    .cfg_scale (17'd0), .cfg_width (11'd0), .cfg_first_col (11'd0), .cfg_phase (22'd0),
    .tim_de (tim_de), .tim_hsync (tim_hsync), .tim_vsync (tim_vsync), .tim_line (tim_line),
    .tim_frame (tim_frame), .tim_rdbuf (1'b0), .tim_hold (2'd0), .de (de), .hsync (hsync), .vsync (vsync),
    .line (line), .frame (frame), .bist_en (bist_en), .bist_we (bist_we), .bist_re (bist_re),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_clear (bist_clear), .bist_en_q (bist_en_q),
    .bist_we_q (bist_we_q), .bist_re_q (bist_re_q), .bist_addr_q (bist_addr_q), .bist_data_q (bist_data_q),
    .bist_clear_q (bist_clear_q)
  );

  // WINDOW AND ARBITER
  wire [3:0]   issue_valid;
  wire [35:0]  issue_addr;
  wire [3:0]   access_valid;
  wire [35:0]  access_addr;
  wire [3:0]   last_valid;
  wire [35:0]  last_addr;
  wire [31:0]  request;
  wire [287:0] request_addr;
  wire [31:0]  grant;
  wire [3:0]   mem_enable;
  wire [3:0]   mem_write;
  wire [35:0]  mem_addr;
  wire [41:0]  capture_half;
  wire [83:0]  capture_bank;
  wire [419:0] capture_data;
  wire         ret_valid;
  wire [59:0]  ret_operand;
  wire         ret_missing;
  wire [18:0]  ret_tag;
  wire [359:0] operand_data;
  wire [35:0]  operand_done;
  wire [41:0]  operand_capture;

  gather_window u_window (
    .clk (clk), .rst_n (rst_n), .req_valid (req_valid), .req_word (req_word), .req_half (req_half),
    .req_buf (req_buf), .req_tag (req_tag), .issue_valid (issue_valid), .issue_addr (issue_addr),
    .access_valid (access_valid), .access_addr (access_addr), .last_valid (last_valid), .last_addr (last_addr),
    .request (request), .request_addr (request_addr), .grant (grant), .capture_half (capture_half),
    .capture_bank (capture_bank), .capture_data (capture_data), .ret_valid (ret_valid),
    .ret_operand (ret_operand), .ret_missing (ret_missing), .ret_tag (ret_tag),
    .operand_data (operand_data), .operand_done (operand_done), .operand_capture (operand_capture)
  );

  bank_arbiter u_arbiter (
    .clk (clk), .rst_n (rst_n), .request (request), .request_addr (request_addr), .grant (grant),
    .write_valid (write_valid), .write_addr (write_addr), .write_take (write_take),
    .write_urgent (write_urgent), .line_start (line || frame), .bist_en (bist_en_q),
    .mem_enable (mem_enable), .mem_write (mem_write), .mem_addr (mem_addr),
    .issue_valid (issue_valid), .issue_addr (issue_addr), .access_valid (access_valid),
    .access_addr (access_addr), .last_valid (last_valid), .last_addr (last_addr)
  );

  // READ REGISTERS AND COLLAR
  wire [63:0]  bank_rdata;
  wire [255:0] bank_word;
  wire [63:0]  word;
  wire         macro_bist_en;
  wire         macro_bist_enable;
  wire         macro_bist_write;
  wire [8:0]   macro_bist_addr;
  wire [63:0]  macro_bist_wdata;
  wire         bist_read;
  wire         check;

  read_crossbar u_crossbar (
    .clk (clk), .rst_n (rst_n), .test_enable (scan_en),
    .bank_rdata ({other_rdata[191:64], bank_rdata, other_rdata[63:0]}),
    .load (access_valid | {4{bist_read}}), .bank_word (bank_word), .capture_half (capture_half),
    .capture_bank (capture_bank), .capture_data (capture_data), .\g_bank[1].word (word)
  );

  bist_collar u_bist (
    .clk (clk), .rst_n (rst_n), .bist_en (bist_en_q), .bist_we (bist_we_q), .bist_re (bist_re_q),
    .bist_addr (bist_addr_q), .bist_data (bist_data_q), .bist_clear (bist_clear_q),
    .macro_bist_en (macro_bist_en), .macro_enable (macro_bist_enable), .macro_write (macro_bist_write),
    .macro_addr (macro_bist_addr), .macro_wdata (macro_bist_wdata), .bist_read (bist_read),
    .bank_word (bank_word), .bist_fail (bist_fail), .check (check)
  );

  // BANK 1
  wire         shift = scan_en;
  wire [3:0]   bank_enable = mem_enable & ~{4{shift}};
  wire         bank_bist_enable = macro_bist_enable && !shift;
  wire [63:0]  read_data;

  sram_512x64 u_bank1 (
    .clk (clk), .enable (bank_enable[1]), .write (mem_write[1]), .addr (mem_addr[17:9]),
    .wdata (write_word), .whalf (write_mask), .rdata (bank_rdata), .bist_en (macro_bist_en),
    .bist_enable (bank_bist_enable), .bist_write (macro_bist_write), .bist_addr (macro_bist_addr),
    .bist_wdata (macro_bist_wdata), .\u_macro.contents (contents), .\u_macro.read_data (read_data)
  );

  // BLEND AND OUTPUT REGISTERS
  wire [18:0]  blend_tag = {ret_tag[18] | bist_en_q, ret_tag[17:0]};
  wire         blend_valid;
  wire [29:0]  blend_pixel;
  wire         blend_miss;
  wire         black;
  wire [38:0]  low_sum;
  wire [47:0]  high_sum;

  blend_unit u_blend (
    .clk (clk), .rst_n (rst_n), .ret_valid (ret_valid), .ret_operand (ret_operand),
    .ret_missing (ret_missing), .ret_tag (blend_tag), .pixel_valid (blend_valid), .pixel (blend_pixel),
    .miss (blend_miss), .black_1 (black), .low_sum (low_sum), .high_sum (high_sum)
  );

  region_output u_output (
    .clk (clk), .rst_n (rst_n), .pixel_valid (blend_valid), .pixel (blend_pixel), .miss (blend_miss),
    .de (de), .hsync (hsync), .vsync (vsync), .out_rgb (out_rgb), .out_de (out_de),
    .out_hsync (out_hsync), .out_vsync (out_vsync), .sts_miss (sts_miss)
  );

  // STALE MACRO OUTPUT
  // The mutated macro alone puts the word of a BIST write on its output, so
  // the two copies can differ there from a BIST write until the next read.
  // The output is not reset, and its start value is free in each copy.
  wire bist_write_done = macro_bist_en && bank_bist_enable && macro_bist_write;
  wire read_done = macro_bist_en ? bank_bist_enable && !macro_bist_write : bank_enable[1] && !mem_write[1];
  reg  stale = 1'b1;

  always @(posedge clk)
    if (bist_write_done)
      stale <= 1'b1;
    else if (read_done)
      stale <= 1'b0;

  // A functional read issued while the macro has its BIST port selected is
  // dropped, and the read register then loads whatever the macro output holds.
  wire load = access_valid[1] || bist_read;
  reg  dropped;
  reg  word_stale;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dropped <= 1'b0;
      word_stale <= 1'b0;
    end else begin
      dropped <= issue_valid[1] && macro_bist_en;
      if (load)
        word_stale <= stale;
    end

  // STALE OPERANDS
  // An operand is marked when it captures a component of bank 1 while the read
  // register holds a stale word. The marks follow the operand registers.
  wire [41:0] from_bank1;
  reg  [35:0] taint;              // ages 1 to 6
  reg  [5:0]  ret_taint;

  genvar age, operand;
  generate
    for (age = 0; age < 7; age = age + 1) begin : g_age
      for (operand = 0; operand < 6; operand = operand + 1) begin : g_operand
        assign from_bank1[6*age+operand] = capture_bank[2*(6*age+operand) +: 2] == 2'd1;
      end
    end
  endgenerate

  integer i, a;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      taint <= 36'd0;
      ret_taint <= 6'd0;
    end else begin
      for (i = 0; i < 6; i = i + 1) begin
        taint[i] <= from_bank1[i] && word_stale;
        for (a = 1; a < 6; a = a + 1)
          taint[6*a+i] <= operand_capture[6*a+i] ? from_bank1[6*a+i] && word_stale : taint[6*a-6+i];
        ret_taint[i] <= operand_capture[36+i] ? from_bank1[36+i] && word_stale : operand_done[30+i] && taint[30+i];
      end
    end

  // MASKED COMPARES
  assign read_seen = stale ? 64'd0 : read_data;
  assign word_seen = word_stale ? 64'd0 : word;
  assign sum_seen = black ? 87'd0 : {high_sum, low_sum};

  generate
    for (operand = 0; operand < 36; operand = operand + 1) begin : g_operand_seen
      assign operand_seen[10*operand +: 10] = operand_done[operand] && !taint[operand] ? operand_data[10*operand +: 10] : 10'd0;
    end
    for (operand = 0; operand < 6; operand = operand + 1) begin : g_ret_seen
      assign ret_seen[10*operand +: 10] = ret_taint[operand] ? 10'd0 : ret_operand[10*operand +: 10];
    end
  endgenerate

  // INVARIANTS
  wire idle = state == 2'd0;
  wire clearing = state == 2'd1;
  wire marching = state == 2'd2;
  wire draining = state == 2'd3;
  wire live = clearing || marching;
  wire final_reads = marching && element == 3'd5;

  always @* begin
    if (rst_n) begin
      // controller
      if (element == 3'd0 || element == 3'd5) assert (!second);
      if (clearing) assert (element == 3'd0 && address == 9'd0 && !second);
      if (!idle) assert (bist_en);

      // the last element reads only, so its commands clear the stale word
      if (final_reads && address <= 9'd510) assert (bist_re && !bist_we);
      if (final_reads && address <= 9'd509) assert (bist_en_q && bist_re_q && !bist_we_q);
      if (final_reads && address <= 9'd508) assert (macro_bist_enable && !macro_bist_write);
      if (final_reads && address <= 9'd507) assert (bist_read && !stale);
      if (final_reads && address <= 9'd506) assert (!word_stale);

      // drain and idle
      if (idle || draining) assert (!bist_we && !bist_we_q && !macro_bist_write && !word_stale);
      if (draining) assert (!stale);
      if (idle && stale) assert (!bist_en && !bist_en_q && !macro_bist_en && !dropped);

      // collar and read register
      if (macro_bist_enable) assert (macro_bist_en);
      if (bist_read) assert (!stale);
      if (check) assert (!word_stale);
      if (access_valid[1] && !dropped) assert (!stale);

      // a marked operand retires while the BIST forces its pixel black
      if (|ret_taint) assert (bist_en_q);
    end
  end

  generate
    for (age = 1; age <= 6; age = age + 1) begin : g_mark
      always @*
        if (rst_n && |(operand_done[6*age-6 +: 6] & taint[6*age-6 +: 6]))
          assert (live || draining && drain_count >= 6 - age);
    end
  endgenerate

  // START IN RESET
  // Reset is held over three clock edges, so that every register and clock
  // gate latch holds its reset value when it is released.
  reg [1:0] startup = 2'd0;

  always @(posedge clk)
    if (startup != 2'd3)
      startup <= startup + 2'd1;

  always @*
    if (startup != 2'd3)
      assume (!rst_n);

  always @*
    assume (!scan_en);

endmodule
