// Host caching agent on one channel: credits, requests, a shared-copy cache and snoop answers
module rwc_host #(
    parameter int CHANNEL = 0
) (
    input  logic         lnk_full,
    input  logic         lnk_half,
    output logic [255:0] rx_flit,
    output logic         rx_valid,
    output logic         rx_vc,
    input  logic [1:0]   rx_credit,
    input  logic [255:0] tx_flit,
    input  logic         tx_valid,
    input  logic         tx_vc,
    input  logic [2:0]   tx_type,
    input  logic [7:0]   tx_tag,
    output logic [1:0]   tx_credit,
    output logic         rate_half,
    input  logic         rate_now,
    input  logic         ready
);

    import rwc_tb_pkg::*;

    // outstanding requests by tag
    bit          busy [256];
    int          op_of [256];
    longint      line_of [256];
    int          id_of [256];
    real         sent_ns [256];
    bit          half0_seen [256];
    logic [255:0] half0_of [256];
    request_t    req_of [256];
    int          next_tag = 0;
    int          outstanding = 0;
    int          line_reads [longint];
    int          line_writes [longint];

    // write data still to send
    int          wdata_left = 0;
    int          wdata_id = 0;

    // snoop responses waiting for their turn
    logic [35:0] snoop_addr_q [$];
    int          snoop_due_q [$];

    // credits
    int          rx_cred [2];
    int          tx_avail [2];
    int          tx_grant_left [2];
    int          tx_return_q [2];

    bit          was_ready = 0;
    int          cycle_count = 0;

    initial begin
        for (int tag = 0; tag < 256; tag++) begin
            busy[tag] = 0;
            half0_seen[tag] = 0;
        end
        for (int c = 0; c < 2; c++) begin
            rx_cred[c] = 0;
            tx_avail[c] = 0;
            tx_grant_left[c] = 0;
            tx_return_q[c] = 0;
        end
        rx_flit = '0;
        rx_valid = 0;
        rx_vc = 0;
        tx_credit = 0;
        rate_half = 0;
    end

    // The host runs on the clock that the channel runs at. A rate switch is
    // followed by watching rate_now: edges of the old clock count until it
    // changes, edges of the new clock from then on.
    always @(posedge lnk_full) begin
        #100ps;
        if (rate_now !== 1'b1) begin
            host_cycle();
        end
    end

    always @(posedge lnk_half) begin
        #100ps;
        if (rate_now === 1'b1) begin
            host_cycle();
        end
    end

    function automatic void drive_idle();
        rx_flit = '0;
        rx_valid = 0;
        rx_vc = 0;
        tx_credit = 0;
    endfunction

    function automatic void free_tag(int tag);
        busy[tag] = 0;
        outstanding--;
        if (op_of[tag] == RX_READ) begin
            line_reads[line_of[tag]]--;
        end else begin
            line_writes[line_of[tag]]--;
        end
        if (req_of[tag].cmd > 0) begin
            cmd_done[req_of[tag].cmd] = 1;
        end
        answered[CHANNEL]++;
    endfunction

    // ready fell: every message, credit and copy is gone
    function automatic void drop_all();
        for (int tag = 0; tag < 256; tag++) begin
            if (busy[tag]) begin
                if (req_of[tag].cmd > 0) begin
                    cmd_done[req_of[tag].cmd] = 1;
                    cmd_cancelled[req_of[tag].cmd] = 1;
                end
                busy[tag] = 0;
            end
        end
        outstanding = 0;
        line_reads.delete();
        line_writes.delete();
        wdata_left = 0;
        snoop_addr_q.delete();
        snoop_due_q.delete();
        host_copy[CHANNEL].delete();
        for (int c = 0; c < 2; c++) begin
            rx_cred[c] = 0;
            tx_avail[c] = 0;
            tx_grant_left[c] = 0;
            tx_return_q[c] = 0;
        end
        ready_falls[CHANNEL]++;
    endfunction

    function automatic void receive();
        int vc;
        int kind;
        int tag;
        logic [255:0] flit;
        vc = int'(tx_vc);
        kind = int'(tx_type);
        tag = int'(tx_tag);
        flit = tx_flit;

        if (tx_avail[vc] <= 0) begin
            fail($sformatf("host %0d: block sent a flit of class %0d without a credit (type %0d tag %02h)",
                           CHANNEL, vc, kind, tag));
        end
        tx_avail[vc]--;
        tx_return_q[vc]++;
        tx_received[CHANNEL][vc]++;

        if (vc == 1) begin
            if (kind != TX_SNOOP) begin
                fail($sformatf("host %0d: type %0d on the narrow class", CHANNEL, kind));
                return;
            end
            if (tag != 0) begin
                fail($sformatf("host %0d: SNOOP with tag %02h", CHANNEL, tag));
            end
            host_copy[CHANNEL].delete(longint'(flit[51:22]));
            snoop_addr_q.push_back(flit[51:16]);
            snoop_due_q.push_back(cycle_count + snoop_delay[CHANNEL]);
            snoops_seen[CHANNEL]++;
            snoop_ns[CHANNEL][longint'(flit[51:22])] = now_ns();
            return;
        end

        if (kind == TX_SNOOP || kind > TX_SNOOP) begin
            fail($sformatf("host %0d: type %0d on the wide class", CHANNEL, kind));
            return;
        end
        if (!busy[tag]) begin
            fail($sformatf("host %0d: type %0d for tag %02h, which has no request outstanding", CHANNEL, kind, tag));
            return;
        end

        case (kind)
            TX_DATA0: begin
                if (op_of[tag] != RX_READ || half0_seen[tag]) begin
                    fail($sformatf("host %0d: unexpected DATA0 for tag %02h", CHANNEL, tag));
                    return;
                end
                half0_seen[tag] = 1;
                half0_of[tag] = flit;
                data_flits[CHANNEL]++;
            end
            TX_DATA1: begin
                ident_t ident;
                if (op_of[tag] != RX_READ || !half0_seen[tag]) begin
                    fail($sformatf("host %0d: DATA1 for tag %02h without its DATA0", CHANNEL, tag));
                    return;
                end
                data_flits[CHANNEL]++;
                data_ns[CHANNEL][line_of[tag]] = now_ns();
                ident = check_read(CHANNEL, line_of[tag], half0_of[tag], flit, req_of[tag], sent_ns[tag]);
                if (ident.valid) begin
                    host_copy[CHANNEL][line_of[tag]] = ident;
                end
                last_latency_ns[CHANNEL] = now_ns() - sent_ns[tag];
                free_tag(tag);
            end
            TX_WR_CMP: begin
                if (op_of[tag] != RX_WRITE) begin
                    fail($sformatf("host %0d: WR_CMP for the READ with tag %02h", CHANNEL, tag));
                    return;
                end
                if (flit != '0) begin
                    fail($sformatf("host %0d: WR_CMP flit is not 0", CHANNEL));
                end
                if (req_of[tag].expect_kind == EXPECT_ERROR) begin
                    fail($sformatf("host %0d: WR_CMP for write %06h of line %08h, expected ERR_CMP",
                                   CHANNEL, id_of[tag], line_of[tag]));
                end
                if (trace_host == 9) begin
                    $display("[%0.3f] host %0d: WR_CMP tag %02h write %06h line %08h", now_ns(), CHANNEL, tag,
                             id_of[tag], line_of[tag]);
                end
                note_write_done(CHANNEL, id_of[tag], 0);
                free_tag(tag);
            end
            TX_ERR_CMP: begin
                if (half0_seen[tag]) begin
                    fail($sformatf("host %0d: ERR_CMP for tag %02h after its DATA0", CHANNEL, tag));
                end
                if (flit != '0) begin
                    fail($sformatf("host %0d: ERR_CMP flit is not 0", CHANNEL));
                end
                if (op_of[tag] == RX_WRITE) begin
                    if (req_of[tag].expect_kind != EXPECT_ERROR && req_of[tag].expect_kind != EXPECT_LEGAL
                        && req_of[tag].expect_kind >= 0) begin
                        fail($sformatf("host %0d: ERR_CMP for write %06h of line %08h, expected WR_CMP",
                                       CHANNEL, id_of[tag], line_of[tag]));
                    end
                    note_write_done(CHANNEL, id_of[tag], 1);
                end else begin
                    if (!map_accepts_error(line_of[tag])) begin
                        fail($sformatf("host %0d: ERR_CMP for the read of line %08h on a mapped page",
                                       CHANNEL, line_of[tag]));
                    end
                    if (req_of[tag].expect_kind == EXPECT_INIT || req_of[tag].expect_kind == EXPECT_WRITE) begin
                        fail($sformatf("host %0d: ERR_CMP for the read of line %08h, expected data",
                                       CHANNEL, line_of[tag]));
                    end
                end
                free_tag(tag);
            end
            default: begin
            end
        endcase
    endfunction

    // next request from the queue or the generator; 0 when none
    function automatic bit next_request(output request_t req, output bit from_queue);
        longint line;
        from_queue = 0;
        req.op = 0;
        if (host_queue[CHANNEL].size() > 0) begin
            req = host_queue[CHANNEL][0];
            from_queue = 1;
            return 1;
        end
        if (gen_mode[CHANNEL] == 0 || gen_limit[CHANNEL] == 0) begin
            return 0;
        end
        req.cmd = 0;
        req.id = 0;
        req.expect_kind = -1;
        req.expect_value = 0;
        req.expect_word = 0;
        req.check_word = 0;
        req.op = RX_READ;
        case (gen_mode[CHANNEL])
            1: begin
                line = gen_base[CHANNEL] + longint'((gen_start[CHANNEL] + gen_count[CHANNEL]) % gen_span[CHANNEL]);
            end
            default: begin
                line = pool[urand(pool.size())];
                if (gen_mode[CHANNEL] == 3 && int'(urand(100)) < gen_write_pct[CHANNEL]) begin
                    req.op = RX_WRITE;
                end
            end
        endcase
        req.addr = {line[29:0], 6'b0};
        return 1;
    endfunction

    function automatic void send_flit(int vc, logic [255:0] flit);
        rx_valid = 1;
        rx_vc = vc[0];
        rx_flit = flit;
        rx_cred[vc]--;
        if (cycle_count == 0) begin
            first_cycle_sends[CHANNEL]++;
        end
    endfunction

    function automatic void send();
        request_t req;
        bit from_queue;
        longint line;
        int tag;
        logic [255:0] flit;

        // snoop answers go first, on their own class
        if (snoop_addr_q.size() > 0 && snoop_due_q[0] <= cycle_count && rx_cred[1] > 0) begin
            flit = '0;
            flit[3:0] = 4'(RX_SNOOP_RSP);
            flit[51:16] = snoop_addr_q.pop_front();
            void'(snoop_due_q.pop_front());
            snoop_rsp_ns[CHANNEL] = now_ns();
            send_flit(1, flit);
            return;
        end
        if (rx_cred[0] <= 0) begin
            return;
        end

        // the two data flits follow the WRITE header
        if (wdata_left > 0) begin
            send_flit(0, ident_half(write_ident(wdata_id), 2 - wdata_left));
            wdata_left--;
            return;
        end

        if (outstanding >= max_outstanding[CHANNEL]) begin
            return;
        end
        if (!next_request(req, from_queue)) begin
            return;
        end
        line = longint'(req.addr[35:6]);

        // A host keeps a WRITE apart from its own requests to the line,
        // unless it may write over its own open READ.
        if (req.op == RX_WRITE && ((line_reads.exists(line) && line_reads[line] > 0 && !write_over_read[CHANNEL])
                                   || (line_writes.exists(line) && line_writes[line] > 0))) begin
            return;
        end
        if (req.op == RX_READ && line_writes.exists(line) && line_writes[line] > 0) begin
            return;
        end

        tag = next_tag;
        for (int n = 0; n < 256 && busy[tag]; n++) begin
            tag = (tag + 1) % 256;
        end
        if (busy[tag]) begin
            return;
        end
        next_tag = (tag + 1) % 256;

        if (from_queue) begin
            void'(host_queue[CHANNEL].pop_front());
        end else begin
            gen_count[CHANNEL]++;
            if (gen_limit[CHANNEL] > 0) begin
                gen_limit[CHANNEL]--;
            end
        end

        if (req.op == RX_WRITE && req.id == 0) begin
            req.id = next_write_id;
            next_write_id++;
        end

        busy[tag] = 1;
        op_of[tag] = req.op;
        line_of[tag] = line;
        id_of[tag] = req.id;
        sent_ns[tag] = now_ns();
        half0_seen[tag] = 0;
        req_of[tag] = req;
        outstanding++;

        flit = '0;
        flit[3:0] = 4'(req.op);
        flit[15:8] = 8'(tag);
        flit[51:16] = req.addr;
        if (trace_host == 9) begin
            $display("[%0.3f] host %0d: sends op %0d tag %02h line %08h id %06h", now_ns(), CHANNEL, req.op, tag,
                     line, req.id);
        end
        if (req.op == RX_WRITE) begin
            if (line_reads.exists(line) && line_reads[line] > 0) begin
                own_read_writes[CHANNEL]++;
            end
            line_writes[line] = line_writes.exists(line) ? line_writes[line] + 1 : 1;
            host_copy[CHANNEL].delete(line);
            note_write_sent(line, req.id);
            wdata_left = 2;
            wdata_id = req.id;
        end else begin
            line_reads[line] = line_reads.exists(line) ? line_reads[line] + 1 : 1;
        end
        send_flit(0, flit);
    endfunction

    task automatic host_cycle();
        logic ready_now;
        bit quiet_window;
        bit flip;
        ready_now = ready;

        // An armed rate switch starts right after a cycle in which the host
        // sent a wide flit (1: any, 2: a WRITE header) and a wide credit.
        flip = rx_valid && !rx_vc && tx_credit[0] && ready_now === 1'b1;
        if (rate_flip_after[CHANNEL] == 2) begin
            flip = flip && rx_flit[3:0] == 4'(RX_WRITE) && wdata_left == 2;
        end
        if (rate_flip_after[CHANNEL] != 0 && flip) begin
            rate_req[CHANNEL] = !rate_req[CHANNEL];
            rate_flip_after[CHANNEL] = 0;
            rate_flips[CHANNEL]++;
        end
        drive_idle();
        rate_half = rate_req[CHANNEL];
        if (!judge) begin
            return;
        end

        // no flit and no credit while ready is low
        if (ready_now !== 1'b1) begin
            if (was_ready) begin
                drop_all();
            end
            was_ready = 0;
            if (tx_valid !== 1'b0) begin
                fail($sformatf("host %0d: tx_valid is %b while ready is low", CHANNEL, tx_valid));
            end
            if (rx_credit !== 2'b00) begin
                fail($sformatf("host %0d: rx_credit is %b while ready is low", CHANNEL, rx_credit));
            end
            if (noise[CHANNEL]) begin
                rx_valid = urand(2) != 0;
                rx_vc = urand(2) != 0;
                rx_flit = {8{32'(urand(32'hFFFF_FFFF))}};
                rx_flit[3:0] = 4'(RX_READ);
                tx_credit = 2'(urand(4));
            end
            host_pending[CHANNEL] = host_queue[CHANNEL].size();
            return;
        end
        if (!was_ready) begin
            was_ready = 1;
            cycle_count = 0;
            for (int c = 0; c < 2; c++) begin
                rx_cred[c] = 0;
                tx_avail[c] = 0;
                tx_grant_left[c] = tx_grant_max[CHANNEL][c];
                tx_return_q[c] = 0;
            end
            ready_rises[CHANNEL]++;
            ready_rise_ns[CHANNEL] = now_ns();
        end else begin
            cycle_count++;
        end
        link_cycles[CHANNEL]++;

        // requests left without an answer
        if ((cycle_count % 1024) == 1023) begin
            for (int tag = 0; tag < 256; tag++) begin
                if (busy[tag] && now_ns() - sent_ns[tag] > request_timeout_ns) begin
                    fail($sformatf("host %0d: request tag %02h (op %0d, line %08h) unanswered after %0.0f ns",
                                   CHANNEL, tag, op_of[tag], line_of[tag], now_ns() - sent_ns[tag]));
                end
            end
        end

        // what the block presents
        if (tx_valid === 1'b1) begin
            receive();
        end else if (tx_valid !== 1'b0) begin
            fail($sformatf("host %0d: tx_valid is unknown", CHANNEL));
        end
        for (int c = 0; c < 2; c++) begin
            if (rx_credit[c] === 1'b1) begin
                rx_cred[c]++;
                if (rx_cred[c] > LINK_CREDITS) begin
                    fail($sformatf("host %0d: block returned more than %0d credits of class %0d",
                                   CHANNEL, LINK_CREDITS, c));
                end
            end else if (rx_credit[c] !== 1'b0) begin
                fail($sformatf("host %0d: rx_credit is unknown", CHANNEL));
            end
        end

        // nothing at all goes out during a rate switch
        quiet_window = (rate_half !== rate_now);
        if (!quiet_window) begin
            for (int c = 0; c < 2; c++) begin
                if (tx_grant_left[c] > 0) begin
                    tx_credit[c] = 1;
                    tx_grant_left[c]--;
                    tx_avail[c]++;
                end else if (tx_return_q[c] > 0 && (tx_hold[CHANNEL] ? tx_release[CHANNEL][c] > 0
                                                                  : int'(urand(100)) < tx_return_pct[CHANNEL])) begin
                    tx_credit[c] = 1;
                    tx_return_q[c]--;
                    tx_avail[c]++;
                    if (tx_hold[CHANNEL]) begin
                        tx_release[CHANNEL][c]--;
                    end
                end
            end
            send();
        end

        if (trace_host == CHANNEL && now_ns() >= trace_from_ns && now_ns() <= trace_to_ns) begin
            $display("[%0.3f] host %0d: tx %b/%0d/%0d tag %02h  rx_credit %b  sent %b/%b %h  credits %0d/%0d  avail %0d/%0d out %0d",
                     now_ns(), CHANNEL, tx_valid, tx_vc, tx_type, tx_tag, rx_credit, rx_valid, rx_vc, rx_flit[15:0],
                     rx_cred[0], rx_cred[1], tx_avail[0], tx_avail[1], outstanding);
        end
        for (int c = 0; c < 2; c++) begin
            rx_credits[CHANNEL][c] = rx_cred[c];
            tx_balance[CHANNEL][c] = tx_avail[c];
        end
        host_pending[CHANNEL] = outstanding + host_queue[CHANNEL].size() + wdata_left + snoop_addr_q.size();
    endtask

endmodule
