// Store data and page write pipes

module stb_write_pipe #(
    parameter ENTRIES = 96,
    parameter BANKS = (ENTRIES > 96) ? 4 : 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,

    input  wire                 sd0_valid,
    input  wire [7:0]           sd0_tag,
    input  wire [63:0]          sd0_data,
    output wire                 sd0_ready,
    input  wire                 sd1_valid,
    input  wire [7:0]           sd1_tag,
    input  wire [63:0]          sd1_data,
    output wire                 sd1_ready,

    input  wire                 spa0_valid,
    input  wire [7:0]           spa0_tag,
    input  wire [43:0]          spa0_ppn,
    output wire                 spa0_ready,
    input  wire                 spa1_valid,
    input  wire [7:0]           spa1_tag,
    input  wire [43:0]          spa1_ppn,
    output wire                 spa1_ready,

    input  wire [7:0]           free_tag,
    input  wire [7:0]           tail_tag,
    input  wire                 flush_valid,
    input  wire [7:0]           flush_tag,
    input  wire [ENTRIES*8-1:0] entry_mask,

    output wire [BANKS-1:0]     data_write_enable,
    output wire [BANKS*5-1:0]   data_write_row,
    output wire [BANKS*92-1:0]  data_write_word,
    output wire [BANKS-1:0]     page_write_enable,
    output wire [BANKS*5-1:0]   page_write_row,
    output wire [BANKS*46-1:0]  page_write_word,

    output wire [1:0]           data_set_valid,
    output wire [6:0]           data_set_index0,
    output wire [6:0]           data_set_index1,
    output wire [1:0]           page_set_valid,
    output wire [6:0]           page_set_index0,
    output wire [6:0]           page_set_index1,
    output wire [9:0]           page_set_hash0,
    output wire [9:0]           page_set_hash1
);

    localparam DEPTH = 4;

    // Position of a tag on the circle of 2 * ENTRIES tags
    function [8:0] tag_position;
        input [7:0] tag;
        begin
            if (tag[7])
                tag_position = {2'b00, tag[6:0]} + ENTRIES;
            else
                tag_position = {2'b00, tag[6:0]};
        end
    endfunction

    // Count the tags from one tag up to another
    function [8:0] tag_distance;
        input [7:0] from_tag;
        input [7:0] to_tag;
        reg [8:0] from_position;
        reg [8:0] to_position;
        begin
            from_position = tag_position(from_tag);
            to_position = tag_position(to_tag);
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

    // Order of two tags that lie within ENTRIES of each other. Equal indexes
    // with different wrap bits are a full buffer's free and tail tags, so the
    // first one counts as older.
    function tag_older;
        input [7:0] tag;
        input [7:0] than_tag;
        begin
            if (tag[7] == than_tag[7])
                tag_older = tag[6:0] < than_tag[6:0];
            else
                tag_older = tag[6:0] >= than_tag[6:0];
        end
    endfunction

    wire [8:0] allocated_count = tag_distance(free_tag, tail_tag);
    wire [8:0] flush_distance = tag_distance(free_tag, flush_tag);

    // A flush tag may lie up to ENTRIES - 1 tags beyond the tail, where the
    // short tag order of the issue registers is wrong. A flush more than
    // ENTRIES tags beyond free removes nothing, so they ignore it.
    wire       flush_near = (flush_tag == free_tag) | tag_older(free_tag, flush_tag);

    // Group the port signals by pipe
    wire [1:0]   sd_valid = {sd1_valid, sd0_valid};
    wire [15:0]  sd_tag = {sd1_tag, sd0_tag};
    wire [127:0] sd_data = {sd1_data, sd0_data};
    wire [1:0]   spa_valid = {spa1_valid, spa0_valid};
    wire [15:0]  spa_tag = {spa1_tag, spa0_tag};
    wire [87:0]  spa_ppn = {spa1_ppn, spa0_ppn};

    wire [1:0]   sd_ready_all;
    wire [1:0]   spa_ready_all;

    assign sd0_ready = sd_ready_all[0];
    assign sd1_ready = sd_ready_all[1];
    assign spa0_ready = spa_ready_all[0];
    assign spa1_ready = spa_ready_all[1];

    // Next writes chosen in this cycle, one per pipe
    wire [1:0]       data_next_request;
    wire [3:0]       data_next_bank;
    wire [1:0]       page_next_request;
    wire [3:0]       page_next_bank;

    // Give pipe 0 the bank when both want the same one
    wire data_conflict = data_next_request[0] & data_next_request[1] & (data_next_bank[1:0] == data_next_bank[3:2]);
    wire page_conflict = page_next_request[0] & page_next_request[1] & (page_next_bank[1:0] == page_next_bank[3:2]);

    // Issue registers, presented to the macros in this cycle
    wire [1:0]       data_present;
    wire [1:0]       data_retain;
    wire [1:0]       data_issue_removed;
    wire [2*BANKS-1:0] data_issue_select;
    wire [9:0]       data_issue_row;
    wire [183:0]     data_issue_word;
    wire [15:0]      data_issue_tag;
    wire [1:0]       page_present;
    wire [1:0]       page_retain;
    wire [1:0]       page_issue_removed;
    wire [2*BANKS-1:0] page_issue_select;
    wire [9:0]       page_issue_row;
    wire [91:0]      page_issue_word;
    wire [19:0]      page_issue_hash;
    wire [15:0]      page_issue_tag;

    genvar pipe;
    genvar slot;
    genvar bank;

    generate
        for (pipe = 0; pipe < 2; pipe = pipe + 1) begin : gen_pipe

            // Store data input register
            reg         data_in_request;
            reg         data_in_ready;
            reg  [7:0]  data_in_tag;
            reg  [63:0] data_in_data;
            wire        data_in_clock;

            stb_clock_gate u_data_in_gate (
                .clk         (clk),
                .enable      (sd_valid[pipe]),
                .test_enable (scan_en),
                .gated_clk   (data_in_clock)
            );

            always @(posedge clk) begin
                if (reset) begin
                    data_in_request <= 1'b0;
                    data_in_ready <= 1'b0;
                end else begin
                    data_in_request <= sd_valid[pipe];
                    data_in_ready <= sd_ready_all[pipe];
                end
            end

            wire        data_in_valid = data_in_request & data_in_ready;

            always @(posedge data_in_clock) begin
                data_in_tag <= sd_tag[pipe*8 +: 8];
                data_in_data <= sd_data[pipe*64 +: 64];
            end

            wire [1:0]  data_in_bank = bank_of(data_in_tag[6:0]);
            wire [4:0]  data_in_row = row_of(data_in_tag[6:0]);
            wire [8:0]  data_in_distance = tag_distance(free_tag, data_in_tag);

            // Drop writes that a flush removes
            wire data_in_flushed = flush_valid & (data_in_distance >= flush_distance);
            wire data_enqueue = data_in_valid & ~data_in_flushed;

            // Data queue
            reg  [2:0]       data_write_pointer;
            reg  [2:0]       data_read_pointer;
            reg              data_ready;
            wire [DEPTH-1:0] data_alive;
            wire [DEPTH-1:0] data_slot_flushed;
            wire [DEPTH*8-1:0]  data_slot_tag;
            wire [DEPTH*2-1:0]  data_slot_bank;
            wire [DEPTH*5-1:0]  data_slot_row;
            wire [DEPTH*64-1:0] data_slot_data;

            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_data_slot
                reg  [7:0]  tag;
                reg  [1:0]  bank_number;
                reg  [4:0]  row;
                reg  [63:0] data;
                wire        slot_clock;

                stb_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (data_enqueue & (data_write_pointer[1:0] == slot)),
                    .test_enable (scan_en),
                    .gated_clk   (slot_clock)
                );

                always @(posedge slot_clock) begin
                    tag <= data_in_tag;
                    bank_number <= data_in_bank;
                    row <= data_in_row;
                    data <= data_in_data;
                end

                assign data_slot_tag[slot*8 +: 8] = tag;
                assign data_slot_bank[slot*2 +: 2] = bank_number;
                assign data_slot_row[slot*5 +: 5] = row;
                assign data_slot_data[slot*64 +: 64] = data;
            end

            // Mark slots that a flush removes
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_data_alive
                wire flushed = flush_valid & (tag_distance(free_tag, data_slot_tag[slot*8 +: 8]) >= flush_distance);
                wire filled = data_enqueue & (data_write_pointer[1:0] == slot);
                reg  alive;

                always @(posedge clk) begin
                    if (reset)
                        alive <= 1'b0;
                    else if (filled)
                        alive <= 1'b1;
                    else if (flushed)
                        alive <= 1'b0;
                end

                assign data_alive[slot] = alive;
                assign data_slot_flushed[slot] = flushed;
            end

            // Take the queue head, or the input register when the queue is empty
            wire [1:0]  data_head = data_read_pointer[1:0];
            wire        data_queue_empty = data_write_pointer == data_read_pointer;
            wire [7:0]  data_head_tag = data_slot_tag[data_head*8 +: 8];
            wire        data_head_live = data_alive[data_head] & ~data_slot_flushed[data_head] & (tag_distance(free_tag, data_head_tag) < allocated_count);
            wire        data_in_live = data_enqueue & (data_in_distance < allocated_count);

            wire        data_candidate_present = ~data_queue_empty | data_enqueue;
            wire        data_candidate_live = data_queue_empty ? data_in_live : data_head_live;
            wire [7:0]  data_candidate_tag = data_queue_empty ? data_in_tag : data_head_tag;
            wire [1:0]  data_candidate_bank = data_queue_empty ? data_in_bank : data_slot_bank[data_head*2 +: 2];
            wire [4:0]  data_candidate_row = data_queue_empty ? data_in_row : data_slot_row[data_head*5 +: 5];
            wire [63:0] data_candidate_data = data_queue_empty ? data_in_data : data_slot_data[data_head*64 +: 64];
            wire [7:0]  data_candidate_mask = entry_mask[data_candidate_tag[6:0]*8 +: 8];

            // Encode both halves with the entry's byte enables
            wire [91:0] data_candidate_word;

            stb_ecc_encode u_encode_lo (
                .payload ({3'b000, data_candidate_mask[3:0], data_candidate_data[31:0]}),
                .word    (data_candidate_word[45:0])
            );

            stb_ecc_encode u_encode_hi (
                .payload ({3'b000, data_candidate_mask[7:4], data_candidate_data[63:32]}),
                .word    (data_candidate_word[91:46])
            );

            // A retained write on pipe 1 stays the head of its pipe
            reg  [1:0]  data_issue_bank;
            wire        data_take_retained = data_retain[pipe];

            assign data_next_request[pipe] = data_take_retained | (data_candidate_present & data_candidate_live);
            assign data_next_bank[pipe*2 +: 2] = data_take_retained ? data_issue_bank : data_candidate_bank;

            wire        data_pop = ~data_take_retained & data_candidate_present;
            wire [2:0]  data_count_next = data_write_pointer - data_read_pointer + {2'b00, data_enqueue} + {2'b00, data_take_retained};

            // Advance the queue pointers
            always @(posedge clk) begin
                if (reset) begin
                    data_write_pointer <= 3'd0;
                    data_read_pointer <= 3'd0;
                    data_ready <= 1'b0;
                end else begin
                    data_write_pointer <= data_write_pointer + {2'b00, data_enqueue};
                    data_read_pointer <= data_read_pointer + {2'b00, data_pop};
                    data_ready <= data_count_next <= (DEPTH - 2);
                end
            end

            assign sd_ready_all[pipe] = data_ready;

            // Load the issue register
            reg  [7:0]  data_issue_tag_reg;
            reg  [4:0]  data_issue_row_reg;
            reg  [91:0] data_issue_word_reg;
            reg         data_issue_valid;
            reg         data_issue_blocked;
            reg  [BANKS-1:0] data_issue_select_reg;
            wire        data_issue_clock;

            stb_clock_gate u_data_issue_gate (
                .clk         (clk),
                .enable      (~data_take_retained & (~data_queue_empty | data_in_valid)),
                .test_enable (scan_en),
                .gated_clk   (data_issue_clock)
            );

            always @(posedge data_issue_clock) begin
                data_issue_tag_reg <= data_candidate_tag;
                data_issue_bank <= data_candidate_bank;
                data_issue_row_reg <= data_candidate_row;
                data_issue_word_reg <= data_candidate_word;
            end

            for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_data_select
                always @(posedge clk) begin
                    if (reset)
                        data_issue_select_reg[bank] <= 1'b0;
                    else
                        data_issue_select_reg[bank] <= data_next_request[pipe] & (data_next_bank[pipe*2 +: 2] == bank);
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    data_issue_valid <= 1'b0;
                    data_issue_blocked <= 1'b0;
                end else begin
                    data_issue_valid <= data_next_request[pipe];
                    data_issue_blocked <= (pipe == 1) & data_conflict;
                end
            end

            // A flush in this cycle drops the issued write of a removed store
            assign data_issue_removed[pipe] = flush_valid & flush_near & ~tag_older(data_issue_tag_reg, flush_tag);
            assign data_issue_tag[pipe*8 +: 8] = data_issue_tag_reg;
            assign data_issue_row[pipe*5 +: 5] = data_issue_row_reg;
            assign data_issue_word[pipe*92 +: 92] = data_issue_word_reg;
            assign data_issue_select[pipe*BANKS +: BANKS] = data_issue_select_reg;

            // Physical page input register
            reg         page_in_request;
            reg         page_in_ready;
            reg  [7:0]  page_in_tag;
            reg  [43:0] page_in_ppn;
            wire        page_in_clock;

            stb_clock_gate u_page_in_gate (
                .clk         (clk),
                .enable      (spa_valid[pipe]),
                .test_enable (scan_en),
                .gated_clk   (page_in_clock)
            );

            always @(posedge clk) begin
                if (reset) begin
                    page_in_request <= 1'b0;
                    page_in_ready <= 1'b0;
                end else begin
                    page_in_request <= spa_valid[pipe];
                    page_in_ready <= spa_ready_all[pipe];
                end
            end

            wire        page_in_valid = page_in_request & page_in_ready;

            always @(posedge page_in_clock) begin
                page_in_tag <= spa_tag[pipe*8 +: 8];
                page_in_ppn <= spa_ppn[pipe*44 +: 44];
            end

            wire [1:0]  page_in_bank = bank_of(page_in_tag[6:0]);
            wire [4:0]  page_in_row = row_of(page_in_tag[6:0]);
            wire [8:0]  page_in_distance = tag_distance(free_tag, page_in_tag);
            wire        page_in_flushed = flush_valid & (page_in_distance >= flush_distance);
            wire        page_enqueue = page_in_valid & ~page_in_flushed;

            // Page queue
            reg  [2:0]       page_write_pointer;
            reg  [2:0]       page_read_pointer;
            reg              page_ready;
            wire [DEPTH-1:0] page_alive;
            wire [DEPTH-1:0] page_slot_flushed;
            wire [DEPTH*8-1:0]  page_slot_tag;
            wire [DEPTH*2-1:0]  page_slot_bank;
            wire [DEPTH*5-1:0]  page_slot_row;
            wire [DEPTH*44-1:0] page_slot_ppn;

            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_page_slot
                reg  [7:0]  tag;
                reg  [1:0]  bank_number;
                reg  [4:0]  row;
                reg  [43:0] ppn;
                wire        slot_clock;

                stb_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (page_enqueue & (page_write_pointer[1:0] == slot)),
                    .test_enable (scan_en),
                    .gated_clk   (slot_clock)
                );

                always @(posedge slot_clock) begin
                    tag <= page_in_tag;
                    bank_number <= page_in_bank;
                    row <= page_in_row;
                    ppn <= page_in_ppn;
                end

                assign page_slot_tag[slot*8 +: 8] = tag;
                assign page_slot_bank[slot*2 +: 2] = bank_number;
                assign page_slot_row[slot*5 +: 5] = row;
                assign page_slot_ppn[slot*44 +: 44] = ppn;
            end

            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_page_alive
                wire flushed = flush_valid & (tag_distance(free_tag, page_slot_tag[slot*8 +: 8]) >= flush_distance);
                wire filled = page_enqueue & (page_write_pointer[1:0] == slot);
                reg  alive;

                always @(posedge clk) begin
                    if (reset)
                        alive <= 1'b0;
                    else if (filled)
                        alive <= 1'b1;
                    else if (flushed)
                        alive <= 1'b0;
                end

                assign page_alive[slot] = alive;
                assign page_slot_flushed[slot] = flushed;
            end

            // Take the queue head, or the input register when the queue is empty
            wire [1:0]  page_head = page_read_pointer[1:0];
            wire        page_queue_empty = page_write_pointer == page_read_pointer;
            wire [7:0]  page_head_tag = page_slot_tag[page_head*8 +: 8];
            wire        page_head_live = page_alive[page_head] & ~page_slot_flushed[page_head] & (tag_distance(free_tag, page_head_tag) < allocated_count);
            wire        page_in_live = page_enqueue & (page_in_distance < allocated_count);

            wire        page_candidate_present = ~page_queue_empty | page_enqueue;
            wire        page_candidate_live = page_queue_empty ? page_in_live : page_head_live;
            wire [7:0]  page_candidate_tag = page_queue_empty ? page_in_tag : page_head_tag;
            wire [1:0]  page_candidate_bank = page_queue_empty ? page_in_bank : page_slot_bank[page_head*2 +: 2];
            wire [4:0]  page_candidate_row = page_queue_empty ? page_in_row : page_slot_row[page_head*5 +: 5];
            wire [43:0] page_candidate_ppn = page_queue_empty ? page_in_ppn : page_slot_ppn[page_head*44 +: 44];

            // Add parity per half and fold the hash
            wire [45:0] page_candidate_word = {^page_candidate_ppn[43:22], ^page_candidate_ppn[21:0], page_candidate_ppn};
            wire [9:0]  page_candidate_hash = page_candidate_ppn[9:0] ^ page_candidate_ppn[19:10] ^ page_candidate_ppn[29:20] ^ page_candidate_ppn[39:30] ^ {6'b000000, page_candidate_ppn[43:40]};

            reg  [1:0]  page_issue_bank;
            wire        page_take_retained = page_retain[pipe];

            assign page_next_request[pipe] = page_take_retained | (page_candidate_present & page_candidate_live);
            assign page_next_bank[pipe*2 +: 2] = page_take_retained ? page_issue_bank : page_candidate_bank;

            wire        page_pop = ~page_take_retained & page_candidate_present;
            wire [2:0]  page_count_next = page_write_pointer - page_read_pointer + {2'b00, page_enqueue} + {2'b00, page_take_retained};

            always @(posedge clk) begin
                if (reset) begin
                    page_write_pointer <= 3'd0;
                    page_read_pointer <= 3'd0;
                    page_ready <= 1'b0;
                end else begin
                    page_write_pointer <= page_write_pointer + {2'b00, page_enqueue};
                    page_read_pointer <= page_read_pointer + {2'b00, page_pop};
                    page_ready <= page_count_next <= (DEPTH - 2);
                end
            end

            assign spa_ready_all[pipe] = page_ready;

            // Load the issue register
            reg  [7:0]  page_issue_tag_reg;
            reg  [4:0]  page_issue_row_reg;
            reg  [45:0] page_issue_word_reg;
            reg  [9:0]  page_issue_hash_reg;
            reg         page_issue_valid;
            reg         page_issue_blocked;
            reg  [BANKS-1:0] page_issue_select_reg;
            wire        page_issue_clock;

            stb_clock_gate u_page_issue_gate (
                .clk         (clk),
                .enable      (~page_take_retained & (~page_queue_empty | page_in_valid)),
                .test_enable (scan_en),
                .gated_clk   (page_issue_clock)
            );

            always @(posedge page_issue_clock) begin
                page_issue_tag_reg <= page_candidate_tag;
                page_issue_bank <= page_candidate_bank;
                page_issue_row_reg <= page_candidate_row;
                page_issue_word_reg <= page_candidate_word;
                page_issue_hash_reg <= page_candidate_hash;
            end

            for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_page_select
                always @(posedge clk) begin
                    if (reset)
                        page_issue_select_reg[bank] <= 1'b0;
                    else
                        page_issue_select_reg[bank] <= page_next_request[pipe] & (page_next_bank[pipe*2 +: 2] == bank);
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    page_issue_valid <= 1'b0;
                    page_issue_blocked <= 1'b0;
                end else begin
                    page_issue_valid <= page_next_request[pipe];
                    page_issue_blocked <= (pipe == 1) & page_conflict;
                end
            end

            assign page_issue_removed[pipe] = flush_valid & flush_near & ~tag_older(page_issue_tag_reg, flush_tag);
            assign page_issue_tag[pipe*8 +: 8] = page_issue_tag_reg;
            assign page_issue_row[pipe*5 +: 5] = page_issue_row_reg;
            assign page_issue_word[pipe*46 +: 46] = page_issue_word_reg;
            assign page_issue_hash[pipe*10 +: 10] = page_issue_hash_reg;
            assign page_issue_select[pipe*BANKS +: BANKS] = page_issue_select_reg;

            // Present the issued write
            if (pipe == 0) begin : gen_first
                assign data_present[0] = data_issue_valid & ~data_issue_removed[0];
                assign data_retain[0] = 1'b0;
                assign page_present[0] = page_issue_valid & ~page_issue_removed[0];
                assign page_retain[0] = 1'b0;
            end else begin : gen_second
                // Pipe 1 lost its bank to pipe 0 when the write was issued.
                // It still writes now if a flush drops pipe 0's write, and
                // otherwise stays in its issue register for the next cycle.
                assign data_present[1] = data_issue_valid & ~data_issue_removed[1] & (~data_issue_blocked | data_issue_removed[0]);
                assign data_retain[1] = data_issue_valid & data_issue_blocked & ~data_issue_removed[1] & ~data_issue_removed[0];
                assign page_present[1] = page_issue_valid & ~page_issue_removed[1] & (~page_issue_blocked | page_issue_removed[0]);
                assign page_retain[1] = page_issue_valid & page_issue_blocked & ~page_issue_removed[1] & ~page_issue_removed[0];
            end
        end

        // Steer the issue registers to their banks
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_bank_port
            wire data_from_pipe0 = data_issue_select[bank] & data_present[0];
            wire data_from_pipe1 = data_issue_select[BANKS + bank] & data_present[1];
            wire page_from_pipe0 = page_issue_select[bank] & page_present[0];
            wire page_from_pipe1 = page_issue_select[BANKS + bank] & page_present[1];

            assign data_write_enable[bank] = data_from_pipe0 | data_from_pipe1;
            assign data_write_row[bank*5 +: 5] = data_from_pipe1 ? data_issue_row[9:5] : data_issue_row[4:0];
            assign data_write_word[bank*92 +: 92] = data_from_pipe1 ? data_issue_word[183:92] : data_issue_word[91:0];
            assign page_write_enable[bank] = page_from_pipe0 | page_from_pipe1;
            assign page_write_row[bank*5 +: 5] = page_from_pipe1 ? page_issue_row[9:5] : page_issue_row[4:0];
            assign page_write_word[bank*46 +: 46] = page_from_pipe1 ? page_issue_word[91:46] : page_issue_word[45:0];
        end
    endgenerate

    // Mark entries in the cycle their macro write is presented
    assign data_set_valid = data_present;
    assign data_set_index0 = data_issue_tag[6:0];
    assign data_set_index1 = data_issue_tag[14:8];
    assign page_set_valid = page_present;
    assign page_set_index0 = page_issue_tag[6:0];
    assign page_set_index1 = page_issue_tag[14:8];
    assign page_set_hash0 = page_issue_hash[9:0];
    assign page_set_hash1 = page_issue_hash[19:10];

endmodule
