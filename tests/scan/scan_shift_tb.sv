// Scan shift bench: scan_in from a file, scan_out recorded every cycle
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MaxCycles = 1 << 16;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [7:0] stimulus [1:MaxCycles];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         response;

  // Shift mode: scan_en high (and test_mode at the top), resets released, every other input left open
  `DUT dut (
    .clk       (clk),
`ifdef TWO_CLOCKS
    .aclk      (clk),
    .aresetn   (1'b1),
    .test_mode (1'b1),
`endif
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 100 MHz. scan_in changes 1 ns after a rising edge, and scan_out is sampled 1 ns before the next one,
  // while the lockup latches are open.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MaxCycles) begin
      $fatal(1, "usage: +stimulus=FILE +response=FILE +cycles=N");
    end
    $readmemh(stimulus_file, stimulus, 1, cycles);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_file);
    end

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      #1 scan_in = stimulus[cycle];
      if ($isunknown(scan_in)) begin
        $fatal(1, "stimulus line %0d is missing", cycle);
      end
      #4 clk = 1'b0;
      #4 $fdisplay(response, "%b", scan_out);
      #1 clk = 1'b1;
    end

    $fclose(response);
    $finish;
  end

endmodule
