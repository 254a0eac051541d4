// Configuration decoder.
//
// One CFG packet is run at a time against the translation table and answered
// with CFG_RSP. A MAP that changes a mapping, and an UNMAP of a mapped page,
// write the table, mark the page's gets in flight not to install, send one
// INVAL per line of the page into the banks (16 per bank), and answer only
// once all 64 have reported done. The decoder also counts the banks'
// snoop-filter errors and holds each bank's injection arm.
module rwc_cfg_decode (
    input  logic            clk,
    input  logic            rst_n,

    // CFG packet at the head of the narrow receive FIFO
    input  logic            cfg_valid,
    input  logic [7:0]      cfg_tag,
    input  logic [3:0]      cfg_op,
    input  logic [23:0]     cfg_page,
    input  logic [3:0]      cfg_inject,
    input  logic [35:0]     cfg_remote,
    output logic            cfg_pop,

    // translation table
    output logic            xlat_valid,
    output logic            xlat_write,
    output logic            xlat_map,
    output logic            xlat_way,
    output logic [23:0]     xlat_page,
    output logic [35:0]     xlat_remote,
    input  logic            xlat_ready,
    input  logic            xlat_result,
    input  logic            xlat_hit,
    input  logic            xlat_hit_way,
    input  logic [35:0]     xlat_hit_remote,
    input  logic [1:0]      xlat_used,

    // gets in flight to the page lose their install
    output logic            nomap_valid,
    output logic [23:0]     nomap_page,

    // invalidations through the request crossbar
    output logic [3:0]      inval_valid,
    output logic [23:0]     inval_page,
    output logic [3:0][3:0] inval_index,
    input  logic [3:0]      inval_ready,
    input  logic [3:0]      inval_done,

    // snoop-filter errors and injection
    input  logic [3:0]      err_corrected,
    input  logic [3:0]      err_uncorrectable,
    output logic [3:0][1:0] inject_mode,
    input  logic [3:0]      inject_taken,

    // CFG_RSP
    output logic            rsp_valid,
    input  logic            rsp_ready,
    output logic [255:0]    rsp_flit
);

    localparam logic [3:0] OP_MAP = 4'd1;
    localparam logic [3:0] OP_UNMAP = 4'd2;
    localparam logic [3:0] OP_READ_MAP = 4'd3;
    localparam logic [3:0] OP_READ_ERRORS = 4'd4;
    localparam logic [3:0] OP_INJECT = 4'd5;

    localparam logic [7:0] STATUS_DONE = 8'd0;
    localparam logic [7:0] STATUS_FULL = 8'd1;
    localparam logic [7:0] STATUS_UNKNOWN = 8'd2;

    typedef enum logic [2:0] {
        C_IDLE,
        C_DECODE,
        C_LOOKUP,
        C_WAIT,
        C_WRITE,
        C_MARK,
        C_INVAL,
        C_RESPOND
    } cfg_state_t;

    cfg_state_t       state;
    logic [7:0]       tag;
    logic [3:0]       op;
    logic [23:0]      page;
    logic [3:0]       inject;
    logic [35:0]      remote;
    logic [7:0]       status;
    logic [31:0]      read_data;
    logic             way;
    logic             map;
    logic             invalidate;

    logic [3:0][4:0]  issued;
    logic [6:0]       done_count;
    logic [3:0]       done_seen;
    logic [2:0]       done_sum;

    logic [3:0]       corrected_seen;
    logic [3:0]       uncorrectable_seen;
    logic [15:0]      corrected_count;
    logic [15:0]      uncorrectable_count;
    logic [16:0]      corrected_next;
    logic [16:0]      uncorrectable_next;

    // packet sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= C_IDLE;
        end else begin
            case (state)
                C_IDLE: begin
                    if (cfg_valid) begin
                        state <= C_DECODE;
                    end
                end
                C_DECODE: begin
                    if ((op == OP_MAP) || (op == OP_UNMAP) || (op == OP_READ_MAP)) begin
                        state <= C_LOOKUP;
                    end else begin
                        state <= C_RESPOND;
                    end
                end
                C_LOOKUP: begin
                    if (xlat_ready) begin
                        state <= C_WAIT;
                    end
                end
                C_WAIT: begin
                    if (xlat_result) begin
                        state <= C_RESPOND;
                        if ((op == OP_MAP) && xlat_hit && (xlat_hit_remote != remote)) begin
                            state <= C_WRITE;
                        end
                        if ((op == OP_MAP) && !xlat_hit && !(&xlat_used)) begin
                            state <= C_WRITE;
                        end
                        if ((op == OP_UNMAP) && xlat_hit) begin
                            state <= C_WRITE;
                        end
                    end
                end
                C_WRITE: begin
                    if (xlat_ready && invalidate) begin
                        state <= C_MARK;
                    end else if (xlat_ready) begin
                        state <= C_RESPOND;
                    end
                end
                C_MARK: begin
                    state <= C_INVAL;
                end
                C_INVAL: begin
                    if (done_count == 7'd64) begin
                        state <= C_RESPOND;
                    end
                end
                C_RESPOND: begin
                    if (rsp_ready) begin
                        state <= C_IDLE;
                    end
                end
                default: begin
                    state <= C_IDLE;
                end
            endcase
        end
    end

    assign cfg_pop = (state == C_IDLE) && cfg_valid;

    always_ff @(posedge clk) begin
        if (cfg_pop) begin
            tag <= cfg_tag;
            op <= cfg_op;
            page <= cfg_page;
            inject <= cfg_inject;
            remote <= cfg_remote;
        end
    end

    // status, read data and the write to do
    always_ff @(posedge clk) begin
        if (state == C_DECODE) begin
            status <= STATUS_DONE;
            if ((op == 4'd0) || (op > OP_INJECT) || ((op == OP_INJECT) && (inject[3:2] == 2'd3))) begin
                status <= STATUS_UNKNOWN;
            end
            read_data <= (op == OP_READ_ERRORS) ? {uncorrectable_count, corrected_count} : 32'd0;
        end
        if ((state == C_WAIT) && xlat_result) begin
            way <= xlat_hit ? xlat_hit_way : xlat_used[0];
            map <= (op == OP_MAP);
            invalidate <= xlat_hit;
            if (op == OP_READ_MAP) begin
                read_data <= {xlat_hit, 3'b0, xlat_hit ? xlat_hit_remote[27:0] : 28'b0};
            end
            if ((op == OP_MAP) && !xlat_hit && (&xlat_used)) begin
                status <= STATUS_FULL;
            end
        end
    end

    // translation access
    assign xlat_valid = (state == C_LOOKUP) || (state == C_WRITE);
    assign xlat_write = (state == C_WRITE);
    assign xlat_map = map;
    assign xlat_way = way;
    assign xlat_page = page;
    assign xlat_remote = remote;

    // The table is already written when the mark goes out, so a miss that is
    // translated later sees the new entry and every earlier one is marked.
    assign nomap_valid = (state == C_MARK);
    assign nomap_page = page;

    // invalidations: line {page, index, bank}
    for (genvar b = 0; b < 4; b++) begin : g_inval
        always_ff @(posedge clk) begin
            if (!rst_n || (state == C_MARK)) begin
                issued[b] <= '0;
            end else if (inval_valid[b] && inval_ready[b]) begin
                issued[b] <= issued[b] + 1'b1;
            end
        end

        assign inval_valid[b] = (state == C_INVAL) && !issued[b][4];
        assign inval_index[b] = issued[b][3:0];
    end

    assign inval_page = page;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_seen <= '0;
        end else begin
            done_seen <= inval_done;
        end
    end

    assign done_sum = 3'(done_seen[0]) + 3'(done_seen[1]) + 3'(done_seen[2]) + 3'(done_seen[3]);

    always_ff @(posedge clk) begin
        if (!rst_n || (state == C_MARK)) begin
            done_count <= '0;
        end else begin
            done_count <= done_count + 7'(done_sum);
        end
    end

    // CFG_RSP
    assign rsp_valid = (state == C_RESPOND);

    always_comb begin
        rsp_flit = '0;
        rsp_flit[3:0] = 4'd3;
        rsp_flit[15:8] = tag;
        rsp_flit[23:16] = status;
        rsp_flit[63:32] = read_data;
    end

    // injection arm, cleared once the bank has used it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inject_mode <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if ((state == C_DECODE) && (op == OP_INJECT) && (inject[1:0] == 2'(b)) && (inject[3:2] != 2'd3)) begin
                    inject_mode[b] <= inject[3:2];
                end else if (inject_taken[b]) begin
                    inject_mode[b] <= 2'd0;
                end
            end
        end
    end

    // error counters, saturating
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            corrected_seen <= '0;
            uncorrectable_seen <= '0;
        end else begin
            corrected_seen <= err_corrected;
            uncorrectable_seen <= err_uncorrectable;
        end
    end

    assign corrected_next = 17'(corrected_count) + 17'(corrected_seen[0]) + 17'(corrected_seen[1])
                          + 17'(corrected_seen[2]) + 17'(corrected_seen[3]);
    assign uncorrectable_next = 17'(uncorrectable_count) + 17'(uncorrectable_seen[0]) + 17'(uncorrectable_seen[1])
                              + 17'(uncorrectable_seen[2]) + 17'(uncorrectable_seen[3]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            corrected_count <= '0;
            uncorrectable_count <= '0;
        end else begin
            corrected_count <= corrected_next[16] ? 16'hffff : corrected_next[15:0];
            uncorrectable_count <= uncorrectable_next[16] ? 16'hffff : uncorrectable_next[15:0];
        end
    end

endmodule
