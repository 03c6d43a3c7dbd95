--- a/rtl/dpc_flush.sv
+++ b/rtl/dpc_flush.sv
@@ -120,13 +120,15 @@
   end
 
   // With DPC disabled a fall of link up still flushes the slice, but sets no
-  // status, so the flush ends in LINKDOWN. An uncorrectable ECC error found
-  // while such a flush runs sets the status (reason 00) and lets the flush go
-  // on; the end state counts an error found at the finishing edge itself.
+  // status, so the flush ends in LINKDOWN. A trigger that would contain the
+  // port in RUN, found while such a flush runs, sets the status with its
+  // reason and lets the flush go on; the end state counts a trigger found at
+  // the finishing edge itself. Error and software triggers arrive here only
+  // with DPC enabled.
   logic start_flush;
 
   assign start_flush = state_q != STATE_FLUSH && state_next == STATE_FLUSH;
-  assign status_late = state_q == STATE_FLUSH && !status_q && trigger_ecc;
+  assign status_late = state_q == STATE_FLUSH && !status_q && trigger_down;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -152,9 +154,17 @@
           reason_ext_q <= 2'b00;
         end
       end else if (status_late) begin
-        status_q     <= 1'b1;
-        reason_q     <= 2'b00;
-        reason_ext_q <= 2'b00;
+        status_q <= 1'b1;
+        if (trigger_error) begin
+          reason_q     <= 2'b10;
+          reason_ext_q <= 2'b00;
+        end else if (trigger_software) begin
+          reason_q     <= 2'b11;
+          reason_ext_q <= 2'b01;
+        end else begin
+          reason_q     <= 2'b00;
+          reason_ext_q <= 2'b00;
+        end
       end else if (release_now) begin
         status_q     <= 1'b0;
         reason_q     <= 2'b00;
--- a/rtl/dpc_cfg.sv
+++ b/rtl/dpc_cfg.sv
@@ -51,7 +51,7 @@
   localparam logic [31:0] DPC_HEADER_VALUE    = 32'h1401_001D;
   localparam logic [15:0] DPC_CAPABILITY      = 16'h0080;
   localparam logic [31:0] VENDOR_CAP_VALUE    = 32'h0010_000B;
-  localparam logic [31:0] VENDOR_HEADER_VALUE = 32'h0102_0001;
+  localparam logic [31:0] VENDOR_HEADER_VALUE = 32'h0103_0001;
 
   // Reset values
   localparam logic [1:0]  TRIGGER_ENABLE_RESET = 2'b00;
