r11: wire estimates against extraction
======================================

Global routing of run r10 read WNS +0.58 ps at the slow corner, and sign-off's
extraction of the routed layout read -61.6 ps. The flow's layer resistance
and capacitance were the platform's correlation from other designs. This
record compares them with sign-off's SPEF of r10, net by net, and gives the
figures that the flow uses from run r11 on (``flow/parasitics.tcl``).

How it was measured
-------------------

``scripts/rc_compare.py`` reads the routed DEF of r10 (length of every net by
layer, and its vias), sign-off's SPEF (total capacitance and summed
resistance of each net) and an SPEF that the flow estimates from r10's own
global routes (``estimate_parasitics -global_routing -spef_file``, on
``5_1_grt.odb``). It gives the ratio of estimate to extraction by routed
length, and a least-squares fit of the extracted figures on the routed
lengths by layer, which is what the flow's ``set_layer_rc`` stands for.

Before: the platform's figures
------------------------------

::

    nets             count        um    C ext    C e/x    p10 median    R ext    R e/x
    data 0-10 um     55218     89971    0.175     1.46   1.05   1.85     86.8     1.42
    data 10-30 um     6640    121155    0.181     1.04   0.86   1.00     48.0     1.13
    data 30-60 um     3948    170314    0.189     0.96   0.82   0.94     39.6     1.05
    data >60 um       3348    318650    0.191     0.92   0.81   0.91     32.5     1.01
    clock leaves      1085     23936    0.182     1.08   0.94   1.15     48.3     1.24
    clock, other       867     16811    0.162     1.19   1.01   1.43     36.1     1.21

The short nets were estimated 46% over their extracted capacitance, and the
long ones, which carry the critical paths, 8% under it on the median and 19%
under at the tenth percentile. The fit by layer gives much less capacitance
on M2 and M3 and more on M4 to M7 than the platform's figures:

====== ============== ============== ============== ==============
Layer  C, platform    C, extracted   R, platform    R, extracted
       (fF/um)        (fF/um)        (ohm/um)       (ohm/um)
====== ============== ============== ============== ==============
M2     0.185          0.121          46.2           30.9
M3     0.154          0.137          36.3           32.3
M4     0.189          0.191          20.3           17.6
M5     0.172          0.177          19.3           17.5
M6     0.176          0.199          11.9           11.0
M7     0.147          0.161          12.5           10.7
====== ============== ============== ============== ==============

A via added 0.024 fF and 16.9 ohm. Clock wires extracted at 43 ohm/um and
0.174 fF/um, because 77% of their length is on M2 to M4; the flow had
estimated them at 19 ohm/um (M5) before the tree was routed.

On the worst path of r10 (``gen_entry[46].mask[6]`` to the lookup pipe's
``s1_high[1]``), five long nets came out 13 to 26% over their estimate. The
flop's ``QN`` drove 19.4 fF of wire for 16.1 estimated, and the AND4x1 after
it 26.6 fF for 21.1, so their slews rose to 300 and 350 ps and the path lost
about 55 ps against the estimate.

After: fitted figures raised by 11%
-----------------------------------

The fit alone brought the long nets only to 0.95 of extraction, because
global routing estimates them shorter than they are routed, on other layers
and without vias. Raised by 11%, the estimate on r10's global routes meets
the extraction within 1% for the nets over 30 um:

::

    nets             count        um    C ext    C e/x    p10 median    R ext    R e/x
    data 0-10 um     55218     89971    0.175     1.20   0.85   1.47     86.8     1.29
    data 10-30 um     6640    121155    0.181     0.99   0.79   0.96     48.0     1.04
    data 30-60 um     3948    170314    0.189     0.99   0.82   0.96     39.6     0.98
    data >60 um       3348    318650    0.191     1.00   0.85   0.98     32.5     0.96
    clock leaves      1085     23936    0.182     1.02   0.87   1.01     48.3     1.14
    clock, other       867     16811    0.162     1.27   1.02   1.48     36.1     1.15

With these figures, the same global routes of r10 read WNS -42.7 ps instead
of +0.58 ps, against -61.6 ps extracted. The remaining spread, about 15% of
the capacitance at the tenth percentile of the long nets, sets the repair
margins of run r11: 30 ps of setup, 25% of slew and 20% of capacitance.

Before global routing, wires are estimated from their Steiner length with
one figure for clocks and one for data. The same comparison on the placement
estimate of r10's nets (the clock at the M5 figure, data at the platform's
figure) gave these ratios, and the figures that follow from them:

============== ============ ============ =============================
Nets           R est/ext    C est/ext    Figure from run r11
============== ============ ============ =============================
Clock leaves   0.75         0.91         25 ohm/um, 0.180 fF/um
Other clock    0.89         1.02         (same)
Data 10-30 um  0.74         0.92         43 ohm/um, 0.197 fF/um
Data 30-60 um  0.83         0.86         (same)
Data >60 um    0.87         0.75         (same)
============== ============ ============ =============================

A first attempt in run r11 set the clock at the extracted average of the
routed clock wires (45 ohm/um). The trim step of the tree then read the
latest sink at 389 ps instead of 337 and began to pad 236 clock gates, so it
was stopped after the tree and the figure recalibrated on the placement
estimate as above.

What was not checked
--------------------

The comparison uses one SPEF, since sign-off extracts the same parasitics for
every corner. It compares totals per net, not the distribution along a net,
so the resistance figures are a sum over each net's segments. The agreement
on a new layout is judged in run r11's own record, once it is routed and
extracted.
