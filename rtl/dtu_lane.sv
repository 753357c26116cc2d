module dtu_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        strobe,
    input  logic        dtu_valid,
    input  logic [7:0]  dtu_data,
    input  logic        dtu_first,
    output logic        dtu_ready,
    output logic        tone_valid,
    output logic        tone_first,
    output logic [10:0] tone_index,
    output logic [3:0]  tone_load,
    output logic [11:0] tone_bits,
    input  logic        tone_ready,
    input  logic        access_req,
    input  logic        access_write,
    input  logic        access_table,
    input  logic [9:0]  access_addr,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic [31:0] access_rdata
);

    logic        table_req;
    logic        table_write;
    logic [9:0]  table_addr;
    logic [31:0] table_wdata;
    logic        table_done;
    logic [31:0] table_rdata;
    logic        run;
    logic        stopping;
    logic [4:0]  parity;
    logic [7:0]  length;
    logic [4:0]  dtus;
    logic        sym_go;
    logic        select;
    logic [11:0] active_tones;
    logic [11:0] active_frame;
    logic        ev_dtu_err;
    logic        ev_underrun;
    logic        ev_overrun;
    logic        ev_frame_err;
    logic        ev_load_err;

    logic        run_last;
    logic        lane_clk;

    logic        rx_valid;
    logic [7:0]  rx_data;
    logic        rx_first;
    logic        rx_ready;
    logic        scrambled_valid;
    logic [7:0]  scrambled_data;
    logic        scrambled_first;
    logic        scrambled_ready;
    logic        coded_valid;
    logic [7:0]  coded_data;
    logic        coded_ready;
    logic        dfb_write_enable;
    logic [8:0]  dfb_write_addr;
    logic [31:0] dfb_write_data;
    logic [3:0]  dfb_write_bytes;
    logic        dfb_read_enable;
    logic [8:0]  dfb_read_addr;
    logic [31:0] dfb_read_data;
    logic [11:0] write_pointer;
    logic [9:0]  release_pointer;

    logic        map_read;
    logic [8:0]  map_addr;
    logic        map_capture;
    logic [63:0] map_word;
    logic [63:0] first_entries;
    logic [4:0]  first_sum;
    logic        first_over;
    logic [3:0]  first_short_1;
    logic [3:0]  first_short_2;
    logic [1:0][3:0] first_loads;
    logic        refill;
    logic [9:0]  refill_word;
    logic        bound_valid;
    logic [9:0]  last_offset;
    logic [11:0] frame_end;
    logic        bound_pending;
    logic [9:0]  offset_next;
    logic [11:0] end_next;
    logic        head_valid;
    logic [31:0] head;
    logic        pop;
    logic        data_wait;
    logic        reads_held;
    logic        stall;
    logic        drop;
    logic        fire;
    logic        fire_first;
    logic [10:0] fire_index;
    logic [3:0]  fire_load;
    logic [3:0]  fire_taken;
    logic [11:0] fire_window;
    logic [11:0] fire_bits;
    logic        tone_entered;
    logic [11:0] fill_bits;
    logic [22:0] fill_state;

    lane_regs u_regs (
        .clk          (clk),
        .rst_n        (rst_n),
        .strobe       (strobe),
        .access_req   (access_req),
        .access_write (access_write),
        .access_table (access_table),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata),
        .table_req    (table_req),
        .table_write  (table_write),
        .table_addr   (table_addr),
        .table_wdata  (table_wdata),
        .table_done   (table_done),
        .table_rdata  (table_rdata),
        .run          (run),
        .stopping     (stopping),
        .parity       (parity),
        .length       (length),
        .dtus         (dtus),
        .sym_go       (sym_go),
        .select       (select),
        .active_tones (active_tones),
        .active_frame (active_frame),
        .ev_dtu_err   (ev_dtu_err),
        .ev_underrun  (ev_underrun),
        .ev_overrun   (ev_overrun),
        .ev_frame_err (ev_frame_err),
        .ev_load_err  (ev_load_err),
        .fill_state   (fill_state)
    );

    // the data path clock stops while the lane is stopped, after one edge that clears it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_last <= 1'b0;
        end else begin
            run_last <= run;
        end
    end

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (run | run_last),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // input side
    dtu_rx u_rx (
        .clk       (lane_clk),
        .rst_n     (rst_n),
        .run       (run),
        .stopping  (stopping),
        .dtu_valid (dtu_valid),
        .dtu_data  (dtu_data),
        .dtu_first (dtu_first),
        .dtu_ready (dtu_ready),
        .out_valid (rx_valid),
        .out_data  (rx_data),
        .out_first (rx_first),
        .out_ready (rx_ready)
    );

    scrambler u_scrambler (
        .clk       (lane_clk),
        .rst_n     (rst_n),
        .run       (run),
        .in_valid  (rx_valid),
        .in_data   (rx_data),
        .in_first  (rx_first),
        .in_ready  (rx_ready),
        .out_valid (scrambled_valid),
        .out_data  (scrambled_data),
        .out_first (scrambled_first),
        .out_ready (scrambled_ready)
    );

    rs_encoder u_rs (
        .clk        (lane_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .run        (run),
        .parity     (parity),
        .length     (length),
        .dtus       (dtus),
        .in_valid   (scrambled_valid),
        .in_data    (scrambled_data),
        .in_first   (scrambled_first),
        .in_ready   (scrambled_ready),
        .out_valid  (coded_valid),
        .out_data   (coded_data),
        .out_ready  (coded_ready),
        .ev_dtu_err (ev_dtu_err)
    );

    dfb_writer u_writer (
        .clk             (lane_clk),
        .rst_n           (rst_n),
        .run             (run),
        .in_valid        (coded_valid),
        .in_data         (coded_data),
        .in_ready        (coded_ready),
        .write_enable    (dfb_write_enable),
        .write_addr      (dfb_write_addr),
        .write_data      (dfb_write_data),
        .write_bytes     (dfb_write_bytes),
        .write_pointer   (write_pointer),
        .release_pointer (release_pointer)
    );

    dfb_ram u_dfb (
        .clk          (lane_clk),
        .write_enable (dfb_write_enable),
        .write_addr   (dfb_write_addr),
        .write_data   (dfb_write_data),
        .write_bytes  (dfb_write_bytes),
        .read_enable  (dfb_read_enable),
        .read_addr    (dfb_read_addr),
        .read_data    (dfb_read_data)
    );

    // output side
    table_port u_tables (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .select        (select),
        .table_req     (table_req),
        .table_write   (table_write),
        .table_addr    (table_addr),
        .table_wdata   (table_wdata),
        .table_done    (table_done),
        .table_rdata   (table_rdata),
        .map_read      (map_read),
        .map_addr      (map_addr),
        .map_capture   (map_capture),
        .map_word      (map_word),
        .first_entries (first_entries),
        .first_sum     (first_sum),
        .first_over    (first_over),
        .first_short_1 (first_short_1),
        .first_short_2 (first_short_2),
        .first_loads   (first_loads)
    );

    prefetch_queue u_queue (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .run           (run),
        .restart       (refill),
        .hold          (reads_held),
        .start_word    (refill_word),
        .bound_valid   (bound_valid),
        .last_offset   (last_offset),
        .frame_end     (frame_end),
        .bound_pending (bound_pending),
        .offset_next   (offset_next),
        .end_next      (end_next),
        .write_pointer (write_pointer),
        .read_enable   (dfb_read_enable),
        .read_addr     (dfb_read_addr),
        .read_data     (dfb_read_data),
        .pop           (pop),
        .head_valid    (head_valid),
        .head          (head),
        .data_wait     (data_wait)
    );

    tone_mapper u_mapper (
        .clk             (lane_clk),
        .rst_n           (rst_n),
        .run             (run),
        .sym_go          (sym_go),
        .select          (select),
        .active_tones    (active_tones),
        .active_frame    (active_frame),
        .first_entries   (first_entries),
        .first_sum       (first_sum),
        .first_over      (first_over),
        .first_short_1   (first_short_1),
        .first_short_2   (first_short_2),
        .first_loads     (first_loads),
        .table_word      (map_word),
        .table_read      (map_read),
        .table_addr      (map_addr),
        .table_capture   (map_capture),
        .refill          (refill),
        .refill_word     (refill_word),
        .bound_valid     (bound_valid),
        .last_offset     (last_offset),
        .frame_end       (frame_end),
        .bound_pending   (bound_pending),
        .offset_next     (offset_next),
        .end_next        (end_next),
        .head_valid      (head_valid),
        .head            (head),
        .pop             (pop),
        .data_wait       (data_wait),
        .write_pointer   (write_pointer),
        .reads_held      (reads_held),
        .release_pointer (release_pointer),
        .stall           (stall),
        .drop            (drop),
        .fire            (fire),
        .fire_first      (fire_first),
        .fire_index      (fire_index),
        .fire_load       (fire_load),
        .fire_taken      (fire_taken),
        .fire_window     (fire_window),
        .ev_underrun     (ev_underrun),
        .ev_overrun      (ev_overrun),
        .ev_frame_err    (ev_frame_err),
        .ev_load_err     (ev_load_err)
    );

    fill_scrambler u_fill (
        .clk   (lane_clk),
        .rst_n (rst_n),
        .run   (run),
        .step  (tone_entered),
        .bits  (fill_bits),
        .state (fill_state)
    );

    tail_term u_tail (
        .window_bits (fire_window),
        .taken       (fire_taken),
        .load        (fire_load),
        .fill        (fill_bits),
        .bits        (fire_bits)
    );

    tone_out u_tone_out (
        .clk        (lane_clk),
        .rst_n      (rst_n),
        .run        (run),
        .drop       (drop),
        .in_valid   (fire),
        .in_first   (fire_first),
        .in_index   (fire_index),
        .in_load    (fire_load),
        .in_bits    (fire_bits),
        .stall      (stall),
        .entered    (tone_entered),
        .tone_valid (tone_valid),
        .tone_first (tone_first),
        .tone_index (tone_index),
        .tone_load  (tone_load),
        .tone_bits  (tone_bits),
        .tone_ready (tone_ready)
    );

endmodule
