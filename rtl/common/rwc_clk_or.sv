// Clock OR: one kit cell, so the merge point of the rate mux is a known instance
module rwc_clk_or (
    input  logic a,
    input  logic b,
    output logic y
);

    OR2x2_ASAP7_75t_R u_or (
        .A(a),
        .B(b),
        .Y(y)
    );

endmodule
