// Put acknowledgements that reached the bank before their WRITE
module rwc_bank_ack (
    input  logic       clk,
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

    logic [31:0]  set_bit;
    logic [31:0]  clear_bit;
    logic [127:0] done;
    logic [127:0] error;
    logic [3:0]   done_clk;
    logic [3:0]   error_clk;

    // The bank clears every bit through the clear port while it sweeps its
    // tables after reset, so the bits need no reset of their own.
    always_comb begin
        set_bit = '0;
        clear_bit = '0;
        set_bit[set_id] = 1'b1;
        clear_bit[clear_id] = 1'b1;
    end

    for (genvar g = 0; g < 4; g++) begin : g_chan
        logic        set_here;
        logic        clear_here;
        logic [31:0] done_q;
        logic [31:0] error_q;

        assign set_here = set_valid && (set_chan == 2'(g));
        assign clear_here = clear_valid && (clear_chan == 2'(g));

        rwc_clk_gate u_cg_done (
            .clk(clk),
            .en(set_here || clear_here),
            .scan_en(scan_en),
            .gclk(done_clk[g])
        );

        rwc_clk_gate u_cg_error (
            .clk(clk),
            .en(set_here),
            .scan_en(scan_en),
            .gclk(error_clk[g])
        );

        always_ff @(posedge done_clk[g]) begin
            done_q <= (done_q & ~(clear_here ? clear_bit : 32'd0)) | (set_here ? set_bit : 32'd0);
        end

        always_ff @(posedge error_clk[g]) begin
            error_q <= (error_q & ~set_bit) | (set_error ? set_bit : 32'd0);
        end

        assign done[32*g +: 32] = done_q;
        assign error[32*g +: 32] = error_q;
    end

    assign read_done = done[{read_chan, read_id}];
    assign read_error = error[{read_chan, read_id}];

endmodule
