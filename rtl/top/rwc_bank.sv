// One cache bank: 128 sets of two ways, its snoop filter (256 sets of two
// entries) and the ordering of every line it owns. A lookup reads the tag
// and snoop-filter words in L0, compares tags and corrects the snoop-filter
// word in L1, and merges the snoop-filter entry in L2, where its response
// takes its place in bank order; a victim that the merge evicts enters the
// snoop tables from a register in L3. Line halves are read when the response
// leaves. Changed entries go back to the macro through a two-entry
// write-back buffer. Lookups that must wait for a write, a miss or a table
// entry are parked and replayed; fills take three lookup slots.
module rwc_bank #(
    parameter int BANK = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         req_valid,
    output logic         req_ready,
    input  logic [1:0]   req_op,
    input  logic [1:0]   req_chan,
    input  logic [4:0]   req_id,
    input  logic [29:0]  req_line,

    input  logic         snp_rsp_valid,
    input  logic [1:0]   snp_rsp_chan,
    input  logic [29:0]  snp_rsp_line,
    input  logic [3:0]   lnk_up,

    output logic         miss_valid,
    input  logic         miss_ready,
    output logic [1:0]   miss_chan,
    output logic [4:0]   miss_id,
    output logic [29:0]  miss_line,

    input  logic         fill_offer_next,
    output logic         fill_ready,
    input  logic [1:0]   fill_chan,
    input  logic [4:0]   fill_id,
    input  logic [29:0]  fill_line,
    input  logic         fill_install,
    input  logic         fill_error,
    input  logic [255:0] fill_data,

    output logic         wr_line_valid,
    output logic [29:0]  wr_line,
    output logic         wr_put_valid,
    output logic [1:0]   wr_put_chan,
    output logic [4:0]   wr_put_id,

    input  logic         ack_valid,
    input  logic [1:0]   ack_chan,
    input  logic [4:0]   ack_id,
    input  logic         ack_error,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [1:0]   out_chan,
    output logic [2:0]   out_type,
    output logic [4:0]   out_id,
    output logic [255:0] out_data,

    output logic         inval_done,
    output logic         init_done,
    output logic         err_corrected,
    output logic         err_uncorrectable,
    input  logic [1:0]   inject_mode,
    output logic         inject_taken
);

    localparam logic [1:0] BANK_ID = BANK[1:0];
    localparam logic [1:0] OP_READ = 2'd0;
    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [2:0] TYPE_WR_CMP = 3'd2;
    localparam logic [2:0] TYPE_ERR_CMP = 3'd3;
    localparam logic [2:0] TYPE_SNOOP = 3'd4;
    localparam logic [2:0] TYPE_DATA0 = 3'd0;
    localparam logic [3:0] QUEUE = 4'd6;

    // Lines inside the bank drop the bank bits: line[27:0] is address
    // line[29:2], so the cache set is [6:0], the cache tag [27:7], the
    // snoop-filter set [7:0] and the snoop-filter tag [27:8].

    // ------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------

    // At least one more free entry than the ones already promised. The
    // comparisons with constants keep adders out of the lookup decision.
    function automatic logic enough(input logic [2:0] free, input logic [1:0] ahead);
        case (ahead)
            2'd0: enough = free >= 3'd1;
            2'd1: enough = free >= 3'd2;
            2'd2: enough = free >= 3'd3;
            default: enough = free >= 3'd4;
        endcase
    endfunction

    // Room for two more entries than the ones already promised
    function automatic logic enough_for_two(input logic [2:0] free, input logic [1:0] ahead);
        case (ahead)
            2'd0: enough_for_two = free >= 3'd2;
            2'd1: enough_for_two = free >= 3'd3;
            2'd2: enough_for_two = free >= 3'd4;
            default: enough_for_two = free >= 3'd5;
        endcase
    endfunction

    logic         init_q;
    logic [7:0]   sweep_addr;
    logic         sweep;
    logic [3:0]   link_q;

    // input skid and lookup register (L0)
    logic         skid_valid;
    logic [1:0]   skid_op;
    logic [1:0]   skid_chan;
    logic [4:0]   skid_id;
    logic [27:0]  skid_line;
    logic         l0_valid;
    logic         l0_replay;
    logic [1:0]   l0_slot;
    logic [1:0]   l0_op;
    logic [1:0]   l0_chan;
    logic [4:0]   l0_id;
    logic [27:0]  l0_line;

    // tag compare stage (L1)
    logic         l1_valid;
    logic         l1_replay;
    logic [1:0]   l1_slot;
    logic         l1_may_park;
    logic [1:0]   l1_op;
    logic [1:0]   l1_chan;
    logic [4:0]   l1_id;
    logic [27:0]  l1_line;

    // merge stage (L2)
    logic         l2_valid;
    logic         l2_replay;
    logic [1:0]   l2_slot;
    logic         l2_may_park;
    logic [1:0]   l2_op;
    logic [1:0]   l2_chan;
    logic [4:0]   l2_id;
    logic [27:0]  l2_line;
    logic         l2_hit;
    logic         l2_way;
    logic [51:0]  l2_entries;
    logic         l2_fixed;
    logic         l2_err_c;
    logic         l2_err_u;
    logic         l2_fast;
    logic [3:0]   l2_mt_match;
    logic [3:0]   l2_victim_match;

    // merged word (L3) and the second half of a hit
    logic         m_valid;
    logic [7:0]   m_set;
    logic [51:0]  m_entries;
    logic         m_changed;
    logic         m_target;
    logic         mv_valid;
    logic [27:0]  mv_line;
    logic [3:0]   mv_mask;

    // fill sequence
    logic         fill_step1;
    logic         fill_step2;
    logic         fill_step3;
    logic         fill_second;
    logic         fill_busy;
    logic         fill_go;
    logic         fill_take;
    logic         fill_found;
    logic [1:0]   fill_index;
    logic         fill_way;
    logic         fill_put;
    logic         fill_write_q;
    logic [7:0]   fill_addr;
    logic [7:0]   fill_addr_q;
    logic [3:0]   fill_match;
    logic         fill_want;
    logic         fill_offer;
    logic [27:0]  fill_offer_line;
    logic         fill_set_busy;
    logic [31:0]  fill_way_word;
    logic [63:0]  fill_tag_word;

    // miss table
    logic [3:0]   mt_valid;
    logic [3:0]   mt_sent;
    logic [3:0]   mt_no_install;
    logic [1:0]   mt_chan [4];
    logic [4:0]   mt_id [4];
    logic [27:0]  mt_line [4];
    logic [111:0] mt_lines;
    logic [7:0]   mt_chans;
    logic [3:0]   mt_clk;
    logic [3:0]   mt_alloc_at;
    logic [3:0]   mt_freed;
    logic [2:0]   mt_free_count;
    logic         mt_full;
    logic         mt_offer;
    logic [1:0]   mt_offer_index;
    logic         mt_taken;
    logic [3:0]   mt_waiting;
    logic         mt_pick_valid;
    logic [1:0]   mt_pick;

    // macros
    logic         tag_ce;
    logic         tag_we;
    logic [6:0]   tag_addr;
    logic [63:0]  tag_wdata;
    logic [63:0]  tag_rdata;
    logic         sf_ce;
    logic         sf_we;
    logic [7:0]   sf_addr;
    logic [63:0]  sf_wdata;
    logic [63:0]  sf_rdata;
    logic         first_ce;
    logic         first_we;
    logic [7:0]   first_addr;
    logic [255:0] first_rdata;
    logic         second_ce;
    logic         second_we;
    logic [7:0]   second_addr;
    logic [255:0] second_rdata;

    // lookup decision
    logic         l0_read;
    logic         l0_wr;
    logic         l1_read;
    logic         l1_wr;
    logic         l2_read;
    logic         l2_wr;
    logic         tag_busy;
    logic         wb_force;
    logic         l0_block;
    logic         sf_read;
    logic         wb_drain;
    logic [3:0]   hz_write;
    logic [3:0]   hz_miss;
    logic [3:0]   hz_slot;
    logic         same_l1;
    logic         same_l2;
    logic         hz_pipe1;
    logic         hz_pipe2;
    logic         hz_write_full;
    logic         hazard;
    logic [1:0]   writes_ahead;
    logic [1:0]   reads_ahead;
    logic [1:0]   victims_ahead;
    logic [1:0]   misses_ahead;
    logic [1:0]   parks_ahead;
    logic [3:0]   queue_committed;
    logic [1:0]   queue_ahead;
    logic         queue_short;
    logic         fill_set_hold;
    logic         victim_short;
    logic         miss_short;
    logic         may_park;
    logic         park_short;
    logic         hold;
    logic         l0_park;
    logic         l0_advance;
    logic         l0_free;
    logic         new_ok;
    logic         take_replay;
    logic         take_skid;
    logic         take_port;
    logic         port_push;
    logic         l0_load;
    logic [1:0]   link_now_slot;

    // tag compare
    logic [31:0]  way0;
    logic [31:0]  way1;
    logic         hit0;
    logic         hit1;
    logic         tag_hit;

    // snoop-filter read and forwarding
    logic [25:0]  sf_fixed0;
    logic [25:0]  sf_fixed1;
    logic         sf_corr0;
    logic         sf_corr1;
    logic         sf_bad0;
    logic         sf_bad1;
    logic [51:0]  sf_from_macro;
    logic         fwd_m;
    logic [1:0]   fwd_wb;
    logic         fwd_l2;
    logic         use_macro;
    logic [51:0]  l1_entries;

    // merge
    logic [51:0]  merged;
    logic         merge_changed;
    logic         merge_target;
    logic [3:0]   snoop_mask;
    logic         victim;
    logic [19:0]  victim_tag;
    logic [3:0]   victim_presence;
    logic         victim_way;
    logic [3:0]   l1_mt_match;
    logic [3:0]   l1_victim_match;
    logic         l1_same_l2;
    logic         l2_cancel;
    logic         l2_line_push;
    logic         l2_miss_alloc;
    logic         l2_wr_alloc;
    logic         l2_victim_alloc;
    logic         l2_new_victim;

    // write-back buffer
    logic [1:0]   wb_valid;
    logic [15:0]  wb_sets;
    logic [103:0] wb_datas;
    logic         wb_next_full;
    logic         wb_next_match;
    logic         wb_force_q;
    logic [7:0]   wb_drain_set;
    logic [51:0]  wb_drain_data;
    logic         wb_drain_target;
    logic [5:0]   check0;
    logic [5:0]   check1;
    logic [1:0]   inject_flip;
    logic         inject_armed;
    logic         inject_fire;
    logic         inject_wait;

    // snoop and write tables
    logic         rsp_q_valid;
    logic [1:0]   rsp_q_chan;
    logic [27:0]  rsp_q_line;
    logic         ack_q_valid;
    logic [1:0]   ack_q_chan;
    logic [4:0]   ack_q_id;
    logic         ack_q_error;
    logic         ack_taken;
    logic         ack_done;
    logic         ack_done_error;
    logic [27:0]  snoop_head_line;
    logic         snoop_req;
    logic [1:0]   snoop_chan;
    logic         snoop_grant;
    logic         done_req;
    logic         done_error;
    logic [1:0]   done_chan;
    logic [4:0]   done_id;
    logic         done_grant;
    logic [3:0]   w_valid;
    logic [111:0] w_lines;
    logic [3:0]   w_freed;
    logic [2:0]   w_free_count;
    logic [111:0] v_lines;
    logic [2:0]   v_free_count;
    logic [1:0]   v_tail;

    // replay
    logic [3:0]   rp_valid;
    logic [111:0] rp_lines;
    logic [2:0]   rp_free_count;
    logic         rp_pick_valid;
    logic [1:0]   rp_pick_slot;
    logic [1:0]   rp_pick_op;
    logic [1:0]   rp_pick_chan;
    logic [4:0]   rp_pick_id;
    logic [27:0]  rp_pick_line;
    logic [1:0]   rp_new_slot;

    // response path
    logic [2:0]   queued;
    logic         set_pending;
    logic         fast_ok;
    logic         fast_take;
    logic         first_read;
    logic [7:0]   first_read_addr;
    logic         second_read;
    logic [7:0]   second_read_addr;
    logic         forced_push;
    logic         other_room;
    logic         other_turn;
    logic         done_pick;
    logic         desc_push;
    logic [2:0]   desc_type;
    logic [1:0]   desc_chan;
    logic [4:0]   desc_id;
    logic [27:0]  desc_payload;

    logic [1:0]   load_op;
    logic [1:0]   load_chan;
    logic [4:0]   load_id;
    logic [27:0]  load_line;
    logic         l0_clk;
    logic         l1_clk;
    logic         l2_clk;
    logic         m_clk;
    logic         skid_clk;

    // ------------------------------------------------------------------
    // Reset sweep and link state
    // ------------------------------------------------------------------

    assign sweep = !init_q;
    assign init_done = init_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_q <= 1'b0;
            sweep_addr <= 8'd0;
            link_q <= 4'b0000;
        end else begin
            if (sweep) begin
                sweep_addr <= sweep_addr + 8'd1;
            end
            if (sweep && (sweep_addr == 8'd255)) begin
                init_q <= 1'b1;
            end
            link_q <= lnk_up;
        end
    end

    // ------------------------------------------------------------------
    // L0: hazards, reservations and the lookup decision
    // ------------------------------------------------------------------

    assign l0_read = l0_op == OP_READ;
    assign l0_wr = !l0_read;
    assign l1_read = l1_op == OP_READ;
    assign l1_wr = !l1_read;
    assign l2_read = l2_op == OP_READ;
    assign l2_wr = !l2_read;

    // The tag macro is taken by a write's invalidation in L1 and by the
    // three fill steps; the snoop-filter macro by a forced write-back. The
    // forced write-back is a register set in L2, when the merge knows that
    // its entry changes and the buffer knows that it will be full without
    // that set, so the macro's controls start from registers.
    assign fill_busy = fill_step1 || fill_step2 || fill_step3;
    assign tag_busy = l1_valid && l1_wr;
    assign wb_force = wb_force_q;
    assign l0_block = fill_busy || tag_busy || wb_force || sweep;
    assign sf_read = l0_valid && !l0_block;
    assign wb_drain = !sweep && (wb_valid != 2'b00) && !sf_read;

    for (genvar k = 0; k < 4; k++) begin : g_hazard
        assign hz_write[k] = w_valid[k] && (w_lines[28*k +: 28] == l0_line);
        assign hz_miss[k] = mt_valid[k] && (mt_line[k] == l0_line) && l0_read;
        assign hz_slot[k] = rp_valid[k] && (rp_lines[28*k +: 28] == l0_line) && !l0_replay;
    end

    assign same_l1 = l1_valid && (l1_line == l0_line);
    assign same_l2 = l2_valid && (l2_line == l0_line);
    assign hz_pipe1 = same_l1 && (l1_wr || l0_wr);
    assign hz_pipe2 = same_l2 && (l2_wr || l0_wr);
    assign writes_ahead = {1'b0, l1_valid && l1_wr} + {1'b0, l2_valid && l2_wr};
    assign hz_write_full = l0_wr && !enough(w_free_count, writes_ahead);
    assign hazard = (hz_write != 4'b0000) || (hz_miss != 4'b0000) || (hz_slot != 4'b0000)
                    || hz_pipe1 || hz_pipe2 || hz_write_full;

    // A read reserves a response descriptor and a victim entry. A new read
    // that could find its line missing behind an earlier read, or find the
    // miss table full, also reserves a replay slot, because it would park in
    // L2. While a fill waits, reads of its cache set are held so that the
    // set's pending responses can drain before the fill overwrites a way.
    assign reads_ahead = {1'b0, l1_valid && l1_read} + {1'b0, l2_valid && l2_read};
    assign victims_ahead = reads_ahead + {1'b0, mv_valid};
    assign misses_ahead = {1'b0, l1_valid && l1_read} + {1'b0, l2_valid && l2_read && !l2_hit};
    assign parks_ahead = {1'b0, l1_valid && l1_may_park} + {1'b0, l2_valid && l2_may_park};
    assign queue_committed = {1'b0, queued} + {3'd0, l1_valid && l1_read} + {3'd0, l2_line_push} + {3'd0, fill_busy};
    assign queue_ahead = {1'b0, l1_valid && l1_read} + {1'b0, l2_line_push} + {1'b0, fill_busy};
    assign queue_short = !enough(3'(QUEUE) - queued, queue_ahead);
    assign fill_set_hold = fill_want && (l0_line[6:0] == fill_offer_line[6:0]);
    assign victim_short = !enough(v_free_count, victims_ahead);
    assign miss_short = !enough(mt_free_count, misses_ahead);
    assign may_park = l0_read && !l0_replay
                      && ((same_l1 && l1_read) || (same_l2 && l2_read && !l2_hit) || miss_short);
    assign park_short = !enough(rp_free_count, parks_ahead);
    assign hold = l0_block || (l0_read && (queue_short || victim_short || fill_set_hold || (may_park && park_short)));

    assign l0_park = l0_valid && !sweep && hazard && (l0_replay || !park_short);
    assign l0_advance = l0_valid && !hazard && !hold;
    assign l0_free = !l0_valid || l0_park || l0_advance;

    // A new request enters L0 only while the replay buffer can still take
    // it, so a parked lookup is never stuck behind one that cannot park. A
    // new request leaving L0 is counted as if it took a replay slot, which
    // keeps this check off the lookup decision.
    assign new_ok = enough(rp_free_count, parks_ahead + {1'b0, l0_valid && !l0_replay});
    assign take_replay = l0_free && rp_pick_valid && !sweep;
    assign take_skid = l0_free && !rp_pick_valid && skid_valid && new_ok && !sweep;
    assign take_port = l0_free && !rp_pick_valid && !skid_valid && port_push && new_ok;
    assign l0_load = take_replay || take_skid || take_port;

    assign req_ready = !skid_valid && init_q;
    assign port_push = req_valid && req_ready;

    // The fields follow the source that a load would take, so that only the
    // clock enable waits for the lookup decision.
    always_comb begin
        if (rp_pick_valid) begin
            load_op = rp_pick_op;
            load_chan = rp_pick_chan;
            load_id = rp_pick_id;
            load_line = rp_pick_line;
        end else if (skid_valid) begin
            load_op = skid_op;
            load_chan = skid_chan;
            load_id = skid_id;
            load_line = skid_line;
        end else begin
            load_op = req_op;
            load_chan = req_chan;
            load_id = req_id;
            load_line = req_line[29:2];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            l0_valid <= 1'b0;
            l0_replay <= 1'b0;
            l0_slot <= 2'd0;
        end else begin
            if (take_skid) begin
                skid_valid <= port_push;
            end else if (port_push && !take_port) begin
                skid_valid <= 1'b1;
            end
            l0_valid <= (l0_valid && !l0_free) || l0_load;
            if (l0_load) begin
                l0_replay <= rp_pick_valid;
                l0_slot <= rp_pick_slot;
            end
        end
    end

    rwc_clk_gate u_cg_skid (
        .clk(clk),
        .en(port_push && !take_port),
        .scan_en(scan_en),
        .gclk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_op <= req_op;
        skid_chan <= req_chan;
        skid_id <= req_id;
        skid_line <= req_line[29:2];
    end

    rwc_clk_gate u_cg_l0 (
        .clk(clk),
        .en(l0_load),
        .scan_en(scan_en),
        .gclk(l0_clk)
    );

    always_ff @(posedge l0_clk) begin
        l0_op <= load_op;
        l0_chan <= load_chan;
        l0_id <= load_id;
        l0_line <= load_line;
    end

    // ------------------------------------------------------------------
    // L1: tag compare, first-half read, snoop-filter correction
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
        end else begin
            l1_valid <= l0_advance;
        end
    end

    rwc_clk_gate u_cg_l1 (
        .clk(clk),
        .en(l0_advance),
        .scan_en(scan_en),
        .gclk(l1_clk)
    );

    always_ff @(posedge l1_clk) begin
        l1_replay <= l0_replay;
        l1_slot <= l0_slot;
        l1_may_park <= may_park;
        l1_op <= l0_op;
        l1_chan <= l0_chan;
        l1_id <= l0_id;
        l1_line <= l0_line;
    end

    // Tag word: way 0 in [31:0], way 1 in [63:32], each {valid[21],
    // tag[20:0]}; bit 22 names the way that the next fill of a full set
    // replaces.
    assign way0 = tag_rdata[31:0];
    assign way1 = tag_rdata[63:32];
    assign hit0 = way0[21] && (way0[20:0] == l1_line[27:7]);
    assign hit1 = way1[21] && (way1[20:0] == l1_line[27:7]);
    assign tag_hit = hit0 || hit1;

    // A hit that finds the response path idle reads its first half now
    assign fast_take = l1_valid && l1_read && tag_hit && fast_ok;

    rwc_secded_dec u_dec0 (
        .word(sf_rdata[31:0]),
        .data(sf_fixed0),
        .corrected(sf_corr0),
        .uncorrectable(sf_bad0)
    );

    rwc_secded_dec u_dec1 (
        .word(sf_rdata[63:32]),
        .data(sf_fixed1),
        .corrected(sf_corr1),
        .uncorrectable(sf_bad1)
    );

    // An uncorrectable entry is dropped: it reads as invalid
    assign sf_from_macro = {sf_bad1 ? 26'd0 : sf_fixed1, sf_bad0 ? 26'd0 : sf_fixed0};

    // Newer copies of the set than the macro read: the merged word of the
    // lookup one ahead, taken straight from its merge into the L2 register,
    // then that of the lookup two ahead, then the write-back buffer. Errors
    // count only when the macro word is used.
    assign fwd_m = m_valid && (m_set == l1_line[7:0]);
    assign fwd_wb[0] = wb_valid[0] && (wb_sets[7:0] == l1_line[7:0]);
    assign fwd_wb[1] = wb_valid[1] && (wb_sets[15:8] == l1_line[7:0]);
    assign fwd_l2 = l2_valid && (l2_line[7:0] == l1_line[7:0]);
    assign use_macro = !fwd_m && (fwd_wb == 2'b00) && !fwd_l2;

    always_comb begin
        if (fwd_m) begin
            l1_entries = m_entries;
        end else if (fwd_wb[0]) begin
            l1_entries = wb_datas[51:0];
        end else if (fwd_wb[1]) begin
            l1_entries = wb_datas[103:52];
        end else begin
            l1_entries = sf_from_macro;
        end
    end

    // The miss-table and victim matches of the merge stage are formed here
    // from the tables as they will be in L2, so that no table compare sits
    // in front of the merge. A miss allocated now is of the lookup in L2,
    // and a victim entered now takes the ring's tail.
    assign l1_same_l2 = l2_line == l1_line;

    for (genvar k = 0; k < 4; k++) begin : g_l1_match
        assign l1_mt_match[k] = (mt_valid[k] && !mt_freed[k] && (mt_line[k] == l1_line))
                                || (mt_alloc_at[k] && l1_same_l2);
        assign l1_victim_match[k] = (mv_valid && (v_tail == 2'(k))) ? (mv_line == l1_line)
                                                                    : (v_lines[28*k +: 28] == l1_line);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2_valid <= 1'b0;
        end else begin
            l2_valid <= l1_valid;
        end
    end

    rwc_clk_gate u_cg_l2 (
        .clk(clk),
        .en(l1_valid),
        .scan_en(scan_en),
        .gclk(l2_clk)
    );

    always_ff @(posedge l2_clk) begin
        l2_replay <= l1_replay;
        l2_slot <= l1_slot;
        l2_may_park <= l1_may_park;
        l2_op <= l1_op;
        l2_chan <= l1_chan;
        l2_id <= l1_id;
        l2_line <= l1_line;
        l2_hit <= tag_hit;
        l2_way <= !hit0;
        l2_entries <= fwd_l2 ? merged : l1_entries;
        l2_fixed <= use_macro && (sf_corr0 || sf_corr1 || sf_bad0 || sf_bad1);
        l2_err_c <= use_macro && (sf_corr0 || sf_corr1);
        l2_err_u <= use_macro && (sf_bad0 || sf_bad1);
        l2_fast <= fast_take;
        l2_mt_match <= l1_mt_match;
        l2_victim_match <= l1_victim_match;
    end

    // ------------------------------------------------------------------
    // L2: snoop-filter merge, table updates, first half into the queue
    // ------------------------------------------------------------------

    // A read miss parks while its line is already missing or the table is full
    assign mt_full = mt_valid == 4'b1111;
    assign l2_cancel = l2_valid && l2_read && !l2_hit && ((l2_mt_match != 4'b0000) || mt_full);

    rwc_bank_sfmerge u_merge (
        .current(l2_entries),
        .is_read(l2_read),
        .cancel(l2_cancel),
        .chan(l2_chan),
        .tag(l2_line[27:8]),
        .victim_way(victim_way),
        .merged(merged),
        .changed(merge_changed),
        .target(merge_target),
        .snoop_mask(snoop_mask),
        .victim(victim),
        .victim_tag(victim_tag),
        .victim_presence(victim_presence)
    );

    assign l2_line_push = l2_valid && l2_read && l2_hit && !l2_fast;
    assign l2_miss_alloc = l2_valid && l2_read && !l2_hit && !l2_cancel;
    assign l2_wr_alloc = l2_valid && l2_wr;
    assign l2_victim_alloc = l2_valid && victim && ((victim_presence & link_q) != 4'b0000);

    // A write in L2 of the line that the victim register holds waits for
    // that victim's snoops too
    assign l2_new_victim = mv_valid && (mv_line == l2_line);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
            mv_valid <= 1'b0;
            wb_force_q <= 1'b0;
            victim_way <= 1'b0;
            err_corrected <= 1'b0;
            err_uncorrectable <= 1'b0;
            wr_line_valid <= 1'b0;
            wr_put_valid <= 1'b0;
        end else begin
            m_valid <= l2_valid;
            mv_valid <= l2_victim_alloc;
            wb_force_q <= l2_valid && (merge_changed || l2_fixed) && wb_next_full && !wb_next_match;
            if (l2_valid && victim) begin
                victim_way <= !victim_way;
            end
            err_corrected <= l2_valid && l2_err_c;
            err_uncorrectable <= l2_valid && l2_err_u;
            wr_line_valid <= l2_wr_alloc;
            wr_put_valid <= l2_wr_alloc && (l2_op == OP_WRITE);
        end
    end

    rwc_clk_gate u_cg_m (
        .clk(clk),
        .en(l2_valid),
        .scan_en(scan_en),
        .gclk(m_clk)
    );

    always_ff @(posedge m_clk) begin
        m_set <= l2_line[7:0];
        m_entries <= merged;
        m_changed <= merge_changed || l2_fixed;
        m_target <= merge_target;
        mv_line <= {victim_tag, l2_line[7:0]};
        mv_mask <= victim_presence;
        wr_line <= {l2_line, BANK_ID};
        wr_put_chan <= l2_chan;
        wr_put_id <= l2_id;
    end

    // ------------------------------------------------------------------
    // Snoop-filter write-back
    // ------------------------------------------------------------------

    rwc_bank_wb u_wb (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .insert(m_valid && m_changed),
        .insert_set(m_set),
        .insert_data(m_entries),
        .insert_target(m_target),
        .drain(wb_drain),
        .valid(wb_valid),
        .sets(wb_sets),
        .datas(wb_datas),
        .drain_set(wb_drain_set),
        .drain_data(wb_drain_data),
        .drain_target(wb_drain_target),
        .probe_set(l2_line[7:0]),
        .next_full(wb_next_full),
        .next_match(wb_next_match)
    );

    rwc_secded_enc u_enc0 (
        .data(wb_drain_data[25:0]),
        .check(check0)
    );

    rwc_secded_enc u_enc1 (
        .data(wb_drain_data[51:26]),
        .check(check1)
    );

    // Error injection flips data bits of the entry that the lookup changed,
    // after its check bits are computed. The armed level is ignored after
    // one injection until the decoder has cleared it. The flip follows the
    // armed level alone, because the macro takes the word only in a drain.
    assign inject_armed = (inject_mode != 2'b00) && !inject_wait;
    assign inject_fire = wb_drain && inject_armed;
    assign inject_flip = inject_armed ? (inject_mode[1] ? 2'b11 : 2'b01) : 2'b00;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inject_wait <= 1'b0;
            inject_taken <= 1'b0;
        end else begin
            inject_taken <= inject_fire;
            if (inject_fire) begin
                inject_wait <= 1'b1;
            end else if (inject_mode == 2'b00) begin
                inject_wait <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Snoop responses, acknowledgements and the write and victim tables
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_q_valid <= 1'b0;
            ack_q_valid <= 1'b0;
        end else begin
            rsp_q_valid <= snp_rsp_valid && (snp_rsp_line[1:0] == BANK_ID);
            ack_q_valid <= ack_valid;
        end
    end

    always_ff @(posedge clk) begin
        rsp_q_chan <= snp_rsp_chan;
        rsp_q_line <= snp_rsp_line[29:2];
        ack_q_chan <= ack_chan;
        ack_q_id <= ack_id;
        ack_q_error <= ack_error;
    end

    rwc_bank_ack u_ack (
        .clk(clk),
        .scan_en(scan_en),
        .set_valid(ack_q_valid && !ack_taken && !sweep),
        .set_chan(ack_q_chan),
        .set_id(ack_q_id),
        .set_error(ack_q_error),
        .clear_valid(sweep || (l2_wr_alloc && (l2_op == OP_WRITE))),
        .clear_chan(sweep ? sweep_addr[6:5] : l2_chan),
        .clear_id(sweep ? sweep_addr[4:0] : l2_id),
        .read_chan(l2_chan),
        .read_id(l2_id),
        .read_done(ack_done),
        .read_error(ack_done_error)
    );

    // A snoop waits while this bank has a miss of its line outstanding for
    // that channel. The miss leaves the table only when its fill's first
    // beat takes its place in the response queue, so the table alone keeps
    // every snoop behind the fill data of its channel.
    rwc_bank_snoop u_snoop (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .lnk_up(link_q),
        .lnk_up_next(lnk_up),
        .write_alloc(l2_wr_alloc),
        .write_inval(l2_op != OP_WRITE),
        .write_chan(l2_chan),
        .write_id(l2_id),
        .write_line(l2_line),
        .write_mask(snoop_mask),
        .write_victims(l2_victim_match),
        .write_new_victim(l2_new_victim),
        .write_acked(ack_done && (l2_op == OP_WRITE)),
        .write_ack_error(ack_done_error),
        .victim_alloc(mv_valid),
        .victim_line(mv_line),
        .victim_mask(mv_mask),
        .rsp_valid(rsp_q_valid),
        .rsp_chan(rsp_q_chan),
        .rsp_line(rsp_q_line),
        .ack_valid(ack_q_valid),
        .ack_chan(ack_q_chan),
        .ack_id(ack_q_id),
        .ack_error(ack_q_error),
        .ack_taken(ack_taken),
        .miss_valid(mt_valid),
        .miss_lines(mt_lines),
        .miss_chans(mt_chans),
        .new_miss(l2_valid && l2_read && !l2_hit),
        .new_miss_chan(l2_chan),
        .new_miss_line(l2_line),
        .snoop_line(snoop_head_line),
        .snoop_req(snoop_req),
        .snoop_chan(snoop_chan),
        .snoop_grant(snoop_grant),
        .done_req(done_req),
        .done_error(done_error),
        .done_chan(done_chan),
        .done_id(done_id),
        .done_grant(done_grant),
        .inval_done(inval_done),
        .write_valid(w_valid),
        .write_lines(w_lines),
        .write_freed(w_freed),
        .write_free_count(w_free_count),
        .victim_lines(v_lines),
        .victim_tail(v_tail),
        .victim_free_count(v_free_count)
    );

    // ------------------------------------------------------------------
    // Miss table
    // ------------------------------------------------------------------

    always_comb begin
        mt_alloc_at = 4'b0000;
        for (int k = 3; k >= 0; k--) begin
            if (!mt_valid[k]) begin
                mt_alloc_at = 4'b0001 << k;
            end
        end
        if (!l2_miss_alloc) begin
            mt_alloc_at = 4'b0000;
        end
        mt_free_count = 3'd0;
        for (int k = 0; k < 4; k++) begin
            mt_free_count = mt_free_count + {2'b00, !mt_valid[k]};
        end
        mt_waiting = mt_alloc_at;
        for (int k = 0; k < 4; k++) begin
            if (mt_valid[k] && !mt_sent[k] && !(mt_taken && (mt_offer_index == 2'(k)))) begin
                mt_waiting[k] = 1'b1;
            end
        end
        mt_pick_valid = 1'b0;
        mt_pick = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (mt_waiting[k]) begin
                mt_pick_valid = 1'b1;
                mt_pick = 2'(k);
            end
        end
    end

    // The miss on offer comes from registers and stays the same until the
    // miss engine takes it. The next one is chosen a cycle ahead from the
    // table as it will be then, with a miss allocated now included, so no
    // miss waits longer than when the offer followed the table directly.
    assign mt_taken = mt_offer && miss_ready;
    assign miss_valid = mt_offer;
    assign miss_chan = mt_chan[mt_offer_index];
    assign miss_id = mt_id[mt_offer_index];
    assign miss_line = {mt_line[mt_offer_index], BANK_ID};
    assign mt_freed = (fill_take && fill_found) ? (4'b0001 << fill_index) : 4'b0000;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mt_valid <= 4'b0000;
            mt_offer <= 1'b0;
            mt_offer_index <= 2'd0;
        end else begin
            mt_valid <= (mt_valid & ~mt_freed) | mt_alloc_at;
            if (!mt_offer || miss_ready) begin
                mt_offer <= mt_pick_valid;
                mt_offer_index <= mt_pick;
            end
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_miss
        // A write or invalidation of the line stops the fill from installing
        always_ff @(posedge clk) begin
            if (mt_alloc_at[k]) begin
                mt_sent[k] <= 1'b0;
                mt_no_install[k] <= 1'b0;
            end else begin
                if (mt_taken && (mt_offer_index == 2'(k))) begin
                    mt_sent[k] <= 1'b1;
                end
                if (l2_wr_alloc && l2_mt_match[k]) begin
                    mt_no_install[k] <= 1'b1;
                end
            end
        end

        rwc_clk_gate u_cg (
            .clk(clk),
            .en(mt_alloc_at[k]),
            .scan_en(scan_en),
            .gclk(mt_clk[k])
        );

        logic [1:0]  chan_q;
        logic [4:0]  id_q;
        logic [27:0] line_q;

        always_ff @(posedge mt_clk[k]) begin
            chan_q <= l2_chan;
            id_q <= l2_id;
            line_q <= l2_line;
        end

        assign mt_chan[k] = chan_q;
        assign mt_id[k] = id_q;
        assign mt_line[k] = line_q;
        assign mt_chans[2*k +: 2] = chan_q;
        assign mt_lines[28*k +: 28] = line_q;
    end

    // ------------------------------------------------------------------
    // Fills: step 1 lets the lookup ahead push its response, step 2 reads
    // the tag word, step 3 takes beat 0 and writes the tag and first half,
    // and the next cycle writes the second half. A fill starts only when no
    // response of its cache set still has to read the data macros, because
    // it may overwrite either way. A fill that must not install still
    // writes its data, so that its own response can read it, and leaves
    // that way invalid.
    // ------------------------------------------------------------------

    // The offer of beat 0 and its line are kept in registers here, so that
    // no path from the miss engine reaches the lookup decision. The engine
    // announces an offer one cycle ahead and keeps it until step 3 takes
    // it, and its fill line is loaded at least one cycle before the offer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_offer <= 1'b0;
        end else begin
            fill_offer <= fill_offer_next || (fill_offer && !fill_step3);
        end
    end

    always_ff @(posedge clk) begin
        fill_offer_line <= fill_line[29:2];
    end

    assign fill_want = init_q && fill_offer && !fill_busy;
    assign fill_set_busy = set_pending
                           || (l1_valid && l1_read && (l1_line[6:0] == fill_offer_line[6:0]))
                           || (l2_valid && l2_read && l2_hit && (l2_line[6:0] == fill_offer_line[6:0]));
    assign fill_go = fill_want && !fill_set_busy
                     && ((queue_committed + {3'd0, l0_valid && l0_read} + 4'd2) <= QUEUE);
    // The miss engine keeps beat 0 on offer until step 3 takes it, so step 3
    // needs no look at the fill bus.
    assign fill_take = fill_step3;
    assign fill_ready = fill_step3;

    for (genvar k = 0; k < 4; k++) begin : g_fill_match
        assign fill_match[k] = mt_valid[k] && (mt_chan[k] == fill_chan) && (mt_id[k] == fill_id);
    end

    // Way: an invalid one first, else the one the set names next
    assign fill_way = tag_rdata[21] && (!tag_rdata[53] || tag_rdata[22]);
    assign fill_put = fill_install && !fill_error && !(fill_found && mt_no_install[fill_index]);
    assign fill_addr = {fill_offer_line[6:0], fill_way};
    assign fill_way_word = {10'd0, fill_put, fill_offer_line[27:7]};

    always_comb begin
        fill_tag_word = tag_rdata;
        if (fill_way) begin
            fill_tag_word[63:32] = fill_way_word;
        end else begin
            fill_tag_word[31:0] = fill_way_word;
        end
        fill_tag_word[22] = !fill_way;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_step1 <= 1'b0;
            fill_step2 <= 1'b0;
            fill_step3 <= 1'b0;
            fill_second <= 1'b0;
        end else begin
            fill_step1 <= fill_go;
            fill_step2 <= fill_step1;
            fill_step3 <= fill_step2;
            fill_second <= fill_take;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_step2) begin
            fill_found <= fill_match != 4'b0000;
            fill_index <= fill_match[1] ? 2'd1 : (fill_match[2] ? 2'd2 : (fill_match[3] ? 2'd3 : 2'd0));
        end
        if (fill_take) begin
            fill_write_q <= !fill_error;
            fill_addr_q <= fill_addr;
        end
    end

    // ------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------

    always_comb begin
        tag_ce = 1'b0;
        tag_we = 1'b0;
        tag_addr = l0_line[6:0];
        tag_wdata = fill_tag_word;
        if (sweep) begin
            tag_ce = !sweep_addr[7];
            tag_we = 1'b1;
            tag_addr = sweep_addr[6:0];
            tag_wdata = '0;
        end else if (tag_busy) begin
            tag_ce = 1'b1;
            tag_we = 1'b1;
            tag_addr = l1_line[6:0];
            tag_wdata = {way1[31:22], way1[21] && !hit1, way1[20:0], way0[31:22], way0[21] && !hit0, way0[20:0]};
        end else if (fill_step2 || fill_step3) begin
            tag_ce = fill_step2 || (fill_take && !fill_error);
            tag_we = fill_step3;
            tag_addr = fill_offer_line[6:0];
        end else begin
            tag_ce = sf_read;
        end
    end

    always_comb begin
        sf_ce = 1'b0;
        sf_we = 1'b0;
        sf_addr = l0_line[7:0];
        sf_wdata = {check1, wb_drain_data[51:26] ^ {24'd0, wb_drain_target ? inject_flip : 2'b00},
                    check0, wb_drain_data[25:0] ^ {24'd0, wb_drain_target ? 2'b00 : inject_flip}};
        if (sweep) begin
            sf_ce = 1'b1;
            sf_we = 1'b1;
            sf_addr = sweep_addr;
            sf_wdata = '0;
        end else if (sf_read) begin
            sf_ce = 1'b1;
        end else if (wb_drain) begin
            sf_ce = 1'b1;
            sf_we = 1'b1;
            sf_addr = wb_drain_set;
        end
    end

    // Fill beats write the halves; the response path reads them and keeps
    // off each pair in the cycle that a fill writes it.
    assign first_we = fill_take && !fill_error;
    assign first_ce = first_we || first_read;
    assign first_addr = first_we ? fill_addr : first_read_addr;
    assign second_we = fill_second && fill_write_q;
    assign second_ce = second_we || second_read;
    assign second_addr = second_we ? fill_addr_q : second_read_addr;

    rwc_sram_tag u_tag (
        .clk(clk),
        .ce(tag_ce),
        .we(tag_we),
        .addr(tag_addr),
        .wdata(tag_wdata),
        .rdata(tag_rdata)
    );

    rwc_sram_sf u_sf (
        .clk(clk),
        .ce(sf_ce),
        .we(sf_we),
        .addr(sf_addr),
        .wdata(sf_wdata),
        .rdata(sf_rdata)
    );

    rwc_sram_data u_data0a (
        .clk(clk),
        .ce(first_ce),
        .we(first_we),
        .addr(first_addr),
        .wdata(fill_data[127:0]),
        .rdata(first_rdata[127:0])
    );

    rwc_sram_data u_data0b (
        .clk(clk),
        .ce(first_ce),
        .we(first_we),
        .addr(first_addr),
        .wdata(fill_data[255:128]),
        .rdata(first_rdata[255:128])
    );

    rwc_sram_data u_data1a (
        .clk(clk),
        .ce(second_ce),
        .we(second_we),
        .addr(second_addr),
        .wdata(fill_data[127:0]),
        .rdata(second_rdata[127:0])
    );

    rwc_sram_data u_data1b (
        .clk(clk),
        .ce(second_ce),
        .we(second_we),
        .addr(second_addr),
        .wdata(fill_data[255:128]),
        .rdata(second_rdata[255:128])
    );

    // ------------------------------------------------------------------
    // Replay buffer
    // ------------------------------------------------------------------

    // A write parked behind a read of its line in L2 that parks in this
    // cycle waits for that read's slot
    assign link_now_slot = l2_replay ? l2_slot : rp_new_slot;

    rwc_bank_replay u_replay (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .park0(l0_park),
        .park0_reuse(l0_replay),
        .park0_slot(l0_slot),
        .park0_op(l0_op),
        .park0_chan(l0_chan),
        .park0_id(l0_id),
        .park0_line(l0_line),
        .park0_wait_slot(hz_slot | ((hz_pipe2 && l2_cancel) ? (4'b0001 << link_now_slot) : 4'b0000)),
        .park0_wait_write(hz_write),
        .park0_wait_miss(hz_miss),
        .park0_wait_any_write(hz_write_full),
        .park0_wait_pipe(hz_pipe1 || hz_pipe2),
        .park0_link(hz_pipe1 && l1_read),
        .park2(l2_cancel),
        .park2_reuse(l2_replay),
        .park2_slot(l2_slot),
        .park2_chan(l2_chan),
        .park2_id(l2_id),
        .park2_line(l2_line),
        .park2_wait_miss(l2_mt_match),
        .park2_wait_any_miss(l2_mt_match == 4'b0000),
        .park2_new_slot(rp_new_slot),
        .pass(l2_valid && l2_replay && !l2_cancel),
        .pass_slot(l2_slot),
        .write_freed(w_freed),
        .miss_freed(mt_freed),
        .take(take_replay),
        .pick_valid(rp_pick_valid),
        .pick_slot(rp_pick_slot),
        .pick_op(rp_pick_op),
        .pick_chan(rp_pick_chan),
        .pick_id(rp_pick_id),
        .pick_line(rp_pick_line),
        .valid(rp_valid),
        .lines(rp_lines),
        .free_count(rp_free_count)
    );

    // ------------------------------------------------------------------
    // Response path
    // ------------------------------------------------------------------

    // Hits and fills take their place without waiting; completions and
    // snoops take turns in the cycles left over, and only while a place
    // stays free for a lookup that goes ahead in the same cycle.
    assign forced_push = l2_line_push || fill_take;
    assign other_room = enough_for_two(3'(QUEUE) - queued, queue_ahead);
    assign done_pick = done_req && (other_turn || !snoop_req);
    assign done_grant = !forced_push && other_room && done_pick;
    assign snoop_grant = !forced_push && other_room && snoop_req && !done_pick;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            other_turn <= 1'b0;
        end else if (done_grant || snoop_grant) begin
            other_turn <= snoop_grant;
        end
    end

    // The fields follow the choice between completion and snoop without the
    // room check, which gates only the push.
    always_comb begin
        desc_push = forced_push || (other_room && (done_req || snoop_req));
        desc_type = TYPE_DATA0;
        desc_chan = l2_chan;
        desc_id = l2_id;
        desc_payload = {20'd0, l2_line[6:0], l2_way};
        if (fill_take) begin
            desc_type = fill_error ? TYPE_ERR_CMP : TYPE_DATA0;
            desc_chan = fill_chan;
            desc_id = fill_id;
            desc_payload = {20'd0, fill_addr};
        end else if (!l2_line_push) begin
            if (done_pick) begin
                desc_type = done_error ? TYPE_ERR_CMP : TYPE_WR_CMP;
                desc_chan = done_chan;
                desc_id = done_id;
            end else begin
                desc_type = TYPE_SNOOP;
                desc_chan = snoop_chan;
                desc_id = 5'd0;
                desc_payload = snoop_head_line;
            end
        end
    end

    rwc_bank_resp #(
        .BANK(BANK)
    ) u_resp (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(desc_push),
        .push_type(desc_type),
        .push_chan(desc_chan),
        .push_id(desc_id),
        .push_payload(desc_payload),
        .older_push(l2_line_push),
        .queued(queued),
        .check_set(fill_offer_line[6:0]),
        .set_pending(set_pending),
        .fast_ok(fast_ok),
        .fast_lookup(l1_valid && l1_read),
        .fast_take(fast_take),
        .fast_chan(l1_chan),
        .fast_id(l1_id),
        .fast_addr({l1_line[6:0], !hit0}),
        .first_block(fill_step3),
        .second_block(fill_second),
        .first_read(first_read),
        .first_addr(first_read_addr),
        .second_read(second_read),
        .second_addr(second_read_addr),
        .first_data(first_rdata),
        .second_data(second_rdata),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_chan(out_chan),
        .out_type(out_type),
        .out_id(out_id),
        .out_data(out_data)
    );

endmodule
