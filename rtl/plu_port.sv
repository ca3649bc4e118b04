module plu_port
  import plu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic [CORE_WIDTH-1:0] core,
  input  logic [COORD_WIDTH-1:0] origin_x,
  input  logic [COORD_WIDTH-1:0] origin_y,

  input  logic req_valid,
  output logic req_ready,
  input  request_t req_data,

  output logic offer_valid,
  output logic [SLICE_WIDTH-1:0] offer_slice,
  output slice_request_t offer_data,
  input  logic offer_taken,

  output logic illegal_event,
  output logic miss_event
);

  // slice and op check ahead of the skid register, to shorten the path through the crossbar
  logic [OFFSET_WIDTH-1:0] in_x;
  logic [OFFSET_WIDTH-1:0] in_y;
  logic [SLICE_WIDTH-1:0] in_slice;
  logic in_legal;

  assign in_x = req_data.quad_x[OFFSET_WIDTH-1:0];
  assign in_y = req_data.quad_y[OFFSET_WIDTH-1:0];
  assign in_slice[0] = in_x[0] ^ in_y[1] ^ in_y[4];
  assign in_slice[1] = in_x[1] ^ in_y[0] ^ in_x[4];
  assign in_slice[2] = in_y[1] ^ in_x[2] ^ in_y[2] ^ in_x[5] ^ in_y[5];
  assign in_legal = (req_data.op == OP_ACQUIRE) || (req_data.op == OP_RELEASE);

  // skid buffer
  logic ready;
  logic head_valid;
  request_t head;
  logic [SLICE_WIDTH-1:0] head_slice;
  logic head_legal;
  logic spare_valid;
  request_t spare;
  logic [SLICE_WIDTH-1:0] spare_slice;
  logic spare_legal;

  logic accept;
  logic pop;
  logic head_free;

  assign req_ready = ready;
  assign accept = req_valid & req_ready;
  assign pop = head_valid & (offer_taken | ~head_legal);
  assign head_free = ~head_valid | pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready <= enable & (head_free | ~(spare_valid | accept));
      if (head_free) begin
        head_valid <= spare_valid | accept;
        spare_valid <= 1'b0;
      end else if (accept) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      head <= spare;
      head_slice <= spare_slice;
      head_legal <= spare_legal;
    end else if (head_free) begin
      head <= req_data;
      head_slice <= in_slice;
      head_legal <= in_legal;
    end
    if (!head_free && ready) begin
      spare <= req_data;
      spare_slice <= in_slice;
      spare_legal <= in_legal;
    end
  end

  // bank and word
  logic [OFFSET_WIDTH-1:0] ox;
  logic [OFFSET_WIDTH-1:0] oy;

  assign ox = head.quad_x[OFFSET_WIDTH-1:0];
  assign oy = head.quad_y[OFFSET_WIDTH-1:0];

  assign offer_valid = head_valid & head_legal;
  assign offer_slice = head_slice;
  assign offer_data.acquire = head.op == OP_ACQUIRE;
  assign offer_data.bank = oy[0] ^ ox[3] ^ oy[3];
  assign offer_data.address = {oy[5:2], ox[5:2]};
  assign offer_data.mask = head.mask;
  assign offer_data.core = core;
  assign offer_data.warp = head.warp;
  assign offer_data.tag = head.tag;

  // region check
  logic [COORD_WIDTH-1:0] distance_x;
  logic [COORD_WIDTH-1:0] distance_y;
  logic outside;

  assign distance_x = head.quad_x - origin_x;
  assign distance_y = head.quad_y - origin_y;
  assign outside = |{distance_x[COORD_WIDTH-1:OFFSET_WIDTH], distance_y[COORD_WIDTH-1:OFFSET_WIDTH]};

  always_ff @(posedge clk) begin
    if (reset) begin
      illegal_event <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      illegal_event <= pop & ~head_legal;
      miss_event <= pop & head_legal & outside;
    end
  end

  // ready falls before the spare fills
`ifndef SYNTHESIS
  // A random start is no state of the design, and the reset registers can
  // glitch while they fill, so the rules hold once a reset has lasted three
  // cycles.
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

  skid_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) accept |-> !spare_valid);
`endif

endmodule
