// Put engine: one WRITE at a time from the partitions to the router.
//
// A partition is granted round-robin and its four 16-byte beats are collected
// into the line buffer. The line is translated, then PUT and its two data flits
// leave back to back with tag {1, chan, id}. The bank of each outstanding put is
// kept by {chan, id}, so PUT_ACK can be steered to it. An unmapped page sends no
// PUT and is acknowledged at once with ack_error.
module rwc_miss_put (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // write data from the partitions
    input  logic [3:0]        wd_valid,
    output logic [3:0]        wd_ready,
    input  logic [3:0][1:0]   wd_beat,
    input  logic [3:0][127:0] wd_data,
    input  logic [3:0][4:0]   wd_id,
    input  logic [3:0][29:0]  wd_line,
    output logic [3:0]        wd_pull,
    output logic [3:0][4:0]   wd_pull_id,

    // WRITEs in the order their banks took them
    input  logic [3:0]        order_valid,
    input  logic [3:0][1:0]   order_chan,
    input  logic [3:0][4:0]   order_id,

    // translation
    output logic              xlat_valid,
    output logic [23:0]       xlat_page,
    input  logic              xlat_ready,
    input  logic              xlat_result,
    input  logic              xlat_hit,
    input  logic [35:0]       xlat_remote,

    // PUT_ACK from the router
    input  logic              put_ack_valid,
    input  logic [7:0]        put_ack_tag,
    output logic              put_ack_pop,

    // router transmit
    output logic              put_valid,
    input  logic              put_ready,
    output logic [255:0]      put_flit,

    // write acknowledgements to the banks
    output logic [3:0]        ack_valid,
    output logic [1:0]        ack_chan,
    output logic [4:0]        ack_id,
    output logic              ack_error
);

    typedef enum logic [2:0] {
        P_IDLE,
        P_TAKE,
        P_LOOKUP,
        P_WAIT,
        P_REFUSE,
        P_HEADER,
        P_FIRST,
        P_SECOND
    } put_state_t;

    put_state_t      state;
    logic [3:0]      source;
    logic [3:0]      source_grant;
    logic [1:0]      beats;
    logic            beat_taken;
    logic [1:0]      beat_index;
    logic [127:0]    beat_data;
    logic [4:0]      beat_id;
    logic [29:0]     beat_line;

    logic [3:0]      buffer_clk;
    logic [127:0]    buffer [4];

    logic [1:0]      chan;
    logic [4:0]      id;
    logic [29:0]     line;
    logic [35:0]     remote;

    logic [1:0]      put_bank [128];
    logic            ack_take;
    logic [1:0]      ack_bank;

    // WRITEs waiting for their PUT, in bank order
    logic [6:0] order_q [4][16];
    logic [3:0] order_wr [4];
    logic [3:0] order_rd [4];
    logic [4:0] order_count [4];
    logic [3:0] order_ready;
    logic [3:0] bank_grant;
    logic [3:0] order_pop;
    logic [6:0] head;

    for (genvar b = 0; b < 4; b++) begin : g_order
        assign order_ready[b] = order_count[b] != 5'd0;
        assign order_pop[b] = (state == P_IDLE) && bank_grant[b] && order_ready[b];
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                order_wr[b] <= '0;
                order_rd[b] <= '0;
                order_count[b] <= '0;
            end else begin
                order_wr[b] <= order_wr[b] + 4'(order_valid[b]);
                order_rd[b] <= order_rd[b] + 4'(order_pop[b]);
                order_count[b] <= order_count[b] + 5'(order_valid[b]) - 5'(order_pop[b]);
            end
            if (order_valid[b]) begin
                order_q[b][order_wr[b]] <= {order_chan[b], order_id[b]};
            end
        end
    end

    rwc_top_rr_arb #(
        .N(4)
    ) u_source_arb (
        .clk(clk),
        .rst_n(rst_n),
        .request(order_ready),
        .advance(state == P_IDLE),
        .grant(bank_grant)
    );

    always_comb begin
        head = '0;
        for (int b = 0; b < 4; b++) begin
            if (bank_grant[b]) begin
                head = order_q[b][order_rd[b]];
            end
        end
    end

    assign source_grant = (|order_pop) ? (4'b0001 << head[6:5]) : 4'b0000;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wd_pull <= '0;
        end else begin
            wd_pull <= source_grant;
        end
        for (int c = 0; c < 4; c++) begin
            wd_pull_id[c] <= head[4:0];
        end
    end

    assign wd_ready = (state == P_TAKE) ? source : 4'b0;
    assign beat_taken = |(wd_valid & wd_ready);

    // granted partition's beat
    always_comb begin
        beat_index = '0;
        beat_data = '0;
        beat_id = '0;
        beat_line = '0;
        for (int c = 0; c < 4; c++) begin
            if (source[c]) begin
                beat_index = beat_index | wd_beat[c];
                beat_data = beat_data | wd_data[c];
                beat_id = beat_id | wd_id[c];
                beat_line = beat_line | wd_line[c];
            end
        end
    end

    // sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= P_IDLE;
            source <= '0;
            beats <= '0;
        end else begin
            case (state)
                P_IDLE: begin
                    if (|order_pop) begin
                        state <= P_TAKE;
                        source <= source_grant;
                        beats <= '0;
                    end
                end
                P_TAKE: begin
                    if (beat_taken) begin
                        beats <= beats + 1'b1;
                        if (beats == 2'd3) begin
                            state <= P_LOOKUP;
                        end
                    end
                end
                P_LOOKUP: begin
                    if (xlat_ready) begin
                        state <= P_WAIT;
                    end
                end
                P_WAIT: begin
                    if (xlat_result && xlat_hit) begin
                        state <= P_HEADER;
                    end else if (xlat_result) begin
                        state <= P_REFUSE;
                    end
                end
                P_REFUSE: begin
                    state <= P_IDLE;
                end
                P_HEADER: begin
                    if (put_ready) begin
                        state <= P_FIRST;
                    end
                end
                P_FIRST: begin
                    if (put_ready) begin
                        state <= P_SECOND;
                    end
                end
                P_SECOND: begin
                    if (put_ready) begin
                        state <= P_IDLE;
                    end
                end
                default: begin
                    state <= P_IDLE;
                end
            endcase
        end
    end

    // line buffer
    for (genvar k = 0; k < 4; k++) begin : g_beat
        rwc_clk_gate u_gate (
            .clk(clk),
            .en(beat_taken && (beat_index == 2'(k))),
            .scan_en(scan_en),
            .gclk(buffer_clk[k])
        );

        logic [127:0] data;

        always_ff @(posedge buffer_clk[k]) begin
            data <= beat_data;
        end

        assign buffer[k] = data;
    end

    always_ff @(posedge clk) begin
        if (beat_taken) begin
            id <= beat_id;
            line <= beat_line;
        end
        if (state == P_IDLE) begin
            for (int c = 0; c < 4; c++) begin
                if (source_grant[c]) begin
                    chan <= 2'(c);
                end
            end
        end
        if ((state == P_WAIT) && xlat_result) begin
            remote <= xlat_remote;
        end
    end

    // translation request
    assign xlat_valid = (state == P_LOOKUP);
    assign xlat_page = line[29:6];

    // PUT and its data
    always_comb begin
        put_flit = '0;
        case (state)
            P_FIRST: begin
                put_flit = {buffer[1], buffer[0]};
            end
            P_SECOND: begin
                put_flit = {buffer[3], buffer[2]};
            end
            default: begin
                put_flit[3:0] = 4'd2;
                put_flit[15:8] = {1'b1, chan, id};
                put_flit[111:64] = {remote, line[5:0], 6'b0};
            end
        endcase
    end

    assign put_valid = (state == P_HEADER) || (state == P_FIRST) || (state == P_SECOND);

    // bank of each outstanding put
    always_ff @(posedge clk) begin
        if ((state == P_HEADER) && put_ready) begin
            put_bank[{chan, id}] <= line[1:0];
        end
    end

    // acknowledgements: a refusal goes first and PUT_ACK waits one cycle
    assign ack_take = put_ack_valid && (state != P_REFUSE);
    assign put_ack_pop = ack_take;
    assign ack_bank = put_bank[put_ack_tag[6:0]];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_valid <= '0;
        end else if (state == P_REFUSE) begin
            ack_valid <= 4'b0001 << line[1:0];
        end else if (ack_take && put_ack_tag[7]) begin
            ack_valid <= 4'b0001 << ack_bank;
        end else begin
            ack_valid <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (state == P_REFUSE) begin
            ack_chan <= chan;
            ack_id <= id;
            ack_error <= 1'b1;
        end else begin
            ack_chan <= put_ack_tag[6:5];
            ack_id <= put_ack_tag[4:0];
            ack_error <= 1'b0;
        end
    end

endmodule
