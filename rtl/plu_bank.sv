module plu_bank
  import plu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  output logic cleared,

  input  logic offer_valid,
  input  slice_request_t offer_request,
  output logic offer_taken,

  output logic hold_valid,
  output logic [CORE_WIDTH-1:0] hold_core,
  output logic [ADDRESS_WIDTH-1:0] hold_address,

  output logic wake_valid,
  output slice_wake_t wake,
  input  logic wake_done,

  output logic evt_nonowner,
  output logic evt_pool_short
);

  localparam int PIXELS = MASK_WIDTH;
  localparam int ENTRIES = 1 << ADDRESS_WIDTH;
  localparam int COUNT_WIDTH = ADDRESS_WIDTH + 1;

  // a four-pixel acquire that opens four lists takes eight entries
  localparam int PARK_ENTRIES_MAX = 2 * PIXELS;

  // wake slots of a bank in the slice, enough for two paired four-pixel operations
  localparam int WAKE_QUOTA = 2 * PIXELS;
  localparam int ROOM_WIDTH = $clog2(WAKE_QUOTA + 1);

  typedef struct packed {
    logic acquire;
    logic [ADDRESS_WIDTH-1:0] address;
    logic [MASK_WIDTH-1:0] mask;
    logic [CORE_WIDTH-1:0] core;
    logic [WARP_WIDTH-1:0] warp;
    logic [TAG_WIDTH-1:0] tag;
    logic [2:0] need;
    logic forward;
  } operation_t;

  function automatic logic [2:0] pixel_count(input logic [MASK_WIDTH-1:0] mask);
    pixel_count = 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  // state SRAM clear after reset
  logic clearing;
  logic [ADDRESS_WIDTH-1:0] clear_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == ADDRESS_WIDTH'(ENTRIES - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  assign cleared = !clearing;

  // operation slots
  logic read_valid;
  operation_t read_op;
  logic wait_valid;
  operation_t wait_op;
  logic work_valid;
  operation_t work_op;
  logic [MASK_WIDTH-1:0] work_pending;
  logic [2:0] work_reserve;

  logic [COUNT_WIDTH-1:0] free_count;
  logic [ENTRIES-1:0] free_map;
  logic [ROOM_WIDTH-1:0] wake_room;
  operation_t hold_op;
  logic retry_armed;

  logic reading;
  logic [1:0] reading_pixel;
  logic returned;
  logic [1:0] returned_pixel;
  waiter_t returned_entry;

  pixel_state_t [PIXELS-1:0] read_word;
  pixel_state_t [PIXELS-1:0] inflight_word;

  // issue
  logic work_last;
  logic pool_allows_pair;
  logic issue_ready;
  logic retry;
  logic issue_fire;
  operation_t issue_op;
  logic [ADDRESS_WIDTH-1:0] outstanding_address;

  always_comb begin
    if (work_op.acquire) begin
      work_last = (work_pending & (work_pending - 1'b1)) == '0;
    end else begin
      work_last = returned && work_pending == '0 && !reading;
    end
  end

  assign pool_allows_pair = !read_op.acquire || free_count >= COUNT_WIDTH'(PARK_ENTRIES_MAX);

  // a new read may join one outstanding operation, either the one read at the
  // last edge or one in a later update cycle that does not write at the next edge
  always_comb begin
    issue_ready = 1'b0;
    if (!clearing && !wait_valid && wake_room >= ROOM_WIDTH'(PIXELS)) begin
      if (!read_valid && !work_valid) begin
        issue_ready = 1'b1;
      end else if (read_valid && !work_valid) begin
        issue_ready = pool_allows_pair;
      end else if (!read_valid && work_valid) begin
        issue_ready = !work_last;
      end
    end
  end

  assign retry = hold_valid && retry_armed;
  assign offer_taken = issue_ready && offer_valid && !retry;
  assign issue_fire = issue_ready && (retry || offer_valid);
  assign outstanding_address = read_valid ? read_op.address : work_op.address;

  always_comb begin
    issue_op = hold_op;
    if (!retry) begin
      issue_op.acquire = offer_request.acquire;
      issue_op.address = offer_request.address;
      issue_op.mask = offer_request.mask;
      issue_op.core = offer_request.core;
      issue_op.warp = offer_request.warp;
      issue_op.tag = offer_request.tag;
    end
    issue_op.need = issue_op.acquire ? 3'd1 : pixel_count(issue_op.mask);
    issue_op.forward = (read_valid || work_valid) && outstanding_address == issue_op.address;
  end

  // update
  logic start;
  logic active;
  operation_t op;
  pixel_state_t [PIXELS-1:0] base;
  logic [PIXELS-1:0] held;
  logic [PIXELS-1:0] listed;
  logic [PIXELS-1:0] owner_match;
  logic [PIXELS-1:0] take;
  logic [PIXELS-1:0] park;
  logic [PIXELS-1:0] owned;
  logic [PIXELS-1:0] todo;
  logic [PIXELS-1:0] first;
  logic [PIXELS-1:0] rest;
  logic [1:0] first_pixel;
  logic [3:0] park_need;
  logic short;
  logic final_cycle;
  logic state_write;
  logic waiter_read;
  logic waiter_write;
  logic list_ends;
  logic [ADDRESS_WIDTH-1:0] alloc_first;
  logic [ADDRESS_WIDTH-1:0] alloc_second;
  logic alloc_found;
  logic alloc_found_second;
  logic alloc_one;
  logic alloc_two;
  logic free_one;
  logic free_two;
  logic [2:0] reserve_left;
  logic [2:0] reserve_after;
  pixel_state_t [PIXELS-1:0] new_word;

  assign start = wait_valid && !work_valid;
  assign active = start || work_valid;
  assign op = start ? wait_op : work_op;
  assign base = (start && !wait_op.forward) ? read_word : inflight_word;

  always_comb begin
    for (int i = 0; i < PIXELS; i++) begin
      held[i] = base[i].held;
      listed[i] = base[i].list_valid;
      owner_match[i] = base[i].owner_core == op.core && base[i].owner_tag == op.tag;
    end
  end

  assign take = op.mask & (~held | owner_match);
  assign park = op.mask & held & ~owner_match;
  assign owned = op.mask & held & owner_match;

  always_comb begin
    if (!start) begin
      todo = work_pending;
    end else if (op.acquire) begin
      todo = park;
    end else begin
      todo = owned & listed;
    end
  end

  assign first = todo & ~(todo - 1'b1);
  assign rest = todo & ~first;

  always_comb begin
    first_pixel = 2'd0;
    for (int i = PIXELS - 1; i >= 0; i--) begin
      if (todo[i]) begin
        first_pixel = 2'(i);
      end
    end
  end

  // entries that the acquire's parks will take
  always_comb begin
    park_need = '0;
    for (int i = 0; i < PIXELS; i++) begin
      if (park[i]) begin
        park_need = park_need + (listed[i] ? 4'd1 : 4'd2);
      end
    end
  end

  assign short = start && op.acquire && COUNT_WIDTH'(park_need) > free_count;

  always_comb begin
    if (op.acquire) begin
      final_cycle = short || rest == '0;
    end else begin
      final_cycle = todo == '0 && !reading && (start || returned);
    end
  end

  assign state_write = active && final_cycle && !short;
  assign waiter_read = active && !op.acquire && todo != '0;
  assign waiter_write = active && op.acquire && todo != '0 && !short;
  assign list_ends = returned_entry.next == base[returned_pixel].tail;

  // two lowest free entries, as a tree whose leaves are the free map
  logic [2*ENTRIES-1:1] node_one;
  logic [2*ENTRIES-1:1] node_two;
  logic [ADDRESS_WIDTH-1:0] node_first [2*ENTRIES-1:1];
  logic [ADDRESS_WIDTH-1:0] node_second [2*ENTRIES-1:1];

  for (genvar n = ENTRIES; n < 2 * ENTRIES; n++) begin : g_leaf
    assign node_one[n] = free_map[n-ENTRIES];
    assign node_two[n] = 1'b0;
    assign node_first[n] = ADDRESS_WIDTH'(n - ENTRIES);
    assign node_second[n] = '0;
  end

  for (genvar n = 1; n < ENTRIES; n++) begin : g_node
    assign node_one[n] = node_one[2*n] || node_one[2*n+1];
    assign node_two[n] = node_two[2*n] || (node_one[2*n] && node_one[2*n+1]) || node_two[2*n+1];
    assign node_first[n] = node_one[2*n] ? node_first[2*n] : node_first[2*n+1];
    assign node_second[n] = node_two[2*n] ? node_second[2*n] : (node_one[2*n] ? node_first[2*n+1] : node_second[2*n+1]);
  end

  assign alloc_found = node_one[1];
  assign alloc_found_second = node_two[1];
  assign alloc_first = node_first[1];
  assign alloc_second = node_second[1];

  assign alloc_one = waiter_write;
  assign alloc_two = waiter_write && !listed[first_pixel];
  assign free_one = returned;
  assign free_two = returned && list_ends;

  // new state word
  always_comb begin
    new_word = base;
    for (int i = 0; i < PIXELS; i++) begin
      if (op.acquire) begin
        if (start && op.mask[i] && !held[i]) begin
          new_word[i].held = 1'b1;
          new_word[i].owner_core = op.core;
          new_word[i].owner_tag = op.tag;
        end
        if (first[i]) begin
          if (!listed[i]) begin
            new_word[i].head = alloc_first;
          end
          new_word[i].tail = listed[i] ? alloc_first : alloc_second;
          new_word[i].list_valid = 1'b1;
        end
      end else begin
        if (start && owned[i] && !listed[i]) begin
          new_word[i].held = 1'b0;
        end
        if (returned && returned_pixel == 2'(i)) begin
          new_word[i].owner_core = returned_entry.core;
          new_word[i].owner_tag = returned_entry.tag;
          new_word[i].head = returned_entry.next;
          new_word[i].list_valid = !list_ends;
        end
      end
    end
  end

  // wakes
  always_comb begin
    wake_valid = 1'b0;
    wake.core = op.core;
    wake.wake.warp = op.warp;
    wake.wake.tag = op.tag;
    wake.wake.mask = take;
    if (op.acquire) begin
      wake_valid = start && take != '0 && !short;
    end else begin
      wake_valid = returned;
      wake.core = returned_entry.core;
      wake.wake.warp = returned_entry.warp;
      wake.wake.tag = returned_entry.tag;
      wake.wake.mask = MASK_WIDTH'(1) << returned_pixel;
    end
  end

  assign reserve_left = start ? wait_op.need : work_reserve;
  assign reserve_after = reserve_left - 3'(wake_valid);

  // state SRAM
  logic state_enable;
  logic [ADDRESS_WIDTH-1:0] state_address;
  logic [STATE_WIDTH-1:0] state_write_data;
  logic [STATE_WIDTH-1:0] state_read_data;

  assign state_enable = clearing || state_write || issue_fire;

  always_comb begin
    if (clearing) begin
      state_address = clear_address;
    end else if (state_write) begin
      state_address = op.address;
    end else begin
      state_address = issue_op.address;
    end
  end

  assign state_write_data = clearing ? '0 : new_word;

  plu_sram_256x128 u_state (
    .clk(clk),
    .enable(state_enable),
    .write(clearing || state_write),
    .address(state_address),
    .write_data(state_write_data),
    .read_data(state_read_data)
  );

  // waiter SRAM
  // a park writes its entry at the edge it is made, and reads of the next
  // operation come later, so no waiter write is ever pending at a read
  waiter_t waiter_write_entry;
  logic [ADDRESS_WIDTH-1:0] waiter_address;
  logic [WAITER_WIDTH-1:0] waiter_read_data;

  always_comb begin
    waiter_write_entry.reserved = '0;
    waiter_write_entry.next = listed[first_pixel] ? alloc_first : alloc_second;
    waiter_write_entry.core = op.core;
    waiter_write_entry.warp = op.warp;
    waiter_write_entry.tag = op.tag;
  end

  always_comb begin
    if (waiter_read) begin
      waiter_address = base[first_pixel].head;
    end else if (listed[first_pixel]) begin
      waiter_address = base[first_pixel].tail;
    end else begin
      waiter_address = alloc_first;
    end
  end

  plu_sram_256x34 u_waiter (
    .clk(clk),
    .enable(waiter_read || waiter_write),
    .write(waiter_write),
    .address(waiter_address),
    .write_data(waiter_write_entry),
    .read_data(waiter_read_data)
  );

  // slots and update registers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      work_valid <= 1'b0;
      reading <= 1'b0;
      returned <= 1'b0;
    end else begin
      read_valid <= issue_fire;
      if (read_valid) begin
        wait_valid <= 1'b1;
      end else if (start) begin
        wait_valid <= 1'b0;
      end
      work_valid <= active && !final_cycle;
      reading <= waiter_read;
      returned <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      read_op <= issue_op;
    end
    if (read_valid) begin
      wait_op <= read_op;
      read_word <= state_read_data;
    end
    if (start) begin
      work_op <= wait_op;
    end
    if (active) begin
      work_pending <= rest;
      work_reserve <= reserve_after;
      inflight_word <= new_word;
    end
    if (waiter_read) begin
      reading_pixel <= first_pixel;
    end
    if (reading) begin
      returned_pixel <= reading_pixel;
      returned_entry <= waiter_read_data;
    end
  end

  // free map
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      free_count <= COUNT_WIDTH'(ENTRIES);
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_one && alloc_first == ADDRESS_WIDTH'(i)) begin
          free_map[i] <= 1'b0;
        end
        if (alloc_two && alloc_second == ADDRESS_WIDTH'(i)) begin
          free_map[i] <= 1'b0;
        end
        if (free_one && base[returned_pixel].head == ADDRESS_WIDTH'(i)) begin
          free_map[i] <= 1'b1;
        end
        if (free_two && base[returned_pixel].tail == ADDRESS_WIDTH'(i)) begin
          free_map[i] <= 1'b1;
        end
      end
      free_count <= free_count - COUNT_WIDTH'(alloc_one) - COUNT_WIDTH'(alloc_two)
                  + COUNT_WIDTH'(free_one) + COUNT_WIDTH'(free_two);
    end
  end

  // wake room
  always_ff @(posedge clk) begin
    if (reset) begin
      wake_room <= ROOM_WIDTH'(WAKE_QUOTA);
    end else begin
      wake_room <= wake_room - (issue_fire ? ROOM_WIDTH'(issue_op.need) : '0)
                 + (active && final_cycle ? ROOM_WIDTH'(reserve_after) : '0) + ROOM_WIDTH'(wake_done);
    end
  end

  // held acquire
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      retry_armed <= 1'b0;
    end else if (short) begin
      hold_valid <= 1'b1;
      retry_armed <= 1'b0;
    end else if (retry && issue_fire) begin
      hold_valid <= 1'b0;
      retry_armed <= 1'b0;
    end else if (hold_valid && active && final_cycle && !op.acquire) begin
      retry_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (short) begin
      hold_op <= wait_op;
    end
  end

  assign hold_core = hold_op.core;
  assign hold_address = hold_op.address;

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_nonowner <= 1'b0;
      evt_pool_short <= 1'b0;
    end else begin
      evt_nonowner <= start && !op.acquire && (op.mask & ~owned) != '0;
      evt_pool_short <= short;
    end
  end

  // same-quad pair allowance, read by the assertions only
  logic pair_open;
  logic pair_follower_started;
  logic [5:0] pair_edges_left;
  logic pair_follower_active;
  logic [5:0] pair_edges_now;

  assign pair_follower_active = pair_open && (start || pair_follower_started);
  assign pair_edges_now = pair_edges_left + (start && pair_open ? 6'(2 * pixel_count(todo)) : 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_open <= 1'b0;
      pair_follower_started <= 1'b0;
      pair_edges_left <= '0;
    end else if (start && !pair_open && read_valid && read_op.forward) begin
      pair_open <= 1'b1;
      pair_follower_started <= 1'b0;
      pair_edges_left <= 6'd1 + 6'(2 * pixel_count(todo));
    end else if (pair_open) begin
      if (pair_follower_active && final_cycle) begin
        pair_open <= 1'b0;
      end
      if (start) begin
        pair_follower_started <= 1'b1;
      end
      pair_edges_left <= pair_edges_now - 1'b1;
    end
  end

  // rules
  // A random start is no state of the design, and the reset registers can
  // glitch while they fill, so the rules hold once a reset has lasted three
  // cycles. They and their flags are for simulation only.
`ifndef SYNTHESIS
  bit [1:0] reset_cycles = 2'd0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 2'd3) begin
        reset_cycles <= reset_cycles + 2'd1;
      end
      if (reset_cycles == 2'd2) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(issue_fire && state_write));
      assert (!(issue_fire && clearing));
      assert (!(waiter_read && waiter_write));
      assert (!(read_valid && wait_valid && !start));
      assert (!(returned && !(work_valid && !work_op.acquire)));
      assert (!(work_valid && !op.acquire && todo == '0 && !reading && !returned));
      assert (!(alloc_one && !(alloc_found && free_map[alloc_first])));
      assert (!(alloc_two && !(alloc_found_second && free_map[alloc_second])));
      assert (!(free_one && free_map[base[returned_pixel].head]));
      assert (!(free_two && free_map[base[returned_pixel].tail]));
      assert (!(free_two && base[returned_pixel].head == base[returned_pixel].tail));
      assert (free_count == COUNT_WIDTH'($countones(free_map)));
      assert (!(short && read_valid));
      assert (!(hold_valid && offer_taken && offer_request.acquire));
      assert (wake_room <= ROOM_WIDTH'(WAKE_QUOTA));
      assert (!(wake_valid && reserve_left == 3'd0));
      assert (!(pair_open && pair_follower_active && final_cycle && pair_edges_now == 6'd0));
      assert (!(pair_open && !(pair_follower_active && final_cycle) && pair_edges_now <= 6'd1));
    end
  end
`endif

endmodule
