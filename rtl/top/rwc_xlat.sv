// Window translation: 256 sets of two ways, one rwc_sram_xlat per way.
//
// After reset both macros are swept to zero (256 cycles) before init_done. One
// access is granted per cycle, the configuration decoder first, then the miss
// engine, then the put engine. A lookup reads both ways at the grant, compares
// the tags in the next cycle, and presents the registered result two cycles
// after the grant with a pulse on the client's result line.
module rwc_xlat (
    input  logic        clk,
    input  logic        rst_n,
    output logic        init_done,

    // miss engine lookups
    input  logic        miss_valid,
    input  logic [23:0] miss_page,
    output logic        miss_ready,

    // put engine lookups
    input  logic        put_valid,
    input  logic [23:0] put_page,
    output logic        put_ready,

    // configuration decoder: lookup, or write of one way
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic        cfg_map,
    input  logic        cfg_way,
    input  logic [23:0] cfg_page,
    input  logic [35:0] cfg_remote,
    output logic        cfg_ready,

    // lookup result
    output logic        result_miss,
    output logic        result_put,
    output logic        result_cfg,
    output logic        result_hit,
    output logic        result_way,
    output logic [35:0] result_remote,
    output logic [1:0]  result_used
);

    logic        clearing;
    logic [7:0]  clear_index;

    logic        grant_cfg;
    logic        grant_miss;
    logic        grant_put;
    logic [23:0] page;

    logic [1:0]  sram_ce;
    logic        sram_we;
    logic [7:0]  sram_addr;
    logic [63:0] sram_wdata;
    logic [63:0] way0_rdata;
    logic [63:0] way1_rdata;

    logic        read_miss;
    logic        read_put;
    logic        read_cfg;
    logic [15:0] read_tag;

    logic        hit0;
    logic        hit1;

    // after-reset sweep
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_index <= '0;
        end else if (clearing) begin
            clear_index <= clear_index + 1'b1;
            if (clear_index == 8'hff) begin
                clearing <= 1'b0;
            end
        end
    end

    assign init_done = !clearing;

    // grant
    assign grant_cfg = !clearing && cfg_valid;
    assign grant_miss = !clearing && !cfg_valid && miss_valid;
    assign grant_put = !clearing && !cfg_valid && !miss_valid && put_valid;

    assign cfg_ready = grant_cfg;
    assign miss_ready = grant_miss;
    assign put_ready = grant_put;

    always_comb begin
        page = put_page;
        if (cfg_valid) begin
            page = cfg_page;
        end else if (miss_valid) begin
            page = miss_page;
        end
    end

    // macro access
    always_comb begin
        sram_ce = {2{grant_cfg || grant_miss || grant_put}};
        sram_we = 1'b0;
        sram_addr = page[7:0];
        sram_wdata = '0;
        if (clearing) begin
            sram_ce = 2'b11;
            sram_we = 1'b1;
            sram_addr = clear_index;
        end else if (grant_cfg && cfg_write) begin
            sram_ce = cfg_way ? 2'b10 : 2'b01;
            sram_we = 1'b1;
            if (cfg_map) begin
                sram_wdata = {1'b1, 11'b0, cfg_page[23:8], cfg_remote};
            end
        end
    end

    rwc_sram_xlat u_way0 (
        .clk(clk),
        .ce(sram_ce[0]),
        .we(sram_we),
        .addr(sram_addr),
        .wdata(sram_wdata),
        .rdata(way0_rdata)
    );

    rwc_sram_xlat u_way1 (
        .clk(clk),
        .ce(sram_ce[1]),
        .we(sram_we),
        .addr(sram_addr),
        .wdata(sram_wdata),
        .rdata(way1_rdata)
    );

    // read stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_miss <= 1'b0;
            read_put <= 1'b0;
            read_cfg <= 1'b0;
        end else begin
            read_miss <= grant_miss;
            read_put <= grant_put;
            read_cfg <= grant_cfg && !cfg_write;
        end
    end

    always_ff @(posedge clk) begin
        read_tag <= page[23:8];
    end

    // compare and result
    assign hit0 = way0_rdata[63] && (way0_rdata[51:36] == read_tag);
    assign hit1 = way1_rdata[63] && (way1_rdata[51:36] == read_tag);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_miss <= 1'b0;
            result_put <= 1'b0;
            result_cfg <= 1'b0;
        end else begin
            result_miss <= read_miss;
            result_put <= read_put;
            result_cfg <= read_cfg;
        end
    end

    always_ff @(posedge clk) begin
        result_hit <= hit0 || hit1;
        result_way <= hit1;
        result_remote <= hit1 ? way1_rdata[35:0] : way0_rdata[35:0];
        result_used <= {way1_rdata[63], way0_rdata[63]};
    end

endmodule
