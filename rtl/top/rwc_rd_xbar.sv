// Read-data crossbar from the four banks to the four partitions.
//
// Each partition takes at most one wide flit and one snoop per cycle. For
// every partition and class a round-robin arbiter picks among the banks whose
// response FIFO head is for it, and a winning head is popped into its bank's
// launch register. The partition-side register then selects its flit from the
// four launch registers, so every bus crosses the spine between two registers.
// A snoop needs one of the partition's four snoop credits. A snoop for a host
// whose link is down is popped and dropped here, because the bank already
// counts it as answered.
module rwc_rd_xbar (
    input  logic              clk,
    input  logic              rst_n,

    // bank response FIFO heads
    input  logic [3:0]        out_valid,
    output logic [3:0]        out_ready,
    input  logic [3:0][1:0]   out_chan,
    input  logic [3:0][2:0]   out_type,
    input  logic [3:0][4:0]   out_id,
    input  logic [3:0][255:0] out_data,

    // partitions
    input  logic [3:0]        lnk_up,
    output logic [3:0]        rsp_valid,
    output logic [3:0][1:0]   rsp_type,
    output logic [3:0][4:0]   rsp_id,
    output logic [3:0][255:0] rsp_data,
    output logic [3:0]        rsp_snp_valid,
    output logic [3:0][29:0]  rsp_snp_line,
    input  logic [3:0]        rsp_snp_credit
);

    localparam logic [2:0] TYPE_SNOOP = 3'd4;

    logic [3:0][3:0]    wide_request;
    logic [3:0][3:0]    snoop_request;
    logic [3:0][3:0]    wide_grant;
    logic [3:0][3:0]    snoop_grant;
    logic [3:0][3:0]    bank_taken;

    logic [3:0]         credit_seen;
    logic [3:0][2:0]    snoop_credits;
    logic [3:0]         snoop_sent;

    // launch registers by the banks
    logic [3:0][1:0]    launch_type;
    logic [3:0][4:0]    launch_id;
    logic [3:0][255:0]  launch_data;
    logic [3:0][3:0]    wide_select;
    logic [3:0][3:0]    snoop_select;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_seen <= '0;
        end else begin
            credit_seen <= rsp_snp_credit;
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_chan
        // requests for this partition, one per class
        for (genvar b = 0; b < 4; b++) begin : g_bank
            assign wide_request[c][b] = out_valid[b] && (out_chan[b] == 2'(c)) && (out_type[b] != TYPE_SNOOP);
            assign snoop_request[c][b] = out_valid[b] && (out_chan[b] == 2'(c)) && (out_type[b] == TYPE_SNOOP)
                                       && ((snoop_credits[c] != 3'd0) || !lnk_up[c]);
            assign bank_taken[b][c] = (wide_grant[c][b] && wide_request[c][b])
                                    || (snoop_grant[c][b] && snoop_request[c][b]);
        end

        rwc_top_rr_arb #(
            .N(4)
        ) u_wide_arb (
            .clk(clk),
            .rst_n(rst_n),
            .request(wide_request[c]),
            .advance(1'b1),
            .grant(wide_grant[c])
        );

        rwc_top_rr_arb #(
            .N(4)
        ) u_snoop_arb (
            .clk(clk),
            .rst_n(rst_n),
            .request(snoop_request[c]),
            .advance(1'b1),
            .grant(snoop_grant[c])
        );

        assign snoop_sent[c] = (|snoop_request[c]) && lnk_up[c];

        // Snoop credits start at zero and arrive as four pulses after reset.
        // A snoop that the partition drops while its link is down still comes
        // back as a credit, so the count never needs a reload.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                snoop_credits[c] <= '0;
            end else begin
                snoop_credits[c] <= snoop_credits[c] + 3'(credit_seen[c]) - 3'(snoop_sent[c]);
            end
        end

        // launch stage selects
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                wide_select[c] <= '0;
                snoop_select[c] <= '0;
            end else begin
                wide_select[c] <= wide_grant[c] & wide_request[c];
                snoop_select[c] <= snoop_grant[c] & snoop_request[c] & {4{lnk_up[c]}};
            end
        end

        // partition-side registers
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                rsp_valid[c] <= 1'b0;
                rsp_snp_valid[c] <= 1'b0;
            end else begin
                rsp_valid[c] <= |wide_select[c];
                rsp_snp_valid[c] <= |snoop_select[c];
            end
        end

        always_ff @(posedge clk) begin
            rsp_type[c] <= ({2{wide_select[c][0]}} & launch_type[0])
                         | ({2{wide_select[c][1]}} & launch_type[1])
                         | ({2{wide_select[c][2]}} & launch_type[2])
                         | ({2{wide_select[c][3]}} & launch_type[3]);
            rsp_id[c] <= ({5{wide_select[c][0]}} & launch_id[0])
                       | ({5{wide_select[c][1]}} & launch_id[1])
                       | ({5{wide_select[c][2]}} & launch_id[2])
                       | ({5{wide_select[c][3]}} & launch_id[3]);
            rsp_data[c] <= ({256{wide_select[c][0]}} & launch_data[0])
                         | ({256{wide_select[c][1]}} & launch_data[1])
                         | ({256{wide_select[c][2]}} & launch_data[2])
                         | ({256{wide_select[c][3]}} & launch_data[3]);
            rsp_snp_line[c] <= ({30{snoop_select[c][0]}} & launch_data[0][29:0])
                             | ({30{snoop_select[c][1]}} & launch_data[1][29:0])
                             | ({30{snoop_select[c][2]}} & launch_data[2][29:0])
                             | ({30{snoop_select[c][3]}} & launch_data[3][29:0]);
        end
    end

    // A bank head asks exactly one arbiter, so it has at most one grant.
    // Launch data follows the FIFO head every cycle, and only a selected
    // register is read on the far side, so no enable is needed.
    for (genvar b = 0; b < 4; b++) begin : g_launch
        assign out_ready[b] = |bank_taken[b];

        always_ff @(posedge clk) begin
            launch_type[b] <= out_type[b][1:0];
            launch_id[b] <= out_id[b];
            launch_data[b] <= out_data[b];
        end
    end

endmodule
