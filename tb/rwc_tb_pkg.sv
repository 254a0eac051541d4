// Testbench package: message codes, data patterns, shared queues and the scoreboard
package rwc_tb_pkg;

    // host link opcodes and response types
    localparam int RX_READ = 1;
    localparam int RX_WRITE = 2;
    localparam int RX_SNOOP_RSP = 3;
    localparam int TX_DATA0 = 0;
    localparam int TX_DATA1 = 1;
    localparam int TX_WR_CMP = 2;
    localparam int TX_ERR_CMP = 3;
    localparam int TX_SNOOP = 4;

    // fabric port opcodes and types
    localparam int FO_GET = 1;
    localparam int FO_PUT = 2;
    localparam int FO_CFG_RSP = 3;
    localparam int FI_DATA0 = 0;
    localparam int FI_DATA1 = 1;
    localparam int FI_PUT_ACK = 2;
    localparam int FI_CFG = 3;

    // configuration operations
    localparam int CFG_MAP = 1;
    localparam int CFG_UNMAP = 2;
    localparam int CFG_READ_MAP = 3;
    localparam int CFG_READ_ERRORS = 4;
    localparam int CFG_INJECT = 5;

    // credits granted by the block after ready rises
    localparam int LINK_CREDITS = 8;
    localparam int FABRIC_CREDITS = 4;

    // snoop slots of a partition, which are also the top's snoop credits for it
    localparam int SNOOP_SLOTS = 4;

    // expected outcome of a request
    localparam int EXPECT_INIT = 0;
    localparam int EXPECT_WRITE = 1;
    localparam int EXPECT_ERROR = 2;
    localparam int EXPECT_LEGAL = 3;

    // what a line holds: the initial pattern of a remote line or the data of one write
    typedef struct {
        bit valid;
        bit written;
        longint rline;
        int id;
    } ident_t;

    typedef struct {
        int op;
        logic [35:0] addr;
        int id;
        int expect_kind;
        longint expect_value;
        logic [31:0] expect_word;
        bit check_word;
        int cmd;
    } request_t;

    typedef struct {
        int op;
        logic [47:0] field;
        logic [35:0] rpage;
        int expect_status;
        logic [31:0] expect_data;
        logic [31:0] data_mask;
        int cmd;
    } config_t;

    // run control
    int errors = 0;
    int max_errors = 1;
    bit judge = 0;
    bit quiet = 0;
    int trace_host = -1;
    real trace_from_ns = 0.0;
    real trace_to_ns = 0.0;

    // random numbers of our own, so a run repeats whatever the simulator seeds
    longint unsigned rng_state = 64'h2545F4914F6CDD1D;

    // request queues and generators per host
    request_t host_queue [4][$];
    int gen_mode [4];
    longint gen_base [4];
    int gen_span [4];
    int gen_start [4];
    int gen_count [4];
    int gen_limit [4];
    int gen_write_pct [4];
    bit write_over_read [4];
    int max_outstanding [4];
    longint pool [$];
    int next_write_id = 24'h100000;

    // host settings
    int tx_grant_max [4][2];
    bit tx_hold [4];
    int tx_release [4][2];
    int tx_return_pct [4];
    int snoop_delay [4];
    bit noise [4];
    bit rate_req [4];
    int rate_flip_after [4];
    int rate_flips [4];

    // host status, written by the host models
    int host_pending [4];
    int data_flits [4];
    int own_read_writes [4];
    int link_cycles [4];
    int tx_received [4][2];
    int rx_credits [4][2];
    int tx_balance [4][2];
    int snoops_seen [4];
    real last_latency_ns [4];
    int answered [4];
    int ready_falls [4];
    int ready_rises [4];
    real ready_rise_ns [4];
    int first_cycle_sends [4];

    // when each host last saw a line's SNOOP and DATA1, and sent a SNOOP_RSP
    real snoop_ns [4][longint];
    real data_ns [4][longint];
    real snoop_rsp_ns [4];

    // host copies of window lines
    ident_t host_copy [4][longint];
    bit suspect [longint];

    // router settings and status
    int get_delay_min = 4;
    int get_delay_max = 24;
    int ack_delay_min = 2;
    int ack_delay_max = 20;
    longint slow_ack_rline = -1;
    int slow_ack_cycles = 300;
    // A late GET answer reads the remote line as it is then, so a PUT that
    // the router took in the meantime is seen.
    bit get_late = 0;
    int router_pending = 0;
    int gets_seen = 0;
    real get_done_ns [int];
    int puts_seen = 0;
    int rtr_credits [2];
    int rtr_ready_rises = 0;
    bit rtr_hold = 0;
    int rtr_release [2];
    int data1_gap_max = 0;
    int rtr_out_received [2];
    int rtr_out_balance [2];
    real request_timeout_ns = 6000.0;
    config_t cfg_queue [$];
    logic [31:0] cfg_last_data;
    int cfg_last_status;

    // command handles
    int cmd_next = 1;
    bit cmd_done [int];
    bit cmd_cancelled [int];

    // remote memory: data id of the last PUT per remote line (absent: initial pattern)
    int rmem [longint];
    int put_count [longint];
    int put_index [int];
    longint put_rline [int];
    int done_index [longint];
    real done_time [longint];
    int done_id [longint];
    int done_list [longint][$];
    real write_done_ns [int];

    // completion times at two channels' pins can differ from the bank's
    // order by the depth of a tx FIFO at half rate, so order checks allow this
    localparam real ORDER_MARGIN_NS = 64.0;

    // writes issued by hosts
    longint write_line [int];
    bit write_acked [int];
    real write_ack_ns [int];
    bit write_refused [int];
    bit write_put [int];
    logic [36:0] write_map0 [int];
    logic [36:0] write_map1 [int];

    // translation as the bench knows it: valid bit over the remote page
    logic [36:0] map_cur [int];
    logic [36:0] map_old [int];
    bit map_busy [int];
    bit rpage_ever [longint];

    // every variable above starts known, whatever the simulator fills in
    function automatic void clear_state();
        for (int h = 0; h < 4; h++) begin
            host_queue[h].delete();
            gen_mode[h] = 0;
            gen_base[h] = 0;
            gen_span[h] = 1;
            gen_start[h] = 0;
            gen_count[h] = 0;
            gen_limit[h] = -1;
            gen_write_pct[h] = 0;
            write_over_read[h] = 0;
            max_outstanding[h] = 48;
            tx_hold[h] = 0;
            tx_return_pct[h] = 100;
            snoop_delay[h] = 0;
            noise[h] = 0;
            rate_req[h] = 0;
            rate_flip_after[h] = 0;
            rate_flips[h] = 0;
            host_pending[h] = 0;
            data_flits[h] = 0;
            own_read_writes[h] = 0;
            link_cycles[h] = 0;
            snoops_seen[h] = 0;
            last_latency_ns[h] = 0.0;
            answered[h] = 0;
            ready_falls[h] = 0;
            ready_rises[h] = 0;
            ready_rise_ns[h] = 0.0;
            first_cycle_sends[h] = 0;
            host_copy[h].delete();
            snoop_ns[h].delete();
            data_ns[h].delete();
            snoop_rsp_ns[h] = 0.0;
            for (int c = 0; c < 2; c++) begin
                tx_grant_max[h][c] = 31;
                tx_release[h][c] = 0;
                tx_received[h][c] = 0;
                rx_credits[h][c] = 0;
                tx_balance[h][c] = 0;
            end
        end
        for (int c = 0; c < 2; c++) begin
            rtr_credits[c] = 0;
            rtr_release[c] = 0;
            rtr_out_received[c] = 0;
            rtr_out_balance[c] = 0;
        end
        cfg_last_data = 0;
        cfg_last_status = 0;
    endfunction

    // failure reporting
    function automatic real now_ns();
        return $realtime / 1ns;
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("ERROR at %0.3f ns: %s", now_ns(), message);
        if (errors >= max_errors) begin
            $display("BENCH FAIL (%0d errors)", errors);
            $finish;
        end
    endfunction

    function automatic void note(string message);
        if (!quiet) begin
            $display("[%0.3f ns] %s", now_ns(), message);
        end
    endfunction

    function automatic void seed(longint unsigned value);
        rng_state = value ^ 64'h9E3779B97F4A7C15;
        if (rng_state == 0) begin
            rng_state = 1;
        end
    endfunction

    function automatic int unsigned urand(int unsigned range);
        longint unsigned x;
        x = rng_state;
        x = x ^ (x << 13);
        x = x ^ (x >> 7);
        x = x ^ (x << 17);
        rng_state = x;
        if (range == 0) begin
            return 0;
        end
        return int'((x >> 16) % longint'(range));
    endfunction

    function automatic int new_cmd();
        int handle;
        handle = cmd_next;
        cmd_next++;
        cmd_done[handle] = 0;
        return handle;
    endfunction

    // data patterns, shared with the reference model
    function automatic logic [31:0] init_word(longint unsigned rline, int half, int word);
        longint unsigned x;
        x = rline * 64'h9E3779B97F4A7C15 + longint'(half * 8 + word + 1) * 64'hBF58476D1CE4E5B9;
        x = x ^ (x >> 31);
        return {1'b0, x[30:0]};
    endfunction

    function automatic logic [31:0] write_word(int id, int half, int word);
        longint unsigned x;
        logic [23:0] id_bits;
        logic [3:0] half_bits;
        if (word == 0) begin
            id_bits = id[23:0];
            half_bits = half[3:0];
            return {4'hB, half_bits, id_bits};
        end
        x = longint'(id) * 64'h94D049BB133111EB + longint'(half * 8 + word) * 64'h9E3779B97F4A7C15;
        x = x ^ (x >> 29);
        return x[31:0];
    endfunction

    function automatic logic [255:0] ident_half(ident_t ident, int half);
        logic [255:0] flit;
        for (int w = 0; w < 8; w++) begin
            if (ident.written) begin
                flit[32*w +: 32] = write_word(ident.id, half, w);
            end else begin
                flit[32*w +: 32] = init_word(ident.rline, half, w);
            end
        end
        return flit;
    endfunction

    function automatic ident_t init_ident(longint rline);
        ident_t ident;
        ident.valid = 1;
        ident.written = 0;
        ident.rline = rline;
        ident.id = 0;
        return ident;
    endfunction

    function automatic ident_t write_ident(int id);
        ident_t ident;
        ident.valid = 1;
        ident.written = 1;
        ident.rline = put_rline.exists(id) ? put_rline[id] : -1;
        ident.id = id;
        return ident;
    endfunction

    function automatic string ident_text(ident_t ident);
        if (!ident.valid) begin
            return "nothing";
        end
        if (ident.written) begin
            return $sformatf("write %06h", ident.id);
        end
        return $sformatf("initial data of remote line %011h", ident.rline);
    endfunction

    // version of a line: position of its data in the remote line's PUT order
    function automatic int ident_index(ident_t ident);
        if (!ident.written) begin
            return 0;
        end
        return put_index.exists(ident.id) ? put_index[ident.id] : 0;
    endfunction

    // addresses
    function automatic int page_of(longint line);
        return int'(line >> 6);
    endfunction

    function automatic longint rline_of(logic [35:0] rpage, longint line);
        return (longint'(rpage) << 6) | (line & 63);
    endfunction

    // translation as the bench knows it
    function automatic logic [36:0] map_get(int page);
        return map_cur.exists(page) ? map_cur[page] : 37'b0;
    endfunction

    function automatic void map_begin(int page, bit valid, logic [35:0] rpage);
        map_old[page] = map_get(page);
        map_cur[page] = {valid, rpage};
        map_busy[page] = 1;
        if (valid) begin
            rpage_ever[longint'(rpage)] = 1;
        end
    endfunction

    // after the CFG_RSP of a change no host holds a line of the old mapping
    function automatic void map_end(int page);
        logic [36:0] entry;
        entry = map_get(page);
        map_busy[page] = 0;
        for (int h = 0; h < 4; h++) begin
            foreach (host_copy[h][line]) begin
                if (page_of(line) == page && !suspect.exists(line)) begin
                    if (!entry[36] || (host_copy[h][line].rline >> 6) != longint'(entry[35:0])) begin
                        fail($sformatf("host %0d still holds line %08h (%s) after the configuration response for page %06h",
                                       h, line, ident_text(host_copy[h][line]), page));
                    end
                end
            end
        end
    endfunction

    function automatic void map_clear_all();
        map_cur.delete();
        map_old.delete();
        map_busy.delete();
    endfunction

    function automatic bit map_accepts_rline(longint line, longint rline);
        int page;
        logic [36:0] entry;
        page = page_of(line);
        entry = map_get(page);
        if (entry[36] && rline_of(entry[35:0], line) == rline) begin
            return 1;
        end
        if (map_busy.exists(page) && map_busy[page]) begin
            entry = map_old[page];
            if (entry[36] && rline_of(entry[35:0], line) == rline) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic bit map_accepts_error(longint line);
        int page;
        logic [36:0] entry;
        page = page_of(line);
        entry = map_get(page);
        if (!entry[36]) begin
            return 1;
        end
        if (map_busy.exists(page) && map_busy[page] && !map_old[page][36]) begin
            return 1;
        end
        return 0;
    endfunction

    // identify the data of a line returned for a read of window line `line`
    function automatic ident_t decode_line(longint line, logic [255:0] half0, logic [255:0] half1);
        ident_t ident;
        logic [36:0] entry;
        int page;
        ident.valid = 0;
        ident.written = 0;
        ident.rline = -1;
        ident.id = 0;
        if (half0[31:28] == 4'hB) begin
            int id;
            id = int'(half0[23:0]);
            ident = write_ident(id);
            if (half0 != ident_half(ident, 0) || half1 != ident_half(ident, 1)) begin
                ident.valid = 0;
            end
            return ident;
        end
        page = page_of(line);
        for (int which = 0; which < 2; which++) begin
            if (which == 0) begin
                entry = map_get(page);
            end else begin
                entry = map_old.exists(page) ? map_old[page] : 37'b0;
            end
            if (entry[36]) begin
                ident_t candidate;
                candidate = init_ident(rline_of(entry[35:0], line));
                if (half0 == ident_half(candidate, 0) && half1 == ident_half(candidate, 1)) begin
                    return candidate;
                end
            end
        end
        return ident;
    endfunction

    // a host received a whole line for its READ
    function automatic ident_t check_read(int host, longint line, logic [255:0] half0, logic [255:0] half1,
                                          request_t req, real sent_ns);
        ident_t ident;
        real data_done_ns;
        ident = decode_line(line, half0, half1);
        if (!ident.valid) begin
            fail($sformatf("host %0d read line %08h: data matches no write and no mapped remote line (%h...)",
                           host, line, half0[63:0]));
            return ident;
        end
        if (ident.written && !write_put.exists(ident.id)) begin
            fail($sformatf("host %0d read line %08h: %s was never written to the remote memory",
                           host, line, ident_text(ident)));
        end
        if (ident.written && write_line.exists(ident.id) && write_line[ident.id] != line) begin
            fail($sformatf("host %0d read line %08h: got %s, which was a write of line %08h",
                           host, line, ident_text(ident), write_line[ident.id]));
        end
        if (!map_accepts_rline(line, ident.rline)) begin
            fail($sformatf("host %0d read line %08h: got %s, not of the page's mapping",
                           host, line, ident_text(ident)));
        end
        if (!suspect.exists(line) && done_index.exists(ident.rline) && ident_index(ident) < done_index[ident.rline]) begin
            fail($sformatf("host %0d read line %08h: got %s (version %0d), older than a write completed before (version %0d)",
                           host, line, ident_text(ident), ident_index(ident), done_index[ident.rline]));
        end

        // no data older than the write that completed last before the READ left
        data_done_ns = -1.0e9;
        if (ident.written) begin
            data_done_ns = write_done_ns.exists(ident.id) ? write_done_ns[ident.id] : 1.0e9;
        end
        if (!suspect.exists(line) && done_list.exists(ident.rline)) begin
            for (int n = 0; n < done_list[ident.rline].size(); n++) begin
                int other;
                other = done_list[ident.rline][n];
                if (write_done_ns[other] < sent_ns && write_done_ns[other] > data_done_ns + ORDER_MARGIN_NS) begin
                    fail($sformatf("host %0d read line %08h sent at %0.1f ns: got %s, older than write %06h %s %0.1f ns",
                                   host, line, sent_ns, ident_text(ident), other, "which completed at",
                                   write_done_ns[other]));
                    break;
                end
            end
        end

        if (req.expect_kind == EXPECT_INIT || req.expect_kind == EXPECT_WRITE) begin
            ident_t want;
            if (req.expect_kind == EXPECT_INIT) begin
                want = init_ident(req.expect_value);
            end else begin
                want = write_ident(int'(req.expect_value));
            end
            if (ident.written != want.written || (ident.written ? ident.id != want.id : ident.rline != want.rline)) begin
                fail($sformatf("host %0d read line %08h: got %s, expected %s", host, line, ident_text(ident),
                               ident_text(want)));
            end
            if (req.check_word && half0[31:0] != req.expect_word) begin
                fail($sformatf("host %0d read line %08h: first word %08h, reference model says %08h",
                               host, line, half0[31:0], req.expect_word));
            end
        end else if (req.expect_kind == EXPECT_ERROR) begin
            fail($sformatf("host %0d read line %08h: got data, expected ERR_CMP", host, line));
        end
        return ident;
    endfunction

    // a host sends a WRITE
    function automatic void note_write_sent(longint line, int id);
        int page;
        page = page_of(line);
        write_line[id] = line;
        write_map0[id] = map_get(page);
        write_map1[id] = (map_busy.exists(page) && map_busy[page]) ? map_old[page] : 37'b0;
    endfunction

    // the router received a PUT of write `id` to remote line `rline`
    function automatic void note_put(int id, longint rline);
        longint line;
        logic [36:0] now_entry;
        logic [36:0] old_entry;
        bit ok;
        int page;
        if (!write_line.exists(id)) begin
            fail($sformatf("PUT of data id %06h that no host wrote", id));
            return;
        end
        if (write_put.exists(id)) begin
            fail($sformatf("second PUT of write %06h", id));
            return;
        end
        if (write_refused.exists(id)) begin
            fail($sformatf("PUT of write %06h after its ERR_CMP", id));
        end
        line = write_line[id];
        page = page_of(line);
        now_entry = map_get(page);
        old_entry = (map_busy.exists(page) && map_busy[page]) ? map_old[page] : 37'b0;
        ok = 0;
        if (write_map0[id][36] && rline_of(write_map0[id][35:0], line) == rline) ok = 1;
        if (write_map1[id][36] && rline_of(write_map1[id][35:0], line) == rline) ok = 1;
        if (now_entry[36] && rline_of(now_entry[35:0], line) == rline) ok = 1;
        if (old_entry[36] && rline_of(old_entry[35:0], line) == rline) ok = 1;
        if (!ok) begin
            fail($sformatf("PUT of write %06h (line %08h) went to remote line %011h, not the page's mapping",
                           id, line, rline));
        end
        write_put[id] = 1;
        put_count[rline] = put_count.exists(rline) ? put_count[rline] + 1 : 1;
        put_index[id] = put_count[rline];
        put_rline[id] = rline;
        rmem[rline] = id;
    endfunction

    // a WRITE answered with WR_CMP or ERR_CMP at host `host`
    function automatic void note_write_done(int host, int id, bit refused);
        longint line;
        longint rline;
        int index;
        line = write_line[id];
        if (refused) begin
            if (write_put.exists(id)) begin
                fail($sformatf("host %0d: ERR_CMP for write %06h of line %08h, which left as a PUT", host, id, line));
            end
            if (!map_accepts_error(line) && write_map0[id][36]) begin
                fail($sformatf("host %0d: ERR_CMP for write %06h of line %08h on a mapped page", host, id, line));
            end
            write_refused[id] = 1;
            return;
        end
        if (!write_acked.exists(id)) begin
            fail($sformatf("host %0d: WR_CMP for write %06h of line %08h before its PUT was acknowledged",
                           host, id, line));
            return;
        end
        rline = put_rline[id];
        index = put_index[id];
        write_done_ns[id] = now_ns();
        done_list[rline].push_back(id);
        if (suspect.exists(line)) begin
            return;
        end

        // writes to one line complete in the order of their PUTs
        if (done_index.exists(rline) && done_index[rline] > index && now_ns() - done_time[rline] > ORDER_MARGIN_NS) begin
            fail($sformatf("host %0d: write %06h of line %08h (PUT %0d) completed %0.1f ns after write %06h (PUT %0d)",
                           host, id, line, index, now_ns() - done_time[rline], done_id[rline], done_index[rline]));
        end
        if (!done_index.exists(rline) || done_index[rline] < index) begin
            done_index[rline] = index;
            done_time[rline] = now_ns();
            done_id[rline] = id;
        end

        // every host's copy was snooped before the write completed, the
        // writer's too, which may have kept the data of its own earlier READ
        for (int h = 0; h < 4; h++) begin
            if (host_copy[h].exists(line)) begin
                ident_t copy;
                copy = host_copy[h][line];
                if (copy.rline == rline && ident_index(copy) < index) begin
                    fail($sformatf("host %0d still holds %s of line %08h when write %06h completes at host %0d",
                                   h, ident_text(copy), line, id, host));
                end
            end
        end
    endfunction

endpackage
