package xeng_model;

    import xeng_pkg::TILE_COLS;

    // SIZES
    localparam int SLICES = 4;
    localparam int INPUTS = 16;
    localparam int SAMPLES = 256;
    localparam int BEATS = 2 * SAMPLES;
    localparam int WORDS = 128;
    localparam int SUBBANDS = 4;
    localparam int BANDS = 64;
    localparam int ALL_BANDS = SLICES * BANDS;
    localparam int TRIALS = 128;
    localparam int WIDTHS = 8;
    localparam int DELAY_MAX = 24;
    localparam int PSUM_SLOTS = 32;
    localparam int RING_SLOTS = 30;
    localparam int FRAME_WORDS = 17;
    localparam int RING_WORDS = RING_SLOTS * SUBBANDS * FRAME_WORDS;
    localparam int VALID_WORD = RING_WORDS;
    localparam int BLOCK_CYCLES = 3 * SAMPLES * 8 / TILE_COLS;

    // REGISTER MAP
    localparam bit [15:0] REG_CONTROL = 16'h0000;
    localparam bit [15:0] REG_STATUS = 16'h0001;
    localparam bit [15:0] REG_REARM = 16'h0002;
    localparam bit [15:0] REG_RSHIFT = 16'h0003;
    localparam bit [15:0] REG_PSHIFT = 16'h0004;
    localparam bit [15:0] REG_TDUMP = 16'h0005;
    localparam bit [15:0] REG_TINFO = 16'h0006;
    localparam bit [15:0] REG_TSUM = 16'h0007;
    localparam bit [15:0] REG_DUMPS = 16'h0008;
    localparam bit [15:0] REG_NEXT = 16'h0009;
    localparam bit [15:0] REG_THRESHOLD = 16'h0010;
    localparam bit [15:0] REG_COEFF = 16'h0100;
    localparam bit [15:0] REG_RING = 16'h8000;

    localparam bit [19:0] THRESHOLD_RESET = 20'hFFFFF;

    // SAMPLE KINDS
    typedef enum int {
        SAMPLES_FULL,   // uniform over the 4-bit range
        SAMPLES_PULSE,  // every part -8 or 7, band power near full scale
        SAMPLES_SCALED  // uniform over -a to a-1, with a from 1 to 8 drawn for the block
    } sample_kind_t;

    typedef struct packed {
        logic last;
        logic [63:0] data;
    } vis_word_t;

    // ARITHMETIC
    function automatic bit older(bit [15:0] a, bit [15:0] b);
        bit [15:0] difference = a - b;
        return difference[15];
    endfunction

    function automatic int trial_delay(int trial, bit [7:0] coeff);
        int delay = (trial * int'(coeff)) >> 7;
        return (delay > DELAY_MAX) ? DELAY_MAX : delay;
    endfunction

    function automatic int band_words(bit [7:0] coeff);
        int count = 0;
        int last_delay = -1;
        for (int trial = 0; trial < TRIALS; trial++) begin
            int delay = trial_delay(trial, coeff);
            if (trial % 16 == 0 || delay != last_delay)
                count++;
            last_delay = delay;
        end
        return count;
    endfunction

    function automatic bit [7:0] ring_quantize(bit [31:0] sum, bit [4:0] shift);
        int value = signed'(sum) >>> shift;
        if (value > 127)
            value = 127;
        if (value < -128)
            value = -128;
        return value[7:0];
    endfunction

    function automatic bit [7:0] power_quantize(bit [31:0] sum, bit [4:0] shift);
        bit [31:0] value = sum >> shift;
        return (value > 255) ? 8'd255 : value[7:0];
    endfunction

    function automatic bit [63:0] frame_header(bit [15:0] dump, int subband, int slice, bit late);
        bit [63:0] header = '0;
        header[15:0] = dump;
        header[17:16] = 2'(subband);
        header[19:18] = 2'(slice);
        header[20] = late;
        return header;
    endfunction

    function automatic bit [63:0] block_header(int band, bit [15:0] dump, bit dump_start, int channel);
        bit [63:0] header = '0;
        header[11:0] = 12'(channel);
        header[17:12] = 6'(band);
        header[24] = dump_start;
        header[47:32] = dump;
        return header;
    endfunction

    // WORD ORDER
    class word_order;
        int first[WORDS];   // input p, or the lower input of an autocorrelation pair
        int second[WORDS];  // input q, or the higher input
        bit autos[WORDS];

        function new();
            int word = 0;
            for (int pass = 0; pass < 3; pass++) begin
                int row_base = (pass == 1) ? 8 : 0;
                int column_base = (pass == 0) ? 0 : 8;
                for (int half = 0; half < 8 / TILE_COLS; half++) begin
                    int low = half * TILE_COLS;
                    for (int row = 0; row < 8; row++)
                        for (int column = low; column < low + TILE_COLS; column++)
                            if (pass == 2 || row < column) begin
                                first[word] = row_base + row;
                                second[word] = column_base + column;
                                autos[word] = 0;
                                word++;
                            end
                    if (pass != 2)
                        for (int column = low; column < low + TILE_COLS; column += 2) begin
                            first[word] = row_base + column;
                            second[word] = row_base + column + 1;
                            autos[word] = 1;
                            word++;
                        end
                end
            end
        endfunction
    endclass

    // BLOCK
    class block;
        bit [63:0] header;
        bit [63:0] beats[BEATS];
        int sent;          // data beats sent, fewer than BEATS for a cut block
        int stray;         // data beats sent before the header with no block open
        int period;        // earliest start after the previous block's start, 0 for none
        bit unhindered;    // every beat must be taken in the cycle it is offered
        longint not_before;  // earliest cycle for the block's first beat
        int dump_index;    // position of its dump in the test

        function new(int band, bit [15:0] dump, bit dump_start, int kind, int index);
            header = block_header(band, dump, dump_start, $urandom_range(4095));
            sent = BEATS;
            stray = 0;
            period = 0;
            unhindered = 0;
            not_before = 0;
            dump_index = index;
            fill(kind);
        endfunction

        function void fill(int kind);
            int scale = (kind == SAMPLES_SCALED) ? $urandom_range(8, 1) : 8;
            for (int beat = 0; beat < BEATS; beat++) begin
                bit [63:0] data = '0;
                for (int lane = 0; lane < 16; lane++) begin
                    bit [3:0] part;
                    if (kind == SAMPLES_PULSE)
                        part = $urandom_range(1) ? 4'h8 : 4'h7;
                    else if (kind == SAMPLES_SCALED)
                        part = 4'(int'($urandom_range(2 * scale - 1)) - scale);
                    else
                        part = 4'($urandom_range(15));
                    data[4 * lane +: 4] = part;
                end
                beats[beat] = data;
            end
        endfunction

        function int band();
            return int'(header[17:12]);
        endfunction

        function bit [15:0] dump();
            return header[47:32];
        endfunction
    endclass

    // PRODUCTS OF ONE BLOCK
    function automatic void block_products(input bit [63:0] beats[BEATS], input word_order order,
                                           output bit [63:0] words[WORDS], output bit [31:0] power);
        int re[INPUTS][SAMPLES];
        int im[INPUTS][SAMPLES];
        int auto_sum[INPUTS];

        for (int t = 0; t < SAMPLES; t++)
            for (int input_index = 0; input_index < INPUTS; input_index++) begin
                bit [7:0] sample = beats[2 * t + input_index / 8][8 * (input_index % 8) +: 8];
                re[input_index][t] = int'(signed'(sample[7:4]));
                im[input_index][t] = int'(signed'(sample[3:0]));
            end

        power = 0;
        for (int input_index = 0; input_index < INPUTS; input_index++) begin
            auto_sum[input_index] = 0;
            for (int t = 0; t < SAMPLES; t++)
                auto_sum[input_index] += re[input_index][t] * re[input_index][t]
                                       + im[input_index][t] * im[input_index][t];
            power += auto_sum[input_index];
        end

        for (int word = 0; word < WORDS; word++) begin
            int p = order.first[word];
            int q = order.second[word];
            int real_sum = 0;
            int imag_sum = 0;
            if (order.autos[word]) begin
                real_sum = auto_sum[p];
                imag_sum = auto_sum[q];
            end else begin
                for (int t = 0; t < SAMPLES; t++) begin
                    real_sum += re[p][t] * re[q][t] + im[p][t] * im[q][t];
                    imag_sum += im[p][t] * re[q][t] - re[p][t] * im[q][t];
                end
            end
            words[word] = {real_sum[31:0], imag_sum[31:0]};
        end
    endfunction

    function automatic bit [31:0] beats_power(input bit [63:0] beats[BEATS]);
        bit [31:0] power = 0;
        for (int beat = 0; beat < BEATS; beat++)
            for (int lane = 0; lane < 8; lane++) begin
                int re = int'(signed'(beats[beat][8 * lane + 4 +: 4]));
                int im = int'(signed'(beats[beat][8 * lane +: 4]));
                power += re * re + im * im;
            end
        return power;
    endfunction

    // POWER SNAPSHOT
    class snapshot;
        bit [15:0] dump;
        bit [7:0] power[BANDS];
        bit empty[BANDS];
    endclass

    // EVALUATION LOG ENTRY
    class evaluation;
        bit [15:0] dump;
        bit [18:0] sums[TRIALS][WIDTHS];
    endclass

    // SLICE
    class slice_model;
        int id;
        word_order order;

        bit open;
        int count;
        bit [63:0] header;
        bit [63:0] beats[BEATS];

        bit live;
        bit accepted;
        bit [15:0] dump;
        bit quick;          // band powers and ring state only, for planning

        bit sb_started[SUBBANDS];
        bit [15:0] sb_dump[SUBBANDS];
        bit [63:0] sb_sum[SUBBANDS][WORDS];
        bit sb_written[SUBBANDS];
        bit [15:0] sb_written_dump[SUBBANDS];

        bit [31:0] power[BANDS];
        bit filled[BANDS];

        bit [127:0] ring[RING_WORDS];
        bit ring_valid[SUBBANDS][RING_SLOTS];

        bit late;
        bit framing;
        bit overrun;
        bit drop_next;      // the next snapshot finds the previous one unsent

        vis_word_t vis[$];
        snapshot snapshots[$];
        int blocks;
        int late_frames;

        function new(int slice_id, word_order shared_order);
            id = slice_id;
            order = shared_order;
            quick = 0;
            reset();
        endfunction

        function void reset();
            open = 0;
            count = 0;
            header = '0;
            live = 0;
            accepted = 0;
            dump = '0;
            for (int s = 0; s < SUBBANDS; s++) begin
                sb_started[s] = 0;
                sb_dump[s] = '0;
                sb_written[s] = 0;
                sb_written_dump[s] = '0;
                for (int k = 0; k < RING_SLOTS; k++)
                    ring_valid[s][k] = 0;
            end
            for (int band = 0; band < BANDS; band++) begin
                power[band] = '0;
                filled[band] = 0;
            end
            for (int word = 0; word < RING_WORDS; word++)
                ring[word] = '0;
            late = 0;
            framing = 0;
            overrun = 0;
            drop_next = 0;
            vis.delete();
            snapshots.delete();
        endfunction

        function void clear_valid();
            for (int s = 0; s < SUBBANDS; s++)
                for (int k = 0; k < RING_SLOTS; k++)
                    ring_valid[s][k] = 0;
        endfunction

        // Returns 1 when the beat completes a block.
        function bit beat(bit is_header, bit [63:0] data, bit [4:0] rshift, bit [4:0] pshift, bit frozen);
            if (is_header) begin
                if (open)
                    framing = 1;
                open = 1;
                count = 0;
                header = data;
                take_header(pshift);
                return 0;
            end
            if (!open) begin
                framing = 1;
                return 0;
            end
            beats[count] = data;
            count++;
            if (count < BEATS)
                return 0;
            open = 0;
            take_block(rshift, frozen);
            return 1;
        endfunction

        // A header closes the dump when it is taken, because the core may close the snapshot before the block's data.
        function void take_header(bit [4:0] pshift);
            bit start = header[24];
            bit [15:0] number = header[47:32];
            accepted = 0;
            if (!live) begin
                if (!start)
                    return;
                live = 1;
                dump = number;
            end else if (start || number != dump) begin
                close_snapshot(pshift);
                dump = number;
            end
            accepted = 1;
        endfunction

        function void take_block(bit [4:0] rshift, bit frozen);
            int band = int'(header[17:12]);
            int s = band / 16;
            bit [15:0] number = header[47:32];
            bit [63:0] words[WORDS];
            bit [31:0] block_power;

            if (!accepted)
                return;
            if (quick)
                block_power = beats_power(beats);
            else
                block_products(beats, order, words, block_power);
            if (!sb_started[s]) begin
                sb_started[s] = 1;
                sb_dump[s] = number;
                sb_sum[s] = words;
            end else if (sb_dump[s] == number) begin
                for (int word = 0; word < WORDS; word++)
                    sb_sum[s][word] = {sb_sum[s][word][63:32] + words[word][63:32],
                                       sb_sum[s][word][31:0] + words[word][31:0]};
            end else begin
                send_frame(s, number, rshift, frozen);
                sb_sum[s] = words;
                sb_dump[s] = number;
            end
            power[band] += block_power;
            filled[band] = 1;
            blocks++;
        endfunction

        function void send_frame(int s, bit [15:0] number, bit [4:0] rshift, bit frozen);
            bit is_late = (number != sb_dump[s] + 16'd1);
            bit [63:0] head = frame_header(sb_dump[s], s, id, is_late);
            vis_word_t entry;
            if (is_late) begin
                late = 1;
                late_frames++;
            end
            if (!quick) begin
                entry.last = 0;
                entry.data = head;
                vis.push_back(entry);
                for (int word = 0; word < WORDS; word++) begin
                    entry.last = (word == WORDS - 1);
                    entry.data = sb_sum[s][word];
                    vis.push_back(entry);
                end
            end
            if (!frozen)
                write_ring(s, head, rshift);
        endfunction

        function void write_ring(int s, bit [63:0] head, bit [4:0] rshift);
            bit [15:0] number = head[15:0];
            int slot = int'(number) % RING_SLOTS;
            int base = FRAME_WORDS * (SUBBANDS * slot + s);
            for (int word = 0; word < 16; word++) begin
                bit [127:0] value = '0;
                for (int j = 0; j < 8; j++) begin
                    bit [63:0] sum = sb_sum[s][8 * word + j];
                    value[16 * j + 8 +: 8] = ring_quantize(sum[63:32], rshift);
                    value[16 * j +: 8] = ring_quantize(sum[31:0], rshift);
                end
                ring[base + word] = value;
            end
            ring[base + 16] = {64'b0, head};
            ring_valid[s][slot] = 1;
            sb_written[s] = 1;
            sb_written_dump[s] = number;
        endfunction

        function void close_snapshot(bit [4:0] pshift);
            snapshot snap = new;
            snap.dump = dump;
            for (int band = 0; band < BANDS; band++) begin
                snap.power[band] = power_quantize(power[band], pshift);
                snap.empty[band] = !filled[band];
                power[band] = '0;
                filled[band] = 0;
            end
            // A slice holds one snapshot until the engine takes it.
            if (drop_next || snapshots.size() > 0) begin
                overrun = 1;
                drop_next = 0;
            end else begin
                snapshots.push_back(snap);
            end
        endfunction

        function bit ring_holds(bit [15:0] number);
            for (int s = 0; s < SUBBANDS; s++)
                if (!sb_written[s] || older(sb_written_dump[s], number))
                    return 0;
            return 1;
        endfunction

        function bit [127:0] valid_word();
            bit [127:0] value = '0;
            for (int s = 0; s < SUBBANDS; s++)
                for (int k = 0; k < RING_SLOTS; k++)
                    value[32 * s + k] = ring_valid[s][k];
            return value;
        endfunction

        // Ring word as read through the register port. The slice zeroes its ring after reset, so every word is defined.
        function bit [127:0] ring_word(int word);
            if (word == VALID_WORD)
                return valid_word();
            if (word > VALID_WORD)
                return '0;
            return ring[word];
        endfunction
    endclass

    // CORE
    class core_model;
        word_order order;
        slice_model slices[SLICES];

        bit enable;
        bit [4:0] rshift;
        bit [4:0] pshift;
        bit [19:0] threshold[WIDTHS];
        bit [7:0] coeff[ALL_BANDS];

        bit [15:0] psum[PSUM_SLOTS][TRIALS];
        bit [15:0] history[TRIALS][WIDTHS];
        bit started;
        bit scattered;
        bit [15:0] next_dump;
        bit [15:0] evaluated;

        bit frozen;
        bit record_valid;
        bit [15:0] record_dump;
        bit [6:0] record_trial;
        bit [3:0] record_width;
        bit [18:0] record_sum;
        int freezes;

        bit keep_log;
        evaluation log[$];

        function new();
            order = new;
            for (int k = 0; k < SLICES; k++)
                slices[k] = new(k, order);
            keep_log = 0;
            freezes = 0;
            config_reset();
            core_reset();
        endfunction

        function void config_reset();
            enable = 0;
            rshift = '0;
            pshift = '0;
            for (int w = 0; w < WIDTHS; w++)
                threshold[w] = THRESHOLD_RESET;
            for (int b = 0; b < ALL_BANDS; b++)
                coeff[b] = '0;
        endfunction

        function void copy_config(core_model other);
            enable = other.enable;
            rshift = other.rshift;
            pshift = other.pshift;
            threshold = other.threshold;
            coeff = other.coeff;
        endfunction

        function void core_reset();
            for (int k = 0; k < SLICES; k++)
                slices[k].reset();
            for (int slot = 0; slot < PSUM_SLOTS; slot++)
                for (int trial = 0; trial < TRIALS; trial++)
                    psum[slot][trial] = '0;
            for (int trial = 0; trial < TRIALS; trial++)
                for (int w = 0; w < WIDTHS; w++)
                    history[trial][w] = '0;
            started = 0;
            scattered = 0;
            next_dump = '0;
            evaluated = '0;
            frozen = 0;
            record_valid = 0;
            record_dump = '0;
            record_trial = '0;
            record_width = '0;
            record_sum = '0;
        endfunction

        function void rearm();
            frozen = 0;
            record_valid = 0;
            for (int k = 0; k < SLICES; k++)
                slices[k].clear_valid();
        endfunction

        function void write_register(bit [15:0] address, bit [31:0] data);
            if (address == REG_CONTROL)
                enable = data[0];
            else if (address == REG_REARM)
                rearm();
            else if (address == REG_RSHIFT)
                rshift = data[4:0];
            else if (address == REG_PSHIFT)
                pshift = data[4:0];
            else if (address >= REG_THRESHOLD && address < REG_THRESHOLD + WIDTHS)
                threshold[address - REG_THRESHOLD] = data[19:0];
            else if (address >= REG_COEFF && address < REG_COEFF + ALL_BANDS)
                coeff[address - REG_COEFF] = data[7:0];
        endfunction

        function bit [31:0] status(bit engine_ready);
            bit [31:0] value = '0;
            value[0] = frozen;
            value[1] = engine_ready;
            for (int k = 0; k < SLICES; k++) begin
                value[2] |= slices[k].overrun;
                value[3] |= slices[k].late;
                value[4] |= slices[k].framing;
                value[8 + k] = slices[k].overrun;
            end
            return value;
        endfunction

        // Register value as the port must return it.
        function bit [31:0] read_register(bit [15:0] address, bit engine_ready);
            if (address[15]) begin
                bit [127:0] word = slices[address[14:13]].ring_word(int'(address[12:2]));
                return word[32 * address[1:0] +: 32];
            end
            case (address)
                REG_CONTROL: return {31'b0, enable};
                REG_STATUS: return status(engine_ready);
                REG_RSHIFT: return {27'b0, rshift};
                REG_PSHIFT: return {27'b0, pshift};
                REG_TDUMP: return {16'b0, record_dump};
                REG_TINFO: return {15'b0, record_valid, 4'b0, record_width, 1'b0, record_trial};
                REG_TSUM: return {13'b0, record_sum};
                REG_DUMPS: return {16'b0, evaluated};
                REG_NEXT: return {16'b0, next_dump};
                default: ;
            endcase
            if (address >= REG_THRESHOLD && address < REG_THRESHOLD + WIDTHS)
                return {12'b0, threshold[address - REG_THRESHOLD]};
            if (address >= REG_COEFF && address < REG_COEFF + ALL_BANDS)
                return {24'b0, coeff[address - REG_COEFF]};
            return '0;
        endfunction

        // One accepted stream beat; returns 1 when it completes a block.
        function bit beat(int k, bit is_header, bit [63:0] data);
            bit done = slices[k].beat(is_header, data, rshift, pshift, frozen);
            if (done || is_header)
                engine_step();
            return done;
        endfunction

        function void set_quick();
            for (int k = 0; k < SLICES; k++)
                slices[k].quick = 1;
        endfunction

        function void feed_block(int k, block item);
            for (int count = 0; count < item.stray; count++)
                void'(beat(k, 0, item.beats[count]));
            void'(beat(k, 1, item.header));
            for (int count = 0; count < item.sent; count++)
                void'(beat(k, 0, item.beats[count]));
        endfunction

        function void engine_step();
            forever begin
                if (!started) begin
                    for (int k = 0; k < SLICES; k++)
                        if (slices[k].snapshots.size() == 0)
                            return;
                    next_dump = slices[0].snapshots[0].dump;
                    for (int k = 1; k < SLICES; k++)
                        if (older(next_dump, slices[k].snapshots[0].dump))
                            next_dump = slices[k].snapshots[0].dump;
                    started = 1;
                end
                if (!scattered) begin
                    for (int k = 0; k < SLICES; k++)
                        while (slices[k].snapshots.size() > 0 && older(slices[k].snapshots[0].dump, next_dump))
                            void'(slices[k].snapshots.pop_front());
                    for (int k = 0; k < SLICES; k++)
                        if (slices[k].snapshots.size() == 0)
                            return;
                            for (int k = 0; k < SLICES; k++)
                        if (slices[k].snapshots[0].dump == next_dump)
                            scatter(k, slices[k].snapshots.pop_front());
                    scattered = 1;
                end
                // Every slice is done with the dump once it is scattered, so a later snapshot of that dump, like an
                // older one, is dropped at once and never waits for the evaluation.
                for (int k = 0; k < SLICES; k++)
                    while (slices[k].snapshots.size() > 0 && !older(next_dump, slices[k].snapshots[0].dump))
                        void'(slices[k].snapshots.pop_front());
                if (!evaluation_ready())
                    return;
                evaluate();
                next_dump++;
                scattered = 0;
            end
        endfunction

        function bit evaluation_ready();
            bit all_written = 1;
            bit all_newer = 1;
            if (frozen)
                return 1;
            for (int k = 0; k < SLICES; k++) begin
                all_written &= slices[k].ring_holds(next_dump);
                all_newer &= (slices[k].snapshots.size() > 0) && older(next_dump, slices[k].snapshots[0].dump);
            end
            return all_written || all_newer;
        endfunction

        function void scatter(int k, snapshot snap);
            for (int band = 0; band < BANDS; band++) begin
                int b = BANDS * k + band;
                if (snap.empty[band])
                    continue;
                for (int trial = 0; trial < TRIALS; trial++) begin
                    int slot = (int'(snap.dump) + trial_delay(trial, coeff[b])) % PSUM_SLOTS;
                    psum[slot][trial] += 16'(snap.power[band]);
                end
            end
        endfunction

        function void evaluate();
            int slot = int'(next_dump) % PSUM_SLOTS;
            evaluation entry;
            if (keep_log) begin
                entry = new;
                entry.dump = next_dump;
            end
            for (int trial = 0; trial < TRIALS; trial++) begin
                bit [18:0] sum = '0;
                for (int w = WIDTHS - 1; w > 0; w--)
                    history[trial][w] = history[trial][w - 1];
                history[trial][0] = psum[slot][trial];
                psum[slot][trial] = '0;
                for (int w = 1; w <= WIDTHS; w++) begin
                    sum += 19'(history[trial][w - 1]);
                    if (keep_log)
                        entry.sums[trial][w - 1] = sum;
                    if (enable && !frozen && int'(evaluated) + 1 >= w && {1'b0, sum} > threshold[w - 1]) begin
                        frozen = 1;
                        freezes++;
                        record_valid = 1;
                        record_dump = next_dump;
                        record_trial = 7'(trial);
                        record_width = 4'(w);
                        record_sum = sum;
                    end
                end
            end
            evaluated++;
            if (keep_log)
                log.push_back(entry);
        endfunction
    endclass

    // FAILURES
    class verdict;
        static int errors = 0;
        static int max_errors = 1;
        static longint cycle = 0;

        static function void fail(string message);
            errors++;
            $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
            if (errors >= max_errors) begin
                $display("BENCH FAIL after %0d errors", errors);
                $finish;
            end
        endfunction
    endclass

    // STIMULUS
    class stimulus;
        block plan[SLICES][$];
        bit reserved[ALL_BANDS];   // bands kept free of noise blocks
        int sweep[SLICES][SUBBANDS][$];

        function new();
            for (int b = 0; b < ALL_BANDS; b++)
                reserved[b] = 0;
        endfunction

        function void clear();
            for (int k = 0; k < SLICES; k++)
                plan[k].delete();
        endfunction

        function int free_band(int k, int s);
            int band;
            do
                band = 16 * s + $urandom_range(15);
            while (reserved[BANDS * k + band]);
            return band;
        endfunction

        // Bands of a sub-band in a shuffled order that is used up before it repeats, so every band gets blocks.
        function int swept_band(int k, int s);
            if (sweep[k][s].size() == 0) begin
                for (int band = 16 * s; band < 16 * s + 16; band++)
                    if (!reserved[BANDS * k + band])
                        sweep[k][s].push_back(band);
                sweep[k][s].shuffle();
            end
            return sweep[k][s].pop_front();
        endfunction

        function void add_swept_dump(int k, bit [15:0] dump, int count, int kind, int index);
            for (int j = 0; j < count; j++)
                void'(add_block(k, swept_band(k, j % SUBBANDS), dump, j == 0, kind, index));
        endfunction

        function block add_block(int k, int band, bit [15:0] dump, bit start, int kind, int index);
            block item = new(band, dump, start, kind, index);
            plan[k].push_back(item);
            return item;
        endfunction

        // One dump of one slice; block j is in sub-band (first + j) mod 4.
        function void add_dump(int k, bit [15:0] dump, int count, int kind, int index, int first = 0);
            for (int j = 0; j < count; j++)
                void'(add_block(k, free_band(k, (first + j) % SUBBANDS), dump, j == 0, kind, index));
        endfunction

        // One dump of one slice without the given sub-band, whose previous sums then leave late.
        function void add_dump_without(int k, bit [15:0] dump, int missing, int kind, int index);
            bit start = 1;
            for (int s = 0; s < SUBBANDS; s++)
                if (s != missing) begin
                    void'(add_block(k, free_band(k, s), dump, start, kind, index));
                    start = 0;
                end
        endfunction

        function void add_dumps(bit [15:0] dump, int dumps, int count, int kind, int index);
            for (int n = 0; n < dumps; n++)
                for (int k = 0; k < SLICES; k++)
                    add_dump(k, dump + 16'(n), count, kind, index + n);
        endfunction

        // Turns the first block of the band's sub-band in that dump into a pulse in the band.
        function void plant(int global_band, int index);
            int k = global_band / BANDS;
            int band = global_band % BANDS;
            foreach (plan[k][i])
                if (plan[k][i].dump_index == index && plan[k][i].band() / 16 == band / 16) begin
                    plan[k][i].header[17:12] = 6'(band);
                    plan[k][i].fill(SAMPLES_PULSE);
                    return;
                end
            verdict::fail($sformatf("no block to plant band %0d in at index %0d", global_band, index));
        endfunction

        // Adds a second pulse block of the band right after the planted one, so the band power sums two blocks.
        function void plant_twice(int global_band, int index);
            int k = global_band / BANDS;
            plant(global_band, index);
            foreach (plan[k][i])
                if (plan[k][i].dump_index == index && plan[k][i].band() == global_band % BANDS) begin
                    block item = new(global_band % BANDS, plan[k][i].dump(), 0, SAMPLES_PULSE, index);
                    plan[k].insert(i + 1, item);
                    return;
                end
        endfunction

        // Evaluations of the plan from reset, from dump index first on, with the live configuration and the trigger off.
        // Blocks go in by their place in each slice's plan, because the slices stream side by side, and a slice that
        // runs longer in one dump takes its next header later than the others.
        function core_model predict(core_model live, int first = 0);
            core_model shadow = new;
            int longest = 0;
            shadow.copy_config(live);
            shadow.enable = 0;
            shadow.keep_log = 1;
            shadow.set_quick();
            for (int k = 0; k < SLICES; k++)
                if (plan[k].size() > longest)
                    longest = plan[k].size();
            for (int place = 0; place < longest; place++)
                for (int k = 0; k < SLICES; k++)
                    if (place < plan[k].size() && plan[k][place].dump_index >= first)
                        shadow.feed_block(k, plan[k][place]);
            return shadow;
        endfunction

        static function int log_entry(core_model shadow, bit [15:0] dump);
            foreach (shadow.log[i])
                if (shadow.log[i].dump == dump)
                    return i;
            return -1;
        endfunction

        // Largest sum of width w over evaluations first to last-1, and over the trials before trial at last.
        static function bit [19:0] largest_sum(core_model shadow, int width, int first, int last, int trial);
            bit [19:0] largest = '0;
            for (int i = (first < width - 1) ? width - 1 : first; i <= last && i < shadow.log.size(); i++)
                for (int d = 0; d < ((i == last) ? trial : TRIALS); d++)
                    if (shadow.log[i].sums[d][width - 1] > largest)
                        largest = shadow.log[i].sums[d][width - 1];
            return largest;
        endfunction

        // Threshold that makes the target the first crossing; fails the plan when none exists.
        static function bit [19:0] target_threshold(core_model shadow, int width, int first, bit [15:0] dump, int trial);
            int last = log_entry(shadow, dump);
            bit [19:0] threshold;
            if (last < 0) begin
                verdict::fail($sformatf("dump %0d is never evaluated in the plan", dump));
                return THRESHOLD_RESET;
            end
            threshold = largest_sum(shadow, width, first, last, trial);
            if (shadow.log[last].sums[trial][width - 1] <= threshold)
                verdict::fail($sformatf("planted pulse %0d at trial %0d width %0d does not stand above %0d",
                                        shadow.log[last].sums[trial][width - 1], trial, width, threshold));
            return threshold;
        endfunction
    endclass

endpackage
