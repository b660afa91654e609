// Per-bank read grant to the oldest window request, free slots to the write queue, and the macro address registers.
module bank_arbiter
  import mvi_pkg::*;
#(
  localparam int CANDIDATES = 2 * WINDOW_DEPTH
)
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,

  // WINDOW REQUESTS, OLDEST AT INDEX 0
  input  logic [BANKS-1:0][CANDIDATES-1:0]                      request,
  input  logic [BANKS-1:0][CANDIDATES-1:0][BANK_ADDR_BITS-1:0]  request_addr,
  output logic [BANKS-1:0][CANDIDATES-1:0]                      grant,

  // WRITE QUEUE
  input  logic [BANKS-1:0]                                      write_valid,
  input  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                  write_addr,
  output logic [BANKS-1:0]                                      write_take,     // one bank at most
  input  logic                                                  write_urgent,

  // CONTROL
  input  logic                                                  line_start,
  input  logic                                                  bist_en,

  // MACRO PORTS
  output logic [BANKS-1:0]                                      mem_enable,
  output logic [BANKS-1:0]                                      mem_write,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                  mem_addr,

  // WORDS IN FLIGHT AND HELD
  output logic [BANKS-1:0]                                      issue_valid,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                  issue_addr,
  output logic [BANKS-1:0]                                      access_valid,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                  access_addr,
  output logic [BANKS-1:0]                                      last_valid,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                  last_addr
);

  // URGENT WRITE
  // Reads take every slot above the supported pitch, which would starve the
  // writes and leave rows incomplete at their swap. A full queue therefore
  // gives the lowest bank with a waiting write its slot before any read.
  logic [BANKS-1:0]                                             write_first;
  logic [BANKS-1:0][CANDIDATES-1:0]                             request_open;

  for (genvar b = 0; b < BANKS; b++) begin : g_urgent
    localparam logic [BANKS-1:0] LOWER = (BANKS'(1) << b) - 1'b1;

    assign write_first[b] = write_urgent && write_valid[b] && !(|(write_valid & LOWER)) && !bist_en;
    assign request_open[b] = request[b] & {CANDIDATES{!write_first[b]}};
  end

  // OLDEST REQUEST FIRST
  logic [BANKS-1:0]                                             read_any;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                         read_addr;
  logic [BANKS-1:0]                                             write_free;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BANK_ADDR_BITS-1:0] granted_addr;

    for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
      localparam logic [CANDIDATES-1:0] OLDER = (CANDIDATES'(1) << c) - 1'b1;

      assign grant[b][c] = request_open[b][c] && !(|(request_open[b] & OLDER));
    end

    always_comb begin
      granted_addr = '0;
      for (int c = 0; c < CANDIDATES; c++)
        granted_addr = granted_addr | (request_addr[b][c] & {BANK_ADDR_BITS{grant[b][c]}});
    end

    assign read_addr[b] = granted_addr;

    assign read_any[b] = |request_open[b];
    assign write_free[b] = !read_any[b] && write_valid[b] && !bist_en;
  end

  // The write queue has one data bus, so the lowest free bank takes the
  // write. A bank can wait only while writes to lower banks keep coming.
  for (genvar b = 0; b < BANKS; b++) begin : g_write
    localparam logic [BANKS-1:0] LOWER = (BANKS'(1) << b) - 1'b1;

    assign write_take[b] = write_free[b] && !(|(write_free & LOWER));
  end

  // ADDRESS REGISTERS AT THE MACRO PINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= '0;
      mem_write <= '0;
      mem_addr <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        mem_enable[b] <= read_any[b] || write_take[b];
        mem_write[b] <= write_take[b];
        if (read_any[b])
          mem_addr[b] <= read_addr[b];
        else if (write_take[b])
          mem_addr[b] <= write_addr[b];
      end
    end
  end

  assign issue_valid = mem_enable & ~mem_write;
  assign issue_addr = mem_addr;

  // READS IN THE MACRO AND LAST WORD READ
  // The last word is forgotten at every line start, since the other buffer is
  // written in blanking, and during the BIST, which overwrites every word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= '0;
      access_addr <= '0;
      last_valid <= '0;
      last_addr <= '0;
    end else begin
      access_valid <= issue_valid;
      access_addr <= issue_addr;
      for (int b = 0; b < BANKS; b++) begin
        last_valid[b] <= !bist_en && (access_valid[b] || (last_valid[b] && !line_start));
        if (access_valid[b])
          last_addr[b] <= access_addr[b];
      end
    end
  end

endmodule
