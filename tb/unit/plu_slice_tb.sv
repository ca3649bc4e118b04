module plu_slice_tb;
  import plu_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [SLICE_REQUEST_WIDTH-1:0] req_data = '0;
  logic req_credit;
  logic wake_valid;
  logic [SLICE_WAKE_WIDTH-1:0] wake_data;
  logic wake_credit = 1'b0;
  logic [1:0] evt_nonowner;
  logic [1:0] evt_pool_short;
  logic [3:0] scan_out;

  always #0.625 clk = ~clk;

  plu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .wake_valid(wake_valid),
    .wake_data(wake_data),
    .wake_credit(wake_credit),
    .evt_nonowner(evt_nonowner),
    .evt_pool_short(evt_pool_short),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  // reference model, per bank in arrival order
  typedef struct {
    int core;
    int warp;
    int tag;
  } waiter_s;

  bit held [2][256][4];
  int owner_core [2][256][4];
  int owner_tag [2][256][4];
  waiter_s lists [2048][$];
  slice_wake_t expected [2][$];
  int expected_nonowner [2];
  int seen_nonowner [2];
  int errors;
  bit pool_short_allowed;
  int pool_short_count;

  function automatic void model(slice_request_t r);
    int b = int'(r.bank);
    int a = int'(r.address);
    logic [3:0] taken = '0;
    bit nonowner = 1'b0;
    for (int i = 0; i < 4; i++) begin
      int key = (b * 256 + a) * 4 + i;
      if (!r.mask[i]) continue;
      if (r.acquire) begin
        if (!held[b][a][i]) begin
          held[b][a][i] = 1'b1;
          owner_core[b][a][i] = int'(r.core);
          owner_tag[b][a][i] = int'(r.tag);
          taken[i] = 1'b1;
        end else if (owner_core[b][a][i] == int'(r.core) && owner_tag[b][a][i] == int'(r.tag)) begin
          taken[i] = 1'b1;
        end else begin
          lists[key].push_back('{int'(r.core), int'(r.warp), int'(r.tag)});
        end
      end else begin
        if (held[b][a][i] && owner_core[b][a][i] == int'(r.core) && owner_tag[b][a][i] == int'(r.tag)) begin
          if (lists[key].size() == 0) begin
            held[b][a][i] = 1'b0;
          end else begin
            waiter_s w;
            slice_wake_t x;
            w = lists[key].pop_front();
            owner_core[b][a][i] = w.core;
            owner_tag[b][a][i] = w.tag;
            x.core = 2'(w.core);
            x.wake.warp = 10'(w.warp);
            x.wake.tag = 10'(w.tag);
            x.wake.mask = 4'b0001 << i;
            expected[b].push_back(x);
          end
        end else begin
          nonowner = 1'b1;
        end
      end
    end
    if (r.acquire && taken != '0) begin
      slice_wake_t x;
      x.core = r.core;
      x.wake.warp = r.warp;
      x.wake.tag = r.tag;
      x.wake.mask = taken;
      expected[b].push_back(x);
    end
    if (nonowner) begin
      expected_nonowner[b]++;
    end
  endfunction

  // link driver and monitor
  slice_request_t send_queue [$];
  int cycle;
  int credits;
  int credit_pulses;
  int last_capture;
  int last_wake;
  int wake_count;
  bit sending;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (req_valid) begin
      last_capture = cycle;
    end
    if (req_credit) begin
      credits = credits + 1;
      credit_pulses = credit_pulses + 1;
    end
    if (wake_valid) begin
      slice_wake_t w;
      w = wake_data;
      last_wake = cycle;
      wake_count = wake_count + 1;
      if (expected[0].size() != 0 && expected[0][0] == w) begin
        void'(expected[0].pop_front());
      end else if (expected[1].size() != 0 && expected[1][0] == w) begin
        void'(expected[1].pop_front());
      end else begin
        $error("unexpected wake %h at cycle %0d", w, cycle);
        errors++;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (evt_nonowner[b]) begin
        seen_nonowner[b]++;
      end
      if (evt_pool_short[b]) begin
        pool_short_count++;
        if (!pool_short_allowed || b != 0) begin
          $error("pool short in bank %0d", b);
          errors++;
        end
      end
    end
    wake_credit <= wake_valid;
    if (send_queue.size() == 0 && random_left > 0 && $urandom_range(7) != 0) begin
      send_queue.push_back(random_request());
      random_left = random_left - 1;
    end
    sending = send_queue.size() != 0 && credits > (send_queue[0].acquire ? 2 : 0);
    req_valid <= sending;
    if (sending) begin
      slice_request_t r;
      r = send_queue.pop_front();
      req_data <= r;
      credits = credits - 1;
      model(r);
    end
  end

  function automatic slice_request_t request(bit acquire, int bank, int address, logic [3:0] mask,
                                             int core, int warp, int tag);
    slice_request_t r;
    r.acquire = acquire;
    r.bank = 1'(bank);
    r.address = 8'(address);
    r.mask = mask;
    r.core = 2'(core);
    r.warp = 10'(warp);
    r.tag = 10'(tag);
    return r;
  endfunction

  // releases mostly come from an owner so that the lists stay short, and the
  // warp names the bank so that a wake on the link matches one bank alone
  int random_left;

  function automatic slice_request_t random_request();
    int b = $urandom_range(1);
    int a = $urandom_range(3);
    int i = $urandom_range(3);
    int c = $urandom_range(3);
    int t = $urandom_range(2);
    logic [3:0] mask = 4'($urandom_range(15));
    if ($urandom_range(9) < 3) begin
      return request(1, b, a, mask, c, 100 + 8 * b + t, t);
    end
    if (held[b][a][i] && $urandom_range(7) != 0) begin
      c = owner_core[b][a][i];
      t = owner_tag[b][a][i];
      mask[i] = 1'b1;
    end
    return request(0, b, a, mask, c, 100 + 8 * b + t, t);
  endfunction

  task automatic settle();
    wait (send_queue.size() == 0 && credits == SLICE_QUEUE_DEPTH);
    repeat (40) @(posedge clk);
    if (expected[0].size() != 0 || expected[1].size() != 0) begin
      $error("wakes missing: %0d %0d", expected[0].size(), expected[1].size());
      errors++;
    end
  endtask

  task automatic check_latency(string what, int got, int want);
    if (got != want) begin
      $error("%s: %0d cycles, expected %0d", what, got, want);
      errors++;
    end else begin
      $display("%s: %0d cycles", what, got);
    end
  endtask

  int start_cycle;
  int grant_cycle;
  int wakes_before;

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // clear, then the queue's credits in consecutive cycles
    wait (req_credit);
    start_cycle = cycle;
    repeat (SLICE_QUEUE_DEPTH + 4) @(posedge clk);
    if (credit_pulses != SLICE_QUEUE_DEPTH || credits != SLICE_QUEUE_DEPTH) begin
      $error("credits after clear: %0d", credit_pulses);
      errors++;
    end
    $display("credits start %0d cycles after reset", start_cycle - 5);

    // acquire grant: slice input register at 3, slice wake register at 6
    send_queue.push_back(request(1, 0, 5, 4'hf, 0, 1, 1));
    wait (wake_count == 1);
    check_latency("grant, input register to wake register", last_wake - 1 - last_capture, 3);
    settle();

    // a second acquire parks four pixels
    send_queue.push_back(request(1, 0, 5, 4'hf, 1, 7, 2));
    settle();
    if (wake_count != 1) begin
      $error("a parked acquire sent a wake");
      errors++;
    end

    // the release wakes the waiter four times, at 8 and 11
    send_queue.push_back(request(0, 0, 5, 4'hf, 0, 1, 1));
    wait (wake_count == 2);
    check_latency("first waiter wake", last_wake - 1 - last_capture, 5);
    wait (wake_count == 5);
    check_latency("fourth waiter wake", last_wake - 1 - last_capture, 8);
    settle();

    // release with waiter, then acquire and release of the same quad back to back
    send_queue.push_back(request(1, 1, 9, 4'h1, 0, 3, 3));
    send_queue.push_back(request(1, 1, 9, 4'h1, 1, 4, 4));
    settle();
    send_queue.push_back(request(0, 1, 9, 4'h1, 0, 3, 3));
    send_queue.push_back(request(1, 1, 9, 4'h1, 2, 5, 5));
    send_queue.push_back(request(0, 1, 9, 4'h1, 1, 4, 4));
    settle();
    send_queue.push_back(request(0, 1, 9, 4'h1, 2, 5, 5));
    settle();

    // an acquire pairs with a four-pixel release of its quad, with no waiter and with one
    send_queue.push_back(request(1, 0, 12, 4'hf, 0, 6, 6));
    send_queue.push_back(request(1, 0, 13, 4'hf, 0, 6, 6));
    settle();
    send_queue.push_back(request(1, 0, 13, 4'h1, 1, 8, 8));
    settle();
    wakes_before = wake_count;
    send_queue.push_back(request(0, 0, 12, 4'hf, 0, 6, 6));
    send_queue.push_back(request(1, 0, 12, 4'h8, 0, 7, 7));
    wait (wake_count == wakes_before + 1);
    check_latency("paired grant, no waiter", last_wake - 1 - last_capture, 3);
    settle();
    send_queue.push_back(request(0, 0, 13, 4'hf, 0, 6, 6));
    send_queue.push_back(request(1, 0, 13, 4'h8, 0, 7, 7));
    wait (wake_count == wakes_before + 3);
    check_latency("paired grant, one waiter", last_wake - 1 - last_capture, 5);
    settle();
    send_queue.push_back(request(0, 0, 12, 4'h8, 0, 7, 7));
    send_queue.push_back(request(0, 0, 13, 4'h8, 0, 7, 7));
    send_queue.push_back(request(0, 0, 13, 4'h1, 1, 8, 8));
    settle();

    // same quad back to back in both banks, with a non-owner release
    for (int i = 0; i < 6; i++) begin
      send_queue.push_back(request(1, i % 2, 20, 4'hf, i % 4, i, 40 + i));
      send_queue.push_back(request(0, i % 2, 20, 4'hf, i % 4, i, 40 + i));
    end
    send_queue.push_back(request(0, 0, 21, 4'h3, 3, 0, 0));
    settle();

    // fill bank 0's pool, then a short acquire waits while a release of
    // another port passes it and one of its own port stays behind it
    pool_short_allowed = 1'b1;
    for (int a = 32; a < 64; a++) begin
      send_queue.push_back(request(1, 0, a, 4'hf, 0, 1, 1));
      send_queue.push_back(request(1, 0, a, 4'hf, 1, 2, 2));
    end
    settle();
    send_queue.push_back(request(1, 0, 32, 4'hf, 2, 9, 9));
    send_queue.push_back(request(0, 0, 32, 4'hf, 2, 9, 9));
    send_queue.push_back(request(0, 0, 32, 4'hf, 0, 1, 1));
    settle();
    send_queue.push_back(request(0, 0, 32, 4'hf, 1, 2, 2));
    settle();
    send_queue.push_back(request(0, 0, 32, 4'hf, 2, 9, 9));
    for (int a = 33; a < 64; a++) begin
      send_queue.push_back(request(0, 0, a, 4'hf, 0, 1, 1));
      send_queue.push_back(request(0, 0, a, 4'hf, 1, 2, 2));
    end
    settle();
    pool_short_allowed = 1'b0;
    if (pool_short_count == 0) begin
      $error("the pool never ran short");
      errors++;
    end

    // random traffic over a few quads
    random_left = 3000;
    wait (random_left == 0);
    settle();

    if (seen_nonowner[0] != expected_nonowner[0] || seen_nonowner[1] != expected_nonowner[1]) begin
      $error("non-owner events %0d %0d, expected %0d %0d", seen_nonowner[0], seen_nonowner[1],
             expected_nonowner[0], expected_nonowner[1]);
      errors++;
    end
    $display("%0d wakes, %0d cycles", wake_count, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
