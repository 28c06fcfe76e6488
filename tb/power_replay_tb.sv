// Stimulus replay into the netlist

`timescale 1ns/1ps

module power_replay_tb;

  logic [656:0] stimulus = '0;
  wire clk;
  wire rst_n;
  wire ring_clk;
  wire ring_rst_n;
  wire scan_en;
  wire [8:0] scan_in;
  wire ld0_valid;
  wire [20:0] ld0_vaddr;
  wire [7:0] ld0_mask;
  wire [7:0] ld0_store_tag;
  wire [6:0] ld0_load_id;
  wire ld1_valid;
  wire [20:0] ld1_vaddr;
  wire [7:0] ld1_mask;
  wire [7:0] ld1_store_tag;
  wire [6:0] ld1_load_id;
  wire lpa0_valid;
  wire [43:0] lpa0_ppn;
  wire [8:0] lpa0_vaddr;
  wire [7:0] lpa0_mask;
  wire [7:0] lpa0_store_tag;
  wire lpa0_fwd_hit;
  wire [7:0] lpa0_fwd_entry;
  wire [6:0] lpa0_load_id;
  wire lpa1_valid;
  wire [43:0] lpa1_ppn;
  wire [8:0] lpa1_vaddr;
  wire [7:0] lpa1_mask;
  wire [7:0] lpa1_store_tag;
  wire lpa1_fwd_hit;
  wire [7:0] lpa1_fwd_entry;
  wire [6:0] lpa1_load_id;
  wire sa0_valid;
  wire [20:0] sa0_vaddr;
  wire [7:0] sa0_mask;
  wire sa1_valid;
  wire [20:0] sa1_vaddr;
  wire [7:0] sa1_mask;
  wire spa0_valid;
  wire [7:0] spa0_tag;
  wire [43:0] spa0_ppn;
  wire spa1_valid;
  wire [7:0] spa1_tag;
  wire [43:0] spa1_ppn;
  wire sd0_valid;
  wire [7:0] sd0_tag;
  wire [63:0] sd0_data;
  wire sd1_valid;
  wire [7:0] sd1_tag;
  wire [63:0] sd1_data;
  wire [1:0] rob_commit_count;
  wire rob_flush_valid;
  wire [7:0] rob_flush_tag;
  wire rob_fence_valid;
  wire dr_ready;
  wire ring_in_valid;
  wire [47:0] ring_in_data;
  wire [6:0] ring_node_id;

  assign {
    clk, rst_n, ring_clk, ring_rst_n, scan_en, scan_in, ld0_valid, ld0_vaddr, ld0_mask, ld0_store_tag,
    ld0_load_id, ld1_valid, ld1_vaddr, ld1_mask, ld1_store_tag, ld1_load_id, lpa0_valid, lpa0_ppn,
    lpa0_vaddr, lpa0_mask, lpa0_store_tag, lpa0_fwd_hit, lpa0_fwd_entry, lpa0_load_id, lpa1_valid,
    lpa1_ppn, lpa1_vaddr, lpa1_mask, lpa1_store_tag, lpa1_fwd_hit, lpa1_fwd_entry, lpa1_load_id,
    sa0_valid, sa0_vaddr, sa0_mask, sa1_valid, sa1_vaddr, sa1_mask, spa0_valid, spa0_tag, spa0_ppn,
    spa1_valid, spa1_tag, spa1_ppn, sd0_valid, sd0_tag, sd0_data, sd1_valid, sd1_tag, sd1_data, rob_commit_count,
    rob_flush_valid, rob_flush_tag, rob_fence_valid, dr_ready, ring_in_valid, ring_in_data, ring_node_id
  } = stimulus;

  // Leave the outputs open
  stb dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .ld0_valid(ld0_valid),
    .ld0_vaddr(ld0_vaddr),
    .ld0_mask(ld0_mask),
    .ld0_store_tag(ld0_store_tag),
    .ld0_load_id(ld0_load_id),
    .ld1_valid(ld1_valid),
    .ld1_vaddr(ld1_vaddr),
    .ld1_mask(ld1_mask),
    .ld1_store_tag(ld1_store_tag),
    .ld1_load_id(ld1_load_id),
    .lpa0_valid(lpa0_valid),
    .lpa0_ppn(lpa0_ppn),
    .lpa0_vaddr(lpa0_vaddr),
    .lpa0_mask(lpa0_mask),
    .lpa0_store_tag(lpa0_store_tag),
    .lpa0_fwd_hit(lpa0_fwd_hit),
    .lpa0_fwd_entry(lpa0_fwd_entry),
    .lpa0_load_id(lpa0_load_id),
    .lpa1_valid(lpa1_valid),
    .lpa1_ppn(lpa1_ppn),
    .lpa1_vaddr(lpa1_vaddr),
    .lpa1_mask(lpa1_mask),
    .lpa1_store_tag(lpa1_store_tag),
    .lpa1_fwd_hit(lpa1_fwd_hit),
    .lpa1_fwd_entry(lpa1_fwd_entry),
    .lpa1_load_id(lpa1_load_id),
    .sa0_valid(sa0_valid),
    .sa0_vaddr(sa0_vaddr),
    .sa0_mask(sa0_mask),
    .sa1_valid(sa1_valid),
    .sa1_vaddr(sa1_vaddr),
    .sa1_mask(sa1_mask),
    .spa0_valid(spa0_valid),
    .spa0_tag(spa0_tag),
    .spa0_ppn(spa0_ppn),
    .spa1_valid(spa1_valid),
    .spa1_tag(spa1_tag),
    .spa1_ppn(spa1_ppn),
    .sd0_valid(sd0_valid),
    .sd0_tag(sd0_tag),
    .sd0_data(sd0_data),
    .sd1_valid(sd1_valid),
    .sd1_tag(sd1_tag),
    .sd1_data(sd1_data),
    .rob_commit_count(rob_commit_count),
    .rob_flush_valid(rob_flush_valid),
    .rob_flush_tag(rob_flush_tag),
    .rob_fence_valid(rob_fence_valid),
    .dr_ready(dr_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_node_id(ring_node_id)
  );

  real start_ns;
  real end_ns;
  real change_ns;
  string file_name;
  string dump_file;
  int file;
  logic [656:0] value;

  // Replay the recorded inputs at their times
  initial begin
    if (!$value$plusargs("record_file=%s", file_name) || !$value$plusargs("dump_file=%s", dump_file) ||
        !$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns))
      $fatal(1, "give +record_file, +dump_file, +dump_start_ns and +dump_end_ns");
    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", file_name);
    while ($fscanf(file, "%f %h\n", change_ns, value) == 2 && change_ns < end_ns) begin
      if (change_ns > $realtime)
        #(change_ns - $realtime);
      stimulus = value;
    end
    if ($realtime < end_ns)
      #(end_ns - $realtime);
    $display("Replay ended at %0.3f ns", $realtime);
    $finish;
  end

  // Dump the design inside the window
  initial begin
    #(start_ns);
    $display("Dumping from %0.3f ns into %s", $realtime, dump_file);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
  end

endmodule
