DROP_CAUSE (release 1.2): the drop causes in the combiner, their register and the new ID

--- a/rtl/ce_axi_regs.sv
+++ b/rtl/ce_axi_regs.sv
@@ -38,6 +38,7 @@
   input  logic [31:0] threshold,
   input  logic        packet_done,
   input  logic [1:0]  drop_count,
+  input  logic [2:0]  drop_cause,
   input  logic [3:0]  chain_saturated,
   input  logic        parity_error
 );
@@ -52,8 +53,9 @@
   localparam logic [5:0] WORD_SATURATIONS = 6'd7;
   localparam logic [5:0] WORD_PARITY_ERRORS = 6'd8;
   localparam logic [5:0] WORD_THRESHOLD = 6'd9;
+  localparam logic [5:0] WORD_DROP_CAUSE = 6'd10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4443_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4443_0002;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -93,6 +95,7 @@
   logic [31:0] read_snapshot;
   logic [31:0] packets;
   logic [15:0] drops;
+  logic [2:0]  drop_causes;
   logic [15:0] saturations;
   logic [15:0] parity_errors;
   logic [3:0]  saturated_q;
@@ -141,10 +144,10 @@
       write_request <= write_fire;
       read_request <= ar_taken;
       if (aw_taken) begin
-        bresp_error <= s_axi_awaddr[7:2] > WORD_THRESHOLD;
+        bresp_error <= s_axi_awaddr[7:2] > WORD_DROP_CAUSE;
       end
       if (ar_taken) begin
-        rresp_error <= read_word > WORD_THRESHOLD;
+        rresp_error <= read_word > WORD_DROP_CAUSE;
       end
     end
   end
@@ -185,6 +188,7 @@
       WORD_SATURATIONS: read_value = {16'd0, saturations};
       WORD_PARITY_ERRORS: read_value = {16'd0, parity_errors};
       WORD_THRESHOLD: read_value = threshold;
+      WORD_DROP_CAUSE: read_value = {29'd0, drop_causes};
       default: read_value = 32'd0;
     endcase
   end
@@ -276,6 +280,18 @@
     .count     (drops)
   );
 
+  // Drop causes stay set until a write to DROP_CAUSE. A cause in the cycle of that
+  // write is kept, as a counter keeps an increment in the cycle of its clear.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      drop_causes <= 3'd0;
+    end else if (write_pulse && write_word == WORD_DROP_CAUSE) begin
+      drop_causes <= drop_cause;
+    end else begin
+      drop_causes <= drop_causes | drop_cause;
+    end
+  end
+
   ce_event_counter u_saturations (
     .clk       (clk),
     .rst_n     (core_rst_n),
--- a/rtl/ce_noise_combiner.sv
+++ b/rtl/ce_noise_combiner.sv
@@ -23,7 +23,8 @@
   input  logic [15:0]  noise_factor,
   output logic         packet_running,
   output logic         packet_waiting,
-  output logic [1:0]   drop_count
+  output logic [1:0]   drop_count,
+  output logic [2:0]   drop_cause
 );
 
   localparam logic [1:0] REPORT_NONE = 2'd0;
@@ -266,16 +267,18 @@
     end
   end
 
-  // Commands and drop count
+  // Commands, drop count and drop causes
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       nf_start <= 1'b0;
       nf_abort <= 1'b0;
       drop_count <= 2'd0;
+      drop_cause <= 3'd0;
     end else begin
       nf_start <= start_now;
       nf_abort <= abort_now;
       drop_count <= 2'(arriving_drop) + 2'(waiting_drop) + 2'(abort_now);
+      drop_cause <= {abort_now, waiting_drop, arriving_drop};
     end
   end
 
--- a/rtl/desna_ce.sv
+++ b/rtl/desna_ce.sv
@@ -80,6 +80,7 @@
   logic         packet_waiting;
   logic         packet_done;
   logic [1:0]   drop_count;
+  logic [2:0]   drop_cause;
   logic         parity_error;
 
   logic [7:0]   scan_chain0_to_chain1;
@@ -265,6 +266,7 @@
     .threshold       (nf_threshold),
     .packet_done     (packet_done),
     .drop_count      (drop_count),
+    .drop_cause      (drop_cause),
     .chain_saturated (sts_saturated),
     .parity_error    (parity_error)
   );
@@ -293,7 +295,8 @@
     .noise_factor       (noise_factor),
     .packet_running     (packet_running),
     .packet_waiting     (packet_waiting),
-    .drop_count         (drop_count)
+    .drop_count         (drop_count),
+    .drop_cause         (drop_cause)
   );
 
   // Matrices
