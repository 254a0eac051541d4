// Put acknowledgements that reached the bank before their WRITE
module rwc_bank_ack (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       set_valid,
    input  logic [1:0] set_chan,
    input  logic [4:0] set_id,
    input  logic       set_error,
    input  logic       clear_valid,
    input  logic [1:0] clear_chan,
    input  logic [4:0] clear_id,
    input  logic [1:0] read_chan,
    input  logic [4:0] read_id,
    output logic       read_done,
    output logic       read_error
);

    logic [31:0] done [4];
    logic [31:0] error [4];
    logic [31:0] set_bit;
    logic [31:0] clear_bit;
    logic [3:0]  group_en;
    logic [3:0]  group_clk;

    assign set_bit = 32'd1 << set_id;
    assign clear_bit = 32'd1 << clear_id;

    // One clock gate per channel; reset opens every gate
    for (genvar g = 0; g < 4; g++) begin : g_chan
        assign group_en[g] = !rst_n || (set_valid && (set_chan == g)) || (clear_valid && (clear_chan == g));

        rwc_clk_gate u_cg (
            .clk(clk),
            .en(group_en[g]),
            .scan_en(scan_en),
            .gclk(group_clk[g])
        );

        logic [31:0] done_q;
        logic [31:0] error_q;

        always_ff @(posedge group_clk[g]) begin
            if (!rst_n) begin
                done_q <= '0;
            end else begin
                done_q <= (done_q | (set_valid && (set_chan == g) ? set_bit : 32'd0))
                          & ~(clear_valid && (clear_chan == g) ? clear_bit : 32'd0);
            end
        end

        // Error bits are only read with their done bit, so they need no reset
        always_ff @(posedge group_clk[g]) begin
            if (set_valid && (set_chan == g)) begin
                error_q <= (error_q & ~set_bit) | (set_error ? set_bit : 32'd0);
            end
        end

        assign done[g] = done_q;
        assign error[g] = error_q;
    end

    assign read_done = done[read_chan][read_id];
    assign read_error = error[read_chan][read_id];

endmodule
