`timescale 1ns/10ps

module scan_tb;

  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic [63:0] scan_in = '0;
  wire [63:0] scan_out;
  logic [63:0] pattern [MAX_CYCLES];
  string pattern_file;
  string record_file;
  int cycles;
  int record;

  scan_level dut (
    .clk(clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // scan_out is sampled at the falling edge, before the next bit goes in
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("record=%s", record_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb needs +pattern=FILE +record=FILE +cycles=N (N <= %0d)", MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    record = $fopen(record_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(record, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(record);
    $finish;
  end

endmodule
