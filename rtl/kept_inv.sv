module kept_inv (
    input  logic in,
    output logic out
);

    sg13g2_inv_1 u_cell (
        .A (in),
        .Y (out)
    );

endmodule
