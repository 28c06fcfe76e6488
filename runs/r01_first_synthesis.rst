r01: first synthesis at 96 entries
==================================

The whole block was synthesized at the planned 96 entries with the flow's
settings of the time (flat, ``SYNTH_ARGS = -noabc``, no adder map, ABC's
speed script at 1176 ps, SS corner, LVT, RVT and SLVT libraries).

=============================== ==========================
Figure                          Value
=============================== ==========================
Cells                           68,222
Flip-flops                      9,396
Clock gates                     287
Buffers and inverters           7,152 and 4,143
Standard-cell area              9,036 um2
Macros                          15, 1,532 um2 of outline
Threshold mix                   64% RVT, 20% SLVT, 16% LVT
=============================== ==========================

A count of the flip-flops by unit, from an unmapped Yosys pass over the same
RTL, put 4,032 in the entry array (42 an entry), 1,192 in the lookup pipes,
about 1,680 in the write queues, 640 in the drain and 458 in the check
pipes. The entry array alone had been synthesized first at 327 cells an
entry, against the plan's 255.

Decision
--------

The count is 42% over the planned 48,000 placed cells before scan, repair
and the clock tree. The entry count is the sizing parameter, and the
smallest legal value is 81 (a multiple of three banks within 80 to 112), so
``ENTRIES`` was set to 81. No function was removed. Synthesis was also
limited to LVT and RVT, leaving SLVT to timing repair, because the
specification caps SLVT at 25% of cells.

The 81-entry synthesis (run r03) gave 62,823 cells and 8,310 um2, so the
block remains about 30% over the planned size. The size target stays open
in the README.
