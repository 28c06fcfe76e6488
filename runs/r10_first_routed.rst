r10: first routed layout, GDS and full sign-off run
====================================================

The RTL of commit ``8653560`` was taken from synthesis to the GDS with the flow
of commit ``1d0e9c3`` (unchanged since, apart from the own scripts' parasitics
and the ECO stage, which do not touch these stages): synthesis to global route
at ``NUM_CORES = 8``, detailed routing and the finishing stages at
``NUM_CORES = 14``. Synthesis, placement and the clock tree repeated run r09
exactly (66,437 cells, 273 hold buffers after the tree, 224 after global
route, WNS +0.58 ps after global route, the same congestion table). Then
``make signoff`` ran on it: the ``signoff run`` in both modes at SS, TT and
FF, and the own scripts on sign-off's extracted parasitics.

Stage times (wall clock): synthesis, floorplan and placement 30 minutes,
clock tree and its repair included in that; global route 22 minutes;
detailed route 3 hours 20 minutes; fill, final report and GDS 9 minutes;
``signoff run`` 31 minutes.

Detailed route
--------------

The router converged in eight passes. The passes with thousands of markers
take most of the time; the third pass removed almost all of them.

=====  ======================  =========  ==============
Pass   Kind                    Markers    Wall time
=====  ======================  =========  ==============
0      optimization            26,664     34 min 37 s
1      optimization            4,840      57 min 38 s
2      optimization            3,978      47 min 15 s
3      optimization            95         27 min 25 s
4      guides tiles            11         6 min 59 s
5      guides tiles            8          48 s
6      guides tiles            8          37 s
7      stubborn tiles          0          18 min 40 s
=====  ======================  =========  ==============

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 740837 um.
    Total number of vias = 916627.

Global route, before it (the flow's log)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              402659        236842           58.82%             0 /  0 /  0
    M3              687012        325001           47.31%             0 /  0 /  0
    M4              634034        328998           51.89%             0 /  0 /  0
    M5              624488        188973           30.26%             0 /  0 /  0
    M6              432219        168089           38.89%             0 /  0 /  0
    M7              466625         37521            8.04%             0 /  0 /  0
    Total          3247037       1285424           39.59%             0 /  0 /  0

Routed wire by layer (sign-off's figures): M2 124.3 mm, M3 196.9, M4 196.7,
M5 104.2, M6 97.2, M7 21.6; 740.8 mm in all, with 916,627 vias. The first
pass's 26,664 markers are the same as r09's, since the inputs are the same.

The layout is committed as two pictures drawn from the GDS by
``make routed-picture`` (``scripts/routed_picture.py``): the whole block and
a 12 x 8.4 um detail at its centre, routing layers only (M2 blue, M3 red,
M4 green, M5 orange, M6 cyan, M7 magenta).

Sign-off run
------------

``signoff run signoff/stb.toml -j 8`` on ``6_final.odb`` and
``6_final.gds`` ended ``SIGNOFF FAIL``: 23 checks passed, six failed (ir,
drc, slack, clocks, electrical, record), five were not applicable (frozen,
antenna, rebuilt, levels, faults). Passed: lock, design, bench, coverage
(lines 100%, branches 99.1%), mutants (30 of 30, 20 of 20), gatesim (11
runs on the synthesis netlist and 11 on the final netlist), equiv, rtl,
structure, crossings, macros, placement, size, grid, routing (no marker,
open or short), lvs, parasitics, corners, sdc, constrained, exceptions,
power and goals.

Timing, with parasitics extracted from the routed layout and 5% OCV:

========== ============ ============ ============ ============
Mode       Setup SS     Setup TT     Setup FF     Hold (worst)
========== ============ ============ ============ ============
func       -61.6 ps     +265.2 ps    +356.8 ps    +3.7 ps (FF)
shift      +1,015.7 ps  +1,065.3 ps  +1,091.9 ps  +3.7 ps (FF)
========== ============ ============ ============ ============

Setup at SS misses on 58 of 19,152 endpoints, by 1.031 ns in all. The
worst path runs from an entry's mask flop through the lookup pipe's match
tree (sign-off's report and the flow's final report agree to the
picosecond)::

    u_entry_array.gen_entry[46].mask[6]$_DFF_P_/QN  (SDFHx1, 23.7 fF, 300 ps slew)  492.4
    place12823/Y  (BUFx2)                                                           572.2
    _116950_/Y  (AND4x1, 27.1 fF, 350 ps slew)                                      772.2
    ... OR5, OR2, AO21, AND5, AND5, AND3, AND3, AND3, AND4, AND2, AND5
    u_lookup_pipe.gen_pipe[1].s1_high[1]$_DFF_P_/D                                 1435.4
    required 1373.8                                              slack -61.6 ps (VIOLATED)

The routed nets are longer than global route estimated where the router
detoured, and two weak drivers on long nets (an SDFHx1 output and an AND4x1)
give most of the miss. The same nets break the slew limit: 246 pins over
320 ps at SS (46 at TT, 63 at FF), worst 379 ps, and one cell output (``_083071_/Y``) is
0.12 fF over its capacitance limit at FF. The timing ECO stage (``make eco``,
``flow/eco.tcl``) repairs slew and setup on the routed database; its first
run is recorded below.

Clock checks: the clock slew at TT is 77.2 ps against sign-off's 60 ps, on
37 of 9,030 clock pins; the worst is
``u_lookup_pipe.gen_pipe[1].s1_load_id[0]$_DFF_P_/CLK``. The other 36 were
not read. Port skew
passes (27.4 ps of 58.8 at SS). Sign-off's clock latency at SS is 286.7 ps.

Power on the workload at TT: 49.24 mW in all, of which 32.36 mW is the 15
macros as Liberty and the 1.0 mW budget state them (2.2 mW each on average), 5.37 mW the
clock network, 2.11 mW leakage.

IR drop (static, fed over the nine M9 pin shapes of each supply):

=====  =================  ======================================================
Net    Worst              Where
=====  =================  ======================================================
VDD    9.02% (63.2 mV)    gen_bank[1].u_bank.u_forward_hi.u_macro (24.2, 67.5)
VSS    10.59% (74.2 mV)   gen_bank[1].u_bank.u_page.u_macro (128.3, 118.7)
=====  =================  ======================================================

The average drop on VDD is 4.3 mV (0.6%); the worst points are the macros'
supply pins. The likely cause, reasoned from the grid and not yet tested by
a run: each macro's current reaches the mesh only through the macro grid's
M5 straps and the V5 cuts where the core's M6 straps (10.8 um pitch) cross
them, at 11.8 ohm a cut in sign-off's resistances. The macro grid needs its
own path up to M8, or denser M6 straps over the macros; both change the
floorplan's power grid and so need a new run from the floorplan.

DRC: the deck ran on 54 of the die's 266 windows and found 79 markers of
M6.W.2 (maximum vertical width of M6, 640 nm), at x = 120.18, 125.58, ...,
5.4 um apart: the M5 strap pitch. Every marker is 1.574 um tall and 54 nm wide, at
the M5 straps' x (VDD and VSS 0.192 um apart) and within the y of an M8
strap: the M6 landing pads of the stacked vias from the M5 straps up to the
1.6 um M8 straps take the M8 strap's height. 29,553 further markers lie in
17 rules that stock blocks break too, and are not judged. The fix is in the
power grid (M6 pads no taller than 640 nm under the M8 straps), again a
floorplan change. The first lines of sign-off's marker list for the rule
(x and y of two corners in um)::

    M6.W.2 120.153 47.493 120.207 49.067
    M6.W.2 125.553 47.493 125.607 49.067
    M6.W.2 120.345 50.693 120.399 52.267
    M6.W.2 125.745 50.693 125.799 52.267

record: ``runs/signoff.csv`` had no row; the run was made without
``--record``.

Own scripts on the extracted parasitics
---------------------------------------

=============  ===============================================  =======
Script         Result                                           Verdict
=============  ===============================================  =======
check-slvt     2,240 of 70,556 cells SLVT, 3.2%                 pass
check-skew     skew 86.2 ps SS, 73.5 TT, 67.2 FF (limit 80)     fail
check-skew     insertion 344.1 ps SS, 270.0 TT, 230.9 FF        pass
check-power    idle 3.413 of 27.770 mW at TT, 12.3%             pass
check-scan     9 chains shift their length                      pass
check-outline  utilization 47.8%, die 1.400:1                   pass
check-reset    416 cycles, every control output known           pass
=============  ===============================================  =======

The idle power's clock share is 2.71 of the idle 3.41 mW (full load: 7.50
mW of clock in 27.77 mW); leakage 0.21 mW. Macros are left out of both
figures, as the specification's ratio is of standard cells.

The skew's earliest sink at SS is an entry-array flop (257.9 ps) and its
latest the drain's read index (344.1 ps). On placement estimates r09 had read
56.7 ps; extraction adds about 30 ps, mostly on the drain's side of the tree.

Timing ECO, first attempt (stopped)
-----------------------------------

``make eco`` ran on r10's routed database at ``ECO_THREADS = 8``.
``repair_design`` inserted 39 buffers in 45 nets; ``repair_timing`` repaired
the 32 setup endpoints it found by resizing 41 cells (30 of them threshold
swaps), to +0.47 ps on a mix of extracted parasitics (unchanged nets) and
estimates (changed nets); hold repair added one buffer. 81 cells changed,
and the wires of 270 nets were removed. The incremental detailed route's
first pass then took 68 min 35 s and left 3,938 markers (373 of M1 spacing,
822 of M2 spacing, shorts on M2 to M6); its second pass was at 60% with
2,583 markers after 37 minutes when the run was stopped, since it could not
end in time for a sign-off run. Nothing of it is signed off.

The router's first pass sweeps the whole block even for 270 nets. The M1
spacing markers, which the full route did not have, point at the new cells'
places next to existing wiring; they were not examined. Two ways on: route
only the changed nets (a DEF splice, as the tool notes describe), or move the
repair before routing, with a setup margin for the router's detours.

Power-grid changes after this run
---------------------------------

* ``flow/pdn.tcl`` now limits the via stacks from M5 to M8 to five rows
  (``-max_rows 5``). On the floorplan of the same design the 726 stacks'
  M6 pads are 0.374 um tall instead of 1.574 um, and both supplies pass the
  grid's connectivity check. It has not been routed or run through the DRC
  deck.
* A first try at the IR drop, connecting the macro grid's M5 straps straight
  to M8 (``add_pdn_connect -grid macro -layers {M5 M8}``), failed the grid's
  connectivity check on the macros ``gen_bank[2].u_bank.u_forward_lo`` and
  ``u_forward_hi``. The VDD straps on M8 lie 21.6 um apart (y = 5.08, 26.68,
  ..., 91.48, 113.08 um), and that macro pair (y = 96.6 to 112.1 um) lies
  between two of them, so no M8 strap of VDD crosses it. The change was
  taken out; the macro grid needs M6 straps of its own or an M8 pitch that
  crosses every macro.
