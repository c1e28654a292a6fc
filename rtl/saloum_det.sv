// Saloum-DET space-time trellis detector

module saloum_det #(
  parameter int STATES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        smp_tvalid,
  input  logic [79:0] smp_tdata,
  input  logic [8:0]  smp_tuser,

  input  logic        est_valid,
  input  logic [63:0] est_data,
  input  logic        est_last,
  output logic        est_ready,

  output logic        byte_valid,
  output logic [7:0]  byte_data,

  input  logic        clk_csr,
  input  logic        rst_csr_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int STATE_BITS = (STATES == 16) ? 4 : (STATES == 8) ? 3 : 2;
  localparam int WORD_BITS = 2 * STATES;

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // Resets
  logic rst_n;
  logic csr_rst_n;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  reset_sync u_csr_reset (
    .clk(clk_csr),
    .rst_in_n(rst_csr_n),
    .test_mode(test_mode),
    .rst_n(csr_rst_n)
  );

  // Sample beats and matched filters
  logic        beat_valid;
  logic [79:0] beat_data;
  logic        beat_start;
  logic [7:0]  beat_tag;
  logic [9:0]  beat_index;

  smp_in u_smp_in (
    .clk(clk_core),
    .rst_n(rst_n),
    .smp_tvalid(smp_tvalid),
    .smp_tdata(smp_tdata),
    .smp_tuser(smp_tuser),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_start(beat_start),
    .beat_tag(beat_tag),
    .beat_index(beat_index)
  );

  logic        write_valid_a;
  logic [31:0] write_a_c0;
  logic [31:0] write_a_c1;
  logic        write_valid_b;
  logic [31:0] write_b_c0;
  logic [31:0] write_b_c1;

  mf_bank u_mf_a (
    .clk(clk_core),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_samples(beat_data[39:0]),
    .write_valid(write_valid_a),
    .write_c0(write_a_c0),
    .write_c1(write_a_c1)
  );

  mf_bank u_mf_b (
    .clk(clk_core),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_samples(beat_data[79:40]),
    .write_valid(write_valid_b),
    .write_c0(write_b_c0),
    .write_c1(write_b_c1)
  );

  // Alignment memories
  logic        read_valid;
  logic [7:0]  read_addr_a;
  logic [7:0]  read_addr_b;
  logic [31:0] read_a_c0;
  logic [31:0] read_a_c1;
  logic [31:0] read_b_c0;
  logic [31:0] read_b_c1;

  align_buf u_align_a (
    .clk(clk_core),
    .rst_n(rst_n),
    .write_valid(write_valid_a),
    .write_c0(write_a_c0),
    .write_c1(write_a_c1),
    .read_valid(read_valid),
    .read_addr(read_addr_a),
    .read_c0(read_a_c0),
    .read_c1(read_a_c1)
  );

  align_buf u_align_b (
    .clk(clk_core),
    .rst_n(rst_n),
    .write_valid(write_valid_b),
    .write_c0(write_b_c0),
    .write_c1(write_b_c1),
    .read_valid(read_valid),
    .read_addr(read_addr_b),
    .read_c0(read_b_c0),
    .read_c1(read_b_c1)
  );

  // Estimates and coefficient sets
  logic        expect_valid;
  logic [7:0]  expect_tag;
  logic        frame_drop;
  logic [7:0]  drop_tag;
  logic        packet_paired;
  logic        packet_take;
  logic        packet_ready;
  logic        packet_cancelled;
  logic [63:0] packet_first;
  logic [59:0] packet_second;
  logic        length_discard;
  logic        tag_discard;

  est_rx u_est_rx (
    .clk(clk_core),
    .rst_n(rst_n),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_last(est_last),
    .est_ready(est_ready),
    .expect_valid(expect_valid),
    .expect_tag(expect_tag),
    .frame_drop(frame_drop),
    .drop_tag(drop_tag),
    .packet_paired(packet_paired),
    .packet_take(packet_take),
    .packet_ready(packet_ready),
    .packet_cancelled(packet_cancelled),
    .packet_first(packet_first),
    .packet_second(packet_second),
    .length_discard(length_discard),
    .tag_discard(tag_discard)
  );

  logic                first_step;
  logic                first_set;
  logic                step_issue;
  logic [1:0]          set_ready;
  logic [1:0][7:0]     set_tag;
  logic [1:0][3:0]     set_delay_a;
  logic [1:0][3:0]     set_delay_b;
  logic [1:0][3:0]     set_delay_max;
  logic [1:0][11:0]    set_gain_a_i;
  logic [1:0][11:0]    set_gain_a_q;
  logic [1:0][11:0]    set_gain_b_i;
  logic [1:0][11:0]    set_gain_b_q;
  logic [1:0][11:0]    set_cross;
  logic [1:0][11:0]    set_pulse_a;
  logic [1:0][11:0]    set_pulse_b;
  logic [1:0][191:0]   set_feedback;
  logic [12:0]         trunc_value;

  coef_unit u_coef (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .packet_ready(packet_ready),
    .packet_cancelled(packet_cancelled),
    .packet_first(packet_first),
    .packet_second(packet_second),
    .packet_take(packet_take),
    .first_step(first_step),
    .first_set(first_set),
    .step_issue(step_issue),
    .frame_drop(frame_drop),
    .drop_tag(drop_tag),
    .set_ready(set_ready),
    .set_tag(set_tag),
    .set_delay_a(set_delay_a),
    .set_delay_b(set_delay_b),
    .set_delay_max(set_delay_max),
    .set_gain_a_i(set_gain_a_i),
    .set_gain_a_q(set_gain_a_q),
    .set_gain_b_i(set_gain_b_i),
    .set_gain_b_q(set_gain_b_q),
    .set_cross(set_cross),
    .set_pulse_a(set_pulse_a),
    .set_pulse_b(set_pulse_b),
    .set_feedback(set_feedback),
    .trunc_value(trunc_value)
  );

  // Read side and step enable
  logic [9:0]  drain_idle;
  logic        lookahead_set;
  logic [1:0]  lookahead_phase;
  logic        step_en;
  logic        step_set;
  logic        step_filler;
  logic        step_restart;
  logic        step_frame_start;
  logic        status_running;
  logic        status_waiting;
  logic        status_draining;

  align_ctrl u_align_ctrl (
    .clk(clk_core),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_tag(beat_tag),
    .beat_index(beat_index),
    .set_ready(set_ready),
    .set_tag(set_tag),
    .set_delay_a(set_delay_a),
    .set_delay_b(set_delay_b),
    .set_delay_max(set_delay_max),
    .packet_paired(packet_paired),
    .drain_idle(drain_idle),
    .expect_valid(expect_valid),
    .expect_tag(expect_tag),
    .frame_drop(frame_drop),
    .drop_tag(drop_tag),
    .first_step(first_step),
    .first_set(first_set),
    .step_issue(step_issue),
    .read_valid(read_valid),
    .read_addr_a(read_addr_a),
    .read_addr_b(read_addr_b),
    .lookahead_set(lookahead_set),
    .lookahead_phase(lookahead_phase),
    .step_en(step_en),
    .step_set(step_set),
    .step_filler(step_filler),
    .step_restart(step_restart),
    .step_frame_start(step_frame_start),
    .status_running(status_running),
    .status_waiting(status_waiting),
    .status_draining(status_draining)
  );

  // Branch metrics
  logic           acs_step_en;
  logic           acs_step_filler;
  logic           acs_step_restart;
  logic           acs_step_frame_start;
  logic [255:0]   acs_step_bm;
  logic           acs_next_filler;
  logic           acs_next_restart;
  logic [191:0]   acs_next_fb;

  bm_unit u_bm (
    .clk(clk_core),
    .rst_n(rst_n),
    .lookahead_set(lookahead_set),
    .lookahead_phase(lookahead_phase),
    .step_en(step_en),
    .step_set(step_set),
    .step_filler(step_filler),
    .step_restart(step_restart),
    .step_frame_start(step_frame_start),
    .path_a_c0(read_a_c0),
    .path_a_c1(read_a_c1),
    .path_b_c0(read_b_c0),
    .path_b_c1(read_b_c1),
    .set_gain_a_i(set_gain_a_i),
    .set_gain_a_q(set_gain_a_q),
    .set_gain_b_i(set_gain_b_i),
    .set_gain_b_q(set_gain_b_q),
    .set_cross(set_cross),
    .set_pulse_a(set_pulse_a),
    .set_pulse_b(set_pulse_b),
    .set_feedback(set_feedback),
    .acs_step_en(acs_step_en),
    .acs_step_filler(acs_step_filler),
    .acs_step_restart(acs_step_restart),
    .acs_step_frame_start(acs_step_frame_start),
    .acs_step_bm(acs_step_bm),
    .acs_next_filler(acs_next_filler),
    .acs_next_restart(acs_next_restart),
    .acs_next_fb(acs_next_fb)
  );

  // Trellis, survivors and decode
  logic                  surv_valid;
  logic [WORD_BITS-1:0]  surv_word;
  logic                  surv_filler;
  logic                  surv_filler_last;
  logic                  surv_frame_start;
  logic                  surv_mark;
  logic [STATE_BITS-1:0] mark_state;

  acs_array #(
    .STATES(STATES)
  ) u_acs (
    .clk(clk_core),
    .rst_n(rst_n),
    .step_en(acs_step_en),
    .step_filler(acs_step_filler),
    .step_restart(acs_step_restart),
    .step_frame_start(acs_step_frame_start),
    .step_bm(acs_step_bm),
    .next_filler(acs_next_filler),
    .next_restart(acs_next_restart),
    .next_fb(acs_next_fb),
    .surv_valid(surv_valid),
    .surv_word(surv_word),
    .surv_filler(surv_filler),
    .surv_filler_last(surv_filler_last),
    .surv_frame_start(surv_frame_start),
    .surv_mark(surv_mark),
    .mark_state(mark_state)
  );

  logic       decoded_valid;
  logic [1:0] decoded_bits;
  logic       decoded_frame_start;
  logic       decoded_filler;

  surv_mem #(
    .STATES(STATES)
  ) u_surv (
    .clk(clk_core),
    .rst_n(rst_n),
    .surv_valid(surv_valid),
    .surv_word(surv_word),
    .surv_filler(surv_filler),
    .surv_filler_last(surv_filler_last),
    .surv_frame_start(surv_frame_start),
    .surv_mark(surv_mark),
    .mark_state(mark_state),
    .decoded_valid(decoded_valid),
    .decoded_bits(decoded_bits),
    .decoded_frame_start(decoded_frame_start),
    .decoded_filler(decoded_filler)
  );

  logic mismatch_event;

  st_decode u_decode (
    .clk(clk_core),
    .rst_n(rst_n),
    .decoded_valid(decoded_valid),
    .decoded_bits(decoded_bits),
    .decoded_frame_start(decoded_frame_start),
    .decoded_filler(decoded_filler),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .mismatch_event(mismatch_event)
  );

  // Register port
  logic        core_req;
  logic        core_we;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  csr_front u_csr_front (
    .clk(clk_csr),
    .rst_n(csr_rst_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .core_req(core_req),
    .core_we(core_we),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  csr_regs u_csr_regs (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .core_req(core_req),
    .core_we(core_we),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .frame_started(first_step),
    .length_discard(length_discard),
    .tag_discard(tag_discard),
    .mismatch_event(mismatch_event),
    .byte_valid(byte_valid),
    .status_running(status_running),
    .status_waiting(status_waiting),
    .status_draining(status_draining),
    .trunc_value(trunc_value),
    .drain_idle(drain_idle)
  );

endmodule
