module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import plu_pkg::*;

  localparam real PERIOD = 1.25;
  localparam int MAX_REPORTS = 20;

  // Outputs are judged from cycle 5, because the main reset acts in the top at
  // most 3 cycles after the pins fall and in the slices one cycle later, and the
  // AXI slave acts at the AXI edge that follows.
  int hold_cycles = 16;
  int after_cycles = 400;
  int judge_from = 5;
  string skip_reset = "";

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic axi_phase = 1'b0;

  logic [NUM_CORES-1:0] req_valid = '0;
  logic [NUM_CORES-1:0] req_ready;
  logic [REQUEST_WIDTH-1:0] req_data [NUM_CORES];
  logic [NUM_CORES-1:0] wake_valid;
  logic [WAKE_WIDTH-1:0] wake_data [NUM_CORES];

  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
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
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'h0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // control outputs of the top and of every slice, one name a bit
  typedef struct {
    string name;
    logic value;
  } signal_t;

  function automatic void collect(ref signal_t signals[$]);
    signals.delete();
    for (int core = 0; core < NUM_CORES; core++) begin
      signals.push_back('{$sformatf("req%0d_ready", core), req_ready[core]});
      signals.push_back('{$sformatf("wake%0d_valid", core), wake_valid[core]});
    end
    signals.push_back('{"s_axi_awready", s_axi_awready});
    signals.push_back('{"s_axi_wready", s_axi_wready});
    signals.push_back('{"s_axi_arready", s_axi_arready});
    signals.push_back('{"s_axi_bvalid", s_axi_bvalid});
    signals.push_back('{"s_axi_rvalid", s_axi_rvalid});
    for (int index = 0; index < NUM_SLICES; index++) begin
      signals.push_back('{$sformatf("u_slice%0d.req_credit", index), dut.req_credit[index]});
      signals.push_back('{$sformatf("u_slice%0d.wake_valid", index), dut.slice_wake_valid[index]});
      for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
        signals.push_back('{$sformatf("u_slice%0d.evt_nonowner[%0d]", index, bank),
                            dut.nonowner_event[index][bank]});
        signals.push_back('{$sformatf("u_slice%0d.evt_pool_short[%0d]", index, bank),
                            dut.pool_short_event[index][bank]});
      end
    end
  endfunction

  int cycle = 0;
  int rise_cycle = -1;
  int ready_cycle = -1;
  int unknown_count = 0;
  int first_unknown = -1;
  signal_t signals[$];

  // Both pins fall together at power-up. axi_phase alternates from the first
  // cycle, as the cluster drives it, so it rises while the AXI reset is held.
  initial begin
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("after_cycles=%d", after_cycles));
    void'($value$plusargs("judge_from=%d", judge_from));
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset == "rst_n") begin
      rst_n = 1'b1;
    end
    if (skip_reset == "axi_rst_n") begin
      axi_rst_n = 1'b1;
    end

    forever begin
      @(posedge clk);
      cycle++;
      #(PERIOD / 8.0);
      axi_phase = ~axi_phase;
      if (cycle == hold_cycles) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        rise_cycle = cycle;
      end

      @(negedge clk);
      if (cycle >= judge_from) begin
        collect(signals);
        foreach (signals[index]) begin
          if ($isunknown(signals[index].value)) begin
            unknown_count++;
            if (first_unknown < 0) begin
              first_unknown = cycle;
            end
            if (unknown_count <= MAX_REPORTS) begin
              $error("cycle %0d: %s is %b", cycle, signals[index].name, signals[index].value);
            end
          end
        end
      end
      if (ready_cycle < 0 && rise_cycle >= 0 && req_ready === '1) begin
        ready_cycle = cycle;
        $display("request ports ready in cycle %0d, %0d cycles after the pins rose", cycle, cycle - rise_cycle);
      end
      if (rise_cycle >= 0 && cycle >= rise_cycle + after_cycles) begin
        break;
      end
    end

    $display("judged %0d signals from cycle %0d to %0d", signals.size(), judge_from, cycle);
    if (unknown_count > 0) begin
      $fatal(1, "FAIL %0d unknown control values, the first in cycle %0d", unknown_count, first_unknown);
    end
    if (ready_cycle < 0) begin
      $fatal(1, "FAIL request ports never became ready");
    end
    $display("PASS no control output unknown after reset");
    $finish;
  end

endmodule
