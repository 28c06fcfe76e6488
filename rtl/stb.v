// Store buffer top

module stb #(
    parameter ENTRIES = 81
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out,

    input  wire         ld0_valid,
    input  wire [23:3]  ld0_vaddr,
    input  wire [7:0]   ld0_mask,
    input  wire [7:0]   ld0_store_tag,
    input  wire [6:0]   ld0_load_id,
    output wire         ld0_ready,
    output wire         ld0_fwd_valid,
    output wire [1:0]   ld0_fwd_status,
    output wire         ld0_fwd_pending,
    output wire [63:0]  ld0_fwd_data,
    output wire [7:0]   ld0_fwd_entry,
    output wire [6:0]   ld0_fwd_load_id,

    input  wire         ld1_valid,
    input  wire [23:3]  ld1_vaddr,
    input  wire [7:0]   ld1_mask,
    input  wire [7:0]   ld1_store_tag,
    input  wire [6:0]   ld1_load_id,
    output wire         ld1_ready,
    output wire         ld1_fwd_valid,
    output wire [1:0]   ld1_fwd_status,
    output wire         ld1_fwd_pending,
    output wire [63:0]  ld1_fwd_data,
    output wire [7:0]   ld1_fwd_entry,
    output wire [6:0]   ld1_fwd_load_id,

    input  wire         lpa0_valid,
    input  wire [43:0]  lpa0_ppn,
    input  wire [11:3]  lpa0_vaddr,
    input  wire [7:0]   lpa0_mask,
    input  wire [7:0]   lpa0_store_tag,
    input  wire         lpa0_fwd_hit,
    input  wire [7:0]   lpa0_fwd_entry,
    input  wire [6:0]   lpa0_load_id,
    output wire         lpa0_ready,
    output wire         lpa0_done,
    output wire         lpa0_squash,
    output wire [6:0]   lpa0_done_load_id,

    input  wire         lpa1_valid,
    input  wire [43:0]  lpa1_ppn,
    input  wire [11:3]  lpa1_vaddr,
    input  wire [7:0]   lpa1_mask,
    input  wire [7:0]   lpa1_store_tag,
    input  wire         lpa1_fwd_hit,
    input  wire [7:0]   lpa1_fwd_entry,
    input  wire [6:0]   lpa1_load_id,
    output wire         lpa1_ready,
    output wire         lpa1_done,
    output wire         lpa1_squash,
    output wire [6:0]   lpa1_done_load_id,

    input  wire         sa0_valid,
    input  wire [23:3]  sa0_vaddr,
    input  wire [7:0]   sa0_mask,
    output wire         sa0_ready,
    output wire [7:0]   sa0_tag,

    input  wire         sa1_valid,
    input  wire [23:3]  sa1_vaddr,
    input  wire [7:0]   sa1_mask,
    output wire         sa1_ready,
    output wire [7:0]   sa1_tag,

    input  wire         spa0_valid,
    input  wire [7:0]   spa0_tag,
    input  wire [43:0]  spa0_ppn,
    output wire         spa0_ready,

    input  wire         spa1_valid,
    input  wire [7:0]   spa1_tag,
    input  wire [43:0]  spa1_ppn,
    output wire         spa1_ready,

    input  wire         sd0_valid,
    input  wire [7:0]   sd0_tag,
    input  wire [63:0]  sd0_data,
    output wire         sd0_ready,

    input  wire         sd1_valid,
    input  wire [7:0]   sd1_tag,
    input  wire [63:0]  sd1_data,
    output wire         sd1_ready,

    input  wire [1:0]   rob_commit_count,
    input  wire         rob_flush_valid,
    input  wire [7:0]   rob_flush_tag,
    input  wire         rob_fence_valid,
    output wire         rob_fence_done,
    output wire         rob_ready,

    output wire         dr_valid,
    output wire [55:0]  dr_addr,
    output wire [63:0]  dr_data,
    output wire [7:0]   dr_mask,
    input  wire         dr_ready,

    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_in_ready,
    input  wire [6:0]   ring_node_id,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,
    input  wire         ring_out_ready
);

    localparam BANKS = (ENTRIES > 96) ? 4 : 3;

    // Reset synchronizers
    wire reset;
    wire ring_reset;

    stb_reset_sync u_reset_sync (
        .clk           (clk),
        .reset_n_async (rst_n),
        .reset         (reset)
    );

    stb_reset_sync u_ring_reset_sync (
        .clk           (ring_clk),
        .reset_n_async (ring_rst_n),
        .reset         (ring_reset)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 9'd0;

    // Pointers and allocation
    wire [7:0]  free_tag;
    wire [7:0]  visible_tag;
    wire [7:0]  drain_tag;
    wire [7:0]  commit_tag;
    wire [7:0]  tail_tag;
    wire [1:0]  alloc_valid;
    wire [6:0]  alloc_index0;
    wire [6:0]  alloc_index1;
    wire [8:0]  alloc_offset0;
    wire [8:0]  alloc_offset1;
    wire [11:0] alloc_ptag0;
    wire [11:0] alloc_ptag1;
    wire [7:0]  alloc_mask0;
    wire [7:0]  alloc_mask1;
    wire        flush_valid;
    wire [7:0]  flush_tag;
    wire        drain_open;
    wire [6:0]  occupancy;
    wire        core_ready;

    // Share one ready register among the load and reorder buffer ports
    assign ld0_ready = core_ready;
    assign ld1_ready = core_ready;
    assign lpa0_ready = core_ready;
    assign lpa1_ready = core_ready;
    assign rob_ready = core_ready;

    // Configuration and events
    wire        cfg_forward_disable;
    wire        cfg_drain_pause;
    wire        cfg_ecc_correct_disable;
    wire [6:0]  cfg_watermark;
    wire [2:0]  fwd_ecc_corrected;
    wire [2:0]  fwd_ecc_uncorrectable;
    wire [1:0]  check_parity_error;
    wire        drain_ecc_corrected;
    wire        drain_ecc_uncorrectable;
    wire        drain_parity_error;
    wire        store_dropped;

    // Entry state
    wire [ENTRIES-1:0]   entry_data_written;
    wire [ENTRIES-1:0]   entry_page_known;
    wire [ENTRIES-1:0]   entry_forward_block;
    wire [ENTRIES*9-1:0] entry_offset;
    wire [ENTRIES*8-1:0] entry_mask;

    // Writes
    wire [1:0]  data_set_valid;
    wire [6:0]  data_set_index0;
    wire [6:0]  data_set_index1;
    wire [1:0]  page_set_valid;
    wire [6:0]  page_set_index0;
    wire [6:0]  page_set_index1;
    wire [9:0]  page_set_hash0;
    wire [9:0]  page_set_hash1;
    wire [1:0]  block_set_valid;
    wire [6:0]  block_set_index0;
    wire [6:0]  block_set_index1;

    // Lookup and check fields
    wire [83:0] lookup_vaddr_copy0;
    wire [83:0] lookup_vaddr_copy1;
    wire [31:0] lookup_mask_copy0;
    wire [31:0] lookup_mask_copy1;
    wire [31:0] lookup_tag_copy0;
    wire [31:0] lookup_tag_copy1;
    wire [ENTRIES-1:0] lookup_low_select0;
    wire [ENTRIES-1:0] lookup_low_select1;
    wire [ENTRIES-1:0] lookup_high_select0;
    wire [ENTRIES-1:0] lookup_high_select1;
    wire [1:0]  lookup_low_found;
    wire [1:0]  lookup_pending;
    wire [1:0]  lookup_none_older;
    wire [7:0]  window_visible_tag;
    wire [9:0]  check_hash0;
    wire [9:0]  check_hash1;
    wire [8:0]  check_offset0;
    wire [8:0]  check_offset1;
    wire [7:0]  check_mask0;
    wire [7:0]  check_mask1;
    wire [7:0]  check_store_tag0;
    wire [7:0]  check_store_tag1;
    wire [1:0]  check_forward_hit;
    wire [7:0]  check_forward_tag0;
    wire [7:0]  check_forward_tag1;
    wire [1:0]  check_conflict;
    wire [1:0]  check_pending;
    wire [1:0]  check_forward_outside;
    wire [1:0]  check_forward_page_known;

    // Bank ports
    wire [BANKS-1:0]    fwd_read_enable;
    wire [BANKS*5-1:0]  fwd_read_row;
    wire [BANKS*92-1:0] fwd_read_data;
    wire [BANKS-1:0]    drain_read_enable;
    wire [BANKS*5-1:0]  drain_read_row;
    wire [BANKS*92-1:0] drain_read_data;
    wire [BANKS-1:0]    page_read_enable;
    wire [BANKS*5-1:0]  page_read_row;
    wire [BANKS*46-1:0] page_read_data;
    wire [BANKS-1:0]    data_write_enable;
    wire [BANKS*5-1:0]  data_write_row;
    wire [BANKS*92-1:0] data_write_word;
    wire [BANKS-1:0]    page_write_enable;
    wire [BANKS*5-1:0]  page_write_row;
    wire [BANKS*46-1:0] page_write_word;

    // Drain requests to the read ports
    wire        drain_page_req;
    wire        drain_page_urgent;
    wire [6:0]  drain_page_index;
    wire        drain_page_grant;
    wire        drain_fwd_req;
    wire [6:0]  drain_fwd_index;
    wire        drain_fwd_grant;
    wire        drain_fwd_valid;
    wire [63:0] drain_fwd_data;
    wire [7:0]  drain_fwd_mask;
    wire        drain_fwd_uncorrectable;
    wire        drain_issue;
    wire [7:0]  drain_issue_tag;
    wire        drain_retire;

    stb_queue_control #(
        .ENTRIES (ENTRIES)
    ) u_queue_control (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .sa0_valid        (sa0_valid),
        .sa0_vaddr        (sa0_vaddr),
        .sa0_mask         (sa0_mask),
        .sa1_valid        (sa1_valid),
        .sa1_vaddr        (sa1_vaddr),
        .sa1_mask         (sa1_mask),
        .sa0_ready        (sa0_ready),
        .sa1_ready        (sa1_ready),
        .sa0_tag          (sa0_tag),
        .sa1_tag          (sa1_tag),
        .rob_commit_count (rob_commit_count),
        .rob_flush_valid  (rob_flush_valid),
        .rob_flush_tag    (rob_flush_tag),
        .rob_fence_valid  (rob_fence_valid),
        .rob_fence_done   (rob_fence_done),
        .core_ready       (core_ready),
        .drain_issue      (drain_issue),
        .drain_issue_tag  (drain_issue_tag),
        .drain_retire     (drain_retire),
        .cfg_drain_pause  (cfg_drain_pause),
        .cfg_watermark    (cfg_watermark),
        .free_tag         (free_tag),
        .visible_tag      (visible_tag),
        .drain_tag        (drain_tag),
        .commit_tag       (commit_tag),
        .tail_tag         (tail_tag),
        .alloc_valid      (alloc_valid),
        .alloc_index0     (alloc_index0),
        .alloc_index1     (alloc_index1),
        .alloc_offset0    (alloc_offset0),
        .alloc_offset1    (alloc_offset1),
        .alloc_ptag0      (alloc_ptag0),
        .alloc_ptag1      (alloc_ptag1),
        .alloc_mask0      (alloc_mask0),
        .alloc_mask1      (alloc_mask1),
        .flush_valid      (flush_valid),
        .flush_tag        (flush_tag),
        .drain_open       (drain_open),
        .occupancy        (occupancy)
    );

    stb_write_pipe #(
        .ENTRIES (ENTRIES)
    ) u_write_pipe (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .sd0_valid         (sd0_valid),
        .sd0_tag           (sd0_tag),
        .sd0_data          (sd0_data),
        .sd0_ready         (sd0_ready),
        .sd1_valid         (sd1_valid),
        .sd1_tag           (sd1_tag),
        .sd1_data          (sd1_data),
        .sd1_ready         (sd1_ready),
        .spa0_valid        (spa0_valid),
        .spa0_tag          (spa0_tag),
        .spa0_ppn          (spa0_ppn),
        .spa0_ready        (spa0_ready),
        .spa1_valid        (spa1_valid),
        .spa1_tag          (spa1_tag),
        .spa1_ppn          (spa1_ppn),
        .spa1_ready        (spa1_ready),
        .free_tag          (free_tag),
        .tail_tag          (tail_tag),
        .flush_valid       (flush_valid),
        .flush_tag         (flush_tag),
        .entry_mask        (entry_mask),
        .data_write_enable (data_write_enable),
        .data_write_row    (data_write_row),
        .data_write_word   (data_write_word),
        .page_write_enable (page_write_enable),
        .page_write_row    (page_write_row),
        .page_write_word   (page_write_word),
        .data_set_valid    (data_set_valid),
        .data_set_index0   (data_set_index0),
        .data_set_index1   (data_set_index1),
        .page_set_valid    (page_set_valid),
        .page_set_index0   (page_set_index0),
        .page_set_index1   (page_set_index1),
        .page_set_hash0    (page_set_hash0),
        .page_set_hash1    (page_set_hash1)
    );

    stb_entry_array #(
        .ENTRIES (ENTRIES)
    ) u_entry_array (
        .clk                      (clk),
        .reset                    (reset),
        .scan_en                  (scan_en),
        .free_tag                 (free_tag),
        .visible_tag              (visible_tag),
        .tail_tag                 (tail_tag),
        .alloc_valid              (alloc_valid),
        .alloc_index0             (alloc_index0),
        .alloc_index1             (alloc_index1),
        .alloc_offset0            (alloc_offset0),
        .alloc_offset1            (alloc_offset1),
        .alloc_ptag0              (alloc_ptag0),
        .alloc_ptag1              (alloc_ptag1),
        .alloc_mask0              (alloc_mask0),
        .alloc_mask1              (alloc_mask1),
        .data_set_valid           (data_set_valid),
        .data_set_index0          (data_set_index0),
        .data_set_index1          (data_set_index1),
        .page_set_valid           (page_set_valid),
        .page_set_index0          (page_set_index0),
        .page_set_index1          (page_set_index1),
        .page_set_hash0           (page_set_hash0),
        .page_set_hash1           (page_set_hash1),
        .block_set_valid          (block_set_valid),
        .block_set_index0         (block_set_index0),
        .block_set_index1         (block_set_index1),
        .lookup_vaddr_copy0       (lookup_vaddr_copy0),
        .lookup_vaddr_copy1       (lookup_vaddr_copy1),
        .lookup_mask_copy0        (lookup_mask_copy0),
        .lookup_mask_copy1        (lookup_mask_copy1),
        .lookup_tag_copy0         (lookup_tag_copy0),
        .lookup_tag_copy1         (lookup_tag_copy1),
        .check_hash0              (check_hash0),
        .check_hash1              (check_hash1),
        .check_offset0            (check_offset0),
        .check_offset1            (check_offset1),
        .check_mask0              (check_mask0),
        .check_mask1              (check_mask1),
        .check_store_tag0         (check_store_tag0),
        .check_store_tag1         (check_store_tag1),
        .check_forward_hit        (check_forward_hit),
        .check_forward_tag0       (check_forward_tag0),
        .check_forward_tag1       (check_forward_tag1),
        .entry_data_written       (entry_data_written),
        .entry_page_known         (entry_page_known),
        .entry_forward_block      (entry_forward_block),
        .entry_offset             (entry_offset),
        .entry_mask               (entry_mask),
        .lookup_low_select0       (lookup_low_select0),
        .lookup_low_select1       (lookup_low_select1),
        .lookup_high_select0      (lookup_high_select0),
        .lookup_high_select1      (lookup_high_select1),
        .lookup_low_found         (lookup_low_found),
        .lookup_pending           (lookup_pending),
        .lookup_none_older        (lookup_none_older),
        .window_visible_tag       (window_visible_tag),
        .check_conflict           (check_conflict),
        .check_pending            (check_pending),
        .check_forward_outside    (check_forward_outside),
        .check_forward_page_known (check_forward_page_known)
    );

    stb_lookup_pipe #(
        .ENTRIES (ENTRIES)
    ) u_lookup_pipe (
        .clk                     (clk),
        .reset                   (reset),
        .scan_en                 (scan_en),
        .core_ready              (core_ready),
        .cfg_forward_disable     (cfg_forward_disable),
        .cfg_ecc_correct_disable (cfg_ecc_correct_disable),
        .ld0_valid               (ld0_valid),
        .ld0_vaddr               (ld0_vaddr),
        .ld0_mask                (ld0_mask),
        .ld0_store_tag           (ld0_store_tag),
        .ld0_load_id             (ld0_load_id),
        .ld0_fwd_valid           (ld0_fwd_valid),
        .ld0_fwd_status          (ld0_fwd_status),
        .ld0_fwd_pending         (ld0_fwd_pending),
        .ld0_fwd_data            (ld0_fwd_data),
        .ld0_fwd_entry           (ld0_fwd_entry),
        .ld0_fwd_load_id         (ld0_fwd_load_id),
        .ld1_valid               (ld1_valid),
        .ld1_vaddr               (ld1_vaddr),
        .ld1_mask                (ld1_mask),
        .ld1_store_tag           (ld1_store_tag),
        .ld1_load_id             (ld1_load_id),
        .ld1_fwd_valid           (ld1_fwd_valid),
        .ld1_fwd_status          (ld1_fwd_status),
        .ld1_fwd_pending         (ld1_fwd_pending),
        .ld1_fwd_data            (ld1_fwd_data),
        .ld1_fwd_entry           (ld1_fwd_entry),
        .ld1_fwd_load_id         (ld1_fwd_load_id),
        .lookup_vaddr_copy0      (lookup_vaddr_copy0),
        .lookup_vaddr_copy1      (lookup_vaddr_copy1),
        .lookup_mask_copy0       (lookup_mask_copy0),
        .lookup_mask_copy1       (lookup_mask_copy1),
        .lookup_tag_copy0        (lookup_tag_copy0),
        .lookup_tag_copy1        (lookup_tag_copy1),
        .lookup_low_select0      (lookup_low_select0),
        .lookup_low_select1      (lookup_low_select1),
        .lookup_high_select0     (lookup_high_select0),
        .lookup_high_select1     (lookup_high_select1),
        .lookup_low_found        (lookup_low_found),
        .lookup_pending          (lookup_pending),
        .lookup_none_older       (lookup_none_older),
        .window_visible_tag      (window_visible_tag),
        .entry_mask              (entry_mask),
        .entry_data_written      (entry_data_written),
        .entry_forward_block     (entry_forward_block),
        .block_set_valid         (block_set_valid),
        .block_set_index0        (block_set_index0),
        .block_set_index1        (block_set_index1),
        .fwd_read_enable         (fwd_read_enable),
        .fwd_read_row            (fwd_read_row),
        .fwd_read_data           (fwd_read_data),
        .drain_fwd_req           (drain_fwd_req),
        .drain_fwd_index         (drain_fwd_index),
        .drain_fwd_grant         (drain_fwd_grant),
        .drain_fwd_valid         (drain_fwd_valid),
        .drain_fwd_data          (drain_fwd_data),
        .drain_fwd_mask          (drain_fwd_mask),
        .drain_fwd_uncorrectable (drain_fwd_uncorrectable),
        .fwd_ecc_corrected       (fwd_ecc_corrected),
        .fwd_ecc_uncorrectable   (fwd_ecc_uncorrectable)
    );

    stb_check_pipe #(
        .ENTRIES (ENTRIES)
    ) u_check_pipe (
        .clk                      (clk),
        .reset                    (reset),
        .scan_en                  (scan_en),
        .core_ready               (core_ready),
        .lpa0_valid               (lpa0_valid),
        .lpa0_ppn                 (lpa0_ppn),
        .lpa0_vaddr               (lpa0_vaddr),
        .lpa0_mask                (lpa0_mask),
        .lpa0_store_tag           (lpa0_store_tag),
        .lpa0_fwd_hit             (lpa0_fwd_hit),
        .lpa0_fwd_entry           (lpa0_fwd_entry),
        .lpa0_load_id             (lpa0_load_id),
        .lpa0_done                (lpa0_done),
        .lpa0_squash              (lpa0_squash),
        .lpa0_done_load_id        (lpa0_done_load_id),
        .lpa1_valid               (lpa1_valid),
        .lpa1_ppn                 (lpa1_ppn),
        .lpa1_vaddr               (lpa1_vaddr),
        .lpa1_mask                (lpa1_mask),
        .lpa1_store_tag           (lpa1_store_tag),
        .lpa1_fwd_hit             (lpa1_fwd_hit),
        .lpa1_fwd_entry           (lpa1_fwd_entry),
        .lpa1_load_id             (lpa1_load_id),
        .lpa1_done                (lpa1_done),
        .lpa1_squash              (lpa1_squash),
        .lpa1_done_load_id        (lpa1_done_load_id),
        .check_hash0              (check_hash0),
        .check_hash1              (check_hash1),
        .check_offset0            (check_offset0),
        .check_offset1            (check_offset1),
        .check_mask0              (check_mask0),
        .check_mask1              (check_mask1),
        .check_store_tag0         (check_store_tag0),
        .check_store_tag1         (check_store_tag1),
        .check_forward_hit        (check_forward_hit),
        .check_forward_tag0       (check_forward_tag0),
        .check_forward_tag1       (check_forward_tag1),
        .check_conflict           (check_conflict),
        .check_pending            (check_pending),
        .check_forward_outside    (check_forward_outside),
        .check_forward_page_known (check_forward_page_known),
        .page_read_enable         (page_read_enable),
        .page_read_row            (page_read_row),
        .page_read_data           (page_read_data),
        .drain_page_req           (drain_page_req),
        .drain_page_urgent        (drain_page_urgent),
        .drain_page_index         (drain_page_index),
        .drain_page_grant         (drain_page_grant),
        .check_parity_error       (check_parity_error)
    );

    stb_drain #(
        .ENTRIES (ENTRIES)
    ) u_drain (
        .clk                     (clk),
        .reset                   (reset),
        .scan_en                 (scan_en),
        .dr_valid                (dr_valid),
        .dr_addr                 (dr_addr),
        .dr_data                 (dr_data),
        .dr_mask                 (dr_mask),
        .dr_ready                (dr_ready),
        .commit_tag              (commit_tag),
        .drain_open              (drain_open),
        .cfg_ecc_correct_disable (cfg_ecc_correct_disable),
        .entry_data_written      (entry_data_written),
        .entry_page_known        (entry_page_known),
        .entry_offset            (entry_offset),
        .drain_read_enable       (drain_read_enable),
        .drain_read_row          (drain_read_row),
        .drain_read_data         (drain_read_data),
        .drain_page_req          (drain_page_req),
        .drain_page_urgent       (drain_page_urgent),
        .drain_page_index        (drain_page_index),
        .drain_page_grant        (drain_page_grant),
        .page_read_data          (page_read_data),
        .drain_fwd_req           (drain_fwd_req),
        .drain_fwd_index         (drain_fwd_index),
        .drain_fwd_grant         (drain_fwd_grant),
        .drain_fwd_valid         (drain_fwd_valid),
        .drain_fwd_data          (drain_fwd_data),
        .drain_fwd_mask          (drain_fwd_mask),
        .drain_fwd_uncorrectable (drain_fwd_uncorrectable),
        .drain_issue             (drain_issue),
        .drain_issue_tag         (drain_issue_tag),
        .drain_retire            (drain_retire),
        .drain_ecc_corrected     (drain_ecc_corrected),
        .drain_ecc_uncorrectable (drain_ecc_uncorrectable),
        .drain_parity_error      (drain_parity_error),
        .store_dropped           (store_dropped)
    );

    // Banks
    genvar bank;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_bank
            stb_bank u_bank (
                .clk               (clk),
                .scan_en           (scan_en),
                .fwd_read_enable   (fwd_read_enable[bank]),
                .fwd_read_row      (fwd_read_row[bank*5 +: 5]),
                .fwd_read_data     (fwd_read_data[bank*92 +: 92]),
                .drain_read_enable (drain_read_enable[bank]),
                .drain_read_row    (drain_read_row[bank*5 +: 5]),
                .drain_read_data   (drain_read_data[bank*92 +: 92]),
                .page_read_enable  (page_read_enable[bank]),
                .page_read_row     (page_read_row[bank*5 +: 5]),
                .page_read_data    (page_read_data[bank*46 +: 46]),
                .data_write_enable (data_write_enable[bank]),
                .data_write_row    (data_write_row[bank*5 +: 5]),
                .data_write_word   (data_write_word[bank*92 +: 92]),
                .page_write_enable (page_write_enable[bank]),
                .page_write_row    (page_write_row[bank*5 +: 5]),
                .page_write_word   (page_write_word[bank*46 +: 46])
            );
        end
    endgenerate

    // Ring node and the crossing to the core clock
    wire       ring_forward_disable;
    wire       ring_drain_pause;
    wire       ring_ecc_correct_disable;
    wire [6:0] ring_watermark;
    wire       ring_update;
    wire [7:0] ring_forward_corrected_delta;
    wire [7:0] ring_forward_uncorrectable_delta;
    wire [7:0] ring_drain_corrected_delta;
    wire [7:0] ring_drain_uncorrectable_delta;
    wire [7:0] ring_page_parity_delta;
    wire       ring_store_dropped;
    wire [6:0] ring_occupancy;

    stb_handshake u_handshake (
        .clk                              (clk),
        .reset                            (reset),
        .scan_en                          (scan_en),
        .cfg_forward_disable              (cfg_forward_disable),
        .cfg_drain_pause                  (cfg_drain_pause),
        .cfg_ecc_correct_disable          (cfg_ecc_correct_disable),
        .cfg_watermark                    (cfg_watermark),
        .fwd_ecc_corrected                (fwd_ecc_corrected),
        .fwd_ecc_uncorrectable            (fwd_ecc_uncorrectable),
        .drain_ecc_corrected              (drain_ecc_corrected),
        .drain_ecc_uncorrectable          (drain_ecc_uncorrectable),
        .page_parity_error                (drain_parity_error | (|check_parity_error)),
        .store_dropped                    (store_dropped),
        .occupancy                        (occupancy),
        .ring_clk                         (ring_clk),
        .ring_reset                       (ring_reset),
        .ring_reset_n_async               (ring_rst_n),
        .ring_forward_disable             (ring_forward_disable),
        .ring_drain_pause                 (ring_drain_pause),
        .ring_ecc_correct_disable         (ring_ecc_correct_disable),
        .ring_watermark                   (ring_watermark),
        .ring_update                      (ring_update),
        .ring_forward_corrected_delta     (ring_forward_corrected_delta),
        .ring_forward_uncorrectable_delta (ring_forward_uncorrectable_delta),
        .ring_drain_corrected_delta       (ring_drain_corrected_delta),
        .ring_drain_uncorrectable_delta   (ring_drain_uncorrectable_delta),
        .ring_page_parity_delta           (ring_page_parity_delta),
        .ring_store_dropped               (ring_store_dropped),
        .ring_occupancy                   (ring_occupancy)
    );

    stb_ring_node #(
        .ENTRIES (ENTRIES)
    ) u_ring_node (
        .ring_clk                         (ring_clk),
        .ring_reset                       (ring_reset),
        .ring_node_id                     (ring_node_id),
        .ring_in_valid                    (ring_in_valid),
        .ring_in_data                     (ring_in_data),
        .ring_in_ready                    (ring_in_ready),
        .ring_out_valid                   (ring_out_valid),
        .ring_out_data                    (ring_out_data),
        .ring_out_ready                   (ring_out_ready),
        .ring_forward_disable             (ring_forward_disable),
        .ring_drain_pause                 (ring_drain_pause),
        .ring_ecc_correct_disable         (ring_ecc_correct_disable),
        .ring_watermark                   (ring_watermark),
        .ring_update                      (ring_update),
        .ring_forward_corrected_delta     (ring_forward_corrected_delta),
        .ring_forward_uncorrectable_delta (ring_forward_uncorrectable_delta),
        .ring_drain_corrected_delta       (ring_drain_corrected_delta),
        .ring_drain_uncorrectable_delta   (ring_drain_uncorrectable_delta),
        .ring_page_parity_delta           (ring_page_parity_delta),
        .ring_store_dropped               (ring_store_dropped),
        .ring_occupancy                   (ring_occupancy)
    );

endmodule
