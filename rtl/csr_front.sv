// Register port front end

module csr_front (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        core_req,
  output logic        core_we,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // Synchronize the core acknowledge
  logic ack_seen;

  sync_2ff u_ack_sync (
    .clk(clk),
    .d(core_ack),
    .q(ack_seen)
  );

  // Run the handshake towards the core
  logic request_q;
  logic ack_q;
  logic begin_access;

  assign begin_access = csr_req && !request_q && !ack_q && !ack_seen;
  assign core_req = request_q;
  assign csr_ack = ack_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (begin_access) begin
      request_q <= 1'b1;
    end else if (request_q && ack_seen && !ack_q) begin
      ack_q <= 1'b1;
    end else if (ack_q && !csr_req) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end
  end

  // Hold the request through a reset of this side
  always_ff @(posedge clk) begin
    if (rst_n && begin_access) begin
      core_we <= csr_we;
      core_addr <= csr_addr;
      core_wdata <= csr_wdata;
    end
  end

  // Take the read data once the acknowledge is seen
  always_ff @(posedge clk) begin
    if (request_q && ack_seen && !ack_q) begin
      csr_rdata <= core_rdata;
    end
  end

endmodule
