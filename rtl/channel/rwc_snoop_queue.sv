// Snoop slots between rsp_snp_* and the tx narrow FIFO, served in arrival order.
// On arrival a snoop records which tracker entries have data for its line in the tx
// wide FIFO, and it waits until all of them have left. Data that arrives later never
// holds it, because that data can depend on the write that sent the snoop.
module rwc_snoop_queue #(
    parameter int ENTRIES = 16,
    parameter int SLOTS = 4,
    localparam int SW = $clog2(SLOTS)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    run,

    input  logic                    rsp_snp_valid,
    input  logic [29:0]             rsp_snp_line,
    output logic                    rsp_snp_credit,

    input  logic [ENTRIES-1:0][29:0] entry_line,
    input  logic [ENTRIES-1:0]      entry_in_tx,

    input  logic                    tx_full,
    output logic                    tx_push,
    output logic [29:0]             tx_line
);

    // Arrival register
    logic arrive_valid;
    logic [29:0] arrive_line;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrive_valid <= 1'b0;
        end else begin
            arrive_valid <= rsp_snp_valid;
        end
        arrive_line <= rsp_snp_line;
    end

    // Line match on every entry
    logic [ENTRIES-1:0] arrive_hold;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_match
        assign arrive_hold[i] = entry_in_tx[i] & (entry_line[i] == arrive_line);
    end

    // Slots
    logic [29:0] slot_line [SLOTS];
    logic [ENTRIES-1:0] slot_hold [SLOTS];
    logic [SW-1:0] wr;
    logic [SW-1:0] rd;
    logic [SW:0] count;
    logic push;
    logic pop;
    logic head_free;

    assign push = run & arrive_valid;
    assign head_free = (slot_hold[rd] & entry_in_tx) == '0;
    assign pop = run & (count != '0) & head_free & ~tx_full;
    assign tx_push = pop;
    assign tx_line = slot_line[rd];

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            slot_hold[s] <= slot_hold[s] & entry_in_tx;
        end
        if (push) begin
            slot_line[wr] <= arrive_line;
            slot_hold[wr] <= arrive_hold;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
            wr <= '0;
            rd <= '0;
            count <= '0;
        end else begin
            wr <= wr + SW'(push);
            rd <= rd + SW'(pop);
            count <= count + (SW+1)'(push) - (SW+1)'(pop);
        end
    end

    // Slot credits, one for each snoop that leaves or is dropped
    logic [SW:0] owed;
    logic [SW:0] freed;
    logic pulse;

    always_comb begin
        if (run) begin
            freed = (SW+1)'(pop);
        end else begin
            freed = count + (SW+1)'(arrive_valid);
        end
    end

    assign pulse = (owed != '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed <= (SW+1)'(SLOTS);
            rsp_snp_credit <= 1'b0;
        end else begin
            owed <= owed + freed - (SW+1)'(pulse);
            rsp_snp_credit <= pulse;
        end
    end

endmodule
