// Response path of one bank. Messages wait as short descriptors, and a line
// is named by its data address, so its halves are read from the data macros
// only when it leaves, one flit per cycle, into a three-flit output buffer.
// Each channel keeps its own order. While the bank is busy it sends wide
// flits on a fixed schedule: every pair of cycles is a slot, and in slot s
// bank b starts a line only for channel b - s, so the four banks always
// address four different partitions and the read-data crossbar never has to
// hold one back. A read hit that finds the path free, or its channel's slot
// starting, skips the queue and reads its first half in L1, or in L2 as it is
// pushed. The crossbar sees each flit as it is captured (out_valid, out_chan,
// out_type) and pops the buffer head one cycle after its grant.
module rwc_bank_resp #(
    parameter int BANK = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // descriptor queue
    input  logic         push,
    input  logic [2:0]   push_type,
    input  logic [1:0]   push_chan,
    input  logic [4:0]   push_id,
    input  logic [27:0]  push_payload,
    input  logic         older_push,
    output logic [2:0]   queued,

    // data addresses still to be read in one cache set
    input  logic [6:0]   check_set,
    output logic         set_pending,

    // read hit taken straight from L1
    output logic         fast_ok,
    input  logic         fast_lookup,
    input  logic         fast_take,
    input  logic [1:0]   fast_chan,
    input  logic [4:0]   fast_id,
    input  logic [7:0]   fast_addr,

    // data macro reads
    input  logic         first_block,
    input  logic         second_block,
    output logic         first_read,
    output logic [7:0]   first_addr,
    output logic         second_read,
    output logic [7:0]   second_addr,
    input  logic [255:0] first_data,
    input  logic [255:0] second_data,

    // flit captured now, and the buffer head
    output logic         out_valid,
    input  logic         out_ready,
    output logic [1:0]   out_chan,
    output logic [2:0]   out_type,
    output logic [4:0]   out_id,
    output logic [255:0] out_data
);

    localparam logic [1:0] BANK_ID = BANK[1:0];
    localparam logic [2:0] TYPE_DATA0 = 3'd0;
    localparam logic [2:0] TYPE_DATA1 = 3'd1;
    localparam logic [2:0] TYPE_SNOOP = 3'd4;
    localparam int QUEUE = 6;
    localparam logic [1:0] SOURCE_NONE = 2'd0;
    localparam logic [1:0] SOURCE_FIRST = 2'd1;
    localparam logic [1:0] SOURCE_SECOND = 2'd2;

    // Descriptor slots; a line's payload is its data address {set, way}
    logic [2:0]   q_type [QUEUE];
    logic [1:0]   q_chan [QUEUE];
    logic [4:0]   q_id [QUEUE];
    logic [27:0]  q_payload [QUEUE];
    logic [QUEUE-1:0] q_valid;
    logic [QUEUE-1:0] q_ahead [QUEUE];
    logic [QUEUE-1:0] q_first;
    logic [QUEUE-1:0] q_next;
    logic [QUEUE-1:0] q_free;
    logic [QUEUE-1:0] q_slot;
    logic [QUEUE-1:0] q_pop;
    logic [QUEUE-1:0] q_left;
    logic [QUEUE-1:0] q_line;
    logic [QUEUE-1:0] q_same;
    logic [QUEUE-1:0] q_clk;
    logic [QUEUE-1:0] q_line_match;
    logic [QUEUE-1:0] q_fast_same;

    // Descriptor chosen for the next issue, and channels one-hot
    logic [QUEUE-1:0] pick_q;
    logic [QUEUE-1:0] fresh_q;
    logic         fresh_ok;
    logic         pick_any;
    logic         pick_valid;
    logic [QUEUE-1:0] pick;
    logic [1:0]   pick_chan;
    logic [2:0]   pick_type;
    logic [4:0]   pick_id;
    logic [27:0]  pick_payload;
    logic [3:0]   entry_turn [QUEUE];
    logic [3:0]   has_pop;
    logic [3:0]   has_stay;
    logic [3:0]   snoop_pop;
    logic [3:0]   snoop_stay;
    logic [3:0]   want_pop;
    logic [3:0]   want_stay;
    logic [3:0]   turn_pop;
    logic [3:0]   turn_stay;
    logic [QUEUE-1:0] after_pop;
    logic [QUEUE-1:0] after_stay;

    // slot schedule, counted alike in every bank from reset
    logic [2:0]   cycle_phase;
    logic [2:0]   next_phase;
    logic [1:0]   owner_now;
    logic [1:0]   owner_next;
    logic [3:0]   owner_before;
    logic [3:0]   allowed;
    logic [2:0]   busy_left;
    logic         busy;
    logic         slot_fits;
    logic         fast_order;
    logic         push_fits;
    logic         push_ok;
    logic         push_queue;
    logic [3:0]   queued_chans;
    logic         one_stream;

    // first channel with a request after the last one served
    function automatic logic [3:0] round_robin(
        input logic [3:0] request,
        input logic [3:0] last
    );
        logic [3:0] after_last;
        logic [3:0] upper;
        after_last = {|last[2:0], |last[1:0], last[0], 1'b0};
        upper = request & after_last;
        return (upper != '0) ? (upper & (~upper + 1'b1)) : (request & (~request + 1'b1));
    endfunction

    // Line whose second half is still to be read
    logic         line_open;
    logic [1:0]   line_chan;
    logic [4:0]   line_id;
    logic [7:0]   line_addr;

    // Flit issued last cycle, captured into the buffer now
    logic         issue;
    logic [2:0]   issue_type;
    logic [1:0]   issue_chan;
    logic [4:0]   issue_id;
    logic [1:0]   issue_source;
    logic [27:0]  issue_line;
    logic         capture;
    logic [2:0]   capture_type;
    logic [1:0]   capture_chan;
    logic [4:0]   capture_id;
    logic         capture_first;
    logic         capture_second;
    logic         capture_snoop;
    logic [27:0]  capture_line;
    logic [255:0] capture_data;

    // Output buffer
    logic [4:0]   b_id [3];
    logic [255:0] b_data [3];
    logic [2:0]   b_head;
    logic [2:0]   b_tail;
    logic [1:0]   b_count;
    logic [2:0]   b_clk;
    logic         room;
    logic         pop_q;
    logic         head_line;

    // A descriptor is first of its channel once every older one of that
    // channel has left. The next pick is chosen a cycle ahead from registers
    // only, so that the macro address comes from a one-hot register select.
    // An empty pick falls back to the slot pushed last cycle, when that one
    // is first of its channel and may go in the next cycle.
    for (genvar e = 0; e < QUEUE; e++) begin : g_first
        assign entry_turn[e] = 4'b0001 << q_chan[e];
        assign q_first[e] = q_valid[e] && ((q_ahead[e] & q_valid) == '0);
        assign q_next[e] = q_valid[e] && !pick_q[e] && ((q_ahead[e] & q_valid & ~pick_q) == '0);
        assign q_line[e] = q_type[e] == TYPE_DATA0;
    end

    assign pick_any = pick_q != '0;
    assign pick = pick_any ? pick_q : fresh_q;

    always_comb begin
        pick_chan = '0;
        pick_type = '0;
        pick_id = '0;
        pick_payload = '0;
        for (int e = 0; e < QUEUE; e++) begin
            pick_chan |= {2{pick[e]}} & q_chan[e];
            pick_type |= {3{pick[e]}} & q_type[e];
            pick_id |= {5{pick[e]}} & q_id[e];
            pick_payload |= {28{pick[e]}} & q_payload[e];
        end
    end

    // Owner channels of the slot now and of the slot of the next cycle. The
    // bank counts as busy for eight cycles after it issued a flit, which
    // covers one round of slots.
    assign next_phase = cycle_phase + 3'd1;
    assign owner_now = BANK_ID - cycle_phase[2:1];
    assign owner_next = BANK_ID - next_phase[2:1];
    assign owner_before = 4'b0001 << 2'(owner_next - 2'd1);
    assign busy = busy_left != 3'd0;

    // A queue that holds two or more entries, all for one channel, serves
    // that channel at once, so a host streaming from one bank keeps its link.
    always_comb begin
        queued_chans = '0;
        for (int e = 0; e < QUEUE; e++) begin
            queued_chans |= {4{q_valid[e]}} & entry_turn[e];
        end
    end

    assign one_stream = (queued >= 3'd2) && ((queued_chans & (queued_chans - 4'd1)) == '0);
    assign allowed = (!busy || one_stream) ? 4'b1111 : (next_phase[0] ? 4'b0000 : (4'b0001 << owner_next));

    // A busy bank starts a wide message only for the owner of the next
    // slot, in its first cycle, and fills other cycles with snoops, which
    // have their own path through the crossbar. The rotation starts from
    // the owner.
    always_comb begin
        has_pop = '0;
        has_stay = '0;
        snoop_pop = '0;
        snoop_stay = '0;
        for (int e = 0; e < QUEUE; e++) begin
            has_pop |= {4{q_next[e] && pick_any}} & entry_turn[e];
            has_stay |= {4{q_first[e]}} & entry_turn[e];
            snoop_pop |= {4{q_next[e] && pick_any && (q_type[e] == TYPE_SNOOP)}} & entry_turn[e];
            snoop_stay |= {4{q_first[e] && (q_type[e] == TYPE_SNOOP)}} & entry_turn[e];
        end
    end

    assign want_pop = (has_pop & allowed) | snoop_pop;
    assign want_stay = (has_stay & allowed) | snoop_stay;
    assign turn_pop = round_robin(want_pop, owner_before);
    assign turn_stay = round_robin(want_stay, owner_before);

    for (genvar e = 0; e < QUEUE; e++) begin : g_after
        assign after_pop[e] = q_next[e] && ((turn_pop & entry_turn[e]) != '0);
        assign after_stay[e] = q_first[e] && ((turn_stay & entry_turn[e]) != '0);
    end

    assign pick_valid = pick != '0;
    assign head_line = (pick & q_line) != '0;

    // A flit takes a buffer entry when it is issued; the entry is free
    // again once the flit has left the port.
    assign room = ({1'b0, b_count} + {1'b0, capture}) < 3'd3;

    // Issue order: the open line's second half, the hit pushed from L2, a
    // hit from L1, the queue. A hit goes from L2 or L1 only while nothing is
    // picked and no older entry of its channel waits, so the queue branch
    // does not wait for the tag compare. While the path is idle the first
    // half of every read in L1 is read, and only the capture waits for its
    // hit, which keeps the tag compare off the macro's enable and address
    // but for the way bit.
    assign slot_fits = !busy || (!cycle_phase[0] && (fast_chan == owner_now));
    for (genvar e = 0; e < QUEUE; e++) begin : g_fast_same
        assign q_fast_same[e] = q_chan[e] == fast_chan;
    end

    assign fast_order = ((q_valid & q_fast_same) == '0) && !(older_push && (push_chan == fast_chan));
    assign push_fits = !busy || (!cycle_phase[0] && (push_chan == owner_now));
    assign push_ok = older_push && !line_open && !pick_valid && ((q_valid & q_same) == '0) && room
                   && !first_block && push_fits;
    assign fast_ok = !line_open && !pick_valid && fast_order && !push_ok && room && !first_block && slot_fits;
    assign push_queue = push && !push_ok;
    assign pop_q = !line_open && pick_valid && room && !(head_line && first_block);

    always_comb begin
        issue = 1'b0;
        issue_type = TYPE_DATA0;
        issue_chan = pick_chan;
        issue_id = pick_id;
        issue_source = SOURCE_NONE;
        issue_line = pick_payload;
        first_read = 1'b0;
        first_addr = pick_payload[7:0];
        second_read = 1'b0;
        second_addr = line_addr;
        if (line_open) begin
            if (room && !second_block) begin
                issue = 1'b1;
                issue_type = TYPE_DATA1;
                issue_chan = line_chan;
                issue_id = line_id;
                issue_source = SOURCE_SECOND;
                second_read = 1'b1;
            end
        end else if (push_ok) begin
            issue = 1'b1;
            issue_chan = push_chan;
            issue_id = push_id;
            issue_source = SOURCE_FIRST;
            issue_line = push_payload;
            first_read = 1'b1;
            first_addr = push_payload[7:0];
        end else if (fast_ok) begin
            issue = fast_take;
            issue_chan = fast_chan;
            issue_id = fast_id;
            issue_source = SOURCE_FIRST;
            first_read = fast_lookup;
            first_addr = fast_addr;
        end else if (pop_q) begin
            issue = 1'b1;
            issue_type = pick_type;
            if (head_line) begin
                issue_source = SOURCE_FIRST;
                first_read = 1'b1;
            end
        end
    end

    // Descriptor slots; a push takes the lowest free one. The bank pushes
    // only while it has a slot reserved, so a slot is always free.
    assign q_pop = pop_q ? pick : '0;
    assign q_free = ~q_valid;
    assign q_slot = q_free & (~q_free + 1'b1);

    for (genvar e = 0; e < QUEUE; e++) begin : g_same
        assign q_same[e] = q_chan[e] == push_chan;
    end

    assign fresh_ok = ((q_valid & q_same) == '0)
                    && ((push_type == TYPE_SNOOP) || ((allowed & (4'b0001 << push_chan)) != '0));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            q_valid <= '0;
            queued <= 3'd0;
            pick_q <= '0;
            fresh_q <= '0;
            cycle_phase <= 3'd0;
            busy_left <= 3'd0;
        end else begin
            queued <= queued + {2'b00, push_queue} - {2'b00, pop_q};
            q_valid <= (q_valid & ~q_pop) | (push_queue ? q_slot : '0);
            pick_q <= pop_q ? after_pop : after_stay;
            fresh_q <= (push_queue && fresh_ok) ? q_slot : '0;
            cycle_phase <= next_phase;
            if (issue) begin
                busy_left <= 3'd7;
            end else if (busy) begin
                busy_left <= busy_left - 3'd1;
            end
        end
    end

    // Older descriptors of the same channel. A slot that left is cleared
    // from every row one cycle later, and is masked by q_valid until then,
    // so the pop decision stays off these registers.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            q_left <= '0;
        end else begin
            q_left <= q_pop;
        end
    end

    for (genvar e = 0; e < QUEUE; e++) begin : g_ahead
        always_ff @(posedge clk) begin
            if (push_queue && q_slot[e]) begin
                q_ahead[e] <= q_valid & q_same;
            end else begin
                q_ahead[e] <= q_ahead[e] & ~q_left;
            end
        end
    end

    for (genvar e = 0; e < QUEUE; e++) begin : g_queue
        logic [2:0]  type_q;
        logic [1:0]  chan_q;
        logic [4:0]  id_q;
        logic [27:0] payload_q;

        rwc_clk_gate u_cg (
            .clk(clk),
            .en(push_queue && q_slot[e]),
            .scan_en(scan_en),
            .gclk(q_clk[e])
        );

        always_ff @(posedge q_clk[e]) begin
            type_q <= push_type;
            chan_q <= push_chan;
            id_q <= push_id;
            payload_q <= push_payload;
        end

        assign q_type[e] = type_q;
        assign q_chan[e] = chan_q;
        assign q_id[e] = id_q;
        assign q_payload[e] = payload_q;
        assign q_line_match[e] = q_valid[e] && (type_q == TYPE_DATA0) && (payload_q[7:1] == check_set);
    end

    assign set_pending = (q_line_match != '0) || (line_open && (line_addr[7:1] == check_set));

    // Open line and the issue register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_open <= 1'b0;
            capture <= 1'b0;
        end else begin
            if (issue && (issue_source == SOURCE_FIRST)) begin
                line_open <= 1'b1;
            end else if (issue && (issue_source == SOURCE_SECOND)) begin
                line_open <= 1'b0;
            end
            capture <= issue;
        end
    end

    // These are read only while line_open or capture is set, so they load
    // without the late issue decision as their enable.
    always_ff @(posedge clk) begin
        if (!line_open) begin
            line_chan <= issue_chan;
            line_id <= issue_id;
            line_addr <= first_addr;
        end
        capture_type <= issue_type;
        capture_chan <= issue_chan;
        capture_id <= issue_id;
        capture_first <= issue_source == SOURCE_FIRST;
        capture_second <= issue_source == SOURCE_SECOND;
        capture_snoop <= (issue_source == SOURCE_NONE) && (issue_type == TYPE_SNOOP);
        capture_line <= issue_line;
    end

    assign capture_data = ({256{capture_first}} & first_data)
                        | ({256{capture_second}} & second_data)
                        | {226'd0, {30{capture_snoop}} & {capture_line, BANK_ID}};

    // The crossbar keeps its own copy of the buffered headers, so only the
    // captured flit's header goes out, straight from registers
    assign out_valid = capture;
    assign out_chan = capture_chan;
    assign out_type = capture_type;
    assign out_id = ({5{b_head[0]}} & b_id[0]) | ({5{b_head[1]}} & b_id[1]) | ({5{b_head[2]}} & b_id[2]);
    assign out_data = ({256{b_head[0]}} & b_data[0]) | ({256{b_head[1]}} & b_data[1]) | ({256{b_head[2]}} & b_data[2]);

    // Output buffer, pointers one-hot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            b_head <= 3'b001;
            b_tail <= 3'b001;
            b_count <= 2'd0;
        end else begin
            if (capture) begin
                b_tail <= {b_tail[1:0], b_tail[2]};
            end
            if (out_ready) begin
                b_head <= {b_head[1:0], b_head[2]};
            end
            b_count <= b_count + {1'b0, capture} - {1'b0, out_ready};
        end
    end

    // Ids are reset so that the outputs are known after reset
    for (genvar e = 0; e < 3; e++) begin : g_buffer
        logic [4:0]   id_q;
        logic [255:0] data_q;

        rwc_clk_gate u_cg (
            .clk(clk),
            .en(!rst_n || (capture && b_tail[e])),
            .scan_en(scan_en),
            .gclk(b_clk[e])
        );

        always_ff @(posedge b_clk[e]) begin
            if (!rst_n) begin
                id_q <= 5'd0;
            end else begin
                id_q <= capture_id;
            end
        end

        always_ff @(posedge b_clk[e]) begin
            data_q <= capture_data;
        end

        assign b_id[e] = id_q;
        assign b_data[e] = data_q;
    end

endmodule
