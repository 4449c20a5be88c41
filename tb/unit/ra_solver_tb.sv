`timescale 1ns / 1ps

module ra_solver_tb;
  import ra_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  logic        idle;
  logic        start = 1'b0;
  close_info_t close_info = '0;
  logic        loaded;
  logic [3:0]  region;
  logic        read_request;
  logic [1:0]  read_list;
  logic [1:0]  read_bank;
  logic [7:0]  read_address;
  logic        read_grant;
  logic        read_data_valid;
  logic [33:0] read_data;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;

  ra_solver dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .idle            (idle),
    .start           (start),
    .close_info      (close_info),
    .loaded          (loaded),
    .region          (region),
    .read_request    (read_request),
    .read_list       (read_list),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_grant      (read_grant),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data)
  );

  // list macros
  logic [31:0] cluster_memory [4][256];
  logic [31:0] singles_memory [256];
  logic [33:0] line_memory [256];

  int          grant_percent = 100;
  int          ready_percent = 100;
  logic        grant_enable = 1'b1;
  logic        stage1_valid = 1'b0;
  logic [1:0]  stage1_list;
  logic [1:0]  stage1_bank;
  logic [7:0]  stage1_address;
  logic        stage2_valid = 1'b0;
  logic [33:0] stage2_data;

  assign read_grant = read_request && grant_enable;
  assign read_data_valid = stage2_valid;
  assign read_data = stage2_valid ? stage2_data : 34'h0;

  always @(posedge clk) begin
    grant_enable <= $urandom_range(99) < grant_percent;
    out_ready <= $urandom_range(99) < ready_percent;
    stage1_valid <= read_request && read_grant;
    stage1_list <= read_list;
    stage1_bank <= read_bank;
    stage1_address <= read_address;
    stage2_valid <= stage1_valid;
    case (stage1_list)
      LIST_CLUSTER: stage2_data <= {2'b00, cluster_memory[stage1_bank][stage1_address]};
      LIST_SINGLES: stage2_data <= {2'b00, singles_memory[stage1_address]};
      default: stage2_data <= line_memory[stage1_address];
    endcase
  end

  // reference solver
  logic [63:0] expected [$];
  int          errors = 0;
  int          sessions = 0;
  int          words = 0;
  int          cause_count [8];

  int          entry_row [64];
  int          entry_column [64];
  bit          entry_valid [64];
  int          entries;

  function automatic logic [63:0] assignment_word(input int region_number, input int sequence_number,
                                                  input int direction, input int line, input int spare,
                                                  input int reason);
    logic [63:0] word = '0;
    word[3:0] = 4'(region_number);
    word[11:4] = 8'(sequence_number);
    word[13] = 1'(direction);
    word[23:14] = 10'(line);
    word[26:24] = 3'(spare);
    word[28:27] = 2'(reason);
    return word;
  endfunction

  function automatic logic [63:0] status_word(input int region_number, input int sequence_number,
                                              input int cause, input int rows_used, input int columns_used,
                                              input int stored);
    logic [63:0] word = '0;
    word[3:0] = 4'(region_number);
    word[11:4] = 8'(sequence_number);
    word[12] = 1'b1;
    word[13] = cause == 0;
    word[16:14] = 3'(cause);
    word[19:17] = 3'(rows_used);
    word[23:20] = 4'(columns_used);
    word[30:24] = 7'(stored);
    return word;
  endfunction

  function automatic int line_total(input int direction, input int line);
    int n = 0;
    for (int e = 0; e < entries; e++) begin
      if (entry_valid[e] && (direction == 0 ? entry_row[e] : entry_column[e]) == line) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic void clear_line(input int direction, input int line);
    for (int e = 0; e < entries; e++) begin
      if ((direction == 0 ? entry_row[e] : entry_column[e]) == line) begin
        entry_valid[e] = 1'b0;
      end
    end
  endfunction

  function automatic void model_session(input close_info_t info);
    int region_number = int'(info.region);
    int sequence_number = int'(info.sequence_number);
    int spare [2];
    int used [2];
    int cause = int'(info.cause);
    bit done = 1'b0;

    spare[0] = int'(info.spare_rows);
    spare[1] = int'(info.spare_columns);
    used[0] = 0;
    used[1] = 0;

    if (cause != 0) begin
      expected.push_back(status_word(region_number, sequence_number, cause, 0, 0, int'(info.stored)));
      cause_count[cause]++;
      return;
    end

    // load
    entries = 0;
    for (int i = 0; i < int'(info.cluster_count); i++) begin
      logic [31:0] entry = cluster_memory[i % 4][{4'(region_number), 4'(i / 4)}];
      for (int b = 0; b < 16; b++) begin
        if (entry[b]) begin
          entry_row[entries] = int'(entry[31:22]);
          entry_column[entries] = int'({entry[21:16], 4'(b)});
          entry_valid[entries] = 1'b1;
          entries++;
        end
      end
    end
    for (int i = 0; i < int'(info.singles_count); i++) begin
      logic [31:0] entry = singles_memory[{4'(region_number), 4'(i)}];
      entry_row[entries] = int'(entry[19:10]);
      entry_column[entries] = int'(entry[9:0]);
      entry_valid[entries] = 1'b1;
      entries++;
    end

    // must-repair lines
    for (int i = 0; i < int'(info.line_count) && !done; i++) begin
      logic [33:0] entry = line_memory[{4'(region_number), 4'(i)}];
      int direction = int'(entry[10]);
      if (used[direction] >= spare[direction]) begin
        cause = 5;
        done = 1'b1;
      end else begin
        expected.push_back(assignment_word(region_number, sequence_number, direction, int'(entry[9:0]),
                                           used[direction], 1));
        used[direction]++;
        clear_line(direction, int'(entry[9:0]));
      end
    end

    // reclassify
    while (!done) begin
      bit found = 1'b0;
      int best_must = 0;
      int best_count = 0;
      int best_direction = 0;
      int best_line = 0;
      for (int e = 0; e < entries; e++) begin
        if (entry_valid[e]) begin
          for (int direction = 0; direction < 2; direction++) begin
            int line = direction == 0 ? entry_row[e] : entry_column[e];
            int n = line_total(direction, line);
            int must = n > spare[1-direction] - used[1-direction] ? 1 : 0;
            bit candidate = must == 1 || (n >= 2 && used[direction] < spare[direction]);
            if (candidate && (!found || must * 128 + n > best_must * 128 + best_count)) begin
              found = 1'b1;
              best_must = must;
              best_count = n;
              best_direction = direction;
              best_line = line;
            end
          end
        end
      end
      if (!found) begin
        break;
      end
      if (best_must == 1 && used[best_direction] >= spare[best_direction]) begin
        cause = 5;
        done = 1'b1;
      end else begin
        expected.push_back(assignment_word(region_number, sequence_number, best_direction, best_line,
                                           used[best_direction], best_must == 1 ? 1 : 2));
        used[best_direction]++;
        clear_line(best_direction, best_line);
      end
    end

    // matching
    for (int e = 0; e < entries && !done; e++) begin
      if (entry_valid[e]) begin
        int direction = used[0] < spare[0] ? 0 : 1;
        if (used[direction] >= spare[direction]) begin
          cause = 5;
          done = 1'b1;
        end else begin
          int line = direction == 0 ? entry_row[e] : entry_column[e];
          expected.push_back(assignment_word(region_number, sequence_number, direction, line,
                                             used[direction], 3));
          used[direction]++;
          clear_line(direction, line);
        end
      end
    end

    expected.push_back(status_word(region_number, sequence_number, cause, used[0], used[1],
                                   int'(info.stored)));
    cause_count[cause]++;
  endfunction

  // session generator
  int          next_sequence = 0;
  int          row_pool [16];
  int          column_pool [16];
  int          row_choices;
  int          column_choices;

  function automatic close_info_t random_session(input int line_limit);
    close_info_t info = '0;
    int region_number = $urandom_range(15);
    int total = 0;
    int limit = $urandom_range(64, 1);
    int cluster_count = $urandom_range(40);
    int singles_count = $urandom_range(16);
    int line_count = $urandom_range(line_limit);

    row_choices = $urandom_range(12, 1);
    column_choices = $urandom_range(12, 1);
    for (int i = 0; i < 16; i++) begin
      row_pool[i] = $urandom_range(1023);
      column_pool[i] = $urandom_range(1023);
    end

    info.region = 4'(region_number);
    info.sequence_number = 8'(next_sequence);
    info.spare_rows = 3'($urandom_range(4));
    info.spare_columns = 4'($urandom_range(8));
    next_sequence++;

    for (int i = 0; i < cluster_count && total < limit; i++) begin
      int column = column_pool[$urandom_range(column_choices - 1)];
      logic [31:0] entry = '0;
      entry[31:22] = 10'(row_pool[$urandom_range(row_choices - 1)]);
      entry[21:16] = 6'(column >> 4);
      entry[15:0] = 16'(1 << (column % 16));
      for (int b = $urandom_range(3); b > 0; b--) begin
        entry[$urandom_range(15)] = 1'b1;
      end
      while (total + $countones(entry[15:0]) > 64) begin
        entry[15:0] = entry[15:0] & (entry[15:0] - 16'd1);
      end
      if (entry[15:0] != 16'd0) begin
        cluster_memory[info.cluster_count % 4][{4'(region_number), 4'(info.cluster_count / 4)}] = entry;
        info.cluster_count++;
        total += $countones(entry[15:0]);
      end
    end

    for (int i = 0; i < singles_count && total < 64; i++) begin
      logic [31:0] entry = '0;
      entry[19:10] = 10'(row_pool[$urandom_range(row_choices - 1)]);
      entry[9:0] = 10'(column_pool[$urandom_range(column_choices - 1)]);
      singles_memory[{4'(region_number), 4'(i)}] = entry;
      info.singles_count++;
      total++;
    end

    for (int i = 0; i < line_count; i++) begin
      logic [33:0] entry = '0;
      entry[10] = 1'($urandom_range(1));
      entry[9:0] = entry[10] ? 10'(column_pool[$urandom_range(column_choices - 1)])
                             : 10'(row_pool[$urandom_range(row_choices - 1)]);
      line_memory[{4'(region_number), 4'(i)}] = entry;
    end
    info.line_count = 5'(line_count);
    info.stored = 7'(total);

    if ($urandom_range(9) == 0) begin
      info.cause = 3'($urandom_range(4, 1));
    end
    return info;
  endfunction

  // fails on a few faulty lines plus isolated fails, usually repairable
  function automatic close_info_t line_session();
    close_info_t info = '0;
    int region_number = $urandom_range(15);
    int rows = $urandom_range(4);
    int columns = $urandom_range(8);
    int faulty_rows = $urandom_range(rows);
    int faulty_columns = $urandom_range(columns);
    int isolated = $urandom_range(rows + columns - faulty_rows - faulty_columns);
    int total = 0;
    logic [31:0] cluster [$];
    logic [31:0] singles [$];

    info.region = 4'(region_number);
    info.sequence_number = 8'(next_sequence);
    info.spare_rows = 3'(rows);
    info.spare_columns = 4'(columns);
    next_sequence++;

    for (int i = 0; i < faulty_rows; i++) begin
      int row = $urandom_range(1023);
      for (int k = $urandom_range(3, 1); k > 0 && total < 60; k--) begin
        logic [31:0] entry = '0;
        entry[31:22] = 10'(row);
        entry[21:16] = 6'($urandom_range(63));
        for (int b = $urandom_range(4, 1); b > 0; b--) begin
          entry[$urandom_range(15)] = 1'b1;
        end
        total += $countones(entry[15:0]);
        cluster.push_back(entry);
      end
      if ($urandom_range(1) == 0) begin
        line_memory[{4'(region_number), 4'(info.line_count)}] = 34'(row);
        info.line_count++;
      end
    end

    for (int i = 0; i < faulty_columns; i++) begin
      int column = $urandom_range(1023);
      for (int k = $urandom_range(4, 1); k > 0 && total < 63; k--) begin
        logic [31:0] entry = '0;
        entry[31:22] = 10'($urandom_range(1023));
        entry[21:16] = 6'(column >> 4);
        entry[column % 16] = 1'b1;
        total++;
        if ($urandom_range(1) == 0 && singles.size() < 16) begin
          singles.push_back({12'h000, entry[31:22], 6'(column >> 4), 4'(column % 16)});
        end else begin
          cluster.push_back(entry);
        end
      end
      if ($urandom_range(1) == 0) begin
        line_memory[{4'(region_number), 4'(info.line_count)}] = 34'(1024 + column);
        info.line_count++;
      end
    end

    for (int i = 0; i < isolated && total < 64 && singles.size() < 16; i++) begin
      singles.push_back({12'h000, 10'($urandom_range(1023)), 10'($urandom_range(1023))});
      total++;
    end

    cluster.shuffle();
    singles.shuffle();
    foreach (cluster[i]) begin
      cluster_memory[i % 4][{4'(region_number), 4'(i / 4)}] = cluster[i];
    end
    foreach (singles[i]) begin
      singles_memory[{4'(region_number), 4'(i)}] = singles[i];
    end
    info.cluster_count = 7'(cluster.size());
    info.singles_count = 5'(singles.size());
    info.stored = 7'(total);
    return info;
  endfunction

  // directed sessions
  function automatic close_info_t directed_session(input int rows, input int columns,
                                                   input int cause, input int row_list [],
                                                   input int column_list [], input int line_list []);
    close_info_t info = '0;
    info.region = 4'(next_sequence % 16);
    info.sequence_number = 8'(next_sequence);
    info.spare_rows = 3'(rows);
    info.spare_columns = 4'(columns);
    info.cause = 3'(cause);
    next_sequence++;
    for (int i = 0; i < row_list.size(); i++) begin
      logic [31:0] entry = '0;
      entry[19:10] = 10'(row_list[i]);
      entry[9:0] = 10'(column_list[i]);
      singles_memory[{info.region, 4'(i)}] = entry;
    end
    for (int i = 0; i < line_list.size(); i++) begin
      line_memory[{info.region, 4'(i)}] = 34'(line_list[i]);
    end
    info.singles_count = 5'(row_list.size());
    info.line_count = 5'(line_list.size());
    info.stored = 7'(row_list.size());
    return info;
  endfunction

  // session driver and port checks
  bit          session_reads_allowed = 1'b0;
  int          reads_expected = 0;
  int          reads_returned = 0;
  int          loaded_pulses = 0;
  bit          loaded_due = 1'b0;
  bit          check_rate = 1'b0;
  int          last_single_cycle = -10;
  logic [11:0] last_single_session = '1;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (loaded !== loaded_due) begin
        $display("error: loaded %b at cycle %0d, expected %b", loaded, cycle, loaded_due);
        errors++;
      end
      loaded_due <= start && (close_info.cause != 3'd0 || close_info.cluster_count + close_info.singles_count
                                                          + close_info.line_count == 0)
                    || read_data_valid && reads_returned + 1 == reads_expected;
      if (loaded) begin
        loaded_pulses <= loaded_pulses + 1;
      end
      if (read_request && !session_reads_allowed) begin
        $display("error: read request at cycle %0d in a session that reads nothing", cycle);
        errors++;
      end
      if (read_data_valid) begin
        reads_returned <= reads_returned + 1;
      end
      if (!idle && region !== close_info.region) begin
        $display("error: region %0d at cycle %0d, expected %0d", region, cycle, close_info.region);
        errors++;
      end
      if (out_valid && out_ready) begin
        words++;
        if (expected.size() == 0) begin
          $display("error: unexpected word %h at cycle %0d", out_data, cycle);
          errors++;
        end else begin
          logic [63:0] want;
          want = expected.pop_front();
          if (out_data !== want) begin
            $display("error: word %h at cycle %0d, expected %h", out_data, cycle, want);
            errors++;
          end
        end
        if (check_rate && out_data[12] == 1'b0 && out_data[28:27] == 2'd3) begin
          if (out_data[11:0] == last_single_session && cycle != last_single_cycle + 1) begin
            $display("error: matching words %0d cycles apart at cycle %0d", cycle - last_single_cycle, cycle);
            errors++;
          end
          last_single_cycle <= cycle;
          last_single_session <= out_data[11:0];
        end
      end
    end
  end

  // inputs change on the falling edge, away from the gated clocks
  task automatic run_session(input close_info_t info);
    while (!idle) begin
      @(posedge clk);
    end
    @(negedge clk);
    model_session(info);
    close_info = info;
    start = 1'b1;
    session_reads_allowed = info.cause == 3'd0;
    reads_expected = info.cause == 3'd0 ? int'(info.cluster_count) + int'(info.singles_count)
                                        + int'(info.line_count) : 0;
    reads_returned = 0;
    loaded_pulses = 0;
    @(negedge clk);
    start = 1'b0;
    @(posedge clk);
    while (!idle) begin
      @(posedge clk);
    end
    if (loaded_pulses != 1) begin
      $display("error: %0d loaded pulses in session %0d", loaded_pulses, info.sequence_number);
      errors++;
    end
    sessions++;
  endtask

  task automatic drain();
    int wait_cycles = 0;
    while (expected.size() != 0 && wait_cycles < 2000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (3) @(posedge clk);
    if (expected.size() != 0) begin
      $display("error: %0d words never came", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // expected words of the directed cases, checked against the reference too
  task automatic directed(input string name, input close_info_t info, input logic [63:0] want []);
    int first_word = expected.size();
    model_session(info);
    for (int i = 0; i < want.size(); i++) begin
      if (expected.size() < first_word + want.size() || expected[first_word+i] !== want[i]) begin
        $display("error: reference differs from the hand result of %s at word %0d", name, i);
        errors++;
      end
    end
    repeat (expected.size() - first_word) begin
      void'(expected.pop_back());
    end
    run_session(info);
    drain();
  endtask

  close_info_t info;

  initial begin
    #2ms;
    $fatal(1, "FAIL ra_solver_tb: time-out with %0d errors", errors);
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    if (idle !== 1'b1 || out_valid !== 1'b0 || read_request !== 1'b0 || loaded !== 1'b0) begin
      $display("error: outputs after reset");
      errors++;
    end

    // tie: column of entry 0 ahead of row of entry 1, both n = 2
    info = directed_session(4, 8, 0, '{1, 2, 2}, '{10, 10, 20}, '{});
    directed("tie", info, '{assignment_word(info.region, info.sequence_number, 1, 10, 0, 2),
                            assignment_word(info.region, info.sequence_number, 0, 2, 0, 3),
                            status_word(info.region, info.sequence_number, 0, 1, 1, 3)});

    // must-repair column ranks above an earlier row of equal n
    info = directed_session(1, 2, 0, '{3, 3, 7, 8}, '{100, 101, 5, 5}, '{});
    directed("must", info, '{assignment_word(info.region, info.sequence_number, 1, 5, 0, 1),
                             assignment_word(info.region, info.sequence_number, 0, 3, 0, 1),
                             status_word(info.region, info.sequence_number, 0, 1, 1, 4)});

    // row ahead of column of the same entry
    info = directed_session(2, 2, 0, '{4, 4, 9}, '{30, 31, 30}, '{});
    directed("row first", info, '{assignment_word(info.region, info.sequence_number, 0, 4, 0, 2),
                                  assignment_word(info.region, info.sequence_number, 0, 9, 1, 3),
                                  status_word(info.region, info.sequence_number, 0, 2, 0, 3)});

    // cause 5 in reclassify
    info = directed_session(0, 1, 0, '{1, 2}, '{1, 2}, '{});
    directed("exhausted reclassify", info, '{assignment_word(info.region, info.sequence_number, 1, 1, 0, 1),
                                             status_word(info.region, info.sequence_number, 5, 0, 1, 2)});

    // cause 5 in matching
    info = directed_session(1, 1, 0, '{11, 12, 13}, '{21, 22, 23}, '{});
    directed("exhausted matching", info, '{assignment_word(info.region, info.sequence_number, 0, 11, 0, 3),
                                           assignment_word(info.region, info.sequence_number, 1, 22, 0, 3),
                                           status_word(info.region, info.sequence_number, 5, 1, 1, 3)});

    // line list first, entries on the lines cleared
    info = directed_session(2, 2, 0, '{40, 40, 41}, '{50, 51, 52}, '{40, 1024 + 52});
    directed("lines", info, '{assignment_word(info.region, info.sequence_number, 0, 40, 0, 1),
                              assignment_word(info.region, info.sequence_number, 1, 52, 0, 1),
                              status_word(info.region, info.sequence_number, 0, 1, 1, 3)});

    // unrepairable session reads nothing
    info = directed_session(4, 8, 3, '{1, 2}, '{3, 4}, '{});
    info.stored = 7'd17;
    directed("unrepairable", info, '{status_word(info.region, info.sequence_number, 3, 0, 0, 17)});

    // empty session
    info = directed_session(4, 8, 0, '{}, '{}, '{});
    directed("empty", info, '{status_word(info.region, info.sequence_number, 0, 0, 0, 0)});

    // stalled output: the next session still loads
    ready_percent = 0;
    repeat (2) @(posedge clk);
    info = directed_session(4, 8, 0, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12},
                            '{100, 101, 102, 103, 104, 105, 106, 107, 108, 109, 110, 111, 112}, '{});
    run_session(info);
    info = directed_session(4, 8, 0, '{5, 6}, '{7, 8}, '{});
    fork
      run_session(info);
      begin
        while (!loaded) begin
          @(posedge clk);
        end
        if (out_ready !== 1'b0 || out_valid !== 1'b1) begin
          $display("error: second session loaded only after the output moved");
          errors++;
        end
        ready_percent = 100;
      end
    join
    drain();

    // matching at full rate
    ready_percent = 100;
    grant_percent = 100;
    check_rate = 1'b1;
    for (int i = 0; i < 300; i++) begin
      run_session(i % 2 == 0 ? random_session(4) : line_session());
    end
    drain();
    check_rate = 1'b0;

    // random ports
    for (int i = 0; i < 3000; i++) begin
      grant_percent = $urandom_range(100, 20);
      ready_percent = $urandom_range(100, 10);
      case (i % 3)
        0: run_session(random_session(4));
        1: run_session(random_session(16));
        default: run_session(line_session());
      endcase
    end
    drain();

    $display("sessions %0d, words %0d, causes 0:%0d 1-4:%0d 5:%0d", sessions, words, cause_count[0],
             cause_count[1] + cause_count[2] + cause_count[3] + cause_count[4], cause_count[5]);
    if (errors == 0) begin
      $display("PASS ra_solver_tb");
    end else begin
      $fatal(1, "FAIL ra_solver_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
