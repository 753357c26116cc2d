module rs_coeff_table (
    input  logic [4:0]       parity,
    output logic [15:0][7:0] coefficient
);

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

    // g(x) for each parity count, low coefficients in the lower stages
    function automatic logic [31:0][15:0][7:0] build_table();
        logic [31:0][15:0][7:0] result;
        logic [16:0][7:0]       generator;
        logic [7:0]             root;
        result = '0;
        for (int r = 2; r <= 16; r++) begin
            generator = '0;
            generator[0] = 8'h01;
            root = 8'h01;
            for (int i = 0; i < r; i++) begin
                for (int j = i + 1; j > 0; j--) begin
                    generator[j] = generator[j - 1] ^ gf_multiply(generator[j], root);
                end
                generator[0] = gf_multiply(generator[0], root);
                root = gf_multiply(root, 8'h02);
            end
            for (int k = 0; k < r; k++) begin
                result[r][16 - r + k] = generator[k];
            end
        end
        return result;
    endfunction

    // parity counts outside 2 to 16 give zeros
    localparam logic [31:0][15:0][7:0] TABLE = build_table();

    assign coefficient = TABLE[parity];

endmodule
