diff -ruN a/tb/derbylite_ra_tb.sv b/tb/derbylite_ra_tb.sv
--- a/tb/derbylite_ra_tb.sv
+++ b/tb/derbylite_ra_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [11:0] SESSIONS = 12'h018;
   localparam logic [11:0] UNREPAIRABLE = 12'h01C;
   localparam logic [11:0] FIELD_ERRORS = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4452_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4452_0102;
   localparam logic [31:0] STATUS_IDLE = 32'h000F_FFF1;
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
@@ -203,12 +203,14 @@
   // registers in the axi domain as the core sees them
   bit enable_now;
   bit enable_decided;
+  bit ecc_now;
   int spare_rows_now;
   int spare_columns_now;
 
   function automatic void registers_to_default();
     enable_now = 1'b1;
     enable_decided = 1'b1;
+    ecc_now = 1'b0;
     spare_rows_now = 4;
     spare_columns_now = 8;
   endfunction
@@ -216,6 +218,7 @@
   function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
     if (address[11:2] == CTRL[11:2]) begin
       if (strobe[0]) enable_now = data[0];
+      if (strobe[0]) ecc_now = data[1];
     end else if (address[11:2] == SPARES[11:2]) begin
       if (strobe[0]) spare_rows_now = data[2:0] > 3'd4 ? 4 : int'(data[2:0]);
       if (strobe[1]) spare_columns_now = data[11:8] > 4'd8 ? 8 : int'(data[11:8]);
@@ -333,11 +336,12 @@
       region_deferred[region] = 1'b1;
       flag_queue.push_back(flag_entry('0, cycle, cycle + FLAG_LATENCY, word, 1'b1));
     end else begin
-      has_flag = model.accept(word, spare_rows_now, spare_columns_now, flag);
+      has_flag = model.accept(word, spare_rows_now, spare_columns_now, flag, ecc_now);
       if (model.error_text != "") begin
         report_error({"model: ", model.error_text});
         model.error_text = "";
       end
+      note_pairing(word);
       if (has_flag) begin
         flag_queue.push_back(flag_entry(flag, cycle, cycle + FLAG_LATENCY, word));
         if (directed_flag_on) begin
@@ -2394,13 +2398,13 @@
 
     // CTRL
     expect_write(CTRL, 32'hFFFF_FFFF, 4'hF);
-    expect_read(CTRL, 1);
+    expect_read(CTRL, 3);
     expect_write(CTRL, 32'h0, 4'h0);
-    expect_read(CTRL, 1);
+    expect_read(CTRL, 3);
     expect_write(CTRL, 32'h0, 4'hE);
-    expect_read(CTRL, 1);
+    expect_read(CTRL, 3);
     expect_write(CTRL, 32'h2, 4'h1);
-    expect_read(CTRL, 0);
+    expect_read(CTRL, 2);
     fork
       send(fail_word(0, 1, 1, 64'h1));
     join_none
@@ -2655,6 +2659,8 @@
     finish_run();
   endtask
 
+`include "ecc_cases.svh"
+
   // main
 
   initial begin
@@ -2786,6 +2792,10 @@
       "solver": test_solver();
       "axi": test_axi();
       "random": test_random();
+      "ecc_review": test_ecc_review();
+      "ecc_stalls": test_ecc_stalls();
+      "ecc_random": test_ecc_random();
+      "ecc_workload": test_ecc_workload();
       "review_repeat": test_review_repeat();
       default: begin
         report_error({"unknown test ", test});
diff -ruN a/tb/ecc_cases.svh b/tb/ecc_cases.svh
--- a/tb/ecc_cases.svh
+++ b/tb/ecc_cases.svh
@@ -0,0 +1,559 @@
+  // waiting words of sessions with CTRL.ECC set
+  int unsigned waiting_since;
+  int unsigned waiting_words;
+  int unsigned released_words;
+  int unsigned longest_wait;
+
+  localparam int RELEASE_LATENCY = 3;
+
+  // The model decides a waiting word when the next word is accepted. Its flag
+  // word is due at the third edge after that acceptance, and its latency
+  // counts from its own acceptance.
+  function automatic void note_pairing(logic [95:0] word);
+    if (model.released) begin
+      released_words++;
+      if (cycle - waiting_since > longest_wait) longest_wait = cycle - waiting_since;
+      flag_queue.push_back(flag_entry(model.released_flag, waiting_since, cycle + RELEASE_LATENCY, word, 1'b0, 1'b1));
+    end
+    if (model.waiting) begin
+      waiting_words++;
+      waiting_since = cycle;
+    end
+  endfunction
+
+  task automatic set_ctrl(bit ecc, bit enable = 1'b1);
+    expect_write(CTRL, {30'd0, ecc, enable}, 4'h1);
+  endtask
+
+  task automatic set_spares(int rows, int columns);
+    expect_write(SPARES, {20'd0, 4'(columns), 5'd0, 3'(rows)}, 4'b0011);
+  endtask
+
+  // words accepted so far, to time a split between two of them
+  task automatic wait_accepted(int unsigned count, int limit = 4000);
+    int unsigned start;
+    start = cycle;
+    while (words_accepted < count) begin
+      if (cycle - start > limit) begin
+        report_error($sformatf("word %0d not accepted after %0d cycles", count, limit));
+        return;
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  // called with every session closed, so no word may still wait
+  task automatic report_waiting();
+    $display("note: %0d waiting words, %0d decided by the next word, longest wait %0d cycles", waiting_words,
+             released_words, longest_wait);
+    if (model.held) report_error("a waiting word was never decided");
+  endtask
+
+  task automatic test_ecc_review();
+    int unsigned mark [16];
+
+    wait_init_done();
+    expect_read(ID, ID_VALUE);
+    set_ctrl(1'b1);
+    expect_read(CTRL, 3);
+    foreach (mark[g]) mark[g] = status_count[g];
+
+    // 29 lone bits in 29 codewords, 15 even and 14 odd
+    for (int i = 0; i < 29; i++) begin
+      send(fail_word(3, 31 * i + 5, 2 * (i % 8) + i % 2, 64'(1) << i, i == 28));
+    end
+    expect_session(3, mark[3], 0, 0, 0, 0);
+
+    // two column repairs leave one uncovered bit in every codeword
+    for (int r = 0; r < 5; r++) send(fail_word(0, r, 0, 64'h3));
+    for (int r = 5; r < 16; r++) begin
+      send(fail_word(0, r, 0, 64'h1));
+      send(fail_word(0, r, 1, 64'(1) << (2 + r - 5), r == 15));
+    end
+    expect_session(0, mark[0], 0, 0, 2, 19);
+
+    // the same with row 5 alone, no third spare
+    for (int r = 0; r < 5; r++) send(fail_word(1, r, 0, 64'h3));
+    send(fail_word(1, 5, 0, 64'h1));
+    send(fail_word(1, 5, 1, 64'h4, 1'b1));
+    expect_session(1, mark[1], 0, 0, 2, 9);
+
+    // codewords whose other entry a column repair covers
+    // Once row 100 takes the only spare row, every column left holds one
+    // entry and is must-repair, so the columns go with reason 1. {6,9} and
+    // {3,2} are then alone in their codewords and take no spare.
+    set_spares(1, 8);
+    send(fail_word(2, 100, 0, 64'h7));
+    send(fail_word(2, 3, 6, 64'h210));
+    send(fail_word(2, 8, 2, 64'h2));
+    send(fail_word(2, 8, 3, 64'h6, 1'b1));
+    set_spares(4, 8);
+    expect_session(2, mark[2], 0, 1, 3, 8);
+
+    // the same bit reported five times with CTRL.ECC clear
+    set_ctrl(1'b0);
+    for (int i = 0; i < 5; i++) send_flagged(fail_word(4, 7, 2, 64'h8, i == 4), 1'b0, i == 4 ? 64'h8 : '0);
+    expect_session(4, mark[4], 0, 0, 1, 4);
+
+    // a codeword split by another word, both bits taken as lone
+    set_ctrl(1'b1);
+    send(fail_word(5, 7, 2, 64'h8));
+    send(fail_word(6, 40, 9, 64'h1));
+    send(fail_word(5, 7, 3, 64'h200, 1'b1));
+    expect_session(5, mark[5], 0, 0, 0, 0);
+
+    // last on an even word with one bit, and on an odd word after its partner
+    send(fail_word(6, 7, 2, 64'h8, 1'b1));
+    expect_session(6, mark[6], 0, 0, 0, 0);
+    send(fail_word(7, 7, 2, 64'h8));
+    send(fail_word(7, 7, 3, 64'h8, 1'b1));
+    expect_session(7, mark[7], 0, 1, 0, 2);
+
+    // five lone bits in one bit-column, even and odd
+    for (int r = 0; r < 5; r++) send(fail_word(8, 10 + r, 4, 64'h20));
+    for (int r = 0; r < 5; r++) send(fail_word(8, 20 + r, 9, 64'h4));
+    send(fail_word(8, 30, 4, 64'h20, 1'b1));
+    expect_session(8, mark[8], 0, 0, 0, 0);
+
+    // CTRL.ECC written during a session
+    // Region 9 latched the bit set and keeps it, region 10 opens after the
+    // write, and region 9's next session takes the written value.
+    send(fail_word(9, 1, 2, 64'h1));
+    set_ctrl(1'b0);
+    send(fail_word(9, 2, 3, 64'h2));
+    send(fail_word(10, 1, 2, 64'h1));
+    send(fail_word(9, 3, 4, 64'h4));
+    send(fail_word(10, 2, 5, 64'h2, 1'b1));
+    send(fail_word(9, 4, 6, 64'h8, 1'b1));
+    expect_session(9, mark[9], 0, 0, 0, 0);
+    expect_session(10, mark[10], 0, 2, 0, 2);
+    mark[9] = status_count[9];
+    send(fail_word(9, 1, 2, 64'h1));
+    send(fail_word(9, 2, 4, 64'h2, 1'b1));
+    expect_session(9, mark[9], 0, 2, 0, 2);
+    set_ctrl(1'b1);
+
+    // a discarded word between partners is skipped
+    send(fail_word(11, 50, 12, 64'h100));
+    send(fail_word(11, 60, 1, 64'h1) | 96'(1) << 87);
+    send(fail_word(11, 50, 13, 64'h200, 1'b1));
+    expect_session(11, mark[11], 0, 1, 0, 2);
+
+    // lone bits on a must-repair row
+    send(fail_word(12, 20, 0, '1));
+    send(fail_word(12, 20, 5, 64'h10));
+    send(fail_word(12, 20, 6, 64'h10));
+    send(fail_word(12, 21, 8, 64'h0, 1'b1));
+    expect_session(12, mark[12], 0, 1, 0, 0);
+
+    // one lone bit with CTRL.ECC clear, then 13 of them, then 13 with it set
+    set_ctrl(1'b0);
+    send(fail_word(13, 33, 4, 64'h40, 1'b1));
+    expect_session(13, mark[13], 0, 1, 0, 1);
+    for (int i = 0; i < 13; i++) send(fail_word(14, 40 + 3 * i, i, 64'(1) << (3 * i), i == 12));
+    expect_session(14, mark[14], 3, 0, 0, 12);
+    set_ctrl(1'b1);
+    for (int i = 0; i < 13; i++) send(fail_word(15, 40 + 3 * i, i, 64'(1) << (3 * i), i == 12));
+    expect_session(15, mark[15], 0, 0, 0, 0);
+
+    // the column-repair region again with CTRL.ECC clear gives the base result
+    set_ctrl(1'b0);
+    mark[0] = status_count[0];
+    for (int r = 0; r < 5; r++) send(fail_word(0, r, 0, 64'h3));
+    for (int r = 5; r < 16; r++) begin
+      send(fail_word(0, r, 0, 64'h1));
+      send(fail_word(0, r, 1, 64'(1) << (2 + r - 5), r == 15));
+    end
+    expect_session(0, mark[0], 5, 4, 8, 19);
+    set_ctrl(1'b1);
+
+    report_waiting();
+    finish_run();
+  endtask
+
+  // line entries of k words that flag eight bit-columns each, in regions
+  // latched with no spare row, ahead of a pair in region 15
+  task automatic pair_behind_line_entries(int k, output int unsigned gap);
+    int unsigned first;
+    set_spares(0, 8);
+    for (int g = 0; g < k; g++) send(fail_word(g, 1, 0, '0));
+    set_spares(4, 8);
+    for (int g = 0; g < k; g++) send(fail_word(g, 2, 2 * g + 1, 64'hFF << (8 * (g % 8))));
+    send(fail_word(15, 9, 6, 64'h80));
+    first = last_accept_cycle;
+    send(fail_word(15, 9, 7, 64'h400, 1'b1));
+    gap = last_accept_cycle - first;
+    finish_sessions(0, 15);
+    wait_drained(20000);
+    wait_regions_open(16'hFFFF);
+  endtask
+
+  task automatic test_ecc_stalls();
+    int unsigned mark [16];
+    int unsigned count;
+    int unsigned gap;
+    int unsigned longest;
+    logic [31:0] value;
+    int          response;
+
+    wait_init_done();
+    set_ctrl(1'b1);
+    foreach (mark[g]) mark[g] = status_count[g];
+
+    // 13 waiting words, each decided against a word of another codeword
+    // that waits while CTRL.ENABLE is clear for 40 cycles
+    send(fail_word(0, 100, 0, 64'h1));
+    for (int i = 1; i <= 13; i++) begin
+      set_ctrl(1'b1, 1'b0);
+      count = words_accepted;
+      fork
+        send(fail_word(0, 100 + i, 2 * (i % 8), 64'(1) << (5 * i % 64), i == 13));
+      join_none
+      wait_cycles(40);
+      if (words_accepted != count) report_error("word accepted while CTRL.ENABLE is clear");
+      set_ctrl(1'b1, 1'b1);
+      wait_accepted(count + 1);
+    end
+    expect_session(0, mark[0], 0, 0, 0, 0);
+    if (longest_wait < 40) report_error($sformatf("waiting words decided after %0d cycles at most", longest_wait));
+
+    // partners split by a CTRL.ENABLE stall are both counted
+    send(fail_word(1, 7, 4, 64'h1));
+    set_ctrl(1'b1, 1'b0);
+    count = words_accepted;
+    fork
+      send(fail_word(1, 7, 5, 64'h2, 1'b1));
+    join_none
+    wait_cycles(40);
+    if (words_accepted != count) report_error("odd word accepted while CTRL.ENABLE is clear");
+    set_ctrl(1'b1, 1'b1);
+    wait_accepted(count + 1);
+    expect_session(1, mark[1], 0, 1, 0, 2);
+
+    // partners split by a line queue stall, behind more and more line entries
+    longest = 0;
+    for (int k = 3; k <= 8; k++) begin
+      mark[15] = status_count[15];
+      pair_behind_line_entries(k, gap);
+      expect_session(15, mark[15], 0, 1, 0, 2);
+      $display("note: pair behind %0d words of eight line entries accepted %0d cycles apart", k, gap);
+      if (gap > longest) longest = gap;
+    end
+    if (longest <= 2) report_error("no line queue stall fell between the partners");
+
+    // a waiting word dropped by a core reset
+    send(fail_word(3, 11, 8, 64'h4));
+    wait_cycles(10);
+    #(period_ns / 3.0);
+    core_reset_begin();
+    wait_cycles(4);
+    #(period_ns / 3.0);
+    core_reset_end();
+    wait_init_done();
+    axi_read(STATUS, value, response);
+    if (response != OKAY || value[4 + 3] != 1'b1)
+      report_error($sformatf("region 3 not open after the core reset with a waiting word: %h", value));
+    mark[3] = status_count[3];
+    send(fail_word(3, 11, 9, 64'h8, 1'b1));
+    expect_session(3, mark[3], 0, 0, 0, 0);
+
+    wait_drained(20000);
+    wait_regions_open(16'h003F);
+    waiting_cases();
+    report_waiting();
+    finish_run();
+  endtask
+
+  // a waiting word's flag word against the acceptance of the next word
+  task automatic expect_released(string label, int unsigned even_edge, int unsigned odd_edge, int unsigned odd_offset);
+    int unsigned start;
+    if (odd_edge != even_edge + odd_offset)
+      report_error($sformatf("%sodd word accepted at A+%0d, expected at A+%0d", label, odd_edge - even_edge, odd_offset));
+    start = cycle;
+    while (!flag_sampled.exists(even_edge) && cycle - start < 200) @(posedge clk);
+    if (!flag_sampled.exists(even_edge)) begin
+      report_error({label, "no flag word for the even word"});
+    end else begin
+      $display("note: %seven word accepted at A, odd word at A+%0d, even word's flag word sampled at A+%0d", label,
+               odd_edge - even_edge, flag_sampled[even_edge] - even_edge);
+      if (flag_sampled[even_edge] != odd_edge + RELEASE_LATENCY)
+        report_error($sformatf("%seven word's flag word sampled at A+%0d, expected at A+%0d", label,
+                               flag_sampled[even_edge] - even_edge, odd_edge + RELEASE_LATENCY - even_edge));
+    end
+  endtask
+
+  task automatic waiting_cases();
+    int unsigned mark;
+    int unsigned even_edge;
+    string       label;
+
+    // case 1: a waiting word, then 20 idle cycles of the source, so the odd
+    // word is offered from edge A+21 and taken at A+22 at the earliest
+    label = "waiting case 1: ";
+    mark = status_count[0];
+    send(fail_word(0, 5, 2, 64'h200));
+    even_edge = last_accept_cycle;
+    send(fail_word(0, 5, 3, 64'h400, 1'b1), 20);
+    expect_released(label, even_edge, last_accept_cycle, 22);
+    expect_session(0, mark, 0, 1, 0, 2);
+
+    // case 2: five words of eight line entries each fill the line queue
+    // ahead of the waiting word, so its partner waits at the port
+    // Region 0 must be open again first, or the even word would wait at the
+    // port while the queue drains.
+    label = "waiting case 2: ";
+    wait_regions_open(16'h003F);
+    set_spares(0, 8);
+    for (int g = 1; g <= 5; g++) send(fail_word(g, 10, 4, 64'hFF));
+    send(fail_word(0, 5, 2, 64'h200));
+    even_edge = last_accept_cycle;
+    send(fail_word(0, 5, 3, 64'h400));
+    expect_released(label, even_edge, last_accept_cycle, 14);
+    set_spares(4, 8);
+    finish_sessions(0, 6);
+    wait_drained(20000);
+  endtask
+
+  // random sessions that keep the order of the fail stream
+  // Each codeword is reported once a session, as one word or as its two
+  // words back to back, so a session never reports a word twice.
+  bit          codeword_sent [16][int];
+  int          ecc_rows [16][4];
+  int          ecc_bit_columns [16][8];
+
+  function automatic void start_ecc_plan(int region);
+    plan_active[region] = 1'b1;
+    plan_left[region] = 3 + random_below(30);
+    codeword_sent[region].delete();
+    for (int i = 0; i < 4; i++) ecc_rows[region][i] = random_below(1000);
+    for (int i = 0; i < 8; i++) ecc_bit_columns[region][i] = random_below(1024);
+  endfunction
+
+  // a codeword not yet reported in the session, on the given row when it can
+  function automatic int fresh_codeword(int region, int row);
+    int key;
+    for (int tries = 0; tries < 40; tries++) begin
+      key = (tries < 8 ? row : int'(random_below(1000))) * 8 + int'(random_below(8));
+      if (!codeword_sent[region].exists(key)) begin
+        codeword_sent[region][key] = 1'b1;
+        return key;
+      end
+    end
+    for (key = 1000 * 8; codeword_sent[region].exists(key); key++);
+    codeword_sent[region][key] = 1'b1;
+    return key;
+  endfunction
+
+  // a codeword at the given column pair on a row not yet used for it
+  function automatic int column_codeword(int region, int pair);
+    int key;
+    for (int tries = 0; tries < 40; tries++) begin
+      key = int'(random_below(1000)) * 8 + pair;
+      if (!codeword_sent[region].exists(key)) begin
+        codeword_sent[region][key] = 1'b1;
+        return key;
+      end
+    end
+    return fresh_codeword(region, random_below(1000));
+  endfunction
+
+  function automatic logic [63:0] some_bits(int count);
+    logic [63:0] mask;
+    mask = '0;
+    for (int i = 0; i < count; i++) mask[random_below(64)] = 1'b1;
+    return mask;
+  endfunction
+
+  // the next one or two words of a session, the last one with last set
+  function automatic void ecc_words(int region, ref logic [95:0] words [$]);
+    int          key;
+    int          row;
+    int          pick;
+    int          bit_column;
+    logic [63:0] even_mask;
+    logic [63:0] odd_mask;
+
+    words.delete();
+    pick = random_below(100);
+    row = ecc_rows[region][random_below(4)];
+    bit_column = ecc_bit_columns[region][random_below(8)];
+    if (pick < 30) begin
+      key = fresh_codeword(region, random_below(1000));
+      words.push_back(fail_word(region, key / 8, 2 * (key % 8) + random_below(2), 64'(1) << random_below(64)));
+    end else if (pick < 60) begin
+      even_mask = random_below(3) == 0 ? some_bits(1 + random_below(3)) : 64'(1) << random_below(64);
+      odd_mask = random_below(3) == 0 ? some_bits(1 + random_below(3)) : 64'(1) << random_below(64);
+      if (random_below(2) == 0) begin
+        key = column_codeword(region, bit_column / 128);
+        if (bit_column % 128 < 64) even_mask[bit_column % 64] = 1'b1;
+        else odd_mask[bit_column % 64] = 1'b1;
+      end else begin
+        key = fresh_codeword(region, pick < 45 ? row : int'(random_below(1000)));
+      end
+      if (random_below(10) == 0) even_mask = '0;
+      words.push_back(fail_word(region, key / 8, 2 * (key % 8), even_mask));
+      words.push_back(fail_word(region, key / 8, 2 * (key % 8) + 1, odd_mask));
+    end else if (pick < 80) begin
+      key = fresh_codeword(region, row);
+      words.push_back(fail_word(region, key / 8, 2 * (key % 8) + random_below(2), some_bits(2 + random_below(4))));
+    end else if (pick < 95) begin
+      key = fresh_codeword(region, random_below(1000));
+      words.push_back(fail_word(region, key / 8, 2 * (key % 8) + random_below(2),
+                                random_below(4) == 0 ? '1 : some_bits(5 + random_below(12))));
+    end else begin
+      key = fresh_codeword(region, random_below(1000));
+      words.push_back(fail_word(region, key / 8, 2 * (key % 8) + random_below(2), '0));
+    end
+
+    plan_left[region]--;
+    if (plan_left[region] <= 0) words[words.size() - 1][82] = 1'b1;
+  endfunction
+
+  task automatic ctrl_writer();
+    while (traffic_on) begin
+      repeat (60 + random_below(300)) @(posedge axi_clk);
+      if (random_below(3) == 0) begin
+        set_ctrl(random_below(4) != 0, 1'b0);
+        repeat (random_below(40)) @(posedge axi_clk);
+      end
+      set_ctrl(random_below(4) != 0, 1'b1);
+    end
+    set_ctrl(1'b1, 1'b1);
+  endtask
+
+  task automatic test_ecc_random();
+    int          region;
+    logic [95:0] words [$];
+    logic [95:0] junk;
+    int          gap;
+
+    idle_junk = 1'b1;
+    bready_percent = 70;
+    rready_percent = 70;
+    wait_init_done();
+    set_ctrl(1'b1);
+    traffic_on = 1'b1;
+    fork
+      spares_writer();
+      sol_ready_shaper();
+      ctrl_writer();
+    join_none
+
+    for (int n = 0; n < 1300; n++) begin
+      region = pick_region(0, 16);
+      if (region < 0) begin
+        @(posedge clk);
+        continue;
+      end
+      if (!plan_active[region]) start_ecc_plan(region);
+      ecc_words(region, words);
+      foreach (words[i]) begin
+        if (random_below(60) == 0) begin
+          junk = fail_word(random_below(16), random_below(1024), random_below(16), {random_word(), random_word()});
+          junk[83 + random_below(13)] = 1'b1;
+          send(junk, random_below(3));
+        end
+        gap = random_below(10) < 6 ? 0 : random_below(4);
+        if (random_below(40) == 0) gap = 10 + random_below(40);
+        send(words[i], gap);
+        note_sent(words[i], random_below(8) == 0 ? 0 : 40 + random_below(300));
+      end
+    end
+    traffic_on = 1'b0;
+    wait_cycles(600);
+    finish_sessions(0, 16);
+    wait_drained(30000);
+    report_waiting();
+    if (released_words == 0) report_error("no waiting word in the random run");
+    finish_run();
+  endtask
+
+  // partner words split by pauses of the source, CTRL.ENABLE stalls and
+  // line queue stalls, in sessions over the 16 regions
+  task automatic partner_stalls();
+    int unsigned count;
+    int unsigned gap;
+    int          row;
+    int          pair;
+
+    wait_drained(30000);
+    wait_regions_open(16'hFFFF);
+    for (int g = 0; g < 16; g++) begin
+      row = 300 + 7 * g;
+      pair = g % 8;
+
+      // pause
+      send(fail_word(g, row, 2 * pair, 64'(1) << (5 * g % 64)));
+      send(fail_word(g, row, 2 * pair + 1, 64'(1) << ((5 * g + 3) % 64)), 1 + random_below(40));
+
+      // CTRL.ENABLE clear
+      send(fail_word(g, row + 1, 2 * pair, 64'(1) << (3 * g % 64)));
+      set_ctrl(1'b1, 1'b0);
+      count = words_accepted;
+      fork
+        send(fail_word(g, row + 1, 2 * pair + 1, 64'h3 << (3 * g % 62)));
+      join_none
+      wait_cycles(10 + random_below(50));
+      set_ctrl(1'b1, 1'b1);
+      wait_accepted(count + 1);
+
+      // a lone bit whose next word, after a pause, is another codeword
+      send(fail_word(g, row + 2, 2 * pair, 64'(1) << (7 * g % 64)));
+      send(fail_word(g, row + 3, 2 * ((pair + 1) % 8), 64'h5 << g, 1'b1), 1 + random_below(30));
+    end
+    for (int k = 3; k <= 8; k++) pair_behind_line_entries(k, gap);
+  endtask
+
+  // 1,000 isolated single-bit fails over the 16 regions, then the phases of
+  // the base workload with CTRL.ECC set, partner words under stalls, and
+  // sessions of singles with CTRL.ECC clear for the matching rate, since a
+  // session with the bit set has no single left for the matching phase
+  task automatic test_ecc_workload();
+    real         rate;
+    int          row;
+    int unsigned seen;
+
+    watchdog_cycles = 150000;
+    wait_init_done();
+    set_ctrl(1'b1);
+    seen = status_words;
+    $display("FIGURE traffic_start_ns %0d", int'($realtime));
+    measure_rate = 1'b1;
+    rate_words = 0;
+    for (int n = 0; n < 1000; n++) begin
+      row = 16 * (n / 16) + (n * 7) % 16;
+      send(fail_word(n % 16, row, (n * 5 + n / 16) % 16, 64'(1) << ((n * 11) % 64), n >= 984));
+    end
+    measure_rate = 1'b0;
+    rate = rate_last > rate_first ? 1000.0 * real'(rate_words - 1) / real'(rate_last - rate_first) : 0.0;
+    $display("note: %0d isolated fails at %0.1f words per kcycle", rate_words, rate);
+    if (rate_words != 1000 || rate_last - rate_first != 2 * (rate_words - 1))
+      report_error($sformatf("%0d isolated fails took %0d cycles", rate_words, rate_last - rate_first));
+    wait_status_words(seen + 16);
+    for (int g = 0; g < 16; g++) begin
+      if (last_status[g][13] !== 1'b1 || last_status[g][23:17] !== '0 || last_status[g][30:24] !== '0)
+        report_error({"isolated fails: ", solution_text(last_status[g])});
+    end
+
+    workload_phases(rate);
+    partner_stalls();
+    report_waiting();
+
+    set_ctrl(1'b0);
+    seen = status_words;
+    for (int s = 0; s < 8; s++) begin
+      for (int i = 0; i < 12; i++) begin
+        send(fail_word((s * 5) % 16, 37 * i + s, i % 16, 64'(1) << ((7 * i + s) % 64), i == 11));
+      end
+      seen++;
+      wait_status_words(seen);
+    end
+    $display("FIGURE traffic_end_ns %0d", int'($realtime));
+    $display("FIGURE fail_words_per_kcycle %0.1f", rate);
+    if (assignment_cycles == 0) begin
+      report_error("no matching phase measured");
+    end else begin
+      $display("FIGURE assignments_per_kcycle %0.1f", 1000.0 * real'(assignments_matched) / real'(assignment_cycles));
+    end
+    finish_run_with_latency();
+  endtask
