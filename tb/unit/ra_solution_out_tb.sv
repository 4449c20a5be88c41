`timescale 1ns / 1ps

module ra_solution_out_tb #(
  parameter int SOLVERS = 2
);

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;

  always #0.588 clk = ~clk;

  logic [SOLVERS-1:0]       solver_start = '0;
  logic [SOLVERS-1:0]       in_valid = '0;
  logic [SOLVERS-1:0]       in_ready;
  logic [SOLVERS-1:0][63:0] in_data = '0;
  logic                     sol_valid_q;
  logic                     sol_ready = 1'b0;
  logic [63:0]              sol_data;
  logic                     busy;
  logic [31:0]              count_sessions;
  logic [31:0]              count_unrepairable;

  ra_solution_out #(
    .SOLVERS (SOLVERS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .solver_start       (solver_start),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .sol_valid_q        (sol_valid_q),
    .sol_ready          (sol_ready),
    .sol_data           (sol_data),
    .busy               (busy),
    .count_sessions     (count_sessions),
    .count_unrepairable (count_unrepairable)
  );

  // solver output fifos and the expected close order
  logic [63:0] source [SOLVERS][4096];
  int          source_head [SOLVERS];
  int          source_tail [SOLVERS];
  int          sessions_held [SOLVERS];
  logic [63:0] expected [$];
  int          fresh = 0;
  int          start_percent = 20;
  int          valid_percent = 100;
  int          ready_percent = 100;
  int          next_sequence = 0;
  int          status_words = 0;
  int          failed_words = 0;
  int          errors = 0;
  logic [SOLVERS-1:0] taken = '0;
  logic        held = 1'b0;
  logic [63:0] held_data = '0;
  int          transfers = 0;
  bit          rate_check = 1'b0;
  bit          rate_started = 1'b0;
  int          bubbles = 0;

  function automatic void new_session(input int solver);
    int assignments = $urandom_range(12);
    logic [63:0] word;
    for (int i = 0; i <= assignments; i++) begin
      word = '0;
      word[3:0] = 4'($urandom_range(15));
      word[11:4] = 8'(next_sequence);
      word[12] = i == assignments;
      word[13] = 1'($urandom_range(1));
      word[30:14] = 17'($urandom);
      source[solver][source_tail[solver] % 4096] = word;
      source_tail[solver]++;
      expected.push_back(word);
      fresh++;
      if (word[12]) begin
        status_words++;
        if (!word[13]) begin
          failed_words++;
        end
      end
    end
    sessions_held[solver]++;
    next_sequence++;
  endfunction

  // inputs change on the falling edge, away from the gated clocks
  always @(negedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < SOLVERS; i++) begin
        if (taken[i]) begin
          if (source[i][source_head[i] % 4096][12]) begin
            sessions_held[i]--;
          end
          source_head[i]++;
        end
      end
      solver_start = '0;
      if ($urandom_range(99) < start_percent) begin
        int solver = $urandom_range(SOLVERS - 1);
        if (sessions_held[solver] < 16) begin
          solver_start[solver] = 1'b1;
          new_session(solver);
        end
      end
      for (int i = 0; i < SOLVERS; i++) begin
        in_valid[i] = source_tail[i] != source_head[i] && $urandom_range(99) < valid_percent;
        in_data[i] = in_valid[i] ? source[i][source_head[i] % 4096] : 64'h0;
      end
      sol_ready = $urandom_range(99) < ready_percent;
    end
  end

  always @(posedge clk) begin
    taken = in_valid & in_ready;
    if (rst_n) begin
      if (!sol_valid_q && sol_data !== 64'h0) begin
        $display("error: sol_data %h while sol_valid_q is low", sol_data);
        errors++;
      end
      if (held && (!sol_valid_q || sol_data !== held_data)) begin
        $display("error: stalled word %h changed to %b %h", held_data, sol_valid_q, sol_data);
        errors++;
      end
      if (expected.size() > fresh && !busy) begin
        $display("error: busy low with %0d words to send", expected.size() - fresh);
        errors++;
      end
      if (rate_check && sol_valid_q && sol_ready) begin
        rate_started = 1'b1;
      end else if (rate_check && rate_started && expected.size() != 0) begin
        bubbles++;
      end
      fresh = 0;
      held = sol_valid_q && !sol_ready;
      held_data = sol_data;
      if (sol_valid_q && sol_ready) begin
        transfers++;
        if (expected.size() == 0) begin
          $display("error: unexpected word %h", sol_data);
          errors++;
        end else if (sol_data !== expected[0]) begin
          $display("error: word %h, expected %h", sol_data, expected[0]);
          errors++;
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
      end
    end
  end

  task automatic wait_empty();
    int wait_cycles = 0;
    while (expected.size() != 0 && wait_cycles < 20000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (4) @(posedge clk);
    if (expected.size() != 0 || busy) begin
      $display("error: %0d words left, busy %b", expected.size(), busy);
      errors++;
    end
  endtask

  initial begin
    #2ms;
    $fatal(1, "FAIL ra_solution_out_tb: time-out with %0d errors", errors);
  end

  initial begin
    repeat (4) @(negedge clk);
    if (sol_valid_q !== 1'b0 || sol_data !== 64'h0 || busy !== 1'b0 || count_sessions !== 32'h0) begin
      $display("error: outputs after reset");
      errors++;
    end
    rst_n = 1'b1;

    // random traffic
    for (int phase = 0; phase < 8; phase++) begin
      start_percent = $urandom_range(60, 5);
      valid_percent = $urandom_range(100, 30);
      ready_percent = $urandom_range(100, 10);
      repeat (3000) @(posedge clk);
      start_percent = 0;
      wait_empty();
    end

    // full rate, sessions queued behind a stalled output
    start_percent = 100;
    ready_percent = 0;
    valid_percent = 100;
    repeat (12 * SOLVERS) @(posedge clk);
    start_percent = 0;
    repeat (4) @(posedge clk);
    ready_percent = 100;
    rate_check = 1'b1;
    wait_empty();
    rate_check = 1'b0;
    if (bubbles != 0 || !rate_started) begin
      $display("error: %0d idle cycles while draining at full rate", bubbles);
      errors++;
    end

    if (count_sessions !== 32'(status_words) || count_unrepairable !== 32'(failed_words)) begin
      $display("error: counters %0d/%0d, expected %0d/%0d", count_sessions, count_unrepairable, status_words,
               failed_words);
      errors++;
    end

    $display("words %0d, sessions %0d, unrepairable %0d", transfers, status_words, failed_words);
    if (errors == 0) begin
      $display("PASS ra_solution_out_tb");
    end else begin
      $fatal(1, "FAIL ra_solution_out_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
