// Alignment read control and step enable

module align_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic [7:0]  beat_tag,
  input  logic [9:0]  beat_index,

  input  logic [1:0]       set_ready,
  input  logic [1:0][7:0]  set_tag,
  input  logic [1:0][3:0]  set_delay_a,
  input  logic [1:0][3:0]  set_delay_b,
  input  logic [1:0][3:0]  set_delay_max,
  input  logic             packet_paired,
  input  logic [9:0]       drain_idle,

  output logic        expect_valid,
  output logic [7:0]  expect_tag,
  output logic        frame_drop,
  output logic [7:0]  drop_tag,
  output logic        first_step,
  output logic        first_set,
  output logic        step_issue,

  output logic        read_valid,
  output logic [7:0]  read_addr_a,
  output logic [7:0]  read_addr_b,

  output logic        lookahead_set,
  output logic [1:0]  lookahead_phase,
  output logic        step_en,
  output logic        step_set,
  output logic        step_filler,
  output logic        step_restart,
  output logic        step_frame_start,

  output logic        status_running,
  output logic        status_waiting,
  output logic        status_draining
);

  localparam logic [10:0] DRAIN_STEPS = 11'd1600;

  // Count the beats that the read side may use
  logic [3:0] written_delay;
  logic [9:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_delay <= 4'd0;
      written <= 10'd0;
    end else begin
      written_delay <= {written_delay[2:0], beat_valid};
      if (written_delay[3]) begin
        written <= written + 10'd1;
      end
    end
  end

  // Record the newest frame start
  logic       next_valid;
  logic       next_paired;
  logic [7:0] next_tag;
  logic [9:0] next_start;

  assign drop_tag = next_tag;

  // Find the state of the read side
  logic       reading;
  logic [9:0] position;
  logic [3:0] delay_a;
  logic [3:0] delay_b;
  logic [3:0] delay_max;
  logic       current_set;
  logic [1:0] phase;
  logic       first_pending;
  logic       at_start;
  logic [1:0] match;

  assign at_start = next_valid && (!reading || (position == next_start));

  for (genvar s = 0; s < 2; s++) begin : g_match
    assign match[s] = set_ready[s] && (set_tag[s] == next_tag);
  end

  // Drop the frame on its 257th beat, else start it once its set is ready
  logic frame_start;
  logic start_set;

  assign frame_drop = at_start && beat_valid && (beat_index == next_start + 10'd256);
  assign frame_start = at_start && !frame_drop && (match != 2'b00);
  assign start_set = !match[0];

  // Check packets against the frames of this cycle, a new start included
  logic new_frame;

  assign new_frame = beat_valid && beat_start;
  assign expect_valid = new_frame || (next_valid && !next_paired && !frame_drop);
  assign expect_tag = new_frame ? beat_tag : next_tag;

  // Issue a real step once its words are written
  logic [9:0] frame_position;
  logic [3:0] frame_delay_a;
  logic [3:0] frame_delay_b;
  logic [3:0] frame_delay_max;
  logic [1:0] frame_phase;
  logic       frame_first;
  logic [9:0] running_margin;
  logic [9:0] start_margin [2];
  logic [1:0] start_ready;
  logic       running_ready;
  logic       real_issue;

  assign running_margin = written - position - 10'(delay_max);
  assign running_ready = !running_margin[9] && (running_margin != 10'd0);

  for (genvar s = 0; s < 2; s++) begin : g_margin
    assign start_margin[s] = written - next_start - 10'(set_delay_max[s]);
    assign start_ready[s] = !start_margin[s][9] && (start_margin[s] != 10'd0);
  end

  assign frame_position = at_start ? next_start : position;
  assign frame_delay_a = frame_start ? set_delay_a[start_set] : delay_a;
  assign frame_delay_b = frame_start ? set_delay_b[start_set] : delay_b;
  assign frame_delay_max = frame_start ? set_delay_max[start_set] : delay_max;
  assign frame_phase = frame_start ? 2'd0 : phase;
  assign frame_first = frame_start || first_pending;
  assign real_issue = frame_start ? start_ready[start_set] : (reading && !at_start && running_ready);

  // Fill idle time with a drain
  logic [15:0] idle_count;
  logic        armed;
  logic        draining;
  logic [10:0] filler_count;
  logic        filler_issue;
  logic        restart_pending;

  assign filler_issue = !real_issue && (draining || (armed && (drain_idle != 10'd0) && (idle_count[15:6] >= drain_idle)));
  assign step_issue = real_issue || filler_issue;
  assign first_step = real_issue && frame_first;
  assign first_set = frame_start ? start_set : current_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
      armed <= 1'b0;
      draining <= 1'b0;
      filler_count <= 11'd0;
      restart_pending <= 1'b1;
    end else begin
      if (real_issue) begin
        idle_count <= 16'd0;
      end else if (idle_count != 16'hffff) begin
        idle_count <= idle_count + 16'd1;
      end
      if (real_issue) begin
        armed <= 1'b1;
        draining <= 1'b0;
        filler_count <= 11'd0;
        restart_pending <= 1'b0;
      end else if (filler_issue) begin
        armed <= 1'b0;
        draining <= (filler_count != DRAIN_STEPS - 11'd1);
        filler_count <= (filler_count == DRAIN_STEPS - 11'd1) ? 11'd0 : filler_count + 11'd1;
        restart_pending <= 1'b1;
      end else if (frame_drop) begin
        restart_pending <= 1'b1;
      end
    end
  end

  // Update the frame records and the read position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_paired <= 1'b0;
      reading <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (frame_drop || frame_start) begin
        next_valid <= 1'b0;
      end
      if (new_frame) begin
        next_valid <= 1'b1;
        next_paired <= packet_paired;
      end else if (packet_paired) begin
        next_paired <= 1'b1;
      end

      // A drain ends the frame being read
      if (frame_drop) begin
        reading <= 1'b0;
      end else if (frame_start) begin
        reading <= 1'b1;
      end else if (filler_issue && !draining && !at_start && !first_pending) begin
        reading <= 1'b0;
      end
      if (real_issue) begin
        first_pending <= 1'b0;
      end else if (frame_start) begin
        first_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_frame) begin
      next_tag <= beat_tag;
      next_start <= beat_index;
    end
    if (frame_start) begin
      current_set <= start_set;
      delay_a <= frame_delay_a;
      delay_b <= frame_delay_b;
      delay_max <= frame_delay_max;
    end
    if (frame_start || real_issue) begin
      position <= real_issue ? frame_position + 10'd1 : frame_position;
      phase <= real_issue ? frame_phase + 2'd1 : frame_phase;
    end
  end

  // Register the read of a real step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= real_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_a <= frame_position[7:0] + 8'(frame_delay_a);
    read_addr_b <= frame_position[7:0] + 8'(frame_delay_b);
  end

  // Delay the step to the arrival of its words
  logic [5:1] flight_valid;
  logic [5:1] flight_set;
  logic [5:1] flight_filler;
  logic [5:1] flight_restart;
  logic [5:1] flight_first;
  logic [1:0] flight_phase [4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 5'd0;
    end else begin
      flight_valid <= {flight_valid[4:1], step_issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_set <= {flight_set[4:1], first_set};
    flight_filler <= {flight_filler[4:1], filler_issue};
    flight_restart <= {flight_restart[4:1], real_issue && restart_pending};
    flight_first <= {flight_first[4:1], real_issue && frame_first};
    flight_phase[1] <= frame_phase;
    for (int stage = 2; stage <= 4; stage++) begin
      flight_phase[stage] <= flight_phase[stage - 1];
    end
  end

  assign lookahead_set = flight_set[4];
  assign lookahead_phase = flight_phase[4];
  assign step_en = flight_valid[5];
  assign step_set = flight_set[5];
  assign step_filler = flight_filler[5];
  assign step_restart = flight_restart[5];
  assign step_frame_start = flight_first[5];

  // Report the read side state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_running <= 1'b0;
      status_waiting <= 1'b0;
      status_draining <= 1'b0;
    end else begin
      status_running <= frame_start || (reading && !at_start);
      status_waiting <= at_start && !frame_start && !frame_drop;
      status_draining <= draining;
    end
  end

  // Overrun event for the second stepping
  (* keep *) logic overrun_event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_event_q <= 1'b0;
    end else begin
      overrun_event_q <= frame_drop;
    end
  end

endmodule
