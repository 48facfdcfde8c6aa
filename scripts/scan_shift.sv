`timescale 1ns/1ps
module scan_shift_tb;

`include "scan_shift_dut.svh"

  localparam real HALF_PERIOD = 5.0;  // both clocks at 10 ns, as in shift mode

  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  string pattern_file;
  string record_file;
  integer record;

  // SHIFT
  // The input bit is set at the middle of the low phase and the output is
  // sampled just before it, after every flop has settled from the last edge.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("record=%s", record_file))
      $fatal(1, "give +pattern=FILE and +record=FILE");
    $readmemb(pattern_file, pattern);
    record = $fopen(record_file, "w");
    if (record == 0)
      $fatal(1, "cannot write %s", record_file);

    clocks = '0;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(HALF_PERIOD - 1.0);
      $fdisplay(record, "%0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      #1.0 clocks = '1;
      #(HALF_PERIOD) clocks = '0;
    end
    $fclose(record);
    $finish;
  end

endmodule
