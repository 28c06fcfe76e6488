# Rhyolite-STB

Rhyolite-STB is the virtual-address store buffer of an out-of-order RV64 server core, one instance per core. Two store-address pipes allocate entries in program order, two store-data and two store-physical-page pipes fill them, two load pipes forward bytes from the youngest older matching store before translation, and two check pipes squash a load whose forward was wrong or that missed an older store through a synonym. Committed stores drain in order to the L1 data cache, one per cycle. The block is the Verilog module `stb`, implemented flat in ASAP7 at 850 MHz with OpenROAD-flow-scripts: 81 entries in three banks of five `fakeregfile_32x46` macros (15 in all).

![Placed design, run r05: entry array (blue), lookup pipes (orange), check pipes (red), write pipe (green), drain (brown), ring node (pink), other logic (grey), macros (black)](doc/images/stb_placed.png)

The block is **not signed off**. It is placed (run r05) and not yet through the clock tree, routing or a full `signoff run`.

## Targets and results

Figures come from the runs named, on the RTL of commit e0bf66e, which are recorded in [runs/](runs/runs.rst).

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz (1.176 ns) | WNS -24.1 ps, TNS -0.046 ns at detailed placement, ideal clocks | run r05 |
| Hold at SS and FF, 8 ps uncertainty | met | not judged yet (no clock tree) | |
| Ring clock, asynchronous | 100 MHz | met at placement (slack above 5.7 ns) | run r03 |
| Port budgets | as specified per edge | constraints pass `signoff --early` (sdc, constrained, exceptions) | `make ci-flow` |
| SLVT share | at most 25% of cells | 0% | run r05, `scripts/slvt_share.tcl` |
| Skew and insertion delay | 80 ps, 350 ps | not measured (no clock tree) | |
| Idle standard-cell power | at most 15% of full load | not measured on a laid-out netlist | |
| Outline | rectangle 1.4:1 at 48% | core 179.55 x 128.25 um (1.400), 48.0% placed | run r05, `scripts/outline.tcl` |
| Pin sides | load pipes west, store pipes north, drain east, ring and clocks south | placed so | `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | flow settings M2 to M7, mesh M8/M9 | `flow/config.mk`, `flow/pdn.tcl` |
| Static IR drop | 3% per rail at 1.0 mW per macro | not measured | |
| Size | about 48,000 placed cells | 65,263 cells after synthesis at the smallest legal entry count (81) | run r05 |
| Throughput | 2 store writes, 2 lookups, 1 drain per cycle | 2.0, 2.0, 1.0 | bench run `test=workload` |
| Bench, coverage, mutants | pass | pass | `signoff run --only lock,design,bench,coverage,mutants` |

## What is open

- Clock tree, routing, GDS and the full `signoff run` (timing with extracted parasitics, hold, power, IR drop, DRC, LVS, equivalence, gate-level simulation).
- Size: the RTL synthesizes to about 30% more cells than the planned 48,000 even at 81 entries, the smallest count the specification accepts; no logic was cut or added for size.
- Lookup cycle 1 misses by 24 ps at placement (three endpoints).
- Idle power, skew and insertion, and IR drop have own scripts (`make check-own`) but no laid-out database to judge yet.

## Using the repository

The test command, run by CI on every landing, is:

    make ci

It runs `signoff run signoff/stb.toml --only lock,design,bench,coverage,mutants`, the flow through global placement (`make ci-flow`: synthesis, floorplan, scan replacement and stitching, global placement, the floorplan and scan check, and `signoff run --early` on the placed database), and the four-state reset simulation. It takes about 25 minutes.

Other targets: `make synth`, `make floorplan`, `make place` (flow stages in `build/stb`), `make check-own` (own scripts for SLVT share, skew, idle power, scan shift, reset and outline), and `make model` (the Murphi models, outside CI; needs the Debian package `rumur`).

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
