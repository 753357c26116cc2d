module tone_mapper (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        sym_go,
    input  logic        select,
    input  logic [11:0] active_tones,
    input  logic [11:0] active_frame,
    input  logic [63:0] first_entries,
    input  logic [4:0]  first_sum,
    input  logic        first_over,
    input  logic [3:0]  first_short_1,
    input  logic [3:0]  first_short_2,
    input  logic [1:0][3:0] first_loads,
    input  logic [63:0] table_word,
    output logic        table_read,
    output logic [8:0]  table_addr,
    output logic        table_capture,
    output logic        refill,
    output logic [9:0]  refill_word,
    output logic        bound_valid,
    output logic [9:0]  last_offset,
    output logic [11:0] frame_end,
    output logic        bound_pending,
    output logic [9:0]  offset_next,
    output logic [11:0] end_next,
    input  logic        head_valid,
    input  logic [31:0] head,
    output logic        pop,
    input  logic        data_wait,
    input  logic [11:0] write_pointer,
    output logic        reads_held,
    output logic [9:0]  release_pointer,
    input  logic        stall,
    output logic        drop,
    output logic        fire,
    output logic        fire_first,
    output logic [10:0] fire_index,
    output logic [3:0]  fire_load,
    output logic [3:0]  fire_taken,
    output logic [11:0] fire_window,
    output logic        ev_underrun,
    output logic        ev_overrun,
    output logic        ev_frame_err,
    output logic        ev_load_err
);

    logic        start;
    logic        go;
    logic        busy;
    logic [11:0] frame_start;
    logic [11:0] frame_bytes;
    logic [11:0] next_start;
    logic        ended;
    logic        symbol_end;
    logic [10:0] last_entry;
    logic        refilled;
    logic [11:0] refill_start;
    logic [11:0] refill_step;
    logic [11:0] step;
    logic [11:0] behind;
    logic [31:0] lead;
    logic [31:0] lead_next;
    logic [32:0] lead_sum;
    logic        lead_full;
    logic        ahead;
    logic        writer_phase;
    logic        writer_moved;
    logic        behind_range;
    logic        window_left;

    logic [3:0][10:0] first_index;
    logic [3:0][3:0]  first_load;
    logic [3:0]  first_error;
    logic        frame_one;
    logic [11:0] frame_less [4];
    logic        frame_two;
    logic [3:0]  taken_0;
    logic [3:0]  taken_1;
    logic [4:0]  sum_01;
    logic [1:0]  whole_1;
    logic [1:0]  whole_2;
    logic [14:0] remaining_1;
    logic [14:0] remaining_2;
    logic        one_tone;
    logic        two_tones;
    logic        three_tones;
    logic        go_fire;
    logic        go_end;

    logic [10:0] fetch_entry;
    logic        fetch_valid;
    logic        fetch_last;
    logic        fetch;
    logic [3:0][14:0] fetch_word;
    logic [14:0] fetch_raw;
    logic        fetch_copy;

    logic        c_valid;
    logic [10:0] c_index;
    logic [3:0]  c_load;
    logic        c_error;
    logic        c_last;
    logic [14:0] remaining;
    logic [15:0] remaining_less;
    logic [3:0]  c_taken;
    logic [14:0] remaining_next;
    logic        c_advance;
    logic        c_free;

    logic        d_valid;
    logic [10:0] d_index;
    logic [3:0]  d_load;
    logic [3:0]  d_taken;
    logic        d_zero;
    logic        d_error;
    logic        d_first;
    logic        d_last;
    logic        d_fire;
    logic        d_room;
    logic        d_ready;
    logic        d_ready_early;
    logic        low_last;
    logic        fire_last;
    logic        fire_error;

    logic [31:0] window_low;
    logic [31:0] window_high;
    logic [31:0] high_word;
    logic        low_valid;
    logic        high_valid;
    logic [4:0]  pointer;
    logic [9:0]  window_word;
    logic [5:0]  pointer_sum;
    logic [5:0]  pointer_sum_0;
    logic [5:0]  advance_sum;
    logic        need_high;
    logic        consume;
    logic        low_free;

    function automatic logic [3:0] used_load(logic [3:0] load);
        return (load > 4'd12) ? 4'd12 : load;
    endfunction

    // The wide strobe-cycle loads take the strobe alone, and only the valid bits see the tone count. A stopped lane
    // clears every register first and has an empty window, so the strobe needs no run term.
    assign start = sym_go;
    assign go = start & (active_tones != 12'd0);

    // entries 0 to 3 come from the word-0 copy of the active table, its loads already limited to 12
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            first_index[k] = first_entries[16*k+5 +: 11];
            first_load[k] = first_entries[16*k+1 +: 4];
            first_error[k] = first_entries[16*k];
        end
    end

    // tones 0 and 1 of a new symbol are sized in the strobe cycle; 8F - s is built as 8(F - k) + (8k - s)
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            frame_less[j] = active_frame - 12'(j);
        end
    end

    assign frame_one = active_frame == 12'd1;
    assign frame_two = active_frame == 12'd2;
    assign taken_0 = (frame_one & first_over) ? 4'd8 : first_load[0];
    assign taken_1 = frame_one ? first_short_1 : (frame_two ? first_short_2 : first_load[1]);
    assign sum_01 = first_sum;
    assign whole_1 = 2'(({1'b0, taken_0} + 5'd7) >> 3);
    assign whole_2 = 2'(({1'b0, sum_01} + 6'd7) >> 3);
    assign remaining_1 = {frame_less[whole_1], 3'(-taken_0[2:0])};
    assign remaining_2 = (active_frame < {10'd0, whole_2}) ? 15'd0 : {frame_less[whole_2], 3'(-sum_01[2:0])};
    assign one_tone = active_tones == 12'd1;
    assign two_tones = active_tones == 12'd2;
    assign three_tones = active_tones == 12'd3;

    // a strobe after the symbol has ended finds the window filled; two words are enough for any tone
    assign go_fire = go & !busy & low_valid & high_valid;
    assign go_end = go_fire & one_tone;

    // data stage
    assign pointer_sum = {1'b0, pointer} + {2'd0, d_taken};
    // With F = 1 tone 0 may take 8 bits of a larger load. Adding the load moves the window exactly as 8 bits would,
    // because a frame starts on a byte, and no later tone of the symbol reads the window before the refill.
    // The sum is formed for both tables so that the select, which arrives late, only picks one.
    assign pointer_sum_0 = select ? {1'b0, pointer} + {2'd0, first_loads[1]} : {1'b0, pointer} + {2'd0, first_loads[0]};
    assign need_high = pointer_sum > 6'd32;
    assign d_ready = d_zero | (low_valid & (high_valid | head_valid | !need_high));
    assign d_fire = d_valid & d_ready & !stall & !start;

    // the stages before take the early ready, which needs no sum and implies the exact one
    assign low_last = bound_valid & (window_word == frame_end[11:2]);
    assign d_ready_early = d_zero | (low_valid & (high_valid | head_valid | low_last));
    assign d_room = !d_valid | (d_ready_early & !stall);

    assign fire = go_fire | d_fire;
    assign fire_first = go_fire | d_first;
    assign fire_index = go_fire ? first_index[0] : d_index;
    assign fire_load = go_fire ? first_load[0] : d_load;
    assign fire_taken = go_fire ? taken_0 : d_taken;
    assign fire_last = go_fire ? one_tone : d_last;
    assign fire_error = go_fire ? first_error[0] : d_error;

    // 5-bit barrel shift of the 64-bit window, whose high word is the queue's head until it is loaded
    assign high_word = high_valid ? window_high : head;
    assign fire_window = 12'({high_word, window_low} >> pointer);

    // The frame after this one starts F bytes on, whatever its tones took. The refill starts with the last tone, so
    // a symbol of one tone steps by the size that its own strobe brings.
    assign symbol_end = fire & fire_last;
    assign refill = symbol_end | (go & busy);
    assign step = go_end ? active_frame : frame_bytes;
    assign next_start = frame_start + step;
    assign refill_word = next_start[11:2];
    assign drop = go;

    assign advance_sum = go_fire ? pointer_sum_0 : pointer_sum;
    assign consume = fire & advance_sum[5];
    assign low_free = consume | !low_valid;

    // window of two buffer words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_valid <= 1'b0;
            high_valid <= 1'b0;
            pointer <= 5'd0;
            window_word <= 10'd0;
        end else if (!run) begin
            low_valid <= 1'b0;
            high_valid <= 1'b0;
            pointer <= 5'd0;
            window_word <= 10'd0;
        end else if (refill) begin
            low_valid <= 1'b0;
            high_valid <= 1'b0;
            pointer <= {next_start[1:0], 3'b000};
            window_word <= next_start[11:2];
        end else begin
            if (fire) begin
                pointer <= advance_sum[4:0];
            end
            if (consume) begin
                window_word <= window_word + 10'd1;
            end
            if (low_free) begin
                low_valid <= high_valid | head_valid;
                high_valid <= high_valid & head_valid;
            end else if (!high_valid) begin
                high_valid <= head_valid;
            end
        end
    end

    // window words move without regard to a refill, which clears only their valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_low <= 32'd0;
            window_high <= 32'd0;
        end else begin
            if (low_free) begin
                window_low <= high_valid ? window_high : head;
            end
            if (low_free | !high_valid) begin
                window_high <= head;
            end
        end
    end

    assign pop = run & (low_free | !high_valid);

    // Bytes that a discard skipped before the writer produced them. The writer moves at most one byte a cycle, and
    // each move is counted a cycle late, so the lead is held against the writer of two cycles before.
    assign behind = refill_start - write_pointer;

    // A distance of 2,048 is also a full buffer, with the writer 2,048 bytes past the new start. The writer can be
    // that far behind only when nothing of a 2,048-byte frame arrived, so the window never left the frame's first word.
    assign behind_range = (behind != 12'd0) & (!behind[11] | ((behind[10:0] == 11'd0) & !window_left));

    // The lead has no bound while the DTU link is idle. A full count stays full, so the reads stay held rather than
    // resume early.
    assign lead_full = &lead;
    assign lead_sum = {1'b0, lead} + {21'd0, refill_step};

    always_comb begin
        lead_next = lead;
        if (refilled & ahead) begin
            lead_next = (lead_full | lead_sum[32]) ? '1 : lead_sum[31:0] - {31'd0, writer_moved};
        end else if (refilled) begin
            lead_next = behind_range ? {20'd0, behind} + {31'd0, write_pointer[0] != writer_phase} : 32'd0;
        end else if (ahead & writer_moved & !lead_full) begin
            lead_next = lead - 32'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refilled <= 1'b0;
            refill_start <= 12'd0;
            refill_step <= 12'd0;
            ended <= 1'b0;
            writer_phase <= 1'b0;
            writer_moved <= 1'b0;
            window_left <= 1'b0;
            lead <= 32'd0;
            ahead <= 1'b0;
        end else if (!run) begin
            refilled <= 1'b0;
            ended <= 1'b0;
            writer_phase <= 1'b0;
            writer_moved <= 1'b0;
            window_left <= 1'b0;
            lead <= 32'd0;
            ahead <= 1'b0;
        end else begin
            refilled <= refill;
            ended <= symbol_end;
            writer_phase <= write_pointer[0];
            writer_moved <= write_pointer[0] != writer_phase;
            window_left <= window_word != frame_start[11:2];
            if (refill) begin
                refill_start <= next_start;
                refill_step <= step;
            end
            lead <= lead_next;
            // a frame size is at least 1, so a lead that grows stays above zero
            if (refilled) begin
                ahead <= ahead | behind_range;
            end else if (writer_moved & (lead == 32'd1)) begin
                ahead <= 1'b0;
            end
        end
    end

    // while the writer is behind the next frame the mapper holds nothing, so the writer is never stopped
    assign reads_held = refilled | ahead;
    assign release_pointer = ahead ? write_pointer[11:2] : window_word;

    // frame position and size
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            frame_start <= 12'd0;
            frame_bytes <= 12'd0;
            last_entry <= 11'd0;
        end else if (!run) begin
            busy <= 1'b0;
            frame_start <= 12'd0;
            frame_bytes <= 12'd0;
        end else begin
            if (go) begin
                busy <= !go_end;
            end else if (symbol_end) begin
                busy <= 1'b0;
            end
            if (refill) begin
                frame_start <= next_start;
            end
            if (start) begin
                frame_bytes <= active_frame;
                last_entry <= 11'(active_tones - 12'd1);
            end
        end
    end

    // The frame's last byte is registered, so the queue learns it two cycles after the strobe. In the cycle between,
    // the queue judges a wait on the values about to be registered.
    assign end_next = frame_start + frame_bytes - 12'd1;
    assign offset_next = 10'(({10'd0, frame_start[1:0]} + frame_bytes - 12'd1) >> 2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_end <= 12'd0;
            last_offset <= 10'd0;
            bound_pending <= 1'b0;
            bound_valid <= 1'b0;
        end else begin
            frame_end <= end_next;
            last_offset <= offset_next;
            bound_pending <= go & !go_end;
            if (!run | go | symbol_end) begin
                bound_valid <= 1'b0;
            end else if (bound_pending) begin
                bound_valid <= 1'b1;
            end
        end
    end

    // fetch stage: the next entry, from the copy for word 0, else from the registered table word
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            fetch_word[k] = table_word[16*k +: 15];
        end
    end

    assign fetch_raw = fetch_word[fetch_entry[1:0]];
    assign fetch_copy = fetch_entry[10:2] == 9'd0;
    assign fetch_last = fetch_entry == last_entry;
    assign c_free = !c_valid | c_advance;
    assign fetch = fetch_valid & c_free & !start;

    // the next table word is read while entry 2 is fetched and registered while entry 3 is
    assign table_read = (fetch & (fetch_entry[1:0] == 2'd2)) | (go_fire & (active_tones > 12'd2));
    assign table_addr = start ? 9'd1 : fetch_entry[10:2] + 9'd1;
    assign table_capture = fetch & (fetch_entry[1:0] == 2'd3);

    // control stage: taken = min(load, remaining), remaining saturates at zero
    assign remaining_less = {1'b0, remaining} - {12'd0, c_load};
    assign c_taken = remaining_less[15] ? remaining[3:0] : c_load;
    assign remaining_next = remaining_less[15] ? 15'd0 : remaining_less[14:0];
    assign c_advance = c_valid & d_room & !start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_entry <= 11'd0;
            fetch_valid <= 1'b0;
            c_valid <= 1'b0;
            c_index <= 11'd0;
            c_load <= 4'd0;
            c_error <= 1'b0;
            c_last <= 1'b0;
            remaining <= 15'd0;
        end else if (!run) begin
            fetch_valid <= 1'b0;
            c_valid <= 1'b0;
            remaining <= 15'd0;
        end else if (start) begin
            if (go_fire) begin
                fetch_entry <= 11'd3;
                fetch_valid <= active_tones > 12'd3;
                c_valid <= !one_tone & !two_tones;
                c_index <= first_index[2];
                c_load <= first_load[2];
                c_error <= first_error[2];
                c_last <= three_tones;
                remaining <= one_tone ? remaining_1 : remaining_2;
            end else begin
                fetch_entry <= 11'd2;
                fetch_valid <= active_tones > 12'd2;
                c_valid <= active_tones > 12'd1;
                c_index <= first_index[1];
                c_load <= first_load[1];
                c_error <= first_error[1];
                c_last <= two_tones;
                remaining <= remaining_1;
            end
        end else begin
            if (fetch) begin
                fetch_entry <= fetch_entry + 11'd1;
                fetch_valid <= !fetch_last;
                c_index <= fetch_copy ? first_index[fetch_entry[1:0]] : fetch_raw[14:4];
                c_load <= fetch_copy ? first_load[fetch_entry[1:0]] : used_load(fetch_raw[3:0]);
                c_error <= fetch_copy ? first_error[fetch_entry[1:0]] : (fetch_raw[3:0] > 4'd12);
                c_last <= fetch_last;
            end
            if (c_free) begin
                c_valid <= fetch;
            end
            if (c_advance) begin
                remaining <= remaining_next;
            end
        end
    end

    // data stage registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
            d_index <= 11'd0;
            d_load <= 4'd0;
            d_taken <= 4'd0;
            d_zero <= 1'b0;
            d_error <= 1'b0;
            d_first <= 1'b0;
            d_last <= 1'b0;
        end else if (!run) begin
            d_valid <= 1'b0;
        end else if (start) begin
            if (go_fire) begin
                d_valid <= !one_tone;
                d_index <= first_index[1];
                d_load <= first_load[1];
                d_taken <= taken_1;
                d_zero <= taken_1 == 4'd0;
                d_error <= first_error[1];
                d_first <= 1'b0;
                d_last <= two_tones;
            end else begin
                d_valid <= go;
                d_index <= first_index[0];
                d_load <= first_load[0];
                d_taken <= taken_0;
                d_zero <= taken_0 == 4'd0;
                d_error <= first_error[0];
                d_first <= 1'b1;
                d_last <= one_tone;
            end
        end else if (c_advance) begin
            d_valid <= 1'b1;
            d_index <= c_index;
            d_load <= c_load;
            d_taken <= c_taken;
            d_zero <= c_taken == 4'd0;
            d_error <= c_error;
            d_first <= 1'b0;
            d_last <= c_last;
        end else if (d_fire) begin
            d_valid <= 1'b0;
        end
    end

    // events
    assign ev_frame_err = ended & (remaining != 15'd0);
    assign ev_overrun = go & (busy | stall);
    // the reads held in the cycle after a refill are no wait for bytes
    assign ev_underrun = d_valid & !d_ready & data_wait & !start & !refilled;
    assign ev_load_err = fire & fire_error;

endmodule
