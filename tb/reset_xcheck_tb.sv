// Reset from unknown state

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLOCK_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLOCK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  wire [8:0] scan_out;
  wire ld0_fwd_valid, ld1_fwd_valid;
  wire [1:0] ld0_fwd_status, ld1_fwd_status;
  wire ld0_fwd_pending, ld1_fwd_pending;
  wire [63:0] ld0_fwd_data, ld1_fwd_data;
  wire [7:0] ld0_fwd_entry, ld1_fwd_entry;
  wire [6:0] ld0_fwd_load_id, ld1_fwd_load_id;
  wire lpa0_done, lpa1_done, lpa0_squash, lpa1_squash;
  wire [6:0] lpa0_done_load_id, lpa1_done_load_id;
  wire sa0_ready, sa1_ready;
  wire [7:0] sa0_tag, sa1_tag;
  wire spa0_ready, spa1_ready, sd0_ready, sd1_ready;
  wire rob_fence_done, rob_ready;
  wire ld0_ready, ld1_ready, lpa0_ready, lpa1_ready, ring_in_ready;
  wire dr_valid;
  wire [55:0] dr_addr;
  wire [63:0] dr_data;
  wire [7:0] dr_mask;
  wire ring_out_valid;
  wire [47:0] ring_out_data;

  // Hold every request input idle
  stb dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .scan_in(9'd0), .scan_out(scan_out),
    .ld0_valid(1'b0), .ld0_vaddr(21'd0), .ld0_mask(8'd0), .ld0_store_tag(8'd0), .ld0_load_id(7'd0), .ld0_ready(ld0_ready),
    .ld0_fwd_valid(ld0_fwd_valid), .ld0_fwd_status(ld0_fwd_status), .ld0_fwd_pending(ld0_fwd_pending),
    .ld0_fwd_data(ld0_fwd_data), .ld0_fwd_entry(ld0_fwd_entry), .ld0_fwd_load_id(ld0_fwd_load_id),
    .ld1_valid(1'b0), .ld1_vaddr(21'd0), .ld1_mask(8'd0), .ld1_store_tag(8'd0), .ld1_load_id(7'd0), .ld1_ready(ld1_ready),
    .ld1_fwd_valid(ld1_fwd_valid), .ld1_fwd_status(ld1_fwd_status), .ld1_fwd_pending(ld1_fwd_pending),
    .ld1_fwd_data(ld1_fwd_data), .ld1_fwd_entry(ld1_fwd_entry), .ld1_fwd_load_id(ld1_fwd_load_id),
    .lpa0_valid(1'b0), .lpa0_ppn(44'd0), .lpa0_vaddr(9'd0), .lpa0_mask(8'd0), .lpa0_store_tag(8'd0),
    .lpa0_fwd_hit(1'b0), .lpa0_fwd_entry(8'd0), .lpa0_load_id(7'd0), .lpa0_ready(lpa0_ready),
    .lpa0_done(lpa0_done), .lpa0_squash(lpa0_squash), .lpa0_done_load_id(lpa0_done_load_id),
    .lpa1_valid(1'b0), .lpa1_ppn(44'd0), .lpa1_vaddr(9'd0), .lpa1_mask(8'd0), .lpa1_store_tag(8'd0),
    .lpa1_fwd_hit(1'b0), .lpa1_fwd_entry(8'd0), .lpa1_load_id(7'd0), .lpa1_ready(lpa1_ready),
    .lpa1_done(lpa1_done), .lpa1_squash(lpa1_squash), .lpa1_done_load_id(lpa1_done_load_id),
    .sa0_valid(1'b0), .sa0_vaddr(21'd0), .sa0_mask(8'd0), .sa0_ready(sa0_ready), .sa0_tag(sa0_tag),
    .sa1_valid(1'b0), .sa1_vaddr(21'd0), .sa1_mask(8'd0), .sa1_ready(sa1_ready), .sa1_tag(sa1_tag),
    .spa0_valid(1'b0), .spa0_tag(8'd0), .spa0_ppn(44'd0), .spa0_ready(spa0_ready),
    .spa1_valid(1'b0), .spa1_tag(8'd0), .spa1_ppn(44'd0), .spa1_ready(spa1_ready),
    .sd0_valid(1'b0), .sd0_tag(8'd0), .sd0_data(64'd0), .sd0_ready(sd0_ready),
    .sd1_valid(1'b0), .sd1_tag(8'd0), .sd1_data(64'd0), .sd1_ready(sd1_ready),
    .rob_commit_count(2'd0), .rob_flush_valid(1'b0), .rob_flush_tag(8'd0), .rob_fence_valid(1'b0),
    .rob_fence_done(rob_fence_done), .rob_ready(rob_ready),
    .dr_valid(dr_valid), .dr_addr(dr_addr), .dr_data(dr_data), .dr_mask(dr_mask), .dr_ready(1'b1),
    .ring_in_valid(1'b0), .ring_in_data(48'd0), .ring_in_ready(ring_in_ready),
    .ring_node_id(7'h2a), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data), .ring_out_ready(1'b1)
  );

  // Group the outputs
  wire [77:0] control = {
    ld0_fwd_valid, ld0_fwd_status, ld0_fwd_pending, ld0_fwd_entry,
    ld1_fwd_valid, ld1_fwd_status, ld1_fwd_pending, ld1_fwd_entry,
    lpa0_done, lpa0_squash, lpa1_done, lpa1_squash,
    sa0_ready, sa0_tag, sa1_ready, sa1_tag,
    spa0_ready, spa1_ready, sd0_ready, sd1_ready,
    rob_fence_done, dr_valid, ring_out_valid,
    ld0_ready, ld1_ready, lpa0_ready, lpa1_ready, rob_ready, ring_in_ready
  };
  wire [387:0] payload = {
    ld0_fwd_data, ld0_fwd_load_id, ld1_fwd_data, ld1_fwd_load_id,
    lpa0_done_load_id, lpa1_done_load_id,
    dr_addr, dr_data, dr_mask, ring_out_data, scan_out
  };

  int control_unknown = 0;
  int payload_unknown = 0;
  int checked = 0;
  string first_unknown = "";

  // Name the unknown control outputs
  function automatic string unknown_names();
    string names = "";
    if ($isunknown(ld0_fwd_valid)) names = {names, " ld0_fwd_valid"};
    if ($isunknown(ld0_fwd_status)) names = {names, " ld0_fwd_status"};
    if ($isunknown(ld0_fwd_pending)) names = {names, " ld0_fwd_pending"};
    if ($isunknown(ld0_fwd_entry)) names = {names, " ld0_fwd_entry"};
    if ($isunknown(ld1_fwd_valid)) names = {names, " ld1_fwd_valid"};
    if ($isunknown(ld1_fwd_status)) names = {names, " ld1_fwd_status"};
    if ($isunknown(ld1_fwd_pending)) names = {names, " ld1_fwd_pending"};
    if ($isunknown(ld1_fwd_entry)) names = {names, " ld1_fwd_entry"};
    if ($isunknown(lpa0_done)) names = {names, " lpa0_done"};
    if ($isunknown(lpa0_squash)) names = {names, " lpa0_squash"};
    if ($isunknown(lpa1_done)) names = {names, " lpa1_done"};
    if ($isunknown(lpa1_squash)) names = {names, " lpa1_squash"};
    if ($isunknown(sa0_ready)) names = {names, " sa0_ready"};
    if ($isunknown(sa0_tag)) names = {names, " sa0_tag"};
    if ($isunknown(sa1_ready)) names = {names, " sa1_ready"};
    if ($isunknown(sa1_tag)) names = {names, " sa1_tag"};
    if ($isunknown(spa0_ready)) names = {names, " spa0_ready"};
    if ($isunknown(spa1_ready)) names = {names, " spa1_ready"};
    if ($isunknown(sd0_ready)) names = {names, " sd0_ready"};
    if ($isunknown(sd1_ready)) names = {names, " sd1_ready"};
    if ($isunknown(rob_fence_done)) names = {names, " rob_fence_done"};
    if ($isunknown(dr_valid)) names = {names, " dr_valid"};
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    if ($isunknown(ld0_ready)) names = {names, " ld0_ready"};
    if ($isunknown(ld1_ready)) names = {names, " ld1_ready"};
    if ($isunknown(lpa0_ready)) names = {names, " lpa0_ready"};
    if ($isunknown(lpa1_ready)) names = {names, " lpa1_ready"};
    if ($isunknown(rob_ready)) names = {names, " rob_ready"};
    if ($isunknown(ring_in_ready)) names = {names, " ring_in_ready"};
    return names;
  endfunction

  // Sample the outputs between clock edges
  task automatic sample(input string phase);
    @(negedge clk);
    checked++;
    if ($isunknown(control)) begin
      control_unknown++;
      if (control_unknown <= 5)
        $display("  %0.3f ns, %s: unknown%s", $realtime, phase, unknown_names());
      if (first_unknown == "")
        first_unknown = $sformatf("%s at %0.3f ns (%s)", unknown_names(), $realtime, phase);
    end
    if ($isunknown(payload))
      payload_unknown++;
  endtask

  initial begin
    int start_unknown;

    // Confirm that the design starts unknown, or the check proves nothing
    @(negedge clk);
    start_unknown = 0;
    foreach (control[bit_index])
      if ($isunknown(control[bit_index]))
        start_unknown++;
    $display("Both resets asserted, %0d of 72 control output bits unknown at the first clock edge", start_unknown);
    if (start_unknown == 0) begin
      $display("RESULT FAIL the design did not start from an unknown state");
      $finish;
    end

    repeat (RESET_CYCLES - SETTLE_CYCLES - 1)
      @(negedge clk);
    $display("Checking control outputs in the last %0d cycles of reset", SETTLE_CYCLES);
    repeat (SETTLE_CYCLES)
      sample("in reset");

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("Both resets released at %0.3f ns, checking %0d idle cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES)
      sample("after reset");

    $display("Checked %0d cycles, %0d with an unknown control output, %0d with an unknown payload output",
             checked, control_unknown, payload_unknown);
    if (control_unknown != 0)
      $display("RESULT FAIL control outputs unknown in %0d cycles, first%s", control_unknown, first_unknown);
    else
      $display("RESULT PASS %0d cycles with every control output known", checked);
    $finish;
  end

endmodule
