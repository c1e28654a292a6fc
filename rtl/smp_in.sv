// Sample port register

module smp_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_tvalid,
  input  logic [79:0] smp_tdata,
  input  logic [8:0]  smp_tuser,

  output logic        beat_valid,
  output logic [79:0] beat_data,
  output logic        beat_start,
  output logic [7:0]  beat_tag,
  output logic [9:0]  beat_index
);

  // Accept a beat only out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= smp_tvalid;
    end
  end

  // Hold the beat until the next one
  always_ff @(posedge clk) begin
    if (smp_tvalid) begin
      beat_data <= smp_tdata;
      beat_start <= smp_tuser[8];
      beat_tag <= smp_tuser[7:0];
    end
  end

  // Number the beats from zero after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 10'd0;
    end else if (beat_valid) begin
      beat_index <= beat_index + 10'd1;
    end
  end

endmodule
