// SEC-DED encoder
module stb_ecc_encode (
    input  wire [38:0] payload,
    output wire [45:0] word
);

// Hsiao (46,39) check rows. Data columns are the 35 weight-3 codes and four
// weight-5 codes, chosen so that every row covers 17 or 18 payload bits.
localparam [38:0] ROW0 = 39'h3000007fff;
localparam [38:0] ROW1 = 39'h7001ff801f;
localparam [38:0] ROW2 = 39'h687e0781e1;
localparam [38:0] ROW3 = 39'h6b8e388e22;
localparam [38:0] ROW4 = 39'h5db2c93244;
localparam [38:0] ROW5 = 39'h5ed5525488;
localparam [38:0] ROW6 = 39'h3f69a46910;

// Check bits
assign word[38:0] = payload;
assign word[39] = ^(payload & ROW0);
assign word[40] = ^(payload & ROW1);
assign word[41] = ^(payload & ROW2);
assign word[42] = ^(payload & ROW3);
assign word[43] = ^(payload & ROW4);
assign word[44] = ^(payload & ROW5);
assign word[45] = ^(payload & ROW6);

endmodule
