module xeng_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import xeng_model::*;

    localparam real REG_PERIOD = 10.0;
    localparam int RESET_QUIET = 8;           // cycles from a reset pin fall until the outputs must be 0
    localparam int TRIGGER_LIMIT = 20000;     // cycles from the predicted crossing to trig_out
    localparam int ACK_LIMIT = 16;            // reg_clk cycles from request to acknowledge
    localparam int ENGINE_READY_LIMIT = 3000;
    localparam int WATCHDOG_LIMIT = 60000;

    // CLOCKS AND RESETS
    real period_ns;
    logic clk;
    logic reg_clk;
    logic rst_n;
    logic reg_rst_n;

    // DESIGN PORTS
    logic [3:0] smp_valid;
    logic [3:0] smp_ready;
    logic [3:0] smp_header;
    logic [63:0] smp_data[SLICES];
    logic vis_valid;
    logic vis_ready;
    logic [63:0] vis_data;
    logic [1:0] vis_slice;
    logic vis_last;
    logic trig_out;
    logic reg_req;
    logic reg_we;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic [19:0] scan_out;

    xeng_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .smp0_valid  (smp_valid[0]),
        .smp0_ready  (smp_ready[0]),
        .smp0_data   (smp_data[0]),
        .smp0_header (smp_header[0]),
        .smp1_valid  (smp_valid[1]),
        .smp1_ready  (smp_ready[1]),
        .smp1_data   (smp_data[1]),
        .smp1_header (smp_header[1]),
        .smp2_valid  (smp_valid[2]),
        .smp2_ready  (smp_ready[2]),
        .smp2_data   (smp_data[2]),
        .smp2_header (smp_header[2]),
        .smp3_valid  (smp_valid[3]),
        .smp3_ready  (smp_ready[3]),
        .smp3_data   (smp_data[3]),
        .smp3_header (smp_header[3]),
        .vis_valid   (vis_valid),
        .vis_ready   (vis_ready),
        .vis_data    (vis_data),
        .vis_slice   (vis_slice),
        .vis_last    (vis_last),
        .trig_out    (trig_out),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (20'h0),
        .scan_out    (scan_out)
    );

    // BENCH STATE
    core_model model;
    string test;
    longint cycle;
    longint reg_cycle;
    longint progress;
    longint accesses;
    int unsigned bench_key;   // set once the bench is initialised; random or all-ones start state cannot match it
    localparam int unsigned BENCH_KEY = 32'h5EED_CAFE;

    stimulus stim;

    block stream_queue[SLICES][$];
    block current[SLICES];
    int position[SLICES];
    bit offering[SLICES];
    int stall_percent[SLICES];
    longint last_start[SLICES];
    longint starts[SLICES][$];
    longint beats_taken[SLICES];

    typedef enum int {VIS_ON, VIS_OFF, VIS_RANDOM} vis_mode_t;
    vis_mode_t vis_mode;
    int vis_percent;
    longint vis_words;
    int frame_place[SLICES];   // words of the frame under way that each slice has sent, 0 between frames
    int freeze_place[SLICES];

    bit trig_seen;
    bit trig_before;
    longint trig_rise_cycle;
    longint trig_fall_cycle;
    int trig_rises;
    int freezes_seen;
    longint freeze_cycle;
    bit rearm_pending;

    longint core_fall;
    longint core_rise;
    realtime core_fall_time;
    longint reg_fall;
    longint reg_rise;
    bit engine_ready;
    longint engine_ready_by;

    bit ack_before;
    logic [31:0] rdata_before;
    realtime request_start;

    function automatic void fail(string message);
        verdict::fail(message);
    endfunction

    function automatic void note(string text);
        $display("cycle %0d: %s", cycle, text);
    endfunction

    // CLOCKS
    initial begin
        clk = 0;
        period_ns = 0.735;
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        reg_clk = 0;
        #1.3;
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    // STREAM DRIVERS
    function automatic int block_positions(block item);
        return item.stray + 1 + item.sent;
    endfunction

    function automatic void drive_streams();
        for (int k = 0; k < SLICES; k++) begin
            if (!offering[k]) begin
                if (current[k] == null && stream_queue[k].size() > 0) begin
                    current[k] = stream_queue[k].pop_front();
                    position[k] = 0;
                end
                if (current[k] != null && may_offer(k)) begin
                    offering[k] = 1;
                    if (position[k] == current[k].stray) begin
                        smp_header[k] = 1;
                        smp_data[k] = current[k].header;
                    end else begin
                        smp_header[k] = 0;
                        smp_data[k] = current[k].beats[(position[k] < current[k].stray) ? position[k]
                                                       : position[k] - current[k].stray - 1];
                    end
                end
            end
            smp_valid[k] = offering[k];
            if (offering[k] && current[k].unhindered && !smp_ready[k])
                fail($sformatf("slice %0d stream held off while its input bank had room", k));
            if (offering[k] && smp_ready[k])
                take_beat(k);
        end
    endfunction

    function automatic bit may_offer(int k);
        if (position[k] == 0 && cycle < current[k].not_before)
            return 0;
        if (position[k] == current[k].stray && current[k].period > 0 && cycle < last_start[k] + current[k].period)
            return 0;
        return stall_percent[k] == 0 || $urandom_range(99) >= stall_percent[k];
    endfunction

    function automatic void take_beat(int k);
        bit is_header = (position[k] == current[k].stray);
        if (is_header) begin
            starts[k].push_back(cycle);
            last_start[k] = cycle;
        end
        if (rst_n)
            void'(model.beat(k, is_header, smp_data[k]));
        offering[k] = 0;
        beats_taken[k]++;
        progress++;
        position[k]++;
        if (position[k] == block_positions(current[k]))
            current[k] = null;
    endfunction

    function automatic void flush_streams();
        for (int k = 0; k < SLICES; k++) begin
            stream_queue[k].delete();
            current[k] = null;
            offering[k] = 0;
            smp_valid[k] = 0;
        end
    endfunction

    function automatic bit streams_idle();
        for (int k = 0; k < SLICES; k++)
            if (current[k] != null || stream_queue[k].size() > 0)
                return 0;
        return 1;
    endfunction

    // VISIBILITY MONITOR
    // Words are not taken while a core reset is pending, since whatever is still in flight is lost by it.
    function automatic void watch_visibility();
        bit take;
        case (vis_mode)
            VIS_ON: take = 1;
            VIS_OFF: take = 0;
            default: take = ($urandom_range(99) < vis_percent);
        endcase
        if (!rst_n || cycle < core_fall + RESET_QUIET)
            take = 0;
        vis_ready = take;
        if (vis_valid && take) begin
            vis_word_t seen;
            vis_word_t expected;
            int k = int'(vis_slice);
            seen.last = vis_last;
            seen.data = vis_data;
            vis_words++;
            progress++;
            if (model.slices[k].vis.size() == 0) begin
                fail($sformatf("unexpected visibility word %h last %b from slice %0d", vis_data, vis_last, k));
                return;
            end
            expected = model.slices[k].vis.pop_front();
            if (seen != expected)
                fail($sformatf("slice %0d visibility word %h last %b, expected %h last %b",
                               k, seen.data, seen.last, expected.data, expected.last));
            frame_place[k] = vis_last ? 0 : frame_place[k] + 1;
        end
    endfunction

    function automatic int expected_words();
        int count = 0;
        for (int k = 0; k < SLICES; k++)
            count += model.slices[k].vis.size();
        return count;
    endfunction

    // TRIGGER MONITOR
    function automatic void watch_trigger();
        if (trig_out === 1'b1 && !trig_before)
            trig_rise_cycle = cycle;
        if (trig_out !== 1'b1 && trig_before)
            trig_fall_cycle = cycle;
        trig_before = (trig_out === 1'b1);
        if (model.freezes != freezes_seen) begin
            freezes_seen = model.freezes;
            freeze_cycle = cycle;
        end
        if (!rst_n || cycle < core_fall + RESET_QUIET || cycle < core_rise + 3)
            return;
        if (trig_out) begin
            if (!model.frozen && !rearm_pending)
                fail("trig_out is 1 with no crossing");
            if (!trig_seen && !rearm_pending) begin
                trig_seen = 1;
                trig_rises++;
                freeze_place = frame_place;
            end
        end else begin
            if (trig_seen && !rearm_pending)
                fail("trig_out fell before a re-arm");
            if (model.frozen && !trig_seen && cycle > freeze_cycle + TRIGGER_LIMIT)
                fail($sformatf("trig_out did not rise after the crossing of dump %0d", model.record_dump));
        end
    endfunction

    // OUTPUTS IN RESET
    function automatic void watch_core_reset();
        bit quiet = (!rst_n && cycle >= core_fall + RESET_QUIET) || (rst_n && cycle <= core_rise + 2);
        if (!quiet)
            return;
        if (smp_ready != 4'b0)
            fail($sformatf("smp_ready %b during the core reset", smp_ready));
        if (vis_valid)
            fail("vis_valid during the core reset");
        if (trig_out)
            fail("trig_out during the core reset");
    endfunction

    always @(negedge clk)
        if (bench_key == BENCH_KEY) begin
            cycle++;
            verdict::cycle = cycle;
            watch_core_reset();
            drive_streams();
            watch_visibility();
            watch_trigger();
        end

    // REGISTER PORT MONITOR
    always @(negedge reg_clk)
        if (bench_key == BENCH_KEY) begin
            reg_cycle++;
            if ((!reg_rst_n && reg_cycle >= reg_fall + 4) || (reg_rst_n && reg_cycle <= reg_rise + 2)) begin
                if (reg_ack)
                    fail("reg_ack during the register port reset");
            end else if (reg_rst_n && reg_cycle > 3) begin
                if (reg_ack && !ack_before && !reg_req)
                    fail("reg_ack rose with no request");
                if (!reg_ack && ack_before && reg_req)
                    fail("reg_ack fell while the request was held");
                if (reg_ack && ack_before && reg_rdata != rdata_before)
                    fail($sformatf("reg_rdata changed from %h to %h during the acknowledge", rdata_before, reg_rdata));
                if (reg_ack && !ack_before && !rst_n && $realtime - core_fall_time > 40.0)
                    fail("reg_ack rose while the core was in reset");
            end
            ack_before = reg_ack;
            rdata_before = reg_rdata;
        end

    // WATCHDOG
    initial begin
        longint seen = -1;
        forever begin
            #(WATCHDOG_LIMIT * 0.735);
            if (progress == seen) begin
                $display("BENCH FAIL watchdog: no progress in %0d cycles", WATCHDOG_LIMIT);
                $finish;
            end
            seen = progress;
        end
    end

    // RESETS
    // A reset pin is held for the given number of rising edges and released just after the last one.
    // With keep set the streams go on across the reset, as a sender that does not see it would.
    function automatic void core_reset_assert(bit keep = 0);
        rst_n = 0;
        core_fall = cycle;
        core_fall_time = $realtime;
        model.core_reset();
        if (!keep) begin
            flush_streams();
            stim.clear();
        end
        trig_seen = 0;
        freezes_seen = model.freezes;
        engine_ready = 0;
    endfunction

    function automatic void core_reset_release();
        rst_n = 1;
        core_rise = cycle;
        engine_ready_by = cycle + ENGINE_READY_LIMIT;
    endfunction

    task automatic core_reset_pulse(int length);
        core_reset_assert();
        repeat (length) @(posedge clk);
        #0.1;
        core_reset_release();
    endtask

    function automatic void reg_reset_assert();
        reg_rst_n = 0;
        reg_fall = reg_cycle;
        model.config_reset();
    endfunction

    function automatic void reg_reset_release();
        reg_rst_n = 1;
        reg_rise = reg_cycle;
    endfunction

    task automatic reg_reset_pulse(int length);
        reg_reset_assert();
        repeat (length) @(posedge reg_clk);
        #0.3;
        reg_reset_release();
    endtask

    // RESET AGENTS
    // Each pulses its reset a set time after the next register request rises, while the test runs the access.
    // Long processes are split by the simulator, and the split breaks fork and join, so the bench uses none.
    bit core_agent_armed;
    real core_agent_delay;
    int core_agent_length;
    bit reg_agent_armed;

    initial begin
        core_agent_armed = 0;
        forever begin
            wait (core_agent_armed && reg_req);
            #(core_agent_delay);
            core_reset_pulse(core_agent_length);
            core_agent_armed = 0;
        end
    end

    initial begin
        reg_agent_armed = 0;
        forever begin
            wait (reg_agent_armed && reg_req);
            repeat (2) @(posedge reg_clk);
            #0.4;
            reg_reset_pulse(16);
            reg_agent_armed = 0;
        end
    end

    // REGISTER ACCESS
    // One process runs the handshake for every caller, which keeps the callers small once the simulator inlines them.
    bit request_valid;
    bit request_done;
    bit request_we;
    bit [15:0] request_address;
    bit [31:0] request_data;
    bit [31:0] request_result;
    bit request_dropped;
    bit request_check;
    string request_label;

    task automatic reg_access(bit we, bit [15:0] address, bit [31:0] data, output bit [31:0] result, output bit dropped);
        request_check = 0;
        request_we = we;
        request_address = address;
        request_data = data;
        request_done = 0;
        request_valid = 1;
        wait (request_done);
        request_valid = 0;
        result = request_result;
        dropped = request_dropped;
        wait (!request_done);
    endtask

    // The port is driven just after the falling edge, so that the monitor samples it before it changes.
    // A request that follows another at once starts in the step where the acknowledge was seen low.
    realtime request_end = -1.0;

    initial begin
        int waited;
        request_valid = 0;
        request_done = 0;
        forever begin
            wait (request_valid && !request_done);
            waited = 0;
            request_dropped = 0;
            request_result = '0;
            if ($realtime != request_end)
                @(negedge reg_clk) #0.1;
            reg_we = request_we;
            reg_addr = request_address;
            reg_wdata = request_data;
            reg_req = 1;
            request_start = $realtime;
            forever begin
                @(negedge reg_clk) #0.1;
                if (!reg_rst_n) begin
                    request_dropped = 1;
                    break;
                end
                if (reg_ack)
                    break;
                if (rst_n && cycle > core_rise + 40)
                    waited++;
                if (waited > ACK_LIMIT) begin
                    fail($sformatf("no acknowledge for the %s of %h", request_we ? "write" : "read", request_address));
                    break;
                end
            end
            if (reg_ack && reg_rst_n) begin
                request_result = reg_rdata;
                if (request_check)
                    compare_register(request_address, request_result, request_label);
                accesses++;
                if (request_we)
                    model.write_register(request_address, request_data);
                if (request_we && request_address == REG_REARM) begin
                    if (trig_out)
                        fail("trig_out still 1 when the re-arm was acknowledged");
                    trig_seen = 0;
                end
                progress++;
            end
            reg_req = 0;
            waited = 0;
            while (reg_ack && reg_rst_n) begin
                @(negedge reg_clk) #0.1;
                waited++;
                if (waited > ACK_LIMIT) begin
                    fail($sformatf("acknowledge held after the request fell, address %h", request_address));
                    break;
                end
            end
            request_end = $realtime;
            request_done = 1;
            wait (!request_valid);
            request_done = 0;
        end
    end

    task automatic write_register(bit [15:0] address, bit [31:0] data);
        bit [31:0] ignored;
        bit dropped;
        if (address == REG_REARM)
            rearm_pending = 1;
        reg_access(1, address, data, ignored, dropped);
        rearm_pending = 0;
        if (dropped)
            fail($sformatf("write of %h dropped", address));
    endtask

    task automatic read_register(bit [15:0] address, output bit [31:0] value);
        bit dropped;
        reg_access(0, address, '0, value, dropped);
        if (dropped)
            fail($sformatf("read of %h dropped", address));
    endtask

    function automatic void compare_register(bit [15:0] address, bit [31:0] value, string what);
        bit [31:0] expected = model.read_register(address, engine_ready);
        if (address == REG_STATUS && !engine_ready) begin
            expected[1] = value[1];
            if (value[1])
                engine_ready = 1;
        end
        if (value != expected)
            fail($sformatf("register %h %s reads %h, expected %h", address, what, value, expected));
    endfunction

    task automatic check_register(bit [15:0] address, string what = "");
        request_check = 1;
        request_label = what;
        request_we = 0;
        request_address = address;
        request_done = 0;
        request_valid = 1;
        wait (request_done);
        request_valid = 0;
        if (request_dropped)
            fail($sformatf("read of %h dropped", address));
        wait (!request_done);
    endtask

    task automatic check_value(bit [15:0] address, bit [31:0] expected);
        bit [31:0] value;
        read_register(address, value);
        if (value != expected)
            fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    endtask

    task automatic wait_engine_ready();
        bit [31:0] value;
        forever begin
            read_register(REG_STATUS, value);
            if (value[1])
                break;
            if (cycle > engine_ready_by) begin
                fail("engine not ready after reset");
                break;
            end
        end
        engine_ready = 1;
    endtask

    // WAITS
    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_streams_idle(int limit = 400000);
        longint deadline = cycle + limit;
        while (!streams_idle()) begin
            @(negedge clk);
            if (cycle > deadline) begin
                fail("streams did not drain");
                return;
            end
        end
    endtask

    task automatic wait_visibility_drained(int limit = 60000);
        longint deadline = cycle + limit;
        while (expected_words() > 0) begin
            @(negedge clk);
            if (cycle > deadline) begin
                fail($sformatf("%0d visibility words never arrived", expected_words()));
                return;
            end
        end
    endtask

    task automatic wait_trigger(int limit = TRIGGER_LIMIT + 1000);
        longint deadline = cycle + limit;
        if (!model.frozen)
            fail("no crossing predicted where the test planted one");
        while (!trig_seen) begin
            @(negedge clk);
            if (cycle > deadline) begin
                fail("trig_out never rose");
                return;
            end
        end
    endtask

    // For a crossing in blocks that are still streaming.
    task automatic wait_crossing(int limit = 20000);
        longint deadline = cycle + limit;
        while (!model.frozen && cycle < deadline)
            @(negedge clk);
        wait_trigger();
    endtask

    task automatic wait_engine(int limit = 40000);
        bit [31:0] value;
        longint deadline = cycle + limit;
        forever begin
            read_register(REG_NEXT, value);
            if (value[15:0] == model.next_dump)
                break;
            if (cycle > deadline) begin
                fail($sformatf("NEXT stays at %0d, expected %0d", value[15:0], model.next_dump));
                break;
            end
        end
        check_register(REG_DUMPS);
    endtask

    task automatic settle();
        wait_streams_idle();
        wait_visibility_drained();
        wait_cycles(400);
        wait_engine();
        check_register(REG_STATUS);
    endtask

    // PLANS
    function automatic void queue_blocks(int first, int last);
        for (int k = 0; k < SLICES; k++)
            foreach (stim.plan[k][i])
                if (stim.plan[k][i].dump_index >= first && stim.plan[k][i].dump_index <= last)
                    stream_queue[k].push_back(stim.plan[k][i]);
    endfunction

    task automatic send(int first, int last);
        queue_blocks(first, last);
        wait_streams_idle();
    endtask

    // Reads and rewrites the registers with their own values until the streams are idle, so that the accesses
    // meet scatters and evaluations at every phase. A rewrite with the same value has a defined outcome.
    task automatic send_racing(int first, int last, bit [15:0] addresses[$]);
        int n = 0;
        queue_blocks(first, last);
        while (!streams_idle()) begin
            bit [15:0] address = addresses[(n / 2) % addresses.size()];
            if (n % 2 == 0)
                check_register(address, "during a scatter");
            else
                write_register(address, model.read_register(address, 1));
            n++;
        end
    endtask

    task automatic set_thresholds(bit [19:0] values[WIDTHS]);
        for (int w = 0; w < WIDTHS; w++)
            if (values[w] != model.threshold[w])
                write_register(REG_THRESHOLD + 16'(w), {12'b0, values[w]});
    endtask

    task automatic set_one_threshold(int width, bit [19:0] value);
        bit [19:0] values[WIDTHS];
        for (int w = 0; w < WIDTHS; w++)
            values[w] = (w == width - 1) ? value : THRESHOLD_RESET;
        set_thresholds(values);
    endtask

    // RING CHECKS
    function automatic bit [15:0] ring_address(int k, int word, int lane);
        return REG_RING | 16'(k << 13) | 16'(word << 2) | 16'(lane);
    endfunction

    task automatic check_valid_bits();
        for (int k = 0; k < SLICES; k++)
            for (int lane = 0; lane < 4; lane++)
                check_register(ring_address(k, VALID_WORD, lane), $sformatf("valid bits of slice %0d", k));
    endtask

    task automatic check_frame_header(int k, int slot, int s);
        check_register(ring_address(k, FRAME_WORDS * (SUBBANDS * slot + s) + 16, 0),
                       $sformatf("header of slice %0d slot %0d sub-band %0d", k, slot, s));
    endtask

    task automatic check_frame_word(int k, int slot, int s, int word);
        for (int lane = 0; lane < 4; lane++)
            check_register(ring_address(k, FRAME_WORDS * (SUBBANDS * slot + s) + word, lane),
                           $sformatf("word %0d of slice %0d slot %0d sub-band %0d", word, k, slot, s));
    endtask

    // Header of every sub-band in the dump's slot, and one random data word.
    task automatic check_ring_dump(bit [15:0] dump);
        int slot = int'(dump) % RING_SLOTS;
        for (int k = 0; k < SLICES; k++)
            for (int s = 0; s < SUBBANDS; s++)
                check_frame_header(k, slot, s);
        check_frame_word($urandom_range(SLICES - 1), slot, $urandom_range(SUBBANDS - 1), $urandom_range(15));
    endtask

    // RATE
    // The last count block intervals of every slice, skip blocks before its latest, must be exactly the tile's.
    task automatic check_period(int skip, int count, string what);
        for (int k = 0; k < SLICES; k++) begin
            int last = starts[k].size() - 1 - skip;
            longint span = (last >= count) ? starts[k][last] - starts[k][last - count] : 0;
            if (span != longint'(BLOCK_CYCLES * count))
                fail($sformatf("%s: slice %0d takes %0d cycles for %0d blocks, expected %0d each", what, k, span, count, BLOCK_CYCLES));
        end
    endtask

    // COMMON TEST STEPS
    task automatic check_record();
        check_register(REG_TDUMP, "record dump");
        check_register(REG_TINFO, "record info");
        check_register(REG_TSUM, "record sum");
    endtask

    task automatic expect_record(bit [15:0] dump, int trial, int width);
        if (!model.record_valid || model.record_dump != dump || model.record_trial != 7'(trial) || model.record_width != 4'(width))
            fail($sformatf("the model recorded dump %0d trial %0d width %0d where dump %0d trial %0d width %0d was planted",
                           model.record_dump, model.record_trial, model.record_width, dump, trial, width));
        check_register(REG_STATUS);
        check_record();
    endtask

    // The plan must have made late frames in slice k alone since the last core reset.
    function automatic void expect_late_from(int k);
        for (int j = 0; j < SLICES; j++)
            if (model.slices[j].late != (j == k))
                fail($sformatf("slice %0d has the late bit %0d, where only slice %0d should have it", j, model.slices[j].late, k));
    endfunction

    task automatic wait_blocks(int k, int count, int limit = 200000);
        longint deadline = cycle + limit;
        while (starts[k].size() < count) begin
            @(negedge clk);
            if (cycle > deadline) begin
                fail($sformatf("slice %0d never reached block %0d", k, count));
                return;
            end
        end
    endtask

    task automatic wait_all_blocks(int count[SLICES]);
        for (int k = 0; k < SLICES; k++)
            wait_blocks(k, count[k]);
    endtask

    function automatic void block_counts(int extra, output int count[SLICES]);
        for (int k = 0; k < SLICES; k++)
            count[k] = starts[k].size() + extra;
    endfunction

    task automatic set_coeff(int band, int value);
        write_register(REG_COEFF + 16'(band), 32'(value));
    endtask

    // Threshold of one width set so that the planted target is the first crossing from log entry first on.
    task automatic arm_target(int width, bit [15:0] dump, int trial, int first = 0);
        core_model shadow = stim.predict(model);
        set_one_threshold(width, stim.target_threshold(shadow, width, first, dump, trial));
        if (!model.enable)
            write_register(REG_CONTROL, 1);
    endtask

    task automatic arm_noise();
        core_model shadow = stim.predict(model);
        bit [19:0] values[WIDTHS];
        for (int w = 1; w <= WIDTHS; w++)
            values[w - 1] = stim.largest_sum(shadow, w, 0, shadow.log.size(), 0);
        set_thresholds(values);
        write_register(REG_CONTROL, 1);
    endtask

    task automatic check_config(bit [15:0] coeffs[$]);
        check_register(REG_CONTROL);
        check_register(REG_RSHIFT);
        check_register(REG_PSHIFT);
        for (int w = 0; w < WIDTHS; w++)
            check_register(REG_THRESHOLD + 16'(w));
        foreach (coeffs[i])
            check_register(REG_COEFF + coeffs[i]);
    endtask

    task automatic check_cleared_core();
        check_register(REG_DUMPS);
        check_register(REG_NEXT);
        check_record();
        check_valid_bits();
    endtask

    task automatic report_rate(int blocks);
        real total = 0;
        int counted = 0;
        real period;
        for (int k = 0; k < SLICES; k++)
            if (starts[k].size() >= blocks) begin
                total += real'(starts[k][blocks - 1] - starts[k][3]);
                counted += blocks - 4;
            end
        period = (counted > 0) ? total / counted : 0.0;
        $display("FIGURE cycles_per_block %.2f", period);
        $display("FIGURE tile_columns %0d", xeng_pkg::TILE_COLS);
        if (period != real'(BLOCK_CYCLES))
            fail($sformatf("steady state takes %.2f cycles per block, expected %0d", period, BLOCK_CYCLES));
    endtask

    // WORKLOAD
    task automatic test_workload();
        bit [15:0] first = 16'($urandom);
        int dumps = 4;
        int count = 8;

        write_register(REG_RSHIFT, 6);
        write_register(REG_PSHIFT, 11);
        for (int n = 0; n < 16; n++)
            set_coeff($urandom_range(ALL_BANDS - 1), $urandom_range(255));
        stim.add_dumps(first, dumps, count, SAMPLES_FULL, 0);
        arm_noise();

        send(0, dumps - 1);
        settle();
        report_rate(count * dumps);
        if (trig_rises != 0)
            fail("the trigger fired on noise");
        check_record();
        check_valid_bits();
        check_ring_dump(first + 16'(dumps - 2));
        check_ring_dump(first + 16'(dumps - 3));
    endtask

    // REGISTER MAP
    task automatic test_registers();
        bit [15:0] listed[$] = '{REG_CONTROL, REG_STATUS, REG_REARM, REG_RSHIFT, REG_PSHIFT, REG_TDUMP,
                                 REG_TINFO, REG_TSUM, REG_DUMPS, REG_NEXT};
        bit [15:0] read_only[$] = '{REG_STATUS, REG_TDUMP, REG_TINFO, REG_TSUM, REG_DUMPS, REG_NEXT};
        bit [15:0] unlisted[$] = '{16'h000A, 16'h000B, 16'h000C, 16'h000D, 16'h000E, 16'h000F, 16'h0018, 16'h001F,
                                   16'h0020, 16'h0040, 16'h0080, 16'h00FF, 16'h0200, 16'h0201, 16'h0310, 16'h0400,
                                   16'h0800, 16'h1000, 16'h1010, 16'h2000, 16'h2100, 16'h4000, 16'h4001, 16'h7FFF};
        bit [15:0] first = 16'($urandom);
        bit [15:0] coeffs[$] = '{16'd0, 16'd255};
        int pulse = BANDS + 3;
        int partner = 2 * BANDS + 20;
        int target = 7;

        // RESET VALUES
        foreach (listed[i])
            check_register(listed[i]);
        for (int w = 0; w < WIDTHS; w++)
            check_register(REG_THRESHOLD + 16'(w));
        for (int n = 0; n < 4; n++)
            check_register(REG_COEFF + 16'($urandom_range(ALL_BANDS - 1)));
        foreach (unlisted[i])
            check_value(unlisted[i], 0);

        // IGNORED WRITES
        foreach (unlisted[i])
            write_register(unlisted[i], '1);
        foreach (read_only[i])
            write_register(read_only[i], '1);
        write_register(ring_address(1, 5, 2), '1);
        write_register(ring_address(3, VALID_WORD, 0), '1);
        foreach (unlisted[i])
            check_value(unlisted[i], 0);
        foreach (listed[i])
            check_register(listed[i]);
        check_config('{16'd0, 16'd255});
        check_valid_bits();

        // FREEZE
        stim.reserved[pulse] = 1;
        stim.reserved[partner] = 1;
        write_register(REG_RSHIFT, 5);
        write_register(REG_PSHIFT, 11);
        set_coeff(pulse, 128);
        for (int i = 0; i <= target + 1; i++)
            for (int k = 0; k < SLICES; k++)
                stim.add_dump(k, first + 16'(i), (i < target - 1) ? 1 : 4, SAMPLES_FULL, i);
        stim.plant(pulse, target - 6);
        stim.plant(pulse, target - 5);
        stim.plant(partner, target - 1);
        stim.plant(partner, target);
        arm_target(2, first + 16'(target), 5);
        send(0, target + 1);
        wait_trigger();
        settle();
        expect_record(first + 16'(target), 5, 2);
        check_valid_bits();
        for (int k = 0; k < SLICES; k += 3)
            for (int word = VALID_WORD + 1; word < 2048; word += 6)
                for (int lane = 0; lane < 4; lane++)
                    check_register(ring_address(k, word, lane), "above the valid bits");
        check_ring_dump(first + 16'(target));
        write_register(REG_CONTROL, 0);

        // RE-ARM
        write_register(REG_REARM, 0);
        check_register(REG_STATUS);
        check_record();
        check_valid_bits();
        stim.add_dumps(first + 16'(target + 2), 1, 4, SAMPLES_FULL, target + 2);
        send(target + 2, target + 2);
        settle();
        check_valid_bits();
        check_ring_dump(first + 16'(target + 1));
        write_register(REG_REARM, 32'h1234);
        check_register(REG_STATUS);
        check_record();
        check_valid_bits();
        stim.add_dumps(first + 16'(target + 3), 1, 4, SAMPLES_FULL, target + 3);
        send(target + 3, target + 3);
        settle();
        check_valid_bits();

        // SECOND FREEZE
        stim.add_dumps(first + 16'(target + 4), 3, 4, SAMPLES_FULL, target + 4);
        stim.plant(pulse, target + 4);
        stim.plant(partner, target + 5);
        begin
            core_model shadow = stim.predict(model);
            set_one_threshold(1, stim.target_threshold(shadow, 1, stim.log_entry(shadow, model.next_dump),
                                                       first + 16'(target + 5), 1));
        end
        write_register(REG_CONTROL, 1);
        send(target + 4, target + 6);
        wait_trigger();
        settle();
        expect_record(first + 16'(target + 5), 1, 1);
        check_valid_bits();
        check_ring_dump(first + 16'(target + 5));
        if (trig_rises != 2)
            fail($sformatf("trig_out rose %0d times for two freezes", trig_rises));

        // EVERY WRITABLE REGISTER
        write_register(REG_CONTROL, 32'hFFFF_FFFE);
        check_register(REG_CONTROL);
        write_register(REG_CONTROL, '1);
        write_register(REG_RSHIFT, $urandom | 32'h20);
        write_register(REG_PSHIFT, $urandom | 32'h1F);
        for (int w = 0; w < WIDTHS; w++)
            write_register(REG_THRESHOLD + 16'(w), $urandom);
        for (int n = 0; n < 30; n++)
            coeffs.push_back(16'($urandom_range(ALL_BANDS - 2, 1)));
        foreach (coeffs[i])
            set_coeff(coeffs[i], $urandom);
        check_config(coeffs);

        // REGISTER PORT RESET
        reg_reset_pulse(16);
        foreach (listed[i])
            check_register(listed[i]);
        check_config(coeffs);
        check_valid_bits();
    endtask

    // VISIBILITY BACKPRESSURE
    task automatic test_backpressure();
        bit [15:0] first = 16'($urandom);
        longint taken[SLICES];
        int boundary[SLICES];

        write_register(REG_RSHIFT, 4);
        write_register(REG_PSHIFT, 11);
        stim.add_dumps(first, 3, 8, SAMPLES_FULL, 0);
        block_counts(9, boundary);
        queue_blocks(0, 2);
        wait_all_blocks(boundary);
        vis_mode = VIS_RANDOM;
        vis_percent = 30;
        wait_cycles(1500);
        vis_mode = VIS_OFF;
        wait_cycles(2000);
        for (int k = 0; k < SLICES; k++)
            taken[k] = beats_taken[k];
        wait_cycles(2000);
        for (int k = 0; k < SLICES; k++)
            if (beats_taken[k] != taken[k])
                fail($sformatf("slice %0d took beats while the visibility stream was held", k));
        if (smp_ready != 4'b0)
            fail($sformatf("smp_ready %b with the visibility stream held", smp_ready));
        vis_mode = VIS_ON;
        // All four FIFOs are full, so the merged stream must carry a word in every cycle.
        for (int n = 0; n < 120; n++) begin
            @(negedge clk);
            if (!vis_valid)
                fail($sformatf("no visibility word %0d cycles after the release", n));
        end
        settle();
        check_period(0, 2, "after the release");
        check_valid_bits();
        check_ring_dump(first + 1);
    endtask

    // MISSING SUB-BANDS, FRAMING ERRORS, RESTARTED DUMP
    task automatic test_gap();
        bit [15:0] first = 16'($urandom);
        int pulse = 2;
        int partner = 3 * BANDS + 50;
        int dropped = 3 * 16 + 5;
        int target = 8;
        block item;

        write_register(REG_RSHIFT, 5);
        write_register(REG_PSHIFT, 11);
        stim.reserved[pulse] = 1;
        stim.reserved[partner] = 1;
        stim.reserved[dropped] = 1;
        set_coeff(pulse, 128);

        // Slice 0 leaves out sub-band 1 in dump 1, with a second sub-band 0 block to stay in step, and slice 2
        // leaves out sub-band 2 in dump 3. Slice 0 restarts dump 5 with a dump-start header of the same number
        // on its last block.
        for (int i = 0; i <= target + 1; i++)
            for (int k = 0; k < SLICES; k++)
                if (k == 0 && i == 1) begin
                    void'(stim.add_block(k, stim.free_band(k, 0), first + 16'(i), 1, SAMPLES_FULL, i));
                    void'(stim.add_block(k, stim.free_band(k, 2), first + 16'(i), 0, SAMPLES_FULL, i));
                    void'(stim.add_block(k, stim.free_band(k, 3), first + 16'(i), 0, SAMPLES_FULL, i));
                    void'(stim.add_block(k, stim.free_band(k, 0), first + 16'(i), 0, SAMPLES_FULL, i));
                end else if (k == 2 && i == 3) begin
                    stim.add_dump_without(k, first + 16'(i), 2, SAMPLES_FULL, i);
                end else begin
                    stim.add_dump(k, first + 16'(i), 4, SAMPLES_FULL, i);
                end

        // The restart closes a snapshot of the three blocks before it. The restarted block closes with the next
        // header while the engine has not yet taken that snapshot, so it overruns and its pulse never reaches
        // the trials. The other slices start dump 6 a little later, so that the model also still holds it then.
        foreach (stim.plan[0][i])
            if (stim.plan[0][i].dump_index == 5 && stim.plan[0][i].band() / 16 == 3) begin
                stim.plan[0][i].header[24] = 1;
                stim.plan[0][i].header[17:12] = 6'(dropped);
                stim.plan[0][i].fill(SAMPLES_PULSE);
            end
        for (int k = 1; k < SLICES; k++)
            foreach (stim.plan[k][i])
                if (stim.plan[k][i].dump_index == 6) begin
                    stim.plan[k][i].period = BLOCK_CYCLES + 400;
                    break;
                end

        // first three dumps paced slower than the tile
        for (int k = 0; k < SLICES; k++)
            foreach (stim.plan[k][i])
                if (stim.plan[k][i].dump_index <= 2) begin
                    stim.plan[k][i].period = 1000;
                    stim.plan[k][i].unhindered = 1;
                end

        // cut block in slice 1, stray beats in slice 3, a dump taken by its number alone in slice 0
        item = new(stim.free_band(1, 1), first + 5, 0, SAMPLES_FULL, 5);
        item.sent = 100;
        foreach (stim.plan[1][i])
            if (stim.plan[1][i].dump_index == 5) begin
                stim.plan[1].insert(i + 1, item);
                break;
            end
        foreach (stim.plan[3][i])
            if (stim.plan[3][i].dump_index == 5 && stim.plan[3][i].band() / 16 == 2)
                stim.plan[3][i].stray = 5;
        foreach (stim.plan[0][i])
            if (stim.plan[0][i].dump_index == 6) begin
                stim.plan[0][i].header[24] = 0;
                break;
            end

        // Trial 0 sees both pulses in the same dump at widths 1 and 2, so the record must name width 1.
        // The pulse after the restart goes into a snapshot that the engine drops, so it must not cross.
        stim.plant(pulse, target);
        stim.plant(partner, target);
        begin
            core_model shadow = stim.predict(model);
            bit [19:0] values[WIDTHS];
            for (int w = 0; w < WIDTHS; w++)
                values[w] = THRESHOLD_RESET;
            values[0] = stim.target_threshold(shadow, 1, 0, first + 16'(target), 0);
            values[1] = stim.target_threshold(shadow, 2, 0, first + 16'(target), 0);
            set_thresholds(values);
            write_register(REG_CONTROL, 1);
        end

        // The late bit must be seen from slice 0 alone before slice 2 sends its late frame.
        send(0, 2);
        wait_visibility_drained();
        expect_late_from(0);
        check_register(REG_STATUS, "with a late frame from slice 0");
        send(3, target + 1);
        wait_trigger();
        settle();
        if (model.slices[0].late_frames != 1 || model.slices[2].late_frames != 1 || !model.slices[0].overrun
            || !model.slices[1].framing || !model.slices[3].framing)
            fail("the plan did not make two late frames, the overrun and two framing errors");
        expect_record(first + 16'(target), 0, 1);
        check_valid_bits();
        for (int i = 2; i <= 4; i++) begin
            check_frame_header(2, (int'(first) + i) % RING_SLOTS, 2);
            check_frame_word(2, (int'(first) + i) % RING_SLOTS, 2, $urandom_range(15));
        end
        check_ring_dump(first + 16'(target));
    endtask

    // BOXCAR WIDTHS, GROUPS AND LANES
    task automatic test_trigger();
        bit [15:0] first = 16'($urandom);
        int group = BANDS + 3;
        int lane = 2 * BANDS + 7;
        int partner = 3 * BANDS + 12;
        int target = 5;
        int second = 15;
        int width = 6;
        core_model shadow;
        bit [19:0] values[WIDTHS];
        bit [19:0] threshold;
        bit frozen_crossing = 0;
        int entry;

        // Coefficient 8 gives every trial of group g the delay g. Coefficient 6 gives delay 1 to trials
        // 22 to 42, so lane 6 of group 1 starts a run there and sits inside the run of the first band.
        write_register(REG_RSHIFT, 3);
        write_register(REG_PSHIFT, 11);
        stim.reserved[group] = 1;
        stim.reserved[lane] = 1;
        stim.reserved[partner] = 1;
        set_coeff(group, 8);
        set_coeff(lane, 6);
        for (int i = 0; i <= second + 1; i++) begin
            bit whole = (i == target || i == target + 1 || i == second || i == second + 1);
            for (int k = 0; k < SLICES; k++)
                stim.add_dump(k, first + 16'(i), whole ? 4 : 1, SAMPLES_FULL, i);
        end

        // trial 16 at width 1, then trial 32 while frozen
        stim.plant(group, target - 1);
        stim.plant(partner, target);
        stim.plant(partner, target + 1);

        // trial 22 at width 6, with two pulse blocks of the partner in the last dump
        for (int i = second - width; i < second; i++) begin
            stim.plant(group, i);
            stim.plant(lane, i);
            stim.plant(partner, i + 1);
        end
        stim.plant_twice(partner, second);

        // WIDTH RULE
        // Only width 1 is compared in the first evaluation after reset, so widths 2 to 8 at 0 must first
        // cross in the second evaluation, at width 2 on trial 0.
        for (int w = 0; w < WIDTHS; w++)
            values[w] = (w == 0) ? THRESHOLD_RESET : 20'd0;
        set_thresholds(values);
        write_register(REG_CONTROL, 1);
        queue_blocks(0, 3);
        wait_crossing();

        // FREEZE AND RE-ARM IN A FRAME
        // The freeze lands early in the frames of dump 2, and holding the visibility stream keeps them from
        // ending. The re-arm waits until the frozen engine has also evaluated dump 2, as the model does at
        // once, because unfrozen every sum would cross again. The frames are abandoned, so their valid bits
        // must stay 0 when they end after the re-arm.
        vis_mode = VIS_OFF;
        for (int k = 0; k < SLICES; k++)
            if (freeze_place[k] < 1 || freeze_place[k] > 64)
                fail($sformatf("the freeze came at word %0d of a slice %0d frame, not early in one", freeze_place[k], k));
        wait_engine();
        write_register(REG_REARM, 0);
        vis_mode = VIS_ON;
        wait_streams_idle();
        settle();
        if (model.record_dump != first + 16'd1 || model.record_trial != 0 || model.record_width != 2)
            fail("the model did not record trial 0 at width 2 in the second evaluation");
        check_record();
        check_valid_bits();

        // GROUP 1
        shadow = stim.predict(model);
        entry = stim.log_entry(shadow, model.next_dump);
        threshold = stim.target_threshold(shadow, 1, entry, first + 16'(target), 16);
        entry = stim.log_entry(shadow, first + 16'(target + 1));
        for (int d = 0; d < TRIALS; d++)
            if (entry >= 0 && shadow.log[entry].sums[d][0] > threshold)
                frozen_crossing = 1;
        if (!frozen_crossing)
            fail("the plan has no crossing while frozen");
        set_one_threshold(1, threshold);
        send(4, target + 1);
        wait_trigger();
        settle();
        expect_record(first + 16'(target), 16, 1);
        check_valid_bits();
        check_ring_dump(first + 16'(target));

        send(target + 2, target + 2);
        settle();
        check_record();
        check_valid_bits();
        if (trig_rises != 2)
            fail($sformatf("trig_out rose %0d times for two freezes", trig_rises));

        // LANE 6
        entry = stim.log_entry(shadow, model.next_dump);
        set_one_threshold(width, stim.target_threshold(shadow, width, entry, first + 16'(second), 22));
        write_register(REG_REARM, 0);
        send_racing(target + 3, second + 1, '{REG_COEFF + 16'(group), REG_COEFF + 16'(lane), REG_THRESHOLD + 16'(width - 1),
                                              REG_COEFF + 16'(partner)});
        wait_trigger();
        settle();
        expect_record(first + 16'(second), 22, width);
        if (trig_rises != 3)
            fail($sformatf("trig_out rose %0d times for three freezes", trig_rises));
        check_valid_bits();
        check_ring_dump(first + 16'(second));

        one_cycle_freeze();
    endtask

    // ONE-CYCLE FREEZE
    // Later re-arms are requested at the phase of both clocks measured on the first freeze, a whole number of
    // clk cycles later, so they take exactly as long and land in the cycle after the freeze reaches the rings.
    localparam int CLOSING_GAP = 2 * BLOCK_CYCLES + 64;   // from the block before, so the slice is idle

    longint closing_latency;
    longint rearm_fall;
    realtime rearm_request;
    longint phase_cycles;
    realtime phase_time;

    task automatic one_cycle_freeze();
        bit [15:0] first = 16'($urandom);
        int pulse_bands[SLICES] = '{5, BANDS + 9, 2 * BANDS + 10, 3 * BANDS + 4};
        int pulse_coeffs[SLICES] = '{128, 64, 0, 192};
        int pulses[3] = '{1, 4, 7};
        int closings[3] = '{3, 6, 9};
        core_model shadow;
        bit [19:0] threshold = '0;
        realtime start;
        longint clk_ps;
        longint reg_ps = longint'(REG_PERIOD * 1000.0);

        // Sub-band 0 alone with one block a dump, so the block that closes a dump sends the frame before it
        core_reset_pulse(16);
        wait_engine_ready();
        for (int k = 0; k < SLICES; k++)
            stim.reserved[pulse_bands[k]] = 1;
        for (int i = 0; i <= closings[2]; i++)
            for (int k = 0; k < SLICES; k++)
                stim.add_dump(k, first + 16'(i), 1, SAMPLES_FULL, i);
        foreach (pulses[i])
            for (int k = 0; k < SLICES; k++)
                stim.plant(pulse_bands[k], pulses[i]);
        for (int k = 0; k < SLICES; k++)
            foreach (stim.plan[k][i])
                if (stim.plan[k][i].dump_index == closings[0])
                    stim.plan[k][i].period = CLOSING_GAP;

        // TRIAL 0 ALONE CROSSES
        // At this shift a noise block has power 0 and a pulse block 1. The four pulse bands spread over the
        // trials with four delay patterns, so only trial 0 of a pulse dump sums all four, and nothing compared
        // after it freezes again once the re-arm is in.
        write_register(REG_PSHIFT, 18);
        for (int k = 0; k < SLICES; k++)
            set_coeff(pulse_bands[k], pulse_coeffs[k]);
        shadow = stim.predict(model);
        foreach (shadow.log[i]) begin
            bit planted = 0;
            foreach (pulses[j])
                planted |= (shadow.log[i].dump == first + 16'(pulses[j]));
            for (int d = planted ? 1 : 0; d < TRIALS; d++)
                if (shadow.log[i].sums[d][0] > threshold)
                    threshold = shadow.log[i].sums[d][0];
        end
        foreach (pulses[i]) begin
            int entry = stim.log_entry(shadow, first + 16'(pulses[i]));
            if (entry < 0 || shadow.log[entry].sums[0][0] <= threshold)
                fail($sformatf("trial 0 of pulse dump %0d does not stand above every other sum, %0d", pulses[i], threshold));
        end
        set_one_threshold(1, threshold);
        write_register(REG_CONTROL, 1);

        // PHASE OF THE TWO CLOCKS
        @(negedge clk);
        start = $realtime;
        @(negedge clk);
        clk_ps = longint'(($realtime - start) * 1000.0 + 0.5);
        phase_cycles = 0;
        for (int m = 1; m <= 1000 && phase_cycles == 0; m++)
            if ((reg_ps * m) % clk_ps == 0) begin
                phase_cycles = reg_ps * m / clk_ps;
                phase_time = m * REG_PERIOD;
            end
        if (phase_cycles == 0)
            fail($sformatf("a clk period of %0d ps never returns to the phase of reg_clk", clk_ps));

        // MEASURED FREEZE
        queue_blocks(0, closings[0]);
        wait_crossing();
        closing_latency = trig_rise_cycle - starts[0][starts[0].size() - 1];
        for (int k = 1; k < SLICES; k++)
            if (starts[k][starts[k].size() - 1] != starts[0][starts[0].size() - 1])
                fail($sformatf("slice %0d took the closing header apart from slice 0", k));
        write_register(REG_REARM, 0);
        rearm_request = request_start;
        rearm_fall = trig_fall_cycle;

        // ONE CYCLE, EACH HALF OF THE SLICES ONE CYCLE LATE
        // A slice that closes one cycle before the others meets the freeze one cycle later in its frame.
        send(closings[0] + 1, closings[1] - 1);
        short_freeze(closings[1], '{1, 1, 0, 0});
        send(closings[1] + 1, closings[2] - 1);
        short_freeze(closings[2], '{0, 0, 1, 1});
        check_register(REG_STATUS);
        check_record();
    endtask

    task automatic short_freeze(int closing, bit late[SLICES]);
        longint earliest = 0;
        longint target;
        int steps = 1;
        realtime request;
        bit [15:0] kept_dump = model.record_dump;
        bit [6:0] kept_trial = model.record_trial;
        bit [3:0] kept_width = model.record_width;
        bit [18:0] kept_sum = model.record_sum;

        // CLOSING HEADER
        for (int k = 0; k < SLICES; k++)
            if (starts[k][starts[k].size() - 1] + CLOSING_GAP + 1 > earliest)
                earliest = starts[k][starts[k].size() - 1] + CLOSING_GAP + 1;
        while (rearm_fall + steps * phase_cycles - 1 - closing_latency < earliest)
            steps++;
        target = rearm_fall + steps * phase_cycles - 1 - closing_latency;
        request = rearm_request + steps * phase_time;
        for (int k = 0; k < SLICES; k++)
            foreach (stim.plan[k][i])
                if (stim.plan[k][i].dump_index == closing)
                    stim.plan[k][i].not_before = late[k] ? target : target - 1;
        queue_blocks(closing, closing);

        // RE-ARM IN THE NEXT CYCLE
        // The record is written in the cycle after the freeze, so this re-arm leaves the crossing before it.
        if (request - REG_PERIOD / 2.0 > $realtime)
            #(request - REG_PERIOD / 2.0 - $realtime);
        write_register(REG_REARM, 0);
        model.record_dump = kept_dump;
        model.record_trial = kept_trial;
        model.record_width = kept_width;
        model.record_sum = kept_sum;
        if (request_start < request - 0.01 || request_start > request + 0.01)
            fail($sformatf("the re-arm was requested at %t, not at %t", request_start, request));
        for (int k = 0; k < SLICES; k++)
            if (starts[k][starts[k].size() - 1] != (late[k] ? target : target - 1))
                fail($sformatf("slice %0d took the closing header of dump %0d in cycle %0d, not %0d", k, closing,
                               starts[k][starts[k].size() - 1], late[k] ? target : target - 1));
        if (trig_rise_cycle != target + closing_latency || trig_fall_cycle != trig_rise_cycle + 1)
            fail($sformatf("trig_out rose in cycle %0d and fell in %0d, where a freeze of one cycle was placed at %0d",
                           trig_rise_cycle, trig_fall_cycle, target + closing_latency));

        // ABANDONED FRAMES
        // The frame under way in every slice ends after the re-arm, and its valid bit must stay 0.
        wait_streams_idle();
        wait_visibility_drained();
        wait_cycles(20);
        for (int k = 0; k < SLICES; k++)
            check_register(ring_address(k, VALID_WORD, 0), $sformatf("valid bits of slice %0d after a freeze of one cycle", k));
    endtask

    // SHORTEST DUMP
    task automatic test_short_dump();
        bit [15:0] first = 16'($urandom);
        int steps[11] = '{31, 39, 47, 55, 63, 71, 79, 87, 95, 103, 111};
        int count[SLICES];
        int band = 0;
        int stage = 0;

        // Every band of every slice gets blocks of a power of their own in the three long dumps. Trial 0 takes
        // each band at delay 0, so its width-3 sum in the third evaluation adds up every band power, whatever
        // the coefficients were when the bands were scattered.
        for (int n = 0; n < 3; n++)
            for (int k = 0; k < SLICES; k++)
                stim.add_swept_dump(k, first + 16'(n), 24, SAMPLES_SCALED, n);
        for (int k = 0; k < SLICES; k++)
            stim.add_dump(k, first + 3, 1, SAMPLES_FULL, 3);
        stim.add_dumps(first + 4, 1, 4, SAMPLES_FULL, 4);
        write_register(REG_PSHIFT, 11);
        set_one_threshold(3, 0);
        write_register(REG_CONTROL, 1);

        // The coefficients are written while the first dump streams, and must all be in place before the
        // second dump's snapshot is scattered, so that it carries 32 words in every band.
        block_counts(60, count);
        queue_blocks(0, 4);
        for (int b = 0; b < ALL_BANDS; b++) begin
            set_coeff(b, steps[$urandom_range(10)]);
            if (band_words(model.coeff[b]) != 32)
                fail("a coefficient touches fewer than 32 words");
        end
        if (starts[0].size() > 48)
            fail("the coefficients were still being written in the third dump");

        // Every coefficient is read back while the scatters run, between the checks of STATUS. The third dump's
        // snapshot is still being scattered when the one-block dump ends.
        while (stage < 2 || band < ALL_BANDS) begin
            if (stage == 0 && starts[0].size() >= count[0]) begin
                wait_all_blocks(count);
                check_register(REG_STATUS, "in the third dump");
                for (int k = 0; k < SLICES; k++)
                    count[k] += 13;
                stage = 1;
            end else if (stage == 1 && starts[0].size() >= count[0]) begin
                wait_all_blocks(count);
                for (int k = 0; k < SLICES; k++)
                    model.slices[k].drop_next = 1;
                check_register(REG_STATUS, "in the short dump");
                stage = 2;
            end else if (band < ALL_BANDS) begin
                check_register(REG_COEFF + 16'(band), "during a scatter");
                band++;
            end else begin
                @(negedge clk);
            end
        end
        wait_crossing();
        settle();
        expect_record(first + 16'd2, 0, 3);
        if (model.status(1) != 32'h0000_0F0F)
            fail($sformatf("the model expects STATUS %h after the short dump", model.status(1)));
    endtask

    // NOISE FROM A RANDOM START
    task automatic test_noise();
        bit [15:0] first = 16'($urandom);

        write_register(REG_RSHIFT, 6);
        write_register(REG_PSHIFT, 11);
        for (int n = 0; n < 24; n++)
            set_coeff($urandom_range(ALL_BANDS - 1), $urandom_range(255));
        stim.add_dumps(first, 9, 4, SAMPLES_FULL, 0);
        arm_noise();
        send(0, 8);
        settle();
        if (trig_rises != 0)
            fail("the trigger fired on noise");
        check_record();
        check_valid_bits();
        check_ring_dump(first + 7);
    endtask

    // RESETS
    task automatic test_resets();
        bit [31:0] value;
        bit dropped;
        bit [15:0] first;
        bit [15:0] coeffs[$] = '{16'd1, 16'd77, 16'($urandom_range(255)), 16'($urandom_range(255))};
        int pulse = 1;
        int partner = 2 * BANDS + 33;
        int count[SLICES];

        // core reset swept over register handshakes
        note("core reset swept over register accesses");
        write_register(REG_RSHIFT, 32'h15);
        write_register(REG_PSHIFT, 11);
        write_register(REG_THRESHOLD + 5, 32'h9ABCD);
        write_register(REG_COEFF + 77, 32'h5A);
        write_register(REG_CONTROL, 1);
        for (int step = 0; step < 36; step++) begin
            bit [15:0] address = (step % 3 == 0) ? REG_RSHIFT : ((step % 3 == 1) ? REG_THRESHOLD + 5 : REG_COEFF + 77);
            bit we = (step % 4 == 3);
            bit [31:0] data = $urandom;
            // every third reset is long enough that the request must wait for its end
            core_agent_delay = step * 2.2 + 0.37;
            core_agent_length = (step % 3 == 2) ? 120 : 16 + step % 5;
            core_agent_armed = 1;
            reg_access(we, address, data, value, dropped);
            wait (!core_agent_armed);
            if (dropped)
                fail("access dropped by the core reset");
            if (!we && value != model.read_register(address, 1))
                fail($sformatf("read of %h during the core reset returned %h", address, value));
        end
        wait_engine_ready();
        check_register(REG_STATUS);
        check_cleared_core();
        check_config(coeffs);

        // traffic with a freeze, a late frame and a framing error
        note("traffic up to a freeze");
        first = 16'($urandom);
        stim.reserved[pulse] = 1;
        stim.reserved[partner] = 1;
        set_coeff(pulse, 128);
        for (int i = 0; i <= 4; i++)
            for (int k = 0; k < SLICES; k++)
                if (k == 1 && i == 2)
                    stim.add_dump_without(k, first + 16'(i), 1, SAMPLES_FULL, i);
                else
                    stim.add_dump(k, first + 16'(i), 4, SAMPLES_FULL, i);
        foreach (stim.plan[3][i])
            if (stim.plan[3][i].dump_index == 1 && stim.plan[3][i].band() / 16 == 2)
                stim.plan[3][i].stray = 3;
        stim.plant(pulse, 1);
        stim.plant(partner, 3);
        arm_target(1, first + 3, 2);
        send(0, 4);
        wait_trigger();
        settle();
        expect_record(first + 3, 2, 1);
        expect_late_from(1);

        // register port reset alone in mid-traffic, with a read in flight
        note("register port reset in mid-traffic");
        for (int k = 0; k < SLICES; k++)
            stim.add_dump(k, first + 5, 4, SAMPLES_FULL, 5);
        block_counts(2, count);
        queue_blocks(5, 5);
        wait_all_blocks(count);
        wait_engine();
        reg_agent_armed = 1;
        reg_access(0, REG_RSHIFT, '0, value, dropped);
        if (!dropped)
            fail("a read in flight was answered across the register port reset");
        wait (!reg_agent_armed);
        check_value(REG_CONTROL, 0);
        settle();
        check_config(coeffs);
        check_record();
        check_valid_bits();

        // Core reset alone at its minimum length, landing after slices 0 and 1 have taken a dump-start header and
        // before slices 2 and 3, which run 300 cycles behind. The streams go on across the reset as a sender's would.
        note("core reset between dump-start headers");
        write_register(REG_RSHIFT, 32'h15);
        write_register(REG_PSHIFT, 11);
        write_register(REG_THRESHOLD + 5, 32'h9ABCD);
        write_register(REG_THRESHOLD + 7, 32'hFFFFE);
        set_coeff(77, 32'h5A);
        set_coeff(pulse, 128);
        write_register(REG_CONTROL, 1);
        for (int i = 7; i <= 12; i++)
            for (int k = 0; k < SLICES; k++)
                if (k == 2 && i == 9)
                    stim.add_dump_without(k, first + 16'(i), 1, SAMPLES_FULL, i);
                else
                    stim.add_dump(k, first + 16'(i), 4, SAMPLES_FULL, i);
        stim.plant(pulse, 9);
        stim.plant(partner, 11);
        block_counts(1, count);
        for (int k = 2; k < SLICES; k++)
            foreach (stim.plan[k][i])
                if (stim.plan[k][i].dump_index == 7) begin
                    stim.plan[k][i].not_before = cycle + 300;
                    break;
                end
        queue_blocks(7, 12);
        wait_blocks(0, count[0]);
        wait_blocks(1, count[1]);
        if (starts[2].size() >= count[2] || starts[3].size() >= count[3])
            fail("slices 2 and 3 took their dump-start header before the reset");
        core_reset_assert(1);
        repeat (16) @(posedge clk);
        #0.1;
        core_reset_release();
        check_value(REG_CONTROL, 1);
        check_cleared_core();
        // Slices 0 and 1 start one dump later, and the engine drops the first snapshot of slices 2 and 3.
        begin
            core_model shadow = stim.predict(model, 8);
            set_one_threshold(1, stim.target_threshold(shadow, 1, 0, first + 11, 2));
        end
        wait_streams_idle();
        wait_trigger();
        settle();
        expect_record(first + 11, 2, 1);
        expect_late_from(2);
        check_config(coeffs);
        check_ring_dump(first + 11);

        // core reset in mid-traffic, then slice 2 alone misses the first dump start
        note("core reset with a late first dump in slice 2");
        for (int k = 0; k < SLICES; k++)
            stim.add_dump(k, first + 14, 8, SAMPLES_FULL, 14);
        block_counts(3, count);
        queue_blocks(14, 14);
        wait_all_blocks(count);
        wait_cycles(200);
        core_reset_assert();
        first = 16'($urandom);
        // Slice 2's next dump is four blocks shorter than the others' and the one after four blocks longer,
        // so that its first snapshot clearly comes first and the slices are in step afterwards.
        for (int k = 0; k < SLICES; k++) begin
            stim.add_dump(k, first, 4, SAMPLES_FULL, 0);
            stim.add_dump(k, first + 1, (k == 2) ? 4 : 8, SAMPLES_FULL, 1);
            stim.add_dump(k, first + 2, (k == 2) ? 8 : 4, SAMPLES_FULL, 2);
            stim.add_dump(k, first + 3, 4, SAMPLES_FULL, 3);
        end
        foreach (stim.plan[2][i])
            if (stim.plan[2][i].dump_index == 0)
                stim.plan[2][i].header[24] = 0;
        repeat (16) @(posedge clk);
        #0.1;
        core_reset_release();
        queue_blocks(0, 0);
        send(1, 3);
        settle();
        if (model.next_dump != first + 3 || model.evaluated != 2)
            fail("the model did not start the engine at the newest first dump");
        first = first + 4;

        // both resets together at their minimum length
        note("both resets in mid-traffic");
        for (int k = 0; k < SLICES; k++)
            stim.add_dump(k, first, 8, SAMPLES_FULL, 4);
        block_counts(3, count);
        queue_blocks(4, 4);
        wait_all_blocks(count);
        reg_reset_assert();
        repeat (3) @(posedge reg_clk);
        #0.2;
        core_reset_assert();
        first = 16'($urandom);
        stim.add_dumps(first, 3, 4, SAMPLES_FULL, 0);
        repeat (16) @(posedge clk);
        #0.1;
        core_reset_release();
        queue_blocks(0, 2);
        while (reg_cycle < reg_fall + 16)
            @(negedge reg_clk);
        @(posedge reg_clk);
        #0.3;
        reg_reset_release();
        check_value(REG_CONTROL, 0);
        check_cleared_core();
        wait_engine_ready();
        check_register(REG_STATUS);
        check_config(coeffs);
        settle();

        // the engine works after both resets
        note("freeze after both resets");
        write_register(REG_PSHIFT, 11);
        set_coeff(pulse, 128);
        for (int i = 3; i <= 7; i++)
            for (int k = 0; k < SLICES; k++)
                if (k == 3 && i == 4)
                    stim.add_dump_without(k, first + 16'(i), 2, SAMPLES_FULL, i);
                else
                    stim.add_dump(k, first + 16'(i), 4, SAMPLES_FULL, i);
        stim.plant(pulse, 4);
        stim.plant(partner, 6);
        begin
            core_model shadow = stim.predict(model);
            set_one_threshold(1, stim.target_threshold(shadow, 1, stim.log_entry(shadow, model.next_dump), first + 6, 2));
            write_register(REG_CONTROL, 1);
        end
        send(3, 7);
        wait_trigger();
        settle();
        expect_record(first + 6, 2, 1);
        expect_late_from(3);
        check_valid_bits();
        check_ring_dump(first + 6);
    endtask

    // RING DEPTH AGAINST DELAY AND BOXCAR
    task automatic test_ring_depth();
        bit [15:0] first = 16'($urandom);
        int lowest = 0;
        int partner = BANDS + 1;
        int target = 32;
        bit [127:0] word;

        write_register(REG_RSHIFT, 5);
        write_register(REG_PSHIFT, 11);
        stim.reserved[lowest] = 1;
        stim.reserved[partner] = 1;
        set_coeff(lowest, 25);
        for (int i = 0; i <= target + 1; i++)
            for (int k = 0; k < SLICES; k++)
                stim.add_dump(k, first + 16'(i), (i >= target - 1) ? 4 : 1, SAMPLES_FULL, i);
        for (int i = target - 31; i <= target - 24; i++)
            stim.plant(lowest, i);
        for (int i = target - 7; i <= target; i++)
            stim.plant(partner, i);
        arm_target(8, first + 16'(target), 123);
        send(0, target + 1);
        wait_trigger();
        settle();
        expect_record(first + 16'(target), 123, 8);
        check_valid_bits();

        // the slots of the two oldest pulse dumps hold the newest two dumps
        for (int i = 0; i < 2; i++) begin
            int slot = (int'(first) + target - 31 + i) % RING_SLOTS;
            word = model.slices[0].ring_word(FRAME_WORDS * SUBBANDS * slot + 16);
            if (word[15:0] != first + 16'(target - 1 + i))
                fail($sformatf("the model holds dump %0d in slot %0d", word[15:0], slot));
        end
        for (int slot = 0; slot < RING_SLOTS; slot++)
            check_frame_header(0, slot, 0);
        check_frame_word(0, (int'(first) + target - 29) % RING_SLOTS, 0, 0);
        check_frame_word(0, (int'(first) + target - 24) % RING_SLOTS, 0, 15);
        check_ring_dump(first + 16'(target));
    endtask

    // RANDOM STALLS
    task automatic test_stalls();
        bit [15:0] first = 16'hFFFB;
        int pulse = 2 * BANDS + 33;
        int partner = 40;
        int target = 7;
        core_model shadow;

        write_register(REG_RSHIFT, 4);
        write_register(REG_PSHIFT, 11);
        stim.reserved[pulse] = 1;
        stim.reserved[partner] = 1;
        set_coeff(pulse, 128);

        // Every slice gets the same number of blocks in a dump, so that the slices stay in step. The dumps that
        // the threshold is taken over have four blocks, so that their noise is alike.
        for (int i = 0; i <= target + 1; i++) begin
            int count = (i < 3) ? 4 + $urandom_range(2) : 4;
            for (int k = 0; k < SLICES; k++)
                stim.add_dump(k, first + 16'(i), count, SAMPLES_FULL, i, $urandom_range(3));
        end
        stim.plant(pulse, target - 3);
        stim.plant(partner, target);
        for (int k = 0; k < SLICES; k++)
            stall_percent[k] = 15 + 5 * k;
        vis_mode = VIS_RANDOM;
        vis_percent = 50;
        send(0, 3);
        settle();

        shadow = stim.predict(model);
        set_one_threshold(1, stim.target_threshold(shadow, 1, stim.log_entry(shadow, model.next_dump), first + 16'(target), 3));
        write_register(REG_CONTROL, 1);
        send(4, target + 1);
        wait_trigger();
        settle();
        expect_record(first + 16'(target), 3, 1);
        check_valid_bits();
        check_ring_dump(first + 16'(target));
        check_ring_dump(first + 16'(target - 4));
    endtask

    // REPEATED DUMP NUMBERS
    // Block j of one slice's dump goes to sub-band (offset + j) mod subbands.
    function automatic void add_blocks(int k, bit [15:0] dump, int count, int subbands, bit start, int index, int offset = 0);
        for (int j = 0; j < count; j++)
            void'(stim.add_block(k, stim.free_band(k, (offset + j) % subbands), dump, start && j == 0, SAMPLES_FULL, index));
    endfunction

    // The plan itself must bring the model to the engine state under test, so that the model cannot follow a stall.
    function automatic void expect_engine(int evaluated, bit [15:0] next, bit [31:0] status, string what);
        if (model.evaluated != 16'(evaluated) || model.next_dump != next || model.status(1) != status)
            fail($sformatf("%s the model has %0d dumps evaluated, next %0d and STATUS %h, where the plan gives %0d, %0d and %h",
                           what, model.evaluated, model.next_dump, model.status(1), evaluated, next, status));
    endfunction

    task automatic test_dump_repeat();
        bit [15:0] first = 16'($urandom);
        int count = 3 * xeng_pkg::TILE_COLS;

        // Sub-band 3 stays empty up to dump 7, so no ring reports a dump whole and each evaluation waits until
        // every slice offers a newer snapshot. A second snapshot of the engine's own dump, which arrives after
        // that slice's first was scattered, must be dropped at once, or the engine waits for ever.
        write_register(REG_RSHIFT, 6);
        write_register(REG_PSHIFT, 10);
        for (int n = 0; n < 8; n++)
            set_coeff($urandom_range(ALL_BANDS - 1), $urandom_range(255));
        for (int k = 0; k < SLICES; k++) begin
            // dump 1 restarted under its own number, then three dumps of the shortest length
            add_blocks(k, first, 3, 3, 1, 0);
            add_blocks(k, first + 1, 3, 3, 1, 1);
            add_blocks(k, first + 1, 3, 3, 1, 1);
            for (int i = 2; i <= 4; i++)
                add_blocks(k, first + 16'(i), count, 3, 1, i);

            // dump 5 comes back after a block of dump 4
            add_blocks(k, first + 5, 3, 3, 1, 5);
            add_blocks(k, first + 4, 1, 3, 0, 5);
            add_blocks(k, first + 5, 2, 3, 0, 5, 1);
            add_blocks(k, first + 6, 3, 3, 1, 6);
            add_blocks(k, first + 7, 3, 3, 1, 7);

            // dump 9 restarted with every sub-band, so the rings report each dump
            for (int i = 8; i <= 10; i++) begin
                stim.add_dump(k, first + 16'(i), 4, SAMPLES_FULL, i);
                if (i == 9)
                    stim.add_dump(k, first + 16'(i), 4, SAMPLES_FULL, i);
            end
        end
        arm_noise();

        send(0, 4);
        settle();
        expect_engine(3, first + 3, 32'h0000_0002, "after the restarted dump");
        send(5, 7);
        settle();
        expect_engine(6, first + 6, 32'h0000_000A, "after the dump that came back");
        send(8, 10);
        settle();
        expect_engine(10, first + 10, 32'h0000_000A, "after the restart with every sub-band");
        if (trig_rises != 0)
            fail("the trigger fired on noise");
        check_record();
        check_valid_bits();
        check_ring_dump(first + 5);
    endtask

    // TEST PROCESSES
    // Each test runs in a process of its own, which keeps the generated code of any one process small.
    localparam string TEST_NAMES[11] = '{"workload", "registers", "backpressure", "gap", "trigger", "shortdump", "noise", "resets", "ringdepth", "stalls",
                                         "dumprepeat"};
    int running = 0;
    bit finished = 0;

    initial begin
        wait (running == 1);
        test_workload();
        finished = 1;
    end

    initial begin
        wait (running == 2);
        test_registers();
        finished = 1;
    end

    initial begin
        wait (running == 3);
        test_backpressure();
        finished = 1;
    end

    initial begin
        wait (running == 4);
        test_gap();
        finished = 1;
    end

    initial begin
        wait (running == 5);
        test_trigger();
        finished = 1;
    end

    initial begin
        wait (running == 6);
        test_short_dump();
        finished = 1;
    end

    initial begin
        wait (running == 7);
        test_noise();
        finished = 1;
    end

    initial begin
        wait (running == 8);
        test_resets();
        finished = 1;
    end

    initial begin
        wait (running == 9);
        test_ring_depth();
        finished = 1;
    end

    initial begin
        wait (running == 10);
        test_stalls();
        finished = 1;
    end

    initial begin
        wait (running == 11);
        test_dump_repeat();
        finished = 1;
    end

    // MAIN
    initial begin
        $timeformat(-9, 2, " ns", 0);
        model = new;
        stim = new;
        void'($value$plusargs("max_errors=%d", verdict::max_errors));
        cycle = 0;
        reg_cycle = 0;
        progress = 0;
        accesses = 0;
        rst_n = 0;
        reg_rst_n = 0;
        core_fall = 0;
        core_rise = 0;
        core_fall_time = 0;
        reg_fall = 0;
        reg_rise = 0;
        engine_ready = 0;
        engine_ready_by = ENGINE_READY_LIMIT;
        smp_valid = '0;
        smp_header = '0;
        vis_ready = 0;
        vis_mode = VIS_ON;
        vis_percent = 100;
        vis_words = 0;
        frame_place = '{default: 0};
        freeze_place = '{default: 0};
        trig_seen = 0;
        trig_before = 0;
        trig_rise_cycle = 0;
        trig_fall_cycle = 0;
        trig_rises = 0;
        freezes_seen = 0;
        freeze_cycle = 0;
        rearm_pending = 0;
        reg_req = 0;
        reg_we = 0;
        reg_addr = '0;
        reg_wdata = '0;
        ack_before = 0;
        rdata_before = '0;
        for (int k = 0; k < SLICES; k++) begin
            smp_data[k] = '0;
            current[k] = null;
            position[k] = 0;
            offering[k] = 0;
            stall_percent[k] = 0;
            last_start[k] = 0;
            beats_taken[k] = 0;
        end
        bench_key = BENCH_KEY;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        begin
            int seed;
            if ($value$plusargs("seed=%d", seed))
                void'($urandom(seed));
        end

        #(20 * REG_PERIOD);
        rst_n = 1;
        core_rise = cycle;
        engine_ready_by = cycle + ENGINE_READY_LIMIT;
        #(2.0);
        reg_rst_n = 1;
        reg_rise = reg_cycle;

        foreach (TEST_NAMES[i])
            if (test == TEST_NAMES[i])
                running = i + 1;
        if (running == 0)
            fail({"unknown test ", test});
        wait (finished);

        vis_mode = VIS_ON;
        wait_streams_idle();
        wait_visibility_drained();
        wait_cycles(200);
        if (expected_words() != 0)
            fail("visibility words left over");
        $display("%s: %0d cycles, %0d blocks, %0d visibility words, %0d register accesses, %0d trigger rises", test, cycle,
                 model.slices[0].blocks + model.slices[1].blocks + model.slices[2].blocks + model.slices[3].blocks,
                 vis_words, accesses, trig_rises);
        if (verdict::errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL after %0d errors", verdict::errors);
        $finish;
    end

endmodule
