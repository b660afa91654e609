// Write queue and bank arbiter connected as in the partition, started in reset, with the place of every part and the entry words of the queued parts.
module queue_parts (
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
  output [143:0] queued_addr,
  output [31:0]  queued_mask
);

  wire [3:0]   bank_valid;
  wire [35:0]  bank_addr;
  wire [3:0]   bank_take;
  wire         bank_urgent;
  wire [143:0] entry_addr;     // [entry][part][address]
  wire [31:0]  entry_mask;     // [entry][part][half]
  wire [127:0] bank_order;     // [bank][slot]{entry, part}
  wire [15:0]  bank_write;
  wire [15:0]  bank_read;
  wire [23:0]  order;
  wire [3:0]   order_write;
  wire [3:0]   order_read;
  wire         head_part;
  wire [7:0]   entry_free;
  wire         ready;
  wire         pair_valid;
  wire [2:0]   pair_entry;
  wire         pair_part;
  wire         product_valid;
  wire [2:0]   product_entry;
  wire         product_part;
  wire         product_buf;
  wire [16:0]  word_index;
  wire [1:0]   word_mask;
  wire         issued;
  wire [2:0]   issued_entry;
  wire         issued_part;
  wire [15:0]  outstanding;    // [entry][part]
  wire [3:0]   parts_placed;

  write_queue u_write_queue (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .write_valid (write_valid), .write_ready (write_ready), .write_data (write_data),
    .write_view (write_view), .write_col (write_col), .write_buf (write_buf),
    .views (views), .first_col (first_col), .width (width), .hold (hold), .bist_en (bist_en),
    .bank_valid (bank_valid), .bank_addr (bank_addr), .bank_take (bank_take), .bank_urgent (bank_urgent),
    .write_word (write_word), .write_mask (write_mask), .late_drop (late_drop),
    .entry_addr (entry_addr), .entry_mask (entry_mask), .bank_order (bank_order),
    .bank_write (bank_write), .bank_read (bank_read), .order (order), .order_write (order_write),
    .order_read (order_read), .head_part (head_part), .entry_free (entry_free), .ready (ready),
    .pair_valid (pair_valid), .pair_entry (pair_entry), .pair_part (pair_part),
    .product_valid (product_valid), .product_entry (product_entry), .product_part (product_part),
    .product_buf (product_buf), .word_index (word_index), .word_mask (word_mask),
    .issued (issued), .issued_entry (issued_entry), .issued_part (issued_part),
    .outstanding (outstanding), .parts_placed (parts_placed)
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

  // BANK QUEUE WINDOWS
  wire [31:0] in_bank;
  wire [15:0] bank_count;

  genvar b, slot, e, p, k, j;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      assign bank_count[4*b+3:4*b] = bank_write[4*b+3:4*b] - bank_read[4*b+3:4*b];
      for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
        wire [2:0] offset = slot - bank_read[4*b+2:4*b];
        assign in_bank[8*b+slot] = {1'b0, offset} < bank_count[4*b+3:4*b];
      end
    end
  endgenerate

  // ARRIVAL ORDER WINDOW
  wire [3:0] order_count = order_write - order_read;
  wire       head_valid = order_write != order_read;
  wire [2:0] head = order[3*order_read[2:0]+:3];
  wire [7:0] in_order;
  reg  [3:0] free_count;
  reg  [3:0] busy_count;
  reg  [1:0] order_outstanding [0:7];
  integer n;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_order
      wire [2:0] offset = k - order_read[2:0];
      assign in_order[k] = {1'b0, offset} < order_count;
    end
  endgenerate

  always @* begin
    free_count = 4'd0;
    busy_count = 4'd0;
    for (n = 0; n < 8; n = n + 1) begin
      free_count = free_count + entry_free[n];
      busy_count = busy_count + |outstanding[2*n+:2];
      order_outstanding[n] = outstanding[2*order[3*n+:3]+:2];
    end
  end

  // PLACE OF EACH PART
  // A part passed by the head is in exactly one of the pair stage, the
  // product stage, a bank queue slot or the issued write, and stays
  // outstanding until it leaves them.
  wire [15:0]  queued;
  wire [3:0]   pair_item = {pair_entry, pair_part};
  wire [3:0]   product_item = {product_entry, product_part};
  wire [3:0]   issued_item = {issued_entry, issued_part};
  wire [3:0]   waiting_item = {head, 1'b1};
  wire         waiting = head_valid && head_part;

  generate
    for (e = 0; e < 16; e = e + 1) begin : g_item
      wire [31:0] match;
      for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
        assign match[slot] = in_bank[slot] && bank_order[4*slot+3:4*slot] == e;
      end
      assign queued[e] = |match;

      // The queued words are compared only while the part is queued, since a
      // bank takes or drops only the part at the head of its queue.
      assign queued_addr[9*e+:9] = queued[e] ? entry_addr[9*e+:9] : 9'd0;
      assign queued_mask[2*e+:2] = queued[e] ? entry_mask[2*e+:2] : 2'd0;

`ifdef QUEUE_INVARIANTS
      // A queued part still in the product stage has not changed since it
      // was pushed, so its entry holds the word the stage gives now.
      always @*
        if (rst_n && product_item == e && queued[e]) begin
          assert (entry_addr[9*e+:9] == {product_buf, word_index[9:2]});
          assert (entry_mask[2*e+:2] == word_mask);
        end
`endif
    end
  endgenerate

`ifdef QUEUE_INVARIANTS
  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_queued
      wire [3:0] item = bank_order[4*slot+3:4*slot];

      always @*
        if (rst_n && in_bank[slot]) begin
          assert (outstanding[item]);
          assert (!(waiting && item == waiting_item));
        end

      for (j = slot + 1; j < 32; j = j + 1) begin : g_other
        always @*
          if (rst_n && in_bank[slot] && in_bank[j])
            assert (item != bank_order[4*j+3:4*j]);
      end
    end
  endgenerate

  always @* begin
    if (rst_n && pair_valid) begin
      assert (outstanding[pair_item] && !queued[pair_item]);
      assert (!(waiting && pair_item == waiting_item));
      assert (!(product_valid && pair_item == product_item));
      assert (!(issued && pair_item == issued_item));
    end
    if (rst_n && product_valid) begin
      assert (outstanding[product_item] && !queued[product_item]);
      assert (!(waiting && product_item == waiting_item));
      assert (!(issued && product_item == issued_item));
    end
    if (rst_n && issued) begin
      assert (outstanding[issued_item] && !queued[issued_item]);
      assert (!(waiting && issued_item == waiting_item));
    end
    if (rst_n && waiting)
      assert (outstanding[waiting_item]);
  end

  // ENTRY ALLOCATION AND ARRIVAL ORDER
  // Every entry is free, listed in the arrival order or outstanding, and
  // only the head can be both of the last two.
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      always @*
        if (rst_n && entry_free[e])
          assert (outstanding[2*e+1:2*e] == 2'd0);
    end

    for (k = 0; k < 8; k = k + 1) begin : g_order_check
      always @* begin
        if (rst_n && in_order[k])
          assert (!entry_free[order[3*k+:3]]);
        if (rst_n && in_order[k] && (k != order_read[2:0] || !head_part))
          assert (order_outstanding[k] == 2'd0);
      end
      for (j = k + 1; j < 8; j = j + 1) begin : g_other
        always @*
          if (rst_n && in_order[k] && in_order[j])
            assert (order[3*k+:3] != order[3*j+:3]);
      end
    end
  endgenerate

  always @* begin
    if (rst_n) begin
      assert (5'd0 + order_count + free_count + busy_count == 5'd8 + head_part);
      assert (!head_part || head_valid);
      assert (!ready || |entry_free);
      assert (parts_placed <= 4'd8);
      assert (parts_placed == 6'd0 + pair_valid + product_valid + issued + bank_count[3:0] + bank_count[7:4] + bank_count[11:8] + bank_count[15:12]);
    end
  end
`endif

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
