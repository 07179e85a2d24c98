diff --git a/tb/xeng_model.sv b/tb/xeng_model.sv
index 1a09585..7d8a783 100644
--- a/tb/xeng_model.sv
+++ b/tb/xeng_model.sv
@@ -32,11 +32,14 @@ package xeng_model;
     localparam bit [15:0] REG_TSUM = 16'h0007;
     localparam bit [15:0] REG_DUMPS = 16'h0008;
     localparam bit [15:0] REG_NEXT = 16'h0009;
+    localparam bit [15:0] REG_FREEZE = 16'h000A;
+    localparam bit [15:0] REG_ID = 16'h000B;
     localparam bit [15:0] REG_THRESHOLD = 16'h0010;
     localparam bit [15:0] REG_COEFF = 16'h0100;
     localparam bit [15:0] REG_RING = 16'h8000;
 
     localparam bit [19:0] THRESHOLD_RESET = 20'hFFFFF;
+    localparam bit [31:0] REVISION_ID = 32'd1;
 
     // SAMPLE KINDS
     typedef enum int {
@@ -252,6 +255,19 @@ package xeng_model;
         bit [18:0] sums[TRIALS][WIDTHS];
     endclass
 
+    // RING WRITE OF A FRAME
+    // Kept until the frame has left on the visibility stream, so that a forced freeze can take back a write
+    // that the core had not finished.
+    class frame_effect;
+        bit written;
+        int s;
+        int slot;
+        bit [127:0] words[FRAME_WORDS];
+        bit valid;
+        bit had_frame;
+        bit [15:0] last_dump;
+    endclass
+
     // SLICE
     class slice_model;
         int id;
@@ -285,6 +301,7 @@ package xeng_model;
         bit drop_next;      // the next snapshot finds the previous one unsent
 
         vis_word_t vis[$];
+        frame_effect effects[$];   // one per frame in vis
         snapshot snapshots[$];
         int blocks;
         int late_frames;
@@ -322,6 +339,7 @@ package xeng_model;
             overrun = 0;
             drop_next = 0;
             vis.delete();
+            effects.delete();
             snapshots.delete();
         endfunction
 
@@ -420,11 +438,58 @@ package xeng_model;
                     entry.data = sb_sum[s][word];
                     vis.push_back(entry);
                 end
+                effects.push_back(effect_of(s, int'(sb_dump[s]) % RING_SLOTS, !frozen));
             end
             if (!frozen)
                 write_ring(s, head, rshift);
         endfunction
 
+        function frame_effect effect_of(int s, int slot, bit written);
+            frame_effect effect = new;
+            int base = FRAME_WORDS * (SUBBANDS * slot + s);
+            effect.written = written;
+            effect.s = s;
+            effect.slot = slot;
+            for (int word = 0; word < FRAME_WORDS; word++)
+                effect.words[word] = ring[base + word];
+            effect.valid = ring_valid[s][slot];
+            effect.had_frame = sb_written[s];
+            effect.last_dump = sb_written_dump[s];
+            return effect;
+        endfunction
+
+        // A frame's ring write is final once its last word has left.
+        function vis_word_t take_word();
+            vis_word_t word = vis.pop_front();
+            if (word.last && effects.size() > 0)
+                void'(effects.pop_front());
+            return word;
+        endfunction
+
+        // Undoes the ring writes of the frames still on their way out, newest first. A frame that replaced a
+        // valid one returns 1, because whether the core had cleared that valid bit is not seen at the ports.
+        function bit take_back();
+            return take_back_frames(effects);
+        endfunction
+
+        function bit take_back_frames(frame_effect frames[$]);
+            bit unclear = 0;
+            for (int i = frames.size() - 1; i >= 0; i--) begin
+                frame_effect effect = frames[i];
+                int base = FRAME_WORDS * (SUBBANDS * effect.slot + effect.s);
+                if (!effect.written)
+                    continue;
+                for (int word = 0; word < FRAME_WORDS; word++)
+                    ring[base + word] = effect.words[word];
+                ring_valid[effect.s][effect.slot] = effect.valid;
+                sb_written[effect.s] = effect.had_frame;
+                sb_written_dump[effect.s] = effect.last_dump;
+                unclear |= effect.valid;
+                effect.written = 0;
+            end
+            return unclear;
+        endfunction
+
         function void write_ring(int s, bit [63:0] head, bit [4:0] rshift);
             bit [15:0] number = head[15:0];
             int slot = int'(number) % RING_SLOTS;
@@ -507,6 +572,8 @@ package xeng_model;
 
         bit frozen;
         bit record_valid;
+        bit record_forced;
+        bit record_no_dump;
         bit [15:0] record_dump;
         bit [6:0] record_trial;
         bit [3:0] record_width;
@@ -559,6 +626,8 @@ package xeng_model;
             evaluated = '0;
             frozen = 0;
             record_valid = 0;
+            record_forced = 0;
+            record_no_dump = 0;
             record_dump = '0;
             record_trial = '0;
             record_width = '0;
@@ -612,10 +681,12 @@ package xeng_model;
                 REG_RSHIFT: return {27'b0, rshift};
                 REG_PSHIFT: return {27'b0, pshift};
                 REG_TDUMP: return {16'b0, record_dump};
-                REG_TINFO: return {15'b0, record_valid, 4'b0, record_width, 1'b0, record_trial};
+                REG_TINFO: return {13'b0, record_no_dump, record_forced, record_valid, 4'b0, record_width, 1'b0,
+                                   record_trial};
                 REG_TSUM: return {13'b0, record_sum};
                 REG_DUMPS: return {16'b0, evaluated};
                 REG_NEXT: return {16'b0, next_dump};
+                REG_ID: return REVISION_ID;
                 default: ;
             endcase
             if (address >= REG_THRESHOLD && address < REG_THRESHOLD + WIDTHS)
@@ -695,6 +766,43 @@ package xeng_model;
             return all_written || all_newer;
         endfunction
 
+        // FORCED FREEZE
+        // Applied in the cycle where trig_out rises, when the freeze reaches the rings, and not at the
+        // acknowledge. Frames still leaving then were not whole and are taken back, unless the bench sorts them
+        // out itself. Returns 1 when a frame taken back replaced a valid one.
+        function bit force_freeze(bit undo = 1);
+            bit unclear = 0;
+            if (frozen)
+                return 0;
+            for (int k = 0; k < SLICES; k++)
+                if (undo)
+                    unclear |= slices[k].take_back();
+            frozen = 1;
+            freezes++;
+            forced_record();
+            engine_step();
+            return unclear;
+        endfunction
+
+        // The forced record names the oldest of the 16 dumps that the sub-bands last wrote whole.
+        function void forced_record();
+            bit whole = 1;
+            bit [15:0] oldest = slices[0].sb_written_dump[0];
+            for (int k = 0; k < SLICES; k++)
+                for (int s = 0; s < SUBBANDS; s++)
+                    if (!slices[k].sb_written[s])
+                        whole = 0;
+                    else if (older(slices[k].sb_written_dump[s], oldest))
+                        oldest = slices[k].sb_written_dump[s];
+            record_valid = 1;
+            record_forced = 1;
+            record_no_dump = !whole;
+            record_dump = whole ? oldest : '0;
+            record_trial = '0;
+            record_width = '0;
+            record_sum = '0;
+        endfunction
+
         function void scatter(int k, snapshot snap);
             for (int band = 0; band < BANDS; band++) begin
                 int b = BANDS * k + band;
@@ -728,6 +836,8 @@ package xeng_model;
                         frozen = 1;
                         freezes++;
                         record_valid = 1;
+                        record_forced = 0;
+                        record_no_dump = 0;
                         record_dump = next_dump;
                         record_trial = 7'(trial);
                         record_width = 4'(w);
diff --git a/tb/xeng_tb.sv b/tb/xeng_tb.sv
index ada6097..942ef89 100644
--- a/tb/xeng_tb.sv
+++ b/tb/xeng_tb.sv
@@ -11,6 +11,8 @@ module xeng_tb;
     localparam int ACK_LIMIT = 16;            // reg_clk cycles from request to acknowledge
     localparam int ENGINE_READY_LIMIT = 3000;
     localparam int WATCHDOG_LIMIT = 60000;
+    localparam int FRAME_PLACE_LIMIT = 90;    // words of a frame sent, below which its ring write cannot have ended
+    localparam int FRAME_END_MARGIN = 8;      // cycles after a frame's last word until its ring write has surely ended
 
     // CLOCKS AND RESETS
     real period_ns;
@@ -104,6 +106,7 @@ module xeng_tb;
     longint vis_words;
     int frame_place[SLICES];   // words of the frame under way that each slice has sent, 0 between frames
     int freeze_place[SLICES];
+    longint frame_end[SLICES];  // cycle of each slice's latest last word
 
     bit trig_seen;
     bit trig_before;
@@ -113,6 +116,22 @@ module xeng_tb;
     int freezes_seen;
     longint freeze_cycle;
     bit rearm_pending;
+    longint rise_log[$];
+    longint fall_log[$];
+
+    bit freeze_flight;        // a FREEZE write is out
+    bit freeze_unsettled;     // the test reads back which frames the FREEZE caught
+    frame_effect caught[SLICES][$];
+    longint freeze_until;     // last cycle in which the core may still perform a FREEZE that was dropped
+    longint request_cycle;
+    longint ack_cycle;
+    realtime edge_time;       // of the latest falling edge of clk
+    realtime reg_edge_time;   // of the latest falling edge of reg_clk
+
+    // planned reset pin falls and releases, by falling edge of clk
+    longint core_fall_at;
+    longint core_release_at;
+    longint reg_fall_at;
 
     longint core_fall;
     longint core_rise;
@@ -244,11 +263,13 @@ module xeng_tb;
                 fail($sformatf("unexpected visibility word %h last %b from slice %0d", vis_data, vis_last, k));
                 return;
             end
-            expected = model.slices[k].vis.pop_front();
+            expected = model.slices[k].take_word();
             if (seen != expected)
                 fail($sformatf("slice %0d visibility word %h last %b, expected %h last %b",
                                k, seen.data, seen.last, expected.data, expected.last));
             frame_place[k] = vis_last ? 0 : frame_place[k] + 1;
+            if (vis_last)
+                frame_end[k] = cycle;
         end
     endfunction
 
@@ -261,10 +282,16 @@ module xeng_tb;
 
     // TRIGGER MONITOR
     function automatic void watch_trigger();
-        if (trig_out === 1'b1 && !trig_before)
+        if (trig_out === 1'b1 && !trig_before) begin
             trig_rise_cycle = cycle;
-        if (trig_out !== 1'b1 && trig_before)
+            rise_log.push_back(cycle);
+            if (rst_n && (freeze_flight || cycle <= freeze_until))
+                take_freeze();
+        end
+        if (trig_out !== 1'b1 && trig_before) begin
             trig_fall_cycle = cycle;
+            fall_log.push_back(cycle);
+        end
         trig_before = (trig_out === 1'b1);
         if (model.freezes != freezes_seen) begin
             freezes_seen = model.freezes;
@@ -288,6 +315,25 @@ module xeng_tb;
         end
     endfunction
 
+    // The model takes a FREEZE in the cycle where trig_out rises for it. A frame that is leaving then must be
+    // early enough that its ring write cannot have ended, or long enough gone that it surely has.
+    function automatic void take_freeze();
+        if (model.frozen)
+            return;
+        if (freeze_unsettled) begin
+            for (int k = 0; k < SLICES; k++)
+                caught[k] = model.slices[k].effects;
+            void'(model.force_freeze(0));
+            return;
+        end
+        for (int k = 0; k < SLICES; k++)
+            if (frame_place[k] > FRAME_PLACE_LIMIT || cycle < frame_end[k] + FRAME_END_MARGIN)
+                fail($sformatf("the FREEZE met slice %0d at word %0d of a frame, %0d cycles after the last one ended",
+                               k, frame_place[k], cycle - frame_end[k]));
+        if (model.force_freeze())
+            fail("the FREEZE caught a frame over a slot that held a valid frame");
+    endfunction
+
     // OUTPUTS IN RESET
     function automatic void watch_core_reset();
         bit quiet = (!rst_n && cycle >= core_fall + RESET_QUIET) || (rst_n && cycle <= core_rise + 2);
@@ -305,6 +351,8 @@ module xeng_tb;
         if (bench_key == BENCH_KEY) begin
             cycle++;
             verdict::cycle = cycle;
+            edge_time = $realtime;
+            follow_reset_plan();
             watch_core_reset();
             drive_streams();
             watch_visibility();
@@ -315,6 +363,7 @@ module xeng_tb;
     always @(negedge reg_clk)
         if (bench_key == BENCH_KEY) begin
             reg_cycle++;
+            reg_edge_time = $realtime;
             if ((!reg_rst_n && reg_cycle >= reg_fall + 4) || (reg_rst_n && reg_cycle <= reg_rise + 2)) begin
                 if (reg_ack)
                     fail("reg_ack during the register port reset");
@@ -332,6 +381,11 @@ module xeng_tb;
             rdata_before = reg_rdata;
         end
 
+    // The rings are frozen before a FREEZE is acknowledged, unless a core reset came during the write.
+    always @(posedge reg_ack)
+        if (bench_key == BENCH_KEY && freeze_flight && reg_rst_n && trig_out !== 1'b1 && core_fall < request_cycle)
+            fail("reg_ack rose for a FREEZE while trig_out was 0");
+
     // WATCHDOG
     initial begin
         longint seen = -1;
@@ -360,6 +414,7 @@ module xeng_tb;
         trig_seen = 0;
         freezes_seen = model.freezes;
         engine_ready = 0;
+        frame_place = '{default: 0};
     endfunction
 
     function automatic void core_reset_release();
@@ -393,6 +448,15 @@ module xeng_tb;
         reg_reset_release();
     endtask
 
+    function automatic void follow_reset_plan();
+        if (cycle == core_fall_at)
+            core_reset_assert();
+        if (cycle == core_release_at)
+            core_reset_release();
+        if (cycle == reg_fall_at)
+            reg_reset_assert();
+    endfunction
+
     // RESET AGENTS
     // Each pulses its reset a set time after the next register request rises, while the test runs the access.
     // Long processes are split by the simulator, and the split breaks fork and join, so the bench uses none.
@@ -468,6 +532,9 @@ module xeng_tb;
             reg_wdata = request_data;
             reg_req = 1;
             request_start = $realtime;
+            request_cycle = cycle;
+            if (request_we && request_address == REG_FREEZE)
+                freeze_flight = 1;
             forever begin
                 @(negedge reg_clk) #0.1;
                 if (!reg_rst_n) begin
@@ -495,8 +562,13 @@ module xeng_tb;
                         fail("trig_out still 1 when the re-arm was acknowledged");
                     trig_seen = 0;
                 end
+                ack_cycle = cycle;
                 progress++;
             end
+            // A dropped FREEZE may still have been performed, and shows a few cycles after the drop.
+            if (freeze_flight && request_dropped)
+                freeze_until = cycle + 16;
+            freeze_flight = 0;
             reg_req = 0;
             waited = 0;
             while (reg_ack && reg_rst_n) begin
@@ -856,9 +928,9 @@ module xeng_tb;
     // REGISTER MAP
     task automatic test_registers();
         bit [15:0] listed[$] = '{REG_CONTROL, REG_STATUS, REG_REARM, REG_RSHIFT, REG_PSHIFT, REG_TDUMP,
-                                 REG_TINFO, REG_TSUM, REG_DUMPS, REG_NEXT};
-        bit [15:0] read_only[$] = '{REG_STATUS, REG_TDUMP, REG_TINFO, REG_TSUM, REG_DUMPS, REG_NEXT};
-        bit [15:0] unlisted[$] = '{16'h000A, 16'h000B, 16'h000C, 16'h000D, 16'h000E, 16'h000F, 16'h0018, 16'h001F,
+                                 REG_TINFO, REG_TSUM, REG_DUMPS, REG_NEXT, REG_FREEZE, REG_ID};
+        bit [15:0] read_only[$] = '{REG_STATUS, REG_TDUMP, REG_TINFO, REG_TSUM, REG_DUMPS, REG_NEXT, REG_ID};
+        bit [15:0] unlisted[$] = '{16'h000C, 16'h000D, 16'h000E, 16'h000F, 16'h0018, 16'h001F,
                                    16'h0020, 16'h0040, 16'h0080, 16'h00FF, 16'h0200, 16'h0201, 16'h0310, 16'h0400,
                                    16'h0800, 16'h1000, 16'h1010, 16'h2000, 16'h2100, 16'h4000, 16'h4001, 16'h7FFF};
         bit [15:0] first = 16'($urandom);
@@ -1831,10 +1903,668 @@ module xeng_tb;
         check_ring_dump(first + 5);
     endtask
 
+    // FORCED FREEZE
+    task automatic write_freeze();
+        int rises = trig_rises;
+        bit was_frozen = model.frozen;
+        write_register(REG_FREEZE, $urandom);
+        if (trig_rises != rises + (was_frozen ? 0 : 1))
+            fail($sformatf("trig_out rose %0d times for a FREEZE %s", trig_rises - rises,
+                           was_frozen ? "while frozen" : "of running rings"));
+    endtask
+
+    task automatic read_checked(bit [15:0] address, output bit [31:0] value, input string what = "");
+        read_register(address, value);
+        compare_register(address, value, what);
+    endtask
+
+    // Blocks first to last - 1 of one slice's dump, counted in plan order.
+    function automatic void queue_part(int k, int index, int first, int last);
+        int n = 0;
+        foreach (stim.plan[k][i])
+            if (stim.plan[k][i].dump_index == index) begin
+                if (n >= first && n < last)
+                    stream_queue[k].push_back(stim.plan[k][i]);
+                n++;
+            end
+    endfunction
+
+    // FORCED RECORD CHECKS
+    task automatic check_forced(bit no_dump, bit slots = 1);
+        bit [31:0] info;
+        bit [31:0] dump;
+        bit [31:0] sum;
+        check_register(REG_STATUS);
+        read_checked(REG_TINFO, info, "of a forced record");
+        read_checked(REG_TDUMP, dump, "of a forced record");
+        read_checked(REG_TSUM, sum, "of a forced record");
+        if (info != {13'b0, no_dump, 2'b11, 16'b0} || sum != 0 || (no_dump && dump != 0))
+            fail($sformatf("forced record TINFO %h TDUMP %h TSUM %h", info, dump, sum));
+        if (!no_dump && slots)
+            check_dump_slots(dump[15:0]);
+    endtask
+
+    // Slots of TDUMP and TDUMP + 1. A zeroed slot reads as dump 0, so a frame of the next dump counts only
+    // with its valid bit.
+    task automatic check_dump_slots(bit [15:0] dump);
+        bit [15:0] next = dump + 16'd1;
+        bit [31:0] value;
+        bit [31:0] valid;
+        int holders = 0;
+        for (int k = 0; k < SLICES; k++)
+            for (int s = 0; s < SUBBANDS; s++) begin
+                read_checked(ring_address(k, FRAME_WORDS * (SUBBANDS * (int'(dump) % RING_SLOTS) + s) + 16, 0), value,
+                             $sformatf("header of slice %0d sub-band %0d in the slot of TDUMP", k, s));
+                if (value[15:0] != dump)
+                    fail($sformatf("slice %0d sub-band %0d holds dump %0d in the slot of TDUMP %0d",
+                                   k, s, value[15:0], dump));
+                read_checked(ring_address(k, VALID_WORD, s), valid, $sformatf("valid bits of slice %0d", k));
+                if (valid[int'(next) % RING_SLOTS]) begin
+                    read_checked(ring_address(k, FRAME_WORDS * (SUBBANDS * (int'(next) % RING_SLOTS) + s) + 16, 0),
+                                 value, $sformatf("header of slice %0d sub-band %0d in the slot after TDUMP", k, s));
+                    if (value[15:0] == next)
+                        holders++;
+                end
+            end
+        if (holders == SLICES * SUBBANDS)
+            fail($sformatf("every ring also holds dump %0d, newer than TDUMP", next));
+    endtask
+
+    function automatic bit early_in_frames();
+        for (int k = 0; k < SLICES; k++)
+            if (frame_place[k] < 2 || frame_place[k] > 16)
+                return 0;
+        return 1;
+    endfunction
+
+    // FREEZE early in a frame of every slice
+    task automatic freeze_in_frames();
+        longint deadline = cycle + 20000;
+        while (!early_in_frames() && cycle < deadline)
+            @(negedge clk);
+        write_freeze();
+        for (int k = 0; k < SLICES; k++)
+            if (freeze_place[k] < 1 || freeze_place[k] > 64)
+                fail($sformatf("the FREEZE came at word %0d of a slice %0d frame, not early in one", freeze_place[k], k));
+    endtask
+
+    // plan check of the oldest dump
+    function automatic void expect_forced_dump(bit [15:0] dump);
+        if (model.record_dump != dump || model.record_no_dump)
+            fail($sformatf("the model names dump %h, where the plan left dump %h oldest", model.record_dump, dump));
+    endfunction
+
+    task automatic test_freeze();
+        bit [15:0] first = 16'hFFFD;
+        int pulse = 1;
+        int partner = 2 * BANDS + 5;
+        core_model shadow;
+        bit [19:0] threshold;
+        bit frozen_crossing = 0;
+        int entry;
+
+        stim.reserved[pulse] = 1;
+        stim.reserved[partner] = 1;
+
+        // REVISION
+        check_value(REG_ID, REVISION_ID);
+        check_value(REG_FREEZE, 0);
+
+        // EMPTY RINGS, TRIGGER DISABLED
+        write_register(REG_RSHIFT, 5);
+        write_register(REG_PSHIFT, 11);
+        write_freeze();
+        check_forced(1);
+        check_value(REG_FREEZE, 0);
+        write_freeze();
+        check_forced(1);
+        write_register(REG_REARM, 0);
+        check_value(REG_TINFO, 32'h0006_0000);
+        check_record();
+        check_register(REG_STATUS);
+
+        // Dumps 0 to 6 from FFFD, four blocks each in sub-bands 0 to 3. Slice 0 sends sub-band 1 last in dump 5.
+        for (int i = 0; i < 7; i++)
+            for (int k = 0; k < SLICES; k++)
+                stim.add_dump(k, first + 16'(i), 4, SAMPLES_FULL, i, (k == 0 && i == 5) ? 2 : 0);
+
+        // ONE SUB-BAND WITHOUT A FRAME
+        // Slice 3 holds back sub-band 3 of dump 1.
+        queue_blocks(0, 0);
+        for (int k = 0; k < SLICES; k++)
+            queue_part(k, 1, 0, (k == 3) ? 3 : 4);
+        settle();
+        write_freeze();
+        check_forced(1);
+        wait_engine();
+        write_register(REG_REARM, 0);
+        check_value(REG_TINFO, 32'h0006_0000);
+
+        // OLDEST DUMP IN SLICE 2, ACROSS THE WRAP
+        // Slice 2 holds back sub-bands 2 and 3 of dump 4. They last wrote dump FFFF and every other sub-band 0000.
+        queue_part(3, 1, 3, 4);
+        queue_blocks(2, 3);
+        for (int k = 0; k < SLICES; k++)
+            queue_part(k, 4, 0, (k == 2) ? 2 : 4);
+        settle();
+        write_freeze();
+        expect_forced_dump(first + 16'd2);
+        check_forced(0);
+        check_valid_bits();
+        wait_engine();
+        write_register(REG_REARM, 0);
+
+        // OLDEST DUMP IN SLICE 0, TRIGGER ENABLED
+        // Slice 0 holds back sub-band 1 of dump 5, so that sub-band last wrote dump 3.
+        write_register(REG_CONTROL, 1);
+        queue_part(2, 4, 2, 4);
+        for (int k = 0; k < SLICES; k++)
+            queue_part(k, 5, 0, (k == 0) ? 3 : 4);
+        settle();
+        write_freeze();
+        expect_forced_dump(first + 16'd3);
+        check_forced(0, 0);
+        wait_engine();
+        write_register(REG_REARM, 0);
+
+        // IN A FRAME, IN TRAFFIC
+        // The frames of dump 5 sub-band 0 are abandoned, so the record names dump 4.
+        queue_part(0, 5, 3, 4);
+        settle();
+        queue_blocks(6, 6);
+        freeze_in_frames();
+        write_freeze();
+        settle();
+        check_valid_bits();
+        expect_forced_dump(first + 16'd4);
+        check_forced(0);
+        write_register(REG_REARM, 0);
+
+        // One block a dump from dump 7 on. At this power shift a noise block has power 0 and a pulse block 1.
+        write_register(REG_PSHIFT, 18);
+        for (int i = 7; i <= 23; i++)
+            for (int k = 0; k < SLICES; k++)
+                stim.add_dump(k, first + 16'(i), 1, SAMPLES_FULL, i);
+
+        // RE-ARM INSIDE THE CAUGHT FRAME
+        // The visibility stream is held after the FREEZE, so the frames of dump 6 sub-band 0 that it catches end
+        // only after the re-arm. They must stay invalid.
+        queue_blocks(7, 7);
+        freeze_in_frames();
+        vis_mode = VIS_OFF;
+        write_freeze();
+        wait_engine();
+        for (int k = 0; k < SLICES; k++)
+            if (frame_place[k] == 0)
+                fail($sformatf("slice %0d ended its frame before the re-arm", k));
+        write_register(REG_REARM, 0);
+        vis_mode = VIS_ON;
+        settle();
+        check_valid_bits();
+        check_value(REG_TINFO, 32'h0002_0000);
+        check_record();
+
+        // RECORD ACROSS RE-ARMS
+        // The pulse band delays trial d by d dumps and the partner band delays none, so a pulse and its partner
+        // cross on the trial of their gap.
+        set_coeff(pulse, 128);
+        stim.plant(pulse, 8);
+        stim.plant(partner, 10);
+        stim.plant(pulse, 13);
+        stim.plant(partner, 15);
+        stim.plant(pulse, 18);
+        stim.plant(partner, 21);
+
+        // crossing on trial 2, then a FREEZE while frozen
+        shadow = stim.predict(model);
+        threshold = stim.target_threshold(shadow, 1, stim.log_entry(shadow, model.next_dump), first + 16'd10, 2);
+        set_one_threshold(1, threshold);
+        send(8, 12);
+        wait_trigger();
+        settle();
+        expect_record(first + 16'd10, 2, 1);
+        write_freeze();
+        check_value(REG_TINFO, 32'h0001_0102);
+        check_record();
+        write_register(REG_REARM, 0);
+        check_register(REG_STATUS);
+        check_record();
+
+        // FREEZE after the re-arm, then a crossing while frozen that must change nothing
+        write_freeze();
+        check_forced(0, 0);
+        entry = stim.log_entry(shadow, first + 16'd15);
+        for (int d = 0; d < TRIALS; d++)
+            if (entry >= 0 && shadow.log[entry].sums[d][0] > threshold)
+                frozen_crossing = 1;
+        if (!frozen_crossing)
+            fail("the plan has no crossing while frozen");
+        send(13, 17);
+        settle();
+        check_record();
+        write_register(REG_REARM, 0);
+        check_value(REG_TINFO, 32'h0002_0000);
+        check_record();
+
+        // crossing on trial 3, whose record clears the forced bit
+        shadow = stim.predict(model);
+        threshold = stim.target_threshold(shadow, 1, stim.log_entry(shadow, model.next_dump), first + 16'd21, 3);
+        set_one_threshold(1, threshold);
+        send(18, 23);
+        wait_trigger();
+        settle();
+        expect_record(first + 16'd21, 3, 1);
+        check_value(REG_TINFO, 32'h0001_0103);
+        check_valid_bits();
+        if (trig_rises != 9)
+            fail($sformatf("trig_out rose %0d times for nine freezes", trig_rises));
+    endtask
+
+    // FREEZE AGAINST RESETS
+    // W is floor(p + K), with p the request time in clk cycles and K a constant. Each FREEZE measured without
+    // a reset narrows the range of K, and a request goes only where that range leaves one W. A reset pin falls
+    // on a falling edge of clk, so T or C is the fourth rising edge after it.
+    typedef enum int {CORE_RESET, PORT_RESET} reset_kind_t;
+
+    realtime origin_time;
+    longint origin_cycle;
+    real clock_period;
+    real lead_low;
+    real lead_high;
+
+    task automatic measure_clock();
+        wait (cycle > 2);
+        @(negedge clk);
+        #0.001;
+        origin_time = edge_time;
+        origin_cycle = cycle;
+        repeat (100) @(negedge clk);
+        #0.001;
+        clock_period = (edge_time - origin_time) / real'(cycle - origin_cycle);
+        lead_low = -1.0e9;
+        lead_high = 1.0e9;
+    endtask
+
+    function automatic real clock_position(realtime t);
+        return real'(origin_cycle) + (t - origin_time) / clock_period;
+    endfunction
+
+    function automatic bit write_edge_known(realtime request, output longint write_edge);
+        real position = clock_position(request);
+        longint low = longint'($floor(position + lead_low - 0.01));
+        longint high = longint'($floor(position + lead_high - 0.01));
+        write_edge = low;
+        return low == high;
+    endfunction
+
+    // trig_out rises at W + 3 for a FREEZE of running rings.
+    task automatic measure_freeze();
+        real lead;
+        write_freeze();
+        lead = real'(trig_rise_cycle - 3) - clock_position(request_start);
+        if (lead > lead_low)
+            lead_low = lead;
+        if (lead + 1.0 < lead_high)
+            lead_high = lead + 1.0;
+        if (lead_low >= lead_high)
+            fail($sformatf("FREEZE latencies from %.3f to %.3f cycles do not fit one W rule", lead_low, lead_high));
+        write_register(REG_REARM, 0);
+    endtask
+
+    // Issues a FREEZE at the first free request slot with a known W, and drops a reset pin either fall cycles
+    // from W or delay ns after the request.
+    task automatic planned_freeze(reset_kind_t kind, int fall, real delay, output longint write_edge,
+                                  output bit dropped);
+        bit [31:0] ignored;
+        longint fall_at;
+        realtime request = reg_edge_time + 0.1;
+        while (request < $realtime + 2 * REG_PERIOD || !write_edge_known(request, write_edge))
+            request += REG_PERIOD;
+        fall_at = (delay >= 0.0) ? longint'($ceil(clock_position(request + delay))) : write_edge + fall;
+        if (kind == CORE_RESET) begin
+            core_fall_at = fall_at;
+            core_release_at = fall_at + 16;
+        end else begin
+            reg_fall_at = fall_at;
+        end
+        rise_log.delete();
+        fall_log.delete();
+        #(request - REG_PERIOD / 2.0 - $realtime);
+        reg_access(1, REG_FREEZE, $urandom, ignored, dropped);
+        if (request_start < request - 0.01 || request_start > request + 0.01)
+            fail($sformatf("the FREEZE was requested at %t, not at %t", request_start, request));
+    endtask
+
+    // Core reset with T at W + fall + 4. Up to W + 8 the core takes the FREEZE again after the reset, and from
+    // W + 9 it acknowledges and the reset undoes the freeze. From W + 4 on trig_out shows the freeze from W + 3 to T.
+    task automatic freeze_core_reset(int fall, real delay = -1.0);
+        longint write_edge;
+        longint reset_edge;
+        bit dropped;
+        bit again;
+        int pulsed;
+        if (model.frozen)
+            write_register(REG_REARM, 0);
+        planned_freeze(CORE_RESET, fall, delay, write_edge, dropped);
+        reset_edge = core_fall_at + 4;
+        again = (reset_edge <= write_edge + 8);
+        while (cycle < core_release_at + 40)
+            @(negedge clk);
+        if (dropped)
+            fail("a FREEZE was dropped by the core reset");
+        pulsed = (reset_edge >= write_edge + 4) ? 1 : 0;
+        if (pulsed) begin
+            if (rise_log.size() < 1 || rise_log[0] != write_edge + 3 || fall_log.size() != 1
+                || fall_log[0] != reset_edge)
+                fail($sformatf("T - W = %0d: trig_out rose in %p and fell in %p, expected a pulse from %0d to %0d",
+                               reset_edge - write_edge, rise_log, fall_log, write_edge + 3, reset_edge));
+        end else if (fall_log.size() != 0 || (rise_log.size() > 0 && rise_log[0] < core_rise)) begin
+            fail($sformatf("T - W = %0d: trig_out rose in %p and fell in %p before the reset ended, expected nothing",
+                           reset_edge - write_edge, rise_log, fall_log));
+        end
+        if (again && (rise_log.size() != pulsed + 1 || rise_log[pulsed] < core_rise || rise_log[pulsed] > ack_cycle))
+            fail($sformatf("T - W = %0d: the FREEZE was not taken again after the reset, trig_out rose in %p",
+                           reset_edge - write_edge, rise_log));
+        if (!again && rise_log.size() != 1)
+            fail($sformatf("T - W = %0d: trig_out rose in %p, where the reset undid an acknowledged FREEZE",
+                           reset_edge - write_edge, rise_log));
+        if (model.frozen != again)
+            fail($sformatf("T - W = %0d: the model is %sfrozen", reset_edge - write_edge, model.frozen ? "" : "not "));
+        wait_cycles(4);
+        if (trig_out !== model.frozen)
+            fail($sformatf("T - W = %0d: trig_out %b after the reset", reset_edge - write_edge, trig_out));
+        check_register(REG_STATUS);
+        check_record();
+    endtask
+
+    // Register port reset with C at W + fall + 4. Before C the FREEZE is performed and its request dropped,
+    // and from C on it is not taken. Either way the master writes FREEZE again after the reset.
+    task automatic freeze_port_reset(int fall, real delay = -1.0);
+        longint write_edge;
+        longint config_edge;
+        bit dropped;
+        bit taken;
+        if (model.frozen)
+            write_register(REG_REARM, 0);
+        planned_freeze(PORT_RESET, fall, delay, write_edge, dropped);
+        config_edge = reg_fall_at + 4;
+        taken = (config_edge > write_edge);
+        while (cycle <= reg_fall_at)
+            @(negedge clk);
+        while (reg_cycle < reg_fall + 16)
+            @(negedge reg_clk);
+        @(posedge reg_clk);
+        #0.3;
+        reg_reset_release();
+        if (taken ? (rise_log.size() != 1 || rise_log[0] != write_edge + 3) : rise_log.size() != 0)
+            fail($sformatf("C - W = %0d: trig_out rose in %p, expected %s", config_edge - write_edge, rise_log,
+                           taken ? $sformatf("a rise in %0d", write_edge + 3) : "none"));
+        if (!dropped && !taken)
+            fail($sformatf("C - W = %0d: a FREEZE that was not taken was acknowledged", config_edge - write_edge));
+        if (dropped)
+            write_freeze();
+        if (rise_log.size() != 1 || trig_out !== 1'b1)
+            fail($sformatf("C - W = %0d: trig_out rose in %p and is %b after the FREEZE", config_edge - write_edge,
+                           rise_log, trig_out));
+        check_register(REG_STATUS);
+        check_record();
+        check_register(REG_CONTROL);
+    endtask
+
+    task automatic test_freeze_resets();
+        measure_clock();
+        for (int n = 0; n < 8; n++)
+            measure_freeze();
+        note($sformatf("W lies %.3f to %.3f cycles after a FREEZE request", lead_low, lead_high));
+
+        // CORE RESET AROUND W
+        for (int fall = -6; fall <= 6; fall++)
+            freeze_core_reset(fall);
+
+        // CORE RESET IN EVERY reg_clk CYCLE OF THE WRITE
+        for (int n = 0; n <= 8; n++)
+            freeze_core_reset(0, n * REG_PERIOD + 2.5);
+
+        // REGISTER PORT RESET AROUND W
+        for (int fall = -6; fall <= -1; fall++)
+            freeze_port_reset(fall);
+
+        // REGISTER PORT RESET IN EVERY reg_clk CYCLE OF THE WRITE
+        for (int n = 0; n <= 8; n++)
+            freeze_port_reset(0, n * REG_PERIOD + 2.5);
+
+        // FIRST CYCLE AFTER EACH RESET
+        if (model.frozen)
+            write_register(REG_REARM, 0);
+        core_reset_pulse(16);
+        write_freeze();
+        check_forced(1);
+        write_register(REG_REARM, 0);
+        reg_reset_pulse(16);
+        write_freeze();
+        check_forced(1);
+        check_register(REG_CONTROL);
+        write_register(REG_REARM, 0);
+
+        freeze_meets_crossing();
+        freeze_at_frame_end();
+    endtask
+
+    // FREEZE AT THE END OF A FRAME
+    // Every dump sends sub-band 0 last. The steps halve the range of offsets of W + 3 against the last word of
+    // that frame until one step misses the frame and the next keeps it, and TDUMP must name the dump exactly
+    // when all four valid bits of the frame are set. The model learns from those bits which frames the freeze
+    // caught. The range assumes that the ring leads the port by about the visibility FIFO.
+    task automatic freeze_at_frame_end();
+        bit [15:0] first = 16'($urandom);
+        int low = -160;       // offset known to catch the frame
+        int high = -96;       // offset known to find it whole in every ring
+        bit seen_low = 0;
+        bit seen_high = 0;
+        longint span = 0;     // cycles from a step's first header to the last word of the frame
+        int steps = 10;
+
+        core_reset_pulse(16);
+        wait_engine_ready();
+        write_register(REG_CONTROL, 0);
+        for (int i = 0; i < steps; i++)
+            for (int k = 0; k < SLICES; k++)
+                stim.add_dump(k, first + 16'(i), 4, SAMPLES_FULL, i, 1);
+        send(0, 0);
+        settle();
+
+        for (int i = 1; i < steps && (!seen_low || !seen_high || high - low > 1); i++) begin
+            int offset = (low + high) >>> 1;
+            longint header = cycle + 100;
+            longint write_edge;
+            longint last_word = 0;
+            realtime request = reg_edge_time + 0.1;
+            bit [15:0] dump = first + 16'(i - 1);
+            bit [15:0] valid_address;
+            bit [31:0] value;
+            bit [31:0] ignored;
+            bit dropped;
+            bit whole = 1;
+
+            // The first step only measures the span.
+            if (i > 1) begin
+                while (request < $realtime + 2 * REG_PERIOD || !write_edge_known(request, write_edge)
+                       || write_edge + 3 - span - offset < cycle + 100)
+                    request += REG_PERIOD;
+                header = write_edge + 3 - span - offset;
+            end
+            for (int k = 0; k < SLICES; k++)
+                foreach (stim.plan[k][j])
+                    if (stim.plan[k][j].dump_index == i) begin
+                        stim.plan[k][j].not_before = header;
+                        break;
+                    end
+            queue_blocks(i, i);
+
+            if (i > 1) begin
+                #(request - REG_PERIOD / 2.0 - $realtime);
+                freeze_unsettled = 1;
+                reg_access(1, REG_FREEZE, $urandom, ignored, dropped);
+                freeze_unsettled = 0;
+                for (int k = 0; k < SLICES; k++) begin
+                    valid_address = ring_address(k, VALID_WORD, 0);
+                    read_register(valid_address, value);
+                    if (!value[int'(dump) % RING_SLOTS]) begin
+                        void'(model.slices[k].take_back_frames(caught[k]));
+                        whole = 0;
+                    end
+                    compare_register(valid_address, value, "of sub-band 0 after a freeze at the end of a frame");
+                end
+                model.forced_record();
+                read_checked(REG_TDUMP, value, "after a freeze at the end of a frame");
+                if ((value[15:0] == dump) != whole)
+                    fail($sformatf("TDUMP %h with the last frame of dump %h %s in every ring", value[15:0], dump,
+                                   whole ? "whole" : "not whole"));
+                check_register(REG_TINFO, "after a freeze at the end of a frame");
+                if (whole) begin
+                    high = offset;
+                    seen_high = 1;
+                end else begin
+                    low = offset;
+                    seen_low = 1;
+                end
+            end
+
+            wait_streams_idle();
+            wait_visibility_drained();
+            for (int k = 0; k < SLICES; k++)
+                if (frame_end[k] - header > last_word)
+                    last_word = frame_end[k] - header;
+            if (i == 1)
+                span = last_word;
+            else if (last_word != span)
+                fail($sformatf("the frame ended %0d cycles after its dump began, not %0d as in the first step",
+                               last_word, span));
+            if (model.frozen) begin
+                wait_engine();
+                write_register(REG_REARM, 0);
+            end
+        end
+        if (!seen_low || !seen_high || high - low > 1)
+            fail($sformatf("the end of the frame was not found between offsets %0d and %0d", low, high));
+        check_register(REG_STATUS);
+        check_valid_bits();
+    endtask
+
+    // CROSSING AND FREEZE IN ONE CYCLE
+    // The closing header places the crossing's rise of trig_out against the FREEZE's, with the crossing's
+    // latency measured first. Lead 1 brings the FREEZE to the freeze logic a cycle before the crossing, -1 after.
+    task automatic freeze_meets_crossing();
+        bit [15:0] first = 16'($urandom);
+        int pulse_bands[SLICES] = '{5, BANDS + 9, 2 * BANDS + 10, 3 * BANDS + 4};
+        int pulse_coeffs[SLICES] = '{128, 64, 0, 192};
+        int pulses[4] = '{1, 4, 7, 11};
+        int closings[4] = '{3, 6, 9, 13};
+        int leads[3] = '{0, 1, -1};
+        core_model shadow;
+        bit [19:0] threshold = '0;
+        longint latency;
+
+        // Sub-band 0 alone with one block a dump, and only trial 0 of a pulse dump crosses, as in the trigger run.
+        core_reset_pulse(16);
+        wait_engine_ready();
+        for (int k = 0; k < SLICES; k++)
+            stim.reserved[pulse_bands[k]] = 1;
+        for (int i = 0; i <= closings[3]; i++)
+            for (int k = 0; k < SLICES; k++)
+                stim.add_dump(k, first + 16'(i), 1, SAMPLES_FULL, i);
+        foreach (pulses[i])
+            for (int k = 0; k < SLICES; k++)
+                stim.plant(pulse_bands[k], pulses[i]);
+        for (int k = 0; k < SLICES; k++)
+            foreach (stim.plan[k][i])
+                if (stim.plan[k][i].dump_index == closings[0])
+                    stim.plan[k][i].period = CLOSING_GAP;
+        write_register(REG_PSHIFT, 18);
+        for (int k = 0; k < SLICES; k++)
+            set_coeff(pulse_bands[k], pulse_coeffs[k]);
+        shadow = stim.predict(model);
+        foreach (shadow.log[i]) begin
+            bit planted = 0;
+            foreach (pulses[j])
+                planted |= (shadow.log[i].dump == first + 16'(pulses[j]));
+            for (int d = planted ? 1 : 0; d < TRIALS; d++)
+                if (shadow.log[i].sums[d][0] > threshold)
+                    threshold = shadow.log[i].sums[d][0];
+        end
+        foreach (pulses[i]) begin
+            int entry = stim.log_entry(shadow, first + 16'(pulses[i]));
+            if (entry < 0 || shadow.log[entry].sums[0][0] <= threshold)
+                fail($sformatf("trial 0 of pulse dump %0d does not stand above every other sum, %0d",
+                               pulses[i], threshold));
+        end
+        set_one_threshold(1, threshold);
+        write_register(REG_CONTROL, 1);
+
+        // MEASURED CROSSING
+        queue_blocks(0, closings[0]);
+        wait_crossing();
+        latency = trig_rise_cycle - starts[0][starts[0].size() - 1];
+        wait_engine();
+        write_register(REG_REARM, 0);
+
+        for (int i = 0; i < 3; i++) begin
+            send(closings[i] + 1, closings[i + 1] - 1);
+            meet_crossing(closings[i + 1], leads[i], latency);
+        end
+    endtask
+
+    task automatic meet_crossing(int closing, int lead, longint latency);
+        longint earliest = 0;
+        longint header;
+        longint write_edge;
+        realtime request = reg_edge_time + 0.1;
+        int rises = trig_rises;
+        bit [31:0] ignored;
+        bit dropped;
+
+        for (int k = 0; k < SLICES; k++)
+            if (starts[k][starts[k].size() - 1] + CLOSING_GAP + 1 > earliest)
+                earliest = starts[k][starts[k].size() - 1] + CLOSING_GAP + 1;
+        forever begin
+            if (request > $realtime + 2 * REG_PERIOD && write_edge_known(request, write_edge)) begin
+                header = write_edge + 3 + lead - latency;
+                if (header >= earliest && header > cycle + 2)
+                    break;
+            end
+            request += REG_PERIOD;
+        end
+        for (int k = 0; k < SLICES; k++)
+            foreach (stim.plan[k][i])
+                if (stim.plan[k][i].dump_index == closing)
+                    stim.plan[k][i].not_before = header;
+        queue_blocks(closing, closing);
+        #(request - REG_PERIOD / 2.0 - $realtime);
+        reg_access(1, REG_FREEZE, $urandom, ignored, dropped);
+        if (request_start < request - 0.01 || request_start > request + 0.01)
+            fail($sformatf("the FREEZE was requested at %t, not at %t", request_start, request));
+        for (int k = 0; k < SLICES; k++)
+            if (starts[k][starts[k].size() - 1] != header)
+                fail($sformatf("slice %0d took the closing header in cycle %0d, not %0d",
+                               k, starts[k][starts[k].size() - 1], header));
+        if (trig_rise_cycle != write_edge + 3 + ((lead < 0) ? lead : 0) || trig_rises != rises + 1)
+            fail($sformatf("trig_out rose %0d times, last in cycle %0d, for a FREEZE with W %0d and a crossing in %0d",
+                           trig_rises - rises, trig_rise_cycle, write_edge, header + latency));
+
+        // The model took the crossing at its closing header, before the FREEZE that froze first.
+        if (lead > 0)
+            model.forced_record();
+        wait_engine();
+        check_register(REG_STATUS);
+        check_record();
+        check_value(REG_TINFO, (lead > 0) ? 32'h0007_0000 : 32'h0001_0100);
+        write_register(REG_REARM, 0);
+    endtask
+
     // TEST PROCESSES
     // Each test runs in a process of its own, which keeps the generated code of any one process small.
-    localparam string TEST_NAMES[11] = '{"workload", "registers", "backpressure", "gap", "trigger", "shortdump", "noise", "resets", "ringdepth", "stalls",
-                                         "dumprepeat"};
+    localparam string TEST_NAMES[13] = '{"workload", "registers", "backpressure", "gap", "trigger", "shortdump", "noise", "resets",
+                                         "ringdepth", "stalls", "dumprepeat", "freeze", "freezereset"};
     int running = 0;
     bit finished = 0;
 
@@ -1904,6 +2634,24 @@ module xeng_tb;
         finished = 1;
     end
 
+    // The freeze run goes on into the reset sweep, which can also run alone as freezereset. Both resets and a
+    // new stimulus first put the bench back as it is after power-up, since the sweep measures its FREEZEs on
+    // running rings with the trigger registers at their reset values.
+    initial begin
+        wait (running == 12);
+        test_freeze();
+        core_reset_pulse(16);
+        reg_reset_pulse(16);
+        stim = new;
+        running = 13;
+    end
+
+    initial begin
+        wait (running == 13);
+        test_freeze_resets();
+        finished = 1;
+    end
+
     // MAIN
     initial begin
         $timeformat(-9, 2, " ns", 0);
@@ -1939,6 +2687,15 @@ module xeng_tb;
         freezes_seen = 0;
         freeze_cycle = 0;
         rearm_pending = 0;
+        frame_end = '{default: 0};
+        freeze_flight = 0;
+        freeze_unsettled = 0;
+        freeze_until = -1;
+        request_cycle = 0;
+        ack_cycle = 0;
+        core_fall_at = -1;
+        core_release_at = -1;
+        reg_fall_at = -1;
         reg_req = 0;
         reg_we = 0;
         reg_addr = '0;
