--- a/rtl/plu_axi.sv
+++ b/rtl/plu_axi.sv
@@ -44,6 +44,8 @@
   localparam logic [9:0] WORD_REGION_MISSES = 10'h005;
   localparam logic [9:0] WORD_PARAMS = 10'h006;
   localparam logic [9:0] WORD_POOL_SHORT_EVENTS = 10'h007;
+  // metal revision of the layout, read in PARAMS[15:8]
+  localparam logic [7:0] METAL_REV = 8'd1;
 
   function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [4:0] increment);
     logic [32:0] sum;
@@ -122,6 +124,7 @@
   logic write_origin;
   logic clear_pool_short;
   logic clear_phase_mismatch;
+  logic clear_illegal_op;
   logic clear_illegal_ops;
   logic clear_nonowner_releases;
   logic clear_region_misses;
@@ -131,6 +134,7 @@
   assign write_origin = register_write && (write_word == WORD_ORIGIN);
   assign clear_pool_short = register_write && (write_word == WORD_STATUS) && write_data[0];
   assign clear_phase_mismatch = register_write && (write_word == WORD_STATUS) && write_data[1];
+  assign clear_illegal_op = register_write && (write_word == WORD_STATUS) && write_data[2];
   assign clear_illegal_ops = register_write && (write_word == WORD_ILLEGAL_OPS);
   assign clear_nonowner_releases = register_write && (write_word == WORD_NONOWNER_RELEASES);
   assign clear_region_misses = register_write && (write_word == WORD_REGION_MISSES);
@@ -170,14 +174,18 @@
   logic pool_short;
   logic phase_mismatch_flag;
   logic [NUM_BANKS-1:0] pool_short_banks;
+  logic illegal_op_flag;
 
   always_ff @(posedge clk) begin
     if (main_reset) begin
       pool_short <= 1'b0;
       phase_mismatch_flag <= 1'b0;
       pool_short_banks <= '0;
+      illegal_op_flag <= 1'b0;
     end else begin
       pool_short <= (|pool_short_seen) || (pool_short && !clear_pool_short);
+      // set by an illegal request of any port at the edge at which it reaches ILLEGAL_OPS, counted or not
+      illegal_op_flag <= (|illegal_event) || (illegal_op_flag && !clear_illegal_op);
       phase_mismatch_flag <= phase_mismatch || (phase_mismatch_flag && !clear_phase_mismatch);
       pool_short_banks <= pool_short_seen | (clear_pool_short ? '0 : pool_short_banks);
     end
@@ -255,12 +263,12 @@
   always_comb begin
     case (read_word)
       WORD_ORIGIN: read_value = {5'b0, origin_y, 5'b0, origin_x};
-      WORD_STATUS: read_value = {30'b0, phase_mismatch_flag, pool_short};
+      WORD_STATUS: read_value = {29'b0, illegal_op_flag, phase_mismatch_flag, pool_short};
       WORD_POOL_SHORT_BANKS: read_value = {16'b0, pool_short_banks};
       WORD_ILLEGAL_OPS: read_value = illegal_ops;
       WORD_NONOWNER_RELEASES: read_value = nonowner_releases;
       WORD_REGION_MISSES: read_value = region_misses;
-      WORD_PARAMS: read_value = 32'(SLICE_QUEUE_DEPTH);
+      WORD_PARAMS: read_value = {16'b0, METAL_REV, 8'(SLICE_QUEUE_DEPTH)};
       WORD_POOL_SHORT_EVENTS: read_value = pool_short_events;
       default: read_value = '0;
     endcase
