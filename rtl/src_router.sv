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

  // REGION RANGES AND HOLDS
  input  logic [COLUMN_BITS-1:0] cfg_first_col [REGIONS],
  input  logic [COLUMN_BITS-1:0] cfg_width,
  input  logic                   hold_all,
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
      src_ready <= !spare_valid_next && !hold_all && !bist_busy;
    end
  end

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
    logic [COLUMN_BITS:0] range_end;                 // one past the last column

    assign range_end = {1'b0, cfg_first_col[r]} + {1'b0, cfg_width};
    assign target[r] = (odd_col >= cfg_first_col[r]) && ({1'b0, even_col} < range_end);
  end

  // DISPATCH
  // The head moves on only when every targeted link can take it. A pair in
  // no region moves on at once and is counted as dropped.
  assign advance = head_valid && ((target & ~link_free) == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= advance && (target == '0);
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

    assign push = advance && target[r];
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

endmodule
