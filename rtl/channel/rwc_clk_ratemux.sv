// Glitch-free mux between lnk_full and lnk_half, followed by the scan clock mux, with
// an ICG on each source. The lnk_full side runs the switch. It turns its own enable off,
// asks the lnk_half side through a synchronizer to turn on and waits for that enable to
// come back, so the two gated clocks are never on together. A switch that has started
// always completes, and a request that changed back meanwhile gets a second switch.
module rwc_clk_ratemux (
    input  logic lnk_full,
    input  logic lnk_half,
    input  logic lnk_rst_n,
    input  logic rate_half,
    input  logic scan_clk,
    input  logic test_mode,
    output logic lnk_clk,
    output logic stop_soon,
    output logic half_on
);

    // lnk_full side
    logic full_rst_n;
    logic want_seen;
    logic half_ack;
    logic want_half;
    logic full_pre;
    logic full_en;
    logic stopping;
    logic half_req;
    logic [11:0] reset_age;
    logic aged;
    logic settled;

    rwc_rst_sync u_full_rst (
        .clk(lnk_full),
        .arst_n(lnk_rst_n),
        .test_mode(test_mode),
        .rst_n(full_rst_n)
    );

    rwc_sync u_want_sync (
        .clk(lnk_full),
        .rst_n(1'b1),
        .d(rate_half),
        .q(want_seen)
    );

    rwc_sync u_ack_sync (
        .clk(lnk_full),
        .rst_n(1'b1),
        .d(half_on),
        .q(half_ack)
    );

    // Reset steers the mux to lnk_full, so the link domain gets edges during its reset
    assign want_half = want_seen & full_rst_n;

    // Reset drops a request to the half side that may still be in flight, so
    // lnk_full trusts a low acknowledge only 12 cycles after reset came or went.
    always_ff @(posedge lnk_full) begin
        reset_age <= {reset_age[10:0], ~full_rst_n};
    end

    assign aged = &reset_age;
    assign settled = ~|reset_age;

    // Switch sequence
    always_ff @(posedge lnk_full) begin
        if (!full_rst_n) begin
            stopping <= 1'b0;
            half_req <= 1'b0;
            full_pre <= full_pre | (aged & ~half_ack & ~half_req);
        end else begin
            if (full_pre) begin
                full_pre <= ~want_half;
            end else begin
                full_pre <= ~stopping & ~half_req & ~half_ack & ~full_en & settled;
            end

            if (full_pre & want_half) begin
                stopping <= 1'b1;
            end else if (stopping & ~full_en) begin
                stopping <= 1'b0;
            end

            if (stopping & ~full_en) begin
                half_req <= 1'b1;
            end else if (half_req & half_ack & ~want_half) begin
                half_req <= 1'b0;
            end
        end
        full_en <= full_pre;
    end

    // lnk_half side
    logic req_seen;
    logic half_pre;

    rwc_sync u_req_sync (
        .clk(lnk_half),
        .rst_n(1'b1),
        .d(half_req),
        .q(req_seen)
    );

    always_ff @(posedge lnk_half) begin
        half_pre <= req_seen;
        half_on <= half_pre;
    end

    // Warning one link cycle ahead of the last edge of either source
    assign stop_soon = (full_en & ~full_pre) | (half_on & ~half_pre);

    // Gated sources, merge and test mux
    logic full_gated;
    logic half_gated;
    logic rate_clk;

    rwc_clk_gate u_full_gate (
        .clk(lnk_full),
        .en(full_en),
        .scan_en(1'b0),
        .gclk(full_gated)
    );

    rwc_clk_gate u_half_gate (
        .clk(lnk_half),
        .en(half_on),
        .scan_en(1'b0),
        .gclk(half_gated)
    );

    rwc_clk_or u_merge (
        .a(full_gated),
        .b(half_gated),
        .y(rate_clk)
    );

    rwc_clk_mux u_test_mux (
        .clk0(rate_clk),
        .clk1(scan_clk),
        .sel(test_mode),
        .clk(lnk_clk)
    );

endmodule
