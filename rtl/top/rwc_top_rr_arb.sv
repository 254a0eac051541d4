// Round-robin arbiter with a one-hot grant
module rwc_top_rr_arb #(
    parameter int N = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [N-1:0] request,
    input  logic         advance,
    output logic [N-1:0] grant
);

    logic [N-1:0] last;
    logic [N-1:0] after_last;
    logic [N-1:0] upper;
    logic [N-1:0] upper_first;
    logic [N-1:0] any_first;

    // positions after the last winner
    always_comb begin
        logic seen;
        seen = 1'b0;
        for (int i = 0; i < N; i++) begin
            after_last[i] = seen;
            seen = seen | last[i];
        end
    end

    assign upper = request & after_last;
    assign upper_first = upper & (~upper + 1'b1);
    assign any_first = request & (~request + 1'b1);
    assign grant = (|upper) ? upper_first : any_first;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last <= {1'b1, {(N-1){1'b0}}};
        end else if (advance && (|request)) begin
            last <= grant;
        end
    end

endmodule
