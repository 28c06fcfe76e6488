// Youngest older entry select

module stb_age_select #(
    parameter ENTRIES = 96
) (
    input  wire [ENTRIES-1:0] low_segment,
    input  wire [ENTRIES-1:0] high_segment,
    output wire [ENTRIES-1:0] low_select,
    output wire [ENTRIES-1:0] high_select,
    output wire               low_found
);

localparam GROUP = 8;
localparam GROUPS = (ENTRIES + GROUP - 1) / GROUP;
localparam SPAN = 16;
localparam WIDTH = GROUPS * GROUP;

wire [WIDTH-1:0] low_padded;
wire [WIDTH-1:0] high_padded;
wire [WIDTH-1:0] low_last;
wire [WIDTH-1:0] high_last;
wire [SPAN-1:0] low_group_any;
wire [SPAN-1:0] high_group_any;
wire [SPAN-1:0] low_suffix [0:4];
wire [SPAN-1:0] high_suffix [0:4];

// Pad to whole groups
assign low_padded = {{(WIDTH - ENTRIES){1'b0}}, low_segment};
assign high_padded = {{(WIDTH - ENTRIES){1'b0}}, high_segment};

// Reduce each group of eight
genvar g;
genvar i;
genvar level;
generate
    for (g = 0; g < SPAN; g = g + 1) begin : gen_group_any
        if (g < GROUPS) begin : gen_used
            assign low_group_any[g] = |low_padded[g*GROUP +: GROUP];
            assign high_group_any[g] = |high_padded[g*GROUP +: GROUP];
        end else begin : gen_unused
            assign low_group_any[g] = 1'b0;
            assign high_group_any[g] = 1'b0;
        end
    end
endgenerate

// Flag a set bit in any higher group
//
// The suffix OR is written as a log-depth tree on purpose. A shared linear
// chain is smaller, and synthesis prefers it unless the structure is given.
assign low_suffix[0] = {1'b0, low_group_any[SPAN-1:1]};
assign high_suffix[0] = {1'b0, high_group_any[SPAN-1:1]};

generate
    for (level = 1; level <= 4; level = level + 1) begin : gen_level
        for (g = 0; g < SPAN; g = g + 1) begin : gen_node
            if (g + (1 << (level - 1)) < SPAN) begin : gen_pair
                assign low_suffix[level][g] = low_suffix[level-1][g] | low_suffix[level-1][g + (1 << (level - 1))];
                assign high_suffix[level][g] = high_suffix[level-1][g] | high_suffix[level-1][g + (1 << (level - 1))];
            end else begin : gen_pass
                assign low_suffix[level][g] = low_suffix[level-1][g];
                assign high_suffix[level][g] = high_suffix[level-1][g];
            end
        end
    end
endgenerate

// Keep the highest set bit of each group when no higher group has one
generate
    for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
        wire [GROUP-1:0] low_bits = low_padded[g*GROUP +: GROUP];
        wire [GROUP-1:0] high_bits = high_padded[g*GROUP +: GROUP];
        wire [GROUP-1:0] low_above;
        wire [GROUP-1:0] high_above;

        assign low_above[7] = 1'b0;
        assign low_above[6] = low_bits[7];
        assign low_above[5] = low_bits[7] | low_bits[6];
        assign low_above[4] = (low_bits[7] | low_bits[6]) | low_bits[5];
        assign low_above[3] = (low_bits[7] | low_bits[6]) | (low_bits[5] | low_bits[4]);
        assign low_above[2] = (low_bits[7] | low_bits[6]) | (low_bits[5] | low_bits[4]) | low_bits[3];
        assign low_above[1] = (low_bits[7] | low_bits[6]) | (low_bits[5] | low_bits[4]) | (low_bits[3] | low_bits[2]);
        assign low_above[0] = (low_bits[7] | low_bits[6]) | (low_bits[5] | low_bits[4]) | (low_bits[3] | low_bits[2]) | low_bits[1];
        assign high_above[7] = 1'b0;
        assign high_above[6] = high_bits[7];
        assign high_above[5] = high_bits[7] | high_bits[6];
        assign high_above[4] = (high_bits[7] | high_bits[6]) | high_bits[5];
        assign high_above[3] = (high_bits[7] | high_bits[6]) | (high_bits[5] | high_bits[4]);
        assign high_above[2] = (high_bits[7] | high_bits[6]) | (high_bits[5] | high_bits[4]) | high_bits[3];
        assign high_above[1] = (high_bits[7] | high_bits[6]) | (high_bits[5] | high_bits[4]) | (high_bits[3] | high_bits[2]);
        assign high_above[0] = (high_bits[7] | high_bits[6]) | (high_bits[5] | high_bits[4]) | (high_bits[3] | high_bits[2]) | high_bits[1];

        for (i = 0; i < GROUP; i = i + 1) begin : gen_bit
            assign low_last[g*GROUP+i] = low_bits[i] & ~low_above[i] & ~low_suffix[4][g];
            assign high_last[g*GROUP+i] = high_bits[i] & ~high_above[i] & ~high_suffix[4][g];
        end
    end
endgenerate

// Leave the choice between the segments to the next cycle
//
// The low segment holds the younger entries and wins when it has a match.
// Both results are registered and merged after their reductions, because the
// flag would otherwise fan out to every bit at the end of the select.
assign low_select = low_last[ENTRIES-1:0];
assign high_select = high_last[ENTRIES-1:0];
assign low_found = low_suffix[4][0] | low_group_any[0];

endmodule
