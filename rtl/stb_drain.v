// Store drain to the data cache

module stb_drain #(
    parameter ENTRIES = 96,
    parameter BANKS = (ENTRIES > 96) ? 4 : 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,

    output wire                 dr_valid,
    output wire [55:0]          dr_addr,
    output wire [63:0]          dr_data,
    output wire [7:0]           dr_mask,
    input  wire                 dr_ready,

    input  wire [7:0]           commit_tag,
    input  wire                 drain_open,
    input  wire                 cfg_ecc_correct_disable,

    input  wire [ENTRIES-1:0]   entry_data_written,
    input  wire [ENTRIES-1:0]   entry_page_known,
    input  wire [ENTRIES*9-1:0] entry_offset,

    output wire [BANKS-1:0]     drain_read_enable,
    output wire [BANKS*5-1:0]   drain_read_row,
    input  wire [BANKS*92-1:0]  drain_read_data,

    output wire                 drain_page_req,
    output wire                 drain_page_urgent,
    output wire [6:0]           drain_page_index,
    input  wire                 drain_page_grant,
    input  wire [BANKS*46-1:0]  page_read_data,

    output wire                 drain_fwd_req,
    output wire [6:0]           drain_fwd_index,
    input  wire                 drain_fwd_grant,
    input  wire                 drain_fwd_valid,
    input  wire [63:0]          drain_fwd_data,
    input  wire [7:0]           drain_fwd_mask,
    input  wire                 drain_fwd_uncorrectable,

    output wire                 drain_issue,
    output wire [7:0]           drain_issue_tag,
    output wire                 drain_retire,

    output wire                 drain_ecc_corrected,
    output wire                 drain_ecc_uncorrectable,
    output wire                 drain_parity_error,
    output wire                 store_dropped
);

    localparam CREDITS = 5;

    // Advance a tag by one entry
    function [7:0] tag_next;
        input [7:0] tag;
        begin
            if (tag[6:0] == ENTRIES - 1)
                tag_next = {~tag[7], 7'd0};
            else
                tag_next = {tag[7], tag[6:0] + 7'd1};
        end
    endfunction

    // Count the tags from one tag up to another
    function [8:0] tag_distance;
        input [7:0] from_tag;
        input [7:0] to_tag;
        reg   [8:0] from_position;
        reg   [8:0] to_position;
        begin
            from_position = from_tag[7] ? {2'b00, from_tag[6:0]} + ENTRIES : {2'b00, from_tag[6:0]};
            to_position = to_tag[7] ? {2'b00, to_tag[6:0]} + ENTRIES : {2'b00, to_tag[6:0]};
            if (to_position < from_position)
                tag_distance = to_position + 2 * ENTRIES - from_position;
            else
                tag_distance = to_position - from_position;
        end
    endfunction

    // Bank and row of an entry
    function [1:0] bank_of;
        input [6:0] index;
        integer remainder;
        begin
            remainder = {25'd0, index} % BANKS;
            bank_of = remainder[1:0];
        end
    endfunction

    function [4:0] row_of;
        input [6:0] index;
        integer quotient;
        begin
            quotient = {25'd0, index} / BANKS;
            row_of = quotient[4:0];
        end
    endfunction

    reg        page_in_flight;
    reg  [1:0] page_count;
    wire       issue;

    // Page read-ahead pointer. Eligibility of the pointer's entry and of the
    // one after it is registered a cycle ahead, so that the request leaves
    // almost straight from flops.
    reg  [7:0] page_tag;
    reg        page_granted_last;
    reg        eligible_current;
    reg        eligible_following;
    wire [7:0] page_tag_following = tag_next(page_tag);
    wire [8:0] page_committed = tag_distance(page_tag, commit_tag);
    wire       page_eligible = page_granted_last ? eligible_following : eligible_current;
    wire [1:0] page_held = page_count + {1'b0, page_in_flight} - {1'b0, issue};
    wire       page_request = page_eligible & (page_held < 2'd2);
    wire       page_take = page_request & drain_page_grant;

    always @(posedge clk) begin
        if (reset) begin
            page_tag <= 8'd0;
            page_granted_last <= 1'b0;
            eligible_current <= 1'b0;
            eligible_following <= 1'b0;
        end else begin
            if (page_take)
                page_tag <= page_tag_following;
            page_granted_last <= page_take;
            eligible_current <= (page_committed >= 9'd1) & entry_data_written[page_tag[6:0]] & entry_page_known[page_tag[6:0]];
            eligible_following <= (page_committed >= 9'd2) & entry_data_written[page_tag_following[6:0]] & entry_page_known[page_tag_following[6:0]];
        end
    end

    assign drain_page_req = page_request;
    assign drain_page_urgent = page_request;
    assign drain_page_index = page_tag[6:0];

    // Capture the page in the cycle after its read and check parity
    reg  [1:0]  page_in_flight_bank;
    wire [45:0] page_word = page_read_data[page_in_flight_bank*46 +: 46];
    wire        page_parity_bad = (^page_word[21:0] != page_word[44]) | (^page_word[43:22] != page_word[45]);

    always @(posedge clk) begin
        if (reset) begin
            page_in_flight <= 1'b0;
            page_in_flight_bank <= 2'd0;
        end else begin
            page_in_flight <= page_take;
            page_in_flight_bank <= bank_of(page_tag[6:0]);
        end
    end

    // Page queue
    reg         page_write_pointer;
    reg         page_read_pointer;
    wire [89:0] page_slot;

    genvar slot;
    genvar bank;

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : gen_page_slot
            reg  [44:0] entry;
            wire        slot_clock;

            stb_clock_gate u_gate (
                .clk         (clk),
                .enable      (page_in_flight & (page_write_pointer == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                entry <= {page_parity_bad, page_word[43:0]};
            end

            assign page_slot[slot*45 +: 45] = entry;
        end
    endgenerate

    wire [44:0] page_head = page_slot[page_read_pointer*45 +: 45];

    always @(posedge clk) begin
        if (reset) begin
            page_write_pointer <= 1'b0;
            page_read_pointer <= 1'b0;
            page_count <= 2'd0;
        end else begin
            page_write_pointer <= page_write_pointer ^ page_in_flight;
            page_read_pointer <= page_read_pointer ^ issue;
            page_count <= page_count + {1'b0, page_in_flight} - {1'b0, issue};
        end
    end

    // Stage registers
    reg        read_valid;
    reg  [6:0] read_index;
    reg  [1:0] read_bank;
    reg  [8:0] read_offset;
    reg  [44:0] read_page;
    reg        result_valid;
    reg  [6:0] result_index;
    reg  [8:0] result_offset;
    reg  [44:0] result_page;
    reg  [63:0] result_data;
    reg  [7:0] result_mask;
    reg        result_uncorrectable;
    reg        result_second_copy;
    reg        result_waiting;
    reg  [2:0] outstanding;
    reg  [2:0] output_write_pointer;
    reg  [2:0] output_read_pointer;
    reg        output_valid;

    wire       output_empty = output_write_pointer == output_read_pointer;
    wire       handshake = output_valid & dr_ready;

    // Retire a dropped store only after every older one has left the link
    wire       result_drop = result_page[44] | (result_uncorrectable & result_second_copy);
    wire       drop = result_valid & result_drop & output_empty & ~output_valid;
    wire       push = result_valid & ~result_drop & ~result_uncorrectable;
    wire       result_leave = push | drop;
    wire       read_advance = read_valid & (~result_valid | result_leave);
    wire       read_free = ~read_valid | ~result_valid | result_leave;

    // Issue the next store to the drain copy
    reg  [7:0] issue_tag;
    wire [6:0] issue_index = issue_tag[6:0];
    wire [1:0] issue_bank = bank_of(issue_index);
    wire [4:0] issue_row = row_of(issue_index);

    assign issue = (page_count != 2'd0) & drain_open & (outstanding < CREDITS) & read_free;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_read_port
            assign drain_read_enable[bank] = issue & (issue_bank == bank);
            assign drain_read_row[bank*5 +: 5] = issue_row;
        end
    endgenerate

    wire read_clock;

    stb_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock) begin
        read_index <= issue_index;
        read_bank <= issue_bank;
        read_offset <= entry_offset[issue_index*9 +: 9];
        read_page <= page_head;
    end

    always @(posedge clk) begin
        if (reset) begin
            issue_tag <= 8'd0;
            read_valid <= 1'b0;
        end else begin
            if (issue)
                issue_tag <= tag_next(issue_tag);
            if (issue)
                read_valid <= 1'b1;
            else if (read_advance)
                read_valid <= 1'b0;
        end
    end

    // Correct the drain copy
    wire [91:0] read_word = drain_read_data[read_bank*92 +: 92];
    wire [38:0] decoded_lo;
    wire [38:0] decoded_hi;
    wire        corrected_lo;
    wire        corrected_hi;
    wire        uncorrectable_lo;
    wire        uncorrectable_hi;

    stb_ecc_decode u_decode_lo (
        .word            (read_word[45:0]),
        .correct_disable (cfg_ecc_correct_disable),
        .payload         (decoded_lo),
        .corrected       (corrected_lo),
        .uncorrectable   (uncorrectable_lo)
    );

    stb_ecc_decode u_decode_hi (
        .word            (read_word[91:46]),
        .correct_disable (cfg_ecc_correct_disable),
        .payload         (decoded_hi),
        .corrected       (corrected_hi),
        .uncorrectable   (uncorrectable_hi)
    );

    // Read an uncorrectable word again from the forward copy
    wire refetch_request = result_valid & result_uncorrectable & ~result_second_copy & ~result_page[44] & ~result_waiting;
    wire refetch_done = result_waiting & drain_fwd_valid;
    wire result_clock;

    assign drain_fwd_req = refetch_request;
    assign drain_fwd_index = result_index;

    stb_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (read_advance | refetch_done),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    always @(posedge result_clock) begin
        if (read_advance) begin
            result_index <= read_index;
            result_offset <= read_offset;
            result_page <= read_page;
            result_data <= {decoded_hi[31:0], decoded_lo[31:0]};
            result_mask <= {decoded_hi[35:32], decoded_lo[35:32]};
            result_uncorrectable <= uncorrectable_lo | uncorrectable_hi;
        end else begin
            result_data <= drain_fwd_data;
            result_mask <= drain_fwd_mask;
            result_uncorrectable <= drain_fwd_uncorrectable;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            result_second_copy <= 1'b0;
            result_waiting <= 1'b0;
        end else begin
            if (read_advance)
                result_valid <= 1'b1;
            else if (result_leave)
                result_valid <= 1'b0;
            if (read_advance)
                result_second_copy <= 1'b0;
            else if (refetch_done)
                result_second_copy <= 1'b1;
            if (refetch_request & drain_fwd_grant)
                result_waiting <= 1'b1;
            else if (refetch_done)
                result_waiting <= 1'b0;
        end
    end

    // Output queue
    wire [4*125-1:0] output_slot_all;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : gen_output_slot
            reg  [124:0] entry;
            wire         slot_clock;

            stb_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (output_write_pointer[1:0] == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                entry <= {result_page[43:0], result_offset, result_mask, result_data};
            end

            assign output_slot_all[slot*125 +: 125] = entry;
        end
    endgenerate

    wire [124:0] output_head = output_slot_all[output_read_pointer[1:0]*125 +: 125];
    wire         output_load = dr_ready | ~output_valid;

    always @(posedge clk) begin
        if (reset) begin
            output_write_pointer <= 3'd0;
            outstanding <= 3'd0;
        end else begin
            output_write_pointer <= output_write_pointer + {2'b00, push};
            outstanding <= outstanding + {2'b00, issue} - {2'b00, handshake} - {2'b00, drop};
        end
    end

    // Link registers. dr_ready is used here without a register of its own,
    // because a registered ready would send a store twice or halve the rate.
    reg  [55:0] link_addr;
    reg  [63:0] link_data;
    reg  [7:0]  link_mask;
    wire        link_clock;

    stb_clock_gate u_link_gate (
        .clk         (clk),
        .enable      (output_valid | ~output_empty | reset),
        .test_enable (scan_en),
        .gated_clk   (link_clock)
    );

    always @(posedge link_clock) begin
        if (reset) begin
            link_addr <= 56'd0;
            link_data <= 64'd0;
            link_mask <= 8'd0;
        end else if (output_load) begin
            if (output_empty) begin
                link_addr <= 56'd0;
                link_data <= 64'd0;
                link_mask <= 8'd0;
            end else begin
                link_addr <= {output_head[124:72], 3'b000};
                link_data <= output_head[63:0];
                link_mask <= output_head[71:64];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            output_valid <= 1'b0;
            output_read_pointer <= 3'd0;
        end else if (output_load) begin
            output_valid <= ~output_empty;
            output_read_pointer <= output_read_pointer + {2'b00, ~output_empty};
        end
    end

    // Retirements and error events
    reg retire_reg;
    reg ecc_corrected_reg;
    reg ecc_uncorrectable_reg;
    reg parity_error_reg;
    reg dropped_reg;

    always @(posedge clk) begin
        if (reset) begin
            retire_reg <= 1'b0;
            ecc_corrected_reg <= 1'b0;
            ecc_uncorrectable_reg <= 1'b0;
            parity_error_reg <= 1'b0;
            dropped_reg <= 1'b0;
        end else begin
            retire_reg <= handshake | drop;
            ecc_corrected_reg <= read_advance & (corrected_lo | corrected_hi);
            ecc_uncorrectable_reg <= read_advance & (uncorrectable_lo | uncorrectable_hi);
            parity_error_reg <= read_advance & read_page[44];
            dropped_reg <= drop;
        end
    end

    assign dr_valid = output_valid;
    assign dr_addr = link_addr;
    assign dr_data = link_data;
    assign dr_mask = link_mask;
    assign drain_issue = issue;
    assign drain_issue_tag = issue_tag;
    assign drain_retire = retire_reg;
    assign drain_ecc_corrected = ecc_corrected_reg;
    assign drain_ecc_uncorrectable = ecc_uncorrectable_reg;
    assign drain_parity_error = parity_error_reg;
    assign store_dropped = dropped_reg;

endmodule
