module tail_term (
    input  logic [11:0] window_bits,
    input  logic [3:0]  taken,
    input  logic [3:0]  load,
    output logic [11:0] bits
);

    logic [11:0] data_select;
    logic [11:0] within_load;
    logic [11:0] fill;
    logic [11:0] filled;

    always_comb begin
        for (int n = 0; n < 12; n++) begin
            data_select[n] = n < taken;
            within_load[n] = n < load;
        end
    end

    // kept cells, so that a metal change can move each fill net onto a scrambler state bit
    kept_tie_low u_fill_tie_0 (
        .low (fill[0])
    );

    kept_mux u_fill_mux_0 (
        .select    (data_select[0]),
        .when_low  (fill[0]),
        .when_high (window_bits[0]),
        .out       (filled[0])
    );

    kept_tie_low u_fill_tie_1 (
        .low (fill[1])
    );

    kept_mux u_fill_mux_1 (
        .select    (data_select[1]),
        .when_low  (fill[1]),
        .when_high (window_bits[1]),
        .out       (filled[1])
    );

    kept_tie_low u_fill_tie_2 (
        .low (fill[2])
    );

    kept_mux u_fill_mux_2 (
        .select    (data_select[2]),
        .when_low  (fill[2]),
        .when_high (window_bits[2]),
        .out       (filled[2])
    );

    kept_tie_low u_fill_tie_3 (
        .low (fill[3])
    );

    kept_mux u_fill_mux_3 (
        .select    (data_select[3]),
        .when_low  (fill[3]),
        .when_high (window_bits[3]),
        .out       (filled[3])
    );

    kept_tie_low u_fill_tie_4 (
        .low (fill[4])
    );

    kept_mux u_fill_mux_4 (
        .select    (data_select[4]),
        .when_low  (fill[4]),
        .when_high (window_bits[4]),
        .out       (filled[4])
    );

    kept_tie_low u_fill_tie_5 (
        .low (fill[5])
    );

    kept_mux u_fill_mux_5 (
        .select    (data_select[5]),
        .when_low  (fill[5]),
        .when_high (window_bits[5]),
        .out       (filled[5])
    );

    kept_tie_low u_fill_tie_6 (
        .low (fill[6])
    );

    kept_mux u_fill_mux_6 (
        .select    (data_select[6]),
        .when_low  (fill[6]),
        .when_high (window_bits[6]),
        .out       (filled[6])
    );

    kept_tie_low u_fill_tie_7 (
        .low (fill[7])
    );

    kept_mux u_fill_mux_7 (
        .select    (data_select[7]),
        .when_low  (fill[7]),
        .when_high (window_bits[7]),
        .out       (filled[7])
    );

    kept_tie_low u_fill_tie_8 (
        .low (fill[8])
    );

    kept_mux u_fill_mux_8 (
        .select    (data_select[8]),
        .when_low  (fill[8]),
        .when_high (window_bits[8]),
        .out       (filled[8])
    );

    kept_tie_low u_fill_tie_9 (
        .low (fill[9])
    );

    kept_mux u_fill_mux_9 (
        .select    (data_select[9]),
        .when_low  (fill[9]),
        .when_high (window_bits[9]),
        .out       (filled[9])
    );

    kept_tie_low u_fill_tie_10 (
        .low (fill[10])
    );

    kept_mux u_fill_mux_10 (
        .select    (data_select[10]),
        .when_low  (fill[10]),
        .when_high (window_bits[10]),
        .out       (filled[10])
    );

    kept_tie_low u_fill_tie_11 (
        .low (fill[11])
    );

    kept_mux u_fill_mux_11 (
        .select    (data_select[11]),
        .when_low  (fill[11]),
        .when_high (window_bits[11]),
        .out       (filled[11])
    );

    assign bits = filled & within_load;

endmodule
