// Estimate packet receiver

module est_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        est_valid,
  input  logic [63:0] est_data,
  input  logic        est_last,
  output logic        est_ready,

  input  logic        expect_valid,
  input  logic [7:0]  expect_tag,
  input  logic        frame_drop,
  input  logic [7:0]  drop_tag,
  output logic        packet_paired,

  input  logic        packet_take,
  output logic        packet_ready,
  output logic        packet_cancelled,
  output logic [63:0] packet_first,
  output logic [59:0] packet_second,

  output logic        length_discard,
  output logic        tag_discard
);

  // Two packet entries
  logic [63:0] entry_first [2];
  logic [59:0] entry_second [2];
  logic [1:0]  entry_valid;
  logic [1:0]  entry_dropped;
  logic        fill_pointer;
  logic        head_pointer;
  logic        fresh;
  logic        fresh_pointer;
  logic [2:0]  beat_count;

  // A packet under check still holds its entry, so it counts as full
  assign est_ready = rst_n && !(entry_valid[0] && entry_valid[1]) && !(fresh && (entry_valid[0] || entry_valid[1]));

  // Count the beats of each packet
  logic accept;
  logic complete;

  assign accept = est_valid && est_ready;
  assign complete = accept && est_last && (beat_count == 3'd3);
  assign length_discard = accept && est_last && (beat_count != 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
    end else if (accept) begin
      if (est_last) begin
        beat_count <= 3'd0;
      end else if (beat_count != 3'd4) begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // Store the two carrying beats
  always_ff @(posedge clk) begin
    if (accept && (beat_count == 3'd0)) begin
      entry_first[fill_pointer] <= est_data;
    end
    if (accept && (beat_count == 3'd1)) begin
      entry_second[fill_pointer] <= est_data[59:0];
    end
  end

  // Check a complete packet against the expected frame
  logic fresh_match;

  assign fresh_match = expect_valid && (entry_first[fresh_pointer][7:0] == expect_tag);
  assign packet_paired = fresh && fresh_match;
  assign tag_discard = fresh && !fresh_match;

  // Hand the oldest paired packet to the coefficient unit
  logic drop_hit;

  assign packet_first = entry_first[head_pointer];
  assign packet_second = entry_second[head_pointer];
  assign packet_ready = entry_valid[head_pointer];
  assign drop_hit = frame_drop && (packet_first[7:0] == drop_tag);
  assign packet_cancelled = entry_dropped[head_pointer] || drop_hit;

  // Keep the entries in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_dropped <= 2'b00;
      fill_pointer <= 1'b0;
      head_pointer <= 1'b0;
      fresh <= 1'b0;
      fresh_pointer <= 1'b0;
    end else begin
      fresh <= complete;
      if (complete) begin
        fresh_pointer <= fill_pointer;
        fill_pointer <= !fill_pointer;
      end else if (tag_discard && entry_valid[!fresh_pointer]) begin
        fill_pointer <= fresh_pointer;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (packet_paired && (fresh_pointer == entry[0])) begin
          entry_valid[entry] <= 1'b1;
          entry_dropped[entry] <= 1'b0;
        end else if (packet_take && (head_pointer == entry[0])) begin
          entry_valid[entry] <= 1'b0;
        end else if (frame_drop && (entry_first[entry][7:0] == drop_tag)) begin
          entry_dropped[entry] <= entry_valid[entry];
        end
      end
      if (packet_take) begin
        head_pointer <= !head_pointer;
      end else if (packet_paired && !entry_valid[!fresh_pointer]) begin
        head_pointer <= fresh_pointer;
      end
    end
  end

endmodule
