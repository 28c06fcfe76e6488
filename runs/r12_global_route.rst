r12: milder layer adjustments on r11's placement; detailed route lost to memory
===============================================================================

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
that ECO run. Nothing of r12 was routed, extracted or signed off. A detailed
route of this block must run alone on the machine.

Next
----

The second and third passes took most of r10's routing time. The markers
that outlast the first pass sit where the end-of-line rules of M2 meet the
pin access of neighbouring cells. Two padding sites, or padding only in the
densest units (entry array and match trees), are the next candidates, to be
judged on the first pass's marker count.
