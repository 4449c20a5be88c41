`timescale 1ns / 1ps

module ra_matcher_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;

  always #0.588 clk = ~clk;

  logic       active = 1'b0;
  logic       clear = 1'b0;
  logic       load = 1'b0;
  logic [9:0] load_row = '0;
  logic [9:0] load_column = '0;
  logic       line_clear = 1'b0;
  logic       line_direction = 1'b0;
  logic [9:0] line_address = '0;
  logic       step = 1'b0;
  logic       step_column = 1'b0;
  logic       scan = 1'b0;
  logic       select_valid;
  logic [9:0] select_row;
  logic [9:0] select_column;
  logic       count_busy;
  logic       count_valid;
  logic [9:0] count_row;
  logic [9:0] count_column;
  logic [6:0] row_count;
  logic [6:0] column_count;

  ra_matcher dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .active         (active),
    .clear          (clear),
    .load           (load),
    .load_row       (load_row),
    .load_column    (load_column),
    .line_clear     (line_clear),
    .line_direction (line_direction),
    .line_address   (line_address),
    .step           (step),
    .step_column    (step_column),
    .scan           (scan),
    .select_valid   (select_valid),
    .select_row     (select_row),
    .select_column  (select_column),
    .count_busy     (count_busy),
    .count_valid    (count_valid),
    .count_row      (count_row),
    .count_column   (count_column),
    .row_count      (row_count),
    .column_count   (column_count)
  );

  // reference entries
  int  entry_row [64];
  int  entry_column [64];
  bit  entry_valid [64];
  int  entries;
  int  row_pool [8];
  int  column_pool [8];
  int  errors = 0;
  int  steps = 0;
  int  counts = 0;

  function automatic int lowest();
    for (int e = 0; e < entries; e++) begin
      if (entry_valid[e]) begin
        return e;
      end
    end
    return -1;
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

  // inputs change on the falling edge, away from the gated clocks
  task automatic fill(input int attempts);
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    entries = 0;
    for (int i = 0; i < 8; i++) begin
      row_pool[i] = $urandom_range(1023);
      column_pool[i] = $urandom_range(1023);
    end
    for (int i = 0; i < attempts; i++) begin
      load = 1'b1;
      load_row = 10'(row_pool[$urandom_range(7)]);
      load_column = 10'(column_pool[$urandom_range(7)]);
      if ($urandom_range(3) == 0) begin
        load_row = 10'($urandom_range(1023));
      end
      if (entries < 64) begin
        entry_row[entries] = int'(load_row);
        entry_column[entries] = int'(load_column);
        entry_valid[entries] = 1'b1;
        entries++;
      end
      @(negedge clk);
    end
    load = 1'b0;
  endtask

  task automatic match_step();
    int e = lowest();
    step = 1'b1;
    step_column = 1'($urandom_range(1));
    #0.1;
    if (select_valid !== (e >= 0)) begin
      $display("error: select_valid %b with lowest entry %0d", select_valid, e);
      errors++;
    end else if (e >= 0 && (int'(select_row) != entry_row[e] || int'(select_column) != entry_column[e])) begin
      $display("error: selected %0d/%0d, expected entry %0d %0d/%0d", select_row, select_column, e,
               entry_row[e], entry_column[e]);
      errors++;
    end
    if (e >= 0) begin
      clear_line(int'(step_column), step_column ? entry_column[e] : entry_row[e]);
    end
    steps++;
    @(negedge clk);
    step = 1'b0;
  endtask

  task automatic broadcast();
    line_clear = 1'b1;
    line_direction = 1'($urandom_range(1));
    line_address = line_direction ? 10'(column_pool[$urandom_range(7)]) : 10'(row_pool[$urandom_range(7)]);
    clear_line(int'(line_direction), int'(line_address));
    @(negedge clk);
    line_clear = 1'b0;
  endtask

  task automatic count_scan();
    int order [$];
    for (int e = 0; e < entries; e++) begin
      if (entry_valid[e]) begin
        order.push_back(e);
      end
    end
    scan = 1'b1;
    fork
      begin
        while (select_valid) begin
          @(negedge clk);
        end
        @(negedge clk);
        scan = 1'b0;
      end
      begin
        int seen = 0;
        int wait_cycles = 0;
        while (wait_cycles < 200 && (seen < order.size() || count_busy)) begin
          @(posedge clk);
          wait_cycles++;
          if (count_valid) begin
            if (seen >= order.size()) begin
              $display("error: extra count for %0d/%0d", count_row, count_column);
              errors++;
            end else begin
              int e = order[seen];
              if (int'(count_row) != entry_row[e] || int'(count_column) != entry_column[e]
                  || int'(row_count) != line_total(0, entry_row[e])
                  || int'(column_count) != line_total(1, entry_column[e])) begin
                $display("error: count %0d/%0d n %0d/%0d, expected entry %0d %0d/%0d n %0d/%0d", count_row,
                         count_column, row_count, column_count, e, entry_row[e], entry_column[e],
                         line_total(0, entry_row[e]), line_total(1, entry_column[e]));
                errors++;
              end
            end
            seen++;
            counts++;
          end
        end
        if (seen != order.size()) begin
          $display("error: %0d counts for %0d valid entries", seen, order.size());
          errors++;
        end
      end
    join
    @(negedge clk);
  endtask

  initial begin
    #1ms;
    $fatal(1, "FAIL ra_matcher_tb: time-out with %0d errors", errors);
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    active = 1'b1;
    for (int trial = 0; trial < 400; trial++) begin
      fill(trial % 10 == 0 ? 70 : $urandom_range(64, 1));
      if (trial % 4 == 0) begin
        count_scan();
      end
      while (lowest() >= 0) begin
        case ($urandom_range(5))
          0: broadcast();
          1: count_scan();
          default: match_step();
        endcase
      end
      match_step();
    end
    $display("steps %0d, counts %0d", steps, counts);
    if (errors == 0) begin
      $display("PASS ra_matcher_tb");
    end else begin
      $fatal(1, "FAIL ra_matcher_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
