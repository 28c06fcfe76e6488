r07: current RTL on the outline sized for the routed area
=========================================================

The RTL of commit ``8653560`` (allocations before a flush, readies on every
input, ring flow control) was synthesized and taken through placement, the
clock tree and global route with the flow of commit ``8265e01``. Placement
and global route ran at ``NUM_CORES = 4``.

Three changes from r06 went in together, each from a cause read in r06's
reports:

* The outline grew from 179.55 x 128.25 um to 193.27 x 137.43 um, sized
  from r06's area after global route (12,624 um² at 48%), because the
  outline must hold its utilization on the routed design.
* After the tree, the scan chains are ordered again by clock leaf, and the
  HB delay cells are freed for hold repair. In r06 most hold endpoints were
  scan inputs between chain neighbours on different leaves, and the rest
  were port inputs, which need about 36 ps each (``-min 0`` at the mean
  clock arrival).
* The 30 macro clock gates are ICGx5, the tree uses SLVT buffers, and a
  trim step removes delay buffers that overshoot and pads gates whose
  branch ends early. In r06 the ICGx1 gates took 140 ps to drive the 25 fF
  macro clock pins, and the tree padded every other branch to match.

Trials of the tree step alone on r06's placement (placement parasitics):

============================================== ============ ============== ================
Tree step                                      Hold buffers Insertion, SS  Skew, SS
============================================== ============ ============== ================
r06                                            3,743        378.3 ps       66.3 ps
Chains ordered by leaf                         3,604        378.3 ps       66.3 ps
Also ICGx5 gates, SLVT buffers, trim           4,133        320.9 ps       75.6 ps
Also padding of early gates                    4,051        320.9 ps       55.6 ps
============================================== ============ ============== ================

The chains' leaf changes fell from 6,765 to 1,075, but the buffer count
stayed, because the port inputs then made up three quarters of the hold
deficit. Freeing the HB cells halved it in this run::

    Scan order: clock leaf changes along the chains 6929 before, 1077 after
    [INFO RSZ-0046] Found 1997 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1980 hold buffers.

Figures of r07:

======================================== ============== ============== ==============
Figure                                   Placement      Clock tree     Global route
======================================== ============== ============== ==============
WNS at SS (ps)                           +6.2           +0.7           +0.3
TNS at SS (ns)                           0              0              0
Hold buffers added                       n/a            1,980          288
Cells (without taps)                     66,116         70,430         70,758
Utilization (cells, taps, macros)        42.3%          46.1%          46.2%
SLVT share                               0%             n/a            3.0%
Global route overflow                    n/a            n/a            0
======================================== ============== ============== ==============

Global route used M2 49%, M3 40%, M4 42%, M5 17%, M6 31% and M7 3%, with
859 mm of wire. The own scripts on the clock-tree database (wires estimated
from placement) gave:

======================= ============== ============== ==============
Check                   SS             TT             FF
======================= ============== ============== ==============
Skew (limit 80 ps)      56.2 ps        49.7 ps        47.1 ps
Insertion (limit 350)   344.6 ps       273.5 ps       237.7 ps
======================= ============== ============== ==============

Idle standard-cell power at TT on the global-route netlist is 5.27 mW
against 33.03 mW at full load, 15.9%, over the 15% limit (r06: 13.2%). In
idle the clock draws 4.56 mW, and 4.18 mW of it is in 237 BUFx24 SLVT
buffers of the tree above the clock gates, which keep toggling. The tree
builder picked BUFx24 for all 1,611 of its buffers.

Sign-off's logic checks on the global-route netlist (``signoff run
signoff/stb.toml -D stage=5_1_grt --only equiv,rtl,structure,crossings``,
a stand-in for the final netlist, which detailed routing does not change):

============ ======== ===========================================================
Check        Verdict  Note
============ ======== ===========================================================
equiv        pass     compared with ``scan_en`` = 0, scan outputs left out
rtl          pass     481 of 29,140 compare points rest on 20,000 random cycles
crossings    pass     7 of 7 items
structure    fail     ``dr_addr[2:0]`` constant; the interface fixes them at zero,
                      and the configuration now lists them under ``[[allow]]``
============ ======== ===========================================================

Gate-level simulation of the same netlist (``--only gatesim``) passed 19
of 20 items. The run ``test=random +seed=1`` from random start 1 ended with
``buffer not empty after the final fence (oldest 22 tail 38)``. The fault
was the testbench's: the done pulse of an earlier fence came in the cycle
of its final fence and was counted for it, so it stopped waiting 40 cycles
later while the drain still had 22 stores to send. Which start shows it
depends on the phase of the ring-to-core exchange, whose synchronizer
flops have no reset; the RTL shows the same from Verilator seeds 3, 5 and
6. The bench now retires fences on a pulse before it counts the cycle's
new fence, and a run from random start 3 was added to the bench's runs.
With that change, structure (7 of 7) and gatesim (22 of 22) pass on the
same netlist.

What is open
------------

* Insertion at SS passes by only 5 ps on estimated wires. The larger die
  lengthens the trunk, and the figure must be read again with extracted
  parasitics.
* The clock-tree stage's own report (``4_cts_final.rpt``) is written before
  the repair hook runs and shows -144 ps. The figures above are the
  repair's final lines.
* Detailed routing of r07 at ``NUM_CORES = 12`` finished its first pass
  in 57 minutes with 37,684 markers, two thirds of them on M2 (10,137
  end-of-line keep-out, 4,110 short, 3,970 recheck, 2,172 end-of-line and
  1,049 spacing markers). It was stopped at 60% of its second pass (22,594
  markers) after 2 hours 10 minutes, since it could not end in time and
  r08 had replaced its clock tree. Detailed routing of r06 had been
  stopped in its second pass as well (20,508 markers after nearly 3 hours
  at 8 threads) in favour of this run.

::

    [INFO DRT-0199]   Number of violations = 37684.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   2172      0    684      0    451      0     44
    Metal Spacing       92   1049      0   2285      0   1058      0    124
    Recheck             11   3970      0   2455      0    651      0    158
    Short                0   4110    153   1063     29   1013     25    121
    eolKeepOut           0  10137      0   2255      0   1975      0    181
