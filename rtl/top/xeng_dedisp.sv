// Dedispersion engine that aligns the slices' dumps, scatters band powers and orders the evaluations.
module xeng_dedisp (
    input  logic              clk,
    input  logic              rst_n,

    input  logic [3:0]        pwr_valid,
    output logic [3:0]        pwr_ready,
    input  logic [3:0][7:0]   pwr_data,
    input  logic [3:0][5:0]   pwr_band,
    input  logic [3:0][15:0]  pwr_dump,
    input  logic [3:0]        pwr_empty,

    input  logic [3:0]        ring_valid,
    input  logic [3:0][15:0]  ring_dump,
    input  logic              frozen,

    output logic [7:0]        coeff_index,
    input  logic [7:0]        coeff_value,
    input  logic              coeff_busy,

    output logic              clear,        // zero boxcar word clear_addr
    output logic [7:0]        clear_addr,
    output logic              eval_read,    // read boxcar word 8 * group + pair
    output logic [2:0]        eval_group,
    output logic [2:0]        eval_pair,
    output logic [255:0]      sum_rdata,    // partial sums, the cycle after eval_read
    output logic [15:0]       eval_dump,
    output logic [3:0]        evaluated_depth,  // dumps evaluated before this one, up to 8

    output logic              engine_ready,
    output logic [15:0]       dumps_evaluated,
    output logic [15:0]       next_dump
);

    typedef enum logic [2:0] {
        ENGINE_INIT,
        ENGINE_ALIGN,
        ENGINE_SCATTER,
        ENGINE_DRAIN,
        ENGINE_WAIT,
        ENGINE_EVAL,
        ENGINE_TAIL
    } engine_state_t;

    engine_state_t   state;
    logic [7:0]      init_count;
    logic [1:0]      slice;
    logic [15:0]     current_dump;
    logic [5:0]      pair_count;
    logic            eval_phase;
    logic [2:0]      tail_count;

    logic [3:0][15:0] head_distance;
    logic [3:0][15:0] ring_distance;
    logic [3:0]      head_older;
    logic [3:0]      head_same;
    logic [3:0]      ring_behind;
    logic [3:0]      ring_ready;     // slice's ring report is valid and the current dump or newer
    logic            all_newer;
    logic            eval_allowed;
    logic            head_newer_than_current;

    logic            engine_started;
    logic [3:0]      head_drop;
    logic [3:0]      head_newer;
    logic [3:0]      head_offer;
    logic [3:0]      slice_done;     // slices finished with the current dump
    logic [3:0]      slice_done_next;
    logic            scatter_active; // slice holds the snapshot being scattered
    logic [1:0]      offer_index;
    logic            head_valid;
    logic            head_skip;
    logic            head_last;
    logic            pop;
    logic            finish;

    logic            band_valid;
    logic            band_ready;
    logic            word_valid;
    logic            word_ready;
    logic [7:0]      word_addr;
    logic [15:0][7:0] word_addend;
    logic            generator_busy;
    logic            write_phase;
    logic            eval_clear;

    logic            sum_ce;
    logic            sum_we;
    logic [7:0]      sum_addr;
    logic [255:0]    sum_wdata;

    // HEAD OF EACH POWER STREAM
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            head_distance[k] = pwr_dump[k] - current_dump;
            ring_distance[k] = ring_dump[k] - current_dump;
            head_older[k]    = head_distance[k][15];
            head_same[k]     = head_distance[k] == 16'h0000;
            ring_behind[k]   = ring_distance[k][15];
        end
    end

    // A head is dropped at once when it is older than the current dump, or
    // when it is of the current dump and its slice is done with that dump:
    // the slice's snapshot was scattered, or the slice offered a newer dump.
    // Such a head can never be offered, so it would stop the engine.
    assign engine_started = state != ENGINE_INIT && state != ENGINE_ALIGN;
    assign head_drop  = engine_started ? (pwr_valid & (head_older | (head_same & slice_done))) : 4'b0000;
    assign head_newer = pwr_valid & ~head_older & ~head_same;
    assign head_offer = pwr_valid & head_same & ~slice_done;

    assign head_valid = pwr_valid[slice];
    assign head_skip  = pwr_empty[slice] || pwr_data[slice] == 8'd0;
    assign head_last  = pwr_band[slice] == 6'd63;
    assign head_newer_than_current = head_newer[slice];

    assign all_newer = &head_newer;

    // EVALUATION START
    // Each ring compare is registered, and the combined condition once
    // more, so the wire from the compares to the state has a cycle of its
    // own. A view two cycles old is still true, since what it reports was
    // written to the rings or sent. The engine reaches ENGINE_WAIT no
    // earlier than the third cycle after current_dump moves, when both
    // stages already hold the compare with the new dump.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_ready   <= '0;
            eval_allowed <= 1'b0;
        end else begin
            ring_ready   <= ring_valid & ~ring_behind;
            eval_allowed <= &ring_ready || all_newer;
        end
    end

    // SNAPSHOT SELECTION
    // Beats of an older dump, and beats of the current dump from a slice
    // that is done with it, are dropped from every slice at once, so that
    // no slice holds a stale snapshot and loses its next one. The slices
    // that offer the current dump are scattered one after another, in the
    // order their snapshots arrive, and a slice that offers a newer dump
    // has nothing for this one.
    always_comb begin
        offer_index = '0;
        for (int k = 3; k >= 0; k--) begin
            if (head_offer[k]) begin
                offer_index = 2'(k);
            end
        end
    end

    assign band_valid = state == ENGINE_SCATTER && scatter_active && head_valid && head_same[slice] && !head_skip;
    assign pop = state == ENGINE_SCATTER && scatter_active && head_valid && head_same[slice]
                 && (head_skip || band_ready);
    assign finish = pop && head_last;

    always_comb begin
        slice_done_next = slice_done | head_newer;
        if (finish) begin
            slice_done_next[slice] = 1'b1;
        end
    end

    always_comb begin
        pwr_ready = head_drop;
        if (pop) begin
            pwr_ready[slice] = 1'b1;
        end
    end

    // CONTROL
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state           <= ENGINE_INIT;
            init_count      <= '0;
            slice           <= '0;
            slice_done      <= '0;
            scatter_active  <= 1'b0;
            current_dump    <= '0;
            pair_count      <= '0;
            eval_phase      <= 1'b0;
            tail_count      <= '0;
            engine_ready    <= 1'b0;
            dumps_evaluated <= '0;
            evaluated_depth <= '0;
        end else begin
            case (state)
                ENGINE_INIT: begin
                    init_count <= init_count + 8'd1;
                    if (init_count == 8'd255) begin
                        engine_ready <= 1'b1;
                        state        <= ENGINE_ALIGN;
                    end
                end

                // Start at the newest of the four first snapshots.
                ENGINE_ALIGN: begin
                    if (&pwr_valid) begin
                        if (slice == 2'd0 || head_newer_than_current) begin
                            current_dump <= pwr_dump[slice];
                        end
                        slice <= slice + 2'd1;
                        if (slice == 2'd3) begin
                            slice_done     <= '0;
                            scatter_active <= 1'b0;
                            state          <= ENGINE_SCATTER;
                        end
                    end
                end

                ENGINE_SCATTER: begin
                    slice_done <= slice_done_next;
                    if (finish) begin
                        scatter_active <= 1'b0;
                    end else if (!scatter_active && head_offer != 4'b0000) begin
                        scatter_active <= 1'b1;
                        slice          <= offer_index;
                    end
                    if (&slice_done_next) begin
                        state <= ENGINE_DRAIN;
                    end
                end

                ENGINE_DRAIN: begin
                    if (!generator_busy) begin
                        state <= ENGINE_WAIT;
                    end
                end

                ENGINE_WAIT: begin
                    if (frozen || eval_allowed) begin
                        pair_count <= '0;
                        eval_phase <= 1'b0;
                        state      <= ENGINE_EVAL;
                    end
                end

                ENGINE_EVAL: begin
                    eval_phase <= !eval_phase;
                    if (eval_phase) begin
                        pair_count <= pair_count + 6'd1;
                        if (pair_count == 6'd63) begin
                            tail_count <= '0;
                            state      <= ENGINE_TAIL;
                        end
                    end
                end

                // Hold the dump number and depth until the last pair has
                // passed the compare and the record stage.
                default: begin
                    tail_count <= tail_count + 3'd1;
                    if (tail_count == 3'd5) begin
                        current_dump    <= current_dump + 16'd1;
                        dumps_evaluated <= dumps_evaluated + 16'd1;
                        if (evaluated_depth != 4'd8) begin
                            evaluated_depth <= evaluated_depth + 4'd1;
                        end
                        slice_done     <= '0;
                        scatter_active <= 1'b0;
                        state          <= ENGINE_SCATTER;
                    end
                end
            endcase
        end
    end

    assign next_dump  = current_dump;
    assign eval_dump  = current_dump;
    assign clear      = state == ENGINE_INIT;
    assign clear_addr = init_count;
    assign eval_read  = state == ENGINE_EVAL && !eval_phase;
    assign eval_clear = state == ENGINE_EVAL && eval_phase && pair_count[2:0] == 3'd7;
    assign eval_group = pair_count[5:3];
    assign eval_pair  = pair_count[2:0];

    // WORD GENERATOR
    xeng_dedisp_delay u_delay (
        .clk         (clk),
        .rst_n       (rst_n),
        .band_valid  (band_valid),
        .band_ready  (band_ready),
        .band_index  ({slice, pwr_band[slice]}),
        .band_power  (pwr_data[slice]),
        .dump_slot   (current_dump[4:0]),
        .coeff_index (coeff_index),
        .coeff_value (coeff_value),
        .coeff_busy  (coeff_busy),
        .word_valid  (word_valid),
        .word_ready  (word_ready),
        .word_addr   (word_addr),
        .word_addend (word_addend),
        .busy        (generator_busy)
    );

    // READ-ADD-WRITE
    // A word is read in one cycle and its sum written in the next, and the
    // next read comes after that write, so no read meets a pending write and
    // no forwarding is needed.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_phase <= 1'b0;
        end else begin
            write_phase <= word_valid && !write_phase;
        end
    end

    assign word_ready = write_phase;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            sum_wdata[16*lane +: 16] = write_phase ? sum_rdata[16*lane +: 16] + {8'd0, word_addend[lane]}
                                                   : 16'd0;
        end
    end

    // PARTIAL-SUM MEMORY
    assign sum_ce = clear || word_valid || eval_read || eval_clear;
    assign sum_we = clear || write_phase || eval_clear;

    always_comb begin
        if (clear) begin
            sum_addr = init_count;
        end else if (word_valid) begin
            sum_addr = word_addr;
        end else begin
            sum_addr = {current_dump[4:0], eval_group};
        end
    end

    xeng_sram_256x256 u_sums (
        .clk   (clk),
        .ce    (sum_ce),
        .we    (sum_we),
        .addr  (sum_addr),
        .wdata (sum_wdata),
        .rdata (sum_rdata)
    );

endmodule
