// Link receive side with the port registers, the class split into the rx FIFOs and
// the credit return. Flits are taken only while ready is high. The two wide flits after
// a WRITE header are marked as data, and a header with an unknown opcode is dropped
// with its credit returned. Credits that fall due during a rate switch are held.
module rwc_link_rx #(
    parameter int WIDE_DEPTH = 8,
    parameter int NARROW_DEPTH = 8,
    localparam int WAW = $clog2(WIDE_DEPTH),
    localparam int NAW = $clog2(NARROW_DEPTH)
) (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           fab_up,
    input  logic           stop_soon,

    input  logic [255:0]   rx_flit,
    input  logic           rx_valid,
    input  logic           rx_vc,
    output logic [1:0]     rx_credit,

    output logic           ready,
    output logic           ready_next,
    output logic           pause,

    output logic           wide_push,
    output logic [257:0]   wide_data,
    input  logic [WAW:0]   wide_freed,

    output logic           narrow_push,
    output logic [29:0]    narrow_line,
    input  logic [NAW:0]   narrow_freed
);

    localparam logic [3:0] OP_READ = 4'd1;
    localparam logic [3:0] OP_WRITE = 4'd2;
    localparam logic [3:0] OP_SNOOP_RSP = 4'd3;

    localparam logic [1:0] KIND_READ = 2'd0;
    localparam logic [1:0] KIND_WRITE = 2'd1;
    localparam logic [1:0] KIND_DATA = 2'd2;

    // Ready and rate-switch pause. Nothing is sent in the cycle in which ready
    // falls, so every flit and credit pulse is presented with ready high.
    logic pause_q;

    assign ready_next = rst_n & fab_up;

    always_ff @(posedge clk) begin
        ready <= ready_next;
        pause_q <= stop_soon;
    end

    assign pause = stop_soon | pause_q;

    // Port registers
    logic [255:0] flit_q;
    logic valid_q;
    logic vc_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= rx_valid & ready;
        end
        flit_q <= rx_flit;
        vc_q <= rx_vc;
    end

    // Class split
    logic [3:0] opcode;
    logic [1:0] data_left;
    logic is_data;
    logic wide_flit;
    logic narrow_flit;
    logic wide_header;
    logic wide_drop;
    logic narrow_drop;
    logic [1:0] kind;

    assign opcode = flit_q[3:0];
    assign is_data = (data_left != 2'd0);
    assign wide_flit = valid_q & ~vc_q;
    assign narrow_flit = valid_q & vc_q;
    assign wide_header = (opcode == OP_READ) | (opcode == OP_WRITE);

    assign wide_push = wide_flit & (is_data | wide_header);
    assign wide_drop = wide_flit & ~is_data & ~wide_header;
    assign narrow_push = narrow_flit & (opcode == OP_SNOOP_RSP);
    assign narrow_drop = narrow_flit & (opcode != OP_SNOOP_RSP);

    always_comb begin
        if (is_data) begin
            kind = KIND_DATA;
        end else if (opcode == OP_WRITE) begin
            kind = KIND_WRITE;
        end else begin
            kind = KIND_READ;
        end
    end

    assign wide_data = {kind, flit_q};
    assign narrow_line = flit_q[51:22];

    always_ff @(posedge clk) begin
        if (!ready) begin
            data_left <= 2'd0;
        end else if (wide_flit) begin
            if (is_data) begin
                data_left <= data_left - 2'd1;
            end else if (opcode == OP_WRITE) begin
                data_left <= 2'd2;
            end
        end
    end

    // Credit return, with the initial grant of one credit per slot when ready rises
    logic [3:0] wide_owed;
    logic [3:0] narrow_owed;
    logic wide_pulse;
    logic narrow_pulse;

    assign wide_pulse = ready & ready_next & ~pause & (wide_owed != 4'd0);
    assign narrow_pulse = ready & ready_next & ~pause & (narrow_owed != 4'd0);

    always_ff @(posedge clk) begin
        if (!ready) begin
            wide_owed <= ready_next ? 4'(WIDE_DEPTH) : 4'd0;
            narrow_owed <= ready_next ? 4'(NARROW_DEPTH) : 4'd0;
        end else begin
            wide_owed <= wide_owed + 4'(wide_freed) + 4'(wide_drop) - 4'(wide_pulse);
            narrow_owed <= narrow_owed + 4'(narrow_freed) + 4'(narrow_drop) - 4'(narrow_pulse);
        end
    end

    always_ff @(posedge clk) begin
        rx_credit <= {narrow_pulse, wide_pulse};
    end

endmodule
