// Coefficient sets and feedback tables

module coef_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        packet_ready,
  input  logic        packet_cancelled,
  input  logic [63:0] packet_first,
  input  logic [59:0] packet_second,
  output logic        packet_take,

  input  logic        first_step,
  input  logic        first_set,
  input  logic        step_issue,
  input  logic        frame_drop,
  input  logic [7:0]  drop_tag,

  output logic [1:0]         set_ready,
  output logic [1:0][7:0]    set_tag,
  output logic [1:0][3:0]    set_delay_a,
  output logic [1:0][3:0]    set_delay_b,
  output logic [1:0][3:0]    set_delay_max,
  output logic [1:0][11:0]   set_gain_a_i,
  output logic [1:0][11:0]   set_gain_a_q,
  output logic [1:0][11:0]   set_gain_b_i,
  output logic [1:0][11:0]   set_gain_b_q,
  output logic [1:0][11:0]   set_cross,
  output logic [1:0][11:0]   set_pulse_a,
  output logic [1:0][11:0]   set_pulse_b,
  output logic [1:0][191:0]  set_feedback,

  output logic [12:0] trunc_value
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] IN_USE = 2'd3;

  // The set is reported ready, and the unit idle, at fixed latencies well after the last table write
  localparam logic [4:0] READY_TICK = 5'd29;
  localparam logic [4:0] LAST_TICK = 5'd30;
  localparam int SET_RELEASE = 16;

  // Name the packet fields
  logic [7:0]  packet_tag;
  logic [3:0]  packet_delay_a;
  logic [3:0]  packet_delay_b;
  logic [3:0]  packet_delay_max;
  logic signed [11:0] packet_rho_a;
  logic signed [11:0] packet_rho_b;
  logic signed [11:0] packet_kappa_a;
  logic signed [11:0] packet_kappa_b;
  logic signed [11:0] packet_xi;

  assign packet_tag = packet_first[7:0];
  assign packet_delay_a = packet_first[11:8];
  assign packet_delay_b = packet_first[15:12];
  assign packet_delay_max = (packet_delay_a > packet_delay_b) ? packet_delay_a : packet_delay_b;
  assign packet_rho_a = packet_second[11:0];
  assign packet_rho_b = packet_second[23:12];
  assign packet_kappa_a = packet_second[35:24];
  assign packet_kappa_b = packet_second[47:36];
  assign packet_xi = packet_second[59:48];

  // Track the state of both sets
  logic [1:0] set_state [2];
  logic [1:0] set_cancel;
  logic       active_set;
  logic       releasing;
  logic [3:0] release_count;
  logic       computing;
  logic [4:0] tick;
  logic       busy_set;
  logic       target_set;
  logic       done;

  assign target_set = (set_state[0] == FREE) ? 1'b0 : 1'b1;
  assign packet_take = packet_ready && !computing && ((set_state[0] == FREE) || (set_state[1] == FREE));
  assign done = computing && (tick == READY_TICK);

  for (genvar s = 0; s < 2; s++) begin : g_ready
    assign set_ready[s] = (set_state[s] == READY);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_state[0] <= FREE;
      set_state[1] <= FREE;
      set_cancel <= 2'b00;
      active_set <= 1'b0;
      releasing <= 1'b0;
      release_count <= 4'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic dropped;
        dropped = frame_drop && (set_tag[s] == drop_tag);
        if (packet_take && (target_set == s[0])) begin
          set_state[s] <= BUSY;
          set_cancel[s] <= packet_cancelled;
        end else if (done && (busy_set == s[0])) begin
          set_state[s] <= (set_cancel[s] || dropped) ? FREE : READY;
          set_cancel[s] <= 1'b0;
        end else if (first_step && (first_set == s[0])) begin
          set_state[s] <= IN_USE;
        end else if (releasing && step_issue && (release_count == 4'(SET_RELEASE - 1)) && (active_set != s[0])) begin
          set_state[s] <= FREE;
        end else if (dropped && (set_state[s] == READY)) begin
          set_state[s] <= FREE;
        end else if (dropped && (set_state[s] == BUSY)) begin
          set_cancel[s] <= 1'b1;
        end
      end

      // Release the previous set some steps after the first step of a frame
      if (first_step) begin
        active_set <= first_set;
        releasing <= (set_state[!first_set] == IN_USE);
        release_count <= 4'd0;
      end else if (releasing && step_issue) begin
        release_count <= release_count + 4'd1;
        if (release_count == 4'(SET_RELEASE - 1)) begin
          releasing <= 1'b0;
        end
      end
    end
  end

  // Sequence the computation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      computing <= 1'b0;
      tick <= 5'd0;
    end else if (packet_take) begin
      computing <= 1'b1;
      tick <= 5'd0;
    end else if (computing) begin
      tick <= tick + 5'd1;
      if (tick == LAST_TICK) begin
        computing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_take) begin
      busy_set <= target_set;
    end
  end

  // Latch the operands that the sets do not keep
  logic signed [11:0] rho_a;
  logic signed [11:0] rho_b;
  logic signed [11:0] kappa_a;
  logic signed [11:0] kappa_b;
  logic signed [11:0] xi;

  always_ff @(posedge clk) begin
    if (packet_take) begin
      rho_a <= packet_rho_a;
      rho_b <= packet_rho_b;
      kappa_a <= packet_kappa_a;
      kappa_b <= packet_kappa_b;
      xi <= packet_xi;
    end
  end

  // Read back the gains of the busy set
  logic signed [11:0] gain_a_i;
  logic signed [11:0] gain_a_q;
  logic signed [11:0] gain_b_i;
  logic signed [11:0] gain_b_q;

  assign gain_a_i = set_gain_a_i[busy_set];
  assign gain_a_q = set_gain_a_q[busy_set];
  assign gain_b_i = set_gain_b_i[busy_set];
  assign gain_b_q = set_gain_b_q[busy_set];

  // Hold the intermediate results
  logic [23:0] power_a;
  logic [23:0] power_b;
  logic signed [24:0] correlation;
  logic signed [35:0] residual_a;
  logic signed [35:0] accumulator;

  // Select the operands of each multiply
  logic signed [11:0] operand_a;
  logic signed [12:0] operand_b;
  logic signed [11:0] factor_a;
  logic signed [12:0] factor_b;
  logic [3:1]         slot_valid;
  logic [3:1]         slot_clear;
  logic [3:1]         slot_shift;

  always_comb begin
    case (tick[3:0])
      4'd0: operand_a = gain_a_i;
      4'd1: operand_a = gain_a_q;
      4'd2: operand_a = gain_b_i;
      4'd3: operand_a = gain_b_q;
      4'd4: operand_a = gain_a_i;
      4'd5: operand_a = gain_a_q;
      4'd6: operand_a = kappa_a;
      4'd7: operand_a = kappa_a;
      4'd8: operand_a = kappa_b;
      4'd9: operand_a = kappa_b;
      4'd10: operand_a = xi;
      4'd11: operand_a = xi;
      4'd12: operand_a = rho_a;
      4'd13: operand_a = rho_a;
      4'd14: operand_a = rho_b;
      default: operand_a = rho_b;
    endcase
  end

  always_comb begin
    case (tick[3:0])
      4'd0: operand_b = 13'(gain_a_i);
      4'd1: operand_b = 13'(gain_a_q);
      4'd2: operand_b = 13'(gain_b_i);
      4'd3: operand_b = 13'(gain_b_q);
      4'd4: operand_b = 13'(gain_b_i);
      4'd5: operand_b = 13'(gain_b_q);
      4'd6: operand_b = {1'b0, power_a[11:0]};
      4'd7: operand_b = {1'b0, power_a[23:12]};
      4'd8: operand_b = {1'b0, power_b[11:0]};
      4'd9: operand_b = {1'b0, power_b[23:12]};
      4'd10: operand_b = {1'b0, correlation[11:0]};
      4'd11: operand_b = correlation[24:12];
      4'd12: operand_b = {1'b0, power_a[11:0]};
      4'd13: operand_b = {1'b0, power_a[23:12]};
      4'd14: operand_b = {1'b0, power_b[11:0]};
      default: operand_b = {1'b0, power_b[23:12]};
    endcase
  end

  always_ff @(posedge clk) begin
    factor_a <= operand_a;
    factor_b <= operand_b;
  end

  // Follow each slot through the multiply pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 3'd0;
    end else begin
      slot_valid <= {slot_valid[2:1], computing && (tick <= 5'd15)};
    end
  end

  always_ff @(posedge clk) begin
    slot_clear <= {slot_clear[2:1], !tick[0]};
    slot_shift <= {slot_shift[2:1], tick[0] && (tick[3:0] >= 4'd7)};
  end

  // Multiply in two halves of the second factor
  logic signed [18:0] product_high;
  logic signed [18:0] product_low;
  logic signed [24:0] product;

  always_ff @(posedge clk) begin
    product_high <= factor_a * signed'(factor_b[12:6]);
    product_low <= factor_a * signed'({1'b0, factor_b[5:0]});
  end

  always_ff @(posedge clk) begin
    product <= (25'(product_high) <<< 6) + 25'(product_low);
  end

  // Accumulate the products, adding a shifted product above its unchanged low bits
  logic signed [25:0] sum_low;
  logic signed [23:0] sum_high;

  assign sum_low = accumulator[25:0] + 26'(product);
  assign sum_high = accumulator[35:12] + 24'(product);

  always_ff @(posedge clk) begin
    if (slot_valid[3]) begin
      if (slot_clear[3]) begin
        accumulator <= 36'(product);
      end else if (slot_shift[3]) begin
        accumulator[35:12] <= sum_high;
      end else begin
        accumulator <= 36'(sum_low);
      end
    end
  end

  // Keep the sums that later multiplies read
  always_ff @(posedge clk) begin
    if (computing && (tick == 5'd5)) begin
      power_a <= accumulator[23:0];
    end
    if (computing && (tick == 5'd7)) begin
      power_b <= accumulator[23:0];
    end
    if (computing && (tick == 5'd9)) begin
      correlation <= accumulator[24:0];
    end
    if (computing && (tick == 5'd17)) begin
      residual_a <= accumulator;
    end
  end

  // Saturate a coefficient
  logic signed [15:0] scaled;
  logic signed [11:0] saturated;

  assign scaled = accumulator[35:20];
  assign saturated = (scaled > 16'sd2047) ? 12'sd2047 : (scaled < -16'sd2048) ? -12'sd2048 : scaled[11:0];

  // Form one feedback value per sign pair, the low half one cycle ahead of the high half
  logic [1:0]         combo;
  logic [1:0]         combo_previous;
  logic signed [35:0] term_a;
  logic signed [35:0] term_b;
  logic signed [35:0] previous_a;
  logic signed [35:0] previous_b;
  logic [20:0]        low_sum;
  logic [1:0]         low_carry;
  logic signed [17:0] feedback_halves;
  logic signed [12:0] feedback_clamped;

  assign combo = 2'(5'd22 - tick);
  assign term_a = combo[1] ? residual_a : ~residual_a;
  assign term_b = combo[0] ? accumulator : ~accumulator;
  assign low_sum = 21'(term_a[18:0]) + 21'(term_b[18:0]) + 21'(!combo[1]) + 21'(!combo[0]);

  always_ff @(posedge clk) begin
    low_carry <= low_sum[20:19];
  end

  assign combo_previous = 2'(5'd23 - tick);
  assign previous_a = combo_previous[1] ? residual_a : ~residual_a;
  assign previous_b = combo_previous[0] ? accumulator : ~accumulator;
  assign feedback_halves = {previous_a[35], previous_a[35:19]} + {previous_b[35], previous_b[35:19]} + 18'(low_carry);
  assign feedback_clamped = (feedback_halves < -18'sd4096) ? -13'sd4096 : (feedback_halves > 18'sd4094) ? 13'sd4094 : feedback_halves[12:0];

  // Truncation register, read as the last feedback value
  (* keep *) logic [12:0] trunc_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunc_value_q <= 13'd0;
    end else if (computing && (tick >= 5'd20) && (tick <= 5'd23)) begin
      trunc_value_q <= feedback_clamped;
    end
  end

  assign trunc_value = trunc_value_q;

  // Write the sets through their clock gates
  logic [1:0] write_group;

  assign write_group = 2'(5'd24 - tick);

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic mine;

    assign mine = computing && (busy_set == s[0]);

    // Frame header
    logic        header_clock;
    logic [7:0]  tag_q;
    logic [3:0]  delay_a_q;
    logic [3:0]  delay_b_q;
    logic [3:0]  delay_max_q;
    logic [11:0] gain_a_i_q;
    logic [11:0] gain_a_q_q;
    logic [11:0] gain_b_i_q;
    logic [11:0] gain_b_q_q;

    clock_gate u_header_gate (
      .clk(clk),
      .enable(packet_take && (target_set == s[0])),
      .scan_en(scan_en),
      .gated_clk(header_clock)
    );

    always_ff @(posedge header_clock) begin
      tag_q <= packet_tag;
      delay_a_q <= packet_delay_a;
      delay_b_q <= packet_delay_b;
      delay_max_q <= packet_delay_max;
      gain_a_i_q <= packet_first[27:16];
      gain_a_q_q <= packet_first[39:28];
      gain_b_i_q <= packet_first[51:40];
      gain_b_q_q <= packet_first[63:52];
    end

    assign set_tag[s] = tag_q;
    assign set_delay_a[s] = delay_a_q;
    assign set_delay_b[s] = delay_b_q;
    assign set_delay_max[s] = delay_max_q;
    assign set_gain_a_i[s] = gain_a_i_q;
    assign set_gain_a_q[s] = gain_a_q_q;
    assign set_gain_b_i[s] = gain_b_i_q;
    assign set_gain_b_q[s] = gain_b_q_q;

    // Pulse and cross coefficients
    logic        pulse_a_clock;
    logic        pulse_b_clock;
    logic        cross_clock;
    logic [11:0] pulse_a_q;
    logic [11:0] pulse_b_q;
    logic [11:0] cross_q;

    clock_gate u_pulse_a_gate (
      .clk(clk),
      .enable(mine && (tick == 5'd11)),
      .scan_en(scan_en),
      .gated_clk(pulse_a_clock)
    );

    always_ff @(posedge pulse_a_clock) begin
      pulse_a_q <= saturated;
    end

    clock_gate u_pulse_b_gate (
      .clk(clk),
      .enable(mine && (tick == 5'd13)),
      .scan_en(scan_en),
      .gated_clk(pulse_b_clock)
    );

    always_ff @(posedge pulse_b_clock) begin
      pulse_b_q <= saturated;
    end

    clock_gate u_cross_gate (
      .clk(clk),
      .enable(mine && (tick == 5'd15)),
      .scan_en(scan_en),
      .gated_clk(cross_clock)
    );

    always_ff @(posedge cross_clock) begin
      cross_q <= saturated;
    end

    assign set_pulse_a[s] = pulse_a_q;
    assign set_pulse_b[s] = pulse_b_q;
    assign set_cross[s] = cross_q;

    // One word per sign pair, which all entries of that pair read
    for (genvar group = 0; group < 4; group++) begin : g_group
      logic group_clock;
      logic [11:0] word_q;

      clock_gate u_table_gate (
        .clk(clk),
        .enable(mine && (tick >= 5'd21) && (tick <= 5'd24) && (write_group == group[1:0])),
        .scan_en(scan_en),
        .gated_clk(group_clock)
      );

      always_ff @(posedge group_clock) begin
        word_q <= trunc_value_q[12:1];
      end

      for (genvar history = 0; history < 4; history++) begin : g_entry
        localparam int HISTORY_A = history >> 1;
        localparam int HISTORY_B = history & 1;
        localparam int SIGN_A = group >> 1;
        localparam int SIGN_B = group & 1;
        localparam int INDEX = 8 * HISTORY_A + 4 * HISTORY_B + 2 * (HISTORY_A ^ SIGN_A) + (HISTORY_B ^ SIGN_B);

        assign set_feedback[s][12*INDEX +: 12] = word_q;
      end
    end
  end

endmodule
