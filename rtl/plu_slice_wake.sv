module plu_slice_wake
  import plu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [BANKS_PER_SLICE-1:0] bank_wake_valid,
  input  slice_wake_t [BANKS_PER_SLICE-1:0] bank_wake,
  output logic [BANKS_PER_SLICE-1:0] bank_wake_done,

  output logic wake_valid,
  output logic [SLICE_WAKE_WIDTH-1:0] wake_data,
  input  logic wake_credit
);

  // every bank reserves up to two four-pixel operations
  localparam int DEPTH = BANKS_PER_SLICE * 2 * MASK_WIDTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(WAKE_BUFFER_DEPTH + 1);

  typedef struct packed {
    logic bank;
    slice_wake_t wake;
  } buffered_wake_t;

  logic [COUNT_WIDTH-1:0] count;
  buffered_wake_t entry [DEPTH];
  logic [CREDIT_WIDTH-1:0] credits;

  // oldest first, and bank 0 before bank 1 within a cycle
  logic from_buffer;
  logic send;
  buffered_wake_t selected;
  logic push_first;
  logic push_second;
  logic pop;
  logic [COUNT_WIDTH-1:0] count_after_pop;
  buffered_wake_t first_new;
  buffered_wake_t second_new;

  assign from_buffer = count != '0;
  assign send = credits != '0 && (from_buffer || bank_wake_valid != '0);
  assign pop = send && from_buffer;
  assign count_after_pop = count - COUNT_WIDTH'(pop);

  assign first_new.bank = bank_wake_valid[0] ? 1'b0 : 1'b1;
  assign first_new.wake = bank_wake_valid[0] ? bank_wake[0] : bank_wake[1];
  assign second_new.bank = 1'b1;
  assign second_new.wake = bank_wake[1];

  assign selected = from_buffer ? entry[0] : first_new;
  assign push_first = bank_wake_valid != '0 && !(send && !from_buffer);
  assign push_second = bank_wake_valid == 2'b11;

  assign bank_wake_done[0] = send && !selected.bank;
  assign bank_wake_done[1] = send && selected.bank;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    buffered_wake_t above;

    if (i == DEPTH - 1) begin : g_top
      assign above = entry[i];
    end else begin : g_inner
      assign above = entry[i+1];
    end

    always_ff @(posedge clk) begin
      if (push_first && COUNT_WIDTH'(i) == count_after_pop) begin
        entry[i] <= first_new;
      end else if (push_second && COUNT_WIDTH'(i) == count_after_pop + COUNT_WIDTH'(push_first)) begin
        entry[i] <= second_new;
      end else if (pop) begin
        entry[i] <= above;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      credits <= CREDIT_WIDTH'(WAKE_BUFFER_DEPTH);
      wake_valid <= 1'b0;
    end else begin
      count <= count_after_pop + COUNT_WIDTH'(push_first) + COUNT_WIDTH'(push_second);
      credits <= credits - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(wake_credit);
      wake_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      wake_data <= selected.wake;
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
      assert (count_after_pop + COUNT_WIDTH'(push_first) + COUNT_WIDTH'(push_second) <= COUNT_WIDTH'(DEPTH));
      assert (!(wake_credit && credits == CREDIT_WIDTH'(WAKE_BUFFER_DEPTH)));
    end
  end
`endif

endmodule
