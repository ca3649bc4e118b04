module plu_clock_reset
  import plu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic axi_phase,
  input  logic scan_en,
  input  logic test_mode,

  output logic axi_clk,
  output logic axi_edge,
  output logic phase_mismatch,

  output logic main_reset,
  output logic main_reset_next,
  output logic axi_reset,
  output logic axi_reset_next,
  output logic [NUM_SLICES-1:0] slice_rst_n
);

  logic main_sync_reset;
  logic axi_sync_reset;

  // reset synchronizers
  plu_sync u_main_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(main_sync_reset)
  );

  plu_sync u_axi_sync (
    .clk(clk),
    .reset_n(axi_rst_n),
    .test_mode(test_mode),
    .reset(axi_sync_reset)
  );

  // two plain stages after each synchronizer
  always_ff @(posedge clk) begin
    main_reset_next <= main_sync_reset;
    main_reset <= main_reset_next;
    axi_reset_next <= axi_sync_reset;
    axi_reset <= axi_reset_next;
  end

  // slice resets, one register per slice
  always_ff @(posedge clk) begin
    slice_rst_n <= {NUM_SLICES{~main_reset}};
  end

  // axi divider
  logic phase_last;
  logic toggle;

  // the toggle has no reset of its own, because clearing it would stop axi_clk
  always_ff @(posedge clk) begin
    phase_last <= axi_phase;
    if (axi_reset && axi_phase && !phase_last) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  always_ff @(posedge clk) begin
    phase_mismatch <= !axi_reset && (axi_phase != toggle);
  end

  assign axi_edge = toggle;

  plu_clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(toggle),
    .test_enable(scan_en | test_mode),
    .gated_clk(axi_clk)
  );

endmodule
