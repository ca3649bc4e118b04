module yuma_plu
  import plu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic axi_phase,

  input  logic req0_valid,
  output logic req0_ready,
  input  logic [REQUEST_WIDTH-1:0] req0_data,
  output logic wake0_valid,
  output logic [WAKE_WIDTH-1:0] wake0_data,

  input  logic req1_valid,
  output logic req1_ready,
  input  logic [REQUEST_WIDTH-1:0] req1_data,
  output logic wake1_valid,
  output logic [WAKE_WIDTH-1:0] wake1_data,

  input  logic req2_valid,
  output logic req2_ready,
  input  logic [REQUEST_WIDTH-1:0] req2_data,
  output logic wake2_valid,
  output logic [WAKE_WIDTH-1:0] wake2_data,

  input  logic req3_valid,
  output logic req3_ready,
  input  logic [REQUEST_WIDTH-1:0] req3_data,
  output logic wake3_valid,
  output logic [WAKE_WIDTH-1:0] wake3_data,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic axi_clk;
  logic axi_edge;
  logic phase_mismatch;
  logic main_reset;
  logic main_reset_next;
  logic axi_reset;
  logic axi_reset_next;
  logic [NUM_SLICES-1:0] slice_rst_n;

  logic [COORD_WIDTH-1:0] origin_x;
  logic [COORD_WIDTH-1:0] origin_y;
  logic ports_open;

  logic [NUM_CORES-1:0] req_valid;
  logic [NUM_CORES-1:0] req_ready;
  request_t [NUM_CORES-1:0] req_data;
  logic [NUM_CORES-1:0] offer_valid;
  logic [NUM_CORES-1:0][SLICE_WIDTH-1:0] offer_slice;
  slice_request_t [NUM_CORES-1:0] offer_data;
  logic [NUM_CORES-1:0] offer_taken;
  logic [NUM_CORES-1:0] illegal_event;
  logic [NUM_CORES-1:0] miss_event;

  logic [NUM_SLICES-1:0] link_valid;
  slice_request_t [NUM_SLICES-1:0] link_data;
  logic [NUM_SLICES-1:0] req_credit;
  logic [NUM_SLICES-1:0] slice_wake_valid;
  slice_wake_t [NUM_SLICES-1:0] slice_wake_data;
  logic [NUM_SLICES-1:0] wake_credit;
  logic [NUM_SLICES-1:0][BANKS_PER_SLICE-1:0] nonowner_event;
  logic [NUM_SLICES-1:0][BANKS_PER_SLICE-1:0] pool_short_event;

  logic [NUM_CORES-1:0] wake_valid;
  wake_t [NUM_CORES-1:0] wake_data;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // core ports
  assign req_valid[0] = req0_valid;
  assign req_data[0] = req0_data;
  assign req0_ready = req_ready[0];
  assign wake0_valid = wake_valid[0];
  assign wake0_data = wake_data[0];

  assign req_valid[1] = req1_valid;
  assign req_data[1] = req1_data;
  assign req1_ready = req_ready[1];
  assign wake1_valid = wake_valid[1];
  assign wake1_data = wake_data[1];

  assign req_valid[2] = req2_valid;
  assign req_data[2] = req2_data;
  assign req2_ready = req_ready[2];
  assign wake2_valid = wake_valid[2];
  assign wake2_data = wake_data[2];

  assign req_valid[3] = req3_valid;
  assign req_data[3] = req3_data;
  assign req3_ready = req_ready[3];
  assign wake3_valid = wake_valid[3];
  assign wake3_data = wake_data[3];

  plu_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_phase(axi_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .axi_clk(axi_clk),
    .axi_edge(axi_edge),
    .phase_mismatch(phase_mismatch),
    .main_reset(main_reset),
    .main_reset_next(main_reset_next),
    .axi_reset(axi_reset),
    .axi_reset_next(axi_reset_next),
    .slice_rst_n(slice_rst_n)
  );

  plu_port u_port0 (
    .clk(clk),
    .reset(main_reset),
    .enable(ports_open),
    .core(CORE_WIDTH'(0)),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_data(req_data[0]),
    .offer_valid(offer_valid[0]),
    .offer_slice(offer_slice[0]),
    .offer_data(offer_data[0]),
    .offer_taken(offer_taken[0]),
    .illegal_event(illegal_event[0]),
    .miss_event(miss_event[0])
  );

  plu_port u_port1 (
    .clk(clk),
    .reset(main_reset),
    .enable(ports_open),
    .core(CORE_WIDTH'(1)),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_data(req_data[1]),
    .offer_valid(offer_valid[1]),
    .offer_slice(offer_slice[1]),
    .offer_data(offer_data[1]),
    .offer_taken(offer_taken[1]),
    .illegal_event(illegal_event[1]),
    .miss_event(miss_event[1])
  );

  plu_port u_port2 (
    .clk(clk),
    .reset(main_reset),
    .enable(ports_open),
    .core(CORE_WIDTH'(2)),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_data(req_data[2]),
    .offer_valid(offer_valid[2]),
    .offer_slice(offer_slice[2]),
    .offer_data(offer_data[2]),
    .offer_taken(offer_taken[2]),
    .illegal_event(illegal_event[2]),
    .miss_event(miss_event[2])
  );

  plu_port u_port3 (
    .clk(clk),
    .reset(main_reset),
    .enable(ports_open),
    .core(CORE_WIDTH'(3)),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_data(req_data[3]),
    .offer_valid(offer_valid[3]),
    .offer_slice(offer_slice[3]),
    .offer_data(offer_data[3]),
    .offer_taken(offer_taken[3]),
    .illegal_event(illegal_event[3]),
    .miss_event(miss_event[3])
  );

  plu_req_xbar u_req_xbar (
    .clk(clk),
    .reset(main_reset),
    .offer_valid(offer_valid),
    .offer_slice(offer_slice),
    .offer_data(offer_data),
    .offer_taken(offer_taken),
    .link_valid(link_valid),
    .link_data(link_data),
    .req_credit(req_credit),
    .ports_open(ports_open)
  );

  plu_wake_xbar u_wake_xbar (
    .clk(clk),
    .reset(main_reset),
    .slice_wake_valid(slice_wake_valid),
    .slice_wake_data(slice_wake_data),
    .wake_credit(wake_credit),
    .wake_valid(wake_valid),
    .wake_data(wake_data)
  );

  plu_axi u_axi (
    .clk(clk),
    .axi_clk(axi_clk),
    .main_reset(main_reset),
    .main_reset_next(main_reset_next),
    .axi_reset(axi_reset),
    .axi_reset_next(axi_reset_next),
    .axi_edge(axi_edge),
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
    .origin_x(origin_x),
    .origin_y(origin_y),
    .illegal_event(illegal_event),
    .miss_event(miss_event),
    .nonowner_event(nonowner_event),
    .pool_short_event(pool_short_event),
    .phase_mismatch(phase_mismatch)
  );

  // slices

  plu_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .req_valid(link_valid[0]),
    .req_data(link_data[0]),
    .req_credit(req_credit[0]),
    .wake_valid(slice_wake_valid[0]),
    .wake_data(slice_wake_data[0]),
    .wake_credit(wake_credit[0]),
    .evt_nonowner(nonowner_event[0]),
    .evt_pool_short(pool_short_event[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out()
  );

  plu_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .req_valid(link_valid[1]),
    .req_data(link_data[1]),
    .req_credit(req_credit[1]),
    .wake_valid(slice_wake_valid[1]),
    .wake_data(slice_wake_data[1]),
    .wake_credit(wake_credit[1]),
    .evt_nonowner(nonowner_event[1]),
    .evt_pool_short(pool_short_event[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out()
  );

  plu_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .req_valid(link_valid[2]),
    .req_data(link_data[2]),
    .req_credit(req_credit[2]),
    .wake_valid(slice_wake_valid[2]),
    .wake_data(slice_wake_data[2]),
    .wake_credit(wake_credit[2]),
    .evt_nonowner(nonowner_event[2]),
    .evt_pool_short(pool_short_event[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out()
  );

  plu_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .req_valid(link_valid[3]),
    .req_data(link_data[3]),
    .req_credit(req_credit[3]),
    .wake_valid(slice_wake_valid[3]),
    .wake_data(slice_wake_data[3]),
    .wake_credit(wake_credit[3]),
    .evt_nonowner(nonowner_event[3]),
    .evt_pool_short(pool_short_event[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out()
  );

  plu_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .req_valid(link_valid[4]),
    .req_data(link_data[4]),
    .req_credit(req_credit[4]),
    .wake_valid(slice_wake_valid[4]),
    .wake_data(slice_wake_data[4]),
    .wake_credit(wake_credit[4]),
    .evt_nonowner(nonowner_event[4]),
    .evt_pool_short(pool_short_event[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out()
  );

  plu_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .req_valid(link_valid[5]),
    .req_data(link_data[5]),
    .req_credit(req_credit[5]),
    .wake_valid(slice_wake_valid[5]),
    .wake_data(slice_wake_data[5]),
    .wake_credit(wake_credit[5]),
    .evt_nonowner(nonowner_event[5]),
    .evt_pool_short(pool_short_event[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out()
  );

  plu_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .req_valid(link_valid[6]),
    .req_data(link_data[6]),
    .req_credit(req_credit[6]),
    .wake_valid(slice_wake_valid[6]),
    .wake_data(slice_wake_data[6]),
    .wake_credit(wake_credit[6]),
    .evt_nonowner(nonowner_event[6]),
    .evt_pool_short(pool_short_event[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out()
  );

  plu_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .req_valid(link_valid[7]),
    .req_data(link_data[7]),
    .req_credit(req_credit[7]),
    .wake_valid(slice_wake_valid[7]),
    .wake_data(slice_wake_data[7]),
    .wake_credit(wake_credit[7]),
    .evt_nonowner(nonowner_event[7]),
    .evt_pool_short(pool_short_event[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out()
  );

endmodule
