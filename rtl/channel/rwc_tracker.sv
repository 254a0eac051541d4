// Transaction tracker of one channel, in the fab_clk domain. Host requests take an
// entry and join the list of their bank, and the four list heads issue in the order of
// the banks' slots for this channel, so banks go out of order while one line keeps its
// order. Each issue first reserves its slots in the tx wide FIFO and its skid, two for
// a READ and one for a WRITE, so rsp_* needs no back-pressure. After a link reset the
// tracker drops what it has not issued and waits for the answers to the rest, which it
// drops too.
module rwc_tracker #(
    parameter int ENTRIES = 16,
    parameter int TX_DEPTH = 16,
    localparam int IW = 5,
    localparam int TW = $clog2(TX_DEPTH) + 1
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              hold,
    input  logic              fab_ready,
    output logic              lnk_up,
    output logic              fab_up,
    output logic              run,

    input  logic              rxw_empty,
    input  logic [257:0]      rxw_data,
    output logic              rxw_pop,

    input  logic              rxn_empty,
    input  logic [29:0]       rxn_line,
    output logic              rxn_pop,

    output logic              txw_push,
    output logic [265:0]      txw_data,
    input  logic [TW-1:0]     txw_wptr,
    input  logic [TW-1:0]     txw_rptr,
    input  logic [TW-1:0]     txw_freed,

    input  logic              txn_full,
    output logic              txn_push,
    output logic [29:0]       txn_line,

    output logic              req_valid,
    output logic              req_op,
    output logic [29:0]       req_line,
    output logic [IW-1:0]     req_id,
    input  logic [3:0]        req_credit,
    input  logic [1:0]        req_slot_bank,

    output logic              req_snp_valid,
    output logic [29:0]       req_snp_line,
    input  logic [3:0]        req_snp_credit,

    input  logic              rsp_valid,
    input  logic [1:0]        rsp_type,
    input  logic [IW-1:0]     rsp_id,
    input  logic [255:0]      rsp_data,

    input  logic              rsp_snp_valid,
    input  logic [29:0]       rsp_snp_line,
    output logic              rsp_snp_credit,

    input  logic              wd_slot_avail,
    input  logic [1:0]        wd_slot_next,
    output logic              wd_slot_take,
    output logic              wd_fill_valid,
    output logic [1:0]        wd_fill_slot,
    output logic              wd_fill_half,
    output logic [3:0]        wd_release,
    input  logic              wd_pull,
    input  logic [IW-1:0]     wd_pull_id,
    output logic              wd_send_valid,
    output logic [1:0]        wd_send_slot,
    output logic [IW-1:0]     wd_send_id,
    output logic [29:0]       wd_send_line,
    input  logic              wd_done_valid,
    input  logic [IW-1:0]     wd_done_id
);

    localparam logic [1:0] RSP_DATA0 = 2'd0;
    localparam logic [1:0] RSP_ERR_CMP = 2'd3;

    // Entry state
    logic [ENTRIES-1:0] valid;
    logic [ENTRIES-1:0] issued;
    logic [ENTRIES-1:0] answered;
    logic [ENTRIES-1:0] wd_done;
    logic [ENTRIES-1:0] in_tx;
    logic [ENTRIES-1:0] ent_op;
    logic [ENTRIES-1:0][29:0] ent_line;
    logic [ENTRIES-1:0][7:0] ent_tag;
    logic [ENTRIES-1:0][1:0] ent_slot;
    logic [ENTRIES-1:0][TW-1:0] ent_end;
    logic [ENTRIES-1:0][IW-1:0] ent_next;

    // Link state and drain
    logic outstanding;
    logic [3:0] drain_count;
    logic top_ready;

    assign run = lnk_up & ~hold;
    assign outstanding = |(valid & issued);

    always_ff @(posedge clk) begin
        if (!rst_n || hold) begin
            lnk_up <= 1'b0;
            drain_count <= 4'd15;
        end else if (!lnk_up) begin
            if (outstanding) begin
                drain_count <= 4'd15;
            end else if (drain_count == 4'd0) begin
                lnk_up <= 1'b1;
            end else begin
                drain_count <= drain_count - 4'd1;
            end
        end
        top_ready <= rst_n & fab_ready;
        fab_up <= rst_n & ~hold & lnk_up & top_ready;
    end

    // Intake from the rx wide FIFO
    logic [1:0] in_kind;
    logic [29:0] in_line;
    logic [7:0] in_tag;
    logic [1:0] in_bank;
    logic head_read;
    logic head_write;
    logic head_data;
    logic free_avail;
    logic [IW-1:0] free_id;
    logic take_read;
    logic take_write;
    logic take_data;
    logic alloc;

    assign in_kind = rxw_data[257:256];
    assign in_line = rxw_data[51:22];
    assign in_tag = rxw_data[15:8];
    assign in_bank = in_line[1:0];

    assign head_read = run & ~rxw_empty & ~in_kind[1] & ~in_kind[0];
    assign head_write = run & ~rxw_empty & ~in_kind[1] & in_kind[0];
    assign head_data = run & ~rxw_empty & in_kind[1];

    assign take_read = head_read & free_avail;
    assign take_write = head_write & free_avail & wd_slot_avail;
    assign take_data = head_data;
    assign alloc = take_read | take_write;
    assign rxw_pop = take_read | take_write | take_data;

    // Free entry, chosen a cycle ahead. Both candidates are ready before the
    // allocation decision, which only picks one of them.
    logic [ENTRIES-1:0] free_now;
    logic [ENTRIES-1:0] free_after;
    logic [IW-1:0] lowest_now;
    logic [IW-1:0] lowest_after;

    assign free_now = ~valid;
    assign free_after = ~valid & ~({{(ENTRIES-1){1'b0}}, 1'b1} << free_id);

    always_comb begin
        lowest_now = '0;
        lowest_after = '0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (free_now[i]) begin
                lowest_now = IW'(i);
            end
            if (free_after[i]) begin
                lowest_after = IW'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_avail <= 1'b0;
            free_id <= '0;
        end else if (alloc) begin
            free_avail <= |free_after;
            free_id <= lowest_after;
        end else begin
            free_avail <= |free_now;
            free_id <= lowest_now;
        end
    end

    // WRITE data, the two wide flits after the header
    logic cur_valid;
    logic cur_half;
    logic [IW-1:0] cur_id;
    logic [1:0] cur_slot;
    logic [1:0] cur_bank;
    logic write_complete;

    always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
            cur_valid <= 1'b0;
        end else if (take_write) begin
            cur_valid <= 1'b1;
        end else if (take_data & cur_half) begin
            cur_valid <= 1'b0;
        end
        if (take_write) begin
            cur_half <= 1'b0;
            cur_id <= free_id;
            cur_slot <= wd_slot_next;
            cur_bank <= in_bank;
        end else if (take_data) begin
            cur_half <= 1'b1;
        end
    end

    assign wd_slot_take = take_write;
    assign wd_fill_valid = take_data & cur_valid;
    assign wd_fill_slot = cur_slot;
    assign wd_fill_half = cur_half;
    assign write_complete = take_data & cur_valid & cur_half;

    // Bank lists
    logic [3:0] req_credits_nz;
    logic [1:0] req_credits [4];
    logic [TW-1:0] tx_free;
    logic tx_one;
    logic tx_two;
    logic issue_ok;
    logic [3:0] list_empty;
    logic [IW-1:0] list_head [4];
    logic [IW-1:0] list_tail [4];
    logic [3:0] head_op;
    logic [IW-1:0] peek_next [4];
    logic [3:0] peek_op;
    logic [3:0] eligible;
    logic [1:0] slot_bank_q;
    logic last_grant;
    logic [1:0] last_bank;
    logic [1:0] search_bank;
    logic [1:0] grant_bank;
    logic grant_any;
    logic bypass;
    logic enq_valid;
    logic [IW-1:0] enq_id;
    logic [1:0] enq_bank;
    logic enq_op;
    logic link_valid;
    logic [IW-1:0] link_from;
    logic sel_valid;
    logic sel_op;
    logic [IW-1:0] sel_id;
    logic [3:0] deq;
    logic [3:0] enq;
    logic [3:0] single;

    assign tx_one = (tx_free != '0);
    assign tx_two = (tx_free[TW-1:1] != '0);
    assign issue_ok = run & top_ready;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            req_credits_nz[b] = (req_credits[b] != 2'd0);
            peek_next[b] = ent_next[list_head[b]];
            peek_op[b] = ent_op[peek_next[b]];
            eligible[b] = issue_ok & ~list_empty[b] & req_credits_nz[b] & (head_op[b] ? tx_one : tx_two);
        end
    end

    // Boundary register for the slot owner, and the last grant
    always_ff @(posedge clk) begin
        slot_bank_q <= req_slot_bank;
        last_grant <= grant_any;
        last_bank <= grant_bank;
    end

    // The search starts at the bank whose slot for this channel comes when
    // the request reaches it, and turns with the slots. A bank starts one
    // line per slot, so once that bank has its grant the next one goes first.
    assign search_bank = (last_grant && (last_bank == slot_bank_q)) ? 2'(slot_bank_q + 2'd1) : slot_bank_q;

    always_comb begin
        grant_bank = search_bank;
        for (int k = 3; k >= 0; k--) begin
            if (eligible[2'(search_bank + 2'(k))]) begin
                grant_bank = 2'(search_bank + 2'(k));
            end
        end
    end

    assign grant_any = |eligible;

    // A READ goes straight to req_* when its list is empty and nothing else issues
    assign bypass = take_read & issue_ok & ~grant_any & ~sel_valid & list_empty[in_bank] & req_credits_nz[in_bank] & tx_two;

    assign enq_valid = (take_read & ~bypass) | write_complete;
    assign enq_id = write_complete ? cur_id : free_id;
    assign enq_bank = write_complete ? cur_bank : in_bank;
    assign enq_op = write_complete;

    assign link_valid = enq_valid & ~list_empty[enq_bank] & ~(deq[enq_bank] & single[enq_bank]);
    assign link_from = list_tail[enq_bank];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            deq[b] = grant_any & (grant_bank == 2'(b));
            enq[b] = enq_valid & (enq_bank == 2'(b));
            single[b] = (list_head[b] == list_tail[b]);
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (!rst_n || !run) begin
                list_empty[b] <= 1'b1;
            end else if (list_empty[b] | (deq[b] & single[b])) begin
                list_empty[b] <= ~enq[b];
                if (enq[b]) begin
                    list_head[b] <= enq_id;
                    list_tail[b] <= enq_id;
                    head_op[b] <= enq_op;
                end
            end else begin
                if (deq[b]) begin
                    list_head[b] <= peek_next[b];
                    head_op[b] <= peek_op[b];
                end
                if (enq[b]) begin
                    list_tail[b] <= enq_id;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (link_valid & (link_from == IW'(i))) begin
                ent_next[i] <= enq_id;
            end
        end
    end

    // Issue. A list head takes one more cycle to read its line, the bypass none.
    logic issue_now;
    logic [1:0] issue_bank;
    logic issue_write;
    logic [29:0] sel_line;

    assign issue_now = grant_any | bypass;
    assign issue_bank = grant_any ? grant_bank : in_bank;
    assign issue_write = grant_any & head_op[grant_bank];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sel_valid <= 1'b0;
        end else begin
            sel_valid <= grant_any;
        end
        if (grant_any) begin
            sel_id <= list_head[grant_bank];
            sel_op <= head_op[grant_bank];
        end
    end

    assign sel_line = ent_line[sel_id];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
            req_op <= 1'b0;
            req_id <= '0;
        end else begin
            req_valid <= sel_valid | bypass;
            if (sel_valid) begin
                req_op <= sel_op;
                req_id <= sel_id;
            end else if (bypass) begin
                req_op <= 1'b0;
                req_id <= free_id;
            end
        end
        if (sel_valid) begin
            req_line <= sel_line;
        end else if (bypass) begin
            req_line <= in_line;
        end
    end

    // Request credits, two slots per bank
    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (!rst_n) begin
                req_credits[b] <= 2'd2;
            end else begin
                req_credits[b] <= req_credits[b] + 2'(req_credit[b]) - 2'(issue_now & (issue_bank == 2'(b)));
            end
        end
    end

    // Responses go into the tx wide path at once and are accounted a cycle later
    logic [7:0] rsp_tag;
    logic rsp_q_valid;
    logic [1:0] rsp_q_type;
    logic [IW-1:0] rsp_q_id;
    logic rsp_q_written;
    logic [29:0] rsp_q_line;
    logic rsp_q_read;
    logic err_release;
    logic [ENTRIES-1:0] rsp_data_hit;

    assign rsp_tag = ent_tag[rsp_id];

    assign txw_push = rsp_valid & run;
    assign txw_data = {rsp_type, rsp_tag, rsp_data};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_q_valid <= 1'b0;
        end else begin
            rsp_q_valid <= rsp_valid;
        end
        rsp_q_type <= rsp_type;
        rsp_q_id <= rsp_id;
        rsp_q_written <= txw_push;
        rsp_q_line <= ent_line[rsp_id];
    end

    assign rsp_q_read = ~ent_op[rsp_q_id];

    // An ERR_CMP answers a READ with one flit, so its second slot goes back
    assign err_release = rsp_q_valid & rsp_q_written & (rsp_q_type == RSP_ERR_CMP) & rsp_q_read;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_hit
        assign rsp_data_hit[i] = rsp_q_valid & rsp_q_written & ~rsp_q_type[1] & (rsp_q_id == IW'(i));
    end

    // Unreserved tx wide slots, with the late issue decision applied last
    logic [TW-1:0] tx_base;
    logic [TW-1:0] tx_sum;

    assign tx_base = tx_free + txw_freed + TW'(err_release);

    always_comb begin
        if (!issue_now) begin
            tx_sum = tx_base;
        end else if (issue_write) begin
            tx_sum = tx_base - TW'(1);
        end else begin
            tx_sum = tx_base - TW'(2);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
            tx_free <= TW'(TX_DEPTH);
        end else begin
            tx_free <= tx_sum;
        end
    end

    // Entry storage written at allocation, one clock gate per entry
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic write;
        logic gclk;
        logic op;
        logic [29:0] line;
        logic [7:0] tag;
        logic [1:0] slot;

        assign write = alloc & (free_id == IW'(i));

        rwc_clk_gate u_gate (
            .clk(clk),
            .en(write),
            .scan_en(scan_en),
            .gclk(gclk)
        );

        always_ff @(posedge gclk) begin
            op <= take_write;
            line <= in_line;
            tag <= in_tag;
            slot <= wd_slot_next;
        end

        assign ent_op[i] = op;
        assign ent_line[i] = line;
        assign ent_tag[i] = tag;
        assign ent_slot[i] = slot;
    end

    // Entry life from allocation to release. A READ with data keeps its entry until
    // the data has left the tx wide FIFO and the snoops held behind it have gone.
    logic [ENTRIES-1:0] release_entry;
    logic [ENTRIES-1:0] drop_entry;
    logic [ENTRIES-1:0] drained;
    logic [ENTRIES-1:0] snoop_held;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_life
        logic [TW-1:0] past_end;
        logic fresh;
        logic answer;
        logic finished;

        assign past_end = txw_rptr - ent_end[i];
        assign drained[i] = ~past_end[TW-1];
        assign fresh = alloc & (free_id == IW'(i));
        assign answer = rsp_q_valid & (rsp_q_id == IW'(i)) & (rsp_q_type != RSP_DATA0);
        assign drop_entry[i] = valid[i] & ~run & ~issued[i];
        assign finished = answered[i] & ~snoop_held[i] & (ent_op[i] ? wd_done[i] : (~in_tx[i] | drained[i] | ~run));
        assign release_entry[i] = drop_entry[i] | (valid[i] & finished);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid[i] <= 1'b0;
            end else if (fresh) begin
                valid[i] <= 1'b1;
            end else if (release_entry[i]) begin
                valid[i] <= 1'b0;
            end

            if (fresh) begin
                issued[i] <= bypass;
                answered[i] <= 1'b0;
                wd_done[i] <= 1'b0;
                in_tx[i] <= 1'b0;
            end else begin
                if (grant_any & (list_head[grant_bank] == IW'(i))) begin
                    issued[i] <= 1'b1;
                end
                if (answer) begin
                    answered[i] <= 1'b1;
                end
                if (wd_done_valid & (wd_done_id == IW'(i))) begin
                    wd_done[i] <= 1'b1;
                end
                if (rsp_data_hit[i]) begin
                    in_tx[i] <= 1'b1;
                end else if (answered[i] & drained[i]) begin
                    in_tx[i] <= 1'b0;
                end
            end

            if (rsp_data_hit[i]) begin
                ent_end[i] <= txw_wptr;
            end
        end
    end

    // A write-data slot goes back with its entry. The data thus stays until the
    // WRITE has completed and its beats have been taken, or until a drain drops it.
    always_comb begin
        wd_release = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (release_entry[i] & ent_op[i]) begin
                wd_release[ent_slot[i]] = 1'b1;
            end
        end
    end

    // WRITE data pulled by the top, registered at the port. The entry's slot and
    // line are read in the next cycle. Pulls are served during a drain too,
    // because the top's WRITE is still in flight.
    logic pull_q;
    logic [IW-1:0] pull_id_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pull_q <= 1'b0;
        end else begin
            pull_q <= wd_pull;
        end
        pull_id_q <= wd_pull_id;
    end

    // The pull's line read also gives the line of held snoops as they leave,
    // in every cycle without a pull.
    logic [$clog2(ENTRIES)-1:0] snoop_entry;
    logic [IW-1:0] line_id;

    assign line_id = pull_q ? pull_id_q : IW'(snoop_entry);

    assign wd_send_valid = pull_q;
    assign wd_send_slot = ent_slot[pull_id_q];
    assign wd_send_id = pull_id_q;
    assign wd_send_line = ent_line[line_id];

    // Snoops to the host
    logic [ENTRIES-1:0] busy_tx;

    // An entry whose data has just left frees in the same cycle, so a snoop
    // arriving then must not be counted on it
    assign busy_tx = (valid & in_tx & ~(answered & drained)) | rsp_data_hit;

    rwc_snoop_queue #(
        .ENTRIES(ENTRIES)
    ) u_snoop (
        .clk(clk),
        .rst_n(rst_n),
        .run(run),
        .rsp_snp_valid(rsp_snp_valid),
        .rsp_snp_line(rsp_snp_line),
        .rsp_snp_credit(rsp_snp_credit),
        .entry_line(ent_line),
        .entry_in_tx(busy_tx),
        .data_hit(rsp_data_hit),
        .data_line(rsp_q_line),
        .entry_held(snoop_held),
        .release_entry(snoop_entry),
        .release_stall(pull_q),
        .release_line(wd_send_line),
        .tx_full(txn_full),
        .tx_push(txn_push),
        .tx_line(txn_line)
    );

    // Snoop responses from the host, two slots per bank
    logic [1:0] snp_credits [4];
    logic [1:0] rsp_bank;
    logic snp_take;

    assign rsp_bank = rxn_line[1:0];
    assign snp_take = run & ~rxn_empty & (snp_credits[rsp_bank] != 2'd0);
    assign rxn_pop = snp_take;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (!rst_n) begin
                snp_credits[b] <= 2'd2;
            end else begin
                snp_credits[b] <= snp_credits[b] + 2'(req_snp_credit[b]) - 2'(snp_take & (rsp_bank == 2'(b)));
            end
        end
        if (!rst_n) begin
            req_snp_valid <= 1'b0;
        end else begin
            req_snp_valid <= snp_take;
        end
        if (snp_take) begin
            req_snp_line <= rxn_line;
        end
    end

endmodule
