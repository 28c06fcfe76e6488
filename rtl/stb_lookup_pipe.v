// Load lookup pipes

module stb_lookup_pipe #(
    parameter ENTRIES = 96,
    parameter BANKS = (ENTRIES > 96) ? 4 : 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire                 core_ready,
    input  wire                 cfg_forward_disable,
    input  wire                 cfg_ecc_correct_disable,

    input  wire                 ld0_valid,
    input  wire [23:3]          ld0_vaddr,
    input  wire [7:0]           ld0_mask,
    input  wire [7:0]           ld0_store_tag,
    input  wire [6:0]           ld0_load_id,
    output wire                 ld0_fwd_valid,
    output wire [1:0]           ld0_fwd_status,
    output wire                 ld0_fwd_pending,
    output wire [63:0]          ld0_fwd_data,
    output wire [7:0]           ld0_fwd_entry,
    output wire [6:0]           ld0_fwd_load_id,

    input  wire                 ld1_valid,
    input  wire [23:3]          ld1_vaddr,
    input  wire [7:0]           ld1_mask,
    input  wire [7:0]           ld1_store_tag,
    input  wire [6:0]           ld1_load_id,
    output wire                 ld1_fwd_valid,
    output wire [1:0]           ld1_fwd_status,
    output wire                 ld1_fwd_pending,
    output wire [63:0]          ld1_fwd_data,
    output wire [7:0]           ld1_fwd_entry,
    output wire [6:0]           ld1_fwd_load_id,

    output wire [83:0]          lookup_vaddr_copy0,
    output wire [83:0]          lookup_vaddr_copy1,
    output wire [31:0]          lookup_mask_copy0,
    output wire [31:0]          lookup_mask_copy1,
    output wire [31:0]          lookup_tag_copy0,
    output wire [31:0]          lookup_tag_copy1,

    input  wire [ENTRIES-1:0]   lookup_low_select0,
    input  wire [ENTRIES-1:0]   lookup_low_select1,
    input  wire [ENTRIES-1:0]   lookup_high_select0,
    input  wire [ENTRIES-1:0]   lookup_high_select1,
    input  wire [1:0]           lookup_low_found,
    input  wire [1:0]           lookup_pending,
    input  wire [1:0]           lookup_none_older,
    input  wire [7:0]           window_visible_tag,

    input  wire [ENTRIES*8-1:0] entry_mask,
    input  wire [ENTRIES-1:0]   entry_data_written,
    input  wire [ENTRIES-1:0]   entry_forward_block,

    output wire [1:0]           block_set_valid,
    output wire [6:0]           block_set_index0,
    output wire [6:0]           block_set_index1,

    output wire [BANKS-1:0]     fwd_read_enable,
    output wire [BANKS*5-1:0]   fwd_read_row,
    input  wire [BANKS*92-1:0]  fwd_read_data,

    input  wire                 drain_fwd_req,
    input  wire [6:0]           drain_fwd_index,
    output wire                 drain_fwd_grant,
    output reg                  drain_fwd_valid,
    output reg  [63:0]          drain_fwd_data,
    output reg  [7:0]           drain_fwd_mask,
    output reg                  drain_fwd_uncorrectable,

    output wire [2:0]           fwd_ecc_corrected,
    output wire [2:0]           fwd_ecc_uncorrectable
);

localparam STATUS_NONE = 2'd0;
localparam STATUS_HIT = 2'd1;
localparam STATUS_RETRY = 2'd2;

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

// Spread a byte mask over the data bits
function [63:0] byte_lanes;
    input [7:0] mask;
    integer k;
    begin
        for (k = 0; k < 64; k = k + 1) begin
            byte_lanes[k] = mask[k/8];
        end
    end
endfunction

// Gather both pipes
wire [1:0] ld_valid;
wire [41:0] ld_vaddr;
wire [15:0] ld_mask;
wire [15:0] ld_store_tag;
wire [13:0] ld_load_id;
wire [2*ENTRIES-1:0] low_select_all;
wire [2*ENTRIES-1:0] high_select_all;

assign ld_valid = {ld1_valid, ld0_valid};
assign ld_vaddr = {ld1_vaddr, ld0_vaddr};
assign ld_mask = {ld1_mask, ld0_mask};
assign ld_store_tag = {ld1_store_tag, ld0_store_tag};
assign ld_load_id = {ld1_load_id, ld0_load_id};
assign low_select_all = {lookup_low_select1, lookup_low_select0};
assign high_select_all = {lookup_high_select1, lookup_high_select0};

// Decode each bank's forward copy
wire [BANKS*78-1:0] bank_payload;
wire [BANKS-1:0] bank_corrected;
wire [BANKS-1:0] bank_uncorrectable;

genvar b;
generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_decode
        wire [38:0] low_payload;
        wire [38:0] high_payload;
        wire low_corrected;
        wire high_corrected;
        wire low_uncorrectable;
        wire high_uncorrectable;

        stb_ecc_decode u_decode_lo (
            .word            (fwd_read_data[b*92 +: 46]),
            .correct_disable (cfg_ecc_correct_disable),
            .payload         (low_payload),
            .corrected       (low_corrected),
            .uncorrectable   (low_uncorrectable)
        );

        stb_ecc_decode u_decode_hi (
            .word            (fwd_read_data[b*92+46 +: 46]),
            .correct_disable (cfg_ecc_correct_disable),
            .payload         (high_payload),
            .corrected       (high_corrected),
            .uncorrectable   (high_uncorrectable)
        );

        assign bank_payload[b*78 +: 78] = {high_payload, low_payload};
        assign bank_uncorrectable[b] = low_uncorrectable | high_uncorrectable;
        assign bank_corrected[b] = (low_corrected | high_corrected) & ~bank_uncorrectable[b];
    end
endgenerate

// Collect the read requests
wire [1:0] new_request;
wire [3:0] new_bank;
wire [9:0] new_row;
wire [1:0] new_served;
wire [1:0] wait_request;
wire [3:0] wait_bank;
wire [9:0] wait_row;
wire [1:0] wait_served;
wire [1:0] drain_bank;
wire [4:0] drain_row;
wire [BANKS*5-1:0] grant_row;

assign drain_bank = bank_of(drain_fwd_index);
assign drain_row = row_of(drain_fwd_index);
assign drain_fwd_grant = drain_fwd_req;

// Arbitrate each bank's forward read port
//
// Every request for the row being read is served, whoever won the port, so
// two lookups of one store share a read.
generate
    for (b = 0; b < BANKS; b = b + 1) begin : gen_port
        wire drain_here = drain_fwd_req & (drain_bank == b);
        wire wait0_here = wait_request[0] & (wait_bank[1:0] == b);
        wire wait1_here = wait_request[1] & (wait_bank[3:2] == b);
        wire new0_here = new_request[0] & (new_bank[1:0] == b);
        wire new1_here = new_request[1] & (new_bank[3:2] == b);

        assign fwd_read_enable[b] = drain_here | wait0_here | wait1_here | new0_here | new1_here;
        assign grant_row[b*5 +: 5] = drain_here ? drain_row :
                                     wait0_here ? wait_row[4:0] :
                                     wait1_here ? wait_row[9:5] :
                                     new0_here ? new_row[4:0] :
                                     new_row[9:5];
    end
endgenerate

assign fwd_read_row = grant_row;

// Run both lookup pipes
wire [2*84-1:0] vaddr_copy_all;
wire [2*32-1:0] mask_copy_all;
wire [2*32-1:0] tag_copy_all;
wire [1:0] response_valid;
wire [3:0] response_status;
wire [1:0] response_pending;
wire [127:0] response_data;
wire [15:0] response_entry;
wire [13:0] response_load_id;
wire [1:0] block_valid;
wire [13:0] block_index;
wire [1:0] event_corrected;
wire [1:0] event_uncorrectable;

// Copy the port ready one cycle later, to qualify the input registers
reg ready_delayed;

always @(posedge clk) begin
    if (reset)
        ready_delayed <= 1'b0;
    else
        ready_delayed <= core_ready;
end

genvar n;
genvar q;
generate
    for (n = 0; n < 2; n = n + 1) begin : gen_pipe
        integer e;
        integer entry_bank;
        integer entry_row;

        // Register the request in cycle 0
        reg s0_request;
        reg [6:0] s0_load_id;
        wire stage0_clk;

        always @(posedge clk) begin
            s0_request <= ld_valid[n] & ~reset;
        end

        // Take the request only if its ready was high at the ports
        wire s0_valid = s0_request & ready_delayed;

        stb_clock_gate u_stage0_gate (
            .clk         (clk),
            .enable      (ld_valid[n]),
            .test_enable (scan_en),
            .gated_clk   (stage0_clk)
        );

        always @(posedge stage0_clk) begin
            s0_load_id <= ld_load_id[n*7 +: 7];
        end

        // Give each copy its own clock gate, so that synthesis cannot merge the
        // copies and each gate can be placed with its quarter of the array
        for (q = 0; q < 4; q = q + 1) begin : gen_copy
            (* keep *) reg [20:0] vaddr;
            (* keep *) reg [7:0] mask;
            (* keep *) reg [7:0] store_tag;
            wire copy_clk;

            stb_clock_gate u_copy_gate (
                .clk         (clk),
                .enable      (ld_valid[n]),
                .test_enable (scan_en),
                .gated_clk   (copy_clk)
            );

            always @(posedge copy_clk) begin
                vaddr <= ld_vaddr[n*21 +: 21];
                mask <= ld_mask[n*8 +: 8];
                store_tag <= ld_store_tag[n*8 +: 8];
            end

            assign vaddr_copy_all[n*84 + q*21 +: 21] = vaddr;
            assign mask_copy_all[n*32 + q*8 +: 8] = mask;
            assign tag_copy_all[n*32 + q*8 +: 8] = store_tag;
        end

        // Register the selected entry in cycle 1
        reg s1_valid;
        reg [ENTRIES-1:0] s1_low;
        reg [ENTRIES-1:0] s1_high;
        reg s1_low_found;
        reg s1_pending;
        reg s1_none_older;
        reg [7:0] s1_visible;
        reg [7:0] s1_mask;
        reg [6:0] s1_load_id;
        wire stage1_clk;

        always @(posedge clk) begin
            s1_valid <= s0_valid & ~reset;
        end

        stb_clock_gate u_stage1_gate (
            .clk         (clk),
            .enable      (s0_valid),
            .test_enable (scan_en),
            .gated_clk   (stage1_clk)
        );

        always @(posedge stage1_clk) begin
            s1_low <= low_select_all[n*ENTRIES +: ENTRIES];
            s1_high <= high_select_all[n*ENTRIES +: ENTRIES];
            s1_low_found <= lookup_low_found[n];
            s1_pending <= lookup_pending[n];
            s1_none_older <= lookup_none_older[n];
            s1_visible <= window_visible_tag;
            s1_mask <= gen_copy[0].mask;
            s1_load_id <= s0_load_id;
        end

        // Gather the fields of both segment candidates in cycle 2
        reg [6:0] low_index;
        reg [1:0] low_bank;
        reg [4:0] low_row;
        reg [7:0] low_mask;
        reg low_written;
        reg low_block;
        reg [6:0] high_index;
        reg [1:0] high_bank;
        reg [4:0] high_row;
        reg [7:0] high_mask;
        reg high_written;
        reg high_block;

        always @(*) begin
            low_index = 7'd0;
            low_bank = 2'd0;
            low_row = 5'd0;
            low_mask = 8'd0;
            low_written = 1'b0;
            low_block = 1'b0;
            high_index = 7'd0;
            high_bank = 2'd0;
            high_row = 5'd0;
            high_mask = 8'd0;
            high_written = 1'b0;
            high_block = 1'b0;
            for (e = 0; e < ENTRIES; e = e + 1) begin
                entry_bank = e % BANKS;
                entry_row = e / BANKS;
                low_index = low_index | ({7{s1_low[e]}} & e[6:0]);
                low_bank = low_bank | ({2{s1_low[e]}} & entry_bank[1:0]);
                low_row = low_row | ({5{s1_low[e]}} & entry_row[4:0]);
                low_mask = low_mask | ({8{s1_low[e]}} & entry_mask[e*8 +: 8]);
                low_written = low_written | (s1_low[e] & entry_data_written[e]);
                low_block = low_block | (s1_low[e] & entry_forward_block[e]);
                high_index = high_index | ({7{s1_high[e]}} & e[6:0]);
                high_bank = high_bank | ({2{s1_high[e]}} & entry_bank[1:0]);
                high_row = high_row | ({5{s1_high[e]}} & entry_row[4:0]);
                high_mask = high_mask | ({8{s1_high[e]}} & entry_mask[e*8 +: 8]);
                high_written = high_written | (s1_high[e] & entry_data_written[e]);
                high_block = high_block | (s1_high[e] & entry_forward_block[e]);
            end
        end

        // Take the low candidate when the low segment matched
        wire [6:0] forward_index = s1_low_found ? low_index : high_index;
        wire [1:0] forward_bank = s1_low_found ? low_bank : high_bank;
        wire [4:0] forward_row = s1_low_found ? low_row : high_row;
        wire [7:0] forward_mask = s1_low_found ? low_mask : high_mask;
        wire forward_written = s1_low_found ? low_written : high_written;
        wire forward_block = s1_low_found ? low_block : high_block;

        wire found = ((|s1_low) | (|s1_high)) & ~s1_none_older;
        wire covers = &(forward_mask | ~s1_mask);
        wire want = s1_valid & found & covers & forward_written & ~forward_block & ~cfg_forward_disable;
        wire forward_wrap = (forward_index >= s1_visible[6:0]) ? s1_visible[7] : ~s1_visible[7];

        // Request the first read slot
        assign new_request[n] = want;
        assign new_bank[n*2 +: 2] = forward_bank;
        assign new_row[n*5 +: 5] = forward_row;
        assign new_served[n] = want & fwd_read_enable[forward_bank] & (grant_row[forward_bank*5 +: 5] == forward_row);

        reg s2_valid;
        reg s2_waiting;
        reg s2_found;
        reg s2_want;
        reg s2_served;
        reg [7:0] s2_tag;
        reg [1:0] s2_bank;
        reg [4:0] s2_row;
        reg s2_pending;
        reg [7:0] s2_mask;
        reg [6:0] s2_load_id;
        wire stage2_clk;

        always @(posedge clk) begin
            s2_valid <= s1_valid & ~reset;
            s2_waiting <= want & ~new_served[n] & ~reset;
        end

        stb_clock_gate u_stage2_gate (
            .clk         (clk),
            .enable      (s1_valid),
            .test_enable (scan_en),
            .gated_clk   (stage2_clk)
        );

        always @(posedge stage2_clk) begin
            s2_found <= found;
            s2_want <= want;
            s2_served <= new_served[n];
            s2_tag <= {forward_wrap, forward_index};
            s2_bank <= forward_bank;
            s2_row <= forward_row;
            s2_pending <= s1_pending;
            s2_mask <= s1_mask;
            s2_load_id <= s1_load_id;
        end

        // Hold on-time data or request the second slot in cycle 3
        assign wait_request[n] = s2_waiting;
        assign wait_bank[n*2 +: 2] = s2_bank;
        assign wait_row[n*5 +: 5] = s2_row;
        assign wait_served[n] = s2_waiting & fwd_read_enable[s2_bank] & (grant_row[s2_bank*5 +: 5] == s2_row);

        reg s3_valid;
        reg s3_found;
        reg s3_want;
        reg s3_first;
        reg s3_second;
        reg [63:0] s3_data;
        reg s3_corrected;
        reg s3_uncorrectable;
        reg [7:0] s3_tag;
        reg [1:0] s3_bank;
        reg s3_pending;
        reg [7:0] s3_mask;
        reg [6:0] s3_load_id;
        wire stage3_clk;
        wire [77:0] first_payload = bank_payload[s2_bank*78 +: 78];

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
            s3_found <= s2_found;
            s3_want <= s2_want;
            s3_first <= s2_served;
            s3_second <= wait_served[n];
            s3_data <= {first_payload[70:39], first_payload[31:0]};
            s3_corrected <= bank_corrected[s2_bank];
            s3_uncorrectable <= bank_uncorrectable[s2_bank];
            s3_tag <= s2_tag;
            s3_bank <= s2_bank;
            s3_pending <= s2_pending;
            s3_mask <= s2_mask;
            s3_load_id <= s2_load_id;
        end

        // Take late data and decide the status in cycle 4
        wire [77:0] second_payload = bank_payload[s3_bank*78 +: 78];
        wire [63:0] data = s3_second ? {second_payload[70:39], second_payload[31:0]} : s3_data;
        wire corrected = s3_second ? bank_corrected[s3_bank] : s3_corrected;
        wire uncorrectable = s3_second ? bank_uncorrectable[s3_bank] : s3_uncorrectable;
        wire served = s3_first | s3_second;
        wire hit = s3_want & served & ~uncorrectable;
        wire [1:0] status = ~s3_found ? STATUS_NONE : hit ? STATUS_HIT : STATUS_RETRY;

        reg s4_valid;
        reg [1:0] s4_status;
        reg [63:0] s4_data;
        reg [7:0] s4_tag;
        reg s4_pending;
        reg [7:0] s4_mask;
        reg [6:0] s4_load_id;
        reg s4_corrected;
        reg s4_uncorrectable;
        wire stage4_clk;

        always @(posedge clk) begin
            s4_valid <= s3_valid & ~reset;
        end

        stb_clock_gate u_stage4_gate (
            .clk         (clk),
            .enable      (s3_valid),
            .test_enable (scan_en),
            .gated_clk   (stage4_clk)
        );

        always @(posedge stage4_clk) begin
            s4_status <= status;
            s4_data <= data;
            s4_tag <= s3_tag;
            s4_pending <= s3_pending;
            s4_mask <= s3_mask;
            s4_load_id <= s3_load_id;
            s4_corrected <= served & corrected;
            s4_uncorrectable <= served & uncorrectable;
        end

        // Load the response registers in cycle 5, zero when idle
        reg out_valid;
        reg [1:0] out_status;
        reg out_pending;
        reg [63:0] out_data;
        reg [7:0] out_entry;
        reg [6:0] out_load_id;
        reg out_corrected;
        reg out_uncorrectable;
        reg [6:0] out_index;
        wire output_clk;
        wire report = s4_valid & ~reset;
        wire report_hit = report & (s4_status == STATUS_HIT);
        wire report_entry = report & (s4_status != STATUS_NONE);

        always @(posedge clk) begin
            out_valid <= report;
            out_corrected <= report & s4_corrected;
            out_uncorrectable <= report & s4_uncorrectable;
        end

        stb_clock_gate u_output_gate (
            .clk         (clk),
            .enable      (s4_valid | out_valid | reset),
            .test_enable (scan_en),
            .gated_clk   (output_clk)
        );

        always @(posedge output_clk) begin
            out_status <= report ? s4_status : STATUS_NONE;
            out_pending <= report & s4_pending;
            out_data <= report_hit ? (s4_data & byte_lanes(s4_mask)) : 64'd0;
            out_entry <= report_entry ? s4_tag : 8'd0;
            out_load_id <= report ? s4_load_id : 7'd0;
            out_index <= s4_tag[6:0];
        end

        assign response_valid[n] = out_valid;
        assign response_status[n*2 +: 2] = out_status;
        assign response_pending[n] = out_pending;
        assign response_data[n*64 +: 64] = out_data;
        assign response_entry[n*8 +: 8] = out_entry;
        assign response_load_id[n*7 +: 7] = out_load_id;
        assign block_valid[n] = out_uncorrectable;
        assign block_index[n*7 +: 7] = out_index;
        assign event_corrected[n] = out_corrected;
        assign event_uncorrectable[n] = out_uncorrectable;
    end
endgenerate

// Return the drain's re-read of the forward copy
reg drain_read;
reg [1:0] drain_read_bank;
reg drain_corrected;
wire [77:0] drain_payload = bank_payload[drain_read_bank*78 +: 78];
wire drain_clk;

always @(posedge clk) begin
    drain_read <= drain_fwd_req & ~reset;
    drain_fwd_valid <= drain_read & ~reset;
    drain_corrected <= drain_read & ~reset & bank_corrected[drain_read_bank];
end

always @(posedge clk) begin
    if (drain_fwd_req)
        drain_read_bank <= drain_bank;
end

stb_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_read),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
);

always @(posedge drain_clk) begin
    drain_fwd_data <= {drain_payload[70:39], drain_payload[31:0]};
    drain_fwd_mask <= {drain_payload[74:71], drain_payload[35:32]};
    drain_fwd_uncorrectable <= bank_uncorrectable[drain_read_bank];
end

// Drive the outputs
assign ld0_fwd_valid = response_valid[0];
assign ld0_fwd_status = response_status[1:0];
assign ld0_fwd_pending = response_pending[0];
assign ld0_fwd_data = response_data[63:0];
assign ld0_fwd_entry = response_entry[7:0];
assign ld0_fwd_load_id = response_load_id[6:0];
assign ld1_fwd_valid = response_valid[1];
assign ld1_fwd_status = response_status[3:2];
assign ld1_fwd_pending = response_pending[1];
assign ld1_fwd_data = response_data[127:64];
assign ld1_fwd_entry = response_entry[15:8];
assign ld1_fwd_load_id = response_load_id[13:7];

assign lookup_vaddr_copy0 = vaddr_copy_all[83:0];
assign lookup_vaddr_copy1 = vaddr_copy_all[167:84];
assign lookup_mask_copy0 = mask_copy_all[31:0];
assign lookup_mask_copy1 = mask_copy_all[63:32];
assign lookup_tag_copy0 = tag_copy_all[31:0];
assign lookup_tag_copy1 = tag_copy_all[63:32];

assign block_set_valid = block_valid;
assign block_set_index0 = block_index[6:0];
assign block_set_index1 = block_index[13:7];

assign fwd_ecc_corrected = {drain_corrected, event_corrected};
assign fwd_ecc_uncorrectable = {drain_fwd_valid & drain_fwd_uncorrectable, event_uncorrectable};

endmodule
