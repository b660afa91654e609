// Panel line and frame counters with syncs, pixel requests, buffer swap and write holds.
module panel_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  // SETTINGS
  input  logic [10:0] h_total,
  input  logic [10:0] h_active,
  input  logic [10:0] hsync_start,
  input  logic [10:0] hsync_end,
  input  logic [11:0] v_total,
  input  logic [11:0] v_active,
  input  logic [11:0] vsync_start,
  input  logic [11:0] vsync_end,
  input  logic [7:0]  row_repeat,
  input  logic        hsync_pol,
  input  logic        vsync_pol,

  // TIMING TO THE PARTITIONS
  output logic        tim_de,
  output logic        tim_hsync,
  output logic        tim_vsync,
  output logic        tim_line,
  output logic        tim_frame,
  output logic        tim_rdbuf,
  output logic [1:0]  tim_hold,
  output logic [1:0]  src_hold,         // holds for the source router

  // TOP
  output logic        cfg_load
);

  // DERIVED SETTINGS
  // The settings change only at the configuration load or while stopped, and
  // these copies are first used at the next line end, at least 32 cycles later.
  logic [10:0] h_last;
  logic [10:0] h_start;
  logic [11:0] v_last;
  logic [7:0]  row_last;
  logic [11:0] last_row_line;      // a row starting here or later is the last of the frame
  logic [11:0] lines_per_row;

  assign lines_per_row = (row_repeat < 8'd4) ? 12'd4 : {4'd0, row_repeat};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_last <= 11'd0;
      h_start <= 11'd0;
      v_last <= 12'd0;
      row_last <= 8'd3;
      last_row_line <= 12'd0;
    end else begin
      h_last <= h_total - 11'd1;
      h_start <= h_total - h_active;
      v_last <= v_total - 12'd1;
      row_last <= 8'(lines_per_row - 12'd1);
      last_row_line <= (v_active > lines_per_row) ? v_active - lines_per_row : 12'd0;
    end
  end

  // COUNTERS
  logic [10:0] h;
  logic [11:0] v;
  logic        active;             // line v is an active line
  logic [7:0]  row_line;
  logic        rdbuf;
  logic        first_row;          // no row shown since RUN was set
  logic        holdall;
  logic        holdall_q;
  logic        one_row;            // the frame has a single source row
  logic        load_pending;
  logic        line_end;
  logic        frame_end;
  logic        row_end;
  logic [11:0] v_next;
  logic        active_next;

  assign line_end = h >= h_last;
  assign frame_end = v >= v_last;
  assign row_end = row_line >= row_last;
  assign v_next = frame_end ? 12'd0 : v + 12'd1;
  assign active_next = frame_end ? (v_active != 12'd0) : (active && (v_next != v_active));
  assign one_row = (v_active != 12'd0) && (v_active <= lines_per_row);

  // The configuration loads 32 cycles into vertical blanking rather than at
  // its first cycle, so that the last pixels of the frame have left the phase
  // pipelines of the partitions before their configuration changes.
  localparam logic [10:0] LOAD_CYCLE = 11'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h <= 11'd0;
      v <= 12'd0;
      active <= 1'b0;
      row_line <= 8'd0;
      rdbuf <= 1'b0;
      first_row <= 1'b1;
      holdall <= 1'b0;
      holdall_q <= 1'b0;
      load_pending <= 1'b0;
      cfg_load <= 1'b0;
    end else if (!run) begin
      h <= 11'd0;
      v <= v_active;
      active <= 1'b0;
      row_line <= 8'd0;
      rdbuf <= 1'b0;
      first_row <= 1'b1;
      holdall <= 1'b0;
      holdall_q <= 1'b0;
      load_pending <= 1'b0;
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= load_pending && (h == LOAD_CYCLE);
      holdall_q <= holdall;

      // CONFIGURATION LOAD
      if (line_end && active && !active_next) begin
        load_pending <= 1'b1;
      end else if (h == LOAD_CYCLE) begin
        load_pending <= 1'b0;
      end

      // LINES, ROWS AND BUFFERS
      // The read buffer alternates at every row start, across frame ends too,
      // so that the row after the last of a frame never shares its buffer.
      if (line_end) begin
        h <= 11'd0;
        v <= v_next;
        active <= active_next;
        if (frame_end) begin
          row_line <= 8'd0;
          first_row <= 1'b0;
          if (!first_row) begin
            rdbuf <= !rdbuf;
          end
        end else if (row_end) begin
          row_line <= 8'd0;
          if (active_next) begin
            rdbuf <= !rdbuf;
          end
        end else begin
          row_line <= row_line + 8'd1;
        end
      end else begin
        h <= h + 11'd1;
      end

      // END OF FRAME HOLD
      if (load_pending && (h == LOAD_CYCLE)) begin
        holdall <= 1'b0;
      end else if (line_end && active_next && (frame_end || row_end)) begin
        holdall <= v_next >= last_row_line;
      end
    end
  end

  // ROUTER HOLDS
  // In a frame of a single source row, the row after next belongs to the
  // frame after next, so in blanking it waits at the router for that
  // frame's load. Its buffer is the one last read, or buffer 1 before the
  // first row. The partitions don't see this hold: a pair already forwarded
  // was routed with its frame's ranges and is written. holdall_q covers the
  // cycle after the load, before the loaded V_ACTIVE is in place.

  // OUTPUT REGISTERS
  // The sync polarities are applied here, ahead of the partitions' pipeline,
  // so that a change travels with the waveform and the ports keep their
  // paths. While stopped each sync is its polarity bit, its inactive level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tim_de <= 1'b0;
      tim_hsync <= 1'b0;
      tim_vsync <= 1'b0;
      tim_line <= 1'b0;
      tim_frame <= 1'b0;
      tim_rdbuf <= 1'b0;
      tim_hold <= 2'b00;
      src_hold <= 2'b00;
    end else begin
      tim_de <= run && active && (h >= h_start);
      tim_hsync <= hsync_pol ^ (run && (h >= hsync_start) && (h < hsync_end));
      tim_vsync <= vsync_pol ^ (run && (v >= vsync_start) && (v < vsync_end));
      tim_line <= run && active && (h == 11'd0);
      tim_frame <= run && active && (v == 12'd0) && (h == 11'd0);
      tim_rdbuf <= run && rdbuf;
      tim_hold[0] <= run && ((active && !rdbuf) || holdall);
      tim_hold[1] <= run && ((active && rdbuf) || holdall);
      src_hold[0] <= run && ((active && !rdbuf) || holdall || (!active && (rdbuf == first_row) && (one_row || holdall_q)));
      src_hold[1] <= run && ((active && rdbuf) || holdall || (!active && (rdbuf != first_row) && (one_row || holdall_q)));
    end
  end

endmodule
