// Snoops from rsp_snp_* on their way to the tx narrow FIFO. A snoop whose line still
// has data in the tx wide FIFO is counted on the tracker entry whose data of that line
// leaves last, and its credit goes back at once. When that data has left, the entry's
// snoops follow one per cycle. Any other snoop waits in a small queue only for room in
// the tx narrow FIFO, so a snoop never waits behind data of another line.
module rwc_snoop_queue #(
    parameter int ENTRIES = 16,
    parameter int SLOTS = 4,
    localparam int SW = $clog2(SLOTS),
    localparam int EW = $clog2(ENTRIES),
    localparam int CW = 3
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     run,

    input  logic                     rsp_snp_valid,
    input  logic [29:0]              rsp_snp_line,
    output logic                     rsp_snp_credit,

    input  logic [ENTRIES-1:0][29:0] entry_line,
    input  logic [ENTRIES-1:0]       entry_in_tx,
    input  logic [ENTRIES-1:0]       data_hit,
    input  logic [29:0]              data_line,
    output logic [ENTRIES-1:0]       entry_held,
    output logic [EW-1:0]            release_entry,
    input  logic                     release_stall,
    input  logic [29:0]              release_line,

    input  logic                     tx_full,
    output logic                     tx_push,
    output logic [29:0]              tx_line
);

    // Newest data of each line
    logic [ENTRIES-1:0] newest;
    logic [ENTRIES-1:0] data_same;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_data
        assign data_same[i] = (entry_line[i] == data_line);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            newest <= '0;
        end else if (data_hit != '0) begin
            newest <= data_hit | (newest & ~data_same);
        end
    end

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

    // Entries of the line that still have data in tx or hold its snoops
    logic [ENTRIES-1:0] arrive_match;
    logic [ENTRIES-1:0] arrive_hit;
    logic [ENTRIES-1:0] arrive_newest;
    logic [ENTRIES-1:0] arrive_first;
    logic [ENTRIES-1:0] target;
    logic push;
    logic hold;
    logic enqueue;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_match
        assign arrive_match[i] = (entry_in_tx[i] | entry_held[i]) & (entry_line[i] == arrive_line);
    end

    assign arrive_hit = arrive_match & data_hit;
    assign arrive_newest = arrive_match & newest;

    always_comb begin
        arrive_first = '0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (arrive_match[i]) begin
                arrive_first = ENTRIES'(1) << i;
            end
        end
    end

    // The entry whose data arrives now is the line's newest. When no match is
    // marked newest, the newest has left and every match has drained but still
    // holds snoops, so the first match takes this one too and keeps the order.
    always_comb begin
        if (arrive_hit != '0) begin
            target = arrive_hit;
        end else if (arrive_newest != '0) begin
            target = arrive_newest;
        end else begin
            target = arrive_first;
        end
    end

    assign push = run & arrive_valid;
    assign hold = push & (arrive_match != '0);
    assign enqueue = push & (arrive_match == '0);

    // Queue of snoops with nothing to wait for
    logic [29:0] slot_line [SLOTS];
    logic [SW-1:0] queue_head;
    logic [SW-1:0] queue_tail;
    logic [SW:0] queue_count;
    logic queue_pop;

    always_ff @(posedge clk) begin
        if (enqueue) begin
            slot_line[queue_tail] <= arrive_line;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            queue_head <= queue_head + SW'(queue_pop);
            queue_tail <= queue_tail + SW'(enqueue);
            queue_count <= queue_count + (SW+1)'(enqueue) - (SW+1)'(queue_pop);
        end
    end

    // Held counts
    logic [CW-1:0] held_count [ENTRIES];
    logic [ENTRIES-1:0] add;
    logic [ENTRIES-1:0] sub;
    logic release_valid;
    logic [EW-1:0] release_id;
    logic release_push;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_count
        assign add[i] = hold & target[i];
        assign sub[i] = release_push & (release_id == EW'(i));
        assign entry_held[i] = (held_count[i] != '0);

        always_ff @(posedge clk) begin
            if (!rst_n || !run) begin
                held_count[i] <= '0;
            end else begin
                held_count[i] <= held_count[i] + CW'(add[i]) - CW'(sub[i]);
            end
        end

        // A bank has one write or invalidation and four victims of a line at
        // most, each with one snoop per channel, so five snoops can be held.
        always_ff @(posedge clk) begin
            if (rst_n && run) begin
                count_bound : assert (!(add[i] && !sub[i] && (held_count[i] == '1)));
            end
        end
    end

    // Release, one entry at a time. The snoops already queued when an entry
    // is taken go first, which keeps one line's snoops in arrival order.
    logic [ENTRIES-1:0] release_ready;
    logic [EW-1:0] ready_first;
    logic [SW:0] release_wait;
    logic release_last;
    logic take_release;
    logic pop;

    assign release_ready = entry_held & ~entry_in_tx;

    always_comb begin
        ready_first = '0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (release_ready[i]) begin
                ready_first = EW'(i);
            end
        end
    end

    assign release_last = (held_count[release_id] == CW'(1)) & ~add[release_id];

    always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
            release_valid <= 1'b0;
        end else if (!release_valid) begin
            release_valid <= (release_ready != '0);
        end else if (release_push & release_last) begin
            release_valid <= 1'b0;
        end
        if (!release_valid) begin
            release_id <= ready_first;
            release_wait <= queue_count;
        end else if (queue_pop && (release_wait != '0)) begin
            release_wait <= release_wait - (SW+1)'(1);
        end
    end

    assign take_release = release_valid & ~release_stall & ((queue_count == '0) | (release_wait == '0));
    assign pop = run & ~tx_full & (take_release | (queue_count != '0));
    assign release_push = pop & take_release;
    assign queue_pop = pop & ~take_release;
    assign tx_push = pop;
    assign release_entry = release_id;
    assign tx_line = take_release ? release_line : slot_line[queue_head];

    // Slot credits, one for each snoop that is held, leaves the queue or is dropped
    logic [SW:0] owed;
    logic [SW:0] freed;
    logic pulse;

    always_comb begin
        if (run) begin
            freed = (SW+1)'(queue_pop) + (SW+1)'(hold);
        end else begin
            freed = queue_count + (SW+1)'(arrive_valid);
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
