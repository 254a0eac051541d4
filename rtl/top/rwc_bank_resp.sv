// Response queue of one bank: message headers in bank order, line data in
// three slots of two halves, and the lines of queued snoops. A read hit or
// a fill takes a slot and writes its first half; the second half follows
// one cycle later. Snoops to a channel whose link is down are dropped at
// the head.
module rwc_bank_resp #(
    parameter int BANK = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   lnk_up,

    // a line, or a refused fill, takes the next data slot
    input  logic         line_push,
    input  logic         line_error,
    input  logic [1:0]   line_chan,
    input  logic [4:0]   line_id,
    input  logic [255:0] line_first,
    output logic [1:0]   line_slot,
    output logic [1:0]   slots_used,

    // second half of a line pushed in an earlier cycle
    input  logic         second_write,
    input  logic [1:0]   second_slot,
    input  logic [255:0] second_data,

    // completions and snoops
    input  logic         other_push,
    input  logic [2:0]   other_type,
    input  logic [1:0]   other_chan,
    input  logic [4:0]   other_id,
    input  logic [27:0]  other_line,
    output logic         other_room,
    output logic         snoop_room,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [1:0]   out_chan,
    output logic [2:0]   out_type,
    output logic [4:0]   out_id,
    output logic [255:0] out_data
);

    localparam logic [1:0] BANK_ID = BANK[1:0];
    localparam logic [2:0] TYPE_DATA0 = 3'd0;
    localparam logic [2:0] TYPE_ERR_CMP = 3'd3;
    localparam logic [2:0] TYPE_SNOOP = 3'd4;

    // Slots in use never exceed three, so five other headers always leave
    // room for the lines that are committed.
    localparam int HEADERS = 8;
    localparam logic [3:0] OTHER_LIMIT = 4'd5;

    // Headers
    logic [2:0]   hdr_type [HEADERS];
    logic         hdr_slot [HEADERS];
    logic [1:0]   hdr_chan [HEADERS];
    logic [4:0]   hdr_id [HEADERS];
    logic [2:0]   hdr_head;
    logic [2:0]   hdr_tail;
    logic [3:0]   hdr_count;
    logic         second_half;

    // Data slots
    logic [255:0] first [3];
    logic [255:0] second [3];
    logic [1:0]   slot_head;
    logic [1:0]   slot_tail;
    logic [2:0]   first_clk;
    logic [2:0]   second_clk;

    // Snoop lines
    logic [27:0]  snoop_line [4];
    logic [1:0]   snoop_head;
    logic [1:0]   snoop_tail;
    logic [2:0]   snoop_count;
    logic [3:0]   snoop_clk;

    logic         push;
    logic         is_snoop_push;
    logic [2:0]   head_type;
    logic         head_slot;
    logic [1:0]   head_chan;
    logic         head_line;
    logic         head_snoop;
    logic         drop;
    logic         deliver;
    logic         pop;
    logic         free_slot;
    logic         free_snoop;

    assign push = line_push || other_push;
    assign is_snoop_push = other_push && (other_type == TYPE_SNOOP);
    assign line_slot = slot_tail;
    assign other_room = hdr_count < OTHER_LIMIT;
    assign snoop_room = snoop_count != 3'd4;

    assign head_type = hdr_type[hdr_head];
    assign head_slot = hdr_slot[hdr_head];
    assign head_chan = hdr_chan[hdr_head];
    assign head_line = head_slot && (head_type == TYPE_DATA0);
    assign head_snoop = head_type == TYPE_SNOOP;

    // Head of queue
    assign drop = (hdr_count != 4'd0) && head_snoop && !lnk_up[head_chan];
    assign out_valid = (hdr_count != 4'd0) && !drop;
    assign deliver = out_valid && out_ready;
    assign pop = (deliver && !(head_line && !second_half)) || drop;
    assign free_slot = pop && head_slot;
    assign free_snoop = pop && head_snoop;

    assign out_chan = head_chan;
    assign out_type = head_line ? {2'b00, second_half} : head_type;
    assign out_id = hdr_id[hdr_head];

    always_comb begin
        if (head_line) begin
            out_data = second_half ? second[slot_head] : first[slot_head];
        end else if (head_snoop) begin
            out_data = {226'd0, snoop_line[snoop_head], BANK_ID};
        end else begin
            out_data = '0;
        end
    end

    // Header ring; header fields are reset so that the outputs are known
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hdr_head <= 3'd0;
            hdr_tail <= 3'd0;
            hdr_count <= 4'd0;
            second_half <= 1'b0;
            for (int h = 0; h < HEADERS; h++) begin
                hdr_type[h] <= 3'd0;
                hdr_slot[h] <= 1'b0;
                hdr_chan[h] <= 2'd0;
                hdr_id[h] <= 5'd0;
            end
        end else begin
            if (push) begin
                hdr_type[hdr_tail] <= line_push ? (line_error ? TYPE_ERR_CMP : TYPE_DATA0) : other_type;
                hdr_slot[hdr_tail] <= line_push;
                hdr_chan[hdr_tail] <= line_push ? line_chan : other_chan;
                hdr_id[hdr_tail] <= line_push ? line_id : other_id;
                hdr_tail <= hdr_tail + 3'd1;
            end
            if (pop) begin
                hdr_head <= hdr_head + 3'd1;
            end
            hdr_count <= hdr_count + {3'd0, push} - {3'd0, pop};
            if (pop) begin
                second_half <= 1'b0;
            end else if (deliver) begin
                second_half <= 1'b1;
            end
        end
    end

    // Slot ring
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_head <= 2'd0;
            slot_tail <= 2'd0;
            slots_used <= 2'd0;
        end else begin
            if (line_push) begin
                slot_tail <= (slot_tail == 2'd2) ? 2'd0 : slot_tail + 2'd1;
            end
            if (free_slot) begin
                slot_head <= (slot_head == 2'd2) ? 2'd0 : slot_head + 2'd1;
            end
            slots_used <= slots_used + {1'b0, line_push} - {1'b0, free_slot};
        end
    end

    for (genvar s = 0; s < 3; s++) begin : g_slot
        rwc_clk_gate u_cg_first (
            .clk(clk),
            .en(line_push && (slot_tail == 2'(s))),
            .scan_en(scan_en),
            .gclk(first_clk[s])
        );

        rwc_clk_gate u_cg_second (
            .clk(clk),
            .en(second_write && (second_slot == 2'(s))),
            .scan_en(scan_en),
            .gclk(second_clk[s])
        );

        logic [255:0] first_q;
        logic [255:0] second_q;

        always_ff @(posedge first_clk[s]) begin
            first_q <= line_first;
        end

        always_ff @(posedge second_clk[s]) begin
            second_q <= second_data;
        end

        assign first[s] = first_q;
        assign second[s] = second_q;
    end

    // Snoop line ring
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snoop_head <= 2'd0;
            snoop_tail <= 2'd0;
            snoop_count <= 3'd0;
        end else begin
            if (is_snoop_push) begin
                snoop_tail <= snoop_tail + 2'd1;
            end
            if (free_snoop) begin
                snoop_head <= snoop_head + 2'd1;
            end
            snoop_count <= snoop_count + {2'b00, is_snoop_push} - {2'b00, free_snoop};
        end
    end

    for (genvar n = 0; n < 4; n++) begin : g_snoop
        rwc_clk_gate u_cg (
            .clk(clk),
            .en(is_snoop_push && (snoop_tail == 2'(n))),
            .scan_en(scan_en),
            .gclk(snoop_clk[n])
        );

        logic [27:0] line_q;

        always_ff @(posedge snoop_clk[n]) begin
            line_q <= other_line;
        end

        assign snoop_line[n] = line_q;
    end

endmodule
