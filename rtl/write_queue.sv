// Source write queue: buffer holds, late drops, word index from the layout, and in-order issue to each bank's free slots.
module write_queue
  import mvi_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,

  // WRITES FROM THE INPUT STAGE
  input  logic                                   write_valid,
  output logic                                   write_ready,
  input  logic [WORD_BITS-1:0]                   write_data,
  input  logic [VIEW_BITS-1:0]                   write_view,
  input  logic [PAIR_BITS-1:0]                   write_col,
  input  logic                                   write_buf,

  // LAYOUT AND HOLDS
  input  logic [VIEWS_BITS-1:0]                  views,
  input  logic [PAIR_BITS-1:0]                   first_pair,      // FIRST_COL div 2
  input  logic [COLUMN_BITS-1:0]                 pairs,
  input  logic [1:0]                             hold,
  input  logic                                   bist_en,

  // BANK SLOTS
  output logic [BANKS-1:0]                       bank_valid,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]   bank_addr,
  input  logic [BANKS-1:0]                       bank_take,       // one bank at most
  output logic                                   bank_urgent,     // queue full: a write goes before reads
  output logic [WORD_BITS-1:0]                   write_word,      // in the cycle after the take
  output logic                                   late_drop        // pulse for each write dropped as late
);

  localparam int ENTRIES = 8;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int PRODUCT_BITS = PAIR_BITS + VIEWS_BITS;

  // Writes to a buffer stay held for the life of a window entry after its
  // hold ends, so that the last pixels of a line have read the old row before
  // the new one overwrites it.
  localparam int HOLD_EXTENSION = WINDOW_DEPTH + READ_RETURN;
  localparam int EXTENSION_BITS = $clog2(HOLD_EXTENSION + 1);

  // HOLD EXTENSION
  logic [1:0][EXTENSION_BITS-1:0]                hold_count;
  logic [1:0]                                    held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (hold[buffer])
          hold_count[buffer] <= EXTENSION_BITS'(HOLD_EXTENSION);
        else if (hold_count[buffer] != '0)
          hold_count[buffer] <= hold_count[buffer] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++)
      held[buffer] = hold[buffer] || hold_count[buffer] != '0;
  end

  // The BIST overwrites every word, so writes still queued when it starts
  // are dropped rather than written over its result.

  // ENTRY ALLOCATION
  logic [ENTRIES-1:0]                            entry_free;
  logic [ENTRIES-1:0]                            allocate;
  logic [POINTER_BITS-1:0]                       allocate_index;
  logic                                          accept;
  logic [ENTRIES-1:0]                            release_entry;
  logic [ENTRIES-1:0]                            free_next;
  logic                                          ready;

  always_comb begin
    allocate = '0;
    allocate_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        allocate = '0;
        allocate[e] = 1'b1;
        allocate_index = POINTER_BITS'(e);
      end
    end
  end

  assign write_ready = ready && !bist_en;
  assign bank_urgent = !ready;
  assign accept = write_valid && write_ready;
  assign free_next = (entry_free & ~(allocate & {ENTRIES{accept}})) | release_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_free <= '1;
      ready <= 1'b0;
    end else if (bist_en) begin
      entry_free <= '1;
      ready <= 1'b1;
    end else begin
      entry_free <= free_next;
      ready <= |free_next;
    end
  end

  // ENTRY STORAGE
  logic [ENTRIES-1:0]                            entry_clk;
  logic [ENTRIES-1:0][WORD_BITS-1:0]             entry_data;
  logic [ENTRIES-1:0][VIEW_BITS-1:0]             entry_view;
  logic [ENTRIES-1:0][PAIR_BITS-1:0]             entry_col;
  logic [ENTRIES-1:0]                            entry_buf;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && allocate[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    logic [WORD_BITS-1:0] data;
    logic [VIEW_BITS-1:0] view;
    logic [PAIR_BITS-1:0] col;
    logic                 buffer;

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        view <= '0;
        col <= '0;
        buffer <= 1'b0;
      end else begin
        data <= write_data;
        view <= write_view;
        col <= write_col;
        buffer <= write_buf;
      end
    end

    assign entry_data[e] = data;
    assign entry_view[e] = view;
    assign entry_col[e] = col;
    assign entry_buf[e] = buffer;
  end

  // ARRIVAL ORDER
  logic [ENTRIES-1:0][POINTER_BITS-1:0]          order;
  logic [POINTER_BITS:0]                         order_write;
  logic [POINTER_BITS:0]                         order_read;
  logic [POINTER_BITS-1:0]                       head;
  logic                                          head_valid;
  logic                                          advance;
  logic                                          head_late;

  assign head = order[order_read[POINTER_BITS-1:0]];
  assign head_valid = order_write != order_read;
  assign advance = head_valid && !held[entry_buf[head]];
  assign head_late = head_valid && hold[entry_buf[head]] && !bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
      order_write <= '0;
      order_read <= '0;
    end else if (bist_en) begin
      order_write <= '0;
      order_read <= '0;
    end else begin
      if (accept) begin
        order[order_write[POINTER_BITS-1:0]] <= allocate_index;
        order_write <= order_write + 1'b1;
      end
      if (advance || head_late)
        order_read <= order_read + 1'b1;
    end
  end

  // PAIR INDEX
  // The layout is read here, after the hold, so that a write waiting across
  // the configuration load is placed with the new layout.
  logic                                          pair_valid;
  logic [POINTER_BITS-1:0]                       pair_entry;
  logic [PAIR_BITS:0]                            pair_index;       // signed
  logic [VIEW_BITS-1:0]                          pair_view;
  logic                                          pair_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_entry <= '0;
      pair_index <= '0;
      pair_view <= '0;
      pair_buf <= 1'b0;
    end else begin
      pair_valid <= advance && !bist_en;
      if (advance) begin
        pair_entry <= head;
        pair_index <= {1'b0, entry_col[head]} - {1'b0, first_pair};
        pair_view <= entry_view[head];
        pair_buf <= entry_buf[head];
      end
    end
  end

  // PRODUCT
  logic                                          product_valid;
  logic                                          product_fits;
  logic [POINTER_BITS-1:0]                       product_entry;
  logic [PRODUCT_BITS-1:0]                       product;
  logic [VIEW_BITS-1:0]                          product_view;
  logic                                          product_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_fits <= 1'b0;
      product_entry <= '0;
      product <= '0;
      product_view <= '0;
      product_buf <= 1'b0;
    end else begin
      product_valid <= pair_valid && !bist_en;
      if (pair_valid) begin
        product_fits <= !pair_index[PAIR_BITS] && {1'b0, pair_index[PAIR_BITS-1:0]} < pairs && {1'b0, pair_view} < views;
        product_entry <= pair_entry;
        product <= pair_index[PAIR_BITS-1:0] * views;
        product_view <= pair_view;
        product_buf <= pair_buf;
      end
    end
  end

  // WORD INDEX AND BANK
  logic [PRODUCT_BITS-1:0]                       word_index;
  logic                                          word_keep;
  logic [1:0]                                    word_bank;

  assign word_index = product + PRODUCT_BITS'(product_view);
  assign word_keep = product_valid && product_fits && word_index < PRODUCT_BITS'(1 << WORD_INDEX_BITS);
  assign word_bank = word_index[1:0];

  logic [ENTRIES-1:0][BANK_ADDR_BITS-1:0]        entry_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_addr <= '0;
    end else begin
      if (word_keep)
        entry_addr[product_entry] <= {product_buf, word_index[WORD_INDEX_BITS-1:2]};
    end
  end

  // BANK QUEUES
  // Each bank keeps its own order, so that a write waiting for a busy bank
  // never blocks the others. A queue can hold every entry, so it never fills.
  logic [BANKS-1:0][ENTRIES-1:0][POINTER_BITS-1:0]  bank_order;
  logic [BANKS-1:0][POINTER_BITS:0]                 bank_write;
  logic [BANKS-1:0][POINTER_BITS:0]                 bank_read;
  logic [BANKS-1:0][POINTER_BITS-1:0]               bank_head;
  logic [BANKS-1:0][ENTRIES-1:0]                    bank_order_buf;  // buffer of each queued write
  logic [BANKS-1:0]                                 bank_pending;
  logic [BANKS-1:0]                                 bank_late;
  logic [BANKS-1:0]                                 bank_drop;

  // LATE WRITES
  // A write whose buffer is being read belongs to a row whose swap has
  // passed. It is dropped at the queue head or at the head of its bank queue,
  // and never written. One drop is reported per cycle, so a second late bank
  // head waits with its slot request masked.
  always_comb begin
    bank_drop = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_late[b] && !head_late && !bist_en) begin
        bank_drop = '0;
        bank_drop[b] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_head[b] = bank_order[b][bank_read[b][POINTER_BITS-1:0]];
    assign bank_pending[b] = bank_write[b] != bank_read[b];
    assign bank_late[b] = bank_pending[b] && hold[bank_order_buf[b][bank_read[b][POINTER_BITS-1:0]]];
    assign bank_valid[b] = bank_pending[b] && !bank_late[b];
    assign bank_addr[b] = entry_addr[bank_head[b]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_order[b] <= '0;
        bank_order_buf[b] <= '0;
        bank_write[b] <= '0;
        bank_read[b] <= '0;
      end else if (bist_en) begin
        bank_write[b] <= '0;
        bank_read[b] <= '0;
      end else begin
        if (word_keep && word_bank == 2'(b)) begin
          bank_order[b][bank_write[b][POINTER_BITS-1:0]] <= product_entry;
          bank_order_buf[b][bank_write[b][POINTER_BITS-1:0]] <= product_buf;
          bank_write[b] <= bank_write[b] + 1'b1;
        end
        if (bank_take[b] || bank_drop[b])
          bank_read[b] <= bank_read[b] + 1'b1;
      end
    end
  end

  // ISSUED WRITE
  // One write is issued per cycle at most, so that a single data bus serves
  // the four banks. The entry is released once the macro has sampled its
  // data, one cycle after the address register took the write.
  logic                                          issued;
  logic [POINTER_BITS-1:0]                       issued_entry;
  logic [POINTER_BITS-1:0]                       take_entry;

  always_comb begin
    take_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_take[b])
        take_entry = take_entry | bank_head[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      issued_entry <= '0;
    end else begin
      issued <= |bank_take;
      if (|bank_take)
        issued_entry <= take_entry;
    end
  end

  assign write_word = entry_data[issued_entry];

  always_comb begin
    release_entry = '0;
    if (product_valid && !word_keep)
      release_entry[product_entry] = 1'b1;
    if (issued)
      release_entry[issued_entry] = 1'b1;
    if (head_late)
      release_entry[head] = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_drop[b])
        release_entry[bank_head[b]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_drop <= 1'b0;
    end else begin
      late_drop <= head_late || (bank_drop != '0);
    end
  end

endmodule
