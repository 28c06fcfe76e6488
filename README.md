# Rhyolite-STB

Rhyolite-STB is the virtual-address store buffer of an out-of-order RV64 server core, one instance per core. Two store-address pipes allocate entries in program order, two store-data and two store-physical-page pipes fill them, two load pipes forward bytes from the youngest older matching store before translation, and two check pipes squash a load whose forward was wrong or that missed an older store through a synonym. Committed stores drain in order to the L1 data cache, one per cycle. The block is the Verilog module `stb`, a flat hard block in ASAP7 at 850 MHz, built with OpenROAD-flow-scripts: 81 entries in three banks of five `fakeregfile_32x46` macros (15 in all). It is delivered as two databases: the block, and a revision with the drain link on the south edge for the L1 data cache's revised floorplan.

![Placement by unit of the released block (variant eco, run r20, make picture): entry array blue, lookup pipes orange, check pipes red, write pipes green, queue control purple, drain brown, ring node pink, other cells grey, macros dark grey; pins outside the die coloured by pipe: load west, store north, drain east, ring, clocks, reset and scan south](doc/images/stb_placed.png)

Its routing layers are in [doc/images/stb_routed.png](doc/images/stb_routed.png) (`make routed-picture`).

## Status

Release 1.1 is the current hand-off: the two databases that `make signoff` builds from the build files of commit `e8a8e31`. Run r20 rebuilt them with `make signoff` from a clean checkout of `e80897d` (the same build files) with an empty `build/` ([runs/r20_clean_signoff.rst](runs/r20_clean_signoff.rst)) and repeated the first sign-off run r19 figure for figure.

- The block (flow variant `eco`): `signoff run signoff/stb.toml` gives **SIGNOFF PASS** (28 checks, `signoff/pending` empty); every own script passes on sign-off's extraction.
- The drain link revision (variant `eco_top`, the drain link on the south edge for the L1 data cache's revised floorplan): `signoff run signoff/stb_eco.toml` gives **SIGNOFF PASS** (29 checks; clock tree frozen and identical, 0.159% of cells disturbed); its own scripts pass.
- `signoff run --release` passes on both configurations (29 and 30 checks, run r20).
- New in release 1.1: the closure ECO's hold class lifts hold at FF from +2.1 ps (block) and +1.5 ps (revision) to +11.9 ps on both, with 34 delay cells on the data side ([runs/r17_hold_eco.rst](runs/r17_hold_eco.rst)), so that the chip's flat timing keeps at least +6 ps, a goal of both sign-off configurations. Every other result of release 1.0 is held.

The hand-off is [doc/integration.rst](doc/integration.rst).

## Targets and results

Each row names the run whose sign-off or own script gave the figure: r20, release 1.1 rebuilt from an empty folder, whose figures equal those of its first sign-off run r19; the run table is [runs/runs.rst](runs/runs.rst).

| Target (specification) | Limit | Result | Run | Source |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty | 850 MHz | met: +21.2 ps (TT +302.5, FF +375.1) | r20 | `signoff` slack |
| Hold at SS, TT, FF with 8 ps uncertainty; block's own margin for flat timing | met; at least +6 ps | met: +11.9 ps FF, +21.2 TT, +26.0 SS; revision +11.9 ps FF | r20 | `signoff` slack, goals |
| Scan shift | 100 MHz | met: setup +1,013.0 ps, hold +11.9 ps | r20 | `signoff` slack, mode `shift` |
| Ring clock, asynchronous to the core clock | 100 MHz | met | r20 | `signoff` slack |
| Port budgets; port skew | as specified; 58.8 ps | met; 25.7 ps at SS | r20 | `signoff` clocks, constrained |
| Data slew and load | Liberty limits | met: 0 pins over; worst 303 ps of 320 (SS), 19.5 fF of 23.0 (FF) | r20 | `signoff` electrical |
| Clock slew at TT | 60 ps | met: 48.1 ps | r20 | `signoff` clocks |
| Clock skew; insertion delay | 80 ps; 350 ps | met: 72.1 (SS) ps; 323.8 ps at SS | r20 | `scripts/clock_skew.tcl` |
| SLVT share | at most 25% | 3.3% (2,401 of 72,309 cells) | r20 | `scripts/slvt_share.tcl` |
| Idle standard-cell power | at most 15% of full load | met: 12.1% (3.41 of 28.27 mW at TT) | r20 | `scripts/idle_power.tcl` |
| Outline | rectangle 1.4:1, 48% | die 188.62 x 134.73 um (1.400:1), 48.6% | r20 | `scripts/outline.tcl` |
| Pin sides | load pipes west, store pipes north, drain east, ring and clocks south | placed so | r20 | `doc/pin_orders/` |
| Layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7, supply mesh to M9 | r20 | `signoff` routing |
| Routing, layout against netlist | clean | 0 router violations; GDS traced with no open or short | r20 | `signoff` routing, lvs |
| DRC | nothing beyond a stock block's | met | r20 | `signoff` drc |
| Static IR drop | 3% per rail | met: 0.77% VDD | r20 | `signoff` ir |
| Power, workload at TT | recorded | 49.56 mW (macros 32.36 mW) | r20 | `signoff` power |
| Size | 70,556 placed at 81 entries (the specification's plan; the statement of work's estimate is about 48,000) | 72,309 placed | r20 | `signoff` size |
| Throughput | 2 store writes, 2 lookups, 1 drain a cycle | 2, 2, 1 | r20 | `signoff` goals |
| Bench, coverage, mutants; logic checks | pass | lines 100%, branches 99.1%, mutants 100%; equiv, rtl, crossings, structure, gatesim pass | r20 | `signoff` |
| Scan chains, reset | every chain shifts; no control output unknown after reset | 9 chains; 416 cycles known | r20 | `scripts/scan_shift.sh`, `scripts/reset_xcheck.sh` |
| Drain link revision | SIGNOFF PASS, tree frozen, at most 2% of cells disturbed | met: 0.159% disturbed; every output keeps +310.8 ps or more at SS against the drain's 590 ps budget; setup +21.2 ps, hold +11.9 ps | r20 | `signoff run signoff/stb_eco.toml` |

## What is open

- **Routing time**: the statement of work's detailed routing time of about 90 minutes is met (1 h 12 min to 1 h 19 min at 12 threads, runs r16 to r20) only because this machine is about three times as fast as the one that took 3 h 29 min for the same router work ([runs/routing_time.rst](runs/routing_time.rst)).
- **Flow's written constraints**: OpenROAD's `write_sdc` drops the OCV derates, so the flow's final report and the ECO's clock class time without them (hold at FF +14.9 ps where sign-off read +2.1); the hold class reads the project's constraints on sign-off's extraction and agrees with sign-off.
- **Hold delay step**: the hold class's one move, an `HB4xp67` delay cell, adds 40 to 60 ps at FF where paths needed 4 to 10 ps; setup keeps at least +170.1 ps at SS on every lengthened path, but a smaller step was not tried.
- **Clock tree structure**: splitting clock leaves before the tree is built was not tried, and why the drain read clock routes on M4 and M5 was not found.
- **ECO classes**: `ECO_MOVES=all` has not been run to its end, nor `ECO_MOVES=vt` to a GDS.
- **Timing models**: OpenSTA's `write_timing_model` gives each output only its latest clock-to-output arc, without derates; hold at the block's outputs is judged in the chip's flat timing ([doc/integration.rst](doc/integration.rst), Hand-off views).

## Build, test and sign-off

The test command, run by CI on every landing, is:

    make ci

It runs `signoff run signoff/stb.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan, scan and early sign-off checks (`make ci-flow`) and the four-state reset simulation, in 7 to 10 minutes.

`make signoff` is the full sign-off: the layout to the GDS (`make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, into `build/stb`), sign-off's extraction, the closure ECO (`make eco`: a clock class, then a hold class on the clock class's extraction), then side by side the block's sign-off with its own scripts (`make check-own`) and the drain link revision (`make eco-top`). Its last line gives the exit status of the four parts. It took 2 h 53 min from an empty folder in run r20, detailed routing 1 h 19 min of it at up to 30 GB: nothing else of weight may share a 47 GB machine with it. Thread counts are fixed in the `Makefile`, since the router's result depends on them. After it, `make views` writes the hand-off views into `build/stb/views/`, `make pin-orders` the neighbours' pin orders into `doc/pin_orders/`, and `make picture`, `make routed-picture` and `make hold-classes SIGNOFF_OUT=...` (an analysis, not a check) the rest.

The design is in [doc/specification.rst](doc/specification.rst), the ports in [doc/interface.rst](doc/interface.rst), every run in [runs/runs.rst](runs/runs.rst).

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
