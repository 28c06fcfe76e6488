r08: smaller clock buffers on r07's placement
=============================================

Run r07's global-route netlist drew 15.9% of its full-load standard-cell
power in idle (limit 15%). Of the 4.56 mW of clock power in idle, 4.18 mW
was in 237 BUFx24 SLVT buffers of the tree above the clock gates, which
keep toggling while the gates are shut. The tree builder had chosen BUFx24
for all 1,611 of its buffers::

    BUFx24_SL: 237 toggling (4.176 mW), 1380 quiet; internal 3.115 switching 1.053 leakage 0.213 mW

Run r08 repeated the tree stage on r07's placement with ``CTS_BUF_LIST``
set to BUFx8 and BUFx12f (SLVT), then global route, at ``NUM_CORES = 3``.
The tree came out as 1,342 BUFx8 and 342 BUFx12f. Its smaller input
capacitance also shortened the tree, so insertion fell as well.

======================================== ============== ==============
Figure                                   r07            r08
======================================== ============== ==============
Idle power at TT (limit 15%)             15.9%          11.4%
Idle / full load                         5.27 / 33.03   3.08 / 26.97
                                         mW             mW
Insertion at SS (limit 350 ps)           344.6 ps       308.6 ps
Skew at SS (limit 80 ps)                 56.2 ps        57.1 ps
Hold buffers, tree and global route      1,980 + 288    1,792 + 116
Setup WNS at SS after global route       +0.3 ps        +0.1 ps
Utilization after global route           46.2%          44.7%
SLVT share                               3.0%           3.2%
Global route overflow                    0              0
======================================== ============== ==============

r08's idle power, skew and insertion are from its clock-tree database,
r07's idle power from its global-route database, and the other figures
from the global-route databases, all with wires estimated from placement
or global route.

What failed
-----------

* Utilization after global route is 44.7%, just under 48% minus 3 points.
  The outline was sized from r07's larger area. The committed outline is
  now 186.46 x 132.57 um, sized from r08's 11,861 um² at 48%; no run has
  placed the design on it yet.
* The global route of r08 still used the platform's layer adjustment of
  0.25 on M2 (49% of M2's capacity in use). The flow read ``FASTROUTE_TCL``
  only at the floorplan, which r08 did not repeat. The M2 and M3
  adjustments now sit in the global-route hook; a repeat of r08's global
  route with them is the check.
