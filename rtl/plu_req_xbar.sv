module plu_req_xbar
  import plu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [NUM_CORES-1:0] offer_valid,
  input  logic [NUM_CORES-1:0][SLICE_WIDTH-1:0] offer_slice,
  input  slice_request_t [NUM_CORES-1:0] offer_data,
  output logic [NUM_CORES-1:0] offer_taken,

  output logic [NUM_SLICES-1:0] link_valid,
  output slice_request_t [NUM_SLICES-1:0] link_data,
  input  logic [NUM_SLICES-1:0] req_credit,

  output logic ports_open
);

  localparam int CREDIT_WIDTH = $clog2(SLICE_QUEUE_DEPTH + 1);
  localparam int INDEX_WIDTH = $clog2(LINK_BUFFER_DEPTH);
  localparam int COUNT_WIDTH = $clog2(LINK_BUFFER_DEPTH + 1);
  localparam int PORT_WIDTH = $clog2(NUM_CORES);

  logic [NUM_SLICES-1:0][NUM_CORES-1:0] taken_by_slice;
  logic [NUM_SLICES-1:0] credits_full;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice

    logic [NUM_CORES-1:0] offer;
    logic [PORT_WIDTH-1:0] pointer;
    logic [NUM_CORES-1:0][PORT_WIDTH-1:0] place;
    logic [NUM_CORES-1:0][PORT_WIDTH-1:0] port_at;
    logic [COUNT_WIDTH-1:0] count;
    logic [INDEX_WIDTH-1:0] read_index;
    logic [INDEX_WIDTH-1:0] write_index;
    slice_request_t [LINK_BUFFER_DEPTH-1:0] entry;

    logic [CREDIT_WIDTH-1:0] credits;
    logic credit_returned;
    logic [NUM_CORES-1:0] acquire_room;
    logic [NUM_CORES-1:0] release_room;

    logic [NUM_CORES-1:0] offer_at;
    logic [NUM_CORES-1:0] acquire_at;
    logic [NUM_CORES-1:0] first_room_at;
    logic [NUM_CORES-1:0] admit_at;
    logic [NUM_CORES-1:0][NUM_CORES-1:0] more_at;
    logic [NUM_CORES-1:0] more;
    logic [NUM_CORES-1:0][PORT_WIDTH-1:0] ahead_at;
    logic [COUNT_WIDTH-1:0] admitted;

    logic [NUM_CORES-1:0] accept;
    logic [NUM_CORES-1:0][INDEX_WIDTH-1:0] target;
    logic any_accepted;
    logic [PORT_WIDTH-1:0] first_port;
    logic [PORT_WIDTH-1:0] last_port;
    slice_request_t candidate;
    logic send;

    for (genvar p = 0; p < NUM_CORES; p++) begin : g_offer
      assign offer[p] = offer_valid[p] && (offer_slice[p] == SLICE_WIDTH'(s));
    end

    // room after a requests admitted ahead, falling with a
    for (genvar a = 0; a < NUM_CORES; a++) begin : g_room
      assign release_room[a] = (count < COUNT_WIDTH'(LINK_BUFFER_DEPTH - a)) && (credits > CREDIT_WIDTH'(a));
      assign acquire_room[a] = release_room[a] && (credits > CREDIT_WIDTH'(ACQUIRE_CREDIT_RESERVE + a));
    end

    // rotating admission
    for (genvar k = 0; k < NUM_CORES; k++) begin : g_position
      assign port_at[k] = pointer + PORT_WIDTH'(k);
      assign offer_at[k] = offer[port_at[k]];
      assign acquire_at[k] = offer_data[port_at[k]].acquire;
      assign first_room_at[k] = acquire_at[k] ? acquire_room[0] : release_room[0];
    end

    // credits are taken on admission, so an acquire short of credit stays in its
    // port's skid buffer and holds up no release of another port in the link buffer
    always_comb begin
      // count admitted ahead as a thermometer (bit j set for more than j) for a short chain
      more = '0;
      for (int k = 0; k < NUM_CORES; k++) begin
        more_at[k] = more;
        admit_at[k] = offer_at[k] && |((acquire_at[k] ? acquire_room : release_room) & ~more);
        if (admit_at[k]) begin
          more = {more[NUM_CORES-2:0], 1'b1};
        end
      end
    end

    always_comb begin
      admitted = '0;
      for (int k = 0; k < NUM_CORES; k++) begin
        ahead_at[k] = '0;
        for (int j = 0; j < NUM_CORES - 1; j++) begin
          ahead_at[k] = ahead_at[k] + PORT_WIDTH'(more_at[k][j]);
        end
        admitted = admitted + COUNT_WIDTH'(admit_at[k]);
      end
    end

    for (genvar p = 0; p < NUM_CORES; p++) begin : g_accept
      assign place[p] = PORT_WIDTH'(p) - pointer;
      assign accept[p] = admit_at[place[p]];
      assign target[p] = write_index + INDEX_WIDTH'(ahead_at[place[p]]);
    end

    assign any_accepted = |admit_at;
    assign taken_by_slice[s] = accept;

    // the first offer with room is the first admitted, found apart from the admission chain
    always_comb begin
      first_port = pointer;
      last_port = pointer;
      for (int k = NUM_CORES - 1; k >= 0; k--) begin
        if (offer_at[k] && first_room_at[k]) begin
          first_port = port_at[k];
        end
      end
      for (int k = 0; k < NUM_CORES; k++) begin
        if (admit_at[k]) begin
          last_port = port_at[k];
        end
      end
    end

    // link output, bypassing the buffer when it is empty
    assign candidate = (count == '0) ? offer_data[first_port] : entry[read_index];
    assign send = (count != '0) || any_accepted;

    // a bypassed request is written too and read past at once
    always_ff @(posedge clk) begin
      for (int p = 0; p < NUM_CORES; p++) begin
        if (accept[p]) begin
          entry[target[p]] <= offer_data[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pointer <= '0;
        count <= '0;
        read_index <= '0;
        write_index <= '0;
        link_valid[s] <= 1'b0;
      end else begin
        if (any_accepted) begin
          pointer <= last_port + 1'b1;
        end
        count <= count + admitted - COUNT_WIDTH'(send);
        read_index <= read_index + INDEX_WIDTH'(send);
        write_index <= write_index + INDEX_WIDTH'(admitted);
        link_valid[s] <= send;
      end
    end

    always_ff @(posedge clk) begin
      link_data[s] <= candidate;
    end

    // queue credits, taken on admission and returned registered at the end of the long wire
    always_ff @(posedge clk) begin
      if (reset) begin
        credit_returned <= 1'b0;
        credits <= '0;
      end else begin
        credit_returned <= req_credit[s];
        credits <= credits + CREDIT_WIDTH'(credit_returned) - CREDIT_WIDTH'(admitted);
      end
    end

    assign credits_full[s] = credits == CREDIT_WIDTH'(SLICE_QUEUE_DEPTH);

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

    bypass_first: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (count == '0 && any_accepted) |-> accept[first_port]);
    credit_underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) CREDIT_WIDTH'(admitted) <= credits);
    credit_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) credits <= CREDIT_WIDTH'(SLICE_QUEUE_DEPTH));
    buffer_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) count <= COUNT_WIDTH'(LINK_BUFFER_DEPTH));
`endif

  end

  always_comb begin
    offer_taken = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      offer_taken = offer_taken | taken_by_slice[s];
    end
  end

  // ports open once every queue has announced its depth
  always_ff @(posedge clk) begin
    if (reset) begin
      ports_open <= 1'b0;
    end else if (&credits_full) begin
      ports_open <= 1'b1;
    end
  end

endmodule
