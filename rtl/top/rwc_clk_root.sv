// fab_clk root: scan_clk replaces fab_clk when test_mode is 1
module rwc_clk_root (
    input  logic fab_clk,
    input  logic scan_clk,
    input  logic test_mode,
    output logic clk
);

    // Placed by the SW pins, ahead of the trunk
    rwc_clk_mux u_test_mux (
        .clk0(fab_clk),
        .clk1(scan_clk),
        .sel(test_mode),
        .clk(clk)
    );

endmodule
