// Store queue pointers and control

module stb_queue_control #(
    parameter ENTRIES = 96
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        sa0_valid,
    input  wire [23:3] sa0_vaddr,
    input  wire [7:0]  sa0_mask,
    input  wire        sa1_valid,
    input  wire [23:3] sa1_vaddr,
    input  wire [7:0]  sa1_mask,
    output wire        sa0_ready,
    output wire        sa1_ready,
    output wire [7:0]  sa0_tag,
    output wire [7:0]  sa1_tag,

    input  wire [1:0]  rob_commit_count,
    input  wire        rob_flush_valid,
    input  wire [7:0]  rob_flush_tag,
    input  wire        rob_fence_valid,
    output wire        rob_fence_done,
    output wire        core_ready,

    input  wire        drain_issue,
    input  wire [7:0]  drain_issue_tag,
    input  wire        drain_retire,
    input  wire        cfg_drain_pause,
    input  wire [6:0]  cfg_watermark,

    output wire [7:0]  free_tag,
    output wire [7:0]  visible_tag,
    output wire [7:0]  drain_tag,
    output wire [7:0]  commit_tag,
    output wire [7:0]  tail_tag,

    output wire [1:0]  alloc_valid,
    output wire [6:0]  alloc_index0,
    output wire [6:0]  alloc_index1,
    output wire [8:0]  alloc_offset0,
    output wire [8:0]  alloc_offset1,
    output wire [11:0] alloc_ptag0,
    output wire [11:0] alloc_ptag1,
    output wire [7:0]  alloc_mask0,
    output wire [7:0]  alloc_mask1,

    output wire        flush_valid,
    output wire [7:0]  flush_tag,
    output wire        drain_open,
    output wire [6:0]  occupancy
);

    localparam VISIBLE_DELAY = 4;
    localparam HOLD = 16;
    localparam AGE_SNAPSHOTS = 9;
    localparam MIN_FREE = 4;

    // Advance a tag by up to three entries
    function [7:0] tag_add;
        input [7:0] tag;
        input [1:0] count;
        reg   [7:0] sum;
        begin
            sum = {1'b0, tag[6:0]} + {6'd0, count};
            if (sum >= ENTRIES)
                tag_add = {~tag[7], sum[6:0] - ENTRIES[6:0]};
            else
                tag_add = {tag[7], sum[6:0]};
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

    reg        sa0_ready_reg;
    reg        sa1_ready_reg;
    reg  [7:0] sa0_tag_reg;
    reg  [7:0] sa1_tag_reg;

    // Store address input registers
    reg         alloc_in_request0;
    reg         alloc_in_request1;
    reg         alloc_in_ready;
    reg  [23:3] alloc_in_vaddr0;
    reg  [23:3] alloc_in_vaddr1;
    reg  [7:0]  alloc_in_mask0;
    reg  [7:0]  alloc_in_mask1;
    wire        alloc_in_clock0;
    wire        alloc_in_clock1;

    stb_clock_gate u_alloc_gate0 (
        .clk         (clk),
        .enable      (sa0_valid),
        .test_enable (scan_en),
        .gated_clk   (alloc_in_clock0)
    );

    stb_clock_gate u_alloc_gate1 (
        .clk         (clk),
        .enable      (sa1_valid),
        .test_enable (scan_en),
        .gated_clk   (alloc_in_clock1)
    );

    always @(posedge alloc_in_clock0) begin
        alloc_in_vaddr0 <= sa0_vaddr;
        alloc_in_mask0 <= sa0_mask;
    end

    always @(posedge alloc_in_clock1) begin
        alloc_in_vaddr1 <= sa1_vaddr;
        alloc_in_mask1 <= sa1_mask;
    end

    // Reorder buffer input registers
    reg  [1:0] commit_in_count;
    reg        flush_in_request;
    reg  [7:0] flush_in_tag;
    reg        fence_in_request;

    // Ready of the load and reorder buffer ports, and its copy one cycle later
    reg        core_ready_reg;
    reg        core_ready_delayed;

    always @(posedge clk) begin
        if (reset) begin
            alloc_in_request0 <= 1'b0;
            alloc_in_request1 <= 1'b0;
            alloc_in_ready <= 1'b0;
            commit_in_count <= 2'd0;
            flush_in_request <= 1'b0;
            flush_in_tag <= 8'd0;
            fence_in_request <= 1'b0;
            core_ready_reg <= 1'b0;
            core_ready_delayed <= 1'b0;
        end else begin
            alloc_in_request0 <= sa0_valid;
            alloc_in_request1 <= sa1_valid;
            alloc_in_ready <= sa0_ready_reg;
            commit_in_count <= rob_commit_count;
            flush_in_request <= rob_flush_valid;
            flush_in_tag <= rob_flush_tag;
            fence_in_request <= rob_fence_valid;
            core_ready_reg <= 1'b1;
            core_ready_delayed <= core_ready_reg;
        end
    end

    // Pointers
    reg  [7:0] free_reg;
    reg  [7:0] visible_reg;
    reg  [7:0] drain_reg;
    reg  [7:0] commit_reg;
    reg  [7:0] tail_reg;
    reg  [6:0] occupancy_reg;

    // Take reorder buffer requests only where rob_ready was high
    wire [1:0] commit_count = core_ready_delayed ? commit_in_count : 2'd0;
    wire       flush_in_valid = flush_in_request & core_ready_delayed;
    wire       fence_in_valid = fence_in_request & core_ready_delayed;

    // A store on sa1 alone breaks the port rule and is not taken.
    wire       alloc_in_valid0 = alloc_in_request0 & alloc_in_ready;
    wire       alloc_in_valid1 = alloc_in_request1 & alloc_in_request0 & alloc_in_ready;
    wire [1:0] alloc_in_count = {1'b0, alloc_in_valid0} + {1'b0, alloc_in_valid1};
    wire [7:0] tail_add_one = tag_add(tail_reg, 2'd1);

    // Place the flush tag against the tail. occupancy_reg holds the distance
    // from free to tail, so only the flush tag's distance is computed here,
    // and each allocation count has its own compare ahead of the late select.
    wire [8:0] flush_distance = tag_distance(free_reg, flush_in_tag);
    wire [8:0] tail_distance = {2'b00, occupancy_reg};
    wire       flush_after_tail = flush_distance > tail_distance;
    wire       flush_after_second = flush_distance > tail_distance + 9'd1;
    wire       flush_within_pair = flush_distance <= tail_distance + 9'd2;

    // Apply the flush unless its tag is beyond the tail after allocation
    wire       flush_reach = alloc_in_valid1 ? flush_within_pair :
                             alloc_in_valid0 ? ~flush_after_second : ~flush_after_tail;
    wire       flush_apply = flush_in_valid & flush_reach;

    // Write the entry of every allocation, even one that this cycle's flush
    // removes. Such an entry lies beyond the new tail and stays free, and
    // the flush compare is kept off the write enables of every entry.
    assign alloc_valid[0] = alloc_in_valid0;
    assign alloc_valid[1] = alloc_in_valid1;
    assign alloc_index0 = tail_reg[6:0];
    assign alloc_index1 = tail_add_one[6:0];
    assign alloc_offset0 = alloc_in_vaddr0[11:3];
    assign alloc_offset1 = alloc_in_vaddr1[11:3];
    assign alloc_ptag0 = alloc_in_vaddr0[23:12];
    assign alloc_ptag1 = alloc_in_vaddr1[23:12];
    assign alloc_mask0 = alloc_in_mask0;
    assign alloc_mask1 = alloc_in_mask1;

    wire [7:0] tail_grown = tag_add(tail_reg, alloc_in_count);
    wire [7:0] tail_next = flush_apply ? flush_in_tag : tail_grown;
    wire [7:0] commit_next = tag_add(commit_reg, commit_count);
    wire [7:0] drain_next = tag_add(drain_reg, {1'b0, drain_retire});

    // Delay drain retirements to the visible and free pointers
    reg  [HOLD-2:0] retire_line;
    wire            retire_line_clock;

    stb_clock_gate u_retire_line_gate (
        .clk         (clk),
        .enable      (drain_retire | (|retire_line) | reset),
        .test_enable (scan_en),
        .gated_clk   (retire_line_clock)
    );

    always @(posedge retire_line_clock) begin
        if (reset)
            retire_line <= {(HOLD-1){1'b0}};
        else
            retire_line <= {retire_line[HOLD-3:0], drain_retire};
    end

    wire [7:0] visible_next = tag_add(visible_reg, {1'b0, retire_line[VISIBLE_DELAY-2]});
    wire [7:0] free_next = tag_add(free_reg, {1'b0, retire_line[HOLD-2]});

    // Count both outcomes of the flush, then select
    wire [8:0] allocated_grown = tag_distance(free_next, tail_grown);
    wire [8:0] allocated_flushed = tag_distance(free_next, flush_in_tag);
    wire [8:0] allocated_next = flush_apply ? allocated_flushed : allocated_grown;

    always @(posedge clk) begin
        if (reset) begin
            free_reg <= 8'd0;
            visible_reg <= 8'd0;
            drain_reg <= 8'd0;
            commit_reg <= 8'd0;
            tail_reg <= 8'd0;
        end else begin
            free_reg <= free_next;
            visible_reg <= visible_next;
            drain_reg <= drain_next;
            commit_reg <= commit_next;
            tail_reg <= tail_next;
        end
    end

    // Keep four entries for the pairs of the two cycles that ready cannot see yet
    wire sa_ready_grown = allocated_grown <= (ENTRIES - MIN_FREE);
    wire sa_ready_flushed = allocated_flushed <= (ENTRIES - MIN_FREE);
    wire sa_ready_next = flush_apply ? sa_ready_flushed : sa_ready_grown;
    wire [7:0] tag_after_grown = tag_add(tail_reg, alloc_in_count + 2'd1);
    wire [7:0] tag_after_flush = tag_add(flush_in_tag, 2'd1);

    always @(posedge clk) begin
        if (reset) begin
            sa0_ready_reg <= 1'b0;
            sa1_ready_reg <= 1'b0;
            sa0_tag_reg <= 8'd0;
            sa1_tag_reg <= 8'd1;
            occupancy_reg <= 7'd0;
        end else begin
            sa0_ready_reg <= sa_ready_next;
            sa1_ready_reg <= sa_ready_next;
            sa0_tag_reg <= tail_next;
            sa1_tag_reg <= flush_apply ? tag_after_flush : tag_after_grown;
            occupancy_reg <= allocated_next[6:0];
        end
    end

    // Fence
    reg        fence_pending;
    reg        fence_done_reg;
    reg  [7:0] fence_target;
    wire       fence_reached = drain_next == commit_next;
    wire       fence_pending_next = fence_in_valid ? ~fence_reached : fence_pending & (drain_next != fence_target);

    always @(posedge clk) begin
        if (reset) begin
            fence_pending <= 1'b0;
            fence_done_reg <= 1'b0;
            fence_target <= 8'd0;
        end else begin
            fence_pending <= fence_pending_next;
            fence_done_reg <= (fence_in_valid | fence_pending) & ~fence_pending_next;
            if (fence_in_valid)
                fence_target <= commit_next;
        end
    end

    // Sample the commit pointer every 8 cycles. A store older than the
    // ninth snapshot has been committed for at least 64 cycles.
    reg  [2:0]                 age_phase;
    reg  [AGE_SNAPSHOTS*8-1:0] age_snapshot;
    wire [7:0]                 age_oldest = age_snapshot[AGE_SNAPSHOTS*8-1 -: 8];
    wire                       age_active = (commit_next != drain_reg) | (age_oldest != commit_next);
    wire                       age_shift = age_active & (age_phase == 3'd7);
    wire                       age_clock;

    always @(posedge clk) begin
        if (reset)
            age_phase <= 3'd0;
        else if (age_active)
            age_phase <= age_phase + 3'd1;
    end

    stb_clock_gate u_age_gate (
        .clk         (clk),
        .enable      (age_shift | reset),
        .test_enable (scan_en),
        .gated_clk   (age_clock)
    );

    always @(posedge age_clock) begin
        if (reset)
            age_snapshot <= {(AGE_SNAPSHOTS*8){1'b0}};
        else
            age_snapshot <= {age_snapshot[(AGE_SNAPSHOTS-1)*8-1:0], commit_next};
    end

    // Open the drain for the next store to be issued. Both outcomes of this
    // cycle's issue are compared ahead, because the issue decides late.
    wire [8:0] waiting_now = tag_distance(drain_issue_tag, commit_next);
    wire [8:0] age_distance = tag_distance(drain_issue_tag, age_oldest);
    wire       watermark_stay = waiting_now >= {2'b00, cfg_watermark};
    wire       watermark_step = waiting_now > {2'b00, cfg_watermark};
    wire       aged_stay = (age_distance != 9'd0) & (age_distance <= waiting_now);
    wire       aged_step = (age_distance > 9'd1) & (age_distance <= waiting_now);
    wire       watermark_next = drain_issue ? watermark_step : watermark_stay;
    wire       aged_next = drain_issue ? aged_step : aged_stay;
    reg        drain_open_reg;

    always @(posedge clk) begin
        if (reset)
            drain_open_reg <= 1'b0;
        else
            drain_open_reg <= fence_pending_next | (~cfg_drain_pause & (watermark_next | aged_next));
    end

    // Outputs
    assign sa0_ready = sa0_ready_reg;
    assign sa1_ready = sa1_ready_reg;
    assign sa0_tag = sa0_tag_reg;
    assign sa1_tag = sa1_tag_reg;
    assign rob_fence_done = fence_done_reg;
    assign core_ready = core_ready_reg;
    assign free_tag = free_reg;
    assign visible_tag = visible_reg;
    assign drain_tag = drain_reg;
    assign commit_tag = commit_reg;
    assign tail_tag = tail_reg;
    assign flush_valid = flush_in_valid;
    assign flush_tag = flush_in_tag;
    assign drain_open = drain_open_reg;
    assign occupancy = occupancy_reg;

endmodule
