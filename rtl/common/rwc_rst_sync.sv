// Reset synchronizer: an asynchronous reset pin into a synchronous reset
module rwc_rst_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic stable;
    logic held;

    // The raw pin feeds only this chain. Scan flops have no asynchronous
    // reset, so the pin is sampled like any other asynchronous input.
    always_ff @(posedge clk) begin
        meta <= arst_n;
        stable <= meta;
        held <= stable;
    end

    // In test mode the reset is held inactive so that shift is not disturbed
    assign rst_n = held | test_mode;

endmodule
