// Configuration and status registers

module csr_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        core_req,
  input  logic        core_we,
  input  logic [7:0]  core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  input  logic        frame_started,
  input  logic        length_discard,
  input  logic        tag_discard,
  input  logic        mismatch_event,
  input  logic        byte_valid,
  input  logic        status_running,
  input  logic        status_waiting,
  input  logic        status_draining,
  input  logic [12:0] trunc_value,

  output logic [9:0]  drain_idle
);

  localparam logic [31:0] IDENTIFIER = 32'h5344_0100;

  // Synchronize the request
  logic request_seen;

  sync_2ff u_req_sync (
    .clk(clk),
    .d(core_req),
    .q(request_seen)
  );

  // Serve each request once, and never in reset
  // The acknowledge falls only with the request, even in reset, so a request
  // served before a core reset is not served again after it.
  logic serve;
  logic write;

  assign serve = rst_n && request_seen && !core_ack;
  assign write = serve && core_we;

  always_ff @(posedge clk) begin
    if (!request_seen) begin
      core_ack <= 1'b0;
    end else if (serve) begin
      core_ack <= 1'b1;
    end
  end

  // Idle time before a drain in units of 64 cycles, clock gated
  logic drain_clock;

  clock_gate u_drain_gate (
    .clk(clk),
    .enable(!rst_n || (write && (core_addr == 8'h01))),
    .scan_en(scan_en),
    .gated_clk(drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    if (!rst_n) begin
      drain_idle <= 10'h010;
    end else begin
      drain_idle <= core_wdata[15:6];
    end
  end

  // Register the events, which come from far across the block
  logic frame_event;
  logic length_event;
  logic tag_event;
  logic mismatch_seen;
  logic byte_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_event <= 1'b0;
      length_event <= 1'b0;
      tag_event <= 1'b0;
      mismatch_seen <= 1'b0;
      byte_event <= 1'b0;
    end else begin
      frame_event <= frame_started;
      length_event <= length_discard;
      tag_event <= tag_discard;
      mismatch_seen <= mismatch_event;
      byte_event <= byte_valid;
    end
  end

  // Count events, clearing on a write
  logic [15:0] frames;
  logic [15:0] discards;
  logic [15:0] mismatches;
  logic [15:0] bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= 16'd0;
      discards <= 16'd0;
      mismatches <= 16'd0;
      bytes <= 16'd0;
    end else begin
      frames <= ((write && (core_addr == 8'h03)) ? 16'd0 : frames) + 16'(frame_event);
      discards <= ((write && (core_addr == 8'h04)) ? 16'd0 : discards) + 16'(length_event) + 16'(tag_event);
      mismatches <= ((write && (core_addr == 8'h05)) ? 16'd0 : mismatches) + 16'(mismatch_seen);
      bytes <= ((write && (core_addr == 8'h06)) ? 16'd0 : bytes) + 16'(byte_event);
    end
  end

  // Read the addressed register
  logic [31:0] read_value;

  always_comb begin
    case (core_addr)
      8'h00: read_value = IDENTIFIER;
      8'h01: read_value = {16'd0, drain_idle, 6'd0};
      8'h02: read_value = {28'd0, status_draining, status_waiting, status_running, 1'b0};
      8'h03: read_value = {16'd0, frames};
      8'h04: read_value = {16'd0, discards};
      8'h05: read_value = {16'd0, mismatches};
      8'h06: read_value = {16'd0, bytes};
      8'h07: read_value = {19'd0, trunc_value};
      default: read_value = 32'd0;
    endcase
  end

  // Core-side read data has no reset and loads only on a serve, so it holds from the
  // acknowledge until the request falls, through a core reset too
  always_ff @(posedge clk) begin
    if (serve && !core_we) begin
      core_rdata <= read_value;
    end
  end

endmodule
