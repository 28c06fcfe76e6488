r06: clock tree and global route of r05
=======================================

Run r05's placement was taken through the clock tree, timing repair after
the tree (the constraints read again with the tree built, so the port
budgets count from the mean clock arrival), global route with its repair,
at ``NUM_CORES = 8``. Detailed routing then ran for 70 minutes and had
reached 80% of its first iteration, with 21,744 violations open and 20 GB
of memory, when it was stopped. Its result is not recorded. A second
detailed route of the same database, also at 8 threads, finished its first
iteration in 74 minutes with 34,217 violations, and had reached 60% of the
second with 20,508 open after nearly three hours, when it was stopped in
favour of run r07.

======================================== ============== ============== ==============
Figure                                   Placement      Clock tree     Global route
======================================== ============== ============== ==============
WNS at SS (ps)                           -24.1          0.0            0.0
TNS at SS (ns)                           -0.046         0              0
Hold buffers added                       n/a            3,743          1,148
Design area                              11,057 um2     11,829 um2     12,624 um2
Utilization                              48.0%          51%            54.8%
SLVT share                               0%             n/a            0.6%
Global route overflow                    n/a            n/a            0
======================================== ============== ============== ==============

Setup repair after the tree took lookup cycle 1 with 28 upsizes and 102
threshold swaps. The hold repair then found 5,807 endpoints, most of them
scan inputs (``SI``) of chain neighbours on different clock leaves::

    [INFO RSZ-0046] Found 5807 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3743 hold buffers.

Global route needed no overflow passes (M2 55%, M3 45%, M4 45%, M5 20%,
M6 35%, M7 4%, 827 mm of wire).

The own scripts on the clock-tree database (wires estimated from
placement):

======================= ============== ============== ==============
Check                   SS             TT             FF
======================= ============== ============== ==============
Skew (limit 80 ps)      66.3 ps        58.2 ps        62.7 ps
Insertion (limit 350)   378.3 ps       293.6 ps       246.2 ps
======================= ============== ============== ==============

Idle standard-cell power at TT is 3.97 mW against 30.03 mW at full load,
13.2% (limit 15%), with the workload's activity on this netlist.

What failed
-----------

* Insertion delay at SS is 28 ps over. The tree builder put five delay
  buffers (about 130 ps) at the root of the register tree to balance it
  with the branches behind the clock gates.
* Utilization after the hold buffers is 54.8%, outside 48% plus or minus 3
  points. About 4,900 hold buffers were added, most on scan paths between
  flip-flops on different clock leaves. Two fixes are open: stitch the
  chains by clock leaf as well as by location, and size the outline from
  the routed area.
