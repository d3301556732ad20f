--- a/rtl/lsc_fault_ctrl.sv
+++ b/rtl/lsc_fault_ctrl.sv
@@ -23,7 +23,10 @@
     input  logic        main_framing,
     input  logic        packet_error,
     input  logic        status_overflow,
+    // A frame record enters the status FIFO in this cycle
+    input  logic        frame_clear,
     output logic [8:0]  causes,
+    output logic [2:0]  frame_causes,
     output logic [15:0] bucket_level,
     output logic        fault
 );
@@ -123,4 +126,16 @@
         end
     end
 
+    // Frame bits of the status overflow, bucket and gross causes (release
+    // 1.1): set by a cause raised since the last frame record entered the
+    // FIFO, and cleared only when a frame record enters. A cause raised in
+    // the cycle of that push is kept for the next frame record.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_causes <= '0;
+        end else begin
+            frame_causes <= (frame_clear ? 3'd0 : frame_causes) | {raised[8], raised[1:0]};
+        end
+    end
+
 endmodule
--- a/rtl/lsc_report.sv
+++ b/rtl/lsc_report.sv
@@ -17,12 +17,14 @@
     /* verilator lint_on UNUSEDSIGNAL */
     input  logic        frame_done,
     input  logic [8:0]  causes,
+    input  logic [2:0]  frame_causes,
     input  logic [15:0] bucket_level,
     input  logic        sts_tready,
     output logic        sts_tvalid,
     output logic [31:0] sts_tdata,
     output logic        sts_tlast,
-    output logic        status_overflow
+    output logic        status_overflow,
+    output logic        frame_clear
 );
 
     // The FIFO holds 2T + 2 words as T record entries plus the output
@@ -71,10 +73,11 @@
     assign offer           = record_valid || frame_pending;
     assign push            = offer && (count != COUNT_BITS'(ENTRIES));
     assign status_overflow = offer && (count == COUNT_BITS'(ENTRIES));
+    assign frame_clear     = frame_pending && push;
 
     always_comb begin
         if (frame_pending) begin
-            offered = {1'b1, lost, frame_number, 6'd0, 1'b0, causes, 14'd0, bucket_level};
+            offered = {1'b1, lost, frame_number, 6'd0, 1'b0, causes, 11'd0, frame_causes, bucket_level};
         end else begin
             offered = {1'b0, lost, record_word0[28:15], record_word0[9:0], record_word1[29:0]};
         end
--- a/rtl/velvetleaf_lsc.sv
+++ b/rtl/velvetleaf_lsc.sv
@@ -359,6 +359,8 @@
     logic [31:0] record_word1;
     logic        frame_done;
     logic [8:0]  causes;
+    logic [2:0]  frame_causes;
+    logic        frame_clear;
     logic [15:0] bucket_level;
     logic        status_overflow;
 
@@ -422,7 +424,9 @@
         .main_framing    (main_framing),
         .packet_error    (packet_error),
         .status_overflow (status_overflow),
+        .frame_clear     (frame_clear),
         .causes          (causes),
+        .frame_causes    (frame_causes),
         .bucket_level    (bucket_level),
         .fault           (fault)
     );
@@ -438,12 +442,14 @@
         .record_word1    (record_word1),
         .frame_done      (frame_done),
         .causes          (causes),
+        .frame_causes    (frame_causes),
         .bucket_level    (bucket_level),
         .sts_tready      (sts_tready),
         .sts_tvalid      (sts_tvalid),
         .sts_tdata       (sts_tdata),
         .sts_tlast       (sts_tlast),
-        .status_overflow (status_overflow)
+        .status_overflow (status_overflow),
+        .frame_clear     (frame_clear)
     );
 
 endmodule
