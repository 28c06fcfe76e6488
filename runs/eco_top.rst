eco_top: drain link on the south edge, as an ECO on the routed base
===================================================================

The revision was first made on run r10 (below, from Steps to What failed
or was not run) and then on run r12 by ``make signoff``'s steps (last
section, Run r12).

The revision for the L1 data cache's revised floorplan is made by
``make eco-top`` (``flow/eco_top.tcl``) on the routed database of run r10,
as the flow variant ``eco_top``. It moves the 130 drain-link pins from the
east edge to the east half of the south edge, gives a copy of the
constraints the revised budgets (``dr_`` outputs 590 ps, ``lpa0_`` and
``lpa1_`` inputs 640 ps, from ``eco/constraints.patch``), and routes only
the touched nets again, by the method of record eco_mechanics. Sign-off is
``signoff/stb_eco.toml``. Everything ran at four threads.

Steps
-----

#. The drain ports are found by name and placed from 2 um to 40 um west of
   the south-east corner, on M5 and M7, in the order ``dr_ready``,
   ``dr_valid``, then address, data and mask bit by bit, so the pins keep
   the order and pitch (0.292 um) that they had on the east edge.
#. The 120 cells that stood within 10 um of an old pin (117 output buffers
   and the tie cells of ``dr_addr[2:0]``) go to the first row above their
   new pin and are legalized with every other cell locked. Nine output
   buffers further in, and the hold buffer behind ``dr_ready``, stay where
   the drain logic needs them.
#. With every other cell and net marked don't-touch, ``repair_design``
   works on the drain nets alone. It found nothing to repair.
#. The 1,950 cells that drive clock nets are compared with their record,
   and the script stops if one was added, removed, resized or moved.
#. The 130 port nets and the 117 nets behind the moved cells (247 in all)
   are routed again in three groups.

Hold is not repaired in the script. With placement estimates the whole
block read -216 ps of hold on 1,031 endpoints, where sign-off's extracted
parasitics give +3.7 ps, and the first attempt to repair it stopped on
``RSZ-3009`` (no buffer can go on the ``dr_ready`` port net). Sign-off
judges hold instead.

Results
-------

Sign-off (``signoff run signoff/stb_eco.toml --only frozen,placement,
routing,slack,clocks,sdc,constrained,goals -v``), run folder
``/var/cache/stb/build/eco/signoff/eco_top_1``::

    PASS  frozen       4 of 4 items passed, 291 s
            pass logic: 0 changes
            pass clock_tree: 0 changes
            pass ports: 0 changes
            pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=120 nets_rerouted=247
            pass disturbed_cells_pct: 0.17008 (at most 2)

========================================= =============== ================
Figure                                    Base (r10)      eco_top
========================================= =============== ================
Clock tree (``frozen``)                   n/a             identical
Cells added, removed, resized             n/a             0, 0, 0
Cells moved                               n/a             120
Disturbed share (added + moved)           n/a             0.17% (limit 2%)
Nets routed again                         n/a             247
Setup at SS, worst                        -61.6 ps        -61.6 ps
Output setup at SS, worst                 +324.4 ps (1)   +309.8 ps (2)
Setup at TT, worst                        +265.2 ps (3)   +254.4 ps (4)
Hold, worst (FF)                          +3.7 ps         +3.7 ps
Clock slew at TT                          77.2 ps         77.2 ps
Port skew at SS                           27.4 ps         27.4 ps
========================================= =============== ================

(1) ``scan_out[6]``. (2) ``dr_data[58]`` against its 590 ps budget.
(3) ``dr_ready`` to ``u_drain.dr_addr[17]``. (4) ``lpa0_valid`` to the
check pipe's stage-0 clock gate, against its 640 ps budget.

The setup miss at SS is the base's own (record r10, a lookup-pipe path
far from the drain link), and so is the clock slew at TT. The revised
budgets now give the worst output and the worst path at TT, and both keep
more than 250 ps. The sign-off constraints as read carry the revised
budgets on the ports (``effective.sdc`` of the run, in ns)::

    set_input_delay 0.640000 -clock [get_clocks {clk}] -max ... [get_ports {lpa0_valid}]
    set_output_delay 0.590000 -clock [get_clocks {clk}] -max ... [get_ports {dr_addr[3]}]

Routing
-------

The 247 nets went to three routing sessions of about 1,000 um2 each. Every
session read the DEF, held some 70,900 other nets (15,000 to 26,000 of
their shapes fall in the area) and kept 1,200 to 1,900 of the 74,454 cells:

=====  ======  ==========  ====================  ===========  ======  =======
Group  Nets    Area (um2)  Markers by pass       Preparation  Router  Session
=====  ======  ==========  ====================  ===========  ======  =======
1      112     1,273       24, 0                 64 s         83 s    2:27
2      46      949         15, 2, 0              51 s         76 s    2:10
3      89      745         21, 6, 5, 0           54 s         68 s    2:04
=====  ======  ==========  ====================  ===========  ======  =======

The edit session took a minute and a half, the three routing sessions 6 min
47 s, the splice a few seconds, and the flow's final report and GDS 9
minutes.

The first run of the revision left two shorts that sign-off's routing check
found and the router never saw::

    fail shorts: 2 shorts: net10417 to net1406 on M2 at 167.499 9.945 um, net10325 to net1462 on M4 at 166.517 8.796 um

Both ``net10417`` and ``net10325`` are held nets whose pins lie 27 um and
more north of the drain area, but whose wires detour through it. The
routing session had picked the held nets to copy by their pins, so it
dropped these two. It now tests every held net's shapes one by one. Run
again with that change, the router's own checker over the drain area
(x from 143 to 188.6 um, y up to 49 um) finds the same 52 markers on
``eco_top`` as on the clean base r10, all at the checker's tile edges, and
none more. Sign-off's routing check has not yet been run on this second
result.

What failed or was not run
--------------------------

* Sign-off's routing check on the rerouted result (above), and the run
  folder's other checks were made on the first result, whose routing
  differs only in the two shorts' nets.
* equiv, rtl, gatesim, crossings, power, ir, drc and lvs were not run on
  ``eco_top``. The [frozen] logic check found no change of the netlist but
  the moves.
* The goals on the bench's throughput report no figure under ``--only``,
  as the bench was not run.
* The idle power ratio (``make check-power`` on the ``eco_top`` database)
  was not run. The revision changes no logic, clock gate or clock wire, so
  the base's 12.3% is expected to hold.
* ``make views`` was not run on either database.

Run r12
-------

``make eco-top`` ran on r12's routed database at its four threads, beside
the eight-thread sign-off of the base, in 31 minutes (the final report and
GDS included); ``signoff run signoff/stb_eco.toml -j 8 --record`` followed
in 36 minutes. Its verdict is SIGNOFF OPEN, with 28 checks passed, among
them frozen, equiv, rtl, gatesim, crossings, power, ir, drc, lvs and
routing, and one item open, the base's clock slew at TT.

The script moved the 130 drain pins and 115 port cells and routed 242 nets
in three groups; two groups left markers on 11 and 2 nets, which the
second-chance group (13 nets, 127 um2) routed clean in 23 s:

=====  ======  ==========  ===========  ======  =============================
Group  Nets    Area (um2)  Preparation  Router  Nets left with markers
=====  ======  ==========  ===========  ======  =============================
1      93      1,910       97 s         353 s   11
2      38      1,913       94 s         263 s   0
3      111     953         80 s         131 s   2
4      13      127         51 s         23 s    0
=====  ======  ==========  ===========  ======  =============================

================================  ==================  ==================
Figure                            Base (r12)          eco_top (r12)
================================  ==================  ==================
Clock tree (``frozen``)           n/a                 identical
Logic, ports, outline (frozen)    n/a                 0 changes
Cells added, removed, resized     n/a                 0, 0, 0
Cells moved                       n/a                 115
Disturbed share (added + moved)   n/a                 0.160% (limit 2%)
Nets routed again                 n/a                 248 (sign-off's count)
Setup at SS, worst                +8.5 ps             +8.5 ps
Output setup at SS, worst         +311.6 ps (1)       +301.0 ps (2)
Setup at TT, worst                +286.3 ps           +236.5 ps (3)
Hold, worst (FF)                  +2.2 ps             +2.2 ps
Clock slew at TT                  98.7 ps, 27 pins    98.7 ps, 27 pins
Port skew at SS                   22.1 ps             22.2 ps
Power, workload at TT             49.37 mW            49.40 mW
IR drop VDD                       0.77%               0.77%
Routing, drc, lvs                 pass                pass
Idle power, standard cells        3.381 mW (12.1%)    3.381 mW (12.0%)
================================  ==================  ==================

(1) ``scan_out[2]``. (2) ``dr_valid`` against its 590 ps budget. (3)
``lpa0_valid`` to the check pipe's stage-0 clock gate, against its 640 ps
budget.

The revised budgets bind on the ports named: the worst output is now
``dr_valid`` and the worst path at TT starts at ``lpa0_valid``, and both
keep more than 230 ps. The one open item is the base's, on clock nets that
the revision does not touch.


Run r14
-------

On r14's routed base the script moved the same 115 port cells and routed
242 nets in three groups, then two more groups of the nets with markers and
the held nets in their way; it stopped after the fifth with one marker
left ("eco: markers left after the last group"), a short on M2 at
(173.7, 2.74) um between ``dr_addr[17]`` and the held net
``u_drain.result_data\[4\]``. The marker report names that net with its
backslashes; the routing session read the report's source list as a Tcl
list, which drops them, did not find the net under the shortened name, and
left it out of the next group, so that ``dr_addr[17]`` alone was routed
again, twice, against the same held wire. ``eco/route_nets.tcl`` now takes
the names by pattern, and an unknown name stops the session. The revision
was not signed off on r14.

Run r15
-------

``make eco-top`` ran on run r15's closure ECO result (the variant ``eco``,
which ``make signoff`` now hands to it) at its four threads, from 01:22 to
01:50 (28 minutes, the final report and GDS included), and
``signoff run signoff/stb_eco.toml -j 8 --record`` followed in 35 minutes:
**SIGNOFF PASS**, 28 checks passed, among them frozen, equiv, rtl, gatesim,
crossings, power, ir, drc, lvs and routing. ``signoff run
signoff/stb_eco.toml --release`` (its own run folder, beside the first)
also gave SIGNOFF PASS, 29 checks passed.

The script moved the 130 drain pins and 115 port cells and routed 242 nets
in three groups; the nets with markers and the held nets in their way,
named now with their escaped names, went to a fourth group, which routed
to 0 markers:

=====  ======  ==========  ===========  ======  =============================
Group  Nets    Tiles       Preparation  Router  Nets left with markers
=====  ======  ==========  ===========  ======  =============================
1      88      1,925       68 s         272 s   8
2      44      1,860       68 s         243 s   6
3      110     1,185       51 s         171 s   4
4      18      406         77 s         118 s   0
=====  ======  ==========  ===========  ======  =============================

================================  ==================  ==================
Figure                            Block (r15, eco)    eco_top (r15)
================================  ==================  ==================
Verdict                           SIGNOFF PASS (27)   SIGNOFF PASS (28)
Clock tree (``frozen``)           n/a                 identical
Logic, ports, outline (frozen)    n/a                 0 changes
Cells added, removed, resized     n/a                 0, 0, 0
Cells moved                       n/a                 115
Disturbed share (added + moved)   n/a                 0.159% (limit 2%)
Nets routed again                 n/a                 251 (sign-off's count)
Setup at SS, worst                +21.1 ps            +21.1 ps
Output setup at SS, worst         +310.3 ps (1)       +310.6 ps (1)
Setup at TT, worst                +302.6 ps           +231.4 ps (2)
Hold, worst (FF)                  +2.1 ps             +1.5 ps (3)
Clock slew at TT                  48.1 ps             48.1 ps
Port skew at SS                   25.8 ps             25.8 ps
Power, workload at TT             49.55 mW            49.59 mW
IR drop VDD                       0.77%               0.77%
Wire length                       764,869 um          768,740 um
Routing, drc, lvs                 pass                pass
Idle power, standard cells        3.411 mW (12.1%)    3.411 mW (12.0%)
================================  ==================  ==================

(1) ``scan_out[5]``, so every ``dr_`` output keeps more than 310 ps against
its 590 ps budget. (2) ``lpa1_valid`` to the enable of check pipe 1's stage-0 clock gate
(``u_check_pipe.gen_pipe[1].u_stage0_gate``), against its 640 ps budget. (3) ``ld1_vaddr[15]`` into the lookup pipe, as on the block.

The revised budgets bind on the ports named; the sign-off run's
``timing/func/SS/effective.sdc`` (in ns) carries::

    set_input_delay 0.640000 -clock [get_clocks {clk}] -max ... [get_ports {lpa0_valid}]
    set_output_delay 0.590000 -clock [get_clocks {clk}] -max ... [get_ports {dr_valid}]
    set_input_delay 0.530000 -clock [get_clocks {clk}] -max ... [get_ports {ld0_valid}]

Hold at FF reads 0.6 ps less on the revision than on the block, on the
same input path, which the revision's moves do not touch; the cause of the
difference was not analysed. It stays positive.

Run r19 (release 1.1)
---------------------

``make eco-top`` ran on run r19's block, which carries the hold class's 34
delay cells, none of them in the drain link. It repeated r15 and r16: 130
drain ports moved, 115 port cells moved, 242 nets routed again in three
groups and the nets with markers after them, 0 markers. ``signoff run
signoff/stb_eco.toml``: SIGNOFF PASS, 29 passed, clock tree frozen and
identical, 0.159% of cells disturbed, setup +21.2 ps at SS, hold +11.9 ps
at FF (the goal of at least +6 ps), every output +310.8 ps or more at SS.
Moving the port cells cost no hold, so ``make eco-top`` repairs none
(``runs/r19_release_signoff.rst``).
