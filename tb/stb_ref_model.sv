// Store buffer reference model

`timescale 1ns/1ps

package stb_ref_model_pkg;

  import stb_tb_pkg::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam longint PAST = -64'sd1000000;
  localparam int HISTORY = 64;
  localparam int SLOTS = 16;
  localparam int FAILURE_LIMIT = 20;
  localparam real CONFIG_DELAY_NS = 330.0;
  localparam int EVENT_FORWARD_CORRECTED = 0;
  localparam int EVENT_FORWARD_UNCORRECTABLE = 1;
  localparam int EVENT_DRAIN_CORRECTED = 2;
  localparam int EVENT_DRAIN_UNCORRECTABLE = 3;
  localparam int EVENT_PAGE_PARITY = 4;
  localparam int EVENT_STICKY = 5;

  typedef struct {
    bit          used;
    logic [7:0]  tag;
    longint      seq;
    longint      alloc;
    logic [20:0] vaddr;
    logic [7:0]  mask;
    bit          data_sent;
    logic [63:0] data;
    longint      data_write;
    bit          data_loose;
    bit          page_sent;
    logic [43:0] ppn;
    longint      page_write;
    bit          page_loose;
    longint      commit;
    longint      flush;
    longint      present;
    longint      handshake;
    bit          drop;
    longint      retire_low;
    longint      retire_high;
    int          forward_error;
    int          drain_error;
    bit          page_error;
    longint      block_certain;
    longint      block_possible;
    bit          start_seen;
  } entry_t;

  typedef struct {
    real        time_ns;
    logic [2:0] control;
    logic [6:0] watermark;
  } config_t;

  typedef struct {
    int  kind;
    real time_ns;
    bit  certain;
  } event_t;

  typedef struct {
    real time_ns;
    int  value;
  } occupancy_t;

  typedef struct {
    int          writer;
    logic [7:0]  tag;
    longint      transfer;
    logic [63:0] value;
    int          slot;
    longint      seq;
    bit          decided;
    bit          dropped;
  } write_t;

  typedef struct {
    longint      seq;
    longint      handshake;
    logic [52:0] address;
    logic [63:0] data;
    logic [7:0]  mask;
  } drained_t;

  typedef struct {
    bit          valid;
    longint      cycle;
    logic [20:0] vaddr;
    logic [7:0]  mask;
    logic [7:0]  store_tag;
    logic [6:0]  load_id;
    bit          relaxed;
    bit          has_f;
    int          f_slot;
    logic [7:0]  f_tag;
    bit          covers;
    tri_t        request;
    tri_t        own_served;
    tri_t        waiting;
    tri_t        served;
    tri_t        word_bad;
    tri_t        pending;
    longint      load_seq;
    logic [63:0] hit_data;
  } lookup_t;

  typedef struct {
    bit          valid;
    longint      cycle;
    logic [43:0] ppn;
    logic [8:0]  offset;
    logic [7:0]  mask;
    logic [7:0]  store_tag;
    bit          hit;
    logic [7:0]  f_tag;
    logic [6:0]  load_id;
    bit          relaxed;
    tri_t        squash_rules;
    tri_t        request;
    int          f_slot;
    tri_t        read_bad;
    tri_t        own_served;
    tri_t        waiting;
    tri_t        served;
    bit          e2e;
    logic [63:0] e2e_expected;
    logic [7:0]  e2e_known;
    logic [63:0] e2e_returned;
  } check_t;

  typedef struct {
    bit          valid;
    longint      lookup_cycle;
    longint      response_cycle;
    logic [20:0] vaddr;
    logic [7:0]  mask;
    logic [7:0]  store_tag;
    logic [1:0]  status;
    logic [63:0] data;
    logic [7:0]  entry;
    longint      load_seq;
  } answer_t;

  typedef struct {
    longint     cycle;
    logic [7:0] tag;
    logic [7:0] free;
  } flush_t;

  typedef struct {
    longint earliest;
    longint latest;
    bit     required;
    longint fence;
    longint handshake;
  } pulse_t;

  typedef struct {
    logic [47:0] packet;
    longint      accepted;
    bit          shown;
    bit          late;
    logic [47:0] data;
    bit          range;
    int          low;
    int          high;
    bit          any;
  } ring_held_t;

  class stb_ref_model;

    // Size from register 6
    int entries = 96;
    int banks = 3;
    bit sized = 0;

    // Failure reporting
    int failures = 0;
    longint cycle = 0;
    longint ring_cycle = 0;
    bit verbose = 0;

    function void fail(string message);
      failures++;
      if (failures <= FAILURE_LIMIT)
        $display("BENCH FAIL cycle %0d at %0.3f ns: %s", cycle, $realtime, message);
    endfunction

    // Statistics
    longint count_lookups = 0;
    longint count_hits = 0;
    longint count_retries = 0;
    longint count_checks = 0;
    longint count_squashes = 0;
    longint count_port_squashes = 0;
    longint count_e2e = 0;
    longint count_handshakes = 0;
    longint count_allocations = 0;
    longint count_flushes = 0;
    longint count_flushes_beyond = 0;
    longint count_flushes_with_allocation = 0;
    longint count_allocations_kept = 0;

    // ---------------------------------------------------------------------
    // Entries, one incarnation per slot

    entry_t entry [MAX_ENTRIES];

    // Port-level pointers
    logic [7:0] tail_after [HISTORY];
    logic [7:0] commit_after [HISTORY];
    logic [7:0] tail_now = 8'd0;
    logic [7:0] commit_now = 8'd0;
    logic [7:0] oldest = 8'd0;
    longint next_seq = 0;

    function logic [7:0] tail_pointer(longint j);
      if (j < 2)
        return 8'd0;
      return tail_after[(j - 2) % HISTORY];
    endfunction

    function logic [7:0] commit_pointer(longint j);
      if (j < 2)
        return 8'd0;
      return commit_after[(j - 2) % HISTORY];
    endfunction

    function int slot_of(logic [7:0] tag);
      return int'(tag[6:0]);
    endfunction

    function int bank_of(int slot);
      return slot % banks;
    endfunction

    function int row_of(int slot);
      return slot / banks;
    endfunction

    function bit holds(logic [7:0] tag);
      int slot;
      slot = slot_of(tag);
      return slot < entries && entry[slot].used && entry[slot].tag == tag;
    endfunction

    // Trailing pointer past an entry
    function tri_t passed(int slot, longint j, int offset);
      if (entry[slot].handshake != NEVER)
        return to_tri(j >= entry[slot].handshake + offset);
      if (entry[slot].drop && entry[slot].retire_low != NEVER) begin
        if (entry[slot].retire_high != NEVER && j >= entry[slot].retire_high + offset)
          return YES;
        if (j >= entry[slot].retire_low + offset)
          return MAYBE;
      end
      return NO;
    endfunction

    // Trailing pointer, both readings
    function void trailing_pointer(longint j, int offset, output logic [7:0] early, output logic [7:0] late);
      logic [7:0] tag;
      bit settled;
      tag = oldest;
      early = oldest;
      late = oldest;
      settled = 0;
      for (int step = 0; step < 2 * entries; step++) begin
        tri_t state;
        if (!holds(tag) || tag == tail_now)
          break;
        state = passed(slot_of(tag), j, offset);
        if (state == NO)
          break;
        if (state == MAYBE)
          settled = 1;
        tag = tag_add(tag, 1, entries);
        early = tag;
        if (!settled)
          late = tag;
      end
    endfunction

    // ---------------------------------------------------------------------
    // Configuration history of the ring registers, as the core may see it

    config_t config_log [$];
    logic [2:0] ring_control = 3'd0;
    logic [6:0] ring_watermark = 7'd1;
    real core_reset_end_ns = -1.0e9;
    bit core_reset_open = 0;

    function void log_config();
      config_t item;
      item.time_ns = $realtime;
      item.control = ring_control;
      item.watermark = ring_watermark;
      config_log.push_back(item);
      if (verbose)
        $display("BENCH model: ring cycle %0d at %0.3f ns control %0d watermark %0d", ring_cycle, $realtime, ring_control, ring_watermark);
      while (config_log.size() > 2 && config_log[1].time_ns < $realtime - 4.0 * CONFIG_DELAY_NS)
        void'(config_log.pop_front());
    endfunction

    // Every control and watermark value the core may use now. A ring write reaches the core at some
    // cycle within 32 ring cycles, so the old and the new value are both accepted in between.
    function void config_range(output logic [2:0] ones, output logic [2:0] zeros,
                                         output int watermark_low, output int watermark_high);
      real horizon;
      int first;
      horizon = $realtime - CONFIG_DELAY_NS;
      first = -1;
      for (int index = 0; index < config_log.size(); index++)
        if (config_log[index].time_ns <= horizon)
          first = index;
      ones = 3'b000;
      zeros = 3'b000;
      watermark_low = 1000;
      watermark_high = 0;
      if (first < 0 || core_reset_open || core_reset_end_ns > horizon) begin
        zeros = 3'b111;
        watermark_low = 1;
        watermark_high = 1;
      end
      for (int index = (first < 0) ? 0 : first; index < config_log.size(); index++) begin
        ones |= config_log[index].control;
        zeros |= ~config_log[index].control;
        if (config_log[index].watermark < watermark_low)
          watermark_low = config_log[index].watermark;
        if (config_log[index].watermark > watermark_high)
          watermark_high = config_log[index].watermark;
      end
    endfunction

    function tri_t config_bit(int index);
      logic [2:0] ones;
      logic [2:0] zeros;
      int low;
      int high;
      config_range(ones, zeros, low, high);
      if (ones[index] && zeros[index])
        return MAYBE;
      return to_tri(ones[index]);
    endfunction

    // ---------------------------------------------------------------------
    // Error counters and the sticky bit as the ring node should show them

    // One queue for every kind, because Verilator 5.046 loses push_back on an array of queues in a class
    event_t counter_events [$];
    real counter_clear_ns [6];
    real ring_reset_start_ns = -1.0e9;
    real ring_reset_end_ns = -1.0e9;


    function void count_event(int kind, tri_t happens);
      event_t item;
      if (happens == NO)
        return;
      item.kind = kind;
      item.time_ns = $realtime;
      item.certain = happens == YES;
      counter_events.push_back(item);
      if (verbose)
        $display("BENCH model: cycle %0d counter event %0d (%s)", cycle, kind, item.certain ? "certain" : "possible");
    endfunction

    // Counter range
    function void counter_range(int kind, output int low, output int high);
      real now_ns;
      real cleared;
      int counted_low;
      int counted_high;
      now_ns = $realtime;
      cleared = counter_clear_ns[kind];
      if (ring_reset_start_ns > cleared)
        cleared = ring_reset_start_ns;
      counted_low = 0;
      counted_high = 0;
      for (int index = 0; index < counter_events.size(); index++) begin
        real at;
        if (counter_events[index].kind != kind)
          continue;
        at = counter_events[index].time_ns;
        if (at > cleared - CONFIG_DELAY_NS)
          counted_high = counted_high + 1;
        if (counter_events[index].certain && at > cleared && at <= now_ns - CONFIG_DELAY_NS
            && !(at >= ring_reset_start_ns && at <= ring_reset_end_ns + CONFIG_DELAY_NS))
          counted_low = counted_low + 1;
      end
      if (verbose)
        $display("BENCH model: counter %0d cleared at %0.1f, range %0d to %0d", kind, cleared, counted_low, counted_high);
      low = (counted_low > 65535) ? 65535 : counted_low;
      high = (counted_high > 65535) ? 65535 : counted_high;
    endfunction

    // Occupancy history
    occupancy_t occupancy_log [$];

    // ---------------------------------------------------------------------
    // Write queues of the data and page pipes, index kind * 2 + pipe

    write_t write_queue [$];
    bit queue_loose [4];

    // ---------------------------------------------------------------------
    // L1 contents: folded base values and the recent handshakes

    logic [63:0] l1_base [longint];
    drained_t drained [$];

    function logic [63:0] merge_bytes(logic [63:0] old_value, logic [63:0] new_value, logic [7:0] mask);
      logic [63:0] lanes;
      lanes = byte_lanes(mask);
      return (old_value & ~lanes) | (new_value & lanes);
    endfunction

    function logic [63:0] base_value(logic [52:0] address);
      if (l1_base.exists(longint'(address)))
        return l1_base[longint'(address)];
      return memory_seed(address);
    endfunction

    // L1 value at a read
    function logic [63:0] l1_value(logic [52:0] address, longint when);
      logic [63:0] value;
      value = base_value(address);
      foreach (drained[index])
        if (drained[index].address == address && drained[index].handshake + L1_DELAY <= when)
          value = merge_bytes(value, drained[index].data, drained[index].mask);
      return value;
    endfunction

    // Program-order value
    function void program_value(logic [52:0] address, longint load_seq,
                                          output logic [63:0] value, output logic [7:0] known);
      logic [7:0] tag;
      value = base_value(address);
      known = 8'hff;
      foreach (drained[index])
        if (drained[index].address == address && drained[index].seq < load_seq)
          value = merge_bytes(value, drained[index].data, drained[index].mask);
      tag = oldest;
      for (int step = 0; step < entries; step++) begin
        int slot;
        if (!holds(tag))
          break;
        slot = slot_of(tag);
        if (entry[slot].seq >= load_seq)
          break;
        if (entry[slot].handshake == NEVER && entry[slot].flush == NEVER) begin
          if (entry[slot].vaddr[8:0] == address[8:0]) begin
            if (entry[slot].drop || !entry[slot].page_sent || !entry[slot].data_sent)
              known &= ~entry[slot].mask;
            else if ({entry[slot].ppn, entry[slot].vaddr[8:0]} == address)
              value = merge_bytes(value, entry[slot].data, entry[slot].mask);
          end
        end
        tag = tag_add(tag, 1, entries);
      end
    endfunction

    // ---------------------------------------------------------------------
    // Lookups and checks in flight

    lookup_t lookup [2][SLOTS];
    check_t check [2][SLOTS];

    // Last answer of each load
    answer_t answer [128];

    // Recent flushes
    flush_t flush_log [$];

    // ---------------------------------------------------------------------
    // Reset state of the core side

    longint reset_fall = 0;
    longint reset_rise = PAST;
    bit reset_low = 1;
    bit reset_cleared = 0;
    longint reset_ready = 0;

    function longint exit_cycle();
      return reset_rise + 2;
    endfunction

    // Core side as the ports see it: 0 running, 1 outputs low, 2 cycle R (readies still low)
    function int reset_view(longint c);
      if (reset_low)
        return (c >= reset_fall + 3) ? 1 : 0;
      if (c >= reset_fall + 3 && c < exit_cycle())
        return 1;
      if (c == exit_cycle())
        return 2;
      return 0;
    endfunction

    function bit outputs_low(longint c);
      if (reset_low)
        return c >= reset_fall + 3;
      return c >= reset_fall + 3 && c < exit_cycle();
    endfunction

    function bit in_reset(longint c);
      return reset_low || c < exit_cycle();
    endfunction

    function bit requests_taken(longint c);
      return !reset_low && c >= exit_cycle();
    endfunction

    // ---------------------------------------------------------------------
    // Drain link and fence state

    bit link_busy = 0;
    logic [55:0] link_addr;
    logic [63:0] link_data;
    logic [7:0] link_mask;
    int live_count = 0;
    int live_slot = -1;

    pulse_t pulse_list [$];
    longint override_from = NEVER;
    longint override_sure_until = NEVER;
    longint override_until = NEVER;
    bit fence_active = 0;
    logic [7:0] fence_target;
    longint fence_time = PAST;

    // ---------------------------------------------------------------------
    // Clear the buffer state, at start and when a core reset reaches the logic

    function void clear_core();
      for (int slot = 0; slot < MAX_ENTRIES; slot++) begin
        entry[slot].used = 0;
        entry[slot].tag = 8'hff;
        entry[slot].handshake = NEVER;
        entry[slot].flush = NEVER;
      end
      for (int index = 0; index < HISTORY; index++) begin
        tail_after[index] = 8'd0;
        commit_after[index] = 8'd0;
      end
      tail_now = 8'd0;
      commit_now = 8'd0;
      oldest = 8'd0;
      write_queue.delete();
      for (int kind = 0; kind < 4; kind++)
        queue_loose[kind] = 0;
      for (int pipe = 0; pipe < 2; pipe++)
        for (int index = 0; index < SLOTS; index++) begin
          lookup[pipe][index].valid = 0;
          check[pipe][index].valid = 0;
        end
      for (int index = 0; index < 128; index++)
        answer[index].valid = 0;
      flush_log.delete();
      link_busy = 0;
      live_count = 0;
      live_slot = -1;
      fence_active = 0;
      pulse_list.delete();
      override_from = NEVER;
    endfunction

    function new();
      clear_core();
      for (int kind = 0; kind < 6; kind++)
        counter_clear_ns[kind] = -1.0e9;
    endfunction

    // ---------------------------------------------------------------------
    // Windows of a request: the slots from the oldest held entry to its end

    int window_count;
    int window_slot [2 * MAX_ENTRIES];
    tri_t window_member [2 * MAX_ENTRIES];

    // Collect a request's window
    function void collect_window(longint j, logic [7:0] store_tag, int offset);
      logic [7:0] tail;
      int to_store;
      int to_tail;
      int span;
      tail = tail_pointer(j);
      to_store = tag_distance(oldest, store_tag, entries);
      to_tail = tag_distance(oldest, tail, entries);
      window_count = 0;
      if (to_store >= to_tail + entries)
        return;
      span = (to_store < to_tail) ? to_store : to_tail;
      for (int position = 0; position < span; position++) begin
        logic [7:0] tag;
        int slot;
        tri_t member;
        tag = tag_add(oldest, position, entries);
        slot = slot_of(tag);
        if (!holds(tag)) begin
          fail($sformatf("model: tag %02x in the window of cycle %0d is not held", tag, j));
          continue;
        end
        member = tri_not(passed(slot, j, offset));
        if (member != NO) begin
          window_slot[window_count] = slot;
          window_member[window_count] = member;
          window_count++;
        end
      end
    endfunction

    // Beyond tail
    function tri_t beyond_tail(longint j, logic [7:0] store_tag);
      logic [7:0] early;
      logic [7:0] late;
      logic [7:0] tail;
      bit result_early;
      bit result_late;
      tail = tail_pointer(j);
      trailing_pointer(j, HOLD + 1, early, late);
      result_early = tag_distance(early, store_tag, entries) > tag_distance(early, tail, entries);
      result_late = tag_distance(late, store_tag, entries) > tag_distance(late, tail, entries);
      if (result_early != result_late)
        return MAYBE;
      return to_tri(result_early);
    endfunction

    // Undefined after a flush
    function bit flush_undefined(longint j, logic [7:0] store_tag);
      foreach (flush_log[index])
        if ((flush_log[index].cycle == j || flush_log[index].cycle == j - 1)
            && tag_distance(flush_log[index].free, store_tag, entries)
               > tag_distance(flush_log[index].free, flush_log[index].tag, entries))
          return 1;
      return 0;
    endfunction

    // Load removed by a flush
    function bit flushed_between(longint first, longint last, logic [7:0] store_tag);
      foreach (flush_log[index])
        if (flush_log[index].cycle >= first && flush_log[index].cycle <= last
            && tag_distance(flush_log[index].free, store_tag, entries)
               > tag_distance(flush_log[index].free, flush_log[index].tag, entries))
          return 1;
      return 0;
    endfunction

    // Program position of a load
    function longint load_position(logic [7:0] store_tag);
      if (holds(store_tag) && entry[slot_of(store_tag)].flush == NEVER
          && tag_distance(oldest, store_tag, entries) < tag_distance(oldest, tail_now, entries))
        return entry[slot_of(store_tag)].seq;
      return next_seq + tag_distance(tail_now, store_tag, entries);
    endfunction

    // ---------------------------------------------------------------------
    // Data written and page known, as seen in a given cycle

    function tri_t written_by(longint write, bit loose, longint limit);
      if (write == NEVER)
        return NO;
      if (!loose)
        return to_tri(write <= limit);
      if (write + 1 <= limit)
        return YES;
      if (write - 1 <= limit)
        return MAYBE;
      return NO;
    endfunction

    function tri_t data_written(int slot, longint limit);
      return written_by(entry[slot].data_write, entry[slot].data_loose, limit);
    endfunction

    function tri_t page_known(int slot, longint limit);
      return written_by(entry[slot].page_write, entry[slot].page_loose, limit);
    endfunction

    // ---------------------------------------------------------------------
    // New lookup in cycle L

    function void start_lookup(int pipe, longint c, const ref core_sample_t s);
      lookup_t item;
      int f_count;
      bit f_certain;
      item.valid = 1;
      item.cycle = c;
      item.vaddr = s.ld_vaddr[pipe];
      item.mask = s.ld_mask[pipe];
      item.store_tag = s.ld_store_tag[pipe];
      item.load_id = s.ld_load_id[pipe];
      item.relaxed = flush_undefined(c, item.store_tag) || !tag_valid(item.store_tag, entries);
      item.has_f = 0;
      item.f_slot = 0;
      item.f_tag = 8'd0;
      item.covers = 0;
      item.request = NO;
      item.own_served = NO;
      item.waiting = NO;
      item.served = NO;
      item.word_bad = NO;
      item.hit_data = 64'd0;
      item.pending = beyond_tail(c, item.store_tag);
      item.load_seq = load_position(item.store_tag);
      count_lookups++;

      // Find F, the youngest candidate
      collect_window(c, item.store_tag, VISIBLE + 1);
      f_count = 0;
      f_certain = 0;
      for (int index = window_count - 1; index >= 0 && !f_certain; index--) begin
        int slot;
        slot = window_slot[index];
        if (entry[slot].vaddr == item.vaddr && (entry[slot].mask & item.mask) != 8'd0) begin
          f_count++;
          if (f_count == 1) begin
            item.has_f = 1;
            item.f_slot = slot;
            item.f_tag = entry[slot].tag;
          end
          if (window_member[index] == YES)
            f_certain = 1;
        end
      end
      if (f_count > 1 || (f_count == 1 && !f_certain))
        item.relaxed = 1;
      if (item.has_f) begin
        item.covers = (entry[item.f_slot].mask & item.mask) == item.mask;
        item.hit_data = entry[item.f_slot].data & byte_lanes(item.mask);
      end
      lookup[pipe][c % SLOTS] = item;
    endfunction

    // Hit conditions in cycle L + 2
    function void qualify_lookup(int pipe, longint c);
      int index;
      tri_t ready_to_hit;
      tri_t blocked;
      tri_t disabled;
      int slot;
      index = (c - 2) % SLOTS;
      if (!lookup[pipe][index].valid || lookup[pipe][index].cycle != c - 2)
        return;
      if (!lookup[pipe][index].has_f || !lookup[pipe][index].covers) begin
        lookup[pipe][index].request = NO;
        return;
      end
      slot = lookup[pipe][index].f_slot;
      disabled = config_bit(0);
      if (entry[slot].block_certain != NEVER && c - 2 >= entry[slot].block_certain + 5)
        blocked = YES;
      else if (entry[slot].block_possible != NEVER && c - 2 > entry[slot].block_possible)
        blocked = MAYBE;
      else
        blocked = NO;
      ready_to_hit = data_written(slot, c - 1);
      ready_to_hit = tri_and(ready_to_hit, tri_not(blocked));
      ready_to_hit = tri_and(ready_to_hit, tri_not(disabled));
      lookup[pipe][index].request = ready_to_hit;
      if (entry[slot].forward_error == 2)
        lookup[pipe][index].word_bad = YES;
      else if (entry[slot].forward_error == 1)
        lookup[pipe][index].word_bad = config_bit(2);
      else
        lookup[pipe][index].word_bad = NO;
    endfunction

    // Possible drain re-read of a forward copy in a bank during cycle c. The re-read is not visible at
    // the ports, so lookups of that bank may then hit or retry.
    function bit reread_possible(int bank, longint c);
      logic [7:0] tag;
      tag = oldest;
      for (int step = 0; step < entries; step++) begin
        int slot;
        if (!holds(tag) || tag == tail_now)
          break;
        slot = slot_of(tag);
        if (entry[slot].drain_error != 0 && bank_of(slot) == bank && entry[slot].commit != NEVER
            && c >= entry[slot].commit + 2 && entry[slot].handshake == NEVER
            && (entry[slot].retire_high == NEVER || c <= entry[slot].retire_high + 3))
          return 1;
        tag = tag_add(tag, 1, entries);
      end
      return 0;
    endfunction

    // Forward read slots
    function void arbitrate_forward(longint c);
      for (int bank = 0; bank < banks; bank++) begin
        int order_pipe [4];
        bit order_waiting [4];
        int count;
        bit unsure;
        int winner;
        count = 0;
        unsure = reread_possible(bank, c);
        for (int pipe = 0; pipe < 2; pipe++) begin
          int index;
          index = (c - 3) % SLOTS;
          if (lookup[pipe][index].valid && lookup[pipe][index].cycle == c - 3
              && lookup[pipe][index].waiting != NO && bank_of(lookup[pipe][index].f_slot) == bank) begin
            order_pipe[count] = pipe;
            order_waiting[count] = 1;
            if (lookup[pipe][index].waiting == MAYBE)
              unsure = 1;
            count++;
          end
        end
        for (int pipe = 0; pipe < 2; pipe++) begin
          int index;
          index = (c - 2) % SLOTS;
          if (lookup[pipe][index].valid && lookup[pipe][index].cycle == c - 2
              && lookup[pipe][index].request != NO && bank_of(lookup[pipe][index].f_slot) == bank) begin
            order_pipe[count] = pipe;
            order_waiting[count] = 0;
            if (lookup[pipe][index].request == MAYBE)
              unsure = 1;
            count++;
          end
        end
        winner = -1;
        if (count > 0)
          winner = lookup[order_pipe[0]][(c - (order_waiting[0] ? 3 : 2)) % SLOTS].f_slot;
        for (int position = 0; position < count; position++) begin
          int pipe;
          int index;
          tri_t got;
          pipe = order_pipe[position];
          index = (c - (order_waiting[position] ? 3 : 2)) % SLOTS;
          if (unsure)
            got = MAYBE;
          else
            got = to_tri(lookup[pipe][index].f_slot == winner);
          if (order_waiting[position]) begin
            lookup[pipe][index].served = tri_or(lookup[pipe][index].own_served, tri_and(lookup[pipe][index].waiting, got));
          end else begin
            lookup[pipe][index].own_served = got;
            lookup[pipe][index].waiting = tri_and(lookup[pipe][index].request, tri_not(got));
          end
        end
      end

      // Lookups that wanted no read in their next slot are settled here
      for (int pipe = 0; pipe < 2; pipe++) begin
        int index;
        index = (c - 3) % SLOTS;
        if (lookup[pipe][index].valid && lookup[pipe][index].cycle == c - 3 && lookup[pipe][index].waiting == NO)
          lookup[pipe][index].served = lookup[pipe][index].own_served;
      end
    endfunction

    // Settle a lookup's read
    function void settle_lookup(int pipe, longint c);
      int index;
      int slot;
      tri_t read;
      index = (c - 3) % SLOTS;
      if (!lookup[pipe][index].valid || lookup[pipe][index].cycle != c - 3 || !lookup[pipe][index].has_f)
        return;
      slot = lookup[pipe][index].f_slot;
      read = tri_and(lookup[pipe][index].request, lookup[pipe][index].served);
      if (read == NO || entry[slot].forward_error == 0)
        return;
      if (lookup[pipe][index].word_bad != NO) begin
        count_event(EVENT_FORWARD_UNCORRECTABLE, tri_and(read, lookup[pipe][index].word_bad));
        if (entry[slot].block_possible == NEVER)
          entry[slot].block_possible = c - 3;
        if (read == YES && lookup[pipe][index].word_bad == YES && entry[slot].block_certain == NEVER)
          entry[slot].block_certain = c - 3;
      end
      if (lookup[pipe][index].word_bad != YES)
        count_event(EVENT_FORWARD_CORRECTED, tri_and(read, tri_not(lookup[pipe][index].word_bad)));
    endfunction

    // ---------------------------------------------------------------------
    // New check in cycle C

    function void start_check(int pipe, longint c, const ref core_sample_t s);
      check_t item;
      tri_t squash;
      tri_t f_inside;
      tri_t f_known;
      int f_position;
      logic [9:0] load_hash;
      item.valid = 1;
      item.cycle = c;
      item.ppn = s.lpa_ppn[pipe];
      item.offset = s.lpa_offset[pipe];
      item.mask = s.lpa_mask[pipe];
      item.store_tag = s.lpa_store_tag[pipe];
      item.hit = s.lpa_fwd_hit[pipe];
      item.f_tag = s.lpa_fwd_entry[pipe];
      item.load_id = s.lpa_load_id[pipe];
      item.relaxed = flush_undefined(c, item.store_tag) || !tag_valid(item.store_tag, entries)
                     || (item.hit && !tag_valid(item.f_tag, entries));
      item.request = NO;
      item.read_bad = NO;
      item.own_served = NO;
      item.waiting = NO;
      item.served = NO;
      item.f_slot = slot_of(item.f_tag);
      item.e2e = 0;
      load_hash = page_hash(item.ppn);
      count_checks++;

      // Rule 1
      squash = beyond_tail(c, item.store_tag);

      // Rule 2, F inside the window with a known page
      collect_window(c, item.store_tag, HOLD + 1);
      f_inside = NO;
      f_position = -1;
      for (int index = 0; index < window_count; index++)
        if (item.hit && entry[window_slot[index]].tag == item.f_tag) begin
          f_inside = window_member[index];
          f_position = index;
        end
      f_known = NO;
      if (item.hit && item.f_slot < entries) begin
        if (entry[item.f_slot].used)
          f_known = page_known(item.f_slot, c);
        item.request = f_known;
        if (entry[item.f_slot].page_error)
          item.read_bad = YES;
        else if (entry[item.f_slot].used && entry[item.f_slot].ppn != item.ppn)
          item.read_bad = YES;
      end
      if (item.hit)
        squash = tri_or(squash, tri_not(tri_and(f_inside, f_known)));

      // Rules 3 and 4, stores younger than F or any store
      for (int index = f_position + 1; index < window_count; index++) begin
        int slot;
        tri_t hazard;
        slot = window_slot[index];
        if (entry[slot].vaddr[8:0] != item.offset || (entry[slot].mask & item.mask) == 8'd0)
          continue;
        if (page_hash(entry[slot].ppn) == load_hash && entry[slot].page_sent)
          hazard = YES;
        else
          hazard = tri_not(page_known(slot, c));
        squash = tri_or(squash, tri_and(window_member[index], hazard));
      end
      item.squash_rules = squash;
      if (!item.hit && f_position >= 0)
        fail("model: F position set for a check without a hit");

      // End-to-end value of the load, if this check belongs to a lookup
      if (answer[item.load_id].valid) begin
        answer_t a;
        a = answer[item.load_id];
        if (a.vaddr[8:0] == item.offset && a.mask == item.mask && a.store_tag == item.store_tag
            && c >= a.response_cycle && c <= a.response_cycle + CHECK_DELAY_LIMIT
            && (a.status == STATUS_HIT) == item.hit && (!item.hit || a.entry == item.f_tag)
            && a.status != STATUS_RETRY && !flushed_between(a.lookup_cycle, c + 1, item.store_tag)) begin
          logic [52:0] address;
          address = {item.ppn, item.offset};
          item.e2e = 1;
          program_value(address, a.load_seq, item.e2e_expected, item.e2e_known);
          item.e2e_known &= item.mask;
          if (a.status == STATUS_HIT)
            item.e2e_returned = a.data;
          else
            item.e2e_returned = l1_value(address, a.lookup_cycle);
        end
      end
      check[pipe][c % SLOTS] = item;
    endfunction

    // Possible page read by the drain in a bank during cycle c. The drain's page reads are not visible at
    // the ports, so a check of that bank may then be served or squash for the port.
    function bit drain_page_possible(int bank, longint c);
      logic [7:0] tag;
      int seen;
      tag = oldest;
      seen = 0;
      for (int step = 0; step < entries && seen < 8; step++) begin
        int slot;
        if (!holds(tag) || tag == tail_now)
          break;
        slot = slot_of(tag);
        if (entry[slot].commit == NEVER || c < entry[slot].commit + 2)
          break;
        if (entry[slot].handshake == NEVER || c < entry[slot].handshake + 2) begin
          seen++;
          if (bank_of(slot) == bank && page_known(slot, c - 1) != NO)
            return 1;
        end
        tag = tag_add(tag, 1, entries);
      end
      return 0;
    endfunction

    // Page read slots
    function void arbitrate_page(longint c);
      for (int bank = 0; bank < banks; bank++) begin
        int order_pipe [4];
        bit order_waiting [4];
        int count;
        bit unsure;
        int winner;
        count = 0;
        unsure = drain_page_possible(bank, c);
        for (int pipe = 0; pipe < 2; pipe++) begin
          int index;
          index = (c - 2) % SLOTS;
          if (check[pipe][index].valid && check[pipe][index].cycle == c - 2
              && check[pipe][index].waiting != NO && bank_of(check[pipe][index].f_slot) == bank) begin
            order_pipe[count] = pipe;
            order_waiting[count] = 1;
            if (check[pipe][index].waiting == MAYBE)
              unsure = 1;
            count++;
          end
        end
        for (int pipe = 0; pipe < 2; pipe++) begin
          int index;
          index = (c - 1) % SLOTS;
          if (check[pipe][index].valid && check[pipe][index].cycle == c - 1
              && check[pipe][index].request != NO && bank_of(check[pipe][index].f_slot) == bank) begin
            order_pipe[count] = pipe;
            order_waiting[count] = 0;
            if (check[pipe][index].request == MAYBE)
              unsure = 1;
            count++;
          end
        end
        winner = -1;
        if (count > 0)
          winner = check[order_pipe[0]][(c - (order_waiting[0] ? 2 : 1)) % SLOTS].f_slot;
        for (int position = 0; position < count; position++) begin
          int pipe;
          int index;
          tri_t got;
          pipe = order_pipe[position];
          index = (c - (order_waiting[position] ? 2 : 1)) % SLOTS;
          if (unsure)
            got = MAYBE;
          else
            got = to_tri(check[pipe][index].f_slot == winner);
          if (order_waiting[position]) begin
            check[pipe][index].served = tri_or(check[pipe][index].own_served, tri_and(check[pipe][index].waiting, got));
          end else begin
            check[pipe][index].own_served = got;
            check[pipe][index].waiting = tri_and(check[pipe][index].request, tri_not(got));
          end
        end
      end

      // Checks that wanted no read in their next slot are settled here
      for (int pipe = 0; pipe < 2; pipe++) begin
        int index;
        index = (c - 2) % SLOTS;
        if (check[pipe][index].valid && check[pipe][index].cycle == c - 2 && check[pipe][index].waiting == NO)
          check[pipe][index].served = check[pipe][index].own_served;
      end
    endfunction

    // Settle a check's read
    function void settle_check(int pipe, longint c);
      int index;
      tri_t read;
      index = (c - 2) % SLOTS;
      if (!check[pipe][index].valid || check[pipe][index].cycle != c - 2)
        return;
      read = tri_and(check[pipe][index].request, check[pipe][index].served);
      if (check[pipe][index].f_slot < entries && entry[check[pipe][index].f_slot].page_error)
        count_event(EVENT_PAGE_PARITY, read);
    endfunction

    // ---------------------------------------------------------------------
    // Responses

    function void check_lookup_response(int pipe, longint c, const ref core_sample_t s);
      int index;
      bit expected;
      lookup_t item;
      string where;
      index = (c - LOOKUP_LATENCY) % SLOTS;
      item = lookup[pipe][index];
      expected = item.valid && item.cycle == c - LOOKUP_LATENCY;
      where = $sformatf("ld%0d response to the lookup of cycle %0d (load %0d)", pipe, c - LOOKUP_LATENCY, item.load_id);
      if (outputs_low(c))
        expected = 0;
      if (!expected) begin
        if (s.fwd_valid[pipe] !== 1'b0 || s.fwd_status[pipe] !== 2'd0 || s.fwd_pending[pipe] !== 1'b0
            || s.fwd_data[pipe] !== 64'd0 || s.fwd_entry[pipe] !== 8'd0 || s.fwd_load_id[pipe] !== 7'd0)
          fail($sformatf("ld%0d response fields not zero with no lookup answered in this cycle (valid %b status %0d load %0d)",
                         pipe, s.fwd_valid[pipe], s.fwd_status[pipe], s.fwd_load_id[pipe]));
        return;
      end
      lookup[pipe][index].valid = 0;
      if (s.fwd_valid[pipe] !== 1'b1) begin
        fail({where, ": no response in cycle L + 6"});
        return;
      end
      if (s.fwd_load_id[pipe] !== item.load_id)
        fail($sformatf("%s: load_id %0d, expected %0d", where, s.fwd_load_id[pipe], item.load_id));
      if (s.fwd_status[pipe] === 2'd3)
        fail({where, ": status 3"});
      if (s.fwd_status[pipe] !== STATUS_HIT && s.fwd_data[pipe] !== 64'd0)
        fail({where, ": data not zero without a hit"});
      if (s.fwd_status[pipe] === STATUS_NONE && s.fwd_entry[pipe] !== 8'd0)
        fail({where, ": entry not zero with status none"});
      if (s.fwd_status[pipe] === STATUS_HIT)
        count_hits++;
      if (s.fwd_status[pipe] === STATUS_RETRY)
        count_retries++;
      if (!item.relaxed) begin
        bit hit_allowed;
        bit retry_allowed;
        if (!tri_allows(item.pending, s.fwd_pending[pipe]))
          fail($sformatf("%s: fwd_pending %b, expected %b", where, s.fwd_pending[pipe], item.pending == YES));
        if (!item.has_f) begin
          if (s.fwd_status[pipe] !== STATUS_NONE)
            fail($sformatf("%s: status %0d entry %02x, expected none", where, s.fwd_status[pipe], s.fwd_entry[pipe]));
        end else begin
          hit_allowed = item.request != NO && item.served != NO && item.word_bad != YES;
          retry_allowed = item.request != YES || item.served != YES || item.word_bad != NO;
          if (s.fwd_entry[pipe] !== item.f_tag)
            fail($sformatf("%s: entry %02x, expected F = %02x", where, s.fwd_entry[pipe], item.f_tag));
          if (s.fwd_status[pipe] === STATUS_HIT && !hit_allowed)
            fail($sformatf("%s: hit on %02x, expected retry (request %0d served %0d bad %0d)",
                           where, item.f_tag, item.request, item.served, item.word_bad));
          else if (s.fwd_status[pipe] === STATUS_RETRY && !retry_allowed)
            fail($sformatf("%s: retry on %02x, expected hit", where, item.f_tag));
          else if (s.fwd_status[pipe] !== STATUS_HIT && s.fwd_status[pipe] !== STATUS_RETRY)
            fail($sformatf("%s: status %0d, expected hit or retry on %02x", where, s.fwd_status[pipe], item.f_tag));
          if (s.fwd_status[pipe] === STATUS_HIT && s.fwd_data[pipe] !== item.hit_data)
            fail($sformatf("%s: data %016x, expected %016x", where, s.fwd_data[pipe], item.hit_data));
        end
      end

      // Keep the answer for the check that follows
      answer[item.load_id].valid = !item.relaxed;
      answer[item.load_id].lookup_cycle = item.cycle;
      answer[item.load_id].response_cycle = c;
      answer[item.load_id].vaddr = item.vaddr;
      answer[item.load_id].mask = item.mask;
      answer[item.load_id].store_tag = item.store_tag;
      answer[item.load_id].status = s.fwd_status[pipe];
      answer[item.load_id].data = s.fwd_data[pipe];
      answer[item.load_id].entry = s.fwd_entry[pipe];
      answer[item.load_id].load_seq = item.load_seq;
    endfunction

    function void check_check_response(int pipe, longint c, const ref core_sample_t s);
      int index;
      bit expected;
      check_t item;
      tri_t squash;
      tri_t port_squash;
      string where;
      index = (c - CHECK_LATENCY) % SLOTS;
      item = check[pipe][index];
      expected = item.valid && item.cycle == c - CHECK_LATENCY;
      where = $sformatf("lpa%0d response to the check of cycle %0d (load %0d)", pipe, c - CHECK_LATENCY, item.load_id);
      if (outputs_low(c))
        expected = 0;
      if (!expected) begin
        if (s.done[pipe] !== 1'b0 || s.squash[pipe] !== 1'b0 || s.done_load_id[pipe] !== 7'd0)
          fail($sformatf("lpa%0d response fields not zero with no check answered in this cycle (done %b squash %b load %0d)",
                         pipe, s.done[pipe], s.squash[pipe], s.done_load_id[pipe]));
        return;
      end
      check[pipe][index].valid = 0;
      if (s.done[pipe] !== 1'b1) begin
        fail({where, ": no response in cycle C + 5"});
        return;
      end
      if (s.done_load_id[pipe] !== item.load_id)
        fail($sformatf("%s: load_id %0d, expected %0d", where, s.done_load_id[pipe], item.load_id));
      if (s.squash[pipe] === 1'b1)
        count_squashes++;
      if (item.relaxed)
        return;

      // A read left unserved or bad only matters for a hit whose F is inside with a known page
      port_squash = tri_and(item.request, tri_not(item.served));
      squash = tri_or(item.squash_rules, tri_and(item.request, tri_or(tri_not(item.served), item.read_bad)));
      if (!tri_allows(squash, s.squash[pipe]))
        fail($sformatf("%s: squash %b, expected %b (rules %0d request %0d served %0d bad %0d)",
                       where, s.squash[pipe], squash == YES, item.squash_rules, item.request, item.served, item.read_bad));
      if (s.squash[pipe] === 1'b1 && item.squash_rules == NO && item.read_bad == NO && port_squash != NO)
        count_port_squashes++;

      // End-to-end value of a load that keeps its data
      if (item.e2e && s.squash[pipe] === 1'b0) begin
        logic [63:0] lanes;
        lanes = byte_lanes(item.e2e_known);
        count_e2e++;
        if ((item.e2e_returned & lanes) !== (item.e2e_expected & lanes))
          fail($sformatf("%s: load kept %016x, program order gives %016x (bytes %02x)",
                         where, item.e2e_returned & lanes, item.e2e_expected & lanes, item.e2e_known));
      end
    endfunction

    // ---------------------------------------------------------------------
    // Write queues: presentation in cycle c

    function void present_writes(longint c);
      for (int kind = 0; kind < 2; kind++) begin
        int wanted_bank;
        wanted_bank = -1;
        for (int pipe = 0; pipe < 2; pipe++) begin
          int writer;
          int head;
          writer = kind * 2 + pipe;
          head = queue_head(writer);
          if (head >= 0 && write_queue[head].transfer <= c - 2) begin
            write_t item;
            item = write_queue[head];

            // Drop a write whose entry was removed meanwhile
            if (!item.dropped && !(holds(item.tag) && entry[item.slot].seq == item.seq && entry[item.slot].flush == NEVER))
              item.dropped = 1;
            if (item.dropped) begin
              write_queue.delete(head);
              continue;
            end
            if (pipe == 1 && bank_of(item.slot) == wanted_bank)
              continue;
            wanted_bank = bank_of(item.slot);
            write_queue.delete(head);
            if (kind == 0) begin
              entry[item.slot].data_write = c;
              entry[item.slot].data_loose = queue_loose[writer];
            end else begin
              entry[item.slot].page_write = c;
              entry[item.slot].page_loose = queue_loose[writer];
            end
          end
          if (queue_head(writer) < 0)
            queue_loose[writer] = 0;
        end
      end
    endfunction

    // Head of a pipe
    function int queue_head(int writer);
      for (int index = 0; index < write_queue.size(); index++)
        if (write_queue[index].writer == writer)
          return index;
      return -1;
    endfunction

    // Decide drops in cycle d + 1
    function void decide_writes(longint c);
      logic [7:0] early;
      logic [7:0] late;
      logic [7:0] tail;
      tail = tail_pointer(c);
      trailing_pointer(c, HOLD + 1, early, late);
      for (int index = 0; index < write_queue.size(); index++) begin
        int writer;
        writer = write_queue[index].writer;
        if (!write_queue[index].decided && write_queue[index].transfer == c - 1) begin
          logic [7:0] tag;
          bit inside_early;
          bit inside_late;
          tag = write_queue[index].tag;
          write_queue[index].decided = 1;
          inside_early = tag_distance(early, tag, entries) < tag_distance(early, tail, entries);
          inside_late = tag_distance(late, tag, entries) < tag_distance(late, tail, entries);
          if (inside_early != inside_late)
            queue_loose[writer] = 1;
          if (!inside_late || !holds(tag) || entry[slot_of(tag)].flush != NEVER) begin
            write_queue[index].dropped = 1;
            queue_loose[writer] = 1;
          end else begin
            write_queue[index].slot = slot_of(tag);
            write_queue[index].seq = entry[slot_of(tag)].seq;
          end
        end
      end
    endfunction

    // Ready of a data or page pipe in cycle j: at most two writes from j - 2 or earlier still waiting
    function tri_t queue_ready(int writer, longint j);
      int waiting;
      waiting = 0;
      for (int index = 0; index < write_queue.size(); index++)
        if (write_queue[index].writer == writer && write_queue[index].transfer <= j - 2)
          waiting++;
      if (queue_loose[writer])
        return (waiting <= 2) ? YES : MAYBE;
      return to_tri(waiting <= 2);
    endfunction

    // ---------------------------------------------------------------------
    // Drain: start condition, link, fence

    // A fence overrides the start rules for every store from its arrival until its pulse
    function tri_t fence_override(longint x);
      if (override_from == NEVER || x <= override_from)
        return NO;
      if (x == override_from + 1)
        return MAYBE;
      if (x <= override_sure_until)
        return YES;
      if (x <= override_until)
        return MAYBE;
      return NO;
    endfunction

    function tri_t can_start(int slot, longint x);
      tri_t result;
      tri_t rule;
      tri_t fence;
      tri_t pause;
      logic [2:0] ones;
      logic [2:0] zeros;
      int low;
      int high;
      int count;
      if (entry[slot].commit == NEVER || x < entry[slot].commit + 2)
        return NO;
      result = tri_and(data_written(slot, x - 1), page_known(slot, x - 1));
      if (result == NO)
        return NO;
      config_range(ones, zeros, low, high);
      count = tag_distance(entry[slot].tag, commit_pointer(x), entries);
      if (count >= high)
        rule = YES;
      else if (count >= low)
        rule = MAYBE;
      else
        rule = NO;
      if (x >= entry[slot].commit + AGE + 8)
        rule = YES;
      else if (x >= entry[slot].commit + AGE)
        rule = tri_or(rule, MAYBE);
      fence = fence_override(x);
      rule = tri_or(rule, fence);
      if (ones[1] && zeros[1])
        pause = MAYBE;
      else
        pause = to_tri(ones[1]);
      return tri_and(result, tri_and(rule, tri_or(tri_not(pause), fence)));
    endfunction

    // Next store for the link
    function int next_to_present(output bit error_near);
      logic [7:0] tag;
      tag = oldest;
      error_near = 0;
      for (int step = 0; step < entries; step++) begin
        int slot;
        if (!holds(tag) || tag == tail_now)
          return -1;
        slot = slot_of(tag);
        if (entry[slot].drain_error != 0 || entry[slot].drop || entry[slot].page_error)
          if (entry[slot].handshake == NEVER)
            error_near = 1;
        if (entry[slot].present == NEVER && !entry[slot].drop && entry[slot].flush == NEVER)
          return slot;
        tag = tag_add(tag, 1, entries);
      end
      return -1;
    endfunction

    // Remember which of the next stores could have started by now. The start itself is not visible at
    // the ports, so a store on the link is accepted when its start condition held in any earlier cycle.
    function void note_starts(longint c);
      logic [7:0] tag;
      int seen;
      tag = oldest;
      seen = 0;
      for (int step = 0; step < entries && seen < 8; step++) begin
        int slot;
        if (!holds(tag) || tag == tail_now)
          break;
        slot = slot_of(tag);
        if (entry[slot].commit == NEVER)
          break;
        if (entry[slot].present == NEVER && !entry[slot].drop) begin
          seen++;
          if (can_start(slot, c) != NO)
            entry[slot].start_seen = 1;
        end
        tag = tag_add(tag, 1, entries);
      end
    endfunction

    function void check_drain(longint c, const ref core_sample_t s);
      bit error_near;
      int slot;
      if (reset_view(c) != 0) begin
        if (s.dr_valid !== 1'b0 || s.dr_addr !== 56'd0 || s.dr_data !== 64'd0 || s.dr_mask !== 8'd0)
          fail("dr_valid or payload not low during core reset");
        link_busy = 0;
        live_count = 0;
        return;
      end
      // Payload on the link
      if (s.dr_valid === 1'b1 && link_busy) begin
        if (s.dr_addr !== link_addr || s.dr_data !== link_data || s.dr_mask !== link_mask)
          fail($sformatf("drain payload changed before its handshake (addr %014x data %016x mask %02x, held %014x %016x %02x)",
                         s.dr_addr, s.dr_data, s.dr_mask, link_addr, link_data, link_mask));
      end else if (s.dr_valid === 1'b1) begin
        slot = next_to_present(error_near);
        if (slot < 0) begin
          fail($sformatf("dr_valid with no store left to drain (addr %014x data %016x)", s.dr_addr, s.dr_data));
        end else begin
          logic [55:0] address;
          address = drain_address(entry[slot].ppn, entry[slot].vaddr[8:0]);
          if (s.dr_addr !== address || s.dr_data !== entry[slot].data || s.dr_mask !== entry[slot].mask)
            fail($sformatf("drain of tag %02x: addr %014x data %016x mask %02x, expected %014x %016x %02x",
                           entry[slot].tag, s.dr_addr, s.dr_data, s.dr_mask, address, entry[slot].data, entry[slot].mask));
          if (entry[slot].commit == NEVER || c < entry[slot].commit + 2)
            fail($sformatf("drain of tag %02x before it was committed two cycles earlier", entry[slot].tag));
          if (!entry[slot].data_sent || !entry[slot].page_sent || data_written(slot, c - 1) == NO
              || page_known(slot, c - 1) == NO)
            fail($sformatf("drain of tag %02x before its data and page were written", entry[slot].tag));
          if (!entry[slot].start_seen) begin
            logic [2:0] ones;
            logic [2:0] zeros;
            int low;
            int high;
            config_range(ones, zeros, low, high);
            fail($sformatf("drain of tag %02x without a start condition (committed in %0d, %0d committed from it, watermark %0d to %0d, pause %b/%b, fence %b)",
                           entry[slot].tag, entry[slot].commit, tag_distance(entry[slot].tag, commit_pointer(c), entries),
                           low, high, ones[1], zeros[1], fence_active));
          end
          entry[slot].present = c;

          // Stores retired for errors ahead of this one are gone by now
          for (int older = 0; older < entries; older++) begin
            logic [7:0] tag;
            tag = tag_add(entry[slot].tag, -1 - older, entries);
            if (!holds(tag) || entry[slot_of(tag)].handshake != NEVER)
              break;
            if (entry[slot_of(tag)].drop && entry[slot_of(tag)].retire_high == NEVER)
              retire_dropped(slot_of(tag), c);
          end
        end
        link_addr = s.dr_addr;
        link_data = s.dr_data;
        link_mask = s.dr_mask;
      end else begin
        if (s.dr_valid !== 1'b0)
          fail("dr_valid unknown");
        if (link_busy)
          fail("dr_valid fell without a handshake");
        if (s.dr_addr !== 56'd0 || s.dr_data !== 64'd0 || s.dr_mask !== 8'd0)
          fail($sformatf("drain payload not zero with dr_valid low (addr %014x data %016x mask %02x)",
                         s.dr_addr, s.dr_data, s.dr_mask));
      end
      link_busy = s.dr_valid === 1'b1 && !s.dr_ready;

      // Handshake
      if (s.dr_valid === 1'b1 && s.dr_ready) begin
        slot = -1;
        for (int step = 0; step < entries; step++) begin
          logic [7:0] tag;
          tag = tag_add(oldest, step, entries);
          if (!holds(tag))
            break;
          if (entry[slot_of(tag)].present != NEVER && entry[slot_of(tag)].handshake == NEVER) begin
            slot = slot_of(tag);
            break;
          end
        end
        if (slot >= 0) begin
          drained_t record;
          entry[slot].handshake = c;
          record.seq = entry[slot].seq;
          record.handshake = c;
          record.address = {entry[slot].ppn, entry[slot].vaddr[8:0]};
          record.data = entry[slot].data;
          record.mask = entry[slot].mask;
          drained.push_back(record);
          count_handshakes++;
          count_drain_events(slot);
        end
      end

      // Liveness of the next store
      slot = next_to_present(error_near);
      if (slot != live_slot) begin
        live_slot = slot;
        live_count = 0;
      end
      if (slot >= 0 && !error_near && s.dr_ready && can_start(slot, c) == YES && previous_started(slot))
        live_count++;
      else
        live_count = 0;
      if (live_count == DRAIN_START_BOUND + 1)
        fail($sformatf("tag %02x could start but was not on the link within %0d cycles", entry[slot].tag, DRAIN_START_BOUND));
    endfunction

    function bit previous_started(int slot);
      logic [7:0] previous;
      previous = tag_add(entry[slot].tag, -1, entries);
      if (!holds(previous) || entry[slot_of(previous)].flush != NEVER)
        return 1;
      return entry[slot_of(previous)].present != NEVER;
    endfunction

    // Count drain read events
    function void count_drain_events(int slot);
      tri_t disabled;
      tri_t again;
      disabled = config_bit(2);
      again = NO;
      if (entry[slot].drain_error == 1) begin
        count_event(EVENT_DRAIN_CORRECTED, tri_not(disabled));
        count_event(EVENT_DRAIN_UNCORRECTABLE, disabled);
        again = disabled;
      end else if (entry[slot].drain_error == 2) begin
        count_event(EVENT_DRAIN_UNCORRECTABLE, YES);
        again = YES;
      end
      if (entry[slot].forward_error == 1) begin
        count_event(EVENT_FORWARD_CORRECTED, tri_and(again, tri_not(disabled)));
        count_event(EVENT_FORWARD_UNCORRECTABLE, tri_and(again, disabled));
      end else if (entry[slot].forward_error == 2) begin
        count_event(EVENT_FORWARD_UNCORRECTABLE, again);
      end
    endfunction

    // Retire a dropped store
    function void retire_dropped(int slot, longint c);
      entry[slot].retire_high = c;
      if (entry[slot].retire_low == NEVER || entry[slot].retire_low > c)
        entry[slot].retire_low = c;
      if (entry[slot].page_error)
        count_event(EVENT_PAGE_PARITY, YES);
      else
        count_drain_events(slot);
      count_event(EVENT_STICKY, YES);
    endfunction

    // Fence pulse expected for the current target, once the last store before it is settled
    function void plan_fence_pulse(longint c);
      logic [7:0] last;
      int slot;
      longint low;
      longint high;
      pulse_t pulse;
      if (!fence_active)
        return;
      last = tag_add(fence_target, -1, entries);
      slot = slot_of(last);
      if (fence_target == oldest && !(holds(last) && entry[slot].handshake == NEVER && !entry[slot].drop)) begin
        low = PAST;
        high = PAST;
      end else if (!holds(last) || entry[slot].flush != NEVER) begin
        low = PAST;
        high = PAST;
      end else if (entry[slot].handshake != NEVER) begin
        low = entry[slot].handshake;
        high = low;
      end else if (entry[slot].drop && entry[slot].retire_low != NEVER) begin
        if (entry[slot].retire_high == NEVER) begin
          if (c < entry[slot].retire_low + DRAIN_START_BOUND + 24)
            return;
          retire_dropped(slot, c);
        end
        low = entry[slot].retire_low;
        high = entry[slot].retire_high;
      end else begin
        return;
      end
      pulse.earliest = (fence_time + 2 > low + FENCE_DONE_DELAY) ? fence_time + 2 : low + FENCE_DONE_DELAY;
      pulse.latest = (fence_time + 2 > high + FENCE_DONE_DELAY) ? fence_time + 2 : high + FENCE_DONE_DELAY;
      pulse.required = 1;
      pulse.fence = fence_time;
      pulse.handshake = high;
      pulse_list.push_back(pulse);
      override_sure_until = pulse.earliest;
      override_until = pulse.latest;
      fence_active = 0;
    endfunction

    function void check_fence_done(longint c, const ref core_sample_t s);
      bit pulsed;
      if (reset_view(c) != 0) begin
        if (s.fence_done !== 1'b0)
          fail("rob_fence_done high during core reset");
        return;
      end
      pulsed = s.fence_done === 1'b1;
      if (s.fence_done !== 1'b0 && s.fence_done !== 1'b1)
        fail("rob_fence_done unknown");
      for (int index = 0; index < pulse_list.size(); index++) begin
        if (pulsed && c >= pulse_list[index].earliest && c <= pulse_list[index].latest) begin
          pulse_list.delete(index);
          pulsed = 0;
          break;
        end
      end
      if (pulsed)
        fail($sformatf("rob_fence_done pulse with no fence complete in this cycle (%0d expected, fence %0d, last handshake %0d)",
                       pulse_list.size(), pulse_list.size() > 0 ? pulse_list[0].fence : -1,
                       pulse_list.size() > 0 ? pulse_list[0].handshake : -1));
      for (int index = pulse_list.size() - 1; index >= 0; index--)
        if (c >= pulse_list[index].latest) begin
          if (pulse_list[index].required)
            fail($sformatf("no rob_fence_done pulse in cycle %0d", pulse_list[index].latest));
          pulse_list.delete(index);
        end
    endfunction

    // ---------------------------------------------------------------------
    // Port events of cycle c

    // Remove the stores from a flush tag to tail, with every write that waits for them
    function void flush_range(longint c, logic [7:0] flush_tag);
      for (int step = 0; step < entries; step++) begin
        logic [7:0] tag;
        tag = tag_add(flush_tag, step, entries);
        if (tag == tail_now)
          break;
        if (holds(tag))
          entry[slot_of(tag)].flush = c;
      end
      for (int index = 0; index < write_queue.size(); index++) begin
        logic [7:0] tag;
        tag = write_queue[index].tag;
        if (tag_distance(flush_tag, tag, entries) < tag_distance(flush_tag, tail_now, entries)) begin
          write_queue[index].dropped = 1;
          queue_loose[write_queue[index].writer] = 1;
        end
      end
      tail_now = flush_tag;
    endfunction

    function void apply_events(longint c, const ref core_sample_t s);
      bit flush;
      int transfers;
      flush = s.flush_valid;

      // Allocations, taken before a flush of the same cycle
      transfers = 0;
      for (int pipe = 0; pipe < 2; pipe++)
        if (s.sa_valid[pipe] && s.sa_ready[pipe] === 1'b1) begin
          int slot;
          if (pipe == 1 && !(s.sa_valid[0] && s.sa_ready[0] === 1'b1))
            fail("sa1 transferred without sa0");
          slot = slot_of(tail_now);
          if (entry[slot].used && entry[slot].flush == NEVER && passed(slot, c, HOLD + 1) == NO)
            fail($sformatf("allocation of tag %02x overwrites entry %02x that is still held", tail_now, entry[slot].tag));
          entry[slot].used = 1;
          entry[slot].tag = tail_now;
          entry[slot].seq = next_seq;
          entry[slot].alloc = c;
          entry[slot].vaddr = s.sa_vaddr[pipe];
          entry[slot].mask = s.sa_mask[pipe];
          entry[slot].data_sent = 0;
          entry[slot].data = 64'd0;
          entry[slot].data_write = NEVER;
          entry[slot].data_loose = 0;
          entry[slot].page_sent = 0;
          entry[slot].ppn = 44'd0;
          entry[slot].page_write = NEVER;
          entry[slot].page_loose = 0;
          entry[slot].commit = NEVER;
          entry[slot].flush = NEVER;
          entry[slot].present = NEVER;
          entry[slot].handshake = NEVER;
          entry[slot].drop = 0;
          entry[slot].retire_low = NEVER;
          entry[slot].retire_high = NEVER;
          entry[slot].forward_error = 0;
          entry[slot].drain_error = 0;
          entry[slot].page_error = 0;
          entry[slot].block_certain = NEVER;
          entry[slot].block_possible = NEVER;
          entry[slot].start_seen = 0;
          next_seq++;
          count_allocations++;
          tail_now = tag_add(tail_now, 1, entries);
          transfers++;
        end

      // Data and page writes join their queues
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (s.sd_valid[pipe] && s.sd_ready[pipe] === 1'b1) begin
          write_t item;
          item.tag = s.sd_tag[pipe];
          item.transfer = c;
          item.value = s.sd_data[pipe];
          item.slot = slot_of(s.sd_tag[pipe]);
          item.seq = -1;
          item.decided = 0;
          item.dropped = 0;
          item.writer = pipe;
          write_queue.push_back(item);
          if (holds(item.tag) && entry[item.slot].flush == NEVER && entry[item.slot].alloc < c) begin
            entry[item.slot].data_sent = 1;
            entry[item.slot].data = item.value;
          end
        end
        if (s.spa_valid[pipe] && s.spa_ready[pipe] === 1'b1) begin
          write_t item;
          item.tag = s.spa_tag[pipe];
          item.transfer = c;
          item.value = {20'd0, s.spa_ppn[pipe]};
          item.slot = slot_of(s.spa_tag[pipe]);
          item.seq = -1;
          item.decided = 0;
          item.dropped = 0;
          item.writer = 2 + pipe;
          write_queue.push_back(item);
          if (holds(item.tag) && entry[item.slot].flush == NEVER && entry[item.slot].alloc < c) begin
            entry[item.slot].page_sent = 1;
            entry[item.slot].ppn = s.spa_ppn[pipe];
          end
        end
      end

      // Commits, applied before a flush of the same cycle
      for (int count = 0; count < int'(s.commit_count); count++) begin
        int slot;
        slot = slot_of(commit_now);
        if (!holds(commit_now) || entry[slot].flush != NEVER || entry[slot].alloc >= c
            || tag_distance(oldest, commit_now, entries) >= tag_distance(oldest, tail_now, entries)) begin
          fail($sformatf("stimulus: commit of tag %02x that is not allocated", commit_now));
          break;
        end
        entry[slot].commit = c;
        if (entry[slot].drop)
          entry[slot].retire_low = c + 2;
        commit_now = tag_add(commit_now, 1, entries);
      end

      // Flush of [flush tag, tail'), or of nothing when the tag is beyond tail'
      if (flush) begin
        flush_t item;
        logic [7:0] early;
        logic [7:0] late;
        bit beyond;
        trailing_pointer(c, HOLD + 1, early, late);
        beyond = tag_distance(commit_now, s.flush_tag, entries) > tag_distance(commit_now, tail_now, entries);
        if (!tag_valid(s.flush_tag, entries))
          fail($sformatf("stimulus: flush tag %02x is not a tag", s.flush_tag));
        else if (beyond && tag_distance(tail_now, s.flush_tag, entries) > entries - 1)
          fail($sformatf("stimulus: flush tag %02x older than commit %02x or more than ENTRIES - 1 beyond tail %02x",
                         s.flush_tag, commit_now, tail_now));
        item.cycle = c;
        item.tag = s.flush_tag;
        item.free = late;
        flush_log.push_back(item);
        while (flush_log.size() > 8)
          void'(flush_log.pop_front());
        if (verbose)
          $display("BENCH model: cycle %0d flush %02x with tail %02x commit %02x after %0d allocations%s", c, s.flush_tag,
                   tail_now, commit_now, transfers, beyond ? ", beyond tail" : "");
        count_flushes++;
        if (beyond)
          count_flushes_beyond++;
        if (transfers > 0)
          count_flushes_with_allocation++;
        for (int index = 0; index < transfers; index++)
          if (beyond || tag_distance(commit_now, tag_add(tail_now, index - transfers, entries), entries)
                        < tag_distance(commit_now, s.flush_tag, entries))
            count_allocations_kept++;
        if (!beyond)
          flush_range(c, s.flush_tag);
      end

      // Fence
      if (s.fence_valid) begin
        if (override_from == NEVER || c > override_until)
          override_from = c;
        override_sure_until = NEVER;
        override_until = NEVER;

        // A planned pulse not yet given answers this fence too, unless it is too close to tell
        if (!fence_active && pulse_list.size() > 0 && pulse_list[pulse_list.size() - 1].latest >= c) begin
          if (pulse_list[pulse_list.size() - 1].earliest <= c + 2)
            pulse_list[pulse_list.size() - 1].required = 0;
          else
            void'(pulse_list.pop_back());
        end
        fence_active = 1;
        fence_target = commit_now;
        fence_time = c;
      end

      tail_after[c % HISTORY] = tail_now;
      commit_after[c % HISTORY] = commit_now;
    endfunction

    // Forget unreachable entries
    function void retire_old(longint c);
      for (int step = 0; step < entries; step++) begin
        int slot;
        if (!holds(oldest) || oldest == tail_now)
          break;
        slot = slot_of(oldest);
        if (passed(slot, c + 1, HOLD + 1) != YES)
          break;
        oldest = tag_add(oldest, 1, entries);
      end

      // Fold old handshakes into the L1 base
      while (drained.size() > 0 && drained[0].handshake + 200 < c) begin
        drained_t record;
        record = drained.pop_front();
        l1_base[longint'(record.address)] = merge_bytes(base_value(record.address), record.data, record.mask);
      end
    endfunction

    // ---------------------------------------------------------------------
    // Port checks that hold in every cycle

    function void check_allocation_ports(longint c, const ref core_sample_t s);
      logic [7:0] tail;
      if (reset_view(c) != 0) begin
        for (int pipe = 0; pipe < 2; pipe++) begin
          if (s.sa_ready[pipe] !== 1'b0 || s.sd_ready[pipe] !== 1'b0 || s.spa_ready[pipe] !== 1'b0)
            fail($sformatf("a ready of pipe %0d is high during core reset", pipe));
          if (s.ld_ready[pipe] !== 1'b0 || s.lpa_ready[pipe] !== 1'b0)
            fail($sformatf("ld%0d_ready %b lpa%0d_ready %b in cycle %0d, expected low through cycle R = %0d",
                           pipe, s.ld_ready[pipe], pipe, s.lpa_ready[pipe], c, reset_low ? -1 : exit_cycle()));
        end
        if (s.rob_ready !== 1'b0)
          fail($sformatf("rob_ready %b in cycle %0d, expected low through cycle R = %0d", s.rob_ready, c,
                         reset_low ? -1 : exit_cycle()));
        for (int pipe = 0; pipe < 2; pipe++) begin
        end
        if (s.sa_tag[0] !== 8'd0 || s.sa_tag[1] !== 8'd1)
          fail($sformatf("sa0_tag %02x sa1_tag %02x during core reset, expected 00 and 01", s.sa_tag[0], s.sa_tag[1]));
        return;
      end

      // Load and reorder buffer readies are high outside reset
      for (int pipe = 0; pipe < 2; pipe++)
        if (s.ld_ready[pipe] !== 1'b1 || s.lpa_ready[pipe] !== 1'b1)
          fail($sformatf("ld%0d_ready %b lpa%0d_ready %b, expected high outside core reset",
                         pipe, s.ld_ready[pipe], pipe, s.lpa_ready[pipe]));
      if (s.rob_ready !== 1'b1)
        fail($sformatf("rob_ready %b, expected high outside core reset", s.rob_ready));

      // Tags show tail
      tail = tail_pointer(c);
      if (s.sa_tag[0] !== tail || s.sa_tag[1] !== tag_add(tail, 1, entries))
        fail($sformatf("sa0_tag %02x sa1_tag %02x, expected tail %02x and the next", s.sa_tag[0], s.sa_tag[1], tail));

      // Allocation ready from d(free, tail)
      begin
        logic [7:0] early;
        logic [7:0] late;
        tri_t expected;
        bit ready_early;
        bit ready_late;
        trailing_pointer(c, HOLD + 1, early, late);
        ready_early = entries - tag_distance(early, tail, entries) >= 4;
        ready_late = entries - tag_distance(late, tail, entries) >= 4;
        expected = (ready_early == ready_late) ? to_tri(ready_early) : MAYBE;
        if (s.sa_ready[0] !== s.sa_ready[1])
          fail("sa0_ready and sa1_ready differ");
        if (!tri_allows(expected, s.sa_ready[0] === 1'b1) || (s.sa_ready[0] !== 1'b0 && s.sa_ready[0] !== 1'b1))
          fail($sformatf("sa_ready %b, expected %b (free %02x tail %02x)", s.sa_ready[0], ready_late, late, tail));
      end

      // Data and page readies from their queues
      for (int writer = 0; writer < 4; writer++) begin
        tri_t expected;
        logic ready;
        expected = queue_ready(writer, c);
        ready = (writer < 2) ? s.sd_ready[writer] : s.spa_ready[writer - 2];
        if (!tri_allows(expected, ready === 1'b1) || (ready !== 1'b0 && ready !== 1'b1))
          fail($sformatf("%s%0d_ready %b, expected %b", (writer < 2) ? "sd" : "spa", writer % 2, ready, expected == YES));
      end
    endfunction

    // ---------------------------------------------------------------------
    // One clk cycle, called after the bench has driven the inputs of cycle c

    function void core_step(longint c, const ref core_sample_t s);
      bit error_near;
      cycle = c;

      // Reset edges as the synchronizer sees them
      if (!s.rst_n && !reset_low) begin
        reset_low = 1;
        reset_fall = c;
        reset_cleared = 0;
        core_reset_open = 1;
      end else if (s.rst_n && reset_low) begin
        reset_low = 0;
        reset_rise = c;
      end
      if (!reset_low && c == exit_cycle()) begin
        core_reset_open = 0;
        core_reset_end_ns = $realtime;
      end
      if (!reset_cleared && c >= reset_fall + 3) begin
        clear_core();
        reset_cleared = 1;
      end

      // Judge nothing before the first reset has reached the logic
      if (c < 3) begin
        tail_after[c % HISTORY] = 8'd0;
        commit_after[c % HISTORY] = 8'd0;
        return;
      end

      // Check the readies against the queues before this cycle's writes leave them. scan_out is not judged,
      // because a scan-stitched netlist shows the last flop of each chain there in functional mode.
      check_allocation_ports(c, s);

      if (!in_reset(c) || c < reset_fall + 3) begin
        decide_writes(c);
        present_writes(c);
        for (int pipe = 0; pipe < 2; pipe++)
          qualify_lookup(pipe, c);
        arbitrate_forward(c);
        for (int pipe = 0; pipe < 2; pipe++)
          settle_lookup(pipe, c);
        arbitrate_page(c);
        for (int pipe = 0; pipe < 2; pipe++)
          settle_check(pipe, c);
      end

      // Responses
      for (int pipe = 0; pipe < 2; pipe++) begin
        check_lookup_response(pipe, c, s);
        check_check_response(pipe, c, s);
      end
      check_fence_done(c, s);
      check_drain(c, s);

      // New requests and events, each taken only with its ready high
      if (requests_taken(c) || !reset_cleared && c < reset_fall + 3 && c >= exit_cycle()) begin
        core_sample_t taken;
        taken = s;
        for (int pipe = 0; pipe < 2; pipe++) begin
          taken.ld_valid[pipe] = s.ld_valid[pipe] && s.ld_ready[pipe] === 1'b1;
          taken.lpa_valid[pipe] = s.lpa_valid[pipe] && s.lpa_ready[pipe] === 1'b1;
        end
        if (s.rob_ready !== 1'b1) begin
          taken.commit_count = 2'd0;
          taken.flush_valid = 1'b0;
          taken.fence_valid = 1'b0;
        end
        for (int pipe = 0; pipe < 2; pipe++) begin
          if (taken.ld_valid[pipe])
            start_lookup(pipe, c, taken);
          if (taken.lpa_valid[pipe])
            start_check(pipe, c, taken);
        end
        apply_events(c, taken);
        note_starts(c);
        plan_fence_pulse(c);
      end else begin
        tail_after[c % HISTORY] = tail_now;
        commit_after[c % HISTORY] = commit_now;
      end
      retire_old(c);

      // Log the occupancy that the status register copies
      begin
        occupancy_t item;
        logic [7:0] early;
        logic [7:0] late;
        trailing_pointer(c, HOLD + 1, early, late);
        item.time_ns = $realtime;
        item.value = tag_distance(late, tail_pointer(c), entries);
        occupancy_log.push_back(item);
        if (early != late) begin
          item.value = tag_distance(early, tail_pointer(c), entries);
          occupancy_log.push_back(item);
        end
        while (occupancy_log.size() > 0 && occupancy_log[0].time_ns < $realtime - 2.0 * CONFIG_DELAY_NS)
          void'(occupancy_log.pop_front());
      end
    endfunction

    // ---------------------------------------------------------------------
    // Ring node

    longint ring_fall = 0;
    longint ring_rise = PAST;
    bit ring_low = 1;
    logic [6:0] node_id;

    // Register value and ranges
    function void register_value(int index, output logic [31:0] value, output int low, output int high,
                                           output logic [31:0] field);
      int other_low;
      int other_high;
      value = 32'd0;
      low = 0;
      high = 0;
      field = 32'd0;
      case (index)
        REG_CONTROL: value = {29'd0, ring_control};
        REG_WATERMARK: value = {25'd0, ring_watermark};
        REG_FORWARD_ECC, REG_DRAIN_ECC: begin
          int kind;
          int first_low;
          int first_high;
          kind = (index == REG_FORWARD_ECC) ? EVENT_FORWARD_CORRECTED : EVENT_DRAIN_CORRECTED;
          counter_range(kind, first_low, first_high);
          counter_range(kind + 1, other_low, other_high);
          low = first_low | (other_low << 16);
          high = first_high | (other_high << 16);
          field = 32'hffff_ffff;
        end
        REG_PAGE_PARITY: begin
          int first_low;
          int first_high;
          counter_range(EVENT_PAGE_PARITY, first_low, first_high);
          low = first_low;
          high = first_high;
          field = 32'h0000_ffff;
        end
        REG_STATUS: begin
          int occupancy_low;
          int occupancy_high;
          int sticky_low;
          int sticky_high;
          counter_range(EVENT_STICKY, sticky_low, sticky_high);
          low = (sticky_low > 0) ? 1 : 0;
          high = (sticky_high > 0) ? 1 : 0;
          occupancy_low = 1000;
          occupancy_high = 0;
          foreach (occupancy_log[entry_index])
            if (occupancy_log[entry_index].time_ns > $realtime - CONFIG_DELAY_NS - 20.0) begin
              if (occupancy_log[entry_index].value < occupancy_low)
                occupancy_low = occupancy_log[entry_index].value;
              if (occupancy_log[entry_index].value > occupancy_high)
                occupancy_high = occupancy_log[entry_index].value;
            end
          if (occupancy_low > occupancy_high) begin
            occupancy_low = 0;
            occupancy_high = 0;
          end

          // The copy may be taken from the pointers of the cycle after the last one logged
          occupancy_high = occupancy_high + 2;
          if (occupancy_low > 0)
            occupancy_low = occupancy_low - 1;

          // The copy holds its reset value until the first exchange after a ring reset
          if (ring_low || ring_reset_end_ns > $realtime - CONFIG_DELAY_NS)
            occupancy_low = 0;
          low = low | (occupancy_low << 8);
          high = high | (occupancy_high << 8);
          field = 32'h0000_7f01;
        end
        REG_CONFIG: value = {20'd0, 4'(banks), 8'(entries)};
        default: value = 32'd0;
      endcase
    endfunction

    // Apply a register write
    function void register_write(int index, logic [31:0] data);
      case (index)
        REG_CONTROL: begin
          ring_control = data[2:0];
          log_config();
        end
        REG_WATERMARK: begin
          if (data[6:0] == 7'd0)
            ring_watermark = 7'd1;
          else if (int'(data[6:0]) > entries)
            ring_watermark = 7'(entries);
          else
            ring_watermark = data[6:0];
          log_config();
        end
        REG_FORWARD_ECC: begin
          counter_clear_ns[EVENT_FORWARD_CORRECTED] = $realtime;
          counter_clear_ns[EVENT_FORWARD_UNCORRECTABLE] = $realtime;
        end
        REG_DRAIN_ECC: begin
          counter_clear_ns[EVENT_DRAIN_CORRECTED] = $realtime;
          counter_clear_ns[EVENT_DRAIN_UNCORRECTABLE] = $realtime;
        end
        REG_PAGE_PARITY: counter_clear_ns[EVENT_PAGE_PARITY] = $realtime;
        REG_STATUS: if (data[0]) counter_clear_ns[EVENT_STICKY] = $realtime;
        default: ;
      endcase
    endfunction

    // Fields within their ranges
    function bit value_in_range(logic [31:0] value, int index, int low, int high);
      case (index)
        REG_FORWARD_ECC, REG_DRAIN_ECC:
          return int'(value[15:0]) >= (low & 16'hffff) && int'(value[15:0]) <= (high & 16'hffff)
                 && int'(value[31:16]) >= (low >> 16) && int'(value[31:16]) <= (high >> 16);
        REG_PAGE_PARITY:
          return value[31:16] == 16'd0 && int'(value[15:0]) >= low && int'(value[15:0]) <= high;
        REG_STATUS:
          return value[31:15] == 17'd0 && value[7:1] == 7'd0
                 && int'(value[0]) >= (low & 1) && int'(value[0]) <= (high & 1)
                 && int'(value[14:8]) >= ((low >> 8) & 8'hff) && int'(value[14:8]) <= ((high >> 8) & 8'hff);
        default:
          return 0;
      endcase
    endfunction

    function bit ring_outputs_low(longint r);
      if (ring_low)
        return r >= ring_fall + 3;
      return r >= ring_fall + 3 && r < ring_rise + 2;
    endfunction

    // Ring readies stay low from the third edge after the fall through ring cycle R
    function bit ring_ready_low(longint r);
      if (ring_low)
        return r >= ring_fall + 3;
      return r >= ring_fall + 3 && r <= ring_rise + 2;
    endfunction

    // Answer of a packet as it moves to the ring_out register
    function ring_held_t ring_answer(ring_held_t item);
      logic [1:0] kind;
      int index;
      kind = item.packet[47:46];
      index = int'(item.packet[35:32]);
      item.shown = 1;
      item.data = item.packet;
      item.range = 0;
      item.low = 0;
      item.high = 0;
      item.any = 0;
      if (item.packet[45:39] == node_id && (kind == KIND_READ || kind == KIND_WRITE)) begin
        logic [31:0] value;
        logic [31:0] field;
        int low;
        int high;
        if (kind == KIND_WRITE)
          register_write(index, item.packet[31:0]);
        register_value(index, value, low, high, field);
        item.data = ring_packet((kind == KIND_READ) ? KIND_READ_DATA : KIND_WRITE_ACK, item.packet[45:39], index, value);
        if (field != 32'd0) begin
          item.range = 1;
          item.low = low;
          item.high = high;
        end
        if (index == REG_CONFIG && !sized)
          item.any = 1;
      end
      return item;
    endfunction

    ring_held_t ring_held [$];
    longint ring_last_out = PAST;
    bit ring_stalled = 0;
    int ring_ready_run = 0;
    longint count_ring_packets = 0;
    longint count_ring_stalls = 0;

    function void ring_step(longint r, const ref ring_sample_t s);
      ring_cycle = r;
      node_id = s.node_id;

      // Ring reset edges
      if (!s.rst_n && !ring_low) begin
        config_t defaults;
        ring_low = 1;
        ring_fall = r;
        ring_reset_start_ns = $realtime;

        // The core may take the reset values as soon as ring_rst_n falls, before the ring registers reset
        defaults.time_ns = $realtime;
        defaults.control = 3'd0;
        defaults.watermark = 7'd1;
        config_log.push_back(defaults);
      end else if (s.rst_n && ring_low) begin
        ring_low = 0;
        ring_rise = r;
      end

      // Reset reaches the node: registers return to reset values and held packets are dropped
      if (r == ring_fall + 3) begin
        ring_control = 3'd0;
        ring_watermark = 7'd1;
        log_config();
        for (int kind = 0; kind < 6; kind++)
          counter_clear_ns[kind] = $realtime;
        ring_held.delete();
        ring_stalled = 0;
      end
      if (!ring_low && r == ring_rise + 2)
        ring_reset_end_ns = $realtime;

      // Judge nothing before the first ring reset has reached the logic
      if (r < 3) begin
        ring_ready_run = s.out_ready ? ring_ready_run + 1 : 0;
        return;
      end

      // Input ready
      if (s.in_ready !== 1'b0 && s.in_ready !== 1'b1)
        fail($sformatf("ring_in_ready unknown in ring cycle %0d", r));
      else if (ring_ready_low(r)) begin
        if (s.in_ready !== 1'b0)
          fail($sformatf("ring_in_ready high in ring cycle %0d, during ring reset or in cycle R = %0d", r,
                         ring_low ? -1 : ring_rise + 2));
      end else if (!ring_low && r == ring_rise + 3) begin
        if (s.in_ready !== 1'b1)
          fail($sformatf("ring_in_ready low in ring cycle R + 1 = %0d", r));
      end else if (ring_ready_run >= 3 && r >= ring_rise + 3 && s.in_ready !== 1'b1) begin
        fail($sformatf("ring_in_ready low in ring cycle %0d after %0d cycles of ring_out_ready high", r, ring_ready_run));
      end

      // Output of this cycle
      if (ring_outputs_low(r)) begin
        if (s.out_valid !== 1'b0 || s.out_data !== 48'd0)
          fail($sformatf("ring output not low during ring reset (valid %b data %012x)", s.out_valid, s.out_data));
      end else if (ring_held.size() == 0) begin
        if (s.out_valid !== 1'b0 || s.out_data !== 48'd0)
          fail($sformatf("ring output %b %012x with no packet held", s.out_valid, s.out_data));
      end else if (s.out_valid !== 1'b1) begin
        longint due;
        due = ring_held[0].accepted + RING_LATENCY;
        if (ring_last_out + 1 > due)
          due = ring_last_out + 1;
        if (ring_stalled)
          fail($sformatf("ring_out_valid dropped before packet %012x crossed", ring_held[0].data));
        else if (r >= due && !ring_held[0].late) begin
          fail($sformatf("ring packet %012x taken in ring cycle %0d is not on ring_out in ring cycle %0d",
                         ring_held[0].packet, ring_held[0].accepted, due));
          ring_held[0].late = 1;
        end
        if (s.out_valid !== 1'b0 || s.out_data !== 48'd0)
          fail($sformatf("ring output %b %012x while packet %012x is due later", s.out_valid, s.out_data, ring_held[0].packet));
      end else begin
        ring_held_t item;
        if (r < ring_held[0].accepted + RING_LATENCY)
          fail($sformatf("ring packet %012x taken in ring cycle %0d is out early", ring_held[0].packet, ring_held[0].accepted));
        item = ring_held[0];
        if (!item.shown) begin
          item = ring_answer(item);
          ring_held[0] = item;
        end
        if (item.any) begin
          if (s.out_data[47:32] !== item.data[47:32])
            fail($sformatf("ring packet %012x, expected header %04x", s.out_data, item.data[47:32]));
        end else if (!item.range) begin
          if (s.out_data !== item.data)
            fail($sformatf("ring packet %012x, expected %012x", s.out_data, item.data));
        end else begin
          if (s.out_data[47:32] !== item.data[47:32]
              || !value_in_range(s.out_data[31:0], int'(item.data[35:32]), item.low, item.high))
            fail($sformatf("ring packet %012x, expected header %04x and fields within %08x to %08x",
                           s.out_data, item.data[47:32], item.low, item.high));
        end

        // Leave on ring_out_ready, else hold
        if (s.out_ready) begin
          void'(ring_held.pop_front());
          ring_last_out = r;
          count_ring_packets++;
        end else begin
          count_ring_stalls++;
        end
      end
      ring_stalled = s.out_valid === 1'b1 && !s.out_ready && !ring_outputs_low(r);

      // Packet taken in this cycle
      if (s.in_valid && s.in_ready === 1'b1) begin
        ring_held_t item;
        item.packet = s.in_data;
        item.accepted = r;
        item.shown = 0;
        item.late = 0;
        ring_held.push_back(item);
        if (ring_held.size() > RING_PLACES)
          fail($sformatf("ring node holds %0d packets after ring cycle %0d, at most %0d fit", ring_held.size(), r, RING_PLACES));
      end
      ring_ready_run = s.out_ready ? ring_ready_run + 1 : 0;
    endfunction

    // Errors armed on a store's macro rows, and whether it must retire without a handshake
    function void expect_errors(logic [7:0] tag, int forward_error, int drain_error, bit page_error, bit drop);
      int slot;
      slot = slot_of(tag);
      if (!holds(tag)) begin
        fail($sformatf("model: errors expected on tag %02x that is not allocated", tag));
        return;
      end
      entry[slot].forward_error = forward_error;
      entry[slot].drain_error = drain_error;
      entry[slot].page_error = page_error;
      entry[slot].drop = drop;
    endfunction

    // Take the size
    function void take_size(int new_entries, int new_banks);
      entries = new_entries;
      banks = new_banks;
      sized = 1;
    endfunction

  endclass

endpackage
