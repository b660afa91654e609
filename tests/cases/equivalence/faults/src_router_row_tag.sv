// Fault: src_router of release 1.2 that counts source rows by the port's tag also when the head loads from the spare.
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
  logic [ENTRY_BITS-1:0] src_entry;
  logic                  accept;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  spare_valid;
  logic [ENTRY_BITS-1:0] spare_entry;
  logic                  advance;
  logic                  head_free;
  logic                  spare_valid_next;

  assign src_entry = {src_data, src_view, src_col, src_buf};
  assign accept = src_valid && src_ready;
  assign head_free = advance || !head_valid;
  assign spare_valid_next = !head_free && (spare_valid || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_entry <= '0;
      spare_valid <= 1'b0;
      spare_entry <= '0;
      src_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || accept;
        if (spare_valid) begin
          head_entry <= spare_entry;
        end else if (accept) begin
          head_entry <= src_entry;
        end
      end else if (accept) begin
        spare_entry <= src_entry;
      end
      spare_valid <= spare_valid_next;
      src_ready <= !spare_valid_next && !bist_busy;
    end
  end

  // ROW NUMBERS
  // Source rows are counted by changes of the buffer tag as pairs reach the
  // head, panel rows by swaps. lead is the head's row minus the row being
  // read: 1 for the row written next, 2 for the one after it, and 0 or less
  // for a row whose swap has passed.
  logic                  head_load;
  logic                  load_buf;
  logic                  new_row;
  logic                  rdbuf_q;
  logic                  run_q;
  logic                  swap;
  logic                  row_buf;                  // buffer of the newest source row
  logic signed [2:0]     lead;
  logic signed [2:0]     lead_next;

  assign head_load = head_free && (spare_valid || accept);
  assign load_buf = src_buf;
  assign new_row = head_load && (load_buf != row_buf);
  assign swap = tim_frame || (tim_line && (tim_rdbuf != rdbuf_q));

  // A source that stops for rows would fall further behind at every swap.
  // The lead therefore stops at -1 and steps between -1 and 0, which keeps
  // its parity with the buffers, so that the next row tagged for the free
  // buffer is written again.
  always_comb begin
    lead_next = lead + 3'(new_row) - 3'(swap);
    if (lead_next < -3'sd1)
      lead_next = 3'sd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdbuf_q <= 1'b0;
      run_q <= 1'b0;
      row_buf <= 1'b1;
      lead <= 3'sd0;
    end else begin
      rdbuf_q <= tim_rdbuf;
      run_q <= run;
      if (new_row)
        row_buf <= load_buf;

      // Clearing RUN numbers the rows afresh: the panel is before its row 0
      // in buffer 0, and the newest source row is row 0 if it is in buffer 0.
      if (run_q && !run)
        lead <= (new_row ? load_buf : row_buf) ? 3'sd0 : 3'sd1;
      else
        lead <= lead_next;
    end
  end

  // A late head is dropped at once. A head whose buffer is still read, or
  // whose frame waits for its configuration, or that is two rows ahead of
  // the writable one, waits before the range compare.
  logic                  head_buf;
  logic                  late;
  logic                  writable;

  assign head_buf = head_entry[0];
  logic signed [2:0] head_lead;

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
