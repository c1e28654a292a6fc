// Alignment buffer of one path

module align_buf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [31:0] write_c0,
  input  logic [31:0] write_c1,

  input  logic        read_valid,
  input  logic [7:0]  read_addr,

  output logic [31:0] read_c0,
  output logic [31:0] read_c1
);

  // Register the write port at the macros
  logic        write_en_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_c0_q;
  logic [31:0] write_c1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
    end else begin
      write_en_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_c0_q <= write_c0;
    write_c1_q <= write_c1;
  end

  // Step the write address after each beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr_q <= 8'd0;
    end else if (write_en_q) begin
      write_addr_q <= write_addr_q + 8'd1;
    end
  end

  // Register the read port at the macros
  logic       read_en_q;
  logic [7:0] read_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en_q <= 1'b0;
    end else begin
      read_en_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
  end

  // Pulse C0 and pulse C1 memories
  logic [31:0] macro_c0;
  logic [31:0] macro_c1;

  sram_2p_256x32 u_ram_c0 (
    .clk(clk),
    .write_en(write_en_q),
    .write_addr(write_addr_q),
    .write_data(write_c0_q),
    .read_en(read_en_q),
    .read_addr(read_addr_q),
    .read_data(macro_c0)
  );

  sram_2p_256x32 u_ram_c1 (
    .clk(clk),
    .write_en(write_en_q),
    .write_addr(write_addr_q),
    .write_data(write_c1_q),
    .read_en(read_en_q),
    .read_addr(read_addr_q),
    .read_data(macro_c1)
  );

  // Capture the outputs at the pins, then once more
  logic [31:0] capture_c0_q;
  logic [31:0] capture_c1_q;

  always_ff @(posedge clk) begin
    capture_c0_q <= macro_c0;
    capture_c1_q <= macro_c1;
    read_c0 <= capture_c0_q;
    read_c1 <= capture_c1_q;
  end

endmodule
