# Rhyolite-STB

Rhyolite-STB is the virtual-address store buffer of an out-of-order RV64 server core, one instance per core. Two store-address pipes allocate entries in program order, two store-data and two store-physical-page pipes fill them, two load pipes forward bytes from the youngest older matching store before translation, and two check pipes squash a load whose forward was wrong or that missed an older store through a synonym. Committed stores drain in order to the L1 data cache, one per cycle. The block is the Verilog module `stb`, implemented flat in ASAP7 at 850 MHz with OpenROAD-flow-scripts: 81 entries in three banks of five `fakeregfile_32x46` macros (15 in all).

![Routed layout of run r14, routing layers only: M2 blue, M3 red, M4 green, M5 orange, M6 cyan, M7 magenta; the 15 macros are the dark blocks at the west, north and east edges](doc/images/stb_routed.png)

A 12 x 8.4 um detail at the centre of the routed block is in [doc/images/stb_routed_detail.png](doc/images/stb_routed_detail.png), and the placement by unit (run r09) in [doc/images/stb_placed.png](doc/images/stb_placed.png).

## Status

The block is **not signed off**. The current flow's routed run r14 (commit `8666c29`, the tree step's leaf split routed for the first time) misses two limits: clock slew at the typical corner, 67.3 ps against 60 ps on the 7 sinks of one leaf net (r12: 98.7 ps on 27 pins of eight leaves), and the own clock-skew script, 95.0 ps at SS against 80 ps (r12: 52.6 ps). Sign-off gives **SIGNOFF OPEN** on r14 (26 checks passed, clock slew open on its pending row); every other own script passes. The split took every long leaf under the slew limit, but its parts hang on parent nets that the tree builder balanced before the split, and they arrive up to 40 ps late; the one leaf still over the limit has its sinks close together and its buffer 57 um away, which the split does not look at. The closure ECO (`make eco`, its default clock moves) on r14's routed database moved that one buffer and routed two nets in 15 minutes; sign-off gives **SIGNOFF PASS** on that result (27 checks passed; clock slew 48.1 ps at TT, 0 pins over), but the own clock-skew script still fails there at SS (84.3 ps; 78.2 ps at TT and 76.4 ps at FF are within the limit), so it is not signed off either, and `make signoff` signs off the base, not the ECO's result. Details are in `runs/r14_tree_split_routed.rst`.

Release 1.0 (tag `v1.0`) stays on run r12, whose flow missed only the clock slew; see Release 1.0 below. The figures below are r14's unless marked: the RTL of commit `8653560` and the flow files of commit `ac8f586` (unchanged up to commit `8666c29`, from whose fresh clone r14 ran; commit `534f54f` adds an option to the leaf split that the flow does not pass), taken from the tree step to the GDS at the thread counts pinned in the `Makefile` on r13's synthesis and placement (the same inputs, shown in r13 to rebuild exactly), and signed off with `signoff run signoff/stb.toml -j 8 --record` and the own scripts on sign-off's extracted parasitics.

The block is flat, so sign-off's timing of it is the flat timing; there is no hierarchy to time across.

## Targets and results

Figures come from the runs named and are recorded in [runs/](runs/runs.rst): r14 is the current flow's routed layout with its sign-off run and own scripts (record `runs/r14_tree_split_routed.rst`); r12 is the layout of release 1.0 (record `runs/r12_global_route.rst`), for comparison.

| Target | Specification | Result (run r14) | r12 | Source |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz (1.176 ns) | met: WNS +21.1 ps, extracted; +302.3 ps at TT, +375.1 ps at FF | +8.5 ps | `signoff run` (slack) |
| Hold at SS, TT and FF, 8 ps uncertainty | met | met: +16.7 ps SS, +9.0 ps TT, +1.7 ps FF | +2.2 ps FF | `signoff run` (slack) |
| Scan shift at 100 MHz | met | met: setup +1,013.0 ps, hold +1.7 ps | met | `signoff run` (slack, mode `shift`) |
| Ring clock, asynchronous | 100 MHz | met | met | `signoff run` (slack) |
| Port budgets and port skew | per edge, as specified | met: port skew 25.8 ps of 58.8 at SS | 22.1 ps | `signoff run` (clocks, constrained) |
| Data slew and capacitance | Liberty limits | met: 0 pins over at every corner; worst slew 303 ps of 320 (SS), worst load 19.5 fF of 23.0 (FF) | met | `signoff run` (electrical) |
| Clock slew | 60 ps at TT | **missed**: 67.3 ps on 7 pins, all on the lookup drain clock's leaf | 98.7 ps, 27 pins | `signoff run` (clocks) |
| SLVT share | at most 25% of cells | 3.3% (2,399 of 72,273 cells) | 3.3% | `scripts/slvt_share.tcl` |
| Clock skew | 80 ps | **missed**: 95.0 ps SS, 84.5 ps TT, 80.3 ps FF, macro clock pins included | 52.6 ps SS | `scripts/clock_skew.tcl` |
| Insertion delay | 350 ps | 346.6 ps SS, 275.6 ps TT, 237.7 ps FF | 303.2 ps SS | `scripts/clock_skew.tcl` |
| Idle standard-cell power | at most 15% of full load | met: 12.0% (3.41 of 28.31 mW at TT; clock 2.70 mW of the idle figure), extracted | 12.1% | `scripts/idle_power.tcl` |
| Outline | rectangle 1.4:1 at 48% | core 186.46 x 132.57 um, die 188.62 x 134.73 um (1.400:1); 48.6% | the same outline, 48.5% | `scripts/outline.tcl` |
| Pin sides | load pipes west, store pipes north, drain east, ring and clocks south | placed so | placed so | `make check-floorplan`, `doc/pin_orders/` |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (0 nets above M7), power mesh to M9 | the same | `signoff run` (routing) |
| Routing and layout | clean | detailed route 0 markers, 0 opens, 0 shorts; GDS traced to the database with no open or short (lvs) | the same | `signoff run` (routing, lvs) |
| DRC | no class beyond a stock block's | met: 258 rules run, no marker outside the rules that stock blocks break too | met | `signoff run` (drc) |
| Static IR drop | 3% per rail | met: 0.77% VDD (5.42 mV), 0.71% VSS (4.97 mV) | 0.77%, 0.70% | `signoff run` (ir) |
| Power, workload at TT | recorded | 49.57 mW (macros 32.36 mW, clock 5.62 mW) | 49.37 mW | `signoff run` (power) |
| Size | 66,437 cells after synthesis and 70,556 placed at 81 entries, the corrected plan derived by unit in the specification (the statement of work's estimate was about 48,000 placed) | 66,437 after synthesis (sign-off counts 59,496 logic cells, buffers and ties aside), 72,273 placed | 72,097 placed | `scripts/unit_size.tcl`, `signoff run` (size) |
| Detailed routing time | about 90 minutes | **missed**: 3 h 29 min at 12 threads | 3 h 12 min | ORFS log `5_2_route` |
| Throughput | 2 store writes, 2 lookups, 1 drain per cycle | 2.0, 2.0, 1.0 | the same | `signoff run` (goals) |
| Bench, coverage, mutants | pass | pass: lines 100%, branches 99.1%, mutants 100% | pass | `signoff run` |
| Logic checks on the final netlist | pass | equiv, rtl, crossings, structure and gatesim pass | pass | `signoff run` |
| Scan chains and reset | every chain shifts; no control output unknown after reset | 9 chains shift their length; 416 cycles with every control output known | the same | `scripts/scan_shift.sh`, `scripts/reset_xcheck.sh` |

The closure ECO on r14's routed database (`make eco`, default `ECO_MOVES=clock`, judged with `signoff run signoff/stb.toml -D variant=eco` and the own scripts on that run's extraction; record `runs/r14_tree_split_routed.rst`):

| Item | Limit | Result (run r14, variant `eco`) | Source |
|---|---|---|---|
| Verdict | SIGNOFF PASS | **SIGNOFF PASS**: 27 checks passed (the `stb` clock slew row taken out of the pending list for this run) | `signoff run -D variant=eco` |
| Change | clock leaves over 55 ps at SS | 1 leaf (the lookup drain clock, 74.5 ps at SS): its BUFx8 moved to its sinks, 0 cells added, 2 nets routed again, 0 markers; 15 min 15 s at 4 threads | `make eco` log |
| Clock slew | 60 ps at TT | met: 48.1 ps, 0 of 9,030 pins over | `signoff run` (clocks) |
| Setup, hold | met | +21.1 ps at SS; hold +17.8 ps SS, +9.0 ps TT, +2.0 ps FF | `signoff run` (slack) |
| Clock skew | 80 ps | **missed** at SS: 84.3 ps (78.2 ps TT, 76.4 ps FF); insertion 335.9 ps SS | `scripts/clock_skew.tcl` |
| Other own scripts | pass | pass: SLVT 3.3%, idle power 12.0% (3.41 of 28.31 mW, as the base), 9 chains shift, 416 cycles known after reset, 48.6% at 1.400 | `make check-own VARIANT=eco` |
The drain link revision (`make eco-top`, signed off with `signoff/stb_eco.toml`) on r12's layout; on r14's layout its routing left markers on one net (see What is open), so these figures are r12's:

| Item | Limit | Result (run r12) | Source |
|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; the base's clock slew at TT is open | `signoff run signoff/stb_eco.toml` |
| Clock tree | frozen | identical (no clock cell added, removed, resized or moved) | `signoff run` (frozen) |
| Logic, ports, outline | frozen | 0 changes; equiv, rtl and gatesim pass | `signoff run` (frozen, equiv, rtl, gatesim) |
| Disturbed cells | at most 2% | 0.160%: 0 added, 0 removed, 0 resized, 115 moved; 248 nets routed again | `signoff run` (goals) |
| Drain outputs | 590 ps budget | met: worst `dr_valid`, +301.0 ps at SS | `signoff run` (slack) |
| Load address inputs | 640 ps budget | met: worst `lpa0_valid`, +236.5 ps at TT | `signoff run` (slack) |
| Setup at SS, hold | met | +8.5 ps; hold +2.2 ps at FF | `signoff run` (slack) |
| Routing, DRC, IR, lvs | clean | clean; IR 0.77% | `signoff run` |
| Own scripts | pass | all pass: SLVT 3.3%, clock skew and insertion within limits at SS, TT and FF, 9 chains shift, 416 cycles known after reset, 48.5% at 1.400 | `make check-own VARIANT=eco_top` |
| Idle power against the base | ratio within 15% | met: idle 3.381 mW against the base's 3.381 mW (ratio 1.00); 12.0% of full load | `scripts/idle_power.tcl` |

## What is open

- **Clock slew at TT**: r14 67.3 ps against 60 ps on 7 clock pins (r12 98.7 ps on 27, r10 77.2 ps on 37), all seven sinks of the lookup drain clock's leaf, whose BUFx8 stands 57 um from sinks that lie within 1.2 x 3.0 um. Attempts: driver upsizing (`flow/clock_slew.tcl`, r10 to r12), a 20 um cluster diameter (tried on r12's placement: the same long leaves), the tree-step split of leaves over 50 um (r14: every split leaf under the limit), and the closure ECO, which moves such a buffer to its sinks (on r14: clock slew 48.1 ps with 0 pins over and SIGNOFF PASS from sign-off). A fourth argument of `clock_split_wide_leaves` takes far-driven leaves at the tree step too; tried on r14's placement it removed every estimated slew over 58 ps but left global route 4.1 ps short of setup on one macro input behind a hold cell, so it is off in the flow (`runs/r14_tree_split_routed.rst`, trial T4).
- **Clock skew** (own script, 80 ps): r14 95.0 ps at SS, 84.5 at TT, 80.3 at FF (r12 52.6 ps at SS). The split's parts hang on parent nets that run up to 75 um, added after the tree builder balanced the tree, so they arrive late (up to 338.5 ps at SS against an earliest sink at 251.6 ps); on placement estimates the split had cost only 14 ps. After the closure ECO the spread at SS is 84.3 ps (335.9 ps against 251.6 ps; 78.2 ps at TT, 76.4 ps at FF), with 8 of 8,698 sinks later than 320 ps. The next attempt has to balance the split parts: split before the tree is built (so that the tree builder balances the parts), or let the ECO trim or re-buffer the few late parts.
- **Detailed routing time** (target about 90 minutes): missed in r10 (3 h 20 min at 14 threads), r11 (stronger layer adjustments overflowed global route, stopped), r12 (one padding site a cell and milder adjustments: 20% fewer first-pass markers, 3 h 12 min at 12 threads) and r14 (3 h 29 min, the same settings). In r12 and r14 the second pass took the longest (66 and 67 min) though it began with a seventh of the first pass's markers, so the next attempt must cut the work of the early passes, not only the first pass's markers (`runs/r12_global_route.rst`).
- **ECO stage** (`make eco`): it routes only the changed nets, in sessions cut down to their area, and keeps signal wiring on M2 to M7. Its default moves (`clock`) ran on r12's database (12 leaves, four routing groups to 0 markers, not signed off) and on r14's (one leaf, two nets, 0 markers, signed off: SIGNOFF PASS with 27 checks passed, while the own clock-skew script fails at SS with 84.3 ps). `ECO_MOVES=all` (slew, setup and hold repair) has not been run to its end, and `ECO_MOVES=vt` not through to a GDS. `make signoff` signs off the base, not the ECO's result.
- **Clean-checkout rebuild**: run r13 built r12 again with `make finish` from a fresh clone and repeated it exactly, router markers, wire length and vias included. Run r14 came from a fresh clone too, but took over r13's synthesis and placement (same inputs). `make signoff` as one command from a clean checkout has not been run to its end: with over three hours of detailed routing it takes most of a working day.
- **Hold margin**: hold passes at every corner, but by only +1.7 ps at FF in r14 (`ld1_vaddr[15]` into the lookup pipe; r12 +2.2 ps on `lpa1_mask[4]`). Flat timing of a chip has been seen to read hold inside a block 4 to 6 ps worse than the block alone, so the chip's flat hold check should look at these inputs first; the block keeps no such margin yet.
- **Drain link revision on r14**: `make eco-top` on r14's layout moved 115 cells and routed 242 nets in three groups and two more groups of the nets in their way, and stopped with markers left on one net after the last group ("eco: markers left after the last group"); on r12 the same script routed to 0 markers. Its sign-off was not run on r14; the revision's figures above are r12's.
- **Hand-off views and pin orders**: `make views` built both revisions' views from r12 (10 min 33 s for both), and `make pin-orders` wrote `doc/pin_orders/base` and `doc/pin_orders/eco_top` from r12's databases; they were not rebuilt from r14, which is not the release layout. Neither the views nor the databases are committed.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It hands over the routed databases of run r12, the base and the drain link revision, as `make signoff` and `make views` rebuild them from a checkout of that tag (later commits change the tree step, so they build a different layout), with `doc/integration.rst` and the pin orders in `doc/pin_orders/`. It is **not signed off**: sign-off gives SIGNOFF OPEN on both configurations, with clock slew at TT the one open item (above), so `signoff run --release`, whose bars admit no open item, has not been run. On r12's layout every other target is met except the detailed routing time, a target of the flow rather than of the block (`runs/r12_global_route.rst`). Run r14, from the current flow, is not a release candidate: it misses clock skew as well.

## Using the repository

The test command, run by CI on every landing, is:

    make ci

It runs `signoff run signoff/stb.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (`make ci-flow`: synthesis, floorplan, scan replacement and stitching, global placement, the floorplan and scan check, and `signoff run --early` on the placed database), and the four-state reset simulation. It takes about 25 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` (flow stages in `build/stb`), `make check-own` (own scripts for SLVT share, skew, idle power, scan shift, reset and outline), `make routed-picture` (the pictures of the routed layout), and `make model` (the Murphi models, outside CI; needs the Debian package `rumur`).

The full sign-off is `make signoff`: from a clean checkout it builds the layout to the GDS, runs `signoff run signoff/stb.toml` in both modes at SS, TT and FF, and then every own script on the parasitics that sign-off extracted (`build/signoff/stb/parasitics/{corner}.spef`). Detailed routing alone takes over three hours (3 h 12 min at 12 threads in run r12, peak 29.4 GB, so nothing else of weight may share a 47 GB machine with it), and the sign-off run 32 minutes at 8. The thread counts are fixed in the `Makefile` (`FLOW_THREADS` 8 through global route, `ROUTE_THREADS` 12 for detailed route and finish), since the router's result depends on them. It then builds the drain link revision (`make eco-top`) on that layout and signs it off with `signoff/stb_eco.toml` and the own scripts. `make eco` runs the ECO stage on the routed database as the flow variant `eco` (by default the clock leaf split, `ECO_MOVES=clock`, on sign-off's extraction in `build/signoff/stb/parasitics`), judged with `signoff run signoff/stb.toml -D variant=eco`. `make views`, after `make signoff`, writes the hand-off views of both revisions under `build/`: GDS, LEF abstract, netlist, SDC by mode, and at SS, TT and FF sign-off's SPEF and a Liberty timing model timed on it, each corner in a session of its own, and `make pin-orders` writes the neighbours' pin orders into `doc/pin_orders/`.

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
