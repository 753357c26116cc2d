module prefetch_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        restart,
    input  logic        hold,
    input  logic [9:0]  start_word,
    input  logic        bound_valid,
    input  logic [9:0]  last_offset,
    input  logic [11:0] frame_end,
    input  logic        bound_pending,
    input  logic [9:0]  offset_next,
    input  logic [11:0] end_next,
    input  logic [11:0] write_pointer,
    output logic        read_enable,
    output logic [8:0]  read_addr,
    input  logic [31:0] read_data,
    input  logic        pop,
    output logic        head_valid,
    output logic [31:0] head,
    output logic        data_wait
);

    logic [9:0]       read_word;
    logic [9:0]       read_count;
    logic             issued;
    logic [31:0]      fetched;
    logic             fetched_valid;
    logic [3:0][31:0] entry;
    logic [1:0]       write_slot;
    logic [1:0]       read_slot;
    logic [2:0]       count;
    logic [2:0]       outstanding;
    logic             last_word;
    logic             beyond;
    logic [11:0]      word_distance;
    logic [11:0]      end_distance;
    logic             available;
    logic             room;
    logic             push;
    logic             take;
    logic             take_entry;
    logic             run_capped;
    logic             bound_known;
    logic [9:0]       wait_offset;
    logic [11:0]      wait_end;
    logic [11:0]      wait_distance;
    logic             wait_last;
    logic             wait_beyond;
    logic             missing;

    // words of the frame, known once the strobe has given its size
    assign last_word = bound_valid & (read_count == last_offset);
    assign beyond = bound_valid & (read_count > last_offset);

    // a word is read once every byte of it that the frame needs is in the buffer, byte b when (wp - b - 1) mod 4096 < 2048
    assign word_distance = write_pointer + ~{read_word, 2'b11};
    assign end_distance = write_pointer + ~frame_end;
    assign available = !(last_word ? end_distance[11] : word_distance[11]) & !hold;

    assign outstanding = count + {2'd0, issued} + {2'd0, fetched_valid};
    assign room = outstanding < 3'd4;

    // a read issued in the restart cycle is dropped by its valid bit, so the restart stays off the memory pins
    // the seventh read in a row after a restart waits a cycle, which leaves a single-port DFB's writer a free cycle
    assign run_capped = (read_count == 10'd6) & issued;
    assign read_enable = run & !beyond & room & available & !run_capped;
    assign read_addr = read_word[8:0];

    // A wait counts only while a byte that the frame needs is missing. The strobe's frame end reaches the reader
    // a cycle after the wait can start, so the wait takes it from the mapper in that cycle.
    assign bound_known = bound_valid | bound_pending;
    assign wait_offset = bound_valid ? last_offset : offset_next;
    assign wait_end = bound_valid ? frame_end : end_next;
    assign wait_last = bound_known & (read_count == wait_offset);
    assign wait_beyond = bound_known & (read_count > wait_offset);
    assign wait_distance = write_pointer + ~wait_end;
    assign missing = (wait_last ? wait_distance[11] : word_distance[11]) | hold;
    assign data_wait = run & !wait_beyond & missing & (outstanding == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 10'd0;
            read_count <= 10'd0;
        end else if (!run) begin
            read_word <= 10'd0;
            read_count <= 10'd0;
        end else if (restart) begin
            read_word <= start_word;
            read_count <= 10'd0;
        end else if (read_enable) begin
            read_word <= read_word + 10'd1;
            read_count <= read_count + 10'd1;
        end
    end

    // read data registered with nothing in front
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched <= 32'd0;
        end else begin
            fetched <= read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 1'b0;
            fetched_valid <= 1'b0;
        end else begin
            issued <= read_enable & !restart;
            fetched_valid <= issued & run & !restart;
        end
    end

    // four-word queue, passed by a word that finds it empty and is taken at once
    assign head_valid = (count != 3'd0) | fetched_valid;
    assign head = ((count == 3'd0) & fetched_valid) ? fetched : entry[read_slot];
    assign take = pop & head_valid & !restart;
    assign take_entry = take & (count != 3'd0);
    assign push = fetched_valid & !(take & (count == 3'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            count <= 3'd0;
        end else if (!run | restart) begin
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_slot <= write_slot + 2'd1;
            end
            if (take_entry) begin
                read_slot <= read_slot + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, take_entry};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry <= '0;
        end else if (push) begin
            entry[write_slot] <= fetched;
        end
    end

endmodule
