module table_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        select,
    input  logic        table_req,
    input  logic        table_write,
    input  logic [9:0]  table_addr,
    input  logic [31:0] table_wdata,
    output logic        table_done,
    output logic [31:0] table_rdata,
    input  logic        map_read,
    input  logic [8:0]  map_addr,
    input  logic        map_capture,
    output logic [63:0] map_word,
    output logic [63:0] first_entries,
    output logic [4:0]  first_sum,
    output logic        first_over,
    output logic [3:0]  first_short_1,
    output logic [3:0]  first_short_2,
    output logic [1:0][3:0] first_loads
);

    logic [1:0]       enable;
    logic [1:0]       write;
    logic [1:0][8:0]  addr;
    logic [63:0]      write_data;
    logic [63:0]      write_mask;
    logic [1:0][63:0] read_data;
    logic [1:0]       capture;
    logic [1:0]       read_clk;
    logic [63:0]      word_0;
    logic [63:0]      word_1;
    logic [63:0]      read_word;
    logic             select_last;
    logic             read_pending;
    logic             read_table;
    logic             read_high;
    logic             write_pending;
    logic             copy_write;
    logic [1:0][15:0] written;
    logic [1:0][63:0] copy;
    logic [1:0][4:0]  copy_sum;
    logic [1:0]       copy_over;
    logic [1:0][3:0]  copy_short_1;
    logic [1:0][3:0]  copy_short_2;
    logic [3:0]       left_1;
    logic [4:0]       left_2;

    function automatic logic [3:0] used_load(logic [3:0] load);
        return (load > 4'd12) ? 4'd12 : load;
    endfunction

    // the mapper owns the active table, the bridge the shadow table
    assign write_data = {table_wdata, table_wdata};
    assign write_mask = table_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            if (select == k[0]) begin
                enable[k] = map_read;
                write[k] = 1'b0;
                addr[k] = map_addr;
            end else begin
                enable[k] = table_req;
                write[k] = table_write;
                addr[k] = table_addr[9:1];
            end
        end
    end

    table_ram u_table_0 (
        .clk        (clk),
        .enable     (enable[0]),
        .write      (write[0]),
        .addr       (addr[0]),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (read_data[0])
    );

    table_ram u_table_1 (
        .clk        (clk),
        .enable     (enable[1]),
        .write      (write[1]),
        .addr       (addr[1]),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (read_data[1])
    );

    // bridge access in flight; the mapper's registered word is first used two cycles after a swap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_last <= 1'b0;
            read_pending <= 1'b0;
            write_pending <= 1'b0;
            read_table <= 1'b0;
            read_high <= 1'b0;
            table_done <= 1'b0;
        end else begin
            select_last <= select;
            read_pending <= table_req & !table_write;
            write_pending <= table_req & table_write;
            table_done <= read_pending | write_pending;
            if (table_req) begin
                read_table <= !select;
                read_high <= table_addr[0];
            end
        end
    end

    // read registers, clocked only when their table has just been read for its user
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            capture[k] = (map_capture & (select_last == k[0])) | (read_pending & (read_table == k[0]));
        end
    end

    clock_gate u_read_gate_0 (
        .clk         (clk),
        .enable      (capture[0]),
        .test_enable (scan_en),
        .gated_clk   (read_clk[0])
    );

    clock_gate u_read_gate_1 (
        .clk         (clk),
        .enable      (capture[1]),
        .test_enable (scan_en),
        .gated_clk   (read_clk[1])
    );

    always_ff @(posedge read_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            word_0 <= 64'd0;
        end else begin
            word_0 <= read_data[0];
        end
    end

    always_ff @(posedge read_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            word_1 <= 64'd0;
        end else begin
            word_1 <= read_data[1];
        end
    end

    assign map_word = select_last ? word_1 : word_0;
    assign read_word = read_table ? word_1 : word_0;
    assign table_rdata = read_high ? read_word[63:32] : read_word[31:0];

    // entries 0 to 3 of each table, written with the table and kept as {index, load as used, load error}
    always_comb begin
        for (int n = 0; n < 2; n++) begin
            written[n] = {table_wdata[16*n+4 +: 11], used_load(table_wdata[16*n +: 4]), table_wdata[16*n +: 4] > 4'd12};
        end
    end

    assign copy_write = table_req & table_write & (table_addr[9:1] == 9'd0);

    // bits left for tone 1 after tone 0 in frames of 1 and 2 bytes
    assign left_1 = (written[0][4:1] > 4'd8) ? 4'd0 : 4'd8 - written[0][4:1];
    assign left_2 = 5'd16 - {1'b0, written[0][4:1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy <= '0;
            copy_sum <= '0;
            copy_over <= '0;
            copy_short_1 <= '0;
            copy_short_2 <= '0;
        end else if (copy_write) begin
            if (table_addr[0]) begin
                copy[!select][63:32] <= {written[1], written[0]};
            end else begin
                copy[!select][31:0] <= {written[1], written[0]};
                copy_sum[!select] <= {1'b0, written[0][4:1]} + {1'b0, written[1][4:1]};
                copy_over[!select] <= written[0][4:1] > 4'd8;
                copy_short_1[!select] <= (written[1][4:1] < left_1) ? written[1][4:1] : left_1;
                copy_short_2[!select] <= ({1'b0, written[1][4:1]} < left_2) ? written[1][4:1] : left_2[3:0];
            end
        end
    end

    assign first_entries = copy[select];
    assign first_sum = copy_sum[select];
    assign first_over = copy_over[select];
    assign first_short_1 = copy_short_1[select];
    assign first_short_2 = copy_short_2[select];

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            first_loads[k] = copy[k][4:1];
        end
    end

endmodule
