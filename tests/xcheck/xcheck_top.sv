// Four-state check of rwc_top with every input idle
`timescale 1ns/1ps

module xcheck_top;

    `include "xcheck_watch.svh"

    // Clocks. Link clocks of the four channels run at their own phases, none
    // of them on a sample point.
    logic       fab_clk = 1'b0;
    logic       scan_clk = 1'b0;
    logic [3:0] lnk_full = '0;
    logic [3:0] lnk_half = '0;

    real full_phase_ns [4] = '{0.13, 0.31, 0.41, 0.07};
    real half_phase_ns [4] = '{0.42, 0.61, 1.17, 1.86};

    initial begin
        forever begin
            #0.5ns fab_clk = ~fab_clk;
        end
    end

    initial begin
        forever begin
            #5.0ns scan_clk = ~scan_clk;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_link_clock
        initial begin
            #(full_phase_ns[i] * 1ns);
            forever begin
                #0.5ns lnk_full[i] = ~lnk_full[i];
            end
        end

        initial begin
            #(half_phase_ns[i] * 1ns);
            forever begin
                #1.0ns lnk_half[i] = ~lnk_half[i];
            end
        end
    end

    // idle inputs
    logic         fab_rst_n = 1'b0;
    logic [3:0]   lnk_rst_n = '0;
    logic [255:0] idle_flit = '0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [39:0]  scan_in = '0;

    // outputs
    wire [1:0]    ch0_rx_credit;
    wire [255:0]  ch0_tx_flit;
    wire          ch0_tx_valid;
    wire          ch0_tx_vc;
    wire [2:0]    ch0_tx_type;
    wire [7:0]    ch0_tx_tag;
    wire          ch0_rate_now;
    wire          ch0_ready;
    wire [1:0]    ch1_rx_credit;
    wire [255:0]  ch1_tx_flit;
    wire          ch1_tx_valid;
    wire          ch1_tx_vc;
    wire [2:0]    ch1_tx_type;
    wire [7:0]    ch1_tx_tag;
    wire          ch1_rate_now;
    wire          ch1_ready;
    wire [1:0]    ch2_rx_credit;
    wire [255:0]  ch2_tx_flit;
    wire          ch2_tx_valid;
    wire          ch2_tx_vc;
    wire [2:0]    ch2_tx_type;
    wire [7:0]    ch2_tx_tag;
    wire          ch2_rate_now;
    wire          ch2_ready;
    wire [1:0]    ch3_rx_credit;
    wire [255:0]  ch3_tx_flit;
    wire          ch3_tx_valid;
    wire          ch3_tx_vc;
    wire [2:0]    ch3_tx_type;
    wire [7:0]    ch3_tx_tag;
    wire          ch3_rate_now;
    wire          ch3_ready;
    wire [1:0]    rtr_in_credit;
    wire [255:0]  rtr_out_flit;
    wire          rtr_out_valid;
    wire          rtr_out_vc;
    wire          rtr_ready;
    wire [39:0]   scan_out;

    rwc_top dut (
        .ch0_rx_flit(idle_flit),
        .ch0_rx_valid(1'b0),
        .ch0_rx_vc(1'b0),
        .ch0_rx_credit(ch0_rx_credit),
        .ch0_tx_flit(ch0_tx_flit),
        .ch0_tx_valid(ch0_tx_valid),
`ifdef XCHECK_UNDRIVEN
        // failing case: one output left open
        .ch0_tx_vc(),
`else
        .ch0_tx_vc(ch0_tx_vc),
`endif
        .ch0_tx_type(ch0_tx_type),
        .ch0_tx_tag(ch0_tx_tag),
        .ch0_tx_credit(2'b00),
        .ch0_rate_half(1'b0),
        .ch0_rate_now(ch0_rate_now),
        .ch0_ready(ch0_ready),
        .ch1_rx_flit(idle_flit),
        .ch1_rx_valid(1'b0),
        .ch1_rx_vc(1'b0),
        .ch1_rx_credit(ch1_rx_credit),
        .ch1_tx_flit(ch1_tx_flit),
        .ch1_tx_valid(ch1_tx_valid),
        .ch1_tx_vc(ch1_tx_vc),
        .ch1_tx_type(ch1_tx_type),
        .ch1_tx_tag(ch1_tx_tag),
        .ch1_tx_credit(2'b00),
        .ch1_rate_half(1'b0),
        .ch1_rate_now(ch1_rate_now),
        .ch1_ready(ch1_ready),
        .ch2_rx_flit(idle_flit),
        .ch2_rx_valid(1'b0),
        .ch2_rx_vc(1'b0),
        .ch2_rx_credit(ch2_rx_credit),
        .ch2_tx_flit(ch2_tx_flit),
        .ch2_tx_valid(ch2_tx_valid),
        .ch2_tx_vc(ch2_tx_vc),
        .ch2_tx_type(ch2_tx_type),
        .ch2_tx_tag(ch2_tx_tag),
        .ch2_tx_credit(2'b00),
        .ch2_rate_half(1'b0),
        .ch2_rate_now(ch2_rate_now),
        .ch2_ready(ch2_ready),
        .ch3_rx_flit(idle_flit),
        .ch3_rx_valid(1'b0),
        .ch3_rx_vc(1'b0),
        .ch3_rx_credit(ch3_rx_credit),
        .ch3_tx_flit(ch3_tx_flit),
        .ch3_tx_valid(ch3_tx_valid),
        .ch3_tx_vc(ch3_tx_vc),
        .ch3_tx_type(ch3_tx_type),
        .ch3_tx_tag(ch3_tx_tag),
        .ch3_tx_credit(2'b00),
        .ch3_rate_half(1'b0),
        .ch3_rate_now(ch3_rate_now),
        .ch3_ready(ch3_ready),
        .lnk_full(lnk_full),
        .lnk_half(lnk_half),
        .lnk_rst_n(lnk_rst_n),
        .rtr_in_flit(idle_flit),
        .rtr_in_valid(1'b0),
        .rtr_in_vc(1'b0),
        .rtr_in_type(3'd0),
        .rtr_in_tag(8'd0),
        .rtr_in_credit(rtr_in_credit),
        .rtr_out_flit(rtr_out_flit),
        .rtr_out_valid(rtr_out_valid),
        .rtr_out_vc(rtr_out_vc),
        .rtr_out_credit(2'b00),
        .rtr_ready(rtr_ready),
        .fab_clk(fab_clk),
        .fab_rst_n(fab_rst_n),
        .scan_clk(scan_clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Control outputs. Flits and scan_out carry payload and are left out.
    `XCHECK_WATCH(0, ch0_rx_credit)
    `XCHECK_WATCH(1, ch0_tx_valid)
    `XCHECK_WATCH(2, ch0_tx_vc)
    `XCHECK_WATCH(3, ch0_tx_type)
    `XCHECK_WATCH(4, ch0_tx_tag)
    `XCHECK_WATCH(5, ch0_rate_now)
    `XCHECK_WATCH(6, ch0_ready)
    `XCHECK_WATCH(7, ch1_rx_credit)
    `XCHECK_WATCH(8, ch1_tx_valid)
    `XCHECK_WATCH(9, ch1_tx_vc)
    `XCHECK_WATCH(10, ch1_tx_type)
    `XCHECK_WATCH(11, ch1_tx_tag)
    `XCHECK_WATCH(12, ch1_rate_now)
    `XCHECK_WATCH(13, ch1_ready)
    `XCHECK_WATCH(14, ch2_rx_credit)
    `XCHECK_WATCH(15, ch2_tx_valid)
    `XCHECK_WATCH(16, ch2_tx_vc)
    `XCHECK_WATCH(17, ch2_tx_type)
    `XCHECK_WATCH(18, ch2_tx_tag)
    `XCHECK_WATCH(19, ch2_rate_now)
    `XCHECK_WATCH(20, ch2_ready)
    `XCHECK_WATCH(21, ch3_rx_credit)
    `XCHECK_WATCH(22, ch3_tx_valid)
    `XCHECK_WATCH(23, ch3_tx_vc)
    `XCHECK_WATCH(24, ch3_tx_type)
    `XCHECK_WATCH(25, ch3_tx_tag)
    `XCHECK_WATCH(26, ch3_rate_now)
    `XCHECK_WATCH(27, ch3_ready)
    `XCHECK_WATCH(28, rtr_in_credit)
    `XCHECK_WATCH(29, rtr_out_valid)
    `XCHECK_WATCH(30, rtr_out_vc)
    `XCHECK_WATCH(31, rtr_ready)

    // Both resets are held for their minimum and released together, away from
    // every clock edge. rtr_ready rises only after the 256-cycle table clear,
    // so the run lasts well beyond it.
    initial begin
        void'($value$plusargs("reset_ns=%f", reset_ns));
        void'($value$plusargs("settle_ns=%f", settle_ns));
        void'($value$plusargs("run_ns=%f", run_ns));

        #(reset_ns * 1ns + 0.25ns);
        release_ns = $realtime;
        fab_rst_n = 1'b1;
        lnk_rst_n = '1;
        fork
            begin
                #(settle_ns * 1ns);
                checking = 1'b1;
            end
        join_none

        #(run_ns * 1ns);
        finish_check("rwc_top");
    end

endmodule
