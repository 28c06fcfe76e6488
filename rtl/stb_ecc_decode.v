// SEC-DED decoder
module stb_ecc_decode (
    input  wire [45:0] word,
    input  wire        correct_disable,
    output wire [38:0] payload,
    output wire        corrected,
    output wire        uncorrectable
);

// Hsiao (46,39) check rows, the same as in the encoder
localparam [38:0] ROW0 = 39'h3000007fff;
localparam [38:0] ROW1 = 39'h7001ff801f;
localparam [38:0] ROW2 = 39'h687e0781e1;
localparam [38:0] ROW3 = 39'h6b8e388e22;
localparam [38:0] ROW4 = 39'h5db2c93244;
localparam [38:0] ROW5 = 39'h5ed5525488;
localparam [38:0] ROW6 = 39'h3f69a46910;

wire [6:0] syndrome;
wire [38:0] data_flip;
wire [6:0] check_flip;
wire single_error;
wire error_seen;

// Compute syndrome
assign syndrome[0] = ^{word[39], word[38:0] & ROW0};
assign syndrome[1] = ^{word[40], word[38:0] & ROW1};
assign syndrome[2] = ^{word[41], word[38:0] & ROW2};
assign syndrome[3] = ^{word[42], word[38:0] & ROW3};
assign syndrome[4] = ^{word[43], word[38:0] & ROW4};
assign syndrome[5] = ^{word[44], word[38:0] & ROW5};
assign syndrome[6] = ^{word[45], word[38:0] & ROW6};

// Match syndrome against each column
genvar bit_index;
generate
    for (bit_index = 0; bit_index < 39; bit_index = bit_index + 1) begin : gen_data_column
        localparam [6:0] COLUMN = {ROW6[bit_index], ROW5[bit_index], ROW4[bit_index], ROW3[bit_index],
                                   ROW2[bit_index], ROW1[bit_index], ROW0[bit_index]};
        assign data_flip[bit_index] = (syndrome == COLUMN);
    end
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : gen_check_column
        assign check_flip[bit_index] = (syndrome == (7'd1 << bit_index));
    end
endgenerate

// Classify error
assign single_error = (|data_flip) | (|check_flip);
assign error_seen = |syndrome;
assign corrected = single_error & ~correct_disable;
assign uncorrectable = error_seen & (~single_error | correct_disable);

// Correct payload
assign payload = word[38:0] ^ (data_flip & {39{~correct_disable}});

endmodule
