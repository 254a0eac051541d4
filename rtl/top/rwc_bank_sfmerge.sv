// Snoop-filter merge of one lookup into the two entries of its set
module rwc_bank_sfmerge (
    input  logic [51:0] current,
    input  logic        is_read,
    input  logic        cancel,
    input  logic [1:0]  chan,
    input  logic [19:0] tag,
    input  logic        victim_way,
    output logic [51:0] merged,
    output logic        changed,
    output logic        target,
    output logic [3:0]  snoop_mask,
    output logic        victim,
    output logic [19:0] victim_tag,
    output logic [3:0]  victim_presence
);

    // Entry fields: tag [19:0], presence [23:20], state [25:24]
    localparam logic [1:0] STATE_VALID = 2'b01;

    logic [25:0] entry [2];
    logic [1:0]  valid;
    logic [1:0]  match;
    logic [1:0]  has_chan;
    logic [1:0]  write;
    logic        hit;
    logic        free_target;
    logic [3:0]  chan_bit;
    logic [3:0]  hit_presence;
    logic [25:0] free_entry;
    logic [25:0] new_entry [2];

    assign chan_bit = 4'b0001 << chan;

    for (genvar e = 0; e < 2; e++) begin : g_entry
        assign entry[e] = current[26*e +: 26];
        assign valid[e] = entry[e][25:24] == STATE_VALID;
        assign match[e] = valid[e] && (entry[e][19:0] == tag);
        assign has_chan[e] = (entry[e][23:20] & chan_bit) != 4'b0000;
        assign new_entry[e] = is_read ? {STATE_VALID, (match[e] ? entry[e][23:20] : 4'b0000) | chan_bit, tag} : 26'd0;
    end

    assign hit = match[0] || match[1];

    // Without a hit the target is an invalid entry, else the victim way.
    // It needs no tag compare, so each entry's write decision is only two
    // gates behind its match.
    assign free_target = valid[0] && (!valid[1] || victim_way);
    assign target = hit ? !match[0] : free_target;

    // A read adds its channel, a write or invalidation clears the entry
    always_comb begin
        if (is_read) begin
            write[0] = (match[0] && !has_chan[0]) || (!hit && !free_target);
            write[1] = (!match[0] && match[1] && !has_chan[1]) || (!hit && free_target);
        end else begin
            write[0] = match[0];
            write[1] = !match[0] && match[1];
        end
        if (cancel) begin
            write = 2'b00;
        end
    end

    assign changed = write != 2'b00;
    assign merged = {write[1] ? new_entry[1] : entry[1], write[0] ? new_entry[0] : entry[0]};

    // A write or invalidation snoops every holder, the writer too. The
    // writer dropped its copy before sending the WRITE, but a READ of the
    // line that it sent earlier can still bring one, and the snoop that
    // follows that data removes it.
    assign hit_presence = ({4{match[0]}} & entry[0][23:20]) | ({4{!match[0] && match[1]}} & entry[1][23:20]);
    assign snoop_mask = is_read ? 4'b0000 : hit_presence;

    assign free_entry = free_target ? entry[1] : entry[0];
    assign victim = is_read && !hit && valid[0] && valid[1] && !cancel;
    assign victim_tag = free_entry[19:0];
    assign victim_presence = free_entry[23:20];

endmodule
