// Link transmit side: class arbitration with the narrow class first, tx credit
// counters and the output registers. The wide FIFO's storage mux feeds the output
// register directly, so a flit leaves one cycle after its pointer is seen.
module rwc_link_tx (
    input  logic           clk,
    input  logic           ready,
    input  logic           ready_next,
    input  logic           pause,
    input  logic           half_on,

    output logic [255:0]   tx_flit,
    output logic           tx_valid,
    output logic           tx_vc,
    output logic [2:0]     tx_type,
    output logic [7:0]     tx_tag,
    input  logic [1:0]     tx_credit,
    output logic           rate_now,

    input  logic           wide_empty,
    input  logic [265:0]   wide_data,
    output logic           wide_pop,

    input  logic           narrow_empty,
    input  logic [29:0]    narrow_line,
    output logic           narrow_pop
);

    localparam logic [2:0] TYPE_SNOOP = 3'd4;

    logic [4:0] wide_credits;
    logic [4:0] narrow_credits;
    logic send_narrow;
    logic send_wide;

    logic [1:0] wide_type;
    logic [7:0] wide_tag;
    logic [255:0] wide_flit;
    logic wide_has_data;
    logic [255:0] snoop_flit;

    assign wide_type = wide_data[265:264];
    assign wide_tag = wide_data[263:256];
    assign wide_flit = wide_data[255:0];

    // Arbitration
    assign send_narrow = ready & ready_next & ~pause & ~narrow_empty & (narrow_credits != 5'd0);
    assign send_wide = ready & ready_next & ~pause & ~send_narrow & ~wide_empty & (wide_credits != 5'd0);
    assign narrow_pop = send_narrow;
    assign wide_pop = send_wide;

    // Credit counters
    always_ff @(posedge clk) begin
        if (!ready) begin
            wide_credits <= 5'd0;
            narrow_credits <= 5'd0;
        end else begin
            wide_credits <= wide_credits + 5'(tx_credit[0]) - 5'(send_wide);
            narrow_credits <= narrow_credits + 5'(tx_credit[1]) - 5'(send_narrow);
        end
    end

    // Output registers, with no line data in completions and snoops
    assign wide_has_data = send_wide & ~wide_type[1];
    assign snoop_flit = {204'd0, narrow_line, 22'd0};

    always_ff @(posedge clk) begin
        tx_valid <= send_narrow | send_wide;
        tx_vc <= send_narrow;
        tx_flit <= ({256{wide_has_data}} & wide_flit) | ({256{send_narrow}} & snoop_flit);
        tx_type <= ({3{send_narrow}} & TYPE_SNOOP) | ({3{send_wide}} & {1'b0, wide_type});
        tx_tag <= {8{send_wide}} & wide_tag;
        rate_now <= half_on;
    end

endmodule
