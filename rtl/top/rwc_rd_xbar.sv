// Read-data crossbar from the four banks to the four partitions.
//
// Each partition takes at most one wide flit and one snoop per cycle. A bank
// shows each flit's header in the cycle the flit enters its output buffer,
// and the crossbar keeps a copy of the headers still waiting there. For
// every partition and class an arbiter picks among the banks whose oldest
// waiting header is for it, and the grant is registered before it goes back
// to the bank, which then pops that flit into its launch register. Wide
// flits go first to the bank that owns the partition in the banks' slot
// schedule, so a flit sent on that schedule never waits.
// The partition-side register selects from the four launch registers, so the
// data buses and the grants each cross the spine between two registers. A
// bank that sent DATA0 to a partition keeps that partition for its DATA1.
// A snoop needs one of the partition's four snoop credits. A snoop for a
// host whose link is down is popped and dropped here, because the bank
// already counts it as answered.
module rwc_rd_xbar (
    input  logic              clk,
    input  logic              rst_n,

    // bank headers as flits are buffered, and the buffer heads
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
    input  logic [3:0]        rsp_snp_credit,

    // slot owner for each partition's next grant
    output logic [3:0][1:0]   slot_bank
);

    localparam logic [2:0] TYPE_DATA0 = 3'd0;
    localparam logic [2:0] TYPE_SNOOP = 3'd4;

    // copies of the banks' buffered headers, oldest first
    logic [3:0][2:0]      copy_valid;
    logic [3:0][2:0][3:0] copy_turn;
    logic [3:0][2:0]      copy_snoop;
    logic [3:0][2:0][1:0] copy_type;
    logic [3:0][3:0]    head_turn;
    logic [3:0]         head_snoop;
    logic [3:0][1:0]    head_type;

    logic [3:0][3:0]    wide_request;
    logic [3:0][3:0]    snoop_request;
    logic [3:0][3:0]    round_grant;
    logic [3:0][3:0]    wide_grant;
    logic [3:0][3:0]    snoop_grant;
    logic [3:0][3:0]    wide_win;
    logic [3:0][3:0]    snoop_win;
    logic [3:0][3:0]    bank_taken;
    logic [3:0]         taken;
    logic [3:0][3:0]    line_hold;
    logic [3:0]         held;

    // slot count of the flits shown now, one cycle behind the banks' own
    logic [2:0]         shown_phase;

    // The banks' count when a request that a tracker grants as slot_bank
    // reaches it (two registers on) gets to L2: select and request registers,
    // spine register, bank queue, L0, L1 and L2 make seven cycles.
    localparam int SLOT_BANK_DELAY = 2;
    localparam int GRANT_TO_L2 = 7;
    logic [2:0]         grant_phase;

    logic [3:0]         credit_seen;
    logic [3:0][2:0]    snoop_credits;
    logic [3:0]         snoop_sent;

    // grants, then launch stage selects
    logic [3:0][3:0]    wide_grant_q;
    logic [3:0][3:0]    snoop_grant_q;
    logic [3:0][1:0]    type_grant_q;
    logic [3:0][3:0]    wide_select;
    logic [3:0][3:0]    snoop_select;
    logic [3:0][1:0]    type_select;

    // launch registers by the banks
    logic [3:0][4:0]    launch_id;
    logic [3:0][255:0]  launch_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_seen <= '0;
        end else begin
            credit_seen <= rsp_snp_credit;
        end
    end

    // owner of each partition's slot at that count
    assign grant_phase = shown_phase + 3'(1 + SLOT_BANK_DELAY + GRANT_TO_L2);

    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
            slot_bank[c] <= 2'(c) + grant_phase[2:1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shown_phase <= 3'd7;
        end else begin
            shown_phase <= shown_phase + 3'd1;
        end
    end

    // Header copies. A copy holds what the bank's output buffer holds, so
    // it drops its oldest header in the cycle the bank pops that flit. The
    // flit granted last cycle is then still the oldest copy, and the bank's
    // request is the next copy, or else the header shown now. Every select
    // here is a register, which keeps the copies off the arbitration.
    for (genvar b = 0; b < 4; b++) begin : g_copy
        always_comb begin
            if (out_ready[b] ? copy_valid[b][1] : copy_valid[b][0]) begin
                head_turn[b] = out_ready[b] ? copy_turn[b][1] : copy_turn[b][0];
                head_snoop[b] = out_ready[b] ? copy_snoop[b][1] : copy_snoop[b][0];
                head_type[b] = out_ready[b] ? copy_type[b][1] : copy_type[b][0];
            end else begin
                head_turn[b] = {4{out_valid[b]}} & (4'b0001 << out_chan[b]);
                head_snoop[b] = out_type[b] == TYPE_SNOOP;
                head_type[b] = out_type[b][1:0];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                copy_valid[b] <= '0;
            end else if (out_ready[b]) begin
                copy_valid[b] <= {1'b0, copy_valid[b][2:1]} | ({2'b00, out_valid[b]} << (copy_valid[b][2] ? 2 : (copy_valid[b][1] ? 1 : 0)));
            end else begin
                copy_valid[b] <= copy_valid[b] | ({2'b00, out_valid[b]} << (copy_valid[b][1] ? 2 : (copy_valid[b][0] ? 1 : 0)));
            end
        end

        for (genvar k = 0; k < 3; k++) begin : g_slot
            localparam int NEXT = (k < 2) ? k + 1 : k;
            logic shift;
            logic load;

            // a slot takes its neighbour's header on a pop, and the new one
            // when it is the first free slot after the pop
            if (k < 2) begin : g_shift
                assign shift = out_ready[b] && copy_valid[b][NEXT];
            end else begin : g_last
                assign shift = 1'b0;
            end

            if (k == 0) begin : g_first
                assign load = out_valid[b] && (out_ready[b] ? !copy_valid[b][1] : !copy_valid[b][0]);
            end else if (k == 1) begin : g_middle
                assign load = out_valid[b] && (out_ready[b] ? (copy_valid[b][1] && !copy_valid[b][2])
                                                            : (copy_valid[b][0] && !copy_valid[b][1]));
            end else begin : g_top
                assign load = out_valid[b] && !out_ready[b] && copy_valid[b][1];
            end

            always_ff @(posedge clk) begin
                if (shift) begin
                    copy_turn[b][k] <= copy_turn[b][NEXT];
                    copy_snoop[b][k] <= copy_snoop[b][NEXT];
                    copy_type[b][k] <= copy_type[b][NEXT];
                end else if (load) begin
                    copy_turn[b][k] <= 4'b0001 << out_chan[b];
                    copy_snoop[b][k] <= out_type[b] == TYPE_SNOOP;
                    copy_type[b][k] <= out_type[b][1:0];
                end
            end
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_chan
        // requests for this partition, one per class
        for (genvar b = 0; b < 4; b++) begin : g_bank
            assign wide_request[c][b] = head_turn[b][c] && !head_snoop[b];
            assign snoop_request[c][b] = head_turn[b][c] && head_snoop[b]
                                       && ((snoop_credits[c] != 3'd0) || !lnk_up[c]);
            assign bank_taken[b][c] = wide_win[c][b] || snoop_win[c][b];
        end

        assign held[c] = (line_hold[c] & wide_request[c]) != 4'b0000;

        // the owner of partition c in slot s is bank c + s
        logic [1:0] owner;
        logic [3:0] upper;

        assign owner = 2'(c) + shown_phase[2:1];
        assign upper = wide_request[c] & (4'b1111 << owner);
        assign round_grant[c] = (upper != '0) ? (upper & (~upper + 1'b1))
                                              : (wide_request[c] & (~wide_request[c] + 1'b1));

        assign wide_grant[c] = held[c] ? line_hold[c] : round_grant[c];
        assign wide_win[c] = wide_grant[c] & wide_request[c];

        rwc_top_rr_arb #(
            .N(4)
        ) u_snoop_arb (
            .clk(clk),
            .rst_n(rst_n),
            .request(snoop_request[c]),
            .advance(1'b1),
            .grant(snoop_grant[c])
        );

        assign snoop_win[c] = snoop_grant[c] & snoop_request[c];
        assign snoop_sent[c] = (|snoop_request[c]) && lnk_up[c];

        // a DATA0 holds its partition for the DATA1 behind it
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                line_hold[c] <= '0;
            end else begin
                for (int b = 0; b < 4; b++) begin
                    line_hold[c][b] <= wide_win[c][b] && (head_type[b] == TYPE_DATA0[1:0]);
                end
            end
        end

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

        // grant, then launch stage selects
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                wide_grant_q[c] <= '0;
                snoop_grant_q[c] <= '0;
                wide_select[c] <= '0;
                snoop_select[c] <= '0;
            end else begin
                wide_grant_q[c] <= wide_win[c];
                snoop_grant_q[c] <= snoop_win[c] & {4{lnk_up[c]}};
                wide_select[c] <= wide_grant_q[c];
                snoop_select[c] <= snoop_grant_q[c];
            end
        end

        always_ff @(posedge clk) begin
            type_grant_q[c] <= ({2{wide_win[c][0]}} & head_type[0])
                             | ({2{wide_win[c][1]}} & head_type[1])
                             | ({2{wide_win[c][2]}} & head_type[2])
                             | ({2{wide_win[c][3]}} & head_type[3]);
            type_select[c] <= type_grant_q[c];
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
            rsp_type[c] <= type_select[c];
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

    // A bank's oldest header asks exactly one arbiter, so it has at most one
    // grant. The registered grant pops the bank's buffer head, which the
    // launch register takes in the same cycle. Launch data follows the head
    // every cycle, and only a selected register is read on the far side, so
    // no enable is needed.
    for (genvar b = 0; b < 4; b++) begin : g_launch
        assign taken[b] = |bank_taken[b];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                out_ready[b] <= 1'b0;
            end else begin
                out_ready[b] <= taken[b];
            end
        end

        always_ff @(posedge clk) begin
            launch_id[b] <= out_id[b];
            launch_data[b] <= out_data[b];
        end
    end

endmodule
