// Branch metric pipeline

module bm_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookahead_set,
  input  logic [1:0]  lookahead_phase,

  input  logic        step_en,
  input  logic        step_set,
  input  logic        step_filler,
  input  logic        step_restart,
  input  logic        step_frame_start,
  input  logic [31:0] path_a_c0,
  input  logic [31:0] path_a_c1,
  input  logic [31:0] path_b_c0,
  input  logic [31:0] path_b_c1,

  input  logic [1:0][11:0]  set_gain_a_i,
  input  logic [1:0][11:0]  set_gain_a_q,
  input  logic [1:0][11:0]  set_gain_b_i,
  input  logic [1:0][11:0]  set_gain_b_q,
  input  logic [1:0][11:0]  set_cross,
  input  logic [1:0][11:0]  set_pulse_a,
  input  logic [1:0][11:0]  set_pulse_b,
  input  logic [1:0][191:0] set_feedback,

  output logic          acs_step_en,
  output logic          acs_step_filler,
  output logic          acs_step_restart,
  output logic          acs_step_frame_start,
  output logic [255:0]  acs_step_bm,
  output logic          acs_next_filler,
  output logic          acs_next_restart,
  output logic [191:0]  acs_next_fb
);

  // Rotate the gains by the quarter turn of the step
  logic signed [12:0] gain_i [2];
  logic signed [12:0] gain_q [2];
  logic signed [12:0] weight_i [2];
  logic signed [12:0] weight_q [2];

  assign gain_i[0] = 13'(signed'(set_gain_a_i[lookahead_set]));
  assign gain_q[0] = 13'(signed'(set_gain_a_q[lookahead_set]));
  assign gain_i[1] = 13'(signed'(set_gain_b_i[lookahead_set]));
  assign gain_q[1] = 13'(signed'(set_gain_b_q[lookahead_set]));

  always_ff @(posedge clk) begin
    for (int path = 0; path < 2; path++) begin
      case (lookahead_phase)
        2'd0: begin
          weight_i[path] <= gain_i[path];
          weight_q[path] <= gain_q[path];
        end
        2'd1: begin
          weight_i[path] <= -gain_q[path];
          weight_q[path] <= gain_i[path];
        end
        2'd2: begin
          weight_i[path] <= -gain_i[path];
          weight_q[path] <= -gain_q[path];
        end
        default: begin
          weight_i[path] <= gain_q[path];
          weight_q[path] <= -gain_i[path];
        end
      endcase
    end
  end

  // Carry the step flags down the stages
  logic [4:1] stage_valid;
  logic [4:1] stage_set;
  logic [4:1] stage_filler;
  logic [4:1] stage_restart;
  logic [4:1] stage_frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else if (step_en) begin
      stage_valid <= {stage_valid[3:1], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (step_en) begin
      stage_set <= {stage_set[3:1], step_set};
      stage_filler <= {stage_filler[3:1], step_filler};
      stage_restart <= {stage_restart[3:1], step_restart};
      stage_frame_start <= {stage_frame_start[3:1], step_frame_start};
    end
  end

  // Multiply by halves of each filter output
  logic [31:0] word [4];
  logic signed [20:0] product_high_i [4];
  logic signed [20:0] product_high_q [4];
  logic signed [21:0] product_low_i [4];
  logic signed [21:0] product_low_q [4];

  assign word[0] = path_a_c0;
  assign word[1] = path_a_c1;
  assign word[2] = path_b_c0;
  assign word[3] = path_b_c1;

  for (genvar output_index = 0; output_index < 4; output_index++) begin : g_product
    localparam int PATH = output_index >> 1;
    localparam int PULSE = output_index & 1;
    localparam int TOP = (PULSE == 0) ? 15 : 12;

    logic signed [TOP-8:0] high_i;
    logic signed [TOP-8:0] high_q;
    logic signed [8:0] low_i;
    logic signed [8:0] low_q;

    assign high_i = word[output_index][TOP:8];
    assign high_q = word[output_index][16+TOP:24];
    assign low_i = {1'b0, word[output_index][7:0]};
    assign low_q = {1'b0, word[output_index][23:16]};

    always_ff @(posedge clk) begin
      if (step_en) begin
        product_high_i[output_index] <= 21'(weight_i[PATH] * high_i);
        product_high_q[output_index] <= 21'(weight_q[PATH] * high_q);
        product_low_i[output_index] <= 22'(weight_i[PATH] * low_i);
        product_low_q[output_index] <= 22'(weight_q[PATH] * low_q);
      end
    end
  end

  // Join the halves and scale
  logic signed [12:0] derotated [4];

  for (genvar output_index = 0; output_index < 4; output_index++) begin : g_scale
    logic signed [29:0] real_part;

    assign real_part = (30'(product_high_i[output_index]) <<< 8) + (30'(product_high_q[output_index]) <<< 8) + 30'(product_low_i[output_index]) + 30'(product_low_q[output_index]);

    always_ff @(posedge clk) begin
      if (step_en) begin
        derotated[output_index] <= real_part[27:15];
      end
    end
  end

  // Combine the terms of each antenna
  logic signed [11:0] pulse_a;
  logic signed [11:0] pulse_b;
  logic signed [13:0] antenna_a [4];
  logic signed [13:0] antenna_b [4];

  assign pulse_a = set_pulse_a[stage_set[2]];
  assign pulse_b = set_pulse_b[stage_set[2]];

  for (genvar index = 0; index < 4; index++) begin : g_antenna
    localparam bit NEW = index[1];
    localparam bit OLD = index[0];

    logic signed [13:0] term_a;
    logic signed [13:0] term_b;

    assign term_a = (NEW ? -14'(derotated[0]) : 14'(derotated[0])) + ((NEW ^ OLD) ? -14'(derotated[1]) : 14'(derotated[1])) + (OLD ? -14'(pulse_a) : 14'(pulse_a));
    assign term_b = (NEW ? -14'(derotated[2]) : 14'(derotated[2])) + ((NEW ^ OLD) ? -14'(derotated[3]) : 14'(derotated[3])) + (OLD ? -14'(pulse_b) : 14'(pulse_b));

    always_ff @(posedge clk) begin
      if (step_en) begin
        antenna_a[index] <= term_a;
        antenna_b[index] <= term_b;
      end
    end
  end

  // Add the cross term into each branch metric
  logic signed [11:0] cross_term;

  assign cross_term = set_cross[stage_set[3]];

  for (genvar branch = 0; branch < 16; branch++) begin : g_branch
    localparam bit NEW_A = branch[3];
    localparam bit NEW_B = branch[2];
    localparam bit OLD_A = branch[1];
    localparam bit OLD_B = branch[0];

    logic signed [15:0] metric;

    assign metric = 16'(antenna_a[{NEW_A, OLD_A}]) + 16'(antenna_b[{NEW_B, OLD_B}]) + ((NEW_A ^ NEW_B) ? -16'(cross_term) : 16'(cross_term));

    // Zero the metrics of a filler step here, off the compare-select loop
    always_ff @(posedge clk) begin
      if (step_en) begin
        acs_step_bm[16*branch +: 16] <= stage_filler[3] ? 16'sd0 : metric;
      end
    end
  end

  // Present the step and the one behind it
  assign acs_step_en = step_en && stage_valid[4];
  assign acs_step_filler = stage_filler[4];
  assign acs_step_restart = stage_restart[4];
  assign acs_step_frame_start = stage_frame_start[4];
  assign acs_next_filler = stage_filler[3];
  assign acs_next_restart = stage_restart[3];
  assign acs_next_fb = set_feedback[stage_set[3]];

endmodule
