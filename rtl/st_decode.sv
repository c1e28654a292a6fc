// Space-time decode and byte packing

module st_decode (
  input  logic clk,
  input  logic rst_n,

  input  logic decoded_valid,
  input  logic [1:0] decoded_bits,
  input  logic decoded_frame_start,
  input  logic decoded_filler,

  output logic byte_valid,
  output logic [7:0] byte_data,
  output logic mismatch_event
);

  logic real_step;
  logic odd_step;
  logic held_first;
  logic held_second;
  logic [2:0] bit_count;
  logic [6:0] partial_byte;
  logic byte_pending;

  assign real_step = decoded_valid && !decoded_filler;

  // Restart the pair and the byte at a frame start
  logic phase_odd;
  logic [2:0] count;

  assign phase_odd = odd_step && !decoded_frame_start;
  assign count = decoded_frame_start ? 3'd0 : bit_count;

  // Take the data bit of this step
  logic antenna_a;
  logic antenna_b;
  logic data_bit;
  logic pair_failed;

  assign antenna_a = decoded_bits[1];
  assign antenna_b = decoded_bits[0];
  assign data_bit = phase_odd ? held_second : antenna_a;
  assign pair_failed = (antenna_a == held_second) || (antenna_b != held_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_step <= 1'b0;
      bit_count <= 3'd0;
      byte_pending <= 1'b0;
      byte_data <= 8'd0;
      mismatch_event <= 1'b0;
    end else begin
      byte_pending <= 1'b0;
      mismatch_event <= 1'b0;
      if (real_step) begin
        odd_step <= !phase_odd;
        bit_count <= count + 3'd1;
        mismatch_event <= phase_odd && pair_failed;
        if (count == 3'd7) begin
          byte_pending <= 1'b1;
          byte_data <= {partial_byte, data_bit};
        end
      end
    end
  end

  // Drop the byte in the first cycle of a reset
  assign byte_valid = byte_pending && rst_n;

  // Hold the pair and the partial byte
  always_ff @(posedge clk) begin
    if (real_step) begin
      partial_byte <= {partial_byte[5:0], data_bit};
      if (!phase_odd) begin
        held_first <= antenna_a;
        held_second <= antenna_b;
      end
    end
  end

endmodule
