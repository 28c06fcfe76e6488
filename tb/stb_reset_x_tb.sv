// Store buffer four-state reset testbench

`timescale 1ns/1ps

module stb_reset_x_tb;

  real period_ns = 1.176;
  integer unknown_cycles = 0;
  integer cycle = 0;
  integer handshakes = 0;
  integer responses = 0;
  integer ring_answers = 0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  reg ld0_valid = 1'b0;
  reg [23:3] ld0_vaddr = 21'd0;
  reg [7:0] ld0_mask = 8'd0;
  reg [7:0] ld0_store_tag = 8'd0;
  reg [6:0] ld0_load_id = 7'd0;
  wire ld0_fwd_valid;
  wire [1:0] ld0_fwd_status;
  wire ld0_fwd_pending;
  wire [63:0] ld0_fwd_data;
  wire [7:0] ld0_fwd_entry;
  wire [6:0] ld0_fwd_load_id;
  reg ld1_valid = 1'b0;
  reg [23:3] ld1_vaddr = 21'd0;
  reg [7:0] ld1_mask = 8'd0;
  reg [7:0] ld1_store_tag = 8'd0;
  reg [6:0] ld1_load_id = 7'd0;
  wire ld1_fwd_valid;
  wire [1:0] ld1_fwd_status;
  wire ld1_fwd_pending;
  wire [63:0] ld1_fwd_data;
  wire [7:0] ld1_fwd_entry;
  wire [6:0] ld1_fwd_load_id;

  reg lpa0_valid = 1'b0;
  reg [43:0] lpa0_ppn = 44'd0;
  reg [11:3] lpa0_vaddr = 9'd0;
  reg [7:0] lpa0_mask = 8'd0;
  reg [7:0] lpa0_store_tag = 8'd0;
  reg lpa0_fwd_hit = 1'b0;
  reg [7:0] lpa0_fwd_entry = 8'd0;
  reg [6:0] lpa0_load_id = 7'd0;
  wire lpa0_done;
  wire lpa0_squash;
  wire [6:0] lpa0_done_load_id;
  reg lpa1_valid = 1'b0;
  reg [43:0] lpa1_ppn = 44'd0;
  reg [11:3] lpa1_vaddr = 9'd0;
  reg [7:0] lpa1_mask = 8'd0;
  reg [7:0] lpa1_store_tag = 8'd0;
  reg lpa1_fwd_hit = 1'b0;
  reg [7:0] lpa1_fwd_entry = 8'd0;
  reg [6:0] lpa1_load_id = 7'd0;
  wire lpa1_done;
  wire lpa1_squash;
  wire [6:0] lpa1_done_load_id;

  reg sa0_valid = 1'b0;
  reg [23:3] sa0_vaddr = 21'd0;
  reg [7:0] sa0_mask = 8'd0;
  wire sa0_ready;
  wire [7:0] sa0_tag;
  reg sa1_valid = 1'b0;
  reg [23:3] sa1_vaddr = 21'd0;
  reg [7:0] sa1_mask = 8'd0;
  wire sa1_ready;
  wire [7:0] sa1_tag;

  reg spa0_valid = 1'b0;
  reg [7:0] spa0_tag = 8'd0;
  reg [43:0] spa0_ppn = 44'd0;
  wire spa0_ready;
  reg spa1_valid = 1'b0;
  reg [7:0] spa1_tag = 8'd0;
  reg [43:0] spa1_ppn = 44'd0;
  wire spa1_ready;

  reg sd0_valid = 1'b0;
  reg [7:0] sd0_tag = 8'd0;
  reg [63:0] sd0_data = 64'd0;
  wire sd0_ready;
  reg sd1_valid = 1'b0;
  reg [7:0] sd1_tag = 8'd0;
  reg [63:0] sd1_data = 64'd0;
  wire sd1_ready;

  reg [1:0] rob_commit_count = 2'd0;
  reg rob_flush_valid = 1'b0;
  reg [7:0] rob_flush_tag = 8'd0;
  reg rob_fence_valid = 1'b0;
  wire rob_fence_done;

  wire dr_valid;
  wire [55:0] dr_addr;
  wire [63:0] dr_data;
  wire [7:0] dr_mask;
  reg dr_ready = 1'b1;

  reg ring_in_valid = 1'b0;
  reg [47:0] ring_in_data = 48'd0;
  reg [6:0] ring_node_id = 7'h2a;
  wire ring_out_valid;
  wire [47:0] ring_out_data;

  stb dut (.*);

  // Every output, so that one reduction finds an unknown bit
  wire [511:0] outputs = {scan_out,
                          ld0_fwd_valid, ld0_fwd_status, ld0_fwd_pending, ld0_fwd_data, ld0_fwd_entry, ld0_fwd_load_id,
                          ld1_fwd_valid, ld1_fwd_status, ld1_fwd_pending, ld1_fwd_data, ld1_fwd_entry, ld1_fwd_load_id,
                          lpa0_done, lpa0_squash, lpa0_done_load_id, lpa1_done, lpa1_squash, lpa1_done_load_id,
                          sa0_ready, sa0_tag, sa1_ready, sa1_tag, spa0_ready, spa1_ready, sd0_ready, sd1_ready,
                          rob_fence_done, dr_valid, dr_addr, dr_data, dr_mask};

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #5.0 ring_clk = ~ring_clk;
    join_none
  end

  // Judge every core output from the fourth cycle after rst_n has been low
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > 4 && ^outputs === 1'bx) begin
      unknown_cycles = unknown_cycles + 1;
      if (unknown_cycles <= 10)
        $display("BENCH FAIL cycle %0d: an output is unknown: %b", cycle, outputs);
    end
    if (dr_valid === 1'b1 && dr_ready)
      handshakes = handshakes + 1;
    if (ld0_fwd_valid === 1'b1 || lpa0_done === 1'b1)
      responses = responses + 1;
  end

  // Judge the ring outputs on their own clock
  integer ring_cycle = 0;

  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_cycle > 4 && ^{ring_out_valid, ring_out_data} === 1'bx) begin
      unknown_cycles = unknown_cycles + 1;
      $display("BENCH FAIL ring cycle %0d: a ring output is unknown", ring_cycle);
    end
    if (ring_out_valid === 1'b1 && ring_out_data[47:46] == 2'd2)
      ring_answers = ring_answers + 1;
  end

  task wait_cycles(input integer count);
    repeat (count)
      @(negedge clk);
  endtask

  initial begin
    $display("BENCH reset_x: both resets low, inputs idle");
    wait_cycles(12);
    ring_rst_n = 1'b1;
    wait_cycles(30);
    rst_n = 1'b1;
    wait_cycles(6);

    // Two stores, their data and pages, and their commit
    $display("BENCH reset_x: two stores allocated, written, committed and drained");
    sa0_valid = 1'b1;
    sa0_vaddr = 21'h00210;
    sa0_mask = 8'hff;
    sa1_valid = 1'b1;
    sa1_vaddr = 21'h00410;
    sa1_mask = 8'h0f;
    wait_cycles(1);
    sa0_valid = 1'b0;
    sa1_valid = 1'b0;
    sd0_valid = 1'b1;
    sd0_tag = 8'd0;
    sd0_data = 64'h0123_4567_89ab_cdef;
    sd1_valid = 1'b1;
    sd1_tag = 8'd1;
    sd1_data = 64'hfedc_ba98_7654_3210;
    spa0_valid = 1'b1;
    spa0_tag = 8'd0;
    spa0_ppn = 44'h123;
    spa1_valid = 1'b1;
    spa1_tag = 8'd1;
    spa1_ppn = 44'h456;
    wait_cycles(1);
    sd0_valid = 1'b0;
    sd1_valid = 1'b0;
    spa0_valid = 1'b0;
    spa1_valid = 1'b0;
    wait_cycles(6);

    // A lookup that forwards, and its check
    ld0_valid = 1'b1;
    ld0_vaddr = 21'h00210;
    ld0_mask = 8'h0f;
    ld0_store_tag = 8'd2;
    ld0_load_id = 7'd5;
    wait_cycles(1);
    ld0_valid = 1'b0;
    wait_cycles(6);
    lpa0_valid = 1'b1;
    lpa0_ppn = 44'h123;
    lpa0_vaddr = 9'h010;
    lpa0_mask = 8'h0f;
    lpa0_store_tag = 8'd2;
    lpa0_fwd_hit = 1'b1;
    lpa0_fwd_entry = 8'd0;
    lpa0_load_id = 7'd5;
    wait_cycles(1);
    lpa0_valid = 1'b0;
    rob_commit_count = 2'd2;
    wait_cycles(1);
    rob_commit_count = 2'd0;
    rob_fence_valid = 1'b1;
    wait_cycles(1);
    rob_fence_valid = 1'b0;
    wait_cycles(40);

    // A ring read of the configuration register
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 7'h2a, 3'd0, 4'd6, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 48'd0;
    repeat (6)
      @(negedge ring_clk);

    // A core reset alone, then idle cycles
    $display("BENCH reset_x: core reset alone");
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(40);

    $display("BENCH reset_x: %0d cycles, %0d handshakes, %0d responses, %0d ring answers", cycle, handshakes, responses, ring_answers);
    if (handshakes != 2 || responses != 2 || ring_answers != 1)
      $display("BENCH FAIL: expected 2 handshakes, 2 responses on pipe 0 and 1 ring answer");
    if (unknown_cycles == 0 && handshakes == 2 && responses == 2 && ring_answers == 1)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d cycles with an unknown output", unknown_cycles);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
