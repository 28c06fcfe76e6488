r11: cell padding, estimates from extraction, new power grid, stopped at global route
=====================================================================================

Run r11 took the flow of commit ``fa0c41e`` through global route and was
stopped in the first pass of detailed routing. It carried every change that
the reports of run r10 justified at once:

* wire estimates fitted on r10's extraction (``runs/r11_estimates.rst``);
* repair margins of 30 ps setup, 25% slew and 20% capacitance;
* one padding site on each side of every cell in placement;
* global-route layer adjustments of 0.65, 0.5, 0.35 and 0.2 on M2, M3, M4
  and M5 to M7 (r10: 0.5, 0.35 and 0.25);
* the clock slew step after the tree (``flow/clock_slew.tcl``);
* the power grid with M8 and M9 at 10.8 um, 0.312 um macro straps and M5 to
  M8 stacks over every macro (``flow/pdn.tcl``).

The synthesis netlist was taken over from r10, since the RTL and the
synthesis settings are unchanged (``1_2_yosys.v`` identical). Floorplan,
placement and the tree ran at eight threads.

Power grid before routing
-------------------------

OpenROAD's ``analyze_power_grid`` solved the grid of the floorplan with
sign-off's sheet and via resistances, the block's M9 pins as sources and
each of the 15 macros at 2.5 mW (the standard cells at zero). The grid of r10
read 2.54% (``VDD``) and 2.60% (``VSS``) in the same solve. Three changes were
tried on the same floorplan, one at a time:

=================================================  ======== ========
Grid                                               VDD      VSS
=================================================  ======== ========
r10 with M8 at 10.8 um and M5 to M8 macro stacks   2.54%    2.60%
plus M9 at 10.8 um                                 2.18%    2.13%
plus macro straps 0.312 um wide                    1.33%    1.32%
both (the grid of r11)                             0.98%    0.89%
=================================================  ======== ========

Both supplies passed the flow's connectivity check after ``pdngen``.

Placement and clock tree
------------------------

The padding raised the placed wire length (HPWL) from 536,254 um to
581,940 um (+8.5%), with the design area after placement at 46% (r10 45%).
The trim step of the tree removed 19 delay buffers and padded 13 clock gates,
with the latest register at 334.6 ps in the placement estimate (r10: 38
removed, 29 padded, 337.4 ps). The clock slew step then upsized 28 drivers
in three rounds; three were already at BUFx24 and stayed over 70 ps in the
estimate. Repair after the tree left setup at +17.3 ps in the placement
estimate and added 781 hold buffers.

The scan restitch stopped the first attempt: placement repair (slew margin
25%) had buffered the output of a flop that fed the next scan input, and the
chain trace did not pass through buffers. ``flow/scan_order.tcl`` now traces
through them and removes the two buffers that then drove nothing.

Global route
------------

With the stronger adjustments, M2 kept 262,345 of its 844,653 tracks (r10:
402,659), and global route needed all 30 rounds of overflow repair:

=====  ===============
Round  Overflowed gcells
=====  ===============
5      378
10     105
15     39
20     14
25     2
30     0
=====  ===============

The repair bought its result with detours. Global routing took 33 minutes
(r10: 6), the wire length rose to 973,102 um (r10: 891,751), and 193 nets
ended with guides over three times their half-perimeter. Setup read
-728.9 ps before repair. Repair brought it to +30.1 ps, but the incremental
route of the repaired nets detoured again, and the stage ended at
-283.2 ps (TNS -5.41 ns, 86 endpoints) and hold at -23.3 ps:

::

    place15297/Y (BUFx5_ASAP7_75t_L)   10 loads   83.89 fF
    _070988_/A1 (OA22x2_ASAP7_75t_SL)  slew 989.86 ps, wire delay 328.21 ps
    place13235/Y (BUFx10_ASAP7_75t_SL)  1 load, 52 um away, 36.22 fF of wire

Layer usage after the overflow repair: M2 69.9%, M3 57.3%, M4 65.3%, M5
38.5%, M6 49.2%, M7 15.0%.

Detailed route
--------------

The detailed route was started by a script before the global-route result
had been read, and stopped by hand at 50% of its first pass (13 min 44 s at 12
threads, 4,852 markers; r10 had 6,882 at that point in 9 min 24 s at 14
threads). Its result would have carried the detours. Nothing of r11 was
routed, extracted or signed off.

Fix
---

The layer adjustments go back one step, to 0.55, 0.4, 0.3 and 0.2 (commit
``c3010b9``): on the same placement, global route then reported 12
overflowed gcells after its fifth round instead of 378. Run r12 routes r11's
placement and tree with them. The gate that starts detailed routing now reads
the global-route slack first.
