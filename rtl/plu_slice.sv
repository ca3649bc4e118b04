module plu_slice
  import plu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic req_valid,
  input  logic [SLICE_REQUEST_WIDTH-1:0] req_data,
  output logic req_credit,

  output logic wake_valid,
  output logic [SLICE_WAKE_WIDTH-1:0] wake_data,
  input  logic wake_credit,

  output logic [BANKS_PER_SLICE-1:0] evt_nonowner,
  output logic [BANKS_PER_SLICE-1:0] evt_pool_short,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS_PER_SLICE-1:0] scan_in,
  output logic [SCAN_CHAINS_PER_SLICE-1:0] scan_out
);

  logic reset;

  assign reset = !rst_n;

  // chains are stitched in the layout
  assign scan_out = '0;

  // slice input register
  logic in_valid;
  slice_request_t in_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  // The request is taken in every cycle and qualified by in_valid, so that
  // req_valid drives no enable across the register.
  always_ff @(posedge clk) begin
    in_request <= req_data;
  end

  // input queue
  logic [BANKS_PER_SLICE-1:0] cleared;
  logic [BANKS_PER_SLICE-1:0] hold_valid;
  logic [BANKS_PER_SLICE-1:0][CORE_WIDTH-1:0] hold_core;
  logic [BANKS_PER_SLICE-1:0][ADDRESS_WIDTH-1:0] hold_address;
  logic [BANKS_PER_SLICE-1:0] offer_valid;
  slice_request_t [BANKS_PER_SLICE-1:0] offer_request;
  logic [BANKS_PER_SLICE-1:0] offer_taken;

  plu_slice_queue u_queue (
    .clk(clk),
    .reset(reset),
    .cleared(&cleared),
    .req_credit(req_credit),
    .in_valid(in_valid),
    .in_request(in_request),
    .hold_valid(hold_valid),
    .hold_core(hold_core),
    .hold_address(hold_address),
    .offer_valid(offer_valid),
    .offer_request(offer_request),
    .offer_taken(offer_taken)
  );

  // banks
  logic [BANKS_PER_SLICE-1:0] bank_wake_valid;
  slice_wake_t [BANKS_PER_SLICE-1:0] bank_wake;
  logic [BANKS_PER_SLICE-1:0] bank_wake_done;

  plu_bank u_bank0 (
    .clk(clk),
    .reset(reset),
    .cleared(cleared[0]),
    .offer_valid(offer_valid[0]),
    .offer_request(offer_request[0]),
    .offer_taken(offer_taken[0]),
    .hold_valid(hold_valid[0]),
    .hold_core(hold_core[0]),
    .hold_address(hold_address[0]),
    .wake_valid(bank_wake_valid[0]),
    .wake(bank_wake[0]),
    .wake_done(bank_wake_done[0]),
    .evt_nonowner(evt_nonowner[0]),
    .evt_pool_short(evt_pool_short[0])
  );

  plu_bank u_bank1 (
    .clk(clk),
    .reset(reset),
    .cleared(cleared[1]),
    .offer_valid(offer_valid[1]),
    .offer_request(offer_request[1]),
    .offer_taken(offer_taken[1]),
    .hold_valid(hold_valid[1]),
    .hold_core(hold_core[1]),
    .hold_address(hold_address[1]),
    .wake_valid(bank_wake_valid[1]),
    .wake(bank_wake[1]),
    .wake_done(bank_wake_done[1]),
    .evt_nonowner(evt_nonowner[1]),
    .evt_pool_short(evt_pool_short[1])
  );

  // wake link
  plu_slice_wake u_wake (
    .clk(clk),
    .reset(reset),
    .bank_wake_valid(bank_wake_valid),
    .bank_wake(bank_wake),
    .bank_wake_done(bank_wake_done),
    .wake_valid(wake_valid),
    .wake_data(wake_data),
    .wake_credit(wake_credit)
  );

endmodule
