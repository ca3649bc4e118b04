module plu_slice_queue
  import plu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic cleared,
  output logic req_credit,

  input  logic in_valid,
  input  slice_request_t in_request,

  input  logic [BANKS_PER_SLICE-1:0] hold_valid,
  input  logic [BANKS_PER_SLICE-1:0][CORE_WIDTH-1:0] hold_core,
  input  logic [BANKS_PER_SLICE-1:0][ADDRESS_WIDTH-1:0] hold_address,

  output logic [BANKS_PER_SLICE-1:0] offer_valid,
  output slice_request_t [BANKS_PER_SLICE-1:0] offer_request,
  input  logic [BANKS_PER_SLICE-1:0] offer_taken
);

  localparam int DEPTH = SLICE_QUEUE_DEPTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [COUNT_WIDTH-1:0] count;
  slice_request_t [DEPTH-1:0] entry;
  logic [DEPTH-1:0] valid;

  for (genvar k = 0; k < DEPTH; k++) begin : g_valid
    assign valid[k] = COUNT_WIDTH'(k) < count;
  end

  // a release may pass a held acquire only if no older request of its port is for its quad
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] held_match;
  logic [DEPTH-1:0] eligible;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      blocked[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (valid[j] && entry[j].bank == entry[k].bank && entry[j].core == entry[k].core
            && entry[j].address == entry[k].address) begin
          blocked[k] = 1'b1;
        end
      end
      held_match[k] = hold_valid[entry[k].bank] && entry[k].core == hold_core[entry[k].bank]
                      && entry[k].address == hold_address[entry[k].bank];
      eligible[k] = !entry[k].acquire && !blocked[k] && !held_match[k];
    end
  end

  // oldest candidate of each bank
  logic [BANKS_PER_SLICE-1:0][DEPTH-1:0] in_bank;
  logic [BANKS_PER_SLICE-1:0][DEPTH-1:0] candidate;
  logic [BANKS_PER_SLICE-1:0][DEPTH-1:0] pick;
  logic [BANKS_PER_SLICE-1:0] queue_offer;
  logic [BANKS_PER_SLICE-1:0] in_offer;
  logic in_held_match;

  assign in_held_match = in_request.core == hold_core[in_request.bank]
                         && in_request.address == hold_address[in_request.bank];

  always_comb begin
    for (int b = 0; b < BANKS_PER_SLICE; b++) begin
      for (int k = 0; k < DEPTH; k++) begin
        in_bank[b][k] = valid[k] && entry[k].bank == 1'(b);
      end
      candidate[b] = hold_valid[b] ? in_bank[b] & eligible : in_bank[b];
      pick[b] = candidate[b] & ~(candidate[b] - 1'b1);
      queue_offer[b] = candidate[b] != '0;
      in_offer[b] = in_valid && in_request.bank == 1'(b) && in_bank[b] == '0
                    && !(hold_valid[b] && (in_request.acquire || in_held_match));
      offer_valid[b] = queue_offer[b] || in_offer[b];
      offer_request[b] = in_request;
      if (queue_offer[b]) begin
        offer_request[b] = '0;
        for (int k = 0; k < DEPTH; k++) begin
          if (pick[b][k]) begin
            offer_request[b] = offer_request[b] | entry[k];
          end
        end
      end
    end
  end

  // removal and insertion
  logic [DEPTH-1:0] removed;
  logic bypass;
  logic enqueue;
  logic [1:0] below [DEPTH+2];
  logic [DEPTH+1:0] stay;
  logic [DEPTH+1:0] removed_wide;
  slice_request_t [DEPTH+1:0] entry_wide;

  always_comb begin
    removed = '0;
    bypass = 1'b0;
    for (int b = 0; b < BANKS_PER_SLICE; b++) begin
      if (offer_taken[b] && queue_offer[b]) begin
        removed = removed | pick[b];
      end
      if (offer_taken[b] && !queue_offer[b]) begin
        bypass = 1'b1;
      end
    end
    enqueue = in_valid && !bypass;
  end

  assign stay = {2'b00, valid & ~removed};
  assign removed_wide = {2'b00, removed};
  assign entry_wide = {in_request, in_request, entry};

  always_comb begin
    below[0] = 2'd0;
    for (int k = 1; k < DEPTH + 2; k++) begin
      below[k] = below[k-1] + 2'(removed_wide[k-1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < DEPTH; n++) begin
      if (stay[n] && below[n] == 2'd0) begin
        entry[n] <= entry[n];
      end else if (stay[n+1] && below[n+1] == 2'd1) begin
        entry[n] <= entry_wide[n+1];
      end else if (stay[n+2] && below[n+2] == 2'd2) begin
        entry[n] <= entry_wide[n+2];
      end else begin
        entry[n] <= in_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count - COUNT_WIDTH'($countones(removed)) + COUNT_WIDTH'(enqueue);
    end
  end

  // queue credits
  logic credits_started;
  logic [COUNT_WIDTH-1:0] credit_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_started <= 1'b0;
      credit_pending <= '0;
      req_credit <= 1'b0;
    end else begin
      if (cleared && !credits_started) begin
        credits_started <= 1'b1;
        credit_pending <= COUNT_WIDTH'(DEPTH);
      end else begin
        credit_pending <= credit_pending + COUNT_WIDTH'(offer_taken[0]) + COUNT_WIDTH'(offer_taken[1])
                        - COUNT_WIDTH'(credit_pending != '0);
      end
      req_credit <= credit_pending != '0;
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
      assert (!(enqueue && count - COUNT_WIDTH'($countones(removed)) >= COUNT_WIDTH'(DEPTH)));
      assert (!(offer_taken[0] && !offer_valid[0]));
      assert (!(offer_taken[1] && !offer_valid[1]));
      assert (!(in_valid && !credits_started));
      assert (credit_pending <= COUNT_WIDTH'(DEPTH));
    end
  end
`endif

endmodule
