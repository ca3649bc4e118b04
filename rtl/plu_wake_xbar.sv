module plu_wake_xbar
  import plu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [NUM_SLICES-1:0] slice_wake_valid,
  input  slice_wake_t [NUM_SLICES-1:0] slice_wake_data,
  output logic [NUM_SLICES-1:0] wake_credit,

  output logic [NUM_CORES-1:0] wake_valid,
  output wake_t [NUM_CORES-1:0] wake_data
);

  localparam int INDEX_WIDTH = $clog2(WAKE_BUFFER_DEPTH);
  localparam int COUNT_WIDTH = $clog2(WAKE_BUFFER_DEPTH + 1);

  logic [NUM_SLICES-1:0] head_valid;
  slice_wake_t [NUM_SLICES-1:0] head;
  logic [NUM_SLICES-1:0] pop;

  // slice wake buffers
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice

    logic [COUNT_WIDTH-1:0] count;
    logic [INDEX_WIDTH-1:0] read_index;
    logic [INDEX_WIDTH-1:0] write_index;
    slice_wake_t [WAKE_BUFFER_DEPTH-1:0] entry;

    assign head_valid[s] = count != '0;
    assign head[s] = entry[read_index];

    // The free entry at the write index takes the link's data in every cycle
    // and counts only with slice_wake_valid, so the link's valid bit drives
    // no enable across the buffer.
    always_ff @(posedge clk) begin
      if (count != COUNT_WIDTH'(WAKE_BUFFER_DEPTH)) begin
        entry[write_index] <= slice_wake_data[s];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
        read_index <= '0;
        write_index <= '0;
        wake_credit[s] <= 1'b0;
      end else begin
        count <= count + slice_wake_valid[s] - pop[s];
        read_index <= read_index + pop[s];
        write_index <= write_index + slice_wake_valid[s];
        wake_credit[s] <= pop[s];
      end
    end

    // the slice sends only on a credit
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

    buffer_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) slice_wake_valid[s] |-> count < COUNT_WIDTH'(WAKE_BUFFER_DEPTH));
`endif

  end

  // per-core round-robin over the slice buffers
  logic [NUM_CORES-1:0][NUM_SLICES-1:0] grant;

  for (genvar c = 0; c < NUM_CORES; c++) begin : g_core

    logic [NUM_SLICES-1:0] want;
    logic [SLICE_WIDTH-1:0] pointer;
    logic [SLICE_WIDTH-1:0] chosen;
    logic [NUM_SLICES-1:0][SLICE_WIDTH-1:0] slice_at;
    logic any_wanted;

    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_want
      assign want[s] = head_valid[s] && (head[s].core == CORE_WIDTH'(c));
    end

    assign any_wanted = |want;

    for (genvar k = 0; k < NUM_SLICES; k++) begin : g_order
      assign slice_at[k] = pointer + SLICE_WIDTH'(k);
    end

    always_comb begin
      chosen = pointer;
      for (int k = NUM_SLICES - 1; k >= 0; k--) begin
        if (want[slice_at[k]]) begin
          chosen = slice_at[k];
        end
      end
    end

    always_comb begin
      grant[c] = '0;
      grant[c][chosen] = any_wanted;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pointer <= '0;
        wake_valid[c] <= 1'b0;
      end else begin
        if (any_wanted) begin
          pointer <= chosen + 1'b1;
        end
        wake_valid[c] <= any_wanted;
      end
    end

    always_ff @(posedge clk) begin
      wake_data[c] <= head[chosen].wake;
    end

  end

  always_comb begin
    pop = '0;
    for (int c = 0; c < NUM_CORES; c++) begin
      pop = pop | grant[c];
    end
  end

endmodule
