module lane_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        strobe,
    input  logic        access_req,
    input  logic        access_write,
    input  logic        access_table,
    input  logic [9:0]  access_addr,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic [31:0] access_rdata,
    output logic        table_req,
    output logic        table_write,
    output logic [9:0]  table_addr,
    output logic [31:0] table_wdata,
    input  logic        table_done,
    input  logic [31:0] table_rdata,
    output logic        run,
    output logic        stopping,
    output logic [4:0]  parity,
    output logic [7:0]  length,
    output logic [4:0]  dtus,
    output logic        sym_go,
    output logic        select,
    output logic [11:0] active_tones,
    output logic [11:0] active_frame,
    input  logic        ev_dtu_err,
    input  logic        ev_underrun,
    input  logic        ev_overrun,
    input  logic        ev_frame_err,
    input  logic        ev_load_err,
    input  logic [22:0] fill_state
);

    localparam logic [9:0] WORD_CTRL   = 10'd0;
    localparam logic [9:0] WORD_CODE   = 10'd1;
    localparam logic [9:0] WORD_SHADOW = 10'd2;
    localparam logic [9:0] WORD_ACTIVE = 10'd3;
    localparam logic [9:0] WORD_SWAP   = 10'd4;
    localparam logic [9:0] WORD_STATUS = 10'd5;
    localparam logic [9:0] WORD_SYMBOL = 10'd6;
    localparam logic [9:0] WORD_FILL   = 10'd7;

    logic        waiting;
    logic        open_request;
    logic        hold;
    logic        perform;
    logic        table_busy;
    logic        table_finish;
    logic        write_enable;
    logic        write_ctrl;
    logic        write_code;
    logic        write_shadow;
    logic        write_swap;
    logic        status_address;
    logic        write_status;
    logic        wdata_bit8_inverted;
    logic        read_status;
    logic        late_tie;
    logic        late_leg;
    logic [31:0] read_value;

    logic        enable;
    logic [4:0]  code_parity;
    logic [7:0]  code_length;
    logic [4:0]  code_dtus;
    logic        code_valid;
    logic        enable_rise;
    logic [11:0] shadow_tones;
    logic [11:0] shadow_frame;
    logic        swap_arm;
    logic [15:0] swap_target;
    logic        swap_late;
    logic [15:0] target_distance;
    logic        target_on_time;
    logic        target_late;
    logic        swap_write_armed;
    logic        late_set;
    logic [15:0] symbol;
    logic [15:0] symbol_next;
    logic        swap_due;
    logic        shadow_tones_ok;
    logic        shadow_frame_ok;
    logic        shadow_written;
    logic        swap_accept;
    logic        swap_refuse;
    logic [1:0]  written_table0;
    logic [1:0]  written_table1;
    logic        word0_write;
    logic [7:0]  status;
    logic [7:0]  status_set;
    logic [7:0]  status_clear;

    // access scheduling, held in the strobe cycle and the next
    assign open_request = access_req | waiting;
    assign hold = strobe | sym_go;
    assign perform = open_request & !access_table & !hold;
    assign table_req = open_request & access_table & !hold;
    assign table_write = access_write;
    assign table_addr = access_addr;
    assign table_wdata = access_wdata;
    assign table_finish = table_busy & table_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            table_busy <= 1'b0;
            access_done <= 1'b0;
        end else begin
            waiting <= open_request & hold;
            access_done <= perform | table_finish;
            if (table_req) begin
                table_busy <= 1'b1;
            end else if (table_done) begin
                table_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_rdata <= '0;
        end else if (perform) begin
            access_rdata <= read_value;
        end else if (table_finish) begin
            access_rdata <= table_rdata;
        end
    end

    // register write decode
    assign write_enable = perform & access_write;
    assign write_ctrl = write_enable & (access_addr == WORD_CTRL);
    assign write_code = write_enable & (access_addr == WORD_CODE);
    assign write_shadow = write_enable & (access_addr == WORD_SHADOW);
    assign write_swap = write_enable & (access_addr == WORD_SWAP);
    assign status_address = access_addr == WORD_STATUS;

    // the status write strobe and write-data bit 8 stay named cells, for a metal change to reach
    kept_and u_status_write (
        .a   (write_enable),
        .b   (status_address),
        .out (write_status)
    );

    kept_inv u_wdata_bit8 (
        .in  (access_wdata[8]),
        .out (wdata_bit8_inverted)
    );

    // lane control
    assign code_valid = (code_parity >= 5'd2) & (code_parity <= 5'd16) & (code_length >= 8'd32)
                      & (code_dtus != 5'd0) & (code_dtus <= 5'd16);
    assign enable_rise = write_ctrl & access_wdata[0] & !enable;
    assign stopping = write_ctrl & !access_wdata[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            run <= 1'b0;
            parity <= '0;
            length <= '0;
            dtus <= '0;
        end else begin
            if (write_ctrl) begin
                enable <= access_wdata[0];
            end
            if (stopping) begin
                run <= 1'b0;
            end else if (enable_rise & code_valid) begin
                run <= 1'b1;
            end
            if (enable_rise & code_valid) begin
                parity <= code_parity;
                length <= code_length;
                dtus <= code_dtus;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_parity <= '0;
            code_length <= '0;
            code_dtus <= '0;
        end else if (write_code) begin
            code_parity <= access_wdata[4:0];
            code_length <= {access_wdata[15:9], !wdata_bit8_inverted};
            code_dtus <= access_wdata[20:16];
        end
    end

    // symbol count and swap command
    assign symbol_next = symbol + 16'd1;
    assign target_distance = access_wdata[15:0] - symbol;
    assign target_on_time = (target_distance != 16'd0) & !target_distance[15];
    assign target_late = !target_on_time;
    assign swap_write_armed = write_swap & access_wdata[16];

    // late decision of an armed command, a named cell for a metal change to reach
    kept_and u_late_decision (
        .a   (swap_write_armed),
        .b   (target_late),
        .out (late_set)
    );
    assign swap_due = strobe & swap_arm & (swap_late | (swap_target == symbol_next));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_go <= 1'b0;
            symbol <= '0;
            swap_arm <= 1'b0;
            swap_target <= '0;
            swap_late <= 1'b0;
        end else begin
            sym_go <= strobe;
            if (strobe) begin
                symbol <= symbol_next;
            end
            if (swap_due) begin
                swap_arm <= 1'b0;
            end else if (write_swap) begin
                swap_arm <= access_wdata[16];
            end
            if (write_swap) begin
                swap_target <= access_wdata[15:0];
                swap_late <= late_set;
            end
        end
    end

    // swap refusal checks on the shadow table
    assign shadow_tones_ok = (shadow_tones != 12'd0) & (shadow_tones <= 12'd2048);
    assign shadow_frame_ok = (shadow_frame != 12'd0) & (shadow_frame <= 12'd2048);
    assign shadow_written = select ? (written_table0 == 2'b11) : (written_table1 == 2'b11);
    assign swap_accept = swap_due & shadow_tones_ok & shadow_frame_ok & shadow_written;
    assign swap_refuse = swap_due & !swap_accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= 1'b0;
            active_tones <= '0;
            active_frame <= '0;
            shadow_tones <= '0;
            shadow_frame <= '0;
        end else if (swap_accept) begin
            select <= !select;
            active_tones <= shadow_tones;
            active_frame <= shadow_frame;
            shadow_tones <= active_tones;
            shadow_frame <= active_frame;
        end else if (write_shadow) begin
            shadow_tones <= access_wdata[11:0];
            shadow_frame <= access_wdata[27:16];
        end
    end

    // window words 0 and 1 written since reset, per table
    assign word0_write = table_req & access_write & (access_addr[9:1] == 9'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_table0 <= '0;
            written_table1 <= '0;
        end else if (word0_write) begin
            if (select) begin
                written_table0[access_addr[0]] <= 1'b1;
            end else begin
                written_table1[access_addr[0]] <= 1'b1;
            end
        end
    end

    // sticky status, a new event wins over a clear
    assign status_set = {swap_accept, swap_refuse, ev_load_err, ev_frame_err, ev_overrun, ev_underrun, ev_dtu_err,
                         enable_rise & !code_valid};
    assign status_clear = write_status ? access_wdata[7:0] : 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= '0;
        end else begin
            status <= (status & ~status_clear) | status_set;
        end
    end

    // status bit 8 stays open for a later flop, reached by a metal change
    assign read_status = status_address;

    kept_tie_low u_late_tie (
        .low (late_tie)
    );

    kept_and u_late_and (
        .a   (read_status),
        .b   (late_tie),
        .out (late_leg)
    );

    // register read
    always_comb begin
        read_value = '0;
        case (access_addr)
            WORD_CTRL: begin
                read_value[0] = enable;
            end
            WORD_CODE: begin
                read_value[4:0] = code_parity;
                read_value[15:8] = code_length;
                read_value[20:16] = code_dtus;
            end
            WORD_SHADOW: begin
                read_value[11:0] = shadow_tones;
                read_value[27:16] = shadow_frame;
            end
            WORD_ACTIVE: begin
                read_value[11:0] = active_tones;
                read_value[27:16] = active_frame;
            end
            WORD_SWAP: begin
                read_value[15:0] = swap_target;
                read_value[16] = swap_arm;
            end
            WORD_STATUS: begin
                read_value[7:0] = status;
                read_value[16] = select;
            end
            WORD_SYMBOL: begin
                read_value[15:0] = symbol;
            end
            WORD_FILL: begin
                read_value[22:0] = fill_state;
            end
            default: begin
                read_value = '0;
            end
        endcase
        read_value[8] = read_value[8] | late_leg;
    end

endmodule
