// Phase unit, request stage, gather window and bank arbiter connected as in the partition, with the line rule of the panel timing.
module pixel_path (
  input          clk,
  input          rst_n,
  input          de,
  input          line,
  input          frame,
  input  [6:0]   views,
  input  [16:0]  pitch,
  input  [21:0]  slant,
  input  [16:0]  scale,
  input  [10:0]  width,
  input  [21:0]  phase,
  input          rdbuf,
  input          config_error,
  input          bist_en_q,
  input  [3:0]   write_valid,
  input  [35:0]  write_addr,
  input          write_urgent,
  input  [255:0] bank_word,
  output         ret_valid,
  output [59:0]  ret_operand,
  output         ret_missing,
  output [18:0]  ret_tag,
  output [41:0]  capture_half,
  output [3:0]   write_take,
  output [3:0]   mem_enable,
  output [3:0]   mem_write,
  output [35:0]  mem_addr,
  output [9:0]   word_acc_seen,
  output [9:0]   word_1_seen,
  output [9:0]   word_base_seen,
  output [59:0]  req_word_seen,
  output [255:0] slot_index_seen,
  output [125:0] operand_slot_seen,
  output [41:0]  operand_mapped_seen,
  output [359:0] operand_data_seen
);

  wire         pixel_valid;
  wire [17:0]  view_a;
  wire [17:0]  view_b;
  wire [17:0]  blend_phase;
  wire [9:0]   word_base;
  wire         half;
  wire         last;
  wire [9:0]   word_acc;
  wire         valid_1;
  wire [9:0]   word_1;
  wire         req_valid;
  wire [59:0]  req_word;
  wire [5:0]   req_half;
  wire         req_buf;
  wire [18:0]  req_tag;
  wire [3:0]   issue_valid;
  wire [35:0]  issue_addr;
  wire [3:0]   access_valid;
  wire [35:0]  access_addr;
  wire [3:0]   last_valid;
  wire [35:0]  last_addr;
  wire [31:0]  request;
  wire [287:0] request_addr;
  wire [31:0]  grant;
  wire [83:0]  capture_bank;
  wire [419:0] capture_data;
  wire [6:0]   entry_valid;
  wire [255:0] slot_index;
  wire [31:0]  slot_pending;
  wire [143:0] slot_due;
  wire [125:0] operand_slot;
  wire [41:0]  operand_mapped;
  wire [359:0] operand_data;
  wire [35:0]  operand_done;

  phase_unit u_phase (
    .clk (clk), .rst_n (rst_n), .de (de), .line (line), .frame (frame), .views (views), .pitch (pitch),
    .slant (slant), .scale (scale), .width (width), .phase (phase), .pixel_valid (pixel_valid),
    .view_a (view_a), .view_b (view_b), .blend_phase (blend_phase), .word_base (word_base), .half (half),
    .last (last), .word_acc (word_acc), .valid_1 (valid_1), .word_1 (word_1)
  );

  request_gen u_request (
    .clk (clk), .rst_n (rst_n), .pixel_valid (pixel_valid), .view_a (view_a), .view_b (view_b),
    .blend_phase (blend_phase), .word_base (word_base), .half (half), .last (last), .rdbuf (rdbuf),
    .config_error (config_error), .bist_en_q (bist_en_q), .req_valid (req_valid), .req_word (req_word),
    .req_half (req_half), .req_buf (req_buf), .req_tag (req_tag)
  );

  gather_window u_window (
    .clk (clk), .rst_n (rst_n), .req_valid (req_valid), .req_word (req_word), .req_half (req_half),
    .req_buf (req_buf), .req_tag (req_tag), .issue_valid (issue_valid), .issue_addr (issue_addr),
    .access_valid (access_valid), .access_addr (access_addr), .last_valid (last_valid), .last_addr (last_addr),
    .request (request), .request_addr (request_addr), .grant (grant), .capture_half (capture_half),
    .capture_bank (capture_bank), .capture_data (capture_data), .ret_valid (ret_valid),
    .ret_operand (ret_operand), .ret_missing (ret_missing), .ret_tag (ret_tag), .entry_valid (entry_valid),
    .slot_index (slot_index), .slot_pending (slot_pending), .slot_due (slot_due), .operand_slot (operand_slot),
    .operand_mapped (operand_mapped), .operand_data (operand_data), .operand_done (operand_done)
  );

  bank_arbiter u_arbiter (
    .clk (clk), .rst_n (rst_n), .request (request), .request_addr (request_addr), .grant (grant),
    .write_valid (write_valid), .write_addr (write_addr), .write_take (write_take),
    .write_urgent (write_urgent), .line_start (line || frame), .bist_en (bist_en_q),
    .mem_enable (mem_enable), .mem_write (mem_write), .mem_addr (mem_addr),
    .issue_valid (issue_valid), .issue_addr (issue_addr), .access_valid (access_valid),
    .access_addr (access_addr), .last_valid (last_valid), .last_addr (last_addr)
  );

  // READ REGISTERS
  // Both copies load their read registers on the same accesses, so the four
  // words are a free input shared by both. The component select is that of
  // read_crossbar, so each copy picks by its own half and bank.
  genvar age, operand, bank;
  generate
    for (age = 0; age < 7; age = age + 1) begin : g_age
      for (operand = 0; operand < 6; operand = operand + 1) begin : g_operand
        wire [1:0]  pick_bank = capture_bank[12*age+2*operand +: 2];
        wire        pick_half = capture_half[6*age+operand];
        wire [63:0] picked    = bank_word[64*pick_bank +: 64];

        assign capture_data[60*age+10*operand +: 10] = picked[32*pick_half+20-10*(operand/2) +: 10];
      end
    end
  endgenerate

  // PANEL LINE RULE
  // A rising de follows a line pulse at least two cycles earlier, with de
  // low in between. The first line after reset may start without one.
  reg de_last;
  reg line_last;
  reg line_armed;

  always @(posedge clk or negedge rst_n)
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

  always @*
    if (rst_n && de && !de_last)
      assume (line_armed);

  // MASKED REGISTERS
  // The word accumulator is compared while a line is active or may start.
  // Every word register behind it, and the window's operand select and first
  // operand data, are compared only with a valid entry in their stage.
  assign word_acc_seen = (de || line_armed) ? word_acc : 10'd0;
  assign word_1_seen = valid_1 ? word_1 : 10'd0;
  assign word_base_seen = pixel_valid ? word_base : 10'd0;
  assign req_word_seen = req_valid ? req_word : 60'd0;

  generate
    for (age = 0; age < 7; age = age + 1) begin : g_entry
      if (age < 4) begin : g_slots
        assign slot_index_seen[64*age +: 64] = entry_valid[age] ? slot_index[64*age +: 64] : 64'd0;
      end

      assign operand_slot_seen[18*age +: 18] = entry_valid[age] ? operand_slot[18*age +: 18] : 18'd0;
      assign operand_mapped_seen[6*age +: 6] = entry_valid[age] ? operand_mapped[6*age +: 6] : 6'd0;

      if (age > 0) begin : g_data
        assign operand_data_seen[60*age-60 +: 60] = entry_valid[age] ? operand_data[60*age-60 +: 60] : 60'd0;
      end
    end
  endgenerate

  // EMPTY ENTRIES
  // An entry without a valid pixel has no pending word, no word due and no
  // captured operand, which lets the induction drop its data.
  generate
    for (age = 0; age < 7; age = age + 1) begin : g_empty
      always @*
        if (rst_n && !entry_valid[age]) begin
          if (age < 4)
            assert (slot_pending[8*age +: 8] == 8'd0);
          if (age > 0) begin
            assert (slot_due[24*age-24 +: 24] == 24'd0);
            assert (operand_done[6*age-6 +: 6] == 6'd0);
          end
        end
    end
  endgenerate

  always @*
    if (rst_n && line_armed)
      assert (word_acc == 10'd0);

  initial assume (!rst_n);

endmodule
