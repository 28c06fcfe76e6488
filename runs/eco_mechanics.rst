ECO mechanics: routing only the changed nets
============================================

The timing ECO stage (``make eco``, ``flow/eco.tcl``) repairs slew, setup
and hold on the routed database of run r10 with sign-off's extracted
parasitics, and must then route the changed nets without disturbing the
rest of the block. Its first run (record r10) repaired the netlist in
minutes, but the incremental detailed route took 68 minutes for its first
pass, left 3,938 markers and was stopped in its second pass. This record
gives the cause, the routing method that replaced it, and the figures of the
same repair on r10 before and after. Every run of the new method used four
threads.

Cause
-----

The first run routed in the repair session itself, on the whole database.
Global route handed the router the guides of every net, not only of the 270
changed ones, so track assignment and the router's first pass worked
through the whole block (lines from its log)::

    [INFO DRT-0157] Number of guides:     844749
    [INFO DRT-0184] Done with 369645 vertical wires in 7 frboxes and 274820 horizontal wires in 5 frboxes.
        elapsed time = 00:16:17, memory = 24550.58 (MB).
    [INFO DRT-0199]   Number of violations = 3938.

The pass held 28 GB at eight threads, which no longer fits beside the main
flow, and its markers were not examined one by one. The 373 M1 spacing
markers lie next to new and resized cells, most likely where such a cell
abuts a neighbour whose pin access the router had chosen for the old cell.

Trials
------

The repair of the first run (39 buffers, 41 resized cells, one hold
buffer) was kept and routed in several ways, each at four threads.

======================================  =========================================================
Trial                                   Outcome
======================================  =========================================================
Held nets made special, same session    176 markers after the first pass, all blind to the held
                                        wiring: the router reads no regular wiring of a special
                                        net
Held nets copied to special wires,      pin access 11 min for all 74,454 cells; first pass at
same session                            30% after 4 min 21 s with 12.4 GB, stopped
Session from the database, cells and    pin access 6 min 16 s for 42,552 cells; first pass at
wires beyond the nets' reach left out   50% after 8 min 11 s with 13.8 GB, stopped before the
(270 nets)                              15 GB limit
The same, 20 nets                       0 markers after 9 passes in 10 min 30 s, then ``out of
                                        memory`` in the router's writer
The same, 3 nets                        ``DRT-0300 Preferred access point is not found`` in the
                                        writer
Session from the DEF, 3 nets            71 s in all
======================================  =========================================================

Three traps of the router follow from these:

* It reads no regular wiring of a special net (``io::Parser`` decodes the
  ``dbWire`` of regular nets only), so a held net needs its shapes written
  out as special wires.
* At its end it destroys the regular wiring of every net in the database
  and writes its own, so held nets cannot keep theirs in the routing
  session, and the new wiring has to be carried back to the repaired
  database.
* A database keeps the access points of the first route, and once cells are
  missing or new the router stops at its end (``DRT-0300``, and the failure
  out of memory). A session that reads the DEF has no such points.

The router's time and memory grow with the area that the routed nets reach,
not with their count: 3 nets in 56 um2 took 16 s a pass, 20 nets in 2,205
um2 three and a half minutes, and its memory rose through the first pass to
about 1.5 GB per 1,000 um2.

Method
------

``flow/eco.tcl`` repairs and legalizes as before, but keeps one free site
on each side of every new, moved or resized cell, so that no new cell abuts
a cell whose held wiring was chosen for its old neighbour. It then lists the
nets to route again: those of new, moved and resized cells, but not those
of cells swapped only to another threshold voltage, which keep every pin in
place (30 of the 41 resized cells). Their wires are removed, global route
finishes incrementally, and the patched database, its DEF and the guides are
written. The nets are split into groups of about 3,000 um2 of guides, from
west to east, so that no routing session outgrows its memory.

``eco/route_nets.tcl`` routes one group in a session of its own, read from
the DEF. It marks the area that the group's guides and cells reach, 2 um
round, wires the groups routed before, and turns every other signal net
into special wiring: each of its segments, vias and patches inside the
marked area becomes a special box, and the rest is dropped. Every held net
is searched, because a wire can detour far from its pins (two such nets
gave the first ``eco_top`` run its only shorts). Cells outside the area are
left out, so pin access and the router's passes cover the marked area only.
A group stops after ten passes, and the nets named by any marker left, held
ones included, are routed again in up to two more groups. The new wiring of
each group is written out opcode by opcode (``eco/wiring.tcl``).
``eco/splice.tcl`` then encodes the wiring of every group into the patched
database, places the fill and writes ``6_1_fill.odb`` for the flow's final
report and GDS.

Results
-------

Both ECOs on r10 ran this way at four threads. The drain link revision
(record eco_top) is the smaller: 247 nets in the south-east corner.

================================  ==================  =====================  =====================
Figure                            First run (r10)     Timing ECO, group 1    eco_top, 3 groups
================================  ==================  =====================  =====================
Nets routed again                 270                 38 of 142              247
Threads                           8                   4                      4
Router markers, first pass        3,938               240                    24, 15, 21
Router markers, last pass         2,583 (stopped)     0 (pass 6)             0, 0, 0
Router time                       68 min 35 s for     15 min 43 s            3 min 47 s
                                  the first pass
Peak memory of the router         29.2 GB             8.4 GB                 2.6 GB
Sign-off routing                  not reached         not run                2 shorts (1), then 0
                                                                             markers beyond the
                                                                             base's in the area (2)
================================  ==================  =====================  =====================

(1) Held nets that detoured through the area, now searched shape by shape.
(2) The router's own checker over the drain area, against the clean base.

The timing ECO's repair is the same as in the first run: 39 buffers in 45
nets, 41 resized cells (30 threshold-voltage swaps) and one hold buffer,
WNS +0.47 ps on the repair's mixed parasitics. Its 142 nets to route (270
before the swaps were left out) reach 8,539 um2, a third of the die, and
split into three groups. The first group routed clean. The second kept four
M2 shorts against held wiring from its fifth pass to its eleventh, each
stubborn pass taking three to five minutes, which led to the limit of ten
passes and the later groups for marked nets. A whole run of ``make eco``
with that limit was then started. Its first group (41 nets, 4,936 um2)
routed clean in 17 min 36 s (markers 252, 24, 10, 5, 4, 4, 0), and the run
was stopped in its second group to keep to the time set for this work. So
the timing ECO has not yet been routed to the end with this method, the
second-chance groups have not yet been exercised, and its setup, hold and
routing are not yet known from sign-off.

At four threads the router's first two passes take one to one and a half
minutes for every 1,000 um2 that the changed nets reach, and the later
passes only the areas of their markers. The timing ECO's routing is
therefore expected to take 30 to 45 minutes, against 1 hour 8 minutes for
the first run's first pass alone.

A whole run on r10
------------------

``make eco`` was then run on r10's database with sign-off's parasitics, at
the committed four threads (log of the run folder ``p10``, variant ``eco``).
For its first 75 minutes a twelve-thread detailed route of run r12 shared
the 15 cores, so its times are long by an unknown share.

The repair found 44 slew and 1 capacitance violations (44 buffers in 45
nets, 3 cells resized) and 28 setup endpoints (39 cells resized, 10 up and
29 in threshold voltage), and added one hold buffer. 58 cells were
legalized, and 149 nets went to four groups:

=====  ======  ===============  ==============  =====================
Group  Nets    Area reached     Router time     Nets left with markers
=====  ======  ===============  ==============  =====================
1      29      4,412 um2        20 min 13 s     2
2      32      4,065 um2        23 min 30 s     4
3      43      3,324 um2        27 min 29 s     8
4      45      3,502 um2        29 min 57 s     4
=====  ======  ===============  ==============  =====================

Every group stopped at its limit of ten passes with a few nets still
marked, so the 18 marked nets and the held nets in their way went on to the
second-chance groups, which were still routing when the session ended.
Routing took 1 hour 41 minutes for the four groups, against the 30 to 45
minutes expected above, and the stage is not yet usable for closure: the
markers that outlast ten passes, not the area, set its time. Its result has
not been extracted or signed off.
