// One side of the FIFO reset handshake between the link and fab domains.
// A side in reset holds its pointers and raises req. The peer holds too, clears its
// own pointers and answers with ack, and only then does this side clear. req stays up
// two cycles after the clear, so the peer sees settled pointers before it lets go.
module rwc_fifo_reset (
    input  logic clk,
    input  logic local_rst,
    input  logic peer_req,
    input  logic peer_ack,
    output logic req,
    output logic ack,
    output logic clear,
    output logic hold
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT_ACK,
        CLEARED,
        RELEASE
    } phase_t;

    logic req_seen;
    logic ack_seen;
    phase_t phase;
    logic own_clear;
    logic [1:0] clear_age;

    rwc_sync u_req_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(peer_req),
        .q(req_seen)
    );

    rwc_sync u_ack_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(peer_ack),
        .q(ack_seen)
    );

    assign own_clear = (phase == CLEARED);

    // A request from the peer clears this side as well, so a request of our own
    // that is still open can be dropped.
    always_ff @(posedge clk) begin
        if (local_rst) begin
            req <= 1'b1;
            if (ack_seen) begin
                phase <= CLEARED;
            end else begin
                phase <= WAIT_ACK;
            end
        end else if (req_seen) begin
            req <= 1'b0;
            phase <= IDLE;
        end else begin
            case (phase)
                WAIT_ACK: begin
                    if (ack_seen) begin
                        phase <= CLEARED;
                    end
                end
                CLEARED: begin
                    if (clear_age[1]) begin
                        req <= 1'b0;
                        phase <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!ack_seen) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    req <= 1'b0;
                end
            endcase
        end
        ack <= req_seen;
        clear_age <= {clear_age[0], own_clear};
    end

    assign clear = own_clear | req_seen;
    assign hold = local_rst | req_seen | ack | (phase != IDLE);

endmodule
