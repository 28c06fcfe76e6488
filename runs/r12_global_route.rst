r12: milder layer adjustments on r11's placement, routed and signed off
=======================================================================

Run r12 took the placement and clock tree of run r11 (the flow of commit
``fa0c41e`` up to the tree) through global route with the layer adjustments
of commit ``c3010b9`` (0.55, 0.4, 0.3 and 0.2 on M2, M3, M4 and M5 to M7),
at eight threads, and then into detailed routing at twelve.

Global route
------------

Overflow was 12 gcells after the fifth round of repair and 0 after the
tenth (r11: 378 and 105). The wire length was 924,308 um (r10: 891,751; r11:
973,102), and the stage ended with both repairs inside their margins:

==================================  ==============  ==============  ==============
Global route                        r10             r11             r12
==================================  ==============  ==============  ==============
Layer adjustment M2/M3/M4/M5-M7     .5/.35/.25      .65/.5/.35/.2   .55/.4/.3/.2
Rounds of overflow repair           0               30              10
Setup WNS at SS (estimate)          +0.58 ps        -283.2 ps       +30.0 ps
Hold WNS (estimate)                 met, 15 ps      -23.3 ps        +15.0 ps
                                    margin
Repair buffers / resized            n/a             534 / 174       229 / 100
Hold buffers                        224             2               215
Design area                         47.8%           49.1%           48.5%
==================================  ==============  ==============  ==============

Usage of the reduced capacity: M2 66.2%, M3 53.0%, M4 57.8%, M5 30.2%, M6
43.0%, M7 7.8%. The estimates of r12 use the wire figures fitted on r10's
extraction (``runs/r11_estimates.rst``), so its +30.0 ps is read on the
figures that put r10's global routes at -42.7 ps against -61.6 ps extracted.

Detailed route
--------------

The first pass of the router left 21,457 markers in 39 min 53 s at twelve
threads (r10: 26,664 in 34 min 37 s at fourteen). M2 still holds most of
them:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    367      0    288      0     74      0     58      0
    EOL                  0    830      0    137      0    180      0     33      0     16      0      6
    Metal Spacing       93    397      0   1200      0    740      0    170      0    234      0     13
    Recheck             10   3358      0   2210      0    941      0    357      0     67      0     15
    Short                0   1179     34    284     13    600     41    226     12    208     13     28
    eolKeepOut           0   5451      0    479      0    836      0    150      0     71      0     38

The padding and the milder layer figures removed 20% of the first-pass
markers, mostly end-of-line keep-out and shorts on M2 (6,354 and 1,677 in
r10, 5,451 and 1,179 here). That is far from the reduction needed for a
detailed route of about 90 minutes.

Twenty minutes into the second pass, with the router at 27 GB, the kernel's
out-of-memory killer stopped it: a CI run had been started beside it on the
same 47 GB machine. A second start of the same route, from the same global
route at the same twelve threads, repeated the first pass exactly (21,457
markers, 45 min 30 s beside a four-thread ECO run); it was stopped by hand
halfway through the second pass (15,853 markers there) to give the cores to
that ECO run. A detailed route of this block must run alone on the machine.

Detailed route, third start
---------------------------

The route was started a third time from the same global route at twelve
threads, with nothing else of weight on the machine (a three-thread ECO
trial shared it for the first 40 minutes). The first pass repeated the
21,457 markers once more, and the route ended with none:

=========  ==========  ============  =============
Pass       Markers     Time          Peak memory
=========  ==========  ============  =============
1          21,457      44 min 25 s   25.8 GB
2          2,830       66 min 35 s   29.4 GB
3          1,992       40 min 20 s   29.4 GB
4          48          20 min 39 s
5 to 6     12, 12      13 min 39 s
7          0           3 min 22 s
=========  ==========  ============  =============

The stage took 3 h 11 min 43 s (ORFS log ``5_2_route``: 11,503 s, peak
29.4 GB) against r10's 3 h 20 min at fourteen threads: 764,302 um of wire
and 891,911 vias. The second pass took longest although it began with a
tenth of the first pass's markers, so the marker count of the first pass
did not set the time: the 20% fewer markers bought about 5%. The routing
time target (about 90 minutes) is missed in this run too.

Sign-off
--------

``make finish`` then wrote the GDS (fill, final report and merge, 10 min),
and ``signoff run signoff/stb.toml -j 8 --record`` ran on it in 32 minutes
(``runs/signoff.csv``). Its verdict was SIGNOFF FAIL, but every failure
except one was a pending row of r10 with nothing left under it:

==================================  ==========================  ==========================
Check                               r10                         r12
==================================  ==========================  ==========================
Setup at SS, func                   -61.6 ps, 58 endpoints      +8.5 ps
Hold, worst corner (FF)             +3.7 ps                     +2.2 ps
Data slew, SS / TT / FF             246 / 46 / 63 pins over     0 (worst 281 ps of 320)
Capacitance at FF                   1 pin over                  0 (worst 17.4 fF of 23.0)
Clock slew at TT                    77.2 ps, 37 pins            98.7 ps, 27 pins
Port skew at SS                     27.4 ps of 58.8             22.1 ps of 58.8
IR drop VDD / VSS                   9.02% / 10.59%              0.77% / 0.70%
DRC rule M6.W.2                     79 markers                  0
Routing, lvs, equiv, gatesim        pass                        pass
Power, workload at TT               n/a                         49.37 mW
==================================  ==========================  ==========================

The own scripts (``make check-own`` on sign-off's parasitics) all passed:
SLVT share 3.3% (2,349 of 72,097 cells), clock skew 52.6, 45.4 and 44.2 ps
at SS, TT and FF (r10: 86.2 ps at SS), insertion 303.2 ps at SS, idle
power 12.1% of full load (3.38 of 27.95 mW), nine chains shifting, 416
cycles with every control output known after reset, and utilization 48.5%
at a die aspect of 1.400.

With those seven rows removed (and the own clock-skew row, whose script now
passes), a second full run on the same layout (``--out`` of its own, 37
minutes beside the drain link revision's run) gave SIGNOFF OPEN: 27 checks
passed and clock slew open, with the same figures.

The wire figures fitted on r10's extraction closed setup, slew and
capacitance: global route read +30.0 ps, the flow's own final report +8.5
ps, and sign-off +8.5 ps. The macro straps and their stacks to M8 took the
worst drop from 9-11% to under 0.8%, and the five-row stacks left no
marker of M6.W.2.

The one miss is clock slew at TT. All 27 pins sit on eight leaf nets of
gated branches (the own query ``get_property slew_max`` on sign-off's TT
parasitics, run on the routed database):

================================================  ============  ======  ==============
Leaf net                                          Driver        Sinks   Sinks' span um
================================================  ============  ======  ==============
clknet_3_3__leaf_u_lookup_pipe.drain_clk          BUFx8 (SL)    7       56 x 3
clknet_4_13_0_u_lookup_pipe.gen_pipe[1].stage1    BUFx24 (SL)   14      67 x 8
clknet_2_2__leaf_...gen_entry[31].address_clk     BUFx8 (SL)    6       66 x 9
clknet_3_5__leaf_u_check_pipe.gen_pipe[1].stage0  BUFx24 (SL)   9       61 x 34
clknet_3_3__leaf_u_check_pipe.gen_pipe[1].stage0  BUFx24 (SL)   18      107 x 28
clknet_2_2__leaf_...gen_entry[38].address_clk     BUFx8 (SL)    6       63 x 4
clknet_3_0_0_u_drain.read_clock                   BUFx24 (SL)   7       94 x 19
clknet_2_3__leaf_...gen_entry[48].address_clk     BUFx8 (SL)    5       69 x 7
================================================  ============  ======  ==============

The sinks of one entry's address clock are spread along the array where
their match logic pulls them, and the tree builder gives such a small gated
branch long leaves. Four of the drivers are already the largest buffer, so
upsizing, which is all that ``flow/clock_slew.tcl`` does, cannot reach 60
ps; its placement estimate also read these nets under its 70 ps threshold
at SS. The leaves need splitting by span: a cluster diameter for the tree
builder, or a split of leaves over a span in ``flow/clock_slew.tcl``, or
the same as an ECO on the routed database.

A cluster diameter does not reach them. The tree step was run again on
r12's placement with ``CTS_CLUSTER_DIAMETER = 20`` (six threads, a trial
outside the pinned flow): the tree had 1,079 leaf nets against 1,237, but
the same 42 whose sinks span more than 60 um (dx + dy), led by the same
nets (the check pipe's stage-0 leaf at 107.5 x 28.1 um, the drain read
clock at 94.3 x 18.6 um). Counted on r12's tree, 88 leaf nets span more
than 40 um. The small gated branches keep their long leaves whatever the
clustering of the main tree, so the split by span after the tree is the
fix to make.

The RSZ-0032 line of the repair logs understates the hold buffers that
remain in the database (781 reported at the tree, 1,458 ``hold*`` cells in
``4_1_cts.odb``; 1,640 after global route). OpenROAD's
``RepairHold::repairEndHold`` sets the counter to zero whenever it backs
out a buffer that cost setup, so the line counts only the buffers after the
last such back-out. The database count is the right one; this also explains
r10's 273 against 1,779.

Next
----

The second and third passes took most of the routing time in r10 and r12
alike, and the first pass's marker count proved a poor guide to it. The
next attempt at the routing time has to cut the work of those passes
(wire length and the M2 to M4 demand of the dense units), not only the
first pass's markers, and is to be judged on the second pass's time.
