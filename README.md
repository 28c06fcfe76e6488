# Rhyolite-STB

Rhyolite-STB is the virtual-address store buffer of an out-of-order RV64 server core, one instance per core. Two store-address pipes allocate entries in order, store-data and store-page pipes fill them, two load pipes forward bytes from the youngest older matching store before translation, two check pipes squash wrong forwards, and committed stores drain in order to the L1 data cache. The block is the Verilog module `stb`, a flat hard block in ASAP7 at 850 MHz, built with OpenROAD-flow-scripts: 81 entries in three banks of five `fakeregfile_32x46` macros (15 in all). It is delivered as two databases: the block, and a revision with the drain link on the south edge. A 900 MHz speed grade is open and not released.

![Placement by unit of release 1.1's block (run r20, make picture): entry array blue, lookup orange, check red, write green, queue control purple, drain brown, ring pink, macros dark grey; pins: load west, store north, drain east, the rest south](doc/images/stb_placed.png)

Routing layers: [doc/images/stb_routed.png](doc/images/stb_routed.png).

## Status

**Release 1.1** (850 MHz) is the hand-off: the two databases that `make signoff` builds from the build files of `e8a8e31`, rebuilt in run r20 from a clean checkout with an empty `build/` ([runs/r20_clean_signoff.rst](runs/r20_clean_signoff.rst)), and rebuilt again in run r25 from `1735456`, whose build files carry the speed grade's changes, with every figure equal and both release runs passing ([runs/r25_release_rebuild.rst](runs/r25_release_rebuild.rst)). `signoff run signoff/stb.toml` gives **SIGNOFF PASS** on the block (variant `eco`, 28 checks, `signoff/pending` empty) and `signoff/stb_eco.toml` on the drain link revision (variant `eco_top`, 29 checks, clock tree frozen); every own script passes on sign-off's extraction, and `signoff run --release` passes on both (29 and 30 checks). Hand-off notes: [doc/integration.rst](doc/integration.rst).

### Speed grade at 900 MHz (release 1.2): open

`make signoff-900` builds the block at 1.111 ns into `build/stb_900` for `signoff/stb_900.toml`. Run r22 ([runs/r22_speed_grade.rst](runs/r22_speed_grade.rst)) routed it with release 1.1's RTL, outline, macros and pins; with the ECO of `b22534e` on its routed base, sign-off's extraction reads:

| Figure | Limit | Run r22 |
|---|---|---|
| Setup at SS; hold at FF, TT, SS | met; +6 ps | +12.8 ps (lookup compare and select); +11.4, +19.4, +17.0 ps |
| Own clock skew at SS; insertion at SS | 80 ps; 350 ps | **112.7 ps; 382.8 ps: missed** |
| Idle power at TT | 15% | **19.5%: missed** (195 BUFx24 pads above the clock gates) |
| SLVT share; cells placed | 25%; none | 3.9%; 73,659 (+1,350 on release 1.1) |
| Clock slew; IR drop; router markers | 60 ps; 3%; 0 | 49.6 ps; 1.23%; 0 |

The tree step builds late gated branches at this period (latest sink 391 ps at the tree step against 335 ps for release 1.1) and pads 195 clock gates against them; trial c1 (leaf split first) did not help. Placement: [doc/images/stb_900_placed.png](doc/images/stb_900_placed.png). There is no clean run of the final ECO files, release run, views or pin orders of it yet. Release 1.1's setup by path class at 1.111 ns: [runs/r21_setup_classes.rst](runs/r21_setup_classes.rst).

## Targets and results of release 1.1

Figures from run r20 (equal to the first sign-off run r19 and to the rebuild r25), by `signoff` or own scripts; all runs: [runs/runs.rst](runs/runs.rst).

| Target (specification) | Limit | Result |
|---|---|---|
| Core clock, setup at SS (5% OCV, 35 ps uncertainty) | 850 MHz | +21.2 ps (TT +302.5, FF +375.1) |
| Hold at SS, TT, FF (8 ps uncertainty); own goal for flat timing | met; +6 ps | +26.0, +21.2, +11.9 ps; revision +11.9 ps FF |
| Scan shift; ring clock | 100 MHz each | setup +1,013.0 ps, hold +11.9 ps; met |
| Port budgets; port skew | as specified; 58.8 ps | met; 25.7 ps at SS |
| Data slew and load; clock slew at TT | Liberty limits; 60 ps | 0 pins over; 48.1 ps |
| Clock skew; insertion delay at SS (`clock_skew.tcl`) | 80 ps; 350 ps | 72.1 ps; 323.8 ps |
| SLVT share; idle power at TT (own scripts) | 25%; 15% of full load | 3.3%; 12.1% (3.41 of 28.27 mW) |
| Outline; pin sides | 1.4:1 at 48%; as specified | 188.62 x 134.73 um, 48.6%; `doc/pin_orders/` |
| Layers; routing, layout against netlist, DRC | signals M1 to M7; clean | M2 to M7; 0 violations, no open or short; met |
| Static IR drop; workload power at TT | 3% per rail; recorded | 0.77% VDD; 49.56 mW (macros 32.36) |
| Size | 70,556 placed (specification's plan) | 72,309 placed |
| Throughput | 2 writes, 2 lookups, 1 drain a cycle | 2, 2, 1 |
| Bench, coverage, mutants; logic checks | pass | lines 100%, branches 99.1%, mutants 100%; pass |
| Scan chains, reset (own scripts) | every chain shifts; outputs known | 9 chains; 416 cycles known |
| Drain link revision | SIGNOFF PASS, tree frozen, 2% of cells | 0.159% disturbed; outputs +310.8 ps or more at SS |

## What is open

- **900 MHz speed grade**: own skew, insertion and idle power missed (above); one attempt (r22) and one tree-step trial (c1) so far; work on it is paused.
- **Routing time**: about 90 minutes is the project's own turnaround aim (the statement of work sets none); 1 h 12 min to 1 h 22 min at 12 threads (r16 to r25) meets it only on this machine, three times as fast as the one that took 3 h 29 min ([runs/routing_time.rst](runs/routing_time.rst)).
- **Flow's written constraints**: the ECO's clock class writes its constraints without the derates, so its final report times without OCV; every other stage keeps them (r21, against r17's reading). The speed grade puts them back at every load.
- **Hold delay step**: release 1.1 has one, `HB4xp67`; the speed grade adds HB3 to HB1 where setup is short (unused in r22).
- **Clock tree**: why the drain read clock branch is late was not found.
- **ECO classes**: `ECO_MOVES=all` has not been run to its end, nor `ECO_MOVES=vt` to a GDS.
- **Timing models** carry only each output's latest clock-to-output arc, without derates: judge hold at the outputs in flat timing ([doc/integration.rst](doc/integration.rst)).

## Build, test and sign-off

The test command, run by CI on every landing, is `make ci`: `signoff run signoff/stb.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan, scan and early sign-off checks (`make ci-flow`) and the four-state reset simulation, in 7 to 10 minutes.

`make signoff` builds and signs off release 1.1 into `build/stb`: the layout to the GDS, sign-off's extraction, the closure ECO (`make eco`: a clock class, then a hold class), then the block's sign-off with its own scripts beside the drain link revision (`make eco-top`); 2 h 53 min and 3 h 3 min from an empty folder in r20 and r25, detailed routing 1 h 19 min and 1 h 22 min at up to 31 GB. `make signoff-900` does the same for the 900 MHz block into `build/stb_900`. Sign-off itself takes about 23 GB, so neither it nor anything else of weight may run beside a detailed route on a 47 GB machine (r24). Thread counts are fixed in the `Makefile`, since the router's result depends on them. After a build, `make views` (`views-900`), `make pin-orders` (`pin-orders-900`, compared with `doc/pin_orders/base`), `make picture` and `make routed-picture` write the hand-off views, pin orders and pictures. The design is in [doc/specification.rst](doc/specification.rst), the ports in [doc/interface.rst](doc/interface.rst).

Required tools, as installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`, for the pictures) and rumur (`make model`, outside CI).

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/`, `tests/cases/` | testbench, reference and macro models, bench cases |
| `model/` | Murphi models of the message and pipeline rules |
| `constraints/` | SDC for the modes `func` and `shift`; `stb_900.patch` for 900 MHz |
| `flow/`, `eco/` | OpenROAD-flow-scripts configuration, hooks and the ECO stages |
| `scripts/` | own check scripts and the picture generators |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and records |
