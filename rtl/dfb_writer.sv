module dfb_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        in_valid,
    input  logic [7:0]  in_data,
    output logic        in_ready,
    output logic        write_enable,
    output logic [8:0]  write_addr,
    output logic [31:0] write_data,
    output logic [3:0]  write_bytes,
    output logic [11:0] write_pointer,
    input  logic [9:0]  release_pointer
);

    logic [11:0] next_byte;
    logic [11:0] next_byte_after;
    logic [9:0]  distance;
    logic        room;
    logic        taken;
    logic [7:0]  byte_data;

    assign in_ready = room;
    assign taken = in_valid & room;
    assign next_byte_after = next_byte + {11'd0, taken};

    // room is judged on the release pointer of the cycle before, which can only lag
    assign distance = next_byte_after[11:2] - release_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room <= 1'b0;
            next_byte <= 12'd0;
            write_pointer <= 12'd0;
            write_enable <= 1'b0;
            write_addr <= 9'd0;
            write_bytes <= 4'd0;
            byte_data <= 8'd0;
        end else if (!run) begin
            room <= 1'b0;
            next_byte <= 12'd0;
            write_pointer <= 12'd0;
            write_enable <= 1'b0;
        end else begin
            room <= distance < 10'd512;
            next_byte <= next_byte_after;
            write_pointer <= write_pointer + {11'd0, write_enable};
            write_enable <= taken;
            if (taken) begin
                write_addr <= next_byte[10:2];
                write_bytes <= 4'b0001 << next_byte[1:0];
                byte_data <= in_data;
            end
        end
    end

    assign write_data = {4{byte_data}};

endmodule
