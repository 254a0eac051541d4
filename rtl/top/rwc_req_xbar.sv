// Request crossbar from the four partitions to the four banks.
//
// Each partition's requests and snoop responses are registered in the spine
// next to it and then written into a small queue at every bank, two request
// slots and two snoop-response slots per partition and bank, which the
// partition's credits guard. Each bank takes one request per cycle, round-robin
// over the four partitions and the configuration decoder's INVAL, and one snoop
// response per cycle. A READ that meets its channel's slot at the bank goes
// ahead of the round-robin, which is passed over at most twice running (slot
// precedence, below). A freed slot returns its credit through a register at
// each end.
module rwc_req_xbar (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // partitions
    input  logic [3:0]       ch_req_valid,
    input  logic [3:0]       ch_req_op,
    input  logic [3:0][29:0] ch_req_line,
    input  logic [3:0][4:0]  ch_req_id,
    output logic [3:0][3:0]  ch_req_credit,
    input  logic [3:0]       ch_snp_valid,
    input  logic [3:0][29:0] ch_snp_line,
    output logic [3:0][3:0]  ch_snp_credit,

    // invalidations from the configuration decoder
    input  logic [3:0]       inval_valid,
    input  logic [23:0]      inval_page,
    input  logic [3:0][3:0]  inval_index,
    output logic [3:0]       inval_ready,

    // banks
    output logic [3:0]       req_valid,
    input  logic [3:0]       req_ready,
    output logic [3:0][1:0]  req_op,
    output logic [3:0][1:0]  req_chan,
    output logic [3:0][4:0]  req_id,
    output logic [3:0][29:0] req_line,
    output logic [3:0]       snp_rsp_valid,
    output logic [3:0][1:0]  snp_rsp_chan,
    output logic [3:0][29:0] snp_rsp_line
);

    localparam logic [1:0] OP_INVAL = 2'd2;

    // spine registers by the partitions
    logic [3:0]             spine_req_valid;
    logic [3:0]             spine_req_op;
    logic [3:0][29:0]       spine_req_line;
    logic [3:0][4:0]        spine_req_id;
    logic [3:0]             spine_snp_valid;
    logic [3:0][29:0]       spine_snp_line;

    // queues by the banks, indexed [bank][channel]
    logic [3:0][3:0]        req_head_valid;
    logic [3:0][3:0][33:0]  req_head;
    logic [3:0][3:0][33:0]  req_pick;
    logic [3:0][3:0]        req_pop;
    logic [3:0][3:0]        snp_head_valid;
    logic [3:0][3:0][27:0]  snp_head;
    logic [3:0][3:0][27:0]  snp_pick;
    logic [3:0][3:0]        snp_pop;

    logic [3:0][4:0]        req_grant;
    logic [3:0][3:0]        snp_grant;

    logic [3:0][3:0]        req_freed;
    logic [3:0][3:0]        snp_freed;

    // Slot precedence. A READ granted here is in L1 two cycles later and in
    // L2 three, and issues without queueing only if one of them is the first
    // cycle of its channel's slot at the bank (rwc_bank_resp). A slot owner
    // that lost that cycle to the round-robin would hold every later line of
    // its channel at the bank a round late, so its READ goes first. The
    // round-robin's choice is passed over at most SLOT_PASSES times running
    // and then granted, so INVALs and other requests are never starved by a
    // bank full of slot owners' READs. The slot count runs as the banks'
    // from reset.
    localparam int SLOT_PASSES = 2;
    logic [2:0]             slot_count;
    logic [3:0][3:0]        slot_turn;
    logic [3:0][1:0]        slot_passed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spine_req_valid <= '0;
            spine_snp_valid <= '0;
        end else begin
            spine_req_valid <= ch_req_valid;
            spine_snp_valid <= ch_snp_valid;
        end
    end

    // the banks' slot count, and each bank's slot channel for the count
    // after it, one-hot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_count <= 3'd0;
            for (int b = 0; b < 4; b++) begin
                slot_turn[b] <= 4'b0001 << 2'(2'(b) - 2'd1);
            end
        end else begin
            slot_count <= slot_count + 3'd1;
            for (int b = 0; b < 4; b++) begin
                slot_turn[b] <= 4'b0001 << slot_chan(2'(b), slot_count + 3'd1);
            end
        end
    end

    function automatic logic [1:0] slot_chan(input logic [1:0] bank, input logic [2:0] count);
        slot_chan = bank - (count[2:1] + 2'd1 + 2'(count[0]));
    endfunction

    always_ff @(posedge clk) begin
        spine_req_op <= ch_req_op;
        spine_req_line <= ch_req_line;
        spine_req_id <= ch_req_id;
        spine_snp_line <= ch_snp_line;
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [4:0]  request;
        logic [4:0]  rr_grant;
        logic [3:0]  head_read;
        logic [3:0]  slot_read;
        logic        slot_first;
        logic        slot_over;
        logic        req_fire;
        logic [33:0] req_picked;
        logic [27:0] snp_picked;

        for (genvar c = 0; c < 4; c++) begin : g_chan
            rwc_top_fifo #(
                .WIDTH(34),
                .DEPTH(2)
            ) u_req_queue (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .push(spine_req_valid[c] && (spine_req_line[c][1:0] == 2'(b))),
                .push_data({spine_req_op[c], spine_req_id[c], spine_req_line[c][29:2]}),
                .pop(req_pop[b][c]),
                .head_valid(req_head_valid[b][c]),
                .head_data(req_head[b][c])
            );

            rwc_top_fifo #(
                .WIDTH(28),
                .DEPTH(2)
            ) u_snp_queue (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .push(spine_snp_valid[c] && (spine_snp_line[c][1:0] == 2'(b))),
                .push_data(spine_snp_line[c][29:2]),
                .pop(snp_pop[b][c]),
                .head_valid(snp_head_valid[b][c]),
                .head_data(snp_head[b][c])
            );

            assign req_pick[b][c] = {34{req_grant[b][c]}} & req_head[b][c];
            assign head_read[c] = req_head_valid[b][c] && !req_head[b][c][33];
            assign snp_pick[b][c] = {28{snp_grant[b][c]}} & snp_head[b][c];

            // credit return, registered by the bank and again by the partition
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    req_freed[b][c] <= 1'b0;
                    snp_freed[b][c] <= 1'b0;
                    ch_req_credit[c][b] <= 1'b0;
                    ch_snp_credit[c][b] <= 1'b0;
                end else begin
                    req_freed[b][c] <= req_pop[b][c];
                    snp_freed[b][c] <= snp_pop[b][c];
                    ch_req_credit[c][b] <= req_freed[b][c];
                    ch_snp_credit[c][b] <= snp_freed[b][c];
                end
            end
        end

        // requests: channels 0 to 3, then INVAL
        assign request = {inval_valid[b], req_head_valid[b]};
        assign req_fire = req_valid[b] && req_ready[b];

        // the slot channel's READ, unless the round-robin's choice was
        // passed over already
        assign slot_read = slot_turn[b] & head_read;
        assign slot_first = (slot_read != 4'b0000) && (slot_passed[b] < SLOT_PASSES);
        assign slot_over = slot_first && (rr_grant[3:0] != slot_read);

        rwc_top_rr_arb #(
            .N(5)
        ) u_req_arb (
            .clk(clk),
            .rst_n(rst_n),
            .request(request),
            .advance(req_fire && !slot_over),
            .grant(rr_grant)
        );

        assign req_grant[b] = slot_first ? {1'b0, slot_read} : rr_grant;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_passed[b] <= '0;
            end else if (req_fire) begin
                slot_passed[b] <= slot_over ? slot_passed[b] + 2'd1 : 2'd0;
            end
        end

        assign req_valid[b] = |request;
        assign req_pop[b] = req_grant[b][3:0] & {4{req_ready[b]}};
        assign inval_ready[b] = req_grant[b][4] && req_ready[b];

        assign req_picked = req_pick[b][0] | req_pick[b][1] | req_pick[b][2] | req_pick[b][3];
        assign req_op[b] = req_grant[b][4] ? OP_INVAL : {1'b0, req_picked[33]};
        assign req_chan[b] = {req_grant[b][3] | req_grant[b][2], req_grant[b][3] | req_grant[b][1]};
        assign req_id[b] = req_picked[32:28];
        assign req_line[b] = req_grant[b][4] ? {inval_page, inval_index[b], 2'(b)} : {req_picked[27:0], 2'(b)};

        // snoop responses, always taken
        rwc_top_rr_arb #(
            .N(4)
        ) u_snp_arb (
            .clk(clk),
            .rst_n(rst_n),
            .request(snp_head_valid[b]),
            .advance(1'b1),
            .grant(snp_grant[b])
        );

        assign snp_pop[b] = snp_grant[b] & snp_head_valid[b];
        assign snp_picked = snp_pick[b][0] | snp_pick[b][1] | snp_pick[b][2] | snp_pick[b][3];
        assign snp_rsp_valid[b] = |snp_head_valid[b];
        assign snp_rsp_chan[b] = {snp_grant[b][3] | snp_grant[b][2], snp_grant[b][3] | snp_grant[b][1]};
        assign snp_rsp_line[b] = {snp_picked, 2'(b)};
    end

endmodule
