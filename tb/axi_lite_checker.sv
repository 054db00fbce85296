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

  // A reset acts two or three cycles after its port changes, and a flop that it resets changes its output after
  // that edge. Counting the current edge, a reset port low for more than ACTED edges has surely reached the
  // logic, and one high for more than ACTED edges has surely released it.
  localparam int ACTED = 4;

  // Run lengths of each reset at the port, in edges of its own clock
  int core_low = 0;
  int core_high = 0;
  int axi_low = 0;
  int axi_high = 0;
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
    return address[7:2] <= 6'd9;
  endfunction

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: AXI: %s", cycle, message);
    errors++;
  endfunction

  // Inputs change just after the rising edge, so a sample before an aclk rise sees what that edge takes.
  always @(posedge sample) begin
    if (rst_n) begin
      if (core_low > 0 && core_released) begin
        core_rise_cycle = cycle;
        core_rise_open = 1'b1;
        core_rises++;
      end
      core_released = core_released || (core_low > 0 && core_seen);
      core_low = 0;
      core_high++;
    end
    else begin
      core_low++;
      core_high = 0;
    end

    if (!aclk)
      check_edge();
  end

  task automatic check_edge();
    bit holding;
    bit quiet;
    bit settled;
    bit write_response;
    bit read_response;
    bit write_taken;
    bit read_taken;

    if (aresetn) begin
      if (axi_low > 0 && axi_released) begin
        axi_rise_cycle = cycle;
        axi_rise_open = 1'b1;
        axi_rises++;
      end
      axi_released = axi_released || (axi_low > 0 && axi_seen);
      axi_low = 0;
      axi_high++;
    end
    else begin
      axi_low++;
      axi_high = 0;
    end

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

    // Requests presented in the first cycles after a reset ends
    if (core_rise_open && cycle - core_rise_cycle <= 3 && ((awvalid && wvalid) || arvalid)) begin
      core_rises_met++;
      core_rise_open = 1'b0;
    end
    if (axi_rise_open && cycle - axi_rise_cycle <= 3 && ((awvalid && wvalid) || arvalid)) begin
      axi_rises_met++;
      axi_rise_open = 1'b0;
    end

    // Ready low while a reset holds the port
    holding = core_low > ACTED || axi_low > ACTED;
    if (holding && (awready || wready || arready))
      fail($sformatf("ready high while a reset is asserted (awready %b, wready %b, arready %b, rst_n low %0d, aresetn low %0d)",
                     awready, wready, arready, core_low, axi_low));

    // An AXI reset loses the pending responses
    if (axi_low > ACTED) begin
      if (bvalid || rvalid)
        fail($sformatf("response while aresetn is asserted (bvalid %b, rvalid %b)", bvalid, rvalid));
      if (write_pending)
        lost_writes++;
      if (read_pending)
        lost_reads++;
      write_pending = 1'b0;
      read_pending = 1'b0;
    end

    // Response stability, unless aresetn was low in the last few aclk cycles
    quiet = axi_high > ACTED;
    if (held_bvalid && quiet) begin
      if (!bvalid)
        fail("bvalid fell before bready");
      else if (bresp !== held_bresp)
        fail($sformatf("bresp changed from %0d to %0d before bready", held_bresp, bresp));
    end
    if (held_rvalid && quiet) begin
      if (!rvalid)
        fail("rvalid fell before rready");
      else if (rdata !== held_rdata || rresp !== held_rresp)
        fail($sformatf("read response changed from %0d/%h to %0d/%h before rready", held_rresp, held_rdata, rresp, rdata));
    end

    // Write response
    write_response = bvalid && bready;
    if (bvalid && axi_low <= ACTED) begin
      if (!write_pending)
        fail($sformatf("write response (bresp %0d) with no accepted write", bresp));
      else if (bresp !== (mapped(write_address) ? 2'd0 : 2'd2))
        fail($sformatf("bresp %0d for a write to 0x%02h", bresp, write_address));
    end
    else if (write_pending && cycle - write_accepted == 2 && quiet)
      fail($sformatf("no write response in the cycle after the write to 0x%02h was accepted", write_address));

    // Read response
    read_response = rvalid && rready;
    if (rvalid && axi_low <= ACTED) begin
      if (!read_pending)
        fail($sformatf("read response (rresp %0d, rdata %h) with no accepted read", rresp, rdata));
      else if (rresp !== (mapped(read_address) ? 2'd0 : 2'd2))
        fail($sformatf("rresp %0d for a read of 0x%02h", rresp, read_address));
      else if (!mapped(read_address) && rdata !== 32'd0)
        fail($sformatf("read of unmapped 0x%02h returned %h", read_address, rdata));
    end
    else if (read_pending && cycle - read_accepted == 4 && quiet)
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

    // A request with nothing pending and both resets long released is accepted at once.
    settled = core_high > 2 * ACTED && axi_high > ACTED;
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
