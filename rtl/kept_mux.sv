module kept_mux (
    input  logic select,
    input  logic when_low,
    input  logic when_high,
    output logic out
);

    sg13g2_mux2_1 u_cell (
        .A0 (when_low),
        .A1 (when_high),
        .S  (select),
        .X  (out)
    );

endmodule
