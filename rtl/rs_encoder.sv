module rs_encoder (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       run,
    input  logic [4:0] parity,
    input  logic [7:0] length,
    input  logic [4:0] dtus,
    input  logic       in_valid,
    input  logic [7:0] in_data,
    input  logic       in_first,
    output logic       in_ready,
    output logic       out_valid,
    output logic [7:0] out_data,
    input  logic       out_ready,
    output logic       ev_dtu_err
);

    logic             running;
    logic             coefficient_load;
    logic             coefficient_clk;
    logic [15:0][7:0] table_coefficient;
    logic [15:0][7:0] coefficient;
    logic [15:0][7:0] stage;
    logic [15:0][7:0] stage_next;
    logic [7:0]       feedback;
    logic             parity_phase;
    logic [7:0]       position;
    logic [3:0]       codeword;
    logic [7:0]       last_position;
    logic [7:0]       last_data;
    logic             codeword_end;
    logic             dtu_start;
    logic             advance;
    logic             taken;

    function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
        logic [7:0] product;
        logic [7:0] shifted;
        product = 8'h00;
        shifted = a;
        for (int i = 0; i < 8; i++) begin
            if (b[i]) begin
                product = product ^ shifted;
            end
            shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
        end
        return product;
    endfunction

    rs_coeff_table u_coeff_table (
        .parity      (parity),
        .coefficient (table_coefficient)
    );

    // the code is taken when run rises, so the coefficients load one edge later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= run;
        end
    end

    assign coefficient_load = !running;

    clock_gate u_coefficient_gate (
        .clk         (clk),
        .enable      (coefficient_load),
        .test_enable (scan_en),
        .gated_clk   (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient <= '0;
        end else begin
            coefficient <= table_coefficient;
        end
    end

    // feedback and stage update
    assign feedback = (in_data ^ stage[15]) & {8{!parity_phase}};

    always_comb begin
        stage_next[0] = gf_multiply(coefficient[0], feedback);
        for (int j = 1; j < 16; j++) begin
            stage_next[j] = stage[j - 1] ^ gf_multiply(coefficient[j], feedback);
        end
    end

    // data passes through, then the parity bytes
    assign out_valid = parity_phase | in_valid;
    assign out_data = parity_phase ? stage[15] : in_data;
    assign in_ready = !parity_phase & out_ready;
    assign advance = out_valid & out_ready;
    assign taken = in_valid & in_ready;

    // codeword and dtu framing
    assign last_position = length - 8'd1;
    assign last_data = length - {3'd0, parity} - 8'd1;
    assign codeword_end = position == last_position;
    assign dtu_start = (position == 8'd0) & (codeword == 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
            parity_phase <= 1'b0;
            position <= 8'd0;
            codeword <= 4'd0;
            ev_dtu_err <= 1'b0;
        end else if (!run) begin
            stage <= '0;
            parity_phase <= 1'b0;
            position <= 8'd0;
            codeword <= 4'd0;
            ev_dtu_err <= 1'b0;
        end else begin
            ev_dtu_err <= taken & (in_first != dtu_start);
            if (advance) begin
                stage <= stage_next;
                if (codeword_end) begin
                    position <= 8'd0;
                    parity_phase <= 1'b0;
                end else begin
                    position <= position + 8'd1;
                end
                if (position == last_data) begin
                    parity_phase <= 1'b1;
                end
                if (codeword_end & ({1'b0, codeword} == dtus - 5'd1)) begin
                    codeword <= 4'd0;
                end else if (codeword_end) begin
                    codeword <= codeword + 4'd1;
                end
            end
        end
    end

endmodule
