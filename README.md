# Rhyolite-STB

Rhyolite-STB is the virtual-address store buffer of an out-of-order RV64 server core, one instance per core. Two store-address pipes allocate entries in program order, two store-data and two store-physical-page pipes fill them, two load pipes forward bytes from the youngest older matching store before translation, and two check pipes squash a load whose forward was wrong or that missed an older store through a synonym. Committed stores drain in order to the L1 data cache, one per cycle. The block is the Verilog module `stb`, implemented flat in ASAP7 at 850 MHz with OpenROAD-flow-scripts: 81 entries in three banks of five `fakeregfile_32x46` macros (15 in all).

![Placed design, run r05: entry array (blue), lookup pipes (orange), check pipes (red), write pipe (green), drain (brown), ring node (pink), other logic (grey), macros (black)](doc/images/stb_placed.png)

The block is **not signed off**. Its placement (run r05) has been taken through the clock tree and global route (run r06) with setup met on estimated parasitics; detailed routing, the GDS and a full `signoff run` are not finished. The RTL is frozen at commit `e0bf66e`.

## Targets and results

Figures come from the runs named, all on the RTL of commit `e0bf66e`, and are recorded in [runs/](runs/runs.rst). Slack figures are the flow's, with parasitics estimated from placement or global route, not sign-off figures.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz (1.176 ns) | WNS 0.0 ps, TNS 0 after global route; -24.1 ps at placement | runs r06, r05 |
| Hold at FF, 8 ps uncertainty | met | repaired in the flow with a 15 ps margin (4,891 hold buffers); not yet judged by sign-off | run r06 |
| Ring clock, asynchronous | 100 MHz | met (slack above 5.7 ns at placement) | run r03 |
| Port budgets | per edge, as specified | constraints pass `signoff --early` (sdc, constrained, exceptions) | `make ci-flow` |
| SLVT share | at most 25% of cells | 0.6% (443 of 78,218 cells) | run r06, `scripts/slvt_share.tcl` |
| Clock skew | 80 ps | 66.3 ps SS, 58.2 ps TT, 62.7 ps FF, macro clock pins included | run r06, `scripts/clock_skew.tcl` |
| Insertion delay | 350 ps | **378.3 ps at SS** (open), 293.6 ps TT, 246.2 ps FF | run r06 |
| Idle standard-cell power | at most 15% of full load | 13.2% (3.97 of 30.03 mW at TT) on the clock-tree netlist | run r06, `scripts/idle_power.tcl` |
| Outline | rectangle 1.4:1 at 48% | core 179.55 x 128.25 um (1.400); 48.0% placed, **54.8% after hold buffers** (open) | runs r05, r06, `scripts/outline.tcl` |
| Pin sides | load pipes west, store pipes north, drain east, ring and clocks south | placed so | `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, global route overflow 0; mesh on M8/M9 | run r06 |
| Static IR drop | 3% per rail at 1.0 mW per macro | not measured | |
| Size | about 48,000 placed cells | 65,263 after synthesis, 78,218 after global route, at the smallest legal entry count (81) (open) | runs r05, r06 |
| Throughput | 2 store writes, 2 lookups, 1 drain per cycle | 2.0, 2.0, 1.0 | bench run `test=workload` |
| Bench, coverage, mutants | pass | pass | `signoff run --only lock,design,bench,coverage,mutants` |

## What is open

- Detailed routing, fill and the GDS, then the full `signoff run` in both modes (timing with extracted parasitics, hold, power, IR drop, DRC, LVS, equivalence, gate-level simulation). Until it has run, no miss of those checks is listed in `signoff/pending`.
- Insertion delay at SS (378.3 ps against 350): the tree builder balances the register tree against the clock-gate branches with about 130 ps of delay buffers at its root.
- Utilization after hold repair (54.8% against 48% plus or minus 3): about 4,900 hold buffers, most on scan paths between chain neighbours on different clock leaves. Stitching the chains by clock leaf, and sizing the outline from the routed area, are the next steps.
- Size: about 30% more cells than the planned 48,000 even at 81 entries, the smallest count the specification accepts. No logic was cut or added for size.
- The own scripts' misses stand in `signoff/pending` under their make target names.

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
