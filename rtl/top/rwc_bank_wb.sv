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
    output logic [7:0]   drain_set,
    output logic [51:0]  drain_data,
    output logic         drain_target,

    // the buffer as it will be in the next cycle, seen by a set that inserts then
    input  logic [7:0]   probe_set,
    output logic         next_full,
    output logic         next_match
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
    logic [1:0]  next_valid;
    logic [1:0]  kept_match;

    assign match[0] = valid[0] && (entry_set[0] == insert_set);
    assign match[1] = valid[1] && (entry_set[1] == insert_set);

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

    assign next_valid = (valid & ~drained) | write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= 2'b00;
        end else begin
            valid <= next_valid;
        end
    end

    // Lookahead for the next insert. An entry written now holds the insert's
    // set, so its compare is the insert's, made in parallel.
    assign kept_match[0] = valid[0] && !drained[0] && (entry_set[0] == probe_set);
    assign kept_match[1] = valid[1] && !drained[1] && (entry_set[1] == probe_set);
    assign next_full = next_valid == 2'b11;
    assign next_match = ((write != 2'b00) && (insert_set == probe_set)) || ((kept_match & ~write) != 2'b00);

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
