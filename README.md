# Rhyolite-STB

Rhyolite-STB is the virtual-address store buffer of an out-of-order RV64 server core, one instance per core. Two store-address pipes allocate entries in program order, two store-data and two store-physical-page pipes fill them, two load pipes forward bytes from the youngest older matching store before translation, and two check pipes squash a load whose forward was wrong or that missed an older store through a synonym. Committed stores drain in order to the L1 data cache, one per cycle. The block is the Verilog module `stb`, implemented flat in ASAP7 at 850 MHz with OpenROAD-flow-scripts: 81 entries in three banks of five `fakeregfile_32x46` macros (15 in all).

![Routed layout of run r12, routing layers only: M2 blue, M3 red, M4 green, M5 orange, M6 cyan, M7 magenta; the 15 macros are the dark blocks at the west, north and east edges](doc/images/stb_routed.png)

A 12 x 8.4 um detail at the centre of the routed block is in [doc/images/stb_routed_detail.png](doc/images/stb_routed_detail.png), and the placement by unit (run r09) in [doc/images/stb_placed.png](doc/images/stb_placed.png).

## Status

The block is **not signed off**: one limit is still missed, clock slew at the typical corner (98.7 ps against 60 ps on 27 of 9,030 clock pins, all on eight long leaf nets of gated clock branches). It is the only row in `signoff/pending`, for the base and, inherited, for the drain link revision. Every other check of sign-off and every own script passes on the routed layout. Since r12, the flow splits long clock leaves at the tree step (`flow/post_cts.tcl`, run record r13), judged on placement estimates only: the current flow has not been routed, and the figures below are r12's.

The figures below come from run r12: the current RTL (commit `8653560`) taken from synthesis to the GDS with the flow files of commit `c3010b9`, which the current commit changes only in the tree step's leaf split (above), at the thread counts pinned in the `Makefile`, and signed off with `signoff run signoff/stb.toml -j 8 --record` and the own scripts on sign-off's extracted parasitics. The first sign-off run ended SIGNOFF FAIL on the clock slew and on seven pending rows of the earlier run r10 that nothing failed under any more (setup, data slew, capacitance, IR drop on both rails, DRC rule M6.W.2, the run record); those rows are removed, and a second full run on the same layout with the cleaned list gives **SIGNOFF OPEN** (27 checks passed, clock slew open); the drain link revision's run gives SIGNOFF OPEN too (28 passed, the same item open). The own clock-skew script, pending after r10, now passes, as do the other own scripts. Release 1.0 goes out from this layout; see Release 1.0 below.

The block is flat, so sign-off's timing of it is the flat timing; there is no hierarchy to time across.

## Targets and results

Figures come from the runs named and are recorded in [runs/](runs/runs.rst): r12 is the routed layout and its `make signoff` steps (sign-off's report and the own scripts on sign-off's extracted parasitics, record `runs/r12_global_route.rst`); r10 is the first routed layout, for comparison.

| Target | Specification | Result (run r12) | r10 | Source |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz (1.176 ns) | met: WNS +8.5 ps, extracted; +286.3 ps at TT, +374.6 ps at FF | -61.6 ps | `signoff run` (slack) |
| Hold at SS, TT and FF, 8 ps uncertainty | met | met: +17.1 ps SS, +12.8 ps TT, +2.2 ps FF | +3.7 ps FF | `signoff run` (slack) |
| Scan shift at 100 MHz | met | met: setup +1,012.8 ps, hold +2.2 ps | met | `signoff run` (slack, mode `shift`) |
| Ring clock, asynchronous | 100 MHz | met | met | `signoff run` (slack) |
| Port budgets and port skew | per edge, as specified | met: port skew 22.1 ps of 58.8 at SS | 27.4 ps | `signoff run` (clocks, constrained) |
| Data slew and capacitance | Liberty limits | met: 0 pins over at every corner; worst slew 281 ps of 320 (SS), worst load 17.4 fF of 23.0 (FF) | 246 pins, 1 pin | `signoff run` (electrical) |
| Clock slew | 60 ps at TT | **missed**: 98.7 ps on 27 pins | 77.2 ps, 37 pins | `signoff run` (clocks) |
| SLVT share | at most 25% of cells | 3.3% (2,349 of 72,097 cells) | 3.2% | `scripts/slvt_share.tcl` |
| Clock skew | 80 ps | met: 52.6 ps SS, 45.4 ps TT, 44.2 ps FF, macro clock pins included | 86.2 ps SS | `scripts/clock_skew.tcl` |
| Insertion delay | 350 ps | 303.2 ps SS, 235.8 ps TT, 200.9 ps FF | 344.1 ps SS | `scripts/clock_skew.tcl` |
| Idle standard-cell power | at most 15% of full load | met: 12.1% (3.38 of 27.95 mW at TT; clock 2.67 mW of the idle figure), extracted | 12.3% | `scripts/idle_power.tcl` |
| Outline | rectangle 1.4:1 at 48% | core 186.46 x 132.57 um, die 188.62 x 134.73 um (1.400:1); 48.5% | the same outline | `scripts/outline.tcl` |
| Pin sides | load pipes west, store pipes north, drain east, ring and clocks south | placed so | placed so | `make check-floorplan`, `doc/pin_orders/` |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (0 nets above M7), power mesh to M9 | the same | `signoff run` (routing) |
| Routing and layout | clean | detailed route 0 markers, 0 opens, 0 shorts; GDS traced to the database with no open or short (lvs) | the same | `signoff run` (routing, lvs) |
| DRC | no class beyond a stock block's | met: 258 rules on 54 of 266 windows, no marker outside the 16 rules that stock blocks break too | 79 markers of M6.W.2 | `signoff run` (drc) |
| Static IR drop | 3% per rail | met: 0.77% VDD (5.42 mV), 0.70% VSS (4.92 mV) | 9.02%, 10.59% | `signoff run` (ir) |
| Power, workload at TT | recorded | 49.37 mW (macros 32.36 mW, clock 5.42 mW) | n/a | `signoff run` (power) |
| Size | 66,437 cells after synthesis and 70,556 placed at 81 entries, the corrected plan derived by unit in the specification (the statement of work's estimate was about 48,000 placed) | 66,437 after synthesis (sign-off counts 59,496 logic cells, buffers and ties aside), 72,097 placed | 70,556 placed | `scripts/unit_size.tcl`, `signoff run` (size) |
| Detailed routing time | about 90 minutes | **missed**: 3 h 12 min at 12 threads (r13, the same route rebuilt: 4 h 12 min on a host taking about 10% of the machine's time) | 3 h 20 min at 14 | ORFS log `5_2_route` |
| Throughput | 2 store writes, 2 lookups, 1 drain per cycle | 2.0, 2.0, 1.0 | the same | `signoff run` (goals) |
| Bench, coverage, mutants | pass | pass: lines 100%, branches 99.1%, mutants 30 of 30 and 20 of 20 | pass | `signoff run` |
| Logic checks on the final netlist | pass | equiv, rtl, crossings, structure and gatesim (11 runs on each of the synthesis and final netlists) pass | pass | `signoff run` |
| Scan chains and reset | every chain shifts; no control output unknown after reset | 9 chains shift their length; 416 cycles with every control output known | 9 chains; 416 cycles | `scripts/scan_shift.sh`, `scripts/reset_xcheck.sh` |

The drain link revision (`make eco-top`, signed off with `signoff/stb_eco.toml`) on r12's layout:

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

- **Clock slew at TT** (both revisions): 98.7 ps against 60 ps on 27 clock pins. They sit on eight leaf nets of gated branches (an entry's address clock, a check pipe's stage 0, a lookup pipe's stage 1, the lookup drain and the drain read clocks) whose sinks lie 56 to 107 um apart, where the match logic pulls them. Four of the drivers are already BUFx24, so the upsizing in `flow/clock_slew.tcl` cannot reach the limit. A cluster diameter of 20 um for the tree builder, tried on r12's placement, left the same 42 leaf nets spanning more than 60 um. Two splits by the span of the sinks are written (`eco/clock_split.tcl`), each keeping the tree's number of stages: `make eco` with `ECO_MOVES=clock` on the routed database, chosen by extracted slew (run once on r12's database to 0 router markers, but never signed off), and `clock_split_wide_leaves` at the tree step, judged on r13's placement (`runs/r13_rebuild_and_tree_split.rst`). Tree-step splitting of the 42 leaves over 50 um into parts of at most 35 um, each with a BUFx8, left no leaf over 50 um and kept skew and insertion within limits on placement estimates (74.6 and 336.6 ps at SS against 80 and 350; r13's tree without it, 61.0 and 322.0), and the flow now does it. That flow has not been routed, so whether clock slew at TT clears after extraction is open, and the figures above remain those of r12's flow.
- **Detailed routing time** (target about 90 minutes): missed in r10 (3 h 20 min at 14 threads), r11 (stronger layer adjustments overflowed global route, stopped) and r12 (one padding site a cell and milder adjustments: 20% fewer first-pass markers, 3 h 12 min at 12 threads). In r12 the second pass took the longest (66 min) though it began with a tenth of the first pass's markers, so the next attempt must cut the work of the early passes, not only the first pass's markers (`runs/r12_global_route.rst`).
- **ECO stage** (`make eco`): it routes only the changed nets, in sessions cut down to their area, and keeps signal wiring on M2 to M7. Its default moves are now `clock` (the leaf split above); on r12 those took four routing groups to 0 markers, with each group stopped after five router passes (`ECO_ROUTE_PASSES`), since a first group allowed ten outgrew the 15 GB limit of its session. `ECO_MOVES=all` (slew, setup and hold repair) has not been run to its end, and `ECO_MOVES=vt` (setup by threshold-voltage swaps, -61.6 to -5.9 ps on r10) not through to a GDS. No result of the stage has been signed off.
- **Clean-checkout rebuild**: run r13 built r12 again with `make finish` from a fresh clone: every figure up to detailed routing, the router's markers after each of its seven passes, the wire length (764,302 um) and the via count (891,911) repeated r12's (`runs/r13_rebuild_and_tree_split.rst`). `make signoff` as one command from a clean checkout has not been run to its end: at the routing times of r12 and r13 (3 h 12 min and 4 h 12 min, the latter on a host that took about 10% of the machine's time) it takes most of a working day, and the sign-off of r13's layout was not run.
- **Hold margin**: hold passes at every corner, but by only +2.2 ps at FF (`lpa1_mask[4]` into the check pipe; r10 +3.7 ps). Flat timing of a chip has been seen to read hold inside a block 4 to 6 ps worse than the block alone, so the chip's flat hold check should look at this input first; the block keeps no such margin yet.
- **Hand-off views and pin orders**: `make views` built both revisions' views from r12 (GDS, LEF abstract, netlist, SDC by mode, and SPEF and Liberty at SS, TT and FF; 10 min 33 s for both), and `make pin-orders` wrote `doc/pin_orders/base` and `doc/pin_orders/eco_top` from r12's databases; neither the views nor the databases are committed.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It hands over the routed databases of run r12, the base and the drain link revision, as `make signoff` and `make views` rebuild them from a checkout of that tag (later commits change the tree step, so they build a different layout), with `doc/integration.rst` and the pin orders in `doc/pin_orders/`. It is **not signed off**: sign-off gives SIGNOFF OPEN on both configurations, with clock slew at TT the one open item (above), so `signoff run --release`, whose bars admit no open item, has not been run. Every other target in the tables is met except the detailed routing time, a target of the flow rather than of the block.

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
