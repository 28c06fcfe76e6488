# Rhyolite-STB

Rhyolite-STB is the virtual-address store buffer of an out-of-order RV64 server core, one instance per core. Two store-address pipes allocate entries in program order, two store-data and two store-physical-page pipes fill them, two load pipes forward bytes from the youngest older matching store before translation, and two check pipes squash a load whose forward was wrong or that missed an older store through a synonym. Committed stores drain in order to the L1 data cache, one per cycle. The block is the Verilog module `stb`, a flat hard block in ASAP7 at 850 MHz, built with OpenROAD-flow-scripts: 81 entries in three banks of five `fakeregfile_32x46` macros (15 in all). It is delivered as two databases: the block, and a revision with the drain link on the south edge for the L1 data cache's revised floorplan.

![Placement by unit of the released block, 6_final.odb of the variant eco in run r19, drawn by make picture: entry array blue, lookup pipes orange, check pipes red, write pipes green, queue control purple, drain brown, ring node pink, other cells grey, the 15 macros dark grey; the bars outside the die are the pins, coloured by pipe (load pipes west, store pipes north with the reorder buffer purple, drain east, ring pink and clocks, reset and scan black on the south edge)](doc/images/stb_placed.png)

Its routing layers are in [doc/images/stb_routed.png](doc/images/stb_routed.png) (`make routed-picture`).

## Status

Release 1.1 is the current hand-off: the two databases that `make signoff` builds from the files of commit `e8a8e31`, signed off in run r19 ([runs/r19_release_signoff.rst](runs/r19_release_signoff.rst)). r19 ran `make signoff` of `e8a8e31` as one command on flow stages to the routed base that `make signoff` of `d0677fb` had built from an empty folder in run r17 (they read no file that changed since), with every ECO and sign-off output deleted first. The rebuild of `e8a8e31` from an empty folder (run r18) was stopped by the machine's memory during detailed routing and has not been run again (What is open).

- The block (flow variant `eco`): `signoff run signoff/stb.toml` gives **SIGNOFF PASS** (28 checks passed, `signoff/pending` empty), and every own script passes on sign-off's extraction.
- The drain link revision (variant `eco_top`, the drain link on the south edge for the L1 data cache's revised floorplan): `signoff run signoff/stb_eco.toml` gives **SIGNOFF PASS** (29 checks passed; clock tree frozen and identical, 0.159% of cells disturbed), and its own scripts pass.
- `signoff run --release` passes on both configurations.
- New in release 1.1: a hold class in the closure ECO lifts hold at FF from +2.1 ps (block) and +1.5 ps (revision) to +11.9 ps and +11.9 ps, with 34 delay cells on the data side (`runs/r17_hold_eco.rst`); the block keeps at least +6 ps at every corner for the chip's flat timing, a goal of both sign-off configurations. Every other result of release 1.0 is held.

The block is flat, so sign-off's timing of it is the flat timing of the block; [doc/integration.rst](doc/integration.rst) has the hand-off.

## Targets and results

Each row names the run whose sign-off or own script gave the figure; r19 is release 1.1's run, and the run table is [runs/runs.rst](runs/runs.rst).

| Target (specification) | Limit | Result | Run | Source |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty | 850 MHz | met: +21.2 ps (TT +302.5, FF +375.1) | r19 | `signoff` slack |
| Hold at SS, TT, FF with 8 ps uncertainty; block's own margin for flat timing | met; at least +6 ps | met: +11.9 ps FF, +21.2 TT, +26.0 SS; revision ++11.9 ps FF | r19 | `signoff` slack, goals |
| Scan shift | 100 MHz | met: setup +1,013.0 ps, hold +11.9 ps | r19 | `signoff` slack, mode `shift` |
| Ring clock, asynchronous to the core clock | 100 MHz | met | r19 | `signoff` slack |
| Port budgets; port skew | as specified; 58.8 ps | met; 25.7 ps at SS | r19 | `signoff` clocks, constrained |
| Data slew and load | Liberty limits | met: 0 pins over; worst 303 ps of 320 (SS), 19.5 fF of 23.0 (FF) | r19 | `signoff` electrical |
| Clock slew at TT | 60 ps | met: 48.1 ps | r19 | `signoff` clocks |
| Clock skew; insertion delay | 80 ps; 350 ps | met: 72.1 (SS) ps; 323.8 ps at SS | r19 | `scripts/clock_skew.tcl` |
| SLVT share | at most 25% | 3.3% (2,401 of 72,309 cells) | r19 | `scripts/slvt_share.tcl` |
| Idle standard-cell power | at most 15% of full load | met: 12.1% (3.41 of 28.27 mW at TT) | r19 | `scripts/idle_power.tcl` |
| Outline | rectangle 1.4:1, 48% | die 188.62 x 134.73 um (1.400:1), 48.6% | r19 | `scripts/outline.tcl` |
| Pin sides | load pipes west, store pipes north, drain east, ring and clocks south | placed so | r19 | `doc/pin_orders/` |
| Layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, supply mesh to M9 | r19 | `signoff` routing |
| Routing, layout against netlist | clean | 0 router violations; GDS traced with no open or short | r19 | `signoff` routing, lvs |
| DRC | nothing beyond a stock block's | met | r19 | `signoff` drc |
| Static IR drop | 3% per rail | met: 0.77% VDD | r19 | `signoff` ir |
| Power, workload at TT | recorded | 49.56 mW (macros 32.36 mW) | r19 | `signoff` power |
| Size | 70,556 placed at 81 entries (the specification's plan; the statement of work's estimate is about 48,000) | 72,309 placed | r19 | `signoff` size |
| Throughput | 2 store writes, 2 lookups, 1 drain a cycle | 2, 2, 1 | r19 | `signoff` goals |
| Bench, coverage, mutants; logic checks | pass | lines 100%, branches 99.1%, mutants 100%; equiv, rtl, crossings, structure, gatesim pass | r19 | `signoff` |
| Scan chains, reset | every chain shifts; no control output unknown after reset | 9 chains; 416 cycles known | r19 | `scripts/scan_shift.sh`, `scripts/reset_xcheck.sh` |
| Drain link revision | SIGNOFF PASS, tree frozen, at most 2% of cells disturbed | met: 0.159% disturbed; every output keeps +310.8 ps or more at SS against the drain's 590 ps budget; setup +21.2 ps, hold +11.9 ps | r19 | `signoff run signoff/stb_eco.toml` |

## What is open

- **Clean rebuild of release 1.1**: `make signoff` of `e8a8e31` from an empty folder has not been run to its end. Run r18 was stopped by the machine's memory in detailed routing, because trial sessions ran beside it; r19 signed off on r17's flow stages, which `make signoff` of `d0677fb` had built from an empty folder and which read no file that changed since. Run r16 (release 1.0) is the last complete rebuild.
- **Routing time**: the statement of work's detailed routing time of about 90 minutes is met (1 h 12 min at 12 threads in r16) only because this build machine is about three times as fast as the one that took 3 h 29 min for the same router work; the work itself has not been cut (`runs/routing_time.rst`).
- **Flow's written constraints**: OpenROAD's `write_sdc` leaves out the OCV derates, and the port budgets' reference pins in it were chosen on the tree step's estimates, so the flow's final report and the ECO's clock class time the routed block without derates (hold at FF read +14.9 ps where sign-off reads +2.1). The hold class reads the project's constraints after the extraction and agrees with sign-off; the other ECO classes and the flow's reports have not been changed.
- **Hold delay cells**: the repair's one move is an `HB4xp67` delay cell, which adds 40 to 60 ps at FF where the paths needed 4 to 10 ps; setup keeps at least +170.1 ps at SS on every lengthened path, so the overshoot costs nothing measured, but a smaller delay step was not tried.
- **Clock tree structure**: the closure ECO's clock class repairs what the tree-step split of clock leaves costs (a moved leaf buffer, two buffer copies); splitting before the tree is built has not been tried, and why the drain read clock's net routes on M4 and M5 rather than M6 and M7 was not found.
- **ECO classes**: `ECO_MOVES=all` (slew, setup and hold repair) has not been run to its end, and `ECO_MOVES=vt` not through to a GDS.
- **Views**: `make views` and `make pin-orders` rebuild the hand-off views and pin orders from the databases of `make signoff`; neither views nor databases are committed.

## Build, test and sign-off

The test command, run by CI on every landing, is:

    make ci

It runs `signoff run signoff/stb.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan, scan and early sign-off checks (`make ci-flow`), and the four-state reset simulation, in about 7 minutes.

`make signoff` is the full sign-off. It builds the layout to the GDS (`make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, into `build/stb`), extracts the routed base with `signoff`, runs the closure ECO on that extraction (`make eco`: a clock class, then a hold class on the extraction of the clock class's result), and then side by side signs off the block (`signoff run signoff/stb.toml --record`, own scripts by `make check-own`) and builds and signs off the drain link revision (`make eco-top`, `signoff/stb_eco.toml`). Its last line gives the exit status of the four parts. From an empty folder it took 2 h 28 min in run r16, detailed routing 1 h 12 min of it at up to 29 GB, so nothing else of weight may share a 47 GB machine with it; the hold class adds about 16 minutes. Thread counts are fixed in the `Makefile`, since the router's result depends on them. Then `make views` writes both databases' hand-off views into `build/stb/views/`, `make pin-orders` the neighbours' pin orders into `doc/pin_orders/`, `make picture` and `make routed-picture` the pictures, and `make hold-classes SIGNOFF_OUT=...` sorts hold by class (an analysis, not a check).

The hand-off, with budgets, pins, power, views and the hold endpoints for the chip's flat check, is [doc/integration.rst](doc/integration.rst); the design is in [doc/specification.rst](doc/specification.rst) and the ports in [doc/interface.rst](doc/interface.rst); every run is in [runs/runs.rst](runs/runs.rst).

Required tools, as installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`, for the pictures) and rumur (`make model`, outside CI).

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/`, `tests/cases/` | testbench, reference and macro models, bench cases |
| `model/` | Murphi models of the message and pipeline rules |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `eco/` | OpenROAD-flow-scripts configuration, hooks and the ECO stages |
| `scripts/` | own check scripts and the picture generators |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and records |
