r02: placement trial at 96 entries
==================================

The first placement ran the 96-entry netlist (LVT only) through floorplan,
global placement, resizing and detailed placement on a 188.2 x 134.5 um
core.

Its first attempt sat for 25 minutes in the timing-driven repair of global
placement, with 63,352 nets waiting::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     63352

The scan replacement script had tied all 9,400 scan-enable pins to
``scan_en`` at floorplan time, and the placer's virtual buffering of that
single net took the time. The pins now stay open until the chains are
stitched after global placement, and the first repair took about 3 minutes.

=================================== ============= ============
Figure                              Before        After
=================================== ============= ============
Timing-driven repair, first pass    25 min +      3 min
Cells after detailed placement      (not reached) 70,793
Standard-cell area                  (not reached) 9,849 um2
Utilization                         (not reached) 45%
WNS at SS, ideal clocks             (not reached) +11.2 ps
TNS at SS                           (not reached) 0
Worst hold at FF, ideal clocks      (not reached) -0.7 ps
=================================== ============= ============

The worst setup endpoints were the write data pins of
``gen_bank[0].u_bank.u_forward_lo.u_macro``. Global placement took 14
minutes, 12 of them in the routability passes.
