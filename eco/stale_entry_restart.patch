Stale-entry restart: an entry whose age has reached AGE_LIMIT takes the
new measurement in stage F instead of the filtered power.

--- a/rtl/tracker/srs_tracker.sv
+++ b/rtl/tracker/srs_tracker.sv
@@ -195,6 +195,7 @@
         .clk                (clk),
         .rst_n              (reset_n),
         .filter_shift       (filter_shift_held),
+        .age_limit          (age_limit),
         .clear_active       (clear_active),
         .clear_address      (clear_address),
         .update_valid       (update_valid),
--- a/rtl/tracker/srs_update_pipeline.sv
+++ b/rtl/tracker/srs_update_pipeline.sv
@@ -7,6 +7,7 @@
     input  logic         clk,
     input  logic         rst_n,
     input  logic [3:0]   filter_shift,
+    input  logic [5:0]   age_limit,
     input  logic         clear_active,
     input  logic [6:0]   clear_address,
     input  logic         update_valid,
@@ -207,6 +208,8 @@
     logic [63:0] f_source_word;
     logic [25:0] f_power_high;
     logic [14:0] f_power_low;
+    logic [25:0] f_power;
+    logic [5:0]  f_age_limit;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -228,6 +231,8 @@
         f_source_word <= m_source_word;
         f_power_high  <= m_power_high;
         f_power_low   <= m_power_low;
+        f_power       <= m_power;
+        f_age_limit   <= age_limit;
     end
 
     // Select copies
@@ -320,12 +325,22 @@
     assign aged_low  = (&age_low) ? age_low : age_low + 6'd1;
     assign aged_high = (&age_high) ? age_high : age_high + 6'd1;
 
+    // Stale-entry restart: an entry whose age has reached the limit takes
+    // the new measurement, which is the filter with a shift of 0.
+    logic stale_low;
+    logic stale_high;
+
+    assign stale_low  = age_low >= f_age_limit;
+    assign stale_high = age_high >= f_age_limit;
+
     // New word
     logic [31:0] next_low;
     logic [31:0] next_high;
 
     always_comb begin
-        if (f_update_low) begin
+        if (f_update_low && stale_low) begin
+            next_low = {6'd0, f_power};
+        end else if (f_update_low) begin
             next_low = {6'd0, filtered_low};
         end else if (f_age) begin
             next_low = {aged_low, forward_word[25:0]};
@@ -333,7 +348,9 @@
             next_low = forward_word[31:0];
         end
 
-        if (f_update_high) begin
+        if (f_update_high && stale_high) begin
+            next_high = {6'd0, f_power};
+        end else if (f_update_high) begin
             next_high = {6'd0, filtered_high};
         end else if (f_age) begin
             next_high = {aged_high, forward_word[57:32]};
