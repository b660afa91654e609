// Register port front end in the register clock domain.
module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,       // core reset, released on clk

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // CORE DOMAIN
  output logic        request_level,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack_level,
  input  logic [31:0] core_read_data
);

  // ACKNOWLEDGE SYNCHRONIZER
  // A core reset clears the acknowledge level, and it clears the stages
  // here too, so that an acknowledge on its way is not used. The access
  // then waits until the core has left reset and served it again.
  logic ack_sync;
  logic ack_rst_n;

  assign ack_rst_n = rst_n && core_rst_n;

  sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (ack_rst_n),
    .d     (core_ack_level),
    .q     (ack_sync)
  );

  // IDLE
  // A new request starts only after the previous handshake has fully
  // returned to zero on both sides. A core reset can clear ack_sync between
  // clk edges, but start needs request_level and reg_ack low, and ack_sync
  // is 1 only while one of them is high: reg_ack stays high until ack_sync
  // falls, and after a register port reset the core has dropped its
  // acknowledge before this front end leaves reset.
  logic start;

  assign start = reg_req && !request_level && !reg_ack && !ack_sync;

  // REQUEST
  // Address and data stay in these registers until the next request, so the
  // core domain samples them steady once it sees the request level. They
  // have no reset: a register port reset drops the request level while the
  // core may still be capturing them, and must not change them under it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_level <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (!reg_req) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // ACKNOWLEDGE
  // A core reset clears ack_sync at any time, so only reg_ack decides on
  // it. reg_rdata loads the core read data in every cycle of an access
  // until reg_ack rises, on an enable that changes only at clk edges. The
  // read data is steady from before its acknowledge rises until the next
  // access, a core reset included, so the load at the edge where reg_ack
  // rises takes the whole value; an earlier load may take a changing word,
  // which reg_rdata does not present while reg_ack is low.
  logic rdata_load;

  assign rdata_load = request_level && reg_req && !reg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (rdata_load) begin
      reg_rdata <= core_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (rdata_load && ack_sync) begin
      reg_ack <= 1'b1;
    end else if (!reg_req && !ack_sync) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
