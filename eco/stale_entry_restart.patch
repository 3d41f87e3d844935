Stale-entry restart, RTL: an update of an entry whose age has reached
AGE_LIMIT writes the measurement instead of the filtered power.

--- a/rtl/tracker/srs_tracker.sv
+++ b/rtl/tracker/srs_tracker.sv
@@ -48,6 +48,7 @@
     logic [7:0]  age_tick_held;
     logic [25:0] power_floor_held;
     logic [7:0]  leak_threshold_held;
+    logic [5:0]  age_limit_held;
 
     always_ff @(posedge clk) begin
         reset_n <= rst_n;
@@ -67,6 +68,7 @@
         age_tick_held       <= age_tick;
         power_floor_held    <= power_floor;
         leak_threshold_held <= leak_threshold;
+        age_limit_held      <= age_limit;
     end
 
     // ------------------------------------------------------------------------
@@ -195,6 +197,7 @@
         .clk                (clk),
         .rst_n              (reset_n),
         .filter_shift       (filter_shift_held),
+        .age_limit          (age_limit_held),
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
@@ -207,6 +208,7 @@
     logic [63:0] f_source_word;
     logic [25:0] f_power_high;
     logic [14:0] f_power_low;
+    logic [25:0] f_power_inverted;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -230,6 +232,12 @@
         f_power_low   <= m_power_low;
     end
 
+    // The measurement is held inverted, so that each flop takes the QN of
+    // its m_power flop with no gate between and gives the power on its own QN.
+    always_ff @(posedge clk) begin
+        f_power_inverted <= ~m_power;
+    end
+
     // Select copies
     // The forward select has one copy for each byte and the shift and mask
     // one for each half, so that no select net needs a buffer tree. The keep
@@ -321,8 +329,10 @@
     assign aged_high = (&age_high) ? age_high : age_high + 6'd1;
 
     // New word
-    logic [31:0] next_low;
-    logic [31:0] next_high;
+    // The keep attribute holds the filtered words as nets, so that the
+    // restart adds only a select in front of w_word to the frozen netlist.
+    (* keep *) logic [31:0] next_low;
+    (* keep *) logic [31:0] next_high;
 
     always_comb begin
         if (f_update_low) begin
@@ -342,6 +352,21 @@
         end
     end
 
+    // Stale-entry restart
+    // An update of an entry whose age has reached the limit writes the
+    // measurement itself, as the filter would with a shift of 0.
+    logic        restart_low;
+    logic        restart_high;
+    logic [25:0] measured_power;
+    logic [31:0] write_low;
+    logic [31:0] write_high;
+
+    assign measured_power = ~f_power_inverted;
+    assign restart_low    = f_update_low & (age_low >= age_limit);
+    assign restart_high   = f_update_high & (age_high >= age_limit);
+    assign write_low      = {next_low[31:26], restart_low ? measured_power : next_low[25:0]};
+    assign write_high     = {next_high[31:26], restart_high ? measured_power : next_high[25:0]};
+
     // ------------------------------------------------------------------------
     // Stage W: bank write and history
     // ------------------------------------------------------------------------
@@ -370,7 +395,7 @@
     end
 
     always_ff @(posedge clk) begin
-        w_word       <= {next_high, next_low};
+        w_word       <= {write_high, write_low};
         w_key        <= f_key;
         w_address    <= clear_active ? clear_address : f_key[6:0];
         w_mask_low   <= clear_active | f_age | f_update_low;
