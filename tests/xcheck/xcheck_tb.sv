// Four-state reset check of desna_ce: no control output unknown once both resets have acted
`timescale 1ps/1fs

module xcheck_tb;

  localparam int ResetCycles = 16;
  localparam int FirstChecked = 12;
  localparam int RunCycles = 3000;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;

  wire  [511:0] mat_data;
  wire  [6:0]   mat_bin;
  wire          mat_valid;
  wire  [239:0] sym_out_data;
  wire          sym_out_valid;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  wire  [7:0]   scan_out;

  // Every input but the clocks and resets is held at 0.
  desna_ce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .chain0_data   (48'd0),
    .chain0_valid  (1'b0),
    .chain1_data   (48'd0),
    .chain1_valid  (1'b0),
    .chain2_data   (48'd0),
    .chain2_valid  (1'b0),
    .chain3_data   (48'd0),
    .chain3_valid  (1'b0),
    .mat_data      (mat_data),
    .mat_bin       (mat_bin),
    .mat_valid     (mat_valid),
    .mat_ready     (1'b0),
    .sym_in_data   (240'd0),
    .sym_in_valid  (1'b0),
    .sym_out_data  (sym_out_data),
    .sym_out_valid (sym_out_valid),
    .s_axi_awaddr  (8'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (8'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Control outputs, one bit each or a field
  localparam int Outputs = 11;
  string names [Outputs] = '{"mat_valid", "mat_bin", "sym_out_valid", "s_axi_awready", "s_axi_wready",
                             "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp",
                             "scan_out"};
  logic [Outputs-1:0] unknown;
  int first_unknown [Outputs];
  int unknown_cycles [Outputs];

  assign unknown = {$isunknown(scan_out), $isunknown(s_axi_rresp), $isunknown(s_axi_bresp),
                    $isunknown(s_axi_rvalid), $isunknown(s_axi_bvalid), $isunknown(s_axi_arready),
                    $isunknown(s_axi_wready), $isunknown(s_axi_awready), $isunknown(sym_out_valid),
                    $isunknown(mat_bin), $isunknown(mat_valid)};

  // clk at 1,173.33 MHz, aclk at half of it with rising edges aligned
  always #426.135 clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;

  // Cycle n is rising edge n of clk. Outputs are sampled a quarter period before each edge.
  initial begin
    for (int index = 0; index < Outputs; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end

    for (int cycle = 1; cycle <= ResetCycles + RunCycles; cycle++) begin
      @(negedge clk);
      #213;
      if (cycle >= FirstChecked) begin
        for (int index = 0; index < Outputs; index++) begin
          if (unknown[index]) begin
            if (first_unknown[index] < 0) first_unknown[index] = cycle;
            unknown_cycles[index]++;
          end
        end
      end
      @(posedge clk);
      if (cycle == ResetCycles) begin
        #100;
        rst_n = 1'b1;
        aresetn = 1'b1;
      end
    end

    for (int index = 0; index < Outputs; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("PASS %s: known in cycles %0d to %0d", names[index], FirstChecked, ResetCycles + RunCycles);
      end else begin
        $display("FAIL %s: unknown in %0d cycles, first in cycle %0d", names[index], unknown_cycles[index],
                 first_unknown[index]);
      end
    end
    $display("XCHECK DONE");
    $finish;
  end

endmodule
