--- a/tb/derbylite_ra_tb.sv
+++ b/tb/derbylite_ra_tb.sv
@@ -23,4 +23,8 @@
   localparam int STATUS_SETTLE = 8;
 
+  // ID of metal revision 1, which keeps the revision's number in bits 7:0
+  localparam int REVISION = int'(ID_VALUE[7:0]);
+  localparam logic [31:0] ID_METAL1 = {ID_VALUE[31:16], 8'd1, ID_VALUE[7:0]};
+
   localparam int STYLE_SPARSE = 0;
   localparam int STYLE_CLUSTER = 1;
@@ -800,4 +804,6 @@
     logic [31:0] data;
     int          got;
+    // the revision's own cases still name the ID of release 1.2
+    if (address[11:2] == ID[11:2] && value == ID_VALUE) value = ID_METAL1;
     axi_read(address, data, got);
     if (got != response || data !== value)
@@ -1055,5 +1061,5 @@
     int          response;
     axi_read(ID, value, response);
-    if (response != OKAY || value != ID_VALUE)
+    if (response != OKAY || value != ID_METAL1)
       report_error($sformatf("first read after the axi reset: %h response %0d", value, response));
     if (read_accept_cycle - axi_release_cycle != 4)
@@ -1288,5 +1294,5 @@
     expect_write(STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
     expect_write(WORDS, 32'hFFFF_FFFF, 4'hF, SLVERR);
-    expect_read(ID, ID_VALUE);
+    expect_read(ID, ID_METAL1);
     expect_read(CTRL, 1);
     expect_read(SPARES, 32'h0000_0502);
@@ -2057,5 +2063,12 @@
   endtask
 
-  task automatic test_axi();
+  // the axi run: release 1.2's register checks, then metal revision 1's
+  // (tb/metal1_cases.svh), since sign-off takes at most 12 bench runs
+  task automatic test_axi();
+    test_axi_release_1_2();
+    test_metal1_registers();
+  endtask
+
+  task automatic test_axi_release_1_2();
     logic [31:0] value;
     logic [31:0] old_value;
@@ -2064,5 +2070,5 @@
     logic [11:0] unmapped [$];
 
-    expect_read(ID, ID_VALUE);
+    expect_read(ID, ID_METAL1);
     expect_read(CTRL, 1);
     expect_read(SPARES, 32'h0000_0804);
@@ -2118,5 +2124,5 @@
     // read-only and unmapped offsets
     expect_write(ID, 32'h0, 4'hF, SLVERR);
-    expect_read(ID, ID_VALUE);
+    expect_read(ID, ID_METAL1);
     expect_write(STATUS, 32'h0, 4'hF, SLVERR);
     expect_write(WORDS, 32'h0, 4'hF, SLVERR);
@@ -2126,5 +2132,5 @@
     unmapped = '{12'h00C, 12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h00E};
     foreach (unmapped[i]) begin
-      expect_read(unmapped[i], 0, SLVERR);
+      expect_read(unmapped[i], 0);
       expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
     end
@@ -2138,5 +2144,5 @@
       expect_write(SPARES, 32'h0000_0001 | (i % 8) << 8, 4'b0010, OKAY, int'(random_below(5)) - 2);
       expect_read(SPARES, {20'd0, 4'(i % 8), 8'd4});
-      expect_read(ID, ID_VALUE);
+      expect_read(ID, ID_METAL1);
     end
     bready_percent = 100;
@@ -2223,4 +2229,6 @@
   endtask
 
+`include "metal1_cases.svh"
+
   task automatic spares_writer();
     logic [31:0] value;
--- a/tb/metal1_cases.svh
+++ b/tb/metal1_cases.svh
@@ -0,0 +1,446 @@
+  localparam int UNMAPPED_COUNT = 1016;
+
+  // register map of metal revision 1
+  function automatic bit mapped(logic [11:0] address);
+    case (address[11:2])
+      CTRL[11:2], SPARES[11:2], ID[11:2], STATUS[11:2], WORDS[11:2], SESSIONS[11:2], UNREPAIRABLE[11:2],
+      FIELD_ERRORS[11:2]:
+        return 1'b1;
+      default:
+        return 1'b0;
+    endcase
+  endfunction
+
+  // every unmapped word offset, with address bits 1:0 stepping through all four values
+  function automatic logic [11:0] unmapped_address(int index);
+    int count;
+    count = 0;
+    for (int offset = 0; offset < 4096; offset += 4) begin
+      if (mapped(12'(offset))) continue;
+      if (count == index) return 12'(offset + index % 4);
+      count++;
+    end
+    return 12'hFFC;
+  endfunction
+
+  // acceptances seen at the fail port, for the in-flight term of STATUS.BUSY
+  int unsigned clean_edges [$];
+  int unsigned discarded_edges [$];
+  int unsigned status_taken_edge = 0;
+  bit          waiting_on = 1'b0;
+  bit          waiting_open = 1'b0;
+  int unsigned waiting_from = 0;
+  int unsigned waiting_until = 0;
+
+  always @(posedge clk) begin
+    if (armed && fail_valid && fail_ready) begin
+      if (fail_data[95:83] == '0) clean_edges.push_back(cycle);
+      else discarded_edges.push_back(cycle);
+    end
+    if (armed && sol_valid && sol_ready && sol_data[12]) status_taken_edge = cycle;
+  end
+
+  function automatic void forget_words();
+    clean_edges.delete();
+    discarded_edges.delete();
+    waiting_on = 1'b0;
+    waiting_open = 1'b0;
+  endfunction
+
+  // A read accepted at axi_clk edge F shows the core as edge F - 1 left it. A
+  // clean word is in flight from its acceptance edge through the fourth edge
+  // after it, a discarded word at its acceptance edge only, and a waiting
+  // word until the second edge after the next clean word's acceptance.
+  function automatic bit in_flight(int unsigned read_edge);
+    int unsigned seen;
+    seen = read_edge - 1;
+    foreach (clean_edges[i]) begin
+      if (clean_edges[i] <= seen && seen <= clean_edges[i] + 4) return 1'b1;
+    end
+    foreach (discarded_edges[i]) begin
+      if (discarded_edges[i] == seen) return 1'b1;
+    end
+    if (waiting_on && waiting_from <= seen && (waiting_open || seen <= waiting_until)) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // axi_clk rises at odd cycles of this testbench
+  function automatic int core_phase();
+    return core_release_cycle % 2 == 1 ? 0 : 1;
+  endfunction
+
+  // STATUS read back to back
+  bit          status_poll_on = 1'b0;
+  bit          status_poll_running = 1'b0;
+  int unsigned poll_edges [$];
+  logic [31:0] poll_values [$];
+
+  task automatic status_poller();
+    logic [31:0] value;
+    int          response;
+    status_poll_running = 1'b1;
+    while (status_poll_on) begin
+      axi_read(STATUS, value, response);
+      if (response != OKAY) report_error($sformatf("STATUS read answered %0d", response));
+      poll_edges.push_back(read_accept_cycle);
+      poll_values.push_back(value);
+    end
+    status_poll_running = 1'b0;
+  endtask
+
+  task automatic start_status_poll();
+    poll_edges.delete();
+    poll_values.delete();
+    status_poll_on = 1'b1;
+    fork
+      status_poller();
+    join_none
+  endtask
+
+  task automatic stop_status_poll();
+    status_poll_on = 1'b0;
+    while (status_poll_running) @(posedge clk);
+  endtask
+
+  task automatic wait_not_busy();
+    logic [31:0] value;
+    int          response;
+    int unsigned start;
+    start = cycle;
+    do begin
+      axi_read(STATUS, value, response);
+      if (cycle - start > 4000) begin
+        report_error($sformatf("STATUS.BUSY still set after %0d cycles: %h", cycle - start, value));
+        break;
+      end
+    end while (response != OKAY || value[1]);
+  endtask
+
+  // BUSY cases, each run until STATUS has been read at every edge around its words
+  localparam int BUSY_CLEAN = 0;
+  localparam int BUSY_DISCARDED = 1;
+  localparam int BUSY_PAIR = 2;
+  localparam int BUSY_LAST = 3;
+
+  bit busy_offset_seen [4][-2:12];
+
+  function automatic string busy_name(int kind);
+    case (kind)
+      BUSY_CLEAN: return "single clean word";
+      BUSY_DISCARDED: return "discarded word";
+      BUSY_PAIR: return "two words two cycles apart";
+      default: return "last word";
+    endcase
+  endfunction
+
+  // last offset from the first acceptance at which a read can show the case's words
+  function automatic int busy_span(int kind);
+    case (kind)
+      BUSY_CLEAN: return 7;
+      BUSY_DISCARDED: return 3;
+      BUSY_PAIR: return 9;
+      default: return 7;
+    endcase
+  endfunction
+
+  task automatic busy_round(int kind, int round);
+    int unsigned first;
+    int unsigned start;
+    int          offset;
+    bit          expected;
+    bit          fallen;
+    logic [95:0] word;
+
+    wait_not_busy();
+    forget_words();
+    start_status_poll();
+    wait_cycles(4 + round % 8);
+
+    word = fail_word(kind == BUSY_LAST ? 2 : 1, 64 * (round % 16) + 8 * kind + round / 16, (3 * round + kind) % 16,
+                     64'(1) << ((5 * round + kind) % 64), kind == BUSY_LAST);
+    if (kind == BUSY_DISCARDED) word[90] = 1'b1;
+    send(word);
+    first = last_accept_cycle;
+    if (kind == BUSY_PAIR) begin
+      send(fail_word(1, 64 * (round % 16) + 40, (3 * round + 7) % 16, 64'(1) << ((7 * round) % 64)));
+      if (last_accept_cycle != first + 2)
+        report_error($sformatf("second word accepted %0d cycles after the first", last_accept_cycle - first));
+    end
+
+    if (kind == BUSY_LAST) begin
+      start = cycle;
+      while (status_taken_edge < first && cycle - start < 4000) @(posedge clk);
+      wait_cycles(100);
+      wait_not_busy();
+      wait_cycles(12);
+    end else begin
+      wait_cycles(16);
+    end
+    stop_status_poll();
+
+    fallen = 1'b0;
+    foreach (poll_edges[i]) begin
+      offset = int'(poll_edges[i]) - int'(first);
+      if ((offset + core_phase()) % 2 == 0)
+        report_error($sformatf("STATUS read at edge %0d, %0d edges after an acceptance, in phase %0d", poll_edges[i],
+                               offset, core_phase()));
+      if (offset >= -2 && offset <= 12) busy_offset_seen[kind][offset] = 1'b1;
+      if (kind == BUSY_LAST) begin
+        // the closed region and the solver keep BUSY up to the status word, then it falls once
+        expected = poll_edges[i] - 1 >= first && (poll_edges[i] - 1 <= first + 4 || poll_edges[i] <= status_taken_edge);
+        if (poll_edges[i] - 1 >= first && poll_edges[i] > status_taken_edge && !fallen) begin
+          expected = poll_values[i][1];
+          fallen = !poll_values[i][1];
+        end
+      end else begin
+        expected = in_flight(poll_edges[i]);
+      end
+      if (poll_values[i][1] !== expected)
+        report_error($sformatf("%s: STATUS.BUSY %0d at read edge %0d, %0d edges after acceptance at %0d, expected %0d",
+                               busy_name(kind), poll_values[i][1], poll_edges[i], offset, first, expected));
+    end
+    if (kind == BUSY_LAST && !fallen) report_error("last word: STATUS.BUSY never fell after the status word");
+  endtask
+
+  task automatic busy_cases();
+    int phase_now;
+    bit complete;
+
+    phase_now = core_phase();
+    $display("note: STATUS.BUSY cases in phase %0d (core left reset at cycle %0d)", phase_now, core_release_cycle);
+    for (int kind = BUSY_CLEAN; kind <= BUSY_LAST; kind++) begin
+      for (int offset = -2; offset <= 12; offset++) busy_offset_seen[kind][offset] = 1'b0;
+      for (int round = 0; round < 24; round++) begin
+        busy_round(kind, round);
+        complete = 1'b1;
+        for (int offset = -1; offset <= busy_span(kind); offset++) begin
+          if ((offset + phase_now) % 2 != 0 && !busy_offset_seen[kind][offset]) complete = 1'b0;
+        end
+        if (complete && round >= 2) break;
+      end
+      for (int offset = -1; offset <= busy_span(kind); offset++) begin
+        if ((offset + phase_now) % 2 != 0 && !busy_offset_seen[kind][offset])
+          report_error($sformatf("%s: no STATUS read %0d edges after the acceptance in phase %0d", busy_name(kind),
+                                 offset, phase_now));
+      end
+    end
+    finish_sessions(0, 16);
+    wait_drained(20000);
+    wait_not_busy();
+  endtask
+
+  // Revision with ECC allowance: a one-bit even word without last waits for
+  // the next clean word, here held back by CTRL.ENABLE for 40 cycles
+  task automatic waiting_round(int region, bit partner, bit discard_between);
+    int unsigned count;
+    int unsigned held;
+    logic [95:0] next;
+
+    expect_write(CTRL, 32'h3, 4'h1);
+    wait_not_busy();
+    forget_words();
+    start_status_poll();
+    wait_cycles(6);
+
+    send(fail_word(region, 40, 6, 64'h10));
+    waiting_on = 1'b1;
+    waiting_open = 1'b1;
+    waiting_from = last_accept_cycle;
+    if (discard_between) send(fail_word(region, 41, 6, 64'h10) | 96'(1) << 91);
+    expect_write(CTRL, 32'h2, 4'h1);
+    next = partner ? fail_word(region, 40, 7, 64'h400) : fail_word(region, 300, 11, 64'h2);
+    count = words_accepted;
+    fork
+      send(next);
+    join_none
+    wait_cycles(40);
+    if (words_accepted != count) report_error("word accepted while CTRL.ENABLE is clear");
+    expect_write(CTRL, 32'h3, 4'h1);
+    while (words_accepted == count) @(posedge clk);
+    waiting_until = last_accept_cycle + 2;
+    waiting_open = 1'b0;
+    wait_cycles(16);
+    stop_status_poll();
+
+    held = 0;
+    foreach (poll_edges[i]) begin
+      if (poll_values[i][1] !== in_flight(poll_edges[i]))
+        report_error($sformatf("waiting word from edge %0d, next word at edge %0d: STATUS.BUSY %0d at read edge %0d",
+                               waiting_from, waiting_until - 2, poll_values[i][1], poll_edges[i]));
+      if (poll_edges[i] - 1 > waiting_from + 4 && poll_edges[i] - 1 < waiting_until - 2) held++;
+    end
+    $display("note: waiting word accepted at cycle %0d and decided by the word at cycle %0d, %0d STATUS reads between",
+             waiting_from, waiting_until - 2, held);
+    if (held < 5) report_error($sformatf("only %0d STATUS reads while the word waited", held));
+    expect_write(CTRL, 32'h1, 4'h1);
+  endtask
+
+  task automatic waiting_word_reset();
+    logic [31:0] value;
+    int          response;
+    int unsigned start;
+
+    expect_write(CTRL, 32'h3, 4'h1);
+    wait_not_busy();
+    forget_words();
+    start_status_poll();
+    send(fail_word(7, 12, 8, 64'h4));
+    waiting_on = 1'b1;
+    waiting_open = 1'b1;
+    waiting_from = last_accept_cycle;
+    wait_cycles(30);
+    stop_status_poll();
+    foreach (poll_edges[i]) begin
+      if (poll_values[i][1] !== in_flight(poll_edges[i]))
+        report_error($sformatf("waiting word before the core reset: STATUS.BUSY %0d at read edge %0d",
+                               poll_values[i][1], poll_edges[i]));
+    end
+
+    #(period_ns / 3.0);
+    core_reset_begin();
+    forget_words();
+    wait_cycles(4);
+    #(period_ns / 3.0);
+    core_reset_end();
+    start = cycle;
+    do begin
+      axi_read(STATUS, value, response);
+      if (response != OKAY || value[1])
+        report_error($sformatf("STATUS after a core reset that dropped a waiting word: %h response %0d", value,
+                               response));
+    end while (cycle - start < INIT_CYCLES + 60);
+    expect_read(CTRL, 3);
+    send(fail_word(7, 12, 9, 64'h8, 1'b1));
+    wait_drained(20000);
+    expect_write(CTRL, 32'h1, 4'h1);
+  endtask
+
+  // every register holds a nonzero value, so that an alias shows
+  task automatic registers_nonzero();
+    logic [11:0] registers [$];
+    logic [31:0] value;
+    int          response;
+    registers = '{CTRL, SPARES, ID, STATUS, WORDS, SESSIONS, UNREPAIRABLE, FIELD_ERRORS};
+    foreach (registers[i]) begin
+      axi_read(registers[i], value, response);
+      if (response != OKAY || value == '0)
+        report_error($sformatf("register %h reads %h with response %0d before the sweep", registers[i], value,
+                               response));
+    end
+  endtask
+
+  task automatic unmapped_reads();
+    logic [11:0] named [$];
+    named = '{12'h00C, 12'h00E, 12'h024, 12'h028, 12'h03C, 12'h100, 12'h408, 12'h808, 12'hFFC};
+    foreach (named[i]) expect_read(named[i], 0);
+    for (int i = 0; i < UNMAPPED_COUNT; i++) expect_read(unmapped_address(i), 0);
+  endtask
+
+  // SLVERR writes, checked against CTRL and SPARES every 32 writes
+  task automatic unmapped_writes(int step, logic [31:0] spares_now);
+    logic [31:0] data;
+    for (int i = 0; i < UNMAPPED_COUNT; i += step) begin
+      case (i % 3)
+        0: data = '0;
+        1: data = '1;
+        default: data = random_word();
+      endcase
+      expect_write(unmapped_address(i), data, 4'(1 + random_below(15)), SLVERR);
+      if (i % (32 * step) == 0) begin
+        expect_read(CTRL, 1);
+        expect_read(SPARES, spares_now);
+      end
+    end
+    expect_write(ID, '0, 4'hF, SLVERR);
+    expect_write(ID, '1, 4'hF, SLVERR);
+    expect_write(STATUS, '0, 4'hF, SLVERR);
+    expect_write(STATUS, '1, 4'hF, SLVERR);
+    expect_read(ID, ID_METAL1);
+    expect_read(CTRL, 1);
+    expect_read(SPARES, spares_now);
+  endtask
+
+  task automatic core_registers_in_reset();
+    expect_read(STATUS, 0, SLVERR);
+    expect_read(WORDS, 0, SLVERR);
+    expect_read(SESSIONS, 0, SLVERR);
+    expect_read(UNREPAIRABLE, 0, SLVERR);
+    expect_read(FIELD_ERRORS, 0, SLVERR);
+  endtask
+
+  task automatic test_metal1_registers();
+    logic [31:0] value;
+    int          response;
+    int unsigned first_words;
+    int          release_parity;
+
+    watchdog_cycles = 90000;
+    wait_init_done();
+
+    // ID and the revision that it names
+    axi_read(ID, value, response);
+    if (response != OKAY || value !== (REVISION == 2 ? 32'h4452_0102 : 32'h4452_0101))
+      report_error($sformatf("ID reads %h with response %0d in revision %0d", value, response, REVISION));
+    if (value[15:8] !== 8'd1 || value[7:0] !== 8'(REVISION) || value[31:16] !== 16'h4452)
+      report_error($sformatf("ID %h: metal revision %0d, revision %0d", value, value[15:8], value[7:0]));
+    expect_write(CTRL, 32'h3, 4'h1);
+    axi_read(CTRL, value, response);
+    if (value !== (REVISION == 2 ? 32'h3 : 32'h1))
+      report_error($sformatf("CTRL reads %h after ECC was written, which does not fit revision %0d", value, REVISION));
+    expect_write(CTRL, 32'h1, 4'h1);
+
+    busy_cases();
+
+    // every register nonzero: an unrepairable session and a field error
+    for (int r = 0; r < 5; r++) send(fail_word(10, r, 0, '1, r == 4));
+    send(fail_word(11, 7, 3, 64'h1) | 96'(1) << 90);
+    wait_drained(20000);
+    expect_write(SPARES, 32'h0000_0603, 4'b0011);
+
+    // unmapped offsets under traffic
+    traffic_first = 0;
+    traffic_count = 16;
+    traffic_max_gap = 0;
+    traffic_on = 1'b1;
+    fork
+      traffic();
+    join_none
+    wait_cycles(200);
+    registers_nonzero();
+    first_words = words_accepted;
+    unmapped_reads();
+    unmapped_writes(1, 32'h0000_0603);
+    $display("note: %0d words accepted during the sweeps", words_accepted - first_words);
+    if (words_accepted - first_words < 1000) report_error("too few words accepted during the sweeps");
+    stop_traffic();
+    finish_sessions(0, 16);
+    wait_drained(20000);
+    expect_core_registers();
+
+    // the same in a core reset, released on the other phase
+    release_parity = int'(core_release_cycle % 2) ^ 1;
+    #(period_ns / 3.0);
+    core_reset_begin();
+    core_registers_in_reset();
+    unmapped_reads();
+    unmapped_writes(31, 32'h0000_0603);
+    core_registers_in_reset();
+    expect_read(ID, ID_METAL1);
+    @(posedge clk);
+    while (cycle % 2 != release_parity) @(posedge clk);
+    #(period_ns / 3.0);
+    core_reset_end();
+    status_in_first_cycle();
+    wait_init_done();
+    expect_core_registers();
+    expect_write(SPARES, 32'h0000_0804, 4'b0011);
+
+    busy_cases();
+
+    if (REVISION == 2) begin
+      waiting_round(5, 1'b1, 1'b0);
+      waiting_round(6, 1'b0, 1'b1);
+      waiting_word_reset();
+    end
+    finish_run();
+  endtask
--- a/tb/transfer_tb.sv
+++ b/tb/transfer_tb.sv
@@ -11,9 +11,10 @@
   localparam logic [11:0] UNREPAIRABLE = 12'h01C;
   localparam logic [11:0] FIELD_ERRORS = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4452_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4452_0101;
   localparam logic [31:0] STATUS_IDLE = 32'h000F_FFF1;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam int FLAG_LATENCY = 5;
+  localparam int UNMAPPED_COUNT = 1016;
   localparam int INIT_CYCLES = 256;
   localparam int CYCLE_LIMIT = 60000;
@@ -255,4 +256,7 @@
     logic [31:0] must_one;
     logic [31:0] must_zero;
+    bit          busy_known;
+    bit          busy;
+    logic [15:0] active;
   } read_expect_t;
 
@@ -262,4 +266,6 @@
   int unsigned  reads_accepted;
   int unsigned  read_responses;
+  int unsigned  busy_exact_reads;
+  int unsigned  busy_exact_high;
   logic [1:0]   write_response_expected [$];
   int unsigned  spares_write_edge;
@@ -436,4 +442,26 @@
   endfunction
 
+  function automatic bit mapped(logic [11:0] address);
+    case (address[11:2])
+      CTRL[11:2], SPARES[11:2], ID[11:2], STATUS[11:2], WORDS[11:2], SESSIONS[11:2], UNREPAIRABLE[11:2],
+      FIELD_ERRORS[11:2]:
+        return 1'b1;
+      default:
+        return 1'b0;
+    endcase
+  endfunction
+
+  // every unmapped word offset in turn, with address bits 1:0 stepping through all four values
+  function automatic logic [11:0] unmapped_address(int unsigned index);
+    int unsigned count;
+    count = 0;
+    for (int offset = 0; offset < 4096; offset += 4) begin
+      if (mapped(12'(offset))) continue;
+      if (count == index % UNMAPPED_COUNT) return 12'(offset + index % 4);
+      count++;
+    end
+    return 12'hFFC;
+  endfunction
+
   // what a read accepted at this axi_clk edge must return
   // Counts are taken just before the edge. A word's count rises one edge
@@ -451,4 +479,11 @@
     expected.must_one = '0;
     expected.must_zero = '0;
+    expected.busy_known = 1'b0;
+    expected.busy = 1'b0;
+    expected.active = '0;
+    if (!mapped(address)) begin
+      expected.must_zero = '1;
+      return expected;
+    end
     case (address)
       CTRL: begin
@@ -482,4 +517,15 @@
             if (region_active[g] && region_first_edge[g] + 2 <= accept_edge) active_mask[g] = 1'b1;
           expected.must_zero[19:4] = active_mask;
+
+          // words in flight: a clean word through the fourth edge after its
+          // acceptance, a discarded word at its acceptance edge only
+          if (words_total != 0 && last_word_edge + 5 >= accept_edge) expected.must_one[1] = 1'b1;
+          if (field_errors_total != 0 && last_field_error_edge + 1 == accept_edge) expected.must_one[1] = 1'b1;
+
+          // With no session left to send, BUSY is exactly the in-flight term
+          // whenever OPEN shows no closed region, which only the read data tells.
+          expected.busy_known = close_edges.size() == 0;
+          expected.busy = expected.must_one[1];
+          expected.active = active_mask;
         end else begin
           case (address)
@@ -552,4 +598,11 @@
                               expected.address, expected.accept_edge, s_axi_rdata, s_axi_rresp, expected.must_one,
                               expected.must_zero, expected.response));
+        if (okay && expected.busy_known && s_axi_rdata[19:4] == ~expected.active) begin
+          busy_exact_reads++;
+          if (expected.busy) busy_exact_high++;
+          check(s_axi_rdata[1] == expected.busy,
+                $sformatf("STATUS read at edge %0d with no region closed: BUSY %0d, expected %0d", expected.accept_edge,
+                          s_axi_rdata[1], expected.busy));
+        end
         if (expected.address == STATUS && s_axi_rresp == OKAY && s_axi_rdata[0] && !core_in_reset &&
             expected.accept_edge > core_release_edge)
@@ -815,6 +868,7 @@
 
   // background reads of every register, checked by the monitor
-  bit reader_on;
-  bit reader_busy;
+  bit          reader_on;
+  bit          reader_busy;
+  int unsigned unmapped_next;
 
   initial begin
@@ -822,6 +876,8 @@
     logic [1:0]  response;
     logic [11:0] address;
+    int unsigned pick;
     reader_on = 1'b0;
     reader_busy = 1'b0;
+    unmapped_next = 0;
     forever begin
       @(posedge axi_clk);
@@ -836,5 +892,15 @@
           5: address = UNREPAIRABLE;
           6: address = FIELD_ERRORS;
-          default: address = random_below(4) == 0 ? ID : WORDS;
+          default: begin
+            pick = random_below(4);
+            if (pick == 0) begin
+              address = ID;
+            end else if (pick == 1) begin
+              address = unmapped_address(unmapped_next);
+              unmapped_next++;
+            end else begin
+              address = WORDS;
+            end
+          end
         endcase
         axi_read(address, data, response);
@@ -1022,4 +1088,6 @@
     axi_read(CTRL, data, response);
     axi_read(FIELD_ERRORS, data, response);
+    axi_read(unmapped_address(unmapped_next), data, response);
+    unmapped_next++;
     if (boundary) begin
       @(posedge axi_clk);
@@ -1042,4 +1110,41 @@
   endtask
 
+  // Clean and discarded words one at a time under back-to-back STATUS reads.
+  // No region is closed meanwhile, so every read's BUSY is known exactly.
+  bit status_reads_on;
+  bit status_reads_busy;
+
+  task automatic status_reads();
+    logic [31:0] data;
+    logic [1:0]  response;
+    status_reads_busy = 1'b1;
+    while (status_reads_on) axi_read(STATUS, data, response);
+    status_reads_busy = 1'b0;
+  endtask
+
+  task automatic isolated_words();
+    logic [95:0] word;
+    int unsigned count;
+    drain();
+    pause_reader();
+    status_reads_on = 1'b1;
+    fork
+      status_reads();
+    join_none
+    for (int i = 0; i < 60; i++) begin
+      word = fail_word(5 + i % 2, 100 + i, i / 2 % 16, 64'(1) << (7 * i % 64), 1'b0);
+      if (i % 5 == 4) word[88] = 1'b1;
+      count = acceptances;
+      pending.push_back(stimulus(word, i % 5 == 4 ? KIND_FIELD : KIND_SINGLES));
+      while (acceptances == count) @(posedge clk);
+      repeat (i % 11) @(posedge clk);
+    end
+    status_reads_on = 1'b0;
+    while (status_reads_busy) @(posedge clk);
+    pending.push_back(stimulus(fail_word(5, 900, 15, 64'h1, 1'b1), KIND_SINGLES));
+    pending.push_back(stimulus(fail_word(6, 900, 15, 64'h1, 1'b1), KIND_SINGLES));
+    drain();
+  endtask
+
   initial begin
     logic [31:0] data;
@@ -1053,4 +1158,8 @@
     passed = 0;
     failed = 0;
+    busy_exact_reads = 0;
+    busy_exact_high = 0;
+    status_reads_on = 1'b0;
+    status_reads_busy = 1'b0;
     finished = 1'b0;
     enable_now = 1'b1;
@@ -1098,4 +1207,5 @@
     axi_read(STATUS, data, response);
     axi_read(WORDS, data, response);
+    for (int i = 0; i < UNMAPPED_COUNT; i++) axi_read(unmapped_address(i), data, response);
     axi_write(SPARES, 32'h0000_0603, 4'b0011);
     axi_read(SPARES, data, response);
@@ -1120,4 +1230,5 @@
     traffic_on = 1'b0;
     drain();
+    isolated_words();
 
     // final counts against the stimulus
@@ -1140,4 +1251,7 @@
     check(boundary_old + boundary_new != 0, "no first word was accepted at or just after a SPARES write's edge");
     check(core_releases == 3, $sformatf("%0d core reset releases, expected 3", core_releases));
+    check(busy_exact_reads > 100 && busy_exact_high > 20,
+          $sformatf("only %0d STATUS reads with BUSY known exactly, %0d of them with words in flight", busy_exact_reads,
+                    busy_exact_high));
     check(unrepairable_seen != 0 && field_errors_seen != 0, "no unrepairable session or no field error in the run");
     $display("phase %0d: %0d writes, %0d reads, %0d sessions closed after the last core reset, %0d unrepairable and %0d field errors in the run",
@@ -1145,4 +1259,6 @@
     $display("phase %0d: first words at the edge of a SPARES write %0d, at the edge after it %0d", phase,
              boundary_old, boundary_new);
+    $display("phase %0d: %0d STATUS reads with BUSY known exactly (%0d with words in flight), %0d unmapped reads after the sweep",
+             phase, busy_exact_reads, busy_exact_high, unmapped_next);
     finish_run();
   end
