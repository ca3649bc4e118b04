--- a/tb/plu_tb_pkg.sv
+++ b/tb/plu_tb_pkg.sv
@@ -12,6 +12,7 @@
   localparam logic [11:0] ADDR_NONOWNER_RELEASES = 12'h010;
   localparam logic [11:0] ADDR_REGION_MISSES = 12'h014;
   localparam logic [11:0] ADDR_PARAMS = 12'h018;
+  localparam logic [11:0] ADDR_POOL_SHORT_EVENTS = 12'h01C;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
--- a/tb/yuma_plu_tb.sv
+++ b/tb/yuma_plu_tb.sv
@@ -218,6 +218,10 @@
 
   logic [31:0] status_expected = '0;
   logic [31:0] pool_short_expected = '0;
+  logic [31:0] pool_short_events_expected = '0;
+  int bank_requests [NUM_BANKS];
+  bit bvalid_last = 0;
+  int bvalid_rise_cycle = NO_CYCLE;
 
   function automatic void finish_run();
     $display("run %s ended in cycle %0d", test_name, cycle);
@@ -345,6 +349,9 @@
     if (axi_judge && !axi_edge_last && outputs !== axi_outputs_last)
       miss($sformatf("AXI outputs changed at a clk edge that is not an AXI edge (%h to %h)", axi_outputs_last, outputs));
     axi_outputs_last = outputs;
+    if (s_axi_bvalid === 1'b1 && !bvalid_last)
+      bvalid_rise_cycle = cycle;
+    bvalid_last = s_axi_bvalid === 1'b1;
 
     if (!axi_judge || !axi_edge_now)
       return;
@@ -484,6 +491,8 @@
             first_accept_cycle = cycle;
           if (id >= 0)
             tag_record[c][current[c].req.tag] = id;
+          if (current[c].req.op == OP_ACQUIRE || current[c].req.op == OP_RELEASE)
+            bank_requests[bank_of(int'(current[c].req.quad_x), int'(current[c].req.quad_y))]++;
           if (current[c].req.op == OP_ACQUIRE && tag_queued[c][current[c].req.tag] > 0)
             tag_queued[c][current[c].req.tag]--;
         end
@@ -599,6 +608,7 @@
         judge_ready_rule = 0;
         status_expected = 0;
         pool_short_expected = 0;
+        pool_short_events_expected = 0;
       end
 
       drive_cores();
@@ -747,7 +757,7 @@
 
   // axi tasks
   function automatic logic [1:0] expected_resp(logic [11:0] addr);
-    return addr[11:2] <= ADDR_PARAMS[11:2] ? RESP_OKAY : RESP_SLVERR;
+    return addr[11:2] <= ADDR_POOL_SHORT_EVENTS[11:2] ? RESP_OKAY : RESP_SLVERR;
   endfunction
 
   function automatic axi_op_t axi_op(logic [11:0] addr, logic [31:0] data = 0, logic [3:0] strb = 4'hF, int order = 0,
@@ -828,6 +838,7 @@
     axi_expect(ADDR_NONOWNER_RELEASES, model.nonowner_releases, {what, ", NONOWNER_RELEASES"});
     axi_expect(ADDR_REGION_MISSES, model.region_misses, {what, ", REGION_MISSES"});
     axi_expect(ADDR_PARAMS, SLICE_QUEUE_DEPTH, {what, ", PARAMS"});
+    axi_expect(ADDR_POOL_SHORT_EVENTS, pool_short_events_expected, {what, ", POOL_SHORT_EVENTS"});
   endtask
 
   task automatic set_origin(int x, int y);
@@ -1324,12 +1335,31 @@
   task automatic run_main_reset();
     int accepted;
     int done;
+    int done_read;
+    int first_edge;
+    int taken;
     logic [31:0] data;
     logic [31:0] expected;
     start_unit();
     set_origin(5, 7);
+
+    // bank 6 stays short through the traffic and the reset, and is refused again after each release
+    flood_start('{6}, '{2}, '{3});
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 3; i++) begin
+      release_nothing('{6}, '{0}, taken);
+      step(30);
+    end
+    pool_short_events_expected += 3;
+    axi_expect(ADDR_POOL_SHORT_EVENTS, pool_short_events_expected, "bank 6 short before the main reset");
+    obey_rule[3] = 1;
+
     set_auto_release(1);
     random_traffic(300, 70, 6, 20, 12);
+    axi_read(ADDR_POOL_SHORT_EVENTS, data);
+    if (data < pool_short_events_expected)
+      miss($sformatf("POOL_SHORT_EVENTS fell to %0d with bank 6 short, expected %0d or more", data,
+                     pool_short_events_expected));
 
     // a read that must answer across the reset, then the reset itself
     done = reads_done;
@@ -1349,6 +1379,8 @@
     // requests presented through the reset, AXI held off while the main domain is in reset
     done = writes_done;
     write_ops.push_back(axi_op(ADDR_ORIGIN, 32'h0003_0009));
+    done_read = reads_done;
+    read_ops.push_back(axi_op(ADDR_POOL_SHORT_EVENTS));
     /*verilator unroll_disable*/
     for (int c = 0; c < NUM_CORES; c++)
       if (!presenting[c])
@@ -1356,10 +1388,24 @@
     step(8);
     if (write_address_done || write_data_done)
       miss("AXI write taken while the main domain is in reset");
+    if (read_address_done)
+      miss("AXI read taken while the main domain is in reset");
     rst_n_pin = 1;
     step(1);
     main_rise_cycle = cycle;
     wait_write(done, ADDR_ORIGIN);
+
+    // the read waiting through the reset is taken at the first AXI edge after it and finds the count cleared
+    wait_read(done_read, ADDR_POOL_SHORT_EVENTS, data);
+    first_edge = main_rise_cycle + 5;
+    /*verilator unroll_disable*/
+    while (!axi_edge_at(first_edge))
+      first_edge++;
+    if (read_address_cycle != first_edge)
+      miss($sformatf("first AXI read after the main reset taken in cycle %0d, expected %0d", read_address_cycle,
+                     first_edge));
+    if (data !== 32'h0)
+      miss($sformatf("POOL_SHORT_EVENTS after the main reset reads %h, expected 0", data));
     model.origin_x = 9;
     model.origin_y = 3;
     wait_ports_open();
@@ -1462,6 +1508,34 @@
     wait_quiet();
     set_auto_release(0);
     check_registers("after the AXI reset");
+
+    // bank 11 stays short through an AXI reset, its refused attempts count in the reset, and the first read after
+    // it finds them all
+    flood_start('{11}, '{0}, '{1});
+    axi_rst_n_pin = 0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 4; i++)
+      send(2, OP_RELEASE, quad_x_of(11, 200), quad_y_of(11, 200), 1, 0, 1000, 8 * i);
+    wait_sent();
+    step(30);
+    pool_short_events_expected += 4;
+    axi_rst_n_pin = 1;
+    step(1);
+    axi_rise_cycle = cycle;
+    done = reads_done;
+    read_ops.push_back(axi_op(ADDR_POOL_SHORT_EVENTS));
+    wait_read(done, ADDR_POOL_SHORT_EVENTS, data);
+    first_edge = axi_rise_cycle + 5;
+    /*verilator unroll_disable*/
+    while (!axi_edge_at(first_edge))
+      first_edge++;
+    if (read_address_cycle != first_edge)
+      miss($sformatf("first AXI read after the AXI reset taken in cycle %0d, expected %0d", read_address_cycle,
+                     first_edge));
+    if (data !== pool_short_events_expected)
+      miss($sformatf("POOL_SHORT_EVENTS after the AXI reset reads %h, expected %h", data, pool_short_events_expected));
+    flood_end('{11}, '{0}, '{1});
+    check_registers("after bank 11 ran short through an AXI reset");
   endtask
 
   // axi_edge_now for a past cycle, from the alternation since it
@@ -1566,9 +1640,12 @@
     axi_write(ADDR_PARAMS, 32'hFFFF_FFFF);
     axi_expect(ADDR_PARAMS, SLICE_QUEUE_DEPTH, "PARAMS after a write");
     axi_expect(12'h01B, SLICE_QUEUE_DEPTH, "PARAMS with low address bits set");
-    axi_expect(12'h01C, 0, "first address outside the map");
+    axi_expect(12'h020, 0, "first address outside the map");
     axi_expect(12'hFFC, 0, "last address outside the map");
-    axi_write(12'h01C, 32'hFFFF_FFFF);
+    axi_write(12'h020, 32'hFFFF_FFFF);
+    axi_write(ADDR_POOL_SHORT_EVENTS, 32'hFFFF_FFFF);
+    axi_expect(ADDR_POOL_SHORT_EVENTS, 0, "POOL_SHORT_EVENTS after a write");
+    axi_expect(12'h01F, 0, "POOL_SHORT_EVENTS with low address bits set");
     axi_write(12'h800, 32'hFFFF_FFFF, 4'hF, 1, 2, 3);
     axi_write(ADDR_ORIGIN, 32'hFFFF_FFFF, 4'b0001);
     axi_expect(ADDR_ORIGIN, 32'h0000_00FF, "ORIGIN byte 0");
@@ -1688,8 +1765,10 @@
       step(760);
       status_expected = 1;
       pool_short_expected = 1 << bank;
+      pool_short_events_expected = 1;
       axi_expect(ADDR_STATUS, status_expected, "pool short");
       axi_expect(ADDR_POOL_SHORT_BANKS, pool_short_expected, "pool short");
+      axi_expect(ADDR_POOL_SHORT_EVENTS, pool_short_events_expected, "pool short");
       auto_release[1] = 1;
       hold_max = 0;
       send_one(0, OP_RELEASE, x, y, 15, 0, 1, accepted);
@@ -1699,6 +1778,11 @@
       auto_release[1] = 0;
       obey_rule[1] = 1;
       check_registers("after the pool ran short");
+
+      // the count clears alone, whatever the data and strobes, and counts again in the cases below
+      axi_write(ADDR_POOL_SHORT_EVENTS, 32'h0, 4'h0);
+      pool_short_events_expected = 0;
+      check_registers("after clearing POOL_SHORT_EVENTS");
       axi_write(ADDR_STATUS, 32'h1);
       status_expected = 0;
       pool_short_expected = 0;
@@ -1716,6 +1800,9 @@
     status_expected = 0;
     pool_short_expected = 0;
     check_registers("after clearing POOL_SHORT again");
+
+    max_cycles = 30000;
+    pool_short_together();
   endtask
 
   // more than SLICE_QUEUE_DEPTH requests that bypass the queue of one slice
@@ -1920,6 +2007,205 @@
     pool_short_expected[bank] = 1'b1;
   endtask
 
+  // Each refused attempt is the first attempt of an acquire or a retry after a release, so a case that the bench
+  // does not count exactly adds at least one and at most one for each request taken for its bank.
+  task automatic count_attempts(int bank, int requests_before, string what);
+    logic [31:0] data;
+    int added;
+    axi_read(ADDR_POOL_SHORT_EVENTS, data);
+    added = int'(data - pool_short_events_expected);
+    if (added < 1 || added > bank_requests[bank] - requests_before)
+      miss($sformatf("%s: POOL_SHORT_EVENTS rose by %0d, expected 1 to %0d", what, added,
+                     bank_requests[bank] - requests_before));
+    $display("%s: %0d refused attempts for %0d requests taken", what, added, bank_requests[bank] - requests_before);
+    pool_short_events_expected = data;
+  endtask
+
+  // one quad of each bank, on which its owner holds every pixel
+  function automatic int flood_x(int bank);
+    return quad_x_of(bank, 77);
+  endfunction
+
+  function automatic int flood_y(int bank);
+    return quad_y_of(bank, 77);
+  endfunction
+
+  // The flooding core parks 64 times on the owner's quad: 63 acquires fill the 256 waiter entries and the last one
+  // is held, refused once.
+  task automatic flood_start(int banks [$], int owners [$], int flooders [$]);
+    foreach (banks[k])
+      send(owners[k], OP_ACQUIRE, flood_x(banks[k]), flood_y(banks[k]), 15, 1, 1);
+    wait_sent();
+    foreach (banks[k])
+      wait_granted(owners[k], 1);
+    foreach (banks[k]) begin
+      obey_rule[flooders[k]] = 0;
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 64; i++)
+        send(flooders[k], OP_ACQUIRE, flood_x(banks[k]), flood_y(banks[k]), 15, i, 100 + i);
+    end
+    wait_sent();
+    foreach (banks[k])
+      wait_pool_short(banks[k], 800);
+    step(8);
+    pool_short_events_expected += banks.size();
+    axi_expect(ADDR_POOL_SHORT_EVENTS, pool_short_events_expected, "first attempts of the held acquires");
+  endtask
+
+  // the owner's release frees four entries, enough for the held acquire, and every waiter then hands the quad on
+  task automatic flood_end(int banks [$], int owners [$], int flooders [$]);
+    hold_max = 0;
+    foreach (banks[k]) begin
+      auto_release[flooders[k]] = 1;
+      send(owners[k], OP_RELEASE, flood_x(banks[k]), flood_y(banks[k]), 15, 0, 1);
+    end
+    wait_quiet(4000);
+    foreach (banks[k]) begin
+      auto_release[flooders[k]] = 0;
+      obey_rule[flooders[k]] = 1;
+    end
+  endtask
+
+  // a release of tag 1000 from each core into its bank, all presented in one cycle
+  task automatic send_nothing(int banks [$], int cores [$], int delay = 0);
+    foreach (banks[k])
+      send(cores[k], OP_RELEASE, quad_x_of(banks[k], 200), quad_y_of(banks[k], 200), 1, 0, 1000, delay);
+  endtask
+
+  task automatic release_nothing(int banks [$], int cores [$], output int taken);
+    int counts_before [NUM_CORES];
+    foreach (cores[k])
+      counts_before[cores[k]] = accepts[cores[k]];
+    send_nothing(banks, cores);
+    wait_sent();
+    check_together(cores, counts_before, taken);
+  endtask
+
+  // the cycle in which each core's one request was taken, all of them together
+  function automatic void check_together(int cores [$], int counts_before [NUM_CORES], output int taken);
+    taken = last_accept_cycle[cores[0]];
+    foreach (cores[k])
+      if (accepts[cores[k]] != counts_before[cores[k]] + 1 || last_accept_cycle[cores[k]] != taken)
+        miss($sformatf("releases that own nothing not taken in one cycle (core %0d in cycle %0d, core %0d in cycle %0d)",
+                       cores[0], taken, cores[k], last_accept_cycle[cores[k]]));
+  endfunction
+
+  // four banks in four slices short at once
+  task automatic pool_short_together();
+    int banks [$];
+    int owners [$];
+    int flooders [$];
+    int taken;
+    banks = '{2, 6, 10, 14};
+    owners = '{0, 1, 2, 3};
+    flooders = '{1, 2, 3, 0};
+    flood_start(banks, owners, flooders);
+
+    // every bank refuses its held acquire again in the same cycle, so the count takes four pulses at once
+    /*verilator unroll_disable*/
+    for (int round = 0; round < 2; round++) begin
+      release_nothing(banks, owners, taken);
+      step(30);
+      pool_short_events_expected += 4;
+      axi_expect(ADDR_POOL_SHORT_EVENTS, pool_short_events_expected, "four banks refused in one cycle");
+    end
+
+    clear_under_pool_short(banks, owners);
+    flood_end(banks, owners, flooders);
+    check_registers("after four banks ran short together");
+    axi_write(ADDR_STATUS, 32'h1);
+    status_expected = 0;
+    pool_short_expected = 0;
+    check_registers("after four banks ran short together, POOL_SHORT cleared");
+  endtask
+
+  // A clear at edge t loses the pulses of the cycle closed by edge t-2, counts the earlier ones before it and the
+  // later ones after it. The bench does not see the cycle in which a bank pulses, so the releases move one cycle at
+  // a time against a clear taken at a fixed AXI phase, and a read in the clear's AXI cycle returns the count before
+  // it. Each release's four pulses must fall wholly in one of the three classes, and only one distance between the
+  // releases and the clear may lose them.
+  localparam int SWEEP = 16;
+
+  task automatic clear_under_pool_short(int banks [$], int cores [$]);
+    string class_at [int];
+    int lost_distance;
+    lost_distance = NO_CYCLE;
+    /*verilator unroll_disable*/
+    for (int offset = 0; offset < SWEEP; offset++) begin
+      int base;
+      int counts_before [NUM_CORES];
+      int taken;
+      int done_read;
+      int done_write;
+      int clear_cycle;
+      int distance;
+      logic [31:0] previous;
+      logic [31:0] read_before;
+      logic [31:0] read_after;
+      string name;
+      previous = pool_short_events_expected;
+      /*verilator unroll_disable*/
+      while (!axi_edge_now)
+        step();
+      base = cycle;
+      foreach (cores[k])
+        counts_before[cores[k]] = accepts[cores[k]];
+      send_nothing(banks, cores, offset);
+      step(SWEEP);
+
+      // write and read of the count in one AXI cycle
+      done_write = writes_done;
+      done_read = reads_done;
+      write_ops.push_back(axi_op(ADDR_POOL_SHORT_EVENTS, 32'h0));
+      read_ops.push_back(axi_op(ADDR_POOL_SHORT_EVENTS));
+      wait_write(done_write, ADDR_POOL_SHORT_EVENTS);
+      wait_read(done_read, ADDR_POOL_SHORT_EVENTS, read_before);
+      if (read_address_cycle != write_address_cycle || read_address_cycle != write_data_cycle)
+        miss($sformatf("clear and read of POOL_SHORT_EVENTS not taken in one AXI cycle (%0d, %0d, %0d)",
+                       read_address_cycle, write_address_cycle, write_data_cycle));
+      check_together(cores, counts_before, taken);
+      step(30);
+      axi_read(ADDR_POOL_SHORT_EVENTS, read_after);
+
+      // bvalid is first seen in the cycle after the clear's edge
+      clear_cycle = bvalid_rise_cycle - 1;
+      distance = clear_cycle - taken;
+      if (read_before == previous + 4 && read_after == 0)
+        name = "before";
+      else if (read_before == previous && read_after == 0)
+        name = "lost";
+      else if (read_before == previous && read_after == 4)
+        name = "after";
+      else begin
+        name = "split";
+        miss($sformatf("clear %0d cycles after releases in four short banks: read %0d before it and %0d after it, from %0d",
+                       distance, read_before, read_after, previous));
+      end
+      $display("clear %0d cycles after releases in four short banks: pulses %s", distance, name);
+      class_at[distance] = name;
+      if (name == "lost") begin
+        if (lost_distance != NO_CYCLE)
+          miss($sformatf("clears %0d and %0d cycles after the releases both lost their pulses", lost_distance, distance));
+        lost_distance = distance;
+      end
+      pool_short_events_expected = read_after;
+    end
+
+    if (lost_distance == NO_CYCLE)
+      miss("no clear lost the pulses of the releases");
+    else begin
+      foreach (class_at[distance])
+        if ((distance < lost_distance && class_at[distance] != "after") ||
+            (distance > lost_distance && class_at[distance] != "before"))
+          miss($sformatf("clear %0d cycles after the releases: pulses %s, but a clear %0d cycles after lost them",
+                         distance, class_at[distance], lost_distance));
+      if (!class_at.exists(lost_distance - 1) || !class_at.exists(lost_distance + 1))
+        miss($sformatf("the clears lost the pulses at the edge of the sweep, %0d cycles after the releases", lost_distance));
+      $display("a clear %0d cycles after the releases lost their pulses, so the banks pulse %0d cycles after taking them",
+               lost_distance, lost_distance - 2);
+    end
+  endtask
+
   // The pool cases aim at chosen waiter entries, which depend on the order in which a bank performs its parks, and
   // the interface leaves that order free between ports and between quads. A marker is a release of tag 1000, which
   // owns nothing. It is performed after every earlier request of its port to its quad and counts in
@@ -1971,6 +2257,8 @@
     int release_cycle;
     int first_accepts;
     int held_back;
+    int requests_before;
+    requests_before = bank_requests[0];
 
     // a quad in each bank of slice 0 with a waiter of core 3
     send(2, OP_ACQUIRE, quad_x_of(0, 200), quad_y_of(0, 200), 15, 1, 900);
@@ -2032,6 +2320,7 @@
     wait_quiet(6000);
     set_auto_release(0);
     obey_rule[1] = 1;
+    count_attempts(0, requests_before, "bank 0 short");
     check_registers("after the pool of bank 0 ran short");
   endtask
 
@@ -2043,9 +2332,11 @@
     int s;
     int h;
     int t;
+    int requests_before;
     s = 255;
     h = 64;
     t = 230;
+    requests_before = bank_requests[3];
 
     // core 3 owns 31 quads and two pixels of quad h, core 2 one pixel of h and two of s, core 0 waits on s
     /*verilator unroll_disable*/
@@ -2111,6 +2402,7 @@
     wait_quiet(4000);
     set_auto_release(0);
     obey_rule[2] = 1;
+    count_attempts(3, requests_before, "bank 3 short");
     check_registers("after the pool of bank 3 ran short");
   endtask
 
@@ -2763,8 +3055,25 @@
                870 + h, accepted);
       wait_pool_short(bank, 400);
       axi_expect(ADDR_POOL_SHORT_BANKS, pool_short_expected, $sformatf("held acquire %0d of bank %0d", h, bank));
-      send_one(0, OP_RELEASE, pool_x(bank, 4 * h + 2), pool_y(bank, 4 * h + 2), 15, 0, 700 + h, release_cycle);
-      expect_wakes(1 + h, 800 + h, release_cycle, 16'h8421, 4, 60, "owner's release under a short pool");
+      pool_short_events_expected++;
+      axi_expect(ADDR_POOL_SHORT_EVENTS, pool_short_events_expected, $sformatf("held acquire %0d of bank %0d", h, bank));
+      if (h == 0) begin
+        // Each pixel handed on frees its waiter and the spare, two of the eight entries, so the bank refuses the
+        // held acquire again after each of the first three releases and performs it after the fourth.
+        /*verilator unroll_disable*/
+        for (int i = 0; i < 4; i++) begin
+          send_one(0, OP_RELEASE, pool_x(bank, 2), pool_y(bank, 2), 1 << i, 0, 700, release_cycle);
+          expect_wakes(1, 800, release_cycle, 16'(1 << i), 1, 60, "owner's release of one pixel under a short pool");
+          step(16);
+          if (i < 3)
+            pool_short_events_expected++;
+          axi_expect(ADDR_POOL_SHORT_EVENTS, pool_short_events_expected,
+                     $sformatf("held acquire of bank %0d after %0d of four pixels", bank, i + 1));
+        end
+      end else begin
+        send_one(0, OP_RELEASE, pool_x(bank, 4 * h + 2), pool_y(bank, 4 * h + 2), 15, 0, 700 + h, release_cycle);
+        expect_wakes(1 + h, 800 + h, release_cycle, 16'h8421, 4, 60, "owner's release under a short pool");
+      end
       /*verilator unroll_disable*/
       for (int i = 0; i < 4; i++)
         void'(pool.pop(pool_x(bank, 4 * h + 2), pool_y(bank, 4 * h + 2), i));
--- a/tb/saturation_tb.sv
+++ b/tb/saturation_tb.sv
@@ -8,7 +8,7 @@
   localparam real PERIOD = 1.25;
   localparam int MAX_CYCLES = 20000;
   localparam logic [31:0] FULL = 32'hFFFF_FFFF;
-  localparam int COUNTERS = 3;
+  localparam int COUNTERS = 4;
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -109,6 +109,7 @@
     counters[0] = '{"ILLEGAL_OPS", ADDR_ILLEGAL_OPS};
     counters[1] = '{"NONOWNER_RELEASES", ADDR_NONOWNER_RELEASES};
     counters[2] = '{"REGION_MISSES", ADDR_REGION_MISSES};
+    counters[3] = '{"POOL_SHORT_EVENTS", ADDR_POOL_SHORT_EVENTS};
   end
 
   // Software can't preset a counter, because any write clears it, so each count register is loaded by a deposit on
@@ -122,6 +123,7 @@
       0: force dut.u_axi.illegal_ops = deposit_value;
       1: force dut.u_axi.nonowner_releases = deposit_value;
       2: force dut.u_axi.region_misses = deposit_value;
+      3: force dut.u_axi.pool_short_events = deposit_value;
       default: miss($sformatf("no count register for counter %0d", counter));
     endcase
     #(PERIOD / 8.0);
@@ -129,6 +131,7 @@
       0: release dut.u_axi.illegal_ops;
       1: release dut.u_axi.nonowner_releases;
       2: release dut.u_axi.region_misses;
+      3: release dut.u_axi.pool_short_events;
       default: ;
     endcase
   endtask
@@ -297,10 +300,16 @@
           // releases of tag 1000, which owns nothing, one slice a port
           1: requests[core] = make_request(OP_RELEASE, quad_x(4 * core, 9), quad_y(4 * core, 9), 1, 0, 1000);
           // releases with mask 0 outside the region, which change nothing else
-          default: requests[core] = make_request(OP_RELEASE, 100 + core, 70, 0, 0, 1000);
+          2: requests[core] = make_request(OP_RELEASE, 100 + core, 70, 0, 0, 1000);
+          // releases of tag 1000 into the short banks, each refusing its held acquire again
+          default: requests[core] = make_request(OP_RELEASE, quad_x(SHORT_BANKS[core], 200),
+                                                 quad_y(SHORT_BANKS[core], 200), 1, 0, 1000);
         endcase
       end
       send_round(requests);
+      if (counter == 3) begin
+        expected[1] += NUM_CORES;
+      end
     end
     step(30);
   endtask
@@ -338,6 +347,44 @@
     end
   endtask
 
+  // Port p owns one quad of SHORT_BANKS[p], and port p+1 parks on it 64 times: 63 acquires fill the 256 waiter
+  // entries and the last one is held.
+  localparam int SHORT_BANKS [NUM_CORES] = '{2, 6, 10, 14};
+
+  task automatic run_banks_short();
+    request_t requests [NUM_CORES];
+    logic [31:0] data;
+    logic [1:0] response;
+    int start;
+    for (int core = 0; core < NUM_CORES; core++) begin
+      requests[core] = make_request(OP_ACQUIRE, quad_x(SHORT_BANKS[core], 77), quad_y(SHORT_BANKS[core], 77), 15, 0, 1);
+    end
+    send_round(requests);
+    step(20);
+    for (int i = 0; i < 64; i++) begin
+      for (int core = 0; core < NUM_CORES; core++) begin
+        int bank;
+        bank = SHORT_BANKS[(core + NUM_CORES - 1) % NUM_CORES];
+        requests[core] = make_request(OP_ACQUIRE, quad_x(bank, 77), quad_y(bank, 77), 15, i, 100 + i);
+      end
+      send_round(requests);
+    end
+
+    start = cycle;
+    data = '0;
+    while (data[15:0] != 16'h4444) begin
+      step(20);
+      axi_read(ADDR_POOL_SHORT_BANKS, data, response);
+      if (cycle - start > 1000) begin
+        miss($sformatf("banks short %h, expected 4444", data));
+        break;
+      end
+    end
+    step(10);
+    expected[3] = NUM_CORES;
+    expect_count(3, expected[3], "once four banks are short");
+  endtask
+
   initial begin
     step(16);
     rst_n = 1'b1;
@@ -352,6 +399,9 @@
     end
 
     for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (counter == 3) begin
+        run_banks_short();
+      end
       saturate(counter);
     end
     finish_run();
