diff --git a/rtl/top/xeng_config.sv b/rtl/top/xeng_config.sv
index 8f488a5..2de69d4 100644
--- a/rtl/top/xeng_config.sv
+++ b/rtl/top/xeng_config.sv
@@ -20,12 +20,15 @@ module xeng_config (
     output logic [7:0]        coeff_value,
     output logic              coeff_busy,  // the select serves a register read this cycle
     output logic              rearm_request,
+    output logic              force_request,
 
     input  logic              frozen,
     input  logic              engine_ready,
     input  logic [15:0]       dumps_evaluated,
     input  logic [15:0]       next_dump,
     input  logic              record_valid,
+    input  logic              record_forced,
+    input  logic              record_no_dump,
     input  logic [15:0]       record_dump,
     input  logic [6:0]        record_trial,
     input  logic [3:0]        record_width,
@@ -45,13 +48,17 @@ module xeng_config (
     localparam logic [15:0] ADDR_REARM   = 16'h0002;
     localparam logic [15:0] ADDR_RSHIFT  = 16'h0003;
     localparam logic [15:0] ADDR_PSHIFT  = 16'h0004;
+    localparam logic [15:0] ADDR_FREEZE  = 16'h000A;
+    localparam logic [15:0] ADDR_ID      = 16'h000B;
 
     logic [7:0]  coeff [256];
     logic        access_rst_n;
     logic        write_strobe;
+    logic        freeze_write;
     logic        in_threshold;
     logic        in_coeff;
     logic        in_short;
+    logic        in_id;
 
     logic [7:0]       select_index;
     logic [15:0][7:0] coeff_group;   // entry select_index[3:0] of each group of 16
@@ -63,6 +70,7 @@ module xeng_config (
 
     logic        read_pending;
     logic        ring_pending;
+    logic [3:0]  freeze_wait;   // cycles since a FREEZE write, 0 when idle
     logic [1:0]  ring_slice;
     logic [31:0] read_short;
     logic [19:0] read_threshold;
@@ -72,9 +80,11 @@ module xeng_config (
     // ring read in flight is never answered then and the port repeats it.
     assign access_rst_n = config_rst_n && core_ready;
     assign write_strobe = access_start && access_we;
+    assign freeze_write = write_strobe && access_addr == ADDR_FREEZE;
     assign in_threshold = access_addr[15:3] == 13'h0002;
     assign in_coeff     = access_addr[15:8] == 8'h01;
     assign in_short     = access_addr[15:4] == 12'h000 && access_addr[3:0] <= 4'd9;
+    assign in_id        = access_addr == ADDR_ID;
 
     // SETTINGS
     always_ff @(posedge clk) begin
@@ -83,8 +93,10 @@ module xeng_config (
             ring_shift     <= '0;
             power_shift    <= '0;
             rearm_request  <= 1'b0;
+            force_request  <= 1'b0;
         end else begin
             rearm_request <= write_strobe && access_addr == ADDR_REARM;
+            force_request <= freeze_write;
             if (write_strobe && access_addr == ADDR_CONTROL) begin
                 trigger_enable <= access_wdata[0];
             end
@@ -158,7 +170,8 @@ module xeng_config (
             4'h3: short_value[4:0] = ring_shift;
             4'h4: short_value[4:0] = power_shift;
             4'h5: short_value[15:0] = record_dump;
-            4'h6: short_value = {15'h0, record_valid, 4'h0, record_width, 1'b0, record_trial};
+            4'h6: short_value = {13'h0, record_no_dump, record_forced, record_valid, 4'h0, record_width, 1'b0,
+                                 record_trial};
             4'h7: short_value[18:0] = record_sum;
             4'h8: short_value[15:0] = dumps_evaluated;
             4'h9: short_value[15:0] = next_dump;
@@ -175,17 +188,30 @@ module xeng_config (
     end
 
     // ACCESS SEQUENCE
+    // A FREEZE write is done eight cycles after the core takes it, so that
+    // the acknowledge leaves the core with the forced record, once the
+    // freeze has reached the rings and trig_out is 1.
     always_ff @(posedge clk) begin
         if (!access_rst_n) begin
             read_pending <= 1'b0;
             ring_pending <= 1'b0;
             ring_rd_req  <= '0;
             access_done  <= 1'b0;
+            freeze_wait  <= '0;
         end else begin
             access_done  <= 1'b0;
             ring_rd_req  <= '0;
             read_pending <= 1'b0;
-            if (access_start && access_we) begin
+            if (freeze_wait == 4'd8) begin
+                freeze_wait <= '0;
+                access_done <= 1'b1;
+            end else if (freeze_wait != 4'd0) begin
+                freeze_wait <= freeze_wait + 4'd1;
+            end
+
+            if (freeze_write) begin
+                freeze_wait <= 4'd1;
+            end else if (access_start && access_we) begin
                 access_done <= 1'b1;
             end else if (access_start && access_addr[15]) begin
                 ring_pending <= 1'b1;
@@ -223,7 +249,7 @@ module xeng_config (
             end else if (in_coeff) begin
                 access_rdata <= {24'h000000, coeff_value};
             end else begin
-                access_rdata <= '0;
+                access_rdata <= {31'h0, in_id};  // ID reads 1 in this revision
             end
         end else if (ring_pending && ring_rd_ack[ring_slice]) begin
             access_rdata <= ring_rd_data[ring_slice];
diff --git a/rtl/top/xeng_top.sv b/rtl/top/xeng_top.sv
index 2ab60a5..046053d 100644
--- a/rtl/top/xeng_top.sv
+++ b/rtl/top/xeng_top.sv
@@ -123,6 +123,7 @@ module xeng_top (
     logic [7:0]        coeff_value;
     logic              coeff_busy;
     logic              rearm_request;
+    logic              force_request;
     logic [3:0]        ring_rd_req;
     logic [10:0]       ring_rd_addr;
     logic [1:0]        ring_rd_lane;
@@ -132,6 +133,8 @@ module xeng_top (
     logic [15:0]       dumps_evaluated;
     logic [15:0]       next_dump;
     logic              record_valid;
+    logic              record_forced;
+    logic              record_no_dump;
     logic [15:0]       record_dump;
     logic [6:0]        record_trial;
     logic [3:0]        record_width;
@@ -500,10 +503,15 @@ module xeng_top (
         .trigger_enable  (trigger_enable),
         .threshold       (threshold),
         .rearm_request   (rearm_request),
+        .force_request   (force_request),
+        .ring_valid      (ring_valid_link),
+        .ring_dump       (ring_dump_link),
         .frozen          (frozen),
         .rearm           (rearm),
         .trig_out        (trig_out),
         .record_valid    (record_valid),
+        .record_forced   (record_forced),
+        .record_no_dump  (record_no_dump),
         .record_dump     (record_dump),
         .record_trial    (record_trial),
         .record_width    (record_width),
@@ -550,11 +558,14 @@ module xeng_top (
         .coeff_value     (coeff_value),
         .coeff_busy      (coeff_busy),
         .rearm_request   (rearm_request),
+        .force_request   (force_request),
         .frozen          (frozen),
         .engine_ready    (engine_ready),
         .dumps_evaluated (dumps_evaluated),
         .next_dump       (next_dump),
         .record_valid    (record_valid),
+        .record_forced   (record_forced),
+        .record_no_dump  (record_no_dump),
         .record_dump     (record_dump),
         .record_trial    (record_trial),
         .record_width    (record_width),
diff --git a/rtl/top/xeng_trigger.sv b/rtl/top/xeng_trigger.sv
index a6c74b9..5b10464 100644
--- a/rtl/top/xeng_trigger.sv
+++ b/rtl/top/xeng_trigger.sv
@@ -15,12 +15,17 @@ module xeng_trigger (
     input  logic             trigger_enable,
     input  logic [7:0][19:0] threshold,
     input  logic             rearm_request,
+    input  logic             force_request,  // a FREEZE write, one cycle
+    input  logic [3:0]       ring_valid,     // link stage of each slice's ring report
+    input  logic [3:0][15:0] ring_dump,
 
     output logic             frozen,
     output logic             rearm,      // one cycle, with the fall of frozen
     output logic             trig_out,
 
     output logic             record_valid,
+    output logic             record_forced,
+    output logic             record_no_dump,
     output logic [15:0]      record_dump,
     output logic [6:0]       record_trial,
     output logic [3:0]       record_width,
@@ -76,6 +81,19 @@ module xeng_trigger (
     logic [3:0]       first_index;
     logic             trig_stage;
 
+    // FORCED FREEZE
+    logic             forced;
+    logic [3:0]       force_count;    // cycles since a forced freeze, 0 when idle
+    logic             force_capture;
+    logic             rings_hold;
+    logic [15:0]      rings_dump;
+
+    function automatic logic [15:0] older(input logic [15:0] a, input logic [15:0] b);
+        logic signed [15:0] difference;
+        difference = signed'(a - b);
+        return (difference < 0) ? a : b;
+    endfunction
+
     // BOXCAR FIELDS
     // A boxcar word keeps, for each trial of the pair, the boxcars of width
     // 1 to 7 that ended at the dump before, each just wide enough for its
@@ -177,7 +195,10 @@ module xeng_trigger (
     end
 
     // FREEZE
-    assign found = crossing_valid && crossing != '0 && !frozen;
+    // A crossing and a FREEZE write in the same cycle freeze once, with the
+    // crossing's record.
+    assign found  = crossing_valid && crossing != '0 && !frozen;
+    assign forced = force_request && !frozen && !found;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -189,12 +210,34 @@ module xeng_trigger (
             capture <= found && !rearm_request;
             if (rearm_request) begin
                 frozen <= 1'b0;
-            end else if (found) begin
+            end else if (found || forced) begin
                 frozen <= 1'b1;
             end
         end
     end
 
+    // FORCED RECORD
+    // The last ring write can fall two cycles after the freeze. Each slice's
+    // report, the oldest of the dumps its sub-bands last wrote whole, reaches
+    // the link stage three cycles later. The record is taken three cycles
+    // after that, eight cycles after the freeze, from the oldest of the four
+    // reports. The links lie far apart, so the path from them to the record
+    // is timed over those three cycles, in which the reports cannot change.
+    always_ff @(posedge clk) begin
+        if (!rst_n || rearm_request || force_capture) begin
+            force_count <= '0;
+        end else if (forced) begin
+            force_count <= 4'd1;
+        end else if (force_count != 4'd0) begin
+            force_count <= force_count + 4'd1;
+        end
+    end
+
+    assign force_capture = force_count == 4'd8;
+
+    assign rings_hold = &ring_valid;
+    assign rings_dump = older(older(ring_dump[0], ring_dump[1]), older(ring_dump[2], ring_dump[3]));
+
     // TRIGGER RECORD
     // The boxcar stage is loaded every other cycle, so it still holds the
     // sums while the crossing is picked. The record is written one cycle
@@ -219,19 +262,31 @@ module xeng_trigger (
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            record_valid <= 1'b0;
-            record_dump  <= '0;
-            record_trial <= '0;
-            record_width <= '0;
-            record_sum   <= '0;
+            record_valid   <= 1'b0;
+            record_forced  <= 1'b0;
+            record_no_dump <= 1'b0;
+            record_dump    <= '0;
+            record_trial   <= '0;
+            record_width   <= '0;
+            record_sum     <= '0;
         end else if (rearm_request) begin
             record_valid <= 1'b0;
         end else if (capture) begin
-            record_valid <= 1'b1;
-            record_dump  <= eval_dump;
-            record_trial <= {capture_group, capture_pair, capture_index[3]};
-            record_width <= {1'b0, capture_index[2:0]} + 4'd1;
-            record_sum   <= capture_sum;
+            record_valid   <= 1'b1;
+            record_forced  <= 1'b0;
+            record_no_dump <= 1'b0;
+            record_dump    <= eval_dump;
+            record_trial   <= {capture_group, capture_pair, capture_index[3]};
+            record_width   <= {1'b0, capture_index[2:0]} + 4'd1;
+            record_sum     <= capture_sum;
+        end else if (force_capture) begin
+            record_valid   <= 1'b1;
+            record_forced  <= 1'b1;
+            record_no_dump <= !rings_hold;
+            record_dump    <= rings_hold ? rings_dump : 16'h0000;
+            record_trial   <= '0;
+            record_width   <= '0;
+            record_sum     <= '0;
         end
     end
 
@@ -250,6 +305,7 @@ module xeng_trigger (
 
     // A crossing sum read at edge n raises trig_out at edge n + 6: the
     // freeze logic sees it four edges after the read, the pin two later.
+    // A FREEZE write that the core takes at edge n raises it at n + 3.
     // The checks start only after a reset has been seen, because from a
     // random power-up state the pipeline holds arbitrary values until then.
     // The flag feeds nothing but the checks, so synthesis removes it.
@@ -265,6 +321,14 @@ module xeng_trigger (
         found |-> $past(eval_read, 4));
 
     pin_from_crossing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
-        $rose(trig_out) == $past(found && !rearm_request, 3));
+        $past(found && !rearm_request, 3) |-> $rose(trig_out));
+
+    // The reports are steady in the three cycles before a forced capture.
+    reports_steady : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
+        force_capture |-> $stable(ring_dump) && $stable(ring_valid) && $past($stable(ring_dump))
+            && $past($stable(ring_valid)));
+
+    pin_from_request : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
+        $rose(trig_out) |-> $past((found || force_request) && !rearm_request, 3));
 
 endmodule
