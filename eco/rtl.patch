--- a/rtl/angle_buf.sv
+++ b/rtl/angle_buf.sv
@@ -22,6 +22,7 @@
     output logic [63:0] rd_data,
 
     input  logic        bist_hold,
+    input  logic        tach_mute,
     output logic        resamp_idle,
 
     output logic        ab0_men,
@@ -172,10 +173,13 @@
                 end
             end
 
-            // The memory test overwrites both buffers.
-            if (bist_hold) begin
+            // The memory test overwrites both buffers, and no revolution
+            // that a tach mute touched is extracted.
+            if (bist_hold || tach_mute) begin
                 buffer_lost <= 2'b11;
-                request     <= 1'b0;
+            end
+            if (bist_hold) begin
+                request <= 1'b0;
             end
         end
     end
--- a/rtl/narmada_core.sv
+++ b/rtl/narmada_core.sv
@@ -173,6 +173,9 @@
     logic              alarm_short_rev;
     logic              alarm_extract_overrun;
     logic              alarm_solve_late;
+    logic              tach_mute;
+    logic              adapt_run;
+    logic              output_run;
 
     cfg_regs u_cfg_regs (
         .clk                   (clk_grp[0]),
@@ -205,6 +208,13 @@
         .rst_drv_req           (rst_drv_req)
     );
 
+    // tach alarm mute
+    // The sticky tach alarm holds off solves, extraction and output until
+    // CTRL.clear, also after the tracker has locked again.
+    assign tach_mute  = alarms[3];
+    assign adapt_run  = adapt && !tach_mute;
+    assign output_run = output_en && !tach_mute;
+
     // ========================================================================
     // Angle tracking and resampling, group 1
     // ========================================================================
@@ -300,6 +310,7 @@
         .rd_addr        (ab_rd_addr),
         .rd_data        (ab_rd_data),
         .bist_hold      (bist_hold),
+        .tach_mute      (tach_mute),
         .resamp_idle    (resamp_idle),
         .ab0_men        (ab_men[0]),
         .ab0_wen        (ab_wen[0]),
@@ -446,7 +457,7 @@
         .scan_enable   (scan_enable),
         .mark          (mark),
         .locked        (locked),
-        .adapt         (adapt),
+        .adapt         (adapt_run),
         .init_done     (init_done),
         .bist_hold     (bist_hold),
         .ready         (ready),
@@ -503,7 +514,7 @@
         .frame_done       (frame_done),
         .last_point       (last_point),
         .locked           (locked),
-        .output_en        (output_en),
+        .output_en        (output_run),
         .harm             (harm),
         .gain             (gain),
         .swap_frames      (swap),
