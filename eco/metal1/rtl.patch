diff -ruN a/rtl/derbylite_ra.sv b/rtl/derbylite_ra.sv
--- a/rtl/derbylite_ra.sv
+++ b/rtl/derbylite_ra.sv
@@ -82,5 +82,7 @@
   logic [31:0] count_unrepairable;
 
-  assign status_busy = classifier_busy | output_busy;
+  logic        status_discard;
+
+  assign status_busy = classifier_busy | output_busy | status_discard;
 
   // ingress to classifier
@@ -124,4 +126,5 @@
     .status_init_done   (status_init_done),
     .count_words        (count_words),
+    .status_discard     (status_discard),
     .count_field_errors (count_field_errors)
   );
diff -ruN a/rtl/ra_axi_regs.sv b/rtl/ra_axi_regs.sv
--- a/rtl/ra_axi_regs.sv
+++ b/rtl/ra_axi_regs.sv
@@ -55,4 +55,6 @@
   localparam logic [2:0] MAX_SPARE_ROWS = 3'd4;
   localparam logic [3:0] MAX_SPARE_COLUMNS = 4'd8;
+  // metal revision, ID bits 15:8; the layouts of release 1.2 read 0
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   logic       enable_q;
@@ -144,5 +146,4 @@
   logic        read_fire;
   logic        read_core;
-  logic        read_known;
   logic [31:0] read_value;
 
@@ -152,5 +153,4 @@
   always_comb begin
     read_value = '0;
-    read_known = 1'b1;
     read_core = 1'b0;
     case (read_address)
@@ -163,5 +163,5 @@
       end
       ADDRESS_ID: begin
-        read_value = ID_VALUE;
+        read_value = ID_VALUE | {16'h0000, METAL_REVISION, 8'h00};
       end
       ADDRESS_STATUS: begin
@@ -187,6 +187,6 @@
         read_value = count_field_errors;
       end
+      // any other offset reads zero with OKAY
       default: begin
-        read_known = 1'b0;
       end
     endcase
@@ -217,10 +217,11 @@
   );
 
-  // core registers answer SLVERR and zero while the core is in reset
+  // core registers answer SLVERR and zero while the core is in reset; a
+  // read of an offset that maps no register answers OKAY and zero
   always_ff @(posedge read_clock) begin
     if (!rst_n) begin
       rresp_q <= RESP_OKAY;
       rdata_q <= '0;
-    end else if (!read_known || (read_core && core_in_reset)) begin
+    end else if (read_core && core_in_reset) begin
       rresp_q <= RESP_SLVERR;
       rdata_q <= '0;
diff -ruN a/rtl/ra_classifier.sv b/rtl/ra_classifier.sv
--- a/rtl/ra_classifier.sv
+++ b/rtl/ra_classifier.sv
@@ -217,5 +217,8 @@
   end
 
-  assign status_busy = |region_closed;
+  // closed regions, and fail words in flight (pipeline valids, below)
+  logic words_in_flight;
+
+  assign status_busy = (|region_closed) | words_in_flight;
 
   always_comb begin
@@ -290,4 +293,9 @@
   assign valid3 = |bank_select3;
 
+  // A clean word is in flight from the edge that accepts it (word
+  // register) until the receiver samples its flag word at edge 5: the
+  // word register, pipeline edges 1 to 3 and the flag word register.
+  assign words_in_flight = word_any | (|bank_select1) | (|bank_select2) | valid3 | mrf_valid_q;
+
   ra_clock_gate u_flag_gate (
     .clk     (clk),
diff -ruN a/rtl/ra_ingress.sv b/rtl/ra_ingress.sv
--- a/rtl/ra_ingress.sv
+++ b/rtl/ra_ingress.sv
@@ -29,4 +29,5 @@
   output logic         status_init_done,
   output logic [31:0]  count_words,
+  output logic         status_discard,
   output logic [31:0]  count_field_errors
 );
@@ -135,3 +136,6 @@
   end
 
+  // a discarded word is in flight until FIELD_ERRORS counts it
+  assign status_discard = error_q;
+
 endmodule
