r03: placement at 81 entries with RVT in synthesis
===================================================

The 81-entry netlist was synthesized with LVT and RVT cells (67% RVT by
count) and placed on a 176.9 x 126.4 um core sized for 48% utilization.

=============================== ==========================
Figure                          Value
=============================== ==========================
Cells after synthesis           62,823
Standard-cell area, synthesis   8,310 um2
Design area, placed             11,033 um2, 49%
WNS at SS, ideal clocks         -203.0 ps
TNS at SS                       -188.1 ns
Failing endpoints               1,882
Worst hold at FF                -0.6 ps
Global route                    no overflow, M2 55%, M3 44%, M4 43%, M5 18%, M6 34%, M7 3%
=============================== ==========================

The worst path ran from ``u_queue_control.free_tag[7]`` through the write
queue's liveness compare, the bank arbitration between the two pipes and a
chain of four buffers to ``gen_bank[0].u_bank.u_forward_lo.u_macro/wen_in``::

    -203.0  u_queue_control.free_tag[*] -> gen_bank[*].u_bank.u_forward_lo.u_macro/wen_in
    -153.0  u_write_pipe.gen_pipe[*].data_read_pointer[*] -> ...u_forward_hi.u_macro/wdata_in[*]
    -132.6  u_queue_control.free_tag[*] -> u_entry_array.gen_entry[*].hash[*]   (810 endpoints)
     -83.1  gen_bank[*].u_bank.u_drain_hi.u_macro/rdata_out[*] -> u_drain.drain_ecc_uncorrectable
     -28.0  u_lookup_pipe.gen_pipe[*].s1_low[*] -> u_lookup_pipe.gen_pipe[*].s2_waiting
     -19.5  u_lookup_pipe.gen_pipe[*].gen_copy[*].vaddr[*] -> u_lookup_pipe.gen_pipe[*].s1_low[*]

The check cycle did not appear among the failing groups.

Fixes
-----

The write pipe now decides every macro write a cycle ahead into issue
registers, so each write enable, row, word and each data-written or
page-known set leaves a flop. The port timing is unchanged (a write
transferred in cycle d reaches its macro in d+2). At synthesis the slack of
these paths rose from 4 ps to 165 ps or more.

The remaining misses are small, and the 96-entry trial (r02) met timing
with an LVT-only netlist, so synthesis was limited to LVT for the next run.
The specification leaves LVT unrestricted.
