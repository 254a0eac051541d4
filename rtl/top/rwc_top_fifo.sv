// Small FIFO with clock-gated entries, for slots that credits already guard
module rwc_top_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

    localparam int PTR = $clog2(DEPTH);

    logic [PTR-1:0]   write_ptr;
    logic [PTR-1:0]   read_ptr;
    logic [PTR:0]     count;
    logic [DEPTH-1:0] entry_clk;
    logic [WIDTH-1:0] entry [DEPTH];

    // storage
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        rwc_clk_gate u_gate (
            .clk(clk),
            .en(push && (write_ptr == PTR'(k))),
            .scan_en(scan_en),
            .gclk(entry_clk[k])
        );

        logic [WIDTH-1:0] data;

        always_ff @(posedge entry_clk[k]) begin
            data <= push_data;
        end

        assign entry[k] = data;
    end

    // pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
            count <= count + (PTR+1)'(push) - (PTR+1)'(pop);
        end
    end

    assign head_valid = (count != '0);
    assign head_data = entry[read_ptr];

endmodule
