// Snoop-filter write-back buffer: two set-merged entries waiting for a free macro cycle
module rwc_bank_wb (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         insert,
    input  logic [7:0]   insert_set,
    input  logic [51:0]  insert_data,
    input  logic         insert_target,
    input  logic         drain,
    output logic [1:0]   valid,
    output logic [15:0]  sets,
    output logic [103:0] datas,
    output logic         full,
    output logic         insert_match,
    output logic [7:0]   drain_set,
    output logic [51:0]  drain_data,
    output logic         drain_target
);

    logic [7:0]  entry_set [2];
    logic [51:0] entry_data [2];
    logic        entry_target [2];
    logic [1:0]  match;
    logic        drain_index;
    logic [1:0]  drained;
    logic [1:0]  free_after;
    logic [1:0]  write;
    logic [1:0]  entry_clk;

    assign full = valid[0] && valid[1];
    assign match[0] = valid[0] && (entry_set[0] == insert_set);
    assign match[1] = valid[1] && (entry_set[1] == insert_set);
    assign insert_match = match[0] || match[1];

    // Drain entry 0 first
    assign drain_index = !valid[0];
    assign drained[0] = drain && valid[0];
    assign drained[1] = drain && !valid[0] && valid[1];
    assign drain_set = entry_set[drain_index];
    assign drain_data = entry_data[drain_index];
    assign drain_target = entry_target[drain_index];

    // A set already held is overwritten, since the inserted word was merged
    // from it; otherwise the first entry free after this cycle's drain is used.
    assign free_after = ~valid | drained;
    assign write[0] = insert && (match[0] || (!match[1] && free_after[0]));
    assign write[1] = insert && !write[0] && (match[1] || free_after[1]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= 2'b00;
        end else begin
            valid <= (valid & ~drained) | write;
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_entry
        rwc_clk_gate u_cg (
            .clk(clk),
            .en(write[i]),
            .scan_en(scan_en),
            .gclk(entry_clk[i])
        );

        logic [7:0]  set_q;
        logic [51:0] data_q;
        logic        target_q;

        always_ff @(posedge entry_clk[i]) begin
            set_q <= insert_set;
            data_q <= insert_data;
            target_q <= insert_target;
        end

        assign entry_set[i] = set_q;
        assign entry_data[i] = data_q;
        assign entry_target[i] = target_q;

        assign sets[8*i +: 8] = entry_set[i];
        assign datas[52*i +: 52] = entry_data[i];
    end

endmodule
