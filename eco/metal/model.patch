# ==============================================================================
# model.patch: reference model of CTRL.UNMATCHED_PASS
# ==============================================================================

diff -ruN a/model/anc_model_pkg.sv b/model/anc_model_pkg.sv
--- a/model/anc_model_pkg.sv
+++ b/model/anc_model_pkg.sv
@@ -393,6 +393,7 @@
     int          filter_entries;
     logic [31:0] filter[64];
     bit          run;
+    bit          unmatched_pass;
     logic [3:0]  carry_en;
     logic [3:0]  hold_en;
     counter_log  counters[NUM_COUNTERS];
@@ -447,9 +448,10 @@
     function void reset_core(real time_ns);
       foreach (filter[i])
         filter[i] = 0;
-      run      = 0;
-      carry_en = 0;
-      hold_en  = 0;
+      run            = 0;
+      unmatched_pass = 0;
+      carry_en       = 0;
+      hold_en        = 0;
       for (int i = 0; i < NUM_COUNTERS; i++)
         counters[i].hard_reset(time_ns);
       have_event  = 0;
@@ -509,9 +511,10 @@
       int index;
       if (counter_address(address, index))
         counters[index].clear(time_ns);
-      else if (address == 8'h01)
-        run = data[0];
-      else if (address == 8'h02) begin
+      else if (address == 8'h01) begin
+        run            = data[0];
+        unmatched_pass = data[1];
+      end else if (address == 8'h02) begin
         carry_en = data[3:0];
         hold_en  = data[7:4];
       end else if (address >= 8'h40 && int'(address) < 8'h40 + filter_entries)
@@ -533,7 +536,7 @@
       end
       case (address)
         8'h00:   low = {24'h414e43, 8'(filter_entries)};
-        8'h01:   low = {31'd0, run};
+        8'h01:   low = {30'd0, unmatched_pass, run};
         8'h02:   low = {24'd0, hold_en, carry_en};
         8'h03:   low = {18'd0, last_stable, 2'(format_code()), 11'(event_line)};
         default: begin
@@ -683,9 +686,11 @@
         return;
       end
       index = lookup(packet.stream, packet.did_word[7:0], packet.sdid_word[7:0]);
-      if (index < 0)
+      if (index < 0 && !unmatched_pass)
         return;
-      entry  = filter[index];
+
+      // an unmatched packet under UNMATCHED_PASS is a pass in class 3
+      entry  = index < 0 ? 32'h00c0_0000 : filter[index];
       action = int'(entry[20:19]);
       if (action == 1 || action == 3) begin
         if (!entry[21])
