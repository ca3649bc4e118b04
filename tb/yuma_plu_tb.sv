module yuma_plu_tb;
  import plu_pkg::*;
  import plu_tb_pkg::*;

  localparam int MAX_MISSES = 20;
  localparam int NO_CYCLE = -1000000;
  // At power-up the reset registers hold any value until the reset has filled
  // them, 2 to 3 cycles after the pins, and the outputs follow a cycle later.
  localparam int POWER_UP_CYCLES = 5;

  // run settings
  real period_ns = 1.25;
  string test_name = "";
  int seed = 1;
  int max_cycles = 12000;
  random_source traffic;
  random_source filler;
  lock_model model;
  pool_map pool;
  string aim_fault = "";

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic axi_phase = 1'b0;

  logic [NUM_CORES-1:0] req_valid = '0;
  logic [NUM_CORES-1:0] req_ready;
  logic [REQUEST_WIDTH-1:0] req_data [NUM_CORES];
  logic [NUM_CORES-1:0] wake_valid;
  logic [WAKE_WIDTH-1:0] wake_data [NUM_CORES];

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  yuma_plu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_phase(axi_phase),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_data(req_data[0]),
    .wake0_valid(wake_valid[0]),
    .wake0_data(wake_data[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_data(req_data[1]),
    .wake1_valid(wake_valid[1]),
    .wake1_data(wake_data[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_data(req_data[2]),
    .wake2_valid(wake_valid[2]),
    .wake2_data(wake_data[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_data(req_data[3]),
    .wake3_valid(wake_valid[3]),
    .wake3_data(wake_data[3]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns * 1ns / 2.0);
      clk = ~clk;
    end
  end

  event sampled;

  // reset pins and the synchronizer chains behind them, as the bench expects them
  logic rst_n_pin = 1'b0;
  logic axi_rst_n_pin = 1'b0;
  logic [3:0] main_chain = 4'b1100;
  logic [3:0] axi_chain = 4'b1100;
  logic [7:0] main_history = '0;
  logic [7:0] axi_history = '0;
  int main_rise_cycle = NO_CYCLE;
  int axi_rise_cycle = NO_CYCLE;

  // request ports
  bit ports_open = 0;
  int ready_rise_cycle = NO_CYCLE;
  bit expect_ready_high = 0;
  bit judge_ready_rule = 0;
  logic [NUM_CORES-1:0] ready_last = '0;
  logic [NUM_CORES-1:0] accepted_last = '0;

  // axi_clk as the bench expects it
  bit axi_edge_now = 0;
  bit axi_edge_last = 0;
  logic axi_phase_last = 1'b0;
  int phase_override[$];

  // cores
  typedef struct {
    request_t req;
    int not_before;
    int parked;
    int planned;
  } item_t;

  item_t queue_items [NUM_CORES][$];
  item_t release_items [NUM_CORES][$];
  bit presenting [NUM_CORES];
  item_t current [NUM_CORES];
  bit obey_rule [NUM_CORES];
  bit auto_release [NUM_CORES];
  int hold_max = 8;
  int extra_pixel_percent = 0;
  int accepts [NUM_CORES];
  int first_accept_cycle = NO_CYCLE;
  int last_accept_cycle [NUM_CORES];
  int last_any_accept_cycle = NO_CYCLE;
  int valid_cycles [NUM_CORES];
  int stall_cycles [NUM_CORES];
  int ready_low_run [NUM_CORES];
  int ready_low_longest [NUM_CORES];
  int lost_requests = 0;
  int accept_log[$];
  int tag_record [NUM_CORES][1024];
  int tag_queued [NUM_CORES][1024];
  int next_tag [NUM_CORES];
  int pool_planned [NUM_BANKS];

  typedef struct {
    int cycle;
    int core;
    wake_t wake;
    int id;
  } wake_event_t;

  wake_event_t wake_events[$];

  // axi master
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int order;
    int lag;
    int ready_delay;
  } axi_op_t;

  axi_op_t write_ops[$];
  axi_op_t read_ops[$];
  axi_op_t write_op;
  axi_op_t read_op;
  bit write_busy = 0;
  bit write_address_done = 0;
  bit write_data_done = 0;
  int write_lag_count = 0;
  int write_response_count = 0;
  bit read_busy = 0;
  bit read_address_done = 0;
  int read_response_count = 0;
  int writes_done = 0;
  int reads_done = 0;
  logic [1:0] last_bresp = '0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;
  int read_address_cycle = NO_CYCLE;
  int write_address_cycle = NO_CYCLE;
  int write_data_cycle = NO_CYCLE;
  int write_response_cycle = NO_CYCLE;
  bit bvalid_held = 0;
  logic [1:0] bresp_held = '0;
  bit rvalid_held = 0;
  logic [33:0] rdata_held = '0;
  logic [40:0] axi_outputs_last = '0;
  bit axi_judge = 0;

  logic [31:0] status_expected = '0;
  logic [31:0] pool_short_expected = '0;

  function automatic void finish_run();
    $display("run %s ended in cycle %0d", test_name, cycle);
    if (miss_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d misses", miss_count);
    $finish;
  endfunction

  // reset chains advance at every clk edge, and a low pin clears the synchronizer at once
  function automatic void apply_pins();
    if (!rst_n_pin)
      main_chain[1:0] = 2'b00;
    if (!axi_rst_n_pin)
      axi_chain[1:0] = 2'b00;
    main_history = {main_history[6:0], !main_chain[3]};
    axi_history = {axi_history[6:0], !axi_chain[3]};
  endfunction

  // the main domain's registers hold their reset values in this cycle
  function automatic bit main_in_reset();
    return main_history[1];
  endfunction

  // the AXI slave has acted on a reset at an AXI edge before this cycle and still sees it at the closing edge
  function automatic bit axi_slave_in_reset(logic [7:0] history);
    return history[3:0] == 4'b1111;
  endfunction

  function automatic bit rule_allows(int core, request_t req);
    if (!obey_rule[core] || req.op != OP_ACQUIRE || req.mask == 0)
      return 1;
    return model.outstanding[core] < 8;
  endfunction

  function automatic void drive_cores();
    logic [63:0] junk;
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++) begin
      if (!presenting[c]) begin
        if (release_items[c].size() > 0 && release_items[c][0].not_before <= cycle) begin
          current[c] = release_items[c].pop_front();
          presenting[c] = 1;
        end else if (queue_items[c].size() > 0 && queue_items[c][0].not_before <= cycle &&
                     rule_allows(c, queue_items[c][0].req)) begin
          current[c] = queue_items[c].pop_front();
          presenting[c] = 1;
        end
      end
      req_valid[c] = presenting[c];
      junk = {filler.next(), filler.next()};
      req_data[c] = presenting[c] ? current[c].req : junk[REQUEST_WIDTH-1:0];
    end
  endfunction

  // axi master, driven just after an AXI edge
  function automatic void drive_axi();
    if (!axi_rst_n_pin) begin
      write_busy = 0;
      read_busy = 0;
    end else begin
      if (!write_busy && write_ops.size() > 0) begin
        write_op = write_ops.pop_front();
        write_busy = 1;
        write_address_done = 0;
        write_data_done = 0;
        write_lag_count = 0;
        write_response_count = 0;
      end
      if (!read_busy && read_ops.size() > 0) begin
        read_op = read_ops.pop_front();
        read_busy = 1;
        read_address_done = 0;
        read_response_count = 0;
      end
    end

    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    if (write_busy) begin
      case (write_op.order)
        1: begin
          s_axi_awvalid = !write_address_done;
          s_axi_wvalid = !write_data_done && write_address_done && write_lag_count >= write_op.lag;
          if (write_address_done)
            write_lag_count++;
        end
        2: begin
          s_axi_wvalid = !write_data_done;
          s_axi_awvalid = !write_address_done && write_data_done && write_lag_count >= write_op.lag;
          if (write_data_done)
            write_lag_count++;
        end
        default: begin
          s_axi_awvalid = !write_address_done;
          s_axi_wvalid = !write_data_done;
        end
      endcase
      if (write_address_done && write_data_done) begin
        s_axi_bready = write_response_count >= write_op.ready_delay;
        write_response_count++;
      end
    end
    s_axi_awaddr = s_axi_awvalid ? write_op.addr : 12'(filler.next());
    s_axi_wdata = s_axi_wvalid ? write_op.data : filler.next();
    s_axi_wstrb = s_axi_wvalid ? write_op.strb : 4'(filler.next());

    s_axi_arvalid = read_busy && !read_address_done;
    s_axi_araddr = s_axi_arvalid ? read_op.addr : 12'(filler.next());
    s_axi_rready = 0;
    if (read_busy && read_address_done) begin
      s_axi_rready = read_response_count >= read_op.ready_delay;
      read_response_count++;
    end
  endfunction

  // axi responses, sampled before an AXI edge
  function automatic void sample_axi();
    logic [40:0] outputs;
    bit settling;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};

    if (axi_judge && !axi_edge_last && outputs !== axi_outputs_last)
      miss($sformatf("AXI outputs changed at a clk edge that is not an AXI edge (%h to %h)", axi_outputs_last, outputs));
    axi_outputs_last = outputs;

    if (!axi_judge || !axi_edge_now)
      return;

    if (axi_slave_in_reset(axi_history) && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      miss($sformatf("AXI slave ready or valid in AXI reset (aw %b w %b ar %b b %b r %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (axi_slave_in_reset(main_history) && (s_axi_awready || s_axi_wready || s_axi_arready))
      miss($sformatf("AXI slave ready in main reset (aw %b w %b ar %b)", s_axi_awready, s_axi_wready, s_axi_arready));
    if (s_axi_bvalid === 1'bx || s_axi_rvalid === 1'bx || s_axi_awready === 1'bx || s_axi_wready === 1'bx || s_axi_arready === 1'bx)
      miss("AXI control output unknown");

    // a dropped transaction may still answer until the slave acts on its reset
    settling = !axi_rst_n_pin || axi_history[3:0] != 0;

    if (s_axi_bvalid && !settling) begin
      if (!(write_busy && write_address_done && write_data_done))
        miss("AXI bvalid without a write that is owed a response");
      if (bvalid_held && s_axi_bresp !== bresp_held)
        miss("AXI bresp changed while bvalid waited for bready");
    end else if (bvalid_held && !settling)
      miss("AXI bvalid dropped before bready");
    bvalid_held = s_axi_bvalid && !s_axi_bready && write_busy;
    bresp_held = s_axi_bresp;
    if (write_busy && write_address_done && write_data_done && s_axi_bvalid && s_axi_bready) begin
      last_bresp = s_axi_bresp;
      write_response_cycle = cycle;
      write_busy = 0;
      writes_done++;
    end
    if (write_busy && s_axi_awvalid && s_axi_awready) begin
      write_address_done = 1;
      write_address_cycle = cycle;
    end
    if (write_busy && s_axi_wvalid && s_axi_wready) begin
      write_data_done = 1;
      write_data_cycle = cycle;
    end

    if (s_axi_rvalid && !settling) begin
      if (!(read_busy && read_address_done))
        miss("AXI rvalid without a read that is owed data");
      if (rvalid_held && {s_axi_rresp, s_axi_rdata} !== rdata_held)
        miss("AXI rdata or rresp changed while rvalid waited for rready");
    end else if (rvalid_held && !settling)
      miss("AXI rvalid dropped before rready");
    rvalid_held = s_axi_rvalid && !s_axi_rready && read_busy;
    rdata_held = {s_axi_rresp, s_axi_rdata};
    if (read_busy && read_address_done && s_axi_rvalid && s_axi_rready) begin
      last_rresp = s_axi_rresp;
      last_rdata = s_axi_rdata;
      read_busy = 0;
      reads_done++;
    end
    if (read_busy && s_axi_arvalid && s_axi_arready) begin
      read_address_done = 1;
      read_address_cycle = cycle;
    end
  endfunction

  function automatic void queue_release(int core, acquire_record r);
    item_t it;
    int mask;
    int extra;
    mask = r.granted;
    extra = 0;
    if (extra_pixel_percent > 0 && r.mask != 15 && traffic.chance(extra_pixel_percent))
      extra = (15 & ~r.mask) & (1 << traffic.below(4));
    it.parked = 0;
    it.planned = 0;
    it.not_before = cycle + 1 + traffic.below(hold_max + 1);
    if (!one_hot(mask) && traffic.chance(20)) begin
      int first;
      first = mask & (mask - 1);
      it.req = make_request(OP_RELEASE, r.quad_x, r.quad_y, mask & ~first, traffic.below(1024), r.tag);
      release_items[core].push_back(it);
      mask = first;
      it.not_before += traffic.below(4);
    end
    it.req = make_request(OP_RELEASE, r.quad_x, r.quad_y, mask | extra, traffic.below(1024), r.tag);
    release_items[core].push_back(it);
  endfunction

  // request handshakes and wakes, sampled in the middle of the cycle
  function automatic void sample_cores();
    if (!ports_open && !main_in_reset() && cycle >= POWER_UP_CYCLES && req_ready != '0) begin
      if (req_ready !== '1)
        miss($sformatf("request ports opened apart (ready %b)", req_ready));
      ready_rise_cycle = cycle;
      ports_open = 1;
    end

    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++) begin
      bit accepted;
      accepted = req_valid[c] && req_ready[c];

      if (cycle >= POWER_UP_CYCLES) begin
        if (req_ready[c] === 1'bx)
          miss($sformatf("req%0d_ready unknown", c));
        if (main_in_reset() && req_ready[c])
          miss($sformatf("req%0d_ready high in main reset", c));
        if (!ports_open && req_ready[c])
          miss($sformatf("req%0d_ready high before the credits are full", c));
        if (ports_open && !main_in_reset() && !main_history[0]) begin
          if (judge_ready_rule && ready_last[c] && !accepted_last[c] && !req_ready[c])
            miss($sformatf("req%0d_ready fell although the port took nothing", c));
          if (expect_ready_high && !req_ready[c])
            miss($sformatf("req%0d_ready low with no load", c));
        end
      end

      if (req_valid[c]) begin
        valid_cycles[c]++;
        if (!req_ready[c])
          stall_cycles[c]++;
      end
      if (req_valid[c] && !req_ready[c]) begin
        ready_low_run[c]++;
        if (ready_low_run[c] > ready_low_longest[c])
          ready_low_longest[c] = ready_low_run[c];
      end else
        ready_low_run[c] = 0;

      if (accepted) begin
        int id;
        presenting[c] = 0;
        if (main_history[0] || main_in_reset()) begin
          lost_requests++;
        end else begin
          id = model.accept(c, current[c].req, current[c].parked);
          accepts[c]++;
          accept_log.push_back(cycle);
          last_accept_cycle[c] = cycle;
          last_any_accept_cycle = cycle;
          if (first_accept_cycle == NO_CYCLE)
            first_accept_cycle = cycle;
          if (id >= 0)
            tag_record[c][current[c].req.tag] = id;
          if (current[c].req.op == OP_ACQUIRE && tag_queued[c][current[c].req.tag] > 0)
            tag_queued[c][current[c].req.tag]--;
        end
        if (current[c].planned > 0)
          pool_planned[bank_of(int'(current[c].req.quad_x), int'(current[c].req.quad_y))] -= current[c].planned;
      end
      ready_last[c] = req_ready[c];
      accepted_last[c] = accepted;
    end

    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++) begin
      wake_event_t e;
      if (cycle < POWER_UP_CYCLES)
        continue;
      if (wake_valid[c] === 1'bx)
        miss($sformatf("wake%0d_valid unknown", c));
      if (main_in_reset()) begin
        if (wake_valid[c])
          miss($sformatf("wake%0d_valid high in main reset", c));
        continue;
      end
      if (wake_valid[c] !== 1'b1)
        continue;
      e.cycle = cycle;
      e.core = c;
      e.wake = wake_data[c];
      e.id = model.wake(c, e.wake);
      wake_events.push_back(e);
      if (e.id >= 0 && auto_release[c]) begin
        acquire_record r;
        r = model.records[e.id];
        if (r.pending == 0 && r.granted != 0)
          queue_release(c, r);
      end
    end
  endfunction

  // drop what the cores planned when a main reset loses every lock
  function automatic void forget_cores();
    /*verilator unroll_disable*/
    for (int b = 0; b < NUM_BANKS; b++)
      pool_planned[b] = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++) begin
      queue_items[c].delete();
      release_items[c].delete();
      /*verilator unroll_disable*/
      for (int t = 0; t < 1024; t++) begin
        tag_record[c][t] = -1;
        tag_queued[c][t] = 0;
      end
    end
  endfunction

  // cycle engine: drive just after each clk edge, sample at the falling edge
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("aim_fault=%s", aim_fault));
    traffic = new(seed);
    filler = new(seed + 7);
    model = new();
    pool = new();
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++) begin
      presenting[c] = 0;
      obey_rule[c] = 1;
      auto_release[c] = 0;
      accepts[c] = 0;
      last_accept_cycle[c] = NO_CYCLE;
      valid_cycles[c] = 0;
      stall_cycles[c] = 0;
      ready_low_run[c] = 0;
      ready_low_longest[c] = 0;
      next_tag[c] = 0;
      req_data[c] = '0;
    end
    forget_cores();
    cycle = 0;
    apply_pins();

    forever begin
      @(posedge clk);
      cycle++;
      main_chain = {main_chain[2:0], rst_n};
      axi_chain = {axi_chain[2:0], axi_rst_n};
      if (!rst_n)
        main_chain[1:0] = 2'b00;
      if (!axi_rst_n)
        axi_chain[1:0] = 2'b00;
      #(period_ns * 1ns / 8.0);

      rst_n = rst_n_pin;
      axi_rst_n = axi_rst_n_pin;
      apply_pins();

      // the toggle loads on a rise of axi_phase while the AXI domain is in reset
      axi_edge_last = axi_edge_now;
      if (axi_history[1] && axi_phase && !axi_phase_last)
        axi_edge_now = 0;
      else
        axi_edge_now = !axi_edge_now;
      axi_phase_last = axi_phase;
      if (phase_override.size() > 0)
        axi_phase = phase_override.pop_front() != 0;
      else
        axi_phase = axi_edge_now;

      if (cycle >= 3 && main_in_reset() && !main_history[2]) begin
        model.clear();
        ports_open = 0;
        judge_ready_rule = 0;
        status_expected = 0;
        pool_short_expected = 0;
      end

      drive_cores();
      if (axi_edge_last)
        drive_axi();

      @(negedge clk);
      sample_cores();
      sample_axi();
      if (cycle >= max_cycles) begin
        miss($sformatf("watchdog: run %s reached %0d cycles", test_name, max_cycles));
        finish_run();
      end
      if (miss_count >= MAX_MISSES) begin
        $display("stopping after %0d misses", miss_count);
        finish_run();
      end
      -> sampled;
    end
  end

  // Loops in the tasks below stay rolled, because unrolled copies of the inlined
  // waits made the simulator's build of this bench take several minutes.

  task automatic step(int n = 1);
    /*verilator unroll_disable*/
    repeat (n) @(sampled);
  endtask

  task automatic send(int core, logic [1:0] op, int quad_x, int quad_y, int mask, int warp, int tag,
                      int delay = 0, int parked = 0);
    item_t it;
    it.req = make_request(op, quad_x, quad_y, mask, warp, tag);
    it.not_before = cycle + 1 + delay;
    it.parked = parked;
    it.planned = 0;
    queue_items[core].push_back(it);
  endtask

  function automatic bit cores_idle();
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      if (presenting[c] || queue_items[c].size() > 0 || release_items[c].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_sent(int limit = 3000);
    int start;
    start = cycle;
    /*verilator unroll_disable*/
    while (!cores_idle()) begin
      if (cycle - start > limit) begin
        miss($sformatf("requests not taken within %0d cycles", limit));
        return;
      end
      step();
    end
  endtask

  // every request taken, every acquire granted and every pixel given back
  task automatic wait_quiet(int limit = 3000);
    int start;
    start = cycle;
    /*verilator unroll_disable*/
    while (!cores_idle() || model.open_count() > 0) begin
      if (cycle - start > limit) begin
        model.check_drained($sformatf("not drained after %0d cycles", limit));
        return;
      end
      step();
    end
    step(12);
  endtask

  task automatic wait_granted(int core, int tag, int limit = 200);
    int start;
    bit waiting;
    start = cycle;
    do begin
      waiting = 0;
      foreach (model.open_records[model.owner_of(core, tag)][j])
        if (model.records[model.open_records[model.owner_of(core, tag)][j]].pending != 0)
          waiting = 1;
      if (waiting) begin
        if (cycle - start > limit) begin
          miss($sformatf("core %0d tag %0d not granted within %0d cycles", core, tag, limit));
          return;
        end
        step();
      end
    end while (waiting);
  endtask

  // sends one request and returns its accepting cycle
  task automatic send_one(int core, logic [1:0] op, int quad_x, int quad_y, int mask, int warp, int tag,
                          output int accepted_cycle, input int parked = 0);
    int count_before;
    int start;
    count_before = accepts[core];
    start = cycle;
    send(core, op, quad_x, quad_y, mask, warp, tag, 0, parked);
    /*verilator unroll_disable*/
    while (accepts[core] == count_before) begin
      if (cycle - start > 500) begin
        miss($sformatf("core %0d request not taken", core));
        accepted_cycle = NO_CYCLE;
        return;
      end
      step();
    end
    accepted_cycle = last_accept_cycle[core];
  endtask

  function automatic int find_wake(int core, int tag, int after_cycle, int mask = -1);
    foreach (wake_events[i])
      if (wake_events[i].core == core && int'(wake_events[i].wake.tag) == tag && wake_events[i].cycle > after_cycle &&
          (mask < 0 || int'(wake_events[i].wake.mask) == mask))
        return wake_events[i].cycle;
    return NO_CYCLE;
  endfunction

  task automatic wait_wake(int core, int tag, int after_cycle, output int wake_cycle, input int mask = -1,
                           input int limit = 80);
    int start;
    start = cycle;
    wake_cycle = find_wake(core, tag, after_cycle, mask);
    /*verilator unroll_disable*/
    while (wake_cycle == NO_CYCLE) begin
      if (cycle - start > limit) begin
        miss($sformatf("no wake for core %0d tag %0d within %0d cycles", core, tag, limit));
        return;
      end
      step();
      wake_cycle = find_wake(core, tag, after_cycle, mask);
    end
  endtask

  function automatic int quad_x_of(int bank, int address);
    return quad_at(bank, address) % 64;
  endfunction

  function automatic int quad_y_of(int bank, int address);
    return quad_at(bank, address) / 64;
  endfunction

  // axi tasks
  function automatic logic [1:0] expected_resp(logic [11:0] addr);
    return addr[11:2] <= ADDR_PARAMS[11:2] ? RESP_OKAY : RESP_SLVERR;
  endfunction

  function automatic axi_op_t axi_op(logic [11:0] addr, logic [31:0] data = 0, logic [3:0] strb = 4'hF, int order = 0,
                                     int lag = 0, int ready_delay = 0);
    axi_op_t op;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.order = order;
    op.lag = lag;
    op.ready_delay = ready_delay;
    return op;
  endfunction

  task automatic wait_write(int done, logic [11:0] addr, int limit = 400);
    int start;
    start = cycle;
    /*verilator unroll_disable*/
    while (writes_done == done) begin
      if (cycle - start > limit) begin
        miss($sformatf("AXI write to %h got no response", addr));
        return;
      end
      step();
    end
    if (last_bresp !== expected_resp(addr))
      miss($sformatf("AXI write to %h answered %b, expected %b", addr, last_bresp, expected_resp(addr)));
  endtask

  task automatic wait_read(int done, logic [11:0] addr, output logic [31:0] data, input int limit = 400);
    int start;
    start = cycle;
    data = '0;
    /*verilator unroll_disable*/
    while (reads_done == done) begin
      if (cycle - start > limit) begin
        miss($sformatf("AXI read of %h got no response", addr));
        return;
      end
      step();
    end
    if (last_rresp !== expected_resp(addr))
      miss($sformatf("AXI read of %h answered %b, expected %b", addr, last_rresp, expected_resp(addr)));
    data = last_rdata;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int order = 0, int lag = 0,
                           int ready_delay = 0);
    int done;
    done = writes_done;
    write_ops.push_back(axi_op(addr, data, strb, order, lag, ready_delay));
    wait_write(done, addr);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int ready_delay = 0);
    int done;
    done = reads_done;
    read_ops.push_back(axi_op(addr, 0, 0, 0, 0, ready_delay));
    wait_read(done, addr, data);
  endtask

  task automatic axi_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== expected)
      miss($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
  endtask

  function automatic logic [31:0] origin_word();
    return {5'b0, 11'(model.origin_y), 5'b0, 11'(model.origin_x)};
  endfunction

  task automatic check_registers(string what);
    axi_expect(ADDR_ORIGIN, origin_word(), {what, ", ORIGIN"});
    axi_expect(ADDR_STATUS, status_expected, {what, ", STATUS"});
    axi_expect(ADDR_POOL_SHORT_BANKS, pool_short_expected, {what, ", POOL_SHORT_BANKS"});
    axi_expect(ADDR_ILLEGAL_OPS, model.illegal_ops, {what, ", ILLEGAL_OPS"});
    axi_expect(ADDR_NONOWNER_RELEASES, model.nonowner_releases, {what, ", NONOWNER_RELEASES"});
    axi_expect(ADDR_REGION_MISSES, model.region_misses, {what, ", REGION_MISSES"});
    axi_expect(ADDR_PARAMS, SLICE_QUEUE_DEPTH, {what, ", PARAMS"});
  endtask

  task automatic set_origin(int x, int y);
    axi_write(ADDR_ORIGIN, {5'b0, 11'(y), 5'b0, 11'(x)});
    model.origin_x = x & 2047;
    model.origin_y = y & 2047;
  endtask

  // ready can rise no earlier than 277 cycles after rst_n: 4 to release, 1 to the slices, 256 clears, 16 credits
  task automatic wait_ports_open(int earliest = 277);
    int start;
    int wait_cycles;
    start = cycle;
    /*verilator unroll_disable*/
    while (!ports_open) begin
      if (cycle - start > 700) begin
        miss("request ports never opened after reset");
        finish_run();
      end
      step();
    end
    wait_cycles = ready_rise_cycle - main_rise_cycle;
    $display("request ports ready %0d cycles after rst_n rose", wait_cycles);
    if (wait_cycles < earliest || wait_cycles > earliest + 23)
      miss($sformatf("request ports ready %0d cycles after rst_n rose, expected %0d to %0d", wait_cycles, earliest,
                     earliest + 23));
    judge_ready_rule = 1;
  endtask

  // power-up: both resets low, outputs judged once the reset has acted
  task automatic start_unit();
    rst_n_pin = 0;
    axi_rst_n_pin = 0;
    step(16);
    axi_judge = 1;
    rst_n_pin = 1;
    axi_rst_n_pin = 1;
    step(1);
    main_rise_cycle = cycle;
    axi_rise_cycle = cycle;
    wait_ports_open();
    check_registers("after reset");
  endtask

  // random traffic
  function automatic int free_tag(int core, int first, int count);
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      int t;
      t = first + (next_tag[core] + i) % count;
      if (tag_queued[core][t] == 0 && (tag_record[core][t] < 0 || !model.records[tag_record[core][t]].open)) begin
        next_tag[core] = (next_tag[core] + i + 1) % count;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic void random_request(int core, int hot_size, int spread_percent, int odd_percent);
    item_t it;
    int x;
    int y;
    int roll;
    int tag;
    if (traffic.chance(spread_percent)) begin
      x = traffic.below(64);
      y = traffic.below(64);
    end else begin
      x = traffic.below(hot_size);
      y = traffic.below(hot_size);
    end
    x = (x + model.origin_x) & 2047;
    y = (y + model.origin_y) & 2047;
    if (odd_percent > 0 && traffic.chance(5))
      x = (x + 64 * (1 + traffic.below(3))) & 2047;
    it.parked = 0;
    it.planned = 0;
    it.not_before = cycle + 1;
    roll = traffic.below(100);
    if (roll < odd_percent / 3) begin
      it.req = make_request(traffic.chance(50) ? 2'b00 : 2'b11, x, y, traffic.below(16), traffic.below(1024),
                            traffic.below(1024));
    end else if (roll < 2 * odd_percent / 3) begin
      // no acquire ever uses tag 1000, so this release owns nothing
      it.req = make_request(OP_RELEASE, x, y, traffic.below(16), traffic.below(1024), 1000);
    end else begin
      tag = free_tag(core, 0, 64);
      if (tag < 0)
        return;
      it.req = make_request(OP_ACQUIRE, x, y, roll < odd_percent ? 0 : 1 + traffic.below(15), traffic.below(1024), tag);
      tag_queued[core][tag]++;
    end
    queue_items[core].push_back(it);
  endfunction

  task automatic random_traffic(int cycles, int issue_percent, int hot_size, int spread_percent, int odd_percent);
    /*verilator unroll_disable*/
    repeat (cycles) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < NUM_CORES; c++)
        if (queue_items[c].size() == 0 && traffic.chance(issue_percent))
          random_request(c, hot_size, spread_percent, odd_percent);
      step();
    end
  endtask

  function automatic void set_auto_release(bit on);
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      auto_release[c] = on;
  endfunction

  function automatic void clear_stream_figures();
    first_accept_cycle = NO_CYCLE;
    last_any_accept_cycle = NO_CYCLE;
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++) begin
      accepts[c] = 0;
      valid_cycles[c] = 0;
      stall_cycles[c] = 0;
      ready_low_longest[c] = 0;
    end
  endfunction

  function automatic int total_accepts();
    int n;
    n = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      n += accepts[c];
    return n;
  endfunction

  // floor to two decimals, so that a printed 4.00 is never a rounded 3.999
  function automatic string rate_text(int requests, int cycles);
    int hundredths;
    hundredths = cycles > 0 ? (requests * 100) / cycles : 0;
    return $sformatf("%0d.%02d", hundredths / 100, hundredths % 100);
  endfunction

  // the throughput workload: aligned 16x16 tiles, acquire then release of each quad in raster order
  task automatic run_workload();
    int window;
    start_unit();
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      for (int q = 0; q < 256; q++) begin
        send(c, OP_ACQUIRE, 16 * c + q % 16, q / 16, 15, q, q);
        send(c, OP_RELEASE, 16 * c + q % 16, q / 16, 15, q, q);
      end
    clear_stream_figures();
    wait_sent(4000);
    window = last_any_accept_cycle - first_accept_cycle + 1;
    $display("workload: %0d requests in %0d cycles, from cycle %0d", total_accepts(), window, first_accept_cycle);
    $display("FIGURE ops_per_cycle %s", rate_text(total_accepts(), window));
    wait_quiet();
    check_registers("after the workload");
  endtask

  // acquire to grant for every bank from every port, then release to wake
  task automatic run_latency();
    int worst_grant;
    int worst_wake;
    int accepted;
    int woken;
    int release_cycle;
    int waiter_cycle [4];
    start_unit();
    expect_ready_high = 1;
    worst_grant = 0;
    worst_wake = 0;

    /*verilator unroll_disable*/
    for (int b = 0; b < NUM_BANKS; b++)
      for (int c = 0; c < NUM_CORES; c++) begin
        int address;
        address = (b * 37 + c * 71) % 256;
        send_one(c, OP_ACQUIRE, quad_x_of(b, address), quad_y_of(b, address), 15, 300 + b, 16 * b + c, accepted);
        wait_wake(c, 16 * b + c, accepted, woken, 15);
        if (woken - accepted != 8)
          miss($sformatf("bank %0d core %0d: acquire granted after %0d cycles, expected 8", b, c, woken - accepted));
        if (woken - accepted > worst_grant)
          worst_grant = woken - accepted;
        send_one(c, OP_RELEASE, quad_x_of(b, address), quad_y_of(b, address), 15, 0, 16 * b + c, accepted);
        step(2);
      end

    /*verilator unroll_disable*/
    for (int b = 0; b < NUM_BANKS; b++) begin
      int owner;
      int waiter;
      int address;
      int pixel;
      owner = b % 4;
      waiter = (b + 1 + b / 4) % 4;
      if (waiter == owner)
        waiter = (owner + 1) % 4;
      address = (b * 53 + 11) % 256;
      pixel = (b / 2) % 4;
      send_one(owner, OP_ACQUIRE, quad_x_of(b, address), quad_y_of(b, address), 15, 1, 500 + b, accepted);
      wait_granted(owner, 500 + b);
      send_one(waiter, OP_ACQUIRE, quad_x_of(b, address), quad_y_of(b, address), 1 << pixel, 2, 600 + b, accepted);
      step(20);
      send_one(owner, OP_RELEASE, quad_x_of(b, address), quad_y_of(b, address), 15, 0, 500 + b, release_cycle);
      wait_wake(waiter, 600 + b, release_cycle, woken, 1 << pixel);
      if (woken - release_cycle != 10)
        miss($sformatf("bank %0d: waiter woken %0d cycles after the release, expected 10", b, woken - release_cycle));
      if (woken - release_cycle > worst_wake)
        worst_wake = woken - release_cycle;
      send_one(waiter, OP_RELEASE, quad_x_of(b, address), quad_y_of(b, address), 1 << pixel, 0, 600 + b, accepted);
      step(4);
    end

    // four waiters on one quad of the farthest column, one per pixel
    begin
      int x;
      int y;
      int waiter_core [4];
      int waiter_tag [4];
      x = quad_x_of(15, 200);
      y = quad_y_of(15, 200);
      waiter_core = '{1, 2, 3, 0};
      waiter_tag = '{701, 702, 703, 704};
      send_one(0, OP_ACQUIRE, x, y, 15, 7, 700, accepted);
      wait_granted(0, 700);
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        send_one(waiter_core[i], OP_ACQUIRE, x, y, 1 << i, 40 + i, waiter_tag[i], accepted);
        step(12);
      end
      send_one(0, OP_RELEASE, x, y, 15, 0, 700, release_cycle);
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        wait_wake(waiter_core[i], waiter_tag[i], release_cycle, waiter_cycle[i], 1 << i);
        if (waiter_cycle[i] - release_cycle != 10 + i)
          miss($sformatf("four-pixel release: waiter of pixel %0d woken after %0d cycles, expected %0d",
                         i, waiter_cycle[i] - release_cycle, 10 + i));
      end
      if (waiter_cycle[0] - release_cycle > worst_wake)
        worst_wake = waiter_cycle[0] - release_cycle;
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++)
        send(waiter_core[i], OP_RELEASE, x, y, 1 << i, 0, waiter_tag[i]);
    end

    wait_quiet();
    $display("FIGURE acquire_grant_cycles %0d", worst_grant);
    $display("FIGURE release_wake_cycles %0d", worst_wake);
    if (worst_grant > 14 || worst_wake > 17)
      miss($sformatf("latency beyond its limit (grant %0d, wake %0d)", worst_grant, worst_wake));
    expect_ready_high = 0;
    check_registers("after the latency run");
  endtask

  // random traffic against the reference model, then a spread phase for the rate
  task automatic run_random();
    int window;
    start_unit();
    set_origin(1000 + traffic.below(900), traffic.below(2000));
    set_auto_release(1);
    extra_pixel_percent = 10;
    hold_max = 12;
    random_traffic(1500, 60, 6, 15, 12);
    wait_quiet(2000);
    $display("random: %0d wakes, %0d of them for parked pixels, %0d park-order comparisons, %0d non-owner releases",
             model.wakes, model.later_wakes, model.order_checks, model.nonowner_releases);

    extra_pixel_percent = 0;
    hold_max = 2;
    clear_stream_figures();
    random_traffic(1000, 100, 8, 100, 0);
    window = last_any_accept_cycle - first_accept_cycle + 1;
    $display("random: %0d requests in %0d cycles", total_accepts(), window);
    $display("FIGURE random_ops_per_cycle %s", rate_text(total_accepts(), window));
    wait_quiet(2000);
    set_auto_release(0);
    check_registers("after random traffic");
  endtask

  // same-quad followers: release with waiters, then acquire and release of the quad, back to back
  task automatic run_same_quad();
    int accepted;
    int woken;
    int release_cycle;
    start_unit();

    // one port, a chain of eight operations on one quad
    begin
      int x;
      int y;
      int chain_start;
      int acquire_index [3];
      int acquire_tag [3];
      x = quad_x_of(6, 17);
      y = quad_y_of(6, 17);
      send(0, OP_ACQUIRE, x, y, 15, 1, 1);
      send(0, OP_RELEASE, x, y, 15, 0, 1);
      send(0, OP_ACQUIRE, x, y, 3, 2, 2);
      send(0, OP_ACQUIRE, x, y, 12, 3, 3);
      send(0, OP_RELEASE, x, y, 3, 0, 2);
      send(0, OP_RELEASE, x, y, 12, 0, 3);
      send(0, OP_ACQUIRE, x, y, 15, 4, 4);
      send(0, OP_RELEASE, x, y, 15, 0, 4);
      chain_start = cycle;
      wait_sent();
      acquire_index = '{0, 2, 3};
      acquire_tag = '{1, 2, 3};
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        wait_wake(0, acquire_tag[i], chain_start, woken);
        $display("same-quad chain: operation %0d granted %0d cycles after it was taken", acquire_index[i],
                 woken - chain_start - 1 - acquire_index[i]);
        if (woken > chain_start + 1 + acquire_index[i] + 8 + acquire_index[i])
          miss($sformatf("same-quad chain: operation %0d granted in cycle %0d, later than two cycles a step", acquire_index[i], woken));
      end
      wait_quiet();
    end

    // a release hands pixel 0 to a waiter, then an acquire and a release of the quad from the same port
    for (int variant = 0; variant < 3; variant++) begin
      int x;
      int y;
      int tail_mask;
      x = quad_x_of(3 + 4 * variant, 99);
      y = quad_y_of(3 + 4 * variant, 99);
      send_one(0, OP_ACQUIRE, x, y, 1, 10, 10, accepted);
      wait_granted(0, 10);
      send_one(1, OP_ACQUIRE, x, y, 1, 11, 11, accepted);
      step(16);
      tail_mask = variant == 0 ? 1 : (variant == 1 ? 3 : 15);
      send(0, OP_RELEASE, x, y, 1, 0, 10);
      send(0, OP_ACQUIRE, x, y, tail_mask, 12, 12);
      // pixel 0 of tag 12 is parked behind the waiter, so this release counts as a non-owner release
      send(0, OP_RELEASE, x, y, 1, 0, 12, 0, 1);
      wait_sent();
      release_cycle = last_accept_cycle[0] - 2;
      wait_wake(1, 11, release_cycle, woken, 1);
      if (woken - release_cycle != 10)
        miss($sformatf("handover variant %0d: waiter woken %0d cycles after the release, expected 10", variant, woken - release_cycle));
      step(6);
      send_one(1, OP_RELEASE, x, y, 1, 0, 11, accepted);
      wait_wake(0, 12, accepted, woken, 1);
      if (woken - accepted != 10)
        miss($sformatf("handover variant %0d: second waiter woken %0d cycles after the release, expected 10", variant, woken - accepted));
      wait_granted(0, 12);
      send(0, OP_RELEASE, x, y, tail_mask, 0, 12);
      wait_quiet();
    end

    // a release waking k waiters, followed on the same port by an acquire of the same quad
    for (int k = 0; k <= 4; k++) begin
      int x;
      int y;
      int waiter_core [4];
      int follower_tag;
      int follower_mask;
      x = quad_x_of(2 * k + 1, 150 + k);
      y = quad_y_of(2 * k + 1, 150 + k);
      waiter_core = '{1, 2, 3, 0};
      send_one(0, OP_ACQUIRE, x, y, 15, 20, 20, accepted);
      wait_granted(0, 20);
      /*verilator unroll_disable*/
      for (int i = 0; i < k; i++) begin
        send_one(waiter_core[i], OP_ACQUIRE, x, y, 1 << i, 30 + i, 30 + i, accepted);
        step(12);
      end
      // the follower takes pixel 3, free after the release, or regains it as the waiter of pixel 3
      follower_tag = k == 4 ? 33 : 40;
      follower_mask = 8;
      send(0, OP_RELEASE, x, y, 15, 0, 20);
      send(0, OP_ACQUIRE, x, y, follower_mask, 41, follower_tag);
      wait_sent();
      release_cycle = last_accept_cycle[0] - 1;
      /*verilator unroll_disable*/
      for (int i = 0; i < k; i++) begin
        wait_wake(waiter_core[i], 30 + i, release_cycle, woken, 1 << i);
        if (woken - release_cycle != 10 + i)
          miss($sformatf("follower k=%0d: waiter of pixel %0d woken after %0d cycles, expected %0d", k, i, woken - release_cycle, 10 + i));
      end
      wait_wake(0, follower_tag, release_cycle + 1, woken, 8);
      $display("follower k=%0d: same-quad follower granted %0d cycles after it was taken", k, woken - release_cycle - 1);
      if (woken - (release_cycle + 1) > 9 + 2 * k || woken - (release_cycle + 1) < 8)
        miss($sformatf("follower k=%0d: follower granted after %0d cycles, expected 8 to %0d", k, woken - release_cycle - 1, 9 + 2 * k));
      /*verilator unroll_disable*/
      for (int i = 0; i < k; i++)
        send(waiter_core[i], OP_RELEASE, x, y, 1 << i, 0, 30 + i);
      if (k < 4)
        send(0, OP_RELEASE, x, y, 8, 0, 40);
      wait_quiet();
    end

    // an acquire parking k pixels, followed on the same port by an acquire of the same quad
    for (int k = 0; k <= 4; k++) begin
      int x;
      int y;
      int taken;
      int follower_tag;
      int follower_mask;
      x = quad_x_of(2 * k, 210 + k);
      y = quad_y_of(2 * k, 210 + k);
      if (k > 0) begin
        send_one(1, OP_ACQUIRE, x, y, (1 << k) - 1, 50, 50, accepted);
        wait_granted(1, 50);
      end
      follower_tag = k > 0 ? 50 : 51;
      follower_mask = k > 0 ? 1 : 15;
      send(1, OP_ACQUIRE, x, y, 15, 51, 51);
      send(1, OP_ACQUIRE, x, y, follower_mask, 52, follower_tag);
      wait_sent();
      accepted = last_accept_cycle[1] - 1;
      taken = 15 & ~((1 << k) - 1);
      if (taken != 0) begin
        wait_wake(1, 51, accepted, woken, taken);
        if (woken - accepted != 8)
          miss($sformatf("parking follower k=%0d: acquire granted after %0d cycles, expected 8", k, woken - accepted));
      end
      wait_wake(1, follower_tag, k > 0 ? accepted + 1 : woken, woken, follower_mask);
      $display("parking follower k=%0d: same-quad follower granted %0d cycles after it was taken", k, woken - accepted - 1);
      if (woken - (accepted + 1) > 9 + 2 * k || woken - (accepted + 1) < 8)
        miss($sformatf("parking follower k=%0d: follower granted after %0d cycles, expected 8 to %0d", k, woken - accepted - 1, 9 + 2 * k));
      if (k > 0)
        send(1, OP_RELEASE, x, y, (1 << k) - 1, 0, 50);
      wait_granted(1, 51);
      send(1, OP_RELEASE, x, y, 15, 0, 51);
      wait_quiet();
    end

    // different ports on one quad in the same and in neighbouring cycles: any serial order
    set_auto_release(1);
    hold_max = 3;
    /*verilator unroll_disable*/
    for (int round = 0; round < 24; round++) begin
      int x;
      int y;
      x = quad_x_of(round % 16, 77 + round);
      y = quad_y_of(round % 16, 77 + round);
      /*verilator unroll_disable*/
      for (int c = 0; c < NUM_CORES; c++)
        send(c, OP_ACQUIRE, x, y, 1 + traffic.below(15), 60 + c, 60 + c, traffic.below(3));
      wait_quiet();
    end
    set_auto_release(0);
    check_registers("after same-quad chains");
  endtask

  // every core on one bank
  task automatic run_hot_bank();
    int stalled;
    int offered;
    int window;
    start_unit();
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 16; i++)
        for (int c = 0; c < NUM_CORES; c++) begin
          int address;
          address = 16 * c + i;
          send(c, OP_ACQUIRE, quad_x_of(9, address), quad_y_of(9, address), 15, i, 32 * round + i);
          send(c, OP_RELEASE, quad_x_of(9, address), quad_y_of(9, address), 15, 0, 32 * round + i);
        end
    clear_stream_figures();
    wait_sent(4000);
    stalled = 0;
    offered = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++) begin
      stalled += stall_cycles[c];
      offered += valid_cycles[c];
    end
    window = last_any_accept_cycle - first_accept_cycle + 1;
    $display("hot bank: %0d requests in %0d cycles, %0d of %0d offered port cycles stalled", total_accepts(), window,
             stalled, offered);
    $display("FIGURE hot_bank_stall_pct %s", rate_text(stalled * 100, offered));
    wait_quiet();
    check_registers("after the hot bank");

    full_queues();
    check_registers("after full queues");
    max_cycles = 45000;
    pool_churn(2000, 4);
    pool_walk();
    check_registers("after the pool churn");

    max_cycles = 60000;
    pool_hole(8, 224, 1);
    pool_hole(0, 244, 1);
    pool_hole(1, 244, 2);
    pool_hole(0, 12, 2);
    pool_full(2, 3);
    check_registers("after the pool holes and cycles");
  endtask

  // rst_n alone in mid-traffic, a request presented for the first cycle of ready
  task automatic run_main_reset();
    int accepted;
    int done;
    logic [31:0] data;
    logic [31:0] expected;
    start_unit();
    set_origin(5, 7);
    set_auto_release(1);
    random_traffic(300, 70, 6, 20, 12);

    // a read that must answer across the reset, then the reset itself
    done = reads_done;
    expected = origin_word();
    read_ops.push_back(axi_op(ADDR_ORIGIN, 0, 0, 0, 0, 0));
    /*verilator unroll_disable*/
    while (!read_address_done || !read_busy)
      step();
    rst_n_pin = 0;
    step(1);
    wait_read(done, ADDR_ORIGIN, data);
    if (data !== expected && data !== 32'h0)
      miss($sformatf("read across the main reset returned %h, expected %h or 0", data, expected));
    step(10);
    forget_cores();

    // requests presented through the reset, AXI held off while the main domain is in reset
    done = writes_done;
    write_ops.push_back(axi_op(ADDR_ORIGIN, 32'h0003_0009));
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      if (!presenting[c])
        send(c, OP_ACQUIRE, 20 + c, 30, 15, 9, 9);
    step(8);
    if (write_address_done || write_data_done)
      miss("AXI write taken while the main domain is in reset");
    rst_n_pin = 1;
    step(1);
    main_rise_cycle = cycle;
    wait_write(done, ADDR_ORIGIN);
    model.origin_x = 9;
    model.origin_y = 3;
    wait_ports_open();
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      if (last_accept_cycle[c] != ready_rise_cycle)
        miss($sformatf("core %0d request not taken in the first cycle of ready", c));
    wait_quiet();
    check_registers("after the main reset");

    set_auto_release(1);
    random_traffic(300, 70, 6, 20, 12);
    wait_quiet();
    set_auto_release(0);
    check_registers("after traffic following the main reset");

    // test mode passes each reset pin straight to the two registers behind its synchronizer, and opens axi_clk
    axi_judge = 0;
    test_mode = 1;
    step(4);
    if (!s_axi_arready)
      miss("AXI slave not ready in test mode");
    axi_rst_n_pin = 0;
    step(4);
    if (s_axi_arready || s_axi_awready || s_axi_wready)
      miss("AXI slave ready in an AXI reset in test mode");
    if (req_ready !== '1)
      miss($sformatf("request ports not ready in an AXI reset in test mode (ready %b)", req_ready));
    axi_rst_n_pin = 1;
    step(6);
    if (!s_axi_arready)
      miss("AXI slave not ready after an AXI reset in test mode");
    rst_n_pin = 0;
    step(4);
    if (req_ready !== '0)
      miss($sformatf("request ports ready in a main reset in test mode (ready %b)", req_ready));
    step(4);
    rst_n_pin = 1;
    step(1);
    main_rise_cycle = cycle;
    forget_cores();
    // two plain registers instead of the synchronizer, so the wait is two cycles shorter
    wait_ports_open(275);
    test_mode = 0;
    step(4);
    axi_judge = 1;
    send_one(1, OP_ACQUIRE, 3, 4, 15, 5, 5, accepted);
    wait_granted(1, 5, 20);
    send(1, OP_RELEASE, 3, 4, 15, 0, 5);
    wait_quiet();
    check_registers("after resets in test mode");
  endtask

  // axi_rst_n alone in mid-traffic, an access in the first AXI cycle after it
  task automatic run_axi_reset();
    int done;
    int first_edge;
    logic [31:0] data;
    start_unit();
    set_origin(12, 40);
    set_auto_release(1);
    random_traffic(300, 70, 6, 20, 12);

    // a read in flight is dropped, then a read from the first AXI edge after the pin rose, once at each phase
    for (int round = 0; round < 2; round++) begin
      read_ops.push_back(axi_op(ADDR_PARAMS, 0, 0, 0, 0, 40));
      /*verilator unroll_disable*/
      while (!read_address_done || !read_busy)
        random_traffic(1, 70, 6, 20, 12);
      done = reads_done;
      axi_rst_n_pin = 0;
      random_traffic(14 + round, 70, 6, 20, 12);
      axi_rst_n_pin = 1;
      random_traffic(1, 70, 6, 20, 12);
      axi_rise_cycle = cycle;
      if (reads_done != done)
        miss("AXI read answered across the AXI reset");

      read_ops.push_back(axi_op(ADDR_ORIGIN));
      /*verilator unroll_disable*/
      while (!read_address_done || read_op.addr != ADDR_ORIGIN)
        random_traffic(1, 70, 6, 20, 12);
      // the release takes effect at the edge closing the fourth cycle after the pin rose
      first_edge = axi_rise_cycle + 5;
      /*verilator unroll_disable*/
      while (!axi_edge_at(first_edge))
        first_edge++;
      $display("AXI read taken in cycle %0d, %0d cycles after axi_rst_n rose", read_address_cycle,
               read_address_cycle - axi_rise_cycle);
      if (read_address_cycle != first_edge)
        miss($sformatf("first AXI read after the AXI reset taken in cycle %0d, expected %0d", read_address_cycle,
                       first_edge));
      wait_read(done, ADDR_ORIGIN, data);
      if (data !== origin_word())
        miss($sformatf("ORIGIN after the AXI reset reads %h, expected %h", data, origin_word()));
      check_registers("right after the AXI reset");
    end

    random_traffic(200, 70, 6, 20, 12);
    wait_quiet();
    set_auto_release(0);
    check_registers("after the AXI reset");
  endtask

  // axi_edge_now for a past cycle, from the alternation since it
  function automatic bit axi_edge_at(int which);
    return ((cycle - which) % 2 == 0) ? axi_edge_now : !axi_edge_now;
  endfunction

  // axi_phase stuck, doubled and missing, and a main reset during an AXI read
  task automatic run_axi_phase();
    logic [31:0] data;
    int done;
    start_unit();

    /*verilator unroll_disable*/
    for (int pattern = 0; pattern < 4; pattern++) begin
      step(3);
      case (pattern)
        0: repeat (8) phase_override.push_back(1);
        1: repeat (8) phase_override.push_back(0);
        2: begin
          // an extra high cycle after an AXI edge
          while (!axi_edge_now)
            step();
          phase_override.push_back(1);
        end
        default: begin
          // a missing high cycle
          while (axi_edge_now)
            step();
          phase_override.push_back(0);
        end
      endcase
      step(10);
      axi_expect(ADDR_STATUS, 32'h2, $sformatf("phase pattern %0d", pattern));
      axi_write(ADDR_STATUS, 32'h2);
      axi_expect(ADDR_STATUS, 32'h0, $sformatf("phase pattern %0d cleared", pattern));
    end

    // stuck low through an AXI reset: the toggle keeps alternating
    axi_rst_n_pin = 0;
    step(3);
    /*verilator unroll_disable*/
    repeat (17) phase_override.push_back(0);
    step(17);
    axi_rst_n_pin = 1;
    step(1);
    axi_rise_cycle = cycle;
    step(12);
    axi_expect(ADDR_STATUS, 32'h0, "stuck low phase through an AXI reset");

    // a late high cycle inside an AXI reset moves the AXI edges by one clk cycle
    axi_rst_n_pin = 0;
    step(4);
    /*verilator unroll_disable*/
    while (axi_edge_now)
      step();
    phase_override.push_back(0);
    phase_override.push_back(1);
    step(6);
    axi_rst_n_pin = 1;
    step(1);
    axi_rise_cycle = cycle;
    step(12);
    axi_expect(ADDR_STATUS, 32'h0, "AXI edges moved in an AXI reset");
    axi_expect(ADDR_PARAMS, SLICE_QUEUE_DEPTH, "AXI edges moved in an AXI reset");

    // main reset during an AXI read of a counter
    send(2, 2'b11, 1, 1, 1, 1, 1);
    send(3, 2'b00, 1, 1, 1, 1, 1);
    wait_sent();
    step(4);
    axi_expect(ADDR_ILLEGAL_OPS, 2, "illegal ops before the main reset");
    done = reads_done;
    read_ops.push_back(axi_op(ADDR_ILLEGAL_OPS, 0, 0, 0, 0, 6));
    /*verilator unroll_disable*/
    while (!read_address_done || !read_busy)
      step();
    rst_n_pin = 0;
    wait_read(done, ADDR_ILLEGAL_OPS, data);
    if (data !== 2 && data !== 0)
      miss($sformatf("read across the main reset returned %h", data));
    step(6);
    rst_n_pin = 1;
    step(1);
    main_rise_cycle = cycle;
    wait_ports_open();
    check_registers("after a main reset during an AXI read");
  endtask

  // error counters, register access and the broken 8-acquire rule
  task automatic run_errors();
    logic [31:0] data;
    int done_read;
    int done_write;
    int accepted;
    int woken;
    int low;
    int high;
    start_unit();

    // register access
    axi_write(ADDR_PARAMS, 32'hFFFF_FFFF);
    axi_expect(ADDR_PARAMS, SLICE_QUEUE_DEPTH, "PARAMS after a write");
    axi_expect(12'h01B, SLICE_QUEUE_DEPTH, "PARAMS with low address bits set");
    axi_expect(12'h01C, 0, "first address outside the map");
    axi_expect(12'hFFC, 0, "last address outside the map");
    axi_write(12'h01C, 32'hFFFF_FFFF);
    axi_write(12'h800, 32'hFFFF_FFFF, 4'hF, 1, 2, 3);
    axi_write(ADDR_ORIGIN, 32'hFFFF_FFFF, 4'b0001);
    axi_expect(ADDR_ORIGIN, 32'h0000_00FF, "ORIGIN byte 0");
    axi_write(ADDR_ORIGIN, 32'hFFFF_FFFF, 4'b0100, 2, 1, 0);
    axi_expect(ADDR_ORIGIN, 32'h00FF_00FF, "ORIGIN byte 2");
    axi_write(ADDR_ORIGIN, 32'hFFFF_FFFF, 4'b1010, 1, 0, 2);
    axi_expect(ADDR_ORIGIN, 32'h07FF_07FF, "ORIGIN bytes 1 and 3");
    axi_write(12'h003, 32'h0012_0034, 4'b1111, 2, 3, 1);
    axi_expect(ADDR_ORIGIN, 32'h0012_0034, "ORIGIN through an unaligned address");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_expect(ADDR_STATUS, 0, "STATUS after clearing nothing");
    axi_write(ADDR_POOL_SHORT_BANKS, 32'hFFFF_FFFF);
    axi_expect(ADDR_POOL_SHORT_BANKS, 0, "POOL_SHORT_BANKS after a write");

    // a read and a write of one register in the same AXI cycle
    done_read = reads_done;
    done_write = writes_done;
    read_ops.push_back(axi_op(ADDR_ORIGIN));
    write_ops.push_back(axi_op(ADDR_ORIGIN, 32'h0000_0000));
    wait_write(done_write, ADDR_ORIGIN);
    wait_read(done_read, ADDR_ORIGIN, data);
    if (read_address_cycle == write_address_cycle && read_address_cycle == write_data_cycle) begin
      if (data !== 32'h0012_0034)
        miss($sformatf("read in the cycle of a write returned %h, expected the old value", data));
    end else
      $display("read and write of ORIGIN were not taken in one AXI cycle (%0d, %0d, %0d)", read_address_cycle,
               write_address_cycle, write_data_cycle);
    axi_expect(ADDR_ORIGIN, 0, "ORIGIN after the write");

    // illegal ops on every port in one cycle, some outside the region
    for (int c = 0; c < NUM_CORES; c++)
      send(c, (c % 2) != 0 ? 2'b11 : 2'b00, 100 * c, 3, 15, c, c);
    wait_sent();
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      if (last_accept_cycle[c] != last_accept_cycle[0])
        miss("illegal ops not taken in one cycle");
    step(6);
    check_registers("after illegal ops");

    // non-owner releases
    send_one(0, OP_ACQUIRE, 5, 6, 7, 1, 1, accepted);
    wait_granted(0, 1);
    send_one(1, OP_ACQUIRE, 5, 6, 1, 2, 2, accepted);
    step(12);
    send(2, OP_RELEASE, 5, 6, 15, 0, 1);
    send(0, OP_RELEASE, 5, 6, 0, 0, 7);
    send(0, OP_RELEASE, 5, 6, 8, 0, 1);
    send(3, OP_RELEASE, 9, 9, 15, 0, 1000);
    wait_sent();
    step(16);
    if (find_wake(1, 2, accepted) != NO_CYCLE)
      miss("non-owner release woke a waiter");
    send_one(0, OP_RELEASE, 5, 6, 15, 0, 1, accepted);
    wait_wake(1, 2, accepted, woken, 1);
    send(1, OP_RELEASE, 5, 6, 1, 0, 2);
    wait_quiet();
    check_registers("after non-owner releases");

    // region misses around a wrapping origin
    set_origin(2020, 2040);
    begin
      int xs [6];
      int ys [6];
      xs = '{2019, 2020, 35, 36, 2047, 0};
      ys = '{2040, 2039, 35, 36, 2047, 100};
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++)
        for (int j = 0; j < 6; j++) begin
          send((i + j) % 4, OP_ACQUIRE, xs[i], ys[j], 1 << (j % 4), i, 100 + 6 * i + j);
          send((i + j) % 4, OP_RELEASE, xs[i], ys[j], 1 << (j % 4), 0, 100 + 6 * i + j);
        end
    end
    wait_quiet();
    check_registers("after region misses");

    // a counter cleared while illegal ops arrive on every cycle
    for (int i = 0; i < 40; i++)
      for (int c = 0; c < NUM_CORES; c++)
        send(c, 2'b00, 0, 0, 0, 0, 0);
    step(6);
    accept_log.delete();
    done_write = writes_done;
    write_ops.push_back(axi_op(ADDR_ILLEGAL_OPS, 0));
    wait_write(done_write, ADDR_ILLEGAL_OPS);
    wait_sent();
    step(6);
    axi_read(ADDR_ILLEGAL_OPS, data);
    // the clear lands between the write's handshake and its response, and a count may trail its request by a few cycles
    low = 0;
    high = 0;
    foreach (accept_log[i]) begin
      if (accept_log[i] > write_response_cycle)
        low++;
      if (accept_log[i] >= (write_address_cycle > write_data_cycle ? write_address_cycle : write_data_cycle) - 3)
        high++;
    end
    if (int'(data) < low || int'(data) > high)
      miss($sformatf("ILLEGAL_OPS after a clear under load reads %0d, expected %0d to %0d", data, low, high));
    model.illegal_ops = int'(data);

    // the 8-acquire rule broken on one quad until its bank runs short, then the owner releases
    begin
      int x;
      int y;
      int bank;
      bank = 13;
      x = quad_x_of(bank, 77);
      y = quad_y_of(bank, 77);
      send_one(0, OP_ACQUIRE, x, y, 15, 1, 1, accepted);
      wait_granted(0, 1);
      obey_rule[1] = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 64; i++)
        send(1, OP_ACQUIRE, x, y, 15, i, 100 + i);
      wait_sent();
      step(760);
      status_expected = 1;
      pool_short_expected = 1 << bank;
      axi_expect(ADDR_STATUS, status_expected, "pool short");
      axi_expect(ADDR_POOL_SHORT_BANKS, pool_short_expected, "pool short");
      auto_release[1] = 1;
      hold_max = 0;
      send_one(0, OP_RELEASE, x, y, 15, 0, 1, accepted);
      wait_wake(1, 100, accepted, woken, 8, 60);
      $display("release under a short pool woke its last waiter after %0d cycles", woken - accepted);
      wait_quiet(3000);
      auto_release[1] = 0;
      obey_rule[1] = 1;
      check_registers("after the pool ran short");
      axi_write(ADDR_STATUS, 32'h1);
      status_expected = 0;
      pool_short_expected = 0;
      check_registers("after clearing POOL_SHORT");
    end

    // the same across many quads of one bank, and a held acquire against its own port
    pool_short_many();
    pool_short_hold();
    max_cycles = 20000;
    pool_short_twice(5);
    pool_short_twice(7);
    pool_short_twice(9);
    axi_write(ADDR_STATUS, 32'h1);
    status_expected = 0;
    pool_short_expected = 0;
    check_registers("after clearing POOL_SHORT again");
  endtask

  // more than SLICE_QUEUE_DEPTH requests that bypass the queue of one slice
  task automatic run_bypass();
    start_unit();
    expect_ready_high = 1;

    // one bank, an operation every four cycles, so each finds its bank idle and its queue empty
    for (int i = 0; i < 24; i++) begin
      int address;
      address = 5 * i + 3;
      send(2, OP_ACQUIRE, quad_x_of(10, address), quad_y_of(10, address), 15, i, i, 8 * i);
      send(2, OP_RELEASE, quad_x_of(10, address), quad_y_of(10, address), 15, 0, i, 8 * i + 4);
    end
    wait_quiet();
    check_bypass_grants(0, 24);

    // both banks of the slice in turn, a request every two cycles, from every port in turn
    for (int i = 0; i < 24; i++) begin
      int address;
      int b;
      b = 10 + i % 2;
      address = 7 * i + 1;
      send(i % 4, OP_ACQUIRE, quad_x_of(b, address), quad_y_of(b, address), 15, i, 100 + i, 2 * i);
      send(i % 4, OP_RELEASE, quad_x_of(b, address), quad_y_of(b, address), 15, 0, 100 + i, 48 + 2 * i);
    end
    wait_quiet();
    check_bypass_grants(100, 24);
    expect_ready_high = 0;
    separate_words();
    check_registers("after bypassed requests");
  endtask

  // each acquire with a tag in the range granted exactly 8 cycles after it was taken
  task automatic check_bypass_grants(int first_tag, int count);
    int granted;
    granted = 0;
    foreach (model.records[i]) begin
      acquire_record r;
      r = model.records[i];
      if (r.tag < first_tag || r.tag >= first_tag + count)
        continue;
      granted++;
      if (r.first_wake_cycle - r.accept_cycle != 8)
        miss($sformatf("bypassed acquire tag %0d granted after %0d cycles, expected 8", r.tag, r.first_wake_cycle - r.accept_cycle));
    end
    if (granted != count)
      miss($sformatf("%0d bypassed acquires from tag %0d, expected %0d", granted, first_tag, count));
  endtask

  // three ports keep one slice's link buffer full, the fourth must still get through
  task automatic run_arbitration();
    int worst;
    int accepted;
    int woken;
    start_unit();
    /*verilator unroll_disable*/
    for (int i = 0; i < 60; i++)
      for (int c = 0; c < 3; c++) begin
        int address;
        int b;
        b = 12 + (i + c) % 2;
        address = 64 * c + i;
        send(c, OP_ACQUIRE, quad_x_of(b, address), quad_y_of(b, address), 15, i, i);
        send(c, OP_RELEASE, quad_x_of(b, address), quad_y_of(b, address), 15, 0, i);
      end
    step(30);
    worst = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      int address;
      address = 192 + i;
      send_one(3, OP_ACQUIRE, quad_x_of(12 + i % 2, address), quad_y_of(12 + i % 2, address), 15, i, i, accepted);
      wait_wake(3, i, accepted, woken, 15, 200);
      if (woken - accepted > worst)
        worst = woken - accepted;
      send_one(3, OP_RELEASE, quad_x_of(12 + i % 2, address), quad_y_of(12 + i % 2, address), 15, 0, i, accepted);
      step(3);
    end
    $display("arbitration: fourth port granted within %0d cycles", worst);
    // three passes of the fourth port, then the queue and link buffer ahead of it, two cycles a bank operation
    if (worst > 8 + 2 * (3 + LINK_BUFFER_DEPTH + SLICE_QUEUE_DEPTH))
      miss($sformatf("fourth port waited %0d cycles for a grant", worst));

    // all four ports flood the slice: rotation shares the link evenly
    wait_quiet();
    clear_stream_figures();
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++)
      for (int c = 0; c < NUM_CORES; c++) begin
        int address;
        int b;
        b = 12 + (i + c) % 2;
        address = 64 * c + i;
        send(c, OP_ACQUIRE, quad_x_of(b, address), quad_y_of(b, address), 15, i, 200 + i);
        send(c, OP_RELEASE, quad_x_of(b, address), quad_y_of(b, address), 15, 0, 200 + i);
      end
    step(100);
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      $display("arbitration: port %0d took %0d requests, longest ready-low run %0d", c, accepts[c], ready_low_longest[c]);
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      if (accepts[c] * 5 < total_accepts())
        miss($sformatf("port %0d took %0d of %0d requests under rotation", c, accepts[c], total_accepts()));
    wait_quiet();
    check_registers("after arbitration");

    wake_storm(0);
    wake_storm(3);
    check_registers("after the wake storms");
  endtask

  // ORIGIN rewritten while locks are held and waiters parked
  task automatic run_origin_move();
    int x [8];
    int y [8];
    start_unit();
    set_origin(100, 200);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      x[i] = 100 + 7 * i;
      y[i] = 200 + 5 * i;
      send(0, OP_ACQUIRE, x[i], y[i], 15, i, i);
    end
    wait_sent();
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      wait_granted(0, i);
    /*verilator unroll_disable*/
    for (int c = 1; c < NUM_CORES; c++)
      for (int i = 0; i < 8; i++)
        // the same quads, some of them through coordinates 64 quads away
        send(c, OP_ACQUIRE, (x[i] + 64 * ((c + i) % 2)) & 2047, (y[i] + 64 * (c == 3)) & 2047, 1 << ((c + i) % 4) | 1,
             10 * c + i, 10 * c + i);
    wait_sent();
    step(30);
    set_origin(1500, 900);
    step(4);
    set_auto_release(1);
    hold_max = 4;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      send(0, OP_RELEASE, x[i], y[i], 15, 0, i);
    wait_sent();
    step(20);
    set_origin(x[4] - 10, y[4] - 60);
    step(4);
    /*verilator unroll_disable*/
    for (int i = 4; i < 8; i++)
      send(0, OP_RELEASE, x[i], y[i], 15, 0, i);
    wait_quiet();
    set_auto_release(0);
    check_registers("after the origin moved");
  endtask

  // waits for count wakes of one fragment after a cycle and checks their masks in arrival order, first in the low nibble
  task automatic expect_wakes(int core, int tag, int after_cycle, logic [15:0] masks, int count, int limit, string what);
    int start;
    int seen;
    logic [15:0] got;
    start = cycle;
    /*verilator unroll_disable*/
    forever begin
      seen = 0;
      got = '0;
      foreach (wake_events[i])
        if (wake_events[i].core == core && int'(wake_events[i].wake.tag) == tag && wake_events[i].cycle > after_cycle) begin
          if (seen < 4)
            got[4*seen +: 4] = wake_events[i].wake.mask;
          seen++;
        end
      if (seen >= count)
        break;
      if (cycle - start > limit) begin
        miss($sformatf("%s: core %0d tag %0d had %0d of %0d wakes after %0d cycles", what, core, tag, seen, count, limit));
        return;
      end
      step();
    end
    if (seen != count || got != masks)
      miss($sformatf("%s: core %0d tag %0d wakes %h (%0d), expected %h (%0d), first nibble first", what, core, tag,
                     got, seen, masks, count));
  endtask

  // polls POOL_SHORT_BANKS until the bank's bit is set
  task automatic wait_pool_short(int bank, int limit);
    logic [31:0] data;
    int start;
    start = cycle;
    axi_read(ADDR_POOL_SHORT_BANKS, data);
    /*verilator unroll_disable*/
    while (!data[bank]) begin
      if (cycle - start > limit) begin
        miss($sformatf("bank %0d not short of waiter entries within %0d cycles", bank, limit));
        return;
      end
      step(20);
      axi_read(ADDR_POOL_SHORT_BANKS, data);
    end
    status_expected[0] = 1'b1;
    pool_short_expected[bank] = 1'b1;
  endtask

  // The pool cases aim at chosen waiter entries, which depend on the order in which a bank performs its parks, and
  // the interface leaves that order free between ports and between quads. A marker is a release of tag 1000, which
  // owns nothing. It is performed after every earlier request of its port to its quad and counts in
  // NONOWNER_RELEASES, so once the counter holds every marker, the requests ahead of the markers have been performed.
  task automatic mark(int core, int quad_x, int quad_y);
    send(core, OP_RELEASE, quad_x, quad_y, 1, 0, 1000);
  endtask

  task automatic settle(string what, int limit = 800);
    logic [31:0] data;
    int start;
    wait_sent();
    start = cycle;
    axi_read(ADDR_NONOWNER_RELEASES, data);
    /*verilator unroll_disable*/
    while (int'(data) < model.nonowner_releases) begin
      if (cycle - start > limit) begin
        miss($sformatf("%s: %0d of %0d releases that own nothing performed after %0d cycles", what, data,
                       model.nonowner_releases, limit));
        return;
      end
      step(4);
      axi_read(ADDR_NONOWNER_RELEASES, data);
    end
  endtask

  function automatic void check_aim(bit reached, string what, string text);
    if (!reached)
      miss($sformatf("%s lost its aim: %s", what, text));
  endfunction

  // entries that an acquire would take if the bank performed it now
  function automatic int park_need(int core, int tag, int quad_x, int quad_y, int mask);
    int need;
    need = 0;
    for (int i = 0; i < 4; i++) begin
      int key;
      key = pixel_key(quad_x, quad_y, i);
      if (mask[i] && model.held[key] && model.owner[key] != model.owner_of(core, tag))
        need += pool.has_waiters(quad_x, quad_y, i) ? 1 : 2;
    end
    return need;
  endfunction

  // core 1 parks on 90 quads that core 0 holds in bank 0, far past the 8-acquire rule
  task automatic pool_short_many();
    int accepted;
    int woken;
    int release_cycle;
    int first_accepts;
    int held_back;

    // a quad in each bank of slice 0 with a waiter of core 3
    send(2, OP_ACQUIRE, quad_x_of(0, 200), quad_y_of(0, 200), 15, 1, 900);
    send(2, OP_ACQUIRE, quad_x_of(1, 200), quad_y_of(1, 200), 15, 1, 901);
    wait_sent();
    wait_granted(2, 900);
    wait_granted(2, 901);
    send(3, OP_ACQUIRE, quad_x_of(0, 200), quad_y_of(0, 200), 1, 2, 910);
    send(3, OP_ACQUIRE, quad_x_of(1, 200), quad_y_of(1, 200), 1, 2, 911);
    mark(3, quad_x_of(0, 200), quad_y_of(0, 200));
    mark(3, quad_x_of(1, 200), quad_y_of(1, 200));
    settle("short pool, core 3 parked");

    /*verilator unroll_disable*/
    for (int k = 0; k < 90; k++)
      send(0, OP_ACQUIRE, quad_x_of(0, k), quad_y_of(0, k), 15, k, 200 + k);
    wait_sent();
    /*verilator unroll_disable*/
    for (int k = 0; k < 90; k++)
      wait_granted(0, 200 + k);

    // each park opens four lists of two entries, so the 32nd acquire finds the pool short, and the first one parks
    // ahead of the others for the owner's release below
    obey_rule[1] = 0;
    first_accepts = accepts[1];
    send(1, OP_ACQUIRE, quad_x_of(0, 0), quad_y_of(0, 0), 15, 0, 300);
    mark(1, quad_x_of(0, 0), quad_y_of(0, 0));
    settle("short pool, first park");
    // the marker is no acquire
    first_accepts++;
    /*verilator unroll_disable*/
    for (int k = 1; k < 90; k++)
      send(1, OP_ACQUIRE, quad_x_of(0, k), quad_y_of(0, k), 15, k, 300 + k);
    wait_pool_short(0, 800);
    axi_expect(ADDR_STATUS, status_expected, "bank 0 short");
    axi_expect(ADDR_POOL_SHORT_BANKS, pool_short_expected, "bank 0 short");

    // 31 parked, one held, 14 on queue credits and two in the skid buffer
    step(40);
    held_back = accepts[1] - first_accepts;
    $display("short pool: core 1 took %0d of its 90 acquires", held_back);
    if (held_back < 33 || held_back > 49)
      miss($sformatf("core 1 had %0d acquires taken while bank 0 was short, expected 33 to 49", held_back));

    // releases of other ports still reach both banks of the slice
    set_auto_release(1);
    hold_max = 2;
    send_one(2, OP_RELEASE, quad_x_of(1, 200), quad_y_of(1, 200), 15, 0, 901, release_cycle);
    wait_wake(3, 911, release_cycle, woken, 1, 40);
    send_one(2, OP_RELEASE, quad_x_of(0, 200), quad_y_of(0, 200), 15, 0, 900, release_cycle);
    wait_wake(3, 910, release_cycle, woken, 1, 60);

    // the owner's release is served while the acquire is held
    send_one(0, OP_RELEASE, quad_x_of(0, 0), quad_y_of(0, 0), 15, 0, 200, release_cycle);
    expect_wakes(1, 300, release_cycle, 16'h8421, 4, 60, "owner's release under a short pool");
    /*verilator unroll_disable*/
    for (int k = 1; k < 90; k++)
      send(0, OP_RELEASE, quad_x_of(0, k), quad_y_of(0, k), 15, 0, 200 + k);
    wait_quiet(6000);
    set_auto_release(0);
    obey_rule[1] = 1;
    check_registers("after the pool of bank 0 ran short");
  endtask

  // a held acquire against later requests of its own port, in bank 3
  task automatic pool_short_hold();
    int accepted;
    int release_cycle;
    int held_cycle;
    int s;
    int h;
    int t;
    s = 255;
    h = 64;
    t = 230;

    // core 3 owns 31 quads and two pixels of quad h, core 2 one pixel of h and two of s, core 0 waits on s
    /*verilator unroll_disable*/
    for (int i = 0; i < 31; i++)
      send(3, OP_ACQUIRE, quad_x_of(3, i), quad_y_of(3, i), 15, i, 400 + i);
    send(3, OP_ACQUIRE, quad_x_of(3, h), quad_y_of(3, h), 6, 0, 450);
    send(2, OP_ACQUIRE, quad_x_of(3, h), quad_y_of(3, h), 1, 0, 460);
    send(2, OP_ACQUIRE, quad_x_of(3, s), quad_y_of(3, s), 3, 0, 461);
    wait_sent();
    /*verilator unroll_disable*/
    for (int i = 0; i < 31; i++)
      wait_granted(3, 400 + i);
    wait_granted(3, 450);
    wait_granted(2, 460);
    wait_granted(2, 461);
    send_one(0, OP_ACQUIRE, quad_x_of(3, s), quad_y_of(3, s), 3, 7, 470, accepted);
    mark(0, quad_x_of(3, s), quad_y_of(3, s));
    settle("held acquire, core 0 parked");
    pool.clear(3);
    pool.park_mask(quad_x_of(3, s), quad_y_of(3, s), 3);

    // 4 + 31 x 8 entries taken, then an acquire that needs 6
    obey_rule[2] = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 31; i++) begin
      send(2, OP_ACQUIRE, quad_x_of(3, i), quad_y_of(3, i), 15, i, 500 + i);
      mark(2, quad_x_of(3, i), quad_y_of(3, i));
    end
    settle("held acquire, core 2 parked");
    /*verilator unroll_disable*/
    for (int i = 0; i < 31; i++)
      pool.park_mask(quad_x_of(3, i), quad_y_of(3, i), 15);
    check_aim(pool.free_count(3) < park_need(2, 540, quad_x_of(3, h), quad_y_of(3, h), 15), "held acquire",
              $sformatf("bank 3 has %0d free entries for an acquire that needs %0d", pool.free_count(3),
                        park_need(2, 540, quad_x_of(3, h), quad_y_of(3, h), 15)));
    send_one(2, OP_ACQUIRE, quad_x_of(3, h), quad_y_of(3, h), 15, 9, 540, held_cycle);
    wait_pool_short(3, 800);
    set_auto_release(1);
    hold_max = 2;

    // a release of the held quad waits, releases of other quads pass from every place in the queue
    send(2, OP_RELEASE, quad_x_of(3, h), quad_y_of(3, h), 1, 0, 460);
    /*verilator unroll_disable*/
    for (int j = 0; j < 13; j++) begin
      int word;
      word = t ^ (1 << ((j + 7) % 8)) ^ (j >= 8 ? 1 << ((j + 4) % 8) : 0);
      send(2, OP_RELEASE, quad_x_of(3, t), quad_y_of(3, t), 1, 0, 1000);
      send(2, OP_ACQUIRE, quad_x_of(3, word), quad_y_of(3, word), 15, j, 541 + j);
    end
    send(2, OP_RELEASE, quad_x_of(3, t), quad_y_of(3, t), 1, 0, 1000);
    wait_sent();
    step(30);
    axi_expect(ADDR_NONOWNER_RELEASES, model.nonowner_releases, "releases that own nothing, passing a held acquire");
    send_one(2, OP_RELEASE, quad_x_of(3, s), quad_y_of(3, s), 3, 0, 461, release_cycle);
    expect_wakes(0, 470, release_cycle, 16'h0021, 2, 60, "release passing a held acquire of its own port");
    expect_wakes(2, 540, held_cycle, 16'h0018, 2, 100, "held acquire, then the release of its quad queued behind it");

    send_one(3, OP_RELEASE, quad_x_of(3, h), quad_y_of(3, h), 6, 0, 450, release_cycle);
    expect_wakes(2, 540, release_cycle, 16'h0042, 2, 60, "held acquire after the owner's release");
    /*verilator unroll_disable*/
    for (int i = 0; i < 31; i++)
      send(3, OP_RELEASE, quad_x_of(3, i), quad_y_of(3, i), 15, 0, 400 + i);
    wait_quiet(4000);
    set_auto_release(0);
    obey_rule[2] = 1;
    check_registers("after the pool of bank 3 ran short");
  endtask

  // every slice wakes one core at once, so the slice wake buffers fill and wait for credits
  task automatic wake_storm(int target);
    int storm_start;
    int first_wake;
    int last_wake;
    int count;

    /*verilator unroll_disable*/
    for (int b = 0; b < NUM_BANKS; b++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < 4; q++)
        send((target + 1 + (b + q) % 3) % 4, OP_ACQUIRE, quad_x_of(b, 40 + 50 * q + b), quad_y_of(b, 40 + 50 * q + b),
             15, q, 600 + 4 * b + q);
    end
    wait_sent();
    /*verilator unroll_disable*/
    for (int b = 0; b < NUM_BANKS; b++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < 4; q++)
        wait_granted((target + 1 + (b + q) % 3) % 4, 600 + 4 * b + q);
    end

    obey_rule[target] = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < NUM_BANKS; b++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < 4; q++)
        send(target, OP_ACQUIRE, quad_x_of(b, 40 + 50 * q + b), quad_y_of(b, 40 + 50 * q + b), 15, b, 700 + 4 * b + q);
    end
    wait_sent();
    step(60);

    // releases come in pairs, one for each bank of a slice, so both banks fill the slice buffer together
    storm_start = cycle;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4 * NUM_BANKS; i++) begin
      int b;
      int q;
      b = 2 * (i / 8) + i % 2;
      q = (i / 2) % 4;
      send((target + 1 + (b + q) % 3) % 4, OP_RELEASE, quad_x_of(b, 40 + 50 * q + b), quad_y_of(b, 40 + 50 * q + b),
           15, 0, 600 + 4 * b + q);
    end
    /*verilator unroll_disable*/
    do begin
      step();
      count = 0;
      first_wake = NO_CYCLE;
      foreach (wake_events[i])
        if (wake_events[i].core == target && wake_events[i].cycle > storm_start) begin
          if (count == 0)
            first_wake = wake_events[i].cycle;
          last_wake = wake_events[i].cycle;
          count++;
        end
    end while (count < 4 * 4 * NUM_BANKS && cycle - storm_start < 800);
    $display("wake storm: %0d wakes to core %0d from cycle %0d to %0d", count, target, first_wake, last_wake);

    // one release's wakes leave one slice in pixel order
    /*verilator unroll_disable*/
    for (int b = 0; b < NUM_BANKS; b++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < 4; q++)
        expect_wakes(target, 700 + 4 * b + q, storm_start, 16'h8421, 4, 0, "wake storm");
    end

    /*verilator unroll_disable*/
    for (int b = 0; b < NUM_BANKS; b++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < 4; q++)
        send(target, OP_RELEASE, quad_x_of(b, 40 + 50 * q + b), quad_y_of(b, 40 + 50 * q + b), 15, 0, 700 + 4 * b + q);
    end
    wait_quiet();
    obey_rule[target] = 1;
  endtask

  // releases that each wake four waiters, and releases that own nothing, one slice at a time, so the queue fills
  // with both banks taking from it and the last credits go to releases
  task automatic full_queues();
    /*verilator unroll_disable*/
    for (int q = 0; q < 8; q++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < NUM_BANKS; b++)
        send(0, OP_ACQUIRE, quad_x_of(b, 9 + 29 * q), quad_y_of(b, 9 + 29 * q), 15, q, 8 * b + q);
    end
    wait_sent();
    /*verilator unroll_disable*/
    for (int i = 0; i < 8 * NUM_BANKS; i++)
      wait_granted(0, i);
    obey_rule[1] = 0;
    /*verilator unroll_disable*/
    for (int q = 0; q < 8; q++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < NUM_BANKS; b++)
        send(1, OP_ACQUIRE, quad_x_of(b, 9 + 29 * q), quad_y_of(b, 9 + 29 * q), 15, q, 8 * b + q);
    end
    wait_sent();
    step(100);

    auto_release[1] = 1;
    hold_max = 3;
    /*verilator unroll_disable*/
    for (int s = 0; s < NUM_SLICES; s++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++)
        send(0, OP_RELEASE, quad_x_of(2 * s + k % 2, 9 + 29 * (k / 2)), quad_y_of(2 * s + k % 2, 9 + 29 * (k / 2)), 15, 0,
             8 * (2 * s + k % 2) + k / 2);
      /*verilator unroll_disable*/
      for (int c = 2; c < NUM_CORES; c++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 8; k++)
          send(c, OP_RELEASE, quad_x_of(2 * s + k % 2, 250), quad_y_of(2 * s + k % 2, 250), 15, 0, 1000);
      end
    end
    wait_quiet(4000);
    auto_release[1] = 0;
    obey_rule[1] = 1;
  endtask

  // a full pool reused in turn: 64 pixels with an owner and three waiters fill the 256 entries, and a step hands a
  // pixel on three times and parks the three other cores again, so that each allocation but the last of a step is
  // written at once
  localparam int WALK_SLOTS = 64;
  localparam int WALK_BANKS = 8;

  // one bank of each slice, banks 0 and 1 of a slice in turn
  function automatic int walk_bank(int w);
    return 2 * w + w % 2;
  endfunction

  function automatic int walk_x(int bank, int slot);
    return quad_x_of(bank, 100 + slot / 4);
  endfunction

  function automatic int walk_y(int bank, int slot);
    return quad_y_of(bank, 100 + slot / 4);
  endfunction

  function automatic bit still_waiting(int core, int tag);
    foreach (model.open_records[model.owner_of(core, tag)][j])
      if (model.records[model.open_records[model.owner_of(core, tag)][j]].pending != 0)
        return 1;
    return 0;
  endfunction

  // cores other than the last owner that hold the pixel now, with the last such core
  function automatic int new_owners(int last_owner, int tag, output int core);
    int count;
    count = 0;
    core = -1;
    for (int c = 0; c < NUM_CORES; c++)
      if (c != last_owner && model.open_records[model.owner_of(c, tag)].size() > 0 && !still_waiting(c, tag)) begin
        count++;
        core = c;
      end
    return count;
  endfunction

  task automatic pool_walk();
    int owner [WALK_BANKS][WALK_SLOTS];
    int last_waiters [WALK_BANKS][3];
    int last_parker [WALK_BANKS];
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      obey_rule[c] = 0;
    /*verilator unroll_disable*/
    for (int w = 0; w < WALK_BANKS; w++)
      pool.clear(walk_bank(w));

    // core 0 owns every pixel, and cores 1 to 3 wait for it in turn
    /*verilator unroll_disable*/
    for (int n = 0; n < NUM_CORES; n++) begin
      /*verilator unroll_disable*/
      for (int w = 0; w < WALK_BANKS; w++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < WALK_SLOTS; j++) begin
          owner[w][j] = 0;
          send(n, OP_ACQUIRE, walk_x(walk_bank(w), j), walk_y(walk_bank(w), j), 1 << (j % 4), j, 100 + 100 * w + j);
        end
      end
      if (n == 0) begin
        wait_sent();
        /*verilator unroll_disable*/
        for (int w = 0; w < WALK_BANKS; w++) begin
          /*verilator unroll_disable*/
          for (int j = 0; j < WALK_SLOTS; j++)
            wait_granted(0, 100 + 100 * w + j);
        end
        continue;
      end
      /*verilator unroll_disable*/
      for (int w = 0; w < WALK_BANKS; w++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < WALK_SLOTS; j += 4)
          mark(n, walk_x(walk_bank(w), j), walk_y(walk_bank(w), j));
      end
      settle($sformatf("pool walk, waiters of core %0d", n));
      /*verilator unroll_disable*/
      for (int w = 0; w < WALK_BANKS; w++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < WALK_SLOTS; j++)
          void'(pool.park(walk_x(walk_bank(w), j), walk_y(walk_bank(w), j), j % 4));
      end
    end
    /*verilator unroll_disable*/
    for (int w = 0; w < WALK_BANKS; w++) begin
      last_waiters[w] = '{1, 2, 3};
      check_aim(pool.free_count(walk_bank(w)) == 0, "pool walk",
                $sformatf("bank %0d has %0d free entries once every pixel has three waiters, aimed at none",
                          walk_bank(w), pool.free_count(walk_bank(w))));
    end

    /*verilator unroll_disable*/
    for (int batch = 0; batch < 40; batch++) begin
      bit chosen [WALK_BANKS][WALK_SLOTS];
      /*verilator unroll_disable*/
      for (int w = 0; w < WALK_BANKS; w++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < WALK_SLOTS - 1; j++)
          chosen[w][j] = traffic.chance(20);
        chosen[w][WALK_SLOTS - 1] = 0;
      end

      // the last pixel takes the last entry of each step as its spare, and the next step's park writes it, so a
      // wrong last allocation overwrites a live entry
      /*verilator unroll_disable*/
      for (int w = 0; w < WALK_BANKS; w++)
        send(owner[w][WALK_SLOTS - 1], OP_RELEASE, walk_x(walk_bank(w), WALK_SLOTS - 1),
             walk_y(walk_bank(w), WALK_SLOTS - 1), 8, 0, 163 + 100 * w);
      /*verilator unroll_disable*/
      for (int w = 0; w < WALK_BANKS; w++) begin
        wait_granted(last_waiters[w][0], 163 + 100 * w);
        if (!still_waiting(last_waiters[w][1], 163 + 100 * w) || !still_waiting(last_waiters[w][2], 163 + 100 * w))
          miss($sformatf("pool walk: bank %0d last pixel not handed to its oldest waiter alone", walk_bank(w)));
        void'(pool.pop(walk_x(walk_bank(w), WALK_SLOTS - 1), walk_y(walk_bank(w), WALK_SLOTS - 1), 3));
        last_parker[w] = owner[w][WALK_SLOTS - 1];
        owner[w][WALK_SLOTS - 1] = last_waiters[w][0];
        last_waiters[w] = '{last_waiters[w][1], last_waiters[w][2], last_parker[w]};
      end

      // the pixel goes to exactly one waiter at a time, three times over
      /*verilator unroll_disable*/
      for (int n = 0; n < 3; n++) begin
        /*verilator unroll_disable*/
        for (int w = 0; w < WALK_BANKS; w++) begin
          /*verilator unroll_disable*/
          for (int j = 0; j < WALK_SLOTS; j++)
            if (chosen[w][j])
              send(owner[w][j], OP_RELEASE, walk_x(walk_bank(w), j), walk_y(walk_bank(w), j), 1 << (j % 4), 0,
                   100 + 100 * w + j);
        end
        /*verilator unroll_disable*/
        for (int w = 0; w < WALK_BANKS; w++) begin
          /*verilator unroll_disable*/
          for (int j = 0; j < WALK_SLOTS; j++) begin
            int start;
            int tag;
            int woken;
            int granted;
            if (!chosen[w][j])
              continue;
            start = cycle;
            tag = 100 + 100 * w + j;
            woken = new_owners(owner[w][j], tag, granted);
            /*verilator unroll_disable*/
            while (woken == 0 && cycle - start < 200) begin
              step();
              woken = new_owners(owner[w][j], tag, granted);
            end
            if (woken != 1)
              miss($sformatf("pool walk: bank %0d pixel slot %0d handed to %0d waiters", walk_bank(w), j, woken));
            else begin
              owner[w][j] = granted;
              void'(pool.pop(walk_x(walk_bank(w), j), walk_y(walk_bank(w), j), j % 4));
            end
          end
        end
      end

      // the three other cores park again, in any order, and all of them before the last pixel parks
      /*verilator unroll_disable*/
      for (int w = 0; w < WALK_BANKS; w++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < WALK_SLOTS; j++) begin
          if (!chosen[w][j])
            continue;
          /*verilator unroll_disable*/
          for (int c = 0; c < NUM_CORES; c++)
            if (c != owner[w][j])
              send(c, OP_ACQUIRE, walk_x(walk_bank(w), j), walk_y(walk_bank(w), j), 1 << (j % 4), batch, 100 + 100 * w + j,
                   traffic.below(3));
        end
      end
      /*verilator unroll_disable*/
      for (int w = 0; w < WALK_BANKS; w++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < WALK_SLOTS; j += 4) begin
          bit parked [NUM_CORES];
          parked = '{default: 0};
          /*verilator unroll_disable*/
          for (int i = j; i < j + 4; i++)
            if (chosen[w][i])
              foreach (parked[c])
                parked[c] |= c != owner[w][i];
          foreach (parked[c])
            if (parked[c])
              mark(c, walk_x(walk_bank(w), j), walk_y(walk_bank(w), j));
        end
      end
      settle("pool walk, parks of a step");
      /*verilator unroll_disable*/
      for (int w = 0; w < WALK_BANKS; w++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < WALK_SLOTS; j++)
          if (chosen[w][j])
            repeat (3)
              void'(pool.park(walk_x(walk_bank(w), j), walk_y(walk_bank(w), j), j % 4));
        check_aim(pool.free_count(walk_bank(w)) == 1, "pool walk",
                  $sformatf("bank %0d has %0d free entries before the last pixel parks, aimed at one", walk_bank(w),
                            pool.free_count(walk_bank(w))));
      end

      /*verilator unroll_disable*/
      for (int w = 0; w < WALK_BANKS; w++) begin
        send(last_parker[w], OP_ACQUIRE, walk_x(walk_bank(w), WALK_SLOTS - 1), walk_y(walk_bank(w), WALK_SLOTS - 1), 8,
             batch, 163 + 100 * w);
        mark(last_parker[w], walk_x(walk_bank(w), WALK_SLOTS - 1), walk_y(walk_bank(w), WALK_SLOTS - 1));
      end
      settle("pool walk, last pixel");
      /*verilator unroll_disable*/
      for (int w = 0; w < WALK_BANKS; w++)
        void'(pool.park(walk_x(walk_bank(w), WALK_SLOTS - 1), walk_y(walk_bank(w), WALK_SLOTS - 1), 3));
    end

    set_auto_release(1);
    hold_max = 2;
    /*verilator unroll_disable*/
    for (int w = 0; w < WALK_BANKS; w++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < WALK_SLOTS; j++)
        send(owner[w][j], OP_RELEASE, walk_x(walk_bank(w), j), walk_y(walk_bank(w), j), 1 << (j % 4), 0, 100 + 100 * w + j);
    end
    wait_quiet(4000);
    set_auto_release(0);
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      obey_rule[c] = 1;
  endtask

  // parking acquires on a few quads of every bank, held under each bank's 256 waiter entries by a bound that counts
  // every accepted acquire's pixels as parked until their wakes
  function automatic void churn_request(int core, int quads);
    item_t it;
    int bank;
    int slot;
    int address;
    int x;
    int y;
    int mask;
    int need;
    int tag;
    bank = traffic.below(NUM_BANKS);
    slot = traffic.chance(50) ? traffic.below(3) : traffic.below(quads);
    address = (37 * slot + 5 * bank) % 256;
    x = quad_x_of(bank, address);
    y = quad_y_of(bank, address);
    mask = 1 + traffic.below(15);
    need = 0;
    for (int i = 0; i < 4; i++)
      if (mask[i])
        need += model.waiting[pixel_key(x, y, i)].size() == 0 ? 2 : 1;
    if (model.pool_bound[bank] + pool_planned[bank] + need > 256)
      return;
    tag = free_tag(core, 0, 1024);
    if (tag < 0)
      return;
    it.req = make_request(OP_ACQUIRE, x, y, mask, traffic.below(1024), tag);
    it.not_before = cycle + 1;
    it.parked = 0;
    it.planned = need;
    pool_planned[bank] += need;
    tag_queued[core][tag]++;
    queue_items[core].push_back(it);
  endfunction

  task automatic pool_churn(int cycles, int quads);
    int peak [NUM_BANKS];
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      obey_rule[c] = 0;
    set_auto_release(1);
    hold_max = 40;
    peak = '{default: 0};
    /*verilator unroll_disable*/
    repeat (cycles) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < NUM_CORES; c++)
        if (queue_items[c].size() == 0)
          churn_request(c, quads);
      step();
      /*verilator unroll_disable*/
      for (int b = 0; b < NUM_BANKS; b++)
        if (model.pool_bound[b] > peak[b])
          peak[b] = model.pool_bound[b];
    end
    wait_quiet(6000);
    $display("pool churn: %0d wakes, %0d of them for parked pixels", model.wakes, model.later_wakes);

    // The bound holds the real waiters of a bank in every order, so no bank can run short, and it must come within
    // one acquire's need of the 256 entries. How close the real pool comes is not seen at the ports.
    /*verilator unroll_disable*/
    for (int b = 0; b < NUM_BANKS; b++)
      check_aim(peak[b] >= 256 - 8, "pool churn",
                $sformatf("the waiters accepted for bank %0d could take at most %0d entries, aimed at 248 or more", b, peak[b]));
    set_auto_release(0);
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      obey_rule[c] = 1;
  endtask

  // quads of the directed pool cases, all in one bank
  function automatic int pool_x(int bank, int address);
    return quad_x_of(bank, address % 256);
  endfunction

  function automatic int pool_y(int bank, int address);
    return quad_y_of(bank, address % 256);
  endfunction

  // single entries are freed just below live ones before a new list opens, so a wrong pick of the two lowest free
  // entries lands on a live waiter of quad z. The fill takes entries 0 to hole-1, quad z's waiters the next five or
  // six, and waking its oldest waiter frees hole alone (one list) or hole and hole+2 (two lists).
  function automatic int fill_mask(int f, int fills, int hole);
    return (f == fills - 1 && hole % 8 != 0) ? (1 << (hole % 8 / 2)) - 1 : 15;
  endfunction

  task automatic fill_hole(int bank, int f, int fills, int hole);
    send(1 + f % 3, OP_ACQUIRE, pool_x(bank, 3 + 6 * f), pool_y(bank, 3 + 6 * f), fill_mask(f, fills, hole), f, 800 + f);
    mark(1 + f % 3, pool_x(bank, 3 + 6 * f), pool_y(bank, 3 + 6 * f));
  endtask

  task automatic pool_hole(int bank, int hole, int lists);
    int fills;
    int late;
    int z;
    int n;
    int mask;
    int waiters;
    int accepted;
    int release_cycle;
    int waiter_core [4];
    int freed;
    string freed_text;
    int aimed [2];
    int taken [2];
    fills = (hole + 7) / 8;
    z = fills;
    n = fills + 1;
    mask = lists == 1 ? 1 : 3;
    waiters = lists == 1 ? 4 : 2;
    waiter_core = '{1, 2, 3, 0};
    aimed = '{hole, lists == 1 ? hole + 5 : hole + 2};
    // +aim_fault=pool_hole holds the last fill back until quad z's first waiter has parked, an order that the bank
    // may choose itself, and which moves the hole below the one aimed at
    late = aim_fault == "pool_hole" ? 1 : 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      obey_rule[c] = 0;
    pool.clear(bank);

    /*verilator unroll_disable*/
    for (int q = 0; q <= n; q++)
      send(0, OP_ACQUIRE, pool_x(bank, 3 + 6 * q), pool_y(bank, 3 + 6 * q), 15, q, 700 + q);
    wait_sent();
    /*verilator unroll_disable*/
    for (int q = 0; q <= n; q++)
      wait_granted(0, 700 + q);

    // fill entries 0 to hole-1
    /*verilator unroll_disable*/
    for (int f = 0; f < fills - late; f++)
      fill_hole(bank, f, fills, hole);
    settle("pool hole, fill");
    /*verilator unroll_disable*/
    for (int f = 0; f < fills - late; f++)
      pool.park_mask(pool_x(bank, 3 + 6 * f), pool_y(bank, 3 + 6 * f), fill_mask(f, fills, hole));

    // each waiter of quad z parks before the next one is sent
    /*verilator unroll_disable*/
    for (int i = 0; i < waiters; i++) begin
      send_one(waiter_core[i], OP_ACQUIRE, pool_x(bank, 3 + 6 * z), pool_y(bank, 3 + 6 * z), mask, 40 + i, 850 + i,
               accepted);
      mark(waiter_core[i], pool_x(bank, 3 + 6 * z), pool_y(bank, 3 + 6 * z));
      settle("pool hole, waiter of quad z");
      pool.park_mask(pool_x(bank, 3 + 6 * z), pool_y(bank, 3 + 6 * z), mask);
      if (i == 0 && late > 0) begin
        fill_hole(bank, fills - 1, fills, hole);
        settle("pool hole, late fill");
        pool.park_mask(pool_x(bank, 3 + 6 * (z - 1)), pool_y(bank, 3 + 6 * (z - 1)), fill_mask(z - 1, fills, hole));
      end
    end
    send_one(0, OP_RELEASE, pool_x(bank, 3 + 6 * z), pool_y(bank, 3 + 6 * z), mask, 0, 700 + z, release_cycle);
    expect_wakes(1, 850, release_cycle, lists == 1 ? 16'h0001 : 16'h0021, lists, 40, "pool hole, oldest waiter");
    freed = pool.pop(pool_x(bank, 3 + 6 * z), pool_y(bank, 3 + 6 * z), 0);
    if (lists == 1)
      freed_text = $sformatf("entry %0d", freed);
    else
      freed_text = $sformatf("entries %0d and %0d", freed, pool.pop(pool_x(bank, 3 + 6 * z), pool_y(bank, 3 + 6 * z), 1));

    // the new list and its second waiter
    send_one(1, OP_ACQUIRE, pool_x(bank, 3 + 6 * n), pool_y(bank, 3 + 6 * n), 1, 50, 860, accepted);
    mark(1, pool_x(bank, 3 + 6 * n), pool_y(bank, 3 + 6 * n));
    settle("pool hole, new list");
    taken[0] = pool.park(pool_x(bank, 3 + 6 * n), pool_y(bank, 3 + 6 * n), 0);
    taken[1] = pool.spare_of(pool_x(bank, 3 + 6 * n), pool_y(bank, 3 + 6 * n), 0);
    check_aim(taken[0] == aimed[0] && taken[1] == aimed[1], "pool hole",
              $sformatf("quad z's oldest waiter freed %s of bank %0d, and the new list took %0d and %0d, aimed at %0d and %0d",
                        freed_text, bank, taken[0], taken[1], aimed[0], aimed[1]));
    send_one(2, OP_ACQUIRE, pool_x(bank, 3 + 6 * n), pool_y(bank, 3 + 6 * n), 1, 51, 861, accepted);
    mark(2, pool_x(bank, 3 + 6 * n), pool_y(bank, 3 + 6 * n));
    settle("pool hole, second waiter of the new list");

    // hand every pixel on down its list
    set_auto_release(1);
    hold_max = 2;
    release_cycle = cycle;
    send(1, OP_RELEASE, pool_x(bank, 3 + 6 * z), pool_y(bank, 3 + 6 * z), mask, 0, 850);
    send(0, OP_RELEASE, pool_x(bank, 3 + 6 * z), pool_y(bank, 3 + 6 * z), 15 & ~mask, 0, 700 + z);
    send(0, OP_RELEASE, pool_x(bank, 3 + 6 * n), pool_y(bank, 3 + 6 * n), 15, 0, 700 + n);
    /*verilator unroll_disable*/
    for (int i = 1; i < waiters; i++)
      expect_wakes(waiter_core[i], 850 + i, release_cycle, lists == 1 ? 16'h0001 : 16'h0021, lists, 60,
                   "pool hole, later waiters");
    expect_wakes(1, 860, release_cycle, 16'h0001, 1, 60, "pool hole, new list");
    expect_wakes(2, 861, release_cycle, 16'h0001, 1, 60, "pool hole, second waiter of the new list");
    /*verilator unroll_disable*/
    for (int f = 0; f < fills; f++)
      send(0, OP_RELEASE, pool_x(bank, 3 + 6 * f), pool_y(bank, 3 + 6 * f), 15, 0, 700 + f);
    wait_quiet(4000);
    set_auto_release(0);
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_CORES; c++)
      obey_rule[c] = 1;
  endtask

  // every round fills the pool with 128 single waiters, parked in order so that the odd entries are the spares,
  // and then one more waiter joins the last list. An entry that an earlier round failed to return at the end of a
  // list leaves that last list a spare in use elsewhere, which the joining waiter overwrites.
  task automatic pool_full(int bank, int rounds);
    int accepted;
    int release_cycle;
    /*verilator unroll_disable*/
    for (int r = 0; r < rounds; r++) begin
      pool.clear(bank);
      /*verilator unroll_disable*/
      for (int q = 0; q < 32; q++)
        send(0, OP_ACQUIRE, pool_x(bank, 5 + 7 * q), pool_y(bank, 5 + 7 * q), 15, r, 700 + q);
      wait_sent();
      /*verilator unroll_disable*/
      for (int q = 0; q < 32; q++)
        wait_granted(0, 700 + q);

      // the last list opens after the other 31 have parked, so that its spare is entry 255
      /*verilator unroll_disable*/
      for (int q = 0; q < 32; q++) begin
        if (q == 31) begin
          settle("full pool");
          /*verilator unroll_disable*/
          for (int p = 0; p < 31; p++)
            pool.park_mask(pool_x(bank, 5 + 7 * p), pool_y(bank, 5 + 7 * p), 15);
        end
        send_one(q % 4, OP_ACQUIRE, pool_x(bank, 5 + 7 * q), pool_y(bank, 5 + 7 * q), 15, q, 800 + q, accepted);
        mark(q % 4, pool_x(bank, 5 + 7 * q), pool_y(bank, 5 + 7 * q));
        step(10);
      end
      settle("full pool, last list");
      pool.park_mask(pool_x(bank, 222), pool_y(bank, 222), 15);
      check_aim(pool.free_count(bank) == 0 && pool.spare_of(pool_x(bank, 222), pool_y(bank, 222), 3) == 255, "full pool",
                $sformatf("bank %0d has %0d free entries and the last list's spare at %0d, aimed at none and 255", bank,
                          pool.free_count(bank), pool.spare_of(pool_x(bank, 222), pool_y(bank, 222), 3)));

      // handing quad 13 over completes its waiter's acquire and frees eight entries
      send_one(0, OP_RELEASE, pool_x(bank, 96), pool_y(bank, 96), 15, 0, 713, release_cycle);
      expect_wakes(1, 813, release_cycle, 16'h8421, 4, 60, "full pool, quad handed over");
      send_one(1, OP_ACQUIRE, pool_x(bank, 222), pool_y(bank, 222), 8, 99, 850, accepted);
      mark(1, pool_x(bank, 222), pool_y(bank, 222));
      settle("full pool, joining waiter");

      set_auto_release(1);
      hold_max = 2;
      send(1, OP_RELEASE, pool_x(bank, 96), pool_y(bank, 96), 15, 0, 813);
      /*verilator unroll_disable*/
      for (int q = 0; q < 32; q++)
        if (q != 13)
          send(0, OP_RELEASE, pool_x(bank, 5 + 7 * q), pool_y(bank, 5 + 7 * q), 15, 0, 700 + q);
      wait_quiet(3000);
      set_auto_release(0);
    end
  endtask

  // two pool shorts in a row, with held acquires that differ in core, quad, tag and warp: the fillers take all 256
  // entries, and each held acquire needs the eight that one release of the owner frees
  task automatic pool_short_twice(int bank);
    int accepted;
    int release_cycle;
    int held_address [2];
    int held_core [2];
    held_address = '{160, 165};
    held_core = '{3, 2};
    obey_rule[1] = 0;
    obey_rule[2] = 0;
    obey_rule[3] = 0;

    /*verilator unroll_disable*/
    for (int q = 0; q < 32; q++)
      send(0, OP_ACQUIRE, pool_x(bank, 4 * q + 2), pool_y(bank, 4 * q + 2), 15, q, 700 + q);
    /*verilator unroll_disable*/
    for (int h = 0; h < 2; h++)
      send(0, OP_ACQUIRE, pool_x(bank, held_address[h]), pool_y(bank, held_address[h]), 15, h, 740 + h);
    wait_sent();
    /*verilator unroll_disable*/
    for (int q = 0; q < 32; q++)
      wait_granted(0, 700 + q);
    wait_granted(0, 740);
    wait_granted(0, 741);
    /*verilator unroll_disable*/
    for (int q = 0; q < 32; q++) begin
      send(1 + q % 2, OP_ACQUIRE, pool_x(bank, 4 * q + 2), pool_y(bank, 4 * q + 2), 15, q, 800 + q);
      mark(1 + q % 2, pool_x(bank, 4 * q + 2), pool_y(bank, 4 * q + 2));
    end
    settle("two pool shorts, fill");
    pool.clear(bank);
    /*verilator unroll_disable*/
    for (int q = 0; q < 32; q++)
      pool.park_mask(pool_x(bank, 4 * q + 2), pool_y(bank, 4 * q + 2), 15);

    // each held acquire waits for one release of the owner, then parks all four pixels, which a release of its own
    // port to its quad can pass only after that
    /*verilator unroll_disable*/
    for (int h = 0; h < 2; h++) begin
      int need;
      need = park_need(held_core[h], 870 + h, pool_x(bank, held_address[h]), pool_y(bank, held_address[h]), 15);
      check_aim(pool.free_count(bank) < need, "two pool shorts",
                $sformatf("bank %0d has %0d free entries for held acquire %0d, which needs %0d", bank,
                          pool.free_count(bank), h, need));
      send_one(held_core[h], OP_ACQUIRE, pool_x(bank, held_address[h]), pool_y(bank, held_address[h]), 15, 300 + 11 * h,
               870 + h, accepted);
      wait_pool_short(bank, 400);
      axi_expect(ADDR_POOL_SHORT_BANKS, pool_short_expected, $sformatf("held acquire %0d of bank %0d", h, bank));
      send_one(0, OP_RELEASE, pool_x(bank, 4 * h + 2), pool_y(bank, 4 * h + 2), 15, 0, 700 + h, release_cycle);
      expect_wakes(1 + h, 800 + h, release_cycle, 16'h8421, 4, 60, "owner's release under a short pool");
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++)
        void'(pool.pop(pool_x(bank, 4 * h + 2), pool_y(bank, 4 * h + 2), i));
      mark(held_core[h], pool_x(bank, held_address[h]), pool_y(bank, held_address[h]));
      settle("two pool shorts, held acquire parked");
      pool.park_mask(pool_x(bank, held_address[h]), pool_y(bank, held_address[h]), 15);
      axi_write(ADDR_STATUS, 32'h1);
      status_expected = 0;
      pool_short_expected = 0;
    end

    // each held acquire was performed once, with its own fields
    set_auto_release(1);
    hold_max = 2;
    /*verilator unroll_disable*/
    for (int h = 0; h < 2; h++) begin
      send_one(0, OP_RELEASE, pool_x(bank, held_address[h]), pool_y(bank, held_address[h]), 15, 0, 740 + h, release_cycle);
      expect_wakes(held_core[h], 870 + h, release_cycle, 16'h8421, 4, 60, "held acquire after its owner's release");
    end
    send(1, OP_RELEASE, pool_x(bank, 2), pool_y(bank, 2), 15, 0, 800);
    send(2, OP_RELEASE, pool_x(bank, 6), pool_y(bank, 6), 15, 0, 801);
    /*verilator unroll_disable*/
    for (int q = 2; q < 32; q++)
      send(0, OP_RELEASE, pool_x(bank, 4 * q + 2), pool_y(bank, 4 * q + 2), 15, 0, 700 + q);
    wait_quiet(4000);
    set_auto_release(0);
    obey_rule[1] = 1;
    obey_rule[2] = 1;
    obey_rule[3] = 1;
    check_registers($sformatf("after two pool shorts in bank %0d", bank));
  endtask

  // a held word never delays the words one address bit away, which must bypass and be granted in 8 cycles
  task automatic separate_words();
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      int base;
      int first_tag;
      base = round == 0 ? 0 : 255;
      first_tag = 300 + 200 * round;
      /*verilator unroll_disable*/
      for (int b = 0; b < NUM_BANKS; b++)
        send(0, OP_ACQUIRE, quad_x_of(b, base), quad_y_of(b, base), 15, b, 200 + 16 * round + b);
      wait_sent();
      /*verilator unroll_disable*/
      for (int b = 0; b < NUM_BANKS; b++)
        wait_granted(0, 200 + 16 * round + b);
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) begin
        /*verilator unroll_disable*/
        for (int b = 0; b < NUM_BANKS; b++)
          send(1, OP_ACQUIRE, quad_x_of(b, base ^ (1 << k)), quad_y_of(b, base ^ (1 << k)), 15, k, first_tag + 16 * k + b);
      end
      wait_sent();
      step(12);
      check_bypass_grants(first_tag, 8 * NUM_BANKS);
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) begin
        /*verilator unroll_disable*/
        for (int b = 0; b < NUM_BANKS; b++)
          send(1, OP_RELEASE, quad_x_of(b, base ^ (1 << k)), quad_y_of(b, base ^ (1 << k)), 15, 0, first_tag + 16 * k + b);
      end
      /*verilator unroll_disable*/
      for (int b = 0; b < NUM_BANKS; b++)
        send(0, OP_RELEASE, quad_x_of(b, base), quad_y_of(b, base), 15, 0, 200 + 16 * round + b);
      wait_quiet();
    end
  endtask

  initial begin
    step(1);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "same_quad": run_same_quad();
      "hot_bank": run_hot_bank();
      "main_reset": run_main_reset();
      "axi_reset": run_axi_reset();
      "axi_phase": run_axi_phase();
      "errors": run_errors();
      "bypass": run_bypass();
      "arbitration": run_arbitration();
      "origin_move": run_origin_move();
      default: miss($sformatf("unknown test '%s'", test_name));
    endcase
    if (lost_requests > 0)
      $display("%0d requests were taken in the cycles before a main reset acted", lost_requests);
    finish_run();
  end

endmodule
