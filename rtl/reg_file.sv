// Core domain register file with live and shadow configuration, status and counters.
module reg_file
  import mvi_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // REGISTER ACCESS
  input  logic                      request_level,
  input  logic                      hold_we,
  input  logic [7:0]                hold_addr,
  input  logic [31:0]               hold_wdata,
  output logic                      ack_level,
  output logic [31:0]               read_data,

  // STATUS AND CONTROL
  input  logic [REGIONS-1:0]        sts_miss,
  input  logic [REGIONS-1:0]        sts_cfg_err,
  input  logic                      drop,
  input  logic [REGIONS-1:0]        sts_drop,
  input  logic                      bist_busy,
  input  logic                      bist_done,
  input  logic                      bist_pass,
  input  logic [REGIONS*BANKS-1:0]  bist_fail,
  input  logic                      cfg_load,
  output logic                      run,
  output logic                      bist_start,

  // CONFIGURATION SHADOWS
  output logic [VIEWS_BITS-1:0]     cfg_views,
  output logic [PITCH_BITS-1:0]     cfg_pitch,
  output logic [SLANT_BITS-1:0]     cfg_slant,
  output logic [SCALE_BITS-1:0]     cfg_scale,
  output logic [COLUMN_BITS-1:0]    cfg_width,
  output logic [7:0]                cfg_row_repeat,
  output logic [COLUMN_BITS-1:0]    cfg_first_col [REGIONS],
  output logic [COLUMN_BITS:0]      cfg_range_end [REGIONS],   // FIRST_COL + SRC_WIDTH
  output logic [SLANT_BITS-1:0]     cfg_phase [REGIONS],

  // PANEL TIMING SHADOWS
  output logic [10:0]               h_total,
  output logic [10:0]               h_active,
  output logic [10:0]               hsync_start,
  output logic [10:0]               hsync_end,
  output logic [11:0]               v_total,
  output logic [11:0]               v_active,
  output logic [11:0]               vsync_start,
  output logic [11:0]               vsync_end,
  output logic                      hsync_pol,
  output logic                      vsync_pol
);

  // REGISTER MAP
  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_CTRL = 8'h01;
  localparam logic [7:0]  ADDR_STATUS = 8'h02;
  localparam logic [7:0]  ADDR_MISS_COUNT = 8'h03;
  localparam logic [7:0]  ADDR_DROP_COUNT = 8'h04;
  localparam logic [7:0]  ADDR_BIST_CTRL = 8'h05;
  localparam logic [7:0]  ADDR_BIST_FAIL = 8'h06;
  localparam logic [31:0] BLOCK_ID = 32'h4D56_4931;

  // SHADOWED REGISTERS
  localparam int VIEWS = 0;
  localparam int PITCH = 1;
  localparam int SLANT = 2;
  localparam int SCALE = 3;
  localparam int SRC_WIDTH = 4;
  localparam int ROW_REPEAT = 5;
  localparam int FIRST_COL = 6;                    // 6 to 9, one per region
  localparam int REGION_PHASE = 10;                // 10 to 13, one per region
  localparam int H_TOTAL = 14;
  localparam int H_ACTIVE = 15;
  localparam int HSYNC_START = 16;
  localparam int HSYNC_END = 17;
  localparam int V_TOTAL = 18;
  localparam int V_ACTIVE = 19;
  localparam int VSYNC_START = 20;
  localparam int VSYNC_END = 21;
  localparam int SHADOWED = 22;
  localparam int SYNC_POL = 15;                    // polarity bit of HSYNC_START and VSYNC_START

  function automatic logic [7:0] shadow_addr(input int index);
    if (index < FIRST_COL) begin
      return 8'h08 + 8'(index);
    end else if (index < H_TOTAL) begin
      return 8'h10 + 8'(index - FIRST_COL);
    end else begin
      return 8'h20 + 8'(index - H_TOTAL);
    end
  endfunction

  function automatic int shadow_width(input int index);
    if (index == VIEWS) begin
      return VIEWS_BITS;
    end else if (index == PITCH || index == SCALE) begin
      return PITCH_BITS;
    end else if (index == SLANT || (index >= REGION_PHASE && index < H_TOTAL)) begin
      return SLANT_BITS;
    end else if (index == SRC_WIDTH || (index >= FIRST_COL && index < REGION_PHASE)) begin
      return COLUMN_BITS;
    end else if (index == ROW_REPEAT) begin
      return 8;
    end else if (index < V_TOTAL) begin
      return 11;
    end else begin
      return 12;
    end
  endfunction

  function automatic logic [31:0] shadow_mask(input int index);
    logic [31:0] mask;
    mask = (32'd1 << shadow_width(index)) - 32'd1;
    if (index == HSYNC_START || index == VSYNC_START) begin
      mask[SYNC_POL] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [31:0] shadow_reset(input int index);
    case (index)
      VIEWS:         return 32'd8;
      PITCH:         return 32'h1_0000;
      SCALE:         return 32'h0_4000;
      SRC_WIDTH:     return 32'd256;
      ROW_REPEAT:    return 32'd4;
      FIRST_COL + 1: return 32'd256;
      FIRST_COL + 2: return 32'd512;
      FIRST_COL + 3: return 32'd768;
      H_TOTAL:       return 32'd1064;
      H_ACTIVE:      return 32'd1024;
      HSYNC_START:   return 32'd4;
      HSYNC_END:     return 32'd26;
      V_TOTAL:       return 32'd2222;
      V_ACTIVE:      return 32'd2160;
      VSYNC_START:   return 32'd2164;
      VSYNC_END:     return 32'd2174;
      default:       return 32'd0;
    endcase
  endfunction

  // REQUEST SYNCHRONIZER
  logic request_sync;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // ACCESS SEQUENCE
  // The held address and data are captured once the synchronized request is
  // seen, and the access is made from these copies in the next cycle.
  logic        capture;
  logic        access;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        capture_clk;

  assign capture = request_sync && !ack_level && !access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access <= capture;
      if (access) begin
        ack_level <= 1'b1;
      end else if (!request_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_we <= 1'b0;
      access_addr <= 8'd0;
      access_wdata <= 32'd0;
    end else begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // WRITE STROBES
  logic write;
  logic write_ctrl;
  logic clear_miss;
  logic clear_drop;

  assign write = access && access_we;
  assign write_ctrl = write && (access_addr == ADDR_CTRL);
  assign clear_miss = write && (access_addr == ADDR_MISS_COUNT);
  assign clear_drop = write && (access_addr == ADDR_DROP_COUNT);

  // CONTROL
  // COMMIT is cleared by the load that takes the configuration. A CTRL write
  // in the cycle of that load wins, so its COMMIT waits for the next load.
  logic commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      commit <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      if (write_ctrl) begin
        run <= access_wdata[0];
        commit <= access_wdata[1];
      end else if (cfg_load) begin
        commit <= 1'b0;
      end
      bist_start <= write && (access_addr == ADDR_BIST_CTRL) && access_wdata[0];
    end
  end

  // LIVE AND SHADOW CONFIGURATION
  // Shadows load at the configuration load pulse once software has set
  // COMMIT, so that a set of writes that straddles the frame end never takes
  // effect in part. While the timing is stopped they load in every cycle. A
  // write in the load cycle reaches the live copy only after the shadow has
  // taken the old value.
  logic [31:0] live [SHADOWED];
  logic [31:0] shadow [SHADOWED];
  logic        shadow_load;
  logic        shadow_clk;

  assign shadow_load = (cfg_load && commit) || !run;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  for (genvar i = 0; i < SHADOWED; i++) begin : gen_config
    localparam logic [7:0]  ADDR = shadow_addr(i);
    localparam logic [31:0] MASK = shadow_mask(i);
    localparam logic [31:0] RESET = shadow_reset(i);
    logic        write_live;
    logic        live_clk;
    logic [31:0] live_q;
    logic [31:0] shadow_q;

    assign write_live = write && (access_addr == ADDR);

    clock_gate u_live_gate (
      .clk         (clk),
      .enable      (write_live),
      .test_enable (scan_en),
      .gated_clk   (live_clk)
    );

    always_ff @(posedge live_clk or negedge rst_n) begin
      if (!rst_n) begin
        live_q <= RESET;
      end else begin
        live_q <= access_wdata & MASK;
      end
    end

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_q <= RESET;
      end else begin
        shadow_q <= live_q;
      end
    end

    assign live[i] = live_q;
    assign shadow[i] = shadow_q;
  end

  assign cfg_views = shadow[VIEWS][VIEWS_BITS-1:0];
  assign cfg_pitch = shadow[PITCH][PITCH_BITS-1:0];
  assign cfg_slant = shadow[SLANT][SLANT_BITS-1:0];
  assign cfg_scale = shadow[SCALE][SCALE_BITS-1:0];
  assign cfg_width = shadow[SRC_WIDTH][COLUMN_BITS-1:0];
  assign cfg_row_repeat = shadow[ROW_REPEAT][7:0];

  for (genvar r = 0; r < REGIONS; r++) begin : gen_region_config
    assign cfg_first_col[r] = shadow[FIRST_COL + r][COLUMN_BITS-1:0];
    assign cfg_phase[r] = shadow[REGION_PHASE + r][SLANT_BITS-1:0];
  end

  // REGION RANGE ENDS
  // The router's region match needs FIRST_COL + SRC_WIDTH of each region.
  // The sum is formed from the live copies and loads with the shadows, so
  // that it always equals the sum of the two shadows and the adder stays
  // off the router's compare path.
  for (genvar r = 0; r < REGIONS; r++) begin : gen_range_end
    localparam logic [COLUMN_BITS:0] RESET = (COLUMN_BITS + 1)'(shadow_reset(FIRST_COL + r) + shadow_reset(SRC_WIDTH));
    logic [COLUMN_BITS:0] range_end_q;

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        range_end_q <= RESET;
      end else begin
        range_end_q <= {1'b0, live[FIRST_COL + r][COLUMN_BITS-1:0]} + {1'b0, live[SRC_WIDTH][COLUMN_BITS-1:0]};
      end
    end

    assign cfg_range_end[r] = range_end_q;
  end

  assign h_total = shadow[H_TOTAL][10:0];
  assign h_active = shadow[H_ACTIVE][10:0];
  assign hsync_start = shadow[HSYNC_START][10:0];
  assign hsync_end = shadow[HSYNC_END][10:0];
  assign v_total = shadow[V_TOTAL][11:0];
  assign v_active = shadow[V_ACTIVE][11:0];
  assign vsync_start = shadow[VSYNC_START][11:0];
  assign vsync_end = shadow[VSYNC_END][11:0];
  assign hsync_pol = shadow[HSYNC_START][SYNC_POL];
  assign vsync_pol = shadow[VSYNC_START][SYNC_POL];

  // STATUS INPUTS
  logic [REGIONS-1:0] miss_q;
  logic [REGIONS-1:0] cfg_err_q;
  logic [REGIONS-1:0] late_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_q <= '0;
      cfg_err_q <= '0;
      late_q <= '0;
    end else begin
      miss_q <= sts_miss;
      cfg_err_q <= sts_cfg_err;
      late_q <= sts_drop;
    end
  end

  // COUNTER SUM
  // Only the low byte adds the pulses. The upper bits take their increment,
  // formed from the count alone, on the carry out of the low byte, so the
  // carry chain behind the pulse count is 8 bits long.
  function automatic logic [32:0] count_sum(input logic [31:0] count, input logic [2:0] pulses);
    logic [8:0]  low;
    logic [24:0] high;
    low = {1'b0, count[7:0]} + {6'd0, pulses};
    high = {1'b0, count[31:8]} + 25'd1;
    return low[8] ? {high, low[7:0]} : {1'b0, count[31:8], low[7:0]};
  endfunction

  // MISS COUNT
  // A write clears the count, and the misses of that cycle are not counted.
  logic [2:0]  misses;
  logic [32:0] miss_sum;
  logic [31:0] miss_count;
  logic        miss_count_clk;

  always_comb begin
    misses = 3'd0;
    for (int r = 0; r < REGIONS; r++) begin
      misses = misses + 3'(miss_q[r]);
    end
  end

  assign miss_sum = count_sum(miss_count, misses);

  clock_gate u_miss_count_gate (
    .clk         (clk),
    .enable      (clear_miss || (miss_q != '0)),
    .test_enable (scan_en),
    .gated_clk   (miss_count_clk)
  );

  always_ff @(posedge miss_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_count <= 32'd0;
    end else if (clear_miss) begin
      miss_count <= 32'd0;
    end else if (miss_sum[32]) begin
      miss_count <= '1;
    end else begin
      miss_count <= miss_sum[31:0];
    end
  end

  // DROP COUNT
  // The router's drops and the late drops of every partition add up, and a
  // write clears the count without the drops of that cycle.
  logic [2:0]  drops;
  logic [32:0] drop_sum;
  logic [31:0] drop_count;
  logic        drop_count_clk;

  always_comb begin
    drops = 3'(drop);
    for (int r = 0; r < REGIONS; r++) begin
      drops = drops + 3'(late_q[r]);
    end
  end

  assign drop_sum = count_sum(drop_count, drops);

  clock_gate u_drop_count_gate (
    .clk         (clk),
    .enable      (clear_drop || (drops != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (drop_count_clk)
  );

  always_ff @(posedge drop_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
    end else if (clear_drop) begin
      drop_count <= 32'd0;
    end else if (drop_sum[32]) begin
      drop_count <= '1;
    end else begin
      drop_count <= drop_sum[31:0];
    end
  end

  // READ DATA
  // The read data stays steady until the next access, because the register
  // clock domain loads it after the acknowledge has crossed.
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID:         read_value = BLOCK_ID;
      ADDR_CTRL:       read_value = {30'd0, commit, run};
      ADDR_STATUS:     read_value = {25'd0, bist_pass, bist_done, bist_busy, cfg_err_q};
      ADDR_MISS_COUNT: read_value = miss_count;
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_BIST_FAIL:  read_value = {{(32 - REGIONS * BANKS){1'b0}}, bist_fail};
      default: begin
        for (int i = 0; i < SHADOWED; i++) begin
          if (access_addr == shadow_addr(i)) begin
            read_value = live[i];
          end
        end
      end
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Read data has no reset, so that it stays steady under a core reset
  // while the register port may still be loading it.
  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
