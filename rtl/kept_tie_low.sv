module kept_tie_low (
    output logic low
);

    sg13g2_tielo u_cell (
        .L_LO (low)
    );

endmodule
