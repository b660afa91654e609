// Mutant of the grade's write queue: bit 2 of the dropped item forced to 1 whenever a bank head is dropped.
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
  input  logic [COLUMN_BITS-1:0]                 first_col,
  input  logic [COLUMN_BITS-1:0]                 width,
  input  logic [1:0]                             hold,
  input  logic                                   bist_en,

  // BANK SLOTS
  output logic [BANKS-1:0]                       bank_valid,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]   bank_addr,
  input  logic [BANKS-1:0]                       bank_take,       // one bank at most
  output logic                                   bank_urgent,     // queue full: a write goes before reads
  output logic [WORD_BITS-1:0]                   write_word,      // in the cycle after the take
  output logic [1:0]                             write_mask,      // halves written, with write_word
  output logic                                   late_drop        // pulse for each write dropped as late
);

  localparam int ENTRIES = 8;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int ITEM_BITS = POINTER_BITS + 1;                   // {entry, part}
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
  // With FIRST_COL odd the two columns of a source pair belong to different
  // words of the region, so the head passes such an entry twice, once for
  // each column (part), and every part is written as a half word.
  logic [ENTRIES-1:0][POINTER_BITS-1:0]          order;
  logic [POINTER_BITS:0]                         order_write;
  logic [POINTER_BITS:0]                         order_read;
  logic [POINTER_BITS-1:0]                       head;
  logic                                          head_valid;
  logic                                          head_part;
  logic                                          pass;
  logic                                          advance;
  logic                                          head_late;
  logic [POINTER_BITS:0]                         parts_placed;

  // At most ENTRIES parts are on their way at once, so that a bank queue of
  // ENTRIES items never fills. Only an odd FIRST_COL can reach the limit.
  assign head = order[order_read[POINTER_BITS-1:0]];
  assign head_valid = order_write != order_read;
  assign pass = head_valid && !held[entry_buf[head]] && parts_placed != (POINTER_BITS+1)'(ENTRIES);
  assign advance = pass && (head_part || !first_col[0]);
  assign head_late = head_valid && hold[entry_buf[head]] && !bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
      order_write <= '0;
      order_read <= '0;
      head_part <= 1'b0;
    end else if (bist_en) begin
      order_write <= '0;
      order_read <= '0;
      head_part <= 1'b0;
    end else begin
      if (accept) begin
        order[order_write[POINTER_BITS-1:0]] <= allocate_index;
        order_write <= order_write + 1'b1;
      end
      if (advance || head_late)
        order_read <= order_read + 1'b1;
      if (pass)
        head_part <= !advance;
      if (head_late)
        head_part <= 1'b0;
    end
  end

  // COLUMN INDEX
  // The layout is read here, after the hold, so that a write waiting across
  // the configuration load is placed with the new layout. The column is
  // counted from FIRST_COL, and a part of an odd FIRST_COL or the second
  // part covers a single column.
  logic                                          pair_valid;
  logic [POINTER_BITS-1:0]                       pair_entry;
  logic                                          pair_part;
  logic                                          pair_single;
  logic [COLUMN_BITS:0]                          pair_column;      // signed
  logic [VIEW_BITS-1:0]                          pair_view;
  logic                                          pair_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_entry <= '0;
      pair_part <= 1'b0;
      pair_single <= 1'b0;
      pair_column <= '0;
      pair_view <= '0;
      pair_buf <= 1'b0;
    end else begin
      pair_valid <= pass && !bist_en;
      if (pass) begin
        pair_entry <= head;
        pair_part <= head_part;
        pair_single <= first_col[0] || head_part;
        pair_column <= {1'b0, entry_col[head], head_part} - {1'b0, first_col};
        pair_view <= entry_view[head];
        pair_buf <= entry_buf[head];
      end
    end
  end

  // PRODUCT
  logic                                          product_valid;
  logic                                          product_fits;
  logic                                          product_last;
  logic [POINTER_BITS-1:0]                       product_entry;
  logic                                          product_part;
  logic                                          product_single;
  logic                                          product_odd;      // column in the high half of its pair
  logic [PRODUCT_BITS-1:0]                       product;
  logic [VIEW_BITS-1:0]                          product_view;
  logic                                          product_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_fits <= 1'b0;
      product_last <= 1'b0;
      product_entry <= '0;
      product_part <= 1'b0;
      product_single <= 1'b0;
      product_odd <= 1'b0;
      product <= '0;
      product_view <= '0;
      product_buf <= 1'b0;
    end else begin
      product_valid <= pair_valid && !bist_en;
      if (pair_valid) begin
        product_fits <= !pair_column[COLUMN_BITS] && pair_column[COLUMN_BITS-1:0] < width && {1'b0, pair_view} < views;
        product_last <= width[0] && pair_column[COLUMN_BITS-1:0] == width - 1'b1;
        product_entry <= pair_entry;
        product_part <= pair_part;
        product_single <= pair_single;
        product_odd <= pair_column[0];
        product <= pair_column[COLUMN_BITS-1:1] * views;
        product_view <= pair_view;
        product_buf <= pair_buf;
      end
    end
  end

  // WORD INDEX, BANK AND HALVES
  // The odd last column holds two views a word, view w in word w div 2 and
  // half w mod 2. A part whose column lands in the other half of the word
  // has its data halves exchanged on the way to the macro.
  logic [PRODUCT_BITS-1:0]                       word_index;
  logic                                          word_keep;
  logic [1:0]                                    word_bank;
  logic                                          word_high;
  logic                                          word_full;
  logic [1:0]                                    word_mask;
  logic                                          word_swap;

  assign word_index = product + PRODUCT_BITS'(product_last ? product_view[VIEW_BITS-1:1] : product_view);
  assign word_keep = product_valid && product_fits && word_index < PRODUCT_BITS'(1 << WORD_INDEX_BITS);
  assign word_bank = word_index[1:0];
  assign word_high = product_last ? product_view[0] : product_odd;
  assign word_full = !product_single && !product_last;
  assign word_mask = word_full ? 2'b11 : {word_high, !word_high};
  assign word_swap = !word_full && word_high != product_part;

  logic [ENTRIES-1:0][1:0][BANK_ADDR_BITS-1:0]   entry_addr;
  logic [ENTRIES-1:0][1:0][1:0]                  entry_mask;
  logic [ENTRIES-1:0][1:0]                       entry_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_addr <= '0;
      entry_mask <= '0;
      entry_swap <= '0;
    end else begin
      if (word_keep) begin
        entry_addr[product_entry][product_part] <= {product_buf, word_index[WORD_INDEX_BITS-1:2]};
        entry_mask[product_entry][product_part] <= word_mask;
        entry_swap[product_entry][product_part] <= word_swap;
      end
    end
  end

  // BANK QUEUES
  // Each bank keeps its own order, so that a write waiting for a busy bank
  // never blocks the others.
  logic [BANKS-1:0][ENTRIES-1:0][ITEM_BITS-1:0]  bank_order;
  logic [BANKS-1:0][POINTER_BITS:0]              bank_write;
  logic [BANKS-1:0][POINTER_BITS:0]              bank_read;
  logic [BANKS-1:0][ITEM_BITS-1:0]               bank_head;
  logic [BANKS-1:0][ENTRIES-1:0]                 bank_order_buf;   // buffer of each queued part
  logic [BANKS-1:0]                              bank_pending;
  logic [BANKS-1:0]                              bank_late;
  logic [BANKS-1:0]                              bank_drop;
  logic [BANKS-1:0]                              bank_move;
  logic [BANKS-1:0]                              head_swap;
  logic [BANKS-1:0][1:0]                         head_mask;

  // LATE WRITES
  // A part whose buffer is being read belongs to a row whose swap has
  // passed. It is dropped at the queue head or at the head of its bank queue,
  // and never written. At the queue head both parts go at once if neither
  // has passed. Drops take place at one point per cycle, the queue head
  // first, so a second late bank head waits with its slot request masked.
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
    logic                 bank_push;
    logic                 bank_empty;
    logic                 bank_single;
    logic [ITEM_BITS-1:0] next_item;
    logic                 moved_swap;
    logic [1:0]           moved_mask;

    assign bank_push = word_keep && word_bank == 2'(b);
    assign bank_head[b] = bank_order[b][bank_read[b][POINTER_BITS-1:0]];
    assign bank_pending[b] = bank_write[b] != bank_read[b];
    assign bank_late[b] = bank_pending[b] && hold[bank_order_buf[b][bank_read[b][POINTER_BITS-1:0]]];
    assign bank_valid[b] = bank_pending[b] && !bank_late[b];
    assign bank_addr[b] = entry_addr[bank_head[b][ITEM_BITS-1:1]][bank_head[b][0]];
    assign bank_move[b] = bank_take[b] || bank_drop[b];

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
        if (bank_push) begin
          bank_order[b][bank_write[b][POINTER_BITS-1:0]] <= {product_entry, product_part};
          bank_order_buf[b][bank_write[b][POINTER_BITS-1:0]] <= product_buf;
          bank_write[b] <= bank_write[b] + 1'b1;
        end
        if (bank_move[b])
          bank_read[b] <= bank_read[b] + 1'b1;
      end
    end

    // HEAD COPY
    // The head part's swap and mask are kept in registers, so that the late
    // take only has to pick one of four. When the head moves, the copy is
    // read from the next slot, unless this cycle's push lands there behind a
    // single part that is taken or dropped now. That slot is still being
    // written, so the copy is taken from the pushed part, as for a push into
    // an empty queue. The move selects last because the take is late.
    assign bank_empty = bank_write[b] == bank_read[b];
    assign bank_single = bank_write[b] == bank_read[b] + 1'b1;
    assign next_item = bank_order[b][bank_read[b][POINTER_BITS-1:0] + 1'b1];

    always_comb begin
      if (bank_push && bank_single) begin
        moved_swap = word_swap;
        moved_mask = word_mask;
      end else begin
        moved_swap = entry_swap[next_item[ITEM_BITS-1:1]][next_item[0]];
        moved_mask = entry_mask[next_item[ITEM_BITS-1:1]][next_item[0]];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_swap[b] <= 1'b0;
        head_mask[b] <= '0;
      end else if (bank_move[b]) begin
        head_swap[b] <= moved_swap;
        head_mask[b] <= moved_mask;
      end else if (bank_push && bank_empty) begin
        head_swap[b] <= word_swap;
        head_mask[b] <= word_mask;
      end
    end

    bank_queue_room: assert property (@(posedge clk) disable iff (!rst_n || bist_en)
                                      bank_push |-> bank_write[b] - bank_read[b] < (POINTER_BITS+1)'(ENTRIES));
    head_copy: assert property (@(posedge clk) disable iff (!rst_n)
                                bank_pending[b] |-> head_swap[b] == entry_swap[bank_head[b][ITEM_BITS-1:1]][bank_head[b][0]]
                                                 && head_mask[b] == entry_mask[bank_head[b][ITEM_BITS-1:1]][bank_head[b][0]]);
  end

  // ISSUED WRITE
  // One write is issued per cycle at most, so that a single data bus serves
  // the four banks. Its swap and mask come from the taken bank's head copy,
  // so that only the exchange mux follows the entry select on the way to the
  // macro.
  logic                                          issued;
  logic [POINTER_BITS-1:0]                       issued_entry;
  logic                                          issued_part;
  logic                                          issued_swap;
  logic [ITEM_BITS-1:0]                          take_item;
  logic                                          take_swap;
  logic [1:0]                                    take_mask;
  logic [WORD_BITS-1:0]                          issued_data;

  always_comb begin
    take_item = '0;
    take_swap = 1'b0;
    take_mask = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_take[b]) begin
        take_item = take_item | bank_head[b];
        take_swap = take_swap | head_swap[b];
        take_mask = take_mask | head_mask[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      issued_entry <= '0;
      issued_part <= 1'b0;
      issued_swap <= 1'b0;
      write_mask <= '0;
    end else begin
      issued <= |bank_take;
      if (|bank_take) begin
        issued_entry <= take_item[ITEM_BITS-1:1];
        issued_part <= take_item[0];
        issued_swap <= take_swap;
        write_mask <= take_mask;
      end
    end
  end

  assign issued_data = entry_data[issued_entry];
  assign write_word = issued_swap ? {issued_data[WORD_BITS/2-1:0], issued_data[WORD_BITS-1:WORD_BITS/2]} : issued_data;

  single_take: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(bank_take));
  take_valid: assert property (@(posedge clk) disable iff (!rst_n) (bank_take & ~bank_valid) == '0);

  // ENTRY RELEASE
  // An entry is released when its last part has been written or dropped.
  // The macro samples the data one cycle after the address register took
  // the write, which is the cycle of the release. A late entry that has not
  // passed the head yet has no part outstanding and is released directly.
  logic [ENTRIES-1:0][1:0]                       outstanding;
  logic [ENTRIES-1:0][1:0]                       part_done;
  logic [1:0]                                    parts_done;
  logic                                          bank_dropped;
  logic [ITEM_BITS-1:0]                          drop_item;

  always_comb begin
    drop_item = '0;
    // Each bank head is decoded ahead of its drop, so that the late drop
    // meets only an AND-OR on its way to ready.
    for (int b = 0; b < BANKS; b++) begin
      if (bank_drop[b])
        drop_item = drop_item | bank_head[b] | ITEM_BITS'(4);
    end
    bank_dropped = bank_drop != '0;
  end

  always_comb begin
    part_done = '0;
    if (product_valid && !word_keep)
      part_done[product_entry][product_part] = 1'b1;
    if (issued)
      part_done[issued_entry][issued_part] = 1'b1;
    // Each bank head is decoded ahead of its drop, so that the late drop
    // meets only an AND-OR on its way to ready.
    for (int b = 0; b < BANKS; b++) begin
      if (bank_drop[b])
        part_done[bank_head[b][ITEM_BITS-1:1]][bank_head[b][0]] = 1'b1;
    end
    if (head_late && head_part)
      part_done[head][1] = 1'b1;
    for (int e = 0; e < ENTRIES; e++)
      release_entry[e] = |outstanding[e] && !(|(outstanding[e] & ~part_done[e]));
    if (head_late && !head_part)
      release_entry[head] = 1'b1;
    parts_done = 2'(product_valid && !word_keep) + 2'(issued) + 2'(bank_dropped);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      parts_placed <= '0;
    end else if (bist_en) begin
      outstanding <= '0;
      parts_placed <= '0;
    end else begin
      outstanding <= outstanding & ~part_done;
      parts_placed <= parts_placed + (POINTER_BITS+1)'(pass) - (POINTER_BITS+1)'(parts_done);
      if (pass && !head_part)
        outstanding[head] <= {first_col[0], 1'b1};
    end
  end

  // DROP REPORT
  // late_drop pulses once per write, at the first of its parts to be
  // dropped, so that DROP_COUNT counts source pairs whatever the parity of
  // FIRST_COL.
  logic [ENTRIES-1:0]                            entry_dropped;
  logic                                          drop;
  logic [POINTER_BITS-1:0]                       drop_entry;

  assign drop = head_late || bank_dropped;
  assign drop_entry = head_late ? head : drop_item[ITEM_BITS-1:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_dropped <= '0;
      late_drop <= 1'b0;
    end else if (bist_en) begin
      entry_dropped <= '0;
      late_drop <= 1'b0;
    end else begin
      if (accept)
        entry_dropped[allocate_index] <= 1'b0;
      if (drop)
        entry_dropped[drop_entry] <= 1'b1;
      late_drop <= drop && !entry_dropped[drop_entry];
    end
  end

  single_drop: assert property (@(posedge clk) disable iff (!rst_n) $onehot0({head_late, bank_drop}));

endmodule
