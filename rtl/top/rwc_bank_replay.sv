// Parked lookups of one bank and the conditions each one waits for.
// A lookup that cannot go ahead is parked here with the resources it
// waits for, and is offered back to the lookup register once all of them
// have cleared. An entry keeps its slot until it has passed the merge
// stage, so younger lookups of the same line that wait on its slot stay
// behind it even when it parks again there.
module rwc_bank_replay (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // park from the lookup register, into a new slot or back into its own
    input  logic         park0,
    input  logic         park0_reuse,
    input  logic [1:0]   park0_slot,
    input  logic [1:0]   park0_op,
    input  logic [1:0]   park0_chan,
    input  logic [4:0]   park0_id,
    input  logic [27:0]  park0_line,
    input  logic [3:0]   park0_wait_slot,
    input  logic [3:0]   park0_wait_write,
    input  logic [3:0]   park0_wait_miss,
    input  logic         park0_wait_any_write,
    input  logic         park0_wait_pipe,
    input  logic         park0_link,

    // park of a read miss from the merge stage
    input  logic         park2,
    input  logic         park2_reuse,
    input  logic [1:0]   park2_slot,
    input  logic [1:0]   park2_chan,
    input  logic [4:0]   park2_id,
    input  logic [27:0]  park2_line,
    input  logic [3:0]   park2_wait_miss,
    input  logic         park2_wait_any_miss,
    output logic [1:0]   park2_new_slot,

    // a replayed lookup that passed the merge stage frees its slot
    input  logic         pass,
    input  logic [1:0]   pass_slot,

    // resources freed in this cycle
    input  logic [3:0]   write_freed,
    input  logic [3:0]   miss_freed,

    // offer to the lookup register
    input  logic         take,
    output logic         pick_valid,
    output logic [1:0]   pick_slot,
    output logic [1:0]   pick_op,
    output logic [1:0]   pick_chan,
    output logic [4:0]   pick_id,
    output logic [27:0]  pick_line,

    output logic [3:0]   valid,
    output logic [111:0] lines,
    output logic [2:0]   free_count
);

    logic [3:0]  busy;
    logic [1:0]  op [4];
    logic [1:0]  chan [4];
    logic [4:0]  id [4];
    logic [27:0] line [4];
    logic [3:0]  wait_slot [4];
    logic [3:0]  wait_write [4];
    logic [3:0]  wait_miss [4];
    logic [3:0]  wait_any_write;
    logic [3:0]  wait_any_miss;
    logic [3:0]  wait_pipe;
    logic [3:0]  link;
    logic [3:0]  ready;
    logic [3:0]  slot_freed;
    logic [3:0]  park2_hit;
    logic [1:0]  park0_new_slot;
    logic [1:0]  park0_index;
    logic [1:0]  park2_index;
    logic [3:0]  park0_at;
    logic [3:0]  park2_at;
    logic [3:0]  alloc0;
    logic [3:0]  alloc2;
    logic [3:0]  entry_clk;

    // Free slots: the merge stage takes the lowest, the lookup register the highest
    always_comb begin
        park2_new_slot = 2'd0;
        for (int j = 3; j >= 0; j--) begin
            if (!valid[j]) begin
                park2_new_slot = 2'(j);
            end
        end
        park0_new_slot = 2'd3;
        for (int j = 0; j < 4; j++) begin
            if (!valid[j]) begin
                park0_new_slot = 2'(j);
            end
        end
        free_count = 3'd0;
        for (int j = 0; j < 4; j++) begin
            free_count = free_count + {2'b00, !valid[j]};
        end
    end

    assign park0_index = park0_reuse ? park0_slot : park0_new_slot;
    assign park2_index = park2_reuse ? park2_slot : park2_new_slot;
    assign park0_at = park0 ? (4'b0001 << park0_index) : 4'b0000;
    assign park2_at = park2 ? (4'b0001 << park2_index) : 4'b0000;
    assign alloc0 = park0_reuse ? 4'b0000 : park0_at;
    assign alloc2 = park2_reuse ? 4'b0000 : park2_at;
    assign slot_freed = pass ? (4'b0001 << pass_slot) : 4'b0000;
    assign park2_hit = park2_at;

    // Ready entries, lowest slot first
    for (genvar j = 0; j < 4; j++) begin : g_ready
        assign ready[j] = valid[j] && !busy[j] && (wait_slot[j] == 4'b0000) && (wait_write[j] == 4'b0000)
                          && (wait_miss[j] == 4'b0000) && !wait_any_write[j] && !wait_any_miss[j]
                          && !wait_pipe[j] && !link[j];
    end

    always_comb begin
        pick_valid = |ready;
        pick_slot = 2'd0;
        for (int j = 3; j >= 0; j--) begin
            if (ready[j]) begin
                pick_slot = 2'(j);
            end
        end
    end

    assign pick_op = op[pick_slot];
    assign pick_chan = chan[pick_slot];
    assign pick_id = id[pick_slot];
    assign pick_line = line[pick_slot];

    // Slot state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= 4'b0000;
            busy <= 4'b0000;
        end else begin
            valid <= (valid & ~slot_freed) | park0_at | park2_at;
            busy <= (busy | (take ? (4'b0001 << pick_slot) : 4'b0000)) & ~park0_at & ~park2_at & ~slot_freed;
        end
    end

    // Wait conditions; a resource freed in the parking cycle is not waited for
    for (genvar j = 0; j < 4; j++) begin : g_wait
        always_ff @(posedge clk) begin
            if (park0_at[j]) begin
                wait_slot[j] <= park0_wait_slot & ~slot_freed;
                wait_write[j] <= park0_wait_write & ~write_freed;
                wait_miss[j] <= park0_wait_miss & ~miss_freed;
                wait_any_write[j] <= park0_wait_any_write && (write_freed == 4'b0000);
                wait_any_miss[j] <= 1'b0;
                wait_pipe[j] <= park0_wait_pipe;
                link[j] <= park0_link;
            end else if (park2_at[j]) begin
                wait_slot[j] <= 4'b0000;
                wait_write[j] <= 4'b0000;
                wait_miss[j] <= park2_wait_miss & ~miss_freed;
                wait_any_write[j] <= 1'b0;
                wait_any_miss[j] <= park2_wait_any_miss && (miss_freed == 4'b0000);
                wait_pipe[j] <= 1'b0;
                link[j] <= 1'b0;
            end else begin
                wait_slot[j] <= (wait_slot[j] & ~slot_freed) | (link[j] ? park2_hit : 4'b0000);
                wait_write[j] <= wait_write[j] & ~write_freed;
                wait_miss[j] <= wait_miss[j] & ~miss_freed;
                wait_any_write[j] <= wait_any_write[j] && (write_freed == 4'b0000);
                wait_any_miss[j] <= wait_any_miss[j] && (miss_freed == 4'b0000);
                wait_pipe[j] <= 1'b0;
                link[j] <= 1'b0;
            end
        end
    end

    // Request fields, written only when a new slot is taken
    for (genvar j = 0; j < 4; j++) begin : g_entry
        rwc_clk_gate u_cg (
            .clk(clk),
            .en(alloc0[j] || alloc2[j]),
            .scan_en(scan_en),
            .gclk(entry_clk[j])
        );

        logic [1:0]  op_q;
        logic [1:0]  chan_q;
        logic [4:0]  id_q;
        logic [27:0] line_q;

        always_ff @(posedge entry_clk[j]) begin
            if (alloc0[j]) begin
                op_q <= park0_op;
                chan_q <= park0_chan;
                id_q <= park0_id;
                line_q <= park0_line;
            end else begin
                op_q <= 2'd0;
                chan_q <= park2_chan;
                id_q <= park2_id;
                line_q <= park2_line;
            end
        end

        assign op[j] = op_q;
        assign chan[j] = chan_q;
        assign id[j] = id_q;
        assign line[j] = line_q;

        assign lines[28*j +: 28] = line[j];
    end

endmodule
