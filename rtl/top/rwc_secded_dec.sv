// Extended Hamming (32,26) correction of one snoop-filter entry
module rwc_secded_dec (
    input  logic [31:0] word,
    output logic [25:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    localparam logic [25:0] COVER0 = 26'h2aaad5b;
    localparam logic [25:0] COVER1 = 26'h333366d;
    localparam logic [25:0] COVER2 = 26'h3c3c78e;
    localparam logic [25:0] COVER3 = 26'h3fc07f0;
    localparam logic [25:0] COVER4 = 26'h3fff800;

    // Hamming position of each data bit, data bit 0 in the low field
    localparam logic [129:0] POSITION = {
        5'd31, 5'd30, 5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23,
        5'd22, 5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13,
        5'd12, 5'd11, 5'd10, 5'd9, 5'd7, 5'd6, 5'd5, 5'd3
    };

    logic [25:0] raw;
    logic [5:0]  check;
    logic [4:0]  syndrome;
    logic        parity;
    logic [25:0] flip;

    assign raw = word[25:0];
    assign check = word[31:26];

    // Syndrome and overall parity
    assign syndrome[0] = check[0] ^ (^(raw & COVER0));
    assign syndrome[1] = check[1] ^ (^(raw & COVER1));
    assign syndrome[2] = check[2] ^ (^(raw & COVER2));
    assign syndrome[3] = check[3] ^ (^(raw & COVER3));
    assign syndrome[4] = check[4] ^ (^(raw & COVER4));
    assign parity = ^word;

    // A parity error with a syndrome names the one flipped position; a
    // syndrome with even parity is a double error.
    for (genvar k = 0; k < 26; k++) begin : g_flip
        assign flip[k] = parity && (syndrome == POSITION[5*k +: 5]);
    end

    assign data = raw ^ flip;
    assign corrected = parity;
    assign uncorrectable = !parity && (syndrome != 5'd0);

endmodule
