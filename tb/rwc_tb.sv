// Top-level testbench of rwc_top: clocks, resets, host and router models, and the runs
module rwc_tb;

    import rwc_tb_pkg::*;

    // clocks
    real  fab_period_ns = 1.0;
    real  full_phase_ns [4] = '{0.13, 0.37, 0.61, 0.83};
    real  half_phase_ns [4] = '{0.42, 1.18, 0.77, 1.55};
    real  full_stretch_ns [4] = '{0.0, 0.0, 0.0, 0.0};
    real  full_period_ns [4] = '{1.0, 1.0, 1.0, 1.0};
    real  fab_edge_ns = 0.0;
    longint fab_count = 0;
    real  half_stretch_ns [4] = '{0.0, 0.0, 0.0, 0.0};
    logic fab_clk = 0;
    logic scan_clk = 0;
    logic full_clk [4] = '{0, 0, 0, 0};
    logic half_clk [4] = '{0, 0, 0, 0};
    bit   link_stop [4] = '{0, 0, 0, 0};
    logic [3:0] lnk_full;
    logic [3:0] lnk_half;

    // resets and test pins
    logic       fab_rst_n = 0;
    logic [3:0] lnk_rst_n = 4'b0000;
    logic       scan_en = 0;
    logic       test_mode = 0;
    logic [39:0] scan_in = '0;
    logic [39:0] scan_out;

    // channel pins
    logic [255:0] rx_flit [4];
    logic         rx_valid [4];
    logic         rx_vc [4];
    logic [1:0]   rx_credit [4];
    logic [255:0] tx_flit [4];
    logic         tx_valid [4];
    logic         tx_vc [4];
    logic [2:0]   tx_type [4];
    logic [7:0]   tx_tag [4];
    logic [1:0]   tx_credit [4];
    logic         rate_half [4];
    logic         rate_now [4];
    logic         ch_ready [4];

    // fabric pins
    logic [255:0] rtr_in_flit;
    logic         rtr_in_valid;
    logic         rtr_in_vc;
    logic [2:0]   rtr_in_type;
    logic [7:0]   rtr_in_tag;
    logic [1:0]   rtr_in_credit;
    logic [255:0] rtr_out_flit;
    logic         rtr_out_valid;
    logic         rtr_out_vc;
    logic [1:0]   rtr_out_credit;
    logic         rtr_ready;

    string test_name = "workload";
    real   watchdog_ns = 30000.0;

    // fabric clock from +period_ns
    initial begin
        void'($value$plusargs("period_ns=%f", fab_period_ns));
        forever begin
            #(fab_period_ns * 0.5 * 1ns) fab_clk = 1;
            fab_edge_ns = now_ns();
            fab_count++;
            #(fab_period_ns * 0.5 * 1ns) fab_clk = 0;
        end
    end

    initial begin
        forever begin
            #5ns scan_clk = ~scan_clk;
        end
    end

    // Link clocks: 1.0 ns and 2.0 ns, each channel at its own phase. A
    // stretch lengthens one low phase, which moves the phase against fab_clk.
    // A stop holds both clocks of a channel low. The drift run also runs the
    // full-rate clocks slightly slow, so that their phase drifts.
    for (genvar i = 0; i < 4; i++) begin : g_link_clock
        initial begin
            real extra;
            #(full_phase_ns[i] * 1ns);
            forever begin
                if (link_stop[i]) begin
                    wait (!link_stop[i]);
                end
                full_clk[i] = 1;
                #500ps;
                full_clk[i] = 0;
                extra = full_stretch_ns[i];
                full_stretch_ns[i] = 0.0;
                #((full_period_ns[i] - 0.5 + extra) * 1ns);
            end
        end

        initial begin
            real extra;
            #(half_phase_ns[i] * 1ns);
            forever begin
                if (link_stop[i]) begin
                    wait (!link_stop[i]);
                end
                half_clk[i] = 1;
                #1ns;
                half_clk[i] = 0;
                extra = half_stretch_ns[i];
                half_stretch_ns[i] = 0.0;
                #(1ns + extra * 1ns);
            end
        end

        assign lnk_full[i] = full_clk[i];
        assign lnk_half[i] = half_clk[i];

        rwc_host #(
            .CHANNEL(i)
        ) u_host (
            .lnk_full (full_clk[i]),
            .lnk_half (half_clk[i]),
            .rx_flit  (rx_flit[i]),
            .rx_valid (rx_valid[i]),
            .rx_vc    (rx_vc[i]),
            .rx_credit(rx_credit[i]),
            .tx_flit  (tx_flit[i]),
            .tx_valid (tx_valid[i]),
            .tx_vc    (tx_vc[i]),
            .tx_type  (tx_type[i]),
            .tx_tag   (tx_tag[i]),
            .tx_credit(tx_credit[i]),
            .rate_half(rate_half[i]),
            .rate_now (rate_now[i]),
            .ready    (ch_ready[i])
        );
    end

    rwc_router u_router (
        .fab_clk   (fab_clk),
        .in_flit   (rtr_in_flit),
        .in_valid  (rtr_in_valid),
        .in_vc     (rtr_in_vc),
        .in_type   (rtr_in_type),
        .in_tag    (rtr_in_tag),
        .in_credit (rtr_in_credit),
        .out_flit  (rtr_out_flit),
        .out_valid (rtr_out_valid),
        .out_vc    (rtr_out_vc),
        .out_credit(rtr_out_credit),
        .ready     (rtr_ready)
    );

    rwc_top dut (
        .ch0_rx_flit   (rx_flit[0]),
        .ch0_rx_valid  (rx_valid[0]),
        .ch0_rx_vc     (rx_vc[0]),
        .ch0_rx_credit (rx_credit[0]),
        .ch0_tx_flit   (tx_flit[0]),
        .ch0_tx_valid  (tx_valid[0]),
        .ch0_tx_vc     (tx_vc[0]),
        .ch0_tx_type   (tx_type[0]),
        .ch0_tx_tag    (tx_tag[0]),
        .ch0_tx_credit (tx_credit[0]),
        .ch0_rate_half (rate_half[0]),
        .ch0_rate_now  (rate_now[0]),
        .ch0_ready     (ch_ready[0]),
        .ch1_rx_flit   (rx_flit[1]),
        .ch1_rx_valid  (rx_valid[1]),
        .ch1_rx_vc     (rx_vc[1]),
        .ch1_rx_credit (rx_credit[1]),
        .ch1_tx_flit   (tx_flit[1]),
        .ch1_tx_valid  (tx_valid[1]),
        .ch1_tx_vc     (tx_vc[1]),
        .ch1_tx_type   (tx_type[1]),
        .ch1_tx_tag    (tx_tag[1]),
        .ch1_tx_credit (tx_credit[1]),
        .ch1_rate_half (rate_half[1]),
        .ch1_rate_now  (rate_now[1]),
        .ch1_ready     (ch_ready[1]),
        .ch2_rx_flit   (rx_flit[2]),
        .ch2_rx_valid  (rx_valid[2]),
        .ch2_rx_vc     (rx_vc[2]),
        .ch2_rx_credit (rx_credit[2]),
        .ch2_tx_flit   (tx_flit[2]),
        .ch2_tx_valid  (tx_valid[2]),
        .ch2_tx_vc     (tx_vc[2]),
        .ch2_tx_type   (tx_type[2]),
        .ch2_tx_tag    (tx_tag[2]),
        .ch2_tx_credit (tx_credit[2]),
        .ch2_rate_half (rate_half[2]),
        .ch2_rate_now  (rate_now[2]),
        .ch2_ready     (ch_ready[2]),
        .ch3_rx_flit   (rx_flit[3]),
        .ch3_rx_valid  (rx_valid[3]),
        .ch3_rx_vc     (rx_vc[3]),
        .ch3_rx_credit (rx_credit[3]),
        .ch3_tx_flit   (tx_flit[3]),
        .ch3_tx_valid  (tx_valid[3]),
        .ch3_tx_vc     (tx_vc[3]),
        .ch3_tx_type   (tx_type[3]),
        .ch3_tx_tag    (tx_tag[3]),
        .ch3_tx_credit (tx_credit[3]),
        .ch3_rate_half (rate_half[3]),
        .ch3_rate_now  (rate_now[3]),
        .ch3_ready     (ch_ready[3]),
        .lnk_full      (lnk_full),
        .lnk_half      (lnk_half),
        .lnk_rst_n     (lnk_rst_n),
        .rtr_in_flit   (rtr_in_flit),
        .rtr_in_valid  (rtr_in_valid),
        .rtr_in_vc     (rtr_in_vc),
        .rtr_in_type   (rtr_in_type),
        .rtr_in_tag    (rtr_in_tag),
        .rtr_in_credit (rtr_in_credit),
        .rtr_out_flit  (rtr_out_flit),
        .rtr_out_valid (rtr_out_valid),
        .rtr_out_vc    (rtr_out_vc),
        .rtr_out_credit(rtr_out_credit),
        .rtr_ready     (rtr_ready),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .scan_clk      (scan_clk),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // watchdog
    initial begin
        forever begin
            #1us;
            if (now_ns() > watchdog_ns) begin
                max_errors = 1;
                fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, now_ns()));
            end
        end
    end

    //------------------------------------------------------------------
    // Addresses. Window page P maps to remote page 0xA5_0000_000 + P unless
    // a run says otherwise.
    //------------------------------------------------------------------

    function automatic logic [35:0] remote_page(int page);
        return 36'hA5000_0000 | 36'(page);
    endfunction

    function automatic longint line_at(int page, int offset);
        return (longint'(page) << 6) + longint'(offset);
    endfunction

    //------------------------------------------------------------------
    // Requests and waits
    //------------------------------------------------------------------

    task automatic cycles(int count);
        repeat (count) @(posedge fab_clk);
    endtask

    function automatic int read_line(int host, longint line, int kind = -1, longint value = 0,
                                     logic [31:0] word = 0, bit check_word = 0);
        request_t req;
        req.op = RX_READ;
        req.addr = {line[29:0], 6'b0};
        req.id = 0;
        req.expect_kind = kind;
        req.expect_value = value;
        req.expect_word = word;
        req.check_word = check_word;
        req.cmd = new_cmd();
        host_queue[host].push_back(req);
        return req.cmd;
    endfunction

    function automatic int alloc_id();
        int id;
        id = next_write_id;
        next_write_id++;
        return id;
    endfunction

    function automatic int write_line_as(int host, longint line, int id, int kind = -1);
        request_t req;
        req.op = RX_WRITE;
        req.addr = {line[29:0], 6'b0};
        req.id = id;
        req.expect_kind = kind;
        req.expect_value = 0;
        req.expect_word = 0;
        req.check_word = 0;
        req.cmd = new_cmd();
        host_queue[host].push_back(req);
        return req.cmd;
    endfunction

    function automatic int config_op(int op, logic [47:0] field, logic [35:0] rpage, int status,
                                     logic [31:0] data = 0, logic [31:0] mask = 0);
        config_t cfg;
        cfg.op = op;
        cfg.field = field;
        cfg.rpage = rpage;
        cfg.expect_status = status;
        cfg.expect_data = data;
        cfg.data_mask = mask;
        cfg.cmd = new_cmd();
        cfg_queue.push_back(cfg);
        return cfg.cmd;
    endfunction

    task automatic wait_cmd(int cmd, real timeout_ns = 5000.0);
        real start;
        start = now_ns();
        while (!cmd_done[cmd]) begin
            @(posedge fab_clk);
            if (now_ns() - start > timeout_ns) begin
                fail($sformatf("command %0d not answered after %0.0f ns", cmd, timeout_ns));
                return;
            end
        end
    endtask

    function automatic bit all_idle();
        for (int h = 0; h < 4; h++) begin
            if (host_pending[h] != 0 || host_queue[h].size() != 0) begin
                return 0;
            end
            if (gen_mode[h] != 0 && gen_limit[h] != 0) begin
                return 0;
            end
        end
        return router_pending == 0 && cfg_queue.size() == 0;
    endfunction

    task automatic wait_idle(real timeout_ns = 10000.0);
        real start;
        start = now_ns();
        cycles(4);
        while (!all_idle()) begin
            @(posedge fab_clk);
            if (now_ns() - start > timeout_ns) begin
                for (int h = 0; h < 4; h++) begin
                    $display("  host %0d: pending %0d queue %0d ready %b", h, host_pending[h], host_queue[h].size(),
                             ch_ready[h]);
                end
                $display("  router: pending %0d", router_pending);
                fail($sformatf("traffic did not drain within %0.0f ns", timeout_ns));
                return;
            end
        end
        cycles(8);
    endtask

    task automatic stop_generators();
        for (int h = 0; h < 4; h++) begin
            gen_mode[h] = 0;
        end
    endtask

    task automatic wait_all_ready(real timeout_ns = 3000.0);
        real start;
        start = now_ns();
        while (!(rtr_ready === 1'b1 && ch_ready[0] === 1'b1 && ch_ready[1] === 1'b1 && ch_ready[2] === 1'b1
                 && ch_ready[3] === 1'b1)) begin
            @(posedge fab_clk);
            if (now_ns() - start > timeout_ns) begin
                fail($sformatf("ready did not rise within %0.0f ns (rtr %b, channels %b%b%b%b)", timeout_ns,
                               rtr_ready, ch_ready[3], ch_ready[2], ch_ready[1], ch_ready[0]));
                return;
            end
        end
    endtask

    task automatic map_pages(int first, int count);
        int cmd;
        for (int p = first; p < first + count; p++) begin
            cmd = config_op(CFG_MAP, 48'(p), remote_page(p), 0);
        end
        wait_cmd(cmd);
    endtask

    task automatic wait_rate(int host, bit half, real timeout_ns = 400.0);
        real start;
        start = now_ns();
        while (rate_now[host] !== half) begin
            @(posedge fab_clk);
            if (now_ns() - start > timeout_ns) begin
                fail($sformatf("channel %0d: rate_now did not follow chI_rate_half = %0d within %0.0f ns",
                               host, half, timeout_ns));
                return;
            end
        end
    endtask

    // The block returns every credit it granted once traffic has drained.
    task automatic check_credits_home();
        for (int h = 0; h < 4; h++) begin
            if (ch_ready[h] === 1'b1) begin
                for (int c = 0; c < 2; c++) begin
                    if (rx_credits[h][c] != LINK_CREDITS) begin
                        fail($sformatf("host %0d holds %0d credits of class %0d after traffic drained, expected %0d",
                                       h, rx_credits[h][c], c, LINK_CREDITS));
                    end
                end
            end
        end
        if (rtr_ready === 1'b1) begin
            for (int c = 0; c < 2; c++) begin
                if (rtr_credits[c] != FABRIC_CREDITS) begin
                    fail($sformatf("router holds %0d credits of class %0d after traffic drained, expected %0d",
                                   rtr_credits[c], c, FABRIC_CREDITS));
                end
            end
        end
    endtask

    // With credit returns held, the block must send exactly the wide flits
    // that the host's count says it may, and then stop. All four hosts are
    // probed at once, each reading a line it already holds.
    longint probe_line [4];
    bit     probe_ready = 0;

    task automatic probe_tx_credits();
        int balance [4];
        int start [4];
        for (int h = 0; h < 4; h++) begin
            balance[h] = tx_balance[h][0];
            start[h] = tx_received[h][0];
            tx_hold[h] = 1;
            for (int n = 0; n < balance[h] / 2 + 2; n++) begin
                void'(read_line(h, probe_line[h]));
            end
        end
        cycles(250);
        for (int h = 0; h < 4; h++) begin
            if (tx_received[h][0] - start[h] != balance[h]) begin
                fail($sformatf("host %0d: block sent %0d wide flits on %0d credits", h, tx_received[h][0] - start[h],
                               balance[h]));
            end
            tx_hold[h] = 0;
        end
        wait_idle();
    endtask

    // The same for the router's credits, with PUTs as the traffic.
    task automatic probe_rtr_credits();
        int balance;
        int start;
        balance = rtr_out_balance[0];
        start = rtr_out_received[0];
        rtr_hold = 1;
        for (int n = 0; n < balance / 3 + 2; n++) begin
            void'(write_line_as(n % 4, probe_line[n % 4] + longint'(4 * (n / 4 + 1)), alloc_id()));
        end
        cycles(350);
        if (rtr_out_received[0] - start != balance) begin
            fail($sformatf("router: block sent %0d wide flits on %0d credits", rtr_out_received[0] - start,
                           balance));
        end

        // enough credits for the PUT cut off, so that the next header waits
        rtr_release[0] = (3 - balance % 3) % 3;
        cycles(100);
        if (rtr_out_received[0] - start != balance + (3 - balance % 3) % 3) begin
            fail("router: block did not finish the PUT that its credits cut off");
        end
        rtr_hold = 0;
        rtr_release[0] = 0;
        wait_idle();
    endtask

    // The same for the narrow class, with configuration responses.
    task automatic probe_cfg_credits();
        int balance;
        int start;
        int cmd;
        balance = rtr_out_balance[1];
        start = rtr_out_received[1];
        rtr_hold = 1;
        for (int n = 0; n < balance + 2; n++) begin
            cmd = config_op(CFG_READ_ERRORS, '0, '0, 0);
        end
        cycles(20 * balance + 200);
        if (rtr_out_received[1] - start != balance) begin
            fail($sformatf("router: block sent %0d narrow flits on %0d credits", rtr_out_received[1] - start,
                           balance));
        end
        rtr_hold = 0;
        wait_cmd(cmd);
        wait_idle();
    endtask

    // four lines of one mapped page, one per host
    task automatic set_probe_lines(int page);
        for (int h = 0; h < 4; h++) begin
            probe_line[h] = line_at(page, 32 + h);
            void'(read_line(h, probe_line[h], EXPECT_LEGAL));
        end
        probe_ready = 1;
    endtask

    task automatic finish_run();
        stop_generators();
        wait_idle();
        check_credits_home();
        if (probe_ready) begin
            probe_tx_credits();
            probe_rtr_credits();
            check_credits_home();
        end
        if (errors == 0) begin
            $display("run %s: %0d reads and writes answered, %0d GETs, %0d PUTs", test_name,
                     answered[0] + answered[1] + answered[2] + answered[3], gets_seen, puts_seen);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    endtask

    //------------------------------------------------------------------
    // Reset
    //------------------------------------------------------------------

    task automatic power_on();
        fab_rst_n = 0;
        lnk_rst_n = 4'b0000;
        #30ns;
        judge = 1;
        #10ns;
        fab_rst_n = 1;
        lnk_rst_n = 4'b1111;
        wait_all_ready();
    endtask

    // A fab reset clears the translation too; the bench forgets its map once
    // every port has gone down.
    task automatic pulse_fab_reset(real length_ns);
        real start;
        fab_rst_n = 0;
        #(length_ns * 1ns);
        fab_rst_n = 1;
        start = now_ns();
        while (!(rtr_ready === 1'b0 && ch_ready[0] === 1'b0 && ch_ready[1] === 1'b0 && ch_ready[2] === 1'b0
                 && ch_ready[3] === 1'b0)) begin
            @(posedge fab_clk);
            if (now_ns() - start > 64.0) begin
                fail("fab reset: not every ready is low after the reset pulse");
                return;
            end
        end
        map_clear_all();
    endtask

    // The link side is in reset once its three-flop synchronizer has taken
    // lnk_rst_n, and ready is low one register later. Six link cycles are
    // allowed, unless a rate switch or a stopped clock holds the link clock.
    task automatic pulse_link_reset(int host, real length_ns);
        bit steady;
        real cycle_ns;
        steady = rate_now[host] === rate_half[host] && !link_stop[host] && test_mode == 1'b0;
        cycle_ns = rate_now[host] === 1'b1 ? 2.0 : 1.0;
        lnk_rst_n[host] = 0;
        #(6.5 * cycle_ns * 1ns);
        if (steady && ch_ready[host] !== 1'b0) begin
            fail($sformatf("channel %0d: chI_ready still %b six link cycles into its link reset", host,
                           ch_ready[host]));
        end
        #((length_ns - 6.5 * cycle_ns) * 1ns);
        lnk_rst_n[host] = 1;
    endtask

    //------------------------------------------------------------------
    // Runs
    //------------------------------------------------------------------

    // Sustained hits. Every host first reads all 256 lines of four pages, so
    // that every later READ hits. In each set the hosts start from idle, host
    // h at line h and a few fab cycles after host h-1, and then send a READ in
    // every link cycle in which they hold a wide credit. Where the block
    // settles depends on the link phases and on how the hosts started, so the
    // sets vary both. The worst set is the figure. A set reads steadily from
    // about 200 ns after its start and is measured over 500 ns after 304 ns,
    // so it lasts 100.5 rounds of the eight-cycle slot schedule. Whether a
    // collision locks in depends on the round position at which a set starts,
    // and the sets below were chosen at these positions.
    localparam int WORK_PAGE = 24'h000100;
    localparam int WORK_SETS = 8;
    localparam real WORK_SETTLE_NS = 304.0;
    localparam real WORK_WINDOW_NS = 500.0;

    // rising edge of each link clock after fab_clk's, in ns
    real work_phase_ns [WORK_SETS][4] = '{
        '{0.145, 0.095, 0.309, 0.192},
        '{0.145, 0.095, 0.309, 0.192},
        '{0.630, 0.870, 0.110, 0.330},
        '{0.020, 0.520, 0.270, 0.770},
        '{0.400, 0.400, 0.400, 0.400},
        '{0.905, 0.655, 0.035, 0.455},
        '{0.145, 0.095, 0.309, 0.192},
        '{0.630, 0.870, 0.110, 0.330}
    };

    // fab cycles between the starts of consecutive hosts
    int work_stagger [WORK_SETS] = '{0, 1, 4, 4, 2, 3, 4, 1};

    // Each link moves to its new phase by one stretched low phase.
    task automatic move_link_phases(real target_ns [4]);
        real offset;
        for (int h = 0; h < 4; h++) begin
            link_edge(h);
            offset = now_ns() - fab_edge_ns;
            full_stretch_ns[h] = target_ns[h] - offset;
            while (full_stretch_ns[h] < 0.05) begin
                full_stretch_ns[h] += fab_period_ns;
            end
        end
        cycles(4);
    endtask

    task automatic start_streams(int stagger);
        for (int h = 0; h < 4; h++) begin
            gen_count[h] = 0;
        end
        for (int h = 0; h < 4; h++) begin
            gen_mode[h] = 1;
            cycles(stagger);
        end
    endtask

    // Flits per link cycle, counted by the hosts at their own edges, so a
    // link at 1001 ps is judged by the share of its cycles that carry data.
    task automatic measure_reads(real window_ns, output real gbps);
        int flits [4];
        int link_start [4];
        real share;
        for (int h = 0; h < 4; h++) begin
            flits[h] = data_flits[h];
            link_start[h] = link_cycles[h];
        end
        #(window_ns * 1ns);
        gbps = 0.0;
        for (int h = 0; h < 4; h++) begin
            flits[h] = data_flits[h] - flits[h];
            link_start[h] = link_cycles[h] - link_start[h];
            share = real'(flits[h]) / real'(link_start[h]);
            gbps += 32.0 * share;
            if (!quiet) begin
                $display("  channel %0d: %0d data flits in %0d link cycles", h, flits[h], link_start[h]);
            end
        end
        gbps = real'($rtoi(gbps * 100.0 + 0.5)) / 100.0;
    endtask

    // warm-up reads
    task automatic warm_work_lines();
        map_pages(WORK_PAGE, 4);
        set_probe_lines(WORK_PAGE);
        for (int h = 0; h < 4; h++) begin
            gen_base[h] = line_at(WORK_PAGE, 0);
            gen_span[h] = 256;
            gen_start[h] = h;
            gen_limit[h] = 256;
            gen_mode[h] = 1;
            max_outstanding[h] = 200;
        end
        wait_idle();
        note("warm-up done");

        for (int h = 0; h < 4; h++) begin
            gen_limit[h] = -1;
        end
    endtask

    task automatic run_workload();
        real start_ns;
        real gbps;
        real worst;
        warm_work_lines();
        worst = 1.0e9;
        start_ns = now_ns();
        for (int set = 0; set < WORK_SETS; set++) begin
            stop_generators();
            wait_idle();
            move_link_phases(work_phase_ns[set]);
            start_streams(work_stagger[set]);
            cycles(int'(WORK_SETTLE_NS));
            measure_reads(WORK_WINDOW_NS, gbps);
            $display("set %0d, phases %0.0f/%0.0f/%0.0f/%0.0f ps, stagger %0d: %0.2f GB/s", set,
                     1000.0 * work_phase_ns[set][0], 1000.0 * work_phase_ns[set][1],
                     1000.0 * work_phase_ns[set][2], 1000.0 * work_phase_ns[set][3], work_stagger[set], gbps);
            if (gbps < worst) begin
                worst = gbps;
            end
        end
        $display("FIGURE workload_start_ns %0.1f", start_ns);
        $display("FIGURE workload_end_ns %0.1f", now_ns());
        $display("FIGURE read_gbps %0.2f", worst);

        // random lines of the same pages
        pool.delete();
        for (int l = 0; l < 256; l++) begin
            pool.push_back(line_at(WORK_PAGE, l));
        end
        for (int h = 0; h < 4; h++) begin
            gen_mode[h] = 2;
        end
        cycles(200);
        measure_reads(1000.0, gbps);
        $display("FIGURE read_random_gbps %0.2f", gbps);

        // The miss is reported only now, because the first error ends the
        // run and the random-line figure must be printed either way.
        if (worst < 128.0) begin
            fail($sformatf("sustained read hits reach %0.2f GB/s in the worst set, below 128 GB/s", worst));
        end
    endtask

    // Sustained hits with the link clocks off fab_clk, so that their phases
    // drift. The same warm lines are read as in the workload, in five sets
    // that each start from idle. The first set runs the links at 1000, 1001,
    // 1002 and 1003 ps, so that the phases of channels 1 to 3 drift through a
    // whole fab cycle every 1000, 500 and 333 ns. The second runs them all
    // faster than fab_clk, at 997, 998, 999 and 996 ps. The third and fourth
    // mix faster and slower links, whose phases drift in opposite directions
    // at once, and the fifth runs every link at 1001 ps. A loss in those sets
    // can skip a whole microsecond, so each set is judged over 1 us windows.
    // The host counts flits and link cycles at its own edge and both are read
    // together, so a window edge never splits a cycle from its flit. A link
    // at or slower than fab_clk passes a window only with a data flit in
    // every link cycle. A faster link can carry at most one flit per fab_clk
    // cycle, and passes with the window's fab cycles less one flit for each
    // of its two edges, because the delay from the tx FIFO write to the
    // host's count moves by up to a link cycle as the phase drifts. Only the
    // links at or slower than fab_clk give the figure. This run is kept apart
    // from the workload, whose activity sets the power and IR-drop figures.
    //
    // A loss shows at only a few starting phases of the links, so the run
    // can also start each set at many phases: +drift_phases=N phases from
    // index +drift_first=P, drawn from +drift_seed=S, of every set or of set
    // +drift_set=K alone. Each phase settles for 3 us and is judged over 20
    // windows. Without +drift_phases sets 0 to 4 each run once from the
    // phases that the previous set left, and the fixed cases follow.
    //
    // Set 5 runs channels 0 to 2 at 998, 994 and 999 ps against channel 3 at
    // 1001 ps. The fast links issue READs out of slot order, and these meet
    // channel 3's READs at the banks. Without +drift_phases it runs only in
    // a fixed case, to keep the run short.
    localparam int DRIFT_SETS = 6;
    localparam int DRIFT_RUN_SETS = 5;
    localparam real DRIFT_SETTLE_NS = 500.0;
    localparam real DRIFT_WINDOW_NS = 1000.0;
    localparam int DRIFT_WINDOWS = 4;
    localparam int DRIFT_EDGE_FLITS = 1;
    localparam real DRIFT_PHASE_SETTLE_NS = 3000.0;
    localparam int DRIFT_PHASE_WINDOWS = 20;

    // link periods in ps
    int drift_period_ps [DRIFT_SETS][4] = '{
        '{1000, 1001, 1002, 1003},
        '{997, 998, 999, 996},
        '{997, 1001, 1002, 1003},
        '{999, 1001, 997, 1003},
        '{1001, 1001, 1001, 1001},
        '{998, 994, 999, 1001}
    };

    // Starting phases at which links lost flits in the first or second
    // window after 3 us (phases 11, 12 and 76 of seed 1 in sets 0, 3 and 4),
    // and one in set 5 at which channel 3 loses flits in its first window if
    // bank 1 lets another channel's READ take its slot: the set, each link's
    // rising edge after fab_clk's in ps, and the windows
    localparam int DRIFT_CASES = 4;
    int drift_case_set [DRIFT_CASES] = '{0, 3, 4, 5};
    int drift_case_edge_ps [DRIFT_CASES][4] = '{
        '{780, 901, 784, 373},
        '{203, 968, 185, 423},
        '{972, 690, 644, 980},
        '{915, 298, 17, 97}
    };
    int drift_case_windows [DRIFT_CASES] = '{2, 2, 2, 1};

    int drift_phases = 0;
    int drift_first = 0;
    int drift_set = -1;
    longint unsigned drift_seed = 1;

    typedef struct {
        string span;
        int channel;
        int period_ps;
        int window;
        int flits;
        int link_count;
        real from_ns;
    } drift_window_t;

    drift_window_t drift_log [$];

    function automatic real drift_watchdog_ns();
        int sets;
        sets = drift_set >= 0 ? 1 : DRIFT_SETS;
        if (drift_phases > 0) begin
            return 5000.0 + real'(sets * drift_phases)
                * (DRIFT_PHASE_SETTLE_NS + DRIFT_PHASE_WINDOWS * DRIFT_WINDOW_NS + 2000.0);
        end
        return 60000.0;
    endfunction

    // link edge of phase P of a set, in ps after fab_clk's edge
    function automatic int drift_phase_ps(int set, int phase, int h);
        longint unsigned mix;
        mix = drift_seed * 64'h9E3779B97F4A7C15 ^ (64'(set) << 48) ^ (64'(phase) << 8) ^ 64'(h);
        mix = (mix ^ (mix >> 30)) * 64'hBF58476D1CE4E5B9;
        mix = (mix ^ (mix >> 27)) * 64'h94D049BB133111EB;
        mix = mix ^ (mix >> 31);
        return int'(mix % 64'($rtoi(fab_period_ns * 1000.0 + 0.5)));
    endfunction

    // Each link's next edge but one is moved so that an edge falls edge_ps[h]
    // after the fab_clk edge at which the task returns. That edge is at a
    // count of fab cycles divisible by 64, because the banks count slots
    // from reset and a phase must meet the same slot round wherever it runs.
    task automatic place_link_edges(int edge_ps [4]);
        longint start_ps;
        longint now_ps;
        longint period_ps;
        longint ahead_ps;
        @(posedge fab_clk);
        while (fab_count % 64 != 0) begin
            @(posedge fab_clk);
        end
        start_ps = longint'(now_ns() * 1000.0) + 64 * longint'(fab_period_ns * 1000.0);
        for (int h = 0; h < 4; h++) begin
            period_ps = longint'(full_period_ns[h] * 1000.0);
            link_edge(h);
            now_ps = longint'(now_ns() * 1000.0);
            ahead_ps = start_ps + edge_ps[h] - now_ps - period_ps;
            full_stretch_ns[h] = real'(ahead_ps % period_ps) / 1000.0;
        end
        @(posedge fab_clk);
        while (fab_count % 64 != 0) begin
            @(posedge fab_clk);
        end
    endtask

    task automatic measure_drift(string span, int set, int windows);
        drift_window_t entry;
        int flit_start [4];
        int link_start [4];
        real from_ns;
        for (int w = 0; w < windows; w++) begin
            from_ns = now_ns();
            for (int h = 0; h < 4; h++) begin
                flit_start[h] = data_flits[h];
                link_start[h] = link_cycles[h];
            end
            #(DRIFT_WINDOW_NS * 1ns);
            for (int h = 0; h < 4; h++) begin
                entry.span = span;
                entry.channel = h;
                entry.period_ps = drift_period_ps[set][h];
                entry.window = w;
                entry.flits = data_flits[h] - flit_start[h];
                entry.link_count = link_cycles[h] - link_start[h];
                entry.from_ns = from_ns;
                drift_log.push_back(entry);
            end
        end
    endtask

    task automatic drift_from_phase(string span, int set, int edge_ps [4], int windows);
        note(span);
        stop_generators();
        wait_idle();
        for (int h = 0; h < 4; h++) begin
            full_period_ns[h] = real'(drift_period_ps[set][h]) / 1000.0;
        end
        place_link_edges(edge_ps);
        start_streams(1);
        cycles(int'(DRIFT_PHASE_SETTLE_NS));
        measure_drift(span, set, windows);
    endtask

    function automatic string edge_list(int edge_ps [4]);
        return $sformatf("edges %0d/%0d/%0d/%0d ps", edge_ps[0], edge_ps[1], edge_ps[2], edge_ps[3]);
    endfunction

    task automatic run_drift();
        int edge_ps [4];
        int flit_sum [string];
        int link_sum [string];
        int fab_ps;
        int fab_cycles;
        bit started;
        bit below [$];
        string key;
        string limit;
        real share;
        real worst;
        real gbps;
        if (drift_set >= DRIFT_SETS || drift_phases < 0 || drift_first < 0) begin
            fail($sformatf("drift: no set %0d, or phases %0d from %0d", drift_set, drift_phases, drift_first));
            return;
        end
        warm_work_lines();
        stop_generators();
        wait_idle();

        // starting phases of the sweep
        if (drift_phases > 0) begin
            for (int set = 0; set < DRIFT_SETS; set++) begin
                if (drift_set >= 0 && set != drift_set) begin
                    continue;
                end
                for (int p = drift_first; p < drift_first + drift_phases; p++) begin
                    for (int h = 0; h < 4; h++) begin
                        edge_ps[h] = drift_phase_ps(set, p, h);
                    end
                    drift_from_phase($sformatf("set %0d phase %0d seed %0d, %s", set, p, drift_seed,
                                               edge_list(edge_ps)), set, edge_ps, DRIFT_PHASE_WINDOWS);
                end
            end
        end else begin

            // each set from where the last one left the phases
            started = 0;
            for (int set = 0; set < DRIFT_RUN_SETS; set++) begin
                if (drift_set >= 0 && set != drift_set) begin
                    continue;
                end
                for (int h = 0; h < 4; h++) begin
                    full_period_ns[h] = real'(drift_period_ps[set][h]) / 1000.0;
                end
                if (started) begin
                    stop_generators();
                    wait_idle();
                end
                started = 1;
                start_streams(1);
                cycles(int'(DRIFT_SETTLE_NS));
                measure_drift($sformatf("set %0d", set), set, DRIFT_WINDOWS);
            end

            // fixed cases
            for (int c = 0; c < DRIFT_CASES; c++) begin
                if (drift_set >= 0 && drift_case_set[c] != drift_set) begin
                    continue;
                end
                drift_from_phase($sformatf("set %0d case %0d, %s", drift_case_set[c], c,
                                           edge_list(drift_case_edge_ps[c])),
                                 drift_case_set[c], drift_case_edge_ps[c], drift_case_windows[c]);
            end
        end
        for (int h = 0; h < 4; h++) begin
            full_period_ns[h] = 1.0;
        end

        // The figure is the worst share of link cycles with data among the
        // links at or slower than fab_clk, times 128 GB/s, so that one slow
        // link is not averaged away by the others.
        fab_ps = $rtoi(fab_period_ns * 1000.0 + 0.5);
        fab_cycles = $rtoi(DRIFT_WINDOW_NS / fab_period_ns + 0.5);
        foreach (drift_log[i]) begin
            key = $sformatf("%s, channel %0d", drift_log[i].span, drift_log[i].channel);
            if (!flit_sum.exists(key)) begin
                flit_sum[key] = 0;
                link_sum[key] = 0;
            end
            if (drift_log[i].period_ps >= fab_ps) begin
                flit_sum[key] += drift_log[i].flits;
                link_sum[key] += drift_log[i].link_count;
            end
            $display("%s: channel %0d at %0d ps, window %0d: %0d data flits in %0d link cycles, %0d fab cycles",
                     drift_log[i].span, drift_log[i].channel, drift_log[i].period_ps, drift_log[i].window,
                     drift_log[i].flits, drift_log[i].link_count, fab_cycles);
        end
        worst = 1.0;
        foreach (flit_sum[key]) begin
            if (link_sum[key] > 0) begin
                share = real'(flit_sum[key]) / real'(link_sum[key]);
                if (share < worst) begin
                    worst = share;
                end
            end
        end
        gbps = real'($rtoi(128.0 * worst * 100.0 + 0.5)) / 100.0;
        $display("FIGURE read_drift_gbps %0.2f", gbps);

        // every window short of its limit is an error
        below.delete();
        foreach (drift_log[i]) begin
            if (drift_log[i].period_ps >= fab_ps) begin
                below.push_back(drift_log[i].flits < drift_log[i].link_count);
            end else begin
                below.push_back(drift_log[i].flits < fab_cycles - 2 * DRIFT_EDGE_FLITS);
            end
        end
        $display("drift: %0d windows judged, %0d short", drift_log.size(), below.sum() with (int'(item)));
        foreach (drift_log[i]) begin
            if (errors >= max_errors) begin
                break;
            end
            if (!below[i]) begin
                continue;
            end
            if (drift_log[i].period_ps >= fab_ps) begin
                limit = $sformatf("128 GB/s: channel %0d at %0d ps carried %0d data flits in %0d link cycles",
                                  drift_log[i].channel, drift_log[i].period_ps, drift_log[i].flits,
                                  drift_log[i].link_count);
            end else begin
                limit = $sformatf("one flit per fab_clk cycle: channel %0d at %0d ps carried %0d data flits in %s",
                                  drift_log[i].channel, drift_log[i].period_ps, drift_log[i].flits,
                                  $sformatf("%0d fab cycles", fab_cycles));
            end
            fail($sformatf("sustained read hits below %s, window %0d from %0.0f ns (%s)", limit,
                           drift_log[i].window, drift_log[i].from_ns, drift_log[i].span));
        end
    endtask

    // Read-hit latency with no other traffic, at several phases of each
    // link clock against fab_clk, at full rate and then at half rate.
    localparam int LAT_PAGE = 24'h000180;

    task automatic latency_pass(bit half, output real worst);
        int cmd;
        worst = 0.0;
        for (int step = 0; step < 3; step++) begin
            for (int h = 0; h < 4; h++) begin
                for (int b = 0; b < 4; b++) begin
                    cmd = read_line(h, line_at(LAT_PAGE, 4 * h + b), EXPECT_LEGAL);
                    wait_cmd(cmd);
                    cycles(6);
                    if (last_latency_ns[h] > worst) begin
                        worst = last_latency_ns[h];
                    end
                end
                if (!quiet) begin
                    $display("%s rate, step %0d, channel %0d: last hit %0.2f ns", half ? "half" : "full", step, h,
                             last_latency_ns[h]);
                end
            end
            for (int h = 0; h < 4; h++) begin
                if (half) begin
                    half_stretch_ns[h] = 0.7;
                end else begin
                    full_stretch_ns[h] = 0.3;
                end
            end
            cycles(10);
        end
    endtask

    task automatic run_latency();
        real worst;
        int cmd;
        map_pages(LAT_PAGE, 1);
        set_probe_lines(LAT_PAGE);

        // every line cached, and held by its reader
        for (int h = 0; h < 4; h++) begin
            for (int b = 0; b < 4; b++) begin
                cmd = read_line(h, line_at(LAT_PAGE, 4 * h + b), EXPECT_LEGAL);
            end
        end
        wait_idle();

        latency_pass(0, worst);
        $display("FIGURE hit_full_ns %0.2f", worst);

        for (int h = 0; h < 4; h++) begin
            rate_req[h] = 1;
        end
        for (int h = 0; h < 4; h++) begin
            wait_rate(h, 1);
        end
        cycles(20);
        latency_pass(1, worst);
        $display("FIGURE hit_half_ns %0.2f", worst);

        for (int h = 0; h < 4; h++) begin
            rate_req[h] = 0;
        end
        for (int h = 0; h < 4; h++) begin
            wait_rate(h, 0);
        end
        for (int h = 0; h < 4; h++) begin
            cmd = read_line(h, line_at(LAT_PAGE, 4 * h), EXPECT_LEGAL);
        end
        wait_idle();
    endtask

    // Directed sequences with outcomes from the reference model
    logic [159:0] program_mem [0:4095];

    task automatic run_program(string path);
        logic [159:0] rec;
        int kind;
        int a;
        int flags;
        int expect_code;
        logic [47:0] field;
        logic [47:0] value;
        logic [31:0] word;
        int cmd;
        longint line;
        for (int i = 0; i < 4096; i++) begin
            program_mem[i] = '0;
        end
        $readmemh(path, program_mem);
        for (int pc = 0; pc < 4096; pc++) begin
            rec = program_mem[pc];
            if ($isunknown(rec)) begin
                break;
            end
            kind = int'(rec[159:152]);
            a = int'(rec[151:144]);
            flags = int'(rec[143:136]);
            expect_code = int'(rec[135:128]);
            field = rec[127:80];
            value = rec[79:32];
            word = rec[31:0];
            line = longint'(field[35:6]);
            cmd = 0;
            case (kind)
                0: break;
                1: cmd = read_line(a, line, expect_code, longint'(value), word, expect_code <= EXPECT_WRITE);
                2: cmd = write_line_as(a, line, int'(value), expect_code);
                3: begin
                    logic [31:0] mask;
                    mask = 32'h0;
                    if ((flags & 2) != 0) begin
                        mask = a == CFG_READ_MAP ? 32'h8FFF_FFFF : 32'hFFFF_FFFF;
                    end else if ((flags & 4) != 0) begin
                        mask = 32'h8000_0000;
                    end
                    cmd = config_op(a, field, value[35:0], expect_code == 8'hFF ? -1 : expect_code, word, mask);
                end
                4: cycles(int'(value));
                5: wait_idle();
                6: begin
                    wait_idle();
                    if (expect_code == 0) begin
                        if (host_copy[a].exists(line)) begin
                            fail($sformatf("program step %0d: host %0d still holds line %08h (%s)", pc, a, line,
                                           ident_text(host_copy[a][line])));
                        end
                    end else begin
                        ident_t want;
                        want = expect_code == 1 ? init_ident(longint'(value)) : write_ident(int'(value));
                        if (!host_copy[a].exists(line) || host_copy[a][line].written != want.written
                            || host_copy[a][line].id != want.id
                            || (!want.written && host_copy[a][line].rline != want.rline)) begin
                            fail($sformatf("program step %0d: host %0d does not hold %s of line %08h", pc, a,
                                           ident_text(want), line));
                        end
                    end
                end
                7: begin
                    get_delay_min = int'(value);
                    get_delay_max = int'(word);
                end
                8: suspect[line] = 1;
                9: snoop_delay[a] = int'(value);
                10: note($sformatf("section %0d", a));
                default: fail($sformatf("program step %0d: unknown record kind %0d", pc, kind));
            endcase
            if (cmd != 0 && (flags & 1) != 0) begin
                wait_cmd(cmd);
            end
        end
        wait_idle();
    endtask

    localparam int PROBE_PAGE = 24'h000FF0;
    localparam int LOOKUP_PAGE = 24'h000FE1;

    // READ_MAP packets back to back while every host misses on the same
    // page, so that configuration and miss lookups meet at the translation
    // port. The decoder goes first and the miss waits.
    task automatic lookups_against_misses();
        int cmd;
        note("configuration lookups against misses");
        map_pages(LOOKUP_PAGE, 1);
        for (int n = 0; n < 40; n++) begin
            cmd = config_op(CFG_READ_MAP, 48'(LOOKUP_PAGE), '0, 0,
                            {1'b1, 3'b0, 28'(remote_page(LOOKUP_PAGE))}, 32'h8FFF_FFFF);
        end
        for (int k = 0; k < 16; k++) begin
            for (int h = 0; h < 4; h++) begin
                void'(read_line(h, line_at(LOOKUP_PAGE, 4 * k + h), EXPECT_INIT,
                                rline_of(remote_page(LOOKUP_PAGE), line_at(LOOKUP_PAGE, 4 * k + h))));
            end
        end
        wait_cmd(cmd);
        wait_idle();
    endtask

    // Twelve lines of one snoop-filter set in each bank, each read by one
    // host. From the third line on every read evicts an entry, whose holder
    // must be snooped, so at most two lines of a set are still held at the
    // end.
    localparam int VICTIM_PAGE = 24'h00070D;

    task automatic victim_stream();
        int cmd;
        int held;
        note("twelve victims in one snoop-filter set of each bank");
        for (int t = 0; t < 12; t++) begin
            cmd = config_op(CFG_MAP, 48'(VICTIM_PAGE + 16 * t), remote_page(VICTIM_PAGE + 16 * t), 0);
        end
        wait_cmd(cmd);
        for (int t = 0; t < 12; t++) begin
            for (int b = 0; b < 4; b++) begin
                void'(read_line((t + b) % 4, line_at(VICTIM_PAGE + 16 * t, b), EXPECT_LEGAL));
            end
        end
        wait_idle();

        for (int b = 0; b < 4; b++) begin
            held = 0;
            for (int t = 0; t < 12; t++) begin
                for (int h = 0; h < 4; h++) begin
                    if (host_copy[h].exists(line_at(VICTIM_PAGE + 16 * t, b))) begin
                        held++;
                    end
                end
            end
            if (held > 2) begin
                fail($sformatf("victims in bank %0d: hosts still hold %0d lines of one snoop-filter set", b, held));
            end
        end
    endtask

    // A host that writes a line while its own READ of it is open may keep
    // that READ's data as a shared copy, so the block must snoop the writer
    // behind the data before the WRITE completes; the scoreboard checks the
    // writer's copy at WR_CMP. Host 0 sends the READ and the WRITE in
    // consecutive link cycles, on a line that misses, one that host 0 held
    // before, one that host 2 holds, and one that both hold, in every bank.
    localparam int OWN_PAGE = 24'h000FE4;

    task automatic write_over_own_read();
        longint line;
        int id;
        int cmd;
        note("WRITE of a line while the writer's own READ of it is open");
        map_pages(OWN_PAGE, 1);
        write_over_read[0] = 1;

        // earlier holders
        for (int k = 0; k < 16; k++) begin
            line = line_at(OWN_PAGE, k);
            if (k / 4 == 1 || k / 4 == 3) begin
                void'(read_line(0, line, EXPECT_LEGAL));
            end
            if (k / 4 >= 2) begin
                void'(read_line(2, line, EXPECT_LEGAL));
            end
        end
        wait_idle();

        for (int k = 0; k < 16; k++) begin
            line = line_at(OWN_PAGE, k);

            // READ, WRITE header and its two data flits back to back
            id = alloc_id();
            void'(read_line(0, line, EXPECT_LEGAL));
            cmd = write_line_as(0, line, id, 0);
            wait_cmd(cmd);
            wait_idle();

            // a later WRITE by another host, then reads of its data
            id = alloc_id();
            cmd = write_line_as(1, line, id, 0);
            wait_cmd(cmd);
            void'(read_line(0, line, EXPECT_WRITE, id));
            void'(read_line(2, line, EXPECT_WRITE, id));
            wait_idle();
        end
        write_over_read[0] = 0;
    endtask

    // Invalidations of both ways of one cache set close together. Line X
    // and line Y = X + 512 share bank and cache set, so one tag word holds
    // both. Each case takes a set of its own and ends with READs that must
    // return the new data, which fails if one tag update overwrote the other.
    localparam int SET_PAGE = 24'h000970;

    function automatic longint set_line(int pair, int bank);
        return line_at(SET_PAGE + pair / 16, 4 * (pair % 16) + bank);
    endfunction

    task automatic read_back(longint line, int id);
        void'(read_line(2, line, EXPECT_WRITE, id));
        void'(read_line(3, line, EXPECT_WRITE, id));
    endtask

    task automatic same_set_writes();
        longint x;
        longint y;
        int id_x;
        int id_y;
        int pair;
        int cmd;
        note("WRITEs and fills of both ways of one cache set close together");
        map_pages(SET_PAGE, 16);

        // Host 2 holds X and host 3 holds Y of the 20 WRITE pairs, and host 3
        // holds Y of the 24 fill pairs. No two pairs share a cache set.
        for (pair = 0; pair < 44; pair++) begin
            x = set_line(pair, pair % 4);
            if (pair < 20) begin
                void'(read_line(2, x));
            end
            void'(read_line(3, x + 512));
        end
        wait_idle();
        pair = 0;

        // two channels, the second WRITE 0 to 3 cycles behind the first
        for (int gap = 0; gap < 4; gap++) begin
            for (int b = 0; b < 4; b++) begin
                x = set_line(pair, b);
                y = x + 512;
                pair++;
                id_x = alloc_id();
                id_y = alloc_id();
                void'(write_line_as(0, x, id_x, 0));
                cycles(gap);
                void'(write_line_as(1, y, id_y, 0));
                wait_idle();
                read_back(x, id_x);
                read_back(y, id_y);
                wait_idle();
            end
        end

        // One channel. Host 0 withholds its wide credits until both WRITEs
        // wait for a tx slot, so that they issue in consecutive cycles as
        // slots come back.
        for (int b = 0; b < 4; b++) begin
            x = set_line(pair, b);
            y = x + 512;
            pair++;
            tx_hold[0] = 1;
            tx_release[0][1] = 1000;
            for (int n = 0; n < (tx_balance[0][0] + 21) / 2; n++) begin
                void'(read_line(0, probe_line[0]));
            end
            while (host_queue[0].size() != 0) begin
                @(posedge fab_clk);
            end
            cycles(100);
            id_x = alloc_id();
            id_y = alloc_id();
            void'(write_line_as(0, x, id_x, 0));
            cmd = write_line_as(0, y, id_y, 0);
            while (host_queue[0].size() != 0) begin
                @(posedge fab_clk);
            end
            cycles(40);
            tx_release[0][0] = 1000;
            wait_cmd(cmd);
            wait_idle();
            tx_hold[0] = 0;
            tx_release[0][0] = 0;
            tx_release[0][1] = 0;
            read_back(x, id_x);
            read_back(y, id_y);
            wait_idle();
        end

        // a fill of X beside a WRITE of Y, swept over the fill's steps
        get_delay_min = 12;
        get_delay_max = 12;
        for (int offset = 0; offset < 24; offset++) begin
            x = set_line(pair, offset % 4);
            y = x + 512;
            pair++;
            id_y = alloc_id();
            void'(read_line(2, x, EXPECT_INIT, rline_of(remote_page(page_of(x)), x)));
            cycles(4 + offset);
            void'(write_line_as(0, y, id_y, 0));
            wait_idle();
            void'(read_line(1, x, EXPECT_INIT, rline_of(remote_page(page_of(x)), x)));
            read_back(y, id_y);
            wait_idle();
        end
        get_delay_min = 4;
        get_delay_max = 24;
    endtask

    // A WRITE by another host snoops the requester of a miss while its fill
    // is still with the router. Four steps of four READs, one line per bank
    // and one channel per step, keep all four miss registers of every bank
    // busy, and the channels rotate over the steps from round to round, so
    // each register serves each channel. Each SNOOP must reach the requester
    // after its DATA1.
    localparam int FILL_PAGE = 24'h000C64;
    localparam int FILL_GET_CYCLES = 400;

    task automatic snoops_behind_fills();
        longint line;
        int requester;
        int writer;
        int gets;
        int delay_min;
        int delay_max;
        note("a WRITE during the fill of each miss register and channel");
        map_pages(FILL_PAGE, 4);
        delay_min = get_delay_min;
        delay_max = get_delay_max;
        get_delay_min = FILL_GET_CYCLES;
        get_delay_max = FILL_GET_CYCLES;
        for (int round = 0; round < 4; round++) begin

            // misses, one line per bank in each step
            for (int step = 0; step < 4; step++) begin
                requester = (step + round) % 4;
                gets = gets_seen;
                for (int b = 0; b < 4; b++) begin
                    line = line_at(FILL_PAGE + round, 4 * step + b);
                    void'(read_line(requester, line, EXPECT_INIT, rline_of(remote_page(FILL_PAGE + round), line)));
                end
                for (int n = 0; n < 200 && gets_seen - gets < 4; n++) begin
                    @(posedge fab_clk);
                end
                if (gets_seen - gets < 4) begin
                    fail($sformatf("fill sweep: %0d of 4 GETs of step %0d seen", gets_seen - gets, step));
                end
                cycles(10);
            end

            // writes in step order, fills still out
            for (int step = 0; step < 4; step++) begin
                requester = (step + round) % 4;
                writer = (requester + 1 + round % 3) % 4;
                for (int b = 0; b < 4; b++) begin
                    void'(write_line_as(writer, line_at(FILL_PAGE + round, 4 * step + b), alloc_id(), 0));
                end
                cycles(16);
            end

            // no SNOOP while its READ is unanswered
            for (int n = 0; n < 4000 && !all_idle() && errors == 0; n++) begin
                for (int step = 0; step < 4; step++) begin
                    requester = (step + round) % 4;
                    for (int b = 0; b < 4; b++) begin
                        line = line_at(FILL_PAGE + round, 4 * step + b);
                        if (snoop_ns[requester].exists(line) && !data_ns[requester].exists(line)) begin
                            fail($sformatf("fill sweep: host %0d got the SNOOP of line %08h before its READ's data",
                                           requester, line));
                        end
                    end
                end
                @(posedge fab_clk);
            end
            wait_idle();

            for (int step = 0; step < 4; step++) begin
                requester = (step + round) % 4;
                for (int b = 0; b < 4; b++) begin
                    line = line_at(FILL_PAGE + round, 4 * step + b);
                    check_snoop_after_data(requester, line,
                                           $sformatf("fill sweep bank %0d step %0d", b, step));
                    if (host_copy[requester].exists(line)) begin
                        fail($sformatf("fill sweep: host %0d keeps %s of line %08h after its WRITE completed",
                                       requester, ident_text(host_copy[requester][line]), line));
                    end
                end
            end
        end
        get_delay_min = delay_min;
        get_delay_max = delay_max;
    endtask

    // MAP and UNMAP while every host reads the 16 lines of one page that
    // share bank 0, as fast as it can, first with READs only and then with
    // one WRITE in ten. Slot precedence must still leave the decoder's INVALs
    // their turn at the bank, so each MAP that moves the page and each UNMAP
    // is answered within REMAP_BOUND_NS. A full bank takes a request every
    // other cycle, so its 16 INVALs, each behind at most one round-robin turn
    // of the four channels, need about 160 cycles, and the snoops of the
    // hosts' copies and the WRITEs' PUTs add a few hundred ns.
    localparam int REMAP_PAGE = 24'h000A37;
    localparam real REMAP_BOUND_NS = 2000.0;

    task automatic timed_config(int op, logic [35:0] rpage, string label);
        int cmd;
        real start;
        start = now_ns();
        cmd = config_op(op, 48'(REMAP_PAGE), rpage, 0);
        while (!cmd_done[cmd] && now_ns() - start < REMAP_BOUND_NS) begin
            @(posedge fab_clk);
        end
        if (!cmd_done[cmd]) begin
            fail($sformatf("%s not answered within %0.0f ns", label, REMAP_BOUND_NS));
            return;
        end
        note($sformatf("%s answered after %0.0f ns", label, now_ns() - start));
    endtask

    task automatic remaps_under_reads();
        string traffic;
        note("MAP and UNMAP while every host reads one bank");
        map_pages(REMAP_PAGE, 1);
        pool.delete();
        for (int k = 0; k < 16; k++) begin
            pool.push_back(line_at(REMAP_PAGE, 4 * k));
        end
        for (int write_pct = 0; write_pct <= 10; write_pct += 10) begin
            traffic = write_pct == 0 ? "READs" : "READs and WRITEs";
            for (int h = 0; h < 4; h++) begin
                max_outstanding[h] = 48;
                write_over_read[h] = 1;
                gen_write_pct[h] = write_pct;
                gen_limit[h] = -1;
                gen_mode[h] = 3;
            end
            cycles(200);
            timed_config(CFG_MAP, remote_page(REMAP_PAGE) ^ 36'h0_0020_0000,
                         $sformatf("MAP of page %06h to a new remote page under %s to bank 0", REMAP_PAGE, traffic));
            timed_config(CFG_MAP, remote_page(REMAP_PAGE),
                         $sformatf("MAP of page %06h back to its remote page under %s to bank 0", REMAP_PAGE, traffic));
            timed_config(CFG_UNMAP, '0, $sformatf("UNMAP of page %06h under %s to bank 0", REMAP_PAGE, traffic));

            // The scoreboard judges an ERR_CMP by the mapping at its arrival,
            // so the READs sent while the page is unmapped drain before the
            // page is mapped again.
            stop_generators();
            wait_idle();
            map_pages(REMAP_PAGE, 1);
        end
        for (int h = 0; h < 4; h++) begin
            write_over_read[h] = 0;
            gen_write_pct[h] = 0;
        end
    endtask

    task automatic run_directed();
        map_pages(PROBE_PAGE, 1);
        set_probe_lines(PROBE_PAGE);
        wait_idle();

        // DATA1 need not follow its DATA0 in the next cycle
        data1_gap_max = 3;
        run_program("tests/cases/directed.hex");
        data1_gap_max = 0;
        lookups_against_misses();
        victim_stream();
        write_over_own_read();
        same_set_writes();
        snoops_behind_fills();
        remaps_under_reads();
        probe_cfg_credits();
    endtask

    // Races: crossed writes, a link reset during a snoop,
    // snoop and data order, one snoop-filter set at full rate.
    localparam int RACE_PAGE = 24'h000200;

    task automatic crossed_writes();
        int cmd;
        int ids [2][16];
        note("crossed writes with request credits exhausted");
        for (int n = 0; n < 16; n++) begin
            for (int h = 0; h < 4; h++) begin
                void'(read_line(h, line_at(RACE_PAGE, n)));
                void'(read_line(h, line_at(RACE_PAGE, 16 + n)));
            end
        end
        wait_idle();
        for (int n = 0; n < 16; n++) begin
            ids[0][n] = alloc_id();
            ids[1][n] = alloc_id();
            void'(write_line_as(0, line_at(RACE_PAGE, 16 + n), ids[0][n], 0));
            void'(write_line_as(1, line_at(RACE_PAGE, n), ids[1][n], 0));
        end
        wait_idle();
        for (int n = 0; n < 16; n++) begin
            void'(read_line(2, line_at(RACE_PAGE, n), EXPECT_WRITE, ids[1][n]));
            void'(read_line(3, line_at(RACE_PAGE, 16 + n), EXPECT_WRITE, ids[0][n]));
        end
        wait_idle();
    endtask

    task automatic reset_during_snoop();
        int cmd;
        int id;
        int seen;
        longint line;
        note("link reset of a snooped host during its snoop");
        line = line_at(RACE_PAGE, 40);
        cmd = read_line(0, line);
        wait_cmd(cmd);
        snoop_delay[0] = 100000;
        seen = snoops_seen[0];
        id = alloc_id();
        cmd = write_line_as(1, line, id, 0);
        while (snoops_seen[0] == seen) begin
            @(posedge fab_clk);
        end
        cycles(20);
        pulse_link_reset(0, 32.0);
        wait_cmd(cmd, 2000.0);
        if (cmd_cancelled.exists(cmd)) begin
            fail("the write of the snooped line was cancelled");
        end
        snoop_delay[0] = 0;
        wait_all_ready();
        cmd = read_line(0, line, EXPECT_WRITE, id);
        wait_cmd(cmd);
        wait_idle();
    endtask

    task automatic snoop_data_order();
        longint line;
        int id;
        note("snoop and data order, hits and misses against writes");
        for (int offset = 0; offset < 12; offset++) begin
            line = line_at(RACE_PAGE, 48 + (offset % 8));
            void'(read_line(0, line));
            wait_idle();
            void'(read_line(0, line));
            void'(read_line(3, line));
            cycles(offset);
            id = alloc_id();
            void'(write_line_as(1, line, id, 0));
            wait_idle();
            void'(read_line(2, line, EXPECT_WRITE, id));
        end
        get_delay_min = 30;
        get_delay_max = 30;
        for (int offset = 0; offset < 12; offset++) begin
            line = line_at(RACE_PAGE + 1, offset);
            void'(read_line(0, line));
            cycles(2 * offset);
            id = alloc_id();
            void'(write_line_as(1, line, id, 0));
            wait_idle();
            void'(read_line(2, line, EXPECT_WRITE, id));
            wait_idle();
        end
        get_delay_min = 4;
        get_delay_max = 24;
        wait_idle();
    endtask

    task automatic two_writes();
        longint line;
        int id0;
        int id1;
        note("two writes of one line");
        for (int offset = 0; offset < 6; offset++) begin
            line = line_at(RACE_PAGE + 1, 20 + offset);
            void'(read_line(2, line));
            void'(read_line(3, line));
            wait_idle();
            id0 = alloc_id();
            id1 = alloc_id();
            void'(write_line_as(0, line, id0, 0));
            cycles(offset);
            void'(write_line_as(1, line, id1, 0));
            wait_idle();
            void'(read_line(2, line));
            void'(read_line(3, line));
            wait_idle();
        end
    endtask

    // Two writes of one line while the PUT path is busy. The first write's
    // snoop reaches its holder before the second write leaves, so the bank
    // sees the first one first, while the first one's data still queues
    // behind its channel's earlier writes. The remote line must end with the
    // second write's data.
    task automatic write_order();
        longint line;
        int seen;
        int second;
        int cmd;
        note("two writes of one line while the PUT path is busy");
        for (int offset = 0; offset < 4; offset++) begin
            line = line_at(RACE_PAGE + 3, 4 * offset);
            cmd = read_line(0, line);
            wait_cmd(cmd);
            wait_idle();
            snoop_delay[0] = 200;
            seen = snoops_seen[0];
            for (int n = 0; n < 4; n++) begin
                void'(write_line_as(0, line_at(RACE_PAGE + 3, 33 + 4 * n), alloc_id(), 0));
                void'(write_line_as(3, line_at(RACE_PAGE + 3, 34 + 4 * n), alloc_id(), 0));
            end
            for (int n = 0; n < 2 + 2 * offset; n++) begin
                void'(write_line_as(1, line_at(RACE_PAGE + 3, 35 + 4 * n), alloc_id(), 0));
            end
            void'(write_line_as(1, line, alloc_id(), 0));
            while (snoops_seen[0] == seen) begin
                @(posedge fab_clk);
            end
            second = alloc_id();
            void'(write_line_as(2, line, second, 0));
            wait_idle();
            snoop_delay[0] = 0;
            void'(read_line(2, line, EXPECT_WRITE, second));
            void'(read_line(3, line, EXPECT_WRITE, second));
            void'(read_line(0, line, EXPECT_WRITE, second));
            wait_idle();
        end
    endtask

    task automatic lookup_rate(int count, output real gbps);
        int flits_before;
        int total;
        flits_before = 0;
        for (int h = 0; h < 4; h++) begin
            flits_before += data_flits[h];
        end
        for (int h = 0; h < 4; h++) begin
            gen_mode[h] = 2;
        end
        cycles(100);
        flits_before = 0;
        for (int h = 0; h < 4; h++) begin
            flits_before += data_flits[h];
        end
        #600ns;
        total = 0;
        for (int h = 0; h < 4; h++) begin
            total += data_flits[h];
        end
        gbps = real'(total - flits_before) * 32.0 / 600.0;
        stop_generators();
        wait_idle();
    endtask

    task automatic one_set_lookups();
        real one_set;
        real many_sets;
        longint first;
        longint second;
        int id;
        note("lookups to one snoop-filter set in every cycle");

        // two lines of bank 0 in one snoop-filter set (line stride 1024)
        first = line_at(RACE_PAGE + 4, 0);
        second = first + 1024;
        map_pages(RACE_PAGE + 4 + 16, 1);
        pool.delete();
        pool.push_back(first);
        pool.push_back(second);
        for (int h = 0; h < 4; h++) begin
            void'(read_line(h, first));
            void'(read_line(h, second));
        end
        wait_idle();
        lookup_rate(0, one_set);

        // many sets of the same bank
        pool.delete();
        for (int n = 0; n < 16; n++) begin
            pool.push_back(line_at(RACE_PAGE + 5, 4 * n));
        end
        for (int h = 0; h < 4; h++) begin
            for (int n = 0; n < 16; n++) begin
                void'(read_line(h, pool[n]));
            end
        end
        wait_idle();
        lookup_rate(0, many_sets);
        $display("FIGURE sf_one_set_gbps %0.2f", one_set);
        $display("FIGURE sf_many_sets_gbps %0.2f", many_sets);
        if (one_set < 0.9 * many_sets) begin
            fail($sformatf("lookups to one set run at %0.2f GB/s against %0.2f GB/s to many sets", one_set,
                           many_sets));
        end

        // every reader of the set is still known: a write snoops them all
        id = alloc_id();
        void'(write_line_as(0, first, id, 0));
        id = alloc_id();
        void'(write_line_as(3, second, id, 0));
        wait_idle();
    endtask

    // The host got the line's DATA1 and a SNOOP of it after that.
    task automatic check_snoop_after_data(int host, longint line, string label);
        if (!data_ns[host].exists(line) || !snoop_ns[host].exists(line)) begin
            fail($sformatf("%s: host %0d did not get both data and a SNOOP of line %08h", label, host, line));
        end else if (snoop_ns[host][line] < data_ns[host][line]) begin
            fail($sformatf("%s: host %0d got the SNOOP of line %08h at %0.1f ns, before its DATA1 at %0.1f ns",
                           label, host, line, snoop_ns[host][line], data_ns[host][line]));
        end
    endtask

    // The write completed after the host's SNOOP_RSP, sent after `since`.
    task automatic check_done_after_answer(int id, int host, real since, string label);
        if (!write_done_ns.exists(id)) begin
            fail($sformatf("%s: write %06h has no WR_CMP", label, id));
        end else if (snoop_rsp_ns[host] < since) begin
            fail($sformatf("%s: host %0d sent no SNOOP_RSP before write %06h completed", label, host, id));
        end else if (write_done_ns[id] < snoop_rsp_ns[host]) begin
            fail($sformatf("%s: write %06h completed at %0.1f ns, before host %0d answered at %0.1f ns", label, id,
                           write_done_ns[id], host, snoop_rsp_ns[host]));
        end
    endtask

    // link reset during a snoop, snooped host's write queued, from the message model (cases 3 and 8)
    task automatic reset_behind_write();
        longint line;
        int first;
        int second;
        int third;
        int last;
        int write_cmd;
        int cmd;
        int seen;
        real start;
        note("link reset during a snoop, with the snooped host's write queued");
        for (int step = 0; step < 5; step++) begin
            line = line_at(RACE_PAGE + 1, 44 + step);

            // in step 4 host 1 grants no narrow credit, so the snoop waits in its tx FIFO
            if (step == 4) begin
                tx_grant_max[1][1] = 0;
                pulse_link_reset(1, 32.0);
                wait_all_ready();
            end
            cmd = read_line(1, line);
            wait_cmd(cmd);
            wait_idle();
            first = alloc_id();
            second = alloc_id();
            seen = snoops_seen[1];
            snoop_delay[1] = step == 2 ? 20 : 0;
            write_cmd = write_line_as(0, line, first, 0);
            cycles(6);
            void'(write_line_as(1, line, second, 0));

            // Steps 0 and 1 reset the link a fixed time after the writes, step 2
            // while host 1 holds the snoop, step 3 just after its answer, and
            // step 4 while the snoop waits for a narrow credit.
            if (step < 2) begin
                cycles(8 * step);
            end else if (step == 4) begin
                cycles(60);
                if (snoops_seen[1] != seen) begin
                    fail("link reset behind a write: a SNOOP reached host 1 without a narrow credit");
                end
                tx_grant_max[1][1] = 31;
            end else begin
                for (int n = 0; n < 400 && snoops_seen[1] == seen; n++) begin
                    @(posedge fab_clk);
                end
                if (snoops_seen[1] == seen) begin
                    fail($sformatf("link reset behind a write: no SNOOP of line %08h reached host 1", line));
                end
                cycles(5 - step);
            end
            pulse_link_reset(1, 32.0);
            snoop_delay[1] = 0;
            wait_cmd(write_cmd, 2000.0);
            wait_all_ready();
            wait_idle();

            // the line holds the write that the router took last
            last = first;
            if (write_put.exists(second) && put_index[second] > put_index[first]) begin
                last = second;
            end
            cmd = read_line(1, line, EXPECT_WRITE, last);
            wait_cmd(cmd);

            // the next write of the line still waits for its own snoop
            cmd = read_line(2, line);
            wait_cmd(cmd);
            snoop_delay[2] = 100;
            start = now_ns();
            third = alloc_id();
            write_cmd = write_line_as(0, line, third, 0);
            wait_cmd(write_cmd);
            snoop_delay[2] = 0;
            check_done_after_answer(third, 2, start, "write after a link reset");
            wait_idle();
        end
    endtask

    // write during a held fill (R8) and snoop behind the fill, from the message model (cases 1 and 2)
    task automatic write_during_fill();
        longint line;
        int id;
        int cmd;
        int write_cmd;
        int gets;
        real start;
        note("write during a held fill, the GET answered before and after the PUT");
        for (int late = 0; late < 2; late++) begin
            line = line_at(RACE_PAGE + 1, 32 + late);
            get_late = late[0];
            get_delay_min = 200;
            get_delay_max = 200;
            start = now_ns();
            cmd = read_line(1, line);
            cycles(30);
            id = alloc_id();
            write_cmd = write_line_as(0, line, id, 0);
            wait_cmd(write_cmd);
            wait_cmd(cmd);
            check_snoop_after_data(1, line, "write during a fill");
            check_done_after_answer(id, 1, start, "write during a fill");

            // the fill was not installed
            get_late = 0;
            get_delay_min = 4;
            get_delay_max = 24;
            gets = gets_seen;
            cmd = read_line(2, line, EXPECT_WRITE, id);
            wait_cmd(cmd);
            if (gets_seen == gets) begin
                fail($sformatf("write during a fill: the read of line %08h after WR_CMP hit on the fill", line));
            end
            void'(read_line(1, line, EXPECT_WRITE, id));
            wait_idle();
        end
    endtask

    // snoop held behind tx data, from the message model (case 4)
    task automatic snoop_behind_tx_data();
        longint line;
        int balance;
        int cmd;
        int id;
        real start;
        note("snoop behind read data held in the tx FIFO");
        line = line_at(RACE_PAGE + 1, 36);
        cmd = read_line(2, line);
        wait_cmd(cmd);
        wait_idle();

        // host 1 spends its wide credits and returns none
        tx_hold[1] = 1;
        balance = tx_balance[1][0];
        for (int n = 0; n < (balance + 1) / 2; n++) begin
            void'(read_line(1, probe_line[1]));
        end
        cycles(200);
        start = now_ns();
        cmd = read_line(1, line);
        cycles(40);
        id = alloc_id();
        void'(write_line_as(0, line, id, 0));
        cycles(60);
        if (data_ns[1].exists(line)) begin
            fail($sformatf("snoop behind tx data: data of line %08h reached host 1 while it held its credits", line));
        end
        tx_hold[1] = 0;
        wait_idle();
        check_snoop_after_data(1, line, "snoop behind tx data");
        check_done_after_answer(id, 1, start, "snoop behind tx data");
    endtask

    // A snoop held behind wide data must not hold the snoop of another line.
    // Host 0 holds A (bank 0) and B (bank 1) and withholds its wide credits
    // with B's data queued, so host 1's SNOOP of B waits. Host 3's SNOOP of A
    // must still reach host 0, and host 3's WRITE must complete. No snoop
    // latency is specified, so the bound is twice the 18 ns read-hit limit,
    // which covers a WRITE's way in and a snoop's way out (an idle block
    // takes about 26 ns).
    localparam real SNOOP_PASS_NS = 36.0;

    task automatic snoop_past_held_snoop();
        longint line_a;
        longint line_b;
        int balance;
        int cmd;
        int write_cmd;
        real start;
        note("snoop of one line past a snoop held behind another line's data");
        line_a = line_at(RACE_PAGE + 1, 52);
        line_b = line_at(RACE_PAGE + 1, 53);
        void'(read_line(0, line_a));
        cmd = read_line(0, line_b);
        wait_cmd(cmd);
        wait_idle();
        snoop_ns[0].delete(line_a);
        snoop_ns[0].delete(line_b);
        data_ns[0].delete(line_b);

        // host 0 spends its wide credits, and B's data waits behind them
        tx_hold[0] = 1;
        tx_release[0][1] = 1000;
        balance = tx_balance[0][0];
        for (int n = 0; n < (balance + 1) / 2; n++) begin
            void'(read_line(0, probe_line[0]));
        end
        cycles(200);
        void'(read_line(0, line_b));
        cycles(60);
        void'(write_line_as(1, line_b, alloc_id(), 0));
        cycles(60);
        if (snoop_ns[0].exists(line_b)) begin
            fail($sformatf("snoop past a held snoop: host 0 got the SNOOP of line %08h ahead of its data", line_b));
        end

        write_cmd = write_line_as(3, line_a, alloc_id(), 0);
        while (host_queue[3].size() != 0) begin
            @(posedge fab_clk);
        end
        start = now_ns();
        while (!snoop_ns[0].exists(line_a) && now_ns() - start < SNOOP_PASS_NS) begin
            @(posedge fab_clk);
        end
        if (!snoop_ns[0].exists(line_a)) begin
            fail($sformatf("snoop past a held snoop: no SNOOP of line %08h at host 0 %0.0f ns after the WRITE, %s",
                           line_a, SNOOP_PASS_NS, "while the SNOOP of another line waits behind data"));
        end else begin
            note($sformatf("SNOOP of line %08h at host 0 %0.1f ns after host 3's WRITE", line_a,
                           snoop_ns[0][line_a] - start));
        end
        while (!cmd_done[write_cmd] && now_ns() - start < 600.0) begin
            @(posedge fab_clk);
        end
        if (!cmd_done[write_cmd]) begin
            fail($sformatf("snoop past a held snoop: host 3's WRITE of line %08h is still open", line_a));
        end

        tx_release[0][0] = 1000;
        wait_idle();
        tx_hold[0] = 0;
        tx_release[0][0] = 0;
        tx_release[0][1] = 0;
        check_snoop_after_data(0, line_b, "snoop past a held snoop");
    endtask

    // snoop not held behind a later read (R9), from the message model (case 5)
    task automatic snoop_past_waiting_read();
        longint line;
        int id;
        int cmd;
        int write_cmd;
        note("snoop to a host whose read waits behind the write");
        line = line_at(RACE_PAGE + 1, 37);
        cmd = read_line(1, line);
        wait_cmd(cmd);
        wait_idle();

        // The host forgets the line without telling the block, so its
        // presence bit stays and the write snoops it.
        host_copy[1].delete(line);
        snoop_ns[1].delete(line);
        data_ns[1].delete(line);
        slow_ack_rline = rline_of(remote_page(RACE_PAGE + 1), line);
        slow_ack_cycles = 300;
        id = alloc_id();
        write_cmd = write_line_as(0, line, id, 0);
        cycles(40);
        cmd = read_line(1, line, EXPECT_WRITE, id);
        wait_cmd(write_cmd);
        wait_cmd(cmd);
        wait_idle();
        if (!snoop_ns[1].exists(line) || !data_ns[1].exists(line) || snoop_ns[1][line] > data_ns[1][line]) begin
            fail($sformatf("snoop past a waiting read: host 1 did not get the SNOOP of line %08h before its data",
                           line));
        end
    endtask

    // changing lookups in consecutive cycles, from the pipeline model (cases 10 to 12 and 14)
    task automatic changing_lookups();
        longint held;
        longint other;
        longint line;
        int id;
        int seen [4];
        note("snoop-filter lookups that change their entry in consecutive cycles");

        // sets S, T, S: two reads, then a write of the first line
        for (int k = 0; k < 6; k++) begin
            held = line_at(RACE_PAGE + 4, 4 + 8 * k);
            other = line_at(RACE_PAGE + 4, 8 + 8 * k);
            if (k >= 3) begin
                void'(read_line(3, held));
                void'(read_line(3, other));
                wait_idle();
            end
            void'(read_line(0, held));
            void'(read_line(2, other));
            cycles(k % 3);
            id = alloc_id();
            void'(write_line_as(1, held, id, 0));
            wait_idle();
            if (host_copy[0].exists(held) && !(host_copy[0][held].written && host_copy[0][held].id == id)) begin
                fail($sformatf("changing lookups: host 0 kept %s of line %08h over write %06h",
                               ident_text(host_copy[0][held]), held, id));
            end
        end

        // six sets of one bank, each lookup adding a host
        for (int n = 0; n < 6; n++) begin
            void'(read_line(0, line_at(RACE_PAGE + 2, 4 * n)));
        end
        wait_idle();
        for (int h = 1; h < 4; h++) begin
            for (int n = 0; n < 6; n++) begin
                void'(read_line(h, line_at(RACE_PAGE + 2, 4 * ((n + 2 * h) % 6))));
            end
        end
        wait_idle();
        for (int h = 0; h < 4; h++) begin
            seen[h] = snoops_seen[h];
        end
        for (int n = 0; n < 6; n++) begin
            void'(write_line_as(0, line_at(RACE_PAGE + 2, 4 * n), alloc_id(), 0));
        end
        wait_idle();
        for (int h = 1; h < 4; h++) begin
            if (snoops_seen[h] - seen[h] != 6) begin
                fail($sformatf("changing lookups: host %0d got %0d snoops for 6 writes of lines it holds", h,
                               snoops_seen[h] - seen[h]));
            end
        end
    endtask

    // Host h withholds its wide credits, so its responses queue in the tx
    // wide FIFO and the skid in front of it. Requests take the lowest free
    // tracker entry, so the number of hits sent ahead moves the two requests
    // under test through every entry. A snoop behind an ERR_CMP must not
    // wait, because a narrow message never waits behind a wide one, and a
    // snoop behind data must wait for the data. Odd depths put a second
    // unmapped line in place of one hit.
    localparam int DEPTH_PAGE = RACE_PAGE + 8;

    // The hit lines sit at the top of the window (address bit 35 set) and
    // the swept lines at the bottom, so a snoop that picks up an address bit
    // from another slot's line reaches the host with the wrong address.
    localparam int TOP_PAGE = 24'h800000;

    // A snoop waits only for wide data that was queued before it. Host h
    // still withholds its wide credits. Four reads of new lines (entries 0
    // to 3) and their snoops take four snoop slots, then six hits take
    // entries 4 to 9 and the last 12 tx slots. Once the four lines' data has
    // left, every snoop must go, although the hits' data still waits.
    task automatic snoop_before_later_data(int h, int page, int probe_page);
        longint lines [4];
        string label;
        label = $sformatf("host %0d withholds credits, hits queued after its snoops", h);
        for (int k = 0; k < 4; k++) begin
            lines[k] = line_at(page, 48 + k);
            snoop_ns[h].delete(lines[k]);
            data_ns[h].delete(lines[k]);
            void'(read_line(h, lines[k], EXPECT_LEGAL));
        end
        while (host_queue[h].size() != 0) begin
            @(posedge fab_clk);
        end
        cycles(60);
        for (int k = 0; k < 4; k++) begin
            void'(write_line_as((h + 1) % 4, lines[k], alloc_id(), 0));
        end
        cycles(40);
        for (int k = 0; k < 4; k++) begin
            if (snoop_ns[h].exists(lines[k])) begin
                fail($sformatf("%s: the host got the SNOOP of line %08h while its data waits for a credit", label,
                               lines[k]));
            end
        end

        for (int n = 0; n < 6; n++) begin
            void'(read_line(h, line_at(probe_page, n % 4), EXPECT_LEGAL));
        end
        while (host_queue[h].size() != 0) begin
            @(posedge fab_clk);
        end
        cycles(40);
        tx_release[h][0] = 8;
        cycles(40);
        for (int k = 0; k < 4; k++) begin
            if (!snoop_ns[h].exists(lines[k])) begin
                fail($sformatf("%s: the SNOOP of line %08h still waits after the line's data has left", label,
                               lines[k]));
            end
        end

        tx_release[h][0] = 12;
        wait_idle();
        for (int k = 0; k < 4; k++) begin
            check_snoop_after_data(h, lines[k], label);
        end
        if (tx_balance[h][0] != 0 || tx_release[h][0] != 0) begin
            fail($sformatf("%s: the host has %0d wide credits left and %0d unused, expected none", label,
                           tx_balance[h][0], tx_release[h][0]));
        end
    endtask

    // Host h holds its wide credits and spends them on reads of four hit
    // lines, four reads at a time, then takes back the odd flit's credit.
    // Narrow credits keep coming back.
    task automatic spend_wide_credits(int h, longint lines [4]);
        int balance;
        int reads;
        tx_hold[h] = 1;
        tx_release[h][1] = 1000;
        balance = tx_balance[h][0];
        reads = (balance + 1) / 2;
        for (int n = 0; n < reads; n++) begin
            void'(read_line(h, lines[n % 4]));
            if (n % 4 == 3) begin
                cycles(100);
            end
        end
        cycles(200);
        tx_release[h][0] = 2 * reads - balance;
        wait_idle();
    endtask

    task automatic held_credit_depths(int h);
        longint probe [16];
        longint line;
        longint unmapped;
        longint refused [$];
        int hits;
        int requests;
        int released;
        int due;
        int cmd;
        int page;
        int held;
        longint held_line [$];
        real start;
        string label;
        note($sformatf("snoops and completions behind withheld wide credits of host %0d, at every tracker depth", h));
        page = DEPTH_PAGE + 2 * h;
        map_pages(page, 1);
        map_pages(TOP_PAGE | page, 1);
        for (int n = 0; n < 16; n++) begin
            probe[n] = line_at(TOP_PAGE | page, n);
            void'(read_line(h, probe[n], EXPECT_LEGAL));
        end
        for (int n = 0; n < 16; n++) begin
            void'(read_line((h + 3) % 4, line_at(page, 16 + n), EXPECT_LEGAL));
        end
        wait_idle();

        // Spend every wide credit, four reads at a time so that few entries
        // are used before the sweep. Narrow credits keep coming back.
        spend_wide_credits(h, probe[0:3]);

        for (int depth = -1; depth < 15; depth++) begin
            line = line_at(page, 17 + depth);
            label = $sformatf("host %0d withholds credits, %0d requests ahead", h, depth + 1);
            refused.delete();
            if (depth >= 0) begin
                refused.push_back(line_at(page + 1, depth));
            end
            if (depth % 2 == 1) begin
                refused.push_back(line_at(page + 1, 32 + depth));
            end
            hits = depth + 1 - refused.size();
            requests = hits + refused.size() + 1;
            due = 2 * hits + refused.size() + 2;
            snoop_ns[h].delete(line);
            data_ns[h].delete(line);
            for (int n = 0; n < hits; n++) begin
                data_ns[h].delete(probe[n]);
                void'(read_line(h, probe[n]));
            end
            foreach (refused[k]) begin
                void'(read_line(h, refused[k], EXPECT_ERROR));
            end
            void'(read_line(h, line, EXPECT_LEGAL));
            while (host_queue[h].size() != 0) begin
                @(posedge fab_clk);
            end

            // let the requests beyond the 20 reserved slots issue too
            cycles(40);
            released = requests > 10 ? 2 * (requests - 10) : 0;
            tx_release[h][0] = released;
            cycles(60);

            // the snoop of a line whose ERR_CMP waits is sent at once
            foreach (refused[k]) begin
                unmapped = refused[k];
                cmd = write_line_as((h + 2) % 4, unmapped, alloc_id(), EXPECT_ERROR);
                start = now_ns();
                while (!cmd_done[cmd] && now_ns() - start < 600.0) begin
                    @(posedge fab_clk);
                end
                if (!cmd_done[cmd]) begin
                    fail($sformatf("%s: the write of line %08h waits behind an ERR_CMP that the host has no credit for",
                                   label, unmapped));
                end
            end

            // Snoops of hit lines whose data still waits take the lowest
            // slots first, so the swept line's snoop lands in slot depth %
            // SNOOP_SLOTS. A partition holds the data of four WRITEs, so
            // past three held lines the writes move on to the next host.
            held = depth < 0 ? 0 : depth % SNOOP_SLOTS;
            held_line.delete();
            for (int n = 0; n < hits && held_line.size() < held; n++) begin
                if (!data_ns[h].exists(probe[n])) begin
                    held_line.push_back(probe[n]);
                end
            end
            foreach (held_line[k]) begin
                snoop_ns[h].delete(held_line[k]);
                void'(write_line_as((h + 1 + k / 3) % 4, held_line[k], alloc_id(), 0));
            end
            cycles(60);

            // The snoop of a line whose data waits is held behind it. The
            // banks issue out of order, so the released credits may already
            // have taken this line's data, and then its snoop may follow.
            void'(write_line_as((h + 1) % 4, line, alloc_id(), 0));
            cycles(100);
            if (snoop_ns[h].exists(line) && !(data_ns[h].exists(line) && data_ns[h][line] <= snoop_ns[h][line])) begin
                fail($sformatf("%s: the host got the SNOOP of line %08h while its data waits for a credit", label,
                               line));
            end
            foreach (held_line[k]) begin
                if (snoop_ns[h].exists(held_line[k])) begin
                    fail($sformatf("%s: the host got the SNOOP of line %08h while its data waits for a credit",
                                   label, held_line[k]));
                end
            end
            tx_release[h][0] = due - released;
            wait_idle();
            check_snoop_after_data(h, line, label);
            if (tx_balance[h][0] != 0 || tx_release[h][0] != 0) begin
                fail($sformatf("%s: the host has %0d wide credits left and %0d unused, expected none", label,
                               tx_balance[h][0], tx_release[h][0]));
            end
        end
        snoop_before_later_data(h, page, TOP_PAGE | page);
        tx_hold[h] = 0;
        tx_release[h][1] = 0;
        wait_idle();
    endtask

    // A snoop follows all data of its line queued before it, also when two
    // READs of the line hold data. Host h withholds its wide credits and
    // reads lines of one bank, so their data queues in request order: hits
    // ahead, then the swept line twice. Requests take the lowest free entry,
    // so the hits ahead put the second READ in entry k and the first in
    // entry k - 1. For k = 0 one hit leaves first and frees entry 0 for the
    // second READ. Once the data of the first READ has left, the snoop must
    // still wait for the second.
    localparam int TWICE_PAGE = RACE_PAGE + 16;

    task automatic snoop_behind_second_read(int h);
        longint filler [14];
        longint line;
        int ahead;
        int early;
        int first_cmd;
        int second_cmd;
        string label;
        note($sformatf("snoops of lines that host %0d read twice, the second READ in every tracker entry", h));
        map_pages(TWICE_PAGE, 2);
        for (int n = 0; n < 14; n++) begin
            filler[n] = line_at(TWICE_PAGE + 1, 4 * n + 1);
            void'(read_line(h, filler[n], EXPECT_LEGAL));
        end
        for (int k = 0; k < 16; k++) begin
            void'(read_line((h + 3) % 4, line_at(TWICE_PAGE, 4 * k + 1), EXPECT_LEGAL));
        end
        wait_idle();

        spend_wide_credits(h, filler[0:3]);

        for (int k = 0; k < 16; k++) begin
            line = line_at(TWICE_PAGE, 4 * k + 1);
            label = $sformatf("host %0d withholds credits, line read twice, second READ in entry %0d", h, k);
            snoop_ns[h].delete(line);
            data_ns[h].delete(line);
            ahead = k == 0 ? 1 : k - 1;
            for (int n = 0; n < ahead; n++) begin
                void'(read_line(h, filler[n]));
            end
            first_cmd = read_line(h, line);
            early = 0;
            if (k == 0) begin
                while (host_queue[h].size() != 0) begin
                    @(posedge fab_clk);
                end
                cycles(40);
                early = 2;
                tx_release[h][0] = early;
                cycles(40);
            end
            second_cmd = read_line(h, line);
            while (host_queue[h].size() != 0) begin
                @(posedge fab_clk);
            end

            // the tx slots take ten READs, so the first hits leave for the rest
            cycles(40);
            if (ahead + 2 > 10) begin
                early = 2 * (ahead + 2 - 10);
                tx_release[h][0] = early;
            end
            cycles(60);

            void'(write_line_as((h + 1) % 4, line, alloc_id(), 0));
            cycles(100);
            if (snoop_ns[h].exists(line)) begin
                fail($sformatf("%s: the host got the SNOOP of line %08h while its data waits for a credit", label,
                               line));
            end

            // the hits ahead and the first READ leave
            tx_release[h][0] = 2 * ahead - early + 2;
            cycles(60);
            if (!cmd_done[first_cmd] || cmd_done[second_cmd]) begin
                fail($sformatf("%s: the data of the first READ of line %08h did not leave alone on its credits",
                               label, line));
            end
            if (snoop_ns[h].exists(line)) begin
                fail($sformatf("%s: the host got the SNOOP of line %08h while its data waits for a credit", label,
                               line));
            end
            tx_release[h][0] = 2;
            wait_idle();
            check_snoop_after_data(h, line, label);
            if (tx_balance[h][0] != 0 || tx_release[h][0] != 0) begin
                fail($sformatf("%s: the host has %0d wide credits left and %0d unused, expected none", label,
                               tx_balance[h][0], tx_release[h][0]));
            end
        end
        tx_hold[h] = 0;
        tx_release[h][1] = 0;
        wait_idle();
    endtask

    task automatic run_races();
        map_pages(RACE_PAGE, 6);
        set_probe_lines(RACE_PAGE + 2);
        for (int h = 0; h < 4; h++) begin
            held_credit_depths(h);
        end
        snoop_behind_second_read(2);
        crossed_writes();
        reset_during_snoop();
        reset_behind_write();
        snoop_data_order();
        write_during_fill();
        snoop_behind_tx_data();
        snoop_past_held_snoop();
        snoop_past_waiting_read();
        two_writes();
        write_order();
        changing_lookups();
        one_set_lookups();
    endtask

    // Snoops held behind data must leave room for the snoop of a line with
    // no data waiting. Host 0 holds line A of bank 0 and withholds its wide
    // credits while it reads the lines of bank 1 in turn, so the data of ten
    // of them waits in channel 0's 20 reserved tx slots. Other hosts write n
    // of those ten lines, and each SNOOP to host 0 must wait behind its own
    // line's data. Host 3 then writes A, whose SNOOP must reach host 0 within
    // SNOOP_PASS_NS and whose WRITE must complete, for n from 0 to 10.
    localparam int SNOOP_PAGE = 24'h000400;
    localparam int HELD_LINES = 10;

    task automatic run_snoops();
        longint line_a [HELD_LINES + 1];
        longint line_b [16];
        longint held [$];
        int first;
        int answered_start;
        int id;
        int write_cmd;
        real start;
        real done_bound_ns;
        string label;

        map_pages(SNOOP_PAGE, 2);
        for (int n = 0; n <= HELD_LINES; n++) begin
            line_a[n] = line_at(SNOOP_PAGE, 4 * n);
            void'(read_line(0, line_a[n], EXPECT_LEGAL));
        end
        for (int k = 0; k < 16; k++) begin
            line_b[k] = line_at(SNOOP_PAGE + 1, 4 * k + 1);
            void'(read_line(2, line_b[k], EXPECT_LEGAL));
        end
        wait_idle();

        // Host 0 spends its wide credits on the first reads. The data of the
        // next ten waits, starting with the read that has not got DATA1.
        tx_hold[0] = 1;
        tx_release[0][1] = 1000;
        answered_start = answered[0];
        for (int n = 0; n < 40; n++) begin
            void'(read_line(0, line_b[n % 16]));
        end
        cycles(300);
        first = answered[0] - answered_start;
        note($sformatf("host 0 got %0d lines, and the data of the next ten waits", first));
        if (tx_balance[0][0] != 0) begin
            fail($sformatf("held snoops: the block still holds %0d of host 0's wide credits", tx_balance[0][0]));
        end

        // The WRITE's way in and its SNOOP's way out take SNOOP_PASS_NS at
        // most, the SNOOP_RSP's way in and the WR_CMP's way out as long
        // again. The PUT goes meanwhile, and the router may hold its
        // acknowledgement for ack_delay_max cycles.
        done_bound_ns = 2.0 * SNOOP_PASS_NS + real'(ack_delay_max) * fab_period_ns;
        for (int n = 0; n <= HELD_LINES; n++) begin
            label = $sformatf("host 0 withholds credits, %0d snoop%s held behind their data", n, n == 1 ? "" : "s");

            // A partition holds the data of four WRITEs, so hosts 1, 2 and 3 write in turn
            if (n > 0) begin
                held.push_back(line_b[(first + n - 1) % 16]);
                snoop_ns[0].delete(held[n - 1]);
                void'(write_line_as(1 + (n - 1) / 4, held[n - 1], alloc_id(), 0));
                cycles(60);
                foreach (held[k]) begin
                    if (snoop_ns[0].exists(held[k])) begin
                        fail($sformatf("%s: the host got the SNOOP of line %08h while its data waits for a credit",
                                       label, held[k]));
                    end
                end
            end

            snoop_ns[0].delete(line_a[n]);
            id = alloc_id();
            write_cmd = write_line_as(3, line_a[n], id, 0);
            while (host_queue[3].size() != 0) begin
                @(posedge fab_clk);
            end
            start = now_ns();
            while (!cmd_done[write_cmd] && now_ns() - start < done_bound_ns) begin
                @(posedge fab_clk);
            end
            if (!snoop_ns[0].exists(line_a[n]) || snoop_ns[0][line_a[n]] - start > SNOOP_PASS_NS) begin
                fail($sformatf("%s: no SNOOP of line %08h at host 0 within %0.0f ns of host 3's WRITE", label,
                               line_a[n], SNOOP_PASS_NS));
            end else if (!cmd_done[write_cmd]) begin
                fail($sformatf("%s: host 3's WRITE of line %08h still open after %0.0f ns", label, line_a[n],
                               done_bound_ns));
            end
            if (snoop_ns[0].exists(line_a[n])) begin
                note($sformatf("%s: SNOOP of line %08h after %0.1f ns, WR_CMP after %0.1f ns", label, line_a[n],
                               snoop_ns[0][line_a[n]] - start, now_ns() - start));
            end
        end

        // the credits come back, and each held SNOOP follows its line's data
        foreach (held[k]) begin
            data_ns[0].delete(held[k]);
        end
        tx_release[0][0] = 1000;
        start = now_ns();
        while (held.size() != 0 && now_ns() - start < 2000.0) begin
            @(posedge fab_clk);
            for (int k = held.size() - 1; k >= 0; k--) begin
                if (snoop_ns[0].exists(held[k])) begin
                    if (!data_ns[0].exists(held[k]) || data_ns[0][held[k]] > snoop_ns[0][held[k]]) begin
                        fail($sformatf("held snoops: host 0 got the SNOOP of line %08h before the line's data",
                                       held[k]));
                    end
                    held.delete(k);
                end
            end
        end
        foreach (held[k]) begin
            fail($sformatf("held snoops: no SNOOP of line %08h at host 0 after its credits came back", held[k]));
        end
        wait_idle();
        tx_hold[0] = 0;
        tx_release[0][0] = 0;
        tx_release[0][1] = 0;
    endtask

    // Random reads and writes on a small set of lines that share cache and
    // snoop-filter sets, with credits returned late and one page remapped.
    localparam int MIX_PAGE = 24'h000300;

    task automatic fill_mixed_pool();
        pool.delete();
        for (int n = 0; n < 24; n++) begin
            pool.push_back(line_at(MIX_PAGE, n));
        end
        for (int n = 0; n < 8; n++) begin
            pool.push_back(line_at(MIX_PAGE + 8, n));
            pool.push_back(line_at(MIX_PAGE + 16, n));
            pool.push_back(line_at(MIX_PAGE + 24, n));
        end
        map_pages(MIX_PAGE, 1);
        map_pages(MIX_PAGE + 8, 1);
        map_pages(MIX_PAGE + 16, 1);
        map_pages(MIX_PAGE + 24, 1);
        set_probe_lines(MIX_PAGE);
    endtask

    task automatic start_mixed(int requests, int write_pct);
        for (int h = 0; h < 4; h++) begin
            gen_write_pct[h] = write_pct;
            gen_limit[h] = requests;
            gen_mode[h] = 3;
        end
    endtask

    task automatic run_mixed();
        int cmd;
        fill_mixed_pool();
        get_delay_min = 2;
        get_delay_max = 60;
        for (int h = 0; h < 4; h++) begin
            tx_return_pct[h] = 60;
            max_outstanding[h] = 12;
            write_over_read[h] = 1;
        end
        start_mixed(300, 30);
        cycles(800);

        // remap a busy page and map it back, with configuration reads between
        cmd = config_op(CFG_MAP, 48'(MIX_PAGE + 16), remote_page(MIX_PAGE + 16) ^ 36'h0_0010_0000, 0);
        cmd = config_op(CFG_READ_MAP, 48'(MIX_PAGE + 16), '0, 0,
                        {1'b1, 3'b0, 28'(remote_page(MIX_PAGE + 16) ^ 36'h0_0010_0000)}, 32'h8FFF_FFFF);
        cmd = config_op(CFG_READ_ERRORS, '0, '0, 0, 32'h0, 32'hFFFF_FFFF);
        wait_cmd(cmd);
        cycles(500);
        cmd = config_op(CFG_MAP, 48'(MIX_PAGE + 16), remote_page(MIX_PAGE + 16), 0);
        wait_cmd(cmd);
        wait_idle(20000.0);
        for (int h = 0; h < 4; h++) begin
            tx_return_pct[h] = 100;
        end

        // every line read back by every host
        foreach (pool[n]) begin
            void'(read_line(n % 4, pool[n], EXPECT_LEGAL));
        end
        wait_idle();
        $display("mixed: %0d WRITEs sent while the writer's own READ of the line was open",
                 own_read_writes[0] + own_read_writes[1] + own_read_writes[2] + own_read_writes[3]);
    endtask

    // Link resets: each channel alone in mid traffic, at the minimum length,
    // swept across the crossing of a read, with noise on the pins while low.
    task automatic run_reset_link();
        int cmd;
        int falls [4];
        longint line;
        fill_mixed_pool();
        rate_req[3] = 1;
        wait_rate(3, 1);
        start_mixed(-1, 25);
        for (int h = 0; h < 4; h++) begin
            max_outstanding[h] = 8;
        end
        cycles(300);
        for (int h = 0; h < 4; h++) begin
            for (int offset = 0; offset < 6; offset++) begin
                for (int g = 0; g < 4; g++) begin
                    falls[g] = ready_falls[g];
                end
                line = pool[urand(pool.size())];
                cmd = read_line(h, line, EXPECT_LEGAL);
                while (host_queue[h].size() != 0) begin
                    @(posedge fab_clk);
                end
                #(real'(offset) * 0.7ns + real'(h) * 0.3ns);
                noise[h] = 1;
                pulse_link_reset(h, 32.0);

                // first cycle after ready: a read is waiting
                cmd = read_line(h, line, EXPECT_LEGAL);
                while (ch_ready[h] !== 1'b1) begin
                    @(posedge fab_clk);
                end
                noise[h] = 0;
                wait_cmd(cmd);
                for (int g = 0; g < 4; g++) begin
                    if (g != h && ready_falls[g] != falls[g]) begin
                        fail($sformatf("link reset of channel %0d took ready of channel %0d down", h, g));
                    end
                end
                if (ready_falls[h] == falls[h]) begin
                    fail($sformatf("link reset of channel %0d: chI_ready never fell", h));
                end
                cycles(100);
            end
        end
        stop_generators();
        wait_idle();
        reset_with_late_fills();
        drain_depths();
        foreach (pool[n]) begin
            void'(read_line(n % 4, pool[n], EXPECT_LEGAL));
        end
        wait_idle();
    endtask

    // A link reset while misses wait for slow fills. The two hits ahead of
    // each miss use the bank's request credits, so every miss issues from
    // its bank list. chI_ready must stay low until those misses have been
    // answered, and their data must never reach the host.
    localparam int LATE_PAGE = MIX_PAGE + 40;

    task automatic reset_with_late_fills();
        int cmd;
        int first_get;
        int last_get;
        real start;
        note("link reset while issued misses wait for slow fills");
        map_pages(LATE_PAGE, 1);
        for (int b = 0; b < 2; b++) begin
            void'(read_line(1, line_at(LATE_PAGE, b), EXPECT_LEGAL));
            void'(read_line(1, line_at(LATE_PAGE, 4 + b), EXPECT_LEGAL));
        end
        wait_idle();

        // eight flits back to back on the host's eight credits
        get_delay_min = 300;
        get_delay_max = 300;
        first_get = gets_seen;
        for (int b = 0; b < 2; b++) begin
            void'(read_line(0, line_at(LATE_PAGE, b), EXPECT_LEGAL));
            void'(read_line(0, line_at(LATE_PAGE, 4 + b), EXPECT_LEGAL));
            void'(read_line(0, line_at(LATE_PAGE, 8 + b), EXPECT_LEGAL));
            void'(read_line(0, line_at(LATE_PAGE, 12 + b), EXPECT_LEGAL));
        end
        start = now_ns();
        while (gets_seen - first_get < 4 && now_ns() - start < 400.0) begin
            @(posedge fab_clk);
        end
        if (gets_seen - first_get < 4) begin
            fail("link reset with slow fills: the misses did not leave as GETs");
        end
        cycles(40);
        last_get = gets_seen;
        pulse_link_reset(0, 32.0);
        start = now_ns();
        while (ch_ready[0] !== 1'b1 && now_ns() - start < 2000.0) begin
            @(posedge fab_clk);
        end
        for (int n = first_get; n < last_get; n++) begin
            if (!get_done_ns.exists(n) || get_done_ns[n] > ready_rise_ns[0]) begin
                fail($sformatf("link reset with slow fills: chI_ready rose at %0.1f ns, before a fill it waits for",
                               ready_rise_ns[0]));
                break;
            end
        end
        get_delay_min = 4;
        get_delay_max = 24;
        wait_all_ready();
        for (int k = 0; k < 16; k++) begin
            cmd = read_line(k % 4, line_at(LATE_PAGE, k), EXPECT_LEGAL);
        end
        wait_idle();
    endtask

    // A link reset while a WRITE waits for a slow PUT_ACK, with the WRITE in
    // every tracker entry. Host 0 grants no wide credit, so the hits ahead of
    // the WRITE keep their entries with their data in the tx wide FIFO.
    // Beyond nine hits, a WRITE waiting for a slow snoop answer and READs
    // left without tx slots fill the entries below. chI_ready must stay low
    // until the WRITE has been answered at the top.
    localparam int DRAIN_PAGE = MIX_PAGE + 41;

    task automatic drain_depths();
        longint hit [4];
        longint line;
        int id;
        int blocked;
        real start;
        string label;
        note("link reset with a slow WRITE at every tracker depth");
        map_pages(DRAIN_PAGE, 1);
        for (int b = 0; b < 4; b++) begin
            hit[b] = line_at(DRAIN_PAGE, b);
            void'(read_line(1, hit[b], EXPECT_LEGAL));
        end
        for (int e = 10; e < 16; e++) begin
            void'(read_line(2, line_at(DRAIN_PAGE, 32 + e), EXPECT_LEGAL));
        end
        wait_idle();
        tx_grant_max[0][0] = 0;
        max_outstanding[0] = 48;
        pulse_link_reset(0, 32.0);
        wait_all_ready();

        for (int e = 0; e < 16; e++) begin
            label = $sformatf("link reset with a slow WRITE in entry %0d", e);
            line = line_at(DRAIN_PAGE, 16 + e);
            slow_ack_rline = rline_of(remote_page(DRAIN_PAGE), line);
            slow_ack_cycles = e < 10 ? 250 : 450;
            for (int n = 0; n < (e < 10 ? e : 9); n++) begin
                void'(read_line(0, hit[n % 4], EXPECT_LEGAL));
            end
            if (e >= 10) begin
                snoop_delay[2] = 250;
                void'(write_line_as(0, line_at(DRAIN_PAGE, 32 + e), alloc_id(), 0));
                blocked = 0;
                for (int n = 0; blocked < e - 10; n++) begin
                    if (n % 4 != e % 4) begin
                        void'(read_line(0, hit[n % 4], EXPECT_LEGAL));
                        blocked++;
                    end
                end
            end
            id = alloc_id();
            void'(write_line_as(0, line, id, 0));
            while (host_queue[0].size() != 0) begin
                @(posedge fab_clk);
            end
            cycles(40);
            pulse_link_reset(0, 32.0);
            start = now_ns();
            while (ch_ready[0] !== 1'b1 && now_ns() - start < 3000.0) begin
                @(posedge fab_clk);
            end
            if (!write_ack_ns.exists(id) || write_ack_ns[id] > ready_rise_ns[0]) begin
                fail($sformatf("%s: chI_ready rose at %0.1f ns, before the WRITE was acknowledged", label,
                               ready_rise_ns[0]));
            end
            snoop_delay[2] = 0;
            wait_idle();
            void'(read_line(1, line, EXPECT_WRITE, id));
            wait_idle();
        end
        tx_grant_max[0][0] = 31;
        max_outstanding[0] = 8;
        pulse_link_reset(0, 32.0);
        wait_all_ready();
    endtask

    // Fab resets: alone in mid traffic, swept over a read's crossing, and
    // together with every link reset; each followed by a new mapping.
    task automatic remap_mixed();
        map_pages(MIX_PAGE, 1);
        map_pages(MIX_PAGE + 8, 1);
        map_pages(MIX_PAGE + 16, 1);
        map_pages(MIX_PAGE + 24, 1);
    endtask

    // A fab reset while channel 1's link clocks are stopped. The fab side
    // cannot finish its FIFO handshake, so the channel stays not ready, and
    // once its clocks run again it must drop ready, finish the handshake and
    // come back with a new credit grant.
    task automatic fab_reset_stopped_link();
        int falls;
        real start;
        note("fab reset while the link clocks of channel 1 are stopped");
        stop_generators();
        wait_idle();
        link_stop[1] = 1;
        cycles(10);
        falls = ready_falls[1];
        fab_rst_n = 0;
        #32ns;
        fab_rst_n = 1;
        map_clear_all();
        start = now_ns();
        while (!(rtr_ready === 1'b1 && ch_ready[0] === 1'b1 && ch_ready[2] === 1'b1 && ch_ready[3] === 1'b1)) begin
            @(posedge fab_clk);
            if (now_ns() - start > 3000.0) begin
                fail("fab reset with a stopped link clock: the other ports did not come back");
                break;
            end
        end
        cycles(100);
        link_stop[1] = 0;
        start = now_ns();
        while (ready_falls[1] == falls && now_ns() - start < 200.0) begin
            @(posedge fab_clk);
        end
        if (ready_falls[1] == falls) begin
            fail("fab reset with a stopped link clock: chI_ready of channel 1 did not fall once its clock ran");
        end
        wait_all_ready();
        remap_mixed();
        foreach (pool[n]) begin
            void'(read_line(1, pool[n], EXPECT_LEGAL));
        end
        wait_idle();
    endtask

    task automatic run_reset_fab();
        int cmd;
        longint line;
        fill_mixed_pool();
        rate_req[2] = 1;
        wait_rate(2, 1);
        for (int h = 0; h < 4; h++) begin
            max_outstanding[h] = 8;
        end
        for (int event_number = 0; event_number < 6; event_number++) begin
            start_mixed(-1, 25);
            cycles(250);
            line = pool[urand(pool.size())];
            cmd = read_line(event_number % 4, line, EXPECT_LEGAL);
            while (host_queue[event_number % 4].size() != 0) begin
                @(posedge fab_clk);
            end
            #(real'(event_number) * 0.7ns);
            stop_generators();
            for (int h = 0; h < 4; h++) begin
                noise[h] = 1;
            end
            if (event_number >= 4) begin
                note("fab and link resets together");
                fork
                    pulse_link_reset(0, 32.0);
                    pulse_link_reset(1, 32.0);
                    pulse_link_reset(2, 32.0);
                    pulse_link_reset(3, 32.0);
                    pulse_fab_reset(32.0);
                join
            end else begin
                note($sformatf("fab reset at offset %0d", event_number));
                pulse_fab_reset(32.0);
            end

            // first cycle after ready: reads of an unmapped page and the map
            for (int h = 0; h < 4; h++) begin
                void'(read_line(h, pool[h], EXPECT_LEGAL));
            end
            cmd = config_op(CFG_READ_ERRORS, '0, '0, 0, 32'h0, 32'hFFFF_FFFF);
            wait_all_ready();
            for (int h = 0; h < 4; h++) begin
                noise[h] = 0;
            end
            wait_idle();
            remap_mixed();
        end
        fab_reset_stopped_link();
        start_mixed(200, 25);
        wait_idle(20000.0);
        foreach (pool[n]) begin
            void'(read_line(n % 4, pool[n], EXPECT_LEGAL));
        end
        wait_idle();
    endtask

    // A rate request held for one host cycle starts a switch, and the switch
    // that it started still completes, so chI_rate_now must go to half rate
    // and back.
    task automatic link_edge(int host);
        case (host)
            0: @(posedge lnk_full[0]);
            1: @(posedge lnk_full[1]);
            2: @(posedge lnk_full[2]);
            default: @(posedge lnk_full[3]);
        endcase
    endtask

    task automatic short_rate_request(int host);
        note($sformatf("channel %0d: rate request held for one cycle", host));
        link_edge(host);
        #0.5ns;
        rate_req[host] = 1;
        link_edge(host);
        #0.5ns;
        rate_req[host] = 0;
        wait_rate(host, 1, 400.0);
        wait_rate(host, 0, 400.0);
    endtask

    // With test_mode at 1 every register takes scan_clk, while the rate
    // mux's own control stays on the raw link clocks. A rate switch made in
    // test mode must therefore show on chI_rate_now. test_mode changes only
    // while scan_clk is low, and the block is reset before it is used again.
    task automatic test_mode_rate();
        note("rate switches in test mode, with the link side on scan_clk");
        wait_idle();
        @(negedge scan_clk);
        test_mode = 1;
        for (int h = 0; h < 4; h++) begin
            rate_req[h] = 1;
        end
        for (int h = 0; h < 4; h++) begin
            wait_rate(h, 1, 800.0);
        end
        for (int h = 0; h < 4; h++) begin
            rate_req[h] = 0;
        end
        for (int h = 0; h < 4; h++) begin
            wait_rate(h, 0, 800.0);
        end
        @(negedge scan_clk);
        test_mode = 0;
        fork
            pulse_link_reset(0, 32.0);
            pulse_link_reset(1, 32.0);
            pulse_link_reset(2, 32.0);
            pulse_link_reset(3, 32.0);
            pulse_fab_reset(32.0);
        join
        wait_all_ready();
        remap_mixed();
        foreach (pool[n]) begin
            void'(read_line(n % 4, pool[n], EXPECT_LEGAL));
        end
        wait_idle();
    endtask

    // Rate switches in which every controller sends up to the link cycle
    // before its change of chI_rate_half: in that cycle it sends a wide flit
    // and returns a wide credit, while read data flows to it. In half of the
    // switches of each direction the flit is a WRITE header, whose data flits
    // follow the switch. Every request must be answered and every credit
    // must come home.
    task automatic switch_behind_traffic();
        int flips [4];
        note("rate switches right behind the controller's last flit and credit");
        for (int h = 0; h < 4; h++) begin
            flips[h] = rate_flips[h];
            tx_return_pct[h] = 100;
        end
        start_mixed(-1, 25);
        cycles(100);
        for (int round = 0; round < 8; round++) begin
            for (int h = 0; h < 4; h++) begin
                rate_flip_after[h] = 1 + (round / 2) % 2;
            end
            for (int h = 0; h < 4; h++) begin
                while (rate_flip_after[h] != 0) begin
                    @(posedge fab_clk);
                end
                wait_rate(h, rate_req[h]);
            end
            cycles(60);
        end
        stop_generators();
        wait_idle();
        check_credits_home();
        for (int h = 0; h < 4; h++) begin
            if (rate_flips[h] - flips[h] != 8 || rate_req[h] != 0) begin
                fail($sformatf("channel %0d: %0d of 8 rate switches behind traffic", h, rate_flips[h] - flips[h]));
            end
        end
    endtask

    // Rate switches in both directions under traffic
    task automatic run_rate();
        fill_mixed_pool();
        for (int h = 0; h < 4; h++) begin
            max_outstanding[h] = 16;
        end
        switch_behind_traffic();
        start_mixed(-1, 25);
        cycles(200);
        for (int round = 0; round < 8; round++) begin
            int h;
            h = round % 4;
            rate_req[h] = !rate_req[h];
            note($sformatf("channel %0d to %s rate", h, rate_req[h] ? "half" : "full"));
            cycles(40 + int'(urand(80)));
            if (round % 2 == 1) begin
                wait_rate(h, rate_req[h]);
            end
        end
        for (int h = 0; h < 4; h++) begin
            wait_rate(h, rate_req[h]);
        end
        cycles(200);

        // a request that changes back before the switch has ended
        stop_generators();
        wait_idle();
        rate_req[1] = !rate_req[1];
        #3ns;
        rate_req[1] = !rate_req[1];
        cycles(300);
        wait_rate(1, rate_req[1]);
        for (int h = 0; h < 4; h++) begin
            rate_req[h] = 0;
        end
        for (int h = 0; h < 4; h++) begin
            wait_rate(h, 0);
        end
        foreach (pool[n]) begin
            void'(read_line(n % 4, pool[n], EXPECT_LEGAL));
        end
        wait_idle();
        for (int h = 0; h < 4; h++) begin
            short_rate_request(h);
        end
        wait_idle();
        test_mode_rate();
    endtask

    // rate_now moves only toward a request
    for (genvar i = 0; i < 4; i++) begin : g_rate_monitor
        initial begin
            logic last;
            real changed_ns;
            changed_ns = 0.0;
            last = 0;
            forever begin
                @(posedge fab_clk);
                if (rate_half[i] !== last) begin
                    last = rate_half[i];
                    changed_ns = now_ns();
                end
                if (judge && ch_ready[i] === 1'b1 && rate_now[i] !== rate_half[i] && now_ns() - changed_ns > 400.0) begin
                    fail($sformatf("channel %0d: rate_now %b against a request of %b held for 400 ns", i,
                                   rate_now[i], rate_half[i]));
                end
            end
        end
    end

    //------------------------------------------------------------------
    // Run selection
    //------------------------------------------------------------------

    initial begin
        longint unsigned seed_value;
        clear_state();
        seed_value = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed_value));
        void'($value$plusargs("max_errors=%d", max_errors));
        void'($value$plusargs("trace_host=%d", trace_host));
        void'($value$plusargs("trace_from=%f", trace_from_ns));
        void'($value$plusargs("trace_to=%f", trace_to_ns));
        void'($value$plusargs("drift_phases=%d", drift_phases));
        void'($value$plusargs("drift_first=%d", drift_first));
        void'($value$plusargs("drift_set=%d", drift_set));
        void'($value$plusargs("drift_seed=%d", drift_seed));
        if ($test$plusargs("quiet")) begin
            quiet = 1;
        end
        seed(seed_value);

        // +half starts every channel at half rate, straight out of reset
        if ($test$plusargs("half")) begin
            for (int h = 0; h < 4; h++) begin
                rate_req[h] = 1;
            end
        end
        case (test_name)
            "workload": watchdog_ns = 24000.0;
            "drift": watchdog_ns = drift_watchdog_ns();
            "latency": watchdog_ns = 8000.0;
            "directed": watchdog_ns = 60000.0;
            "races": watchdog_ns = 60000.0;
            "snoops": watchdog_ns = 10000.0;
            "mixed": watchdog_ns = 10000.0;
            "reset_link": watchdog_ns = 30000.0;
            "reset_fab": watchdog_ns = 16000.0;
            "rate": watchdog_ns = 16000.0;
            default: begin
                $display("unknown run %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        note($sformatf("run %s, seed %0d, fab_clk %0.3f ns", test_name, seed_value, fab_period_ns));
        power_on();
        for (int h = 0; h < 4; h++) begin
            if (rate_now[h] !== rate_req[h]) begin
                fail($sformatf("channel %0d left reset at rate %b, requested %b", h, rate_now[h], rate_req[h]));
            end
        end
        case (test_name)
            "workload": run_workload();
            "drift": run_drift();
            "latency": run_latency();
            "directed": run_directed();
            "races": run_races();
            "snoops": run_snoops();
            "mixed": run_mixed();
            "reset_link": run_reset_link();
            "reset_fab": run_reset_fab();
            "rate": run_rate();
            default: begin
            end
        endcase
        finish_run();
    end

endmodule
