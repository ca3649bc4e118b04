--- a/rtl/plu_axi.sv
+++ b/rtl/plu_axi.sv
@@ -43,6 +43,7 @@
   localparam logic [9:0] WORD_NONOWNER_RELEASES = 10'h004;
   localparam logic [9:0] WORD_REGION_MISSES = 10'h005;
   localparam logic [9:0] WORD_PARAMS = 10'h006;
+  localparam logic [9:0] WORD_POOL_SHORT_EVENTS = 10'h007;
 
   function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [4:0] increment);
     logic [32:0] sum;
@@ -74,7 +75,7 @@
   assign s_axi_bvalid = write_response_valid;
 
   assign write_perform = write_address_full && write_data_full && !write_response_valid;
-  assign write_in_map = write_word <= WORD_PARAMS;
+  assign write_in_map = write_word <= WORD_POOL_SHORT_EVENTS;
 
   always_ff @(posedge axi_clk) begin
     if (axi_reset) begin
@@ -124,6 +125,7 @@
   logic clear_illegal_ops;
   logic clear_nonowner_releases;
   logic clear_region_misses;
+  logic clear_pool_short_events;
 
   assign register_write = write_perform && axi_edge && !axi_reset;
   assign write_origin = register_write && (write_word == WORD_ORIGIN);
@@ -132,6 +134,7 @@
   assign clear_illegal_ops = register_write && (write_word == WORD_ILLEGAL_OPS);
   assign clear_nonowner_releases = register_write && (write_word == WORD_NONOWNER_RELEASES);
   assign clear_region_misses = register_write && (write_word == WORD_REGION_MISSES);
+  assign clear_pool_short_events = register_write && (write_word == WORD_POOL_SHORT_EVENTS);
 
   // origin
   always_ff @(posedge clk) begin
@@ -188,6 +191,9 @@
   logic [4:0] nonowner_sum;
   logic [4:0] nonowner_increment;
   logic [4:0] miss_increment;
+  logic [31:0] pool_short_events;
+  logic [4:0] pool_short_sum;
+  logic [4:0] pool_short_increment;
 
   always_comb begin
     illegal_increment = '0;
@@ -201,13 +207,16 @@
   // sixteen banks are summed a cycle ahead of the add
   always_comb begin
     nonowner_sum = '0;
+    pool_short_sum = '0;
     for (int b = 0; b < NUM_BANKS; b++) begin
       nonowner_sum = nonowner_sum + 5'(nonowner_seen[b]);
+      pool_short_sum = pool_short_sum + 5'(pool_short_seen[b]);
     end
   end
 
   always_ff @(posedge clk) begin
     nonowner_increment <= nonowner_sum;
+    pool_short_increment <= pool_short_sum;
   end
 
   always_ff @(posedge clk) begin
@@ -226,6 +235,11 @@
     end else begin
       region_misses <= saturating_add(region_misses, miss_increment);
     end
+    if (main_reset || clear_pool_short_events) begin
+      pool_short_events <= '0;
+    end else begin
+      pool_short_events <= saturating_add(pool_short_events, pool_short_increment);
+    end
   end
 
   // read channel on axi_clk
@@ -247,6 +261,7 @@
       WORD_NONOWNER_RELEASES: read_value = nonowner_releases;
       WORD_REGION_MISSES: read_value = region_misses;
       WORD_PARAMS: read_value = 32'(SLICE_QUEUE_DEPTH);
+      WORD_POOL_SHORT_EVENTS: read_value = pool_short_events;
       default: read_value = '0;
     endcase
   end
@@ -275,7 +290,7 @@
     end
     if (read_pending) begin
       s_axi_rdata <= read_value;
-      read_error <= read_word > WORD_PARAMS;
+      read_error <= read_word > WORD_POOL_SHORT_EVENTS;
     end
   end
 
