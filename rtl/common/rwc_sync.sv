// Two-stage synchronizer for single-bit signals and Gray-coded buses
module rwc_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] meta;
    logic [WIDTH-1:0] stable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            meta <= '0;
            stable <= '0;
        end else begin
            meta <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
