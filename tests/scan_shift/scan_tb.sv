`timescale 1ns/1ps

module scan_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 64;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             sample_file;
  int                samples;

  // Both clocks shift together; the chains of the two domains never meet.
  scan_harness dut (
    .core_clk (clock),
    .mgmt_clk (clock),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clock = ~clock;

  // SHIFT
  // Outputs are sampled at the falling edge, before the next input bit is applied.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)) begin
      $display("SHIFT ERROR: +patterns and +samples are needed");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    samples = $fopen(sample_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fwrite(samples, "%b\n", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(samples);
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
