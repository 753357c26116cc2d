module scrambler (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       run,
    input  logic       in_valid,
    input  logic [7:0] in_data,
    input  logic       in_first,
    output logic       in_ready,
    output logic       out_valid,
    output logic [7:0] out_data,
    output logic       out_first,
    input  logic       out_ready
);

    logic [22:0] state;
    logic [7:0]  scrambled;
    logic [7:0]  reversed;
    logic        load;

    // eight bits at once, bit 0 first
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            scrambled[i] = in_data[i] ^ state[17 - i] ^ state[22 - i];
            reversed[7 - i] = scrambled[i];
        end
    end

    assign in_ready = !out_valid | out_ready;
    assign load = in_valid & in_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 23'd0;
            out_valid <= 1'b0;
            out_data <= 8'd0;
            out_first <= 1'b0;
        end else if (!run) begin
            state <= 23'd0;
            out_valid <= 1'b0;
        end else begin
            if (in_ready) begin
                out_valid <= in_valid;
            end
            if (load) begin
                state <= {state[14:0], reversed};
                out_data <= scrambled;
                out_first <= in_first;
            end
        end
    end

endmodule
