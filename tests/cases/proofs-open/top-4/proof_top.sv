// Original and mutated partition pixel paths side by side on shared inputs, with the line rule of the panel timing assumed.
module proof_top (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          de,
  input  wire          hsync,
  input  wire          vsync,
  input  wire          line,
  input  wire          frame,
  input  wire          rdbuf,
  input  wire [6:0]    views,
  input  wire [16:0]   pitch,
  input  wire [21:0]   slant,
  input  wire [16:0]   scale,
  input  wire [10:0]   width,
  input  wire [21:0]   phase,
  input  wire          config_error,
  input  wire          bist_en_q,
  input  wire [3:0]    write_valid,
  input  wire [35:0]   write_addr,
  input  wire          write_urgent,
  input  wire [419:0]  gold_capture_data,
  input  wire [419:0]  gate_capture_data
);

  localparam SELECTS = 42;           // capture ages times operands

  // PANEL LINE RULE
  // out_de rises only after a tim_line that came at least two cycles before
  // it, with no de in between, which H_TOTAL - H_ACTIVE >= 32 guarantees.
  reg de_last;
  reg line_last;
  reg line_armed;

  initial assume (!rst_n);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_last <= 1'b0;
      line_last <= 1'b0;
      line_armed <= 1'b1;
    end else begin
      de_last <= de;
      line_last <= line;
      if (de)
        line_armed <= 1'b0;
      else if (line_last)
        line_armed <= 1'b1;
    end
  end

  always @* begin
    if (rst_n && de && !de_last)
      assume (line_armed);
  end

  // BOTH COPIES
  wire [3:0]   gold_write_take,   gate_write_take;
  wire [3:0]   gold_mem_enable,   gate_mem_enable;
  wire [3:0]   gold_mem_write,    gate_mem_write;
  wire [35:0]  gold_mem_addr,     gate_mem_addr;
  wire [3:0]   gold_access_valid, gate_access_valid;
  wire [41:0]  gold_capture_half, gate_capture_half;
  wire [83:0]  gold_capture_bank, gate_capture_bank;
  wire [29:0]  gold_out_rgb,      gate_out_rgb;
  wire         gold_out_de,       gate_out_de;
  wire         gold_out_hsync,    gate_out_hsync;
  wire         gold_out_vsync,    gate_out_vsync;
  wire         gold_sts_miss,     gate_sts_miss;

  gold_datapath gold (
    .clk (clk), .rst_n (rst_n), .de (de), .hsync (hsync), .vsync (vsync), .line (line), .frame (frame),
    .rdbuf (rdbuf), .views (views), .pitch (pitch), .slant (slant), .scale (scale), .width (width),
    .phase (phase), .config_error (config_error), .bist_en_q (bist_en_q),
    .write_valid (write_valid), .write_addr (write_addr), .write_urgent (write_urgent),
    .write_take (gold_write_take), .mem_enable (gold_mem_enable), .mem_write (gold_mem_write),
    .mem_addr (gold_mem_addr), .access_valid (gold_access_valid), .capture_half (gold_capture_half),
    .capture_bank (gold_capture_bank), .capture_data (gold_capture_data), .out_rgb (gold_out_rgb),
    .out_de (gold_out_de), .out_hsync (gold_out_hsync), .out_vsync (gold_out_vsync), .sts_miss (gold_sts_miss)
  );

  gate_datapath gate (
    .clk (clk), .rst_n (rst_n), .de (de), .hsync (hsync), .vsync (vsync), .line (line), .frame (frame),
    .rdbuf (rdbuf), .views (views), .pitch (pitch), .slant (slant), .scale (scale), .width (width),
    .phase (phase), .config_error (config_error), .bist_en_q (bist_en_q),
    .write_valid (write_valid), .write_addr (write_addr), .write_urgent (write_urgent),
    .write_take (gate_write_take), .mem_enable (gate_mem_enable), .mem_write (gate_mem_write),
    .mem_addr (gate_mem_addr), .access_valid (gate_access_valid), .capture_half (gate_capture_half),
    .capture_bank (gate_capture_bank), .capture_data (gate_capture_data), .out_rgb (gate_out_rgb),
    .out_de (gate_out_de), .out_hsync (gate_out_hsync), .out_vsync (gate_out_vsync), .sts_miss (gate_sts_miss)
  );

  // READ REGISTERS
  // Both copies load the same read registers while access_valid agrees, and
  // the crossbar picks a component by half and bank only, so an operand that
  // selects alike in both copies gets the same data.
  genvar k;
  generate
    for (k = 0; k < SELECTS; k = k + 1) begin : g_select
      always @* begin
        if (gold_capture_half[k] == gate_capture_half[k] && gold_capture_bank[2*k +: 2] == gate_capture_bank[2*k +: 2])
          assume (gold_capture_data[10*k +: 10] == gate_capture_data[10*k +: 10]);
      end
    end
  endgenerate

  // OUTPUTS
  always @* begin
    if (rst_n) begin
      assert (gold_write_take == gate_write_take);
      assert (gold_mem_enable == gate_mem_enable);
      assert (gold_mem_write == gate_mem_write);
      assert (gold_mem_addr == gate_mem_addr);
      assert (gold_access_valid == gate_access_valid);
      assert (gold_out_rgb == gate_out_rgb);
      assert (gold_out_de == gate_out_de);
      assert (gold_out_hsync == gate_out_hsync);
      assert (gold_out_vsync == gate_out_vsync);
      assert (gold_sts_miss == gate_sts_miss);
    end
  end

endmodule
