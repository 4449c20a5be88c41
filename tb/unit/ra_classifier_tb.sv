`timescale 1ns / 1ps

module ra_classifier_tb;
  import ra_pkg::*;

  localparam int SOLVERS = 2;
  localparam int WORDS = 8000;
  localparam int SUSTAINED = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint edge_number = 0;
  int errors = 0;

  always #0.588 clk = ~clk;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // design ports
  logic                     fail_valid = 1'b0;
  logic [95:0]              fail_data = '0;
  logic                     fail_ready_q;
  logic                     cfg_enable = 1'b1;
  logic [2:0]               cfg_spare_rows = 3'd4;
  logic [3:0]               cfg_spare_columns = 4'd8;
  logic [3:0]               bank_init_done = '0;
  logic [15:0]              region_closed;
  logic                     line_room;
  logic [3:0]               word_valid;
  logic [3:0]               word_region;
  logic [9:0]               word_row;
  logic [3:0]               word_column;
  logic [63:0]              word_mask;
  logic                     word_last;
  logic                     word_first;
  logic [2:0]               word_spare_rows;
  logic [3:0]               word_spare_columns;
  logic                     status_init_done;
  logic [31:0]              count_words;
  logic [31:0]              count_field_errors;

  logic [3:0]               bank_word_valid;
  logic [1:0]               bank_word_region_high;
  logic [9:0]               bank_word_row;
  logic [3:0]               bank_word_column;
  logic [63:0]              bank_word_mask;
  logic                     bank_word_first;
  logic [2:0]               bank_word_spare_rows;
  logic [3:0]               bank_word_spare_columns;
  logic [3:0]               bank_result_valid = '0;
  logic [3:0]               bank_result_row_flag = '0;
  logic [3:0][63:0]         bank_result_column_flags = '0;
  logic [3:0][63:0]         bank_result_stored = '0;
  logic [3:0]               bank_result_single = '0;
  logic [3:0]               bank_result_cause_rows = '0;
  logic [3:0]               bank_result_cause_columns = '0;
  logic [3:0]               bank_clear_request;
  logic [3:0][1:0]          bank_clear_region_high;
  logic [3:0]               bank_clear_done = '0;

  logic                     mrf_valid_q;
  logic [82:0]              mrf_data;

  logic [3:0]               cluster_write;
  logic [3:0][7:0]          cluster_write_address;
  logic [3:0][31:0]         cluster_write_data;
  logic                     singles_write;
  logic [7:0]               singles_write_address;
  logic [31:0]              singles_write_data;
  logic                     line_write;
  logic [7:0]               line_write_address;
  logic [33:0]              line_write_data;

  logic [SOLVERS-1:0]       solver_idle = '1;
  logic [SOLVERS-1:0]       solver_start;
  close_info_t              close_info;
  logic [SOLVERS-1:0]       solver_loaded = '0;
  logic [SOLVERS-1:0][3:0]  solver_region = '0;
  logic [15:0]              status_open;
  logic                     status_busy;

  logic [SOLVERS-1:0]       read_request = '0;
  logic [SOLVERS-1:0][1:0]  read_list = '0;
  logic [SOLVERS-1:0][1:0]  read_bank = '0;
  logic [SOLVERS-1:0][7:0]  read_address = '0;
  logic [SOLVERS-1:0]       read_grant;
  logic [SOLVERS-1:0]       read_data_valid;
  logic [33:0]              read_data;

  ra_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .fail_valid         (fail_valid),
    .fail_data          (fail_data),
    .fail_ready_q       (fail_ready_q),
    .cfg_enable         (cfg_enable),
    .cfg_spare_rows     (cfg_spare_rows),
    .cfg_spare_columns  (cfg_spare_columns),
    .bank_init_done     (bank_init_done),
    .region_open        (status_open),
    .region_closed      (region_closed),
    .line_room          (line_room),
    .word_valid         (word_valid),
    .word_region        (word_region),
    .word_row           (word_row),
    .word_column        (word_column),
    .word_mask          (word_mask),
    .word_last          (word_last),
    .word_first         (word_first),
    .word_spare_rows    (word_spare_rows),
    .word_spare_columns (word_spare_columns),
    .status_init_done   (status_init_done),
    .count_words        (count_words),
    .count_field_errors (count_field_errors)
  );

  ra_classifier #(.SOLVERS(SOLVERS)) u_classifier (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (1'b0),
    .word_valid                (word_valid),
    .word_region               (word_region),
    .word_row                  (word_row),
    .word_column               (word_column),
    .word_mask                 (word_mask),
    .word_last                 (word_last),
    .word_first                (word_first),
    .word_spare_rows           (word_spare_rows),
    .word_spare_columns        (word_spare_columns),
    .region_closed             (region_closed),
    .line_room                 (line_room),
    .bank_word_valid           (bank_word_valid),
    .bank_word_region_high     (bank_word_region_high),
    .bank_word_row             (bank_word_row),
    .bank_word_column          (bank_word_column),
    .bank_word_mask            (bank_word_mask),
    .bank_word_first           (bank_word_first),
    .bank_word_spare_rows      (bank_word_spare_rows),
    .bank_word_spare_columns   (bank_word_spare_columns),
    .bank_result_valid         (bank_result_valid),
    .bank_result_row_flag      (bank_result_row_flag),
    .bank_result_column_flags  (bank_result_column_flags),
    .bank_result_stored        (bank_result_stored),
    .bank_result_single        (bank_result_single),
    .bank_result_cause_rows    (bank_result_cause_rows),
    .bank_result_cause_columns (bank_result_cause_columns),
    .bank_clear_request        (bank_clear_request),
    .bank_clear_region_high    (bank_clear_region_high),
    .bank_clear_done           (bank_clear_done),
    .mrf_valid_q               (mrf_valid_q),
    .mrf_data                  (mrf_data),
    .cluster_write             (cluster_write),
    .cluster_write_address     (cluster_write_address),
    .cluster_write_data        (cluster_write_data),
    .singles_write             (singles_write),
    .singles_write_address     (singles_write_address),
    .singles_write_data        (singles_write_data),
    .line_write                (line_write),
    .line_write_address        (line_write_address),
    .line_write_data           (line_write_data),
    .solver_idle               (solver_idle),
    .solver_start              (solver_start),
    .close_info                (close_info),
    .solver_loaded             (solver_loaded),
    .solver_region             (solver_region),
    .status_open               (status_open),
    .status_busy               (status_busy)
  );

  ra_list_store #(.SOLVERS(SOLVERS)) u_list_store (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .cluster_write         (cluster_write),
    .cluster_write_address (cluster_write_address),
    .cluster_write_data    (cluster_write_data),
    .singles_write         (singles_write),
    .singles_write_address (singles_write_address),
    .singles_write_data    (singles_write_data),
    .line_write            (line_write),
    .line_write_address    (line_write_address),
    .line_write_data       (line_write_data),
    .read_request          (read_request),
    .read_list             (read_list),
    .read_bank             (read_bank),
    .read_address          (read_address),
    .read_grant            (read_grant),
    .read_data_valid       (read_data_valid),
    .read_data             (read_data)
  );

  // reference of the counter rules, per region
  logic [3:0] row_count [16][1024];
  logic [3:0] column_count [16][1024];
  int rows_left [16];
  int columns_left [16];
  int spare_rows [16];
  int spare_columns [16];
  int cause [16];
  int stored [16];
  logic [33:0] cluster_list [16][$];
  logic [33:0] singles_list [16][$];
  logic [33:0] line_list [16][$];

  // region life as seen at the ports: 0 open, 1 active, 2 closed
  int region_phase [16];
  bit region_cleared [16];
  bit region_loaded [16];
  longint last_flag_edge [16];
  longint reopen_edge [16];

  typedef struct packed {
    logic        row_flag;
    logic [63:0] column_flags;
    logic [63:0] stored;
    logic        single;
    logic        cause_rows;
    logic        cause_columns;
  } result_t;

  typedef struct packed {
    logic [1:0]  region_high;
    logic [9:0]  row;
    logic [3:0]  column;
    logic [63:0] mask;
    logic        first;
    logic [2:0]  spare_rows;
    logic [3:0]  spare_columns;
    result_t     result;
  } bank_word_t;

  class session_t;
    int region;
    int sequence_number;
    int spare_rows;
    int spare_columns;
    int cause;
    int stored;
    logic [33:0] cluster [$];
    logic [33:0] singles [$];
    logic [33:0] line [$];
  endclass

  bank_word_t bank_expect [4][$];
  session_t close_order [$];
  longint flag_edge [$];
  logic [82:0] flag_expect [$];
  int sessions_closed = 0;
  int words_expected = 0;
  int errors_expected = 0;
  int cause_seen [8];
  int accepted = 0;
  int stall_cycles = 0;
  longint sustained_first = 0;
  longint sustained_last = 0;

  function automatic int count_ones(logic [63:0] bits);
    int total = 0;
    for (int dq = 0; dq < 64; dq++) begin
      total += int'(bits[dq]);
    end
    return total;
  endfunction

  function automatic void check(bit condition, string what);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("error at edge %0d: %s", edge_number, what);
      end
    end
  endfunction

  // counter rules of one word
  function automatic result_t classify(int region, int row, int column, logic [63:0] mask);
    result_t result = '0;
    int count = row_count[region][row];
    logic [63:0] uncovered = '0;
    int row_next;
    int flagged = 0;
    int uncovered_total;
    if (count == 15) begin
      return result;
    end
    for (int dq = 0; dq < 64; dq++) begin
      uncovered[dq] = mask[dq] && column_count[region][64 * column + dq] < 15;
    end
    uncovered_total = count_ones(uncovered);
    row_next = count + uncovered_total;
    if (row_next > 15) begin
      row_next = 15;
    end
    if (row_next > spare_columns[region]) begin
      row_count[region][row] = 4'hf;
      result.row_flag = 1'b1;
      if (rows_left[region] == 0) begin
        result.cause_rows = 1'b1;
      end else begin
        rows_left[region]--;
      end
      return result;
    end
    row_count[region][row] = 4'(row_next);
    for (int dq = 0; dq < 64; dq++) begin
      if (uncovered[dq]) begin
        int bit_column = 64 * column + dq;
        if (int'(column_count[region][bit_column]) + 1 > spare_rows[region]) begin
          column_count[region][bit_column] = 4'hf;
          result.column_flags[dq] = 1'b1;
          flagged++;
        end else begin
          column_count[region][bit_column] = column_count[region][bit_column] + 4'd1;
        end
      end
    end
    result.stored = uncovered & ~result.column_flags;
    if (count_ones(result.stored) == 1 && uncovered_total == 1 && count == 0) begin
      for (int dq = 0; dq < 64; dq++) begin
        if (result.stored[dq] && column_count[region][64 * column + dq] == 4'd1) begin
          result.single = 1'b1;
        end
      end
    end
    if (flagged > columns_left[region]) begin
      result.cause_columns = 1'b1;
      columns_left[region] = 0;
    end else begin
      columns_left[region] -= flagged;
    end
    return result;
  endfunction

  // everything that follows from an accepted word
  task automatic accept_word(logic [95:0] data);
    int region = int'(data[81:78]);
    int row = int'(data[77:68]);
    int column = int'(data[67:64]);
    logic [63:0] mask = data[63:0];
    bit last = data[82];
    bit first;
    result_t result;
    bank_word_t bank_word;
    int word_cause = 0;
    accepted++;
    check(region_phase[region] != 2 || (region_cleared[region] && region_loaded[region]), $sformatf("word accepted for closed region %0d", region));
    if (data[95:83] != '0) begin
      errors_expected++;
      return;
    end
    words_expected++;
    if (region_phase[region] == 2) begin
      region_phase[region] = 0;
      region_cleared[region] = 1'b0;
      region_loaded[region] = 1'b0;
    end
    first = region_phase[region] == 0;
    if (first) begin
      spare_rows[region] = int'(cfg_spare_rows);
      spare_columns[region] = int'(cfg_spare_columns);
      rows_left[region] = spare_rows[region];
      columns_left[region] = spare_columns[region];
      cause[region] = 0;
      stored[region] = 0;
      cluster_list[region].delete();
      singles_list[region].delete();
      line_list[region].delete();
      entries_written[region] = 0;
    end
    region_phase[region] = last ? 2 : 1;
    result = classify(region, row, column, mask);

    bank_word.region_high = 2'(region >> 2);
    bank_word.row = 10'(row);
    bank_word.column = 4'(column);
    bank_word.mask = mask;
    bank_word.first = first;
    bank_word.spare_rows = 3'(spare_rows[region]);
    bank_word.spare_columns = 4'(spare_columns[region]);
    bank_word.result = result;
    bank_expect[region % 4].push_back(bank_word);

    flag_edge.push_back(edge_number + 5);
    flag_expect.push_back({result.row_flag, 4'(region), 10'(row), 4'(column), result.column_flags});

    // list rules
    if (result.cause_rows) begin
      word_cause = 1;
    end else if (result.cause_columns) begin
      word_cause = 2;
    end else if (result.single && cause[region] == 0 && singles_list[region].size() >= spare_rows[region] + spare_columns[region]) begin
      word_cause = 3;
    end else if (stored[region] + count_ones(result.stored) > 64) begin
      word_cause = 4;
    end
    if (cause[region] == 0 && word_cause != 0) begin
      cause[region] = word_cause;
    end else if (cause[region] == 0) begin
      if (result.row_flag) begin
        line_list[region].push_back({23'd0, 1'b0, 10'(row)});
      end
      for (int dq = 0; dq < 64; dq++) begin
        if (result.column_flags[dq]) begin
          line_list[region].push_back({23'd0, 1'b1, 4'(column), 6'(dq)});
        end
      end
      if (result.single) begin
        for (int dq = 0; dq < 64; dq++) begin
          if (result.stored[dq]) begin
            singles_list[region].push_back({14'd0, 10'(row), 4'(column), 6'(dq)});
          end
        end
      end else begin
        for (int group = 0; group < 4; group++) begin
          if (result.stored[16 * group +: 16] != '0) begin
            cluster_list[region].push_back({2'd0, 10'(row), 4'(column), 2'(group), result.stored[16 * group +: 16]});
          end
        end
      end
      stored[region] += count_ones(result.stored);
    end

    if (last) begin
      session_t session = new;
      session.region = region;
      session.sequence_number = sessions_closed % 256;
      session.spare_rows = spare_rows[region];
      session.spare_columns = spare_columns[region];
      session.cause = cause[region];
      session.stored = stored[region];
      session.cluster = cluster_list[region];
      session.singles = singles_list[region];
      session.line = line_list[region];
      close_order.push_back(session);
      sessions_closed++;
      cause_seen[cause[region]]++;
      last_flag_edge[region] = edge_number + 5;
    end
  endtask

  // fail word source
  int gap = 0;
  int hold = 0;
  logic fail_valid_seen = 1'b0;
  logic fail_ready_seen = 1'b0;
  logic cfg_enable_seen = 1'b0;
  logic init_done_seen = 1'b0;
  int row_base [16];

  function automatic int active_regions();
    int total = 0;
    for (int region = 0; region < 16; region++) begin
      total += int'(region_phase[region] == 1);
    end
    return total;
  endfunction

  logic [95:0] directed [$];

  function automatic logic [95:0] fail_word(int region, int row, int column, logic [63:0] mask, bit last);
    return {13'd0, last, 4'(region), 10'(row), 4'(column), mask};
  endfunction

  // session styles: 0 mixed, 1 many stored fails, 2 singles
  int region_style [16];

  function automatic logic [95:0] make_word(int region, bit last);
    logic [95:0] data = '0;
    int kind;
    int row;
    int column;
    logic [63:0] mask = '0;
    if (region_phase[region] != 1) begin
      region_style[region] = $urandom_range(2);
    end
    kind = region_style[region] == 1 ? 0 : region_style[region] == 2 ? 50 : $urandom_range(99);
    if (kind < 40) begin
      row = row_base[region] + $urandom_range(31);
      column = $urandom_range(3);
      for (int count = 0; count < 2; count++) begin
        mask[$urandom_range(63)] = 1'b1;
      end
    end else if (kind < 65) begin
      row = $urandom_range(1023);
      column = $urandom_range(15);
      mask[$urandom_range(63)] = 1'b1;
    end else if (kind < 72) begin
      row = $urandom_range(1023);
      column = $urandom_range(15);
      mask = {$urandom, $urandom};
    end else if (kind < 85) begin
      row = $urandom_range(1023);
      column = region % 4;
      mask[region * 3] = 1'b1;
      mask[$urandom_range(63)] = $urandom_range(1) == 1;
    end else if (kind < 92) begin
      row = row_base[region] + $urandom_range(3);
      column = $urandom_range(1);
      mask = 64'h0001_0001_0001_0001 << $urandom_range(15);
    end else begin
      row = $urandom_range(1023);
      column = $urandom_range(15);
    end
    data[63:0] = mask;
    data[67:64] = 4'(column);
    data[77:68] = 10'(row);
    data[81:78] = 4'(region);
    data[82] = last;
    if ($urandom_range(99) < 3) begin
      data[95:83] = 13'($urandom_range(8191, 1));
    end
    return data;
  endfunction

  // A closed region takes two cycles after its clear and load to reopen.
  function automatic int pick_region(bit open_only);
    int region = $urandom_range(15);
    if (!open_only && $urandom_range(99) < 8) begin
      return region;
    end
    for (int step = 0; step < 16; step++) begin
      int candidate = (region + step) % 16;
      if (region_phase[candidate] != 2 || (region_cleared[candidate] && region_loaded[candidate] && edge_number >= reopen_edge[candidate] + 2)) begin
        return candidate;
      end
    end
    return region;
  endfunction

  // The next word follows in the cycle after an acceptance unless a gap is
  // drawn. The sustained phase offers open regions only, without gaps.
  task automatic present_next();
    if (directed.size() != 0) begin
      fail_data <= directed.pop_front();
      fail_valid <= 1'b1;
    end else if (accepted < WORDS + SUSTAINED) begin
      automatic int region = pick_region(accepted >= WORDS);
      fail_data <= make_word(region, $urandom_range(99) < (region_style[region] == 1 ? 1 : 4));
      fail_valid <= 1'b1;
    end else begin
      for (int region = 0; region < 16; region++) begin
        if (region_phase[region] == 1) begin
          fail_data <= fail_word(region, 0, 0, '0, 1'b1);
          fail_valid <= 1'b1;
          break;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      fail_valid <= 1'b0;
    end else begin
      check(!(fail_ready_q && fail_ready_seen), "fail_ready high in two successive cycles");
      check(!(fail_ready_q && !fail_valid_seen), "fail_ready high after a cycle without fail_valid");
      check(!(fail_ready_q && !cfg_enable_seen), "fail_ready high with the enable low at the decision");
      check(!(fail_ready_q && !init_done_seen), "fail_ready high before the initialization");
      if (fail_valid && fail_ready_q) begin
        accept_word(fail_data);
        if (accepted == WORDS + 1) begin
          sustained_first = edge_number;
        end else if (accepted == WORDS + SUSTAINED) begin
          sustained_last = edge_number;
        end
        fail_valid <= 1'b0;
        gap = (directed.size() != 0 || accepted >= WORDS || $urandom_range(99) < 70) ? 0 : $urandom_range(3);
        hold = 0;
        if (gap == 0) begin
          present_next();
        end
      end else if (fail_valid) begin
        hold++;
        stall_cycles += int'(hold > 1);
        check(hold < 3000, "word never accepted");
      end else if (gap > 0) begin
        gap--;
      end else begin
        present_next();
      end
    end
    fail_valid_seen <= fail_valid;
    fail_ready_seen <= fail_ready_q;
    cfg_enable_seen <= cfg_enable;
    init_done_seen <= status_init_done;
  end

  // configuration changes, after the directed words
  always @(posedge clk) begin
    if (directed.size() == 0 && accepted < WORDS && $urandom_range(999) < 4) begin
      cfg_spare_rows <= 3'($urandom_range(4));
      cfg_spare_columns <= 4'($urandom_range(8));
    end
    if (cfg_enable && accepted < WORDS && $urandom_range(999) < 2) begin
      cfg_enable <= 1'b0;
    end else if (!cfg_enable && $urandom_range(99) < 10) begin
      cfg_enable <= 1'b1;
    end
  end

  // flag words
  always @(posedge clk) begin
    if (rst_n) begin
      if (mrf_valid_q) begin
        if (flag_edge.size() == 0) begin
          check(1'b0, "flag word without a fail word");
        end else begin
          check(flag_edge[0] == edge_number, $sformatf("flag word sampled at edge %0d, expected %0d", edge_number, flag_edge[0]));
          check(mrf_data == flag_expect[0], $sformatf("flag word %h, expected %h", mrf_data, flag_expect[0]));
          void'(flag_edge.pop_front());
          void'(flag_expect.pop_front());
        end
      end else begin
        check(mrf_data == '0, "flag data not zero while invalid");
        check(flag_edge.size() == 0 || flag_edge[0] > edge_number, "flag word missing");
      end
    end
  end

  // list writes, checked against the expected entries as they leave the queues
  int entries_written [16];

  task automatic check_write(string list, int region, int index, logic [33:0] data, logic [33:0] expected [$]);
    if (index >= expected.size()) begin
      check(1'b0, $sformatf("%s write of region %0d index %0d beyond its list", list, region, index));
    end else begin
      check(data == expected[index], $sformatf("%s write of region %0d index %0d: %h, expected %h", list, region, index, data, expected[index]));
    end
    entries_written[region]++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int macro = 0; macro < 4; macro++) begin
        if (cluster_write[macro]) begin
          automatic int region = int'(cluster_write_address[macro][7:4]);
          check_write("cluster", region, 4 * int'(cluster_write_address[macro][3:0]) + macro, {2'd0, cluster_write_data[macro]}, cluster_list[region]);
        end
      end
      if (singles_write) begin
        check_write("singles", int'(singles_write_address[7:4]), int'(singles_write_address[3:0]), {2'd0, singles_write_data}, singles_list[singles_write_address[7:4]]);
      end
      if (line_write) begin
        check_write("line", int'(line_write_address[7:4]), int'(line_write_address[3:0]), line_write_data, line_list[line_write_address[7:4]]);
      end
    end
  end

  // counter bank stand-ins, results registered at edge 3
  bank_word_t bank_stage1 [4];
  bank_word_t bank_stage2 [4];
  bit bank_valid1 [4];
  bit bank_valid2 [4];
  bit clear_active [4];
  int clear_timer [4];
  int clear_region [4];

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_result_valid[bank] <= bank_valid2[bank];
      if (bank_valid2[bank]) begin
        bank_result_row_flag[bank] <= bank_stage2[bank].result.row_flag;
        bank_result_column_flags[bank] <= bank_stage2[bank].result.column_flags;
        bank_result_stored[bank] <= bank_stage2[bank].result.stored;
        bank_result_single[bank] <= bank_stage2[bank].result.single;
        bank_result_cause_rows[bank] <= bank_stage2[bank].result.cause_rows;
        bank_result_cause_columns[bank] <= bank_stage2[bank].result.cause_columns;
      end
      bank_valid2[bank] <= bank_valid1[bank];
      bank_stage2[bank] <= bank_stage1[bank];
      bank_valid1[bank] <= bank_word_valid[bank];
      if (bank_word_valid[bank]) begin
        if (bank_expect[bank].size() == 0) begin
          check(1'b0, $sformatf("bank %0d word without an accepted word", bank));
        end else begin
          automatic bank_word_t expected = bank_expect[bank].pop_front();
          check(bank_word_region_high == expected.region_high && bank_word_row == expected.row && bank_word_column == expected.column && bank_word_mask == expected.mask,
                $sformatf("bank %0d word fields", bank));
          check(bank_word_first == expected.first, $sformatf("bank %0d word_first %0b", bank, bank_word_first));
          check(!expected.first || (bank_word_spare_rows == expected.spare_rows && bank_word_spare_columns == expected.spare_columns), $sformatf("bank %0d spares", bank));
          bank_stage1[bank] <= expected;
        end
      end
    end
  end

  // bank clear and initialization
  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_clear_done[bank] <= 1'b0;
      bank_init_done[bank] <= rst_n && (bank_init_done[bank] || edge_number > longint'(262 + 3 * bank));
      if (!rst_n) begin
        clear_active[bank] = 1'b0;
      end else if (bank_clear_request[bank]) begin
        automatic int region = 4 * int'(bank_clear_region_high[bank]) + bank;
        check(!clear_active[bank], $sformatf("bank %0d clear requested twice", bank));
        check(region_phase[region] == 2 && edge_number > last_flag_edge[region] - 1, $sformatf("clear of region %0d before its last write-back", region));
        clear_active[bank] = 1'b1;
        clear_region[bank] = region;
        clear_timer[bank] = $urandom_range(80, 5);
      end else if (clear_active[bank]) begin
        clear_timer[bank]--;
        if (clear_timer[bank] == 0) begin
          automatic int region = clear_region[bank];
          for (int line = 0; line < 1024; line++) begin
            row_count[region][line] = '0;
            column_count[region][line] = '0;
          end
          clear_active[bank] = 1'b0;
          region_cleared[region] = 1'b1;
          reopen_edge[region] = edge_number;
          bank_clear_done[bank] <= 1'b1;
        end
      end
    end
  end

  // solver stand-ins
  typedef struct packed {
    logic [1:0]  list;
    logic [1:0]  bank;
    logic [7:0]  address;
    logic [33:0] data;
  } read_t;

  read_t solver_reads [SOLVERS][$];
  logic [33:0] solver_expect [SOLVERS][$];
  int solver_state [SOLVERS];
  int solver_timer [SOLVERS];
  int solver_session_region [SOLVERS];
  int sessions_loaded = 0;
  int sessions_started = 0;
  int directed_region [6] = '{5, 6, 7, 8, 0, 4};
  int directed_cause [6] = '{4, 3, 0, 0, 0, 0};
  logic [SOLVERS-1:0] solver_idle_seen = '1;

  always @(posedge clk) begin
    solver_idle_seen <= solver_idle;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      check($countones(solver_start) <= 1, "more than one solver started");
      check($countones(read_grant) <= 1, "more than one read granted");
      check($countones(read_data_valid) <= 1, "more than one read returned");
    end
    for (int solver = 0; solver < SOLVERS; solver++) begin
      solver_loaded[solver] <= 1'b0;
      if (!rst_n) begin
        solver_state[solver] = 0;
        solver_idle[solver] <= 1'b1;
        read_request[solver] <= 1'b0;
        continue;
      end
      if (solver_start[solver]) begin
        check(solver_idle[solver], $sformatf("solver %0d started while busy", solver));
        for (int lower = 0; lower < solver; lower++) begin
          check(!solver_idle_seen[lower], $sformatf("solver %0d started with solver %0d idle", solver, lower));
        end
        if (close_order.size() == 0) begin
          check(1'b0, "session started that never closed");
        end else begin
          automatic session_t session = close_order.pop_front();
          automatic int region = session.region;
          check(int'(close_info.region) == region, $sformatf("close_info region %0d, expected %0d", close_info.region, region));
          check(int'(close_info.sequence_number) == session.sequence_number, $sformatf("close_info sequence %0d, expected %0d", close_info.sequence_number, session.sequence_number));
          check(int'(close_info.spare_rows) == session.spare_rows && int'(close_info.spare_columns) == session.spare_columns, "close_info spares");
          check(int'(close_info.cause) == session.cause, $sformatf("region %0d close_info cause %0d, expected %0d", region, close_info.cause, session.cause));
          check(int'(close_info.stored) == session.stored, $sformatf("region %0d close_info stored %0d, expected %0d", region, close_info.stored, session.stored));
          check(int'(close_info.cluster_count) == session.cluster.size(), $sformatf("region %0d cluster count %0d, expected %0d", region, close_info.cluster_count, session.cluster.size()));
          check(int'(close_info.singles_count) == session.singles.size(), $sformatf("region %0d singles count %0d, expected %0d", region, close_info.singles_count, session.singles.size()));
          check(int'(close_info.line_count) == session.line.size(), $sformatf("region %0d line count %0d, expected %0d", region, close_info.line_count, session.line.size()));
          // the directed sessions close first
          if (sessions_started < 6) begin
            check(region == directed_region[sessions_started] && session.cause == directed_cause[sessions_started],
                  $sformatf("directed session %0d: region %0d cause %0d", sessions_started, region, session.cause));
          end
          sessions_started++;
          check(entries_written[region] == session.cluster.size() + session.singles.size() + session.line.size(),
                $sformatf("region %0d started with %0d entries written", region, entries_written[region]));
          solver_session_region[solver] = region;
          if (session.cause == 0) begin
            foreach (session.cluster[index]) begin
              solver_reads[solver].push_back({LIST_CLUSTER, 2'(index % 4), 4'(region), 4'(index >> 2), session.cluster[index]});
            end
            foreach (session.singles[index]) begin
              solver_reads[solver].push_back({LIST_SINGLES, 2'd0, 4'(region), 4'(index), session.singles[index]});
            end
            foreach (session.line[index]) begin
              solver_reads[solver].push_back({LIST_LINE, 2'd0, 4'(region), 4'(index), session.line[index]});
            end
          end
        end
        solver_idle[solver] <= 1'b0;
        solver_state[solver] = 1;
      end
      if (read_grant[solver]) begin
        check(read_request[solver] && solver_reads[solver].size() != 0, $sformatf("solver %0d granted without a request", solver));
        solver_expect[solver].push_back(solver_reads[solver][0].data);
        void'(solver_reads[solver].pop_front());
      end
      if (read_data_valid[solver]) begin
        if (solver_expect[solver].size() == 0) begin
          check(1'b0, $sformatf("solver %0d read data without a grant", solver));
        end else begin
          automatic logic [33:0] expected = solver_expect[solver].pop_front();
          check(read_data == expected, $sformatf("solver %0d region %0d list entry %h, expected %h", solver, solver_session_region[solver], read_data, expected));
        end
      end
      if (solver_state[solver] == 1 && !solver_start[solver] && solver_reads[solver].size() == 0 && solver_expect[solver].size() == 0) begin
        solver_loaded[solver] <= 1'b1;
        solver_region[solver] <= 4'(solver_session_region[solver]);
        region_loaded[solver_session_region[solver]] = 1'b1;
        if (region_cleared[solver_session_region[solver]]) begin
          reopen_edge[solver_session_region[solver]] = edge_number;
        end
        sessions_loaded++;
        solver_state[solver] = 2;
        solver_timer[solver] = $urandom_range(30);
      end else if (solver_state[solver] == 2) begin
        if (solver_timer[solver] == 0) begin
          solver_state[solver] = 0;
          solver_idle[solver] <= 1'b1;
        end else begin
          solver_timer[solver]--;
        end
      end
      read_request[solver] <= solver_reads[solver].size() != 0;
      if (solver_reads[solver].size() != 0) begin
        read_list[solver] <= solver_reads[solver][0].list;
        read_bank[solver] <= solver_reads[solver][0].bank;
        read_address[solver] <= solver_reads[solver][0].address;
      end
    end
  end

  // run
  initial begin
    for (int region = 0; region < 16; region++) begin
      region_phase[region] = 0;
      row_base[region] = 64 * region;
      for (int line = 0; line < 1024; line++) begin
        row_count[region][line] = '0;
        column_count[region][line] = '0;
      end
    end
    // reset released away from the rising edge, so gated clocks see it in order
    // stored fails beyond 64 in region 5
    for (int word = 0; word < 40; word++) begin
      directed.push_back(fail_word(5, 320 + word, word % 16, 64'd3 << (2 * (word / 16)), 1'b0));
    end
    directed.push_back(fail_word(5, 0, 0, '0, 1'b1));
    // thirteen singles in region 6
    for (int word = 0; word < 13; word++) begin
      directed.push_back(fail_word(6, 384 + word, word, 64'd1 << (3 * word), word == 12));
    end
    // a word behind the last word of region 7, held until the region reopens
    directed.push_back(fail_word(7, 448, 1, 64'd1, 1'b0));
    directed.push_back(fail_word(7, 449, 2, 64'd6, 1'b1));
    directed.push_back(fail_word(7, 450, 3, 64'd8, 1'b0));
    // must-repair row, then a bit-column flagged by five rows
    directed.push_back(fail_word(8, 512, 2, '1, 1'b0));
    for (int word = 0; word < 5; word++) begin
      directed.push_back(fail_word(8, 520 + word, 2, 64'h80 | (64'd1 << (20 + word)), 1'b0));
    end
    directed.push_back(fail_word(8, 0, 0, '0, 1'b1));
    // four-group words back to back into two regions of bank 0
    for (int word = 0; word < 30; word++) begin
      directed.push_back(fail_word(4 * (word % 2), 64 * 4 * (word % 2) + word, word % 16, 64'h0001_0001_0001_0001 << (word / 16), 1'b0));
    end
    directed.push_back(fail_word(0, 0, 0, '0, 1'b1));
    directed.push_back(fail_word(4, 0, 0, '0, 1'b1));
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (accepted >= WORDS + SUSTAINED);
    while (fail_valid || active_regions() != 0) begin
      @(posedge clk);
    end
    wait (sessions_loaded == sessions_closed);
    repeat (200) @(posedge clk);
    check(flag_edge.size() == 0, "flag words still expected");
    check(close_order.size() == 0, "sessions never started");
    check(count_words == 32'(words_expected), $sformatf("WORDS %0d, expected %0d", count_words, words_expected));
    check(count_field_errors == 32'(errors_expected), $sformatf("FIELD_ERRORS %0d, expected %0d", count_field_errors, errors_expected));
    check(status_open == 16'hffff, $sformatf("open regions %h after the last session", status_open));
    check(!status_busy, "busy after the last session");
    for (int value = 0; value < 5; value++) begin
      check(cause_seen[value] > 0, $sformatf("no session closed with cause %0d", value));
    end
    $display("words %0d, sessions %0d, causes 0 to 4: %0d %0d %0d %0d %0d, stalled cycles %0d",
             accepted, sessions_closed, cause_seen[0], cause_seen[1], cause_seen[2], cause_seen[3], cause_seen[4], stall_cycles);
    $display("sustained phase: %0d words in %0d cycles", SUSTAINED, sustained_last - sustained_first);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
