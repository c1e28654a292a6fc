// Saloum-DET top-level testbench

module saloum_det_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Case file capacity
  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_BEATS = 1 << 14;
  localparam int MAX_BYTES = 1 << 16;
  localparam int MAX_FRAMES = 1 << 10;
  localparam int MAX_DISCARDS = 1 << 12;

  // Specification constants
  localparam int COEF_LATENCY = 32;
  localparam int DECODE_LATENCY = 1536;
  localparam int OVERRUN_BEAT = 256;
  localparam int MIN_FRAME_BEATS = 512;
  localparam logic [31:0] ID_VALUE = 32'h5344_0100;
  localparam logic [15:0] DRAIN_IDLE_RESET = 16'h0400;
  localparam logic [31:0] DRAIN_IDLE_MASK = 32'h0000_FFC0;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_DRAIN_IDLE = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FRAMES = 8'h03;
  localparam logic [7:0] REG_EST_DISCARDS = 8'h04;
  localparam logic [7:0] REG_ST_MISMATCH = 8'h05;
  localparam logic [7:0] REG_BYTES = 8'h06;
  localparam logic [7:0] REG_FB_LAST = 8'h07;
  localparam int FIRST_UNUSED = 8;

  // Bench settings
  localparam real CSR_PERIOD_NS = 20.0;
  localparam real CSR_PHASE_NS = 3.3;
  localparam int CSR_TIMEOUT = 4000;
  localparam int MAX_ERRORS = 10;
  localparam int COUNTER_SLACK = 16;
  localparam int PROGRESS_CYCLES = 8192;
  localparam int CORE_RESET_HOLD = 10;
  localparam int CSR_RESET_HOLD = 6;
  localparam int SETTLE_EDGES = 3;
  localparam int CSR_PHASES = 5;
  localparam real BOUND_MARGIN_NS = 1.0;
  localparam int MAX_FOLLOWING = 2;

  // Estimate link sources
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_INJECTED = 2;

  // Ports
  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;
  logic smp_tvalid = 1'b0;
  logic [79:0] smp_tdata = '0;
  logic [8:0] smp_tuser = '0;
  logic est_valid = 1'b0;
  logic [63:0] est_data = '0;
  logic est_last = 1'b0;
  wire est_ready;
  wire byte_valid;
  wire [7:0] byte_data;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  saloum_det dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_tvalid(smp_tvalid),
    .smp_tdata(smp_tdata),
    .smp_tuser(smp_tuser),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_last(est_last),
    .est_ready(est_ready),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .clk_csr(clk_csr),
    .rst_csr_n(rst_csr_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name;
  string register_traffic = "est_late";
  string following_case [0:MAX_FOLLOWING-1];
  int following_count = 0;
  real core_period = 7.1428;
  bit settings_ready = 1'b0;

  // Case contents
  localparam int PARAM_LINES = 12;
  logic [31:0] params [0:PARAM_LINES-1];
  logic [91:0] sample_line [0:MAX_CYCLES-1];
  logic [99:0] estimate_line [0:MAX_BEATS-1];
  logic [7:0] expected_byte [0:MAX_BYTES-1];
  int sample_count = 0;
  int estimate_count = 0;
  int expected_count = 0;
  int end_cycle = 0;
  logic [15:0] case_drain_idle = DRAIN_IDLE_RESET;

  // Verdict
  int errors = 0;
  bit done = 1'b0;

  // Core domain state
  int core_edge = 0;
  bit core_pin_1 = 1'b0;
  bit core_pin_2 = 1'b0;
  bit core_in_reset = 1'b1;
  bit core_was_in_reset = 1'b1;
  bit core_started = 1'b0;
  int core_reset_count = 0;
  bit bench_core_reset = 1'b1;
  bit first_cycle_access = 1'b0;
  bit first_cycle_next = 1'b0;
  bit transfer_due = 1'b0;
  bit check_case_first_cycle = 1'b0;
  realtime core_pin_rise_time = 0.0;

  // Case player
  bit play_request = 1'b0;
  bit playing = 1'b0;
  bit play_done = 1'b0;
  int cycle = 0;
  int estimate_index = 0;
  int estimate_source = SOURCE_NONE;
  int inject_pending = 0;
  logic [63:0] inject_data = 64'h0;
  int inject_accept_edge = 0;

  // Byte monitor
  bit compare_bytes = 1'b1;
  int byte_count = 0;
  int first_byte_edge = -1;
  int last_byte_edge = -1;

  // Register port values for the next rising edge
  logic drive_rst_csr_n = 1'b0;
  logic drive_csr_req = 1'b0;
  logic drive_csr_we = 1'b0;
  logic [7:0] drive_csr_addr = 8'h00;
  logic [31:0] drive_csr_wdata = 32'h0;

  // Register domain state
  int csr_edge = 0;
  bit csr_pin_1 = 1'b0;
  bit csr_pin_2 = 1'b0;
  bit csr_in_reset = 1'b1;
  bit csr_was_in_reset = 1'b1;
  bit csr_started = 1'b0;
  logic csr_req_seen = 1'b0;
  logic csr_ack_seen = 1'b0;
  int hold_request_edges = 0;
  int access_request_edge = 0;
  int access_ack_edge = 0;
  int access_reset_count = 0;
  int access_csr_edges = 0;
  realtime access_ack_time = 0.0;
  event csr_request_raised;
  event byte_seen;
  event closing_start;
  logic [15:0] last_frames = 16'h0;
  logic [15:0] last_discards = 16'h0;
  bit reset_handler_active = 1'b0;

  // Frame and packet tracker, cleared by every core reset
  int beat_index = 0;
  int frame_total = 0;
  int frame_first_open = 0;
  logic [7:0] frame_tag [0:MAX_FRAMES-1];
  int frame_start_beat [0:MAX_FRAMES-1];
  bit frame_paired [0:MAX_FRAMES-1];
  int frame_ready_edge [0:MAX_FRAMES-1];
  bit frame_resolved [0:MAX_FRAMES-1];
  bit frame_dropped [0:MAX_FRAMES-1];
  int frame_overrun_edge [0:MAX_FRAMES-1];
  int discard_total = 0;
  int discard_edge [0:MAX_DISCARDS-1];
  int packet_beats = 0;
  logic [63:0] packet_word0 = 64'h0;
  logic [63:0] packet_word1 = 64'h0;
  bit computed_valid = 1'b0;
  logic [63:0] computed_word0 = 64'h0;
  logic [63:0] computed_word1 = 64'h0;
  int computed_total = 0;
  logic [63:0] computed_list0 [0:MAX_FRAMES-1];
  logic [63:0] computed_list1 [0:MAX_FRAMES-1];
  int coef_idle_edge = 0;
  bit tracker_uncertain = 1'b0;
  int first_packet_edge = -1;
  int bytes_since_reset = 0;
  int injected_since_reset = 0;
  logic [7:0] held_byte = 8'h00;

  // Clocks
  initial begin
    wait (settings_ready);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(CSR_PHASE_NS);
    forever begin
      #(CSR_PERIOD_NS / 2.0);
      clk_csr = ~clk_csr;
    end
  end

  // Messages
  function automatic void note(input string message);
    if (!done) begin
      $display("[%0.1f ns] %s", $realtime, message);
    end
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (!done) begin
      $display("BENCH FAIL %s: %s (at %0.1f ns, cycle %0d)", test_name, message, $realtime, cycle);
    end
  endfunction

  task automatic finish_run();
    if (done) begin
      return;
    end
    if (errors == 0) begin
      $display("[%0.1f ns] %s: all checks passed", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    done = 1'b1;
    $finish;
  endtask

  initial begin
    wait (errors >= MAX_ERRORS);
    note("too many errors, stopping");
    finish_run();
  end

  function automatic string choose(input bit condition, input string chosen, input string other);
    if (condition) begin
      return chosen;
    end
    return other;
  endfunction

  // Feedback table entry as the truncation register holds it
  function automatic int sign_of(input int bit_value);
    return (bit_value != 0) ? -1 : 1;
  endfunction

  function automatic logic [12:0] truncation_value(input logic [63:0] word0, input logic [63:0] word1, input int index);
    longint gain_a_i;
    longint gain_a_q;
    longint gain_b_i;
    longint gain_b_q;
    longint rho_a;
    longint rho_b;
    longint residual_a;
    longint residual_b;
    longint value;
    int history_a;
    int history_b;
    int branch_a;
    int branch_b;
    gain_a_i = longint'($signed(word0[27:16]));
    gain_a_q = longint'($signed(word0[39:28]));
    gain_b_i = longint'($signed(word0[51:40]));
    gain_b_q = longint'($signed(word0[63:52]));
    rho_a = longint'($signed(word1[11:0]));
    rho_b = longint'($signed(word1[23:12]));
    residual_a = rho_a * (gain_a_i * gain_a_i + gain_a_q * gain_a_q);
    residual_b = rho_b * (gain_b_i * gain_b_i + gain_b_q * gain_b_q);
    history_a = (index >> 3) & 1;
    history_b = (index >> 2) & 1;
    branch_a = (index >> 1) & 1;
    branch_b = index & 1;
    value = -(longint'(sign_of(branch_a) * sign_of(history_a)) * residual_a + longint'(sign_of(branch_b) * sign_of(history_b)) * residual_b);
    value = value >>> 19;
    if (value < -4096) begin
      value = -4096;
    end
    if (value > 4094) begin
      value = 4094;
    end
    return value[12:0];
  endfunction

  // Tracker updates
  function automatic void tracker_reset();
    beat_index = 0;
    frame_total = 0;
    frame_first_open = 0;
    discard_total = 0;
    packet_beats = 0;
    computed_valid = 1'b0;
    computed_total = 0;
    coef_idle_edge = 0;
    tracker_uncertain = 1'b0;
    first_packet_edge = -1;
    bytes_since_reset = 0;
    injected_since_reset = 0;
    held_byte = 8'h00;
  endfunction

  function automatic void tracker_discard(input int edge_number, input string reason);
    if (discard_total < MAX_DISCARDS) begin
      discard_edge[discard_total] = edge_number;
    end
    discard_total++;
    note($sformatf("estimate packet discarded (%s), %0d since reset", reason, discard_total));
  endfunction

  function automatic void tracker_sample(input logic [8:0] user, input int edge_number);
    if (user[8]) begin
      if (frame_total >= MAX_FRAMES) begin
        fail("more frames than the bench can track");
      end else begin
        frame_tag[frame_total] = user[7:0];
        frame_start_beat[frame_total] = beat_index;
        frame_paired[frame_total] = 1'b0;
        frame_ready_edge[frame_total] = 0;
        frame_resolved[frame_total] = 1'b0;
        frame_dropped[frame_total] = 1'b0;
        frame_overrun_edge[frame_total] = 0;
        frame_total++;
      end
    end
    for (int i = frame_first_open; i < frame_total; i++) begin
      if (!frame_resolved[i] && beat_index - frame_start_beat[i] == OVERRUN_BEAT) begin
        frame_resolved[i] = 1'b1;
        frame_overrun_edge[i] = edge_number;
        if (!(frame_paired[i] && frame_ready_edge[i] < edge_number)) begin
          frame_dropped[i] = 1'b1;
          note($sformatf("frame with tag %02h overruns and is dropped", frame_tag[i]));
        end
      end
    end
    while (frame_first_open < frame_total && frame_resolved[frame_first_open]) begin
      frame_first_open++;
    end
    beat_index++;
  endfunction

  function automatic void tracker_estimate(input logic [63:0] data, input logic last, input int edge_number);
    int expected_frame;
    int take_edge;
    int recent_sets;
    if (packet_beats == 0) begin
      packet_word0 = data;
    end
    if (packet_beats == 1) begin
      packet_word1 = data;
    end
    packet_beats++;
    if (last) begin
      if (first_packet_edge < 0) begin
        first_packet_edge = edge_number;
      end
      if (packet_beats != 4) begin
        tracker_discard(edge_number, $sformatf("%0d beats", packet_beats));
      end else begin
        expected_frame = -1;
        for (int i = frame_total - 1; i >= 0; i--) begin
          if (expected_frame < 0 && !frame_paired[i] && !frame_dropped[i]) begin
            expected_frame = i;
          end
        end
        if (expected_frame < 0) begin
          tracker_discard(edge_number, $sformatf("tag %02h, no expected frame", packet_word0[7:0]));
        end else if (frame_tag[expected_frame] != packet_word0[7:0]) begin
          tracker_discard(edge_number, $sformatf("tag %02h, expected %02h", packet_word0[7:0], frame_tag[expected_frame]));
        end else begin
          take_edge = edge_number + 1;
          if (coef_idle_edge > take_edge) begin
            take_edge = coef_idle_edge;
            tracker_uncertain = 1'b1;
          end
          recent_sets = 0;
          for (int i = 0; i < frame_total; i++) begin
            if (frame_paired[i] && !frame_dropped[i] && frame_ready_edge[i] + MIN_FRAME_BEATS > take_edge) begin
              recent_sets++;
            end
          end
          if (recent_sets >= 2) begin
            tracker_uncertain = 1'b1;
          end
          frame_paired[expected_frame] = 1'b1;
          frame_ready_edge[expected_frame] = take_edge + COEF_LATENCY - 1;
          coef_idle_edge = frame_ready_edge[expected_frame] + 1;
          computed_valid = 1'b1;
          computed_word0 = packet_word0;
          computed_word1 = packet_word1;
          if (computed_total < MAX_FRAMES) begin
            computed_list0[computed_total] = packet_word0;
            computed_list1[computed_total] = packet_word1;
            computed_total++;
          end
        end
      end
      packet_beats = 0;
    end
  endfunction

  // Count events certainly counted by a request, or possibly by its acknowledge
  function automatic int frames_low(input int request_edge);
    int latest;
    int count;
    count = 0;
    for (int i = 0; i < frame_total; i++) begin
      latest = (frame_ready_edge[i] > frame_overrun_edge[i]) ? frame_ready_edge[i] : frame_overrun_edge[i];
      if (frame_paired[i] && !frame_dropped[i] && frame_resolved[i] && latest + COUNTER_SLACK < request_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int frames_high(input int ack_edge);
    int count;
    count = 0;
    for (int i = 0; i < frame_total; i++) begin
      if (frame_paired[i] && !frame_dropped[i] && frame_ready_edge[i] <= ack_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int discards_low(input int request_edge);
    int count;
    count = 0;
    for (int i = 0; i < discard_total && i < MAX_DISCARDS; i++) begin
      if (discard_edge[i] + COUNTER_SLACK < request_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int discards_high(input int ack_edge);
    int count;
    count = 0;
    for (int i = 0; i < discard_total && i < MAX_DISCARDS; i++) begin
      if (discard_edge[i] <= ack_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  // Core domain monitor
  // Outputs change only at rising edges, so every check reads them at the falling edge before the edge it
  // judges. Reading them at the rising edge itself races with the bench's own assignments in Verilator.
  always @(negedge clk_core) begin : core_monitor
    int bound;

    core_edge++;

    // Follow the reset pin through the two synchronizer stages
    core_was_in_reset = core_in_reset;
    core_in_reset = !core_pin_2;
    first_cycle_next = core_in_reset && core_pin_1;
    core_pin_2 = core_pin_1;
    core_pin_1 = rst_core_n;

    if (core_in_reset) begin
      tracker_reset();
      if (!core_was_in_reset) begin
        core_reset_count++;
        note($sformatf("core in reset from cycle %0d", cycle));
      end
      if (est_ready === 1'b1 && core_edge > SETTLE_EDGES) begin
        fail("est_ready is high while the core is in reset");
      end
      if (byte_valid === 1'b1 && core_edge > SETTLE_EDGES) begin
        fail("byte_valid is high while the core is in reset");
      end
    end

    // Check the first cycle after a core reset
    if (!core_in_reset && core_was_in_reset) begin
      if (core_started) begin
        note($sformatf("core out of reset in cycle %0d: sample beat %b, estimate beat %b, est_ready %b", cycle, smp_tvalid, est_valid, est_ready));
      end
      core_started = 1'b1;
      if (est_ready !== 1'b1) begin
        fail("est_ready is not high in the first cycle after the core reset ends");
      end
      if (check_case_first_cycle && playing) begin
        if (smp_tvalid !== 1'b1) begin
          fail("the case gives no sample beat in the first cycle after the core reset ends");
        end
        if (est_valid !== 1'b1) begin
          fail("the case gives no estimate beat in the first cycle after the core reset ends");
        end
      end
    end

    // Check control outputs after the power-up reset
    if (core_started) begin
      if ($isunknown(est_ready)) begin
        fail("est_ready is unknown after reset");
      end
      if ($isunknown(byte_valid)) begin
        fail("byte_valid is unknown after reset");
      end
      if (scan_out !== 8'h00) begin
        fail($sformatf("scan_out is %02h while scan_en is low", scan_out));
      end
    end

    // Compare bytes
    if (byte_valid === 1'b1 && !core_in_reset) begin
      bound = first_packet_edge + COEF_LATENCY + DECODE_LATENCY;
      if (first_packet_edge < 0 || core_edge < bound) begin
        fail($sformatf("byte %0d left before the first decodable period after the reset (core edge %0d, first allowed %0d)", byte_count, core_edge, (first_packet_edge < 0) ? -1 : bound));
      end
      if ($isunknown(byte_data)) begin
        fail($sformatf("byte %0d is unknown", byte_count));
      end
      if (compare_bytes) begin
        if (byte_count >= expected_count) begin
          fail($sformatf("extra byte %0d: got %02h, expected only %0d bytes", byte_count, byte_data, expected_count));
        end else if (byte_data !== expected_byte[byte_count]) begin
          fail($sformatf("byte %0d: got %02h, expected %02h", byte_count, byte_data, expected_byte[byte_count]));
        end
      end
      if (first_byte_edge < 0) begin
        first_byte_edge = core_edge;
        note($sformatf("first byte in cycle %0d", cycle));
      end else if (bytes_since_reset == 0) begin
        note($sformatf("first byte after the core reset in cycle %0d, %0d cycles after the first packet ended (at least %0d)", cycle, core_edge - first_packet_edge, COEF_LATENCY + DECODE_LATENCY));
      end
      held_byte = byte_data;
      last_byte_edge = core_edge;
      byte_count++;
      bytes_since_reset++;
      -> byte_seen;
      if (byte_count % 1024 == 0) begin
        note($sformatf("%0d bytes of %0d", byte_count, expected_count));
      end
    end

    // Check that byte_data holds between bytes
    if (core_started && !core_in_reset && byte_valid !== 1'b1 && byte_data !== held_byte) begin
      fail($sformatf("byte_data is %02h while byte_valid is low, expected %02h held since the last byte or the reset", byte_data, held_byte));
    end

    // Follow the beats that the coming edge takes
    if (smp_tvalid === 1'b1 && !core_in_reset) begin
      tracker_sample(smp_tuser, core_edge);
    end
    transfer_due = (est_valid === 1'b1 && est_ready === 1'b1);
    if (transfer_due && !core_in_reset) begin
      tracker_estimate(est_data, est_last, core_edge);
      if (estimate_source == SOURCE_INJECTED && est_last === 1'b1) begin
        injected_since_reset++;
      end
    end
  end

  // Core domain driver
  always @(posedge clk_core) begin : core_driver
    logic [91:0] line;
    logic [99:0] beat;
    bit file_reset_n;
    bit case_beat_due;

    // Retire the estimate beat taken at this edge
    if (transfer_due) begin
      transfer_due = 1'b0;
      if (estimate_source == SOURCE_INJECTED) begin
        inject_pending--;
        inject_accept_edge = core_edge;
        inject_data = {$urandom, $urandom};
      end else if (estimate_source == SOURCE_CASE) begin
        estimate_index++;
      end
    end

    // Step the case player
    if (playing) begin
      if (cycle % PROGRESS_CYCLES == 0 && cycle > 0) begin
        note($sformatf("cycle %0d of %0d, %0d estimate beats, %0d bytes", cycle, end_cycle, estimate_index, byte_count));
      end
      cycle++;
      if (cycle >= end_cycle) begin
        playing = 1'b0;
        play_done = 1'b1;
        note($sformatf("case played, %0d cycles", cycle));
      end
    end else if (play_request && !play_done) begin
      playing = 1'b1;
      cycle = 0;
    end

    // Drive samples and reset for the next edge
    if (playing && cycle < sample_count) begin
      line = sample_line[cycle];
      file_reset_n = line[90];
      smp_tvalid <= line[89];
      smp_tuser <= line[88:80];
      smp_tdata <= line[79:0];
    end else begin
      file_reset_n = 1'b1;
      smp_tvalid <= 1'b0;
      smp_tuser <= 9'h000;
      smp_tdata <= 80'h0;
    end
    rst_core_n <= file_reset_n && !bench_core_reset;

    // Access every core port in the first cycle after a core reset
    case_beat_due = (playing || play_done) && estimate_index < estimate_count && int'(estimate_line[estimate_index][95:64]) <= cycle;
    if (core_started && first_cycle_next) begin
      if (first_cycle_access) begin
        smp_tvalid <= 1'b1;
        inject_pending = 1;
        first_cycle_access = 1'b0;
      end else if (check_case_first_cycle && playing && !case_beat_due && inject_pending == 0) begin
        inject_pending = 1;
        note("no estimate beat due in the first cycle after the reset, a one-beat packet goes in");
      end
    end

    // Drive the estimate link for the next edge
    if (inject_pending > 0) begin
      est_valid <= 1'b1;
      est_data <= inject_data;
      est_last <= 1'b1;
      estimate_source = SOURCE_INJECTED;
    end else if (case_beat_due) begin
      beat = estimate_line[estimate_index];
      est_valid <= 1'b1;
      est_data <= beat[63:0];
      est_last <= beat[96];
      estimate_source = SOURCE_CASE;
    end else begin
      est_valid <= 1'b0;
      est_data <= {$urandom, $urandom};
      est_last <= 1'($urandom_range(1, 0));
      estimate_source = SOURCE_NONE;
    end
  end

  always @(posedge rst_core_n) begin
    core_pin_rise_time = $realtime;
  end

  // Register domain driver
  // Tasks set the next values at falling edges and this block applies them at rising ones. A task that
  // assigned the port itself after a rising edge would race with the design's flip-flops in Verilator.
  always @(posedge clk_csr) begin : csr_driver
    rst_csr_n <= drive_rst_csr_n;
    csr_req <= drive_csr_req;
    csr_we <= drive_csr_we;
    csr_addr <= drive_csr_addr;
    csr_wdata <= drive_csr_wdata;
  end

  // Register domain monitor
  always @(negedge clk_csr) begin : csr_monitor
    csr_edge++;
    csr_was_in_reset = csr_in_reset;
    csr_in_reset = !csr_pin_2;
    csr_pin_2 = csr_pin_1;
    csr_pin_1 = rst_csr_n;
    if (csr_in_reset && csr_ack === 1'b1 && csr_edge > SETTLE_EDGES) begin
      fail("csr_ack is high while the register port is in reset");
    end
    if (csr_started && csr_in_reset != csr_was_in_reset) begin
      note(choose(csr_in_reset, "register port in reset", "register port out of reset"));
    end
    if (!csr_in_reset) begin
      csr_started = 1'b1;
    end
    if (csr_started && $isunknown(csr_ack)) begin
      fail("csr_ack is unknown after reset");
    end

    // The acknowledge falls only at a rising edge that takes the request low, outside a reset
    if (!csr_in_reset && rst_csr_n === 1'b1 && csr_req_seen === 1'b1 && csr_ack_seen === 1'b1 && csr_ack !== 1'b1) begin
      fail("csr_ack fell at a rising edge of clk_csr that took csr_req high");
    end
    csr_req_seen = csr_req;
    csr_ack_seen = csr_ack;
  end

  // Four-phase register access
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge clk_csr);
    drive_csr_we = write;
    drive_csr_addr = address;
    drive_csr_wdata = data;
    drive_csr_req = 1'b1;
    access_request_edge = core_edge;
    access_reset_count = core_reset_count;
    -> csr_request_raised;
    waited = 0;
    do begin
      @(negedge clk_csr);
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("no csr_ack for the %s of address %02h", choose(write, "write", "read"), address));
        finish_run();
      end
    end while (csr_ack !== 1'b1);
    read_data = csr_rdata;
    access_ack_edge = core_edge;
    access_ack_time = $realtime;
    access_csr_edges = waited;
    if (!write && $isunknown(csr_rdata)) begin
      fail($sformatf("read data of address %02h is unknown", address));
    end

    // Hold the request for as many falling edges as a run asks, with the acknowledge and read data steady
    for (int i = 0; i < hold_request_edges; i++) begin
      @(negedge clk_csr);
      if (csr_ack !== 1'b1) begin
        fail($sformatf("csr_ack fell while the request for address %02h was held, at falling edge %0d of the hold", address, i + 1));
      end
      if (!write && csr_rdata !== read_data) begin
        fail($sformatf("read data of address %02h changed while the request was held", address));
      end
    end

    // Release the request and scramble the idle inputs
    drive_csr_req = 1'b0;
    drive_csr_we = 1'($urandom_range(1, 0));
    drive_csr_addr = 8'($urandom);
    drive_csr_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge clk_csr);
      waited++;
      if (csr_ack === 1'b1 && !write && csr_rdata !== read_data) begin
        fail($sformatf("read data of address %02h changed while csr_ack was high", address));
      end
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("csr_ack stays high after the access to address %02h", address));
        finish_run();
      end
    end while (csr_ack !== 1'b0);
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data);
    csr_access(1'b0, address, 32'h0, data);
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string label);
    logic [31:0] data;
    csr_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: address %02h reads %08h, expected %08h under mask %08h", label, address, data, value, mask));
    end
  endtask

  // Case files
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    for (int i = 0; i < PARAM_LINES; i++) begin
      params[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "/params.hex"}, params);
    for (int i = 0; i < PARAM_LINES; i++) begin
      if (params[i] === 32'hFFFF_FFFF || $isunknown(params[i])) begin
        fail($sformatf("%s/params.hex has no line %0d", folder, i));
        finish_run();
      end
    end
    sample_count = int'(params[0]);
    estimate_count = int'(params[1]);
    expected_count = int'(params[2]);
    case_drain_idle = params[3][15:0];
    end_cycle = int'(params[6]);
    if (sample_count < 1 || sample_count > MAX_CYCLES || estimate_count > MAX_BEATS || expected_count > MAX_BYTES) begin
      fail($sformatf("%s does not fit the bench: %0d cycles, %0d beats, %0d bytes", folder, sample_count, estimate_count, expected_count));
      finish_run();
    end
    if (end_cycle < sample_count) begin
      fail($sformatf("%s: run length %0d is shorter than the %0d sample cycles", folder, end_cycle, sample_count));
      finish_run();
    end
    $readmemh({folder, "/samples.hex"}, sample_line, 0, sample_count - 1);
    if (estimate_count > 0) begin
      $readmemh({folder, "/estimates.hex"}, estimate_line, 0, estimate_count - 1);
    end
    if (expected_count > 0) begin
      $readmemh({folder, "/expected.hex"}, expected_byte, 0, expected_count - 1);
    end
    note($sformatf("case %s: %0d cycles, %0d estimate beats, %0d bytes, DRAIN_IDLE %04h, stepping %0d, %0d data bits, run %0d cycles", name, sample_count, estimate_count, expected_count, case_drain_idle, params[4], params[5], end_cycle));
  endtask

  // Power-up and traffic
  task automatic power_up();
    note("power-up reset");
    wait (core_edge >= 8 && csr_edge >= 8);
    @(negedge clk_core);
    bench_core_reset = 1'b0;
    @(negedge clk_csr);
    drive_rst_csr_n = 1'b1;
    wait (core_started && csr_started);
    note("both domains out of reset");
  endtask

  task automatic configure();
    csr_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    if (case_drain_idle != DRAIN_IDLE_RESET) begin
      csr_write(REG_DRAIN_IDLE, {16'h0, case_drain_idle});
      csr_expect(REG_DRAIN_IDLE, 32'h0000_FFFF, {16'h0, case_drain_idle} & DRAIN_IDLE_MASK, "DRAIN_IDLE for the case");
    end
  endtask

  task automatic start_play();
    @(negedge clk_core);
    play_request = 1'b1;
    wait (playing);
    note("cycle 0");
  endtask

  // Play another case from a core reset, because the model starts every case from one
  task automatic play_following_case(input string name);
    note($sformatf("core reset before case %s", name));
    @(negedge clk_core);
    bench_core_reset = 1'b1;
    repeat (CORE_RESET_HOLD) @(posedge clk_core);
    play_request = 1'b0;
    play_done = 1'b0;
    estimate_index = 0;
    byte_count = 0;
    compare_bytes = 1'b1;
    load_case(name);
    @(negedge clk_core);
    bench_core_reset = 1'b0;
    wait (!core_in_reset);
    configure();
    start_play();
    wait (play_done);
  endtask

  // Counter checks against the tracker
  task automatic check_frame_counters(input string label);
    logic [31:0] frames;
    logic [31:0] discards;
    int frames_request;
    int frames_ack;
    int frames_resets;
    int low;
    int high;
    csr_read(REG_FRAMES, frames);
    frames_request = access_request_edge;
    frames_ack = access_ack_edge;
    frames_resets = access_reset_count;
    csr_read(REG_EST_DISCARDS, discards);
    if (tracker_uncertain) begin
      note($sformatf("%s: FRAMES %0d, EST_DISCARDS %0d not checked, a packet may have waited for coef_unit or a free set", label, frames[15:0], discards[15:0]));
      return;
    end
    if (frames_resets != core_reset_count || access_reset_count != core_reset_count) begin
      return;
    end
    low = frames_low(frames_request);
    high = frames_high(frames_ack);
    if (int'(frames[15:0]) < low || int'(frames[15:0]) > high) begin
      fail($sformatf("%s: FRAMES reads %0d, expected %0d to %0d", label, frames[15:0], low, high));
    end
    low = discards_low(access_request_edge);
    high = discards_high(access_ack_edge);
    if (int'(discards[15:0]) < low || int'(discards[15:0]) > high) begin
      fail($sformatf("%s: EST_DISCARDS reads %0d, expected %0d to %0d", label, discards[15:0], low, high));
    end
    if (frames[15:0] != last_frames || discards[15:0] != last_discards) begin
      note($sformatf("%s: FRAMES %0d, EST_DISCARDS %0d", label, frames[15:0], discards[15:0]));
    end
    last_frames = frames[15:0];
    last_discards = discards[15:0];
  endtask

  task automatic check_truncation_register(input string label);
    logic [31:0] data;
    csr_read(REG_FB_LAST, data);
    if (!computed_valid) begin
      if (data[12:0] !== 13'h0) begin
        fail($sformatf("%s: FB_LAST reads %04h with no packet computed since reset", label, data[12:0]));
      end
      return;
    end
    if (data[12:0] !== truncation_value(computed_word0, computed_word1, 15)) begin
      fail($sformatf("%s: FB_LAST reads %04h, expected %04h, entry 15 of the last packet's table", label, data[12:0], truncation_value(computed_word0, computed_word1, 15)));
    end
  endtask

  task automatic final_checks();
    logic [31:0] data;
    note("final register checks");
    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0, "STATUS bit 0 after the run");
    csr_expect(REG_BYTES, 32'h0000_FFFF, bytes_since_reset, "BYTES after the run");
    check_frame_counters("after the run");
    check_truncation_register("after the run");
    csr_read(REG_ST_MISMATCH, data);
    note($sformatf("tracker: %0d frames recorded, %0d packets discarded, ST_MISMATCH reads %0d", frame_total, discard_total, data[15:0]));
    if (compare_bytes && byte_count < expected_count) begin
      fail($sformatf("missing byte %0d: expected %02h, got none (%0d of %0d bytes received)", byte_count, expected_byte[byte_count], byte_count, expected_count));
    end
    if (estimate_index < estimate_count) begin
      fail($sformatf("estimate beat %0d of %0d was never accepted", estimate_index, estimate_count));
    end
  endtask

  // Final register values that the model gives in params.hex, plus the bench's own one-beat packets
  task automatic model_register_checks();
    logic [31:0] expected [0:4];
    logic [7:0] addresses [0:4];
    string names [0:4];
    logic [31:0] data;
    note("final registers against the model");
    addresses[0] = REG_FRAMES;
    addresses[1] = REG_EST_DISCARDS;
    addresses[2] = REG_ST_MISMATCH;
    addresses[3] = REG_BYTES;
    addresses[4] = REG_FB_LAST;
    names[0] = "FRAMES";
    names[1] = "EST_DISCARDS";
    names[2] = "ST_MISMATCH";
    names[3] = "BYTES";
    names[4] = "FB_LAST";
    for (int i = 0; i < 5; i++) begin
      expected[i] = params[7 + i];
    end
    expected[1] = (expected[1] + 32'(injected_since_reset)) & 32'h0000_FFFF;
    for (int i = 0; i < 5; i++) begin
      csr_read(addresses[i], data);
      data = data & ((i == 4) ? 32'h0000_1FFF : 32'h0000_FFFF);
      if (data !== expected[i]) begin
        fail($sformatf("%s reads %0d (%04h) after the run, the model gives %0d (%04h)", names[i], data, data, expected[i], expected[i]));
      end else begin
        note($sformatf("%s reads %0d as the model gives", names[i], data));
      end
    end
  endtask

  task automatic report_throughput();
    real cycles;
    real mbps;
    if (params[5] == 0 || first_byte_edge < 0 || last_byte_edge <= first_byte_edge) begin
      fail("no throughput figure: the case counts no data bits or fewer than two bytes left");
      return;
    end
    cycles = real'(last_byte_edge - first_byte_edge);
    mbps = real'(params[5]) / cycles * 1000.0 / core_period;
    note($sformatf("%0d data bits over %0d cycles at %0.4f ns", params[5], last_byte_edge - first_byte_edge, core_period));
    if (!done) begin
      $display("FIGURE throughput_mbps %0.3f", mbps);
      $display("FIGURE cycles %0d", last_byte_edge - first_byte_edge);
    end
  endtask

  // Truncation register while the case plays
  task automatic poll_truncation_register();
    logic [31:0] data;
    bit found;
    bit top_seen;
    top_seen = 1'b0;
    while (!play_done) begin
      csr_read(REG_FB_LAST, data);
      found = (data[12:0] == 13'h0);
      for (int packet = 0; packet < computed_total; packet++) begin
        for (int i = 0; i < 16; i++) begin
          if (truncation_value(computed_list0[packet], computed_list1[packet], i) == data[12:0]) begin
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        fail($sformatf("FB_LAST reads %04h, which is no entry of a table computed since reset", data[12:0]));
      end
      if (data[12:0] == 13'h0FFE && !top_seen) begin
        note("FB_LAST reads the top code 4094");
        top_seen = 1'b1;
      end
    end
  endtask

  // Counter polling while the case plays
  task automatic poll_counters();
    while (!play_done) begin
      check_frame_counters("during the run");
    end
  endtask

  // Register map
  task automatic registers_at_reset();
    logic [31:0] data;
    logic [15:0] patterns [0:4];
    note("register map after reset");
    csr_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    csr_expect(REG_DRAIN_IDLE, 32'h0000_FFFF, {16'h0, DRAIN_IDLE_RESET}, "DRAIN_IDLE reset value");
    csr_expect(REG_STATUS, 32'h0000_000B, 32'h0, "STATUS after reset");
    csr_expect(REG_FRAMES, 32'h0000_FFFF, 32'h0, "FRAMES after reset");
    csr_expect(REG_EST_DISCARDS, 32'h0000_FFFF, 32'h0, "EST_DISCARDS after reset");
    csr_expect(REG_ST_MISMATCH, 32'h0000_FFFF, 32'h0, "ST_MISMATCH after reset");
    csr_expect(REG_BYTES, 32'h0000_FFFF, 32'h0, "BYTES after reset");
    csr_expect(REG_FB_LAST, 32'h0000_1FFF, 32'h0, "FB_LAST after reset");

    // Write and read back DRAIN_IDLE
    patterns[0] = 16'hA5A5;
    patterns[1] = 16'h5A5A;
    patterns[2] = 16'hFFFF;
    patterns[3] = 16'h0000;
    patterns[4] = 16'h0001;
    for (int i = 0; i < 5; i++) begin
      csr_write(REG_DRAIN_IDLE, {~patterns[i], patterns[i]});
      csr_expect(REG_DRAIN_IDLE, 32'h0000_FFFF, {16'h0, patterns[i]} & DRAIN_IDLE_MASK, "DRAIN_IDLE read back");
    end

    // Hold the request for one to four cycles after the acknowledge
    for (int i = 1; i < 5; i++) begin
      hold_request_edges = i;
      csr_write(REG_DRAIN_IDLE, {16'h0, patterns[i - 1]});
      csr_expect(REG_DRAIN_IDLE, 32'h0000_FFFF, {16'h0, patterns[i - 1]} & DRAIN_IDLE_MASK, "DRAIN_IDLE read back with the request held");
    end
    hold_request_edges = 0;
    csr_write(REG_DRAIN_IDLE, {16'h0, DRAIN_IDLE_RESET});

    // Write read-only registers
    csr_write(REG_ID, 32'h0000_0000);
    csr_write(REG_STATUS, 32'hFFFF_FFFF);
    csr_write(REG_FB_LAST, 32'hFFFF_FFFF);
    csr_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    csr_expect(REG_STATUS, 32'h0000_000B, 32'h0, "STATUS after a write");
    csr_expect(REG_FB_LAST, 32'h0000_1FFF, 32'h0, "FB_LAST after a write");

    // Write and read unused addresses
    unused_addresses();
    csr_expect(REG_DRAIN_IDLE, 32'h0000_FFFF, {16'h0, DRAIN_IDLE_RESET}, "DRAIN_IDLE after writes to unused addresses");
    csr_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after writes to unused addresses");
  endtask

  task automatic unused_addresses();
    logic [31:0] data;
    note("unused addresses");
    for (int address = FIRST_UNUSED; address < 256; address++) begin
      csr_write(8'(address), 32'hFFFF_FFFF ^ (address << 8));
      csr_read(8'(address), data);
      if (data !== 32'h0) begin
        fail($sformatf("unused address %02h reads %08h", address, data));
      end
    end
  endtask

  task automatic poll_status();
    logic [31:0] data;
    logic [31:0] last_bytes;
    bit [3:0] seen;
    int bytes_at_request;
    seen = 4'b0000;
    last_bytes = 32'h0;
    while (!play_done) begin
      csr_read(REG_STATUS, data);
      seen = seen | data[3:0];
      if (data[0] !== 1'b0) begin
        fail($sformatf("STATUS reads %08h, bit 0 set", data));
      end
      check_frame_counters("while polling");
      bytes_at_request = bytes_since_reset;
      csr_read(REG_BYTES, data);
      if (data[15:0] < last_bytes[15:0] || int'(data[15:0]) > bytes_since_reset || int'(data[15:0]) + 2 < bytes_at_request) begin
        fail($sformatf("BYTES reads %0d, bench saw %0d to %0d, previous read %0d", data[15:0], bytes_at_request, bytes_since_reset, last_bytes[15:0]));
      end
      last_bytes = data;
    end
    note($sformatf("STATUS bits seen high during the run: %b", seen));
    if (seen[1] !== 1'b1) begin
      fail("STATUS RUNNING never read high during the run");
    end
    if (seen[2] !== 1'b1) begin
      fail("STATUS WAITING never read high during the run");
    end
    if (seen[3] !== 1'b1) begin
      fail("STATUS DRAINING never read high during the run");
    end
  endtask

  task automatic inject_beats(input int count);
    @(negedge clk_core);
    inject_pending = count;
    wait (inject_pending == 0);
    repeat (4) @(posedge clk_core);
  endtask

  task automatic registers_after_traffic();
    logic [31:0] snapshot [0:7];
    logic [31:0] data;
    logic [31:0] discards;
    logic [31:0] masks [0:7];
    note("register map after traffic");
    masks[0] = 32'hFFFF_FFFF;
    masks[1] = 32'h0000_FFFF;
    masks[2] = 32'h0000_0001;
    masks[3] = 32'h0000_FFFF;
    masks[4] = 32'h0000_FFFF;
    masks[5] = 32'h0000_FFFF;
    masks[6] = 32'h0000_FFFF;
    masks[7] = 32'h0000_1FFF;
    for (int i = 0; i < 8; i++) begin
      csr_read(8'(i), data);
      snapshot[i] = data;
    end
    if (snapshot[REG_FRAMES[2:0]][15:0] == 16'h0 || snapshot[REG_BYTES[2:0]][15:0] == 16'h0) begin
      fail("FRAMES or BYTES is still zero after the traffic");
    end

    // Unused and read-only writes change nothing
    unused_addresses();
    csr_write(REG_ID, ~ID_VALUE);
    csr_write(REG_STATUS, 32'hFFFF_FFFF);
    csr_write(REG_FB_LAST, ~snapshot[REG_FB_LAST[2:0]]);
    for (int i = 0; i < 8; i++) begin
      csr_expect(8'(i), masks[i], snapshot[i], "after unused and read-only writes");
    end

    // Count discards by length
    inject_beats(3);
    csr_expect(REG_EST_DISCARDS, 32'h0000_FFFF, snapshot[REG_EST_DISCARDS[2:0]] + 3, "EST_DISCARDS after three one-beat packets");

    // Clear every counter by a write
    csr_write(REG_FRAMES, 32'h0000_0000);
    csr_write(REG_EST_DISCARDS, 32'hFFFF_FFFF);
    csr_write(REG_ST_MISMATCH, 32'h1234_5678);
    csr_write(REG_BYTES, 32'h0000_0001);
    csr_expect(REG_FRAMES, 32'h0000_FFFF, 32'h0, "FRAMES after a write");
    csr_expect(REG_EST_DISCARDS, 32'h0000_FFFF, 32'h0, "EST_DISCARDS after a write");
    csr_expect(REG_ST_MISMATCH, 32'h0000_FFFF, 32'h0, "ST_MISMATCH after a write");
    csr_expect(REG_BYTES, 32'h0000_FFFF, 32'h0, "BYTES after a write");
    csr_expect(REG_DRAIN_IDLE, 32'h0000_FFFF, snapshot[REG_DRAIN_IDLE[2:0]], "DRAIN_IDLE after counter writes");
    counter_collision();
  endtask

  // The bench cannot see the core cycle in which a write lands, so it sweeps a discard across the write
  // one core cycle at a time, and one trial puts the discard in the write's cycle. A trial that reads 0
  // saw the discard before the clear, and one that reads 1 saw it with the clear or after it. The ports
  // cannot tell a discard counted with the clear from one counted a cycle later, so each trial must read
  // 0 or 1, and the sweep must show both.
  task automatic counter_collision();
    logic [31:0] data;
    int latency;
    int request_edge;
    int ack_edge;
    bit seen_before;
    bit seen_after;
    note("counter write against a discard, swept over the write's cycle");
    csr_write(REG_EST_DISCARDS, 32'h0);
    latency = access_ack_edge - access_request_edge;
    seen_before = 1'b0;
    seen_after = 1'b0;
    for (int offset = 0; offset <= latency + 4; offset++) begin
      inject_beats(2);
      csr_expect(REG_EST_DISCARDS, 32'h0000_FFFF, 32'h2, "EST_DISCARDS before the collision");
      fork
        csr_write(REG_EST_DISCARDS, $urandom);
        begin
          @(csr_request_raised);
          request_edge = core_edge;
          repeat (offset) @(posedge clk_core);
          @(negedge clk_core);
          inject_pending = 1;
          wait (inject_pending == 0);
        end
      join
      ack_edge = access_ack_edge;
      repeat (8) @(posedge clk_core);
      csr_read(REG_EST_DISCARDS, data);
      note($sformatf("discard %0d core cycles after the write request, acknowledged after %0d: EST_DISCARDS %0d", inject_accept_edge - request_edge, ack_edge - request_edge, data[15:0]));
      if (data[15:0] == 16'h0) begin
        seen_before = 1'b1;
      end else if (data[15:0] == 16'h1) begin
        seen_after = 1'b1;
      end else begin
        fail($sformatf("EST_DISCARDS reads %0d after a clear that met one discard", data[15:0]));
      end
      csr_write(REG_EST_DISCARDS, 32'h0);
    end
    if (!seen_before || !seen_after) begin
      fail("the sweep did not straddle the counter write");
    end
  endtask

  // Register domain reset in the middle of a write
  task automatic csr_reset_trials();
    logic [15:0] previous;
    logic [15:0] value;
    int latency;
    int trial;
    wait (byte_count >= 16 || play_done);
    if (play_done) begin
      fail("the case ended before the register port reset");
      return;
    end
    note("register port resets during writes");
    csr_write(REG_DRAIN_IDLE, {16'h0, case_drain_idle});
    latency = access_csr_edges;
    previous = case_drain_idle & DRAIN_IDLE_MASK[15:0];
    trial = 0;

    // Sweep the reset from one edge before the request to the acknowledge, at every phase of the two clocks
    for (int hold = 0; hold < 2; hold++) begin
      for (int phase = 0; phase < CSR_PHASES; phase++) begin
        for (int offset = -1; offset <= latency; offset++) begin
          value = (case_drain_idle ^ (16'(trial % 15 + 1) << 6)) & DRAIN_IDLE_MASK[15:0];
          csr_reset_trial(offset, offset == latency, hold == 1, phase, value, previous);
          previous = value;
          trial++;
        end
      end
    end
    if (play_done) begin
      fail("the case ended before the register port resets did");
    end
    csr_write(REG_DRAIN_IDLE, {16'h0, case_drain_idle});
    csr_expect(REG_DRAIN_IDLE, 32'h0000_FFFF, {16'h0, case_drain_idle} & DRAIN_IDLE_MASK, "DRAIN_IDLE restored");
  endtask

  task automatic csr_reset_trial(input int offset, input bit after_ack, input bit hold, input int phase, input logic [15:0] value, input logic [15:0] previous);
    logic [31:0] data;
    bit acknowledged;
    bit reset_done;
    bit raised;
    int waited;

    // Let the last access settle, then shift the phase
    repeat (4 + phase) @(negedge clk_csr);

    // Raise the request and assert the reset at the chosen edge
    acknowledged = 1'b0;
    reset_done = 1'b0;
    raised = 1'b0;
    waited = -1;
    while (!reset_done || !raised) begin
      if (waited == 0) begin
        drive_csr_we = 1'b1;
        drive_csr_addr = REG_DRAIN_IDLE;
        drive_csr_wdata = {16'h0, value};
        drive_csr_req = 1'b1;
        raised = 1'b1;
      end
      if (after_ack ? acknowledged : waited == offset) begin
        drive_rst_csr_n = 1'b0;
        reset_done = 1'b1;
      end
      @(negedge clk_csr);
      if (csr_ack === 1'b1) begin
        acknowledged = 1'b1;
      end
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail("no csr_ack for a write before the register port reset");
        finish_run();
      end
    end
    note($sformatf("register port reset at edge %0d of a write of %04h, request %s, acknowledged %b", offset, value, choose(hold, "held", "dropped"), acknowledged));
    if (!hold) begin
      drive_csr_req = 1'b0;
      drive_csr_we = 1'($urandom_range(1, 0));
      drive_csr_addr = 8'($urandom);
      drive_csr_wdata = $urandom;
    end
    repeat (CSR_RESET_HOLD) @(negedge clk_csr);
    drive_rst_csr_n = 1'b1;
    @(negedge clk_csr);

    // A held request is served after the reset
    if (hold) begin
      waited = 0;
      do begin
        @(negedge clk_csr);
        waited++;
        if (waited > CSR_TIMEOUT) begin
          fail("a request held through a register port reset is never acknowledged");
          finish_run();
        end
      end while (csr_ack !== 1'b1);
      drive_csr_req = 1'b0;
      do begin
        @(negedge clk_csr);
      end while (csr_ack !== 1'b0);
    end

    // Read back, in the first cycle after the reset when the request was dropped
    csr_read(REG_DRAIN_IDLE, data);
    if ((acknowledged || hold) && data[15:0] !== value) begin
      fail($sformatf("DRAIN_IDLE reads %04h after a register port reset during a write of %04h that %s", data[15:0], value, choose(hold, "was held through it", "was acknowledged")));
    end else if (data[15:0] !== value && data[15:0] !== previous) begin
      fail($sformatf("DRAIN_IDLE reads %04h after a reset during a write of %04h over %04h", data[15:0], value, previous));
    end else begin
      note($sformatf("DRAIN_IDLE reads %04h (%s)", data[15:0], choose(data[15:0] == value, "write completed", "write not begun")));
    end
    if (data[15:0] !== value) begin
      csr_write(REG_DRAIN_IDLE, {16'h0, value});
    end
  endtask

  // Core reset while a register read is in flight
  task automatic core_reset_read_trials();
    logic [31:0] data;
    int latency;
    wait (byte_count >= 16 || play_done);
    if (play_done) begin
      fail("the case ended before the core reset trials");
    end else begin
      core_reset_at_byte();
      csr_read(REG_DRAIN_IDLE, data);
      latency = access_ack_edge - access_request_edge;
      note($sformatf("core resets during reads, read takes %0d core cycles", latency));
      for (int offset = 0; offset <= latency + 2; offset++) begin
        core_reset_read_trial(offset, 16'h1200 + (16'(offset) << 6));
      end
    end
  endtask

  // Reset the core so that the next byte of a steady stream falls due in the first cycle of the reset
  task automatic core_reset_at_byte();
    logic [31:0] identifier;
    bit identifier_done;
    int previous_edge;
    bit steady;
    steady = 1'b0;
    previous_edge = -100;
    while (!steady) begin
      @(byte_seen);
      steady = (last_byte_edge - previous_edge == 8);
      previous_edge = last_byte_edge;
    end
    note($sformatf("core reset timed to meet the byte after byte %0d", byte_count - 1));
    repeat (5) @(negedge clk_core);
    bench_core_reset = 1'b1;
    compare_bytes = 1'b0;
    repeat (CORE_RESET_HOLD) @(posedge clk_core);
    identifier_done = 1'b0;
    fork
      begin
        csr_read(REG_ID, identifier);
        identifier_done = 1'b1;
      end
    join_none
    repeat (3) @(posedge clk_csr);
    @(negedge clk_core);
    first_cycle_access = 1'b1;
    bench_core_reset = 1'b0;
    wait (identifier_done);
    if (identifier !== ID_VALUE) begin
      fail($sformatf("ID reads %08h when requested during a core reset", identifier));
    end
    wait (!core_in_reset);
    repeat (4) @(posedge clk_core);
  endtask

  task automatic core_reset_read_trial(input int offset, input logic [15:0] pattern);
    logic [31:0] data;
    logic [31:0] identifier;
    bit read_done;
    bit waiting_read;
    bit waiting_done;
    realtime read_ack_time;
    realtime release_time;
    realtime earliest_ack;
    csr_write(REG_DRAIN_IDLE, {16'h0, pattern});
    read_done = 1'b0;
    waiting_read = 1'b0;
    waiting_done = 1'b0;
    fork
      begin
        csr_read(REG_DRAIN_IDLE, data);
        read_ack_time = access_ack_time;
        read_done = 1'b1;
      end
      begin
        @(csr_request_raised);
        repeat (offset) @(posedge clk_core);
        @(negedge clk_core);
        bench_core_reset = 1'b1;
        if (compare_bytes) begin
          note($sformatf("byte comparison ends at byte %0d", byte_count));
        end
        compare_bytes = 1'b0;
        repeat (CORE_RESET_HOLD) @(posedge clk_core);

        // Leave a request waiting across the release
        if (read_done) begin
          waiting_read = 1'b1;
          fork
            begin
              csr_read(REG_ID, identifier);
              waiting_done = 1'b1;
            end
          join_none
          repeat (3) @(posedge clk_csr);
        end
        @(negedge clk_core);
        first_cycle_access = 1'b1;
        bench_core_reset = 1'b0;
        release_time = $realtime;
        post_reset_ack_bound(earliest_ack);
      end
    join
    if (waiting_read) begin
      wait (waiting_done);
      if (identifier !== ID_VALUE) begin
        fail($sformatf("ID reads %08h when requested during a core reset", identifier));
      end
      if (access_ack_time <= release_time) begin
        fail("a register request made during a core reset was acknowledged before the reset ended");
      end
    end
    if (read_ack_time < earliest_ack && data[15:0] !== pattern) begin
      fail($sformatf("DRAIN_IDLE reads %08h across a core reset %0d core cycles into the read, expected %04h from before the reset, because csr_ack came %0.1f ns before a read served after the reset could raise it", data, offset, pattern, earliest_ack - read_ack_time));
    end else if (data[15:0] === pattern) begin
      note($sformatf("reset %0d core cycles into a read: data read before the reset", offset));
    end else if (data[15:0] === DRAIN_IDLE_RESET) begin
      note($sformatf("reset %0d core cycles into a read: data read again after the reset", offset));
    end else begin
      fail($sformatf("DRAIN_IDLE reads %08h across a core reset, expected %04h from before or %04h from after", data, pattern, DRAIN_IDLE_RESET));
    end
    wait (!core_in_reset);
    repeat (4) @(posedge clk_core);
    csr_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the core reset");
  endtask

  // Find the earliest time at which csr_ack can carry a request served after a core reset
  // The core leaves reset two clk_core edges after rst_core_n rises and serves in the next cycle at the
  // earliest, and its acknowledge then passes two clk_csr flip-flops. The bound counts one core edge less,
  // in case the first synchronizer stage takes the pin at the edge where it rises, and starts
  // BOUND_MARGIN_NS early so that a clk_csr edge that coincides still counts.
  task automatic post_reset_ack_bound(output realtime bound);
    wait (rst_core_n === 1'b1);
    #(2.0 * core_period - BOUND_MARGIN_NS);
    @(posedge clk_csr);
    @(posedge clk_csr);
    bound = $realtime;
  endtask

  // Assert the core reset a number of core cycles after the next register request rises
  task automatic core_reset_in_access(input int offset, input bit access_after, output realtime earliest_ack);
    @(csr_request_raised);
    repeat (offset) @(posedge clk_core);
    @(negedge clk_core);
    bench_core_reset = 1'b1;
    if (compare_bytes) begin
      note($sformatf("byte comparison ends at byte %0d", byte_count));
    end
    compare_bytes = 1'b0;
    repeat (CORE_RESET_HOLD) @(posedge clk_core);
    @(negedge clk_core);
    first_cycle_access = access_after;
    bench_core_reset = 1'b0;
    post_reset_ack_bound(earliest_ack);
  endtask

  // Core reset while a register write is in flight
  task automatic core_reset_write_trials();
    int latency;
    wait (byte_count >= 16 || play_done);
    if (play_done) begin
      fail("the case ended before the core reset trials");
      return;
    end
    csr_write(REG_DRAIN_IDLE, {16'h0, DRAIN_IDLE_RESET});
    latency = access_ack_edge - access_request_edge;
    note($sformatf("core resets during writes, write takes %0d core cycles", latency));
    for (int offset = 0; offset <= latency + 2; offset++) begin
      core_reset_write_trial(offset, 16'hDA00 ^ (16'(offset) << 6));
    end
  endtask

  // A write acknowledged before the bound was served before the reset, which clears DRAIN_IDLE, and must
  // not be served again. A write acknowledged later may have been served on either side of the reset.
  task automatic core_reset_write_trial(input int offset, input logic [15:0] pattern);
    logic [31:0] data;
    realtime write_ack_time;
    realtime earliest_ack;
    fork
      begin
        csr_write(REG_DRAIN_IDLE, {16'h0, pattern});
        write_ack_time = access_ack_time;
      end
      core_reset_in_access(offset, 1'b1, earliest_ack);
    join
    wait (!core_in_reset);
    repeat (4) @(posedge clk_core);
    csr_read(REG_DRAIN_IDLE, data);
    if (write_ack_time < earliest_ack && data[15:0] !== DRAIN_IDLE_RESET) begin
      fail($sformatf("DRAIN_IDLE reads %04h after a core reset %0d core cycles into a write of %04h, expected the reset value %04h, because csr_ack came %0.1f ns before a write served after the reset could raise it", data[15:0], offset, pattern, DRAIN_IDLE_RESET, earliest_ack - write_ack_time));
    end else if (data[15:0] === DRAIN_IDLE_RESET) begin
      note($sformatf("reset %0d core cycles into a write: written before the reset, %s", offset, choose(write_ack_time < earliest_ack, "acknowledged before it", "acknowledged after it")));
    end else if (data[15:0] === pattern) begin
      note($sformatf("reset %0d core cycles into a write: written after the reset", offset));
    end else begin
      fail($sformatf("DRAIN_IDLE reads %04h after a core reset during a write of %04h, expected %04h or the reset value %04h", data[15:0], pattern, pattern, DRAIN_IDLE_RESET));
    end
  endtask

  // Core reset while a counter read is in flight
  // The case is over, so only the bench's own one-beat packets move EST_DISCARDS.
  task automatic core_reset_counter_trials();
    logic [31:0] data;
    int latency;
    wait (play_done);
    csr_read(REG_EST_DISCARDS, data);
    latency = access_ack_edge - access_request_edge;
    note($sformatf("core resets during EST_DISCARDS reads, read takes %0d core cycles", latency));
    for (int offset = 0; offset <= latency + 2; offset++) begin
      core_reset_counter_trial(offset);
    end
  endtask

  // A read acknowledged before the bound must return the count from before the reset
  task automatic core_reset_counter_trial(input int offset);
    logic [31:0] held_count;
    logic [31:0] data;
    realtime read_ack_time;
    realtime earliest_ack;
    inject_beats(2);
    csr_read(REG_EST_DISCARDS, held_count);
    if (held_count[15:0] == 16'h0) begin
      fail("EST_DISCARDS reads 0 after two one-beat packets");
    end
    fork
      begin
        csr_read(REG_EST_DISCARDS, data);
        read_ack_time = access_ack_time;
      end
      core_reset_in_access(offset, 1'b0, earliest_ack);
    join
    if (read_ack_time < earliest_ack && data[15:0] !== held_count[15:0]) begin
      fail($sformatf("EST_DISCARDS reads %0d across a core reset %0d core cycles into the read, expected %0d from before the reset, because csr_ack came %0.1f ns before a read served after the reset could raise it", data[15:0], offset, held_count[15:0], earliest_ack - read_ack_time));
    end else if (data[15:0] === held_count[15:0]) begin
      note($sformatf("reset %0d core cycles into an EST_DISCARDS read: %0d, read before the reset", offset, data[15:0]));
    end else if (data[15:0] === 16'h0) begin
      note($sformatf("reset %0d core cycles into an EST_DISCARDS read: 0, read again after the reset", offset));
    end else begin
      fail($sformatf("EST_DISCARDS reads %0d across a core reset, expected %0d from before or 0 from after", data[15:0], held_count[15:0]));
    end
    wait (!core_in_reset);
    repeat (4) @(posedge clk_core);
  endtask

  // Core resets that the case drives
  task automatic handle_case_reset();
    logic [31:0] data;
    reset_handler_active = 1'b1;
    csr_read(REG_DRAIN_IDLE, data);
    if (data[15:0] !== DRAIN_IDLE_RESET) begin
      fail($sformatf("DRAIN_IDLE reads %04h when requested during a core reset, expected the reset value", data[15:0]));
    end
    if (rst_core_n !== 1'b1 || access_ack_time <= core_pin_rise_time) begin
      fail("a register request made during a core reset was acknowledged before the reset ended");
    end
    note("register request made during the core reset served after it");
    reset_handler_active = 1'b0;
  endtask

  initial begin
    wait (check_case_first_cycle);
    forever begin
      @(negedge rst_core_n);
      if (playing) begin
        handle_case_reset();
      end
    end
  end

  // Watchdog
  initial begin
    real limit;
    wait (end_cycle > 0);
    limit = real'(end_cycle + 20000) * core_period + 2000000.0;
    #(limit);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit));
    finish_run();
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    settings_ready = 1'b1;
    $display("[0.0 ns] Saloum-DET bench, test %s, clk_core %0.4f ns, clk_csr %0.1f ns", test_name, core_period, CSR_PERIOD_NS);
    if (test_name == "workload" || test_name == "gaps" || test_name == "est_late" || test_name == "overrun" || test_name == "mistag" || test_name == "drain" || test_name == "topcode") begin
      case_name = test_name;
    end else if (test_name == "core_reset_frame" || test_name == "core_reset_packet") begin
      case_name = test_name;
    end else if (test_name == "drain_events" || test_name == "drain_frames") begin
      case_name = test_name;
    end else if (test_name == "regs" || test_name == "core_reset_read" || test_name == "core_reset_write") begin
      case_name = register_traffic;
    end else if (test_name == "csr_reset") begin
      case_name = "workload";
    end else begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    load_case(case_name);
    check_case_first_cycle = (test_name == "core_reset_frame" || test_name == "core_reset_packet");

    // Play the cases that fill the step event queue after the drain case
    if (test_name == "drain") begin
      following_case[0] = "drain_events";
      following_case[1] = "drain_frames";
      following_count = 2;
    end

    power_up();
    if (test_name == "regs") begin
      registers_at_reset();
    end
    configure();
    start_play();

    if (test_name == "regs") begin
      poll_status();
    end else if (test_name == "overrun" || test_name == "mistag") begin
      poll_counters();
    end else if (test_name == "topcode") begin
      poll_truncation_register();
    end else if (test_name == "csr_reset") begin
      csr_reset_trials();
    end else if (test_name == "core_reset_read") begin
      core_reset_read_trials();
      core_reset_write_trials();
      core_reset_counter_trials();
    end else if (test_name == "core_reset_write") begin
      core_reset_write_trials();
      core_reset_counter_trials();
    end
    wait (play_done && !reset_handler_active);
    -> closing_start;
  end

  // Close the run in a process of its own, because Verilator splits a long initial block and can cut
  // a fork apart from its join, which then fails to compile
  initial begin
    @(closing_start);
    final_checks();
    if (test_name != "core_reset_read" && test_name != "core_reset_write") begin
      model_register_checks();
    end
    for (int i = 0; i < following_count; i++) begin
      play_following_case(following_case[i]);
      final_checks();
      model_register_checks();
    end
    if (test_name == "regs") begin
      registers_after_traffic();
    end
    if (test_name == "workload") begin
      report_throughput();
    end
    finish_run();
  end

endmodule
