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
    logic [COUNT_WIDTH-1:0] free;
    logic [INDEX_WIDTH-1:0] read_index;
    logic [INDEX_WIDTH-1:0] write_index;
    slice_request_t [LINK_BUFFER_DEPTH-1:0] entry;

    logic [NUM_CORES-1:0][COUNT_WIDTH-1:0] rank;
    logic [NUM_CORES-1:0] accept;
    logic [NUM_CORES-1:0][INDEX_WIDTH-1:0] target;
    logic [COUNT_WIDTH-1:0] offered;
    logic [COUNT_WIDTH-1:0] accepted;
    logic any_offered;
    logic any_accepted;
    logic [PORT_WIDTH-1:0] first_port;
    logic [PORT_WIDTH-1:0] last_port;

    logic [CREDIT_WIDTH-1:0] credits;
    logic credit_returned;
    logic acquire_allowed;
    logic release_allowed;
    slice_request_t candidate;
    logic candidate_valid;
    logic send;

    for (genvar p = 0; p < NUM_CORES; p++) begin : g_offer
      assign offer[p] = offer_valid[p] && (offer_slice[p] == SLICE_WIDTH'(s));
    end

    // rotating admission
    assign free = COUNT_WIDTH'(LINK_BUFFER_DEPTH) - count;

    for (genvar p = 0; p < NUM_CORES; p++) begin : g_place
      assign place[p] = PORT_WIDTH'(p) - pointer;
      assign port_at[p] = pointer + PORT_WIDTH'(p);
    end

    always_comb begin
      for (int p = 0; p < NUM_CORES; p++) begin
        rank[p] = '0;
        for (int q = 0; q < NUM_CORES; q++) begin
          if (offer[q] && (place[q] < place[p])) begin
            rank[p] = rank[p] + 1'b1;
          end
        end
        accept[p] = offer[p] && (rank[p] < free);
      end
    end

    // an empty buffer takes every offer, so the first offer is the first accepted
    always_comb begin
      offered = '0;
      first_port = pointer;
      last_port = pointer;
      for (int k = NUM_CORES - 1; k >= 0; k--) begin
        if (offer[port_at[k]]) begin
          first_port = port_at[k];
        end
      end
      for (int k = 0; k < NUM_CORES; k++) begin
        if (accept[port_at[k]]) begin
          last_port = port_at[k];
        end
        if (offer[k]) begin
          offered = offered + 1'b1;
        end
      end
    end

    assign accepted = (offered < free) ? offered : free;

    assign any_offered = |offer;
    assign any_accepted = |accept;
    assign taken_by_slice[s] = accept;

    // link output, bypassing the buffer when it is empty
    assign acquire_allowed = credits > CREDIT_WIDTH'(ACQUIRE_CREDIT_RESERVE);
    assign release_allowed = credits != '0;
    assign candidate = (count == '0) ? offer_data[first_port] : entry[read_index];
    assign candidate_valid = (count != '0) || any_offered;
    assign send = candidate_valid && (candidate.acquire ? acquire_allowed : release_allowed);

    // a bypassed request is written too and read past at once, which keeps the credit check off the write path
    for (genvar p = 0; p < NUM_CORES; p++) begin : g_target
      assign target[p] = write_index + INDEX_WIDTH'(rank[p]);
    end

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
        count <= count + accepted - send;
        read_index <= read_index + INDEX_WIDTH'(send);
        write_index <= write_index + INDEX_WIDTH'(accepted);
        link_valid[s] <= send;
      end
    end

    always_ff @(posedge clk) begin
      link_data[s] <= candidate;
    end

    // queue credits, the returns registered at the end of the long wire
    always_ff @(posedge clk) begin
      if (reset) begin
        credit_returned <= 1'b0;
        credits <= '0;
      end else begin
        credit_returned <= req_credit[s];
        credits <= credits + credit_returned - send;
      end
    end

    assign credits_full[s] = credits == CREDIT_WIDTH'(SLICE_QUEUE_DEPTH);

    credit_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) credits <= CREDIT_WIDTH'(SLICE_QUEUE_DEPTH));
    buffer_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) count <= COUNT_WIDTH'(LINK_BUFFER_DEPTH));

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
