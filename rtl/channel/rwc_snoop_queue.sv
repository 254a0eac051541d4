// Snoop slots between rsp_snp_* and the tx narrow FIFO. On arrival a snoop records
// which tracker entries have data for its line in the tx wide FIFO, and it waits until
// all of them have left. Data that arrives later never holds it, because that data can
// depend on the write that sent the snoop. The oldest slot that is free to go leaves
// first, so a held snoop never blocks a snoop of another line, while snoops of one
// line keep their order.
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
    // older[s][t]: slot t holds an older snoop than slot s. same[s][t]: slot
    // t held an older snoop of the same line when slot s arrived.
    logic [SLOTS-1:0] slot_valid;
    logic [29:0] slot_line [SLOTS];
    logic [ENTRIES-1:0] slot_hold [SLOTS];
    logic [SLOTS-1:0] older [SLOTS];
    logic [SLOTS-1:0] same [SLOTS];
    logic [SLOTS-1:0] slot_ready;
    logic [SLOTS-1:0] pick;
    logic [SLOTS-1:0] fill;
    logic [SLOTS-1:0] arrive_same;
    logic push;
    logic pop;

    for (genvar t = 0; t < SLOTS; t++) begin : g_same
        assign arrive_same[t] = slot_valid[t] & (slot_line[t] == arrive_line);
    end

    for (genvar t = 0; t < SLOTS; t++) begin : g_ready
        assign slot_ready[t] = slot_valid[t]
                             & ((slot_hold[t] & entry_in_tx) == '0)
                             & ((same[t] & slot_valid) == '0);
        assign pick[t] = slot_ready[t] & ((slot_ready & older[t]) == '0);
    end

    // first free slot takes the arrival
    always_comb begin
        fill = '0;
        for (int t = SLOTS - 1; t >= 0; t--) begin
            if (!slot_valid[t]) begin
                fill = SLOTS'(1) << t;
            end
        end
        if (!push) begin
            fill = '0;
        end
    end

    always_comb begin
        tx_line = '0;
        for (int t = 0; t < SLOTS; t++) begin
            tx_line = tx_line | ({30{pick[t]}} & slot_line[t]);
        end
    end

    assign push = run & arrive_valid;
    assign pop = run & (slot_ready != '0) & ~tx_full;
    assign tx_push = pop;

    always_ff @(posedge clk) begin
        for (int t = 0; t < SLOTS; t++) begin
            slot_hold[t] <= slot_hold[t] & entry_in_tx;
            if (fill[t]) begin
                slot_line[t] <= arrive_line;
                slot_hold[t] <= arrive_hold;
                older[t] <= slot_valid;
                same[t] <= arrive_same;
            end else begin
                older[t] <= older[t] & ~fill;
                same[t] <= same[t] & ~fill;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
            slot_valid <= '0;
        end else begin
            slot_valid <= (slot_valid & ~(pick & {SLOTS{pop}})) | fill;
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
            freed = (SW+1)'($countones(slot_valid)) + (SW+1)'(arrive_valid);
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
