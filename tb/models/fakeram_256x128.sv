// Simulation model of fakeram_256x128 that overwrites the addressed word on a write
module fakeram_256x128 (
    output reg [127:0]  rd_out,
    input      [7:0]    addr_in,
    input               we_in,
    input      [127:0]  wd_in,
    input               clk,
    input               ce_in
);

    reg [127:0] mem [0:255];

    // The read returns the word as it was before the edge, as the kit's
    // models do. With ce_in low the output keeps its last value. An unknown
    // enable or address with ce_in high makes the whole array unknown.
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (int i = 0; i < 256; i++) begin
                    mem[i] <= 'x;
                end
                rd_out <= 'x;
            end else begin
                if (we_in) begin
                    mem[addr_in] <= wd_in;
                end
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
