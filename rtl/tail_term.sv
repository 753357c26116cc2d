module tail_term (
    input  logic [11:0] window_bits,
    input  logic [3:0]  taken,
    input  logic [3:0]  load,
    input  logic [11:0] fill,
    output logic [11:0] bits
);

    logic [11:0] data_select;
    logic [11:0] within_load;
    logic [1:0]  enable_tie;
    logic [1:0]  fill_enable;
    logic [11:0] fill_gated;
    logic [11:0] filled;

    always_comb begin
        for (int n = 0; n < 12; n++) begin
            data_select[n] = n < taken;
            within_load[n] = n < load;
        end
    end

    // fill enables, 0 until a metal change moves each inverter's input onto a tie-low net
    kept_tie_high u_enable_tie_0 (
        .high (enable_tie[0])
    );

    kept_inv u_fill_enable_0 (
        .in  (enable_tie[0]),
        .out (fill_enable[0])
    );

    kept_tie_high u_enable_tie_1 (
        .high (enable_tie[1])
    );

    kept_inv u_fill_enable_1 (
        .in  (enable_tie[1]),
        .out (fill_enable[1])
    );

    // kept gate and select per bit, six bits on each enable
    kept_and u_fill_gate_0 (
        .a   (fill[0]),
        .b   (fill_enable[0]),
        .out (fill_gated[0])
    );

    kept_mux u_fill_mux_0 (
        .select    (data_select[0]),
        .when_low  (fill_gated[0]),
        .when_high (window_bits[0]),
        .out       (filled[0])
    );

    kept_and u_fill_gate_1 (
        .a   (fill[1]),
        .b   (fill_enable[0]),
        .out (fill_gated[1])
    );

    kept_mux u_fill_mux_1 (
        .select    (data_select[1]),
        .when_low  (fill_gated[1]),
        .when_high (window_bits[1]),
        .out       (filled[1])
    );

    kept_and u_fill_gate_2 (
        .a   (fill[2]),
        .b   (fill_enable[0]),
        .out (fill_gated[2])
    );

    kept_mux u_fill_mux_2 (
        .select    (data_select[2]),
        .when_low  (fill_gated[2]),
        .when_high (window_bits[2]),
        .out       (filled[2])
    );

    kept_and u_fill_gate_3 (
        .a   (fill[3]),
        .b   (fill_enable[0]),
        .out (fill_gated[3])
    );

    kept_mux u_fill_mux_3 (
        .select    (data_select[3]),
        .when_low  (fill_gated[3]),
        .when_high (window_bits[3]),
        .out       (filled[3])
    );

    kept_and u_fill_gate_4 (
        .a   (fill[4]),
        .b   (fill_enable[0]),
        .out (fill_gated[4])
    );

    kept_mux u_fill_mux_4 (
        .select    (data_select[4]),
        .when_low  (fill_gated[4]),
        .when_high (window_bits[4]),
        .out       (filled[4])
    );

    kept_and u_fill_gate_5 (
        .a   (fill[5]),
        .b   (fill_enable[0]),
        .out (fill_gated[5])
    );

    kept_mux u_fill_mux_5 (
        .select    (data_select[5]),
        .when_low  (fill_gated[5]),
        .when_high (window_bits[5]),
        .out       (filled[5])
    );

    kept_and u_fill_gate_6 (
        .a   (fill[6]),
        .b   (fill_enable[1]),
        .out (fill_gated[6])
    );

    kept_mux u_fill_mux_6 (
        .select    (data_select[6]),
        .when_low  (fill_gated[6]),
        .when_high (window_bits[6]),
        .out       (filled[6])
    );

    kept_and u_fill_gate_7 (
        .a   (fill[7]),
        .b   (fill_enable[1]),
        .out (fill_gated[7])
    );

    kept_mux u_fill_mux_7 (
        .select    (data_select[7]),
        .when_low  (fill_gated[7]),
        .when_high (window_bits[7]),
        .out       (filled[7])
    );

    kept_and u_fill_gate_8 (
        .a   (fill[8]),
        .b   (fill_enable[1]),
        .out (fill_gated[8])
    );

    kept_mux u_fill_mux_8 (
        .select    (data_select[8]),
        .when_low  (fill_gated[8]),
        .when_high (window_bits[8]),
        .out       (filled[8])
    );

    kept_and u_fill_gate_9 (
        .a   (fill[9]),
        .b   (fill_enable[1]),
        .out (fill_gated[9])
    );

    kept_mux u_fill_mux_9 (
        .select    (data_select[9]),
        .when_low  (fill_gated[9]),
        .when_high (window_bits[9]),
        .out       (filled[9])
    );

    kept_and u_fill_gate_10 (
        .a   (fill[10]),
        .b   (fill_enable[1]),
        .out (fill_gated[10])
    );

    kept_mux u_fill_mux_10 (
        .select    (data_select[10]),
        .when_low  (fill_gated[10]),
        .when_high (window_bits[10]),
        .out       (filled[10])
    );

    kept_and u_fill_gate_11 (
        .a   (fill[11]),
        .b   (fill_enable[1]),
        .out (fill_gated[11])
    );

    kept_mux u_fill_mux_11 (
        .select    (data_select[11]),
        .when_low  (fill_gated[11]),
        .when_high (window_bits[11]),
        .out       (filled[11])
    );

    assign bits = filled & within_load;

endmodule
