// Snoop-filter merge of one lookup into the two entries of its set
module rwc_bank_sfmerge (
    input  logic [51:0] stored,
    input  logic [51:0] forwarded,
    input  logic        use_forwarded,
    input  logic        is_read,
    input  logic        is_write,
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

    logic [51:0] current;
    logic [25:0] entry0;
    logic [25:0] entry1;
    logic [1:0]  stored_valid;
    logic [1:0]  stored_match;
    logic [1:0]  forwarded_valid;
    logic [1:0]  forwarded_match;
    logic        valid0;
    logic        valid1;
    logic        match0;
    logic        match1;
    logic        hit;
    logic [3:0]  chan_bit;
    logic [25:0] old_entry;
    logic [3:0]  old_presence;
    logic [25:0] new_entry;
    logic        update;

    // Both copies are compared straight from their registers and the
    // results selected after, to keep the forwarding mux off the compare.
    for (genvar e = 0; e < 2; e++) begin : g_compare
        assign stored_valid[e] = stored[26*e+24 +: 2] == STATE_VALID;
        assign stored_match[e] = stored_valid[e] && (stored[26*e +: 20] == tag);
        assign forwarded_valid[e] = forwarded[26*e+24 +: 2] == STATE_VALID;
        assign forwarded_match[e] = forwarded_valid[e] && (forwarded[26*e +: 20] == tag);
    end

    assign current = use_forwarded ? forwarded : stored;
    assign entry0 = current[25:0];
    assign entry1 = current[51:26];
    assign valid0 = use_forwarded ? forwarded_valid[0] : stored_valid[0];
    assign valid1 = use_forwarded ? forwarded_valid[1] : stored_valid[1];
    assign match0 = use_forwarded ? forwarded_match[0] : stored_match[0];
    assign match1 = use_forwarded ? forwarded_match[1] : stored_match[1];
    assign hit = match0 || match1;
    assign chan_bit = 4'b0001 << chan;

    // Target entry: the matching one, else an invalid one, else the victim way
    assign target = hit ? !match0 : (valid0 && (!valid1 || victim_way));
    assign old_entry = target ? entry1 : entry0;
    assign old_presence = old_entry[23:20];

    // A read adds its channel, a write or invalidation clears the entry
    always_comb begin
        if (is_read) begin
            new_entry = {STATE_VALID, (hit ? old_presence : 4'b0000) | chan_bit, tag};
            update = !hit || ((old_presence & chan_bit) == 4'b0000);
        end else begin
            new_entry = '0;
            update = hit;
        end
    end

    assign changed = update && !cancel;
    assign merged = !changed ? current : (target ? {new_entry, entry0} : {entry1, new_entry});

    // Snoops of a write spare the writer; an invalidation snoops every holder
    assign snoop_mask = (!is_read && hit) ? (old_presence & ~(is_write ? chan_bit : 4'b0000)) : 4'b0000;

    assign victim = is_read && !hit && valid0 && valid1 && !cancel;
    assign victim_tag = old_entry[19:0];
    assign victim_presence = old_presence;

endmodule
