// Clock gate: the kit's integrated clock gate, test enable on scan_en
module rwc_clk_gate (
    input  logic clk,
    input  logic en,
    input  logic scan_en,
    output logic gclk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK(clk),
        .ENA(en),
        .SE(scan_en),
        .GCLK(gclk)
    );

endmodule
