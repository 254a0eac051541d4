// Write-data buffer: holds the two data flits of up to SLOTS WRITEs and sends a
// WRITE on wd_* as four 128-bit beats when the top pulls it. A slot is kept until
// the tracker releases it, after the beats have been taken and the WRITE has
// completed, or when a link-reset drain drops a WRITE that was never issued.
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

    input  logic [SLOTS-1:0] release_slot,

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
    logic [SW-1:0] lowest;

    assign taken = {{(SLOTS-1){1'b0}}, slot_take} << slot_next;
    assign remaining = ~busy & ~taken;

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
            busy <= (busy | taken) & ~release_slot;
            slot_avail <= |remaining;
            slot_next <= lowest;
        end
    end

    // Beat output. The top pulls again only after the last beat of its previous
    // pull was taken, so a pull always finds the output idle.
    logic [SW-1:0] out_slot;
    logic more;
    logic advance;
    logic [SW-1:0] next_slot;
    logic [1:0] next_beat;
    logic [4*SLOTS-1:0] next_pick;
    logic [127:0] next_data;

    assign more = wd_valid & wd_ready & (wd_beat != 2'd3);
    assign advance = send_valid | more;

    assign next_slot = send_valid ? send_slot : out_slot;
    assign next_beat = send_valid ? 2'd0 : wd_beat + 2'd1;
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
            wd_beat <= 2'd0;
            wd_id <= '0;
        end else begin
            if (advance) begin
                wd_valid <= 1'b1;
                wd_beat <= next_beat;
            end else if (wd_ready) begin
                wd_valid <= 1'b0;
            end
            if (send_valid) begin
                wd_id <= send_id;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            out_slot <= next_slot;
            wd_data <= next_data;
        end
        if (send_valid) begin
            wd_line <= send_line;
        end
    end

    assign done_valid = wd_valid & wd_ready & (wd_beat == 2'd3);
    assign done_id = wd_id;

endmodule
