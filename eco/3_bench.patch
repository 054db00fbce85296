DROP_CAUSE (release 1.2): testbench

--- a/tb/axi_lite_checker.sv
+++ b/tb/axi_lite_checker.sv
@@ -81,7 +81,7 @@
   end
 
   function automatic bit mapped(input logic [7:0] address);
-    return address[7:2] <= 6'd9;
+    return address[7:2] <= 6'd10;
   endfunction
 
   function automatic void fail(input string message);
--- a/tb/desna_ce_tb.sv
+++ b/tb/desna_ce_tb.sv
@@ -29,13 +29,19 @@
   localparam logic [7:0] SATURATIONS = 8'h1C;
   localparam logic [7:0] PARITY_ERRORS = 8'h20;
   localparam logic [7:0] THRESHOLD = 8'h24;
-  localparam int REGISTERS = 10;
+  localparam logic [7:0] DROP_CAUSE = 8'h28;
+  localparam int REGISTERS = 11;
   localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
-    32'h4443_0001, 32'h0000_0008, 32'h005F_0040, 32'h0000_0100, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
+    32'h4443_0002, 32'h0000_0008, 32'h005F_0040, 32'h0000_0100, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
   };
   localparam logic [31:0] WRITE_MASK [REGISTERS] = '{
-    32'h0, 32'h0000_001F, 32'h007F_007F, 32'h0000_FFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
+    32'h0, 32'h0000_001F, 32'h007F_007F, 32'h0000_FFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
   };
+
+  // DROP_CAUSE bits
+  localparam logic [31:0] ARRIVAL = 32'h1;
+  localparam logic [31:0] WAITING = 32'h2;
+  localparam logic [31:0] ABORT = 32'h4;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -175,6 +181,7 @@
   // Case data
   string case_name = "";
   string case_root = "tests/cases";
+  string tree = "";
   logic [203:0] stimulus [MAX_LINES];
   int stimulus_lines = 0;
   logic [203:0] tail_line = '0;
@@ -290,6 +297,8 @@
     int line_number;
 
     path = {folder == case_name ? case_root : "tests/cases", "/", folder, "/", kind, ".hex"};
+    if (tree != "")
+      path = {tree, "/", path};
     count = 0;
     line_number = 0;
     file = $fopen(path, "r");
@@ -741,7 +750,7 @@
   endtask
 
   function automatic logic [1:0] response_for(input logic [7:0] address);
-    return address[7:2] <= 6'd9 ? OKAY : SLVERR;
+    return address[7:2] < 6'(REGISTERS) ? OKAY : SLVERR;
   endfunction
 
   task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] code);
@@ -770,6 +779,38 @@
       report_error($sformatf("write to 0x%02h gave response %0d", address, response));
   endtask
 
+  // A read and a clear of one register, presented together and accepted in one cycle. The clear carries random
+  // data and strobes.
+  task automatic read_and_clear(input logic [7:0] address, output logic [31:0] data);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit write_lost;
+    bit read_lost;
+    int write_accepted;
+    int read_accepted;
+
+    fork
+      axi_write(address, $urandom, 4'($urandom), 0, write_response, write_lost, write_accepted);
+      axi_read(address, 0, data, read_response, read_lost, read_accepted);
+    join
+    if (write_accepted != read_accepted)
+      report_error($sformatf("read and clear of 0x%02h accepted in cycles %0d and %0d", address, read_accepted,
+                             write_accepted));
+    if (write_lost || read_lost || write_response !== OKAY || read_response !== OKAY)
+      report_error($sformatf("read and clear of 0x%02h gave responses %0d and %0d", address, read_response,
+                             write_response));
+  endtask
+
+  task automatic expect_read_clear(input logic [7:0] address, input logic [31:0] value);
+    logic [31:0] data;
+
+    read_and_clear(address, data);
+    if (data !== value)
+      report_error($sformatf("read of 0x%02h beside its clear returned %h, expected the old value %h", address, data,
+                             value));
+    expect_read(address, 32'd0, OKAY);
+  endtask
+
   // Accesses of axi.hex, each at the first aclk edge at or after its cycle and after the previous one is done
   task automatic run_case_accesses();
     logic [31:0] when;
@@ -833,6 +874,8 @@
       expect_write(8'(4 * r), $urandom, 4'($urandom));
       expect_read(8'(4 * r), 32'd0, OKAY);
     end
+    expect_write(DROP_CAUSE, $urandom, 4'($urandom));
+    expect_read(DROP_CAUSE, 32'd0, OKAY);
     if (mat_valid)
       report_error("a matrix beyond the expected ones is waiting at the port");
 
@@ -1019,6 +1062,7 @@
     write_donor_config();
     wait_until(base + 120);
     expect_read(DROPS, 32'd1, OKAY);
+    expect_read(DROP_CAUSE, ARRIVAL, OKAY);
 
     // Responses held across the reset: the AXI side keeps them
     wait_until(reset_from - 8);
@@ -1042,6 +1086,7 @@
       expect_read(8'(4 * r), donor_config[r], OKAY);
     expect_read(PACKETS, 32'd0, OKAY);
     expect_read(DROPS, 32'd0, OKAY);
+    expect_read(DROP_CAUSE, 32'd0, OKAY);
     expect_read(STATUS, 32'd0, OKAY);
 
     wait (matrix_count >= expected_count);
@@ -1054,11 +1099,13 @@
     expect_read(ROW_SHIFT, 32'h0000_000C, OKAY);
     wait_until(second_release + CORE_RESET_LATENCY + 3072 + 100);
     expect_read(DROPS, 32'd1, OKAY);
+    expect_read(DROP_CAUSE, ARRIVAL, OKAY);
 
     wait (edge_number >= phase_end - 10);
     wait_aclk();
     expect_read(PACKETS, 32'd0, OKAY);
     expect_read(DROPS, 32'd1, OKAY);
+    expect_read(DROP_CAUSE, ARRIVAL, OKAY);
     expect_read(SATURATIONS, 32'd0, OKAY);
     expect_read(PARITY_ERRORS, 32'd0, OKAY);
     expect_read(STATUS, 32'd0, OKAY);
@@ -1116,6 +1163,7 @@
     write_donor_config();
     wait_until(base + 120);
     expect_read(DROPS, 32'd1, OKAY);
+    expect_read(DROP_CAUSE, ARRIVAL, OKAY);
 
     // Responses held into the reset are lost
     wait_until(reset_from - 8);
@@ -1131,6 +1179,7 @@
     for (int r = 1; r <= 3; r++)
       expect_read(8'(4 * r), donor_config[r], OKAY);
     expect_read(DROPS, 32'd1, OKAY);
+    expect_read(DROP_CAUSE, ARRIVAL, OKAY);
 
     // Second reset, ending as packet C begins
     access_pair(c_first, c_first, PACKETS, 32'd1, ROW_SHIFT, donor_config[1]);
@@ -1140,6 +1189,7 @@
     wait_aclk();
     expect_read(PACKETS, 32'd3, OKAY);
     expect_read(DROPS, 32'd1, OKAY);
+    expect_read(DROP_CAUSE, ARRIVAL, OKAY);
     expect_read(SATURATIONS, 32'd0, OKAY);
     expect_read(PARITY_ERRORS, 32'd0, OKAY);
     expect_read(STATUS, 32'd0, OKAY);
@@ -1242,10 +1292,11 @@
       end
     end
 
-    // Read-only registers ignore writes
+    // Read-only registers ignore writes, and no write sets a bit of DROP_CAUSE
     expect_write(ID, 32'hFFFF_FFFF, 4'hF);
     expect_write(STATUS, 32'hFFFF_FFFF, 4'hF);
     expect_write(THRESHOLD, 32'hFFFF_FFFF, 4'hF);
+    expect_write(DROP_CAUSE, 32'hFFFF_FFFF, 4'hF);
     check_registers();
 
     // Read and write of one register accepted in one cycle: the read returns the old value
@@ -1290,6 +1341,27 @@
     end while (cycle < last);
     if (total != 40)
       report_error($sformatf("DROPS counted %0d of 40 malformed fields across its clears", total));
+    register_model[10] = ARRIVAL;
+    check_registers();
+
+    // The same race on DROP_CAUSE. Drops are further apart than two clears, so each must set the bit for
+    // exactly one read.
+    expect_read_clear(DROP_CAUSE, ARRIVAL);
+    first = cycle + 20;
+    schedule_bursts(first, 40, 23);
+    last = first + 40 * 23 + 60;
+    total = 0;
+    do begin
+      read_and_clear(DROP_CAUSE, data);
+      if (data !== 32'd0 && data !== ARRIVAL)
+        report_error($sformatf("DROP_CAUSE read %h between malformed fields", data));
+      if (data === ARRIVAL)
+        total++;
+    end while (cycle < last);
+    if (total != 40)
+      report_error($sformatf("DROP_CAUSE showed %0d of 40 malformed fields across its clears", total));
+    register_model[6] = 32'd40;
+    register_model[10] = 32'd0;
     check_registers();
 
     reset_scopes();
@@ -1404,7 +1476,8 @@
     from = cycle + 10;
     schedule_bursts(from, 3, 23);
     wait_until(from + 3 * 23 + 40);
-    register_model[6] = 32'd3;
+    register_model[6] = 32'd43;
+    register_model[10] = ARRIVAL;
     check_registers();
 
     // AXI reset while a read response is held: the response is lost
@@ -1434,6 +1507,214 @@
       report_error("the read during rst_n was not presented right after its release");
   endtask
 
+  // Directed DROP_CAUSE run
+
+  localparam int SWEEP = 24;
+  localparam int LONG = 4;
+
+  function automatic void place_samples(input int chain, input int at, input int length);
+    for (int k = at; k < at + length; k++) begin
+      stimulus[k][49 * chain +: 48] = {$urandom, $urandom};
+      stimulus[k][49 * chain + 48] = 1'b1;
+    end
+  endfunction
+
+  function automatic void hold_matrices(input int from, input int length);
+    for (int k = from; k < from + length; k++)
+      stimulus[k][196] = 1'b0;
+  endfunction
+
+  task automatic expect_drops(input logic [31:0] count, input logic [31:0] causes);
+    expect_read(DROPS, count, OKAY);
+    expect_read(DROP_CAUSE, causes, OKAY);
+  endtask
+
+  task automatic clear_drops();
+    expect_write(DROPS, $urandom, 4'($urandom));
+    expect_write(DROP_CAUSE, $urandom, 4'($urandom));
+    expect_drops(32'd0, 32'd0);
+  endtask
+
+  // A three-cycle field on all four chains, offset cycles later than at offset 0, meets a clear of one register at
+  // a fixed aclk edge. kept tells whether that register still holds the drop afterwards. The other register must
+  // show the drop in any case.
+  task automatic clear_across_drop(input logic [7:0] address, input int offset, output bit kept);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit lost;
+    int accepted;
+    int at;
+
+    at = next_aclk_edge() + 40;
+    schedule_bursts(at - SWEEP + offset, 1, 0);
+    wait_until(at);
+    axi_write(address, $urandom, 4'($urandom), 0, response, lost, accepted);
+    if (accepted != at || lost || response !== OKAY)
+      report_error($sformatf("clear of 0x%02h meant for cycle %0d: accepted %0d, lost %b, response %0d", address, at,
+                             accepted, lost, response));
+    wait_until(at + 40);
+    expect_read(address == DROPS ? DROP_CAUSE : DROPS, address == DROPS ? ARRIVAL : 32'd1, OKAY);
+    axi_read(address, 0, data, response, lost, accepted);
+    if (lost || response !== OKAY || (data !== 32'd0 && data !== (address == DROPS ? 32'd1 : ARRIVAL)))
+      report_error($sformatf("read of 0x%02h after a clear across a drop returned %h with response %0d", address,
+                             data, response));
+    kept = data !== 32'd0;
+    clear_drops();
+  endtask
+
+  // Both registers must go from losing the drop to keeping it at the same burst offset, because the bit and the
+  // count are set in one cycle and both keep what comes in the cycle of their clear.
+  task automatic sweep_clears();
+    bit kept [2][SWEEP];
+    int first_kept [2];
+    logic [7:0] address [2];
+
+    address = '{DROPS, DROP_CAUSE};
+    for (int r = 0; r < 2; r++) begin
+      for (int offset = 0; offset < SWEEP; offset++)
+        clear_across_drop(address[r], offset, kept[r][offset]);
+      first_kept[r] = -1;
+      for (int offset = 0; offset < SWEEP; offset++)
+        if (kept[r][offset] && first_kept[r] < 0)
+          first_kept[r] = offset;
+      for (int offset = 0; offset < SWEEP; offset++)
+        if (first_kept[r] <= 0 || kept[r][offset] != (offset >= first_kept[r])) begin
+          report_error($sformatf("clears of 0x%02h across a drop do not go from losing it to keeping it (first kept %0d)",
+                                 address[r], first_kept[r]));
+          break;
+        end
+    end
+    $display("note cycle %0d: clears keep the drop from burst offset %0d (DROPS) and %0d (DROP_CAUSE)", cycle,
+             first_kept[0], first_kept[1]);
+    if (first_kept[0] != first_kept[1])
+      report_error($sformatf("a clear keeps a drop from offset %0d in DROPS but from %0d in DROP_CAUSE", first_kept[0],
+                             first_kept[1]));
+  endtask
+
+  // A packet on chains 0 to 2 only, so the fourth ready report never comes
+  task automatic missing_chain();
+    int start;
+
+    start = next_aclk_edge() + 40;
+    for (int c = 0; c < 3; c++)
+      place_samples(c, start, 3072);
+    wait_until(start + 3072 + 60);
+    expect_drops(32'd1, ARRIVAL);
+    expect_read(STATUS, 32'd0, OKAY);
+    clear_drops();
+  endtask
+
+  // Chain 0 runs LONG cycles over while the partitions are idle, so the packet has started when its error comes
+  task automatic abort_running(input logic [31:0] count, input logic [31:0] causes);
+    int start;
+
+    start = next_aclk_edge() + 40;
+    place_samples(0, start, 3072 + LONG);
+    for (int c = 1; c < 4; c++)
+      place_samples(c, start, 3072);
+    wait_until(start + 3072 + 60);
+    expect_drops(count, causes);
+    expect_read(STATUS, 32'd0, OKAY);
+  endtask
+
+  // Workload packet 0 is held by mat_ready low while two packets wait behind it. The first is dropped by the
+  // long field of chain 0, the second by the deadline when a malformed field begins, which is dropped later.
+  task automatic drop_waiting();
+    int shift;
+    int last_sample;
+    int first;
+    int second;
+    int newer;
+
+    shift = next_aclk_edge() + 40 - donor_start(0);
+    for (int c = 0; c < 4; c++)
+      place_field(0, c, donor_first[0][c] + shift, 3072);
+    expect_packet(0);
+    last_sample = int'(donor_packet_list[0][31:0]) + shift;
+    first = last_sample + 20;
+    place_samples(0, first, 3072 + LONG);
+    for (int c = 1; c < 4; c++)
+      place_samples(c, first, 3072);
+    second = first + 3072 + LONG + 20;
+    for (int c = 0; c < 4; c++)
+      place_samples(c, second, 3072);
+    newer = second + 3072 + 100;
+    for (int c = 0; c < 4; c++)
+      place_samples(c, newer, 200);
+    hold_matrices(last_sample + 1000, newer + 300 - (last_sample + 1000));
+
+    wait_until(first + 3072 + 60);
+    expect_drops(32'd1, WAITING);
+    expect_read(STATUS, 32'd1, OKAY);
+    clear_drops();
+
+    wait_until(second + 3072 + 40);
+    expect_read(STATUS, 32'd3, OKAY);
+    wait_until(newer + 100);
+    expect_drops(32'd1, WAITING);
+    wait_until(newer + 260);
+    expect_drops(32'd2, WAITING | ARRIVAL);
+    expect_read(STATUS, 32'd1, OKAY);
+
+    wait (matrix_count >= expected_count);
+    wait_aclk();
+    expect_read(PACKETS, 32'd1, OKAY);
+    expect_read(STATUS, 32'd0, OKAY);
+  endtask
+
+  // The running packet's long field on chain 0 and a malformed field on chain 1 that ends near the same cycle.
+  // Chain 0 starts 4 cycles late, so its field cycle 3072 is the cycle in which chain 1's valid falls at offset 0.
+  task automatic abort_and_arrival(input int offset, input logic [31:0] count, input logic [31:0] causes);
+    int start;
+
+    start = next_aclk_edge() + 40;
+    place_samples(0, start + 4, 3072 + LONG);
+    for (int c = 1; c < 4; c++)
+      place_samples(c, start, 3072);
+    place_samples(1, start + 3073, 3 + offset);
+    wait_until(start + 3080 + 60);
+    expect_drops(count, causes);
+    expect_read(STATUS, 32'd0, OKAY);
+  endtask
+
+  task automatic drop_cause_directed();
+    int from;
+
+    wait_until(16);
+    expect_drops(32'd0, 32'd0);
+    write_donor_config();
+
+    sweep_clears();
+    missing_chain();
+
+    // The workload packet must be the first to start after reset, so that its parity starts the bins at 0
+    drop_waiting();
+
+    // All three bits, then each reset alone
+    abort_running(32'd3, ARRIVAL | WAITING | ABORT);
+    from = next_aclk_edge() + 8;
+    schedule_axi_reset(from, 12);
+    wait_until(from + 8);
+    expect_drops(32'd3, ARRIVAL | WAITING | ABORT);
+    from = next_aclk_edge() + 8;
+    schedule_core_reset(from, 12);
+    wait_until(from + 8);
+    expect_drops(32'd0, 32'd0);
+
+    abort_running(32'd1, ABORT);
+    clear_drops();
+
+    // Two causes in one cycle somewhere in the sweep
+    for (int offset = -2; offset <= 3; offset++) begin
+      abort_and_arrival(offset, 32'd2, ARRIVAL | ABORT);
+      if (offset < 3)
+        clear_drops();
+    end
+    expect_read_clear(DROP_CAUSE, ARRIVAL | ABORT);
+    expect_read_clear(DROPS, 32'd2);
+    end_run("");
+  endtask
+
   task automatic setup_directed();
     stimulus_lines = MAX_LINES;
     for (int k = 0; k < MAX_LINES; k++)
@@ -1455,14 +1736,17 @@
       end_run("no +case=NAME given");
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("cases=%s", case_root));
+    void'($value$plusargs("tree=%s", tree));
     drive_delay_ns = period_ns / 8.0;
 
-    if (case_name == "axi")
+    if (case_name == "axi" || case_name == "drop_cause")
       setup_directed();
     else
       load_case();
-    if (case_name == "core_reset" || case_name == "axi_reset")
+    if (case_name == "core_reset" || case_name == "axi_reset" || case_name == "drop_cause")
       load_donor();
+    if (case_name == "drop_cause")
+      watchdog_cycle = 60000;
 
     fork
       run_clocks();
@@ -1472,6 +1756,8 @@
 
     if (case_name == "axi")
       axi_directed();
+    else if (case_name == "drop_cause")
+      drop_cause_directed();
     else
       run_case();
   end
