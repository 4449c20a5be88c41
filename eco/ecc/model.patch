diff -ruN a/model/ra_model.sv b/model/ra_model.sv
--- a/model/ra_model.sv
+++ b/model/ra_model.sv
@@ -65,6 +65,7 @@
     region_state_t  state;
     int             spare_rows;
     int             spare_columns;
+    bit             ecc;
     int             rows_left;
     int             columns_left;
     int             must_rows;
@@ -88,6 +89,7 @@
       state = REGION_OPEN;
       spare_rows = 0;
       spare_columns = 0;
+      ecc = 1'b0;
       rows_left = 0;
       columns_left = 0;
       must_rows = 0;
@@ -103,11 +105,12 @@
       clusters.delete();
     endfunction
 
-    function void open(int rows, int columns);
+    function void open(int rows, int columns, bit ecc_bit);
       clear();
       state = REGION_ACTIVE;
       spare_rows = rows;
       spare_columns = columns;
+      ecc = ecc_bit;
       rows_left = rows;
       columns_left = columns;
     endfunction
@@ -124,6 +127,16 @@
     int unsigned cause_count [6];
     string       error_text;
 
+    // ECC pairing: the last word in the stream, the even word that waits for
+    // the next one, and what the last accept decided about them
+    bit          previous_valid;
+    bit [95:0]   previous_word;
+    bit          held;
+    bit [95:0]   held_word;
+    bit          waiting;
+    bit          released;
+    bit [82:0]   released_flag;
+
     // matcher of the session being solved
     bit [9:0]    entry_row [$];
     bit [9:0]    entry_bit_column [$];
@@ -148,22 +161,34 @@
       unrepairable = 0;
       foreach (cause_count[i]) cause_count[i] = 0;
       error_text = "";
+      previous_valid = 1'b0;
+      previous_word = '0;
+      held = 1'b0;
+      held_word = '0;
+      waiting = 1'b0;
+      released = 1'b0;
+      released_flag = '0;
     endfunction
 
     function region_state_t state(int region);
       return regions[region].state;
     endfunction
 
-    // one accepted word with the SPARES value in force at its acceptance,
-    // returning 0 for a word discarded for reserved bits
-    function bit accept(bit [95:0] word, int spares_rows, int spares_columns, output bit [82:0] flag);
+    // one accepted word with the SPARES and CTRL.ECC values in force at its
+    // acceptance, returning 1 when its flag word is due at the fifth edge
+    // A waiting word returns 0 and sets waiting. The word after it sets
+    // released, with the waiting word's flag word in released_flag, which is
+    // due at the third edge after that word's acceptance.
+    function bit accept(bit [95:0] word, int spares_rows, int spares_columns, output bit [82:0] flag,
+                        input bit ecc = 1'b0);
       int        region;
-      int        row;
-      int        column;
       bit [63:0] mask;
       ra_region  current;
 
       flag = '0;
+      waiting = 1'b0;
+      released = 1'b0;
+      released_flag = '0;
       if (word[95:83] != '0) begin
         field_errors++;
         return 1'b0;
@@ -171,21 +196,50 @@
       words++;
 
       mask = word[63:0];
-      column = int'(word[67:64]);
-      row = int'(word[77:68]);
       region = int'(word[81:78]);
       current = regions[region];
-      if (current.state != REGION_ACTIVE) current.open(spares_rows, spares_columns);
+      if (current.state != REGION_ACTIVE) current.open(spares_rows, spares_columns, ecc);
 
-      flag[67:64] = word[67:64];
-      flag[77:68] = word[77:68];
-      flag[81:78] = word[81:78];
-      classify(current, row, column, mask, flag[82], flag[63:0]);
+      // the waiting word goes first, against this word
+      if (held) begin
+        held = 1'b0;
+        released = 1'b1;
+        decide(held_word, partner_of(held_word, word) && word[63:0] != '0, released_flag);
+      end
+
+      if (current.ecc && $countones(mask) == 1) begin
+        if (!word[64] && !word[82]) begin
+          held = 1'b1;
+          held_word = word;
+          waiting = 1'b1;
+          previous_valid = 1'b1;
+          previous_word = word;
+          return 1'b0;
+        end
+        if (!(word[64] && previous_valid && partner_of(previous_word, word) && previous_word[63:0] != '0))
+          mask = '0;
+      end
+      previous_valid = 1'b1;
+      previous_word = word;
 
+      decide({word[95:64], mask}, 1'b1, flag);
       if (word[82]) close(region);
       return 1'b1;
     endfunction
 
+    // even word without last followed by the odd word of its codeword
+    local function bit partner_of(bit [95:0] even, bit [95:0] odd);
+      return !even[64] && !even[82] && odd[64] && even[81:68] == odd[81:68] && even[67:65] == odd[67:65];
+    endfunction
+
+    // a word classified with its mask, or with none when it is a lone bit
+    local function void decide(bit [95:0] word, bit counted, output bit [82:0] flag);
+      flag = '0;
+      flag[81:64] = word[81:64];
+      classify(regions[int'(word[81:78])], int'(word[77:68]), int'(word[67:64]), counted ? word[63:0] : '0, flag[82],
+               flag[63:0]);
+    endfunction
+
     local function void classify(ra_region current, int row, int column, bit [63:0] mask, output bit row_flag,
                                  output bit [63:0] column_flags);
       int        old_row;
@@ -263,6 +317,7 @@
         if (stored[d] && stored_count == 1 && uncovered_count == 1 && old_row == 0 && old_column[d] == '0)
           single = 1'b1;
       end
+      if (current.ecc) single = 1'b0;
       if (current.cause != 0) return;
       if (single && current.singles.size() + 1 > current.spare_rows + current.spare_columns) begin
         if (word_cause == 0) word_cause = 3;
@@ -333,6 +388,19 @@
       return n;
     endfunction
 
+    // entries alone in their codeword (row, bit-column 9:7), cleared with no spare
+    local function void clear_correctable();
+      int sharing [bit [12:0]];
+      foreach (entry_valid[e]) begin
+        if (!entry_valid[e]) continue;
+        if (sharing.exists({entry_row[e], entry_bit_column[e][9:7]})) sharing[{entry_row[e], entry_bit_column[e][9:7]}]++;
+        else sharing[{entry_row[e], entry_bit_column[e][9:7]}] = 1;
+      end
+      foreach (entry_valid[e]) begin
+        if (entry_valid[e] && sharing[{entry_row[e], entry_bit_column[e][9:7]}] == 1) entry_valid[e] = 1'b0;
+      end
+    endfunction
+
     local function void assign_spare(int region, int close_sequence, bit column, bit [9:0] line, int reason);
       if (column) begin
         solutions.push_back(assignment_word(region, close_sequence, 1'b1, int'(line), columns_used, reason));
@@ -398,6 +466,7 @@
 
       // reclassify
       forever begin
+        if (current.ecc) clear_correctable();
         best_found = 1'b0;
         best_column = 1'b0;
         best_line = '0;
