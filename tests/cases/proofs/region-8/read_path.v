// Read path of the partition, from the bank arbiter through bank 0 and the read registers to the gather window and the BIST collar.
module read_path (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          scan_en,
  input          req_valid,
  input  [59:0]  req_word,
  input  [5:0]   req_half,
  input          req_buf,
  input  [18:0]  req_tag,
  input  [3:0]   write_valid,
  input  [35:0]  write_addr,
  input          write_urgent,
  input          line_start,
  input          bist_en,
  input          bist_we,
  input          bist_re,
  input  [8:0]   bist_addr,
  input          bist_data,
  input          bist_clear,
  input  [63:0]  read_value,
  input  [191:0] other_rdata,
  output         ret_valid,
  output [59:0]  ret_operand,
  output         ret_missing,
  output [18:0]  ret_tag,
  output [3:0]   write_take,
  output [3:0]   bank_enable,
  output [3:0]   mem_write,
  output [35:0]  mem_addr,
  output         macro_bist_en,
  output         bank_bist_enable,
  output         macro_bist_write,
  output [8:0]   macro_bist_addr,
  output [63:0]  macro_bist_wdata,
  output [3:0]   bist_fail,
  output [63:0]  word_seen,
  output [359:0] operand_seen
);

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
  wire [41:0]  capture_half;
  wire [83:0]  capture_bank;
  wire [419:0] capture_data;
  wire [255:0] bank_rdata;
  wire [255:0] bank_word;
  wire [63:0]  word;
  wire [143:0] slot_due;
  wire [359:0] operand_data;
  wire [35:0]  operand_done;
  wire         macro_enable;
  wire         bist_read;
  wire         check;
  wire         shift = test_mode && scan_en;

  gather_window u_window (
    .clk (clk), .rst_n (rst_n), .req_valid (req_valid), .req_word (req_word), .req_half (req_half),
    .req_buf (req_buf), .req_tag (req_tag), .issue_valid (issue_valid), .issue_addr (issue_addr),
    .access_valid (access_valid), .access_addr (access_addr), .last_valid (last_valid), .last_addr (last_addr),
    .request (request), .request_addr (request_addr), .grant (grant), .capture_half (capture_half),
    .capture_bank (capture_bank), .capture_data (capture_data), .ret_valid (ret_valid),
    .ret_operand (ret_operand), .ret_missing (ret_missing), .ret_tag (ret_tag), .slot_due (slot_due),
    .operand_data (operand_data), .operand_done (operand_done)
  );

  bank_arbiter u_arbiter (
    .clk (clk), .rst_n (rst_n), .request (request), .request_addr (request_addr), .grant (grant),
    .write_valid (write_valid), .write_addr (write_addr), .write_take (write_take),
    .write_urgent (write_urgent), .line_start (line_start), .bist_en (bist_en),
    .mem_enable (mem_enable), .mem_write (mem_write), .mem_addr (mem_addr),
    .issue_valid (issue_valid), .issue_addr (issue_addr), .access_valid (access_valid),
    .access_addr (access_addr), .last_valid (last_valid), .last_addr (last_addr)
  );

  read_crossbar u_crossbar (
    .clk (clk), .rst_n (rst_n), .test_enable (scan_en), .bank_rdata (bank_rdata),
    .load (access_valid | {4{bist_read}}), .bank_word (bank_word), .capture_half (capture_half),
    .capture_bank (capture_bank), .capture_data (capture_data), .\g_bank[0].word (word)
  );

  bist_collar u_bist (
    .clk (clk), .rst_n (rst_n), .bist_en (bist_en), .bist_we (bist_we), .bist_re (bist_re),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_clear (bist_clear),
    .macro_bist_en (macro_bist_en), .macro_enable (macro_enable), .macro_write (macro_bist_write),
    .macro_addr (macro_bist_addr), .macro_wdata (macro_bist_wdata), .bist_read (bist_read),
    .bank_word (bank_word), .bist_fail (bist_fail), .check (check)
  );

  assign bank_enable = mem_enable & ~{4{shift}};
  assign bank_bist_enable = macro_enable && !shift;

  // BANK 0
  // The macro's output register changes only on a read of either port, as
  // in its models. Its contents are left free: every read and every edge in
  // reset returns read_value, so that gold and mutated copies see the same
  // words. The start value is only defined to give both copies the same one.
  reg  [63:0] read_data = 64'd0;
  wire        macro_read = macro_bist_en ? bank_bist_enable && !macro_bist_write : bank_enable[0] && !mem_write[0];

  always @(posedge clk)
    if (!rst_n || macro_read)
      read_data <= read_value;

  assign bank_rdata = {other_rdata, read_data};

  // LOADS SINCE RESET
  wire load = access_valid[0] || bist_read;
  reg  read_pending;
  reg  loaded;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pending <= 1'b0;
      loaded <= 1'b0;
    end else begin
      read_pending <= macro_read;
      loaded <= loaded || load;
    end

  // The read register is compared once it has been loaded after reset.
  assign word_seen = loaded ? word : 64'd0;

  // The window's youngest operand register takes the selected word every
  // cycle, so operand data is compared once the operand is captured.
  genvar operand;
  generate
    for (operand = 0; operand < 36; operand = operand + 1) begin : g_operand
      assign operand_seen[10*operand+9:10*operand] = operand_done[operand] ? operand_data[10*operand+9:10*operand] : 10'd0;
    end
  endgenerate

  // Every read is loaded at the next edge, and a loaded register without a
  // read since holds the macro's output.
  genvar age;
  generate
    for (age = 1; age <= 6; age = age + 1) begin : g_age
      always @* begin
        if (rst_n && (slot_due[24*age-24+2] || slot_due[24*age-24+5])) assert (issue_valid[0]);
        if (rst_n && (slot_due[24*age-24+1] || slot_due[24*age-24+4])) assert (access_valid[0]);
        if (rst_n && (slot_due[24*age-24+0] || slot_due[24*age-24+3])) assert (loaded);
      end
    end
  endgenerate

  always @* begin
    if (rst_n && read_pending) assert (load);
    if (rst_n && loaded && !read_pending) assert (word == read_data);
    if (rst_n && last_valid[0]) assert (loaded);
    if (rst_n && check) assert (loaded);
  end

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
