// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MOST_BITS = 2048;

  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic [31:0] csr_rdata;
  logic [7:0] byte_data;
  logic byte_valid;
  logic est_ready;
  logic csr_ack;

  // Hold the functional inputs and leave the resets off
  saloum_det dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .smp_tvalid(1'b0),
    .smp_tdata(80'd0),
    .smp_tuser(9'd0),
    .est_valid(1'b0),
    .est_data(64'd0),
    .est_last(1'b0),
    .est_ready(est_ready),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .clk_csr(clk_csr),
    .rst_csr_n(1'b1),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(8'd0),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift both clocks at 25 MHz in phase
  always #20 clk_core = !clk_core;
  always #20 clk_csr = !clk_csr;

  int length [CHAINS];
  logic [MOST_BITS-1:0] pattern [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int cycles;
  int failed;

  initial begin
    // Read the chain lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("len%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] < 1 || length[chain] + 64 > MOST_BITS) begin
        $display("SCAN FAIL chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      cycles = (length[chain] + 64 > cycles) ? length[chain] + 64 : cycles;
      for (int bit_index = 0; bit_index < MOST_BITS; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(0, 1);
      end
      checked[chain] = 0;
      errors[chain] = 0;
    end
    $display("scan shift: %0d cycles through %0d chains", cycles, CHAINS);

    // Drive bit k before rising edge k and compare after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - length[chain];
        if (cycle > 0 && first >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][first]) begin
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < 64) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
