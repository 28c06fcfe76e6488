// Store buffer testbench

`timescale 1ns/1ps

module stb_tb;

  import stb_tb_pkg::*;
  import stb_ref_model_pkg::*;

  localparam logic [6:0] NODE = 7'h2a;

  // ---------------------------------------------------------------------
  // Clocks, resets and the design

  real period_ns = 1.176;
  string test_name = "random";
  int seed = 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  logic ld0_valid;
  logic [23:3] ld0_vaddr;
  logic [7:0] ld0_mask;
  logic [7:0] ld0_store_tag;
  logic [6:0] ld0_load_id;
  wire ld0_ready;
  wire ld0_fwd_valid;
  wire [1:0] ld0_fwd_status;
  wire ld0_fwd_pending;
  wire [63:0] ld0_fwd_data;
  wire [7:0] ld0_fwd_entry;
  wire [6:0] ld0_fwd_load_id;
  logic ld1_valid;
  logic [23:3] ld1_vaddr;
  logic [7:0] ld1_mask;
  logic [7:0] ld1_store_tag;
  logic [6:0] ld1_load_id;
  wire ld1_ready;
  wire ld1_fwd_valid;
  wire [1:0] ld1_fwd_status;
  wire ld1_fwd_pending;
  wire [63:0] ld1_fwd_data;
  wire [7:0] ld1_fwd_entry;
  wire [6:0] ld1_fwd_load_id;

  logic lpa0_valid;
  logic [43:0] lpa0_ppn;
  logic [11:3] lpa0_vaddr;
  logic [7:0] lpa0_mask;
  logic [7:0] lpa0_store_tag;
  logic lpa0_fwd_hit;
  logic [7:0] lpa0_fwd_entry;
  logic [6:0] lpa0_load_id;
  wire lpa0_ready;
  wire lpa0_done;
  wire lpa0_squash;
  wire [6:0] lpa0_done_load_id;
  logic lpa1_valid;
  logic [43:0] lpa1_ppn;
  logic [11:3] lpa1_vaddr;
  logic [7:0] lpa1_mask;
  logic [7:0] lpa1_store_tag;
  logic lpa1_fwd_hit;
  logic [7:0] lpa1_fwd_entry;
  logic [6:0] lpa1_load_id;
  wire lpa1_ready;
  wire lpa1_done;
  wire lpa1_squash;
  wire [6:0] lpa1_done_load_id;

  logic sa0_valid;
  logic [23:3] sa0_vaddr;
  logic [7:0] sa0_mask;
  wire sa0_ready;
  wire [7:0] sa0_tag;
  logic sa1_valid;
  logic [23:3] sa1_vaddr;
  logic [7:0] sa1_mask;
  wire sa1_ready;
  wire [7:0] sa1_tag;

  logic spa0_valid;
  logic [7:0] spa0_tag;
  logic [43:0] spa0_ppn;
  wire spa0_ready;
  logic spa1_valid;
  logic [7:0] spa1_tag;
  logic [43:0] spa1_ppn;
  wire spa1_ready;

  logic sd0_valid;
  logic [7:0] sd0_tag;
  logic [63:0] sd0_data;
  wire sd0_ready;
  logic sd1_valid;
  logic [7:0] sd1_tag;
  logic [63:0] sd1_data;
  wire sd1_ready;

  logic [1:0] rob_commit_count;
  logic rob_flush_valid;
  logic [7:0] rob_flush_tag;
  logic rob_fence_valid;
  wire rob_fence_done;
  wire rob_ready;

  wire dr_valid;
  wire [55:0] dr_addr;
  wire [63:0] dr_data;
  wire [7:0] dr_mask;
  logic dr_ready;

  logic ring_in_valid;
  logic [47:0] ring_in_data;
  wire ring_in_ready;
  logic [6:0] ring_node_id = NODE;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic ring_out_ready = 1'b1;

  stb dut (.*);

  stb_ref_model u_model = new();

  // ---------------------------------------------------------------------
  // Bench failures and end of run

  int bench_failures = 0;

  function automatic void bench_fail(string message);
    bench_failures++;
    $display("BENCH FAIL cycle %0d at %0.3f ns: %s", cycle, $realtime, message);
  endfunction

  task automatic finish_run();
    $display("BENCH %s: %0d cycles, %0d allocations, %0d handshakes, %0d lookups (%0d hit, %0d retry), %0d checks (%0d squash), %0d values compared",
             test_name, cycle, u_model.count_allocations, u_model.count_handshakes, u_model.count_lookups,
             u_model.count_hits, u_model.count_retries, u_model.count_checks, u_model.count_squashes, u_model.count_e2e);
    $display("BENCH %s: %0d flushes, %0d beyond tail, %0d in a cycle with allocations, %0d of those allocations kept",
             test_name, u_model.count_flushes, u_model.count_flushes_beyond, u_model.count_flushes_with_allocation,
             u_model.count_allocations_kept);
    $display("BENCH %s: %0d ring packets out, %0d ring cycles held by ring_out_ready", test_name,
             u_model.count_ring_packets, u_model.count_ring_stalls);
    $display("FIGURE cycles %0d", cycle);
    if (u_model.failures + bench_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d model failures, %0d bench failures", u_model.failures, bench_failures);
      $error("store buffer bench failed");
    end
    $finish;
  endtask

  // Stop after many failures
  always @(posedge clk)
    if (u_model.failures + bench_failures > 40) begin
      $display("BENCH FAIL: stopping after %0d failures", u_model.failures + bench_failures);
      $error("store buffer bench failed");
      $finish;
    end

  // Watchdog
  real watchdog_ns = 60000.0;

  initial begin
    #1;
    #(watchdog_ns);
    bench_fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $error("store buffer bench timed out");
    $finish;
  end

  // ---------------------------------------------------------------------
  // Own random numbers

  longint unsigned random_state = 64'h2545f4914f6cdd1d;

  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------
  // Stimulus queues of the agents

  typedef struct {
    logic [20:0] vaddr;
    logic [7:0]  mask;
    logic [63:0] data;
    logic [43:0] ppn;
    bit          complete;
    int          data_pipe;
    int          page_pipe;
    int          data_delay;
    int          page_delay;
  } store_plan_t;

  typedef struct {
    logic [7:0]  tag;
    logic [63:0] value;
    longint      earliest;
  } write_plan_t;

  typedef struct {
    logic [20:0] vaddr;
    logic [7:0]  mask;
    logic [7:0]  store_tag;
    logic [43:0] ppn;
    int          check_delay;
    bit          do_check;
  } load_plan_t;

  typedef struct {
    bit          valid;
    logic [43:0] ppn;
    logic [8:0]  offset;
    logic [7:0]  mask;
    logic [7:0]  store_tag;
    bit          hit;
    logic [7:0]  entry;
    logic [6:0]  load_id;
  } check_plan_t;

  typedef struct {
    bit          busy;
    int          pipe;
    logic [20:0] vaddr;
    logic [7:0]  mask;
    logic [7:0]  store_tag;
    logic [43:0] ppn;
    int          check_delay;
    bit          do_check;
    bit          killed;
    longint      issued;
    logic [1:0]  status;
  } load_book_t;

  typedef struct {
    bit          valid;
    logic [20:0] vaddr;
    logic [7:0]  mask;
    logic [63:0] data;
    logic [43:0] ppn;
    bit          data_sent;
    bit          page_sent;
    longint      alloc;
  } store_book_t;

  store_plan_t alloc_queue [$];
  write_plan_t data_plan [2][$];
  write_plan_t page_plan [2][$];
  load_plan_t load_plan [2][$];
  check_plan_t check_plan [2][16];
  load_book_t load_book [128];
  store_book_t store_book [256];

  int commit_budget = 0;
  bit commit_complete_only = 0;
  bit flush_request = 0;
  logic [7:0] flush_request_tag;
  bit fence_request = 0;
  int fence_outstanding = 0;
  int dr_ready_mode = 1;
  int dr_ready_percent = 100;
  bit dr_ready_state = 1;
  int next_load_id = 0;

  longint cycle = -1;
  core_sample_t sample;

  // Statistics of a measured window
  longint window_store_writes = 0;
  longint window_lookups = 0;
  longint window_handshakes = 0;

  // ---------------------------------------------------------------------
  // Pin access by pipe number

  task automatic drive_lookup(int pipe, bit valid, logic [20:0] vaddr, logic [7:0] mask, logic [7:0] store_tag, logic [6:0] load_id);
    if (pipe == 0) begin
      ld0_valid = valid;
      ld0_vaddr = vaddr;
      ld0_mask = mask;
      ld0_store_tag = store_tag;
      ld0_load_id = load_id;
    end else begin
      ld1_valid = valid;
      ld1_vaddr = vaddr;
      ld1_mask = mask;
      ld1_store_tag = store_tag;
      ld1_load_id = load_id;
    end
  endtask

  task automatic drive_check(int pipe, check_plan_t plan);
    if (pipe == 0) begin
      lpa0_valid = plan.valid;
      lpa0_ppn = plan.ppn;
      lpa0_vaddr = plan.offset;
      lpa0_mask = plan.mask;
      lpa0_store_tag = plan.store_tag;
      lpa0_fwd_hit = plan.hit;
      lpa0_fwd_entry = plan.entry;
      lpa0_load_id = plan.load_id;
    end else begin
      lpa1_valid = plan.valid;
      lpa1_ppn = plan.ppn;
      lpa1_vaddr = plan.offset;
      lpa1_mask = plan.mask;
      lpa1_store_tag = plan.store_tag;
      lpa1_fwd_hit = plan.hit;
      lpa1_fwd_entry = plan.entry;
      lpa1_load_id = plan.load_id;
    end
  endtask

  task automatic drive_store_address(int pipe, bit valid, logic [20:0] vaddr, logic [7:0] mask);
    if (pipe == 0) begin
      sa0_valid = valid;
      sa0_vaddr = vaddr;
      sa0_mask = mask;
    end else begin
      sa1_valid = valid;
      sa1_vaddr = vaddr;
      sa1_mask = mask;
    end
  endtask

  task automatic drive_data(int pipe, bit valid, logic [7:0] tag, logic [63:0] data);
    if (pipe == 0) begin
      sd0_valid = valid;
      sd0_tag = tag;
      sd0_data = data;
    end else begin
      sd1_valid = valid;
      sd1_tag = tag;
      sd1_data = data;
    end
  endtask

  task automatic drive_page(int pipe, bit valid, logic [7:0] tag, logic [43:0] ppn);
    if (pipe == 0) begin
      spa0_valid = valid;
      spa0_tag = tag;
      spa0_ppn = ppn;
    end else begin
      spa1_valid = valid;
      spa1_tag = tag;
      spa1_ppn = ppn;
    end
  endtask

  // Sample every port
  task automatic capture_sample();
    sample.rst_n = rst_n;
    sample.ld_ready[0] = ld0_ready;
    sample.ld_ready[1] = ld1_ready;
    sample.lpa_ready[0] = lpa0_ready;
    sample.lpa_ready[1] = lpa1_ready;
    sample.rob_ready = rob_ready;
    sample.ld_valid[0] = ld0_valid;
    sample.ld_vaddr[0] = ld0_vaddr;
    sample.ld_mask[0] = ld0_mask;
    sample.ld_store_tag[0] = ld0_store_tag;
    sample.ld_load_id[0] = ld0_load_id;
    sample.ld_valid[1] = ld1_valid;
    sample.ld_vaddr[1] = ld1_vaddr;
    sample.ld_mask[1] = ld1_mask;
    sample.ld_store_tag[1] = ld1_store_tag;
    sample.ld_load_id[1] = ld1_load_id;
    sample.lpa_valid[0] = lpa0_valid;
    sample.lpa_ppn[0] = lpa0_ppn;
    sample.lpa_offset[0] = lpa0_vaddr;
    sample.lpa_mask[0] = lpa0_mask;
    sample.lpa_store_tag[0] = lpa0_store_tag;
    sample.lpa_fwd_hit[0] = lpa0_fwd_hit;
    sample.lpa_fwd_entry[0] = lpa0_fwd_entry;
    sample.lpa_load_id[0] = lpa0_load_id;
    sample.lpa_valid[1] = lpa1_valid;
    sample.lpa_ppn[1] = lpa1_ppn;
    sample.lpa_offset[1] = lpa1_vaddr;
    sample.lpa_mask[1] = lpa1_mask;
    sample.lpa_store_tag[1] = lpa1_store_tag;
    sample.lpa_fwd_hit[1] = lpa1_fwd_hit;
    sample.lpa_fwd_entry[1] = lpa1_fwd_entry;
    sample.lpa_load_id[1] = lpa1_load_id;
    sample.sa_valid[0] = sa0_valid;
    sample.sa_vaddr[0] = sa0_vaddr;
    sample.sa_mask[0] = sa0_mask;
    sample.sa_valid[1] = sa1_valid;
    sample.sa_vaddr[1] = sa1_vaddr;
    sample.sa_mask[1] = sa1_mask;
    sample.spa_valid[0] = spa0_valid;
    sample.spa_tag[0] = spa0_tag;
    sample.spa_ppn[0] = spa0_ppn;
    sample.spa_valid[1] = spa1_valid;
    sample.spa_tag[1] = spa1_tag;
    sample.spa_ppn[1] = spa1_ppn;
    sample.sd_valid[0] = sd0_valid;
    sample.sd_tag[0] = sd0_tag;
    sample.sd_data[0] = sd0_data;
    sample.sd_valid[1] = sd1_valid;
    sample.sd_tag[1] = sd1_tag;
    sample.sd_data[1] = sd1_data;
    sample.commit_count = rob_commit_count;
    sample.flush_valid = rob_flush_valid;
    sample.flush_tag = rob_flush_tag;
    sample.fence_valid = rob_fence_valid;
    sample.dr_ready = dr_ready;
    sample.fwd_valid[0] = ld0_fwd_valid;
    sample.fwd_status[0] = ld0_fwd_status;
    sample.fwd_pending[0] = ld0_fwd_pending;
    sample.fwd_data[0] = ld0_fwd_data;
    sample.fwd_entry[0] = ld0_fwd_entry;
    sample.fwd_load_id[0] = ld0_fwd_load_id;
    sample.fwd_valid[1] = ld1_fwd_valid;
    sample.fwd_status[1] = ld1_fwd_status;
    sample.fwd_pending[1] = ld1_fwd_pending;
    sample.fwd_data[1] = ld1_fwd_data;
    sample.fwd_entry[1] = ld1_fwd_entry;
    sample.fwd_load_id[1] = ld1_fwd_load_id;
    sample.done[0] = lpa0_done;
    sample.squash[0] = lpa0_squash;
    sample.done_load_id[0] = lpa0_done_load_id;
    sample.done[1] = lpa1_done;
    sample.squash[1] = lpa1_squash;
    sample.done_load_id[1] = lpa1_done_load_id;
    sample.sa_ready[0] = sa0_ready;
    sample.sa_tag[0] = sa0_tag;
    sample.sa_ready[1] = sa1_ready;
    sample.sa_tag[1] = sa1_tag;
    sample.spa_ready[0] = spa0_ready;
    sample.spa_ready[1] = spa1_ready;
    sample.sd_ready[0] = sd0_ready;
    sample.sd_ready[1] = sd1_ready;
    sample.fence_done = rob_fence_done;
    sample.dr_valid = dr_valid;
    sample.dr_addr = dr_addr;
    sample.dr_data = dr_data;
    sample.dr_mask = dr_mask;
  endtask

  // ---------------------------------------------------------------------
  // One clk cycle: sample, react, drive, check

  // Generated traffic
  int traffic_mode = 0;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_WORKLOAD = 2;

  // Tests set requests between cycles and wait for this event
  event cycle_done;
  bit rst_n_request = 1'b0;
  bit ring_rst_n_request = 1'b0;
  int core_reset_hold = 0;
  int ring_reset_hold = 0;
  bit ring_stream = 0;
  logic [7:0] last_alloc_tag;

  always @(negedge clk) begin
    cycle++;
    rst_n = rst_n_request && core_reset_hold == 0;
    if (core_reset_hold > 0)
      core_reset_hold--;

    // Schedule checks from responses
    for (int pipe = 0; pipe < 2; pipe++) begin
      logic valid;
      logic [6:0] id;
      logic [1:0] status;
      logic [7:0] entry;
      valid = (pipe == 0) ? ld0_fwd_valid : ld1_fwd_valid;
      id = (pipe == 0) ? ld0_fwd_load_id : ld1_fwd_load_id;
      status = (pipe == 0) ? ld0_fwd_status : ld1_fwd_status;
      entry = (pipe == 0) ? ld0_fwd_entry : ld1_fwd_entry;
      if (valid === 1'b1 && load_book[id].busy && load_book[id].pipe == pipe)
        schedule_check(id, status, entry);
    end

    // Retire answered loads
    for (int pipe = 0; pipe < 2; pipe++) begin
      logic done;
      logic [6:0] id;
      done = (pipe == 0) ? lpa0_done : lpa1_done;
      id = (pipe == 0) ? lpa0_done_load_id : lpa1_done_load_id;
      if (done === 1'b1 && load_book[id].busy && load_book[id].do_check)
        load_book[id].busy = 0;
    end
    expire_loads();

    if (traffic_mode == TRAFFIC_RANDOM)
      random_plan();
    else if (traffic_mode == TRAFFIC_WORKLOAD)
      workload_plan();

    drive_agents();
    capture_sample();
    tail_before_step = u_model.tail_now;
    u_model.core_step(cycle, sample);
    account_transfers();
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      @(cycle_done);
  endtask

  // Expire stale loads
  function automatic void expire_loads();
    for (int id = 0; id < 128; id++)
      if (load_book[id].busy && cycle > load_book[id].issued + LOOKUP_LATENCY + CHECK_DELAY_LIMIT + 12 + load_book[id].check_delay)
        load_book[id].busy = 0;
  endfunction

  // Place a check at its delay, on its own pipe or the other, or drop it
  function automatic void schedule_check(int id, logic [1:0] status, logic [7:0] entry);
    if (!load_book[id].do_check || load_book[id].killed) begin
      if (!load_book[id].do_check)
        load_book[id].busy = 0;
      return;
    end
    load_book[id].status = status;
    for (int delay = load_book[id].check_delay; delay <= load_book[id].check_delay + 4; delay++)
      for (int turn = 0; turn < 2; turn++) begin
        int pipe;
        int slot;
        pipe = (turn == 0) ? load_book[id].pipe : 1 - load_book[id].pipe;
        slot = (cycle + delay) % 16;
        if (!check_plan[pipe][slot].valid) begin
          check_plan_t plan;
          plan.valid = 1;
          plan.ppn = load_book[id].ppn;
          plan.offset = load_book[id].vaddr[8:0];
          plan.mask = load_book[id].mask;
          plan.store_tag = load_book[id].store_tag;
          plan.hit = status == STATUS_HIT;
          plan.entry = entry;
          plan.load_id = 7'(id);
          check_plan[pipe][slot] = plan;
          return;
        end
      end
    load_book[id].busy = 0;
  endfunction

  // Take a free load identifier
  function automatic int take_load_id();
    for (int step = 0; step < 128; step++) begin
      int id;
      id = (next_load_id + step) % 128;
      if (!load_book[id].busy) begin
        next_load_id = id + 1;
        return id;
      end
    end
    return -1;
  endfunction

  // Pending allocations count as older stores of a new load
  function automatic logic [7:0] current_store_tag();
    return tag_add(u_model.tail_now, alloc_queue.size(), u_model.entries);
  endfunction

  // Queue a load
  function automatic void queue_load(int pipe, logic [20:0] vaddr, logic [7:0] mask, logic [43:0] ppn,
                                     logic [7:0] store_tag, int check_delay, bit do_check);
    load_plan_t plan;
    plan.vaddr = vaddr;
    plan.mask = mask;
    plan.ppn = ppn;
    plan.store_tag = store_tag;
    plan.check_delay = check_delay;
    plan.do_check = do_check;
    load_plan[pipe].push_back(plan);
  endfunction

  function automatic void queue_store(logic [20:0] vaddr, logic [7:0] mask, logic [63:0] data, logic [43:0] ppn,
                                      bit complete, int data_delay, int page_delay);
    store_plan_t plan;
    plan.vaddr = vaddr;
    plan.mask = mask;
    plan.data = data;
    plan.ppn = ppn;
    plan.complete = complete;
    plan.data_pipe = random_below(2);
    plan.page_pipe = random_below(2);
    plan.data_delay = data_delay;
    plan.page_delay = page_delay;
    alloc_queue.push_back(plan);
  endfunction

  function automatic void queue_data(int pipe, logic [7:0] tag, logic [63:0] data, longint earliest);
    write_plan_t plan;
    plan.tag = tag;
    plan.value = data;
    plan.earliest = earliest;
    data_plan[pipe].push_back(plan);
  endfunction

  function automatic void queue_page(int pipe, logic [7:0] tag, logic [43:0] ppn, longint earliest);
    write_plan_t plan;
    plan.tag = tag;
    plan.value = {20'd0, ppn};
    plan.earliest = earliest;
    page_plan[pipe].push_back(plan);
  endfunction

  // Commits that keep every in-flight load older than the commit pointer
  function automatic int commit_room();
    int room;
    room = tag_distance(u_model.commit_now, u_model.tail_now, u_model.entries);
    if (room > u_model.entries)
      room = 0;
    for (int id = 0; id < 128; id++)
      if (load_book[id].busy && !load_book[id].killed) begin
        int distance;
        distance = tag_distance(u_model.commit_now, load_book[id].store_tag, u_model.entries);
        if (distance < room)
          room = distance;
      end
    if (commit_complete_only)
      for (int step = 0; step < room; step++) begin
        logic [7:0] tag;
        tag = tag_add(u_model.commit_now, step, u_model.entries);
        if (!store_book[tag].data_sent || !store_book[tag].page_sent) begin
          room = step;
          break;
        end
      end
    return room;
  endfunction

  // Drive the ports
  int commit_now_count;
  bit store_transfer [2];
  bit rob_go;
  bit send_while_low = 0;
  int lookup_held [2] = '{-1, -1};
  check_plan_t check_driven [2];
  bit check_held [2];
  longint lookup_taken [2];
  longint check_taken [2];
  longint rob_taken = -1;

  // Move a check that cannot go now to the next free slot, or give up its load
  function automatic void defer_check(int pipe, check_plan_t plan);
    for (int delay = 1; delay < 4; delay++)
      if (!check_plan[pipe][(cycle + delay) % 16].valid) begin
        check_plan[pipe][(cycle + delay) % 16] = plan;
        return;
      end
    load_book[plan.load_id].busy = 0;
  endfunction

  task automatic drive_agents();
    int count;

    // Readies of this cycle; a request starts only with its ready high unless held on purpose
    rob_go = rob_ready === 1'b1;

    // Loads behind a flush lose their checks before anything is driven
    if (flush_request && rob_go) begin
      last_flush_cycle = cycle;
      last_flush_tag = flush_request_tag;
      for (int id = 0; id < 128; id++)
        if (load_book[id].busy && tag_distance(u_model.commit_now, load_book[id].store_tag, u_model.entries)
                                  > tag_distance(u_model.commit_now, flush_request_tag, u_model.entries)) begin
          load_book[id].killed = 1;
          for (int pipe = 0; pipe < 2; pipe++)
            for (int slot = 0; slot < 16; slot++)
              if (check_plan[pipe][slot].valid && check_plan[pipe][slot].load_id == 7'(id))
                check_plan[pipe][slot].valid = 0;
        end
    end

    // Allocation, oldest store on pipe 0
    for (int pipe = 0; pipe < 2; pipe++)
      if (alloc_queue.size() > pipe)
        drive_store_address(pipe, 1'b1, alloc_queue[pipe].vaddr, alloc_queue[pipe].mask);
      else
        drive_store_address(pipe, 1'b0, 21'd0, 8'd0);

    // Data and page writes
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (data_plan[pipe].size() > 0 && data_plan[pipe][0].earliest <= cycle && !awaiting_allocation(data_plan[pipe][0].tag))
        drive_data(pipe, 1'b1, data_plan[pipe][0].tag, data_plan[pipe][0].value);
      else
        drive_data(pipe, 1'b0, 8'd0, 64'd0);
      if (page_plan[pipe].size() > 0 && page_plan[pipe][0].earliest <= cycle && !awaiting_allocation(page_plan[pipe][0].tag))
        drive_page(pipe, 1'b1, page_plan[pipe][0].tag, page_plan[pipe][0].value[43:0]);
      else
        drive_page(pipe, 1'b0, 8'd0, 44'd0);
    end

    // Lookups, a held one first
    for (int pipe = 0; pipe < 2; pipe++) begin
      int id;
      bit go;
      go = ((pipe == 0) ? ld0_ready : ld1_ready) === 1'b1;
      id = -1;
      if (lookup_held[pipe] >= 0) begin
        id = lookup_held[pipe];
        drive_lookup(pipe, 1'b1, load_book[id].vaddr, load_book[id].mask, load_book[id].store_tag, 7'(id));
        load_book[id].issued = cycle;
      end else begin
        if (load_plan[pipe].size() > 0 && (go || send_while_low))
          id = take_load_id();
        if (id >= 0) begin
          load_plan_t plan;
          plan = load_plan[pipe].pop_front();
          drive_lookup(pipe, 1'b1, plan.vaddr, plan.mask, plan.store_tag, 7'(id));
          load_book[id].busy = 1;
          load_book[id].pipe = pipe;
          load_book[id].vaddr = plan.vaddr;
          load_book[id].mask = plan.mask;
          load_book[id].store_tag = plan.store_tag;
          load_book[id].ppn = plan.ppn;
          load_book[id].check_delay = plan.check_delay;
          load_book[id].do_check = plan.do_check;
          load_book[id].killed = 0;
          load_book[id].issued = cycle;
          load_book[id].status = 2'd0;
        end else begin
          drive_lookup(pipe, 1'b0, 21'd0, 8'd0, 8'd0, 7'd0);
        end
      end
    end

    // Planned checks, a held one first
    for (int pipe = 0; pipe < 2; pipe++) begin
      check_plan_t plan;
      bit go;
      go = ((pipe == 0) ? lpa0_ready : lpa1_ready) === 1'b1;
      plan = check_plan[pipe][cycle % 16];
      check_plan[pipe][cycle % 16].valid = 0;
      if (check_held[pipe]) begin
        if (plan.valid)
          defer_check(pipe, plan);
        plan = check_driven[pipe];
      end else if (plan.valid && !go && !send_while_low) begin
        defer_check(pipe, plan);
        plan.valid = 0;
      end
      check_driven[pipe] = plan;
      if (!plan.valid) begin
        plan.ppn = 44'd0;
        plan.offset = 9'd0;
        plan.mask = 8'd0;
        plan.store_tag = 8'd0;
        plan.hit = 1'b0;
        plan.entry = 8'd0;
        plan.load_id = 7'd0;
      end
      drive_check(pipe, plan);
    end

    // Commit, flush and fence
    count = commit_budget;
    if (count > 3)
      count = 3;
    if (count > 0) begin
      int room;
      room = commit_room();
      if (count > room)
        count = room;
    end
    if (!rob_go && !send_while_low) begin
      count = 0;
      rob_flush_valid = 1'b0;
      rob_flush_tag = 8'd0;
      rob_fence_valid = 1'b0;
    end else begin
      rob_flush_valid = flush_request;
      rob_flush_tag = flush_request ? flush_request_tag : 8'd0;
      rob_fence_valid = fence_request;
    end
    commit_now_count = count;
    rob_commit_count = 2'(count);

    // Drain link ready
    if (dr_ready_mode == 2) begin
      if (chance(15))
        dr_ready_state = chance(dr_ready_percent);
      dr_ready = dr_ready_state;
    end else begin
      dr_ready = dr_ready_mode[0];
    end
  endtask

  // Book the transfers
  task automatic account_transfers();
    logic [7:0] tag;
    int allocated;
    bit beyond;
    int flush_span;

    // Hold what was not taken
    for (int pipe = 0; pipe < 2; pipe++) begin
      bit lookup_valid;
      bit check_valid;
      lookup_valid = (pipe == 0) ? ld0_valid : ld1_valid;
      check_valid = (pipe == 0) ? lpa0_valid : lpa1_valid;
      lookup_held[pipe] = -1;
      if (lookup_valid && sample.ld_ready[pipe] === 1'b1)
        lookup_taken[pipe] = cycle;
      else if (lookup_valid)
        lookup_held[pipe] = int'((pipe == 0) ? ld0_load_id : ld1_load_id);
      check_held[pipe] = check_valid && sample.lpa_ready[pipe] !== 1'b1;
      if (check_valid && !check_held[pipe])
        check_taken[pipe] = cycle;
    end
    if (rob_go && (rob_commit_count != 2'd0 || rob_flush_valid || rob_fence_valid))
      rob_taken = cycle;

    // Retire fences on a done pulse before counting this cycle's fence
    // A pulse answers only fences of earlier cycles, because the pulse of a
    // fence comes two cycles after it at the earliest.
    if (rob_fence_done === 1'b1 && fence_outstanding > 0)
      fence_outstanding = 0;
    if (rob_go) begin
      commit_budget -= commit_now_count;
      if (fence_request)
        fence_outstanding++;
    end
    if (rob_go)
      fence_request = 0;

    // Allocations take the tags shown by the model's tail before this cycle, and a flush of the cycle may remove them
    allocated = 0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      logic ready;
      logic valid;
      ready = (pipe == 0) ? sa0_ready : sa1_ready;
      valid = (pipe == 0) ? sa0_valid : sa1_valid;
      store_transfer[pipe] = valid && ready === 1'b1 && (pipe == 0 || store_transfer[0]);
    end
    for (int pipe = 0; pipe < 2; pipe++)
      if (store_transfer[pipe]) begin
        store_plan_t plan;
        plan = alloc_queue.pop_front();
        tag = tag_add(tail_before_step, pipe, u_model.entries);
        if (u_model.holds(tag) && u_model.entry[u_model.slot_of(tag)].alloc == cycle
            && u_model.entry[u_model.slot_of(tag)].flush == NEVER) begin
          store_book[tag].valid = 1;
          store_book[tag].vaddr = plan.vaddr;
          store_book[tag].mask = plan.mask;
          store_book[tag].data = plan.data;
          store_book[tag].ppn = plan.ppn;
          store_book[tag].data_sent = 0;
          store_book[tag].page_sent = 0;
          store_book[tag].alloc = cycle;
          last_alloc_tag = tag;
          if (plan.complete) begin
            queue_data(plan.data_pipe, tag, plan.data, cycle + 1 + plan.data_delay);
            queue_page(plan.page_pipe, tag, plan.ppn, cycle + 1 + plan.page_delay);
          end
          allocated++;
        end
      end

    // Data and page writes
    for (int pipe = 0; pipe < 2; pipe++) begin
      if ((pipe == 0 ? sd0_valid && sd0_ready === 1'b1 : sd1_valid && sd1_ready === 1'b1)) begin
        write_plan_t plan;
        plan = data_plan[pipe].pop_front();
        store_book[plan.tag].data_sent = 1;
        window_store_writes++;
      end
      if ((pipe == 0 ? spa0_valid && spa0_ready === 1'b1 : spa1_valid && spa1_ready === 1'b1)) begin
        write_plan_t plan;
        plan = page_plan[pipe].pop_front();
        store_book[plan.tag].page_sent = 1;
      end
    end
    if (ld0_valid)
      window_lookups++;
    if (ld1_valid)
      window_lookups++;
    if (dr_valid === 1'b1 && dr_ready)
      window_handshakes++;

    // A flush removes younger stores, their writes and the loads behind them. Stores still waiting here that are
    // older than a flush tag beyond tail stay.
    if (flush_request && rob_go) begin
      beyond = tag_distance(u_model.commit_now, flush_request_tag, u_model.entries)
               > tag_distance(u_model.commit_now, u_model.tail_now, u_model.entries);
      flush_span = beyond ? 0 : tag_distance(flush_request_tag, tag_add(tail_before_step, allocated, u_model.entries),
                                             u_model.entries);
      last_flush_span = flush_span;
      while (alloc_queue.size() > (beyond ? tag_distance(u_model.tail_now, flush_request_tag, u_model.entries) : 0))
        void'(alloc_queue.pop_back());
      for (int pipe = 0; pipe < 2; pipe++) begin
        for (int index = data_plan[pipe].size() - 1; index >= 0; index--)
          if (flushed_tag(data_plan[pipe][index].tag))
            data_plan[pipe].delete(index);
        for (int index = page_plan[pipe].size() - 1; index >= 0; index--)
          if (flushed_tag(page_plan[pipe][index].tag))
            page_plan[pipe].delete(index);
        load_plan[pipe].delete();
      end
      flush_request = 0;
    end
  endtask

  // Is a tag removed by the flush of this cycle
  function automatic bit flushed_tag(logic [7:0] tag);
    return tag_distance(flush_request_tag, tag, u_model.entries) < last_flush_span;
  endfunction

  int last_flush_span = 0;
  logic [7:0] tail_before_step = 8'd0;

  longint last_flush_cycle = -100;
  logic [7:0] last_flush_tag;

  // ---------------------------------------------------------------------
  // Ring agent

  logic [47:0] ring_queue [$];
  logic [47:0] ring_responses [$];
  longint ring_cycle = -1;
  ring_sample_t ring_sample;
  int ring_out_percent = 100;
  int ring_out_stall = 0;
  bit ring_send_while_low = 0;
  longint ring_in_taken = -1;
  longint ring_first_after_reset = -1;

  always @(negedge ring_clk) begin
    ring_cycle++;
    ring_rst_n = ring_rst_n_request && ring_reset_hold == 0;
    if (ring_reset_hold > 0)
      ring_reset_hold--;
    if (ring_stream && ring_queue.size() == 0)
      ring_queue.push_back(stream_packet());

    // Next node's ready: a directed stall, else high or random
    if (ring_out_stall > 0) begin
      ring_out_ready = 1'b0;
      ring_out_stall--;
    end else if (ring_out_percent >= 100) begin
      ring_out_ready = 1'b1;
    end else begin
      ring_out_ready = chance(ring_out_percent);
    end
    if (ring_out_valid === 1'b1 && ring_out_ready && ring_out_data[45:39] == NODE
        && (ring_out_data[47:46] == KIND_READ_DATA || ring_out_data[47:46] == KIND_WRITE_ACK))
      ring_responses.push_back(ring_out_data);

    // Offer the head packet and hold it until taken
    if (ring_queue.size() > 0 && (ring_in_ready === 1'b1 || ring_send_while_low)) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue[0];
      if (ring_in_ready === 1'b1) begin
        void'(ring_queue.pop_front());
        if (ring_cycle >= u_model.ring_fall + 3 && ring_in_taken < u_model.ring_fall + 3)
          ring_first_after_reset = ring_cycle;
        ring_in_taken = ring_cycle;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 48'd0;
    end
    ring_sample.rst_n = ring_rst_n;
    ring_sample.in_valid = ring_in_valid;
    ring_sample.in_data = ring_in_data;
    ring_sample.in_ready = ring_in_ready;
    ring_sample.node_id = ring_node_id;
    ring_sample.out_valid = ring_out_valid;
    ring_sample.out_data = ring_out_data;
    ring_sample.out_ready = ring_out_ready;
    u_model.ring_step(ring_cycle, ring_sample);
  end

  // Access a register of this node
  task automatic ring_access(logic [1:0] kind, int index, logic [31:0] data, output logic [31:0] value);
    int waited;
    ring_responses.delete();
    ring_queue.push_back(ring_packet(kind, NODE, index, data));
    waited = 0;
    while (ring_responses.size() == 0 && waited < 400) begin
      tick();
      waited++;
    end
    if (ring_responses.size() == 0) begin
      bench_fail($sformatf("no ring answer to kind %0d index %0d", kind, index));
      value = 32'd0;
      return;
    end
    value = ring_responses[0][31:0];
    if (ring_responses[0][35:32] != 4'(index))
      bench_fail($sformatf("ring answer for index %0d, expected %0d", ring_responses[0][35:32], index));
  endtask

  task automatic ring_write(int index, logic [31:0] data);
    logic [31:0] value;
    ring_access(KIND_WRITE, index, data, value);
  endtask

  task automatic ring_read(int index, output logic [31:0] value);
    ring_access(KIND_READ, index, 32'd0, value);
  endtask

  // Let a configuration write reach the core
  task automatic settle_config();
    run_cycles(int'(CONFIG_RING_CYCLES * 10.0 / period_ns) + 8);
  endtask

  // ---------------------------------------------------------------------
  // Reset, sizing and the end of traffic

  task automatic core_reset(int low_cycles);
    rst_n_request = 1'b0;
    run_cycles(low_cycles);
    rst_n_request = 1'b1;
  endtask

  task automatic start_run();
    $display("BENCH %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    ring_rst_n_request = 1'b0;
    rst_n_request = 1'b0;
    run_cycles(12);
    ring_rst_n_request = 1'b1;
    run_cycles(30);
    rst_n_request = 1'b1;
    run_cycles(4);
    read_size();
  endtask

  // Size the model from the configuration register
  task automatic read_size();
    logic [31:0] value;
    int entries;
    int banks;
    ring_read(REG_CONFIG, value);
    entries = int'(value[7:0]);
    banks = int'(value[11:8]);
    $display("BENCH configuration register: ENTRIES %0d, BANKS %0d", entries, banks);
    if (entries < 80 || entries > 112 || banks != ((entries > 96) ? 4 : 3) || entries % banks != 0) begin
      bench_fail($sformatf("configuration register %08x is not a legal size", value));
      entries = 96;
      banks = 3;
    end
    u_model.take_size(entries, banks);
  endtask

  // Drain the whole buffer
  task automatic drain_all(int limit);
    int waited;
    traffic_mode = TRAFFIC_NONE;
    alloc_queue.delete();
    for (int pipe = 0; pipe < 2; pipe++)
      load_plan[pipe].delete();
    waited = 0;
    while ((data_plan[0].size() + data_plan[1].size() + page_plan[0].size() + page_plan[1].size() > 0) && waited < limit) begin
      tick();
      waited++;
    end
    commit_complete_only = 0;
    commit_budget = 4 * u_model.entries;
    waited = 0;
    while (u_model.commit_now != u_model.tail_now && waited < limit) begin
      tick();
      waited++;
    end
    run_cycles(4);
    fence_request = 1;
    tick();
    waited = 0;
    while (fence_outstanding > 0 && waited < limit) begin
      tick();
      waited++;
    end
    commit_budget = 0;
    if (fence_outstanding > 0)
      bench_fail("no rob_fence_done for the final fence");
    run_cycles(HOLD + 24);
    if (u_model.tail_now != u_model.oldest)
      bench_fail($sformatf("buffer not empty after the final fence (oldest %02x tail %02x)", u_model.oldest, u_model.tail_now));
  endtask

  // ---------------------------------------------------------------------
  // Address pool: virtual pages with synonyms, partial-tag aliases and a hash collision

  typedef struct {
    logic [11:0] ptag;
    logic [43:0] ppn;
  } page_t;

  page_t pages [8];
  logic [8:0] offsets [6];
  int page_count = 6;
  int offset_count = 4;

  function automatic void build_pool();
    logic [43:0] base;
    pages[0].ptag = 12'h123;
    pages[0].ppn = 44'h9a5_1234_5678;
    pages[1].ptag = 12'h456;
    pages[1].ppn = pages[0].ppn;
    pages[2].ptag = 12'h123;
    pages[2].ppn = 44'h3c0_0abc_def0;
    pages[3].ptag = 12'h789;
    pages[3].ppn = 44'hf07_6543_2100;
    base = 44'h5a0_0000_0400;
    pages[4].ptag = 12'h0ab;
    pages[4].ppn = base ^ {34'd0, page_hash(base) ^ page_hash(pages[0].ppn)};
    pages[5].ptag = 12'h3cd;
    pages[5].ppn = 44'h014_0000_0001;
    pages[6].ptag = 12'h5ef;
    pages[6].ppn = 44'h822_2222_2222;
    pages[7].ptag = 12'h6a1;
    pages[7].ppn = 44'h003_0303_0303;
    offsets[0] = 9'h010;
    offsets[1] = 9'h011;
    offsets[2] = 9'h1f0;
    offsets[3] = 9'h0a5;
    offsets[4] = 9'h100;
    offsets[5] = 9'h033;
  endfunction

  function automatic logic [7:0] random_mask();
    case (random_below(10))
      0: return 8'hff;
      1: return 8'h0f;
      2: return 8'hf0;
      3: return 8'h03 << (2 * random_below(4));
      4: return 8'h01 << random_below(8);
      5: return 8'h01 << random_below(8);
      6: return 8'hff;
      7: return 8'h0f << (4 * random_below(2));
      default: begin
        logic [7:0] mask;
        mask = 8'(random_next());
        return (mask == 8'd0) ? 8'h80 : mask;
      end
    endcase
  endfunction

  function automatic logic [63:0] random_data();
    return random_next();
  endfunction

  // ---------------------------------------------------------------------
  // Random traffic

  int percent_store = 60;
  int percent_pair = 50;
  int percent_load = 60;
  int percent_flush = 1;
  int percent_flush_beyond = 30;
  int percent_fence = 1;
  int percent_commit = 70;
  int percent_late_check = 3;
  int percent_stray = 6;
  int percent_beyond_tail = 5;
  int max_data_delay = 4;
  int max_page_delay = 4;
  int max_queue = 4;

  function automatic void random_plan();
    // Commits first: a flush of the same cycle must stay behind them
    if (chance(percent_commit))
      commit_budget += 1 + random_below(3);
    if (commit_budget > 6)
      commit_budget = 6;

    // New stores, before the flush so that some go in its cycle
    if (alloc_queue.size() < max_queue && chance(percent_store) && !flush_request) begin
      int count;
      count = chance(percent_pair) ? 2 : 1;
      repeat (count) begin
        int page;
        int offset;
        page = random_below(page_count);
        offset = random_below(offset_count);
        queue_store({pages[page].ptag, offsets[offset]}, random_mask(), random_data(), pages[page].ppn, 1,
                    random_below(max_data_delay + 1), random_below(max_page_delay + 1));
      end
    end

    // Flush part of the uncommitted stores
    if (chance(percent_flush) && !flush_request) begin
      int planned;
      int uncommitted;
      planned = commit_budget;
      if (planned > 3)
        planned = 3;
      if (planned > commit_room())
        planned = commit_room();
      uncommitted = tag_distance(u_model.commit_now, u_model.tail_now, u_model.entries) - planned;
      if (uncommitted > 0 || alloc_queue.size() > 0) begin
        flush_request = 1;
        flush_request_tag = tag_add(u_model.commit_now, planned + random_below(uncommitted + 1), u_model.entries);

        // Sometimes name a store still waiting in the core, or one not planned yet
        if (chance(percent_flush_beyond))
          flush_request_tag = tag_add(u_model.tail_now, 1 + random_below(alloc_queue.size() + 3), u_model.entries);

        // Sometimes split the stores sent in the flush cycle: none, the first or both kept
        else if (alloc_queue.size() > 0 && sa0_ready === 1'b1 && chance(40))
          flush_request_tag = tag_add(u_model.tail_now, random_below(3), u_model.entries);
      end
    end

    // Stray data or page write for the other wrap of a young tag whose own write is still to come
    if (chance(percent_stray)) begin
      logic [7:0] tag;
      tag = tag_add(u_model.tail_now, -1 - random_below(6), u_model.entries);
      if (store_book[tag].valid && tag_distance(u_model.commit_now, tag, u_model.entries)
                                   < tag_distance(u_model.commit_now, u_model.tail_now, u_model.entries)) begin
        write_plan_t plan;
        plan.tag = tag ^ 8'h80;
        plan.value = random_data();
        plan.earliest = cycle;
        if (chance(50) && !store_book[tag].data_sent)
          data_plan[random_below(2)].push_front(plan);
        else if (!store_book[tag].page_sent)
          page_plan[random_below(2)].push_front(plan);
      end
    end

    // Fence, sometimes while another is pending
    if (chance(percent_fence) && (fence_outstanding == 0 || u_model.fence_active && chance(30)))
      fence_request = 1;

    // New loads
    for (int pipe = 0; pipe < 2; pipe++)
      if (chance(percent_load) && load_plan[pipe].size() == 0) begin
        logic [20:0] vaddr;
        logic [43:0] ppn;
        logic [7:0] mask;
        logic [7:0] store_tag;
        int page;
        int span;
        page = random_below(page_count);
        vaddr = {pages[page].ptag, offsets[random_below(offset_count)]};
        ppn = pages[page].ppn;
        mask = random_mask();

        // Most loads follow a recent store's address
        if (chance(60)) begin
          for (int step = 0; step < 8; step++) begin
            logic [7:0] tag;
            tag = tag_add(u_model.tail_now, -1 - step - random_below(6), u_model.entries);
            if (store_book[tag].valid && tag_distance(u_model.oldest, tag, u_model.entries)
                                         < tag_distance(u_model.oldest, u_model.tail_now, u_model.entries)) begin
              vaddr = store_book[tag].vaddr;
              for (int candidate = 0; candidate < page_count; candidate++)
                if (pages[candidate].ptag == vaddr[20:9] && chance(70))
                  ppn = pages[candidate].ppn;
              if (chance(50))
                mask = store_book[tag].mask;
              break;
            end
          end
        end

        // Place the load among the stores
        store_tag = tag_add(u_model.tail_now, random_below(alloc_queue.size() + 1), u_model.entries);
        span = tag_distance(u_model.commit_now, u_model.tail_now, u_model.entries);
        if (chance(20) && span > 1)
          store_tag = tag_add(u_model.commit_now, 1 + random_below(span), u_model.entries);
        else if (chance(percent_beyond_tail))
          store_tag = tag_add(store_tag, 1 + random_below(3), u_model.entries);
        if (tag_distance(u_model.commit_now, store_tag, u_model.entries) > u_model.entries + 2)
          store_tag = current_store_tag();
        if (flush_request && tag_distance(u_model.commit_now, store_tag, u_model.entries)
                              > tag_distance(u_model.commit_now, flush_request_tag, u_model.entries))
          store_tag = flush_request_tag;
        if (cycle == last_flush_cycle + 1 && tag_distance(u_model.commit_now, store_tag, u_model.entries)
                                             > tag_distance(u_model.commit_now, last_flush_tag, u_model.entries))
          store_tag = last_flush_tag;
        queue_load(pipe, vaddr, mask, ppn, store_tag,
                   chance(percent_late_check) ? 5 + random_below(5) : random_below(CHECK_DELAY_LIMIT + 1), 1);
      end
  endfunction

  // ---------------------------------------------------------------------
  // Tests

  task automatic test_random();
    int length;
    build_pool();
    length = 5000;
    case (seed % 3)
      0: begin
        percent_store = 70;
        percent_load = 80;
        dr_ready_percent = 60;
        offset_count = 6;
      end
      1: begin
        percent_store = 55;
        percent_load = 60;
        dr_ready_percent = 85;
        max_page_delay = 8;
      end
      default: begin
        percent_store = 80;
        percent_load = 50;
        dr_ready_percent = 40;
        percent_flush = 2;
        max_data_delay = 8;
        offset_count = 5;
      end
    endcase
    dr_ready_mode = 2;
    commit_complete_only = seed % 2;
    traffic_mode = TRAFFIC_RANDOM;
    for (int part = 0; part < 5; part++) begin
      run_cycles(length / 5);
      $display("BENCH %s: cycle %0d, %0d stores drained, %0d lookups, %0d checks, %0d values compared",
               test_name, cycle, u_model.count_handshakes, u_model.count_lookups, u_model.count_checks, u_model.count_e2e);

      // Vary watermark and pause
      if (part == 1) begin
        ring_write(REG_WATERMARK, 32'(2 + random_below(6)));
      end else if (part == 2) begin
        ring_write(REG_CONTROL, 32'h2);
        run_cycles(200);
        ring_write(REG_CONTROL, 32'h0);
      end else if (part == 3) begin
        ring_write(REG_WATERMARK, 32'd1);
        ring_write(REG_CONTROL, 32'h1);
        run_cycles(150);
        ring_write(REG_CONTROL, 32'h0);
      end
    end
    drain_all(4000);
    if (u_model.count_e2e < 100 || u_model.count_handshakes < 500)
      bench_fail($sformatf("random traffic too thin: %0d values compared, %0d stores drained", u_model.count_e2e, u_model.count_handshakes));
  endtask

  // ---------------------------------------------------------------------
  // Directed test tasks

  // Allocate one store
  task automatic store_now(int page, int offset, logic [7:0] mask, logic [63:0] data, output logic [7:0] tag);
    int waited;
    queue_store({pages[page].ptag, offsets[offset]}, mask, data, pages[page].ppn, 1, 0, 0);
    waited = 0;
    while (alloc_queue.size() > 0 && waited < 200) begin
      tick();
      waited++;
    end
    if (alloc_queue.size() > 0)
      bench_fail("a store was not allocated within 200 cycles");
    tag = last_alloc_tag;
  endtask

  // Queue the youngest lookup
  function automatic void load_now(int pipe, int page, int offset, logic [7:0] mask, int check_delay);
    queue_load(pipe, {pages[page].ptag, offsets[offset]}, mask, pages[page].ppn, current_store_tag(), check_delay, 1);
  endfunction

  // Wait for queued writes
  task automatic wait_written(int limit);
    int waited;
    waited = 0;
    while (alloc_queue.size() + data_plan[0].size() + data_plan[1].size() + page_plan[0].size() + page_plan[1].size() > 0
           && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      bench_fail("stores and their writes were not taken in time");
    run_cycles(6);
  endtask

  // Wait for committed drains
  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (u_model.commit_now != drained_tag() && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      bench_fail("committed stores did not drain in time");
  endtask

  // Oldest store not drained
  function automatic logic [7:0] drained_tag();
    logic [7:0] tag;
    tag = u_model.oldest;
    for (int step = 0; step < u_model.entries; step++) begin
      if (tag == u_model.tail_now || !u_model.holds(tag))
        break;
      if (u_model.entry[u_model.slot_of(tag)].handshake == NEVER && !u_model.entry[u_model.slot_of(tag)].drop)
        break;
      tag = tag_add(tag, 1, u_model.entries);
    end
    return tag;
  endfunction

  // Commit and drain all
  task automatic commit_and_drain(int limit);
    int waited;
    commit_budget = tag_distance(u_model.commit_now, u_model.tail_now, u_model.entries);
    waited = 0;
    while (commit_budget > 0 && waited < limit) begin
      tick();
      waited++;
    end
    wait_drained(limit);
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload with an idle tail for the power figures

  longint window_start = 0;
  bit workload_loads = 1;

  function automatic void workload_plan();
    // Two stores a cycle, data and page in the next cycle on alternate pipes
    if (alloc_queue.size() < 2)
      for (int count = 0; count < 2; count++) begin
        store_plan_t plan;
        int page;
        page = random_below(page_count);
        plan.vaddr = {pages[page].ptag, offsets[random_below(offset_count)]};
        plan.mask = random_mask();
        plan.data = random_data();
        plan.ppn = pages[page].ppn;
        plan.complete = 1;
        plan.data_pipe = count;
        plan.page_pipe = count;
        plan.data_delay = 0;
        plan.page_delay = 0;
        alloc_queue.push_back(plan);
      end
    commit_budget = 3;

    // Two loads a cycle, half of them forwarding from the stores about to drain
    if (workload_loads)
      for (int pipe = 0; pipe < 2; pipe++)
        if (load_plan[pipe].size() == 0) begin
          logic [7:0] tag;
          logic [20:0] vaddr;
          logic [7:0] mask;
          logic [43:0] ppn;
          int page;
          page = random_below(page_count);
          vaddr = {pages[page].ptag, offsets[random_below(offset_count)]};
          ppn = pages[page].ppn;
          mask = random_mask();
          if (chance(50))
            tag = tag_add(drained_tag(), random_below(6), u_model.entries);
          else
            tag = tag_add(u_model.tail_now, -1 - random_below(8), u_model.entries);
          if (store_book[tag].valid) begin
            vaddr = store_book[tag].vaddr;
            ppn = store_book[tag].ppn;
            mask = store_book[tag].mask;
          end
          queue_load(pipe, vaddr, mask, ppn, current_store_tag(), random_below(CHECK_DELAY_LIMIT + 1), 1);
        end
  endfunction

  task automatic test_workload();
    logic [7:0] tag;
    longint full_start;
    longint window_end;
    longint squashes_before;
    longint checks_before;
    real store_rate;
    real lookup_rate;
    real drain_rate;
    int prefill;
    build_pool();
    page_count = 8;
    offset_count = 6;

    // Fill the drain with committed stores behind a closed link
    prefill = 20;
    dr_ready_mode = 0;
    commit_complete_only = 1;
    for (int index = 0; index < prefill; index++) begin
      int page;
      page = random_below(page_count);
      queue_store({pages[page].ptag, offsets[random_below(offset_count)]}, random_mask(), random_data(), pages[page].ppn, 1, 0, 0);
    end
    commit_budget = prefill;
    run_cycles(prefill + 24);
    $display("BENCH workload: %0d stores committed behind a closed link", prefill);

    // Open the link and run every pipe at full rate
    traffic_mode = TRAFFIC_WORKLOAD;
    dr_ready_mode = 1;
    window_start = cycle + 1;
    full_start = cycle + 1;
    $display("FIGURE full_start_ns %0.3f", $realtime);
    run_cycles(4);
    window_store_writes = 0;
    window_lookups = 0;
    window_handshakes = 0;
    squashes_before = u_model.count_port_squashes;
    checks_before = u_model.count_checks;
    window_start = cycle + 1;
    while (sa0_ready === 1'b1 && cycle < window_start + 64)
      tick();
    window_end = cycle;
    store_rate = real'(window_store_writes) / real'(window_end - window_start + 1);
    lookup_rate = real'(window_lookups) / real'(window_end - window_start + 1);
    drain_rate = real'(window_handshakes) / real'(window_end - window_start + 1);
    $display("BENCH workload: steady window of %0d cycles from cycle %0d", window_end - window_start + 1, window_start);
    $display("FIGURE store_writes_per_cycle %0.3f", store_rate);
    $display("FIGURE load_lookups_per_cycle %0.3f", lookup_rate);
    $display("FIGURE drains_per_cycle %0.3f", drain_rate);
    if (window_end - window_start + 1 < 24)
      bench_fail($sformatf("steady window only %0d cycles long", window_end - window_start + 1));

    // Keep the load on while the buffer stays full, for the activity of the power figure
    run_cycles(900);
    $display("BENCH workload: full load until cycle %0d, %0d stores drained", cycle, u_model.count_handshakes);
    $display("FIGURE page_port_squash_share %0.4f",
             real'(u_model.count_port_squashes - squashes_before) / real'(u_model.count_checks - checks_before + 1));
    $display("FIGURE full_end_ns %0.3f", $realtime);

    // Empty the buffer, then leave the clock running with nothing to do
    drain_all(3000);
    run_cycles(20);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    run_cycles(600);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (u_model.count_e2e < 50)
      bench_fail($sformatf("workload compared only %0d load values", u_model.count_e2e));
  endtask

  // ---------------------------------------------------------------------
  // Synonyms, partial-tag aliases and a hash collision

  task automatic test_alias();
    logic [7:0] tag;
    logic [7:0] other;
    build_pool();
    dr_ready_mode = 1;

    // Synonym: store through page 1, load through page 0 to the same bytes
    $display("BENCH alias: synonym before and after the drain");
    store_now(1, 0, 8'hff, 64'h1111_2222_3333_4444, tag);
    run_cycles(4);
    load_now(0, 0, 0, 8'h0f, 0);
    load_now(1, 0, 0, 8'hf0, 4);
    run_cycles(16);
    commit_budget = 1;
    for (int step = 0; step < 30; step++) begin
      load_now(step % 2, 0, 0, 8'hff, (step % 5 == 0) ? 0 : 4);
      tick();
    end
    run_cycles(20);

    // Partial-tag alias: page 2 shares page 0's virtual bits and maps elsewhere
    $display("BENCH alias: partial-tag alias forwards and squashes");
    store_now(0, 1, 8'h3c, 64'haaaa_bbbb_cccc_dddd, tag);
    run_cycles(4);
    load_now(0, 2, 1, 8'h0c, 2);
    load_now(1, 0, 1, 8'h0c, 2);
    run_cycles(16);

    // Hash collision: page 4 has page 0's hash and another page number
    $display("BENCH alias: hash collision squashes without need");
    store_now(0, 2, 8'h01, 64'h0000_0000_0000_0077, tag);
    run_cycles(4);
    load_now(0, 4, 2, 8'h01, 1);
    run_cycles(16);

    // Two synonyms of one location: the younger one decides
    $display("BENCH alias: two synonyms of one location");
    store_now(0, 3, 8'hff, 64'h5555_5555_5555_5555, tag);
    store_now(1, 3, 8'hff, 64'h6666_6666_6666_6666, other);
    run_cycles(4);
    load_now(0, 0, 3, 8'hff, 0);
    load_now(1, 1, 3, 8'hff, 0);
    run_cycles(16);

    // Sweep synonym loads across the drain, visibility and hold edges of two stores
    $display("BENCH alias: loads swept across the visible and hold edges");
    store_now(1, 1, 8'hff, 64'h0123_4567_89ab_cdef, tag);
    store_now(0, 1, 8'h0f, 64'hfedc_ba98_7654_3210, other);
    run_cycles(6);
    commit_budget = 2;
    for (int step = 0; step < 40; step++) begin
      load_now(step % 2, step % 3 == 0 ? 1 : 0, 1, step % 4 == 0 ? 8'hf0 : 8'hff, CHECK_DELAY_LIMIT);
      tick();
    end
    run_cycles(30);
    commit_and_drain(400);

    // Random traffic on a few aliased locations
    $display("BENCH alias: random traffic on aliased locations");
    page_count = 5;
    offset_count = 2;
    percent_store = 50;
    percent_load = 90;
    percent_flush = 1;
    dr_ready_mode = 2;
    dr_ready_percent = 70;
    traffic_mode = TRAFFIC_RANDOM;
    run_cycles(2500);
    drain_all(3000);
    if (u_model.count_squashes < 50)
      bench_fail($sformatf("alias traffic gave only %0d squashes", u_model.count_squashes));
  endtask

  // ---------------------------------------------------------------------
  // Bank conflicts on the forward and page read ports

  logic [7:0] conflict_tag [40];
  logic [43:0] conflict_ppn [40];
  logic [20:0] conflict_vaddr [40];

  // Lookup of one of the conflict stores on a pipe, in the next cycle
  function automatic void conflict_load(int pipe, int index);
    queue_load(pipe, conflict_vaddr[index], 8'hff, conflict_ppn[index], current_store_tag(), 0, 0);
  endfunction

  // Check that claims a hit on one of the conflict stores, in the next cycle
  function automatic void conflict_check(int pipe, int index);
    check_plan_t plan;
    plan.valid = 1;
    plan.ppn = conflict_ppn[index];
    plan.offset = conflict_vaddr[index][8:0];
    plan.mask = 8'hff;
    plan.store_tag = current_store_tag();
    plan.hit = 1;
    plan.entry = conflict_tag[index];
    plan.load_id = 7'(100 + pipe);
    check_plan[pipe][(cycle + 1) % 16] = plan;
  endfunction

  // Index of the n-th conflict store in a bank
  function automatic int in_bank(int bank, int number);
    return bank + number * u_model.banks;
  endfunction

  // Youngest-older select at every position of a window that wraps past the last index
  logic [7:0] select_masks [4] = '{8'hff, 8'h0f, 8'hf0, 8'h3c};

  task automatic select_sweep(int start_index);
    logic [7:0] first;
    int count;
    int waited;
    $display("BENCH conflict: youngest-older select across the wrap, window from entry %0d", start_index);

    // Move the pointers so that the window starts at start_index
    count = (start_index - int'(u_model.tail_now[6:0]) + u_model.entries) % u_model.entries;
    for (int index = 0; index < count; index++)
      queue_store({12'ha00 + 12'(index), 9'h0e0}, 8'hff, random_data(), 44'h0c3_0000_0000, 1, 0, 0);
    wait_written(400);
    commit_and_drain(1000);
    run_cycles(HOLD + 8);

    // Fill the buffer with stores to two locations and four masks, until the ready stays low
    first = u_model.tail_now;
    for (int index = 0; index < u_model.entries; index++)
      queue_store({12'hb00 + 12'(random_below(2)), 9'h0f0}, select_masks[random_below(4)], random_data(),
                  44'h0d4_0000_0000, 1, 0, 0);
    waited = 0;
    while (alloc_queue.size() > 0 && waited < 8) begin
      tick();
      waited = (sa0_ready === 1'b1) ? 0 : waited + 1;
    end
    alloc_queue.delete();
    wait_written(400);
    count = tag_distance(first, u_model.tail_now, u_model.entries);

    // A lookup and check at every position of the window on both pipes
    for (int index = 0; index <= count; index++) begin
      for (int pipe = 0; pipe < 2; pipe++)
        queue_load(pipe, {12'hb00 + 12'(random_below(2)), 9'h0f0}, select_masks[random_below(4)],
                   44'h0d4_0000_0000, tag_add(first, index, u_model.entries), 2, 1);
      tick();
    end
    run_cycles(20);
    commit_and_drain(1000);
    run_cycles(HOLD + 8);
  endtask

  // Stores a distance apart share an address in pairs, so each lookup has exactly two candidates
  task automatic select_pairs(int start_index, int distance, int shift);
    logic [7:0] first;
    int count;
    int waited;
    $display("BENCH conflict: select of store pairs %0d apart, window from entry %0d", distance, start_index);

    // Move the pointers so that the window starts at start_index
    count = (start_index - int'(u_model.tail_now[6:0]) + u_model.entries) % u_model.entries;
    for (int index = 0; index < count; index++)
      queue_store({12'ha00 + 12'(index), 9'h0e0}, 8'hff, random_data(), 44'h0c3_0000_0000, 1, 0, 0);
    wait_written(400);
    commit_and_drain(1000);
    run_cycles(HOLD + 8);

    // Fill the buffer; in each block of twice the distance, store r and store r + distance share an address.
    // The older store of a pair takes the high bytes and the younger the low ones, because two stores
    // selected at once show only when their fields differ.
    first = u_model.tail_now;
    for (int index = 0; index < u_model.entries; index++) begin
      int position;
      position = index + shift;
      queue_store({12'hc00 + 12'((position / (2 * distance)) * distance + position % distance), 9'h0f8},
                  (position % (2 * distance) < distance) ? 8'hf0 : 8'h0f, random_data(), 44'h0e5_0000_0000, 1, 0, 0);
    end
    waited = 0;
    while (alloc_queue.size() > 0 && waited < 8) begin
      tick();
      waited = (sa0_ready === 1'b1) ? 0 : waited + 1;
    end
    alloc_queue.delete();
    wait_written(400);
    count = tag_distance(first, u_model.tail_now, u_model.entries);

    // Each store's address on both pipes, with the whole buffer older and with the window ending after it
    for (int index = 0; index < count; index++) begin
      logic [7:0] tag;
      tag = tag_add(first, index, u_model.entries);
      for (int turn = 0; turn < 2; turn++) begin
        for (int pipe = 0; pipe < 2; pipe++)
          queue_load(pipe, store_book[tag].vaddr, chance(75) ? 8'hff : select_masks[random_below(4)], 44'h0e5_0000_0000,
                     (turn == pipe) ? u_model.tail_now : tag_add(tag, 1, u_model.entries), 0, 0);
        tick();
      end
    end
    run_cycles(12);
    commit_and_drain(1000);
    run_cycles(HOLD + 8);
  endtask

  task automatic test_conflict();
    longint retries_before;
    longint squashes_before;
    dr_ready_mode = 1;

    // Thirty stores with their own offsets, written but not committed, so no drain reads
    for (int index = 0; index < 30; index++) begin
      conflict_vaddr[index] = {12'h700 + 12'(index), 9'(index * 7 + 3)};
      conflict_ppn[index] = 44'h0_5000_0000 + 44'(index * 44'h1_0003);
      queue_store(conflict_vaddr[index], 8'hff, random_data(), conflict_ppn[index], 1, 0, 0);
    end
    run_cycles(40);
    for (int index = 0; index < 30; index++)
      conflict_tag[index] = 8'(index);
    retries_before = u_model.count_retries;
    squashes_before = u_model.count_squashes;

    // Lookup pairs, shared rows and triples on one bank
    $display("BENCH conflict: lookup pairs and triples on one bank");
    for (int bank = 0; bank < u_model.banks; bank++) begin
      conflict_load(0, in_bank(bank, 0));
      conflict_load(1, in_bank(bank, 1));
      run_cycles(10);
      conflict_load(0, in_bank(bank, 2));
      conflict_load(1, in_bank(bank, 2));
      run_cycles(10);
      conflict_load(0, in_bank(bank, 0));
      conflict_load(1, in_bank(bank, 1));
      tick();
      conflict_load(0, in_bank(bank, 2));
      run_cycles(10);
      conflict_load(0, in_bank(bank, 0));
      conflict_load(1, in_bank(bank, 1));
      tick();
      conflict_load(0, in_bank(bank, 2));
      conflict_load(1, in_bank(bank, 3));
      run_cycles(10);
      for (int step = 0; step < 8; step++) begin
        conflict_load(0, in_bank(bank, step % 9));
        conflict_load(1, in_bank(bank, (step + 4) % 9));
        tick();
      end
      run_cycles(10);
    end
    if (u_model.count_retries == retries_before)
      bench_fail("lookup conflicts produced no retry");

    // Check pairs and triples on one page port
    $display("BENCH conflict: check pairs and triples on one bank");
    for (int bank = 0; bank < u_model.banks; bank++) begin
      conflict_check(0, in_bank(bank, 0));
      conflict_check(1, in_bank(bank, 1));
      run_cycles(8);
      conflict_check(0, in_bank(bank, 4));
      conflict_check(1, in_bank(bank, 4));
      run_cycles(8);
      conflict_check(0, in_bank(bank, 0));
      conflict_check(1, in_bank(bank, 1));
      tick();
      conflict_check(0, in_bank(bank, 2));
      conflict_check(1, in_bank(bank, 3));
      run_cycles(8);
      for (int step = 0; step < 8; step++) begin
        conflict_check(0, in_bank(bank, (step * 2) % 9));
        conflict_check(1, in_bank(bank, (step * 2 + 1) % 9));
        tick();
      end
      run_cycles(8);
    end
    if (u_model.count_squashes == squashes_before)
      bench_fail("page port conflicts produced no squash");

    // Random lookups and checks on the conflict stores, then with the drain running
    $display("BENCH conflict: random conflicts, then against the drain");
    for (int step = 0; step < 600; step++) begin
      if (step == 300)
        commit_budget = 30;
      for (int pipe = 0; pipe < 2; pipe++) begin
        int index;
        index = in_bank(step / 50 % u_model.banks, random_below(9));
        if (chance(70))
          conflict_load(pipe, index);
        if (chance(50))
          conflict_check(pipe, in_bank(step / 50 % u_model.banks, random_below(9)));
      end
      tick();
    end
    run_cycles(20);
    drain_all(2000);
    $display("BENCH conflict: %0d retries and %0d squashes from conflicts",
             u_model.count_retries - retries_before, u_model.count_squashes - squashes_before);
    select_sweep(u_model.entries / 2);
    select_sweep(2);
    for (int distance = 1; distance < 8; distance++)
      for (int shift = 0; shift < 2; shift++) begin
        select_pairs(2, distance, shift * distance);
        select_pairs(u_model.entries - 1, distance, shift * distance);
      end
    drain_all(2000);
  endtask

  // ---------------------------------------------------------------------
  // Memory errors through the macro model's injection

  // Fill up to a bank
  task automatic reach_bank(int bank);
    int guard;
    guard = 0;
    while (int'(u_model.tail_now[6:0]) % u_model.banks != bank && guard < 8) begin
      logic [7:0] tag;
      store_now(3, 5, 8'hff, random_data(), tag);
      guard++;
    end
  endtask

  // One store with an error armed on its macro row, looked up, checked and drained
  task automatic ecc_scenario(string label, int bank, string macro, logic [45:0] flip,
                              int forward_error, int drain_error, bit page_error, bit drop, int lookups);
    logic [7:0] tag;
    string name;
    int row;
    int waited;
    reach_bank(bank);
    row = int'(u_model.tail_now[6:0]) / u_model.banks;
    name = $sformatf("gen_bank[%0d].u_bank.%s", bank, macro);
    stb_ram_inject_pkg::arm(name, row, flip);
    queue_store({pages[0].ptag, offsets[4]}, 8'hff, random_data(), pages[0].ppn, 1, 4, 4);
    waited = 0;
    while (alloc_queue.size() > 0 && waited < 100) begin
      tick();
      waited++;
    end
    tag = last_alloc_tag;
    u_model.expect_errors(tag, forward_error, drain_error, page_error, drop);
    run_cycles(10);
    if (stb_ram_inject_pkg::armed_count() != 0) begin
      bench_fail($sformatf("%s: injection into %s row %0d never fired", label, name, row));
      stb_ram_inject_pkg::clear();
    end

    // Lookups of the store, each followed by its check
    for (int count = 0; count < lookups; count++) begin
      queue_load(count % 2, store_book[tag].vaddr, 8'hff, store_book[tag].ppn, current_store_tag(), 1, 1);
      run_cycles(12);
    end

    // A younger clean store follows, so a retired store is seen to leave in order
    begin
      logic [7:0] follower;
      store_now(3, 5, 8'hff, random_data(), follower);
    end
    commit_and_drain(400);
    run_cycles(HOLD + 8);
    $display("BENCH ecc: %s on tag %02x done", label, tag);
  endtask

  // Read the error registers
  task automatic read_error_registers();
    logic [31:0] value;
    run_cycles(int'(2.0 * CONFIG_DELAY_NS / period_ns));
    for (int index = REG_FORWARD_ECC; index <= REG_STATUS; index++) begin
      ring_read(index, value);
      $display("BENCH ecc: register %0d reads %08x", index, value);
    end
  endtask

  // Every entry in turn: uncorrectable forward words on one parity of tags, clean bystanders on the other
  task automatic ecc_block_sweep(int parity);
    int count;
    logic [7:0] first;
    count = u_model.entries - 8;
    first = u_model.tail_now;
    $display("BENCH ecc: forward block sweep over %0d entries, bad tags of parity %0d", count, parity);
    for (int index = 0; index < count; index++) begin
      int slot;
      slot = int'(tag_add(first, index, u_model.entries) & 8'h7f);
      if (index % 2 == parity)
        stb_ram_inject_pkg::arm($sformatf("gen_bank[%0d].u_bank.u_forward_lo", slot % u_model.banks),
                                slot / u_model.banks, 46'h0000_0101);
      queue_store({12'h800 + 12'(index), 9'h0c0}, 8'hff, random_data(), 44'h0a1_0000_0000 + 44'(index), 1, 0, 0);
    end
    wait_written(400);
    for (int index = parity; index < count; index += 2)
      u_model.expect_errors(tag_add(first, index, u_model.entries), 2, 0, 0, 0);
    if (stb_ram_inject_pkg::armed_count() != 0) begin
      bench_fail($sformatf("block sweep: %0d injections never fired", stb_ram_inject_pkg::armed_count()));
      stb_ram_inject_pkg::clear();
    end

    // Pipe 0 finds each bad word, pipe 1 looks again six cycles later, and clean words must still hit
    for (int index = 0; index < count + 6; index++) begin
      if (index < count)
        queue_load(0, store_book[tag_add(first, index, u_model.entries)].vaddr, 8'hff,
                   store_book[tag_add(first, index, u_model.entries)].ppn, current_store_tag(), 0, 0);
      if (index >= 6)
        queue_load(1, store_book[tag_add(first, index - 6, u_model.entries)].vaddr, 8'hff,
                   store_book[tag_add(first, index - 6, u_model.entries)].ppn, current_store_tag(), 0, 0);
      tick();
    end
    run_cycles(12);
    commit_and_drain(1000);
    run_cycles(HOLD + 8);
  endtask

  // Drain re-reads in one bank while lookups fill the forward port of another bank every cycle
  task automatic ecc_reread_sweep();
    logic [7:0] first;
    int rounds;
    int bystanders;
    rounds = 2 * u_model.banks;
    bystanders = 10 * u_model.banks;
    first = u_model.tail_now;
    $display("BENCH ecc: drain re-reads against lookups of the other banks");
    for (int index = 0; index < 2 * rounds + bystanders; index++) begin
      int slot;
      slot = int'(tag_add(first, index, u_model.entries) & 8'h7f);
      if (index < 2 * rounds)
        stb_ram_inject_pkg::arm($sformatf("gen_bank[%0d].u_bank.u_drain_hi", slot % u_model.banks),
                                slot / u_model.banks, 46'h0000_8004);
      queue_store({12'h900 + 12'(index), 9'h0d0}, 8'hff, random_data(), 44'h0b2_0000_0000 + 44'(index), 1, 0, 0);
    end
    wait_written(400);
    for (int index = 0; index < 2 * rounds; index++)
      u_model.expect_errors(tag_add(first, index, u_model.entries), 0, 2, 0, 0);
    if (stb_ram_inject_pkg::armed_count() != 0) begin
      bench_fail($sformatf("re-read sweep: %0d injections never fired", stb_ram_inject_pkg::armed_count()));
      stb_ram_inject_pkg::clear();
    end

    // Each round drains two bad stores while both pipes read rows of a third bank
    for (int round = 0; round < rounds; round++) begin
      int bank;
      int victim;
      int row;
      bank = int'(tag_add(first, 2 * round, u_model.entries) & 8'h7f) % u_model.banks;
      victim = (bank + 2 + round % (u_model.banks - 2)) % u_model.banks;
      commit_budget = 2;
      row = 0;
      for (int step = 0; step < 30; step++) begin
        for (int pipe = 0; pipe < 2; pipe++) begin
          logic [7:0] tag;
          for (int index = 2 * rounds + row; index < 2 * rounds + row + bystanders; index++) begin
            tag = tag_add(first, index % bystanders + 2 * rounds, u_model.entries);
            if (int'(tag & 8'h7f) % u_model.banks == victim)
              break;
          end
          row = (row + 1 + random_below(4)) % bystanders;
          queue_load(pipe, store_book[tag].vaddr, 8'hff, store_book[tag].ppn, current_store_tag(), 0, 0);
        end
        tick();
      end
    end
    commit_and_drain(1000);
    run_cycles(HOLD + 8);
  endtask

  task automatic test_ecc();
    logic [31:0] value;
    build_pool();
    dr_ready_mode = 1;
    for (int bank = 0; bank < u_model.banks; bank++) begin
      ecc_scenario("forward low single error", bank, "u_forward_lo", 46'h20, 1, 0, 0, 0, 2);
      ecc_scenario("forward high double error", bank, "u_forward_hi", 46'h0010_0008, 2, 0, 0, 0, 3);
      ecc_scenario("forward high check bit error", bank, "u_forward_hi", 46'h1 << 41, 1, 0, 0, 0, 1);
      ecc_scenario("drain low single error", bank, "u_drain_lo", 46'h400, 0, 1, 0, 0, 1);
      ecc_scenario("drain high double error", bank, "u_drain_hi", 46'h8000_0001, 0, 2, 0, 0, 1);
      ecc_scenario("page bit 30 parity error", bank, "u_page", 46'h1 << 30, 0, 0, 1, 1, 1);
      read_error_registers();
    end
    ecc_scenario("page parity bit error", 0, "u_page", 46'h1 << 44, 0, 0, 1, 1, 1);

    // Both copies bad: the store is retired without a handshake
    begin
      logic [7:0] tag;
      reach_bank(1);
      stb_ram_inject_pkg::arm("gen_bank[1].u_bank.u_forward_lo", int'(u_model.tail_now[6:0]) / u_model.banks, 46'h0000_0011);
      ecc_scenario("double error in both copies", 1, "u_drain_lo", 46'h0000_0300, 2, 2, 0, 1, 1);
    end
    read_error_registers();

    // Clear the counters and the sticky bit
    $display("BENCH ecc: clearing the counters and the sticky bit");
    ring_write(REG_FORWARD_ECC, 32'h1234);
    ring_write(REG_DRAIN_ECC, 32'h0);
    ring_write(REG_PAGE_PARITY, 32'hffff_ffff);
    ring_write(REG_STATUS, 32'h1);
    read_error_registers();

    // With correction disabled every error is uncorrectable
    $display("BENCH ecc: correction disabled");
    ring_write(REG_CONTROL, 32'h4);
    settle_config();
    ecc_scenario("forward single error, correction off", 2, "u_forward_lo", 46'h40, 1, 0, 0, 0, 1);
    ecc_scenario("drain single error, correction off", 0, "u_drain_hi", 46'h4, 0, 1, 0, 0, 1);
    begin
      reach_bank(2);
      stb_ram_inject_pkg::arm("gen_bank[2].u_bank.u_forward_hi", int'(u_model.tail_now[6:0]) / u_model.banks, 46'h2);
      ecc_scenario("single errors in both copies, correction off", 2, "u_drain_lo", 46'h800, 1, 1, 0, 1, 1);
    end
    read_error_registers();
    ring_write(REG_CONTROL, 32'h0);
    settle_config();

    // Sweeps over every entry and every bank
    ecc_block_sweep(0);
    ecc_block_sweep(1);
    ecc_reread_sweep();
    read_error_registers();
    if (stb_ram_inject_pkg::fired_count() < 6 * u_model.banks)
      bench_fail($sformatf("only %0d injections fired", stb_ram_inject_pkg::fired_count()));
    drain_all(2000);
  endtask

  // ---------------------------------------------------------------------
  // Each reset alone in mid-traffic, with an access on every port right after it

  // Forget the buffer contents
  task automatic forget_core_state();
    for (int pipe = 0; pipe < 2; pipe++) begin
      data_plan[pipe].delete();
      page_plan[pipe].delete();
      load_plan[pipe].delete();
      for (int slot = 0; slot < 16; slot++)
        check_plan[pipe][slot].valid = 0;
    end
    for (int id = 0; id < 128; id++)
      load_book[id].busy = 0;
    for (int tag = 0; tag < 256; tag++)
      store_book[tag].valid = 0;
    commit_budget = 0;
    fence_outstanding = 0;
    flush_request = 0;
    fence_request = 0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      lookup_held[pipe] = -1;
      check_held[pipe] = 0;
    end
  endtask

  // Offer a request on every port: two stores with their writes, two lookups, two checks, a fence and a flush
  task automatic offer_every_port();
    check_plan_t plan;
    queue_store({pages[0].ptag, offsets[0]}, 8'h0f, 64'h0f0f_0f0f_0f0f_0f0f, pages[0].ppn, 1, 0, 0);
    queue_store({pages[1].ptag, offsets[0]}, 8'hf0, 64'hf0f0_f0f0_f0f0_f0f0, pages[1].ppn, 1, 0, 0);
    queue_load(0, {pages[0].ptag, offsets[0]}, 8'hff, pages[0].ppn, 8'd0, 0, 1);
    queue_load(1, {pages[1].ptag, offsets[0]}, 8'hff, pages[1].ppn, 8'd0, 0, 1);
    plan.valid = 1;
    plan.ppn = pages[0].ppn;
    plan.offset = offsets[0];
    plan.mask = 8'hff;
    plan.store_tag = 8'd0;
    plan.hit = 0;
    plan.entry = 8'd0;
    plan.load_id = 7'd120;
    check_plan[0][(cycle + 1) % 16] = plan;
    plan.load_id = 7'd121;
    check_plan[1][(cycle + 1) % 16] = plan;
    fence_request = 1;

    // The flush names the tag after the two stores, so it removes nothing whether or not they go with it
    flush_request = 1;
    flush_request_tag = 8'd2;
    dr_ready_mode = 1;
  endtask

  // Hold rst_n low with traffic offered, then access every port in the first cycle its ready is high. With
  // hold set, the requests are on the ports from inside the reset and must wait for the readies.
  task automatic core_reset_in_traffic(int low_cycles, bit hold);
    longint exit;
    longint first;
    rst_n_request = 1'b0;
    run_cycles(3);
    forget_core_state();
    run_cycles(low_cycles - 3);
    traffic_mode = TRAFFIC_NONE;
    forget_core_state();
    alloc_queue.delete();
    for (int pipe = 0; pipe < 2; pipe++) begin
      lookup_held[pipe] = -1;
      check_held[pipe] = 0;
      lookup_taken[pipe] = -1;
      check_taken[pipe] = -1;
    end
    rob_taken = -1;
    if (hold) begin
      $display("BENCH reset: requests on every port held through the reset");
      send_while_low = 1;
      offer_every_port();
      run_cycles(3);
    end
    rst_n_request = 1'b1;
    tick();
    exit = cycle + 2;
    $display("BENCH reset: rst_n released in cycle %0d, cycle R is %0d", cycle, exit);
    if (!hold)
      offer_every_port();

    // Readies low through cycle R: nothing taken before R + 1, everything in R + 1
    while (cycle < exit + 1)
      tick();
    first = exit + 1;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (lookup_taken[pipe] != first)
        bench_fail($sformatf("lookup on ld%0d taken in cycle %0d, expected R + 1 = %0d", pipe, lookup_taken[pipe], first));
      if (check_taken[pipe] != first)
        bench_fail($sformatf("check on lpa%0d taken in cycle %0d, expected R + 1 = %0d", pipe, check_taken[pipe], first));
    end
    if (rob_taken != first)
      bench_fail($sformatf("fence and flush taken in cycle %0d, expected R + 1 = %0d", rob_taken, first));
    send_while_low = 0;

    // Let the stores finish
    run_cycles(30);
    commit_budget = 2;
    run_cycles(30);
    if (fence_outstanding != 0)
      bench_fail("no rob_fence_done for the fence taken in cycle R + 1");
  endtask

  // Ring packets every ring cycle: reads, writes of the watermark and passing packets

  function automatic logic [47:0] stream_packet();
    case (random_below(6))
      0: return ring_packet(KIND_READ, NODE, random_below(16), 32'd0);
      1: return ring_packet(KIND_READ, NODE, REG_STATUS, 32'd0);
      2: return ring_packet(KIND_WRITE, NODE, REG_WATERMARK, 32'(1 + random_below(12)));
      3: return ring_packet(2'(random_below(4)), 7'(random_below(128)) ^ 7'h01, random_below(16), 32'(random_next()));
      4: return ring_packet(KIND_READ_DATA, NODE, random_below(16), 32'(random_next()));
      default: return ring_packet(KIND_READ, NODE, REG_WATERMARK, 32'd0);
    endcase
  endfunction

  // Ring reset in a stream of packets; with hold, the head packet stays offered through the reset
  task automatic ring_reset_in_traffic(int low_cycles, bit hold);
    int waited;
    if (hold)
      $display("BENCH reset: ring reset in traffic, a packet held through it");
    else
      $display("BENCH reset: ring reset in traffic");
    ring_stream = 1;
    run_cycles(200);
    ring_send_while_low = hold;
    ring_rst_n_request = 1'b0;
    run_cycles(int'(low_cycles * 10.0 / period_ns));
    ring_rst_n_request = 1'b1;
    waited = 0;
    while (ring_in_ready !== 1'b0 && waited < 100) begin
      tick();
      waited++;
    end
    if (ring_in_ready !== 1'b0)
      bench_fail("ring_in_ready did not fall in the ring reset");

    // Without hold, a read of the configuration goes first once the ready rises
    if (!hold) begin
      ring_responses.delete();
      ring_queue.push_front(ring_packet(KIND_READ, NODE, REG_CONFIG, 32'd0));
    end
    run_cycles(int'(100.0 / period_ns));
    if (!hold && (ring_responses.size() == 0 || ring_responses[0] !== ring_packet(KIND_READ_DATA, NODE, REG_CONFIG,
                                                                                   {20'd0, 4'(u_model.banks), 8'(u_model.entries)})))
      bench_fail($sformatf("no answer to the configuration read sent when ring_in_ready rose (%0d answers, first %012x)",
                           ring_responses.size(), ring_responses.size() > 0 ? ring_responses[0] : 48'd0));
    if (ring_first_after_reset != u_model.ring_rise + 3)
      bench_fail($sformatf("first packet after the ring reset taken in ring cycle %0d, expected R + 1 = %0d",
                           ring_first_after_reset, u_model.ring_rise + 3));
    ring_send_while_low = 0;
    run_cycles(240);
    ring_stream = 0;
    run_cycles(20);
  endtask

  task automatic test_reset();
    build_pool();
    percent_store = 70;
    percent_load = 70;
    dr_ready_mode = 2;
    dr_ready_percent = 70;

    // Core reset in traffic, twice with different lengths
    for (int round = 0; round < 2; round++) begin
      $display("BENCH reset: core reset %0d in traffic", round);
      traffic_mode = TRAFFIC_RANDOM;
      ring_write(REG_WATERMARK, round == 0 ? 32'd3 : 32'd1);
      run_cycles(600);
      core_reset_in_traffic(round == 0 ? 8 : 23, round == 0);
      if (u_model.count_allocations == 0)
        bench_fail("no store allocated after the core reset");
    end

    // Ring reset in traffic: the core keeps running and takes the defaults
    traffic_mode = TRAFFIC_RANDOM;
    ring_write(REG_WATERMARK, 32'd5);
    ring_write(REG_CONTROL, 32'h1);
    ring_reset_in_traffic(6, 1);
    run_cycles(400);
    ring_reset_in_traffic(2, 0);
    drain_all(3000);
  endtask

  // ---------------------------------------------------------------------
  // Ring registers

  task automatic expect_register(int index, logic [31:0] expected);
    logic [31:0] value;
    ring_read(index, value);
    if (value !== expected)
      bench_fail($sformatf("register %0d reads %08x, expected %08x", index, value, expected));
  endtask

  logic [31:0] watermark_writes [8] = '{32'd0, 32'd1, 32'd50, 32'd96, 32'd97, 32'd127, 32'h80, 32'hffff_ffff};
  longint handshake_mark = 0;

  function automatic void mark_handshakes();
    handshake_mark = u_model.count_handshakes;
  endfunction

  function automatic longint handshakes_at_mark();
    return handshake_mark;
  endfunction

  task automatic test_ring();
    logic [31:0] value;
    logic [7:0] tag;
    int entries;
    build_pool();
    dr_ready_mode = 1;
    entries = u_model.entries;

    // Reset values of every index
    $display("BENCH ring: reset values");
    for (int index = 0; index < 16; index++)
      ring_read(index, value);

    // Control bits and the watermark clamp
    $display("BENCH ring: control and watermark writes");
    for (int pattern = 0; pattern < 8; pattern++) begin
      ring_write(REG_CONTROL, 32'hffff_fff8 | 32'(pattern));
      expect_register(REG_CONTROL, 32'(pattern));
    end
    ring_write(REG_CONTROL, 32'h0);
    foreach (watermark_writes[index]) begin
      ring_write(REG_WATERMARK, watermark_writes[index]);
      ring_read(REG_WATERMARK, value);
    end
    ring_write(REG_WATERMARK, 32'd0);
    expect_register(REG_WATERMARK, 32'd1);
    ring_write(REG_WATERMARK, 32'(entries + 1));
    expect_register(REG_WATERMARK, 32'(entries));

    // Counters clear on write, the status register clears its sticky bit, the rest ignore writes
    $display("BENCH ring: clearing, read-only and unused registers");
    for (int index = 2; index < 16; index++) begin
      ring_write(index, 32'hffff_ffff);
      ring_read(index, value);
    end
    expect_register(REG_CONFIG, {20'd0, 4'(u_model.banks), 8'(entries)});

    // Back-to-back packets: a read in the ring cycle after a write sees it
    $display("BENCH ring: back-to-back packets and passing traffic");
    ring_responses.delete();
    ring_queue.push_back(ring_packet(KIND_WRITE, NODE, REG_WATERMARK, 32'd9));
    ring_queue.push_back(ring_packet(KIND_READ, NODE, REG_WATERMARK, 32'd0));
    ring_queue.push_back(ring_packet(KIND_WRITE, NODE, REG_CONTROL, 32'd2));
    ring_queue.push_back(ring_packet(KIND_READ, NODE, REG_CONTROL, 32'd0));
    ring_queue.push_back(ring_packet(KIND_WRITE, NODE, REG_CONTROL, 32'd0));
    ring_queue.push_back(ring_packet(KIND_READ_DATA, NODE, REG_CONTROL, 32'h5a5a));
    ring_queue.push_back(ring_packet(KIND_WRITE_ACK, NODE, REG_WATERMARK, 32'ha5a5));
    for (int count = 0; count < 4; count++)
      ring_queue.push_back(ring_packet(2'(count), NODE ^ 7'h10, count, 32'hdead_0000 | 32'(count)));
    run_cycles(200);
    ring_stream = 1;
    run_cycles(int'(3000.0 / period_ns));

    // The next node stops taking packets: ring_in_ready falls once the node is full, and nothing is lost
    $display("BENCH ring: ring_out_ready held low in a stream");
    for (int stall = 1; stall <= 12; stall += 5) begin
      run_cycles(int'(30.0 / period_ns));
      ring_out_stall = stall;
      run_cycles(int'((stall * 10.0 - 5.0) / period_ns));
      if (stall > RING_PLACES + 1 && ring_in_ready !== 1'b0)
        bench_fail($sformatf("ring_in_ready %b after %0d ring cycles of ring_out_ready low", ring_in_ready, stall));
      run_cycles(int'(100.0 / period_ns));
    end

    // The next node takes packets at random from here on
    $display("BENCH ring: ring_out_ready random");
    ring_out_percent = 60;
    run_cycles(int'(3000.0 / period_ns));
    ring_stream = 0;
    run_cycles(60);

    // Watermark in the core: seven committed stores wait, the eighth opens the drain
    $display("BENCH ring: watermark and age rule in the core");
    ring_write(REG_WATERMARK, 32'd8);
    ring_write(REG_CONTROL, 32'h0);
    settle_config();
    for (int count = 0; count < 7; count++)
      store_now(count % 8, count % 6, 8'hff, random_data(), tag);
    run_cycles(8);
    mark_handshakes();
    commit_budget = 7;
    run_cycles(50);
    if (u_model.count_handshakes != handshakes_at_mark())
      bench_fail("stores drained below the watermark");
    store_now(7, 1, 8'hff, random_data(), tag);
    commit_budget = 1;
    run_cycles(120);
    wait_drained(200);

    // Occupancy in the status register while the core is quiet
    for (int count = 0; count < 5; count++)
      store_now(count, 2, 8'h01, random_data(), tag);
    run_cycles(int'(2.0 * CONFIG_DELAY_NS / period_ns));
    ring_read(REG_STATUS, value);
    $display("BENCH ring: status reads %08x with %0d stores held", value, 5);

    // Drain pause holds committed stores until a fence
    $display("BENCH ring: drain pause and fence");
    ring_write(REG_WATERMARK, 32'd1);
    ring_write(REG_CONTROL, 32'h2);
    settle_config();
    mark_handshakes();
    commit_budget = 5;
    run_cycles(120);
    if (u_model.count_handshakes != handshakes_at_mark())
      bench_fail("stores drained while the drain was paused");
    fence_request = 1;
    run_cycles(60);
    if (fence_outstanding != 0)
      bench_fail("fence did not complete under drain pause");
    ring_write(REG_CONTROL, 32'h0);

    // Forward disable turns hits into retries
    $display("BENCH ring: forward disable");
    store_now(5, 3, 8'hff, 64'h7777_8888_9999_aaaa, tag);
    run_cycles(6);
    load_now(0, 5, 3, 8'hff, 0);
    run_cycles(12);
    ring_write(REG_CONTROL, 32'h1);
    settle_config();
    load_now(0, 5, 3, 8'hff, 0);
    load_now(1, 5, 3, 8'h0f, 0);
    run_cycles(12);
    ring_write(REG_CONTROL, 32'h0);
    settle_config();
    load_now(1, 5, 3, 8'hff, 0);
    run_cycles(12);
    drain_all(1000);
  endtask


  // ---------------------------------------------------------------------
  // Flushes against allocations and against writes still queued

  // Tag of the n-th store of one bank, counted from index 2
  function automatic logic [7:0] bank_tag(int number);
    return tag_at(2 + u_model.banks * number, u_model.entries);
  endfunction

  // Is a store allocated in an earlier cycle and still held
  function automatic bit allocated_before_now(logic [7:0] tag);
    return u_model.holds(tag) && u_model.entry[u_model.slot_of(tag)].flush == NEVER
           && u_model.entry[u_model.slot_of(tag)].alloc <= cycle;
  endfunction

  logic [20:0] stale_vaddr = {12'h6f1, 9'h1ab};

  // One bank's data and page ports stay busy on pipe 0 while pipe 1 holds writes of the stores a flush removes,
  // at the head of its queue or behind a live write to the same bank. The flushed tag is allocated again at once,
  // and its new writes reach the macro before pipe 1 gets the bank, so a stale write that survives lands last.
  task automatic stale_write_sequence(bit behind_live);
    int live_writes;
    logic [7:0] flushed;
    logic [7:0] youngest;
    logic [7:0] filler [$];
    logic [7:0] renewed [$];
    int count;
    int waited;
    bit busy;

    flushed = bank_tag(6);
    youngest = bank_tag(7);
    live_writes = behind_live ? 1 : 0;
    if (behind_live)
      $display("BENCH flush: stale writes behind a live write, BANKS %0d, flush tag %02x", u_model.banks, flushed);
    else
      $display("BENCH flush: stale writes at the queue head, BANKS %0d, flush tag %02x", u_model.banks, flushed);

    // Allocate the old stores up to the second tag after the flushed one in the bank
    count = tag_distance(8'd0, youngest, u_model.entries) + 1;
    for (int index = 0; index < count; index++)
      queue_store({12'h5e0, 9'(index)}, 8'hff, 64'h0d0d_0000_0000_0000 | 64'(index), 44'h5_0000 + 44'(index), 0, 0, 0);
    waited = 0;
    while (alloc_queue.size() > 0 && waited < 100) begin
      tick();
      waited++;
    end

    // Write the stores outside the bank, older than the flushed tag
    for (int index = 0; index < tag_distance(8'd0, flushed, u_model.entries); index++)
      if (index % u_model.banks != 2) begin
        queue_data(index % 2, 8'(index), 64'h0d0d_0000_0000_0000 | 64'(index), cycle + 1);
        queue_page(1 - index % 2, 8'(index), 44'h5_0000 + 44'(index), cycle + 1);
      end
    wait_written(200);

    // Pipe 0 streams the bank while pipe 1 queues the flushed store and the next two, after a live write if asked
    for (int step = 0; step < 3 + live_writes; step++) begin
      logic [7:0] old_tag;
      logic [7:0] young_tag;
      old_tag = bank_tag(3 - live_writes + step);
      young_tag = (step < live_writes) ? bank_tag(0) : tag_add(flushed, step - live_writes, u_model.entries);
      queue_data(0, old_tag, 64'h0d0d_0000_0000_0000 | 64'(old_tag), cycle + 1 + step);
      queue_page(0, old_tag, 44'h5_0000 + 44'(old_tag), cycle + 1 + step);
      if (step < live_writes) begin
        queue_data(1, young_tag, 64'h0d0d_0000_0000_0000 | 64'(young_tag), cycle + 1 + step);
        queue_page(1, young_tag, 44'h5_0000 + 44'(young_tag), cycle + 1 + step);
      end else begin
        queue_data(1, young_tag, 64'h5555_5555_0000_0000 | 64'(young_tag), cycle + 1 + step);
        queue_page(1, young_tag, 44'h5_5500 + 44'(young_tag), cycle + 1 + step);
      end
    end
    run_cycles(2 + live_writes);

    // Flush in the cycle of the last write, with the writes of the removed stores still queued
    flush_request = 1;
    flush_request_tag = flushed;
    tick();

    // Allocate the flushed tags again, pairs from the next cycle on
    for (int index = 0; index < 3 * u_model.banks; index++)
      queue_store(index == 0 ? stale_vaddr : {12'h6f0, 9'h100 + 9'(index)}, 8'hff, 64'h0e0e_0000_0000_0000 | 64'(index),
                  44'h6_0000 + 44'(index), 0, 0, 0);

    // Keep pipe 0 on the bank: new writes of the bank's stores as soon as allocated, old ones in the gaps
    if (behind_live)
      filler = '{bank_tag(1)};
    else
      filler = '{bank_tag(0), bank_tag(1), bank_tag(2)};
    renewed = '{bank_tag(6), bank_tag(7), bank_tag(8)};
    busy = 1;
    for (int step = 0; step < 20 && renewed.size() > 0; step++) begin
      logic [7:0] tag;
      bit fresh;
      fresh = allocated_before_now(renewed[0]);
      if (fresh)
        tag = renewed.pop_front();
      else if (filler.size() > 0)
        tag = filler.pop_front();
      else begin
        busy = 0;
        tick();
        continue;
      end
      if (fresh) begin
        int index;
        index = tag_distance(flushed, tag, u_model.entries);
        queue_data(0, tag, 64'h0e0e_0000_0000_0000 | 64'(index), cycle + 1);
        queue_page(0, tag, 44'h6_0000 + 44'(index), cycle + 1);
      end else begin
        queue_data(0, tag, 64'h0d0d_0000_0000_0000 | 64'(tag), cycle + 1);
        queue_page(0, tag, 44'h5_0000 + 44'(tag), cycle + 1);
      end

      // Look up the new store of the flushed tag in every cycle once it can be seen
      if (u_model.holds(flushed) && u_model.entry[u_model.slot_of(flushed)].alloc + 1 <= cycle)
        queue_load(step % 2, stale_vaddr, 8'hff, 44'h6_0000, current_store_tag(), 0, 1);
      tick();
    end
    if (!busy)
      $display("BENCH flush: pipe 0 left the bank idle for a cycle");

    // Keep looking up the new store while its writes settle
    for (int step = 0; step < 8; step++) begin
      queue_load(step % 2, stale_vaddr, 8'hff, 44'h6_0000, current_store_tag(), 0, 1);
      tick();
    end

    // Write the rest of the new stores and the old ones still missing, then drain everything
    for (int index = 0; index < 3 * u_model.banks; index++) begin
      logic [7:0] tag;
      tag = tag_add(flushed, index, u_model.entries);
      if (int'(tag[6:0]) % u_model.banks != 2) begin
        queue_data(1, tag, 64'h0e0e_0000_0000_0000 | 64'(index), cycle + 1);
        queue_page(1, tag, 44'h6_0000 + 44'(index), cycle + 1);
      end
    end
    foreach (filler[index]) begin
      queue_data(0, filler[index], 64'h0d0d_0000_0000_0000 | 64'(filler[index]), cycle + 1);
      queue_page(0, filler[index], 44'h5_0000 + 44'(filler[index]), cycle + 1);
    end
    wait_written(200);
    dr_ready_mode = 1;
    commit_and_drain(600);
    run_cycles(HOLD + 8);
  endtask

  // Reset the core between directed sequences
  task automatic restart_core();
    traffic_mode = TRAFFIC_NONE;
    alloc_queue.delete();
    forget_core_state();
    rst_n_request = 1'b0;
    run_cycles(5);
    forget_core_state();
    rst_n_request = 1'b1;
    run_cycles(4);
  endtask

  task automatic test_flush();
    build_pool();
    dr_ready_mode = 0;
    stale_write_sequence(0);
    $display("BENCH flush: %0d stores drained, %0d lookups", u_model.count_handshakes, u_model.count_lookups);

    // Start again from tag 0 for the second arrangement
    restart_core();
    dr_ready_mode = 0;
    stale_write_sequence(1);
    $display("BENCH flush: %0d stores drained, %0d lookups", u_model.count_handshakes, u_model.count_lookups);

    // Random traffic with many flushes, in the cycles of allocations and beyond tail
    $display("BENCH flush: random traffic with frequent flushes");
    percent_flush = 5;
    percent_flush_beyond = 30;
    percent_store = 50;
    percent_pair = 60;
    dr_ready_mode = 2;
    dr_ready_percent = 90;
    traffic_mode = TRAFFIC_RANDOM;
    for (int part = 0; part < 3; part++) begin
      run_cycles(800);
      $display("BENCH flush: cycle %0d, %0d stores drained, %0d lookups, %0d values compared",
               cycle, u_model.count_handshakes, u_model.count_lookups, u_model.count_e2e);
    end
    drain_all(3000);
  endtask

  // ---------------------------------------------------------------------
  // Case files named in tests/cases/index.txt

  // Is a tag still waiting for its allocation
  function automatic bit awaiting_allocation(logic [7:0] tag);
    return tag_distance(u_model.tail_now, tag, u_model.entries) < alloc_queue.size();
  endfunction

  function automatic string strip_comment(string line);
    for (int index = 0; index < line.len(); index++)
      if (line[index] == "#" || line[index] == "\n" || line[index] == "\r")
        return line.substr(0, index - 1);
    return line;
  endfunction

  // Allocate stores until exactly free_entries are left, whatever ENTRIES is
  task automatic fill_buffer(int free_entries, logic [20:0] vaddr, logic [7:0] mask);
    logic [7:0] early;
    logic [7:0] late;
    int count;
    int waited;
    u_model.trailing_pointer(cycle, HOLD + 1, early, late);
    count = u_model.entries - free_entries - tag_distance(late, u_model.tail_now, u_model.entries) - alloc_queue.size();
    if (count < 0) begin
      bench_fail($sformatf("fill %0d: the buffer already has fewer free entries", free_entries));
      return;
    end
    for (int index = 0; index < count; index++)
      queue_store({vaddr[20:9] + 12'(index), vaddr[8:0]}, mask, 64'd0, 44'd0, 0, 0, 0);

    // The registered ready can stop short of a full buffer, so give up once it stays low
    waited = 0;
    while (alloc_queue.size() > 0 && waited < 8) begin
      tick();
      waited = (sa0_ready === 1'b1) ? 0 : waited + 1;
    end
    if (alloc_queue.size() > 0) begin
      $display("BENCH fill %0d: ready stayed low with %0d stores left over", free_entries, alloc_queue.size());
      alloc_queue.delete();
    end
  endtask

  task automatic play_case(string name);
    int file;
    int line_number;
    string line;
    string command;
    string description;
    int failures_before;
    file = $fopen({"tests/cases/", name}, "r");
    if (file == 0) begin
      bench_fail($sformatf("cannot open tests/cases/%s", name));
      return;
    end
    failures_before = u_model.failures + bench_failures;

    // Start from an empty buffer with tags from 0
    traffic_mode = TRAFFIC_NONE;
    alloc_queue.delete();
    forget_core_state();
    rst_n_request = 1'b0;
    run_cycles(5);
    forget_core_state();
    rst_n_request = 1'b1;
    run_cycles(4);
    dr_ready_mode = 1;

    description = "";
    line_number = 0;
    while (!$feof(file)) begin
      string text;
      int count;
      int pipe;
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] third;
      int number;
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      if (description == "" && line.len() > 1 && line[0] == "#")
        description = strip_comment(line.substr(1, line.len() - 1));
      text = strip_comment(line);
      command = "";
      if ($sscanf(text, "%s", command) < 1)
        continue;
      case (command)
        "alloc": begin
          count = $sscanf(text, "%s %d %h %h", command, pipe, first, second);
          queue_store(first[23:3], second[7:0], 64'd0, 44'd0, 0, 0, 0);
        end
        "data": begin
          count = $sscanf(text, "%s %d %h %h", command, pipe, first, second);
          queue_data(pipe, first[7:0], second, cycle + 1);
        end
        "page": begin
          count = $sscanf(text, "%s %d %h %h", command, pipe, first, second);
          queue_page(pipe, first[7:0], second[43:0], cycle + 1);
        end
        "commit": begin
          count = $sscanf(text, "%s %d", command, number);
          commit_budget += number;
        end
        "flush": begin
          count = $sscanf(text, "%s %h", command, first);
          flush_request = 1;
          flush_request_tag = first[7:0];
        end
        "fence":
          fence_request = 1;
        "ready": begin
          count = $sscanf(text, "%s %d", command, number);
          dr_ready_mode = number;
        end
        "load": begin
          number = 0;
          count = $sscanf(text, "%s %d %h %h %h %d", command, pipe, first, second, third, number);
          if (count < 6)
            number = 0;
          queue_load(pipe, first[23:3], second[7:0], third[43:0], current_store_tag(), number, 1);
        end
        "fill": begin
          count = $sscanf(text, "%s %d %h %h", command, number, first, second);
          fill_buffer(number, first[23:3], second[7:0]);
        end
        "reset_core": begin
          count = $sscanf(text, "%s %d", command, number);
          core_reset_hold = number;
          forget_core_state();
          alloc_queue.delete();
        end
        "reset_ring": begin
          count = $sscanf(text, "%s %d", command, number);
          ring_reset_hold = number;
        end
        "step": begin
          count = $sscanf(text, "%s %d", command, number);
          run_cycles(number);
        end
        default:
          bench_fail($sformatf("tests/cases/%s line %0d: unknown command %s", name, line_number, command));
      endcase
    end
    $fclose(file);

    // Let every response come back and every committed store leave
    run_cycles(20);
    dr_ready_mode = 1;
    run_cycles(120);
    $display("BENCH case %s: %s (%0s)", name, description,
             (u_model.failures + bench_failures == failures_before) ? "passed" : "failed");
  endtask

  task automatic test_cases();
    int file;
    int played;
    string line;
    file = $fopen("tests/cases/index.txt", "r");
    if (file == 0) begin
      bench_fail("cannot open tests/cases/index.txt");
      return;
    end
    played = 0;
    while (!$feof(file)) begin
      string name;
      line = "";
      if ($fgets(line, file) == 0)
        break;
      name = "";
      if ($sscanf(strip_comment(line), "%s", name) < 1)
        continue;
      play_case(name);
      played++;
    end
    $fclose(file);
    $display("BENCH cases: %0d case files played", played);
    if (played == 0)
      bench_fail("tests/cases/index.txt names no case");
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    u_model.verbose = $test$plusargs("verbose");
    random_state ^= 64'(seed) * 64'h9e3779b97f4a7c15;
    void'(random_next());
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #5.0 ring_clk = ~ring_clk;
    join_none
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 48'd0;
    for (int id = 0; id < 128; id++)
      load_book[id].busy = 0;
    for (int tag = 0; tag < 256; tag++)
      store_book[tag].valid = 0;
    for (int pipe = 0; pipe < 2; pipe++)
      for (int slot = 0; slot < 16; slot++)
        check_plan[pipe][slot].valid = 0;
    start_run();
    case (test_name)
      "random": test_random();
      "workload": test_workload();
      "alias": test_alias();
      "conflict": test_conflict();
      "ecc": test_ecc();
      "reset": test_reset();
      "ring": test_ring();
      "cases": test_cases();
      "flush": test_flush();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
