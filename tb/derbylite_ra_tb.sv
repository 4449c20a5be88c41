`timescale 1ns / 1ps

module derbylite_ra_tb;
  import ra_model::*;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] SPARES = 12'h004;
  localparam logic [11:0] ID = 12'h008;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] WORDS = 12'h014;
  localparam logic [11:0] SESSIONS = 12'h018;
  localparam logic [11:0] UNREPAIRABLE = 12'h01C;
  localparam logic [11:0] FIELD_ERRORS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4452_0101;
  localparam logic [31:0] STATUS_IDLE = 32'h000F_FFF1;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DROPPED = -1;
  localparam int FLAG_LATENCY = 5;
  localparam int INIT_CYCLES = 256;
  localparam int INIT_MARGIN = 24;
  localparam int REOPEN_CYCLES = 64;
  localparam int STATUS_SETTLE = 8;

  // the revision, ID bits 7:0
  localparam int REVISION = int'(ID_VALUE[7:0]);

  localparam int STYLE_SPARSE = 0;
  localparam int STYLE_CLUSTER = 1;
  localparam int STYLE_ROWS = 2;
  localparam int STYLE_DENSE = 3;
  localparam int STYLE_COLUMNS = 4;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        fail_valid;
  logic        fail_ready;
  logic [95:0] fail_data;
  logic        mrf_valid;
  logic [82:0] mrf_data;
  logic        sol_valid;
  logic        sol_ready;
  logic [63:0] sol_data;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  derbylite_ra dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .fail_valid   (fail_valid),
    .fail_ready   (fail_ready),
    .fail_data    (fail_data),
    .mrf_valid    (mrf_valid),
    .mrf_data     (mrf_data),
    .sol_valid    (sol_valid),
    .sol_ready    (sol_ready),
    .sol_data     (sol_data),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awprot (s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arprot (s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string       test;
  int unsigned seed;
  int unsigned watchdog_cycles;
  real         period_ns;
  int unsigned cycle;
  realtime     rise_time;

  // clocks, axi_clk rising with every other clk rising edge
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    rise_time = 0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (!clk) begin
        cycle++;
        rise_time = $realtime;
      end
      clk = ~clk;
      if (clk) axi_clk = ~axi_clk;
    end
  end

  // random numbers
  longint unsigned random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    if (limit == 0) return 0;
    return 32'((random_state >> 11) % 64'(limit));
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  // errors and the end of a run
  int          errors;
  bit          finished;
  int unsigned worst_latency;
  int unsigned worst_clean_latency;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void report_error(string text);
    if (finished) return;
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 20) finish_bench();
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_cycles && !finished) begin
      report_error($sformatf("watchdog after %0d cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // words and their description
  function automatic logic [95:0] fail_word(int region, int row, int column, logic [63:0] mask, bit last = 1'b0);
    logic [95:0] word;
    word = '0;
    word[63:0] = mask;
    word[67:64] = 4'(column);
    word[77:68] = 10'(row);
    word[81:78] = 4'(region);
    word[82] = last;
    return word;
  endfunction

  function automatic string flag_text(logic [82:0] flag);
    return $sformatf("region %0d row %0d column %0d row_flag %0d column_flags %h", flag[81:78], flag[77:68],
                     flag[67:64], flag[82], flag[63:0]);
  endfunction

  function automatic string solution_text(logic [63:0] word);
    if (word[12])
      return $sformatf("status region %0d sequence %0d repairable %0d cause %0d rows %0d columns %0d stored %0d",
                       word[3:0], word[11:4], word[13], word[16:14], word[19:17], word[23:20], word[30:24]);
    return $sformatf("assignment region %0d sequence %0d %s %0d spare %0d reason %0d%s", word[3:0], word[11:4],
                     word[13] ? "column" : "row", word[23:14], word[26:24], word[28:27],
                     word[63:29] != '0 ? " (upper bits set)" : "");
  endfunction

  // registers in the axi domain as the core sees them
  bit enable_now;
  bit enable_decided;
  int spare_rows_now;
  int spare_columns_now;

  function automatic void registers_to_default();
    enable_now = 1'b1;
    enable_decided = 1'b1;
    spare_rows_now = 4;
    spare_columns_now = 8;
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    if (address[11:2] == CTRL[11:2]) begin
      if (strobe[0]) enable_now = data[0];
    end else if (address[11:2] == SPARES[11:2]) begin
      if (strobe[0]) spare_rows_now = data[2:0] > 3'd4 ? 4 : int'(data[2:0]);
      if (strobe[1]) spare_columns_now = data[11:8] > 4'd8 ? 8 : int'(data[11:8]);
    end
  endfunction

  function automatic logic [31:0] spares_value();
    return {20'd0, 4'(spare_columns_now), 5'd0, 3'(spare_rows_now)};
  endfunction

  // model and scoreboards
  // due_cycle is the edge at which the receiver samples the flag word, and
  // accept_cycle the edge that accepted its own fail word
  typedef struct {
    logic [82:0] data;
    int unsigned accept_cycle;
    int unsigned due_cycle;
    bit          late;
    bit          deferred;
    bit          waited;
    bit          directed;
    logic [82:0] directed_data;
    string       label;
    logic [95:0] word;
  } flag_expect_t;

  function automatic flag_expect_t flag_entry(logic [82:0] data, int unsigned accept_cycle, int unsigned due_cycle,
                                              logic [95:0] word, bit deferred = 1'b0, bit waited = 1'b0);
    flag_expect_t entry;
    entry.data = data;
    entry.accept_cycle = accept_cycle;
    entry.due_cycle = due_cycle;
    entry.late = 1'b0;
    entry.deferred = deferred;
    entry.waited = waited;
    entry.directed = 1'b0;
    entry.directed_data = '0;
    entry.label = "";
    entry.word = word;
    return entry;
  endfunction

  repair_model  model;
  flag_expect_t flag_queue [$];
  bit           armed;
  int unsigned  core_release_cycle;
  int unsigned  axi_release_cycle;
  bit           core_in_reset;
  int unsigned  core_low_edges;
  int unsigned  core_high_edges;
  int unsigned  core_first_edge_cycle;
  bit           axi_in_reset;
  int unsigned  axi_low_edges;
  int unsigned  axi_high_edges;
  bit           parity_known;
  bit           parity;
  int unsigned  close_cycle [16];
  int unsigned  words_accepted;
  int unsigned  last_accept_cycle;
  bit           measure_rate;
  int unsigned  rate_words;
  int unsigned  rate_first;
  int unsigned  rate_last;
  int unsigned  status_words;
  logic [63:0]  last_status [16];
  bit           single_open;
  int unsigned  single_first;
  int unsigned  single_last;
  int unsigned  single_count;
  int unsigned  assignments_matched;
  int unsigned  assignment_cycles;
  int unsigned  sessions_by_cause [8];
  int unsigned  status_count [16];
  logic [63:0]  status_log [$];
  bit           directed_flag_on;
  logic [82:0]  directed_flag;
  string        directed_label;
  logic [63:0]  session_words [16][$];
  int unsigned  flag_sampled [int unsigned];
  logic [63:0]  closed_words [16][$];
  bit           spares_uncertain;
  int unsigned  spares_uncertain_end;
  int           uncertain_rows;
  int           uncertain_columns;
  bit           region_deferred [16];
  int unsigned  latched_programmed;
  int unsigned  latched_default;
  logic [7:0]   high_at_drop;

  function automatic void accept_word(logic [95:0] word);
    logic [82:0] flag;
    bit          has_flag;
    int          region;
    bit          clean;

    region = int'(word[81:78]);
    clean = word[95:83] == '0;
    if (!enable_decided) report_error($sformatf("word accepted while CTRL.ENABLE is clear: %h", word));
    if (cycle - core_release_cycle < INIT_CYCLES)
      report_error($sformatf("word accepted %0d cycles after the core reset, before the counters can be cleared",
                             cycle - core_release_cycle));
    if (parity_known && cycle[0] != parity) report_error("words accepted on edges of both phases");
    parity_known = 1'b1;
    parity = cycle[0];
    if (clean && model.state(region) == REGION_CLOSED && cycle - close_cycle[region] < REOPEN_CYCLES)
      report_error($sformatf("region %0d accepted a word %0d cycles after its last word", region,
                             cycle - close_cycle[region]));

    if (clean && region_deferred[region])
      report_error($sformatf("region %0d took a second word before its latched spares were known", region));

    // a first word near an axi reset may latch either SPARES value, which its flag word decides
    if (clean && spares_uncertain && cycle <= spares_uncertain_end && model.state(region) != REGION_ACTIVE) begin
      if (word[82]) report_error("a last word is the first word of a region near the axi reset");
      region_deferred[region] = 1'b1;
      flag_queue.push_back(flag_entry('0, cycle, cycle + FLAG_LATENCY, word, 1'b1));
    end else begin
      has_flag = model.accept(word, spare_rows_now, spare_columns_now, flag);
      if (model.error_text != "") begin
        report_error({"model: ", model.error_text});
        model.error_text = "";
      end
      if (has_flag) begin
        flag_queue.push_back(flag_entry(flag, cycle, cycle + FLAG_LATENCY, word));
        if (directed_flag_on) begin
          flag_queue[$].directed = 1'b1;
          flag_queue[$].directed_data = directed_flag;
          flag_queue[$].label = directed_label;
        end
      end
      if (directed_flag_on && flag !== directed_flag)
        report_error({directed_label, "model flag word ", flag_text(flag), ", expected ", flag_text(directed_flag)});
    end
    directed_flag_on = 1'b0;
    directed_label = "";
    if (clean && word[82]) close_cycle[region] = cycle;

    words_accepted++;
    last_accept_cycle = cycle;
    if (measure_rate) begin
      if (rate_words == 0) rate_first = cycle;
      rate_last = cycle;
      rate_words++;
    end
  endfunction

  function automatic void take_solution(logic [63:0] word);
    logic [63:0] expected;
    if (model.solutions.size() == 0) begin
      report_error({"solution word with none expected: ", solution_text(word)});
      return;
    end
    expected = model.solutions.pop_front();
    if (word !== expected)
      report_error({"solution word ", solution_text(word), ", expected ", solution_text(expected)});
    session_words[word[3:0]].push_back(word);
    if (word[12]) begin
      closed_words[word[3:0]] = session_words[word[3:0]];
      session_words[word[3:0]].delete();
    end

    // matching phase rate
    if (!word[12] && word[28:27] == 2'd3) begin
      if (!single_open) begin
        single_open = 1'b1;
        single_first = cycle;
        single_count = 0;
      end
      single_last = cycle;
      single_count++;
    end
    if (word[12]) begin
      if (single_open) begin
        assignments_matched += single_count;
        assignment_cycles += single_last - single_first + 1;
        single_open = 1'b0;
      end
      status_words++;
      status_count[word[3:0]]++;
      status_log.push_back(word);
      last_status[word[3:0]] = word;
      sessions_by_cause[word[16:14]]++;
    end
  endfunction

  // core domain monitor
  bit          previous_fail_valid;
  bit          previous_fail_ready;
  bit          previous_bvalid;
  bit          sol_held;
  logic [63:0] sol_held_data;

  always @(posedge clk) begin
    if (armed && !finished) core_edge();
  end

  task automatic core_edge();
    flag_expect_t expected;
    int unsigned  latency;
    bit           sampled;

    sampled = rst_n;

    // a register write is in force from the edge after bvalid rises, and
    // fail_ready high now was decided at the edge before
    enable_decided = enable_now;
    if (s_axi_bvalid && !previous_bvalid && s_axi_bresp == 2'b00)
      apply_write(write_pending.address, write_pending.data, write_pending.strobe);
    previous_bvalid = s_axi_bvalid;

    // in reset up to the second edge that samples rst_n high
    if (core_in_reset) begin
      check_core_quiet("clock edge");
      if (mrf_data !== '0) report_error("mrf_data not zero in reset");
      if (sol_data !== '0) report_error("sol_data not zero in reset");
      previous_fail_valid = fail_valid;
      previous_fail_ready = 1'b0;
      core_high_edges = sampled ? core_high_edges + 1 : 0;
      if (core_high_edges == 2) begin
        core_in_reset = 1'b0;
        core_low_edges = 0;
        core_release_cycle = cycle;
      end
      return;
    end

    // fail stream
    if (fail_ready) begin
      if (previous_fail_ready) report_error("fail_ready high in two successive cycles");
      if (!previous_fail_valid) report_error("fail_ready high after a cycle with fail_valid low");
    end
    if (fail_valid && fail_ready) accept_word(fail_data);
    previous_fail_valid = fail_valid;
    previous_fail_ready = fail_ready;

    // flag words
    if (mrf_valid) begin
      if (flag_queue.size() == 0) begin
        report_error({"flag word with no accepted word: ", flag_text(mrf_data)});
      end else begin
        expected = flag_queue.pop_front();
        latency = cycle - expected.accept_cycle;
        flag_sampled[expected.accept_cycle] = cycle;
        if (latency > worst_latency) worst_latency = latency;
        if (!expected.waited && latency > worst_clean_latency) worst_clean_latency = latency;
        if (expected.deferred) begin
          resolve_spares(expected.word, mrf_data);
        end else if (mrf_data !== expected.data) begin
          report_error({"flag word ", flag_text(mrf_data), ", expected ", flag_text(expected.data)});
        end
        if (expected.directed && mrf_data !== expected.directed_data)
          report_error({expected.label, "flag word ", flag_text(mrf_data), ", expected ",
                        flag_text(expected.directed_data)});
        if (cycle != expected.due_cycle)
          report_error($sformatf("%sflag word sampled %0d edges after acceptance, due at edge %0d: %s", expected.label,
                                 latency, expected.due_cycle - expected.accept_cycle, flag_text(mrf_data)));
      end
    end else begin
      if (mrf_data !== '0) report_error("mrf_data not zero while mrf_valid is low");
      if (flag_queue.size() != 0 && !flag_queue[0].late && cycle >= flag_queue[0].due_cycle) begin
        report_error($sformatf("%sno flag word at edge %0d after acceptance, expected %s", flag_queue[0].label,
                               flag_queue[0].due_cycle - flag_queue[0].accept_cycle, flag_text(flag_queue[0].data)));
        flag_queue[0].late = 1'b1;
      end
    end

    // solution words
    if (sol_held && !(sol_valid && sol_data === sol_held_data))
      report_error("sol_valid or sol_data changed before the word was taken");
    if (sol_valid && sol_ready) take_solution(sol_data);
    if (!sol_valid && sol_data !== '0) report_error("sol_data not zero while sol_valid is low");
    sol_held = sol_valid && !sol_ready;
    sol_held_data = sol_data;

    // transfers at the first two edges that sample rst_n low count as usual
    core_low_edges = sampled ? 0 : core_low_edges + 1;
    if (core_low_edges == 1) core_first_edge_cycle = cycle;
    if (core_low_edges == 2) core_reset_enter();
  endtask

  // everything in flight is lost once the core is in reset
  task automatic core_reset_enter();
    core_in_reset = 1'b1;
    core_high_edges = 0;
    model.reset();
    flag_queue.delete();
    foreach (session_words[g]) session_words[g].delete();
    foreach (region_deferred[g]) region_deferred[g] = 1'b0;
    sol_held = 1'b0;
    single_open = 1'b0;
    parity_known = 1'b0;
    previous_fail_ready = 1'b0;
    for (int g = 0; g < 16; g++) plan_active[g] = 1'b0;
    regions_fresh();
    fork
      begin
        #0.001;
        check_core_quiet("just after the second edge");
      end
    join_none
  endtask

  // the flag word of a first word near an axi reset tells which spares it latched
  function automatic void resolve_spares(logic [95:0] word, logic [82:0] flag);
    repair_model probe;
    logic [82:0] programmed_flag;
    logic [82:0] default_flag;
    logic [82:0] model_flag;
    int          rows;
    int          columns;
    int          region;

    region = int'(word[81:78]);
    probe = new();
    void'(probe.accept(word, uncertain_rows, uncertain_columns, programmed_flag));
    probe = new();
    void'(probe.accept(word, 4, 8, default_flag));
    if (programmed_flag == default_flag) report_error("a first word near the axi reset flags alike for both spares");
    rows = 4;
    columns = 8;
    if (flag === programmed_flag) begin
      rows = uncertain_rows;
      columns = uncertain_columns;
      latched_programmed++;
    end else if (flag === default_flag) begin
      latched_default++;
    end else begin
      report_error({"flag word ", flag_text(flag), " fits neither the programmed nor the default spares"});
    end
    void'(model.accept(word, rows, columns, model_flag));
    region_deferred[region] = 1'b0;
  endfunction

  // ready and valid outputs while a domain is in reset
  function automatic void check_core_quiet(string when);
    if (fail_ready || mrf_valid || sol_valid)
      report_error($sformatf("core ready or valid high in reset (%s): fail_ready %0d mrf_valid %0d sol_valid %0d",
                             when, fail_ready, mrf_valid, sol_valid));
  endfunction

  function automatic void check_axi_quiet(string when);
    if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
      report_error($sformatf("axi ready or valid high in reset (%s): aw %0d w %0d b %0d ar %0d r %0d", when,
                             s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
  endfunction

  always @(negedge clk) begin
    if (armed && core_in_reset) check_core_quiet("between edges");
  end

  always @(negedge axi_clk) begin
    if (armed && axi_in_reset) check_axi_quiet("between edges");
  end

  // A reset input is dropped between clock edges. The outputs must not follow
  // it at once, because the domain enters reset only at the second edge.
  task automatic drop_core_reset();
    logic [2:0] held_outputs;
    held_outputs = {fail_ready, mrf_valid, sol_valid};
    rst_n = 1'b0;
    #0.001;
    if ({fail_ready, mrf_valid, sol_valid} !== held_outputs)
      report_error($sformatf("core ready or valid outputs %b fell with rst_n, from %b", {fail_ready, mrf_valid,
                             sol_valid}, held_outputs));
  endtask

  task automatic drop_axi_reset();
    logic [4:0] held_outputs;
    held_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    axi_rst_n = 1'b0;
    #0.001;
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== held_outputs)
      report_error($sformatf("axi ready or valid outputs %b fell with axi_rst_n, from %b", {s_axi_awready,
                             s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}, held_outputs));
  endtask

  // solution stream consumer
  int sol_ready_percent;

  always @(posedge clk) sol_ready <= random_below(100) < sol_ready_percent;

  // fail stream source
  bit idle_junk;

  function automatic logic [95:0] idle_data();
    return idle_junk ? {random_word(), random_word(), random_word()} : '0;
  endfunction

  // inputs change a tenth of a period after the rising edge. A value written
  // by a resumed task exactly at the edge can reach the design's flops at
  // that same edge in Verilator, so it is never written there.
  task automatic leave_edge();
    if ($realtime == rise_time) #(period_ns / 10.0);
  endtask

  // one word after gap idle cycles, returning just after the accepting edge
  task automatic send(logic [95:0] word, int gap = 0);
    leave_edge();
    repeat (gap) begin
      fail_valid = 1'b0;
      fail_data = idle_data();
      @(posedge clk);
      leave_edge();
    end
    fail_valid = 1'b1;
    fail_data = word;
    do @(posedge clk); while (!fail_ready);
    leave_edge();
    fail_valid = 1'b0;
    fail_data = idle_data();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // axi4-lite master, one channel pair each for writes and reads
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          data_delay;
    int unsigned ticket;
  } write_request_t;

  typedef struct {
    logic [11:0] address;
    int unsigned ticket;
  } read_request_t;

  write_request_t write_queue [$];
  write_request_t write_current;
  write_request_t write_pending;
  int             write_phase;
  int             write_address_wait;
  int             write_data_wait;
  bit             write_address_shown;
  bit             write_data_shown;
  bit             write_address_done;
  bit             write_data_done;
  int unsigned    write_tickets;
  int             write_outcome [int unsigned];
  int unsigned    write_accept_cycle;
  bit             b_held;
  logic [1:0]     b_held_response;
  int             bready_percent;

  read_request_t  read_queue [$];
  read_request_t  read_current;
  int             read_phase;
  int unsigned    read_tickets;
  int             read_outcome [int unsigned];
  logic [31:0]    read_value [int unsigned];
  int unsigned    read_accept_cycle;
  bit             r_held;
  logic [1:0]     r_held_response;
  logic [31:0]    r_held_data;
  int             rready_percent;

  task automatic write_channels();
    if (write_address_shown && s_axi_awready) begin
      s_axi_awvalid <= 1'b0;
      write_address_shown = 1'b0;
      write_address_done = 1'b1;
    end else if (!write_address_shown && !write_address_done) begin
      if (write_address_wait == 0) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= write_current.address;
        s_axi_awprot <= 3'(random_below(8));
        write_address_shown = 1'b1;
      end else begin
        write_address_wait--;
      end
    end
    if (write_data_shown && s_axi_wready) begin
      s_axi_wvalid <= 1'b0;
      write_data_shown = 1'b0;
      write_data_done = 1'b1;
    end else if (!write_data_shown && !write_data_done) begin
      if (write_data_wait == 0) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= write_current.data;
        s_axi_wstrb <= write_current.strobe;
        write_data_shown = 1'b1;
      end else begin
        write_data_wait--;
      end
    end
    if (write_address_done && write_data_done) begin
      write_phase = 2;
      write_pending = write_current;
      write_accept_cycle = cycle;
    end
  endtask

  task automatic write_edge();
    if (armed && s_axi_bvalid && write_phase != 2) report_error("s_axi_bvalid with no write accepted");
    if (b_held && !(s_axi_bvalid && s_axi_bresp === b_held_response))
      report_error("s_axi_bvalid or s_axi_bresp changed before the response was taken");
    b_held = s_axi_bvalid && !s_axi_bready;
    b_held_response = s_axi_bresp;

    if (write_phase == 2 && s_axi_bvalid && s_axi_bready) begin
      write_outcome[write_current.ticket] = int'(s_axi_bresp);
      write_phase = 0;
    end else if (write_phase == 1) begin
      write_channels();
    end
    if (write_phase == 0 && write_queue.size() != 0) begin
      write_current = write_queue.pop_front();
      write_address_wait = write_current.data_delay < 0 ? -write_current.data_delay : 0;
      write_data_wait = write_current.data_delay > 0 ? write_current.data_delay : 0;
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      write_phase = 1;
      write_channels();
    end
    s_axi_bready <= random_below(100) < bready_percent;
  endtask

  task automatic read_edge();
    if (armed && s_axi_rvalid && read_phase != 2) report_error("s_axi_rvalid with no read accepted");
    if (r_held && !(s_axi_rvalid && s_axi_rresp === r_held_response && s_axi_rdata === r_held_data))
      report_error("s_axi_rvalid, s_axi_rresp or s_axi_rdata changed before the data was taken");
    r_held = s_axi_rvalid && !s_axi_rready;
    r_held_response = s_axi_rresp;
    r_held_data = s_axi_rdata;

    if (read_phase == 2 && s_axi_rvalid && s_axi_rready) begin
      read_outcome[read_current.ticket] = int'(s_axi_rresp);
      read_value[read_current.ticket] = s_axi_rdata;
      read_phase = 0;
    end else if (read_phase == 1 && s_axi_arready) begin
      s_axi_arvalid <= 1'b0;
      read_phase = 2;
      read_accept_cycle = cycle;
    end
    if (read_phase == 0 && read_queue.size() != 0) begin
      read_current = read_queue.pop_front();
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= read_current.address;
      s_axi_arprot <= 3'(random_below(8));
      read_phase = 1;
    end
    s_axi_rready <= random_below(100) < rready_percent;
  endtask

  // axi domain, in reset from the second to the second edge that samples
  // axi_rst_n high, with transfers at the first two low edges as usual
  always @(posedge axi_clk) begin
    bit sampled;
    sampled = axi_rst_n;
    if (axi_in_reset) begin
      if (armed) check_axi_quiet("clock edge");
      axi_high_edges = sampled ? axi_high_edges + 1 : 0;
      if (axi_high_edges == 2) begin
        axi_in_reset = 1'b0;
        axi_low_edges = 0;
        axi_release_cycle = cycle;
      end
    end
    if (!axi_in_reset) begin
      write_edge();
      read_edge();
      axi_low_edges = sampled ? 0 : axi_low_edges + 1;
      if (axi_low_edges == 2) axi_reset_enter();
    end
  end

  task automatic axi_reset_enter();
    axi_in_reset = 1'b1;
    axi_high_edges = 0;
    if (write_phase != 0) write_outcome[write_current.ticket] = DROPPED;
    write_phase = 0;
    write_address_shown = 1'b0;
    write_data_shown = 1'b0;
    b_held = 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    if (read_phase != 0) read_outcome[read_current.ticket] = DROPPED;
    read_phase = 0;
    r_held = 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
    registers_to_default();
    if (spares_uncertain) spares_uncertain_end = cycle + 12;
    if (armed) begin
      fork
        begin
          #0.001;
          check_axi_quiet("just after the second edge");
        end
      join_none
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output int response,
                           input int data_delay = 0);
    write_request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.data_delay = data_delay;
    request.ticket = write_tickets++;
    write_queue.push_back(request);
    while (!write_outcome.exists(request.ticket)) @(posedge axi_clk);
    response = write_outcome[request.ticket];
    write_outcome.delete(request.ticket);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output int response);
    read_request_t request;
    request.address = address;
    request.ticket = read_tickets++;
    read_queue.push_back(request);
    while (!read_outcome.exists(request.ticket)) @(posedge axi_clk);
    response = read_outcome[request.ticket];
    data = response == DROPPED ? '0 : read_value[request.ticket];
    read_outcome.delete(request.ticket);
    if (read_value.exists(request.ticket)) read_value.delete(request.ticket);
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int response = OKAY,
                              int data_delay = 0);
    int got;
    axi_write(address, data, strobe, got, data_delay);
    if (got != response)
      report_error($sformatf("write of %h to %h with strobe %b: response %0d, expected %0d", data, address, strobe,
                             got, response));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, int response = OKAY);
    logic [31:0] data;
    int          got;
    axi_read(address, data, got);
    if (got != response || data !== value)
      report_error($sformatf("read of %h: %h with response %0d, expected %h with response %0d", address, data, got,
                             value, response));
  endtask

  // core counters as the model has them, once traffic has drained
  task automatic expect_core_registers();
    expect_read(WORDS, model.words);
    expect_read(SESSIONS, model.sessions);
    expect_read(UNREPAIRABLE, model.unrepairable);
    expect_read(FIELD_ERRORS, model.field_errors);
  endtask

  task automatic wait_init_done();
    logic [31:0] value;
    int          response;
    int unsigned start;
    start = cycle;
    do begin
      axi_read(STATUS, value, response);
      if (cycle - start > INIT_CYCLES + 400) begin
        report_error("STATUS.INIT_DONE never set");
        finish_bench();
      end
    end while (response != OKAY || !value[0]);
    @(posedge clk);
  endtask

  task automatic wait_drained(int limit);
    int unsigned start;
    start = cycle;
    @(posedge clk);
    while (flag_queue.size() != 0 || model.solutions.size() != 0) begin
      if (cycle - start > limit) begin
        report_error($sformatf("%0d flag words and %0d solution words still expected after %0d cycles",
                               flag_queue.size(), model.solutions.size(), limit));
        finish_bench();
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_status_words(int unsigned count, int limit = 20000);
    int unsigned start;
    start = cycle;
    while (status_words < count) begin
      if (cycle - start > limit) begin
        report_error($sformatf("status word %0d not seen after %0d cycles", count, limit));
        finish_bench();
      end
      @(posedge clk);
    end
  endtask

  // region use by the traffic generators
  bit          region_usable [16];
  bit          plan_active [16];
  int unsigned plan_close_cycle [16];
  int unsigned reuse_cycle [16];
  int          plan_style [16];
  int          plan_left [16];
  int          plan_rows [16][4];
  int          plan_bit_columns [16][8];
  int          plan_row_count [16];
  int          plan_column_count [16];
  bit          polling;
  bit          poller_running;

  function automatic void regions_fresh();
    foreach (region_usable[g]) begin
      region_usable[g] = 1'b1;
      plan_active[g] = 1'b0;
      reuse_cycle[g] = 0;
    end
  endfunction

  function automatic void start_plan(int region, int style, int length);
    plan_style[region] = style;
    plan_left[region] = length;
    plan_active[region] = 1'b1;
    plan_row_count[region] = 1 + random_below(4);
    plan_column_count[region] = 1 + random_below(8);
    for (int i = 0; i < 4; i++) plan_rows[region][i] = random_below(1024);
    for (int i = 0; i < 8; i++) plan_bit_columns[region][i] = random_below(1024);
  endfunction

  function automatic logic [63:0] group_bits(int count);
    logic [63:0] mask;
    int          group;
    group = random_below(4);
    mask = '0;
    for (int i = 0; i < count; i++) mask[group * 16 + random_below(16)] = 1'b1;
    return mask;
  endfunction

  function automatic logic [63:0] four_group_bits();
    logic [63:0] mask;
    mask = '0;
    for (int group = 0; group < 4; group++) mask[group * 16 + random_below(16)] = 1'b1;
    return mask;
  endfunction

  // next word of a region's session, last set on its final word
  function automatic logic [95:0] plan_word(int region);
    int          row;
    int          column;
    int          bit_column;
    int          pick;
    logic [63:0] mask;
    bit          last;

    row = random_below(1024);
    column = random_below(16);
    mask = 64'(1) << random_below(64);
    pick = random_below(100);
    bit_column = plan_bit_columns[region][random_below(plan_column_count[region])];
    case (plan_style[region])
      STYLE_CLUSTER: begin
        if (pick < 35) begin
          row = plan_rows[region][random_below(plan_row_count[region])];
          mask = group_bits(1 + random_below(3));
        end else if (pick < 75) begin
          column = bit_column / 64;
          mask = 64'(1) << (bit_column % 64);
        end else if (pick < 80) begin
          mask = group_bits(2);
        end
      end
      STYLE_ROWS: begin
        if (pick < 20) begin
          row = plan_rows[region][random_below(plan_row_count[region])];
          mask = pick < 8 ? '1 : {random_word(), random_word()};
        end else if (pick < 40) begin
          row = random_below(8);
          mask = '1;
        end else if (pick < 70) begin
          column = bit_column / 64;
          mask = 64'(1) << (bit_column % 64);
        end
      end
      STYLE_DENSE: begin
        if (pick < 80) mask = four_group_bits();
        else mask = group_bits(3);
      end
      STYLE_COLUMNS: begin
        if (pick < 80) begin
          column = bit_column / 64;
          mask = 64'(1) << (bit_column % 64);
          if (pick < 20) mask[random_below(64)] = 1'b1;
        end
      end
      default: begin
        if (pick < 10) mask = group_bits(2);
      end
    endcase

    plan_left[region]--;
    last = plan_left[region] <= 0;
    if (last) begin
      plan_active[region] = 1'b0;
      if (random_below(2) == 0) mask = '0;
    end
    return fail_word(region, row, column, mask, last);
  endfunction

  function automatic int pick_style(int sparse, int cluster, int rows, int dense, int columns);
    int pick;
    pick = random_below(sparse + cluster + rows + dense + columns);
    if (pick < sparse) return STYLE_SPARSE;
    pick -= sparse;
    if (pick < cluster) return STYLE_CLUSTER;
    pick -= cluster;
    if (pick < rows) return STYLE_ROWS;
    pick -= rows;
    if (pick < dense) return STYLE_DENSE;
    return STYLE_COLUMNS;
  endfunction

  // a region that takes words now, or -1
  function automatic int pick_region(int first, int count);
    int candidates [$];
    for (int g = first; g < first + count; g++) begin
      if (plan_active[g] || (region_usable[g] && cycle >= reuse_cycle[g])) candidates.push_back(g);
    end
    if (candidates.size() == 0) return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  // generator view of a region after its last word
  function automatic void note_sent(logic [95:0] word, int reuse_delay);
    int region;
    region = int'(word[81:78]);
    if (word[82] && word[95:83] == '0) begin
      plan_active[region] = 1'b0;
      region_usable[region] = 1'b0;
      plan_close_cycle[region] = cycle;
      reuse_cycle[region] = cycle + reuse_delay;
      if (!polling) region_usable[region] = 1'b1;
    end
  endfunction

  // closed regions become usable once STATUS shows them open
  task automatic poll_status();
    logic [31:0] value;
    int          response;
    int unsigned issued;
    poller_running = 1'b1;
    while (polling) begin
      issued = cycle;
      axi_read(STATUS, value, response);
      if (response != OKAY) report_error($sformatf("STATUS read answered %0d", response));
      if (response == OKAY && !value[0]) report_error("STATUS.INIT_DONE clear in traffic");
      for (int g = 0; g < 16; g++) begin
        if (region_usable[g] || plan_active[g] || issued < plan_close_cycle[g] + STATUS_SETTLE) continue;
        if (value[4 + g]) begin
          region_usable[g] = 1'b1;
        end else if (issued - plan_close_cycle[g] < REOPEN_CYCLES && !value[1]) begin
          report_error($sformatf("STATUS.BUSY clear %0d cycles after region %0d closed", issued - plan_close_cycle[g],
                                 g));
        end
      end
      repeat (2) @(posedge axi_clk);
    end
    poller_running = 1'b0;
  endtask

  task automatic stop_polling();
    polling = 1'b0;
    while (poller_running) @(posedge clk);
  endtask

  // reset sequence at the start of every run
  // returns in the first cycle after both domains have left reset
  task automatic start_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    armed = 1'b1;
    fork
      first_read();
    join_none
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (core_in_reset || axi_in_reset) @(posedge clk);
    leave_edge();
  endtask

  // Queued while in reset, so it is offered in the first axi_clk cycle after
  // the domain leaves reset. The registered ready takes it at the second edge.
  task automatic first_read();
    logic [31:0] value;
    int          response;
    axi_read(ID, value, response);
    if (response != OKAY || value != ID_VALUE)
      report_error($sformatf("first read after the axi reset: %h response %0d", value, response));
    if (read_accept_cycle - axi_release_cycle != 4)
      report_error($sformatf("first read after the axi reset accepted %0d cycles after the domain left reset, expected 4",
                             read_accept_cycle - axi_release_cycle));
  endtask

  // close every region, drain and compare the core registers
  task automatic finish_run();
    logic [31:0] value;
    int          response;
    int unsigned start;

    stop_polling();
    sol_ready_percent = 100;
    bready_percent = 100;
    rready_percent = 100;
    idle_junk = 1'b0;
    @(posedge clk);
    for (int g = 0; g < 16; g++) begin
      if (model.state(g) == REGION_ACTIVE) send(fail_word(g, 1023, 15, '0, 1'b1));
    end
    wait_drained(30000);
    wait_cycles(16);
    if (sol_valid) report_error({"solution word left over: ", solution_text(sol_data)});

    start = cycle;
    do begin
      axi_read(STATUS, value, response);
      if (cycle - start > 6000) begin
        report_error($sformatf("STATUS reads %h, expected %h once idle", value, STATUS_IDLE));
        break;
      end
    end while (response != OKAY || value != STATUS_IDLE);
    expect_core_registers();
    $display("sessions by cause: %0d %0d %0d %0d %0d %0d", sessions_by_cause[0], sessions_by_cause[1],
             sessions_by_cause[2], sessions_by_cause[3], sessions_by_cause[4], sessions_by_cause[5]);
    finish_bench();
  endtask

  // a core reset while traffic runs, dropped and raised between edges
  task automatic core_reset_begin();
    drop_core_reset();
    while (!core_in_reset) @(posedge clk);
  endtask

  // returns in the first cycle after the core leaves reset
  task automatic core_reset_end();
    rst_n = 1'b1;
    while (core_in_reset) @(posedge clk);
  endtask

  // traffic of random sessions, one generator at a time
  bit traffic_on;
  bit traffic_running;
  int traffic_first;
  int traffic_count;
  int traffic_max_gap;

  task automatic traffic();
    int          region;
    logic [95:0] word;
    int          gap;
    traffic_running = 1'b1;
    while (traffic_on) begin
      region = pick_region(traffic_first, traffic_count);
      if (region < 0) begin
        @(posedge clk);
        continue;
      end
      if (!plan_active[region]) start_plan(region, pick_style(3, 6, 1, 1, 1), 4 + random_below(30));
      word = plan_word(region);
      gap = traffic_max_gap == 0 ? 0 : random_below(traffic_max_gap + 1);
      send(word, gap);
      note_sent(word, 100 + random_below(200));
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running) @(posedge clk);
  endtask

  // runs

  // workload sessions, built whole, with each word once and the two words
  // of a codeword back to back, even address first
  localparam int PHASE_SHORT = 0;
  localparam int PHASE_LONG = 3;
  localparam int WARM_SESSIONS = 16;

  logic [63:0] session_masks [int];
  int          next_region;

  function automatic void add_fail_bits(int row, int column, logic [63:0] mask);
    int key;
    key = row * 16 + column;
    if (session_masks.exists(key)) session_masks[key] |= mask;
    else session_masks[key] = mask;
  endfunction

  function automatic logic [63:0] random_bits(int count);
    logic [63:0] mask;
    mask = '0;
    while ($countones(mask) < count) mask[random_below(64)] = 1'b1;
    return mask;
  endfunction

  // singles, weak rows and columns and small clusters, with whole failing
  // rows and bit-columns added in the longer phases
  function automatic void session_fails(int phase);
    int row;
    int column;
    int dq;
    int count;
    int words;
    int group;

    for (int i = 2 + random_below(3); i > 0; i--) add_fail_bits(random_below(1024), random_below(16), random_bits(1));

    // rows of up to 8 fails
    for (int i = 1 + random_below(2); i > 0; i--) begin
      row = random_below(1024);
      words = 2 + random_below(3);
      count = words + random_below(9 - words);
      for (int w = 0; w < words; w++)
        add_fail_bits(row, (3 * w + row) % 16, random_bits(count / words + (w < count % words ? 1 : 0)));
    end

    // bit-columns of up to 4 fails
    for (int i = 1 + random_below(3); i > 0; i--) begin
      column = random_below(16);
      dq = random_below(64);
      for (int r = 3 + random_below(2); r > 0; r--) add_fail_bits(random_below(1024), column, 64'(1) << dq);
    end

    // clusters of one to three rows in one group of 16 DQs
    for (int i = 1 + random_below(2); i > 0; i--) begin
      row = random_below(1022);
      column = random_below(16);
      group = random_below(4);
      for (int r = 1 + random_below(3); r > 0; r--) begin
        dq = 16 * group + random_below(14);
        add_fail_bits(row + r - 1, column, 64'h3 << dq | 64'(random_below(2)) << (dq + 2));
      end
    end

    // failing rows at every column address, failing bit-columns on many rows
    if (phase == PHASE_SHORT) return;
    for (int i = phase == PHASE_LONG ? 3 : phase; i > 0; i--) begin
      row = random_below(1024);
      for (int c = 0; c < 16; c++) add_fail_bits(row, c, random_below(4) == 0 ? '1 : random_bits(1 + random_below(6)));
    end
    for (int i = phase == PHASE_LONG ? 6 : 2 * phase - 1; i > 0; i--) begin
      column = random_below(16);
      dq = random_below(64);
      count = phase == 1 ? 3 + random_below(6) : (phase == 2 ? 14 + random_below(8) : 26 + random_below(12));
      for (int r = count; r > 0; r--) add_fail_bits(random_below(1024), column, 64'(1) << dq);
    end
  endfunction

  function automatic void build_session(int region, int phase, ref logic [95:0] words [$]);
    int codewords [$];
    int key;
    int pick;
    int last_key;

    words.delete();
    session_masks.delete();
    session_fails(phase);

    foreach (session_masks[k]) begin
      if (codewords.size() == 0 || codewords[$] != k / 2) codewords.push_back(k / 2);
    end
    for (int i = codewords.size() - 1; i > 0; i--) begin
      pick = random_below(i + 1);
      key = codewords[i];
      codewords[i] = codewords[pick];
      codewords[pick] = key;
    end
    foreach (codewords[i]) begin
      for (int odd = 0; odd < 2; odd++) begin
        key = 2 * codewords[i] + odd;
        if (session_masks.exists(key)) words.push_back(fail_word(region, key / 16, key % 16, session_masks[key]));
      end
    end

    // last on the final fail, or on a word of its own with no fail
    if (random_below(2) == 0) begin
      words[$][82] = 1'b1;
    end else begin
      do last_key = 2 * random_below(8192); while (session_masks.exists(last_key) || session_masks.exists(last_key + 1));
      words.push_back(fail_word(region, last_key / 16, last_key % 16, '0, 1'b1));
    end
  endfunction

  // Phases of sessions of one kind, each region in turn, with sol_ready high
  // and a word always offered, so a word for a closed region waits at the
  // port. The first 16 sessions of a phase are not measured, because they
  // find every region free whatever the solver's backlog.
  task automatic workload_phases(output real lowest);
    logic [95:0] words [$];
    int          measured [4];
    int unsigned sessions;
    int unsigned total;
    real         rate;
    real         mean;

    measured = '{48, 24, 12, 8};
    lowest = 0.0;
    for (int phase = 0; phase < 4; phase++) begin
      sessions = 0;
      total = 0;
      rate_words = 0;
      for (int s = 0; s < WARM_SESSIONS + measured[phase]; s++) begin
        build_session(next_region, phase, words);
        if (s == WARM_SESSIONS) measure_rate = 1'b1;
        if (s >= WARM_SESSIONS) begin
          sessions++;
          total += words.size();
        end
        foreach (words[i]) begin
          send(words[i]);
          note_sent(words[i], 0);
        end
        next_region = (next_region + 1) % 16;
      end
      measure_rate = 1'b0;

      rate = rate_last > rate_first ? 1000.0 * real'(rate_words - 1) / real'(rate_last - rate_first) : 0.0;
      mean = real'(total) / real'(sessions);
      $display("note: phase %0d: %0d sessions of %0.1f words on average, %0d words in %0d cycles", phase, sessions,
               mean, rate_words, rate_last - rate_first);
      $display("FIGURE fail_words_per_kcycle_%0d %0.1f", int'(mean), rate);
      if (phase == 0 || rate < lowest) lowest = rate;
    end
  endtask

  task automatic test_workload();
    real rate;

    watchdog_cycles = 150000;
    wait_init_done();
    polling = 1'b1;
    fork
      poll_status();
    join_none

    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    workload_phases(rate);
    $display("FIGURE traffic_end_ns %0d", int'($realtime));
    $display("FIGURE fail_words_per_kcycle %0.1f", rate);
    finish_run_with_latency();
  endtask

  task automatic finish_run_with_latency();
    // latency over every word of the run, the closing words included
    stop_polling();
    sol_ready_percent = 100;
    @(posedge clk);
    for (int g = 0; g < 16; g++) begin
      if (model.state(g) == REGION_ACTIVE) send(fail_word(g, 1023, 15, '0, 1'b1));
    end
    wait_drained(30000);
    $display("FIGURE mrf_latency_cycles %0d", worst_latency);
    $display("FIGURE mrf_latency_clean_cycles %0d", worst_clean_latency);
    if (worst_clean_latency != FLAG_LATENCY)
      report_error($sformatf("flag words of words that do not wait sampled up to %0d edges after acceptance",
                             worst_clean_latency));
    finish_run();
  endtask

  task automatic test_solo();
    int unsigned seen;
    int          singles;
    int          region;
    real         rate;

    wait_init_done();
    seen = status_words;
    for (int s = 0; s < 24; s++) begin
      region = (s * 5) % 16;
      singles = s % 8 == 7 ? 13 : 12;
      if (s % 6 == 5) singles = 9;
      for (int i = 0; i < singles; i++) begin
        send(fail_word(region, 37 * i + s, i % 16, 64'(1) << ((7 * i + s) % 64), s % 3 == 0 && i == singles - 1));
      end
      if (s % 3 != 0) send(fail_word(region, 1000, 15, '0, 1'b1));
      seen++;
      wait_status_words(seen);
    end

    rate = assignment_cycles == 0 ? 0.0 : 1000.0 * real'(assignments_matched) / real'(assignment_cycles);
    $display("FIGURE assignments_per_kcycle %0.1f", rate);
    finish_run();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int          response;
    int unsigned first_words;
    int unsigned start;

    // access and word in the first cycle after the start-up reset
    first_words = words_accepted;
    fork
      send(fail_word(0, 1, 2, 64'h4));
    join_none
    wait_cycles(60);
    axi_read(STATUS, value, response);
    if (response != OKAY || value[0]) report_error($sformatf("STATUS during initialization: %h %0d", value, response));
    expect_read(WORDS, 0);
    while (words_accepted == first_words) @(posedge clk);
    $display("note: first word accepted %0d cycles after the core reset was released",
             last_accept_cycle - core_release_cycle);
    if (last_accept_cycle - core_release_cycle > INIT_CYCLES + INIT_MARGIN)
      report_error("first word after reset accepted late");
    @(posedge clk);

    // traffic with spares of 3 rows and 6 columns
    send(fail_word(0, 2, 2, 64'h1) | 96'(1) << 90);
    expect_write(SPARES, 32'h0000_0603, 4'b0011);
    traffic_first = 0;
    traffic_count = 8;
    traffic_max_gap = 0;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    wait_cycles(800);
    sol_ready_percent = 0;
    wait_cycles(100);

    // core reset with a word offered and axi accesses in flight, their
    // responses held back until the reset is over
    // rst_n falls while fail_ready and sol_valid are high, so a word is taken
    // at the first edge in reset and sol_valid must hold to the second.
    bready_percent = 0;
    rready_percent = 0;
    fork
      begin
        expect_write(SPARES, 32'h0000_0502, 4'b1111);
      end
      begin
        axi_read(STATUS, value, response);
        if (!(response == OKAY || (response == SLVERR && value == '0)))
          report_error($sformatf("STATUS read across the core reset: %h response %0d", value, response));
      end
    join_none
    while (write_phase != 2 || read_phase != 2) @(posedge clk);
    start = cycle;
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while (!(fail_ready && sol_valid) && cycle - start < 4000);
    if (model.solutions.size() == 0) report_error("no solution words in flight at the core reset");
    note_outputs_at_drop();
    first_words = words_accepted;
    core_reset_begin();
    if (!(words_accepted == first_words + 1 && last_accept_cycle == core_first_edge_cycle))
      report_error("the word offered when rst_n fell was not taken at the first edge");
    if (write_phase == 0 || read_phase == 0) report_error("axi accesses not in flight at the core reset");
    repeat (8) @(posedge axi_clk);
    bready_percent = 100;
    rready_percent = 100;
    sol_ready_percent = 100;
    expect_read(STATUS, 0, SLVERR);
    expect_read(WORDS, 0, SLVERR);
    expect_read(SESSIONS, 0, SLVERR);
    expect_read(UNREPAIRABLE, 0, SLVERR);
    expect_read(FIELD_ERRORS, 0, SLVERR);
    expect_write(STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(WORDS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_read(ID, ID_VALUE);
    expect_read(CTRL, 1);
    expect_read(SPARES, 32'h0000_0502);
    expect_write(SPARES, 32'h0000_0501, 4'b0001);
    expect_read(SPARES, 32'h0000_0501);
    wait_cycles(20);
    #(period_ns / 3.0);
    core_reset_end();
    status_in_first_cycle();
    wait_cycles(80);
    axi_read(STATUS, value, response);
    if (response != OKAY || value[0]) report_error($sformatf("STATUS after the core reset: %h %0d", value, response));
    expect_read(WORDS, 0);
    expect_read(SESSIONS, 0);
    expect_read(CTRL, 1);
    first_words = words_accepted;
    while (words_accepted == first_words) @(posedge clk);
    $display("note: first word after the core reset accepted %0d cycles after the core left reset",
             last_accept_cycle - core_release_cycle);
    if (last_accept_cycle - core_release_cycle > INIT_CYCLES + INIT_MARGIN)
      report_error("first word after the core reset accepted late");
    wait_cycles(700);

    // core reset in the cycle after an acceptance, with a flag word valid
    // The next word can be taken at the second edge, and the flag word that
    // would be valid after it is dropped.
    start = cycle;
    do begin
      @(posedge clk);
      #(period_ns / 3.0);
    end while (!(mrf_valid && last_accept_cycle == cycle) && cycle - start < 4000);
    note_outputs_at_drop();
    first_words = words_accepted;
    core_reset_begin();
    $display("note: %0d words taken at the two edges after rst_n fell, the last at edge %0d", words_accepted -
             first_words, words_accepted == first_words ? 0 : last_accept_cycle - core_first_edge_cycle + 1);
    wait_cycles(6);
    #(period_ns / 3.0);
    core_reset_end();
    status_in_first_cycle();
    wait_cycles(700);
    stop_traffic();

    // axi reset with open regions that latched 2 rows and 3 columns
    finish_sessions(0, 16);
    expect_write(SPARES, 32'h0000_0302, 4'b0011);
    for (int g = 8; g < 12; g++) send(fail_word(g, 10, 3, 64'h1));
    rready_percent = 0;
    bready_percent = 0;
    fork
      begin
        axi_read(ID, value, response);
        if (response != DROPPED) report_error($sformatf("read across the axi reset answered %0d", response));
      end
      begin
        int got;
        axi_write(CTRL, 32'h1, 4'h1, got);
        if (got != DROPPED) report_error($sformatf("write across the axi reset answered %0d", got));
      end
    join_none
    start = cycle;
    while (!(s_axi_bvalid && s_axi_rvalid) && cycle - start < 200) @(posedge clk);
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          send(fail_word(8 + i % 4, 20 + i, 3, 64'h1 << (i % 3)), random_below(2));
        end
      end
      begin
        #(period_ns / 3.0);
        note_outputs_at_drop();
        drop_axi_reset();
        repeat (12) @(posedge axi_clk);
        rready_percent = 100;
        bready_percent = 100;
        fork
          first_read();
        join_none
        #(period_ns / 3.0);
        axi_rst_n = 1'b1;
      end
    join
    wait_cycles(8);
    expect_read(CTRL, 1);
    expect_read(SPARES, 32'h0000_0804);
    for (int g = 8; g < 12; g++) begin
      send(fail_word(g, 900, 3, 64'h20));
      send(fail_word(g, 901, 3, 64'h20));
      send(fail_word(g, 902, 3, 64'h20, 1'b1));
    end
    for (int r = 0; r < 3; r++) send(fail_word(12, 700 + r, 3, 64'h1, r == 2));
    wait_drained(20000);
    wait_cycles(40);
    expect_core_registers();

    // first words of every region around an axi reset, with SPARES at 3 rows
    // and 2 columns, so that a three-bit first word flags its row only with
    // the programmed value
    wait_regions_open(16'hFFFF);
    expect_write(SPARES, 32'h0000_0203, 4'b0011);
    uncertain_rows = 3;
    uncertain_columns = 2;
    first_words = words_accepted;
    fork
      begin
        for (int g = 0; g < 16; g++) send(fail_word(g, 0, 0, 64'h7));
      end
      begin
        while (words_accepted < first_words + 4) @(posedge clk);
        #(period_ns / 3.0);
        spares_uncertain = 1'b1;
        spares_uncertain_end = '1;
        drop_axi_reset();
        repeat (8) @(posedge axi_clk);
        fork
          first_read();
        join_none
        #(period_ns / 3.0);
        axi_rst_n = 1'b1;
      end
    join
    wait_cycles(8);
    spares_uncertain = 1'b0;
    $display("note: around the axi reset %0d first words latched the programmed spares and %0d the default",
             latched_programmed, latched_default);
    if (latched_programmed + latched_default == 0) report_error("no first word fell near the axi reset");
    for (int g = 0; g < 16; g++) begin
      for (int r = 1; r < 6; r++) send(fail_word(g, r, 0, 64'h100));
      send(fail_word(g, 6, 0, '0, 1'b1));
    end
    wait_drained(20000);

    // counts of active regions in every bank, cleared by a core reset
    // Each region leaves a bit-column at 4 fails and a row at 8, one fail
    // short of their flags, which the same fails after the reset must not raise.
    for (int g = 12; g < 16; g++) begin
      for (int r = 0; r < 4; r++) send(fail_word(g, r, 1, 64'h20));
      send(fail_word(g, 200, 2, 64'hFF00));
    end
    wait_cycles(20);
    #(period_ns / 3.0);
    core_reset_begin();
    wait_cycles(4);
    #(period_ns / 3.0);
    core_reset_end();
    status_in_first_cycle();
    for (int g = 12; g < 16; g++) begin
      send_flagged(fail_word(g, 4, 1, 64'h20), 1'b0);
      send_flagged(fail_word(g, 200, 3, 64'h1, 1'b1), 1'b0);
    end
    wait_drained(20000);

    $display("note: outputs high when a reset input fell: %b (fail_ready mrf_valid sol_valid aw w b ar r)",
             high_at_drop);
    if (high_at_drop[7:5] != 3'b111 || high_at_drop[2] != 1'b1 || high_at_drop[0] != 1'b1)
      report_error($sformatf("outputs high when a reset input fell: %b (fail_ready mrf_valid sol_valid aw w b ar r)",
                             high_at_drop));
    finish_run();
  endtask

  // outputs that were high when a reset input fell, so that the exact edge
  // at which they went low was checked
  function automatic void note_outputs_at_drop();
    high_at_drop |= {fail_ready, mrf_valid, sol_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                     s_axi_rvalid};
  endfunction

  // a core-domain register read offered in the first cycle after the core leaves reset
  task automatic status_in_first_cycle();
    logic [31:0] value;
    int          response;
    axi_read(STATUS, value, response);
    if (response != OKAY || value[0])
      report_error($sformatf("STATUS read in the first cycle after the core reset: %h response %0d", value,
                             response));
  endtask

  // close the regions that the model holds active
  task automatic finish_sessions(int first, int count);
    @(posedge clk);
    for (int g = first; g < first + count; g++) begin
      if (model.state(g) == REGION_ACTIVE) send(fail_word(g, 1023, 15, '0, 1'b1));
    end
  endtask

  // a word whose flag word is also given here, checked against the model's
  // and against the one sampled from the port
  task automatic send_flagged(logic [95:0] word, bit row_flag, logic [63:0] column_flags = '0, string label = "");
    directed_flag = {row_flag, word[81:64], column_flags};
    directed_flag_on = 1'b1;
    directed_label = label;
    send(word);
  endtask

  // a word of a directed case, accepted offset cycles after the case's first word
  int unsigned case_edge;

  task automatic send_case(string label, int offset, logic [95:0] word, bit row_flag, logic [63:0] column_flags = '0);
    send_flagged(word, row_flag, column_flags, label);
    if (offset == 0) case_edge = last_accept_cycle;
    else if (last_accept_cycle != case_edge + offset)
      report_error($sformatf("%sword accepted at A+%0d, expected at A+%0d", label, last_accept_cycle - case_edge, offset));
  endtask

  // every solution word of a region's next session after mark of them, the
  // close number aside
  task automatic expect_session_words(int region, int unsigned mark, logic [63:0] expected [$], string label = "");
    int unsigned start;
    start = cycle;
    while (status_count[region] <= mark) begin
      if (cycle - start > 20000) begin
        report_error($sformatf("%sno status word for region %0d", label, region));
        return;
      end
      @(posedge clk);
    end
    if (closed_words[region].size() != expected.size()) begin
      string text;
      text = "";
      foreach (closed_words[region][i]) text = {text, i == 0 ? "" : "; ", solution_text(closed_words[region][i])};
      report_error($sformatf("%s%0d solution words for region %0d, expected %0d: %s", label,
                             closed_words[region].size(), region, expected.size(), text));
      return;
    end
    foreach (expected[i]) begin
      if (closed_words[region][i][63:12] !== expected[i][63:12] || closed_words[region][i][3:0] !== expected[i][3:0])
        report_error($sformatf("%ssolution word %0d: %s, expected %s", label, i, solution_text(closed_words[region][i]),
                               solution_text(expected[i])));
    end
  endtask

  // must-repair lines against the spares left
  // Each case ends in a line whose count, less the crossing lines flagged
  // since its first counted fail, exceeds the spares left across it, while
  // its count alone does not exceed the spares of the session.
  task automatic counter_cases();
    logic [63:0] words [$];
    int unsigned mark;
    string       label;

    // case 1: four flagged columns leave 4, then a row of five fails
    label = "counter case 1: ";
    mark = status_count[3];
    for (int r = 1; r <= 5; r++) send_case(label, 2 * (r - 1), fail_word(3, r, 0, 64'hF), 1'b0, r == 5 ? 64'hF : '0);
    send_case(label, 10, fail_word(3, 100, 1, 64'h1F), 1'b1);
    send_case(label, 12, fail_word(3, 101, 2, '0, 1'b1), 1'b0);
    words = {};
    for (int d = 0; d < 4; d++) words.push_back(assignment_word(3, 0, 1'b1, d, d, REASON_MUST));
    words.push_back(assignment_word(3, 0, 1'b0, 100, 0, REASON_MUST));
    words.push_back(status_word(3, 0, 0, 1, 4, 16));
    expect_session_words(3, mark, words, label);

    // case 2: two flagged rows leave 2, then a bit-column of three fails
    label = "counter case 2: ";
    mark = status_count[4];
    send_case(label, 0, fail_word(4, 10, 0, 64'h1FF), 1'b1);
    send_case(label, 2, fail_word(4, 11, 0, 64'h1FF), 1'b1);
    for (int r = 20; r <= 22; r++) send_case(label, 4 + 2 * (r - 20), fail_word(4, r, 2, 64'h80), 1'b0, r == 22 ? 64'h80 : '0);
    send_case(label, 10, fail_word(4, 30, 3, '0, 1'b1), 1'b0);
    words = {};
    words.push_back(assignment_word(4, 0, 1'b0, 10, 0, REASON_MUST));
    words.push_back(assignment_word(4, 0, 1'b0, 11, 1, REASON_MUST));
    words.push_back(assignment_word(4, 0, 1'b1, 2 * 64 + 7, 0, REASON_MUST));
    words.push_back(status_word(4, 0, 0, 2, 1, 2));
    expect_session_words(4, mark, words, label);

    // case 3: every spare row taken, then one fail on a fresh bit-column
    label = "counter case 3: ";
    mark = status_count[5];
    for (int r = 10; r <= 13; r++) send_case(label, 2 * (r - 10), fail_word(5, r, 0, 64'h1FF), 1'b1);
    send_case(label, 8, fail_word(5, 20, 5, 64'h1), 1'b0, 64'h1);
    send_case(label, 10, fail_word(5, 30, 6, '0, 1'b1), 1'b0);
    words = {};
    for (int r = 10; r <= 13; r++) words.push_back(assignment_word(5, 0, 1'b0, r, r - 10, REASON_MUST));
    words.push_back(assignment_word(5, 0, 1'b1, 5 * 64, 0, REASON_MUST));
    words.push_back(status_word(5, 0, 0, 4, 1, 0));
    expect_session_words(5, mark, words, label);

    // case 4: four columns and four rows flagged, then a fifth must-repair
    // row with no spare row left, so the session sends its status word alone
    label = "counter case 4: ";
    mark = status_count[6];
    for (int r = 1; r <= 5; r++) send_case(label, 2 * (r - 1), fail_word(6, r, 0, 64'hF), 1'b0, r == 5 ? 64'hF : '0);
    for (int r = 200; r <= 203; r++) send_case(label, 10 + 2 * (r - 200), fail_word(6, r, 9, 64'h1FF), 1'b1);
    send_case(label, 18, fail_word(6, 100, 1, 64'h1F), 1'b1);
    send_case(label, 20, fail_word(6, 101, 2, '0, 1'b1), 1'b0);
    words = {};
    words.push_back(status_word(6, 0, 1, 0, 0, 16));
    expect_session_words(6, mark, words, label);

    // case 5: eight bad bit-columns on rows 0 to 7 in row order, then four
    // rows of nine fails at column address 5
    // Row 4's second word flags DQs 0 to 3 at column address 1 with no column
    // left after it. The columns at address 0 were flagged after its first
    // fail, so its count of 8 less those 4 stays within the 4 columns left.
    label = "counter case 5: ";
    mark = status_count[7];
    for (int r = 0; r < 8; r++) begin
      send_flagged(fail_word(7, r, 0, 64'hF), 1'b0, r == 4 ? 64'hF : '0, label);
      send_flagged(fail_word(7, r, 1, 64'hF), 1'b0, r == 4 ? 64'hF : '0, label);
    end
    for (int r = 100; r < 104; r++) send_flagged(fail_word(7, r, 5, 64'h1FF, r == 103), 1'b1, '0, label);
    words = {};
    for (int d = 0; d < 4; d++) words.push_back(assignment_word(7, 0, 1'b1, d, d, REASON_MUST));
    for (int d = 0; d < 4; d++) words.push_back(assignment_word(7, 0, 1'b1, 64 + d, 4 + d, REASON_MUST));
    for (int r = 100; r < 104; r++) words.push_back(assignment_word(7, 0, 1'b0, r, r - 100, REASON_MUST));
    words.push_back(status_word(7, 0, 0, 4, 8, 32));
    expect_session_words(7, mark, words, label);
  endtask

  // the next status word of a region after mark of them, against fixed fields
  task automatic expect_session(int region, int unsigned mark, int cause, int rows, int columns, int stored);
    logic [63:0] want;
    int unsigned start;
    start = cycle;
    while (status_count[region] <= mark) begin
      if (cycle - start > 20000) begin
        report_error($sformatf("no status word for region %0d", region));
        return;
      end
      @(posedge clk);
    end
    want = status_word(region, 0, cause, rows, columns, stored);
    if (last_status[region][63:12] !== want[63:12] || last_status[region][3:0] !== want[3:0])
      report_error({"status word ", solution_text(last_status[region]), ", expected ", solution_text(want)});
  endtask

  // count bits placed from offset upward, wrapping inside a block of DQs
  function automatic logic [63:0] block_bits(int base, int width, int count, int offset);
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < count; i++) mask[base + (offset + i) % width] = 1'b1;
    return mask;
  endfunction

  // row flags at the edge of the spare columns, every bank
  // Each SPARES.COLUMNS value from 0 to 8 gets fresh rows whose uncovered
  // bits end just below and just above it, split every way between DQs 0 to
  // 31 and 32 to 63.
  task automatic row_count_edges();
    for (int spare = 0; spare <= 8; spare++) begin
      expect_write(SPARES, {20'd0, 4'(spare), 8'h04}, 4'b0011);
      for (int bank = 0; bank < 4; bank++) begin
        int region;
        int word;
        region = 4 * (spare % 4) + bank;
        word = 0;
        for (int low = 0; low <= spare; low += spare < 4 ? 1 : spare / 2) begin
          send(fail_word(region, word, word, block_bits(0, 32, low, word) | block_bits(32, 32, spare - low, 3 * word)));
          word++;
        end
        for (int low = 0; low <= spare + 1; low++) begin
          send(fail_word(region, word, word % 16,
                         block_bits(0, 32, low, 5 * word) | block_bits(32, 32, spare + 1 - low, 7 * word)));
          word++;
        end
        send(fail_word(region, word, 0, 64'hFFFF_FFFF));
        send(fail_word(region, word + 1, 1, 64'hFFFF_FFFF_0000_0000));
        send(fail_word(region, word + 2, 2, '1));
        send(fail_word(region, word + 3, 3, '0, 1'b1));
      end
    end
    expect_write(SPARES, 32'h0000_0804, 4'b0011);
  endtask

  // columns flagged by one word, every bank
  // With no spare row every uncovered bit flags its column. Each word puts
  // one pair of counts, summing to 8 or less, in the two halves of a 16-DQ
  // group, and the words of a session take exactly the eight spare columns,
  // so the one-bit word after them finds no column left, flags its row and
  // raises cause 1. Pairs summing to 9 cannot be made. Nine flagged columns
  // need nine uncovered bits, which flag the row first, and the count of
  // flagged columns is read only while the row stays unflagged. A fault that only
  // drops a group's "at least 9" term of this count (bank 3, group 2, six
  // and three) is therefore equivalent and stays listed as a survivor.
  typedef struct {
    int group;
    int low;
    int high;
  } count_pair_t;

  task automatic column_count_edges();
    count_pair_t pairs [$];
    count_pair_t plan [$][$];
    int          fill [$];

    for (int n = 8; n >= 1; n--) begin
      for (int group = 0; group < 4; group++) begin
        for (int low = 0; low <= n; low++) pairs.push_back('{group: group, low: low, high: n - low});
      end
    end
    while (pairs.size() != 0) begin
      count_pair_t session [$];
      int          left;
      int          pick;
      left = 8;
      do begin
        pick = -1;
        foreach (pairs[i]) begin
          if (pick < 0 && pairs[i].low + pairs[i].high <= left) pick = i;
        end
        if (pick >= 0) begin
          session.push_back(pairs[pick]);
          left -= pairs[pick].low + pairs[pick].high;
          pairs.delete(pick);
        end
      end while (pick >= 0 && left > 0);
      plan.push_back(session);
      fill.push_back(left);
    end

    expect_write(SPARES, 32'h0000_0800, 4'b0011);
    foreach (plan[s]) begin
      for (int bank = 0; bank < 4; bank++) begin
        int region;
        int word;
        region = 4 * (s % 4) + bank;
        word = 0;
        foreach (plan[s][i]) begin
          send(fail_word(region, word, word, block_bits(16 * plan[s][i].group, 8, plan[s][i].low, word + s)
                                              | block_bits(16 * plan[s][i].group + 8, 8, plan[s][i].high, 3 * word + s)));
          word++;
        end
        if (fill[s] > 0) begin
          send(fail_word(region, word, word, block_bits(0, 64, fill[s], 13 * s)));
          word++;
        end
        send(fail_word(region, word, 15, 64'h1 << (s % 64), 1'b1));
      end
    end
    expect_write(SPARES, 32'h0000_0804, 4'b0011);
  endtask

  // covered bits of every DQ in every bank
  // With one spare row, two words flag a block of eight bit-columns, which
  // leaves no spare column. A last word of row 100 on the flagged block adds
  // nothing, so row 100 stays unflagged, while a single covered bit counted
  // as uncovered would flag it.
  task automatic covered_every_dq();
    expect_write(SPARES, 32'h0000_0801, 4'b0011);
    for (int block = 0; block < 8; block++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int          region;
        logic [63:0] mask;
        region = 4 * (block % 4) + bank;
        mask = 64'hFF << (8 * block);
        send_flagged(fail_word(region, 0, block, mask), 1'b0);
        send_flagged(fail_word(region, 1, block, mask), 1'b0, mask);
        send_flagged(fail_word(region, 100, block, mask, 1'b1), 1'b0);
      end
    end
    expect_write(SPARES, 32'h0000_0804, 4'b0011);
  endtask

  task automatic test_review_flags();
    int unsigned mark;

    wait_init_done();
    counter_cases();

    // three dead rows at column 0 against three spare rows
    mark = status_count[0];
    expect_write(SPARES, 32'h0000_0803, 4'b0011);
    send(fail_word(0, 10, 0, '1));
    send(fail_word(0, 20, 0, '1));
    send(fail_word(0, 30, 0, '1, 1'b1));
    expect_write(SPARES, 32'h0000_0804, 4'b0011);
    expect_session(0, mark, 0, 3, 0, 0);

    // eight bad bit-columns and four dead rows take every spare
    // Row 4 brings DQs 0 to 3 at column addresses 0 and 1 past the spare rows
    // with a row count of 8, which stays unflagged against 8 spare columns
    // although the columns left fall to 0.
    mark = status_count[15];
    for (int r = 0; r < 6; r++) begin
      send_flagged(fail_word(15, r, 0, 64'hF), 1'b0, r == 4 ? 64'hF : 64'h0);
      send_flagged(fail_word(15, r, 1, 64'hF), 1'b0, r == 4 ? 64'hF : 64'h0);
    end
    for (int r = 100; r < 104; r++) begin
      for (int c = 0; c < 16; c++) send_flagged(fail_word(15, r, c, '1, r == 103 && c == 15), c == 0);
    end
    expect_session(15, mark, 0, 4, 8, 32);

    // covered bits add nothing to the row count, in a region of bank 0
    // Row 6 fails on the four flagged columns and on four more, so only
    // those four count against the four columns left and it stays unflagged.
    // The solver gives it a spare row for most fails.
    mark = status_count[4];
    for (int r = 0; r < 5; r++) send_flagged(fail_word(4, r, 0, 64'hF), 1'b0, r == 4 ? 64'hF : 64'h0);
    send_flagged(fail_word(4, 6, 0, 64'hFF), 1'b0);
    send_flagged(fail_word(4, 7, 0, 64'h1, 1'b1), 1'b0);
    expect_session(4, mark, 0, 1, 4, 20);

    // rows flagged with no spare column left, against one spare row
    // DQs 3 and 9 at column address 2 take both spare columns at row 11. DQ 7
    // at column address 5 then fails at rows 20 and 21, and each of these
    // rows is must-repair at once. Row 21 finds no spare row left.
    expect_write(SPARES, 32'h0000_0201, 4'b0011);
    mark = status_count[9];
    send_flagged(fail_word(9, 10, 2, 64'h208), 1'b0);
    send_flagged(fail_word(9, 11, 2, 64'h208), 1'b0, 64'h208);
    send_flagged(fail_word(9, 20, 5, 64'h80), 1'b1);
    send_flagged(fail_word(9, 21, 5, 64'h80), 1'b1);
    send_flagged(fail_word(9, 22, 0, '0, 1'b1), 1'b0);
    expect_session(9, mark, 1, 0, 0, 2);

    // cause 1 from the spares left by the word two cycles before, and a
    // region of the same bank right after with its own spares
    // With no spare row, region 13's first fail takes its only spare column,
    // so the one fail of its next word makes that row must-repair.
    expect_write(SPARES, 32'h0000_0801, 4'b0011);
    send_flagged(fail_word(8, 1, 0, '1), 1'b1);
    send_flagged(fail_word(8, 2, 0, '1), 1'b1);
    send_flagged(fail_word(12, 3, 0, '1), 1'b1);
    expect_write(SPARES, 32'h0000_0100, 4'b0011);
    send_flagged(fail_word(13, 1, 0, 64'h1), 1'b0, 64'h1);
    send_flagged(fail_word(13, 2, 0, 64'h20), 1'b1);
    send_flagged(fail_word(5, 3, 0, 64'h20), 1'b0, 64'h20);
    expect_write(SPARES, 32'h0000_0804, 4'b0011);
    mark = status_count[8];
    send(fail_word(8, 0, 1, '0, 1'b1));
    expect_session(8, mark, 1, 0, 0, 0);
    mark = status_count[12];
    send(fail_word(12, 0, 1, '0, 1'b1));
    expect_session(12, mark, 0, 1, 0, 0);
    mark = status_count[13];
    send(fail_word(13, 0, 1, '0, 1'b1));
    expect_session(13, mark, 1, 0, 0, 0);
    mark = status_count[5];
    send(fail_word(5, 0, 1, '0, 1'b1));
    expect_session(5, mark, 0, 0, 1, 0);

    // five must-repair rows beside a neighbour partition in use
    for (int r = 0; r < 5; r++) begin
      send(fail_word(1, 100 + r, r, '1));
      send(fail_word(2, 200 + r, 0, 64'h1 << r));
    end
    send(fail_word(2, 300, 4, '1));
    send(fail_word(1, 0, 0, '0, 1'b1));
    send(fail_word(2, 0, 0, '0, 1'b1));

    // eight must-repair columns, then five rows of one fail on a ninth
    // bit-column, the fifth raising cause 1, beside region 4
    for (int r = 0; r < 5; r++) begin
      send(fail_word(3, 400 + r, 7, 64'hFF));
      send(fail_word(4, 400 + r, 7, 64'h3));
    end
    for (int r = 0; r < 5; r++) send(fail_word(3, 500 + r, 7, 64'h100));
    send(fail_word(3, 0, 0, '0, 1'b1));
    send(fail_word(4, 0, 0, '0, 1'b1));

    // words A and B two cycles apart, in one region and across one bank
    for (int r = 100; r < 103; r++) begin
      send(fail_word(6, r, 0, 64'h1));
      send(fail_word(10, r, 0, 64'h1));
    end
    send(fail_word(6, 200, 0, '1));
    send(fail_word(6, 103, 0, 64'h1));
    send(fail_word(6, 201, 0, '1));
    send(fail_word(10, 103, 0, 64'h1));
    send(fail_word(14, 103, 0, 64'h1));
    send(fail_word(6, 0, 1, '0, 1'b1));
    send(fail_word(10, 0, 1, '0, 1'b1));
    send(fail_word(14, 0, 1, '0, 1'b1));

    // one counter word under random gaps, regions 3, 7 and 11 share bank 3
    for (int n = 0; n < 160; n++) begin
      int region;
      int row;
      int column;
      region = n % 5 == 4 ? 3 : (random_below(2) == 0 ? 7 : 11);
      row = 32 + random_below(16);
      column = random_below(4) == 0 ? 6 : 5;
      send(fail_word(region, row, column, 64'(1) << random_below(6) | (random_below(3) == 0 ? 64'h2 : 64'h0)),
           random_below(4));
      if (n % 40 == 39) begin
        send(fail_word(7, row, column, 64'h1, 1'b1), random_below(4));
        send(fail_word(11, row, column, 64'h1, 1'b1), random_below(4));
        send(fail_word(3, row, column, 64'h1, 1'b1), random_below(4));
      end
    end

    // first word after a reopen, on the counters of the last word
    // A bank never sees a clear request while it initializes its counters.
    // A request needs a closed region, no word is accepted before every bank
    // has set init_done, and a core reset restarts the initialization and
    // drops the request at the same edge. The request's term in the logic of
    // the initializing flag is therefore equivalent and stays listed.
    send(fail_word(7, 40, 5, 64'h1), 0);
    send(fail_word(7, 40, 5, 64'h2, 1'b1), 0);
    send(fail_word(7, 40, 5, 64'h1), 0);
    send(fail_word(7, 41, 5, 64'h1, 1'b1), 0);

    // flag edges of the count trees
    finish_sessions(0, 16);
    row_count_edges();
    column_count_edges();
    covered_every_dq();
    finish_run();
  endtask

  // one-bit words on a bit-column that already holds an uncovered fail
  // The first word of each pair is a single and the second is not, so twelve
  // pairs leave the singles exactly at the limit of the default spares, and
  // the fifth must-repair row ends the session with cause 1, not cause 3.
  task automatic singles_on_used_columns();
    for (int session = 0; session < 6; session++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int region;
        region = 4 * (session % 4) + bank;
        for (int i = 0; i < 12; i++) begin
          logic [63:0] mask;
          mask = 64'h1 << ((12 * session + i) % 64);
          send(fail_word(region, 2 * i, i, mask));
          send(fail_word(region, 2 * i + 1, i, mask));
        end
        for (int r = 0; r < 5; r++) send(fail_word(region, 100 + r, 15, '1, r == 4));
      end
    end
  endtask

  // regions given as a bit set, once STATUS shows them open
  task automatic wait_regions_open(logic [15:0] regions);
    logic [31:0] value;
    int          response;
    int unsigned start;
    start = cycle;
    do begin
      axi_read(STATUS, value, response);
      if (cycle - start > 4000) begin
        report_error($sformatf("regions %h not open after %0d cycles", regions, cycle - start));
        break;
      end
    end while (response != OKAY || (value[19:4] & regions) != regions);
  endtask

  // a last word whose line entries queue behind those of other regions
  // Region 6 closes unrepairable in between, which takes the solver for a few
  // cycles only and leaves the line macro one free cycle. Region 13's
  // partition still holds the lines of its previous session, so a solver
  // that reads it in that cycle sends the wrong columns.
  task automatic line_entries_behind();
    expect_write(SPARES, 32'h0000_0800, 4'b0011);
    for (int round = 0; round < 2; round++) begin
      send(fail_word(13, 1, 3, 64'hFF << (8 * round)));
      send(fail_word(13, 2, 0, '0, 1'b1));
      wait_drained(20000);
      wait_regions_open(16'h2043);
      for (int g = 0; g <= round; g++) send(fail_word(g, 5, 2, 64'hFF << (8 * g + 32)));
      send(fail_word(6, round, 0, '1, 1'b1));
      send(fail_word(13, 3, 7, 64'hFF00_0000_0000_0000 >> (8 * round), 1'b1));
      wait_drained(20000);
      finish_sessions(0, 2);
      wait_drained(20000);
    end
    expect_write(SPARES, 32'h0000_0804, 4'b0011);
  endtask

  // must-repair lines with the solver's output full
  // Two sessions of four rows and eight columns each, with sol_ready low,
  // give more words than the solver's output holds.
  task automatic must_lines_held();
    sol_ready_percent = 0;
    wait_cycles(4);
    for (int g = 8; g < 16; g += 4) begin
      for (int r = 0; r < 4; r++) send(fail_word(g, 10 + r, r, '1));
      send(fail_word(g, 20, 9, 64'hFF00, 1'b1));
    end
    wait_cycles(200);
    sol_ready_percent = 100;
    wait_drained(20000);
  endtask

  task automatic test_review_lists();
    int unsigned start;
    bit          reopened;
    real         rate;

    wait_init_done();

    // close order behind a busy solver
    // Region 0 closes on sixteen four-group words, and empty regions 1 and 2
    // close 2 and 4 cycles later while its entries are still being written.
    for (int r = 0; r < 16; r++) send(fail_word(0, r, r, 64'h0001_0001_0001_0001, r == 15));
    send(fail_word(1, 0, 0, '0, 1'b1));
    send(fail_word(2, 0, 0, '0, 1'b1));
    wait_status_words(3);
    for (int i = 0; i < 3; i++) begin
      if (status_log[i][3:0] !== 4'(i) || status_log[i][11:4] !== 8'(i))
        report_error({"status word out of close order: ", solution_text(status_log[i])});
    end
    for (int g = 0; g < 3; g++) send(fail_word(g, 5, 5, 64'h1 << g, 1'b1));
    wait_status_words(6);
    for (int i = 3; i < 6; i++) begin
      if (status_log[i][3:0] !== 4'(i - 3) || status_log[i][11:4] !== 8'(i) || status_log[i][13] !== 1'b1)
        report_error({"status word after the backlog: ", solution_text(status_log[i])});
    end

    // every other region closes empty behind region 0
    for (int r = 0; r < 16; r++) send(fail_word(0, 100 + r, r, 64'h0002_0002_0002_0002, r == 15));
    for (int g = 1; g < 16; g++) send(fail_word(g, 0, 0, '0, 1'b1));
    wait_status_words(22);
    for (int i = 6; i < 22; i++) begin
      if (status_log[i][3:0] !== 4'(i - 6) || status_log[i][11:4] !== 8'(i))
        report_error({"status word out of close order: ", solution_text(status_log[i])});
    end

    // four regions of one bank, interleaved word by word, four cluster entries a word
    wait_regions_open(16'h1111);
    measure_rate = 1'b1;
    rate_words = 0;
    for (int w = 0; w < 16; w++) begin
      for (int g = 0; g < 16; g += 4) begin
        send(fail_word(g, w / 2, (w < 8 ? 0 : 2) + w % 2, 64'h0001_0001_0001_0001));
      end
    end
    measure_rate = 1'b0;
    rate = rate_last > rate_first ? 1000.0 * real'(rate_words - 1) / real'(rate_last - rate_first) : 0.0;
    $display("note: cluster burst of %0d words in %0d cycles, %0.1f words per kcycle", rate_words,
             rate_last - rate_first, rate);
    if (rate_words != 64 || rate_last - rate_first != 2 * (rate_words - 1))
      report_error("the cluster burst was not accepted at one word every two cycles");
    for (int g = 0; g < 16; g += 4) send(fail_word(g, 1000, 0, '0, 1'b1));
    wait_drained(20000);

    // sustained four-group words into the cluster list of bank 0
    for (int n = 0; n < 65; n++) begin
      int region;
      region = n == 64 ? 0 : 4 * (n % 4);
      send(fail_word(region, 16 * (n / 4) + region, random_below(16), four_group_bits()));
    end
    for (int g = 0; g < 16; g += 4) send(fail_word(g, 1000, 0, '0, 1'b1));

    // a word of the region two cycles after its last word
    for (int i = 0; i < 5; i++) send(fail_word(1, 60 + i, i, 64'h1 << i));
    send(fail_word(1, 70, 1, 64'h2, 1'b1));
    send(fail_word(1, 70, 1, 64'h2));
    send(fail_word(1, 71, 1, 64'h4));
    send(fail_word(1, 72, 2, 64'h4, 1'b1));

    // the last word is itself a single
    send(fail_word(2, 80, 0, 64'h3));
    for (int i = 1; i < 5; i++) send(fail_word(2, 80 + 3 * i, i, 64'h1 << (2 * i)));
    send(fail_word(2, 99, 9, 64'h100, 1'b1));

    // the counter clear against the last write-back
    send(fail_word(3, 40, 2, 64'h0F0F));
    send(fail_word(3, 40, 2, '1, 1'b1));
    send(fail_word(3, 40, 2, 64'h1));
    send(fail_word(3, 41, 2, 64'h1));
    send(fail_word(3, 40, 2, 64'h100, 1'b1));

    // a four-group last word followed by a word of the same bank
    send(fail_word(7, 5, 5, 64'h0001_0002_0004_0008));
    send(fail_word(7, 6, 5, 64'h0001_0002_0004_0008, 1'b1));
    send(fail_word(11, 5, 5, 64'h0001_0002_0004_0008));
    send(fail_word(11, 6, 5, 64'h1, 1'b1));
    wait_drained(20000);

    // two sessions of region 5 while sol_ready is low
    sol_ready_percent = 0;
    wait_cycles(4);
    for (int i = 0; i < 6; i++) send(fail_word(5, 10 * i, i, 64'h1 << (3 * i)));
    send(fail_word(5, 10, 7, 64'h1));
    send(fail_word(5, 0, 0, 64'h3, 1'b1));
    send(fail_word(9, 3, 3, 64'h10));
    start = cycle;
    reopened = 1'b0;
    fork
      begin
        while (!reopened && cycle - start < 4000) @(posedge clk);
        if (!reopened) begin
          report_error("region 5 did not reopen while sol_ready was low");
          sol_ready_percent = 100;
        end
      end
    join_none
    send(fail_word(5, 20, 1, 64'h1));
    reopened = 1'b1;
    send(fail_word(5, 21, 2, 64'h2));
    send(fail_word(9, 4, 4, 64'h20, 1'b1));
    send(fail_word(5, 22, 3, 64'h4, 1'b1));
    wait_cycles(300);
    sol_ready_percent = 100;
    wait_drained(20000);

    // list order and completeness at the solver
    singles_on_used_columns();
    wait_drained(20000);
    line_entries_behind();
    must_lines_held();

    // random sol_ready stalls over the solution stream
    sol_ready_percent = 40;
    for (int s = 0; s < 12; s++) begin
      int region;
      region = (3 * s) % 16;
      for (int i = 0; i < 8; i++) send(fail_word(region, 50 * i + s, (i + s) % 16, 64'h1 << ((5 * i) % 64)));
      send(fail_word(region, 1000, 0, '0, 1'b1));
    end
    finish_run();
  endtask

  task automatic test_solver();
    wait_init_done();

    // the model's own cases
    expect_write(SPARES, 32'h0000_0803, 4'b0011);
    send(fail_word(2, 10, 0, '1));
    send(fail_word(2, 20, 0, '1));
    send(fail_word(2, 30, 0, '1, 1'b1));
    expect_write(SPARES, 32'h0000_0804, 4'b0011);
    send(fail_word(1, 5, 3, 64'h80, 1'b1));
    for (int r = 100; r < 105; r++) send(fail_word(3, r, 2, 64'h20, r == 104));
    expect_write(SPARES, 32'h0000_0101, 4'b0011);
    send(fail_word(4, 1, 0, 64'h1));
    send(fail_word(4, 2, 1, 64'h2));
    send(fail_word(4, 3, 2, 64'h4, 1'b1));
    expect_write(SPARES, 32'h0000_0804, 4'b0011);
    for (int r = 0; r < 17; r++) send(fail_word(5, r, r % 16, 64'h0001_0001_0001_0001, r == 16));
    send(fail_word(6, 1, 0, 64'hC00));
    send(fail_word(6, 2, 0, 64'h400, 1'b1));
    expect_write(SPARES, 32'h0000_0204, 4'b0011);
    send(fail_word(7, 10, 1, 64'h10_0000_0000));
    send(fail_word(7, 11, 1, 64'h10_0000_0000));
    send(fail_word(7, 12, 1, 64'h10_0000_0000));
    send(fail_word(7, 20, 3, 64'h100));
    send(fail_word(7, 21, 3, 64'h100));
    send(fail_word(7, 22, 3, 64'h100));
    send(fail_word(7, 30, 4, 64'h3000_0000_0000, 1'b1));
    expect_write(SPARES, 32'h0000_0201, 4'b0011);
    send(fail_word(8, 5, 0, 64'hC00));
    send(fail_word(8, 6, 0, 64'h30_0000));
    send(fail_word(8, 7, 0, 64'hC000_0000, 1'b1));
    expect_write(SPARES, 32'h0000_0202, 4'b0011);
    send(fail_word(9, 1, 0, 64'h2));
    send(fail_word(9, 2, 0, 64'h4));
    send(fail_word(9, 3, 0, 64'h8));
    send(fail_word(9, 4, 0, 64'h10));
    send(fail_word(9, 1, 0, 64'h20));
    send(fail_word(9, 5, 0, 64'h20, 1'b1));
    expect_write(SPARES, 32'h0000_0804, 4'b0011);
    for (int r = 0; r < 5; r++) send(fail_word(10, r, 0, '1, r == 4));
    send(fail_word(12, 50, 0, 64'h7));
    for (int r = 0; r < 5; r++) send(fail_word(12, 60 + r, 1, 64'h3F));
    send(fail_word(12, 50, 5, '0, 1'b1));

    // 64 stored fails on 4 rows and 8 columns, then one more
    for (int pass = 0; pass < 2; pass++) begin
      int region;
      region = 13 + pass;
      for (int r = 0; r < 4; r++) send(fail_word(region, 100 + r, r, 64'hFF << (8 * r)));
      for (int r = 0; r < 4; r++) send(fail_word(region, 200 + r, 9, 64'hFF00_0000_0000_0000));
      if (pass == 1) send(fail_word(region, 300, 11, 64'h1));
      send(fail_word(region, 0, 15, '0, 1'b1));
    end

    // spares of zero in one or both directions
    expect_write(SPARES, 32'h0000_0000, 4'b0011);
    send(fail_word(15, 7, 7, 64'h1, 1'b1));
    expect_write(SPARES, 32'h0000_0004, 4'b0011);
    send(fail_word(11, 7, 7, 64'h1));
    send(fail_word(11, 8, 7, 64'h6));
    send(fail_word(11, 9, 8, 64'h1, 1'b1));
    expect_write(SPARES, 32'h0000_0800, 4'b0011);
    send(fail_word(0, 7, 7, 64'h1));
    send(fail_word(0, 8, 7, 64'h3));
    send(fail_word(0, 9, 8, 64'h1, 1'b1));
    expect_write(SPARES, 32'h0000_0804, 4'b0011);

    // reclassify ties between rows and columns
    for (int s = 0; s < 6; s++) begin
      int region;
      region = 4 + s;
      send(fail_word(region, 10, 0, 64'h3 << s));
      send(fail_word(region, 11, 0, 64'h1 << s));
      send(fail_word(region, 12, 1, 64'h5));
      send(fail_word(region, 13, 1, 64'h1));
      send(fail_word(region, 14, 1, 64'h4));
      if (s % 2 == 1) send(fail_word(region, 20, 3, 64'h1));
      send(fail_word(region, 15, 2, 64'h8 << s, 1'b1));
    end
    wait_drained(20000);

    // sessions past the wrap of the close number
    for (int n = 0; n < 280; n++) begin
      send(fail_word(n % 16, n, n % 16, 64'(1) << (n % 64), 1'b1));
    end
    finish_run();
  endtask

  // the axi run: the register map, then decode, BUSY and discard checks
  // (tb/axi_cases.svh), since sign-off takes at most 12 bench runs
  task automatic test_axi();
    test_axi_map();
    test_axi_decode();
  endtask

  task automatic test_axi_map();
    logic [31:0] value;
    logic [31:0] old_value;
    int          response;
    int          coincide;
    logic [11:0] unmapped [$];

    expect_read(ID, ID_VALUE);
    expect_read(CTRL, 1);
    expect_read(SPARES, 32'h0000_0804);
    wait_init_done();
    expect_read(STATUS, STATUS_IDLE);
    expect_core_registers();

    // CTRL
    expect_write(CTRL, 32'hFFFF_FFFF, 4'hF);
    expect_read(CTRL, 1);
    expect_write(CTRL, 32'h0, 4'h0);
    expect_read(CTRL, 1);
    expect_write(CTRL, 32'h0, 4'hE);
    expect_read(CTRL, 1);
    expect_write(CTRL, 32'h2, 4'h1);
    expect_read(CTRL, 0);
    fork
      send(fail_word(0, 1, 1, 64'h1));
    join_none
    wait_cycles(60);
    if (words_accepted != 0) report_error("word accepted while CTRL.ENABLE is clear");
    expect_write(CTRL, 32'h1, 4'h1);
    expect_read(CTRL, 1);
    wait_cycles(20);

    // SPARES, strobes and clamping
    expect_write(SPARES, 32'h0000_0302, 4'hF);
    expect_read(SPARES, 32'h0000_0302);
    expect_write(SPARES, 32'hFFFF_FFFF, 4'hF);
    expect_read(SPARES, 32'h0000_0804);
    expect_write(SPARES, 32'h0000_0001, 4'b0001);
    expect_read(SPARES, 32'h0000_0801);
    expect_write(SPARES, 32'h0000_0905, 4'b0001);
    expect_read(SPARES, 32'h0000_0804);
    expect_write(SPARES, 32'h0000_0300, 4'b0010);
    expect_read(SPARES, 32'h0000_0304);
    expect_write(SPARES, 32'h0000_0F06, 4'b0010);
    expect_read(SPARES, 32'h0000_0804);
    expect_write(SPARES, 32'h0000_0000, 4'b1100);
    expect_read(SPARES, 32'h0000_0804);
    expect_write(SPARES, 32'h0000_0007, 4'b0011);
    expect_read(SPARES, 32'h0000_0004);
    expect_write(SPARES, 32'h0000_0000, 4'hF);
    expect_read(SPARES, 32'h0000_0000);
    expect_write(12'h005, 32'h0000_0702, 4'hF);
    expect_read(12'h007, 32'h0000_0702);
    expect_read(12'h006, 32'h0000_0702);
    expect_write(SPARES, 32'h0000_0804, 4'hF, OKAY, 2);
    expect_read(SPARES, 32'h0000_0804);
    expect_write(CTRL, 32'h0000_0001, 4'hF, OKAY, -2);
    expect_read(CTRL, 1);

    // read-only and unmapped offsets
    expect_write(ID, 32'h0, 4'hF, SLVERR);
    expect_read(ID, ID_VALUE);
    expect_write(STATUS, 32'h0, 4'hF, SLVERR);
    expect_write(WORDS, 32'h0, 4'hF, SLVERR);
    expect_write(SESSIONS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(UNREPAIRABLE, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(FIELD_ERRORS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    unmapped = '{12'h00C, 12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h00E};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 0);
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_read(CTRL, 1);
    expect_read(SPARES, 32'h0000_0804);

    // response stalls
    bready_percent = 30;
    rready_percent = 30;
    for (int i = 0; i < 12; i++) begin
      expect_write(SPARES, 32'h0000_0001 | (i % 8) << 8, 4'b0010, OKAY, int'(random_below(5)) - 2);
      expect_read(SPARES, {20'd0, 4'(i % 8), 8'd4});
      expect_read(ID, ID_VALUE);
    end
    bready_percent = 100;
    rready_percent = 100;
    expect_write(SPARES, 32'h0000_0804, 4'hF);

    // read and write of one register at one edge
    coincide = 0;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] written;
      int          got;
      int          wrote;
      written = i % 2 == 0 ? 32'h0000_0502 : 32'h0000_0804;
      old_value = spares_value();
      fork
        axi_write(SPARES, written, 4'hF, wrote, i / 2 % 2);
        axi_read(SPARES, value, got);
      join
      if (wrote != OKAY || got != OKAY) report_error("read and write of SPARES not answered OKAY");
      if (read_accept_cycle == write_accept_cycle) begin
        coincide++;
        if (value != old_value)
          report_error($sformatf("read at the edge of a write returned %h, expected the old value %h", value,
                                 old_value));
      end else if (read_accept_cycle < write_accept_cycle && value != old_value) begin
        report_error($sformatf("read old_value a write returned %h, expected %h", value, old_value));
      end
    end
    if (coincide == 0) report_error("a read and a write were never accepted at one edge");
    expect_write(SPARES, 32'h0000_0804, 4'hF);

    // SPARES latched at each region's first word, with writes landing in between
    for (int round = 0; round < 3; round++) begin
      fork
        begin
          for (int i = 0; i < 12; i++) begin
            expect_write(SPARES, i % 2 == 0 ? 32'h0000_0800 : 32'h0000_0804, 4'h1);
            repeat (random_below(3)) @(posedge axi_clk);
          end
        end
        begin
          for (int g = 0; g < 16; g++) send(fail_word(g, 10 * round + g, g, 64'(1) << (g + round), 1'b0),
                                            random_below(2));
        end
      join
      for (int g = 0; g < 16; g++) send(fail_word(g, 1000, 0, '0, 1'b1));
    end
    expect_write(SPARES, 32'h0000_0804, 4'hF);

    // CTRL.ENABLE toggled under traffic
    fork
      begin
        for (int i = 0; i < 16; i++) begin
          expect_write(CTRL, i % 2 == 0 ? 32'h0 : 32'h1, 4'h1);
          repeat (random_below(6)) @(posedge axi_clk);
        end
        expect_write(CTRL, 32'h1, 4'h1);
      end
      begin
        for (int i = 0; i < 60; i++) send(fail_word(i % 16, 500 + i, 3, 64'h1 << (i % 8)));
      end
    join

    // words with reserved bits, one of them with last set
    send(fail_word(2, 3, 3, 64'h1) | 96'(1) << 83);
    send(fail_word(2, 3, 3, 64'h1, 1'b1) | 96'(1) << 95);
    send(fail_word(2, 4, 3, 64'h1));
    send(fail_word(2, 5, 3, 64'h1) | 96'h1F << 88);

    // STATUS while a region is closed
    finish_sessions(0, 16);
    wait_drained(20000);
    wait_cycles(300);
    send(fail_word(6, 9, 9, 64'h1));
    wait_cycles(8);
    axi_read(STATUS, value, response);
    $display("note: STATUS with region 6 active reads %h", value);
    send(fail_word(6, 10, 9, 64'h1, 1'b1));
    wait_cycles(STATUS_SETTLE);
    axi_read(STATUS, value, response);
    if (response != OKAY || value[0] != 1'b1 || value[1] != 1'b1 || value[4 + 6] != 1'b0)
      report_error($sformatf("STATUS just after region 6 closed: %h", value));
    finish_run();
  endtask

`include "axi_cases.svh"

  task automatic spares_writer();
    logic [31:0] value;
    while (traffic_on) begin
      repeat (100 + random_below(400)) @(posedge axi_clk);
      value = random_word();
      if (random_below(2) == 0) value[11:8] = 4'(random_below(9));
      if (random_below(2) == 0) value[2:0] = 3'(random_below(5));
      expect_write(SPARES, value, 4'(random_below(16)), OKAY, int'(random_below(5)) - 2);
    end
  endtask

  task automatic sol_ready_shaper();
    while (traffic_on) begin
      case (random_below(4))
        0: sol_ready_percent = 0;
        1: sol_ready_percent = 50;
        default: sol_ready_percent = 100;
      endcase
      wait_cycles(50 + random_below(250));
    end
  endtask

  task automatic test_random();
    int          region;
    logic [95:0] word;
    int          gap;

    idle_junk = 1'b1;
    bready_percent = 70;
    rready_percent = 70;
    wait_init_done();
    traffic_on = 1'b1;
    fork
      spares_writer();
      sol_ready_shaper();
    join_none

    for (int n = 0; n < 1500; n++) begin
      region = pick_region(0, 16);
      if (region < 0) begin
        @(posedge clk);
        continue;
      end
      if (!plan_active[region])
        start_plan(region, pick_style(3, 4, 2, 2, 2), 2 + random_below(36));
      if (random_below(100) == 0) begin
        word = fail_word(region, random_below(1024), random_below(16), {random_word(), random_word()},
                         random_below(2) == 0);
        word[83 + random_below(13)] = 1'b1;
        send(word, random_below(3));
      end
      word = plan_word(region);
      gap = random_below(10) < 6 ? 0 : random_below(4);
      if (random_below(50) == 0) gap = 10 + random_below(40);
      send(word, gap);
      note_sent(word, random_below(8) == 0 ? 0 : 40 + random_below(300));
    end
    traffic_on = 1'b0;
    wait_cycles(600);
    finish_run();
  endtask

  // a word reported twice in one session
  // The base counts the repeat as a second fail. In region 0 the repeat of
  // bit 3 at (row 7, column 2) is stored again as a cluster entry, and the
  // row is repaired for three stored fails. In region 5 the repeat brings
  // row 10 past the two spare columns, so it takes the only spare row that
  // region 6, without the repeat, keeps. In region 9 the repeat takes that
  // row the same way, the two columns go to {5,7} and {0,0}, and row 30's
  // fail then finds neither a column nor a row left (cause 1), while
  // region 10 gives its single the spare row.
  task automatic test_review_repeat();
    int unsigned mark [16];

    wait_init_done();
    foreach (mark[g]) mark[g] = status_count[g];

    send_flagged(fail_word(0, 7, 2, 64'h8), 1'b0);
    send_flagged(fail_word(1, 7, 2, 64'h8), 1'b0);
    send_flagged(fail_word(0, 7, 2, 64'h8), 1'b0);
    send_flagged(fail_word(0, 7, 3, 64'h200, 1'b1), 1'b0);
    send(fail_word(1, 7, 3, 64'h200, 1'b1));
    expect_session(0, mark[0], 0, 1, 0, 3);
    expect_session(1, mark[1], 0, 1, 0, 2);

    expect_write(SPARES, 32'h0000_0201, 4'b0011);
    send_flagged(fail_word(5, 10, 0, 64'h3), 1'b0);
    send_flagged(fail_word(6, 10, 0, 64'h3), 1'b0);
    send_flagged(fail_word(5, 10, 0, 64'h3), 1'b1);
    send_flagged(fail_word(5, 20, 0, 64'h1), 1'b0, 64'h1);
    send_flagged(fail_word(6, 20, 0, 64'h1), 1'b0, 64'h1);
    send_flagged(fail_word(5, 30, 0, 64'h2, 1'b1), 1'b0, 64'h2);
    send_flagged(fail_word(6, 30, 0, 64'h2, 1'b1), 1'b0, 64'h2);
    expect_session(5, mark[5], 0, 1, 2, 2);
    expect_session(6, mark[6], 0, 0, 2, 2);

    for (int g = 9; g < 11; g++) begin
      send(fail_word(g, 10, 0, 64'h3));
      if (g == 9) send(fail_word(g, 10, 0, 64'h3));
      send(fail_word(g, 40, 5, 64'h80));
      send(fail_word(g, 20, 0, 64'h1));
      send(fail_word(g, 30, 0, 64'h2, 1'b1));
    end
    expect_session(9, mark[9], 1, 0, 0, 2);
    expect_session(10, mark[10], 0, 1, 2, 3);
    expect_write(SPARES, 32'h0000_0804, 4'b0011);
    finish_run();
  endtask

  // main

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fail_valid = 1'b0;
    fail_data = '0;
    sol_ready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    finished = 1'b0;
    armed = 1'b0;
    worst_latency = 0;
    worst_clean_latency = 0;
    core_release_cycle = 0;
    axi_release_cycle = 0;
    core_in_reset = 1'b1;
    core_low_edges = 2;
    core_high_edges = 0;
    core_first_edge_cycle = 0;
    axi_in_reset = 1'b1;
    axi_low_edges = 2;
    axi_high_edges = 0;
    directed_flag_on = 1'b0;
    directed_flag = '0;
    directed_label = "";
    spares_uncertain = 1'b0;
    spares_uncertain_end = 0;
    uncertain_rows = 4;
    uncertain_columns = 8;
    latched_programmed = 0;
    latched_default = 0;
    foreach (region_deferred[g]) region_deferred[g] = 1'b0;
    foreach (status_count[g]) status_count[g] = 0;
    high_at_drop = '0;
    parity_known = 1'b0;
    parity = 1'b0;
    words_accepted = 0;
    last_accept_cycle = 0;
    measure_rate = 1'b0;
    rate_words = 0;
    rate_first = 0;
    rate_last = 0;
    status_words = 0;
    single_open = 1'b0;
    single_first = 0;
    single_last = 0;
    single_count = 0;
    assignments_matched = 0;
    assignment_cycles = 0;
    foreach (sessions_by_cause[i]) sessions_by_cause[i] = 0;
    foreach (close_cycle[g]) close_cycle[g] = 0;
    foreach (last_status[g]) last_status[g] = '0;
    foreach (plan_close_cycle[g]) plan_close_cycle[g] = 0;
    foreach (plan_style[g]) plan_style[g] = STYLE_SPARSE;
    foreach (plan_left[g]) plan_left[g] = 0;
    foreach (plan_row_count[g]) plan_row_count[g] = 1;
    foreach (plan_column_count[g]) plan_column_count[g] = 1;
    regions_fresh();
    previous_fail_valid = 1'b0;
    previous_fail_ready = 1'b0;
    previous_bvalid = 1'b0;
    sol_held = 1'b0;
    sol_held_data = '0;
    write_phase = 0;
    write_tickets = 0;
    write_accept_cycle = 0;
    write_address_shown = 1'b0;
    write_data_shown = 1'b0;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_address_wait = 0;
    write_data_wait = 0;
    write_pending = '{address: '0, data: '0, strobe: '0, data_delay: 0, ticket: 0};
    write_current = write_pending;
    b_held = 1'b0;
    b_held_response = '0;
    read_phase = 0;
    read_tickets = 0;
    read_accept_cycle = 0;
    read_current = '{address: '0, ticket: 0};
    r_held = 1'b0;
    r_held_response = '0;
    r_held_data = '0;
    bready_percent = 100;
    rready_percent = 100;
    sol_ready_percent = 100;
    idle_junk = 1'b0;
    polling = 1'b0;
    poller_running = 1'b0;
    traffic_on = 1'b0;
    traffic_running = 1'b0;
    traffic_first = 0;
    traffic_count = 16;
    traffic_max_gap = 0;
    next_region = 0;
    registers_to_default();
    model = new();

    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(seed);
    for (int i = 0; i < 8; i++) void'(random_below(2));
    watchdog_cycles = 60000;

    @(posedge clk);
    start_up();
    case (test)
      "workload": test_workload();
      "solo": test_solo();
      "resets": test_resets();
      "review_flags": test_review_flags();
      "review_lists": test_review_lists();
      "solver": test_solver();
      "axi": test_axi();
      "random": test_random();
      "review_repeat": test_review_repeat();
      default: begin
        report_error({"unknown test ", test});
        finish_bench();
      end
    endcase
  end

endmodule
