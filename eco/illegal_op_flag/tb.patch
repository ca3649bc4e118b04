--- a/tb/plu_tb_pkg.sv
+++ b/tb/plu_tb_pkg.sv
@@ -14,6 +14,12 @@
   localparam logic [11:0] ADDR_PARAMS = 12'h018;
   localparam logic [11:0] ADDR_POOL_SHORT_EVENTS = 12'h01C;
 
+  // STATUS flags and the PARAMS word of release 1.4
+  localparam int STATUS_POOL_SHORT = 0;
+  localparam int STATUS_PHASE_MISMATCH = 1;
+  localparam int STATUS_ILLEGAL_OP = 2;
+  localparam logic [31:0] PARAMS_WORD = 32'h0000_0110;
+
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
--- a/tb/yuma_plu_tb.sv
+++ b/tb/yuma_plu_tb.sv
@@ -491,6 +491,8 @@
             first_accept_cycle = cycle;
           if (id >= 0)
             tag_record[c][current[c].req.tag] = id;
+          if (current[c].req.op != OP_ACQUIRE && current[c].req.op != OP_RELEASE)
+            status_expected[STATUS_ILLEGAL_OP] = 1'b1;
           if (current[c].req.op == OP_ACQUIRE || current[c].req.op == OP_RELEASE)
             bank_requests[bank_of(int'(current[c].req.quad_x), int'(current[c].req.quad_y))]++;
           if (current[c].req.op == OP_ACQUIRE && tag_queued[c][current[c].req.tag] > 0)
@@ -837,7 +839,7 @@
     axi_expect(ADDR_ILLEGAL_OPS, model.illegal_ops, {what, ", ILLEGAL_OPS"});
     axi_expect(ADDR_NONOWNER_RELEASES, model.nonowner_releases, {what, ", NONOWNER_RELEASES"});
     axi_expect(ADDR_REGION_MISSES, model.region_misses, {what, ", REGION_MISSES"});
-    axi_expect(ADDR_PARAMS, SLICE_QUEUE_DEPTH, {what, ", PARAMS"});
+    axi_expect(ADDR_PARAMS, PARAMS_WORD, {what, ", PARAMS"});
     axi_expect(ADDR_POOL_SHORT_EVENTS, pool_short_events_expected, {what, ", POOL_SHORT_EVENTS"});
   endtask
 
@@ -1600,7 +1602,7 @@
     axi_rise_cycle = cycle;
     step(12);
     axi_expect(ADDR_STATUS, 32'h0, "AXI edges moved in an AXI reset");
-    axi_expect(ADDR_PARAMS, SLICE_QUEUE_DEPTH, "AXI edges moved in an AXI reset");
+    axi_expect(ADDR_PARAMS, PARAMS_WORD, "AXI edges moved in an AXI reset");
 
     // main reset during an AXI read of a counter
     send(2, 2'b11, 1, 1, 1, 1, 1);
@@ -1638,8 +1640,8 @@
 
     // register access
     axi_write(ADDR_PARAMS, 32'hFFFF_FFFF);
-    axi_expect(ADDR_PARAMS, SLICE_QUEUE_DEPTH, "PARAMS after a write");
-    axi_expect(12'h01B, SLICE_QUEUE_DEPTH, "PARAMS with low address bits set");
+    axi_expect(ADDR_PARAMS, PARAMS_WORD, "PARAMS after a write");
+    axi_expect(12'h01B, PARAMS_WORD, "PARAMS with low address bits set");
     axi_expect(12'h020, 0, "first address outside the map");
     axi_expect(12'hFFC, 0, "last address outside the map");
     axi_write(12'h020, 32'hFFFF_FFFF);
@@ -1763,7 +1765,7 @@
         send(1, OP_ACQUIRE, x, y, 15, i, 100 + i);
       wait_sent();
       step(760);
-      status_expected = 1;
+      status_expected[STATUS_POOL_SHORT] = 1'b1;
       pool_short_expected = 1 << bank;
       pool_short_events_expected = 1;
       axi_expect(ADDR_STATUS, status_expected, "pool short");
@@ -1784,7 +1786,7 @@
       pool_short_events_expected = 0;
       check_registers("after clearing POOL_SHORT_EVENTS");
       axi_write(ADDR_STATUS, 32'h1);
-      status_expected = 0;
+      status_expected[STATUS_POOL_SHORT] = 1'b0;
       pool_short_expected = 0;
       check_registers("after clearing POOL_SHORT");
     end
@@ -1797,7 +1799,7 @@
     pool_short_twice(7);
     pool_short_twice(9);
     axi_write(ADDR_STATUS, 32'h1);
-    status_expected = 0;
+    status_expected[STATUS_POOL_SHORT] = 1'b0;
     pool_short_expected = 0;
     check_registers("after clearing POOL_SHORT again");
 
@@ -2114,7 +2116,7 @@
     flood_end(banks, owners, flooders);
     check_registers("after four banks ran short together");
     axi_write(ADDR_STATUS, 32'h1);
-    status_expected = 0;
+    status_expected[STATUS_POOL_SHORT] = 1'b0;
     pool_short_expected = 0;
     check_registers("after four banks ran short together, POOL_SHORT cleared");
   endtask
@@ -3081,7 +3083,7 @@
       settle("two pool shorts, held acquire parked");
       pool.park_mask(pool_x(bank, held_address[h]), pool_y(bank, held_address[h]), 15);
       axi_write(ADDR_STATUS, 32'h1);
-      status_expected = 0;
+      status_expected[STATUS_POOL_SHORT] = 1'b0;
       pool_short_expected = 0;
     end
 
@@ -3143,9 +3145,547 @@
     end
   endtask
 
-  initial begin
+  // STATUS.ILLEGAL_OP and PARAMS.METAL_REV
+
+  task automatic clear_illegal_flag();
+    axi_write(ADDR_STATUS, 32'h4);
+    status_expected[STATUS_ILLEGAL_OP] = 1'b0;
+  endtask
+
+  // the request is taken in the next cycle of ready and reaches the count within the step
+  task automatic send_illegal(int core, logic [1:0] op, int quad_x, int quad_y, int tag);
+    int accepted;
+    send_one(core, op, quad_x, quad_y, 15, tag, tag, accepted);
+    step(8);
+  endtask
+
+  // an illegal request of each port alone, then of every port in one cycle
+  task automatic run_illegal_op_ports();
+    start_unit();
+
+    /*verilator unroll_disable*/
+    for (int c = 0; c < NUM_CORES; c++) begin
+      // quad x 40c puts ports 2 and 3 outside the region, which an illegal request never counts
+      send_illegal(c, 2'b11, 40 * c, 9, 5 * c);
+      axi_expect(ADDR_STATUS, status_expected, $sformatf("illegal request of port %0d", c));
+      axi_expect(ADDR_ILLEGAL_OPS, model.illegal_ops, $sformatf("illegal request of port %0d", c));
+      step(100);
+      axi_expect(ADDR_STATUS, status_expected, $sformatf("100 cycles after the illegal request of port %0d", c));
+      clear_illegal_flag();
+      axi_expect(ADDR_STATUS, status_expected, $sformatf("flag of port %0d cleared", c));
+    end
+
+    /*verilator unroll_disable*/
+    for (int c = 0; c < NUM_CORES; c++)
+      send(c, 2'b11, 2000, 2000, c, 0, 20 + c);
+    wait_sent();
+    /*verilator unroll_disable*/
+    for (int c = 1; c < NUM_CORES; c++)
+      if (last_accept_cycle[c] != last_accept_cycle[0])
+        miss("illegal requests of the four ports not taken in one cycle");
+    step(8);
+    axi_expect(ADDR_STATUS, status_expected, "illegal requests of every port in one cycle");
+
+    // an acquire and a release beside an illegal request
+    clear_illegal_flag();
+    send(0, OP_ACQUIRE, 10, 10, 15, 1, 30);
+    send(1, OP_RELEASE, 11, 10, 15, 0, 1000);
+    wait_sent();
+    step(8);
+    axi_expect(ADDR_STATUS, status_expected, "acquire and release only");
+    send(2, 2'b11, 10, 10, 15, 2, 31);
+    send(0, OP_RELEASE, 10, 10, 15, 0, 30);
+    wait_quiet();
+    check_registers("after illegal requests of every port");
+  endtask
+
+  // acquires and releases of every port, then op code 00 of each port
+  task automatic run_illegal_op_codes();
+    start_unit();
+
+    // legal ops, a nonowner release and a region miss among them
+    set_auto_release(1);
+    /*verilator unroll_disable*/
+    for (int c = 0; c < NUM_CORES; c++) begin
+      send(c, OP_ACQUIRE, 2 * c, 3, 15, c, 40 + c);
+      send(c, OP_RELEASE, 2 * c + 1, 3, 15, 0, 1000);
+      send(c, OP_ACQUIRE, 100 + c, 3, 15, c, 44 + c);
+    end
+    wait_quiet();
+    set_auto_release(0);
+    if (model.region_misses < NUM_CORES || model.nonowner_releases < NUM_CORES)
+      miss($sformatf("legal ops made %0d region misses and %0d nonowner releases, expected at least %0d of each",
+                     model.region_misses, model.nonowner_releases, NUM_CORES));
+    axi_expect(ADDR_STATUS, 32'h0, "acquires and releases of every port");
+    axi_expect(ADDR_ILLEGAL_OPS, 32'h0, "acquires and releases of every port");
+    check_registers("after acquires and releases");
+
+    /*verilator unroll_disable*/
+    for (int c = 0; c < NUM_CORES; c++) begin
+      send_illegal(c, 2'b00, 3 * c, 1, 50 + c);
+      axi_expect(ADDR_ILLEGAL_OPS, 32'(c + 1), $sformatf("op code 00 of port %0d", c));
+      axi_expect(ADDR_STATUS, 32'h4, $sformatf("op code 00 of port %0d", c));
+      clear_illegal_flag();
+      axi_expect(ADDR_STATUS, 32'h0, $sformatf("flag of port %0d cleared", c));
+    end
+
+    // op code 00 of every port in one cycle, outside the region
+    /*verilator unroll_disable*/
+    for (int c = 0; c < NUM_CORES; c++)
+      send(c, 2'b00, 2000, 7, 0, 0, 60 + c);
+    wait_sent();
+    step(8);
+    axi_expect(ADDR_STATUS, 32'h4, "op code 00 of every port in one cycle");
+    axi_expect(ADDR_ILLEGAL_OPS, 32'(2 * NUM_CORES), "op code 00 of every port in one cycle");
+    check_registers("after op code 00");
+  endtask
+
+  // Illegal requests move one cycle at a time against a clear taken at a fixed AXI phase. A read in the clear's AXI
+  // cycle returns the value before the clear, and the clear takes effect at the edge before bvalid is first seen.
+  localparam int FLAG_SWEEP = 16;
+  localparam int FLAG_LEAD = 10;
+
+  function automatic int clear_distance(int taken);
+    return bvalid_rise_cycle - 1 - taken;
+  endfunction
+
+  task automatic clear_with_read(logic [11:0] address, logic [31:0] data, output logic [31:0] read_before);
+    int done_write;
+    int done_read;
+    done_write = writes_done;
+    done_read = reads_done;
+    write_ops.push_back(axi_op(address, data));
+    read_ops.push_back(axi_op(address));
+    wait_write(done_write, address);
+    wait_read(done_read, address, read_before);
+    if (read_address_cycle != write_address_cycle || read_address_cycle != write_data_cycle)
+      miss($sformatf("clear and read of %h not taken in one AXI cycle (%0d, %0d, %0d)", address, read_address_cycle,
+                     write_address_cycle, write_data_cycle));
+  endtask
+
+  // Exactly one distance between an illegal request and a clear of ILLEGAL_OPS loses the request from the count,
+  // and with judge_flag the request must set STATUS.ILLEGAL_OP at every distance.
+  task automatic illegal_count_sweep(int core, bit judge_flag, output int lost_distance);
+    string class_at [int];
+    lost_distance = NO_CYCLE;
+    /*verilator unroll_disable*/
+    for (int offset = 0; offset < FLAG_SWEEP; offset++) begin
+      int taken;
+      int distance;
+      logic [31:0] previous;
+      logic [31:0] read_before;
+      logic [31:0] read_after;
+      logic [31:0] status;
+      string name;
+      clear_illegal_flag();
+      previous = model.illegal_ops;
+      /*verilator unroll_disable*/
+      while (!axi_edge_now)
+        step();
+      send(core, 2'b11, 7, 7, 15, offset, offset, offset);
+      step(FLAG_LEAD);
+      clear_with_read(ADDR_ILLEGAL_OPS, 32'h0, read_before);
+      wait_sent();
+      taken = last_accept_cycle[core];
+      step(20);
+      axi_read(ADDR_ILLEGAL_OPS, read_after);
+      axi_read(ADDR_STATUS, status);
+      distance = clear_distance(taken);
+
+      if (read_before == previous + 1 && read_after == 0)
+        name = "before";
+      else if (read_before == previous && read_after == 0)
+        name = "lost";
+      else if (read_before == previous && read_after == 1)
+        name = "after";
+      else begin
+        name = "split";
+        miss($sformatf("port %0d: clear of ILLEGAL_OPS %0d cycles after an illegal request: read %0d before it and %0d after it, from %0d",
+                       core, distance, read_before, read_after, previous));
+      end
+      $display("port %0d: clear of ILLEGAL_OPS %0d cycles after an illegal request: request %s, STATUS %h", core,
+               distance, name, status);
+      if (judge_flag && status !== status_expected)
+        miss($sformatf("port %0d: illegal request %0d cycles before a clear of ILLEGAL_OPS (%s in the count), STATUS reads %h, expected %h",
+                       core, distance, name, status, status_expected));
+      class_at[distance] = name;
+      if (name == "lost") begin
+        if (lost_distance != NO_CYCLE)
+          miss($sformatf("port %0d: clears %0d and %0d cycles after the requests both lost them", core, lost_distance,
+                         distance));
+        lost_distance = distance;
+      end
+      model.illegal_ops = int'(read_after);
+    end
+
+    if (lost_distance == NO_CYCLE)
+      miss($sformatf("port %0d: no clear of ILLEGAL_OPS lost the illegal request", core));
+    else begin
+      foreach (class_at[distance])
+        if ((distance < lost_distance && class_at[distance] != "after") ||
+            (distance > lost_distance && class_at[distance] != "before"))
+          miss($sformatf("port %0d: clear %0d cycles after the request: %s, but a clear %0d cycles after lost it", core,
+                         distance, class_at[distance], lost_distance));
+      if (!class_at.exists(lost_distance - 1) || !class_at.exists(lost_distance + 1))
+        miss($sformatf("port %0d: the request was lost at the edge of the sweep, %0d cycles before the clear", core,
+                       lost_distance));
+    end
+  endtask
+
+  // A clear of STATUS.ILLEGAL_OP at the edge at which the request reaches ILLEGAL_OPS leaves the flag set. Earlier
+  // requests are cleared with it and later ones set it again.
+  task automatic illegal_status_sweep(int core, int lost_distance);
+    /*verilator unroll_disable*/
+    for (int offset = 0; offset < FLAG_SWEEP; offset++) begin
+      int taken;
+      int distance;
+      logic expected_before;
+      logic expected_after;
+      logic [31:0] read_before;
+      logic [31:0] read_after;
+      clear_illegal_flag();
+      /*verilator unroll_disable*/
+      while (!axi_edge_now)
+        step();
+      send(core, 2'b11, 9, 9, 15, offset, offset, offset);
+      step(FLAG_LEAD);
+      clear_with_read(ADDR_STATUS, 32'h4, read_before);
+      wait_sent();
+      taken = last_accept_cycle[core];
+      step(20);
+      axi_read(ADDR_STATUS, read_after);
+      distance = clear_distance(taken);
+      expected_before = distance > lost_distance;
+      expected_after = distance <= lost_distance;
+      $display("port %0d: clear of STATUS.ILLEGAL_OP %0d cycles after an illegal request: flag %b in the clear's AXI cycle, %b after it%s",
+               core, distance, read_before[STATUS_ILLEGAL_OP], read_after[STATUS_ILLEGAL_OP],
+               distance == lost_distance ? ", set and clear at one edge" : "");
+      if (read_before[STATUS_ILLEGAL_OP] !== expected_before || read_after[STATUS_ILLEGAL_OP] !== expected_after)
+        miss($sformatf("port %0d: clear of STATUS.ILLEGAL_OP %0d cycles after an illegal request that reaches ILLEGAL_OPS %0d cycles after it is taken: flag %b before and %b after, expected %b and %b",
+                       core, distance, lost_distance, read_before[STATUS_ILLEGAL_OP], read_after[STATUS_ILLEGAL_OP],
+                       expected_before, expected_after));
+      if (read_after[1:0] !== 2'b00 || read_after[31:3] !== '0)
+        miss($sformatf("port %0d: STATUS reads %h after a clear of bit 2", core, read_after));
+      status_expected[STATUS_ILLEGAL_OP] = expected_after;
+    end
+  endtask
+
+  // illegal requests at every distance from a clear of ILLEGAL_OPS, each port in turn
+  task automatic run_illegal_op_count_clear();
+    int lost_distance;
+    start_unit();
+    max_cycles = cycle + 20000;
+    /*verilator unroll_disable*/
+    for (int c = 0; c < NUM_CORES; c++) begin
+      illegal_count_sweep(c, 1, lost_distance);
+      $display("port %0d: a clear of ILLEGAL_OPS %0d cycles after an illegal request lost it from the count", c,
+               lost_distance);
+    end
+    check_registers("after clears of ILLEGAL_OPS against illegal requests");
+  endtask
+
+  // the same distances against a clear of STATUS.ILLEGAL_OP, with the count's edge as the reference
+  task automatic run_illegal_op_set_wins();
+    int lost_distance;
+    start_unit();
+    max_cycles = cycle + 30000;
+    /*verilator unroll_disable*/
+    for (int c = 0; c < NUM_CORES; c++) begin
+      illegal_count_sweep(c, 0, lost_distance);
+      if (lost_distance != NO_CYCLE)
+        illegal_status_sweep(c, lost_distance);
+    end
+    check_registers("after clears of STATUS.ILLEGAL_OP against illegal requests");
+  endtask
+
+  // each flag of STATUS cleared apart from the others
+  task automatic run_status_clear_bits();
+    start_unit();
+    max_cycles = cycle + 12000;
+
+    // POOL_SHORT from bank 5, PHASE_MISMATCH from a stuck axi_phase, ILLEGAL_OP from port 2
+    flood_start('{5}, '{0}, '{1});
+    /*verilator unroll_disable*/
+    repeat (8) phase_override.push_back(1);
+    step(12);
+    status_expected[STATUS_PHASE_MISMATCH] = 1'b1;
+    send_illegal(2, 2'b11, 4, 4, 1);
+    axi_expect(ADDR_STATUS, 32'h7, "three flags set");
+    axi_expect(ADDR_POOL_SHORT_BANKS, pool_short_expected, "three flags set");
+
+    // bit 2 alone
+    axi_write(ADDR_STATUS, 32'h4);
+    status_expected[STATUS_ILLEGAL_OP] = 1'b0;
+    check_registers("bit 2 of STATUS cleared alone");
+
+    // bits 0 and 1 alone
+    send_illegal(3, 2'b11, 4, 4, 2);
+    axi_expect(ADDR_STATUS, 32'h7, "three flags set again");
+    axi_write(ADDR_STATUS, 32'h3);
+    status_expected[STATUS_POOL_SHORT] = 1'b0;
+    status_expected[STATUS_PHASE_MISMATCH] = 1'b0;
+    pool_short_expected = 0;
+    check_registers("bits 0 and 1 of STATUS cleared");
+
+    // each of bits 0 and 1, and writes that clear none of the flags
+    /*verilator unroll_disable*/
+    repeat (8) phase_override.push_back(0);
+    step(12);
+    status_expected[STATUS_PHASE_MISMATCH] = 1'b1;
+    axi_write(ADDR_STATUS, 32'hFFFF_FFF8);
+    axi_expect(ADDR_STATUS, 32'h6, "bits 31 to 3 of STATUS written");
+    axi_write(ADDR_STATUS, 32'h1);
+    axi_expect(ADDR_STATUS, 32'h6, "bit 0 of STATUS cleared");
+    axi_write(ADDR_STATUS, 32'h2);
+    status_expected[STATUS_PHASE_MISMATCH] = 1'b0;
+    axi_expect(ADDR_STATUS, 32'h4, "bit 1 of STATUS cleared");
+
+    // the count clears alone, and the read-only registers take no write
+    axi_write(ADDR_ILLEGAL_OPS, 32'h0, 4'h0);
+    model.illegal_ops = 0;
+    axi_write(ADDR_POOL_SHORT_BANKS, 32'hFFFF_FFFF);
+    axi_write(ADDR_PARAMS, 32'hFFFF_FFFF);
+    check_registers("ILLEGAL_OPS cleared");
+
+    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    status_expected = 0;
+    axi_expect(ADDR_STATUS, 32'h0, "every flag of STATUS cleared");
+    flood_end('{5}, '{0}, '{1});
+    check_registers("after the STATUS clears");
+  endtask
+
+  // waits until the read of one register shows rvalid with rready held low
+  task automatic wait_read_held(logic [11:0] address, output int held_cycle);
+    int start;
+    start = cycle;
+    held_cycle = NO_CYCLE;
+    /*verilator unroll_disable*/
+    while (!(read_busy && read_address_done && read_op.addr == address && s_axi_rvalid === 1'b1 && !s_axi_rready)) begin
+      if (cycle - start > 100) begin
+        miss($sformatf("no held read data for %h within 100 cycles", address));
+        return;
+      end
+      step();
+    end
+    held_cycle = cycle;
+  endtask
+
+  // A read of STATUS waits 30 AXI cycles for rready while the flag sets and then clears. The bench's AXI checks
+  // see any change of rdata while rvalid is high.
+  task automatic run_status_held_read();
+    int done;
+    int held_cycle;
+    int accepted;
+    logic [31:0] data;
+    start_unit();
+
+    done = reads_done;
+    read_ops.push_back(axi_op(ADDR_STATUS, 0, 0, 0, 0, 30));
+    wait_read_held(ADDR_STATUS, held_cycle);
+    send_one(1, 2'b11, 6, 6, 15, 0, 70, accepted);
+    wait_read(done, ADDR_STATUS, data);
+    $display("held read of STATUS: rvalid from cycle %0d, illegal request taken in cycle %0d, rready in cycle %0d",
+             held_cycle, accepted, cycle);
+    if (data !== 32'h0)
+      miss($sformatf("held read of STATUS returned %h, the flag set after it was sampled", data));
+    if (cycle - accepted < 16)
+      miss($sformatf("held read of STATUS ended %0d cycles after the illegal request, too soon for the flag", cycle - accepted));
+    axi_expect(ADDR_STATUS, status_expected, "after the held read");
+
+    done = reads_done;
+    read_ops.push_back(axi_op(ADDR_STATUS, 0, 0, 0, 0, 30));
+    wait_read_held(ADDR_STATUS, held_cycle);
+    clear_illegal_flag();
+    wait_read(done, ADDR_STATUS, data);
+    if (data !== 32'h4)
+      miss($sformatf("held read of STATUS returned %h, the flag cleared after it was sampled", data));
+    if (write_response_cycle >= cycle)
+      miss("the clear of STATUS was not answered while the read of STATUS was held");
+    axi_expect(ADDR_STATUS, status_expected, "after the second held read");
+
+    // the count and the flag under a held read of ILLEGAL_OPS
+    done = reads_done;
+    read_ops.push_back(axi_op(ADDR_ILLEGAL_OPS, 0, 0, 0, 0, 30));
+    wait_read_held(ADDR_ILLEGAL_OPS, held_cycle);
+    send_one(2, 2'b11, 6, 6, 15, 0, 71, accepted);
+    wait_read(done, ADDR_ILLEGAL_OPS, data);
+    if (data !== 32'h1)
+      miss($sformatf("held read of ILLEGAL_OPS returned %h, expected 1", data));
+    check_registers("after the held reads");
+  endtask
+
+  // PARAMS: METAL_REV 1 in bits 15:8 and SLICE_QUEUE_DEPTH in bits 7:0, through writes and both resets
+  task automatic run_metal_rev();
+    logic [31:0] data;
+    start_unit();
+    axi_read(ADDR_PARAMS, data);
+    if (data[15:8] !== 8'd1)
+      miss($sformatf("PARAMS reads %h, METAL_REV %0d, expected 1", data, data[15:8]));
+    if (data[7:0] !== 8'(SLICE_QUEUE_DEPTH))
+      miss($sformatf("PARAMS reads %h, SLICE_QUEUE_DEPTH %0d, expected %0d", data, data[7:0], SLICE_QUEUE_DEPTH));
+    if (data !== PARAMS_WORD)
+      miss($sformatf("PARAMS reads %h, expected %h", data, PARAMS_WORD));
+    /*verilator unroll_disable*/
+    for (int low = 1; low < 4; low++)
+      axi_expect(ADDR_PARAMS | 12'(low), PARAMS_WORD, $sformatf("PARAMS with low address bits %0d", low));
+    axi_write(ADDR_PARAMS, 32'h0);
+    axi_expect(ADDR_PARAMS, PARAMS_WORD, "PARAMS after a write of 0");
+    axi_write(ADDR_PARAMS, 32'hFFFF_FFFF, 4'b0010);
+    axi_expect(ADDR_PARAMS, PARAMS_WORD, "PARAMS after a write of byte 1");
+
+    axi_rst_n_pin = 0;
+    step(12);
+    axi_rst_n_pin = 1;
     step(1);
-    case (test_name)
+    axi_rise_cycle = cycle;
+    axi_expect(ADDR_PARAMS, PARAMS_WORD, "PARAMS after an AXI reset");
+
+    rst_n_pin = 0;
+    step(12);
+    rst_n_pin = 1;
+    step(1);
+    main_rise_cycle = cycle;
+    axi_expect(ADDR_PARAMS, PARAMS_WORD, "PARAMS after a main reset");
+    wait_ports_open();
+    check_registers("after both resets");
+  endtask
+
+  // the first AXI edge at or after a cycle
+  function automatic int first_axi_edge(int earliest);
+    int edge_cycle;
+    edge_cycle = earliest;
+    /*verilator unroll_disable*/
+    while (!axi_edge_at(edge_cycle))
+      edge_cycle++;
+    return edge_cycle;
+  endfunction
+
+  // rst_n alone in mid-traffic clears the flag, and a read of STATUS waiting through the reset is taken at the
+  // first AXI edge after it
+  task automatic run_illegal_op_main_reset();
+    int done;
+    logic [31:0] data;
+    start_unit();
+    max_cycles = cycle + 8000;
+    set_origin(3, 5);
+    set_auto_release(1);
+
+    random_traffic(200, 70, 6, 20, 12);
+    send(3, 2'b00, 3, 5, 15, 0, 80);
+    wait_sent();
+    step(8);
+    axi_expect(ADDR_STATUS, status_expected, "illegal request in traffic");
+
+    random_traffic(40, 70, 6, 20, 12);
+    send(1, 2'b11, 3, 5, 15, 0, 82);
+    rst_n_pin = 0;
+    random_traffic(12, 70, 6, 20, 12);
+    forget_cores();
+
+    // illegal requests presented through the reset are taken in the first cycle of ready
+    /*verilator unroll_disable*/
+    for (int c = 0; c < NUM_CORES; c++)
+      if (!presenting[c])
+        send(c, (c % 2) != 0 ? 2'b11 : 2'b00, 20 + c, 30, 15, 9, 9);
+    done = reads_done;
+    read_ops.push_back(axi_op(ADDR_STATUS));
+    step(6);
+    if (read_address_done)
+      miss("AXI read taken while the main domain is in reset");
+    rst_n_pin = 1;
+    step(1);
+    main_rise_cycle = cycle;
+    wait_read(done, ADDR_STATUS, data);
+    if (read_address_cycle != first_axi_edge(main_rise_cycle + 5))
+      miss($sformatf("first AXI read after the main reset taken in cycle %0d, expected %0d", read_address_cycle,
+                     first_axi_edge(main_rise_cycle + 5)));
+    if (data !== 32'h0)
+      miss($sformatf("STATUS at the first AXI edge after the main reset reads %h, expected 0", data));
+    axi_expect(ADDR_ILLEGAL_OPS, 0, "ILLEGAL_OPS after the main reset");
+
+    wait_ports_open();
+    wait_sent();
+    step(8);
+    axi_expect(ADDR_STATUS, status_expected, "illegal requests taken in the first cycle of ready");
+    clear_illegal_flag();
+    send_illegal(0, 2'b11, 1, 2, 81);
+    axi_expect(ADDR_STATUS, status_expected, "illegal request after the main reset");
+    wait_quiet();
+    set_auto_release(0);
+    check_registers("after the main reset");
+  endtask
+
+  // axi_rst_n alone in mid-traffic leaves the flag, set before the reset or by a request during it, and a read of
+  // STATUS right after the reset finds it
+  task automatic run_illegal_op_axi_reset();
+    int done;
+    logic [31:0] data;
+    start_unit();
+    max_cycles = cycle + 8000;
+    set_origin(20, 33);
+    set_auto_release(1);
+
+    // round 0 sets the flag before the reset, round 1 during it, and round 2 leaves it clear
+    /*verilator unroll_disable*/
+    for (int round = 0; round < 3; round++) begin
+      random_traffic(100, 70, 6, 20, 0);
+      if (round == 0)
+        send(1, 2'b11, 20, 33, 15, 0, 90);
+      wait_sent();
+      step(8);
+      axi_expect(ADDR_STATUS, status_expected, $sformatf("round %0d before the AXI reset", round));
+
+      axi_rst_n_pin = 0;
+      random_traffic(6, 70, 6, 20, 0);
+      if (round == 1)
+        send(2, 2'b11, 21, 33, 15, 0, 91);
+      random_traffic(8, 70, 6, 20, 0);
+      axi_rst_n_pin = 1;
+      random_traffic(1, 70, 6, 20, 0);
+      axi_rise_cycle = cycle;
+      done = reads_done;
+      read_ops.push_back(axi_op(ADDR_STATUS));
+      /*verilator unroll_disable*/
+      while (reads_done == done && cycle - axi_rise_cycle < 100)
+        random_traffic(1, 70, 6, 20, 0);
+      wait_read(done, ADDR_STATUS, data);
+      if (read_address_cycle != first_axi_edge(axi_rise_cycle + 5))
+        miss($sformatf("round %0d: first AXI read after the AXI reset taken in cycle %0d, expected %0d", round,
+                       read_address_cycle, first_axi_edge(axi_rise_cycle + 5)));
+      if (data !== status_expected)
+        miss($sformatf("round %0d: STATUS at the first AXI edge after the AXI reset reads %h, expected %h", round, data,
+                       status_expected));
+      if (round == 0)
+        clear_illegal_flag();
+    end
+    if (!status_expected[STATUS_ILLEGAL_OP])
+      miss("no illegal request reached the unit in the AXI reset");
+    wait_quiet();
+    set_auto_release(0);
+    check_registers("after AXI resets");
+  endtask
+
+  // bench state that one test of a list leaves to the next, which starts from its own power-up
+  function automatic void restart_bench();
+    forget_cores();
+    /*verilator unroll_disable*/
+    for (int c = 0; c < NUM_CORES; c++) begin
+      presenting[c] = 0;
+      obey_rule[c] = 1;
+      auto_release[c] = 0;
+    end
+    hold_max = 8;
+    extra_pixel_percent = 0;
+    expect_ready_high = 0;
+    phase_override.delete();
+    test_mode = 0;
+    write_ops.delete();
+    read_ops.delete();
+    max_cycles = cycle + 12000;
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload();
       "latency": run_latency();
       "random": run_random();
@@ -3158,8 +3698,34 @@
       "bypass": run_bypass();
       "arbitration": run_arbitration();
       "origin_move": run_origin_move();
-      default: miss($sformatf("unknown test '%s'", test_name));
+      "illegal_op_ports": run_illegal_op_ports();
+      "illegal_op_codes": run_illegal_op_codes();
+      "illegal_op_count_clear": run_illegal_op_count_clear();
+      "illegal_op_set_wins": run_illegal_op_set_wins();
+      "status_clear_bits": run_status_clear_bits();
+      "status_held_read": run_status_held_read();
+      "metal_rev": run_metal_rev();
+      "illegal_op_main_reset": run_illegal_op_main_reset();
+      "illegal_op_axi_reset": run_illegal_op_axi_reset();
+      default: miss($sformatf("unknown test '%s'", name));
     endcase
+  endtask
+
+  // +test=NAME, or a list NAME,NAME,... run one after another in one simulation. The sign-off command allows only
+  // twelve runs, so the tests of release 1.4 follow a test of release 1.1 in one run.
+  initial begin
+    int first;
+    step(1);
+    first = 0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        if (first > 0)
+          restart_bench();
+        run_test(test_name.substr(first, i - 1));
+        $display("test %s ended in cycle %0d, %0d misses so far", test_name.substr(first, i - 1), cycle, miss_count);
+        first = i + 1;
+      end
     if (lost_requests > 0)
       $display("%0d requests were taken in the cycles before a main reset acted", lost_requests);
     finish_run();
--- a/tb/saturation_tb.sv
+++ b/tb/saturation_tb.sv
@@ -262,13 +262,13 @@
 
   // request ports
   // The requests of one round are presented together, one a port, and every one is held until it is taken.
-  task automatic send_round(request_t requests [NUM_CORES]);
+  task automatic send_round(request_t requests [NUM_CORES], logic [NUM_CORES-1:0] ports = '1);
     int start;
     start = cycle;
     for (int core = 0; core < NUM_CORES; core++) begin
       req_data[core] = requests[core];
     end
-    req_valid = '1;
+    req_valid = ports;
     while (req_valid != '0) begin
       logic [NUM_CORES-1:0] taken;
       taken = req_valid & req_ready;
@@ -331,6 +331,9 @@
     expect_count(counter, FULL, "at saturation");
     events(counter, 3);
     expect_count(counter, FULL, "past saturation");
+    if (counter == 0) begin
+      flag_at_saturation();
+    end
 
     clear_count(counter);
     expect_count(counter, 0, "after a clear at saturation");
@@ -347,6 +350,35 @@
     end
   endtask
 
+  // STATUS.ILLEGAL_OP
+  task automatic expect_flag(logic value, string when);
+    logic [31:0] data;
+    logic [1:0] response;
+    axi_read(ADDR_STATUS, data, response);
+    if (data[STATUS_ILLEGAL_OP] !== value) begin
+      miss($sformatf("STATUS reads %h %s, ILLEGAL_OP expected %b", data, when, value));
+    end
+  endtask
+
+  // The count does not take an illegal request at saturation, but the request still sets the flag. Ports 0 and 2
+  // send op code 00, ports 1 and 3 op code 11.
+  task automatic flag_at_saturation();
+    request_t requests [NUM_CORES];
+    logic [1:0] response;
+    for (int core = 0; core < NUM_CORES; core++) begin
+      requests[core] = make_request((core % 2) != 0 ? 2'b11 : 2'b00, 5, 5, 15, core, core);
+    end
+    for (int core = 0; core < NUM_CORES; core++) begin
+      axi_write(ADDR_STATUS, 32'h4, response);
+      expect_flag(1'b0, $sformatf("cleared at saturation, before port %0d", core));
+      send_round(requests, NUM_CORES'(1) << core);
+      step(30);
+      expect_count(0, FULL, $sformatf("after an illegal request of port %0d at saturation", core));
+      expect_flag(1'b1, $sformatf("after an illegal request of port %0d at saturation", core));
+    end
+    $display("STATUS.ILLEGAL_OP set by op codes 00 and 11 of each port in turn with ILLEGAL_OPS at %h", FULL);
+  endtask
+
   // Port p owns one quad of SHORT_BANKS[p], and port p+1 parks on it 64 times: 63 acquires fill the 256 waiter
   // entries and the last one is held.
   localparam int SHORT_BANKS [NUM_CORES] = '{2, 6, 10, 14};
