module plu_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2;

  // the pin asserts both stages at once, and its release walks through them
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(reset_n),
    .QN(stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_n),
    .RESETN(reset_n),
    .SETN(1'b1),
    .QN(stage2)
  );

  assign reset = test_mode ? ~reset_n : stage2;

endmodule
