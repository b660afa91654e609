// Write queue and bank arbiter connected as in the partition, started in reset, with the buffer bits of the queued parts.
module queue_order (
  input          clk,
  input          rst_n,
  input          test_enable,
  input          write_valid,
  output         write_ready,
  input  [63:0]  write_data,
  input  [5:0]   write_view,
  input  [9:0]   write_col,
  input          write_buf,
  input  [6:0]   views,
  input  [10:0]  first_col,
  input  [10:0]  width,
  input  [1:0]   hold,
  input          bist_en,
  input          above_range,
  input          line_start,
  input  [31:0]  request,
  input  [287:0] request_addr,
  output [31:0]  grant,
  output [63:0]  write_word,
  output [1:0]   write_mask,
  output         late_drop,
  output [3:0]   mem_enable,
  output [3:0]   mem_write,
  output [35:0]  mem_addr,
  output [3:0]   issue_valid,
  output [35:0]  issue_addr,
  output [3:0]   access_valid,
  output [35:0]  access_addr,
  output [3:0]   last_valid,
  output [35:0]  last_addr,
  output [31:0]  queued_buf
);

  wire [3:0]  bank_valid;
  wire [35:0] bank_addr;
  wire [3:0]  bank_take;
  wire        bank_urgent;
  wire [31:0] order_buf;
  wire [15:0] bank_write;
  wire [15:0] bank_read;

  write_queue u_write_queue (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .write_valid (write_valid), .write_ready (write_ready), .write_data (write_data),
    .write_view (write_view), .write_col (write_col), .write_buf (write_buf),
    .views (views), .first_col (first_col), .width (width), .hold (hold), .bist_en (bist_en),
    .bank_valid (bank_valid), .bank_addr (bank_addr), .bank_take (bank_take), .bank_urgent (bank_urgent),
    .write_word (write_word), .write_mask (write_mask), .late_drop (late_drop),
    .bank_order_buf (order_buf), .bank_write (bank_write), .bank_read (bank_read)
  );

  bank_arbiter u_arbiter (
    .clk (clk), .rst_n (rst_n),
    .request (request), .request_addr (request_addr), .grant (grant),
    .write_valid (bank_valid), .write_addr (bank_addr), .write_take (bank_take),
    .write_urgent (bank_urgent && above_range), .line_start (line_start), .bist_en (bist_en),
    .mem_enable (mem_enable), .mem_write (mem_write), .mem_addr (mem_addr),
    .issue_valid (issue_valid), .issue_addr (issue_addr),
    .access_valid (access_valid), .access_addr (access_addr),
    .last_valid (last_valid), .last_addr (last_addr)
  );

  // QUEUED PARTS
  // Slots outside a bank queue's window are never read, so only the buffer
  // bits of queued parts are compared.
  genvar b, slot;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire [3:0] count = bank_write[4*b+3:4*b] - bank_read[4*b+3:4*b];
      for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
        wire [2:0] offset = slot - bank_read[4*b+2:4*b];
        assign queued_buf[8*b+slot] = {1'b0, offset} < count && order_buf[8*b+slot];
      end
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

endmodule
