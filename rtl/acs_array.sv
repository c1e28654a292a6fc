// Trellis compare-select array

module acs_array #(
  parameter int STATES = 8,
  localparam int STATE_BITS = (STATES == 16) ? 4 : (STATES == 8) ? 3 : 2,
  localparam int WORD_BITS = 2 * STATES
) (
  input  logic clk,
  input  logic rst_n,

  input  logic step_en,
  input  logic step_filler,
  input  logic step_restart,
  input  logic step_frame_start,
  input  logic [16*16-1:0] step_bm,
  input  logic next_filler,
  input  logic next_restart,
  input  logic [16*12-1:0] next_fb,

  output logic surv_valid,
  output logic [WORD_BITS-1:0] surv_word,
  output logic surv_filler,
  output logic surv_filler_last,
  output logic surv_frame_start,
  output logic surv_mark,
  output logic [STATE_BITS-1:0] mark_state
);

  // Name the predecessor of a decision
  function automatic int predecessor(input int state, input int decision);
    int x;
    int d1;
    int d0;
    x = state & 1;
    d1 = (decision >> 1) & 1;
    d0 = decision & 1;
    if (STATES == 4) begin
      return decision;
    end
    if (STATES == 8) begin
      return (d1 << 2) | ((d1 ^ x) << 1) | d0;
    end
    return ((state & 3) << 2) | decision;
  endfunction

  // Compare modulo by the sign of the difference
  function automatic logic greater(input logic [17:0] left, input logic [17:0] right);
    logic [17:0] difference;
    difference = right - left;
    return difference[17];
  endfunction

  // Hold the loop registers
  // They are packed, so that synthesis keeps them as plain registers and not as a memory
  logic [STATES-1:0][17:0] path_metric;
  logic [STATES-1:0][3:0][11:0] feedback;

  // Widen the branch metrics
  // bm_unit zeroes them for a filler step, so no step flag enters the adders.
  logic [17:0] branch_term [16];

  for (genvar index = 0; index < 16; index++) begin : g_metric
    logic [15:0] metric;
    assign metric = step_bm[16*index +: 16];
    assign branch_term[index] = {{2{metric[15]}}, metric};
  end

  // Split the feedback table of the next step
  logic [11:0] table_entry [16];

  for (genvar index = 0; index < 16; index++) begin : g_table
    assign table_entry[index] = next_fb[12*index +: 12];
  end

  // Decide which registers load on this step
  // A restart step must see zero path metrics and feedback. The step before it (or reset)
  // clears the registers, so no gate sits between them and the adders and step_restart
  // is not needed here.
  logic load_metric;
  logic load_feedback;
  logic hold;

  assign load_metric = step_en && rst_n && !next_restart;
  assign load_feedback = load_metric && !step_filler && !next_filler;
  assign hold = !step_en && rst_n;

  // Run the compare-select of each state
  logic [STATES-1:0][17:0] metric_next;
  logic [STATES-1:0][17:0] metric_copy_next;
  logic [STATES-1:0][3:0][11:0] feedback_next;
  logic [1:0] decision [STATES];
  logic [STATES-1:0][17:0] metric_copy;

  for (genvar state = 0; state < STATES; state++) begin : g_state
    localparam int A = (state >> (STATE_BITS - 1)) & 1;
    localparam int B = (state >> (STATE_BITS - 2)) & 1;

    logic [17:0] candidate [4];
    logic [11:0] lookup [4][4];

    // Add path metric, branch metric and feedback
    for (genvar choice = 0; choice < 4; choice++) begin : g_candidate
      localparam int PREVIOUS = predecessor(state, choice);
      localparam int PREVIOUS_A = (PREVIOUS >> (STATE_BITS - 1)) & 1;
      localparam int PREVIOUS_B = (PREVIOUS >> (STATE_BITS - 2)) & 1;
      localparam int BRANCH_INDEX = 8 * A + 4 * B + 2 * PREVIOUS_A + PREVIOUS_B;
      localparam int OUTGOING = 2 * A + B;
      localparam int HISTORY = 8 * PREVIOUS_A + 4 * PREVIOUS_B;

      logic [17:0] metric_operand;
      logic [17:0] branch_operand;
      logic [17:0] feedback_operand;
      logic [17:0] sum_bits;
      logic [17:0] carry_bits;

      assign metric_operand = path_metric[PREVIOUS];
      assign branch_operand = branch_term[BRANCH_INDEX];
      assign feedback_operand = {{6{feedback[PREVIOUS][OUTGOING][11]}}, feedback[PREVIOUS][OUTGOING]};

      // Reduce three operands to two
      assign sum_bits = metric_operand ^ feedback_operand ^ branch_operand;
      assign carry_bits = {(metric_operand[16:0] & feedback_operand[16:0])
                        | (branch_operand[16:0] & (metric_operand[16:0] ^ feedback_operand[16:0])), 1'b0};

      assign candidate[choice] = sum_bits + carry_bits;

      // Look up the next feedback of this predecessor
      for (genvar branch = 0; branch < 4; branch++) begin : g_lookup
        assign lookup[choice][branch] = table_entry[HISTORY + branch];
      end
    end

    // Compare all pairs at once
    logic over_10;
    logic over_32;
    logic over_20;
    logic over_21;
    logic over_30;
    logic over_31;
    logic upper_wins;

    assign over_10 = greater(candidate[1], candidate[0]);
    assign over_32 = greater(candidate[3], candidate[2]);
    assign over_20 = greater(candidate[2], candidate[0]);
    assign over_21 = greater(candidate[2], candidate[1]);
    assign over_30 = greater(candidate[3], candidate[0]);
    assign over_31 = greater(candidate[3], candidate[1]);

    // Play the final of the tournament
    // Written as gates so that synthesis cannot share one subtractor behind a multiplexer
    assign upper_wins = (!over_32 && !over_10 && over_20)
                     || (!over_32 && over_10 && over_21)
                     || (over_32 && !over_10 && over_30)
                     || (over_32 && over_10 && over_31);

    assign decision[state] = upper_wins ? {1'b1, over_32} : {1'b0, over_10};

    // Select the winner, or hold between steps
    logic [3:0] winner;
    logic [3:0] take_metric;
    logic [3:0] take_copy;
    logic [3:0] take_feedback;

    for (genvar choice = 0; choice < 4; choice++) begin : g_take
      assign winner[choice] = (decision[state] == 2'(choice));
      assign take_metric[choice] = load_metric && winner[choice];
      assign take_copy[choice] = step_en && winner[choice];
      assign take_feedback[choice] = load_feedback && winner[choice];
    end

    assign metric_next[state] = ({18{take_metric[0]}} & candidate[0])
                              | ({18{take_metric[1]}} & candidate[1])
                              | ({18{take_metric[2]}} & candidate[2])
                              | ({18{take_metric[3]}} & candidate[3])
                              | ({18{hold}} & path_metric[state]);

    assign metric_copy_next[state] = ({18{take_copy[0]}} & candidate[0])
                                   | ({18{take_copy[1]}} & candidate[1])
                                   | ({18{take_copy[2]}} & candidate[2])
                                   | ({18{take_copy[3]}} & candidate[3])
                                   | ({18{!step_en}} & metric_copy[state]);

    for (genvar branch = 0; branch < 4; branch++) begin : g_select
      assign feedback_next[state][branch] = ({12{take_feedback[0]}} & lookup[0][branch])
                                          | ({12{take_feedback[1]}} & lookup[1][branch])
                                          | ({12{take_feedback[2]}} & lookup[2][branch])
                                          | ({12{take_feedback[3]}} & lookup[3][branch])
                                          | ({12{hold}} & feedback[state][branch]);
    end
  end

  // Update the loop in every cycle
  always_ff @(posedge clk) begin
    path_metric <= metric_next;
    metric_copy <= metric_copy_next;
    feedback <= feedback_next;
  end

  // Keep the decisions of the step
  always_ff @(posedge clk) begin
    if (step_en) begin
      for (int state = 0; state < STATES; state++) begin
        surv_word[2*state +: 2] <= decision[state];
      end
    end
  end

  // Register the step flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surv_valid <= 1'b0;
      surv_filler <= 1'b0;
      surv_filler_last <= 1'b0;
      surv_frame_start <= 1'b0;
      surv_mark <= 1'b0;
    end else begin
      surv_valid <= step_en;
      if (step_en) begin
        surv_filler <= step_filler;
        surv_filler_last <= step_filler && !next_filler;
        surv_frame_start <= step_frame_start;
        surv_mark <= !step_filler && (next_filler || next_restart);
      end
    end
  end

  // Search the best state in a tree
  // The copy keeps the metrics that a restart clears from the loop registers
  logic [STATE_BITS-1:0] best_state;

  always_comb begin
    logic [17:0] node_metric [STATES];
    logic [STATE_BITS-1:0] node_state [STATES];
    for (int state = 0; state < STATES; state++) begin
      node_metric[state] = metric_copy[state];
      node_state[state] = STATE_BITS'(state);
    end
    for (int width = STATES / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        if (greater(node_metric[2*node + 1], node_metric[2*node])) begin
          node_metric[node] = node_metric[2*node + 1];
          node_state[node] = node_state[2*node + 1];
        end else begin
          node_metric[node] = node_metric[2*node];
          node_state[node] = node_state[2*node];
        end
      end
    end
    best_state = node_state[0];
  end

  // Hold the best state of a marked step
  always_ff @(posedge clk) begin
    if (surv_valid && surv_mark) begin
      mark_state <= best_state;
    end
  end

endmodule
