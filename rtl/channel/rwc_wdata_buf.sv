// Write-data buffer: holds the two data flits of up to SLOTS WRITEs and sends each
// issued WRITE on wd_* as four 128-bit beats, in issue order. Four slots cover one
// line per four fab cycles on wd_* over a slot lifetime of about 16 cycles.
module rwc_wdata_buf #(
    parameter int SLOTS = 4,
    localparam int SW = $clog2(SLOTS)
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    output logic             slot_avail,
    output logic [SW-1:0]    slot_next,
    input  logic             slot_take,

    input  logic             fill_valid,
    input  logic [SW-1:0]    fill_slot,
    input  logic             fill_half,
    input  logic [255:0]     fill_flit,

    input  logic [SLOTS-1:0] drop,

    input  logic             send_valid,
    input  logic [SW-1:0]    send_slot,
    input  logic [4:0]       send_id,
    input  logic [29:0]      send_line,

    output logic             done_valid,
    output logic [4:0]       done_id,

    output logic             wd_valid,
    input  logic             wd_ready,
    output logic [1:0]       wd_beat,
    output logic [127:0]     wd_data,
    output logic [4:0]       wd_id,
    output logic [29:0]      wd_line
);

    // Storage, one clock gate per half line
    logic [4*SLOTS-1:0][127:0] quarters;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        for (genvar h = 0; h < 2; h++) begin : g_half
            logic write;
            logic gclk;
            logic [255:0] word;

            assign write = fill_valid & (fill_slot == SW'(s)) & (fill_half == 1'(h));

            rwc_clk_gate u_gate (
                .clk(clk),
                .en(write),
                .scan_en(scan_en),
                .gclk(gclk)
            );

            always_ff @(posedge gclk) begin
                word <= fill_flit;
            end

            assign quarters[4*s+2*h] = word[127:0];
            assign quarters[4*s+2*h+1] = word[255:128];
        end
    end

    // Slot allocation
    logic [SLOTS-1:0] busy;
    logic [SLOTS-1:0] taken;
    logic [SLOTS-1:0] remaining;
    logic [SLOTS-1:0] finished;
    logic [SW-1:0] lowest;
    logic [SW-1:0] out_slot;

    assign taken = {{(SLOTS-1){1'b0}}, slot_take} << slot_next;
    assign remaining = ~busy & ~taken;
    assign finished = {{(SLOTS-1){1'b0}}, done_valid} << out_slot;

    always_comb begin
        lowest = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (remaining[s]) begin
                lowest = SW'(s);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= '0;
            slot_avail <= 1'b0;
            slot_next <= '0;
        end else begin
            busy <= (busy | taken) & ~finished & ~drop;
            slot_avail <= |remaining;
            slot_next <= lowest;
        end
    end

    // Send queue in issue order
    logic [SW-1:0] queue_slot [SLOTS];
    logic [4:0] queue_id [SLOTS];
    logic [29:0] queue_line [SLOTS];
    logic [SW-1:0] queue_wr;
    logic [SW-1:0] queue_rd;
    logic [SW:0] queue_count;
    logic queue_pop;

    always_ff @(posedge clk) begin
        if (send_valid) begin
            queue_slot[queue_wr] <= send_slot;
            queue_id[queue_wr] <= send_id;
            queue_line[queue_wr] <= send_line;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_wr <= '0;
            queue_rd <= '0;
            queue_count <= '0;
        end else begin
            queue_wr <= queue_wr + SW'(send_valid);
            queue_rd <= queue_rd + SW'(queue_pop);
            queue_count <= queue_count + (SW+1)'(send_valid) - (SW+1)'(queue_pop);
        end
    end

    // Beat output
    logic more;
    logic start;
    logic advance;
    logic [SW-1:0] next_slot;
    logic [1:0] next_beat;
    logic [4*SLOTS-1:0] next_pick;
    logic [127:0] next_data;

    assign more = wd_valid & (wd_beat != 2'd3);
    assign start = ~more & (queue_count != '0);
    assign advance = ~wd_valid | wd_ready;
    assign queue_pop = advance & start;

    assign next_slot = more ? out_slot : queue_slot[queue_rd];
    assign next_beat = more ? wd_beat + 2'd1 : 2'd0;
    assign next_pick = {{(4*SLOTS-1){1'b0}}, 1'b1} << {next_slot, next_beat};

    always_comb begin
        next_data = '0;
        for (int q = 0; q < 4 * SLOTS; q++) begin
            next_data = next_data | (quarters[q] & {128{next_pick[q]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wd_valid <= 1'b0;
        end else if (advance) begin
            wd_valid <= more | start;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            out_slot <= next_slot;
            wd_beat <= next_beat;
            wd_data <= next_data;
        end
        if (queue_pop) begin
            wd_id <= queue_id[queue_rd];
            wd_line <= queue_line[queue_rd];
        end
    end

    assign done_valid = wd_valid & wd_ready & (wd_beat == 2'd3);
    assign done_id = wd_id;

endmodule
