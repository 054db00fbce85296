// AXI4-Lite slave rules, checked at the ports of desna_ce

`timescale 1ns/1ps

module axi_lite_checker (
  input  logic        sample,
  input  logic        aclk,
  input  int          cycle,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic [7:0]  awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [7:0]  araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          errors,
  output int          lost_writes,
  output int          lost_reads,
  output int          core_rises,
  output int          core_rises_met,
  output int          axi_rises,
  output int          axi_rises_met
);

  // Reset latencies from the port to the logic, in cycles of each reset's own clock. The core reset reaches
  // every clk flop, the register logic's among them, in exactly CORE_RESET_LATENCY cycles. The channel logic
  // takes the AXI reset in exactly AXI_RESET_LATENCY aclk cycles.
  localparam int CORE_RESET_LATENCY = 4;
  localparam int AXI_RESET_LATENCY = 2;

  // Port history: bit i is set when the port was low at the edge i cycles of its own clock back
  logic [15:0] core_history = '0;
  logic [7:0] axi_history = '0;

  // Run lengths of each reset at the port, in edges of its own clock
  int core_low = 0;
  int axi_low = 0;
  int core_rise_cycle = -100;
  int axi_rise_cycle = -100;
  bit core_rise_open = 1'b0;
  bit axi_rise_open = 1'b0;
  bit active = 1'b0;
  bit core_seen = 1'b0;
  bit axi_seen = 1'b0;
  bit core_released = 1'b0;
  bit axi_released = 1'b0;

  // Outstanding transfers
  bit write_pending = 1'b0;
  logic [7:0] write_address = '0;
  int write_accepted = 0;
  bit read_pending = 1'b0;
  logic [7:0] read_address = '0;
  int read_accepted = 0;

  // Previous aclk sample
  logic held_bvalid = 1'b0;
  logic [1:0] held_bresp = '0;
  logic held_rvalid = 1'b0;
  logic [31:0] held_rdata = '0;
  logic [1:0] held_rresp = '0;

  initial begin
    errors = 0;
    lost_writes = 0;
    lost_reads = 0;
    core_rises = 0;
    core_rises_met = 0;
    axi_rises = 0;
    axi_rises_met = 0;
  end

  function automatic bit mapped(input logic [7:0] address);
    return address[7:2] <= 6'd10;
  endfunction

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: AXI: %s", cycle, message);
    errors++;
  endfunction

  // Inputs change just after the rising edge, so a sample before an aclk rise sees what that edge takes.
  always @(posedge sample) begin
    core_history = {core_history[14:0], !rst_n};
    if (rst_n) begin
      if (core_low > 0 && core_released) begin
        core_rise_cycle = cycle;
        core_rise_open = 1'b1;
        core_rises++;
      end
      core_released = core_released || (core_low > 0 && core_seen);
      core_low = 0;
    end
    else
      core_low++;

    if (!aclk)
      check_edge();
  end

  task automatic check_edge();
    bit axi_inside;
    bit axi_before;
    bit core_inside;
    bit core_recent;
    bit settled;
    bit write_response;
    bit read_response;
    bit write_taken;
    bit read_taken;

    axi_history = {axi_history[6:0], !aresetn};
    if (aresetn) begin
      if (axi_low > 0 && axi_released) begin
        axi_rise_cycle = cycle;
        axi_rise_open = 1'b1;
        axi_rises++;
      end
      axi_released = axi_released || (axi_low > 0 && axi_seen);
      axi_low = 0;
    end
    else
      axi_low++;

    // The channel logic is in reset at this edge, or was at the previous one. The register logic is in the
    // core reset in one of the two clk cycles that this aclk edge ends, and was in it within the last three.
    axi_inside = axi_history[AXI_RESET_LATENCY];
    axi_before = axi_history[AXI_RESET_LATENCY + 1];
    core_inside = |core_history[CORE_RESET_LATENCY +: 2];
    core_recent = |core_history[CORE_RESET_LATENCY +: 3];

    // Nothing is judged before both resets have acted.
    core_seen = core_seen || core_low > 3;
    axi_seen = axi_seen || axi_low > 3;
    if (!active) begin
      active = core_seen && axi_seen;
      held_bvalid = 1'b0;
      held_rvalid = 1'b0;
      return;
    end

    if ($isunknown({awready, wready, arready, bvalid, rvalid}))
      fail("a control output is unknown");

    // Requests presented at the first aclk edge after a reset has ended inside
    if (core_rise_open && cycle - core_rise_cycle >= CORE_RESET_LATENCY) begin
      if (rst_n && ((awvalid && wvalid) || arvalid))
        core_rises_met++;
      core_rise_open = 1'b0;
    end
    if (axi_rise_open && cycle - axi_rise_cycle >= 2 * AXI_RESET_LATENCY) begin
      if (aresetn && ((awvalid && wvalid) || arvalid))
        axi_rises_met++;
      axi_rise_open = 1'b0;
    end

    // Ready low while either reset holds the port logic
    if ((axi_inside || core_inside) && (awready || wready || arready))
      fail($sformatf("ready high while a reset is asserted (awready %b, wready %b, arready %b, rst_n low %0d, aresetn low %0d)",
                     awready, wready, arready, core_low, axi_low));

    // An AXI reset loses the pending responses. One that is still visible in the first cycle of the reset
    // is neither taken nor judged.
    if (axi_before && (bvalid || rvalid))
      fail($sformatf("response while aresetn is asserted (bvalid %b, rvalid %b)", bvalid, rvalid));
    if (axi_inside) begin
      if (write_pending)
        lost_writes++;
      if (read_pending)
        lost_reads++;
      write_pending = 1'b0;
      read_pending = 1'b0;
    end

    // Response stability, unless aresetn has reached the logic since the last edge
    if (held_bvalid && !axi_inside) begin
      if (!bvalid)
        fail("bvalid fell before bready");
      else if (bresp !== held_bresp)
        fail($sformatf("bresp changed from %0d to %0d before bready", held_bresp, bresp));
    end
    if (held_rvalid && !axi_inside) begin
      if (!rvalid)
        fail("rvalid fell before rready");
      else if (rdata !== held_rdata || rresp !== held_rresp)
        fail($sformatf("read response changed from %0d/%h to %0d/%h before rready", held_rresp, held_rdata, rresp, rdata));
    end

    // Write response
    write_response = bvalid && bready && !axi_inside;
    if (bvalid && !axi_inside) begin
      if (!write_pending)
        fail($sformatf("write response (bresp %0d) with no accepted write", bresp));
      else if (bresp !== (mapped(write_address) ? 2'd0 : 2'd2))
        fail($sformatf("bresp %0d for a write to 0x%02h", bresp, write_address));
    end
    else if (write_pending && cycle - write_accepted == 2 && !axi_inside)
      fail($sformatf("no write response in the cycle after the write to 0x%02h was accepted", write_address));

    // Read response
    read_response = rvalid && rready && !axi_inside;
    if (rvalid && !axi_inside) begin
      if (!read_pending)
        fail($sformatf("read response (rresp %0d, rdata %h) with no accepted read", rresp, rdata));
      else if (rresp !== (mapped(read_address) ? 2'd0 : 2'd2))
        fail($sformatf("rresp %0d for a read of 0x%02h", rresp, read_address));
      else if (!mapped(read_address) && rdata !== 32'd0)
        fail($sformatf("read of unmapped 0x%02h returned %h", read_address, rdata));
    end
    else if (read_pending && cycle - read_accepted == 4 && !axi_inside)
      fail($sformatf("no read response two aclk cycles after the read of 0x%02h was accepted", read_address));

    // Acceptance
    write_taken = awvalid && awready;
    if (write_taken != (wvalid && wready))
      fail($sformatf("AW and W accepted in different cycles (awvalid %b awready %b, wvalid %b wready %b)",
                     awvalid, awready, wvalid, wready));
    if (write_taken && write_pending && !write_response)
      fail($sformatf("write to 0x%02h accepted while a write response is pending", awaddr));
    read_taken = arvalid && arready;
    if (read_taken && read_pending && !read_response)
      fail($sformatf("read of 0x%02h accepted while a read response is pending", araddr));

    // A request with nothing pending and neither reset holding the port is accepted at once. After the core
    // reset the port gets one aclk cycle to raise its readies.
    settled = !axi_inside && !core_recent;
    if (settled && awvalid && wvalid && !write_taken && !write_pending)
      fail($sformatf("write to 0x%02h not accepted in the cycle it was presented", awaddr));
    if (settled && arvalid && !read_taken && !read_pending)
      fail($sformatf("read of 0x%02h not accepted in the cycle it was presented", araddr));

    if (write_response)
      write_pending = 1'b0;
    if (write_taken) begin
      write_pending = 1'b1;
      write_address = awaddr;
      write_accepted = cycle;
    end
    if (read_response)
      read_pending = 1'b0;
    if (read_taken) begin
      read_pending = 1'b1;
      read_address = araddr;
      read_accepted = cycle;
    end

    held_bvalid = bvalid && !bready;
    held_bresp = bresp;
    held_rvalid = rvalid && !rready;
    held_rdata = rdata;
    held_rresp = rresp;
  endtask

endmodule
