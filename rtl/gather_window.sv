// Reorder window that matches, requests and captures the six operands of every pixel over a fixed life.
module gather_window
  import mvi_pkg::*;
#(
  localparam int TAG_BITS = 1 + 3 * PHASE_BITS,
  localparam int SLOTS = 2 * BANKS,                          // distinct words of an entry, two per bank
  localparam int CANDIDATES = 2 * WINDOW_DEPTH,              // read requests per bank, oldest first
  localparam int CAPTURE_AGES = WINDOW_DEPTH + READ_RETURN - 1,
  localparam int INDEX_BITS = WORD_INDEX_BITS - 2            // word index within its bank and buffer
)
(
  input  logic                                                       clk,
  input  logic                                                       rst_n,

  // PIXEL REQUESTS
  input  logic                                                       req_valid,
  input  logic [OPERANDS-1:0][WORD_INDEX_BITS-1:0]                   req_word,
  input  logic [OPERANDS-1:0]                                        req_half,
  input  logic                                                       req_buf,
  input  logic [TAG_BITS-1:0]                                        req_tag,

  // WORDS OF EACH BANK
  input  logic [BANKS-1:0]                                           issue_valid,    // read in the address register
  input  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       issue_addr,
  input  logic [BANKS-1:0]                                           access_valid,   // read in the macro
  input  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       access_addr,
  input  logic [BANKS-1:0]                                           last_valid,     // word in the read register
  input  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                       last_addr,

  // READ REQUESTS
  output logic [BANKS-1:0][CANDIDATES-1:0]                           request,
  output logic [BANKS-1:0][CANDIDATES-1:0][BANK_ADDR_BITS-1:0]       request_addr,
  input  logic [BANKS-1:0][CANDIDATES-1:0]                           grant,

  // OPERAND CAPTURE
  output logic [CAPTURE_AGES-1:0][OPERANDS-1:0]                      capture_half,
  output logic [CAPTURE_AGES-1:0][OPERANDS-1:0][1:0]                 capture_bank,
  input  logic [CAPTURE_AGES-1:0][OPERANDS-1:0][COMPONENT_BITS-1:0]  capture_data,

  // RETIRED PIXELS
  output logic                                                       ret_valid,
  output logic [OPERANDS-1:0][COMPONENT_BITS-1:0]                    ret_operand,
  output logic                                                       ret_missing,
  output logic [TAG_BITS-1:0]                                        ret_tag
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int LAST = CAPTURE_AGES - 1;
  localparam int BLACK = TAG_BITS - 1;

  // ENTRIES BY AGE
  logic [CAPTURE_AGES-1:0]                                   entry_valid;
  logic [CAPTURE_AGES-1:0][TAG_BITS-1:0]                     entry_tag;
  logic [CAPTURE_AGES-1:0][OPERANDS-1:0]                     entry_half;
  logic [DEPTH-1:0]                                          entry_buf;
  logic [DEPTH-1:0][SLOTS-1:0][INDEX_BITS-1:0]               slot_index;
  logic [DEPTH-1:0][SLOTS-1:0]                               slot_pending;
  logic [LAST:1][SLOTS-1:0][2:0]                             slot_due;       // bit 0: data in the read register now
  logic [CAPTURE_AGES-1:0][OPERANDS-1:0][2:0]                operand_slot;   // {bank, second word of the bank}
  logic [CAPTURE_AGES-1:0][OPERANDS-1:0]                     operand_mapped;
  logic [LAST:1][OPERANDS-1:0][COMPONENT_BITS-1:0]           operand_data;
  logic [LAST:1][OPERANDS-1:0]                               operand_done;

  // WORD SLOTS OF A NEW ENTRY
  // Operands that share a word share a slot. A third distinct word in one bank
  // gets no slot and retires missing, which needs a pitch above one view.
  logic [OPERANDS-1:0][1:0]                                  req_bank;
  logic [OPERANDS-1:0][INDEX_BITS-1:0]                       req_index;
  logic [OPERANDS-1:0][OPERANDS-1:0]                         same_bank;
  logic [OPERANDS-1:0][OPERANDS-1:0]                         same_word;
  logic [OPERANDS-1:0]                                       first_word;
  logic [OPERANDS-1:0]                                       in_first;
  logic [OPERANDS-1:0]                                       second_word;
  logic [OPERANDS-1:0]                                       in_second;
  logic [OPERANDS-1:0][2:0]                                  new_operand_slot;
  logic [SLOTS-1:0]                                          new_pending;
  logic [SLOTS-1:0][INDEX_BITS-1:0]                          new_index;

  for (genvar i = 0; i < OPERANDS; i++) begin : g_operand
    localparam logic [OPERANDS-1:0] BELOW = (OPERANDS'(1) << i) - 1'b1;
    localparam logic [OPERANDS-1:0] UP_TO = BELOW | (OPERANDS'(1) << i);

    assign req_bank[i] = req_word[i][1:0];
    assign req_index[i] = req_word[i][WORD_INDEX_BITS-1:2];

    for (genvar j = 0; j < OPERANDS; j++) begin : g_other
      assign same_bank[i][j] = req_word[i][1:0] == req_word[j][1:0];
      assign same_word[i][j] = req_word[i] == req_word[j];
    end

    assign first_word[i] = !(|(same_bank[i] & BELOW));
    assign in_first[i] = |(same_word[i] & first_word & UP_TO);
    assign second_word[i] = !in_first[i] && !(|(same_bank[i] & ~in_first & BELOW));
    assign in_second[i] = |(same_word[i] & second_word & UP_TO);
    assign new_operand_slot[i] = {req_bank[i], !in_first[i]};
  end

  for (genvar w = 0; w < SLOTS; w++) begin : g_new_slot
    logic [OPERANDS-1:0]   opener;                // operand whose word the slot holds
    logic [INDEX_BITS-1:0] index;

    for (genvar i = 0; i < OPERANDS; i++) begin : g_operand
      assign opener[i] = req_bank[i] == 2'(w / 2) && ((w % 2 == 0) ? first_word[i] : second_word[i]);
    end

    assign new_pending[w] = |opener && req_valid && !req_tag[BLACK];

    always_comb begin
      index = '0;
      for (int i = 0; i < OPERANDS; i++) begin
        if (opener[i])
          index = index | req_index[i];
      end
    end

    assign new_index[w] = index;
  end

  // MATCHES AND REQUESTS
  // A new entry has not yet seen the reads in flight or the last word read, so
  // it compares with all three. Older entries saw every earlier read when it
  // was issued and compare with the newest issue only.
  logic [DEPTH-1:0][SLOTS-1:0]                               match_issue;
  logic [SLOTS-1:0]                                          match_access;
  logic [SLOTS-1:0]                                          match_last;
  logic [DEPTH-1:0][SLOTS-1:0]                               slot_request;
  logic [DEPTH-1:0][SLOTS-1:0]                               slot_grant;

  for (genvar a = 0; a < DEPTH; a++) begin : g_match
    for (genvar w = 0; w < SLOTS; w++) begin : g_slot
      localparam int BANK = w / 2;
      localparam int CANDIDATE = 2 * (DEPTH - 1 - a) + w % 2;
      logic [BANK_ADDR_BITS-1:0] word;

      assign word = {entry_buf[a], slot_index[a][w]};
      assign match_issue[a][w] = slot_pending[a][w] && issue_valid[BANK] && issue_addr[BANK] == word;

      if (a == 0) begin : g_new
        assign match_access[w] = slot_pending[a][w] && access_valid[BANK] && access_addr[BANK] == word;
        assign match_last[w] = slot_pending[a][w] && last_valid[BANK] && last_addr[BANK] == word;
        assign slot_request[a][w] = slot_pending[a][w] && !match_issue[a][w] && !match_access[w] && !match_last[w];
      end else begin : g_old
        assign slot_request[a][w] = slot_pending[a][w] && !match_issue[a][w];
      end

      assign request[BANK][CANDIDATE] = slot_request[a][w];
      assign request_addr[BANK][CANDIDATE] = word;
      assign slot_grant[a][w] = grant[BANK][CANDIDATE];
    end
  end

  // CAPTURE SCHEDULE
  // Due bits count down to the cycle in which the word sits in the read
  // register: three cycles after a grant, two after the address register,
  // one after the macro access.
  logic [CAPTURE_AGES-1:0][SLOTS-1:0]                        capture_now;
  logic [DEPTH-1:1][SLOTS-1:0]                               pending_next;
  logic [LAST:1][SLOTS-1:0][2:0]                             due_next;

  assign capture_now[0] = match_last;

  for (genvar a = 1; a <= LAST; a++) begin : g_due
    for (genvar w = 0; w < SLOTS; w++) begin : g_slot
      assign capture_now[a][w] = slot_due[a][w][0];

      if (a == 1) begin : g_new
        assign due_next[a][w] = {slot_grant[0][w], match_issue[0][w], match_access[w]};
      end else if (a <= DEPTH) begin : g_window
        assign due_next[a][w] = {slot_grant[a-1][w], slot_due[a-1][w][2] || match_issue[a-1][w], slot_due[a-1][w][1]};
      end else begin : g_return
        assign due_next[a][w] = {1'b0, slot_due[a-1][w][2], slot_due[a-1][w][1]};
      end
    end

    if (a < DEPTH) begin : g_pending
      assign pending_next[a] = slot_request[a-1] & ~slot_grant[a-1];
    end
  end

  // OPERAND CAPTURE
  logic [CAPTURE_AGES-1:0][OPERANDS-1:0]                     operand_capture;
  logic [LAST:1][OPERANDS-1:0][COMPONENT_BITS-1:0]           data_next;
  logic [LAST:1][OPERANDS-1:0]                               done_next;
  logic [OPERANDS-1:0]                                       retire_done;

  for (genvar a = 0; a < CAPTURE_AGES; a++) begin : g_capture
    assign capture_half[a] = entry_half[a];

    for (genvar i = 0; i < OPERANDS; i++) begin : g_operand
      assign capture_bank[a][i] = operand_slot[a][i][2:1];
      assign operand_capture[a][i] = operand_mapped[a][i] && capture_now[a][operand_slot[a][i]];

      if (a == 0) begin : g_new
        assign data_next[a+1][i] = capture_data[a][i];
        assign done_next[a+1][i] = operand_capture[a][i];
      end else if (a < LAST) begin : g_old
        assign data_next[a+1][i] = operand_capture[a][i] ? capture_data[a][i] : operand_data[a][i];
        assign done_next[a+1][i] = operand_capture[a][i] || operand_done[a][i];
      end else begin : g_retire
        assign retire_done[i] = operand_capture[a][i] || operand_done[a][i];
      end
    end
  end

  // ENTRY REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_tag <= '0;
      entry_half <= '0;
      entry_buf <= '0;
      slot_index <= '0;
      slot_pending <= '0;
      slot_due <= '0;
      operand_slot <= '0;
      operand_mapped <= '0;
      operand_data <= '0;
      operand_done <= '0;
    end else begin
      entry_valid <= {entry_valid[LAST-1:0], req_valid};
      entry_tag <= {entry_tag[LAST-1:0], req_tag};
      entry_half <= {entry_half[LAST-1:0], req_half};
      entry_buf <= {entry_buf[DEPTH-2:0], req_buf};
      slot_index <= {slot_index[DEPTH-2:0], new_index};
      slot_pending <= {pending_next, new_pending};
      slot_due <= due_next;
      operand_slot <= {operand_slot[LAST-1:0], new_operand_slot};
      operand_mapped <= {operand_mapped[LAST-1:0], in_first | in_second};
      operand_data <= data_next;
      operand_done <= done_next;
    end
  end

  // RETIRE
  // Operands that were never captured leave as zero, so that no stale word
  // reaches the blend.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_tag <= '0;
      ret_operand <= '0;
      ret_missing <= 1'b0;
    end else begin
      ret_valid <= entry_valid[LAST];
      ret_tag <= entry_tag[LAST];
      for (int i = 0; i < OPERANDS; i++) begin
        if (operand_capture[LAST][i])
          ret_operand[i] <= capture_data[LAST][i];
        else if (operand_done[LAST][i])
          ret_operand[i] <= operand_data[LAST][i];
        else
          ret_operand[i] <= '0;
      end
      ret_missing <= entry_valid[LAST] && !entry_tag[LAST][BLACK] && !(&retire_done);
    end
  end

endmodule
