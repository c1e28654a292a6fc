// Survivor memory and traceback

module surv_mem #(
  parameter int STATES = 8,
  localparam int STATE_BITS = (STATES == 16) ? 4 : (STATES == 8) ? 3 : 2,
  localparam int WORD_BITS = 2 * STATES
) (
  input  logic clk,
  input  logic rst_n,

  input  logic surv_valid,
  input  logic [WORD_BITS-1:0] surv_word,
  input  logic surv_filler,
  input  logic surv_filler_last,
  input  logic surv_frame_start,
  input  logic surv_mark,
  input  logic [STATE_BITS-1:0] mark_state,

  output logic decoded_valid,
  output logic [1:0] decoded_bits,
  output logic decoded_frame_start,
  output logic decoded_filler
);

  localparam int MARKS = 4;
  localparam int EVENTS = 16;
  localparam int EVENT_BITS = $clog2(EVENTS);
  localparam logic [EVENT_BITS:0] EVENT_FULL = EVENTS;
  localparam int MACROS = (WORD_BITS > 16) ? 2 : 1;
  localparam int BANK_BITS = 16 * MACROS;

  // Predecessor named by a decision
  function automatic logic [STATE_BITS-1:0] predecessor(input logic [STATE_BITS-1:0] state, input logic [1:0] decision);
    if (STATES == 4) begin
      return STATE_BITS'(decision);
    end
    if (STATES == 8) begin
      return STATE_BITS'({decision[1], decision[1] ^ state[0], decision[0]});
    end
    return STATE_BITS'({state[1:0], decision});
  endfunction

  // Add to a bank index modulo six
  function automatic logic [2:0] bank_after(input logic [2:0] bank, input int offset);
    logic [3:0] sum;
    sum = {1'b0, bank} + 4'(offset);
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  // Count steps and periods
  logic [7:0] step_in_period;
  logic [2:0] period_tag;
  logic [2:0] write_bank;
  logic [2:0] period_count;
  logic period_end;
  logic warm;

  assign period_end = (step_in_period == 8'd255);
  assign warm = (period_count == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_in_period <= 8'd0;
      period_tag <= 3'd0;
      write_bank <= 3'd0;
      period_count <= 3'd0;
    end else if (surv_valid) begin
      step_in_period <= step_in_period + 8'd1;
      if (period_end) begin
        period_tag <= period_tag + 3'd1;
        write_bank <= bank_after(write_bank, 1);
        if (!warm) begin
          period_count <= period_count + 3'd1;
        end
      end
    end
  end

  // Number the step
  logic [10:0] step_number;

  assign step_number = {period_tag, step_in_period};

  // Queue frame starts and filler runs
  // The head is matched in the cycle of the push, so the queue holds exactly the
  // events of the last 1,536 steps, of which the frame and drain rules allow 13
  logic event_frame_start [EVENTS];
  logic event_filler_first [EVENTS];
  logic event_filler_last [EVENTS];
  logic [10:0] event_number [EVENTS];
  logic [EVENT_BITS-1:0] event_head;
  logic [EVENT_BITS-1:0] event_tail;
  logic [EVENT_BITS:0] event_count;
  logic previous_filler;
  logic filler_first;
  logic event_push;
  logic event_pop;
  logic event_store;

  assign filler_first = surv_filler && !previous_filler;
  assign event_push = surv_valid && (surv_frame_start || filler_first || surv_filler_last);
  assign event_store = event_push && ((event_count != EVENT_FULL) || event_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_filler <= 1'b0;
    end else if (surv_valid) begin
      previous_filler <= surv_filler;
    end
  end

  // Match the head against the step decoded now
  logic [10:0] decoded_number;
  logic head_match;
  logic kind_frame_start;
  logic kind_filler;
  logic filler_run;

  assign decoded_number = step_number + 11'd512;
  assign head_match = surv_valid && warm && (event_count != '0) && (event_number[event_head] == decoded_number);
  assign event_pop = head_match;
  assign kind_frame_start = head_match && event_frame_start[event_head];
  assign kind_filler = (head_match && (event_filler_first[event_head] || event_filler_last[event_head])) || filler_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_head <= '0;
      event_tail <= '0;
      event_count <= '0;
      filler_run <= 1'b0;
    end else begin
      if (event_store) begin
        event_tail <= event_tail + 1'b1;
      end
      if (event_pop) begin
        event_head <= event_head + 1'b1;
      end
      if (event_store && !event_pop) begin
        event_count <= event_count + 1'b1;
      end else if (event_pop && !event_store) begin
        event_count <= event_count - 1'b1;
      end
      if (head_match && event_filler_last[event_head]) begin
        filler_run <= 1'b0;
      end else if (head_match && event_filler_first[event_head]) begin
        filler_run <= 1'b1;
      end
    end
  end

  // Store events in the queue
  always_ff @(posedge clk) begin
    if (event_store) begin
      event_number[event_tail] <= step_number;
      event_frame_start[event_tail] <= surv_frame_start;
      event_filler_first[event_tail] <= filler_first;
      event_filler_last[event_tail] <= surv_filler_last;
    end
  end

  // Drive the bank pins from registers
  logic bank_enable [6];
  logic bank_write [6];
  logic [7:0] bank_address;
  logic [BANK_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 6; bank++) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end
    end else begin
      for (int bank = 0; bank < 6; bank++) begin
        bank_enable[bank] <= surv_valid && (3'(bank) != bank_after(write_bank, 2)) && (3'(bank) != bank_after(write_bank, 4));
        bank_write[bank] <= surv_valid && (3'(bank) == write_bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= step_in_period;
    write_data <= BANK_BITS'(surv_word);
  end

  // Capture read data at the pins, then once more
  logic [BANK_BITS-1:0] capture_data [6];
  logic [BANK_BITS-1:0] stage_data [6];

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    logic [BANK_BITS-1:0] read_data;
    logic [7:0] address;

    assign address = bank_write[bank] ? bank_address : ~bank_address;

    sram_1p_256x16 u_ram (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write_enable(bank_write[bank]),
      .read_enable(!bank_write[bank]),
      .address(address),
      .write_data(write_data[15:0]),
      .read_data(read_data[15:0])
    );

    if (MACROS == 2) begin : g_upper
      sram_1p_256x16 u_ram (
        .clk(clk),
        .enable(bank_enable[bank]),
        .write_enable(bank_write[bank]),
        .read_enable(!bank_write[bank]),
        .address(address),
        .write_data(write_data[31:16]),
        .read_data(read_data[31:16])
      );
    end

    always_ff @(posedge clk) begin
      capture_data[bank] <= read_data;
      stage_data[bank] <= capture_data[bank];
    end
  end

  // Carry each step down the read pipeline
  logic stage_valid [1:4];
  logic [10:0] stage_number [1:4];
  logic [2:0] stage_bank [1:4];
  logic stage_warm [1:4];
  logic stage_frame_start [1:4];
  logic stage_filler [1:4];
  logic stage_mark;
  logic stage_hit [2:4][3];
  logic [STATE_BITS-1:0] stage_best [2:4][3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= surv_valid;
      for (int stage = 2; stage <= 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_number[1] <= step_number;
    stage_bank[1] <= write_bank;
    stage_warm[1] <= warm;
    stage_frame_start[1] <= kind_frame_start;
    stage_filler[1] <= kind_filler;
    stage_mark <= surv_mark;
    for (int stage = 2; stage <= 4; stage++) begin
      stage_number[stage] <= stage_number[stage - 1];
      stage_bank[stage] <= stage_bank[stage - 1];
      stage_warm[stage] <= stage_warm[stage - 1];
      stage_frame_start[stage] <= stage_frame_start[stage - 1];
      stage_filler[stage] <= stage_filler[stage - 1];
    end
    for (int stage = 3; stage <= 4; stage++) begin
      for (int role = 0; role < 3; role++) begin
        stage_hit[stage][role] <= stage_hit[stage - 1][role];
        stage_best[stage][role] <= stage_best[stage - 1][role];
      end
    end
  end

  // Keep the marks, oldest replaced first
  logic mark_valid [MARKS];
  logic [10:0] mark_number [MARKS];
  logic [STATE_BITS-1:0] mark_best [MARKS];
  logic [1:0] mark_slot;
  logic [2:0] expired_tag;

  assign expired_tag = stage_number[1][10:8] + 3'd1;

  // Drop marks that no pointer can reach again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_slot <= 2'd0;
      for (int slot = 0; slot < MARKS; slot++) begin
        mark_valid[slot] <= 1'b0;
      end
    end else if (stage_valid[1]) begin
      if (stage_number[1][7:0] == 8'd0) begin
        for (int slot = 0; slot < MARKS; slot++) begin
          if (mark_number[slot][10:8] == expired_tag) begin
            mark_valid[slot] <= 1'b0;
          end
        end
      end
      if (stage_mark) begin
        mark_valid[mark_slot] <= 1'b1;
        mark_slot <= mark_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1] && stage_mark) begin
      mark_number[mark_slot] <= stage_number[1];
      mark_best[mark_slot] <= mark_state;
    end
  end

  // Look up a mark on the step before each word
  for (genvar role = 0; role < 3; role++) begin : g_lookup
    logic [10:0] word_number;
    logic [10:0] previous_number;
    logic hit;
    logic [STATE_BITS-1:0] best;

    assign word_number = {stage_number[1][10:8] - 3'(1 + 2 * role), ~stage_number[1][7:0]};
    assign previous_number = word_number - 11'd1;

    always_comb begin
      hit = 1'b0;
      best = '0;
      for (int slot = 0; slot < MARKS; slot++) begin
        if (mark_valid[slot] && (mark_number[slot] == previous_number)) begin
          hit = 1'b1;
          best = best | mark_best[slot];
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_hit[2][role] <= hit;
      stage_best[2][role] <= best;
    end
  end

  // Trace back one step per pointer
  logic [STATE_BITS-1:0] pointer_state [3];
  logic [STATE_BITS-1:0] current_state [3];
  logic [STATE_BITS-1:0] moved_state [3];
  logic period_first;

  assign period_first = (stage_number[4][7:0] == 8'd0);

  assign current_state[0] = period_first ? '0 : pointer_state[0];
  assign current_state[1] = period_first ? pointer_state[0] : pointer_state[1];
  assign current_state[2] = period_first ? pointer_state[1] : pointer_state[2];

  for (genvar role = 0; role < 3; role++) begin : g_trace
    logic [BANK_BITS-1:0] word;
    logic [1:0] decision;

    assign word = stage_data[bank_after(stage_bank[4], 5 - 2 * role)];
    assign decision = word[2*current_state[role] +: 2];
    assign moved_state[role] = stage_hit[4][role] ? stage_best[4][role] : predecessor(current_state[role], decision);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int role = 0; role < 3; role++) begin
        pointer_state[role] <= '0;
      end
    end else if (stage_valid[4]) begin
      for (int role = 0; role < 3; role++) begin
        pointer_state[role] <= moved_state[role];
      end
    end
  end

  // Reverse each period through one buffer
  logic [1:0] reorder [256];
  logic [7:0] reorder_address;

  assign reorder_address = stage_number[4][8] ? ~stage_number[4][7:0] : stage_number[4][7:0];

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      reorder[reorder_address] <= current_state[2][STATE_BITS-1 -: 2];
    end
  end

  // Register the decoded step and its kind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= stage_valid[4] && stage_warm[4];
    end
  end

  always_ff @(posedge clk) begin
    decoded_frame_start <= stage_frame_start[4];
    decoded_filler <= stage_filler[4];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      decoded_bits <= reorder[reorder_address];
    end
  end

endmodule
