// Clock mux: clk1 when sel is 1, from kit cells so the clock path is a known instance
module rwc_clk_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic sel,
    output logic clk
);

    logic sel_n;

    // sel is static in every mode, so the AO22 never switches between live inputs
    INVx1_ASAP7_75t_R u_sel_inv (
        .A(sel),
        .Y(sel_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1(clk0),
        .A2(sel_n),
        .B1(clk1),
        .B2(sel),
        .Y(clk)
    );

endmodule
