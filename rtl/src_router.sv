// Source port router: forwards each pixel pair to every region that holds one of its columns.
module src_router
  import mvi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // SOURCE PORT
  input  logic                   src_valid,
  output logic                   src_ready,
  input  logic [WORD_BITS-1:0]   src_data,
  input  logic [VIEW_BITS-1:0]   src_view,
  input  logic [PAIR_BITS-1:0]   src_col,
  input  logic                   src_buf,

  // REGION RANGES
  input  logic [COLUMN_BITS-1:0] cfg_first_col [REGIONS],
  input  logic [COLUMN_BITS:0]   cfg_range_end [REGIONS],   // one past the last column

  // PANEL ROWS AND HOLDS
  input  logic                   run,
  input  logic                   tim_line,
  input  logic                   tim_frame,
  input  logic                   tim_rdbuf,
  input  logic [1:0]             src_hold,
  input  logic                   bist_busy,

  // PARTITION LINKS
  output logic [REGIONS-1:0]     wr_valid,
  input  logic [REGIONS-1:0]     wr_ready,
  output logic [WORD_BITS-1:0]   wr_data [REGIONS],
  output logic [VIEW_BITS-1:0]   wr_view [REGIONS],
  output logic [PAIR_BITS-1:0]   wr_col [REGIONS],
  output logic [REGIONS-1:0]     wr_buf,

  // STATUS
  output logic                   drop
);

  localparam int ENTRY_BITS = WORD_BITS + VIEW_BITS + PAIR_BITS + 1;

  // INPUT SKID BUFFER
  // The head entry is offered to the links. The spare entry takes a pair
  // accepted while the head waits, and src_ready falls while it is full.
  // The entries are the port registers. An entry that could take a pair
  // loads the port whatever src_valid is, so that every src_* bit passes a
  // single select driven from registers. Only the valid bits and src_ready
  // follow src_valid.
  logic [ENTRY_BITS-1:0] src_entry;
  logic                  accept;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  spare_valid;
  logic [ENTRY_BITS-1:0] spare_entry;
  logic                  advance;
  logic                  head_free;
  logic                  port_to_head;
  logic                  spare_to_head;
  logic                  port_to_spare;
  logic                  spare_valid_next;

  assign src_entry = {src_data, src_view, src_col, src_buf};
  assign accept = src_valid && src_ready;
  assign head_free = advance || !head_valid;
  assign port_to_head = head_free && !spare_valid;
  assign spare_to_head = head_free && spare_valid;
  assign port_to_spare = !head_free && !spare_valid;
  assign spare_valid_next = !head_free && (spare_valid || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_entry <= '0;
      spare_valid <= 1'b0;
      spare_entry <= '0;
      src_ready <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= spare_valid || accept;

      if (port_to_head)
        head_entry <= src_entry;
      else if (spare_to_head)
        head_entry <= spare_entry;

      if (port_to_spare)
        spare_entry <= src_entry;

      spare_valid <= spare_valid_next;
      src_ready <= !spare_valid_next && !bist_busy;
    end
  end

  // ROW NUMBERS
  // Source rows are counted by changes of the buffer tag between pairs in
  // port order, panel rows by swaps. lead is the head's row minus the row
  // being read: 1 for the row written next, 2 for the one after it, and 0
  // or less for a row whose swap has passed.
  // The tag is compared once the pair is at the head, not as it loads,
  // which keeps src_buf out of the row count. A pair thus starts its row in
  // its first cycle at the head. Both leads of that cycle are registered,
  // for a head that continues the newest row and for one that starts a new
  // row, and the tag compare picks one.
  logic                  head_buf;
  logic                  new_row;
  logic                  newest_buf;
  logic                  rdbuf_q;
  logic                  run_q;
  logic                  swap;
  logic                  row_buf;                  // buffer of the newest row before the head
  logic signed [2:0]     lead;
  logic signed [2:0]     lead_same_row;
  logic signed [2:0]     lead_new_row;
  logic signed [2:0]     same_row_next;
  logic signed [2:0]     new_row_next;

  assign head_buf = head_entry[0];
  assign new_row = head_valid && (head_buf != row_buf);
  assign newest_buf = new_row ? head_buf : row_buf;
  assign lead = new_row ? lead_new_row : lead_same_row;
  assign swap = tim_frame || (tim_line && (tim_rdbuf != rdbuf_q));

  // A source that stops for rows would fall further behind at every swap.
  // The lead therefore stops at -1 and steps between -1 and 0, which keeps
  // its parity with the buffers, so that the next row tagged for the free
  // buffer is written again. A new row raises the lead, so that lead
  // never falls below -1.
  always_comb begin
    same_row_next = lead - 3'(swap);
    if (same_row_next < -3'sd1)
      same_row_next = 3'sd0;
  end

  assign new_row_next = lead + 3'sd1 - 3'(swap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdbuf_q <= 1'b0;
      run_q <= 1'b0;
      row_buf <= 1'b1;
      lead_same_row <= 3'sd0;
      lead_new_row <= 3'sd1;
    end else begin
      rdbuf_q <= tim_rdbuf;
      run_q <= run;
      row_buf <= newest_buf;

      // Clearing RUN numbers the rows afresh: the panel is before its row 0
      // in buffer 0, and the newest source row is row 0 if it is in buffer 0.
      // A head loaded in this cycle that starts a row flips that buffer.
      if (run_q && !run) begin
        lead_same_row <= newest_buf ? 3'sd0 : 3'sd1;
        lead_new_row <= newest_buf ? 3'sd1 : 3'sd0;
      end else begin
        lead_same_row <= same_row_next;
        lead_new_row <= new_row_next;
      end
    end
  end

  // A late head is dropped at once. A head whose buffer is still read, or
  // whose frame waits for its configuration, or that is two rows ahead of
  // the writable one, waits before the range compare.
  // The holds change in the swap cycle, a cycle before the registered lead
  // falls, so the head is judged by its lead after the swap. A head of the
  // row that becomes the read one is then late in that cycle rather than
  // held, which would stop the port for a cycle.
  logic signed [2:0]     head_lead;
  logic                  late;
  logic                  writable;

  assign head_lead = lead - 3'(swap);
  assign late = head_valid && (head_lead < 3'sd1);
  assign writable = head_valid && !late && (head_lead < 3'sd3) && !src_hold[head_buf];

  // REGION MATCH
  // A pair holds columns 2c and 2c+1 and goes to every region whose range
  // FIRST_COL to FIRST_COL + SRC_WIDTH - 1 holds either of them.
  logic [PAIR_BITS-1:0]   head_col;
  logic [COLUMN_BITS-1:0] even_col;
  logic [COLUMN_BITS-1:0] odd_col;
  logic [REGIONS-1:0]     target;
  logic [REGIONS-1:0]     link_free;

  assign head_col = head_entry[PAIR_BITS:1];
  assign even_col = {head_col, 1'b0};
  assign odd_col = {head_col, 1'b1};

  for (genvar r = 0; r < REGIONS; r++) begin : gen_match
    assign target[r] = (odd_col >= cfg_first_col[r]) && ({1'b0, even_col} < cfg_range_end[r]);
  end

  // DISPATCH
  // A writable head moves on only when every targeted link can take it. A
  // late pair or a pair in no region moves on at once and is counted as
  // dropped.
  logic                  forward;

  assign forward = writable && ((target & ~link_free) == '0);
  assign advance = late || forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= late || (forward && (target == '0));
    end
  end

  // PARTITION LINKS
  // Each link is a two-entry skid buffer, so the partition inputs come
  // straight from registers and the link takes a pair in every cycle.
  for (genvar r = 0; r < REGIONS; r++) begin : gen_link
    logic                  push;
    logic                  pop;
    logic                  out_free;
    logic [ENTRY_BITS-1:0] out_entry;
    logic                  spare_valid_q;
    logic [ENTRY_BITS-1:0] spare_entry_q;

    assign push = forward && target[r];
    assign pop = wr_valid[r] && wr_ready[r];
    assign out_free = pop || !wr_valid[r];
    assign link_free[r] = !spare_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_valid[r] <= 1'b0;
        out_entry <= '0;
        spare_valid_q <= 1'b0;
        spare_entry_q <= '0;
      end else begin
        if (out_free) begin
          wr_valid[r] <= spare_valid_q || push;
          if (spare_valid_q) begin
            out_entry <= spare_entry_q;
          end else if (push) begin
            out_entry <= head_entry;
          end
        end else if (push) begin
          spare_entry_q <= head_entry;
        end
        spare_valid_q <= !out_free && (spare_valid_q || push);
      end
    end

    assign wr_data[r] = out_entry[ENTRY_BITS-1 -: WORD_BITS];
    assign wr_view[r] = out_entry[PAIR_BITS + 1 +: VIEW_BITS];
    assign wr_col[r] = out_entry[1 +: PAIR_BITS];
    assign wr_buf[r] = out_entry[0];
  end

  // A head is held at a lead of three, so no fourth row is ever counted.
  lead_in_range: assert property (@(posedge clk) disable iff (!rst_n) lead <= 3'sd3 && lead >= -3'sd1);
  no_early_forward: assert property (@(posedge clk) disable iff (!rst_n) forward |-> (head_lead == 3'sd1 || head_lead == 3'sd2));

endmodule
