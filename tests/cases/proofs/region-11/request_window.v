// Request stage, gather window and bank arbiter connected as in the partition, with the read buffer bits that reach a pending request.
module request_window (
  input          clk,
  input          rst_n,
  input          pixel_valid,
  input  [17:0]  view_a,
  input  [17:0]  view_b,
  input  [17:0]  blend_phase,
  input  [9:0]   word_base,
  input          half,
  input          last,
  input          rdbuf,
  input          config_error,
  input          bist_en_q,
  input  [3:0]   write_valid,
  input  [35:0]  write_addr,
  input          write_urgent,
  input          line_start,
  input  [419:0] capture_data,
  output [41:0]  capture_half,
  output [83:0]  capture_bank,
  output         ret_valid,
  output [59:0]  ret_operand,
  output         ret_missing,
  output [18:0]  ret_tag,
  output [3:0]   write_take,
  output [3:0]   mem_enable,
  output [3:0]   mem_write,
  output [35:0]  mem_addr,
  output         req_valid,
  output [1:0]   delay_seen,
  output         req_buf_seen,
  output [3:0]   entry_buf_seen
);

  wire [59:0]  req_word;
  wire [5:0]   req_half;
  wire         req_buf;
  wire [18:0]  req_tag;
  wire [1:0]   buffer_delay;
  wire [3:0]   entry_buf;
  wire [31:0]  slot_pending;
  wire [3:0]   issue_valid;
  wire [35:0]  issue_addr;
  wire [3:0]   access_valid;
  wire [35:0]  access_addr;
  wire [3:0]   last_valid;
  wire [35:0]  last_addr;
  wire [31:0]  request;
  wire [287:0] request_addr;
  wire [31:0]  grant;

  request_gen u_request (
    .clk (clk), .rst_n (rst_n), .pixel_valid (pixel_valid), .view_a (view_a), .view_b (view_b),
    .blend_phase (blend_phase), .word_base (word_base), .half (half), .last (last), .rdbuf (rdbuf),
    .config_error (config_error), .bist_en_q (bist_en_q), .req_valid (req_valid), .req_word (req_word),
    .req_half (req_half), .req_buf (req_buf), .req_tag (req_tag), .buffer_delay (buffer_delay)
  );

  gather_window u_window (
    .clk (clk), .rst_n (rst_n), .req_valid (req_valid), .req_word (req_word), .req_half (req_half),
    .req_buf (req_buf), .req_tag (req_tag), .issue_valid (issue_valid), .issue_addr (issue_addr),
    .access_valid (access_valid), .access_addr (access_addr), .last_valid (last_valid), .last_addr (last_addr),
    .request (request), .request_addr (request_addr), .grant (grant), .capture_half (capture_half),
    .capture_bank (capture_bank), .capture_data (capture_data), .ret_valid (ret_valid),
    .ret_operand (ret_operand), .ret_missing (ret_missing), .ret_tag (ret_tag),
    .entry_buf (entry_buf), .slot_pending (slot_pending)
  );

  bank_arbiter u_arbiter (
    .clk (clk), .rst_n (rst_n), .request (request), .request_addr (request_addr), .grant (grant),
    .write_valid (write_valid), .write_addr (write_addr), .write_take (write_take),
    .write_urgent (write_urgent), .line_start (line_start), .bist_en (bist_en_q),
    .mem_enable (mem_enable), .mem_write (mem_write), .mem_addr (mem_addr),
    .issue_valid (issue_valid), .issue_addr (issue_addr), .access_valid (access_valid),
    .access_addr (access_addr), .last_valid (last_valid), .last_addr (last_addr)
  );

  // EDGES SINCE RESET
  reg [1:0] edges;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      edges <= 2'd0;
    else if (edges != 2'd3)
      edges <= edges + 2'd1;

  // No pixel reaches the request stage at the first two edges after reset.
  always @*
    if (edges < 2'd2)
      assume (!pixel_valid);

  // The delayed read buffer is compared once it has been filled, the request's
  // buffer bit with a valid request and an entry's with a pending word.
  assign delay_seen = {edges >= 2'd2 && buffer_delay[1], edges >= 2'd1 && buffer_delay[0]};
  assign req_buf_seen = (req_valid || edges == 2'd3) && req_buf;

  genvar age;
  generate
    for (age = 0; age < 4; age = age + 1) begin : g_age
      assign entry_buf_seen[age] = |slot_pending[8*age+7:8*age] && entry_buf[age];
    end
  endgenerate

  initial assume (!rst_n);

endmodule
