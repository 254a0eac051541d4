// Fabric port to the NIC router.
//
// Incoming flits are registered at the pins and written into a 4-flit wide
// FIFO (DATA0, DATA1) or a 4-entry narrow FIFO (PUT_ACK, CFG). Each class
// grants its 4 credits once rtr_ready has risen and then returns one per freed
// slot, and a flit of an unknown type is dropped with its credit returned. The
// outgoing register carries CFG_RSP ahead of the wide class, and PUT ahead of
// GET, each sent only against a credit from the router.
module rwc_fabric_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         tables_ready,
    output logic         rtr_ready,

    // router pins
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

    // wide receive head
    output logic         data_valid,
    output logic         data_second,
    output logic [3:0]   data_tag,
    output logic [255:0] data_flit,
    input  logic         data_pop,

    // narrow receive head
    output logic         put_ack_valid,
    output logic [7:0]   put_ack_tag,
    input  logic         put_ack_pop,
    output logic         cfg_valid,
    output logic [7:0]   cfg_tag,
    output logic [3:0]   cfg_op,
    output logic [23:0]  cfg_page,
    output logic [3:0]   cfg_inject,
    output logic [35:0]  cfg_remote,
    input  logic         cfg_pop,

    // transmit requests
    input  logic         get_valid,
    output logic         get_ready,
    input  logic [255:0] get_flit,
    input  logic         put_valid,
    output logic         put_ready,
    input  logic [255:0] put_flit,
    input  logic         rsp_valid,
    output logic         rsp_ready,
    input  logic [255:0] rsp_flit
);

    localparam int WIDE = 0;
    localparam int NARROW = 1;

    logic         ready;

    // pin registers
    logic         in_valid;
    logic         in_vc;
    logic [2:0]   in_type;
    logic [7:0]   in_tag;
    logic [255:0] in_flit;
    logic [1:0]   in_credit;

    logic         wide_push;
    logic         narrow_push;
    logic         wide_drop;
    logic         narrow_drop;
    logic         narrow_valid;
    logic         narrow_pop;
    logic [76:0]  narrow_head;

    logic [1:0]   freed;
    logic [2:0]   owed [2];

    logic [4:0]   credits [2];
    logic         send_rsp;
    logic         send_put;
    logic         send_get;
    logic         send_wide;

    // ready follows the tables and drops at once in reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= tables_ready;
        end
    end

    assign rtr_ready = ready;

    // input pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_credit <= '0;
        end else begin
            in_valid <= rtr_in_valid && ready;
            in_credit <= rtr_out_credit & {2{ready}};
        end
    end

    always_ff @(posedge clk) begin
        in_vc <= rtr_in_vc;
        in_type <= rtr_in_type;
        in_tag <= rtr_in_tag;
        in_flit <= rtr_in_flit;
    end

    // class split
    assign wide_push = in_valid && !in_vc && (in_type[2:1] == 2'b00);
    assign narrow_push = in_valid && in_vc && (in_type[2:1] == 2'b01);
    assign wide_drop = in_valid && !in_vc && !wide_push;
    assign narrow_drop = in_valid && in_vc && !narrow_push;

    rwc_top_fifo #(
        .WIDTH(261),
        .DEPTH(4)
    ) u_wide_fifo (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(wide_push),
        .push_data({in_type[0], in_tag[3:0], in_flit}),
        .pop(data_pop),
        .head_valid(data_valid),
        .head_data({data_second, data_tag, data_flit})
    );

    rwc_top_fifo #(
        .WIDTH(77),
        .DEPTH(4)
    ) u_narrow_fifo (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(narrow_push),
        .push_data({in_type[0], in_tag, in_flit[99:64], in_flit[43:16], in_flit[3:0]}),
        .pop(narrow_pop),
        .head_valid(narrow_valid),
        .head_data(narrow_head)
    );

    assign narrow_pop = put_ack_pop || cfg_pop;

    assign put_ack_valid = narrow_valid && !narrow_head[76];
    assign put_ack_tag = narrow_head[75:68];
    assign cfg_valid = narrow_valid && narrow_head[76];
    assign cfg_tag = narrow_head[75:68];
    assign cfg_remote = narrow_head[67:32];
    assign cfg_inject = narrow_head[31:28];
    assign cfg_page = narrow_head[27:4];
    assign cfg_op = narrow_head[3:0];

    // credit return
    assign freed[WIDE] = data_pop || wide_drop;
    assign freed[NARROW] = narrow_pop || narrow_drop;

    always_ff @(posedge clk) begin
        if (!rst_n || !ready) begin
            owed[WIDE] <= 3'd4;
            owed[NARROW] <= 3'd4;
            rtr_in_credit <= '0;
        end else begin
            for (int c = 0; c < 2; c++) begin
                rtr_in_credit[c] <= (owed[c] != 3'd0);
                owed[c] <= owed[c] - 3'((owed[c] != 3'd0)) + 3'(freed[c]);
            end
        end
    end

    // transmit choice
    assign send_rsp = ready && rsp_valid && (credits[NARROW] != 5'd0);
    assign send_wide = ready && !send_rsp && (credits[WIDE] != 5'd0);
    assign send_put = send_wide && put_valid;
    assign send_get = send_wide && !put_valid && get_valid;

    assign rsp_ready = send_rsp;
    assign put_ready = send_put;
    assign get_ready = send_get;

    always_ff @(posedge clk) begin
        if (!rst_n || !ready) begin
            credits[WIDE] <= '0;
            credits[NARROW] <= '0;
        end else begin
            credits[WIDE] <= credits[WIDE] + 5'(in_credit[WIDE]) - 5'(send_put || send_get);
            credits[NARROW] <= credits[NARROW] + 5'(in_credit[NARROW]) - 5'(send_rsp);
        end
    end

    // output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rtr_out_valid <= 1'b0;
            rtr_out_vc <= 1'b0;
        end else begin
            rtr_out_valid <= send_rsp || send_put || send_get;
            rtr_out_vc <= send_rsp;
        end
    end

    always_ff @(posedge clk) begin
        rtr_out_flit <= ({256{send_rsp}} & rsp_flit)
                      | ({256{send_put}} & put_flit)
                      | ({256{send_get}} & get_flit);
    end

endmodule
