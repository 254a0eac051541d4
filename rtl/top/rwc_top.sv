// rwc_top: four host-link channel partitions over four cache banks, with the
// crossbars between them, the miss and put engines, translation, the
// configuration decoder and the fabric port to the NIC router.
//
// Every top register and the fab side of every partition run on the output of
// the clock root, which is fab_clk in operation and scan_clk in test. fab_rst_n
// is synchronized once here and handed to the partitions already synchronized.
// The partitions sit along the north edge and the banks along the south, so
// both crossbars are registered at each end.
module rwc_top (
    // host-link channels
    input  logic [255:0] ch0_rx_flit,
    input  logic         ch0_rx_valid,
    input  logic         ch0_rx_vc,
    output logic [1:0]   ch0_rx_credit,
    output logic [255:0] ch0_tx_flit,
    output logic         ch0_tx_valid,
    output logic         ch0_tx_vc,
    output logic [2:0]   ch0_tx_type,
    output logic [7:0]   ch0_tx_tag,
    input  logic [1:0]   ch0_tx_credit,
    input  logic         ch0_rate_half,
    output logic         ch0_rate_now,
    output logic         ch0_ready,

    input  logic [255:0] ch1_rx_flit,
    input  logic         ch1_rx_valid,
    input  logic         ch1_rx_vc,
    output logic [1:0]   ch1_rx_credit,
    output logic [255:0] ch1_tx_flit,
    output logic         ch1_tx_valid,
    output logic         ch1_tx_vc,
    output logic [2:0]   ch1_tx_type,
    output logic [7:0]   ch1_tx_tag,
    input  logic [1:0]   ch1_tx_credit,
    input  logic         ch1_rate_half,
    output logic         ch1_rate_now,
    output logic         ch1_ready,

    input  logic [255:0] ch2_rx_flit,
    input  logic         ch2_rx_valid,
    input  logic         ch2_rx_vc,
    output logic [1:0]   ch2_rx_credit,
    output logic [255:0] ch2_tx_flit,
    output logic         ch2_tx_valid,
    output logic         ch2_tx_vc,
    output logic [2:0]   ch2_tx_type,
    output logic [7:0]   ch2_tx_tag,
    input  logic [1:0]   ch2_tx_credit,
    input  logic         ch2_rate_half,
    output logic         ch2_rate_now,
    output logic         ch2_ready,

    input  logic [255:0] ch3_rx_flit,
    input  logic         ch3_rx_valid,
    input  logic         ch3_rx_vc,
    output logic [1:0]   ch3_rx_credit,
    output logic [255:0] ch3_tx_flit,
    output logic         ch3_tx_valid,
    output logic         ch3_tx_vc,
    output logic [2:0]   ch3_tx_type,
    output logic [7:0]   ch3_tx_tag,
    input  logic [1:0]   ch3_tx_credit,
    input  logic         ch3_rate_half,
    output logic         ch3_rate_now,
    output logic         ch3_ready,

    // link clocks and resets
    input  logic [3:0]   lnk_full,
    input  logic [3:0]   lnk_half,
    input  logic [3:0]   lnk_rst_n,

    // fabric port
    input  logic [255:0] rtr_in_flit,
    input  logic         rtr_in_valid,
    input  logic         rtr_in_vc,
    input  logic [2:0]   rtr_in_type,
    input  logic [7:0]   rtr_in_tag,
    output logic [1:0]   rtr_in_credit,
    output logic [255:0] rtr_out_flit,
    output logic         rtr_out_valid,
    output logic         rtr_out_vc,
    input  logic [1:0]   rtr_out_credit,
    output logic         rtr_ready,

    // fabric clock and reset
    input  logic         fab_clk,
    input  logic         fab_rst_n,

    // test
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [39:0]  scan_in,
    output logic [39:0]  scan_out
);

    logic                clk;
    logic                rst_n;

    // partitions' fab side
    logic [3:0]          lnk_up;
    logic [3:0]          lnk_up_seen;
    logic                tables_ready;
    logic [3:0]          ch_req_valid;
    logic [3:0]          ch_req_op;
    logic [3:0][29:0]    ch_req_line;
    logic [3:0][4:0]     ch_req_id;
    logic [3:0][3:0]     ch_req_credit;
    logic [3:0][1:0]     ch_req_slot_bank;
    logic [3:0]          ch_snp_valid;
    logic [3:0][29:0]    ch_snp_line;
    logic [3:0][3:0]     ch_snp_credit;
    logic [3:0]          wd_valid;
    logic [3:0]          wd_ready;
    logic [3:0][1:0]     wd_beat;
    logic [3:0][127:0]   wd_data;
    logic [3:0][4:0]     wd_id;
    logic [3:0][29:0]    wd_line;
    logic [3:0]          wd_pull;
    logic [3:0][4:0]     wd_pull_id;
    logic [3:0]          wr_put_valid;
    logic [3:0][1:0]     wr_put_chan;
    logic [3:0][4:0]     wr_put_id;
    logic [3:0]          rsp_valid;
    logic [3:0][1:0]     rsp_type;
    logic [3:0][4:0]     rsp_id;
    logic [3:0][255:0]   rsp_data;
    logic [3:0]          rsp_snp_valid;
    logic [3:0][29:0]    rsp_snp_line;
    logic [3:0]          rsp_snp_credit;

    // banks
    logic [3:0]          req_valid;
    logic [3:0]          req_ready;
    logic [3:0][1:0]     req_op;
    logic [3:0][1:0]     req_chan;
    logic [3:0][4:0]     req_id;
    logic [3:0][29:0]    req_line;
    logic [3:0]          snp_rsp_valid;
    logic [3:0][1:0]     snp_rsp_chan;
    logic [3:0][29:0]    snp_rsp_line;
    logic [3:0]          miss_valid;
    logic [3:0]          miss_ready;
    logic [3:0][1:0]     miss_chan;
    logic [3:0][4:0]     miss_id;
    logic [3:0][29:0]    miss_line;
    logic [3:0]          fill_offer_next;
    logic [3:0]          fill_ready;
    logic [1:0]          fill_chan;
    logic [4:0]          fill_id;
    logic [29:0]         fill_line;
    logic                fill_install;
    logic                fill_error;
    logic [255:0]        fill_data;
    logic [3:0]          wr_line_valid;
    logic [3:0][29:0]    wr_line;
    logic [3:0]          ack_valid;
    logic [1:0]          ack_chan;
    logic [4:0]          ack_id;
    logic                ack_error;
    logic [3:0]          out_valid;
    logic [3:0]          out_ready;
    logic [3:0][1:0]     out_chan;
    logic [3:0][2:0]     out_type;
    logic [3:0][4:0]     out_id;
    logic [3:0][255:0]   out_data;
    logic [3:0]          inval_done;
    logic [3:0]          init_done;
    logic [3:0]          err_corrected;
    logic [3:0]          err_uncorrectable;
    logic [3:0][1:0]     inject_mode;
    logic [3:0]          inject_taken;

    // configuration decoder
    logic [3:0]          inval_valid;
    logic [23:0]         inval_page;
    logic [3:0][3:0]     inval_index;
    logic [3:0]          inval_ready;
    logic                nomap_valid;
    logic [23:0]         nomap_page;

    // translation
    logic                xlat_init_done;
    logic                xlat_miss_valid;
    logic [23:0]         xlat_miss_page;
    logic                xlat_miss_ready;
    logic                xlat_put_valid;
    logic [23:0]         xlat_put_page;
    logic                xlat_put_ready;
    logic                xlat_cfg_valid;
    logic                xlat_cfg_write;
    logic                xlat_cfg_map;
    logic                xlat_cfg_way;
    logic [23:0]         xlat_cfg_page;
    logic [35:0]         xlat_cfg_remote;
    logic                xlat_cfg_ready;
    logic                xlat_result_miss;
    logic                xlat_result_put;
    logic                xlat_result_cfg;
    logic                xlat_result_hit;
    logic                xlat_result_way;
    logic [35:0]         xlat_result_remote;
    logic [1:0]          xlat_result_used;

    // fabric port
    logic                data_valid;
    logic                data_second;
    logic [3:0]          data_tag;
    logic [255:0]        data_flit;
    logic                data_pop;
    logic                put_ack_valid;
    logic [7:0]          put_ack_tag;
    logic                put_ack_pop;
    logic                cfg_valid;
    logic [7:0]          cfg_tag;
    logic [3:0]          cfg_op;
    logic [23:0]         cfg_page;
    logic [3:0]          cfg_inject;
    logic [35:0]         cfg_remote;
    logic                cfg_pop;
    logic                get_valid;
    logic                get_ready;
    logic [255:0]        get_flit;
    logic                put_valid;
    logic                put_ready;
    logic [255:0]        put_flit;
    logic                cfg_rsp_valid;
    logic                cfg_rsp_ready;
    logic [255:0]        cfg_rsp_flit;

    // clock root and fab reset
    rwc_clk_root u_clk_root (
        .fab_clk(fab_clk),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .clk(clk)
    );

    rwc_rst_sync u_fab_rst_sync (
        .clk(clk),
        .arst_n(fab_rst_n),
        .test_mode(test_mode),
        .rst_n(rst_n)
    );

    // tables cleared
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tables_ready <= 1'b0;
        end else begin
            tables_ready <= (&init_done) && xlat_init_done;
        end
    end

    // Link state goes to every bank and to the read crossbar from one register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lnk_up_seen <= '0;
        end else begin
            lnk_up_seen <= lnk_up;
        end
    end

    // The top's own chains are stitched in the flow
    assign scan_out[39:32] = '0;

    // channel 0
    rwc_channel u_channel0 (
        .rx_flit(ch0_rx_flit),
        .rx_valid(ch0_rx_valid),
        .rx_vc(ch0_rx_vc),
        .rx_credit(ch0_rx_credit),
        .tx_flit(ch0_tx_flit),
        .tx_valid(ch0_tx_valid),
        .tx_vc(ch0_tx_vc),
        .tx_type(ch0_tx_type),
        .tx_tag(ch0_tx_tag),
        .tx_credit(ch0_tx_credit),
        .rate_half(ch0_rate_half),
        .rate_now(ch0_rate_now),
        .ready(ch0_ready),
        .lnk_full(lnk_full[0]),
        .lnk_half(lnk_half[0]),
        .lnk_rst_n(lnk_rst_n[0]),
        .fab_clk(clk),
        .fab_rst_n(rst_n),
        .fab_ready(tables_ready),
        .lnk_up(lnk_up[0]),
        .req_valid(ch_req_valid[0]),
        .req_op(ch_req_op[0]),
        .req_line(ch_req_line[0]),
        .req_id(ch_req_id[0]),
        .req_credit(ch_req_credit[0]),
        .req_slot_bank(ch_req_slot_bank[0]),
        .req_snp_valid(ch_snp_valid[0]),
        .req_snp_line(ch_snp_line[0]),
        .req_snp_credit(ch_snp_credit[0]),
        .wd_valid(wd_valid[0]),
        .wd_ready(wd_ready[0]),
        .wd_beat(wd_beat[0]),
        .wd_data(wd_data[0]),
        .wd_id(wd_id[0]),
        .wd_line(wd_line[0]),
        .wd_pull(wd_pull[0]),
        .wd_pull_id(wd_pull_id[0]),
        .rsp_valid(rsp_valid[0]),
        .rsp_type(rsp_type[0]),
        .rsp_id(rsp_id[0]),
        .rsp_data(rsp_data[0]),
        .rsp_snp_valid(rsp_snp_valid[0]),
        .rsp_snp_line(rsp_snp_line[0]),
        .rsp_snp_credit(rsp_snp_credit[0]),
        .scan_clk(scan_clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:0]),
        .scan_out(scan_out[7:0])
    );

    // channel 1
    rwc_channel u_channel1 (
        .rx_flit(ch1_rx_flit),
        .rx_valid(ch1_rx_valid),
        .rx_vc(ch1_rx_vc),
        .rx_credit(ch1_rx_credit),
        .tx_flit(ch1_tx_flit),
        .tx_valid(ch1_tx_valid),
        .tx_vc(ch1_tx_vc),
        .tx_type(ch1_tx_type),
        .tx_tag(ch1_tx_tag),
        .tx_credit(ch1_tx_credit),
        .rate_half(ch1_rate_half),
        .rate_now(ch1_rate_now),
        .ready(ch1_ready),
        .lnk_full(lnk_full[1]),
        .lnk_half(lnk_half[1]),
        .lnk_rst_n(lnk_rst_n[1]),
        .fab_clk(clk),
        .fab_rst_n(rst_n),
        .fab_ready(tables_ready),
        .lnk_up(lnk_up[1]),
        .req_valid(ch_req_valid[1]),
        .req_op(ch_req_op[1]),
        .req_line(ch_req_line[1]),
        .req_id(ch_req_id[1]),
        .req_credit(ch_req_credit[1]),
        .req_slot_bank(ch_req_slot_bank[1]),
        .req_snp_valid(ch_snp_valid[1]),
        .req_snp_line(ch_snp_line[1]),
        .req_snp_credit(ch_snp_credit[1]),
        .wd_valid(wd_valid[1]),
        .wd_ready(wd_ready[1]),
        .wd_beat(wd_beat[1]),
        .wd_data(wd_data[1]),
        .wd_id(wd_id[1]),
        .wd_line(wd_line[1]),
        .wd_pull(wd_pull[1]),
        .wd_pull_id(wd_pull_id[1]),
        .rsp_valid(rsp_valid[1]),
        .rsp_type(rsp_type[1]),
        .rsp_id(rsp_id[1]),
        .rsp_data(rsp_data[1]),
        .rsp_snp_valid(rsp_snp_valid[1]),
        .rsp_snp_line(rsp_snp_line[1]),
        .rsp_snp_credit(rsp_snp_credit[1]),
        .scan_clk(scan_clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[15:8]),
        .scan_out(scan_out[15:8])
    );

    // channel 2
    rwc_channel u_channel2 (
        .rx_flit(ch2_rx_flit),
        .rx_valid(ch2_rx_valid),
        .rx_vc(ch2_rx_vc),
        .rx_credit(ch2_rx_credit),
        .tx_flit(ch2_tx_flit),
        .tx_valid(ch2_tx_valid),
        .tx_vc(ch2_tx_vc),
        .tx_type(ch2_tx_type),
        .tx_tag(ch2_tx_tag),
        .tx_credit(ch2_tx_credit),
        .rate_half(ch2_rate_half),
        .rate_now(ch2_rate_now),
        .ready(ch2_ready),
        .lnk_full(lnk_full[2]),
        .lnk_half(lnk_half[2]),
        .lnk_rst_n(lnk_rst_n[2]),
        .fab_clk(clk),
        .fab_rst_n(rst_n),
        .fab_ready(tables_ready),
        .lnk_up(lnk_up[2]),
        .req_valid(ch_req_valid[2]),
        .req_op(ch_req_op[2]),
        .req_line(ch_req_line[2]),
        .req_id(ch_req_id[2]),
        .req_credit(ch_req_credit[2]),
        .req_slot_bank(ch_req_slot_bank[2]),
        .req_snp_valid(ch_snp_valid[2]),
        .req_snp_line(ch_snp_line[2]),
        .req_snp_credit(ch_snp_credit[2]),
        .wd_valid(wd_valid[2]),
        .wd_ready(wd_ready[2]),
        .wd_beat(wd_beat[2]),
        .wd_data(wd_data[2]),
        .wd_id(wd_id[2]),
        .wd_line(wd_line[2]),
        .wd_pull(wd_pull[2]),
        .wd_pull_id(wd_pull_id[2]),
        .rsp_valid(rsp_valid[2]),
        .rsp_type(rsp_type[2]),
        .rsp_id(rsp_id[2]),
        .rsp_data(rsp_data[2]),
        .rsp_snp_valid(rsp_snp_valid[2]),
        .rsp_snp_line(rsp_snp_line[2]),
        .rsp_snp_credit(rsp_snp_credit[2]),
        .scan_clk(scan_clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[23:16]),
        .scan_out(scan_out[23:16])
    );

    // channel 3
    rwc_channel u_channel3 (
        .rx_flit(ch3_rx_flit),
        .rx_valid(ch3_rx_valid),
        .rx_vc(ch3_rx_vc),
        .rx_credit(ch3_rx_credit),
        .tx_flit(ch3_tx_flit),
        .tx_valid(ch3_tx_valid),
        .tx_vc(ch3_tx_vc),
        .tx_type(ch3_tx_type),
        .tx_tag(ch3_tx_tag),
        .tx_credit(ch3_tx_credit),
        .rate_half(ch3_rate_half),
        .rate_now(ch3_rate_now),
        .ready(ch3_ready),
        .lnk_full(lnk_full[3]),
        .lnk_half(lnk_half[3]),
        .lnk_rst_n(lnk_rst_n[3]),
        .fab_clk(clk),
        .fab_rst_n(rst_n),
        .fab_ready(tables_ready),
        .lnk_up(lnk_up[3]),
        .req_valid(ch_req_valid[3]),
        .req_op(ch_req_op[3]),
        .req_line(ch_req_line[3]),
        .req_id(ch_req_id[3]),
        .req_credit(ch_req_credit[3]),
        .req_slot_bank(ch_req_slot_bank[3]),
        .req_snp_valid(ch_snp_valid[3]),
        .req_snp_line(ch_snp_line[3]),
        .req_snp_credit(ch_snp_credit[3]),
        .wd_valid(wd_valid[3]),
        .wd_ready(wd_ready[3]),
        .wd_beat(wd_beat[3]),
        .wd_data(wd_data[3]),
        .wd_id(wd_id[3]),
        .wd_line(wd_line[3]),
        .wd_pull(wd_pull[3]),
        .wd_pull_id(wd_pull_id[3]),
        .rsp_valid(rsp_valid[3]),
        .rsp_type(rsp_type[3]),
        .rsp_id(rsp_id[3]),
        .rsp_data(rsp_data[3]),
        .rsp_snp_valid(rsp_snp_valid[3]),
        .rsp_snp_line(rsp_snp_line[3]),
        .rsp_snp_credit(rsp_snp_credit[3]),
        .scan_clk(scan_clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[31:24]),
        .scan_out(scan_out[31:24])
    );

    // bank 0
    rwc_bank #(
        .BANK(0)
    ) u_bank0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .req_valid(req_valid[0]),
        .req_ready(req_ready[0]),
        .req_op(req_op[0]),
        .req_chan(req_chan[0]),
        .req_id(req_id[0]),
        .req_line(req_line[0]),
        .snp_rsp_valid(snp_rsp_valid[0]),
        .snp_rsp_chan(snp_rsp_chan[0]),
        .snp_rsp_line(snp_rsp_line[0]),
        .lnk_up(lnk_up_seen),
        .miss_valid(miss_valid[0]),
        .miss_ready(miss_ready[0]),
        .miss_chan(miss_chan[0]),
        .miss_id(miss_id[0]),
        .miss_line(miss_line[0]),
        .fill_offer_next(fill_offer_next[0]),
        .fill_ready(fill_ready[0]),
        .fill_chan(fill_chan),
        .fill_id(fill_id),
        .fill_line(fill_line),
        .fill_install(fill_install),
        .fill_error(fill_error),
        .fill_data(fill_data),
        .wr_line_valid(wr_line_valid[0]),
        .wr_line(wr_line[0]),
        .wr_put_valid(wr_put_valid[0]),
        .wr_put_chan(wr_put_chan[0]),
        .wr_put_id(wr_put_id[0]),
        .ack_valid(ack_valid[0]),
        .ack_chan(ack_chan),
        .ack_id(ack_id),
        .ack_error(ack_error),
        .out_valid(out_valid[0]),
        .out_ready(out_ready[0]),
        .out_chan(out_chan[0]),
        .out_type(out_type[0]),
        .out_id(out_id[0]),
        .out_data(out_data[0]),
        .inval_done(inval_done[0]),
        .init_done(init_done[0]),
        .err_corrected(err_corrected[0]),
        .err_uncorrectable(err_uncorrectable[0]),
        .inject_mode(inject_mode[0]),
        .inject_taken(inject_taken[0])
    );

    // bank 1
    rwc_bank #(
        .BANK(1)
    ) u_bank1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .req_valid(req_valid[1]),
        .req_ready(req_ready[1]),
        .req_op(req_op[1]),
        .req_chan(req_chan[1]),
        .req_id(req_id[1]),
        .req_line(req_line[1]),
        .snp_rsp_valid(snp_rsp_valid[1]),
        .snp_rsp_chan(snp_rsp_chan[1]),
        .snp_rsp_line(snp_rsp_line[1]),
        .lnk_up(lnk_up_seen),
        .miss_valid(miss_valid[1]),
        .miss_ready(miss_ready[1]),
        .miss_chan(miss_chan[1]),
        .miss_id(miss_id[1]),
        .miss_line(miss_line[1]),
        .fill_offer_next(fill_offer_next[1]),
        .fill_ready(fill_ready[1]),
        .fill_chan(fill_chan),
        .fill_id(fill_id),
        .fill_line(fill_line),
        .fill_install(fill_install),
        .fill_error(fill_error),
        .fill_data(fill_data),
        .wr_line_valid(wr_line_valid[1]),
        .wr_line(wr_line[1]),
        .wr_put_valid(wr_put_valid[1]),
        .wr_put_chan(wr_put_chan[1]),
        .wr_put_id(wr_put_id[1]),
        .ack_valid(ack_valid[1]),
        .ack_chan(ack_chan),
        .ack_id(ack_id),
        .ack_error(ack_error),
        .out_valid(out_valid[1]),
        .out_ready(out_ready[1]),
        .out_chan(out_chan[1]),
        .out_type(out_type[1]),
        .out_id(out_id[1]),
        .out_data(out_data[1]),
        .inval_done(inval_done[1]),
        .init_done(init_done[1]),
        .err_corrected(err_corrected[1]),
        .err_uncorrectable(err_uncorrectable[1]),
        .inject_mode(inject_mode[1]),
        .inject_taken(inject_taken[1])
    );

    // bank 2
    rwc_bank #(
        .BANK(2)
    ) u_bank2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .req_valid(req_valid[2]),
        .req_ready(req_ready[2]),
        .req_op(req_op[2]),
        .req_chan(req_chan[2]),
        .req_id(req_id[2]),
        .req_line(req_line[2]),
        .snp_rsp_valid(snp_rsp_valid[2]),
        .snp_rsp_chan(snp_rsp_chan[2]),
        .snp_rsp_line(snp_rsp_line[2]),
        .lnk_up(lnk_up_seen),
        .miss_valid(miss_valid[2]),
        .miss_ready(miss_ready[2]),
        .miss_chan(miss_chan[2]),
        .miss_id(miss_id[2]),
        .miss_line(miss_line[2]),
        .fill_offer_next(fill_offer_next[2]),
        .fill_ready(fill_ready[2]),
        .fill_chan(fill_chan),
        .fill_id(fill_id),
        .fill_line(fill_line),
        .fill_install(fill_install),
        .fill_error(fill_error),
        .fill_data(fill_data),
        .wr_line_valid(wr_line_valid[2]),
        .wr_line(wr_line[2]),
        .wr_put_valid(wr_put_valid[2]),
        .wr_put_chan(wr_put_chan[2]),
        .wr_put_id(wr_put_id[2]),
        .ack_valid(ack_valid[2]),
        .ack_chan(ack_chan),
        .ack_id(ack_id),
        .ack_error(ack_error),
        .out_valid(out_valid[2]),
        .out_ready(out_ready[2]),
        .out_chan(out_chan[2]),
        .out_type(out_type[2]),
        .out_id(out_id[2]),
        .out_data(out_data[2]),
        .inval_done(inval_done[2]),
        .init_done(init_done[2]),
        .err_corrected(err_corrected[2]),
        .err_uncorrectable(err_uncorrectable[2]),
        .inject_mode(inject_mode[2]),
        .inject_taken(inject_taken[2])
    );

    // bank 3
    rwc_bank #(
        .BANK(3)
    ) u_bank3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .req_valid(req_valid[3]),
        .req_ready(req_ready[3]),
        .req_op(req_op[3]),
        .req_chan(req_chan[3]),
        .req_id(req_id[3]),
        .req_line(req_line[3]),
        .snp_rsp_valid(snp_rsp_valid[3]),
        .snp_rsp_chan(snp_rsp_chan[3]),
        .snp_rsp_line(snp_rsp_line[3]),
        .lnk_up(lnk_up_seen),
        .miss_valid(miss_valid[3]),
        .miss_ready(miss_ready[3]),
        .miss_chan(miss_chan[3]),
        .miss_id(miss_id[3]),
        .miss_line(miss_line[3]),
        .fill_offer_next(fill_offer_next[3]),
        .fill_ready(fill_ready[3]),
        .fill_chan(fill_chan),
        .fill_id(fill_id),
        .fill_line(fill_line),
        .fill_install(fill_install),
        .fill_error(fill_error),
        .fill_data(fill_data),
        .wr_line_valid(wr_line_valid[3]),
        .wr_line(wr_line[3]),
        .wr_put_valid(wr_put_valid[3]),
        .wr_put_chan(wr_put_chan[3]),
        .wr_put_id(wr_put_id[3]),
        .ack_valid(ack_valid[3]),
        .ack_chan(ack_chan),
        .ack_id(ack_id),
        .ack_error(ack_error),
        .out_valid(out_valid[3]),
        .out_ready(out_ready[3]),
        .out_chan(out_chan[3]),
        .out_type(out_type[3]),
        .out_id(out_id[3]),
        .out_data(out_data[3]),
        .inval_done(inval_done[3]),
        .init_done(init_done[3]),
        .err_corrected(err_corrected[3]),
        .err_uncorrectable(err_uncorrectable[3]),
        .inject_mode(inject_mode[3]),
        .inject_taken(inject_taken[3])
    );

    // request crossbar
    rwc_req_xbar u_req_xbar (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .ch_req_valid(ch_req_valid),
        .ch_req_op(ch_req_op),
        .ch_req_line(ch_req_line),
        .ch_req_id(ch_req_id),
        .ch_req_credit(ch_req_credit),
        .ch_snp_valid(ch_snp_valid),
        .ch_snp_line(ch_snp_line),
        .ch_snp_credit(ch_snp_credit),
        .inval_valid(inval_valid),
        .inval_page(inval_page),
        .inval_index(inval_index),
        .inval_ready(inval_ready),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_op(req_op),
        .req_chan(req_chan),
        .req_id(req_id),
        .req_line(req_line),
        .snp_rsp_valid(snp_rsp_valid),
        .snp_rsp_chan(snp_rsp_chan),
        .snp_rsp_line(snp_rsp_line)
    );

    // read-data crossbar
    rwc_rd_xbar u_rd_xbar (
        .clk(clk),
        .rst_n(rst_n),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_chan(out_chan),
        .out_type(out_type),
        .out_id(out_id),
        .out_data(out_data),
        .lnk_up(lnk_up_seen),
        .rsp_valid(rsp_valid),
        .rsp_type(rsp_type),
        .rsp_id(rsp_id),
        .rsp_data(rsp_data),
        .rsp_snp_valid(rsp_snp_valid),
        .rsp_snp_line(rsp_snp_line),
        .rsp_snp_credit(rsp_snp_credit),
        .slot_bank(ch_req_slot_bank)
    );

    // miss, fill and put engines
    rwc_miss_engine u_miss_engine (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .miss_valid(miss_valid),
        .miss_ready(miss_ready),
        .miss_chan(miss_chan),
        .miss_id(miss_id),
        .miss_line(miss_line),
        .fill_offer_next(fill_offer_next),
        .fill_ready(fill_ready),
        .fill_chan(fill_chan),
        .fill_id(fill_id),
        .fill_line(fill_line),
        .fill_install(fill_install),
        .fill_error(fill_error),
        .fill_data(fill_data),
        .wr_line_valid(wr_line_valid),
        .wr_line(wr_line),
        .nomap_valid(nomap_valid),
        .nomap_page(nomap_page),
        .ack_valid(ack_valid),
        .ack_chan(ack_chan),
        .ack_id(ack_id),
        .ack_error(ack_error),
        .wd_valid(wd_valid),
        .wd_ready(wd_ready),
        .wd_beat(wd_beat),
        .wd_data(wd_data),
        .wd_id(wd_id),
        .wd_line(wd_line),
        .wd_pull(wd_pull),
        .wd_pull_id(wd_pull_id),
        .wr_put_valid(wr_put_valid),
        .wr_put_chan(wr_put_chan),
        .wr_put_id(wr_put_id),
        .xlat_miss_valid(xlat_miss_valid),
        .xlat_miss_page(xlat_miss_page),
        .xlat_miss_ready(xlat_miss_ready),
        .xlat_put_valid(xlat_put_valid),
        .xlat_put_page(xlat_put_page),
        .xlat_put_ready(xlat_put_ready),
        .xlat_result_miss(xlat_result_miss),
        .xlat_result_put(xlat_result_put),
        .xlat_result_hit(xlat_result_hit),
        .xlat_result_remote(xlat_result_remote),
        .data_valid(data_valid),
        .data_second(data_second),
        .data_tag(data_tag),
        .data_flit(data_flit),
        .data_pop(data_pop),
        .put_ack_valid(put_ack_valid),
        .put_ack_tag(put_ack_tag),
        .put_ack_pop(put_ack_pop),
        .get_valid(get_valid),
        .get_ready(get_ready),
        .get_flit(get_flit),
        .put_valid(put_valid),
        .put_ready(put_ready),
        .put_flit(put_flit)
    );

    // window translation
    rwc_xlat u_xlat (
        .clk(clk),
        .rst_n(rst_n),
        .init_done(xlat_init_done),
        .miss_valid(xlat_miss_valid),
        .miss_page(xlat_miss_page),
        .miss_ready(xlat_miss_ready),
        .put_valid(xlat_put_valid),
        .put_page(xlat_put_page),
        .put_ready(xlat_put_ready),
        .cfg_valid(xlat_cfg_valid),
        .cfg_write(xlat_cfg_write),
        .cfg_map(xlat_cfg_map),
        .cfg_way(xlat_cfg_way),
        .cfg_page(xlat_cfg_page),
        .cfg_remote(xlat_cfg_remote),
        .cfg_ready(xlat_cfg_ready),
        .result_miss(xlat_result_miss),
        .result_put(xlat_result_put),
        .result_cfg(xlat_result_cfg),
        .result_hit(xlat_result_hit),
        .result_way(xlat_result_way),
        .result_remote(xlat_result_remote),
        .result_used(xlat_result_used)
    );

    // configuration packets
    rwc_cfg_decode u_cfg_decode (
        .clk(clk),
        .rst_n(rst_n),
        .cfg_valid(cfg_valid),
        .cfg_tag(cfg_tag),
        .cfg_op(cfg_op),
        .cfg_page(cfg_page),
        .cfg_inject(cfg_inject),
        .cfg_remote(cfg_remote),
        .cfg_pop(cfg_pop),
        .xlat_valid(xlat_cfg_valid),
        .xlat_write(xlat_cfg_write),
        .xlat_map(xlat_cfg_map),
        .xlat_way(xlat_cfg_way),
        .xlat_page(xlat_cfg_page),
        .xlat_remote(xlat_cfg_remote),
        .xlat_ready(xlat_cfg_ready),
        .xlat_result(xlat_result_cfg),
        .xlat_hit(xlat_result_hit),
        .xlat_hit_way(xlat_result_way),
        .xlat_hit_remote(xlat_result_remote),
        .xlat_used(xlat_result_used),
        .nomap_valid(nomap_valid),
        .nomap_page(nomap_page),
        .inval_valid(inval_valid),
        .inval_page(inval_page),
        .inval_index(inval_index),
        .inval_ready(inval_ready),
        .inval_done(inval_done),
        .err_corrected(err_corrected),
        .err_uncorrectable(err_uncorrectable),
        .inject_mode(inject_mode),
        .inject_taken(inject_taken),
        .rsp_valid(cfg_rsp_valid),
        .rsp_ready(cfg_rsp_ready),
        .rsp_flit(cfg_rsp_flit)
    );

    // router side
    rwc_fabric_port u_fabric_port (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .tables_ready(tables_ready),
        .rtr_ready(rtr_ready),
        .rtr_in_flit(rtr_in_flit),
        .rtr_in_valid(rtr_in_valid),
        .rtr_in_vc(rtr_in_vc),
        .rtr_in_type(rtr_in_type),
        .rtr_in_tag(rtr_in_tag),
        .rtr_in_credit(rtr_in_credit),
        .rtr_out_flit(rtr_out_flit),
        .rtr_out_valid(rtr_out_valid),
        .rtr_out_vc(rtr_out_vc),
        .rtr_out_credit(rtr_out_credit),
        .data_valid(data_valid),
        .data_second(data_second),
        .data_tag(data_tag),
        .data_flit(data_flit),
        .data_pop(data_pop),
        .put_ack_valid(put_ack_valid),
        .put_ack_tag(put_ack_tag),
        .put_ack_pop(put_ack_pop),
        .cfg_valid(cfg_valid),
        .cfg_tag(cfg_tag),
        .cfg_op(cfg_op),
        .cfg_page(cfg_page),
        .cfg_inject(cfg_inject),
        .cfg_remote(cfg_remote),
        .cfg_pop(cfg_pop),
        .get_valid(get_valid),
        .get_ready(get_ready),
        .get_flit(get_flit),
        .put_valid(put_valid),
        .put_ready(put_ready),
        .put_flit(put_flit),
        .rsp_valid(cfg_rsp_valid),
        .rsp_ready(cfg_rsp_ready),
        .rsp_flit(cfg_rsp_flit)
    );

endmodule
