diff -ruN a/rtl/derbylite_ra.sv b/rtl/derbylite_ra.sv
--- a/rtl/derbylite_ra.sv
+++ b/rtl/derbylite_ra.sv
@@ -69,6 +69,7 @@
 
   // configuration and status
   logic        cfg_enable;
+  logic        cfg_ecc;
   logic [2:0]  cfg_spare_rows;
   logic [3:0]  cfg_spare_columns;
   logic        status_init_done;
@@ -99,6 +100,11 @@
   logic        word_first;
   logic [2:0]  word_spare_rows;
   logic [3:0]  word_spare_columns;
+  logic        word_ecc;
+  logic        word_lone;
+  logic        word_wait;
+  logic        word_completes;
+  logic [15:0] region_ecc;
 
   ra_ingress u_ingress (
     .clk                (clk),
@@ -108,6 +114,7 @@
     .fail_data          (fail_data),
     .fail_ready_q       (fail_ready_q),
     .cfg_enable         (cfg_enable),
+    .cfg_ecc            (cfg_ecc),
     .cfg_spare_rows     (cfg_spare_rows),
     .cfg_spare_columns  (cfg_spare_columns),
     .bank_init_done     (bank_init_done),
@@ -123,6 +130,11 @@
     .word_first         (word_first),
     .word_spare_rows    (word_spare_rows),
     .word_spare_columns (word_spare_columns),
+    .word_ecc           (word_ecc),
+    .word_lone          (word_lone),
+    .word_wait          (word_wait),
+    .word_completes     (word_completes),
+    .region_ecc         (region_ecc),
     .status_init_done   (status_init_done),
     .count_words        (count_words),
     .status_discard     (status_discard),
@@ -138,6 +150,10 @@
   logic             bank_word_first;
   logic [2:0]       bank_word_spare_rows;
   logic [3:0]       bank_word_spare_columns;
+  logic             bank_word_lone;
+  logic             bank_word_wait;
+  logic             bank_release;
+  logic             bank_release_lone;
   logic [3:0]       bank_result_valid;
   logic [3:0]       bank_result_row_flag;
   logic [3:0][63:0] bank_result_column_flags;
@@ -182,6 +198,11 @@
     .word_first                (word_first),
     .word_spare_rows           (word_spare_rows),
     .word_spare_columns        (word_spare_columns),
+    .word_ecc                  (word_ecc),
+    .word_lone                 (word_lone),
+    .word_wait                 (word_wait),
+    .word_completes            (word_completes),
+    .region_ecc                (region_ecc),
     .region_closed             (region_closed),
     .line_room                 (line_room),
     .bank_word_valid           (bank_word_valid),
@@ -192,6 +213,10 @@
     .bank_word_first           (bank_word_first),
     .bank_word_spare_rows      (bank_word_spare_rows),
     .bank_word_spare_columns   (bank_word_spare_columns),
+    .bank_word_lone            (bank_word_lone),
+    .bank_word_wait            (bank_word_wait),
+    .bank_release              (bank_release),
+    .bank_release_lone         (bank_release_lone),
     .bank_result_valid         (bank_result_valid),
     .bank_result_row_flag      (bank_result_row_flag),
     .bank_result_column_flags  (bank_result_column_flags),
@@ -233,6 +258,10 @@
     .word_first           (bank_word_first),
     .word_spare_rows      (bank_word_spare_rows),
     .word_spare_columns   (bank_word_spare_columns),
+    .word_lone            (bank_word_lone),
+    .word_wait            (bank_word_wait),
+    .release_any          (bank_release),
+    .release_lone         (bank_release_lone),
     .result_valid         (bank_result_valid[0]),
     .result_row_flag      (bank_result_row_flag[0]),
     .result_column_flags  (bank_result_column_flags[0]),
@@ -257,6 +286,10 @@
     .word_first           (bank_word_first),
     .word_spare_rows      (bank_word_spare_rows),
     .word_spare_columns   (bank_word_spare_columns),
+    .word_lone            (bank_word_lone),
+    .word_wait            (bank_word_wait),
+    .release_any          (bank_release),
+    .release_lone         (bank_release_lone),
     .result_valid         (bank_result_valid[1]),
     .result_row_flag      (bank_result_row_flag[1]),
     .result_column_flags  (bank_result_column_flags[1]),
@@ -281,6 +314,10 @@
     .word_first           (bank_word_first),
     .word_spare_rows      (bank_word_spare_rows),
     .word_spare_columns   (bank_word_spare_columns),
+    .word_lone            (bank_word_lone),
+    .word_wait            (bank_word_wait),
+    .release_any          (bank_release),
+    .release_lone         (bank_release_lone),
     .result_valid         (bank_result_valid[2]),
     .result_row_flag      (bank_result_row_flag[2]),
     .result_column_flags  (bank_result_column_flags[2]),
@@ -305,6 +342,10 @@
     .word_first           (bank_word_first),
     .word_spare_rows      (bank_word_spare_rows),
     .word_spare_columns   (bank_word_spare_columns),
+    .word_lone            (bank_word_lone),
+    .word_wait            (bank_word_wait),
+    .release_any          (bank_release),
+    .release_lone         (bank_release_lone),
     .result_valid         (bank_result_valid[3]),
     .result_row_flag      (bank_result_row_flag[3]),
     .result_column_flags  (bank_result_column_flags[3]),
@@ -429,6 +470,7 @@
     .s_axi_rvalid       (rvalid_q),
     .s_axi_rready       (s_axi_rready),
     .cfg_enable         (cfg_enable),
+    .cfg_ecc            (cfg_ecc),
     .cfg_spare_rows     (cfg_spare_rows),
     .cfg_spare_columns  (cfg_spare_columns),
     .core_in_reset      (~core_reset_n),
diff -ruN a/rtl/ra_axi_regs.sv b/rtl/ra_axi_regs.sv
--- a/rtl/ra_axi_regs.sv
+++ b/rtl/ra_axi_regs.sv
@@ -25,6 +25,7 @@
   input  logic        s_axi_rready,
 
   output logic        cfg_enable,
+  output logic        cfg_ecc,
   output logic [2:0]  cfg_spare_rows,
   output logic [3:0]  cfg_spare_columns,
 
@@ -48,7 +49,7 @@
   localparam logic [9:0] ADDRESS_UNREPAIRABLE = 10'h007;
   localparam logic [9:0] ADDRESS_FIELD_ERRORS = 10'h008;
 
-  localparam logic [31:0] ID_VALUE = 32'h4452_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4452_0102;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -56,6 +57,7 @@
   localparam logic [3:0] MAX_SPARE_COLUMNS = 4'd8;
 
   logic       enable_q;
+  logic       ecc_q;
   logic [2:0] spare_rows_q;
   logic [3:0] spare_columns_q;
 
@@ -124,11 +126,13 @@
   always_ff @(posedge axi_clk) begin
     if (!rst_n) begin
       enable_q <= 1'b1;
+      ecc_q <= 1'b0;
       spare_rows_q <= MAX_SPARE_ROWS;
       spare_columns_q <= MAX_SPARE_COLUMNS;
     end else begin
       if (write_ctrl && s_axi_wstrb[0]) begin
         enable_q <= s_axi_wdata[0];
+        ecc_q <= s_axi_wdata[1];
       end
       if (write_spares && s_axi_wstrb[0]) begin
         spare_rows_q <= written_rows;
@@ -154,6 +158,7 @@
     case (read_address)
       ADDRESS_CTRL: begin
         read_value[0] = enable_q;
+        read_value[1] = ecc_q;
       end
       ADDRESS_SPARES: begin
         read_value[2:0] = spare_rows_q;
@@ -239,6 +244,7 @@
   assign s_axi_rdata = rdata_q;
 
   assign cfg_enable = enable_q;
+  assign cfg_ecc = ecc_q;
   assign cfg_spare_rows = spare_rows_q;
   assign cfg_spare_columns = spare_columns_q;
 
diff -ruN a/rtl/ra_classifier.sv b/rtl/ra_classifier.sv
--- a/rtl/ra_classifier.sv
+++ b/rtl/ra_classifier.sv
@@ -16,6 +16,11 @@
   input  logic                       word_first,
   input  logic [2:0]                 word_spare_rows,
   input  logic [3:0]                 word_spare_columns,
+  input  logic                       word_ecc,
+  input  logic                       word_lone,
+  input  logic                       word_wait,
+  input  logic                       word_completes,
+  input  logic [15:0]                region_ecc,
 
   output logic [15:0]                region_closed,
   output logic                       line_room,
@@ -28,6 +33,10 @@
   output logic                       bank_word_first,
   output logic [2:0]                 bank_word_spare_rows,
   output logic [3:0]                 bank_word_spare_columns,
+  output logic                       bank_word_lone,
+  output logic                       bank_word_wait,
+  output logic                       bank_release,
+  output logic                       bank_release_lone,
   // the word's own pipeline selects the bank, so the bank's valid goes unused
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [3:0]                 bank_result_valid,
@@ -145,25 +154,43 @@
   assign bank_word_first = word_first;
   assign bank_word_spare_rows = word_spare_rows;
   assign bank_word_spare_columns = word_spare_columns;
+  assign bank_word_lone = word_lone;
+  assign bank_word_wait = word_wait;
 
   // pipeline valids
   logic       word_any;
   logic [3:0] bank_select1;
   logic [3:0] bank_select2;
   logic [3:0] bank_select3;
+  logic       wait1;
+  logic       wait2;
+  logic       hold;
   logic       stage_valid;
 
   assign word_any = |word_valid;
 
+  // A waiting word stays in the compute stage until the next clean word is
+  // in the word register, which then decides whether its bit is lone. The
+  // banks hold the same stage from the same two signals.
+  assign hold = (|bank_select2) & wait2 & ~word_any;
+  assign bank_release = word_any;
+  assign bank_release_lone = ~word_completes;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bank_select1 <= '0;
       bank_select2 <= '0;
       bank_select3 <= '0;
+      wait1 <= 1'b0;
+      wait2 <= 1'b0;
     end else begin
       bank_select1 <= word_valid;
-      bank_select2 <= bank_select1;
-      bank_select3 <= bank_select2;
+      wait1 <= word_any & word_wait;
+      if (!hold) begin
+        bank_select2 <= bank_select1;
+        wait2 <= wait1;
+      end
+      bank_select3 <= hold ? 4'd0 : bank_select2;
     end
   end
 
@@ -174,6 +201,7 @@
   logic [9:0] meta_row;
   logic [3:0] meta_column;
   logic       meta_last;
+  logic       meta_ecc;
 
   ra_clock_gate u_meta_gate (
     .clk     (clk),
@@ -187,6 +215,7 @@
     meta_row <= word_row;
     meta_column <= word_column;
     meta_last <= word_last;
+    meta_ecc <= word_ecc;
   end
 
   // region table
@@ -326,6 +355,7 @@
   logic        stage_single;
   logic        stage_cause_rows;
   logic        stage_last;
+  logic        stage_ecc;
   logic [3:0][4:0] stage_stored_counts;
   logic [3:0][4:0] stage_flag_counts;
   logic [3:0]  stage_groups;
@@ -351,6 +381,7 @@
     stage_single <= result_single;
     stage_cause_rows <= result_cause_rows;
     stage_last <= meta_last;
+    stage_ecc <= meta_ecc;
     for (int group = 0; group < 4; group++) begin
       stage_stored_counts[group] <= count_ones16(result_stored[16 * group +: 16]);
       stage_flag_counts[group] <= count_ones16(result_column_flags[16 * group +: 16]);
@@ -403,7 +434,9 @@
   assign cluster_add = 3'(stage_groups[0]) + 3'(stage_groups[1]) + 3'(stage_groups[2]) + 3'(stage_groups[3]);
 
   assign over_stored = stored_add > previous_room;
-  assign over_singles = stage_single & previous_singles_full;
+  // with ecc allowance a single can still be corrected after the repairs, so
+  // it goes to the cluster list and never raises cause 3
+  assign over_singles = stage_single & ~stage_ecc & previous_singles_full;
 
   always_comb begin
     if (stage_cause_rows) begin
@@ -419,8 +452,8 @@
 
   assign region_repairable = previous_cause == CAUSE_NONE;
   assign write_entries = region_repairable & (word_cause == CAUSE_NONE);
-  assign write_cluster = write_entries & ~stage_single & (|stage_groups);
-  assign write_single = write_entries & stage_single;
+  assign write_cluster = write_entries & (~stage_single | stage_ecc) & (|stage_groups);
+  assign write_single = write_entries & stage_single & ~stage_ecc;
   assign write_line = write_entries & (stage_row_flag | (|stage_column_flags));
 
   assign cause_next = region_repairable ? word_cause : previous_cause;
@@ -515,7 +548,7 @@
 
   ra_clock_gate u_singles_write_gate (
     .clk     (clk),
-    .enable  (stage_valid & stage_single),
+    .enable  (stage_valid & stage_single & ~stage_ecc),
     .scan_en (scan_en),
     .gclk    (singles_write_clk)
   );
@@ -746,6 +779,7 @@
     close_info.cluster_count <= cluster_table[close_head];
     close_info.singles_count <= singles_table[close_head];
     close_info.line_count <= line_table[close_head];
+    close_info.ecc <= region_ecc[close_head];
   end
 
   // counter clear, one region a bank at a time
diff -ruN a/rtl/ra_counter_bank.sv b/rtl/ra_counter_bank.sv
--- a/rtl/ra_counter_bank.sv
+++ b/rtl/ra_counter_bank.sv
@@ -11,6 +11,10 @@
   input  logic         word_first,
   input  logic [2:0]   word_spare_rows,
   input  logic [3:0]   word_spare_columns,
+  input  logic         word_lone,
+  input  logic         word_wait,
+  input  logic         release_any,
+  input  logic         release_lone,
 
   output logic         result_valid,
   output logic         result_row_flag,
@@ -64,6 +68,11 @@
   logic         held_first;
   logic [2:0]   held_spare_rows;
   logic [3:0]   held_spare_columns;
+  logic         held_lone;
+  logic         held_wait;
+  logic         hold;
+  logic         lone;
+  logic         write_row_enable;
 
   logic         row_ce;
   logic         row_we;
@@ -136,6 +145,10 @@
   logic [8:0]   write_reaching;
 
   // pipeline valids
+  // A waiting word holds the compute stage until the next clean word is
+  // accepted in any bank. No word of this bank can read before then.
+  assign hold = compute_valid & held_wait & ~release_any;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_valid <= 1'b0;
@@ -143,8 +156,8 @@
       write_valid <= 1'b0;
     end else begin
       read_valid <= word_valid;
-      compute_valid <= read_valid;
-      write_valid <= compute_valid;
+      compute_valid <= read_valid | hold;
+      write_valid <= compute_valid & ~hold;
     end
   end
 
@@ -166,6 +179,8 @@
     held_first <= word_first;
     held_spare_rows <= word_spare_rows;
     held_spare_columns <= word_spare_columns;
+    held_lone <= word_lone;
+    held_wait <= word_wait;
   end
 
   // macro ports
@@ -175,7 +190,7 @@
   assign clear_column = clear_index[5:4] == 2'd0;
   assign clear_last = (&clear_index[5:0]) & (~initializing | (&clear_index[7:6]));
 
-  assign row_ce = word_valid | write_valid | clear_slot;
+  assign row_ce = word_valid | (write_valid & write_row_enable) | clear_slot;
   assign row_we = write_valid | clear_slot;
   assign row_wdata = write_valid ? write_row_data : '0;
 
@@ -256,7 +271,7 @@
   // read capture with forwarding
   // The word accepted two cycles earlier writes back at this capture edge,
   // so its write data replaces the stale read data when the address matches.
-  assign row_forward = write_valid & (write_row_address == {held_region, held_row[9:4]});
+  assign row_forward = write_valid & write_row_enable & (write_row_address == {held_region, held_row[9:4]});
   assign column_forward = write_valid & write_column_enable & (write_column_address == {held_region, held_column});
 
   ra_clock_gate u_row_capture_gate (
@@ -392,8 +407,10 @@
   assign row_full = &row_count;
   assign row_base = (row_count == 4'd0) ? columns_flagged : row_count;
   assign row_headroom = spare_columns - row_base;
-  assign row_must = ~row_full & (uncovered_above[row_headroom] | uncovered_above[columns_left]);
-  assign column_update = ~row_full & ~row_must;
+  // a lone bit is corrected by the device and leaves every count as it is
+  assign lone = held_lone | (held_wait & release_lone);
+  assign row_must = ~row_full & ~lone & (uncovered_above[row_headroom] | uncovered_above[columns_left]);
+  assign column_update = ~row_full & ~lone & ~row_must;
   assign single = column_update & uncovered_at_least[0] & ~uncovered_at_least[1] & ~reaching_at_least[0] & (row_count == 4'd0) & ~(|(uncovered & column_nonzero));
 
   // R + n picked from sums formed beside the count tree
@@ -458,6 +475,7 @@
     write_region <= held_region;
     write_reaching <= reaching_at_least;
     write_column_enable <= column_update;
+    write_row_enable <= ~lone;
   end
 
 endmodule
diff -ruN a/rtl/ra_ingress.sv b/rtl/ra_ingress.sv
--- a/rtl/ra_ingress.sv
+++ b/rtl/ra_ingress.sv
@@ -8,6 +8,7 @@
   output logic         fail_ready_q,
 
   input  logic         cfg_enable,
+  input  logic         cfg_ecc,
   input  logic [2:0]   cfg_spare_rows,
   input  logic [3:0]   cfg_spare_columns,
 
@@ -25,6 +26,11 @@
   output logic         word_first,
   output logic [2:0]   word_spare_rows,
   output logic [3:0]   word_spare_columns,
+  output logic         word_ecc,
+  output logic         word_lone,
+  output logic         word_wait,
+  output logic         word_completes,
+  output logic [15:0]  region_ecc,
 
   output logic         status_init_done,
   output logic [31:0]  count_words,
@@ -45,6 +51,13 @@
   logic        word_clk;
   logic        words_clk;
   logic        errors_clk;
+  logic [1:0]  mask_code;
+  logic        fail_ecc;
+  logic        fail_odd;
+  logic        fail_one_bit;
+  logic        fail_nonzero;
+  logic        pairable;
+  logic        fail_pair;
 
   assign fail_region = fail_data[81:78];
   assign fail_last = fail_data[82];
@@ -73,6 +86,47 @@
 
   assign status_init_done = init_done_q;
 
+  // partner words
+  // The word register holds the last clean word, which is the only one an
+  // odd word can pair with. A discarded word leaves it and the flag alone.
+  function automatic logic [1:0] merge_code(input logic [1:0] left, input logic [1:0] right);
+    return {left[1] | right[1] | (left[0] & right[0]), left[0] | right[0]};
+  endfunction
+
+  for (genvar level = 0; level <= 6; level++) begin : gen_mask
+    logic [1:0] code [64 >> level];
+    for (genvar node = 0; node < (64 >> level); node++) begin : gen_node
+      if (level == 0) begin : gen_leaf
+        assign code[node] = {1'b0, fail_data[node]};
+      end else begin : gen_merge
+        assign code[node] = merge_code(gen_mask[level - 1].code[2 * node], gen_mask[level - 1].code[2 * node + 1]);
+      end
+    end
+  end
+
+  assign mask_code = gen_mask[6].code[0];
+  assign fail_nonzero = mask_code[0];
+  assign fail_one_bit = mask_code[0] & ~mask_code[1];
+  assign fail_odd = fail_data[64];
+  assign fail_ecc = region_open[fail_region] ? cfg_ecc : region_ecc[fail_region];
+  assign fail_pair = fail_odd & pairable & (fail_region == word_region) & (fail_data[77:68] == word_row) & (fail_data[67:65] == word_column[3:1]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pairable <= 1'b0;
+    end else if (accept_clean) begin
+      pairable <= ~fail_odd & ~fail_last & fail_nonzero;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int region = 0; region < 16; region++) begin
+      if (accept_clean && region_open[fail_region] && fail_region == 4'(region)) begin
+        region_ecc[region] <= cfg_ecc;
+      end
+    end
+  end
+
   // word register
   ra_clock_gate u_word_gate (
     .clk     (clk),
@@ -90,6 +144,10 @@
     word_first <= region_open[fail_region];
     word_spare_rows <= cfg_spare_rows;
     word_spare_columns <= cfg_spare_columns;
+    word_ecc <= fail_ecc;
+    word_lone <= fail_ecc & fail_one_bit & (fail_odd ? ~fail_pair : fail_last);
+    word_wait <= fail_ecc & fail_one_bit & ~fail_odd & ~fail_last;
+    word_completes <= fail_pair & fail_nonzero;
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/ra_matcher.sv b/rtl/ra_matcher.sv
--- a/rtl/ra_matcher.sv
+++ b/rtl/ra_matcher.sv
@@ -13,6 +13,8 @@
   input  logic       step,
   input  logic       step_column,
   input  logic       scan,
+  input  logic       ecc,
+  output logic       alone_clear,
   output logic       select_valid,
   output logic [9:0] select_row,
   output logic [9:0] select_column,
@@ -128,7 +130,9 @@
   logic       kill_column;
   logic [ENTRIES-1:0] row_hit;
   logic [ENTRIES-1:0] column_hit;
+  logic [ENTRIES-1:0] codeword_hit;
   logic [ENTRIES-1:0] cut;
+  logic [ENTRIES-1:0] early_cut;
 
   assign row_operand = ({10{scan_valid_q}} & scan_row_q)
                      | ({10{step}} & select_row)
@@ -143,6 +147,7 @@
   for (genvar i = 0; i < ENTRIES; i++) begin : gen_compare
     assign row_hit[i] = entry_row[i] == row_operand;
     assign column_hit[i] = entry_column[i] == column_operand;
+    assign codeword_hit[i] = row_hit[i] & (entry_column[i][9:7] == column_operand[9:7]);
     assign cut[i] = (kill_row & row_hit[i]) | (kill_column & column_hit[i]);
   end
 
@@ -154,8 +159,10 @@
   logic [ENTRIES-1:0] hold_pending;
   logic [ENTRIES-1:0] fresh;
 
-  assign hold_valid = clear ? '0 : valid;
-  assign hold_pending = scan ? pending & ~onehot : hold_valid;
+  // Codeword clears come from flip-flops, so they are applied ahead of the
+  // line cut and add nothing to the select loop.
+  assign hold_valid = clear ? '0 : valid & ~early_cut;
+  assign hold_pending = scan ? pending & ~onehot & ~early_cut : hold_valid;
   assign fresh = clear || scan ? '0 : load_select;
   assign valid_next = (hold_valid & ~cut) | fresh;
   assign pending_next = (hold_pending & ~cut) | fresh;
@@ -184,6 +191,7 @@
   logic       match_clk;
   logic [ENTRIES-1:0] row_match_q;
   logic [ENTRIES-1:0] column_match_q;
+  logic [ENTRIES-1:0] codeword_match_q;
   logic [9:0] match_row_q;
   logic [9:0] match_column_q;
   logic       part_valid_q;
@@ -255,6 +263,7 @@
   always_ff @(posedge match_clk) begin
     row_match_q <= row_hit & valid;
     column_match_q <= column_hit & valid;
+    codeword_match_q <= codeword_hit & valid & {ENTRIES{ecc}};
     match_row_q <= scan_row_q;
     match_column_q <= scan_column_q;
   end
@@ -289,6 +298,30 @@
     count_column <= part_column_q;
   end
 
+  // codeword check
+  // An entry that finds no other valid entry in its codeword is correctable
+  // and is cleared one stage after the compare.
+  function automatic logic [1:0] merge_code(input logic [1:0] left, input logic [1:0] right);
+    return {left[1] | right[1] | (left[0] & right[0]), left[0] | right[0]};
+  endfunction
+
+  for (genvar level = 0; level <= LEVELS; level++) begin : gen_codeword
+    logic [1:0] code [ENTRIES >> level];
+    for (genvar n = 0; n < (ENTRIES >> level); n++) begin : gen_node
+      if (level == 0) begin : gen_leaf
+        assign code[n] = {1'b0, codeword_match_q[n]};
+      end else begin : gen_merge
+        assign code[n] = merge_code(gen_codeword[level-1].code[2*n], gen_codeword[level-1].code[2*n+1]);
+      end
+    end
+  end
+
+  logic alone;
+
+  assign alone = match_valid_q & ~gen_codeword[LEVELS].code[0][1];
+  assign alone_clear = alone & gen_codeword[LEVELS].code[0][0];
+  assign early_cut = {ENTRIES{alone}} & codeword_match_q;
+
   assign count_valid = count_valid_q;
   assign count_busy = scan_valid_q | match_valid_q | part_valid_q | count_valid_q;
 
diff -ruN a/rtl/ra_pkg.sv b/rtl/ra_pkg.sv
--- a/rtl/ra_pkg.sv
+++ b/rtl/ra_pkg.sv
@@ -27,6 +27,7 @@
     logic [6:0] cluster_count;
     logic [4:0] singles_count;
     logic [4:0] line_count;
+    logic       ecc;
   } close_info_t;
 
 endpackage
diff -ruN a/rtl/ra_solver.sv b/rtl/ra_solver.sv
--- a/rtl/ra_solver.sv
+++ b/rtl/ra_solver.sv
@@ -320,6 +320,9 @@
   logic       step;
   logic       scan;
   logic       fifo_full;
+  logic       scan_entry;
+  logic       alone_clear;
+  logic       alone_seen;
 
   assign step = state == STATE_MATCH && !fifo_full && (row_left || column_left);
   assign scan = state == STATE_SCAN;
@@ -339,6 +342,8 @@
     .step           (step),
     .step_column    (!row_left),
     .scan           (scan),
+    .ecc            (info.ecc),
+    .alone_clear    (alone_clear),
     .select_valid   (select_valid),
     .select_row     (select_row),
     .select_column  (select_column),
@@ -464,8 +469,11 @@
         assign_direction = best_direction;
         assign_line = best_line;
         assign_reason = best_must ? REASON_MUST : REASON_MOST;
+        // a scan that cleared a correctable entry counted it, so it runs again
         if (!count_busy) begin
-          if (!best_valid) begin
+          if (alone_seen) begin
+            state_next = STATE_SCAN;
+          end else if (!best_valid) begin
             state_next = STATE_MATCH;
           end else if (best_must && !best_spare) begin
             exhausted = 1'b1;
@@ -541,8 +549,18 @@
     end
   end
 
+  assign scan_entry = state != STATE_SCAN && state_next == STATE_SCAN;
+
+  always_ff @(posedge clk) begin
+    if (scan_entry) begin
+      alone_seen <= 1'b0;
+    end else if (alone_clear) begin
+      alone_seen <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (state != STATE_SCAN && state_next == STATE_SCAN) begin
+    if (scan_entry) begin
       best_valid <= 1'b0;
     end else if (take_row || take_column) begin
       best_valid <= 1'b1;
