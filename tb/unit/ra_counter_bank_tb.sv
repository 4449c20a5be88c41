`timescale 1ns / 1ps

module ra_counter_bank_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;

  logic         word_valid = 1'b0;
  logic [1:0]   word_region_high = '0;
  logic [9:0]   word_row = '0;
  logic [3:0]   word_column = '0;
  logic [63:0]  word_mask = '0;
  logic         word_first = 1'b0;
  logic [2:0]   word_spare_rows = '0;
  logic [3:0]   word_spare_columns = '0;

  logic         result_valid;
  logic         result_row_flag;
  logic [63:0]  result_column_flags;
  logic [63:0]  result_stored;
  logic         result_single;
  logic         result_cause_rows;
  logic         result_cause_columns;

  logic         clear_request = 1'b0;
  logic [1:0]   clear_region_high = '0;
  logic         clear_done;
  logic         init_done;

  ra_counter_bank dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .word_valid           (word_valid),
    .word_region_high     (word_region_high),
    .word_row             (word_row),
    .word_column          (word_column),
    .word_mask            (word_mask),
    .word_first           (word_first),
    .word_spare_rows      (word_spare_rows),
    .word_spare_columns   (word_spare_columns),
    .result_valid         (result_valid),
    .result_row_flag      (result_row_flag),
    .result_column_flags  (result_column_flags),
    .result_stored        (result_stored),
    .result_single        (result_single),
    .result_cause_rows    (result_cause_rows),
    .result_cause_columns (result_cause_columns),
    .clear_request        (clear_request),
    .clear_region_high    (clear_region_high),
    .clear_done           (clear_done),
    .init_done            (init_done)
  );

  always #0.588 clk = ~clk;

  // cycle n lies between rising edges n and n + 1
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference of the counter rules
  typedef struct {
    longint      due;
    logic        row_flag;
    logic [63:0] column_flags;
    logic [63:0] stored;
    logic        single;
    logic        cause_rows;
    logic        cause_columns;
  } outcome_t;

  logic [3:0] model_rows [4][1024];
  logic [3:0] model_columns [4][1024];
  int         model_rows_left [4];
  int         model_columns_left [4];
  int         model_spare_rows [4];
  int         model_spare_columns [4];

  function automatic void model_clear(input int region);
    for (int line = 0; line < 1024; line++) begin
      model_rows[region][line] = 4'd0;
      model_columns[region][line] = 4'd0;
    end
  endfunction

  function automatic outcome_t model_classify(input int region, input int row, input int column, input logic [63:0] mask);
    outcome_t outcome;
    int old_row;
    int old_column;
    int new_row;
    int flagged;
    logic [63:0] uncovered;
    logic single_column_zero;

    outcome.due = 0;
    outcome.row_flag = 1'b0;
    outcome.column_flags = '0;
    outcome.stored = '0;
    outcome.single = 1'b0;
    outcome.cause_rows = 1'b0;
    outcome.cause_columns = 1'b0;

    old_row = int'(model_rows[region][row]);
    if (old_row == 15) begin
      return outcome;
    end

    uncovered = '0;
    for (int dq = 0; dq < 64; dq++) begin
      if (mask[dq] && model_columns[region][column * 64 + dq] != 4'd15) begin
        uncovered[dq] = 1'b1;
      end
    end

    new_row = old_row + $countones(uncovered);
    if (new_row > 15) begin
      new_row = 15;
    end

    if (new_row > model_spare_columns[region]) begin
      model_rows[region][row] = 4'd15;
      outcome.row_flag = 1'b1;
      if (model_rows_left[region] == 0) begin
        outcome.cause_rows = 1'b1;
      end else begin
        model_rows_left[region] = model_rows_left[region] - 1;
      end
      return outcome;
    end

    model_rows[region][row] = 4'(new_row);
    flagged = 0;
    single_column_zero = 1'b1;
    for (int dq = 0; dq < 64; dq++) begin
      if (uncovered[dq]) begin
        old_column = int'(model_columns[region][column * 64 + dq]);
        if (old_column != 0) begin
          single_column_zero = 1'b0;
        end
        if (old_column + 1 > model_spare_rows[region]) begin
          model_columns[region][column * 64 + dq] = 4'd15;
          outcome.column_flags[dq] = 1'b1;
          flagged++;
        end else begin
          model_columns[region][column * 64 + dq] = 4'(old_column + 1);
        end
      end
    end

    if (flagged > model_columns_left[region]) begin
      outcome.cause_columns = 1'b1;
      model_columns_left[region] = 0;
    end else begin
      model_columns_left[region] = model_columns_left[region] - flagged;
    end

    outcome.stored = uncovered & ~outcome.column_flags;
    outcome.single = $countones(outcome.stored) == 1 && $countones(uncovered) == 1 && old_row == 0 && single_column_zero;
    return outcome;
  endfunction

  // run script
  typedef enum {
    STEP_WORD,
    STEP_CLOSE,
    STEP_CLOSE_ALL,
    STEP_WAIT_CLEAR,
    STEP_IDLE,
    STEP_CHECK_MEMORY,
    STEP_RANDOM,
    STEP_RESET,
    STEP_FINISH
  } step_kind_t;

  typedef struct {
    step_kind_t  kind;
    int          region;
    int          row;
    int          column;
    logic [63:0] mask;
    int          spare_rows;
    int          spare_columns;
    int          count;
  } step_t;

  step_t script [$];

  function automatic void add_step(input step_kind_t kind, input int count);
    step_t step;
    step.kind = kind;
    step.region = count;
    step.row = 0;
    step.column = 0;
    step.mask = '0;
    step.spare_rows = 0;
    step.spare_columns = 0;
    step.count = count;
    script.push_back(step);
  endfunction

  function automatic void add_word(input int region, input int row, input int column, input logic [63:0] mask, input int spare_rows, input int spare_columns);
    step_t step;
    step.kind = STEP_WORD;
    step.region = region;
    step.row = row;
    step.column = column;
    step.mask = mask;
    step.spare_rows = spare_rows;
    step.spare_columns = spare_columns;
    step.count = 0;
    script.push_back(step);
  endfunction

  // stimulus state
  typedef enum {REGION_OPEN, REGION_ACTIVE, REGION_CLOSING, REGION_CLEARING} region_state_t;

  region_state_t region_state [4] = '{default: REGION_OPEN};
  longint        region_last_word [4] = '{default: 0};
  int            pool_rows [4][6];
  int            pool_columns [4][3];
  int            pool_dqs [4][6];

  outcome_t      pending [$];
  int            errors = 0;
  logic          issued [8] = '{default: 1'b0};
  logic          in_reset = 1'b1;
  longint        init_due = -1;
  logic          memory_check_due = 1'b0;
  int            step_stage = 0;
  int            step_left = 0;
  int            gap_left = 0;

  logic          clearing = 1'b0;
  int            clear_region = 0;
  longint        clear_request_cycle = 0;
  int            clear_free_slots = 0;
  longint        clear_due = -1;

  logic          last_valid = 1'b0;
  longint        last_word_cycle = -100;
  int            last_region = 0;
  int            last_row_address = 0;
  int            last_column_address = 0;
  logic          last_flagged = 1'b0;

  int            count_words = 0;
  int            count_row_flags = 0;
  int            count_column_flag_words = 0;
  int            count_singles = 0;
  int            count_cause_rows = 0;
  int            count_cause_columns = 0;
  int            count_row_forward = 0;
  int            count_column_forward = 0;
  int            count_spares_follow = 0;
  int            count_clears = 0;
  int            count_clear_waits = 0;
  int            count_resets = 0;

  int unsigned   random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // slot use of the cycle that has just ended, whose inputs are still driven
  function automatic void account_slot();
    longint previous;
    logic busy;
    previous = cycle - 1;
    busy = word_valid || (previous >= 3 && issued[3'(previous - 3)]);
    issued[3'(previous)] = word_valid;
    if (clearing && previous > clear_request_cycle && clear_due < 0) begin
      if (busy) begin
        count_clear_waits++;
      end else begin
        clear_free_slots++;
        if (clear_free_slots == 64) begin
          clear_due = previous + 1;
        end
      end
    end
  endfunction

  function automatic void check_outputs();
    outcome_t expected;

    if (in_reset) begin
      return;
    end

    if (init_due >= 0) begin
      if (cycle < init_due && init_done) begin
        fail("init_done before 256 cycles");
      end
      if (cycle == init_due) begin
        if (!init_done) begin
          fail("init_done missing after 256 cycles");
        end
        init_due = -1;
        memory_check_due = 1'b1;
      end
    end

    if (pending.size() > 0 && pending[0].due == cycle) begin
      expected = pending.pop_front();
      if (!result_valid) begin
        fail("result_valid missing");
      end else begin
        if (result_row_flag !== expected.row_flag) fail($sformatf("row_flag %b, expected %b", result_row_flag, expected.row_flag));
        if (result_column_flags !== expected.column_flags) fail($sformatf("column_flags %h, expected %h", result_column_flags, expected.column_flags));
        if (result_stored !== expected.stored) fail($sformatf("stored %h, expected %h", result_stored, expected.stored));
        if (result_single !== expected.single) fail($sformatf("single %b, expected %b", result_single, expected.single));
        if (result_cause_rows !== expected.cause_rows) fail($sformatf("cause_rows %b, expected %b", result_cause_rows, expected.cause_rows));
        if (result_cause_columns !== expected.cause_columns) fail($sformatf("cause_columns %b, expected %b", result_cause_columns, expected.cause_columns));
      end
    end else if (result_valid) begin
      fail("result_valid without a word");
    end

    if (clear_done) begin
      if (!clearing || cycle != clear_due) begin
        fail($sformatf("clear_done at the wrong cycle, due %0d", clear_due));
      end
      if (clearing) begin
        model_clear(clear_region);
        region_state[clear_region] = REGION_OPEN;
        clearing = 1'b0;
        clear_due = -1;
        count_clears++;
      end
    end else if (clearing && cycle == clear_due) begin
      fail("clear_done missing after 64 free slots");
    end
  endfunction

  // every macro lane against the reference
  function automatic void check_memories();
    logic [63:0] row_word;
    logic [255:0] column_word;
    int mismatches;
    mismatches = 0;
    for (int lane = 0; lane < 4096; lane++) begin
      row_word = dut.u_row_ram.u_macro.mem[lane / 16];
      if (row_word[4 * (lane % 16) +: 4] !== model_rows[lane / 1024][lane % 1024]) begin
        mismatches++;
      end
      column_word = dut.u_column_ram.u_macro.mem[lane / 64];
      if (column_word[4 * (lane % 64) +: 4] !== model_columns[lane / 1024][lane % 1024]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d counter lanes differ from the reference", mismatches));
    end
  endfunction

  function automatic void start_clear_if_ready();
    if (clearing || in_reset) begin
      return;
    end
    for (int region = 0; region < 4; region++) begin
      if (region_state[region] == REGION_CLOSING && cycle >= region_last_word[region] + 4) begin
        clear_request = 1'b1;
        clear_region_high = 2'(region);
        clearing = 1'b1;
        clear_region = region;
        clear_request_cycle = cycle;
        clear_free_slots = 0;
        clear_due = -1;
        region_state[region] = REGION_CLEARING;
        return;
      end
    end
  endfunction

  function automatic void new_pools(input int region);
    int group;
    group = pick(64);
    for (int index = 0; index < 6; index++) begin
      pool_rows[region][index] = (index < 4) ? group * 16 + pick(16) : pick(1024);
      pool_dqs[region][index] = pick(64);
    end
    for (int index = 0; index < 3; index++) begin
      pool_columns[region][index] = pick(16);
    end
  endfunction

  function automatic logic [63:0] random_mask(input int region);
    logic [63:0] mask;
    int kind;
    int bits;
    mask = '0;
    kind = pick(100);
    bits = 1 + pick(4);
    if (kind < 40) begin
      mask[pool_dqs[region][pick(6)]] = 1'b1;
    end else if (kind < 70) begin
      for (int index = 0; index < bits; index++) begin
        mask[pool_dqs[region][pick(6)]] = 1'b1;
      end
    end else if (kind < 80) begin
      mask = {next_random(), next_random()};
    end else if (kind < 84) begin
      mask = '1;
    end else if (kind < 88) begin
      mask = '0;
    end else begin
      for (int index = 0; index < bits; index++) begin
        mask[pick(64)] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic word_allowed();
    return !in_reset && cycle % 2 == 0 && cycle >= last_word_cycle + 2;
  endfunction

  function automatic logic region_busy(input int region);
    return region_state[region] == REGION_CLOSING || region_state[region] == REGION_CLEARING;
  endfunction

  // drives one word for this cycle and queues its outcome
  function automatic void issue_word(input int region, input int row, input int column, input logic [63:0] mask, input int spare_rows, input int spare_columns);
    outcome_t outcome;
    int row_address;
    int column_address;

    if (region_busy(region)) begin
      fail("word for a closed region in the script");
    end

    word_valid = 1'b1;
    word_region_high = 2'(region);
    word_row = 10'(row);
    word_column = 4'(column);
    word_mask = mask;
    word_first = region_state[region] == REGION_OPEN;
    word_spare_rows = 3'(spare_rows);
    word_spare_columns = 4'(spare_columns);

    if (region_state[region] == REGION_OPEN) begin
      model_rows_left[region] = spare_rows;
      model_columns_left[region] = spare_columns;
      model_spare_rows[region] = spare_rows;
      model_spare_columns[region] = spare_columns;
      region_state[region] = REGION_ACTIVE;
    end

    row_address = region * 64 + row / 16;
    column_address = region * 16 + column;
    if (last_valid && cycle == last_word_cycle + 2) begin
      if (row_address == last_row_address) count_row_forward++;
      if (column_address == last_column_address) count_column_forward++;
      if (region == last_region && last_flagged) count_spares_follow++;
    end

    outcome = model_classify(region, row, column, mask);
    outcome.due = cycle + 3;
    pending.push_back(outcome);

    count_words++;
    if (outcome.row_flag) count_row_flags++;
    if (outcome.column_flags != '0) count_column_flag_words++;
    if (outcome.single) count_singles++;
    if (outcome.cause_rows) count_cause_rows++;
    if (outcome.cause_columns) count_cause_columns++;

    last_valid = 1'b1;
    last_word_cycle = cycle;
    last_region = region;
    last_row_address = row_address;
    last_column_address = column_address;
    last_flagged = outcome.row_flag || outcome.column_flags != '0;
    region_last_word[region] = cycle;
  endfunction

  function automatic void report();
    $display("words %0d, row flags %0d, words with column flags %0d, singles %0d", count_words, count_row_flags, count_column_flag_words, count_singles);
    $display("cause rows %0d, cause columns %0d", count_cause_rows, count_cause_columns);
    $display("row forwarding %0d, column forwarding %0d, spares follow-on %0d", count_row_forward, count_column_forward, count_spares_follow);
    $display("clears %0d, cycles a clear waited %0d, resets %0d, cycles %0d", count_clears, count_clear_waits, count_resets, cycle);
    // A word leaves its row unflagged only when R + n is within columns_left,
    // and it flags at most n columns, so cause_columns is checked but never set.
    if (count_row_flags == 0 || count_column_flag_words == 0 || count_singles == 0 || count_cause_rows == 0 ||
        count_row_forward == 0 || count_column_forward == 0 || count_spares_follow == 0 ||
        count_clears == 0 || count_clear_waits == 0) begin
      fail("a case was never reached");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
  endfunction

  // one script step a cycle at most
  function automatic void run_script();
    step_t step;
    int region;
    logic idle;

    if (script.size() == 0) begin
      return;
    end
    step = script[0];

    case (step.kind)
      STEP_WORD: begin
        if (word_allowed()) begin
          issue_word(step.region, step.row, step.column, step.mask, step.spare_rows, step.spare_columns);
          void'(script.pop_front());
        end
      end

      STEP_CLOSE: begin
        region_state[step.region] = REGION_CLOSING;
        void'(script.pop_front());
      end

      STEP_CLOSE_ALL: begin
        for (int index = 0; index < 4; index++) begin
          if (region_state[index] == REGION_ACTIVE) begin
            region_state[index] = REGION_CLOSING;
          end
        end
        void'(script.pop_front());
      end

      STEP_WAIT_CLEAR: begin
        idle = !clearing;
        for (int index = 0; index < 4; index++) begin
          if (region_state[index] == REGION_CLOSING) begin
            idle = 1'b0;
          end
        end
        if (idle) begin
          void'(script.pop_front());
        end
      end

      STEP_IDLE: begin
        if (step_stage == 0) begin
          step_left = step.count;
          step_stage = 1;
        end
        step_left--;
        if (step_left <= 0) begin
          step_stage = 0;
          void'(script.pop_front());
        end
      end

      STEP_CHECK_MEMORY: begin
        memory_check_due = 1'b1;
        void'(script.pop_front());
      end

      // reset clears the counters, regions and spares left
      STEP_RESET: begin
        if (step_stage == 0) begin
          rst_n = 1'b0;
          in_reset = 1'b1;
          step_left = step.count;
          step_stage = 1;
          pending.delete();
          clearing = 1'b0;
          clear_due = -1;
          last_valid = 1'b0;
          for (int index = 0; index < 8; index++) begin
            issued[index] = 1'b0;
          end
          for (int index = 0; index < 4; index++) begin
            model_clear(index);
            region_state[index] = REGION_OPEN;
          end
        end else if (step_stage == 1) begin
          step_left--;
          if (step_left <= 0) begin
            rst_n = 1'b1;
            in_reset = 1'b0;
            init_due = cycle + 256;
            step_stage = 2;
          end
        end else if (init_due < 0) begin
          count_resets++;
          step_stage = 0;
          void'(script.pop_front());
        end
      end

      STEP_RANDOM: begin
        if (step_stage == 0) begin
          step_left = step.count;
          step_stage = 1;
          gap_left = 0;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else if (word_allowed()) begin
          if (pick(100) < 2) begin
            region = pick(4);
            if (region_state[region] == REGION_ACTIVE) begin
              region_state[region] = REGION_CLOSING;
            end
          end
          region = pick(4);
          for (int tries = 0; tries < 8 && region_busy(region); tries++) begin
            region = pick(4);
          end
          if (!region_busy(region)) begin
            if (region_state[region] == REGION_OPEN) begin
              new_pools(region);
            end
            issue_word(region,
                       pick(100) < 75 ? pool_rows[region][pick(6)] : pick(1024),
                       pick(100) < 75 ? pool_columns[region][pick(3)] : pick(16),
                       random_mask(region), pick(5), pick(9));
            step_left--;
            if (pick(100) >= 70) begin
              gap_left = 1 + 2 * pick(4);
            end
          end
        end
        if (step_left <= 0) begin
          step_stage = 0;
          void'(script.pop_front());
        end
      end

      STEP_FINISH: begin
        report();
        $finish;
      end

      default: begin
        void'(script.pop_front());
      end
    endcase
  endfunction

  always @(negedge clk) begin
    account_slot();
    check_outputs();
    if (memory_check_due) begin
      check_memories();
      memory_check_due = 1'b0;
    end
    word_valid = 1'b0;
    word_first = 1'b0;
    clear_request = 1'b0;
    run_script();
    start_clear_if_ready();
  end

  initial begin
    add_step(STEP_RESET, 4);

    // three dead rows at one column address, three spare rows
    add_word(0, 10, 0, '1, 3, 8);
    add_word(0, 20, 0, '1, 3, 8);
    add_word(0, 30, 0, '1, 3, 8);
    add_word(0, 40, 0, 64'h1, 3, 8);

    // one counter word hit back to back, flags landing between words
    add_word(1, 100, 5, 64'h3, 2, 2);
    add_word(1, 101, 5, 64'h3, 2, 2);
    add_word(1, 102, 5, 64'h7, 2, 2);
    add_word(1, 100, 5, 64'h1_0000_0003, 2, 2);
    add_word(1, 103, 5, 64'h1_0000_0000, 2, 2);
    add_word(1, 100, 6, 64'h0, 2, 2);

    // spares left shared by back-to-back words of one region
    add_word(2, 7, 1, 64'hf, 0, 1);
    add_word(2, 7, 1, 64'hf0, 0, 1);
    add_word(2, 9, 2, 64'h1, 0, 1);
    add_word(3, 50, 3, 64'h1, 4, 8);
    add_word(3, 51, 4, 64'h1, 4, 8);

    // a clear held off by words every second cycle, then done in the gaps
    add_step(STEP_CLOSE, 1);
    add_word(2, 11, 2, 64'h2, 0, 1);
    for (int index = 0; index < 40; index++) begin
      add_word(3, 60 + index % 3, index % 5, 64'h1 << (index % 7), 4, 8);
    end
    add_step(STEP_WAIT_CLEAR, 0);
    add_word(1, 100, 5, 64'h3, 4, 8);
    add_step(STEP_IDLE, 8);
    add_step(STEP_CHECK_MEMORY, 0);

    add_step(STEP_RANDOM, 6000);

    // reset with words in flight
    add_step(STEP_WAIT_CLEAR, 0);
    add_word(0, 1, 1, 64'h1, 4, 8);
    add_word(1, 2, 2, 64'h1, 4, 8);
    add_step(STEP_RESET, 3);

    add_step(STEP_RANDOM, 6000);
    add_step(STEP_WAIT_CLEAR, 0);
    add_step(STEP_IDLE, 8);
    add_step(STEP_CHECK_MEMORY, 0);
    add_step(STEP_CLOSE_ALL, 0);
    add_step(STEP_WAIT_CLEAR, 0);
    add_step(STEP_IDLE, 2);
    add_step(STEP_CHECK_MEMORY, 0);
    add_step(STEP_FINISH, 0);
  end

endmodule
