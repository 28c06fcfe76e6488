// Store buffer testbench definitions

`timescale 1ns/1ps

package stb_tb_pkg;

  // Sizes the bench is built for
  localparam int MAX_ENTRIES = 112;
  localparam int MAX_BANKS = 4;

  // Timing fixed by the interface
  localparam int HOLD = 16;
  localparam int VISIBLE = 4;
  localparam int AGE = 64;
  localparam int LOOKUP_LATENCY = 6;
  localparam int CHECK_LATENCY = 5;
  localparam int RING_LATENCY = 2;
  localparam int RING_PLACES = 3;
  localparam int QUEUE_PLACES = 4;
  localparam int CHECK_DELAY_LIMIT = 4;
  localparam int L1_DELAY = 4;
  localparam int CONFIG_RING_CYCLES = 32;
  localparam int FENCE_DONE_DELAY = 2;

  // Planned bound from start condition to dr_valid
  localparam int DRAIN_START_BOUND = 12;

  // Lookup status
  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_HIT = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;

  // Ring packet kinds and registers
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ_DATA = 2'd2;
  localparam logic [1:0] KIND_WRITE_ACK = 2'd3;
  localparam int REG_CONTROL = 0;
  localparam int REG_WATERMARK = 1;
  localparam int REG_FORWARD_ECC = 2;
  localparam int REG_DRAIN_ECC = 3;
  localparam int REG_PAGE_PARITY = 4;
  localparam int REG_STATUS = 5;
  localparam int REG_CONFIG = 6;

  // Three-valued result of a rule that depends on unknown internal timing
  typedef enum logic [1:0] {NO = 2'd0, YES = 2'd1, MAYBE = 2'd2} tri_t;

  function automatic tri_t tri_or(tri_t a, tri_t b);
    if (a == YES || b == YES)
      return YES;
    if (a == MAYBE || b == MAYBE)
      return MAYBE;
    return NO;
  endfunction

  function automatic tri_t tri_and(tri_t a, tri_t b);
    if (a == NO || b == NO)
      return NO;
    if (a == MAYBE || b == MAYBE)
      return MAYBE;
    return YES;
  endfunction

  function automatic tri_t tri_not(tri_t a);
    if (a == MAYBE)
      return MAYBE;
    return (a == YES) ? NO : YES;
  endfunction

  function automatic tri_t to_tri(bit value);
    return value ? YES : NO;
  endfunction

  function automatic bit tri_allows(tri_t expected, bit value);
    return expected == MAYBE || (expected == YES) == value;
  endfunction

  // Tag arithmetic over 2 x ENTRIES positions
  function automatic int tag_position(logic [7:0] tag, int entries);
    return tag[7] ? entries + int'(tag[6:0]) : int'(tag[6:0]);
  endfunction

  function automatic logic [7:0] tag_at(int position, int entries);
    int wrapped;
    wrapped = position % (2 * entries);
    if (wrapped < 0)
      wrapped += 2 * entries;
    if (wrapped >= entries)
      return {1'b1, 7'(wrapped - entries)};
    return {1'b0, 7'(wrapped)};
  endfunction

  function automatic logic [7:0] tag_add(logic [7:0] tag, int count, int entries);
    return tag_at(tag_position(tag, entries) + count, entries);
  endfunction

  function automatic int tag_distance(logic [7:0] from, logic [7:0] to, int entries);
    int steps;
    steps = (tag_position(to, entries) - tag_position(from, entries)) % (2 * entries);
    if (steps < 0)
      steps += 2 * entries;
    return steps;
  endfunction

  function automatic bit tag_valid(logic [7:0] tag, int entries);
    return int'(tag[6:0]) < entries;
  endfunction

  // Page hash and addresses
  function automatic logic [9:0] page_hash(logic [43:0] ppn);
    return ppn[9:0] ^ ppn[19:10] ^ ppn[29:20] ^ ppn[39:30] ^ {6'b0, ppn[43:40]};
  endfunction

  function automatic logic [55:0] drain_address(logic [43:0] ppn, logic [8:0] offset);
    return {ppn, offset, 3'b000};
  endfunction

  function automatic logic [63:0] byte_lanes(logic [7:0] mask);
    logic [63:0] lanes;
    for (int i = 0; i < 8; i++)
      lanes[8*i +: 8] = mask[i] ? 8'hff : 8'h00;
    return lanes;
  endfunction

  // Initial L1 contents, a fixed function of the doubleword address
  function automatic logic [63:0] memory_seed(logic [52:0] doubleword);
    logic [63:0] value;
    value = {11'd0, doubleword} * 64'h9e3779b97f4a7c15;
    value = value ^ (value >> 29);
    value = value * 64'hbf58476d1ce4e5b9;
    return value ^ (value >> 32);
  endfunction

  // Ring packets
  function automatic logic [47:0] ring_packet(logic [1:0] kind, logic [6:0] node, int index, logic [31:0] data);
    return {kind, node, 3'b000, 4'(index), data};
  endfunction

  // Port values of one clk cycle, inputs as driven and outputs as sampled
  typedef struct {
    bit          rst_n;
    logic        ld_ready [2];
    logic        lpa_ready [2];
    logic        rob_ready;
    bit          ld_valid [2];
    logic [20:0] ld_vaddr [2];
    logic [7:0]  ld_mask [2];
    logic [7:0]  ld_store_tag [2];
    logic [6:0]  ld_load_id [2];
    bit          lpa_valid [2];
    logic [43:0] lpa_ppn [2];
    logic [8:0]  lpa_offset [2];
    logic [7:0]  lpa_mask [2];
    logic [7:0]  lpa_store_tag [2];
    bit          lpa_fwd_hit [2];
    logic [7:0]  lpa_fwd_entry [2];
    logic [6:0]  lpa_load_id [2];
    bit          sa_valid [2];
    logic [20:0] sa_vaddr [2];
    logic [7:0]  sa_mask [2];
    bit          spa_valid [2];
    logic [7:0]  spa_tag [2];
    logic [43:0] spa_ppn [2];
    bit          sd_valid [2];
    logic [7:0]  sd_tag [2];
    logic [63:0] sd_data [2];
    logic [1:0]  commit_count;
    bit          flush_valid;
    logic [7:0]  flush_tag;
    bit          fence_valid;
    bit          dr_ready;
    logic        fwd_valid [2];
    logic [1:0]  fwd_status [2];
    logic        fwd_pending [2];
    logic [63:0] fwd_data [2];
    logic [7:0]  fwd_entry [2];
    logic [6:0]  fwd_load_id [2];
    logic        done [2];
    logic        squash [2];
    logic [6:0]  done_load_id [2];
    logic        sa_ready [2];
    logic [7:0]  sa_tag [2];
    logic        spa_ready [2];
    logic        sd_ready [2];
    logic        fence_done;
    logic        dr_valid;
    logic [55:0] dr_addr;
    logic [63:0] dr_data;
    logic [7:0]  dr_mask;
  } core_sample_t;

  // Port values of one ring_clk cycle
  typedef struct {
    bit          rst_n;
    bit          in_valid;
    logic [47:0] in_data;
    logic [6:0]  node_id;
    logic        in_ready;
    logic        out_valid;
    logic [47:0] out_data;
    bit          out_ready;
  } ring_sample_t;

endpackage
