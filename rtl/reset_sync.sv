// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;

  // Synchronize assertion and release
  sync_2ff u_sync (
    .clk(clk),
    .d(rst_in_n),
    .q(synced_n)
  );

  // Pass the pin directly in test mode
  assign rst_n = test_mode ? rst_in_n : synced_n;

endmodule
