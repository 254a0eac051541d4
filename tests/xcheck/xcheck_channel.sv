// Four-state check of rwc_channel alone, with the top's side held idle
`timescale 1ns/1ps

module xcheck_channel;

    `include "xcheck_watch.svh"

    // clocks
    logic fab_clk = 1'b0;
    logic lnk_full = 1'b0;
    logic lnk_half = 1'b0;
    logic scan_clk = 1'b0;

    initial begin
        forever begin
            #0.5ns fab_clk = ~fab_clk;
        end
    end

    initial begin
        #0.13ns;
        forever begin
            #0.5ns lnk_full = ~lnk_full;
        end
    end

    initial begin
        #0.42ns;
        forever begin
            #1.0ns lnk_half = ~lnk_half;
        end
    end

    initial begin
        forever begin
            #5.0ns scan_clk = ~scan_clk;
        end
    end

    // idle inputs
    logic         fab_rst_n = 1'b0;
    logic         lnk_rst_n = 1'b0;
    logic         fab_ready = 1'b0;
    logic [255:0] rx_flit = '0;
    logic         rx_valid = 1'b0;
    logic         rx_vc = 1'b0;
    logic [1:0]   tx_credit = '0;
    logic         rate_half = 1'b0;
    logic [3:0]   req_credit = '0;
    logic [3:0]   req_snp_credit = '0;
    logic         wd_ready = 1'b0;
    logic         wd_pull = 1'b0;
    logic [4:0]   wd_pull_id = '0;
    logic         rsp_valid = 1'b0;
    logic [1:0]   rsp_type = '0;
    logic [4:0]   rsp_id = '0;
    logic [255:0] rsp_data = '0;
    logic         rsp_snp_valid = 1'b0;
    logic [29:0]  rsp_snp_line = '0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;

    // outputs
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
`ifdef XCHECK_UNDRIVEN
        // failing case: one output left open
        .tx_vc(),
`else
        .tx_vc(tx_vc),
`endif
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
        .req_slot_bank(2'd0),
        .wd_valid(wd_valid),
        .wd_ready(wd_ready),
        .wd_beat(wd_beat),
        .wd_data(wd_data),
        .wd_id(wd_id),
        .wd_line(wd_line),
        .wd_pull(wd_pull),
        .wd_pull_id(wd_pull_id),
        .rsp_valid(rsp_valid),
        .rsp_type(rsp_type),
        .rsp_id(rsp_id),
        .rsp_data(rsp_data),
        .rsp_snp_valid(rsp_snp_valid),
        .rsp_snp_line(rsp_snp_line),
        .rsp_snp_credit(rsp_snp_credit),
        .scan_clk(scan_clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Control outputs. Flits, data, line addresses and scan_out carry payload
    // and are left out.
    `XCHECK_WATCH(0, rx_credit)
    `XCHECK_WATCH(1, tx_valid)
    `XCHECK_WATCH(2, tx_vc)
    `XCHECK_WATCH(3, tx_type)
    `XCHECK_WATCH(4, tx_tag)
    `XCHECK_WATCH(5, rate_now)
    `XCHECK_WATCH(6, ready)
    `XCHECK_WATCH(7, lnk_up)
    `XCHECK_WATCH(8, req_valid)
    `XCHECK_WATCH(9, req_op)
    `XCHECK_WATCH(10, req_id)
    `XCHECK_WATCH(11, req_snp_valid)
    `XCHECK_WATCH(12, wd_valid)
    `XCHECK_WATCH(13, wd_beat)
    `XCHECK_WATCH(14, wd_id)
    `XCHECK_WATCH(15, rsp_snp_credit)

    // Both resets are held for their minimum and released together, away from
    // every clock edge. fab_rst_n is synchronous here, as the top delivers it,
    // and fab_ready follows the top's table clear of 256 cycles.
    initial begin
        void'($value$plusargs("reset_ns=%f", reset_ns));
        void'($value$plusargs("settle_ns=%f", settle_ns));
        void'($value$plusargs("run_ns=%f", run_ns));

        #(reset_ns * 1ns + 0.25ns);
        release_ns = $realtime;
        fab_rst_n = 1'b1;
        lnk_rst_n = 1'b1;
        fork
            begin
                #(settle_ns * 1ns);
                checking = 1'b1;
            end
            begin
                repeat (256) @(posedge fab_clk);
                #0.1ns fab_ready = 1'b1;
            end
        join_none

        #(run_ns * 1ns);
        finish_check("rwc_channel");
    end

endmodule
