module fill_scrambler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        step,
    output logic [11:0] bits,
    output logic [22:0] state
);

    // The register holds the complement, so that the all-ones start state is its reset value.
    // A step is applied one edge late, so the tone_ready pin loads one flop; until then the
    // outputs are taken from the state one step ahead.
    logic [22:0] inverted_state;
    logic        pending;
    logic [11:0] stored_bits;
    logic [22:0] inverted_ahead;
    logic [11:0] ahead_bits;

    // bit j of the state is s(12k - 23 + j) after k steps, with s(i) = s(i - 18) ^ s(i - 23)
    always_comb begin
        for (int n = 0; n < 12; n++) begin
            stored_bits[n] = inverted_state[n + 5] ^ inverted_state[n];
        end
    end

    assign inverted_ahead = {~stored_bits, inverted_state[22:12]};

    always_comb begin
        for (int n = 0; n < 12; n++) begin
            ahead_bits[n] = inverted_ahead[n + 5] ^ inverted_ahead[n];
        end
    end

    assign bits = pending ? ahead_bits : stored_bits;
    assign state = pending ? ~inverted_ahead : ~inverted_state;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inverted_state <= '0;
            pending <= 1'b0;
        end else if (!run) begin
            inverted_state <= '0;
            pending <= 1'b0;
        end else begin
            if (pending) begin
                inverted_state <= inverted_ahead;
            end
            pending <= step;
        end
    end

endmodule
