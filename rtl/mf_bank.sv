// Matched filter bank of one path

module mf_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [39:0] beat_samples,

  output logic        write_valid,
  output logic [31:0] write_c0,
  output logic [31:0] write_c1
);

  // Split the beat into its half-bit samples
  logic signed [9:0] even_i;
  logic signed [9:0] even_q;
  logic signed [9:0] odd_i;
  logic signed [9:0] odd_q;

  assign even_i = beat_samples[9:0];
  assign even_q = beat_samples[19:10];
  assign odd_i = beat_samples[29:20];
  assign odd_q = beat_samples[39:30];

  // Keep the six newest samples, oldest first
  logic signed [9:0] history_i [6];
  logic signed [9:0] history_q [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        history_i[k] <= 10'sd0;
        history_q[k] <= 10'sd0;
      end
    end else if (beat_valid) begin
      for (int k = 0; k < 4; k++) begin
        history_i[k] <= history_i[k + 2];
        history_q[k] <= history_q[k + 2];
      end
      history_i[4] <= even_i;
      history_q[4] <= even_q;
      history_i[5] <= odd_i;
      history_q[5] <= odd_q;
    end
  end

  // Form partial sums of both pulses
  logic signed [14:0] c0_older_i;
  logic signed [14:0] c0_older_q;
  logic signed [14:0] c0_newer_i;
  logic signed [14:0] c0_newer_q;
  logic signed [11:0] c1_older_i;
  logic signed [11:0] c1_older_q;
  logic signed [11:0] c1_newer_i;
  logic signed [11:0] c1_newer_q;
  logic partial_valid;

  always_ff @(posedge clk) begin
    c0_older_i <= 15'(history_i[0]) + 15'(history_i[1]) * 15'sd3 + 15'(history_i[2]) * 15'sd5 + 15'(history_i[3]) * 15'sd7;
    c0_older_q <= 15'(history_q[0]) + 15'(history_q[1]) * 15'sd3 + 15'(history_q[2]) * 15'sd5 + 15'(history_q[3]) * 15'sd7;
    c0_newer_i <= 15'(history_i[4]) * 15'sd7 + 15'(history_i[5]) * 15'sd5 + 15'(even_i) * 15'sd3 + 15'(odd_i);
    c0_newer_q <= 15'(history_q[4]) * 15'sd7 + 15'(history_q[5]) * 15'sd5 + 15'(even_q) * 15'sd3 + 15'(odd_q);
    c1_older_i <= 12'(history_i[2]) + 12'(history_i[3]) * 12'sd2;
    c1_older_q <= 12'(history_q[2]) + 12'(history_q[3]) * 12'sd2;
    c1_newer_i <= 12'(history_i[4]) * 12'sd2 + 12'(history_i[5]);
    c1_newer_q <= 12'(history_q[4]) * 12'sd2 + 12'(history_q[5]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= beat_valid;
    end
  end

  // Add the halves into memory words
  logic signed [15:0] c0_i;
  logic signed [15:0] c0_q;
  logic signed [15:0] c1_i;
  logic signed [15:0] c1_q;

  assign c0_i = 16'(c0_older_i) + 16'(c0_newer_i);
  assign c0_q = 16'(c0_older_q) + 16'(c0_newer_q);
  assign c1_i = 16'(c1_older_i) + 16'(c1_newer_i);
  assign c1_q = 16'(c1_older_q) + 16'(c1_newer_q);

  always_ff @(posedge clk) begin
    write_c0 <= {c0_q, c0_i};
    write_c1 <= {c1_q, c1_i};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= partial_valid;
    end
  end

endmodule
