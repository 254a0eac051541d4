// Channel partition: one host link on the north edge, req_*/rsp_* to the top on the south.
// The link side runs on the rate mux output and the fab side on fab_clk. They meet only
// in the four async FIFOs, the FIFO reset handshake and two status synchronizers.
module rwc_channel #(
    parameter int TRACKER_ENTRIES = 20
) (
    input  logic [255:0] rx_flit,
    input  logic         rx_valid,
    input  logic         rx_vc,
    output logic [1:0]   rx_credit,
    output logic [255:0] tx_flit,
    output logic         tx_valid,
    output logic         tx_vc,
    output logic [2:0]   tx_type,
    output logic [7:0]   tx_tag,
    input  logic [1:0]   tx_credit,
    input  logic         rate_half,
    output logic         rate_now,
    output logic         ready,
    input  logic         lnk_full,
    input  logic         lnk_half,
    input  logic         lnk_rst_n,

    input  logic         fab_clk,
    input  logic         fab_rst_n,
    input  logic         fab_ready,
    output logic         lnk_up,
    output logic         req_valid,
    output logic         req_op,
    output logic [29:0]  req_line,
    output logic [4:0]   req_id,
    input  logic [3:0]   req_credit,
    input  logic [1:0]   req_slot_bank,
    output logic         req_snp_valid,
    output logic [29:0]  req_snp_line,
    input  logic [3:0]   req_snp_credit,
    output logic         wd_valid,
    input  logic         wd_ready,
    output logic [1:0]   wd_beat,
    output logic [127:0] wd_data,
    output logic [4:0]   wd_id,
    output logic [29:0]  wd_line,
    input  logic         wd_pull,
    input  logic [4:0]   wd_pull_id,
    input  logic         rsp_valid,
    input  logic [1:0]   rsp_type,
    input  logic [4:0]   rsp_id,
    input  logic [255:0] rsp_data,
    input  logic         rsp_snp_valid,
    input  logic [29:0]  rsp_snp_line,
    output logic         rsp_snp_credit,

    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int RX_WIDE_DEPTH = 8;
    localparam int RX_NARROW_DEPTH = 8;
    localparam int TX_WIDE_DEPTH = 16;
    localparam int TX_SKID_DEPTH = 4;
    localparam int TX_NARROW_DEPTH = 8;

    // Link clock and resets
    logic lnk_clk;
    logic stop_soon;
    logic half_on;
    logic lnk_pin_rst_n;

    rwc_clk_ratemux u_ratemux (
        .lnk_full(lnk_full),
        .lnk_half(lnk_half),
        .lnk_rst_n(lnk_rst_n),
        .rate_half(rate_half),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .lnk_clk(lnk_clk),
        .stop_soon(stop_soon),
        .half_on(half_on)
    );

    rwc_rst_sync u_lnk_rst (
        .clk(lnk_clk),
        .arst_n(lnk_rst_n),
        .test_mode(test_mode),
        .rst_n(lnk_pin_rst_n)
    );

    // FIFO reset handshake
    logic link_req;
    logic link_ack;
    logic link_clear;
    logic link_hold;
    logic fab_req;
    logic fab_ack;
    logic fab_clear;
    logic fab_hold;

    // The fab reset arrives from the top's synchronizer across the spine, so it
    // is registered here once and its tree starts at a local flop.
    logic fab_rst_q_n;

    always_ff @(posedge fab_clk) begin
        fab_rst_q_n <= fab_rst_n;
    end

    rwc_fifo_reset u_link_reset (
        .clk(lnk_clk),
        .local_rst(~lnk_pin_rst_n),
        .peer_req(fab_req),
        .peer_ack(fab_ack),
        .req(link_req),
        .ack(link_ack),
        .clear(link_clear),
        .hold(link_hold)
    );

    rwc_fifo_reset u_fab_reset (
        .clk(fab_clk),
        .local_rst(~fab_rst_q_n),
        .peer_req(link_req),
        .peer_ack(link_ack),
        .req(fab_req),
        .ack(fab_ack),
        .clear(fab_clear),
        .hold(fab_hold)
    );

    // Fab side status into the link domain
    logic fab_up;
    logic fab_up_seen;

    rwc_sync u_fab_up_sync (
        .clk(lnk_clk),
        .rst_n(1'b1),
        .d(fab_up),
        .q(fab_up_seen)
    );

    // Link side
    logic ready_next;
    logic pause;
    logic rxw_push;
    logic [257:0] rxw_wdata;
    logic [3:0] rxw_freed;
    logic rxn_push;
    logic [29:0] rxn_wline;
    logic [3:0] rxn_freed;
    logic txw_empty;
    logic [265:0] txw_rdata;
    logic txw_pop;
    logic txn_empty;
    logic [29:0] txn_rline;
    logic txn_pop;

    rwc_link_rx #(
        .WIDE_DEPTH(RX_WIDE_DEPTH),
        .NARROW_DEPTH(RX_NARROW_DEPTH)
    ) u_link_rx (
        .clk(lnk_clk),
        .rst_n(~link_hold),
        .fab_up(fab_up_seen),
        .stop_soon(stop_soon),
        .rx_flit(rx_flit),
        .rx_valid(rx_valid),
        .rx_vc(rx_vc),
        .rx_credit(rx_credit),
        .ready(ready),
        .ready_next(ready_next),
        .pause(pause),
        .wide_push(rxw_push),
        .wide_data(rxw_wdata),
        .wide_freed(rxw_freed),
        .narrow_push(rxn_push),
        .narrow_line(rxn_wline),
        .narrow_freed(rxn_freed)
    );

    rwc_link_tx u_link_tx (
        .clk(lnk_clk),
        .ready(ready),
        .ready_next(ready_next),
        .pause(pause),
        .half_on(half_on),
        .tx_flit(tx_flit),
        .tx_valid(tx_valid),
        .tx_vc(tx_vc),
        .tx_type(tx_type),
        .tx_tag(tx_tag),
        .tx_credit(tx_credit),
        .rate_now(rate_now),
        .wide_empty(txw_empty),
        .wide_data(txw_rdata),
        .wide_pop(txw_pop),
        .narrow_empty(txn_empty),
        .narrow_line(txn_rline),
        .narrow_pop(txn_pop)
    );

    // FIFOs between the domains
    logic rxw_empty;
    logic [257:0] rxw_rdata;
    logic rxw_pop;
    logic rxn_empty;
    logic [29:0] rxn_rline;
    logic rxn_pop;
    logic txw_push;
    logic [265:0] txw_wdata;
    logic txw_full;
    logic [4:0] txw_freed;
    logic txn_push;
    logic [29:0] txn_wline;
    logic txn_full;

    rwc_async_fifo #(
        .WIDTH(258),
        .DEPTH(RX_WIDE_DEPTH)
    ) u_rx_wide (
        .scan_en(scan_en),
        .wclk(lnk_clk),
        .wclear(link_clear),
        .wpush(rxw_push),
        .wdata(rxw_wdata),
        .wfull(),
        .wptr(),
        .wrptr(),
        .wfreed(rxw_freed),
        .rclk(fab_clk),
        .rclear(fab_clear),
        .rpop(rxw_pop),
        .rempty(rxw_empty),
        .rdata(rxw_rdata)
    );

    rwc_async_fifo #(
        .WIDTH(30),
        .DEPTH(RX_NARROW_DEPTH)
    ) u_rx_narrow (
        .scan_en(scan_en),
        .wclk(lnk_clk),
        .wclear(link_clear),
        .wpush(rxn_push),
        .wdata(rxn_wline),
        .wfull(),
        .wptr(),
        .wrptr(),
        .wfreed(rxn_freed),
        .rclk(fab_clk),
        .rclear(fab_clear),
        .rpop(rxn_pop),
        .rempty(rxn_empty),
        .rdata(rxn_rline)
    );

    rwc_async_fifo #(
        .WIDTH(266),
        .DEPTH(TX_WIDE_DEPTH)
    ) u_tx_wide (
        .scan_en(scan_en),
        .wclk(fab_clk),
        .wclear(fab_clear),
        .wpush(txw_push),
        .wdata(txw_wdata),
        .wfull(txw_full),
        .wptr(),
        .wrptr(),
        .wfreed(txw_freed),
        .rclk(lnk_clk),
        .rclear(link_clear),
        .rpop(txw_pop),
        .rempty(txw_empty),
        .rdata(txw_rdata)
    );

    rwc_async_fifo #(
        .WIDTH(30),
        .DEPTH(TX_NARROW_DEPTH)
    ) u_tx_narrow (
        .scan_en(scan_en),
        .wclk(fab_clk),
        .wclear(fab_clear),
        .wpush(txn_push),
        .wdata(txn_wline),
        .wfull(txn_full),
        .wptr(),
        .wrptr(),
        .wfreed(),
        .rclk(lnk_clk),
        .rclear(link_clear),
        .rpop(txn_pop),
        .rempty(txn_empty),
        .rdata(txn_rline)
    );

    // Fab side
    logic run;
    logic rsp_push;
    logic [265:0] rsp_word;
    logic [5:0] tx_wptr;
    logic [5:0] tx_rptr;
    logic [5:0] tx_freed;
    logic wd_slot_avail;
    logic [1:0] wd_slot_next;
    logic wd_slot_take;
    logic wd_fill_valid;
    logic [1:0] wd_fill_slot;
    logic wd_fill_half;
    logic [3:0] wd_release;
    logic wd_send_valid;
    logic [1:0] wd_send_slot;
    logic [4:0] wd_send_id;
    logic [29:0] wd_send_line;
    logic wd_done_valid;
    logic [4:0] wd_done_id;

    rwc_tracker #(
        .ENTRIES(TRACKER_ENTRIES),
        .TX_DEPTH(TX_WIDE_DEPTH + TX_SKID_DEPTH)
    ) u_tracker (
        .clk(fab_clk),
        .rst_n(fab_rst_q_n),
        .scan_en(scan_en),
        .hold(fab_hold),
        .fab_ready(fab_ready),
        .lnk_up(lnk_up),
        .fab_up(fab_up),
        .run(run),
        .rxw_empty(rxw_empty),
        .rxw_data(rxw_rdata),
        .rxw_pop(rxw_pop),
        .rxn_empty(rxn_empty),
        .rxn_line(rxn_rline),
        .rxn_pop(rxn_pop),
        .txw_push(rsp_push),
        .txw_data(rsp_word),
        .txw_wptr(tx_wptr),
        .txw_rptr(tx_rptr),
        .txw_freed(tx_freed),
        .txn_full(txn_full),
        .txn_push(txn_push),
        .txn_line(txn_wline),
        .req_valid(req_valid),
        .req_op(req_op),
        .req_line(req_line),
        .req_id(req_id),
        .req_credit(req_credit),
        .req_slot_bank(req_slot_bank),
        .req_snp_valid(req_snp_valid),
        .req_snp_line(req_snp_line),
        .req_snp_credit(req_snp_credit),
        .rsp_valid(rsp_valid),
        .rsp_type(rsp_type),
        .rsp_id(rsp_id),
        .rsp_data(rsp_data),
        .rsp_snp_valid(rsp_snp_valid),
        .rsp_snp_line(rsp_snp_line),
        .rsp_snp_credit(rsp_snp_credit),
        .wd_slot_avail(wd_slot_avail),
        .wd_slot_next(wd_slot_next),
        .wd_slot_take(wd_slot_take),
        .wd_fill_valid(wd_fill_valid),
        .wd_fill_slot(wd_fill_slot),
        .wd_fill_half(wd_fill_half),
        .wd_release(wd_release),
        .wd_pull(wd_pull),
        .wd_pull_id(wd_pull_id),
        .wd_send_valid(wd_send_valid),
        .wd_send_slot(wd_send_slot),
        .wd_send_id(wd_send_id),
        .wd_send_line(wd_send_line),
        .wd_done_valid(wd_done_valid),
        .wd_done_id(wd_done_id)
    );

    rwc_tx_skid #(
        .WIDTH(266),
        .DEPTH(TX_SKID_DEPTH),
        .FIFO_DEPTH(TX_WIDE_DEPTH)
    ) u_tx_skid (
        .clk(fab_clk),
        .rst_n(fab_rst_q_n),
        .run(run),
        .scan_en(scan_en),
        .push(rsp_push),
        .data(rsp_word),
        .fifo_full(txw_full),
        .fifo_freed(txw_freed),
        .fifo_push(txw_push),
        .fifo_data(txw_wdata),
        .wptr(tx_wptr),
        .rptr(tx_rptr),
        .freed(tx_freed)
    );

    rwc_wdata_buf u_wdata (
        .clk(fab_clk),
        .rst_n(fab_rst_q_n),
        .scan_en(scan_en),
        .slot_avail(wd_slot_avail),
        .slot_next(wd_slot_next),
        .slot_take(wd_slot_take),
        .fill_valid(wd_fill_valid),
        .fill_slot(wd_fill_slot),
        .fill_half(wd_fill_half),
        .fill_flit(rxw_rdata[255:0]),
        .release_slot(wd_release),
        .send_valid(wd_send_valid),
        .send_slot(wd_send_slot),
        .send_id(wd_send_id),
        .send_line(wd_send_line),
        .done_valid(wd_done_valid),
        .done_id(wd_done_id),
        .wd_valid(wd_valid),
        .wd_ready(wd_ready),
        .wd_beat(wd_beat),
        .wd_data(wd_data),
        .wd_id(wd_id),
        .wd_line(wd_line)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

endmodule
