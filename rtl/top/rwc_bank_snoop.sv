// Write entries and snoop-filter victims of one bank, with their snoops.
// Each entry keeps the channels it must still snoop and the channels whose
// answer is outstanding. One entry at a time is the snoop head, and its
// snoops leave one per cycle to channels that have no miss of its line in
// the bank's miss table. A write completes when its snoops, the victims of
// its line and its put acknowledgement are all in.
module rwc_bank_snoop (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   lnk_up,
    input  logic [3:0]   lnk_up_next,

    // new write or invalidation
    input  logic         write_alloc,
    input  logic         write_inval,
    input  logic [1:0]   write_chan,
    input  logic [4:0]   write_id,
    input  logic [27:0]  write_line,
    input  logic [3:0]   write_mask,
    input  logic [3:0]   write_victims,
    input  logic         write_new_victim,
    input  logic         write_acked,
    input  logic         write_ack_error,

    // new snoop-filter victim
    input  logic         victim_alloc,
    input  logic [27:0]  victim_line,
    input  logic [3:0]   victim_mask,

    // snoop response and put acknowledgement
    input  logic         rsp_valid,
    input  logic [1:0]   rsp_chan,
    input  logic [27:0]  rsp_line,
    input  logic         ack_valid,
    input  logic [1:0]   ack_chan,
    input  logic [4:0]   ack_id,
    input  logic         ack_error,
    output logic         ack_taken,

    // misses of the bank, and a read that misses in the merge stage now
    input  logic [3:0]   miss_valid,
    input  logic [111:0] miss_lines,
    input  logic [7:0]   miss_chans,
    input  logic         new_miss,
    input  logic [1:0]   new_miss_chan,
    input  logic [27:0]  new_miss_line,

    // snoop head
    output logic [27:0]  snoop_line,
    output logic         snoop_req,
    output logic [1:0]   snoop_chan,
    input  logic         snoop_grant,

    // completion
    output logic         done_req,
    output logic         done_error,
    output logic [1:0]   done_chan,
    output logic [4:0]   done_id,
    input  logic         done_grant,
    output logic         inval_done,

    // table state for the hazard checks
    output logic [3:0]   write_valid,
    output logic [111:0] write_lines,
    output logic [3:0]   write_freed,
    output logic [2:0]   write_free_count,
    output logic [111:0] victim_lines,
    output logic [1:0]   victim_tail,
    output logic [2:0]   victim_free_count
);

    // Write entries
    logic        w_inval [4];
    logic [1:0]  w_chan [4];
    logic [4:0]  w_id [4];
    logic [27:0] w_line [4];
    logic [3:0]  w_pending [4];
    logic [3:0]  w_send [4];
    logic [3:0]  w_victims [4];
    logic [3:0]  w_acked;
    logic [3:0]  w_ack_error;
    logic [3:0]  w_alloc_at;
    logic [1:0]  w_alloc_index;
    logic [3:0]  w_done;
    logic [3:0]  w_done_q;
    logic [3:0]  w_rsp_match;
    logic [3:0]  w_ack_match;
    logic [3:0]  w_snoop_clear [4];
    logic [3:0]  w_clk;

    // Victim ring
    logic [3:0]  v_valid;
    logic [27:0] v_line [4];
    logic [3:0]  v_pending [4];
    logic [3:0]  v_send [4];
    logic [1:0]  v_head;
    logic [1:0]  v_tail;
    logic [2:0]  v_count;
    logic [3:0]  v_alloc_at;
    logic [3:0]  v_rsp_match;
    logic [3:0]  v_rsp_take;
    logic [3:0]  v_snoop_clear [4];
    logic        v_retire;
    logic [3:0]  v_clk;
    logic [3:0]  victim_busy;

    // Snoop head over eight sources: write entries 0-3, victims 4-7
    logic [2:0]  head;
    logic [7:0]  head_select;
    logic [3:0]  send_all [8];
    logic [27:0] line_all [8];
    logic [3:0]  head_send;
    logic [27:0] head_line;
    logic [7:0]  has_send;
    logic        head_move;
    logic        head_alloc;
    logic        head_fresh;
    logic        head_keep;
    logic [2:0]  head_next;
    logic [3:0]  hold_next;
    logic [3:0]  send_next;
    logic [3:0]  sendable_next;
    logic        inval_pick;
    logic [1:0]  inval_index;
    logic [3:0]  inval_free;
    logic        write_pick;
    logic [1:0]  write_index;
    logic [3:0]  write_free;

    // Allocation of a write entry: lowest free
    always_comb begin
        w_alloc_index = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (!write_valid[k]) begin
                w_alloc_index = 2'(k);
            end
        end
        write_free_count = 3'd0;
        for (int k = 0; k < 4; k++) begin
            write_free_count = write_free_count + {2'b00, !write_valid[k]};
        end
    end

    assign w_alloc_at = write_alloc ? (4'b0001 << w_alloc_index) : 4'b0000;
    assign v_alloc_at = victim_alloc ? (4'b0001 << v_tail) : 4'b0000;
    assign victim_free_count = 3'd4 - v_count;
    assign victim_tail = v_tail;

    // Snoop responses: the oldest victim that waits for this answer takes
    // it, because a line can be snooped twice through the victim table;
    // otherwise the one write entry of that line does.
    for (genvar j = 0; j < 4; j++) begin : g_vmatch
        assign v_rsp_match[j] = rsp_valid && v_valid[j] && (v_line[j] == rsp_line)
                                && v_pending[j][rsp_chan] && !v_send[j][rsp_chan];
    end

    always_comb begin
        logic [1:0] position;
        logic       found;
        v_rsp_take = 4'b0000;
        found = 1'b0;
        for (int n = 0; n < 4; n++) begin
            position = v_head + 2'(n);
            if (!found && v_rsp_match[position]) begin
                v_rsp_take[position] = 1'b1;
                found = 1'b1;
            end
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_wmatch
        assign w_rsp_match[k] = rsp_valid && (v_rsp_match == 4'b0000) && write_valid[k] && (w_line[k] == rsp_line)
                                && w_pending[k][rsp_chan] && !w_send[k][rsp_chan];
        assign w_ack_match[k] = ack_valid && write_valid[k] && !w_inval[k] && (w_chan[k] == ack_chan) && (w_id[k] == ack_id);
    end

    // An acknowledgement for the write allocated in this cycle is taken too
    assign ack_taken = (w_ack_match != 4'b0000)
                       || (write_alloc && !write_inval && (ack_chan == write_chan) && (ack_id == write_id) && ack_valid);

    // Snoop head and emission
    for (genvar k = 0; k < 4; k++) begin : g_sources
        assign send_all[k] = write_valid[k] ? w_send[k] : 4'b0000;
        assign send_all[k + 4] = v_valid[k] ? v_send[k] : 4'b0000;
        assign line_all[k] = w_line[k];
        assign line_all[k + 4] = v_line[k];
    end

    for (genvar s = 0; s < 8; s++) begin : g_has
        assign has_send[s] = send_all[s] != 4'b0000;
    end

    // The head entry's fields are taken through a one-hot copy of the head,
    // which keeps the binary head's decode off the hold compare.
    always_comb begin
        head_send = 4'b0000;
        head_line = '0;
        for (int s = 0; s < 8; s++) begin
            head_send |= {4{head_select[s]}} & send_all[s];
            head_line |= {28{head_select[s]}} & line_all[s];
        end
    end

    // When the head has nothing it may send, the next source with snoops
    // to send becomes the head in the following cycle.
    always_comb begin
        logic [2:0] position;
        logic       found;
        head_next = head;
        found = 1'b0;
        for (int n = 1; n <= 8; n++) begin
            position = head + 3'(n);
            if (!found && has_send[position]) begin
                head_next = position;
                found = 1'b1;
            end
        end
    end

    assign head_move = !snoop_req && (head_fresh || ((head_select & has_send) == 8'd0)) && (head_next != head);
    // Only a free entry can be taken anew, so a free head is treated as
    // changed without waiting for the merge stage's late allocation.
    assign head_alloc = (head_select & ~{v_valid, write_valid}) != 8'd0;
    assign head_keep = !head_move && !head_alloc;

    // The snoop of the next cycle is chosen now, from the state that the
    // head entry, the links and the miss table will have then. A miss that
    // the merge stage may allocate now is held as if it were in the table
    // already, and a miss freed now is still held, so the registered
    // choice never sends a snoop to a channel with a miss of its line.
    always_comb begin
        hold_next = 4'b0000;
        if (new_miss && (new_miss_line == head_line)) begin
            hold_next[new_miss_chan] = 1'b1;
        end
        for (int k = 0; k < 4; k++) begin
            if (miss_valid[k] && (miss_lines[28*k +: 28] == head_line)) begin
                hold_next[miss_chans[2*k +: 2]] = 1'b1;
            end
        end
    end

    assign send_next = head_send & lnk_up & ~(snoop_grant ? (4'b0001 << snoop_chan) : 4'b0000);
    assign sendable_next = head_keep ? (send_next & ~hold_next & lnk_up_next) : 4'b0000;

    // The snoop line is a register copy of the head entry's line, and the
    // head sends nothing in the cycle after it moved or while its entry was
    // free.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head <= 3'd0;
            head_select <= 8'd1;
            head_fresh <= 1'b0;
            snoop_line <= '0;
            snoop_req <= 1'b0;
            snoop_chan <= 2'd0;
        end else begin
            if (head_move) begin
                head <= head_next;
                head_select <= 8'd1 << head_next;
            end
            head_fresh <= head_keep;
            if (!head_alloc) begin
                snoop_line <= head_line;
            end
            snoop_req <= sendable_next != 4'b0000;
            snoop_chan <= sendable_next[0] ? 2'd0 : (sendable_next[1] ? 2'd1 : (sendable_next[2] ? 2'd2 : 2'd3));
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_clear
        assign w_snoop_clear[k] = (snoop_grant && head_select[k]) ? (4'b0001 << snoop_chan) : 4'b0000;
        assign v_snoop_clear[k] = (snoop_grant && head_select[k + 4]) ? (4'b0001 << snoop_chan) : 4'b0000;
    end

    // Completion: invalidations finish on their own, writes through a
    // completion message. An entry that is done stays done until it is
    // freed, so the choice is made from a registered copy one cycle later,
    // which keeps the table reductions off the response queue's push.
    for (genvar k = 0; k < 4; k++) begin : g_done
        assign w_done[k] = write_valid[k] && (w_pending[k] == 4'b0000) && (w_send[k] == 4'b0000)
                           && (w_victims[k] == 4'b0000) && (w_inval[k] || w_acked[k]);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_done_q <= 4'b0000;
        end else begin
            w_done_q <= w_done & ~write_freed;
        end
    end

    always_comb begin
        inval_pick = 1'b0;
        inval_index = 2'd0;
        write_pick = 1'b0;
        write_index = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (w_done_q[k] && w_inval[k]) begin
                inval_pick = 1'b1;
                inval_index = 2'(k);
            end
            if (w_done_q[k] && !w_inval[k]) begin
                write_pick = 1'b1;
                write_index = 2'(k);
            end
        end
    end

    assign done_req = write_pick;
    assign done_error = w_ack_error[write_index];
    assign done_chan = w_chan[write_index];
    assign done_id = w_id[write_index];
    assign inval_free = inval_pick ? (4'b0001 << inval_index) : 4'b0000;
    assign write_free = (write_pick && done_grant) ? (4'b0001 << write_index) : 4'b0000;
    assign write_freed = inval_free | write_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inval_done <= 1'b0;
        end else begin
            inval_done <= inval_pick;
        end
    end

    // Write entry state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 4'b0000;
        end else begin
            write_valid <= (write_valid & ~write_freed) | w_alloc_at;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_write
        // A channel whose link is down is taken as having answered. A victim
        // of the write's line that enters the ring now is not busy yet, so
        // the write names it through write_new_victim.
        always_ff @(posedge clk) begin
            if (w_alloc_at[k]) begin
                w_pending[k] <= write_mask & lnk_up;
                w_send[k] <= write_mask & lnk_up;
                w_victims[k] <= (write_victims & victim_busy) | (write_new_victim ? v_alloc_at : 4'b0000);
                w_acked[k] <= write_acked || (ack_valid && !write_inval && (ack_chan == write_chan) && (ack_id == write_id));
                w_ack_error[k] <= write_acked ? write_ack_error : ack_error;
            end else begin
                w_pending[k] <= w_pending[k] & lnk_up & ~(w_rsp_match[k] ? (4'b0001 << rsp_chan) : 4'b0000);
                w_send[k] <= w_send[k] & lnk_up & ~w_snoop_clear[k];
                w_victims[k] <= w_victims[k] & victim_busy;
                if (w_ack_match[k]) begin
                    w_acked[k] <= 1'b1;
                    w_ack_error[k] <= ack_error;
                end
            end
        end

        rwc_clk_gate u_cg (
            .clk(clk),
            .en(w_alloc_at[k]),
            .scan_en(scan_en),
            .gclk(w_clk[k])
        );

        logic        inval_q;
        logic [1:0]  chan_q;
        logic [4:0]  id_q;
        logic [27:0] line_q;

        always_ff @(posedge w_clk[k]) begin
            inval_q <= write_inval;
            chan_q <= write_chan;
            id_q <= write_id;
            line_q <= write_line;
        end

        assign w_inval[k] = inval_q;
        assign w_chan[k] = chan_q;
        assign w_id[k] = id_q;
        assign w_line[k] = line_q;

        assign write_lines[28*k +: 28] = w_line[k];
    end

    // Victim ring: entries retire in order from the head
    for (genvar j = 0; j < 4; j++) begin : g_vbusy
        assign victim_busy[j] = v_valid[j] && ((v_pending[j] | v_send[j]) != 4'b0000);
    end

    assign v_retire = v_valid[v_head] && !victim_busy[v_head];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            v_valid <= 4'b0000;
            v_head <= 2'd0;
            v_tail <= 2'd0;
            v_count <= 3'd0;
        end else begin
            v_valid <= (v_valid & ~(v_retire ? (4'b0001 << v_head) : 4'b0000)) | v_alloc_at;
            if (v_retire) begin
                v_head <= v_head + 2'd1;
            end
            if (victim_alloc) begin
                v_tail <= v_tail + 2'd1;
            end
            v_count <= v_count + {2'b00, victim_alloc} - {2'b00, v_retire};
        end
    end

    for (genvar j = 0; j < 4; j++) begin : g_victim
        always_ff @(posedge clk) begin
            if (v_alloc_at[j]) begin
                v_pending[j] <= victim_mask & lnk_up;
                v_send[j] <= victim_mask & lnk_up;
            end else begin
                v_pending[j] <= v_pending[j] & lnk_up & ~(v_rsp_take[j] ? (4'b0001 << rsp_chan) : 4'b0000);
                v_send[j] <= v_send[j] & lnk_up & ~v_snoop_clear[j];
            end
        end

        rwc_clk_gate u_cg (
            .clk(clk),
            .en(v_alloc_at[j]),
            .scan_en(scan_en),
            .gclk(v_clk[j])
        );

        logic [27:0] line_q;

        always_ff @(posedge v_clk[j]) begin
            line_q <= victim_line;
        end

        assign v_line[j] = line_q;

        assign victim_lines[28*j +: 28] = v_line[j];
    end

endmodule
