// Asynchronous FIFO with Gray pointers through rwc_sync and clock-gated storage.
// The read port is the storage mux, so the reader registers it where it uses it.
// Pointers are cleared only by the reset handshake, never by a domain reset.
module rwc_async_fifo #(
    parameter int WIDTH = 256,
    parameter int DEPTH = 8,
    localparam int AW = $clog2(DEPTH)
) (
    input  logic             scan_en,

    input  logic             wclk,
    input  logic             wclear,
    input  logic             wpush,
    input  logic [WIDTH-1:0] wdata,
    output logic             wfull,
    output logic [AW:0]      wptr,
    output logic [AW:0]      wrptr,
    output logic [AW:0]      wfreed,

    input  logic             rclk,
    input  logic             rclear,
    input  logic             rpop,
    output logic             rempty,
    output logic [WIDTH-1:0] rdata
);

    logic [AW:0] wgray;
    logic [AW:0] wbin_next;
    logic [AW:0] rgray_seen;
    logic [AW:0] rptr_last;
    logic [AW:0] rbin;
    logic [AW:0] rgray;
    logic [AW:0] rbin_next;
    logic [AW:0] wgray_seen;

    rwc_sync #(
        .WIDTH(AW + 1)
    ) u_rptr_sync (
        .clk(wclk),
        .rst_n(1'b1),
        .d(rgray),
        .q(rgray_seen)
    );

    rwc_sync #(
        .WIDTH(AW + 1)
    ) u_wptr_sync (
        .clk(rclk),
        .rst_n(1'b1),
        .d(wgray),
        .q(wgray_seen)
    );

    // Write pointer
    assign wbin_next = wptr + 1'b1;

    always_ff @(posedge wclk) begin
        if (wclear) begin
            wptr <= '0;
            wgray <= '0;
        end else if (wpush) begin
            wptr <= wbin_next;
            wgray <= wbin_next ^ (wbin_next >> 1);
        end
    end

    assign wfull = (wgray == {~rgray_seen[AW:AW-1], rgray_seen[AW-2:0]});

    // Read pointer as seen by the writer
    always_comb begin
        wrptr[AW] = rgray_seen[AW];
        for (int i = AW - 1; i >= 0; i--) begin
            wrptr[i] = wrptr[i+1] ^ rgray_seen[i];
        end
    end

    always_ff @(posedge wclk) begin
        if (wclear) begin
            rptr_last <= '0;
        end else begin
            rptr_last <= wrptr;
        end
    end

    assign wfreed = wrptr - rptr_last;

    // Storage, one clock gate per entry
    logic [DEPTH-1:0][WIDTH-1:0] words;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic write;
        logic gclk;
        logic [WIDTH-1:0] word;

        assign write = wpush & ~wclear & (wptr[AW-1:0] == AW'(i));

        rwc_clk_gate u_gate (
            .clk(wclk),
            .en(write),
            .scan_en(scan_en),
            .gclk(gclk)
        );

        always_ff @(posedge gclk) begin
            word <= wdata;
        end

        assign words[i] = word;
    end

    // Read pointer, with a one-hot copy that drives the read mux
    logic [DEPTH-1:0] rsel;

    assign rbin_next = rbin + 1'b1;

    always_ff @(posedge rclk) begin
        if (rclear) begin
            rbin <= '0;
            rgray <= '0;
            rsel <= DEPTH'(1);
        end else if (rpop) begin
            rbin <= rbin_next;
            rgray <= rbin_next ^ (rbin_next >> 1);
            rsel <= {rsel[DEPTH-2:0], rsel[DEPTH-1]};
        end
    end

    assign rempty = (rgray == wgray_seen);

    always_comb begin
        rdata = '0;
        for (int i = 0; i < DEPTH; i++) begin
            rdata = rdata | (words[i] & {WIDTH{rsel[i]}});
        end
    end

endmodule
