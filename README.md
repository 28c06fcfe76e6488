# Rhyolite-STB

Rhyolite-STB is the virtual-address store buffer of an out-of-order RV64 server core, one instance per core. Two store-address pipes allocate entries in program order, two store-data and two store-physical-page pipes fill them, two load pipes forward bytes from the youngest older matching store before translation, and two check pipes squash a load whose forward was wrong or that missed an older store through a synonym. Committed stores drain in order to the L1 data cache, one per cycle. The block is the Verilog module `stb`, implemented flat in ASAP7 at 850 MHz with OpenROAD-flow-scripts: 81 entries in three banks of five `fakeregfile_32x46` macros (15 in all).

![Routed layout of run r10, routing layers only: M2 blue, M3 red, M4 green, M5 orange, M6 cyan, M7 magenta; the 15 macros are the dark blocks at the west, north and east edges](doc/images/stb_routed.png)

A 12 x 8.4 um detail at the centre of the routed block is in [doc/images/stb_routed_detail.png](doc/images/stb_routed_detail.png), and the placement by unit (run r09, the same placement as r10) in [doc/images/stb_placed.png](doc/images/stb_placed.png).

The block is **not signed off**. The current RTL (commit `8653560`) has been taken from synthesis to the GDS once (run r10, started from commit `88725bf`, whose flow files are those of commit `1d0e9c3`), and `make signoff` has run to its end on it in both modes. The table below gives that run's figures. The flow has changed since, for every miss below (runs r11 and r12, see What is open); run r12 reached global route with the current flow (+30.0 ps setup and +15.0 ps hold on the fitted estimates, no overflow), and its detailed route was lost in the second pass (record r12). In run r10 the `signoff run` ended SIGNOFF FAIL with 23 checks passed and six failed (setup at SS by 61.6 ps, data and clock slew, IR drop at the macros, one DRC rule of the power grid, and the missing run record), every one of them listed in `signoff/pending` with its figure and cause. In r10, detailed routing is clean (0 markers, no open or short), the GDS traces to the database (lvs), hold passes at every corner, and the function, equivalence, crossing and gate-level checks pass on the final netlist. The RTL was frozen at commit `e0bf66e`; three changes followed with their reasons, listed in the specification's RTL freeze section.

The block is flat, so sign-off's timing of it is the flat timing; there is no hierarchy to time across.

## Targets and results

Figures come from the runs named and are recorded in [runs/](runs/runs.rst): r10 is the routed layout and its `make signoff` (figures from sign-off's report and the own scripts on sign-off's extracted parasitics), r07 to r09 are earlier runs of the same RTL to global route, with estimated parasitics.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz (1.176 ns) | **missed**: WNS -61.6 ps, 58 of 19,152 endpoints, TNS -1.031 ns, extracted; +265.2 ps at TT, +356.8 ps at FF | run r10, `signoff run` (slack) |
| Hold at SS, TT and FF, 8 ps uncertainty | met | met: worst +3.7 ps at FF, extracted | run r10, `signoff run` (slack) |
| Scan shift at 100 MHz | met | met: setup +1,015.7 ps, hold +3.7 ps | run r10, `signoff run` (slack, mode `shift`) |
| Ring clock, asynchronous | 100 MHz | met | run r10, `signoff run` (slack) |
| Port budgets and port skew | per edge, as specified | met: port skew 27.4 ps of 58.8 at SS | run r10, `signoff run` (clocks, constrained) |
| Slew and capacitance | Liberty limits | **missed**: 246 data pins over 320 ps at SS (worst 379 ps); clock slew 77.2 ps of 60 at TT on 37 pins; one pin 0.12 fF over at FF | run r10, `signoff run` (electrical, clocks) |
| SLVT share | at most 25% of cells | 3.2% (2,240 of 70,556 cells) | run r10, `scripts/slvt_share.tcl` |
| Clock skew | 80 ps | **missed**: 86.2 ps SS, 73.5 ps TT, 67.2 ps FF, macro clock pins included, extracted | run r10, `scripts/clock_skew.tcl` |
| Insertion delay | 350 ps | 344.1 ps SS, 270.0 ps TT, 230.9 ps FF, extracted | run r10, `scripts/clock_skew.tcl` |
| Idle standard-cell power | at most 15% of full load | 12.3% (3.41 of 27.77 mW at TT, clock 2.71 mW of the idle figure), extracted | run r10, `scripts/idle_power.tcl` |
| Outline | rectangle 1.4:1 at 48% | core 186.46 x 132.57 um, die 1.400:1; 47.8% | run r10, `scripts/outline.tcl` |
| Pin sides | load pipes west, store pipes north, drain east, ring and clocks south | placed so | `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, power mesh to M9 | run r10, `signoff run` (routing) |
| Routing and layout | clean | detailed route 0 markers, 0 opens, 0 shorts; GDS traced to the database with no open or short (lvs) | run r10, `signoff run` (routing, lvs) |
| DRC | no class beyond a stock block's | **missed**: 79 markers of M6.W.2 in 54 of 266 windows, at the power grid's via stacks | run r10, `signoff run` (drc) |
| Static IR drop | 3% per rail | **missed**: 9.02% VDD, 10.59% VSS, at macro supply pins (average 0.6%) | run r10, `signoff run` (ir) |
| Size | 66,437 cells after synthesis and 70,556 placed at 81 entries, the corrected plan derived by unit in the specification (the statement of work's estimate was about 48,000 placed) | 66,437 after synthesis, 70,556 placed | run r10, `scripts/unit_size.tcl`, `scripts/placed_size.tcl` |
| Throughput | 2 store writes, 2 lookups, 1 drain per cycle | 2.0, 2.0, 1.0 | `signoff run` (goals) |
| Bench, coverage, mutants | pass | pass: lines 100%, branches 99.1%, mutants 30 of 30 and 20 of 20 | run r10, `signoff run` |
| Logic checks on the final netlist | pass | equiv, rtl, crossings, structure and gatesim (11 runs on each of the synthesis and final netlists) pass | run r10, `signoff run` |
| Scan chains and reset | every chain shifts; no control output unknown after reset | 9 chains shift their length; 416 cycles with every control output known | run r10, `scripts/scan_shift.sh`, `scripts/reset_xcheck.sh` |

## What is open

Every miss of run r10 stands in `signoff/pending` with its figure and cause. The flow has changed since r10 to remove the causes, and run r12 carries the changes:

- Setup at SS (-61.6 ps) and data slew (246 pins): global route estimated the long nets 8% under their extracted capacitance (19% at the tenth percentile), so its repair aimed at the wrong delays, and weak drivers on long nets into the lookup pipes' match trees gave most of the miss. `flow/parasitics.tcl` now holds layer figures fitted on r10's extraction (`runs/r11_estimates.rst`, `scripts/rc_compare.py`), and the repairs aim 30 ps, 25% of slew and 20% of capacitance past the limits. On r10's own global routes the new figures read -42.7 ps, against -61.6 ps extracted and +0.58 ps before. Run r12 ended global route at +30.0 ps setup and +15.0 ps hold with the new figures, with no overflow; it is not yet routed or extracted.
- Routing time (3 hours 20 minutes for r10's detailed route, 26,664 markers after the first pass): `flow/config.mk` pads every cell by one site, and `flow/pre_global_route.tcl` lowers M2 to M4 further (0.55, 0.4, 0.3). Stronger figures (0.65, 0.5, 0.35) overflowed and detoured 193 nets in run r11, which was stopped (`runs/r11_padding_and_layers.rst`). In run r12 the first pass of the router left 21,457 markers in 40 minutes at 12 threads (r10: 26,664), still mostly end-of-line keep-out and shorts on M2, so the target of about 90 minutes is not met; the route was then killed by the kernel for memory, with a CI run beside it (`runs/r12_global_route.rst`). Thread counts are pinned per stage in the `Makefile` (8 to global route, 12 for detailed route and finish).
- Clock slew at TT (37 pins) and clock skew at SS (86.2 ps): clock wires are now estimated from r10's extraction, and `flow/clock_slew.tcl` upsizes every clock driver whose register or macro pins are over 70 ps at the slow corner after the tree (28 drivers in r12). Not yet judged on an extracted layout.
- IR drop at the macros (9.0% and 10.6%) and DRC rule M6.W.2 (79 markers): `flow/pdn.tcl` now gives every macro 0.312 um M5 straps with stacks to an M8 mesh at 10.8 um, M9 at 10.8 um, and via stacks at most five cuts tall. On the floorplan, with every macro at 2.5 mW and sign-off's resistances, OpenROAD's solver reads 0.98% (`VDD`) and 0.89% (`VSS`) against 2.54% and 2.60% for r10's grid (derivation in the specification's IR drop section). Not yet judged by sign-off.
- The timing ECO stage (`make eco`) took 68 minutes for its first routing pass on r10 and left 3,938 markers, because the router took every net's guides. It now routes only the changed nets, in sessions cut down to the area they reach and read from the DEF, with every other wire held as special wiring, and splices the result back (`eco/`, `runs/eco_mechanics.rst`). A whole run on r10 routed its four groups of changed nets in 1 hour 41 minutes at four threads, each leaving a few nets marked for the second-chance groups, and had not finished when the work stopped; nothing of it is signed off.
- Drain link revision (`make eco-top`, `signoff/stb_eco.toml`): run on r10's layout, it moved 120 cells and no clock cell (0.17% disturbed, limit 2%; `frozen` passes for logic, clock tree, ports and outline), routed 247 nets again in 7 minutes, and holds the revised budgets (worst drain output +309.8 ps at SS against 590 ps). It inherits the base's misses (setup at SS -61.6 ps, clock slew at TT), and equiv, gatesim, power, ir, drc and lvs have not been run on it (`runs/eco_top.rst`). `make views` is written and has not been run.
- `runs/signoff.csv`: `make signoff` now passes `--record`; no full run has been made with it yet.

## Using the repository

The test command, run by CI on every landing, is:

    make ci

It runs `signoff run signoff/stb.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (`make ci-flow`: synthesis, floorplan, scan replacement and stitching, global placement, the floorplan and scan check, and `signoff run --early` on the placed database), and the four-state reset simulation. It takes about 25 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` (flow stages in `build/stb`), `make check-own` (own scripts for SLVT share, skew, idle power, scan shift, reset and outline), `make routed-picture` (the pictures of the routed layout), and `make model` (the Murphi models, outside CI; needs the Debian package `rumur`).

The full sign-off is `make signoff`: from a clean checkout it builds the layout to the GDS, runs `signoff run signoff/stb.toml` in both modes at SS, TT and FF, and then every own script on the parasitics that sign-off extracted (`build/signoff/stb/parasitics/{corner}.spef`). In run r10 the build took about 4.5 hours (detailed routing 3 hours 20 minutes at 14 threads) and the sign-off run 31 minutes. The thread counts are fixed in the `Makefile` (`FLOW_THREADS` 8 through global route, `ROUTE_THREADS` 12 for detailed route and finish), since the router's result depends on them. It then builds the drain link revision (`make eco-top`) on that layout and signs it off with `signoff/stb_eco.toml` and the own scripts. `make eco` runs the timing ECO stage on the routed database as the flow variant `eco`, judged with `signoff run signoff/stb.toml -D variant=eco`. `make views` writes the hand-off views of both revisions (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode) under `build/`, and `make pin-orders` writes the neighbours' pin orders into `doc/pin_orders/`.

Required tools, as installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`, for the layout picture) and rumur.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | testbench, reference model, macro model, benches of the own scripts |
| `tests/cases/` | bench cases written by the project, including the model counterexamples |
| `model/` | Murphi models of the message and pipeline rules |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | own check scripts and the layout picture generator |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, model notes, review table |
| `runs/` | run table and records |
