r14: clock leaves split at the tree step, routed and signed off
===============================================================

Run r14 is the first routed run of the flow with clock leaves split at the
tree step (``clock_split_wide_leaves 50 35 BUFx8_ASAP7_75t_SL`` in
``flow/post_cts.tcl``, commit ``ac8f586``), built from a fresh clone of
commit ``8666c29`` with ``make finish`` at the thread counts pinned in the
``Makefile`` (eight through global route, twelve for detailed route and
finish).

Synthesis, floorplan and placement were not run again: their results and
logs were taken over from run r13's build folder, whose inputs (RTL,
constraints, ``flow/config.mk`` and every hook up to placement) are the
same in ``8666c29`` as in r13's ``1a1abcc``; ``git diff 1a1abcc 8666c29``
touches only the ECO stage, ``flow/post_cts.tcl``, the README, the run
records and ``signoff/pending``. Run r13 had shown that ``make finish``
from a clean checkout repeats those stages exactly. The clone's files were
dated before the taken-over results, so that make started at the tree step;
``make finish`` printed "Nothing to be done" for synthesis, floorplan and
placement.

Tree step and global route
--------------------------

The tree step repeated trial T3 of r13 (four threads there, the pinned
eight here) figure for figure:

==================================  ==============  ==============
Figure                              r13             r14
==================================  ==============  ==============
Leaves split / parts / copies       none            42 / 140 / 98
Hold buffers after the tree         781             775
Skew SS / TT / FF, placement est.   61.0/54.2/54.1  74.6/64.7/60.9
Insertion SS, placement estimate    322.0 ps        336.6 ps
Tree step time                      n/a             10 min 2 s
Global route, extra iterations      11              9
Global route overflow               0               0
Global route wire length            924,308 um      920,930 um
Setup WNS at SS (global route)      +30.0 ps        +31.1 ps
Hold buffers at global route        215             99
Global route time                   n/a             19 min 58 s
==================================  ==============  ==============

Skew and insertion are the own script's (``make check-skew`` on
``4_cts.odb``, placement estimates, macro clock pins included).

Clock slew read ahead of routing
--------------------------------

Before the route ended, the clock pins' slew at TT was read on both runs'
global-route databases with the flow's fitted wire figures
(``flow/parasitics.tcl``, ``estimate_parasitics -placement``; an own
query, not committed, reading ``slew_max`` of every clock input pin). Leaf
nets with clock pins over 58 ps:

==================================================  =========  =========  ==================
Leaf net (driver)                                   r13 est.   r14 est.   r12 extracted
==================================================  =========  =========  ==================
check pipe 1, stage 0 (two leaves, BUFx24)          130.5      split      over 60 ps
drain read clock (BUFx24)                           100.4      split      over 60 ps
check pipe 0, stage 0 (two leaves, BUFx24)          93.9       split      not over
lookup pipe 1, stage 1 (two leaves)                 84.4       split      over 60 ps (one)
drain result clock (BUFx24, 77 um from 7 sinks)     95.8       95.8       not over
lookup pipe 0, stage 1 (BUFx24)                     84.7       84.7       not over
check pipe 1, stage 1 (BUFx24)                      74.3       74.3       not over
check pipe 0, stage 2 (BUFx24, 68 um from sinks)    73.8       74.1       not over
write pipe 0, data slot 0 (BUFx12f)                 61.6       61.6       not over
lookup drain clock (BUFx8, 57 um from sinks)        59.3       59.5       over 60 ps
==================================================  =========  =========  ==================

The placement estimate reads high on some leaves whose driver stands far
from a tight group of sinks (the drain result clock: 95.8 ps estimated, under
60 ps after extraction in r12), and low on others (the entry address clocks
that failed in r12 read under 58 ps), so it ranks leaves rather than
predicts their extracted slew. Every leaf that failed in r12 except the
lookup drain clock is split in r14. The lookup drain clock keeps its seven
sinks within 1.2 x 3.0 um and its BUFx8 driver 57 um away: the split looks
only at the span of the sinks, and r12's record had counted its span with
the driver (56 x 3 um).

Detailed route
--------------

Router passes at twelve threads (ORFS log ``5_2_route``, ``DRT-0199`` and
``DRT-0267``):

=====  ==========  ===============  ===============
Pass   Markers     r14 time         r12 time
=====  ==========  ===============  ===============
1      21,297      53 min 34 s      44 min 25 s
2      3,070       66 min 59 s      66 min 35 s
3      1,998       45 min 2 s       40 min 20 s
4      25          24 min 57 s      20 min 39 s
5, 6   9, 9        2 min 38 s       13 min 39 s
7      0           13 min 33 s      3 min 22 s
=====  ==========  ===============  ===============

The stage took 3 h 29 min 29 s (peak 30.9 GB): 765,024 um of wire and
888,265 vias, 0 markers. ``make finish`` took 4 h 9 min 18 s from the tree
step to the GDS. The routing-time target (about 90 minutes) stays missed.

Sign-off
--------

``signoff run signoff/stb.toml -j 8 --record`` on r14's GDS and database
(29 min 5 s, run beside ``make eco-top``): **SIGNOFF OPEN**, 26 checks
passed, clock slew open (pending row), not applicable: lock (the clone's
folder has no locked limits beside it; ``signoff run --only lock`` passes in
the project's own checkout), frozen, antenna, rebuilt, levels, faults,
record.

==================================  ==========================  ==========================
Figure                              r12                         r14
==================================  ==========================  ==========================
Setup at SS / TT / FF               +8.5 / +286.3 / +374.6 ps   +21.1 / +302.3 / +375.1 ps
Hold at SS / TT / FF                +17.1 / +12.8 / +2.2 ps     +16.7 / +9.0 / +1.7 ps
Scan shift setup / hold             +1,012.8 / +2.2 ps          +1,013.0 / +1.7 ps
Port skew at SS                     22.1 ps of 58.8             25.8 ps of 58.8
Clock slew at TT                    98.7 ps, 27 pins            67.3 ps, 7 pins
Worst data slew / load              281 ps (SS) / 17.4 fF (FF)  303 ps (SS) / 19.5 fF (FF)
IR drop VDD / VSS                   0.77% / 0.70%               0.77% / 0.71%
DRC, routing, lvs                   pass                        pass
Power, workload at TT               49.37 mW                    49.57 mW (clock 5.62)
Placed cells                        72,097                      72,273
==================================  ==========================  ==========================

The seven clock pins over 60 ps at TT are the seven sinks of the lookup
drain clock's leaf (``clknet_3_3__leaf_u_lookup_pipe.drain_clk``, worst
``u_lookup_pipe.drain_fwd_data[12]``), the far-driven leaf above. Every leaf
that the tree step split is under the limit.

Own scripts on sign-off's parasitics (``make check-own SPEF=...``):

==================================  ==========================  ==========================
Script                              r12                         r14
==================================  ==========================  ==========================
SLVT share                          3.3%                        3.3% (2,399 of 72,273)
Clock skew SS / TT / FF             52.6 / 45.4 / 44.2 ps       **95.0 / 84.5 / 80.3 ps**
Insertion SS / TT / FF              303.2 / 235.8 / 200.9 ps    346.6 / 275.6 / 237.7 ps
Idle power (share of full load)     12.1% (3.38 of 27.95 mW)    12.0% (3.411 of 28.310 mW)
Scan shift, reset, outline          pass                        pass (9 chains; 416 cycles; 48.6% at 1.400)
==================================  ==========================  ==========================

Clock skew fails at every corner (limit 80 ps). The arrivals at SS on
sign-off's extraction (an own query with the clock-skew script's session,
not committed) show why: the latest sinks are the lookup drain clock's
seven (346.6 ps, behind its slow leaf), and next the parts of split leaves
(``clksplit_21_net`` 338.5 ps, ``clksplit_20_net`` 337.6, ``clksplit_81_net``
335.9, ``clksplit_82_net`` 334.6), while the earliest sink is a check-pipe
port register (251.6 ps). A split gives the parent net one branch to each
part, and on gated branches those parents now run up to 75 um; the tree
builder balanced the tree before the split, so nothing evens out the added
delay. On placement estimates the split had cost 14 ps of skew (61.0 to 74.6
ps); after extraction it costs 42 ps (r12's 52.6 to 95.0). Even without the
drain clock leaf the spread is 86.9 ps.

So the tree-step split as committed trades the clock slew miss for a clock
skew miss: r14 misses two limits where r12 missed one.

Far-driven leaves at the tree step (trial T4)
---------------------------------------------

``clock_split_wide_leaves`` takes a fourth argument, FAR: a leaf whose
buffer stands more than FAR um (x + y) from the middle of its sinks' box is
taken too, and the split (one part) moves its buffer to that middle. With
``clock_split_wide_leaves 50 35 BUFx8_ASAP7_75t_SL 30``, run as a trial on
r14's placement (tree step and global route at three threads, in a folder
of its own; not in the flow):

==================================  ==============  ==============
Figure                              r14             T4
==================================  ==============  ==============
Leaves taken: span / far driver     42 / 0          42 / 9
Copies added                        98              99
Leaves over 58 ps (TT estimate)     6 (95.8 ps)     0 (54.2 ps)
Skew / insertion SS (placement)     74.6 / 336.6    74.6 / 336.6
Hold buffers after the tree         775             755
Global route overflow               0               0
Setup WNS at SS (global route)      +31.1 ps        **-4.1 ps**
Hold buffers at global route        99              249
==================================  ==============  ==============

T4 removes every estimated slew over 58 ps, but its global route misses
setup by 4.1 ps on one endpoint, a macro's write data
(``gen_bank[2].u_bank.u_page.u_macro/wdata_in[24]``), behind a 190 ps HB4
hold cell that the repair put there; and its skew after extraction would
carry the same late split parts as r14. The option stays off in the flow.

Closure ECO on r14
------------------

``make eco`` (``ECO_MOVES=clock``, four threads) on r14's routed database,
driven by the base sign-off's extraction (``build/signoff/stb/parasitics``),
chose the leaves whose register or macro clock pins are over 55 ps at SS:
only the lookup drain clock's leaf, at 74.5 ps. Its sinks span too little to
cut, so the split made one part and moved the leaf's BUFx8 to the middle of
its sinks (0.2 um of legalization); no cell was added. The leaf net and its
parent were routed again in one group (127 s, 0 markers) and spliced into
the database; with the flow's report and GDS steps the stage took 15 min 15 s.

``signoff run signoff/stb.toml -D variant=eco -j 8 --record`` on the result,
with the ``stb`` clock slew row taken out of the pending list for this run
(28 min 45 s): **SIGNOFF PASS**, 27 checks passed, not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record. ``runs/signoff.csv`` holds
this run's figures.

==================================  ==========================  ==========================
Figure                              r14 base                    r14, variant eco
==================================  ==========================  ==========================
Verdict                             SIGNOFF OPEN (clock slew)   SIGNOFF PASS
Clock slew at TT                    67.3 ps, 7 pins over        48.1 ps, 0 pins over
Setup at SS / TT / FF               +21.1 / +302.3 / +375.1 ps  +21.1 / +302.5 / +375.6 ps
Hold at SS / TT / FF                +16.7 / +9.0 / +1.7 ps      +17.8 / +9.0 / +2.0 ps
Port skew at SS                     25.8 ps of 58.8             25.8 ps of 58.8
Wire length, vias                   765,024 um, 888,265         764,852 um, 888,240
Own clock skew SS / TT / FF         95.0 / 84.5 / 80.3 ps       **84.3** / 78.2 / 76.4 ps
Own insertion SS                    346.6 ps                    335.9 ps
Idle power, scan, reset, outline     pass, 12.0%                 pass, 12.0% (3.411 mW)
==================================  ==========================  ==========================

Moving the buffer also took the drain clock leaf's sinks from the latest
(346.6 ps) into the pack and pulled the split parts on the same branch
earlier. The latest sink at SS is now the drain's read index (335.9 ps,
on a part of the split drain read clock) against the same earliest sink
(251.6 ps); 8 of 8,698 sinks arrive after 320 ps and 171 before 260 ps. Skew
at SS stays 4.3 ps over the limit, so the ECO's result is not signed off
either: sign-off passes, an own script does not.

Decision
--------

* The tree-step split stays in the flow: it takes the long leaves under
  the slew limit (r14), and the closure ECO took the one leaf it misses to
  48.1 ps on the routed database. Its cost is skew: the split parts need
  balancing, by splitting before the tree builder balances the tree, or by
  an ECO move that trims the few late parts after extraction.
* The far-driver option of the tree-step split (T4) stays off until its
  global-route setup miss is understood.
* The drain link revision on r14 stopped with router markers on one net
  after its last routing group (``make eco-top``: 115 cells moved, 242 nets
  in three groups and two groups of nets in their way); on r12 the same
  script routed to 0 markers. It was not signed off on r14.
* r12 stays the layout of release 1.0.
