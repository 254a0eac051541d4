// Extended Hamming (32,26) check bits for one snoop-filter entry
module rwc_secded_enc (
    input  logic [25:0] data,
    output logic [5:0]  check
);

    // Data bit k sits at the k-th Hamming position that is not a power of
    // two (3, 5, 6, 7, 9 to 15, 17 to 31). Check bit i covers every position
    // with bit i set, and check bit 5 makes the whole word even. Folding the
    // other check bits into bit 5 leaves the data bits of even-weight positions.
    localparam logic [25:0] COVER0 = 26'h2aaad5b;
    localparam logic [25:0] COVER1 = 26'h333366d;
    localparam logic [25:0] COVER2 = 26'h3c3c78e;
    localparam logic [25:0] COVER3 = 26'h3fc07f0;
    localparam logic [25:0] COVER4 = 26'h3fff800;
    localparam logic [25:0] COVER5 = 26'h1a65cb7;

    assign check[0] = ^(data & COVER0);
    assign check[1] = ^(data & COVER1);
    assign check[2] = ^(data & COVER2);
    assign check[3] = ^(data & COVER3);
    assign check[4] = ^(data & COVER4);
    assign check[5] = ^(data & COVER5);

endmodule
