// Skid buffer in front of the tx wide async FIFO, in the fab_clk domain. A response
// goes straight into the FIFO when the FIFO has room and the skid is empty, and
// otherwise waits here and drains into the FIFO in order. The write and read counts
// cover FIFO and skid together, so the tracker reserves against both.
module rwc_tx_skid #(
    parameter int WIDTH = 266,
    parameter int DEPTH = 4,
    parameter int FIFO_DEPTH = 16,
    localparam int SW = $clog2(DEPTH),
    localparam int FW = $clog2(FIFO_DEPTH) + 1,
    localparam int CW = $clog2(FIFO_DEPTH + DEPTH) + 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             run,
    input  logic             scan_en,

    input  logic             push,
    input  logic [WIDTH-1:0] data,

    input  logic             fifo_full,
    input  logic [FW-1:0]    fifo_freed,
    output logic             fifo_push,
    output logic [WIDTH-1:0] fifo_data,

    output logic [CW-1:0]    wptr,
    output logic [CW-1:0]    rptr,
    output logic [CW-1:0]    freed
);

    // Occupancy
    logic [SW-1:0] wr;
    logic [SW-1:0] rd;
    logic [SW:0] count;
    logic waiting;
    logic hold_push;
    logic drain;

    assign waiting = (count != '0);
    assign hold_push = push & (waiting | fifo_full);
    assign drain = run & waiting & ~fifo_full;

    always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
            wr <= '0;
            rd <= '0;
            count <= '0;
        end else begin
            wr <= wr + SW'(hold_push);
            rd <= rd + SW'(drain);
            count <= count + (SW+1)'(hold_push) - (SW+1)'(drain);
        end
    end

    // Storage, one clock gate per entry
    logic [DEPTH-1:0][WIDTH-1:0] words;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic write;
        logic gclk;
        logic [WIDTH-1:0] word;

        assign write = hold_push & (wr == SW'(i));

        rwc_clk_gate u_gate (
            .clk(clk),
            .en(write),
            .scan_en(scan_en),
            .gclk(gclk)
        );

        always_ff @(posedge gclk) begin
            word <= data;
        end

        assign words[i] = word;
    end

    // Into the FIFO, oldest first
    assign fifo_push = drain | (push & ~waiting & ~fifo_full);
    assign fifo_data = waiting ? words[rd] : data;

    // Counts over FIFO and skid, wider than the FIFO's own pointers
    assign freed = CW'(fifo_freed);

    always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
            wptr <= '0;
            rptr <= '0;
        end else begin
            wptr <= wptr + CW'(push);
            rptr <= rptr + freed;
        end
    end

endmodule
