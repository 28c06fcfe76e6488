// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 9;
  localparam int PATTERN_CYCLES = 256;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  // Hold the function inputs idle and both resets released
  stb dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .ld0_valid(1'b0), .ld0_vaddr(21'd0), .ld0_mask(8'd0), .ld0_store_tag(8'd0), .ld0_load_id(7'd0),
    .ld0_fwd_valid(), .ld0_fwd_status(), .ld0_fwd_pending(), .ld0_fwd_data(), .ld0_fwd_entry(), .ld0_fwd_load_id(),
    .ld1_valid(1'b0), .ld1_vaddr(21'd0), .ld1_mask(8'd0), .ld1_store_tag(8'd0), .ld1_load_id(7'd0),
    .ld1_fwd_valid(), .ld1_fwd_status(), .ld1_fwd_pending(), .ld1_fwd_data(), .ld1_fwd_entry(), .ld1_fwd_load_id(),
    .lpa0_valid(1'b0), .lpa0_ppn(44'd0), .lpa0_vaddr(9'd0), .lpa0_mask(8'd0), .lpa0_store_tag(8'd0),
    .lpa0_fwd_hit(1'b0), .lpa0_fwd_entry(8'd0), .lpa0_load_id(7'd0),
    .lpa0_done(), .lpa0_squash(), .lpa0_done_load_id(),
    .lpa1_valid(1'b0), .lpa1_ppn(44'd0), .lpa1_vaddr(9'd0), .lpa1_mask(8'd0), .lpa1_store_tag(8'd0),
    .lpa1_fwd_hit(1'b0), .lpa1_fwd_entry(8'd0), .lpa1_load_id(7'd0),
    .lpa1_done(), .lpa1_squash(), .lpa1_done_load_id(),
    .sa0_valid(1'b0), .sa0_vaddr(21'd0), .sa0_mask(8'd0), .sa0_ready(), .sa0_tag(),
    .sa1_valid(1'b0), .sa1_vaddr(21'd0), .sa1_mask(8'd0), .sa1_ready(), .sa1_tag(),
    .spa0_valid(1'b0), .spa0_tag(8'd0), .spa0_ppn(44'd0), .spa0_ready(),
    .spa1_valid(1'b0), .spa1_tag(8'd0), .spa1_ppn(44'd0), .spa1_ready(),
    .sd0_valid(1'b0), .sd0_tag(8'd0), .sd0_data(64'd0), .sd0_ready(),
    .sd1_valid(1'b0), .sd1_tag(8'd0), .sd1_data(64'd0), .sd1_ready(),
    .rob_commit_count(2'd0), .rob_flush_valid(1'b0), .rob_flush_tag(8'd0), .rob_fence_valid(1'b0),
    .rob_fence_done(),
    .dr_valid(), .dr_addr(), .dr_data(), .dr_mask(), .dr_ready(1'b1),
    .ring_in_valid(1'b0), .ring_in_data(48'd0), .ring_node_id(7'h2a),
    .ring_out_valid(), .ring_out_data()
  );

  int chains;
  int length [MAX_CHAINS];
  bit invert [MAX_CHAINS];
  bit on_ring [MAX_CHAINS];
  bit history [MAX_CHAINS][$];
  int errors [MAX_CHAINS];
  int total_errors = 0;
  bit [31:0] lfsr [MAX_CHAINS];

  // Step the pattern generator of one chain
  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // Shift with the chosen clocks running and check every chain
  task automatic shift_phase(input string name, input bit core_running, input bit ring_running);
    int cycles = 0;
    bit held [MAX_CHAINS];
    bit active [MAX_CHAINS];
    int phase_errors = 0;

    for (int chain = 0; chain < chains; chain++) begin
      active[chain] = on_ring[chain] ? ring_running : core_running;
      if (active[chain] && length[chain] > cycles)
        cycles = length[chain];
      history[chain].delete();
      errors[chain] = 0;
      held[chain] = scan_out[chain];
    end
    cycles += PATTERN_CYCLES;
    $display("Phase %s: %0d cycles at 10 ns", name, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Compare the outputs, then present the next bits
      for (int chain = 0; chain < chains; chain++) begin
        if (active[chain]) begin
          if (cycle >= length[chain] && scan_out[chain] !== (history[chain][cycle - length[chain]] ^ invert[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("  chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       history[chain][cycle - length[chain]] ^ invert[chain]);
          end
        end else if (scan_out[chain] !== held[chain]) begin
          errors[chain]++;
          if (errors[chain] <= 3)
            $display("  chain %0d: moved at cycle %0d with its clock stopped", chain, cycle);
        end
        history[chain].push_back(next_bit(chain));
        scan_in[chain] = history[chain][cycle];
      end

      // Pulse the running clocks
      #HALF_PERIOD;
      clk = core_running;
      ring_clk = ring_running;
      #HALF_PERIOD;
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    for (int chain = 0; chain < chains; chain++) begin
      $display("  chain %0d: %0d flops on %s, %s, %0d errors", chain, length[chain],
               on_ring[chain] ? "ring_clk" : "clk", active[chain] ? "shifting" : "stopped", errors[chain]);
      phase_errors += errors[chain];
    end
    total_errors += phase_errors;
  endtask

  initial begin
    string clock_name;

    // Read the chains found in the netlist
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("RESULT FAIL no valid +chains given");
      $finish;
    end
    for (int chain = 0; chain < chains; chain++) begin
      int invert_value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert_value) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name)) begin
        $display("RESULT FAIL chain %0d is not described", chain);
        $finish;
      end
      invert[chain] = invert_value[0];
      on_ring[chain] = clock_name == "ring_clk";
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * (chain + 1);
    end

    shift_phase("both clocks", 1'b1, 1'b1);
    shift_phase("clk alone", 1'b1, 1'b0);
    shift_phase("ring_clk alone", 1'b0, 1'b1);

    if (total_errors != 0)
      $display("RESULT FAIL %0d mismatches at scan_out", total_errors);
    else
      $display("RESULT PASS %0d chains shift their length with the expected inversion, each on one clock", chains);
    $finish;
  end

endmodule
