# ==============================================================================
# rtl.patch: CTRL.UNMATCHED_PASS in the configuration unit and filter
# ==============================================================================

diff -ruN a/rtl/alioth_anc.sv b/rtl/alioth_anc.sv
--- a/rtl/alioth_anc.sv
+++ b/rtl/alioth_anc.sv
@@ -149,6 +149,7 @@
   logic [5:0]  flt_rindex;
   logic [31:0] flt_rdata;
   logic        run;
+  logic        unmatched_pass;
   logic [3:0]  carry_en;
   logic [3:0]  hold_en;
 
@@ -376,32 +377,33 @@
   anc_filter #(
     .FILTER_ENTRIES (FILTER_ENTRIES)
   ) u_filter (
-    .clk         (clk_core),
-    .rst_n       (rst_core_sync_n),
-    .test_mode   (test_mode),
-    .flt_wr      (flt_wr),
-    .flt_index   (flt_index),
-    .flt_wdata   (flt_wdata),
-    .flt_rindex  (flt_rindex),
-    .flt_rdata   (flt_rdata),
-    .lk_wake_y   (lk_wake_y),
-    .lk_valid_y  (lk_valid_y),
-    .lk_did_y    (lk_did_y),
-    .lk_sdid_y   (lk_sdid_y),
-    .lk_match_y  (lk_match_y),
-    .lk_action_y (lk_action_y),
-    .lk_keep_y   (lk_keep_y),
-    .lk_class_y  (lk_class_y),
-    .lk_offset_y (lk_offset_y),
-    .lk_wake_c   (lk_wake_c),
-    .lk_valid_c  (lk_valid_c),
-    .lk_did_c    (lk_did_c),
-    .lk_sdid_c   (lk_sdid_c),
-    .lk_match_c  (lk_match_c),
-    .lk_action_c (lk_action_c),
-    .lk_keep_c   (lk_keep_c),
-    .lk_class_c  (lk_class_c),
-    .lk_offset_c (lk_offset_c)
+    .clk            (clk_core),
+    .rst_n          (rst_core_sync_n),
+    .test_mode      (test_mode),
+    .flt_wr         (flt_wr),
+    .flt_index      (flt_index),
+    .flt_wdata      (flt_wdata),
+    .flt_rindex     (flt_rindex),
+    .flt_rdata      (flt_rdata),
+    .unmatched_pass (unmatched_pass),
+    .lk_wake_y      (lk_wake_y),
+    .lk_valid_y     (lk_valid_y),
+    .lk_did_y       (lk_did_y),
+    .lk_sdid_y      (lk_sdid_y),
+    .lk_match_y     (lk_match_y),
+    .lk_action_y    (lk_action_y),
+    .lk_keep_y      (lk_keep_y),
+    .lk_class_y     (lk_class_y),
+    .lk_offset_y    (lk_offset_y),
+    .lk_wake_c      (lk_wake_c),
+    .lk_valid_c     (lk_valid_c),
+    .lk_did_c       (lk_did_c),
+    .lk_sdid_c      (lk_sdid_c),
+    .lk_match_c     (lk_match_c),
+    .lk_action_c    (lk_action_c),
+    .lk_keep_c      (lk_keep_c),
+    .lk_class_c     (lk_class_c),
+    .lk_offset_c    (lk_offset_c)
   );
 
   // ----------------------------------------------------------------------------
@@ -714,6 +716,7 @@
     .flt_rindex           (flt_rindex),
     .flt_rdata            (flt_rdata),
     .run                  (run),
+    .unmatched_pass       (unmatched_pass),
     .carry_en             (carry_en),
     .hold_en              (hold_en),
     .cnt_err_y            (cnt_err_y),
diff -ruN a/rtl/anc_config.sv b/rtl/anc_config.sv
--- a/rtl/anc_config.sv
+++ b/rtl/anc_config.sv
@@ -28,6 +28,7 @@
 
   // controls
   output logic        run,
+  output logic        unmatched_pass,
   output logic [3:0]  carry_en,
   output logic [3:0]  hold_en,
 
@@ -389,6 +390,7 @@
   logic        filter_hit;
   logic        flt_wr_q;
   logic        run_q;
+  logic        unmatched_pass_q;
   logic [3:0]  carry_q;
   logic [3:0]  hold_q;
   logic [4:0]  plan_max_q;
@@ -404,14 +406,16 @@
   // controls
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
-      run_q    <= 1'b0;
-      carry_q  <= 4'd0;
-      hold_q   <= 4'd0;
-      flt_wr_q <= 1'b0;
+      run_q            <= 1'b0;
+      unmatched_pass_q <= 1'b0;
+      carry_q          <= 4'd0;
+      hold_q           <= 4'd0;
+      flt_wr_q         <= 1'b0;
     end else begin
       flt_wr_q <= write_go & filter_hit;
       if (write_go && address_q == ADDR_CTRL) begin
-        run_q <= data_q[0];
+        run_q            <= data_q[0];
+        unmatched_pass_q <= data_q[1];
       end
       if (write_go && address_q == ADDR_CLASS) begin
         carry_q <= data_q[3:0];
@@ -420,12 +424,13 @@
     end
   end
 
-  assign run       = run_q;
-  assign carry_en  = carry_q;
-  assign hold_en   = hold_q;
-  assign flt_wr    = flt_wr_q;
-  assign flt_index = address_q[5:0];
-  assign flt_wdata = {4'd0, data_q};
+  assign run            = run_q;
+  assign unmatched_pass = unmatched_pass_q;
+  assign carry_en       = carry_q;
+  assign hold_en        = hold_q;
+  assign flt_wr         = flt_wr_q;
+  assign flt_index      = address_q[5:0];
+  assign flt_wdata      = {4'd0, data_q};
 
   // status, sampled while the gate is open
   always_ff @(posedge gclk or negedge rst_n) begin
@@ -513,7 +518,7 @@
     read_value = 32'd0;
     case (address_q)
       ADDR_ID:       read_value = {8'h41, 8'h4E, 8'h43, FILTER_ENTRIES[7:0]};
-      ADDR_CTRL:     read_value = {31'd0, run_q};
+      ADDR_CTRL:     read_value = {30'd0, unmatched_pass_q, run_q};
       ADDR_CLASS:    read_value = {24'd0, hold_q, carry_q};
       ADDR_STATUS:   read_value = {18'd0, status_q};
       ADDR_PLAN_MAX: read_value = {27'd0, plan_max_q};
diff -ruN a/rtl/anc_filter.sv b/rtl/anc_filter.sv
--- a/rtl/anc_filter.sv
+++ b/rtl/anc_filter.sv
@@ -17,6 +17,7 @@
   input  logic [31:0] flt_wdata,
   input  logic [5:0]  flt_rindex,
   output logic [31:0] flt_rdata,
+  input  logic        unmatched_pass,
 
   // Y parser
   input  logic        lk_wake_y,
@@ -135,6 +136,7 @@
   logic [1:0][7:0]  port_sdid;
   result_t [1:0]    found;
   result_t [1:0]    result_q;
+  logic    [1:0]    default_q;
 
   assign port_valid = {lk_valid_c, lk_valid_y};
   assign port_did   = {lk_did_c, lk_did_y};
@@ -143,6 +145,7 @@
   for (genvar p = 0; p < 2; p++) begin : g_port
     result_t [LEAVES-1:0] leaf;
     result_t [LEAVES-1:0] node;
+    result_t              outcome;
 
     // entry compare
     always_comb begin
@@ -173,11 +176,22 @@
 
     assign found[p] = node[0];
 
+    // With UNMATCHED_PASS set, a packet that matches no entry takes the
+    // all-zero result (pass, no keep flag, offset 0) in class 3. The class
+    // bits end the lookup tree with little slack, so the default is held in
+    // a register of its own and widens the class at the port's output.
+    always_comb begin
+      outcome       = found[p];
+      outcome.match = found[p].match | unmatched_pass;
+    end
+
     always_ff @(posedge gclk or negedge rst_n) begin
       if (!rst_n) begin
-        result_q[p] <= '0;
+        result_q[p]  <= '0;
+        default_q[p] <= 1'b0;
       end else if (port_valid[p]) begin
-        result_q[p] <= found[p];
+        result_q[p]  <= outcome;
+        default_q[p] <= unmatched_pass & ~found[p].match;
       end
     end
   end
@@ -185,12 +199,12 @@
   assign lk_match_y  = result_q[0].match;
   assign lk_action_y = result_q[0].action;
   assign lk_keep_y   = result_q[0].keep;
-  assign lk_class_y  = result_q[0].pclass;
+  assign lk_class_y  = result_q[0].pclass | {2{default_q[0]}};
   assign lk_offset_y = result_q[0].offset;
   assign lk_match_c  = result_q[1].match;
   assign lk_action_c = result_q[1].action;
   assign lk_keep_c   = result_q[1].keep;
-  assign lk_class_c  = result_q[1].pclass;
+  assign lk_class_c  = result_q[1].pclass | {2{default_q[1]}};
   assign lk_offset_c = result_q[1].offset;
 
   // ==========================================================================
