// Rate switches of rwc_channel under traffic, with every rate mux output phase measured
`timescale 1ns/1fs

// The runner writes the hierarchical names of the pins of the rate mux's OR
// cell and test mux cell, which depend on how the netlist keeps its hierarchy.
`include "rate_mux_paths.svh"

module rate_switch_tb;

    localparam int RX_WIDE_SLOTS = 8;
    localparam int RX_NARROW_SLOTS = 8;
    localparam int TX_WIDE_GRANT = 12;
    localparam int TX_NARROW_GRANT = 8;
    localparam int SNOOP_CREDITS = 4;
    localparam longint MIN_PHASE_FS = 500000;

    // Clock sources. lnk_half runs 1000 ppm slow against lnk_full, so every
    // switch meets another relative phase. The reference clocks time the host
    // and top models; the pins follow them by 20 ps so that the models read
    // outputs from before each edge.
    real full_half_period_ns = 0.5;
    real half_half_period_ns = 1.001;
    real full_start_ns = 0.23;
    real half_start_ns = 0.61;
    real pin_lag_ns = 0.02;

    logic full_ref = 1'b0;
    logic half_ref = 1'b0;
    logic fab_ref = 1'b0;
    logic scan_clk = 1'b0;

    initial begin
        void'($value$plusargs("full_half_period_ns=%f", full_half_period_ns));
        void'($value$plusargs("half_half_period_ns=%f", half_half_period_ns));
        void'($value$plusargs("half_start_ns=%f", half_start_ns));
        #(full_start_ns * 1ns);
        forever begin
            full_ref = ~full_ref;
            #(full_half_period_ns * 1ns);
        end
    end

    initial begin
        #(half_start_ns * 1ns);
        forever begin
            half_ref = ~half_ref;
            #(half_half_period_ns * 1ns);
        end
    end

    initial begin
        forever begin
            #0.5ns fab_ref = ~fab_ref;
        end
    end

    initial begin
        forever begin
            #5ns scan_clk = ~scan_clk;
        end
    end

    wire lnk_full;
    wire lnk_half;
    wire fab_clk;

    assign #(pin_lag_ns * 1ns) lnk_full = full_ref;
    assign #(pin_lag_ns * 1ns) lnk_half = half_ref;
    assign #(pin_lag_ns * 1ns) fab_clk = fab_ref;

    // Pins
    logic         lnk_rst_n = 1'b0;
    logic         fab_rst_n = 1'b0;
    logic         fab_ready = 1'b0;
    logic [255:0] rx_flit = '0;
    logic         rx_valid = 1'b0;
    logic         rx_vc = 1'b0;
    logic [1:0]   tx_credit = '0;
    logic         rate_half = 1'b0;
    logic [3:0]   req_credit = '0;
    logic [3:0]   req_snp_credit = '0;
    logic [2:0]   slot_count = '0;
    logic         rsp_valid = 1'b0;
    logic [1:0]   rsp_type = '0;
    logic [4:0]   rsp_id = '0;
    logic [255:0] rsp_data = '0;
    logic         rsp_snp_valid = 1'b0;
    logic [29:0]  rsp_snp_line = '0;

    wire [1:0]   rx_credit;
    wire [255:0] tx_flit;
    wire         tx_valid;
    wire         tx_vc;
    wire [2:0]   tx_type;
    wire [7:0]   tx_tag;
    wire         rate_now;
    wire         ready;
    wire         lnk_up;
    wire         req_valid;
    wire         req_op;
    wire [29:0]  req_line;
    wire [4:0]   req_id;
    wire         req_snp_valid;
    wire [29:0]  req_snp_line;
    wire         wd_valid;
    wire [1:0]   wd_beat;
    wire [127:0] wd_data;
    wire [4:0]   wd_id;
    wire [29:0]  wd_line;
    wire         rsp_snp_credit;
    wire [7:0]   scan_out;

    rwc_channel dut (
        .rx_flit(rx_flit),
        .rx_valid(rx_valid),
        .rx_vc(rx_vc),
        .rx_credit(rx_credit),
        .tx_flit(tx_flit),
        .tx_valid(tx_valid),
        .tx_vc(tx_vc),
        .tx_type(tx_type),
        .tx_tag(tx_tag),
        .tx_credit(tx_credit),
        .rate_half(rate_half),
        .rate_now(rate_now),
        .ready(ready),
        .lnk_full(lnk_full),
        .lnk_half(lnk_half),
        .lnk_rst_n(lnk_rst_n),
        .fab_clk(fab_clk),
        .fab_rst_n(fab_rst_n),
        .fab_ready(fab_ready),
        .lnk_up(lnk_up),
        .req_valid(req_valid),
        .req_op(req_op),
        .req_line(req_line),
        .req_id(req_id),
        .req_credit(req_credit),
        .req_snp_valid(req_snp_valid),
        .req_snp_line(req_snp_line),
        .req_snp_credit(req_snp_credit),
        .req_slot_bank(slot_count[2:1]),
        .wd_valid(wd_valid),
        .wd_ready(1'b1),
        .wd_beat(wd_beat),
        .wd_data(wd_data),
        .wd_id(wd_id),
        .wd_line(wd_line),
        .rsp_valid(rsp_valid),
        .rsp_type(rsp_type),
        .rsp_id(rsp_id),
        .rsp_data(rsp_data),
        .rsp_snp_valid(rsp_snp_valid),
        .rsp_snp_line(rsp_snp_line),
        .rsp_snp_credit(rsp_snp_credit),
        .scan_clk(scan_clk),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // the top's slot order, a bank every two fab cycles
    always @(posedge fab_clk) slot_count <= slot_count + 3'd1;

    // Failing cases for the runner's own test: the link side is never warned
    // of a stop, or lnk_half reaches the OR cell ungated.
`ifdef RATE_SWITCH_NO_PAUSE
    initial begin
        force dut.stop_soon = 1'b0;
    end
`endif
`ifdef RATE_SWITCH_HALF_UNGATED
    initial begin
        #600ns;
        force `RATE_MUX_HALF = lnk_half;
    end
`endif

    // Errors
    int errors = 0;
    int errors_shown = 20;

    task automatic error(input string text);
        errors++;
        if (errors <= errors_shown) begin
            $display("RATE_SWITCH ERROR %0.3f ns: %s", $realtime, text);
        end
    endtask

    int seed = 1;

    function automatic int unsigned random_below(input int unsigned limit);
        return $unsigned($random(seed)) % limit;
    endfunction

    function automatic logic [29:0] random_line();
        return 30'($unsigned($random(seed)));
    endfunction

    // Data of a line half, as the top returns it and the host expects it
    function automatic logic [255:0] line_data(input logic [29:0] line, input logic [1:0] half);
        return {8{half, line}};
    endfunction

    // Rate mux output: phases and edge sources

    wire mux_full = `RATE_MUX_FULL;
    wire mux_half = `RATE_MUX_HALF;
    wire mux_out = `RATE_MUX_OUT;
    wire tree_root = `RATE_MUX_ROOT;

    real min_high_ns = 1.0e9;
    real min_low_ns = 1.0e9;
    real min_high_at_ns = 0.0;
    real min_low_at_ns = 0.0;
    real root_min_ns = 1.0e9;
    int  short_phases = 0;
    int  loud_switches = 0;
    int  mux_edges = 0;
    bit  measuring = 1'b0;

    real mux_last_edge_ns = -1.0;
    real root_last_edge_ns = -1.0;
    real full_rise_ns = -1.0;
    real half_rise_ns = -1.0;

    always @(posedge mux_full) begin
        full_rise_ns = $realtime;
    end

    always @(posedge mux_half) begin
        half_rise_ns = $realtime;
    end

    // The gated sources must follow their own clocks, which also shows that
    // the OR inputs were found the right way round.
    always @(mux_full or mux_half) begin
        #0;
        if (measuring && ((mux_full === 1'b1 && lnk_full !== 1'b1) || (mux_half === 1'b1 && lnk_half !== 1'b1))) begin
            error("a gated source of the rate mux is high while its clock is low");
        end
    end

    always @(mux_out) begin
        real now;
        real phase;
        string level;

        now = $realtime;
        if (mux_out !== 1'b0 && mux_out !== 1'b1) begin
            if (measuring) begin
                error($sformatf("rate mux output is %b", mux_out));
            end
            mux_last_edge_ns = -1.0;
        end else begin
            if (mux_last_edge_ns >= 0.0) begin
                phase = now - mux_last_edge_ns;
                // mux_out has just left the level whose phase ends here
                if (mux_out == 1'b0) begin
                    if (phase < min_high_ns) begin
                        min_high_ns = phase;
                        min_high_at_ns = now;
                    end
                end else begin
                    if (phase < min_low_ns) begin
                        min_low_ns = phase;
                        min_low_at_ns = now;
                    end
                end
                // compared in whole fs, so that an exact 500 ps passes
                if ($rtoi(phase * 1.0e6 + 0.5) < MIN_PHASE_FS) begin
                    short_phases++;
                    level = (mux_out == 1'b1) ? "low" : "high";
                    error($sformatf("rate mux output %s phase of %0.1f ps ends here", level, phase * 1000.0));
                end
            end
            mux_last_edge_ns = now;
            mux_edges++;
        end
    end

    always @(tree_root) begin
        real phase;

        if (tree_root === 1'b0 || tree_root === 1'b1) begin
            if (root_last_edge_ns >= 0.0) begin
                phase = $realtime - root_last_edge_ns;
                if (phase < root_min_ns) begin
                    root_min_ns = phase;
                end
                if ($rtoi(phase * 1.0e6 + 0.5) < MIN_PHASE_FS) begin
                    short_phases++;
                    error($sformatf("link clock after the test mux has a phase of %0.1f ps", phase * 1000.0));
                end
            end
            root_last_edge_ns = $realtime;
        end else begin
            root_last_edge_ns = -1.0;
            if (measuring) begin
                error($sformatf("link clock after the test mux is %b", tree_root));
            end
        end
    end

    // Quiet window. Outputs change only at rising edges of the mux output, so
    // they are logged just after each one together with that edge's source.
    localparam int EDGE_LOG = 64;

    real edge_time_ns [EDGE_LOG];
    bit  edge_from_half [EDGE_LOG];
    bit  edge_busy [EDGE_LOG];
    int  edge_count = 0;

    always @(posedge mux_out) begin
        real now;
        int slot;

        now = $realtime;
        #1ps;
        slot = edge_count % EDGE_LOG;
        edge_time_ns[slot] = now;
        edge_from_half[slot] = (half_rise_ns == now);
        edge_busy[slot] = (tx_valid !== 1'b0) || (rx_credit !== 2'b00);
        if (half_rise_ns != now && full_rise_ns != now) begin
            error("rising edge of the rate mux output from neither source");
        end
        edge_count++;
    end

    // Switch bookkeeping at each change of rate_now

    int  switches = 0;
    int  switches_to_half = 0;
    int  switches_to_full = 0;
    int  request_count = 0;
    real request_half_ns = 0.0;
    real request_full_ns = 0.0;
    int  rx_sent_at_switch = 0;
    int  tx_got_at_switch = 0;

    int  rx_reads_sent = 0;
    int  rx_snoop_rsps_sent = 0;
    int  tx_wide_got = 0;
    int  tx_snoops_got = 0;
    int  rx_credits_got = 0;
    int  tx_credits_sent = 0;

    logic rate_now_seen = 1'b0;
    bit   rate_known = 1'b0;
    int   rate_changes = 0;
    int   rate_changes_at_request = 0;

    always @(rate_now) begin
        real now;

        now = $realtime;
        #2ps;
        if (rate_now !== 1'b0 && rate_now !== 1'b1) begin
            if (measuring) begin
                error($sformatf("rate_now is %b", rate_now));
            end
        end else if (!rate_known) begin
            rate_known = 1'b1;
            rate_now_seen = rate_now;
        end else if (rate_now != rate_now_seen) begin
            check_switch(now, rate_now);
            rate_now_seen = rate_now;
            rate_changes++;
        end
    end

    // The edge log holds the old source's edges, the gap and the new source's
    // edges up to this one. Outputs launched from the old source's last edge
    // until the edge that changes rate_now must be low.
    task automatic check_switch(input real now, input logic to_half);
        int first_new;
        int last_old;
        int rn_edge;
        int slot;
        int quiet_bad;
        real gap_ns;

        switches++;
        if (to_half) begin
            switches_to_half++;
        end else begin
            switches_to_full++;
        end

        rn_edge = -1;
        first_new = -1;
        last_old = -1;
        for (int k = edge_count - 1; k >= 0 && k >= edge_count - EDGE_LOG; k--) begin
            slot = k % EDGE_LOG;
            if (rn_edge < 0) begin
                if (edge_time_ns[slot] == now) begin
                    rn_edge = k;
                end
            end else if (edge_from_half[slot] == to_half) begin
                first_new = k;
            end else begin
                last_old = k;
                break;
            end
        end
        if (rn_edge < 0 || last_old < 0) begin
            error($sformatf("switch %0d: rate_now changed without a source change on the mux output", switches));
            return;
        end
        if (first_new < 0) begin
            first_new = rn_edge;
        end

        quiet_bad = 0;
        for (int k = last_old; k < rn_edge; k++) begin
            if (edge_busy[k % EDGE_LOG]) begin
                quiet_bad++;
            end
        end
        if (quiet_bad != 0) begin
            loud_switches++;
            error($sformatf("switch %0d: tx_valid or rx_credit high after %0d of the %0d edges from the old clock's last edge until rate_now changed",
                            switches, quiet_bad, rn_edge - last_old));
        end

        gap_ns = edge_time_ns[first_new % EDGE_LOG] - edge_time_ns[last_old % EDGE_LOG];
        $display("RATE_SWITCH switch %0d to %s: requested %0.3f ns, old clock last edge %0.3f ns, new clock first edge %0.3f ns (gap %0.3f ns), rate_now %0.3f ns; since the last switch rx %0d flits, tx %0d flits",
                 switches, to_half ? "half" : "full", to_half ? request_half_ns : request_full_ns,
                 edge_time_ns[last_old % EDGE_LOG],
                 edge_time_ns[first_new % EDGE_LOG], gap_ns, now,
                 rx_reads_sent + rx_snoop_rsps_sent - rx_sent_at_switch,
                 tx_wide_got + tx_snoops_got - tx_got_at_switch);
        rx_sent_at_switch = rx_reads_sent + rx_snoop_rsps_sent;
        tx_got_at_switch = tx_wide_got + tx_snoops_got;
    endtask

    // Host model on the link side. It works on the clock that rate_now
    // selects. After it changes rate_half it sends nothing until rate_now has
    // changed and equals rate_half, which also covers a request that changes
    // back while its switch is under way.

    int  host_wide_credits = 0;
    int  host_narrow_credits = 0;
    int  tx_wide_granted = 0;
    int  tx_narrow_granted = 0;
    int  tx_wide_owed = 0;
    int  tx_narrow_owed = 0;
    bit  withhold_credits = 1'b0;
    bit  host_reads_on = 1'b0;
    int  census_reads = 0;
    bit  switch_wanted = 1'b0;
    bit  switch_value = 1'b0;
    int  host_cycles_since_rx = 1000;
    int  host_cycles_since_tx = 1000;
    bit  host_was_ready = 1'b0;

    bit  [29:0] tag_line [256];
    real tag_sent_ns [256];
    bit  tag_busy [256];
    bit  tag_got [256][2];
    int  reads_open = 0;
    logic [29:0] snoop_rsp_queue [$];
    int  next_tag = 0;

    always @(posedge full_ref) begin
        if (rate_now !== 1'b1) begin
            host_cycle();
        end
    end

    always @(posedge half_ref) begin
        if (rate_now === 1'b1) begin
            host_cycle();
        end
    end

    task automatic host_cycle();
        logic [255:0] flit;
        logic         valid;
        logic         vc;
        logic [1:0]   credit;
        logic [29:0]  line;
        int           tag;
        logic [1:0]   grant;
        bit           do_switch;

        do_switch = switch_wanted;

        // outputs before the edge
        if (ready === 1'b1) begin
            host_was_ready = 1'b1;
        end else if (host_was_ready) begin
            error($sformatf("ready is %b after it rose", ready));
        end

        if (rx_credit[0] === 1'b1) begin
            host_wide_credits++;
            rx_credits_got++;
            if (host_wide_credits > RX_WIDE_SLOTS) begin
                error("rx wide credit beyond the 8 slots: a credit was duplicated");
            end
        end
        if (rx_credit[1] === 1'b1) begin
            host_narrow_credits++;
            rx_credits_got++;
            if (host_narrow_credits > RX_NARROW_SLOTS) begin
                error("rx narrow credit beyond the 8 slots: a credit was duplicated");
            end
        end
        if ($isunknown(rx_credit) && host_was_ready) begin
            error($sformatf("rx_credit is %b", rx_credit));
        end

        if (tx_valid === 1'b1) begin
            host_cycles_since_tx = 0;
            if (tx_vc == 1'b0) begin
                tx_wide_got++;
                if (tx_wide_granted == 0) begin
                    error("wide flit without a tx credit: a flit or credit was duplicated");
                end else begin
                    tx_wide_granted--;
                end
                receive_wide();
                if (!withhold_credits) begin
                    tx_wide_owed++;
                end
            end else begin
                tx_snoops_got++;
                if (tx_narrow_granted == 0) begin
                    error("snoop without a tx credit: a flit or credit was duplicated");
                end else begin
                    tx_narrow_granted--;
                end
                if (tx_type != 3'd4) begin
                    error($sformatf("narrow flit of type %0d", tx_type));
                end
                snoop_rsp_queue.push_back(tx_flit[51:22]);
                if (!withhold_credits) begin
                    tx_narrow_owed++;
                end
            end
        end else if (tx_valid !== 1'b0 && host_was_ready) begin
            error($sformatf("tx_valid is %b", tx_valid));
        end
        host_cycles_since_tx++;
        host_cycles_since_rx++;

        // inputs for the next edge
        flit = '0;
        valid = 1'b0;
        vc = 1'b0;
        grant = 2'b00;

        if (host_was_ready && rate_half == rate_now && !do_switch
            && (rate_changes > rate_changes_at_request || request_count == 0)) begin
            if (snoop_rsp_queue.size() != 0 && host_narrow_credits != 0) begin
                line = snoop_rsp_queue.pop_front();
                flit[3:0] = 4'd3;
                flit[51:22] = line;
                valid = 1'b1;
                vc = 1'b1;
                host_narrow_credits--;
                rx_snoop_rsps_sent++;
            end else if (host_wide_credits != 0 && !tag_busy[next_tag]
                         && ((host_reads_on && random_below(100) < 70) || census_reads != 0)) begin
                tag = next_tag;
                next_tag = (next_tag + 1) % 256;
                line = random_line();
                tag_line[tag] = line;
                tag_sent_ns[tag] = $realtime;
                tag_busy[tag] = 1'b1;
                tag_got[tag][0] = 1'b0;
                tag_got[tag][1] = 1'b0;
                reads_open++;
                flit[3:0] = 4'd1;
                flit[15:8] = 8'(tag);
                flit[51:22] = line;
                valid = 1'b1;
                host_wide_credits--;
                rx_reads_sent++;
                if (census_reads != 0) begin
                    census_reads--;
                end
            end
            if (tx_wide_owed != 0) begin
                grant[0] = 1'b1;
                tx_wide_owed--;
                tx_wide_granted++;
                tx_credits_sent++;
            end
            if (tx_narrow_owed != 0) begin
                grant[1] = 1'b1;
                tx_narrow_owed--;
                tx_narrow_granted++;
                tx_credits_sent++;
            end
            if (valid) begin
                host_cycles_since_rx = 0;
            end
        end

        #0.1ns;
        rx_flit = flit;
        rx_valid = valid;
        rx_vc = vc;
        tx_credit = grant;
        if (do_switch) begin
            rate_half = switch_value;
            rate_changes_at_request = rate_changes;
            request_count++;
            if (switch_value) begin
                request_half_ns = $realtime;
            end else begin
                request_full_ns = $realtime;
            end
            switch_wanted = 1'b0;
        end
    endtask

    task automatic receive_wide();
        int tag;
        int half;

        tag = tx_tag;
        if (tx_type > 3'd1) begin
            error($sformatf("wide flit of type %0d for tag %0d, only READs were sent", tx_type, tag));
            return;
        end
        half = tx_type[0];
        if (!tag_busy[tag]) begin
            error($sformatf("DATA%0d for tag %0d, which has no READ open", half, tag));
            return;
        end
        if (tag_got[tag][half]) begin
            error($sformatf("DATA%0d for tag %0d came twice", half, tag));
            return;
        end
        if (tx_flit !== line_data(tag_line[tag], 2'(half))) begin
            error($sformatf("DATA%0d for tag %0d carries the wrong data", half, tag));
        end
        tag_got[tag][half] = 1'b1;
        if (tag_got[tag][0] && tag_got[tag][1]) begin
            tag_busy[tag] = 1'b0;
            reads_open--;
        end
    endtask

    // Top model on the fab side

    logic [4:0]  rsp_queue_id [$];
    logic [29:0] rsp_queue_line [$];
    int          rsp_queue_due [$];
    int          req_credit_owed [4];
    int          snp_credit_owed [4];
    logic [29:0] snoops_open [$];
    int          top_snoop_credits = 0;
    int          fab_cycle = 0;
    int          top_reads_got = 0;
    int          top_snoop_rsps_got = 0;
    int          top_rsp_sent = 0;
    int          top_snoops_sent = 0;
    bit          top_snoops_on = 1'b0;
    int          census_snoops = 0;
    bit          second_half = 1'b0;

    always @(posedge fab_ref) begin
        top_cycle();
    end

    task automatic top_cycle();
        logic         valid;
        logic [1:0]   kind;
        logic [4:0]   id;
        logic [255:0] data;
        logic         snoop;
        logic [29:0]  snoop_line;
        logic [3:0]   credit;
        logic [3:0]   snp_credit;
        int           found;

        fab_cycle++;

        // outputs before the edge
        if (req_valid === 1'b1) begin
            if (req_op !== 1'b0) begin
                error("a WRITE reached req_*, only READs were sent");
            end
            top_reads_got++;
            rsp_queue_id.push_back(req_id);
            rsp_queue_line.push_back(req_line);
            rsp_queue_due.push_back(fab_cycle + 4 + random_below(8));
            req_credit_owed[req_line[1:0]]++;
        end
        if (req_snp_valid === 1'b1) begin
            top_snoop_rsps_got++;
            found = -1;
            foreach (snoops_open[i]) begin
                if (found < 0 && snoops_open[i] == req_snp_line) begin
                    found = i;
                end
            end
            if (found < 0) begin
                error($sformatf("snoop response for line %h, which was not snooped", req_snp_line));
            end else begin
                snoops_open.delete(found);
            end
            snp_credit_owed[req_snp_line[1:0]]++;
        end
        if (rsp_snp_credit === 1'b1) begin
            top_snoop_credits++;
            if (top_snoop_credits > SNOOP_CREDITS) begin
                error("snoop slot credit beyond the 4 slots");
            end
        end

        // inputs for the next edge
        valid = 1'b0;
        kind = 2'd0;
        id = '0;
        data = '0;
        if (rsp_queue_id.size() != 0 && rsp_queue_due[0] <= fab_cycle && random_below(100) < 80) begin
            valid = 1'b1;
            kind = {1'b0, second_half};
            id = rsp_queue_id[0];
            data = line_data(rsp_queue_line[0], {1'b0, second_half});
            top_rsp_sent++;
            if (second_half) begin
                void'(rsp_queue_id.pop_front());
                void'(rsp_queue_line.pop_front());
                void'(rsp_queue_due.pop_front());
            end
            second_half = ~second_half;
        end

        snoop = 1'b0;
        snoop_line = '0;
        if (top_snoop_credits != 0 && ((top_snoops_on && random_below(100) < 8) || census_snoops != 0)) begin
            snoop = 1'b1;
            snoop_line = random_line();
            snoops_open.push_back(snoop_line);
            top_snoop_credits--;
            top_snoops_sent++;
            if (census_snoops != 0) begin
                census_snoops--;
            end
        end

        for (int b = 0; b < 4; b++) begin
            credit[b] = (req_credit_owed[b] != 0);
            snp_credit[b] = (snp_credit_owed[b] != 0);
            if (credit[b]) begin
                req_credit_owed[b]--;
            end
            if (snp_credit[b]) begin
                snp_credit_owed[b]--;
            end
        end

        #0.1ns;
        rsp_valid = valid;
        rsp_type = kind;
        rsp_id = id;
        rsp_data = data;
        rsp_snp_valid = snoop;
        rsp_snp_line = snoop_line;
        req_credit = credit;
        req_snp_credit = snp_credit;
    endtask

    // Run

    int switch_pairs = 3;
    real traffic_ns = 150.0;
    real watchdog_ns = 30000.0;
    int  census_wide_expected;
    int  census_narrow_expected;
    int  census_wide_seen;
    int  census_narrow_seen;

    task automatic wait_host_cycles(input int count);
        repeat (count) begin
            @(posedge full_ref);
        end
    endtask

    // A switch is started only while flits flow both ways, then traffic
    // runs on until rate_now has followed.
    task automatic switch_rate(input bit value, input real back_after_ns);
        int tries;
        int switches_before;

        tries = 0;
        while (host_cycles_since_rx > 4 || host_cycles_since_tx > 4) begin
            wait_host_cycles(1);
            tries++;
            if (tries > 2000) begin
                error("no traffic both ways to switch under");
                return;
            end
        end
        switches_before = switches;
        switch_wanted = 1'b1;
        switch_value = value;
        wait (switch_wanted == 1'b0);
        if (back_after_ns > 0.0) begin
            #(back_after_ns * 1ns);
            switch_wanted = 1'b1;
            switch_value = ~value;
            wait (switch_wanted == 1'b0);
        end
        tries = 0;
        while (switches < switches_before + (back_after_ns > 0.0 ? 2 : 1)) begin
            wait_host_cycles(1);
            tries++;
            if (tries > 2000) begin
                error("rate_now did not follow rate_half");
                return;
            end
        end
        #(traffic_ns * 1ns);
    endtask

    task automatic drain();
        int cycles;

        host_reads_on = 1'b0;
        top_snoops_on = 1'b0;
        cycles = 0;
        while (reads_open != 0 || snoops_open.size() != 0 || snoop_rsp_queue.size() != 0
               || host_wide_credits != RX_WIDE_SLOTS || host_narrow_credits != RX_NARROW_SLOTS
               || tx_wide_owed != 0 || tx_narrow_owed != 0) begin
            wait_host_cycles(1);
            cycles++;
            if (cycles > 5000) begin
                error($sformatf("traffic does not drain: %0d READs open, %0d snoops open, rx credits %0d wide %0d narrow",
                                reads_open, snoops_open.size(), host_wide_credits, host_narrow_credits));
                for (int tag = 0; tag < 256; tag++) begin
                    if (tag_busy[tag]) begin
                        $display("RATE_SWITCH   READ tag %0d line %h sent at %0.3f ns is open", tag, tag_line[tag], tag_sent_ns[tag]);
                    end
                end
                return;
            end
        end
        wait_host_cycles(50);
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("errors_shown=%d", errors_shown));
        void'($value$plusargs("pairs=%d", switch_pairs));
        void'($value$plusargs("traffic_ns=%f", traffic_ns));
        void'($value$plusargs("watchdog_ns=%f", watchdog_ns));

        // resets for longer than their 32 ns minimum
        #40ns;
        @(posedge fab_ref);
        #0.1ns;
        fab_rst_n = 1'b1;
        lnk_rst_n = 1'b1;
        measuring = 1'b1;

        // the top's table clear, then the host's initial tx grant
        repeat (256) @(posedge fab_ref);
        #0.1ns fab_ready = 1'b1;
        wait (host_was_ready);
        tx_wide_owed = TX_WIDE_GRANT;
        tx_narrow_owed = TX_NARROW_GRANT;
        host_reads_on = 1'b1;
        top_snoops_on = 1'b1;
        #(traffic_ns * 1ns);

        // switches both ways under traffic, then one request that changes
        // back while its switch is under way
        for (int i = 0; i < switch_pairs; i++) begin
            switch_rate(1'b1, 0.0);
            switch_rate(1'b0, 0.0);
        end
        switch_rate(1'b1, 4.0);

        // Census of the tx credits that the block holds: with no credit
        // returned, it must send exactly as many flits as it holds credits.
        drain();
        census_wide_expected = tx_wide_granted;
        census_narrow_expected = tx_narrow_granted;
        census_wide_seen = tx_wide_got;
        census_narrow_seen = tx_snoops_got;
        withhold_credits = 1'b1;
        census_reads = TX_WIDE_GRANT;
        census_snoops = TX_NARROW_GRANT + 2;
        #300ns;
        census_wide_seen = tx_wide_got - census_wide_seen;
        census_narrow_seen = tx_snoops_got - census_narrow_seen;
        if (census_wide_seen != census_wide_expected) begin
            error($sformatf("the block sent %0d wide flits on %0d tx credits: a tx credit was lost or duplicated",
                            census_wide_seen, census_wide_expected));
        end
        if (census_narrow_seen != census_narrow_expected) begin
            error($sformatf("the block sent %0d snoops on %0d tx credits: a tx credit was lost or duplicated",
                            census_narrow_seen, census_narrow_expected));
        end
        withhold_credits = 1'b0;
        tx_wide_owed = census_wide_seen;
        tx_narrow_owed = census_narrow_seen;
        drain();

        finish_run();
    end

    initial begin
        #(watchdog_ns * 1ns);
        error("watchdog: the run did not finish");
        finish_run();
    end

    task automatic finish_run();
        measuring = 1'b0;
        if (rx_reads_sent != top_reads_got) begin
            error($sformatf("host sent %0d READs, the top got %0d", rx_reads_sent, top_reads_got));
        end
        if (rx_snoop_rsps_sent != top_snoop_rsps_got) begin
            error($sformatf("host sent %0d snoop responses, the top got %0d", rx_snoop_rsps_sent, top_snoop_rsps_got));
        end
        if (top_rsp_sent != tx_wide_got) begin
            error($sformatf("top sent %0d data flits, the host got %0d", top_rsp_sent, tx_wide_got));
        end
        if (top_snoops_sent != tx_snoops_got) begin
            error($sformatf("top sent %0d snoops, the host got %0d", top_snoops_sent, tx_snoops_got));
        end
        if (switches_to_half < switch_pairs + 1 || switches_to_full < switch_pairs) begin
            error($sformatf("only %0d switches to half and %0d to full", switches_to_half, switches_to_full));
        end
        if (mux_edges < 1000) begin
            error($sformatf("only %0d edges seen on the rate mux output", mux_edges));
        end

        $display("RATE_SWITCH switches: %0d (%0d to half, %0d to full)", switches, switches_to_half, switches_to_full);
        $display("RATE_SWITCH shortest phase at the mux output: high %0.1f ps (ending %0.3f ns), low %0.1f ps (ending %0.3f ns); after the test mux %0.1f ps; %0d edges, %0d below 500 ps",
                 min_high_ns * 1000.0, min_high_at_ns, min_low_ns * 1000.0, min_low_at_ns, root_min_ns * 1000.0,
                 mux_edges, short_phases);
        $display("RATE_SWITCH flits in (rx): %0d READs and %0d snoop responses sent, %0d and %0d reached the top",
                 rx_reads_sent, rx_snoop_rsps_sent, top_reads_got, top_snoop_rsps_got);
        $display("RATE_SWITCH flits out (tx): %0d data flits and %0d snoops sent by the top, %0d and %0d reached the host",
                 top_rsp_sent, top_snoops_sent, tx_wide_got, tx_snoops_got);
        $display("RATE_SWITCH credits: %0d rx credits returned, %0d tx credits granted; census %0d/%0d wide, %0d/%0d narrow",
                 rx_credits_got, tx_credits_sent, census_wide_seen, census_wide_expected,
                 census_narrow_seen, census_narrow_expected);
        if (short_phases != 0) begin
            $display("RATE_SWITCH FAIL: %0d clock phases shorter than 500 ps", short_phases);
        end
        if (loud_switches != 0) begin
            $display("RATE_SWITCH FAIL: %0d switches with tx_valid or rx_credit high while the link clock stops",
                     loud_switches);
        end
        if (errors != 0) begin
            $fatal(1, "RATE_SWITCH FAIL: %0d errors", errors);
        end
        $display("RATE_SWITCH PASS");
        $finish;
    endtask

endmodule
