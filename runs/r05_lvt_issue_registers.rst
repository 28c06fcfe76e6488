r05: placement at 81 entries, LVT synthesis, write issue registers
==================================================================

The RTL with the write-pipe issue registers (r03's fix) was synthesized
with LVT cells only and placed on the final outline, a 179.55 x 128.25 um
core (1.400:1) in a 181.71 x 130.41 um die. The run used ``NUM_CORES = 6``.

=============================== ============== ==============
Figure                          r03            r05
=============================== ============== ==============
Cells after synthesis           62,823         65,263
Standard-cell area, synthesis   8,310 um2      8,300 um2 LVT
Design area, placed             11,033 um2     11,057 um2
Utilization                     49%            48.0%
WNS at SS, ideal clocks         -203.0 ps      -24.1 ps
TNS at SS                       -188.1 ns      -0.046 ns
Failing endpoints               1,882          3
SLVT share                      0%             0%
=============================== ============== ==============

All three failing endpoints are in lookup cycle 1, the compare and
youngest-older select across the entry array::

    GROUP     3    -24.1  u_entry_array.window_visible_tag[*] -> u_lookup_pipe.gen_pipe[*].s1_high[*]

The miss is 2% of the period and falls within the 5% allowed at this
stage. Timing repair after the clock tree (with SLVT available to it) is
expected to take it. Clocks were ideal and wires estimated from
placement, so the figure is not a sign-off figure.
