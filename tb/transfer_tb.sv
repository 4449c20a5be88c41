`timescale 1ns / 1ps

module transfer_tb;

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
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int FLAG_LATENCY = 5;
  localparam int UNMAPPED_COUNT = 1016;
  localparam int INIT_CYCLES = 256;
  localparam int CYCLE_LIMIT = 60000;

  localparam int KIND_PROBE = 0;
  localparam int KIND_SINGLES = 1;
  localparam int KIND_FIELD = 2;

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
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [7:0]  scan_out;

  derbylite_ra dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .fail_valid    (fail_valid),
    .fail_ready    (fail_ready),
    .fail_data     (fail_data),
    .mrf_valid     (mrf_valid),
    .mrf_data      (mrf_data),
    .sol_valid     (sol_valid),
    .sol_ready     (sol_ready),
    .sol_data      (sol_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // run settings
  int unsigned phase;
  int unsigned seed;

  // clocks
  // axi_clk rises with the clk edges of odd number. The phase is chosen by
  // releasing rst_n so that the core leaves reset on an edge of the wanted
  // parity.
  int unsigned cycle;

  initial begin
    cycle = 0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.588;
      if (!clk) cycle++;
      clk = ~clk;
      if (clk) axi_clk = ~axi_clk;
    end
  end

  // results
  int unsigned passed;
  int unsigned failed;
  bit          finished;

  function automatic void check(bit condition, string text);
    if (finished) return;
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL edge %0d: %s", cycle, text);
      if (failed >= 25) finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("transfer: %0d passed, %0d failed (phase %0d)", passed, failed, phase);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT && !finished) begin
      check(1'b0, $sformatf("time-out after %0d cycles", CYCLE_LIMIT));
      finish_run();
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

  function automatic int ones(logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic logic [63:0] random_bits(int count);
    logic [63:0] bits;
    int          placed;
    int          position;
    bits = '0;
    placed = 0;
    while (placed < count) begin
      position = int'(random_below(64));
      if (!bits[position]) begin
        bits[position] = 1'b1;
        placed++;
      end
    end
    return bits;
  endfunction

  // words
  function automatic logic [95:0] fail_word(int region, int row, int column, logic [63:0] mask, bit last);
    logic [95:0] word;
    word = '0;
    word[63:0] = mask;
    word[67:64] = 4'(column);
    word[77:68] = 10'(row);
    word[81:78] = 4'(region);
    word[82] = last;
    return word;
  endfunction

  function automatic logic [63:0] assignment_word(int region, int close_sequence, bit column, int line, int spare,
                                                  int reason);
    logic [63:0] word;
    word = '0;
    word[3:0] = 4'(region);
    word[11:4] = 8'(close_sequence);
    word[13] = column;
    word[23:14] = 10'(line);
    word[26:24] = 3'(spare);
    word[28:27] = 2'(reason);
    return word;
  endfunction

  function automatic logic [63:0] status_word(int region, int close_sequence, int cause, int rows, int columns,
                                              int stored);
    logic [63:0] word;
    word = '0;
    word[3:0] = 4'(region);
    word[11:4] = 8'(close_sequence);
    word[12] = 1'b1;
    word[13] = cause == 0;
    word[16:14] = 3'(cause);
    word[19:17] = 3'(rows);
    word[23:20] = 4'(columns);
    word[30:24] = 7'(stored);
    return word;
  endfunction

  // register writes as the core sees them
  // Each accepted write is logged with its edge. A decision or a first word
  // at a later clk edge uses the new value, and so does a read accepted at a
  // later axi_clk edge.
  typedef struct packed {
    int unsigned edge_number;
    bit          enable;
    int          rows;
    int          columns;
  } config_t;

  // Icarus keeps no queue of structs, so the queues hold their packed bits
  logic [$bits(config_t)-1:0] config_log [$];
  bit          enable_now;
  int          rows_now;
  int          columns_now;

  function automatic config_t config_at(int unsigned edge_number);
    config_t entry;
    config_t logged;
    entry.edge_number = 0;
    entry.enable = 1'b1;
    entry.rows = 4;
    entry.columns = 8;
    for (int i = 0; i < config_log.size(); i++) begin
      logged = config_log[i];
      if (logged.edge_number < edge_number) entry = logged;
    end
    return entry;
  endfunction

  // expected read results, as bits that must be one and bits that must be zero
  typedef struct packed {
    logic [11:0] address;
    int unsigned accept_edge;
    logic [1:0]  response;
    logic [31:0] must_one;
    logic [31:0] must_zero;
    bit          busy_known;
    bit          busy;
    logic [15:0] active;
  } read_expect_t;

  logic [$bits(read_expect_t)-1:0] read_expects [$];
  int unsigned  writes_accepted;
  int unsigned  write_responses;
  int unsigned  reads_accepted;
  int unsigned  read_responses;
  int unsigned  busy_exact_reads;
  int unsigned  busy_exact_high;
  logic [1:0]   write_response_expected [$];
  int unsigned  spares_write_edge;
  int unsigned  ctrl_write_edge;
  bit           spares_written;

  // core domain
  bit          core_in_reset;
  int unsigned core_low_edges;
  int unsigned core_high_edges;
  int unsigned core_release_edge;
  int unsigned core_releases;
  int unsigned acceptances;
  int unsigned last_accept_edge;
  int unsigned words_total;
  int unsigned last_word_edge;
  int unsigned field_errors_total;
  int unsigned last_field_error_edge;
  int unsigned sessions_total;
  int unsigned unrepairable_total;
  int unsigned unrepairable_seen;
  int unsigned field_errors_seen;
  int unsigned close_number;
  int unsigned close_edges [$];
  bit          init_seen;

  typedef struct packed {
    int unsigned accept_edge;
    logic [82:0] data;
  } flag_expect_t;

  logic [$bits(flag_expect_t)-1:0] flag_expects [$];
  logic [63:0]  solution_expects [$];

  // regions as the stimulus opened them
  bit          region_active [16];
  int          region_kind [16];
  int          region_rows [16];
  int          region_columns [16];
  int          region_cause [16];
  int          region_stored [16];
  int          region_singles [16];
  int unsigned region_first_edge [16];
  int          probe_row [16];
  int          probe_bits [16];
  bit          probe_flag [16];
  int          single_row [16][16];
  int          single_bit_column [16][16];

  // stimulus words and their kind
  typedef struct packed {
    logic [95:0] word;
    int          kind;
  } stimulus_t;

  logic [$bits(stimulus_t)-1:0] pending [$];
  stimulus_t                    presented;
  bit                           accepted_now;
  bit                           stream_hold;
  bit                           traffic_on;
  int                           gap_left;

  // burst bookkeeping
  bit          burst_on;
  int unsigned burst_accepts;
  int unsigned boundary_old;
  int unsigned boundary_new;
  bit          resume_armed;
  bit          resume_expected;
  int unsigned resume_edge;

  function automatic void open_region(int region, int kind, int unsigned accept_edge);
    config_t spares;
    spares = config_at(accept_edge);
    region_active[region] = 1'b1;
    region_kind[region] = kind;
    region_rows[region] = spares.rows;
    region_columns[region] = spares.columns;
    region_cause[region] = 0;
    region_stored[region] = 0;
    region_singles[region] = 0;
    region_first_edge[region] = accept_edge;
    if (spares_written && accept_edge == spares_write_edge) boundary_old++;
    if (spares_written && accept_edge == spares_write_edge + 1) boundary_new++;
  endfunction

  // sessions of both kinds have spares of at least one in each direction, so
  // the repair rules reduce to the cases below
  function automatic void close_region(int region, int unsigned accept_edge);
    int close_sequence;
    int rows;
    int columns;
    int count;
    close_sequence = int'(close_number % 256);
    close_number++;
    close_edges.push_back(accept_edge);
    region_active[region] = 1'b0;
    if (region_kind[region] == KIND_PROBE) begin
      if (probe_flag[region]) begin
        solution_expects.push_back(assignment_word(region, close_sequence, 1'b0, probe_row[region], 0, 1));
        solution_expects.push_back(status_word(region, close_sequence, 0, 1, 0, 0));
      end else begin
        solution_expects.push_back(assignment_word(region, close_sequence, 1'b0, probe_row[region], 0,
                                                   probe_bits[region] == 1 ? 3 : 2));
        solution_expects.push_back(status_word(region, close_sequence, 0, 1, 0, probe_bits[region]));
      end
      return;
    end
    if (region_cause[region] != 0) begin
      solution_expects.push_back(status_word(region, close_sequence, region_cause[region], 0, 0, region_stored[region]));
      return;
    end
    count = region_singles[region];
    rows = count < region_rows[region] ? count : region_rows[region];
    columns = count - rows;
    for (int i = 0; i < count; i++) begin
      if (i < rows)
        solution_expects.push_back(assignment_word(region, close_sequence, 1'b0, single_row[region][i], i, 3));
      else
        solution_expects.push_back(assignment_word(region, close_sequence, 1'b1, single_bit_column[region][i], i - rows, 3));
    end
    solution_expects.push_back(status_word(region, close_sequence, 0, rows, columns, count));
  endfunction

  function automatic void accept_word(stimulus_t stimulus, int unsigned accept_edge);
    int           region;
    int           row;
    int           column;
    logic [63:0]  mask;
    logic [82:0]  flag;
    flag_expect_t flag_entry;
    int           bit_column;

    if (stimulus.word[95:83] != '0) begin
      field_errors_total++;
      field_errors_seen++;
      last_field_error_edge = accept_edge;
      return;
    end
    words_total++;
    last_word_edge = accept_edge;

    region = int'(stimulus.word[81:78]);
    row = int'(stimulus.word[77:68]);
    column = int'(stimulus.word[67:64]);
    mask = stimulus.word[63:0];
    if (!region_active[region]) open_region(region, stimulus.kind, accept_edge);
    check(region_kind[region] == stimulus.kind, $sformatf("region %0d mixes session kinds in the stimulus", region));

    flag = '0;
    flag[81:78] = 4'(region);
    flag[77:68] = 10'(row);
    flag[67:64] = 4'(column);
    if (stimulus.kind == KIND_PROBE) begin
      probe_row[region] = row;
      probe_bits[region] = ones(mask);
      probe_flag[region] = ones(mask) > region_columns[region];
      flag[82] = probe_flag[region];
    end else if (region_cause[region] == 0) begin
      for (int d = 0; d < 64; d++) if (mask[d]) bit_column = column * 64 + d;
      if (region_singles[region] + 1 > region_rows[region] + region_columns[region]) begin
        region_cause[region] = 3;
      end else begin
        single_row[region][region_singles[region]] = row;
        single_bit_column[region][region_singles[region]] = bit_column;
        region_singles[region]++;
        region_stored[region]++;
      end
    end
    flag_entry.accept_edge = accept_edge;
    flag_entry.data = flag;
    flag_expects.push_back(flag_entry);
    if (stimulus.word[82]) close_region(region, accept_edge);
  endfunction

  function automatic bit mapped(logic [11:0] address);
    case (address[11:2])
      CTRL[11:2], SPARES[11:2], ID[11:2], STATUS[11:2], WORDS[11:2], SESSIONS[11:2], UNREPAIRABLE[11:2],
      FIELD_ERRORS[11:2]:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // every unmapped word offset in turn, with address bits 1:0 stepping through all four values
  function automatic logic [11:0] unmapped_address(int unsigned index);
    int unsigned count;
    count = 0;
    for (int offset = 0; offset < 4096; offset += 4) begin
      if (mapped(12'(offset))) continue;
      if (count == index % UNMAPPED_COUNT) return 12'(offset + index % 4);
      count++;
    end
    return 12'hFFC;
  endfunction

  // what a read accepted at this axi_clk edge must return
  // Counts are taken just before the edge. A word's count rises one edge
  // after its acceptance and a status word's at the edge that takes it.
  function automatic read_expect_t read_expect(logic [11:0] address, int unsigned accept_edge);
    read_expect_t expected;
    config_t      registers;
    int unsigned  value;
    logic [15:0]  active_mask;

    registers = config_at(accept_edge);
    expected.address = address;
    expected.accept_edge = accept_edge;
    expected.response = OKAY;
    expected.must_one = '0;
    expected.must_zero = '0;
    expected.busy_known = 1'b0;
    expected.busy = 1'b0;
    expected.active = '0;
    if (!mapped(address)) begin
      expected.must_zero = '1;
      return expected;
    end
    case (address)
      CTRL: begin
        expected.must_one = {31'd0, registers.enable};
        expected.must_zero = ~expected.must_one;
      end
      SPARES: begin
        expected.must_one = {20'd0, 4'(registers.columns), 5'd0, 3'(registers.rows)};
        expected.must_zero = ~expected.must_one;
      end
      ID: begin
        expected.must_one = ID_VALUE;
        expected.must_zero = ~ID_VALUE;
      end
      default: begin
        if (core_in_reset) begin
          expected.response = SLVERR;
          expected.must_zero = '1;
        end else if (address == STATUS) begin
          expected.must_zero[31:20] = '1;
          expected.must_zero[3:2] = '1;
          if (acceptances != 0 || init_seen) expected.must_one[0] = 1'b1;
          if (accept_edge <= core_release_edge + INIT_CYCLES) expected.must_zero[0] = 1'b1;
          if (acceptances == 0) begin
            expected.must_zero[1] = 1'b1;
            expected.must_one[19:4] = '1;
          end
          if (close_edges.size() != 0 && close_edges[0] + 2 <= accept_edge) expected.must_one[1] = 1'b1;
          active_mask = '0;
          for (int g = 0; g < 16; g++)
            if (region_active[g] && region_first_edge[g] + 2 <= accept_edge) active_mask[g] = 1'b1;
          expected.must_zero[19:4] = active_mask;

          // words in flight: a clean word through the fourth edge after its
          // acceptance, a discarded word at its acceptance edge only
          if (words_total != 0 && last_word_edge + 5 >= accept_edge) expected.must_one[1] = 1'b1;
          if (field_errors_total != 0 && last_field_error_edge + 1 == accept_edge) expected.must_one[1] = 1'b1;

          // With no session left to send, BUSY is exactly the in-flight term
          // whenever OPEN shows no closed region, which only the read data tells.
          expected.busy_known = close_edges.size() == 0;
          expected.busy = expected.must_one[1];
          expected.active = active_mask;
        end else begin
          case (address)
            WORDS: value = words_total - (last_word_edge + 1 == accept_edge && words_total != 0 ? 1 : 0);
            FIELD_ERRORS: value = field_errors_total -
                                  (last_field_error_edge + 1 == accept_edge && field_errors_total != 0 ? 1 : 0);
            SESSIONS: value = sessions_total;
            default: value = unrepairable_total;
          endcase
          expected.must_one = value;
          expected.must_zero = ~value;
        end
      end
    endcase
    return expected;
  endfunction

  // both domains, in one process so that the order within an edge is fixed:
  // the axi_clk side first, with the core's events up to the edge before
  task automatic axi_side();
    read_expect_t expected;
    config_t      written;
    bit           okay;

    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
      writes_accepted++;
      write_response_expected.push_back(OKAY);
      if (s_axi_awaddr[11:2] == CTRL[11:2]) begin
        if (s_axi_wstrb[0]) enable_now = s_axi_wdata[0];
        ctrl_write_edge = cycle;
        if (resume_armed && enable_now) begin
          resume_edge = (cycle + 2 - core_release_edge) % 2 == 1 ? cycle + 2 : cycle + 3;
          resume_expected = 1'b1;
          resume_armed = 1'b0;
        end
      end
      if (s_axi_awaddr[11:2] == SPARES[11:2]) begin
        if (s_axi_wstrb[0]) rows_now = s_axi_wdata[2:0] > 3'd4 ? 4 : int'(s_axi_wdata[2:0]);
        if (s_axi_wstrb[1]) columns_now = s_axi_wdata[11:8] > 4'd8 ? 8 : int'(s_axi_wdata[11:8]);
        spares_write_edge = cycle;
        spares_written = 1'b1;
      end
      written.edge_number = cycle;
      written.enable = enable_now;
      written.rows = rows_now;
      written.columns = columns_now;
      config_log.push_back(written);
    end
    if (s_axi_bvalid && s_axi_bready) begin
      write_responses++;
      if (write_response_expected.size() == 0) begin
        check(1'b0, "write response with no write accepted");
      end else begin
        check(s_axi_bresp == write_response_expected.pop_front(), $sformatf("write response %b", s_axi_bresp));
      end
    end
    if (s_axi_arvalid && s_axi_arready) begin
      reads_accepted++;
      read_expects.push_back(read_expect(s_axi_araddr, cycle));
    end
    if (s_axi_rvalid && s_axi_rready) begin
      read_responses++;
      if (read_expects.size() == 0) begin
        check(1'b0, "read data with no read accepted");
      end else begin
        expected = read_expects.pop_front();
        okay = s_axi_rresp == expected.response && (s_axi_rdata & expected.must_one) == expected.must_one &&
               (s_axi_rdata & expected.must_zero) == '0;
        check(okay, $sformatf("read of 0x%03h accepted at edge %0d returned %h response %b, expected ones %h zeros %h response %b",
                              expected.address, expected.accept_edge, s_axi_rdata, s_axi_rresp, expected.must_one,
                              expected.must_zero, expected.response));
        if (okay && expected.busy_known && s_axi_rdata[19:4] == ~expected.active) begin
          busy_exact_reads++;
          if (expected.busy) busy_exact_high++;
          check(s_axi_rdata[1] == expected.busy,
                $sformatf("STATUS read at edge %0d with no region closed: BUSY %0d, expected %0d", expected.accept_edge,
                          s_axi_rdata[1], expected.busy));
        end
        if (expected.address == STATUS && s_axi_rresp == OKAY && s_axi_rdata[0] && !core_in_reset &&
            expected.accept_edge > core_release_edge)
          init_seen = 1'b1;
      end
    end
  endtask

  task automatic core_side();
    flag_expect_t flag;
    logic [63:0]  solution;
    config_t      decided;
    bit           sampled;

    sampled = rst_n;
    accepted_now = 1'b0;

    if (core_in_reset) begin
      check(!fail_ready && !mrf_valid && !sol_valid, "core port ready or valid in reset");
      core_high_edges = sampled ? core_high_edges + 1 : 0;
      if (core_high_edges == 2) begin
        core_in_reset = 1'b0;
        core_low_edges = 0;
        core_release_edge = cycle;
        core_releases++;
        check((cycle % 2 == 1) == (phase == 0),
              $sformatf("core left reset at edge %0d, which is not in phase %0d", cycle, phase));
      end
      return;
    end

    // fail stream
    if (fail_valid && fail_ready) begin
      accepted_now = 1'b1;
      decided = config_at(cycle - 1);
      check(decided.enable, $sformatf("word accepted from a decision at edge %0d with CTRL.ENABLE clear", cycle - 1));
      check((cycle - core_release_edge) % 2 == 1, "word accepted on an edge of the wrong parity");
      if (resume_expected) begin
        check(cycle == resume_edge, $sformatf("first word after CTRL.ENABLE was set accepted at edge %0d, expected %0d",
                                              cycle, resume_edge));
        resume_expected = 1'b0;
      end
      if (burst_on) begin
        if (burst_accepts != 0)
          check(cycle == last_accept_edge + 2, $sformatf("burst word accepted %0d edges after the one before",
                                                         cycle - last_accept_edge));
        burst_accepts++;
      end
      acceptances++;
      last_accept_edge = cycle;
      accept_word(presented, cycle);
    end
    if (resume_expected && cycle > resume_edge) begin
      check(1'b0, $sformatf("no word accepted at edge %0d after CTRL.ENABLE was set", resume_edge));
      resume_expected = 1'b0;
    end

    // flag words
    if (mrf_valid) begin
      if (flag_expects.size() == 0) begin
        check(1'b0, $sformatf("flag word %h with no word accepted", mrf_data));
      end else begin
        flag = flag_expects.pop_front();
        check(cycle == flag.accept_edge + FLAG_LATENCY && mrf_data == flag.data,
              $sformatf("flag word %h at edge %0d, expected %h at edge %0d", mrf_data, cycle, flag.data,
                        flag.accept_edge + FLAG_LATENCY));
      end
    end else if (flag_expects.size() != 0) begin
      flag = flag_expects[0];
      if (cycle >= flag.accept_edge + FLAG_LATENCY) begin
        void'(flag_expects.pop_front());
        check(1'b0, $sformatf("no flag word at edge %0d for the word accepted at edge %0d", cycle, flag.accept_edge));
      end
    end

    // solution words
    if (sol_valid && sol_ready) begin
      if (solution_expects.size() == 0) begin
        check(1'b0, $sformatf("solution word %h with none expected", sol_data));
      end else begin
        solution = solution_expects.pop_front();
        check(sol_data == solution, $sformatf("solution word %h, expected %h", sol_data, solution));
      end
      if (sol_data[12]) begin
        sessions_total++;
        if (!sol_data[13]) begin
          unrepairable_total++;
          unrepairable_seen++;
        end
        if (close_edges.size() != 0) void'(close_edges.pop_front());
      end
    end

    // the core enters reset at the second edge that samples rst_n low
    core_low_edges = sampled ? 0 : core_low_edges + 1;
    if (core_low_edges == 2) begin
      core_in_reset = 1'b1;
      core_high_edges = 0;
      flag_expects.delete();
      solution_expects.delete();
      close_edges.delete();
      for (int g = 0; g < 16; g++) region_active[g] = 1'b0;
      words_total = 0;
      field_errors_total = 0;
      sessions_total = 0;
      unrepairable_total = 0;
      close_number = 0;
      acceptances = 0;
      init_seen = 1'b0;
      burst_accepts = 0;
    end
  endtask

  always @(posedge clk) begin
    if (!finished) begin
      if (cycle % 2 == 1 && axi_rst_n) axi_side();
      core_side();
    end
  end

  // fail stream source
  function automatic stimulus_t stimulus(logic [95:0] word, int kind);
    stimulus_t entry;
    entry.word = word;
    entry.kind = kind;
    return entry;
  endfunction

  function automatic void queue_session(int region, int kind, int length, int probe_width);
    int          rows [16];
    int          bit_columns [16];
    int          candidate;
    bit          fresh;
    logic [63:0] mask;

    if (kind == KIND_PROBE) begin
      pending.push_back(stimulus(fail_word(region, int'(random_below(1024)), int'(random_below(16)),
                                           random_bits(probe_width), 1'b1), KIND_PROBE));
      return;
    end
    for (int i = 0; i < length; i++) begin
      fresh = 1'b0;
      while (!fresh) begin
        candidate = int'(random_below(1024));
        fresh = 1'b1;
        for (int j = 0; j < i; j++) if (rows[j] == candidate) fresh = 1'b0;
      end
      rows[i] = candidate;
      fresh = 1'b0;
      while (!fresh) begin
        candidate = int'(random_below(1024));
        fresh = 1'b1;
        for (int j = 0; j < i; j++) if (bit_columns[j] == candidate) fresh = 1'b0;
      end
      bit_columns[i] = candidate;
    end
    for (int i = 0; i < length; i++) begin
      mask = '0;
      mask[bit_columns[i] % 64] = 1'b1;
      pending.push_back(stimulus(fail_word(region, rows[i], bit_columns[i] / 64, mask, i == length - 1),
                                 KIND_SINGLES));
    end
  endfunction

  function automatic void queue_traffic();
    int                           regions [3];
    int                           cursor [3];
    int                           limit [3];
    int                           pick;
    logic [95:0]                  word;
    logic [$bits(stimulus_t)-1:0] merged [$];

    regions[0] = int'(random_below(16));
    regions[1] = (regions[0] + 1 + int'(random_below(15))) % 16;
    regions[2] = regions[0];
    while (regions[2] == regions[0] || regions[2] == regions[1]) regions[2] = int'(random_below(16));
    for (int s = 0; s < 3; s++) begin
      if (random_below(100) < 40) queue_session(regions[s], KIND_PROBE, 1, 1 + int'(random_below(8)));
      else queue_session(regions[s], KIND_SINGLES, 1 + int'(random_below(12)), 0);
      limit[s] = pending.size();
    end
    cursor[0] = 0;
    cursor[1] = limit[0];
    cursor[2] = limit[1];

    // interleave the three sessions, keeping the order within each
    while (cursor[0] != limit[0] || cursor[1] != limit[1] || cursor[2] != limit[2]) begin
      pick = int'(random_below(3));
      if (cursor[pick] != limit[pick]) begin
        merged.push_back(pending[cursor[pick]]);
        cursor[pick]++;
      end
      if (random_below(100) < 8) begin
        word = fail_word(int'(random_below(16)), int'(random_below(1024)), int'(random_below(16)),
                         random_bits(1 + int'(random_below(4))), random_below(2) == 1);
        word[83 + random_below(13)] = 1'b1;
        merged.push_back(stimulus(word, KIND_FIELD));
      end
    end
    pending = merged;
  endfunction

  always @(posedge clk) begin
    #0.3;
    if (!finished) begin
      if (stream_hold) begin
        fail_valid = 1'b0;
        fail_data = '0;
      end else if (!fail_valid || accepted_now) begin
        if (pending.size() == 0 && traffic_on) queue_traffic();
        if (accepted_now && traffic_on && !burst_on) gap_left = random_below(3) == 0 ? int'(random_below(4)) : 0;
        if (pending.size() != 0 && gap_left == 0) begin
          presented = pending.pop_front();
          fail_valid = 1'b1;
          fail_data = presented.word;
        end else begin
          if (gap_left > 0) gap_left--;
          fail_valid = 1'b0;
          fail_data = '0;
        end
      end
      sol_ready = traffic_on ? random_below(100) < 75 : 1'b1;
    end
  end

  // axi master
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    @(posedge axi_clk);
    #0.3;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    @(posedge axi_clk);
    while (!(s_axi_awready && s_axi_wready)) @(posedge axi_clk);
    #0.3;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    @(posedge axi_clk);
    while (!s_axi_bvalid) @(posedge axi_clk);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axi_clk);
    #0.3;
    axi_read_now(address, data, response);
  endtask

  // offered at once, so between edges of axi_clk
  task automatic axi_read_now(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk);
    while (!s_axi_arready) @(posedge axi_clk);
    #0.3;
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk);
    while (!s_axi_rvalid) @(posedge axi_clk);
    data = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  // background reads of every register, checked by the monitor
  bit          reader_on;
  bit          reader_busy;
  int unsigned unmapped_next;

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    logic [11:0] address;
    int unsigned pick;
    reader_on = 1'b0;
    reader_busy = 1'b0;
    unmapped_next = 0;
    forever begin
      @(posedge axi_clk);
      if (reader_on && !finished) begin
        reader_busy = 1'b1;
        case (random_below(8))
          0: address = CTRL;
          1: address = SPARES;
          2: address = STATUS;
          3: address = WORDS;
          4: address = SESSIONS;
          5: address = UNREPAIRABLE;
          6: address = FIELD_ERRORS;
          default: begin
            pick = random_below(4);
            if (pick == 0) begin
              address = ID;
            end else if (pick == 1) begin
              address = unmapped_address(unmapped_next);
              unmapped_next++;
            end else begin
              address = WORDS;
            end
          end
        endcase
        axi_read(address, data, response);
        reader_busy = 1'b0;
        repeat (random_below(3)) @(posedge axi_clk);
      end
    end
  end

  task automatic pause_reader();
    reader_on = 1'b0;
    while (reader_busy) @(posedge axi_clk);
  endtask

  // sequences
  // rst_n changed after edge k is sampled at edges k+1 and k+2, so the core
  // enters or leaves reset at edge k+2
  int unsigned planned_release;
  logic [31:0] side_data;
  logic [1:0]  side_response;

  task automatic release_core();
    @(posedge clk);
    while ((cycle % 2 == 1) != (phase == 0)) @(posedge clk);
    planned_release = cycle + 2;
    #0.4;
    rst_n = 1'b1;
  endtask

  // an access offered in the first axi_clk cycle after the core leaves reset
  task automatic read_after_release();
    logic [31:0] data;
    logic [1:0]  response;
    while (cycle < planned_release || cycle % 2 == 0) @(posedge clk);
    #0.3;
    axi_read_now(STATUS, data, response);
    axi_read(WORDS, data, response);
  endtask

  task automatic wait_init();
    logic [31:0] data;
    logic [1:0]  response;
    data = '0;
    while (!data[0]) axi_read(STATUS, data, response);
  endtask

  // every session out and every region open again
  task automatic drain();
    pause_reader();
    while (pending.size() != 0 || fail_valid) @(posedge clk);
    wait_idle();
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    logic [1:0]  response;
    int unsigned start;
    pause_reader();
    while (solution_expects.size() != 0) @(posedge clk);
    start = cycle;
    data = '0;
    while (data != STATUS_IDLE && cycle < start + 3000) axi_read(STATUS, data, response);
    check(data == STATUS_IDLE, $sformatf("STATUS %h after the sessions drained, expected %h", data, STATUS_IDLE));
    reader_on = 1'b1;
  endtask

  task automatic start_burst();
    burst_accepts = 0;
    burst_on = 1'b1;
  endtask

  task automatic stop_burst();
    while (pending.size() != 0 || fail_valid) @(posedge clk);
    burst_on = 1'b0;
  endtask

  // new spare counts written while first words stream in, one every other
  // edge, so that a first word lands next to the write's edge
  task automatic spares_burst(bit singles);
    int rows_new;
    int columns_new;
    int width;
    int length;
    drain();
    rows_new = rows_now;
    columns_new = columns_now;
    while (rows_new == rows_now) rows_new = 1 + int'(random_below(4));
    while (columns_new == columns_now) columns_new = 1 + int'(random_below(8));
    width = (columns_new < columns_now ? columns_new : columns_now) + 1;
    if (rows_new + columns_new != rows_now + columns_now)
      length = (rows_new + columns_new < rows_now + columns_now ? rows_new + columns_new : rows_now + columns_now) + 1;
    else
      length = rows_now + columns_now;

    // first words of sixteen sessions, then the rest of the singles sessions
    for (int g = 0; g < 16; g++) begin
      if (singles) queue_session(g, KIND_SINGLES, length, 0);
      else queue_session(g, KIND_PROBE, 1, width);
    end
    if (singles) begin
      logic [$bits(stimulus_t)-1:0] reordered [$];
      for (int i = 0; i < length; i++)
        for (int g = 0; g < 16; g++) reordered.push_back(pending[g * length + i]);
      pending = reordered;
    end

    start_burst();
    while (burst_accepts < 5) @(posedge clk);
    axi_write(SPARES, {20'd0, 4'(columns_new), 5'd0, 3'(rows_new)}, 4'b0011);
    stop_burst();
  endtask

  // CTRL.ENABLE cleared in the middle of a burst and set again while a word
  // waits at the port
  task automatic enable_burst();
    int unsigned off_edge;
    int unsigned last_allowed;
    drain();
    for (int g = 0; g < 16; g++) queue_session(g, KIND_PROBE, 1, 1 + int'(random_below(8)));
    start_burst();
    while (burst_accepts < 5) @(posedge clk);
    axi_write(CTRL, 32'd0, 4'b0001);
    off_edge = ctrl_write_edge;
    repeat (40) @(posedge clk);
    last_allowed = (off_edge + 1 - core_release_edge) % 2 == 1 ? off_edge + 1 : off_edge;
    check(last_accept_edge == last_allowed,
          $sformatf("last word before CTRL.ENABLE cleared at edge %0d accepted at edge %0d, expected %0d",
                    off_edge, last_accept_edge, last_allowed));
    check(pending.size() != 0 && fail_valid, "the burst ended before CTRL.ENABLE was cleared");
    burst_on = 1'b0;

    // regions open again, then the waiting word goes at the first allowed edge
    wait_idle();
    start_burst();
    resume_armed = 1'b1;
    axi_write(CTRL, 32'd1, 4'b0001);
    stop_burst();
  endtask

  task automatic random_writes(int count);
    logic [31:0] data;
    repeat (count) begin
      repeat (10 + random_below(60)) @(posedge axi_clk);
      if (random_below(100) < 80) begin
        data = '0;
        data[2:0] = 3'(1 + random_below(7));
        data[11:8] = 4'(1 + random_below(15));
        case (random_below(4))
          0: axi_write(SPARES, data, 4'b0001);
          1: axi_write(SPARES, data, 4'b0010);
          default: axi_write(SPARES, data, 4'b1111);
        endcase
      end else begin
        axi_write(CTRL, 32'd0, 4'b0001);
        repeat (5 + random_below(40)) @(posedge axi_clk);
        axi_write(CTRL, 32'd1, 4'b0001);
      end
    end
  endtask

  // A core reset alone in mid-traffic, released on the same phase. With
  // boundary set, a read accepted at axi_clk edge a+6 meets the edge at which
  // the core enters reset and the last edge before it leaves, and otherwise
  // the edge after it enters and an access right after it leaves.
  task automatic core_reset(bit boundary);
    logic [31:0] data;
    logic [1:0]  response;
    pause_reader();
    @(posedge axi_clk);
    fork
      axi_read(STATUS, side_data, side_response);
      begin
        repeat (boundary ? 4 : 3) @(posedge clk);
        #0.4;
        stream_hold = 1'b1;
        traffic_on = 1'b0;
        pending.delete();
        rst_n = 1'b0;
        fail_valid = 1'b0;
        fail_data = '0;
      end
    join
    repeat (4) @(posedge axi_clk);
    axi_read(SPARES, data, response);
    axi_read(CTRL, data, response);
    axi_read(FIELD_ERRORS, data, response);
    axi_read(unmapped_address(unmapped_next), data, response);
    unmapped_next++;
    if (boundary) begin
      @(posedge axi_clk);
      fork
        axi_read(STATUS, side_data, side_response);
        begin
          repeat (4 + phase) @(posedge clk);
          planned_release = cycle + 2;
          #0.4;
          rst_n = 1'b1;
        end
      join
    end else begin
      release_core();
      read_after_release();
    end
    wait_init();
    stream_hold = 1'b0;
    reader_on = 1'b1;
  endtask

  // Clean and discarded words one at a time under back-to-back STATUS reads.
  // No region is closed meanwhile, so every read's BUSY is known exactly.
  bit status_reads_on;
  bit status_reads_busy;

  task automatic status_reads();
    logic [31:0] data;
    logic [1:0]  response;
    status_reads_busy = 1'b1;
    while (status_reads_on) axi_read(STATUS, data, response);
    status_reads_busy = 1'b0;
  endtask

  task automatic isolated_words();
    logic [95:0] word;
    int unsigned count;
    drain();
    pause_reader();
    status_reads_on = 1'b1;
    fork
      status_reads();
    join_none
    for (int i = 0; i < 60; i++) begin
      word = fail_word(5 + i % 2, 100 + i, i / 2 % 16, 64'(1) << (7 * i % 64), 1'b0);
      if (i % 5 == 4) word[88] = 1'b1;
      count = acceptances;
      pending.push_back(stimulus(word, i % 5 == 4 ? KIND_FIELD : KIND_SINGLES));
      while (acceptances == count) @(posedge clk);
      repeat (i % 11) @(posedge clk);
    end
    status_reads_on = 1'b0;
    while (status_reads_busy) @(posedge clk);
    pending.push_back(stimulus(fail_word(5, 900, 15, 64'h1, 1'b1), KIND_SINGLES));
    pending.push_back(stimulus(fail_word(6, 900, 15, 64'h1, 1'b1), KIND_SINGLES));
    drain();
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    phase = 0;
    seed = 1;
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8) ^ 64'(phase);
    passed = 0;
    failed = 0;
    busy_exact_reads = 0;
    busy_exact_high = 0;
    status_reads_on = 1'b0;
    status_reads_busy = 1'b0;
    finished = 1'b0;
    enable_now = 1'b1;
    rows_now = 4;
    columns_now = 8;
    spares_written = 1'b0;
    core_in_reset = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_releases = 0;
    unrepairable_seen = 0;
    field_errors_seen = 0;
    acceptances = 0;
    burst_on = 1'b0;
    resume_expected = 1'b0;
    resume_armed = 1'b0;
    boundary_old = 0;
    boundary_new = 0;
    stream_hold = 1'b0;
    traffic_on = 1'b0;
    gap_left = 0;
    for (int g = 0; g < 16; g++) region_active[g] = 1'b0;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fail_valid = 1'b0;
    fail_data = '0;
    sol_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    // axi_clk domain first, with the core still in reset
    repeat (4) @(posedge axi_clk);
    #0.3;
    axi_rst_n = 1'b1;
    repeat (3) @(posedge axi_clk);
    axi_read(ID, data, response);
    axi_read(STATUS, data, response);
    axi_read(WORDS, data, response);
    for (int i = 0; i < UNMAPPED_COUNT; i++) axi_read(unmapped_address(i), data, response);
    axi_write(SPARES, 32'h0000_0603, 4'b0011);
    axi_read(SPARES, data, response);
    release_core();
    read_after_release();
    wait_init();
    reader_on = 1'b1;

    // spare counts and enables landing next to first words
    for (int i = 0; i < 6; i++) spares_burst(i % 2 == 1);
    for (int i = 0; i < 3; i++) enable_burst();

    // random traffic with a core reset in the middle
    traffic_on = 1'b1;
    random_writes(20);
    core_reset(1'b1);
    traffic_on = 1'b1;
    random_writes(20);
    core_reset(1'b0);
    traffic_on = 1'b1;
    random_writes(20);
    traffic_on = 1'b0;
    drain();
    isolated_words();

    // final counts against the stimulus
    pause_reader();
    axi_read(WORDS, data, response);
    check(data == words_total, $sformatf("WORDS %0d at the end, %0d words accepted", data, words_total));
    axi_read(FIELD_ERRORS, data, response);
    check(data == field_errors_total, $sformatf("FIELD_ERRORS %0d at the end, %0d discarded", data,
                                                field_errors_total));
    axi_read(SESSIONS, data, response);
    check(data == close_number, $sformatf("SESSIONS %0d at the end, %0d sessions closed", data, close_number));
    axi_read(UNREPAIRABLE, data, response);
    check(data == unrepairable_total, $sformatf("UNREPAIRABLE %0d at the end, %0d sent", data, unrepairable_total));
    repeat (4) @(posedge axi_clk);

    check(writes_accepted == write_responses, $sformatf("%0d writes accepted, %0d responses", writes_accepted,
                                                        write_responses));
    check(reads_accepted == read_responses, $sformatf("%0d reads accepted, %0d responses", reads_accepted,
                                                      read_responses));
    check(boundary_old + boundary_new != 0, "no first word was accepted at or just after a SPARES write's edge");
    check(core_releases == 3, $sformatf("%0d core reset releases, expected 3", core_releases));
    check(busy_exact_reads > 100 && busy_exact_high > 20,
          $sformatf("only %0d STATUS reads with BUSY known exactly, %0d of them with words in flight", busy_exact_reads,
                    busy_exact_high));
    check(unrepairable_seen != 0 && field_errors_seen != 0, "no unrepairable session or no field error in the run");
    $display("phase %0d: %0d writes, %0d reads, %0d sessions closed after the last core reset, %0d unrepairable and %0d field errors in the run",
             phase, writes_accepted, reads_accepted, close_number, unrepairable_seen, field_errors_seen);
    $display("phase %0d: first words at the edge of a SPARES write %0d, at the edge after it %0d", phase,
             boundary_old, boundary_new);
    $display("phase %0d: %0d STATUS reads with BUSY known exactly (%0d with words in flight), %0d unmapped reads after the sweep",
             phase, busy_exact_reads, busy_exact_high, unmapped_next);
    finish_run();
  end

endmodule
