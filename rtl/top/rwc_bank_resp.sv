// Response path of one bank. Messages wait in bank order as short
// descriptors; a line is named by its data address, and its halves are read
// from the data macros only when it reaches the head, one flit per cycle,
// into a three-flit output buffer. A read hit that finds the path idle
// skips the queue and reads its first half in L1, so an unloaded hit has the
// same latency as a buffered design. Snoops to a channel whose link is down
// are dropped at the head.
module rwc_bank_resp #(
    parameter int BANK = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   lnk_up,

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

    // Descriptor ring; a line's payload is its data address {set, way}
    logic [2:0]   q_type [QUEUE];
    logic [1:0]   q_chan [QUEUE];
    logic [4:0]   q_id [QUEUE];
    logic [27:0]  q_payload [QUEUE];
    logic [QUEUE-1:0] q_valid;
    logic [2:0]   q_head;
    logic [2:0]   q_tail;
    logic [QUEUE-1:0] q_clk;
    logic [QUEUE-1:0] q_line_match;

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
    logic [1:0]   capture_source;
    logic [27:0]  capture_line;
    logic [255:0] capture_data;

    // Output buffer
    logic [2:0]   b_type [3];
    logic [1:0]   b_chan [3];
    logic [4:0]   b_id [3];
    logic [255:0] b_data [3];
    logic [1:0]   b_head;
    logic [1:0]   b_tail;
    logic [1:0]   b_count;
    logic [2:0]   b_clk;
    logic         room;
    logic         pop_q;
    logic         head_line;
    logic         drop;
    logic [2:0]   b_dead;
    logic         pop_b;

    assign head_line = q_valid[q_head] && (q_type[q_head] == TYPE_DATA0);

    // A flit takes a buffer entry when it is issued; the entry is free
    // again once the flit has left the port.
    assign room = ({1'b0, b_count} + {1'b0, capture}) < 3'd3;

    // Issue order: the open line's second half, a hit from L1, the queue
    assign fast_ok = !line_open && (q_valid == '0) && !older_push && room && !first_block;

    always_comb begin
        issue = 1'b0;
        issue_type = TYPE_DATA0;
        issue_chan = q_chan[q_head];
        issue_id = q_id[q_head];
        issue_source = SOURCE_NONE;
        issue_line = q_payload[q_head];
        pop_q = 1'b0;
        first_read = 1'b0;
        first_addr = q_payload[q_head][7:0];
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
        end else if (fast_take) begin
            issue = 1'b1;
            issue_chan = fast_chan;
            issue_id = fast_id;
            issue_source = SOURCE_FIRST;
            first_read = 1'b1;
            first_addr = fast_addr;
        end else if (q_valid[q_head] && room && !(head_line && first_block)) begin
            issue = 1'b1;
            issue_type = q_type[q_head];
            pop_q = 1'b1;
            if (head_line) begin
                issue_source = SOURCE_FIRST;
                first_read = 1'b1;
            end
        end
    end

    // Descriptor ring
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            q_valid <= '0;
            q_head <= 3'd0;
            q_tail <= 3'd0;
            queued <= 3'd0;
        end else begin
            queued <= queued + {2'b00, push} - {2'b00, pop_q};
            // On a full ring the push lands where the pop leaves
            if (pop_q) begin
                q_valid[q_head] <= 1'b0;
                q_head <= (q_head == 3'(QUEUE - 1)) ? 3'd0 : q_head + 3'd1;
            end
            if (push) begin
                q_valid[q_tail] <= 1'b1;
                q_tail <= (q_tail == 3'(QUEUE - 1)) ? 3'd0 : q_tail + 3'd1;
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
            .en(push && (q_tail == 3'(e))),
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

    always_ff @(posedge clk) begin
        if (issue && (issue_source == SOURCE_FIRST)) begin
            line_chan <= issue_chan;
            line_id <= issue_id;
            line_addr <= first_addr;
        end
        if (issue) begin
            capture_type <= issue_type;
            capture_chan <= issue_chan;
            capture_id <= issue_id;
            capture_source <= issue_source;
            capture_line <= issue_line;
        end
    end

    always_comb begin
        case (capture_source)
            SOURCE_FIRST: capture_data = first_data;
            SOURCE_SECOND: capture_data = second_data;
            default: capture_data = (capture_type == TYPE_SNOOP) ? {226'd0, capture_line, BANK_ID} : '0;
        endcase
    end

    // Output buffer; each entry keeps its own drop condition, so the valid
    // and pop decisions select one bit by the head instead of a field
    for (genvar e = 0; e < 3; e++) begin : g_drop
        assign b_dead[e] = (b_type[e] == TYPE_SNOOP) && !lnk_up[b_chan[e]];
    end

    assign drop = (b_count != 2'd0) && b_dead[b_head];
    assign out_valid = (b_count != 2'd0) && !b_dead[b_head];
    assign pop_b = (out_valid && out_ready) || drop;
    assign out_type = b_type[b_head];
    assign out_chan = b_chan[b_head];
    assign out_id = b_id[b_head];
    assign out_data = b_data[b_head];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            b_head <= 2'd0;
            b_tail <= 2'd0;
            b_count <= 2'd0;
        end else begin
            if (capture) begin
                b_tail <= (b_tail == 2'd2) ? 2'd0 : b_tail + 2'd1;
            end
            if (pop_b) begin
                b_head <= (b_head == 2'd2) ? 2'd0 : b_head + 2'd1;
            end
            b_count <= b_count + {1'b0, capture} - {1'b0, pop_b};
        end
    end

    // Headers are reset so that the outputs are known after reset
    for (genvar e = 0; e < 3; e++) begin : g_buffer
        logic [2:0]   type_q;
        logic [1:0]   chan_q;
        logic [4:0]   id_q;
        logic [255:0] data_q;

        rwc_clk_gate u_cg (
            .clk(clk),
            .en(!rst_n || (capture && (b_tail == 2'(e)))),
            .scan_en(scan_en),
            .gclk(b_clk[e])
        );

        always_ff @(posedge b_clk[e]) begin
            if (!rst_n) begin
                type_q <= 3'd0;
                chan_q <= 2'd0;
                id_q <= 5'd0;
            end else begin
                type_q <= capture_type;
                chan_q <= capture_chan;
                id_q <= capture_id;
            end
        end

        always_ff @(posedge b_clk[e]) begin
            data_q <= capture_data;
        end

        assign b_type[e] = type_q;
        assign b_chan[e] = chan_q;
        assign b_id[e] = id_q;
        assign b_data[e] = data_q;
    end

endmodule
