// Load check pipes

module stb_check_pipe #(
    parameter ENTRIES = 96,
    parameter BANKS = (ENTRIES > 96) ? 4 : 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire                 core_ready,

    input  wire                 lpa0_valid,
    input  wire [43:0]          lpa0_ppn,
    input  wire [11:3]          lpa0_vaddr,
    input  wire [7:0]           lpa0_mask,
    input  wire [7:0]           lpa0_store_tag,
    input  wire                 lpa0_fwd_hit,
    input  wire [7:0]           lpa0_fwd_entry,
    input  wire [6:0]           lpa0_load_id,
    output wire                 lpa0_done,
    output wire                 lpa0_squash,
    output wire [6:0]           lpa0_done_load_id,

    input  wire                 lpa1_valid,
    input  wire [43:0]          lpa1_ppn,
    input  wire [11:3]          lpa1_vaddr,
    input  wire [7:0]           lpa1_mask,
    input  wire [7:0]           lpa1_store_tag,
    input  wire                 lpa1_fwd_hit,
    input  wire [7:0]           lpa1_fwd_entry,
    input  wire [6:0]           lpa1_load_id,
    output wire                 lpa1_done,
    output wire                 lpa1_squash,
    output wire [6:0]           lpa1_done_load_id,

    output wire [9:0]           check_hash0,
    output wire [9:0]           check_hash1,
    output wire [8:0]           check_offset0,
    output wire [8:0]           check_offset1,
    output wire [7:0]           check_mask0,
    output wire [7:0]           check_mask1,
    output wire [7:0]           check_store_tag0,
    output wire [7:0]           check_store_tag1,
    output wire [1:0]           check_forward_hit,
    output wire [7:0]           check_forward_tag0,
    output wire [7:0]           check_forward_tag1,

    input  wire [1:0]           check_conflict,
    input  wire [1:0]           check_pending,
    input  wire [1:0]           check_forward_outside,
    input  wire [1:0]           check_forward_page_known,

    output wire [BANKS-1:0]     page_read_enable,
    output wire [BANKS*5-1:0]   page_read_row,
    input  wire [BANKS*46-1:0]  page_read_data,

    input  wire                 drain_page_req,
    input  wire                 drain_page_urgent,
    input  wire [6:0]           drain_page_index,
    output wire                 drain_page_grant,

    output wire [1:0]           check_parity_error
);

// Find the bank of an entry
function [1:0] bank_of;
    input [6:0] index;
    integer e;
    integer bank;
    begin
        bank_of = 2'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            bank = e % BANKS;
            if (index == e[6:0])
                bank_of = bank[1:0];
        end
    end
endfunction

// Find the row of an entry
function [4:0] row_of;
    input [6:0] index;
    integer e;
    integer row;
    begin
        row_of = 5'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            row = e / BANKS;
            if (index == e[6:0])
                row_of = row[4:0];
        end
    end
endfunction

// Gather both pipes
wire [1:0] lpa_valid;
wire [87:0] lpa_ppn;
wire [17:0] lpa_offset;
wire [15:0] lpa_mask;
wire [15:0] lpa_store_tag;
wire [1:0] lpa_hit;
wire [15:0] lpa_forward_tag;
wire [13:0] lpa_load_id;

assign lpa_valid = {lpa1_valid, lpa0_valid};
assign lpa_ppn = {lpa1_ppn, lpa0_ppn};
assign lpa_offset = {lpa1_vaddr, lpa0_vaddr};
assign lpa_mask = {lpa1_mask, lpa0_mask};
assign lpa_store_tag = {lpa1_store_tag, lpa0_store_tag};
assign lpa_hit = {lpa1_fwd_hit, lpa0_fwd_hit};
assign lpa_forward_tag = {lpa1_fwd_entry, lpa0_fwd_entry};
assign lpa_load_id = {lpa1_load_id, lpa0_load_id};

// Collect the read requests
wire [1:0] new_request;
wire [3:0] new_bank;
wire [9:0] new_row;
wire [1:0] wait_request;
wire [3:0] wait_bank;
wire [9:0] wait_row;
wire [1:0] drain_bank;
wire [4:0] drain_row;
wire [BANKS*5-1:0] grant_row;

assign drain_bank = bank_of(drain_page_index);
assign drain_row = row_of(drain_page_index);

// Arbitrate each bank's page read port
//
// The drain goes first while its read-ahead queue runs low, so that loads
// polling one store cannot hold off that store's drain.
genvar b;
generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_port
        wire drain_here = drain_page_req & (drain_bank == b);
        wire urgent_here = drain_here & drain_page_urgent;
        wire wait0_here = wait_request[0] & (wait_bank[1:0] == b);
        wire wait1_here = wait_request[1] & (wait_bank[3:2] == b);
        wire new0_here = new_request[0] & (new_bank[1:0] == b);
        wire new1_here = new_request[1] & (new_bank[3:2] == b);

        assign page_read_enable[b] = drain_here | wait0_here | wait1_here | new0_here | new1_here;
        assign grant_row[b*5 +: 5] = urgent_here ? drain_row :
                                     wait0_here ? wait_row[4:0] :
                                     wait1_here ? wait_row[9:5] :
                                     new0_here ? new_row[4:0] :
                                     new1_here ? new_row[9:5] :
                                     drain_row;
    end
endgenerate

assign page_read_row = grant_row;
assign drain_page_grant = drain_page_req & page_read_enable[drain_bank] & (grant_row[drain_bank*5 +: 5] == drain_row);

// Run both check pipes
wire [19:0] hash_all;
wire [17:0] check_offset_all;
wire [15:0] check_mask_all;
wire [15:0] check_store_tag_all;
wire [15:0] check_forward_tag_all;
wire [1:0] response_done;
wire [1:0] response_squash;
wire [13:0] response_load_id;
wire [1:0] parity_event;

// Copy the port ready one cycle later, to qualify the input registers
reg ready_delayed;

always @(posedge clk) begin
    if (reset)
        ready_delayed <= 1'b0;
    else
        ready_delayed <= core_ready;
end

genvar n;
generate
    for (n = 0; n < 2; n = n + 1) begin : gen_pipe

        // Register the request in cycle 0
        reg s0_request;
        reg [43:0] s0_ppn;
        reg [8:0] s0_offset;
        reg [7:0] s0_mask;
        reg [7:0] s0_store_tag;
        reg s0_hit;
        reg [7:0] s0_forward_tag;
        reg [6:0] s0_load_id;
        wire stage0_clk;

        always @(posedge clk) begin
            s0_request <= lpa_valid[n] & ~reset;
        end

        // Take the request only if its ready was high at the ports
        wire s0_valid = s0_request & ready_delayed;

        stb_clock_gate u_stage0_gate (
            .clk         (clk),
            .enable      (lpa_valid[n]),
            .test_enable (scan_en),
            .gated_clk   (stage0_clk)
        );

        always @(posedge stage0_clk) begin
            s0_ppn <= lpa_ppn[n*44 +: 44];
            s0_offset <= lpa_offset[n*9 +: 9];
            s0_mask <= lpa_mask[n*8 +: 8];
            s0_store_tag <= lpa_store_tag[n*8 +: 8];
            s0_hit <= lpa_hit[n];
            s0_forward_tag <= lpa_forward_tag[n*8 +: 8];
            s0_load_id <= lpa_load_id[n*7 +: 7];
        end

        // Hash the page and request the first slot in cycle 1
        assign hash_all[n*10 +: 10] = s0_ppn[9:0] ^ s0_ppn[19:10] ^ s0_ppn[29:20] ^ s0_ppn[39:30] ^ {6'd0, s0_ppn[43:40]};

        wire want = s0_valid & s0_hit & check_forward_page_known[n];
        wire unsafe = check_pending[n] | check_conflict[n] | (s0_hit & (~check_forward_page_known[n] | check_forward_outside[n]));
        wire [1:0] forward_bank = bank_of(s0_forward_tag[6:0]);
        wire [4:0] forward_row = row_of(s0_forward_tag[6:0]);
        wire served_first = want & page_read_enable[forward_bank] & (grant_row[forward_bank*5 +: 5] == forward_row);

        assign new_request[n] = want;
        assign new_bank[n*2 +: 2] = forward_bank;
        assign new_row[n*5 +: 5] = forward_row;

        reg s1_valid;
        reg s1_waiting;
        reg s1_unsafe;
        reg s1_want;
        reg s1_served;
        reg [1:0] s1_bank;
        reg [4:0] s1_row;
        reg [43:0] s1_ppn;
        reg [6:0] s1_load_id;
        wire stage1_clk;

        always @(posedge clk) begin
            s1_valid <= s0_valid & ~reset;
            s1_waiting <= want & ~served_first & ~reset;
        end

        stb_clock_gate u_stage1_gate (
            .clk         (clk),
            .enable      (s0_valid),
            .test_enable (scan_en),
            .gated_clk   (stage1_clk)
        );

        always @(posedge stage1_clk) begin
            s1_unsafe <= unsafe;
            s1_want <= want;
            s1_served <= served_first;
            s1_bank <= forward_bank;
            s1_row <= forward_row;
            s1_ppn <= s0_ppn;
            s1_load_id <= s0_load_id;
        end

        // Compare the on-time page or request the second slot in cycle 2
        wire [45:0] first_word = page_read_data[s1_bank*46 +: 46];
        wire first_parity = (^first_word[21:0] ^ first_word[44]) | (^first_word[43:22] ^ first_word[45]);
        wire first_differs = first_word[43:0] != s1_ppn;
        wire served_second = s1_waiting & page_read_enable[s1_bank] & (grant_row[s1_bank*5 +: 5] == s1_row);

        assign wait_request[n] = s1_waiting;
        assign wait_bank[n*2 +: 2] = s1_bank;
        assign wait_row[n*5 +: 5] = s1_row;

        reg s2_valid;
        reg s2_unsafe;
        reg s2_want;
        reg s2_first;
        reg s2_second;
        reg s2_parity;
        reg s2_differs;
        reg [1:0] s2_bank;
        reg [43:0] s2_ppn;
        reg [6:0] s2_load_id;
        wire stage2_clk;

        always @(posedge clk) begin
            s2_valid <= s1_valid & ~reset;
        end

        stb_clock_gate u_stage2_gate (
            .clk         (clk),
            .enable      (s1_valid),
            .test_enable (scan_en),
            .gated_clk   (stage2_clk)
        );

        always @(posedge stage2_clk) begin
            s2_unsafe <= s1_unsafe;
            s2_want <= s1_want;
            s2_first <= s1_served;
            s2_second <= served_second;
            s2_parity <= first_parity;
            s2_differs <= first_differs;
            s2_bank <= s1_bank;
            s2_ppn <= s1_ppn;
            s2_load_id <= s1_load_id;
        end

        // Compare the late page and decide in cycle 3
        wire [45:0] second_word = page_read_data[s2_bank*46 +: 46];
        wire second_parity = (^second_word[21:0] ^ second_word[44]) | (^second_word[43:22] ^ second_word[45]);
        wire second_differs = second_word[43:0] != s2_ppn;
        wire served = s2_first | s2_second;
        wire parity = s2_second ? second_parity : s2_parity;
        wire differs = s2_second ? second_differs : s2_differs;
        wire squash = s2_unsafe | (s2_want & (~served | parity | differs));

        reg s3_valid;
        reg s3_squash;
        reg s3_parity;
        reg [6:0] s3_load_id;
        wire stage3_clk;

        always @(posedge clk) begin
            s3_valid <= s2_valid & ~reset;
        end

        stb_clock_gate u_stage3_gate (
            .clk         (clk),
            .enable      (s2_valid),
            .test_enable (scan_en),
            .gated_clk   (stage3_clk)
        );

        always @(posedge stage3_clk) begin
            s3_squash <= squash;
            s3_parity <= served & parity;
            s3_load_id <= s2_load_id;
        end

        // Load the response registers in cycle 4, zero when idle
        reg out_done;
        reg out_squash;
        reg out_parity;
        reg [6:0] out_load_id;
        wire output_clk;
        wire report = s3_valid & ~reset;

        always @(posedge clk) begin
            out_done <= report;
            out_squash <= report & s3_squash;
            out_parity <= report & s3_parity;
        end

        stb_clock_gate u_output_gate (
            .clk         (clk),
            .enable      (s3_valid | out_done | reset),
            .test_enable (scan_en),
            .gated_clk   (output_clk)
        );

        always @(posedge output_clk) begin
            out_load_id <= report ? s3_load_id : 7'd0;
        end

        assign response_done[n] = out_done;
        assign response_squash[n] = out_squash;
        assign response_load_id[n*7 +: 7] = out_load_id;
        assign parity_event[n] = out_parity;

        assign check_offset_all[n*9 +: 9] = s0_offset;
        assign check_mask_all[n*8 +: 8] = s0_mask;
        assign check_store_tag_all[n*8 +: 8] = s0_store_tag;
        assign check_forward_tag_all[n*8 +: 8] = s0_forward_tag;
        assign check_forward_hit[n] = s0_hit;
    end
endgenerate

// Drive the outputs
assign lpa0_done = response_done[0];
assign lpa0_squash = response_squash[0];
assign lpa0_done_load_id = response_load_id[6:0];
assign lpa1_done = response_done[1];
assign lpa1_squash = response_squash[1];
assign lpa1_done_load_id = response_load_id[13:7];

assign check_hash0 = hash_all[9:0];
assign check_hash1 = hash_all[19:10];
assign check_offset0 = check_offset_all[8:0];
assign check_offset1 = check_offset_all[17:9];
assign check_mask0 = check_mask_all[7:0];
assign check_mask1 = check_mask_all[15:8];
assign check_store_tag0 = check_store_tag_all[7:0];
assign check_store_tag1 = check_store_tag_all[15:8];
assign check_forward_tag0 = check_forward_tag_all[7:0];
assign check_forward_tag1 = check_forward_tag_all[15:8];

assign check_parity_error = parity_event;

endmodule
