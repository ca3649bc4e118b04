module saturation_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import plu_pkg::*;
  import plu_tb_pkg::*;

  localparam real PERIOD = 1.25;
  localparam int MAX_CYCLES = 20000;
  localparam logic [31:0] FULL = 32'hFFFF_FFFF;
  localparam int COUNTERS = 3;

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
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int core = 0; core < NUM_CORES; core++) begin
      req_data[core] = '0;
    end
  end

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // counters
  typedef struct {
    string name;
    logic [11:0] address;
  } counter_t;

  counter_t counters [COUNTERS];
  logic [31:0] expected [COUNTERS];

  initial begin
    counters[0] = '{"ILLEGAL_OPS", ADDR_ILLEGAL_OPS};
    counters[1] = '{"NONOWNER_RELEASES", ADDR_NONOWNER_RELEASES};
    counters[2] = '{"REGION_MISSES", ADDR_REGION_MISSES};
  end

  // Software can't preset a counter, because any write clears it, so each count register is loaded by a deposit on
  // its hierarchical name. The force is released in the same cycle, and the register keeps the value until its next
  // clock edge adds to it.
  logic [31:0] deposit_value;

  task automatic deposit(int counter, logic [31:0] value);
    deposit_value = value;
    case (counter)
      0: force dut.u_axi.illegal_ops = deposit_value;
      1: force dut.u_axi.nonowner_releases = deposit_value;
      2: force dut.u_axi.region_misses = deposit_value;
      default: miss($sformatf("no count register for counter %0d", counter));
    endcase
    #(PERIOD / 8.0);
    case (counter)
      0: release dut.u_axi.illegal_ops;
      1: release dut.u_axi.nonowner_releases;
      2: release dut.u_axi.region_misses;
      default: ;
    endcase
  endtask

  // cycle engine
  // Every step ends at a falling edge. axi_phase alternates from power-up, so it rises while the AXI reset is
  // held and the edge closing each cycle in which it is high is an AXI edge.
  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge clk);
      cycle++;
      axi_phase = ~axi_phase;
      if (cycle >= MAX_CYCLES) begin
        miss($sformatf("watchdog: %0d cycles", MAX_CYCLES));
        finish_run();
      end
    end
  endtask

  function automatic void finish_run();
    $display("saturation bench ended in cycle %0d", cycle);
    if (miss_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d misses", miss_count);
    end
    $finish;
  endfunction

  // axi master
  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int start;
    address_done = 0;
    data_done = 0;
    start = cycle;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    forever begin
      if (axi_phase && s_axi_bvalid) begin
        response = s_axi_bresp;
        step();
        s_axi_bready = 1'b0;
        return;
      end
      if (axi_phase && s_axi_awready) begin
        address_done = 1;
      end
      if (axi_phase && s_axi_wready) begin
        data_done = 1;
      end
      step();
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (cycle - start > 100) begin
        miss($sformatf("AXI write to %h got no response", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        response = 2'bxx;
        return;
      end
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    int start;
    address_done = 0;
    start = cycle;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      if (axi_phase && s_axi_rvalid) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        step();
        s_axi_rready = 1'b0;
        return;
      end
      if (axi_phase && s_axi_arready) begin
        address_done = 1;
      end
      step();
      if (address_done) begin
        s_axi_arvalid = 1'b0;
      end
      if (cycle - start > 100) begin
        miss($sformatf("AXI read of %h got no response", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
  endtask

  task automatic expect_count(int counter, logic [31:0] value, string when);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(counters[counter].address, data, response);
    if (response !== RESP_OKAY) begin
      miss($sformatf("%s read answered %b %s", counters[counter].name, response, when));
    end
    if (data !== value) begin
      miss($sformatf("%s reads %h %s, expected %h", counters[counter].name, data, when, value));
    end
  endtask

  task automatic clear_count(int counter);
    logic [1:0] response;
    axi_write(counters[counter].address, FULL, response);
    if (response !== RESP_OKAY) begin
      miss($sformatf("%s write answered %b", counters[counter].name, response));
    end
  endtask

  // request ports
  // The requests of one round are presented together, one a port, and every one is held until it is taken.
  task automatic send_round(request_t requests [NUM_CORES]);
    int start;
    start = cycle;
    for (int core = 0; core < NUM_CORES; core++) begin
      req_data[core] = requests[core];
    end
    req_valid = '1;
    while (req_valid != '0) begin
      logic [NUM_CORES-1:0] taken;
      taken = req_valid & req_ready;
      step();
      req_valid &= ~taken;
      if (cycle - start > 500) begin
        miss($sformatf("requests not taken within 500 cycles (valid %b)", req_valid));
        req_valid = '0;
      end
    end
  endtask

  function automatic int quad_x(int bank, int address);
    return quad_at(bank, address) % 64;
  endfunction

  function automatic int quad_y(int bank, int address);
    return quad_at(bank, address) / 64;
  endfunction

  // one event of the counter on every port, in one cycle when the ports are ready
  task automatic events(int counter, int rounds);
    request_t requests [NUM_CORES];
    repeat (rounds) begin
      for (int core = 0; core < NUM_CORES; core++) begin
        case (counter)
          // illegal op codes, never checked against the region
          0: requests[core] = make_request(core % 2 == 0 ? 2'b00 : 2'b11, 0, 0, 15, core, core);
          // releases of tag 1000, which owns nothing, one slice a port
          1: requests[core] = make_request(OP_RELEASE, quad_x(4 * core, 9), quad_y(4 * core, 9), 1, 0, 1000);
          // releases with mask 0 outside the region, which change nothing else
          default: requests[core] = make_request(OP_RELEASE, 100 + core, 70, 0, 0, 1000);
        endcase
      end
      send_round(requests);
    end
    step(30);
  endtask

  // Four events a round: the first round ends 2 below saturation, and the second crosses it within one cycle
  // when the four events arrive together.
  task automatic saturate(int counter);
    logic [31:0] start_value;
    int misses_before;
    misses_before = miss_count;
    start_value = FULL - 6;
    deposit(counter, start_value);
    step(2);
    expect_count(counter, start_value, "after the deposit");

    events(counter, 1);
    expect_count(counter, FULL - 2, "two below saturation");
    events(counter, 1);
    expect_count(counter, FULL, "at saturation");
    events(counter, 3);
    expect_count(counter, FULL, "past saturation");

    clear_count(counter);
    expect_count(counter, 0, "after a clear at saturation");
    events(counter, 1);
    expect_count(counter, 4, "counting again after the clear");
    expected[counter] = 4;

    for (int other = 0; other < COUNTERS; other++) begin
      expect_count(other, expected[other], $sformatf("once %s has saturated", counters[counter].name));
    end
    if (miss_count == misses_before) begin
      $display("%s loaded with %h, held at %h past saturation, counted again after its clear",
               counters[counter].name, start_value, FULL);
    end
  endtask

  initial begin
    step(16);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (req_ready !== '1) begin
      step();
    end
    step(4);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expected[counter] = 0;
      expect_count(counter, 0, "after reset");
    end

    for (int counter = 0; counter < COUNTERS; counter++) begin
      saturate(counter);
    end
    finish_run();
  end

endmodule
