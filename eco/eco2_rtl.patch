--- a/rtl/sdm_ahb_slave.sv
+++ b/rtl/sdm_ahb_slave.sv
@@ -22,6 +22,7 @@
     output logic [7:0]   region,
     output logic [11:0]  config_scale,
     output logic         config_enable,
+    output logic [11:0]  threshold,
 
     output logic         command_start,
     output logic [1:0]   command_code,
@@ -39,6 +40,7 @@
     localparam logic [1:0] COMMAND_SNAPSHOT = 2'd3;
 
     localparam int CONFIG_INDEX = 6;
+    localparam int THRESHOLD_INDEX = 7;
 
     typedef enum logic [2:0] {
         IDLE,
@@ -98,6 +100,7 @@
                 write_command = 1'b1;
                 decoded_code = COMMAND_LOAD;
             end
+            10'h00A: mapped = 1'b1;                 // THRESHOLD, write-only
             10'h00C, 10'h00D, 10'h00E: read_only = 1'b1;
             default: mapped = 1'b0;
         endcase
@@ -106,7 +109,7 @@
     assign access_error = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped || (hwrite && read_only);
     assign starts_command = hwrite ? write_command : word == 10'h00C;
 
-    assign word_index = word[3] ? 3'(CONFIG_INDEX) : word[2:0];
+    assign word_index = word[3] ? (word[1] ? 3'(THRESHOLD_INDEX) : 3'(CONFIG_INDEX)) : word[2:0];
 
     // Write-only registers read as zero
     always_comb begin
@@ -268,6 +271,17 @@
         config_enable <= hwdata[16];
     end
 
+    // DECISION THRESHOLD
+    // Write-only: LOAD takes it into the lanes with CONFIG. hresetn leaves it alone, because LOAD may be reading
+    // it. The core's reset, as seen on hclk, sets 4095, which drops no decision, and no command can run then.
+    always_ff @(posedge hclk) begin
+        if (core_in_reset) begin
+            threshold <= 12'hFFF;
+        end else if (write_pending && write_index == 3'(THRESHOLD_INDEX)) begin
+            threshold <= hwdata[11:0];
+        end
+    end
+
     // COMMIT REGION
     logic region_clk;
 
--- a/rtl/sdm_lane.sv
+++ b/rtl/sdm_lane.sv
@@ -20,7 +20,9 @@
     input  logic [11:0]  scale,
     output logic         err_valid,
     output logic [16:0]  err_dist,
-    input  logic [15:0]  spare_in,
+    /* verilator lint_off UNUSEDSIGNAL */
+    input  logic [15:0]  spare_in,      // 15 and 14 are unused
+    /* verilator lint_on UNUSEDSIGNAL */
     input  logic         scan_en,
     input  logic [11:0]  scan_in,
     output logic [11:0]  scan_out
@@ -35,11 +37,26 @@
         scale_q <= scale;
     end
 
+    // DECISION THRESHOLD
+    // spare_in carries the threshold [11:0], its load strobe [12] and a clear [13]. Bits 11 to 0 come from an hclk
+    // register that holds still from the command's request to its acknowledge, and are taken only on the strobe.
+    // Both resets leave 4095, which no distance exceeds.
+    logic [11:0] threshold;
+
+    always_ff @(posedge clk) begin
+        if (!reset_n_q || spare_in[13]) begin
+            threshold <= 12'hFFF;
+        end else if (spare_in[12]) begin
+            threshold <= spare_in[11:0];
+        end
+    end
+
     // VALID PIPELINE
     logic        accepted;
     logic [11:2] stage_valid;
     logic [11:1] bank_enable;
     logic        found;
+    logic [16:0] nearest_distance;
 
     always_ff @(posedge clk) begin
         if (!reset_n_q) begin
@@ -49,7 +66,7 @@
             llr_valid <= 1'b0;
         end else begin
             stage_valid <= {stage_valid[10:2], accepted};
-            dec_valid <= stage_valid[8] & found;
+            dec_valid <= stage_valid[8] & found & (nearest_distance[16:5] <= threshold);
             err_valid <= stage_valid[8] & found;
             llr_valid <= stage_valid[11];
         end
@@ -173,7 +190,6 @@
     end
 
     // STAGES 6 TO 8: NEAREST CANDIDATE
-    logic [16:0] nearest_distance;
     logic [15:0] nearest_coord;
 
     sdm_nearest #(
--- a/rtl/sdm_top.sv
+++ b/rtl/sdm_top.sv
@@ -58,6 +58,7 @@
     logic [7:0]   region;
     logic [11:0]  config_scale;
     logic         config_enable;
+    logic [11:0]  threshold;
     logic         command_start;
     logic [1:0]   command_code;
     logic         command_busy;
@@ -86,6 +87,7 @@
         .region(region),
         .config_scale(config_scale),
         .config_enable(config_enable),
+        .threshold(threshold),
         .command_start(command_start),
         .command_code(command_code),
         .command_busy(command_busy),
@@ -179,6 +181,25 @@
         .mean_valid(mean_valid)
     );
 
+    // DECISION THRESHOLD
+    // The lanes take the host's threshold one edge after the core accepts LOAD. While the hclk domain is in
+    // reset, as seen on clk, they hold 4095 instead, so that no decision is dropped after either reset.
+    logic        threshold_load;
+    logic        host_ready_seen;
+    logic [15:0] threshold_spare;
+
+    always_ff @(posedge clk) begin
+        threshold_load <= run_load;
+    end
+
+    sdm_sync u_threshold_clear_sync (
+        .clk(clk),
+        .d(hresetn_synced),
+        .q(host_ready_seen)
+    );
+
+    assign threshold_spare = {2'b00, !host_ready_seen, threshold_load, threshold};
+
     // LANES
     /* verilator lint_off UNUSEDSIGNAL */
     logic [3:0] lane_llr_valid;     // lanes 1 to 3 equal lane 0
@@ -203,7 +224,7 @@
         .scale(scale),
         .err_valid(err_valid[0]),
         .err_dist(err_dist[16:0]),
-        .spare_in(16'h0000),
+        .spare_in(threshold_spare),
         .scan_en(scan_en),
         .scan_in(scan_in[11:0]),
         .scan_out(scan_out[11:0])
@@ -228,7 +249,7 @@
         .scale(scale),
         .err_valid(err_valid[1]),
         .err_dist(err_dist[33:17]),
-        .spare_in(16'h0000),
+        .spare_in(threshold_spare),
         .scan_en(scan_en),
         .scan_in(scan_in[23:12]),
         .scan_out(scan_out[23:12])
@@ -253,7 +274,7 @@
         .scale(scale),
         .err_valid(err_valid[2]),
         .err_dist(err_dist[50:34]),
-        .spare_in(16'h0000),
+        .spare_in(threshold_spare),
         .scan_en(scan_en),
         .scan_in(scan_in[35:24]),
         .scan_out(scan_out[35:24])
@@ -278,7 +299,7 @@
         .scale(scale),
         .err_valid(err_valid[3]),
         .err_dist(err_dist[67:51]),
-        .spare_in(16'h0000),
+        .spare_in(threshold_spare),
         .scan_en(scan_en),
         .scan_in(scan_in[47:36]),
         .scan_out(scan_out[47:36])
