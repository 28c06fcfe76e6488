r09: the current flow from synthesis on the resized outline
===========================================================

The RTL of commit ``8653560`` was taken through synthesis, placement, the
clock tree and global route with the flow of commit ``1d0e9c3`` at
``NUM_CORES = 8``: the outline of 186.46 x 132.57 um sized from r08's area,
BUFx8 and BUFx12f SLVT clock buffers, chains ordered by clock leaf, HB hold
cells, and global-route adjustments of 0.5 on M2 and 0.35 on M3 in the
global-route hook. Synthesis and placement took 30 minutes, the clock tree
6 and global route 23.

======================================== ============== ============== ==============
Figure                                   Placement      Clock tree     Global route
======================================== ============== ============== ==============
WNS at SS (ps)                           +13.4          +0.1           +0.6
TNS at SS (ns)                           0              0              0
Hold buffers added                       n/a            273            224
Cells (without taps)                     n/a            n/a            70,556
Utilization (cells, taps, macros)        n/a            47.6%          47.8%
SLVT share                               n/a            n/a            3.2%
Global route overflow                    n/a            n/a            0
======================================== ============== ============== ==============

Global route used M2 59%, M3 47%, M4 52%, M5 30%, M6 39% and M7 8% of
their adjusted capacity, with 892 mm of wire. Against r07, M2 carries 27%
less demand (236,842 against 324,734) and M4 to M7 take the rest. The same
adjustments on r08's tree needed about 30 rounds of overflow repair before
they ended with none, and r09's needed 11.

The own scripts on the clock-tree database (wires estimated from
placement):

======================= ============== ============== ==============
Check                   SS             TT             FF
======================= ============== ============== ==============
Skew (limit 80 ps)      56.7 ps        47.2 ps        43.2 ps
Insertion (limit 350)   321.4 ps       245.1 ps       204.8 ps
======================= ============== ============== ==============

The outline script passes on the global-route database (47.8%, die
1.400:1), and so do the SLVT share (3.2%) and the idle power at TT (3.33
of 26.80 mW, 12.4%, with wires estimated from placement).

What is open
------------

* Hold repair needed 273 buffers after the tree, against 1,792 in r08 on
  r07's placement. The clock pads in front of 29 early gates and the new
  placement both changed; which of them removed the port-input hold
  buffers was not examined.
* Detailed routing of r09 at ``NUM_CORES = 12`` was run for its first pass
  only, to judge the M2 adjustment, and then stopped. The pass took 56
  minutes and left 26,664 markers against r07's 37,684, and 13,326 on M2
  against 21,438. Fill, the GDS and the full sign-off run have not run on
  r09.

::

    [INFO DRT-0199]   Number of violations = 26664.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1090      0    272      0    338      0     47
    Metal Spacing      101    545      0   1579      0   1087      0    240
    Recheck             20   3660      0   2476      0    912      0    300
    Short                0   1677     69    476     23    973     39    226
    eolKeepOut           0   6354      0    922      0   1576      0    222
