// March C- memory BIST controller for all sixteen banks in parallel.
module mbist_ctrl
  import mvi_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,

  // COMMANDS TO THE PARTITIONS
  output logic                      bist_en,
  output logic                      bist_we,
  output logic                      bist_re,
  output logic [BANK_ADDR_BITS-1:0] bist_addr,
  output logic                      bist_data,
  output logic                      bist_clear,
  input  logic [BANKS-1:0]          bist_fail [REGIONS],

  // STATUS
  output logic                      busy,
  output logic                      done,
  output logic                      pass,
  output logic [REGIONS*BANKS-1:0]  fail
);

  // Cycles after the last read before the fail bits are final. The compare
  // path is the partition input register, the bank read, the compare, the
  // sticky fail bit and the fail register here.
  localparam int DRAIN_CYCLES = 16;
  localparam logic [BANK_ADDR_BITS-1:0] LAST_ADDR = '1;

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 down(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t                    state;
  logic [2:0]                element;
  logic [BANK_ADDR_BITS-1:0] address;
  logic                      second;            // second operation of the element
  logic [4:0]                drain_count;

  logic                      down;
  logic                      single;
  logic                      read_op;
  logic                      read_value;
  logic                      last_op;
  logic                      last_address;

  assign down = element >= 3'd3;
  assign single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign read_op = (element != 3'd0) && !second;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign last_op = single || second;
  assign last_address = down ? (address == '0) : (address == LAST_ADDR);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= '0;
      second <= 1'b0;
      drain_count <= 5'd0;
    end else if (start) begin
      state <= CLEAR;
      element <= 3'd0;
      address <= '0;
      second <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          if (!last_op) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 1'b1 : address + 1'b1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= (element + 3'd1 >= 3'd3) ? LAST_ADDR : '0;
            end else begin
              state <= DRAIN;
              drain_count <= 5'(DRAIN_CYCLES - 1);
            end
          end
        end
        DRAIN: begin
          if (drain_count == 5'd0) begin
            state <= IDLE;
          end else begin
            drain_count <= drain_count - 5'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMMAND REGISTERS
  logic marching;
  logic finish;

  assign marching = (state == MARCH) && !start;
  assign finish = (state == DRAIN) && (drain_count == 5'd0) && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= start || ((state != IDLE) && !finish);
      bist_we <= marching && !read_op;
      bist_re <= marching && read_op;
      bist_addr <= address;
      bist_data <= read_op ? read_value : (element != 3'd0) && !read_value;
      bist_clear <= start;
    end
  end

  // FAIL BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        fail[BANKS * r +: BANKS] <= bist_fail[r];
      end
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      pass <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      pass <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
      pass <= fail == '0;
    end
  end

  assign busy = bist_en;

endmodule
