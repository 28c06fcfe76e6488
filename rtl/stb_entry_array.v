// Store entry array

module stb_entry_array #(
    parameter ENTRIES = 96
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,

    input  wire [7:0]           free_tag,
    input  wire [7:0]           visible_tag,
    input  wire [7:0]           tail_tag,

    input  wire [1:0]           alloc_valid,
    input  wire [6:0]           alloc_index0,
    input  wire [6:0]           alloc_index1,
    input  wire [8:0]           alloc_offset0,
    input  wire [8:0]           alloc_offset1,
    input  wire [11:0]          alloc_ptag0,
    input  wire [11:0]          alloc_ptag1,
    input  wire [7:0]           alloc_mask0,
    input  wire [7:0]           alloc_mask1,

    input  wire [1:0]           data_set_valid,
    input  wire [6:0]           data_set_index0,
    input  wire [6:0]           data_set_index1,

    input  wire [1:0]           page_set_valid,
    input  wire [6:0]           page_set_index0,
    input  wire [6:0]           page_set_index1,
    input  wire [9:0]           page_set_hash0,
    input  wire [9:0]           page_set_hash1,

    input  wire [1:0]           block_set_valid,
    input  wire [6:0]           block_set_index0,
    input  wire [6:0]           block_set_index1,

    input  wire [83:0]          lookup_vaddr_copy0,
    input  wire [83:0]          lookup_vaddr_copy1,
    input  wire [31:0]          lookup_mask_copy0,
    input  wire [31:0]          lookup_mask_copy1,
    input  wire [31:0]          lookup_tag_copy0,
    input  wire [31:0]          lookup_tag_copy1,

    input  wire [9:0]           check_hash0,
    input  wire [9:0]           check_hash1,
    input  wire [8:0]           check_offset0,
    input  wire [8:0]           check_offset1,
    input  wire [7:0]           check_mask0,
    input  wire [7:0]           check_mask1,
    input  wire [7:0]           check_store_tag0,
    input  wire [7:0]           check_store_tag1,
    input  wire [1:0]           check_forward_hit,
    input  wire [7:0]           check_forward_tag0,
    input  wire [7:0]           check_forward_tag1,

    output wire [ENTRIES-1:0]   entry_data_written,
    output wire [ENTRIES-1:0]   entry_page_known,
    output wire [ENTRIES-1:0]   entry_forward_block,
    output wire [ENTRIES*9-1:0] entry_offset,
    output wire [ENTRIES*8-1:0] entry_mask,

    output wire [ENTRIES-1:0]   lookup_low_select0,
    output wire [ENTRIES-1:0]   lookup_low_select1,
    output wire [ENTRIES-1:0]   lookup_high_select0,
    output wire [ENTRIES-1:0]   lookup_high_select1,
    output wire [1:0]           lookup_low_found,
    output wire [1:0]           lookup_pending,
    output wire [1:0]           lookup_none_older,
    output wire [7:0]           window_visible_tag,

    output wire [1:0]           check_conflict,
    output wire [1:0]           check_pending,
    output wire [1:0]           check_forward_outside,
    output wire [1:0]           check_forward_page_known
);

// Mark the entries below an index
function [ENTRIES-1:0] below_index;
    input [6:0] index;
    integer e;
    integer k;
    reg [7:0] high_greater;
    reg [7:0] high_equal;
    reg [15:0] low_greater;
    begin
        for (k = 0; k < 8; k = k + 1) begin
            high_greater[k] = (index[6:4] > k[2:0]);
            high_equal[k] = (index[6:4] == k[2:0]);
        end
        for (k = 0; k < 16; k = k + 1) begin
            low_greater[k] = (index[3:0] > k[3:0]);
        end
        for (e = 0; e < ENTRIES; e = e + 1) begin
            below_index[e] = high_greater[e/16] | (high_equal[e/16] & low_greater[e%16]);
        end
    end
endfunction

// Mark the entries above an index
function [ENTRIES-1:0] above_index;
    input [6:0] index;
    integer e;
    integer k;
    reg [7:0] high_less;
    reg [7:0] high_equal;
    reg [15:0] low_less;
    begin
        for (k = 0; k < 8; k = k + 1) begin
            high_less[k] = (index[6:4] < k[2:0]);
            high_equal[k] = (index[6:4] == k[2:0]);
        end
        for (k = 0; k < 16; k = k + 1) begin
            low_less[k] = (index[3:0] < k[3:0]);
        end
        for (e = 0; e < ENTRIES; e = e + 1) begin
            above_index[e] = high_less[e/16] | (high_equal[e/16] & low_less[e%16]);
        end
    end
endfunction

// Test a tag against a closed circular range
function tag_in_closed;
    input [7:0] tag;
    input [7:0] first;
    input [7:0] last;
    begin
        if (first <= last)
            tag_in_closed = (tag >= first) & (tag <= last);
        else
            tag_in_closed = (tag >= first) | (tag <= last);
    end
endfunction

// Test a tag against a half-open circular range
function tag_in_range;
    input [7:0] tag;
    input [7:0] first;
    input [7:0] limit;
    begin
        if (first <= limit)
            tag_in_range = (tag >= first) & (tag < limit);
        else
            tag_in_range = (tag >= first) | (tag < limit);
    end
endfunction

// Mark the entries of a half-open circular range
function [ENTRIES-1:0] window_between;
    input [7:0] first;
    input [7:0] limit;
    reg [ENTRIES-1:0] from_first;
    reg [ENTRIES-1:0] below_limit;
    begin
        from_first = ~below_index(first[6:0]);
        below_limit = below_index(limit[6:0]);
        if (first == limit)
            window_between = {ENTRIES{1'b0}};
        else if (limit[6:0] <= first[6:0])
            window_between = from_first | below_limit;
        else
            window_between = from_first & below_limit;
    end
endfunction

// Register the pointers and window masks
//
// The masks are computed one cycle ahead of the compare, so a request sees
// the pointers of its own input cycle. The group is clocked only when a
// pointer moves.
reg [7:0] free_snapshot;
reg [7:0] visible_snapshot;
reg [7:0] tail_snapshot;
reg [ENTRIES-1:0] lookup_high;
reg [ENTRIES-1:0] lookup_low;
reg [ENTRIES-1:0] check_window;
reg [ENTRIES-1:0] above_free;
wire [ENTRIES-1:0] lookup_window;
wire [ENTRIES-1:0] above_visible;
wire window_enable;
wire window_clk;

assign window_enable = reset | (free_tag != free_snapshot) | (visible_tag != visible_snapshot) | (tail_tag != tail_snapshot);
assign lookup_window = window_between(visible_tag, tail_tag);
assign above_visible = ~below_index(visible_tag[6:0]);

stb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
);

always @(posedge window_clk) begin
    free_snapshot <= free_tag;
    visible_snapshot <= visible_tag;
    tail_snapshot <= tail_tag;
    lookup_high <= lookup_window & above_visible;
    lookup_low <= lookup_window & ~above_visible;
    check_window <= window_between(free_tag, tail_tag);
    above_free <= ~below_index(free_tag[6:0]);
end

assign window_visible_tag = visible_snapshot;

// Hold the entry fields
wire [ENTRIES*12-1:0] entry_ptag;
wire [ENTRIES*10-1:0] entry_hash;

genvar e;
generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
        wire alloc_hit0 = alloc_valid[0] & (alloc_index0 == e);
        wire alloc_hit1 = alloc_valid[1] & (alloc_index1 == e);
        wire alloc_hit = alloc_hit0 | alloc_hit1;
        wire data_hit = (data_set_valid[0] & (data_set_index0 == e)) | (data_set_valid[1] & (data_set_index1 == e));
        wire page_hit0 = page_set_valid[0] & (page_set_index0 == e);
        wire page_hit1 = page_set_valid[1] & (page_set_index1 == e);
        wire page_hit = page_hit0 | page_hit1;
        wire block_hit = (block_set_valid[0] & (block_set_index0 == e)) | (block_set_valid[1] & (block_set_index1 == e));
        wire address_clk;
        wire page_clk;
        reg [8:0] offset;
        reg [11:0] ptag;
        reg [7:0] mask;
        reg [9:0] hash;
        reg data_written;
        reg page_known;
        reg forward_block;

        // Capture the address fields at allocation
        stb_clock_gate u_address_gate (
            .clk         (clk),
            .enable      (alloc_hit),
            .test_enable (scan_en),
            .gated_clk   (address_clk)
        );

        always @(posedge address_clk) begin
            offset <= alloc_hit1 ? alloc_offset1 : alloc_offset0;
            ptag <= alloc_hit1 ? alloc_ptag1 : alloc_ptag0;
            mask <= alloc_hit1 ? alloc_mask1 : alloc_mask0;
        end

        // Capture the page hash when the page is written
        stb_clock_gate u_page_gate (
            .clk         (clk),
            .enable      (page_hit),
            .test_enable (scan_en),
            .gated_clk   (page_clk)
        );

        always @(posedge page_clk) begin
            hash <= page_hit1 ? page_set_hash1 : page_set_hash0;
        end

        // Update the state flags, allocation first
        always @(posedge clk) begin
            if (reset | alloc_hit) begin
                data_written <= 1'b0;
                page_known <= 1'b0;
                forward_block <= 1'b0;
            end else begin
                data_written <= data_written | data_hit;
                page_known <= page_known | page_hit;
                forward_block <= forward_block | block_hit;
            end
        end

        assign entry_offset[e*9 +: 9] = offset;
        assign entry_ptag[e*12 +: 12] = ptag;
        assign entry_mask[e*8 +: 8] = mask;
        assign entry_hash[e*10 +: 10] = hash;
        assign entry_data_written[e] = data_written;
        assign entry_page_known[e] = page_known;
        assign entry_forward_block[e] = forward_block;
    end
endgenerate

// Compare the lookups and split by age
//
// The window splits at the visible index into an upper segment of older
// entries and, once it wraps, a lower segment of younger ones. A store tag a
// full turn or more ahead of the visible pointer passes the whole window,
// which also covers a tag beyond the tail without the slower pending compare.
// A store tag behind the visible pointer is dropped in the next cycle.
wire [167:0] lookup_vaddr_all;
wire [63:0] lookup_mask_all;
wire [63:0] lookup_tag_all;
wire [7:0] quarter_pass;
wire [7:0] quarter_store_low;
wire [8*ENTRIES-1:0] quarter_below_store;
wire [2*ENTRIES-1:0] low_segment;
wire [2*ENTRIES-1:0] high_segment;

assign lookup_vaddr_all = {lookup_vaddr_copy1, lookup_vaddr_copy0};
assign lookup_mask_all = {lookup_mask_copy1, lookup_mask_copy0};
assign lookup_tag_all = {lookup_tag_copy1, lookup_tag_copy0};

genvar n;
genvar q;
generate
    for (n = 0; n < 2; n = n + 1) begin : gen_lookup
        for (q = 0; q < 4; q = q + 1) begin : gen_quarter
            wire [7:0] store_tag = lookup_tag_all[n*32 + q*8 +: 8];
            wire store_low = store_tag[6:0] < visible_snapshot[6:0];

            assign quarter_pass[n*4 + q] = store_tag[7] ^ visible_snapshot[7] ^ store_low;
            assign quarter_store_low[n*4 + q] = store_low;
            assign quarter_below_store[(n*4 + q)*ENTRIES +: ENTRIES] = below_index(store_tag[6:0]);
        end

        for (e = 0; e < ENTRIES; e = e + 1) begin : gen_compare
            localparam Q = (e * 4) / ENTRIES;
            wire [20:0] vaddr = lookup_vaddr_all[n*84 + Q*21 +: 21];
            wire [7:0] load_mask = lookup_mask_all[n*32 + Q*8 +: 8];
            wire pass = quarter_pass[n*4 + Q];
            wire store_low = quarter_store_low[n*4 + Q];
            wire below_store = quarter_below_store[(n*4 + Q)*ENTRIES + e];
            wire offset_equal = entry_offset[e*9 +: 9] == vaddr[8:0];
            wire ptag_equal = entry_ptag[e*12 +: 12] == vaddr[20:9];
            wire overlap = |(entry_mask[e*8 +: 8] & load_mask);
            wire match = offset_equal & ptag_equal & overlap;
            assign low_segment[n*ENTRIES + e] = match & lookup_low[e] & (pass | (store_low & below_store));
            assign high_segment[n*ENTRIES + e] = match & lookup_high[e] & (pass | store_low | below_store);
        end

        assign lookup_pending[n] = ~tag_in_closed(lookup_tag_all[n*32 +: 8], free_snapshot, tail_snapshot);
        assign lookup_none_older[n] = tag_in_closed(lookup_tag_all[n*32 +: 8], free_snapshot, visible_snapshot);
    end
endgenerate

// Select the youngest older match
stb_age_select #(
    .ENTRIES (ENTRIES)
) u_select0 (
    .low_segment  (low_segment[0 +: ENTRIES]),
    .high_segment (high_segment[0 +: ENTRIES]),
    .low_select   (lookup_low_select0),
    .high_select  (lookup_high_select0),
    .low_found    (lookup_low_found[0])
);

stb_age_select #(
    .ENTRIES (ENTRIES)
) u_select1 (
    .low_segment  (low_segment[ENTRIES +: ENTRIES]),
    .high_segment (high_segment[ENTRIES +: ENTRIES]),
    .low_select   (lookup_low_select1),
    .high_select  (lookup_high_select1),
    .low_found    (lookup_low_found[1])
);

// Compare the checks and reduce
//
// A hit looks for conflicts between its forwarding store and its store tag,
// and a load that did not hit looks from the free pointer up.
wire [19:0] check_hash_all;
wire [17:0] check_offset_all;
wire [15:0] check_mask_all;
wire [15:0] check_store_tag_all;
wire [15:0] check_forward_tag_all;

assign check_hash_all = {check_hash1, check_hash0};
assign check_offset_all = {check_offset1, check_offset0};
assign check_mask_all = {check_mask1, check_mask0};
assign check_store_tag_all = {check_store_tag1, check_store_tag0};
assign check_forward_tag_all = {check_forward_tag1, check_forward_tag0};

generate
    for (n = 0; n < 2; n = n + 1) begin : gen_check
        wire [9:0] hash = check_hash_all[n*10 +: 10];
        wire [8:0] offset = check_offset_all[n*9 +: 9];
        wire [7:0] load_mask = check_mask_all[n*8 +: 8];
        wire [7:0] store_tag = check_store_tag_all[n*8 +: 8];
        wire [7:0] forward_tag = check_forward_tag_all[n*8 +: 8];
        wire hit = check_forward_hit[n];
        wire [ENTRIES-1:0] below_store = below_index(store_tag[6:0]);
        wire [ENTRIES-1:0] above_forward = above_index(forward_tag[6:0]);
        wire wrap_hit = store_tag[6:0] <= forward_tag[6:0];
        wire wrap_miss = (store_tag[6:0] <= free_snapshot[6:0]) & (store_tag != free_snapshot);
        wire wrapped = hit ? wrap_hit : wrap_miss;
        wire [ENTRIES-1:0] lower = hit ? above_forward : above_free;
        wire [ENTRIES-1:0] range = wrapped ? (lower | below_store) : (lower & below_store);
        wire [ENTRIES-1:0] conflict;

        for (e = 0; e < ENTRIES; e = e + 1) begin : gen_compare
            wire offset_equal = entry_offset[e*9 +: 9] == offset;
            wire hash_equal = entry_hash[e*10 +: 10] == hash;
            wire overlap = |(entry_mask[e*8 +: 8] & load_mask);
            wire page_match = hash_equal | ~entry_page_known[e];
            assign conflict[e] = offset_equal & overlap & page_match & check_window[e] & range[e];
        end

        wire forward_known = (forward_tag[6:0] < ENTRIES) ? entry_page_known[forward_tag[6:0]] : 1'b0;
        wire forward_inside = tag_in_range(forward_tag, free_snapshot, tail_snapshot) & tag_in_range(forward_tag, free_snapshot, store_tag);

        assign check_conflict[n] = |conflict;
        assign check_pending[n] = ~tag_in_closed(store_tag, free_snapshot, tail_snapshot);
        assign check_forward_outside[n] = ~forward_inside;
        assign check_forward_page_known[n] = forward_known;
    end
endgenerate

endmodule
