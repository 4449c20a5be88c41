  localparam int UNMAPPED_COUNT = 1016;

  // the register map, every offset decoded
  function automatic bit mapped(logic [11:0] address);
    case (address[11:2])
      CTRL[11:2], SPARES[11:2], ID[11:2], STATUS[11:2], WORDS[11:2], SESSIONS[11:2], UNREPAIRABLE[11:2],
      FIELD_ERRORS[11:2]:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // every unmapped word offset, with address bits 1:0 stepping through all four values
  function automatic logic [11:0] unmapped_address(int index);
    int count;
    count = 0;
    for (int offset = 0; offset < 4096; offset += 4) begin
      if (mapped(12'(offset))) continue;
      if (count == index) return 12'(offset + index % 4);
      count++;
    end
    return 12'hFFC;
  endfunction

  // acceptances seen at the fail port, for the in-flight term of STATUS.BUSY
  int unsigned clean_edges [$];
  int unsigned discarded_edges [$];
  int unsigned status_taken_edge = 0;
  bit          waiting_on = 1'b0;
  bit          waiting_open = 1'b0;
  int unsigned waiting_from = 0;
  int unsigned waiting_until = 0;

  always @(posedge clk) begin
    if (armed && fail_valid && fail_ready) begin
      if (fail_data[95:83] == '0) clean_edges.push_back(cycle);
      else discarded_edges.push_back(cycle);
    end
    if (armed && sol_valid && sol_ready && sol_data[12]) status_taken_edge = cycle;
  end

  function automatic void forget_words();
    clean_edges.delete();
    discarded_edges.delete();
    waiting_on = 1'b0;
    waiting_open = 1'b0;
  endfunction

  // A read accepted at axi_clk edge F shows the core as edge F - 1 left it. A
  // clean word is in flight from its acceptance edge through the fourth edge
  // after it, a discarded word at its acceptance edge only, and a waiting
  // word until the second edge after the next clean word's acceptance.
  function automatic bit in_flight(int unsigned read_edge);
    int unsigned seen;
    seen = read_edge - 1;
    foreach (clean_edges[i]) begin
      if (clean_edges[i] <= seen && seen <= clean_edges[i] + 4) return 1'b1;
    end
    foreach (discarded_edges[i]) begin
      if (discarded_edges[i] == seen) return 1'b1;
    end
    if (waiting_on && waiting_from <= seen && (waiting_open || seen <= waiting_until)) return 1'b1;
    return 1'b0;
  endfunction

  // axi_clk rises at odd cycles of this testbench
  function automatic int core_phase();
    return core_release_cycle % 2 == 1 ? 0 : 1;
  endfunction

  // STATUS read back to back
  bit          status_poll_on = 1'b0;
  bit          status_poll_running = 1'b0;
  int unsigned poll_edges [$];
  logic [31:0] poll_values [$];

  task automatic status_poller();
    logic [31:0] value;
    int          response;
    status_poll_running = 1'b1;
    while (status_poll_on) begin
      axi_read(STATUS, value, response);
      if (response != OKAY) report_error($sformatf("STATUS read answered %0d", response));
      poll_edges.push_back(read_accept_cycle);
      poll_values.push_back(value);
    end
    status_poll_running = 1'b0;
  endtask

  task automatic start_status_poll();
    poll_edges.delete();
    poll_values.delete();
    status_poll_on = 1'b1;
    fork
      status_poller();
    join_none
  endtask

  task automatic stop_status_poll();
    status_poll_on = 1'b0;
    while (status_poll_running) @(posedge clk);
  endtask

  task automatic wait_not_busy();
    logic [31:0] value;
    int          response;
    int unsigned start;
    start = cycle;
    do begin
      axi_read(STATUS, value, response);
      if (cycle - start > 4000) begin
        report_error($sformatf("STATUS.BUSY still set after %0d cycles: %h", cycle - start, value));
        break;
      end
    end while (response != OKAY || value[1]);
  endtask

  // BUSY cases, each run until STATUS has been read at every edge around its words
  localparam int BUSY_CLEAN = 0;
  localparam int BUSY_DISCARDED = 1;
  localparam int BUSY_PAIR = 2;
  localparam int BUSY_LAST = 3;

  bit busy_offset_seen [4][-2:12];

  function automatic string busy_name(int kind);
    case (kind)
      BUSY_CLEAN: return "single clean word";
      BUSY_DISCARDED: return "discarded word";
      BUSY_PAIR: return "two words two cycles apart";
      default: return "last word";
    endcase
  endfunction

  // last offset from the first acceptance at which a read can show the case's words
  function automatic int busy_span(int kind);
    case (kind)
      BUSY_CLEAN: return 7;
      BUSY_DISCARDED: return 3;
      BUSY_PAIR: return 9;
      default: return 7;
    endcase
  endfunction

  task automatic busy_round(int kind, int round);
    int unsigned first;
    int unsigned start;
    int          offset;
    bit          expected;
    bit          fallen;
    logic [95:0] word;

    wait_not_busy();
    forget_words();
    start_status_poll();
    wait_cycles(4 + round % 8);

    word = fail_word(kind == BUSY_LAST ? 2 : 1, 64 * (round % 16) + 8 * kind + round / 16, (3 * round + kind) % 16,
                     64'(1) << ((5 * round + kind) % 64), kind == BUSY_LAST);
    if (kind == BUSY_DISCARDED) word[90] = 1'b1;
    send(word);
    first = last_accept_cycle;
    if (kind == BUSY_PAIR) begin
      send(fail_word(1, 64 * (round % 16) + 40, (3 * round + 7) % 16, 64'(1) << ((7 * round) % 64)));
      if (last_accept_cycle != first + 2)
        report_error($sformatf("second word accepted %0d cycles after the first", last_accept_cycle - first));
    end

    if (kind == BUSY_LAST) begin
      start = cycle;
      while (status_taken_edge < first && cycle - start < 4000) @(posedge clk);
      wait_cycles(100);
      wait_not_busy();
      wait_cycles(12);
    end else begin
      wait_cycles(16);
    end
    stop_status_poll();

    fallen = 1'b0;
    foreach (poll_edges[i]) begin
      offset = int'(poll_edges[i]) - int'(first);
      if ((offset + core_phase()) % 2 == 0)
        report_error($sformatf("STATUS read at edge %0d, %0d edges after an acceptance, in phase %0d", poll_edges[i],
                               offset, core_phase()));
      if (offset >= -2 && offset <= 12) busy_offset_seen[kind][offset] = 1'b1;
      if (kind == BUSY_LAST) begin
        // the closed region and the solver keep BUSY up to the status word, then it falls once
        expected = poll_edges[i] - 1 >= first && (poll_edges[i] - 1 <= first + 4 || poll_edges[i] <= status_taken_edge);
        if (poll_edges[i] - 1 >= first && poll_edges[i] > status_taken_edge && !fallen) begin
          expected = poll_values[i][1];
          fallen = !poll_values[i][1];
        end
      end else begin
        expected = in_flight(poll_edges[i]);
      end
      if (poll_values[i][1] !== expected)
        report_error($sformatf("%s: STATUS.BUSY %0d at read edge %0d, %0d edges after acceptance at %0d, expected %0d",
                               busy_name(kind), poll_values[i][1], poll_edges[i], offset, first, expected));
    end
    if (kind == BUSY_LAST && !fallen) report_error("last word: STATUS.BUSY never fell after the status word");
  endtask

  task automatic busy_cases();
    int phase_now;
    bit complete;

    phase_now = core_phase();
    $display("note: STATUS.BUSY cases in phase %0d (core left reset at cycle %0d)", phase_now, core_release_cycle);
    for (int kind = BUSY_CLEAN; kind <= BUSY_LAST; kind++) begin
      for (int offset = -2; offset <= 12; offset++) busy_offset_seen[kind][offset] = 1'b0;
      for (int round = 0; round < 24; round++) begin
        busy_round(kind, round);
        complete = 1'b1;
        for (int offset = -1; offset <= busy_span(kind); offset++) begin
          if ((offset + phase_now) % 2 != 0 && !busy_offset_seen[kind][offset]) complete = 1'b0;
        end
        if (complete && round >= 2) break;
      end
      for (int offset = -1; offset <= busy_span(kind); offset++) begin
        if ((offset + phase_now) % 2 != 0 && !busy_offset_seen[kind][offset])
          report_error($sformatf("%s: no STATUS read %0d edges after the acceptance in phase %0d", busy_name(kind),
                                 offset, phase_now));
      end
    end
    finish_sessions(0, 16);
    wait_drained(20000);
    wait_not_busy();
  endtask

  // Revision with ECC allowance: a one-bit even word without last waits for
  // the next clean word, here held back by CTRL.ENABLE for 40 cycles
  task automatic waiting_round(int region, bit partner, bit discard_between);
    int unsigned count;
    int unsigned held;
    logic [95:0] next;

    expect_write(CTRL, 32'h3, 4'h1);
    wait_not_busy();
    forget_words();
    start_status_poll();
    wait_cycles(6);

    send(fail_word(region, 40, 6, 64'h10));
    waiting_on = 1'b1;
    waiting_open = 1'b1;
    waiting_from = last_accept_cycle;
    if (discard_between) send(fail_word(region, 41, 6, 64'h10) | 96'(1) << 91);
    expect_write(CTRL, 32'h2, 4'h1);
    next = partner ? fail_word(region, 40, 7, 64'h400) : fail_word(region, 300, 11, 64'h2);
    count = words_accepted;
    fork
      send(next);
    join_none
    wait_cycles(40);
    if (words_accepted != count) report_error("word accepted while CTRL.ENABLE is clear");
    expect_write(CTRL, 32'h3, 4'h1);
    while (words_accepted == count) @(posedge clk);
    waiting_until = last_accept_cycle + 2;
    waiting_open = 1'b0;
    wait_cycles(16);
    stop_status_poll();

    held = 0;
    foreach (poll_edges[i]) begin
      if (poll_values[i][1] !== in_flight(poll_edges[i]))
        report_error($sformatf("waiting word from edge %0d, next word at edge %0d: STATUS.BUSY %0d at read edge %0d",
                               waiting_from, waiting_until - 2, poll_values[i][1], poll_edges[i]));
      if (poll_edges[i] - 1 > waiting_from + 4 && poll_edges[i] - 1 < waiting_until - 2) held++;
    end
    $display("note: waiting word accepted at cycle %0d and decided by the word at cycle %0d, %0d STATUS reads between",
             waiting_from, waiting_until - 2, held);
    if (held < 5) report_error($sformatf("only %0d STATUS reads while the word waited", held));
    expect_write(CTRL, 32'h1, 4'h1);
  endtask

  task automatic waiting_word_reset();
    logic [31:0] value;
    int          response;
    int unsigned start;

    expect_write(CTRL, 32'h3, 4'h1);
    wait_not_busy();
    forget_words();
    start_status_poll();
    send(fail_word(7, 12, 8, 64'h4));
    waiting_on = 1'b1;
    waiting_open = 1'b1;
    waiting_from = last_accept_cycle;
    wait_cycles(30);
    stop_status_poll();
    foreach (poll_edges[i]) begin
      if (poll_values[i][1] !== in_flight(poll_edges[i]))
        report_error($sformatf("waiting word before the core reset: STATUS.BUSY %0d at read edge %0d",
                               poll_values[i][1], poll_edges[i]));
    end

    #(period_ns / 3.0);
    core_reset_begin();
    forget_words();
    wait_cycles(4);
    #(period_ns / 3.0);
    core_reset_end();
    start = cycle;
    do begin
      axi_read(STATUS, value, response);
      if (response != OKAY || value[1])
        report_error($sformatf("STATUS after a core reset that dropped a waiting word: %h response %0d", value,
                               response));
    end while (cycle - start < INIT_CYCLES + 60);
    expect_read(CTRL, 3);
    send(fail_word(7, 12, 9, 64'h8, 1'b1));
    wait_drained(20000);
    expect_write(CTRL, 32'h1, 4'h1);
  endtask

  // every register holds a nonzero value, so that an alias shows
  task automatic registers_nonzero();
    logic [11:0] registers [$];
    logic [31:0] value;
    int          response;
    registers = '{CTRL, SPARES, ID, STATUS, WORDS, SESSIONS, UNREPAIRABLE, FIELD_ERRORS};
    foreach (registers[i]) begin
      axi_read(registers[i], value, response);
      if (response != OKAY || value == '0)
        report_error($sformatf("register %h reads %h with response %0d before the sweep", registers[i], value,
                               response));
    end
  endtask

  task automatic unmapped_reads();
    logic [11:0] named [$];
    named = '{12'h00C, 12'h00E, 12'h024, 12'h028, 12'h03C, 12'h100, 12'h408, 12'h808, 12'hFFC};
    foreach (named[i]) expect_read(named[i], 0);
    for (int i = 0; i < UNMAPPED_COUNT; i++) expect_read(unmapped_address(i), 0);
  endtask

  // SLVERR writes, checked against CTRL and SPARES every 32 writes
  task automatic unmapped_writes(int step, logic [31:0] spares_now);
    logic [31:0] data;
    for (int i = 0; i < UNMAPPED_COUNT; i += step) begin
      case (i % 3)
        0: data = '0;
        1: data = '1;
        default: data = random_word();
      endcase
      expect_write(unmapped_address(i), data, 4'(1 + random_below(15)), SLVERR);
      if (i % (32 * step) == 0) begin
        expect_read(CTRL, 1);
        expect_read(SPARES, spares_now);
      end
    end
    expect_write(ID, '0, 4'hF, SLVERR);
    expect_write(ID, '1, 4'hF, SLVERR);
    expect_write(STATUS, '0, 4'hF, SLVERR);
    expect_write(STATUS, '1, 4'hF, SLVERR);
    expect_read(ID, ID_VALUE);
    expect_read(CTRL, 1);
    expect_read(SPARES, spares_now);
  endtask

  task automatic core_registers_in_reset();
    expect_read(STATUS, 0, SLVERR);
    expect_read(WORDS, 0, SLVERR);
    expect_read(SESSIONS, 0, SLVERR);
    expect_read(UNREPAIRABLE, 0, SLVERR);
    expect_read(FIELD_ERRORS, 0, SLVERR);
  endtask

  task automatic test_axi_decode();
    logic [31:0] value;
    int          response;
    int unsigned first_words;
    int          release_parity;

    watchdog_cycles = 90000;
    wait_init_done();

    // ID and the revision that it names
    axi_read(ID, value, response);
    if (response != OKAY || value !== (REVISION == 2 ? 32'h4452_0102 : 32'h4452_0101))
      report_error($sformatf("ID reads %h with response %0d in revision %0d", value, response, REVISION));
    if (value[15:8] !== 8'd1 || value[7:0] !== 8'(REVISION) || value[31:16] !== 16'h4452)
      report_error($sformatf("ID %h: bits 15:8 %0d, revision %0d", value, value[15:8], value[7:0]));
    expect_write(CTRL, 32'h3, 4'h1);
    axi_read(CTRL, value, response);
    if (value !== (REVISION == 2 ? 32'h3 : 32'h1))
      report_error($sformatf("CTRL reads %h after ECC was written, which does not fit revision %0d", value, REVISION));
    expect_write(CTRL, 32'h1, 4'h1);

    busy_cases();

    // every register nonzero: an unrepairable session and a field error
    for (int r = 0; r < 5; r++) send(fail_word(10, r, 0, '1, r == 4));
    send(fail_word(11, 7, 3, 64'h1) | 96'(1) << 90);
    wait_drained(20000);
    expect_write(SPARES, 32'h0000_0603, 4'b0011);

    // unmapped offsets under traffic
    traffic_first = 0;
    traffic_count = 16;
    traffic_max_gap = 0;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    wait_cycles(200);
    registers_nonzero();
    first_words = words_accepted;
    unmapped_reads();
    unmapped_writes(1, 32'h0000_0603);
    $display("note: %0d words accepted during the sweeps", words_accepted - first_words);
    if (words_accepted - first_words < 1000) report_error("too few words accepted during the sweeps");
    stop_traffic();
    finish_sessions(0, 16);
    wait_drained(20000);
    expect_core_registers();

    // the same in a core reset, released on the other phase
    release_parity = int'(core_release_cycle % 2) ^ 1;
    #(period_ns / 3.0);
    core_reset_begin();
    core_registers_in_reset();
    unmapped_reads();
    unmapped_writes(31, 32'h0000_0603);
    core_registers_in_reset();
    expect_read(ID, ID_VALUE);
    @(posedge clk);
    while (cycle % 2 != release_parity) @(posedge clk);
    #(period_ns / 3.0);
    core_reset_end();
    status_in_first_cycle();
    wait_init_done();
    expect_core_registers();
    expect_write(SPARES, 32'h0000_0804, 4'b0011);

    busy_cases();

    if (REVISION == 2) begin
      waiting_round(5, 1'b1, 1'b0);
      waiting_round(6, 1'b0, 1'b1);
      waiting_word_reset();
    end
    finish_run();
  endtask
