module kept_and (
    input  logic a,
    input  logic b,
    output logic out
);

    sg13g2_and2_1 u_cell (
        .A (a),
        .B (b),
        .X (out)
    );

endmodule
