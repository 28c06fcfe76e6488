// Stimulus recorder around the bench

`timescale 1ns/1ps

module power_record_tb;

  stb_tb bench ();

  // Collect every input of the design
  wire [656:0] stimulus = {
    bench.dut.clk, bench.dut.rst_n, bench.dut.ring_clk, bench.dut.ring_rst_n, bench.dut.scan_en,
    bench.dut.scan_in, bench.dut.ld0_valid, bench.dut.ld0_vaddr, bench.dut.ld0_mask, bench.dut.ld0_store_tag,
    bench.dut.ld0_load_id, bench.dut.ld1_valid, bench.dut.ld1_vaddr, bench.dut.ld1_mask, bench.dut.ld1_store_tag,
    bench.dut.ld1_load_id, bench.dut.lpa0_valid, bench.dut.lpa0_ppn, bench.dut.lpa0_vaddr, bench.dut.lpa0_mask,
    bench.dut.lpa0_store_tag, bench.dut.lpa0_fwd_hit, bench.dut.lpa0_fwd_entry, bench.dut.lpa0_load_id,
    bench.dut.lpa1_valid, bench.dut.lpa1_ppn, bench.dut.lpa1_vaddr, bench.dut.lpa1_mask, bench.dut.lpa1_store_tag,
    bench.dut.lpa1_fwd_hit, bench.dut.lpa1_fwd_entry, bench.dut.lpa1_load_id, bench.dut.sa0_valid,
    bench.dut.sa0_vaddr, bench.dut.sa0_mask, bench.dut.sa1_valid, bench.dut.sa1_vaddr, bench.dut.sa1_mask,
    bench.dut.spa0_valid, bench.dut.spa0_tag, bench.dut.spa0_ppn, bench.dut.spa1_valid, bench.dut.spa1_tag,
    bench.dut.spa1_ppn, bench.dut.sd0_valid, bench.dut.sd0_tag, bench.dut.sd0_data, bench.dut.sd1_valid,
    bench.dut.sd1_tag, bench.dut.sd1_data, bench.dut.rob_commit_count, bench.dut.rob_flush_valid,
    bench.dut.rob_flush_tag, bench.dut.rob_fence_valid, bench.dut.dr_ready, bench.dut.ring_in_valid,
    bench.dut.ring_in_data, bench.dut.ring_node_id
  };

  int file = 0;
  string file_name;

  // Write each change of the inputs with its time
  initial begin
    if ($value$plusargs("record_file=%s", file_name)) begin
      file = $fopen(file_name, "w");
      if (file == 0)
        $fatal(1, "cannot write %s", file_name);

      // Write the starting values too, since an input set at time 0 may raise no change
      #0.001;
      $fwrite(file, "%0.3f %h\n", $realtime, stimulus);
    end
  end

  always @(stimulus)
    if (file != 0)
      $fwrite(file, "%0.3f %h\n", $realtime, stimulus);

endmodule
