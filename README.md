# Rhyolite-STB

Rhyolite-STB is the virtual-address store buffer of an out-of-order RV64 server core, one instance per core. Two store-address pipes allocate entries in program order, two store-data and two store-physical-page pipes fill them, two load pipes forward bytes from the youngest older matching store before translation, and two check pipes squash a load whose forward was wrong or that missed an older store through a synonym. Committed stores drain in order to the L1 data cache, one per cycle. The block is the Verilog module `stb`, implemented flat in ASAP7 at 850 MHz with OpenROAD-flow-scripts: 81 entries in three banks of five `fakeregfile_32x46` macros (15 in all).

![Design after global route, run r09: entry array (blue), lookup pipes (orange), check pipes (red), write pipe (green), drain (brown), ring node (pink), other logic (grey), macros (black)](doc/images/stb_placed.png)

The block is **not signed off**. The current RTL (commit `8653560`) has been taken through synthesis, placement, the clock tree and global route with the current flow (run r09, flow of commit `1d0e9c3`), with setup met on estimated parasitics and the outline, skew, insertion and SLVT targets met. Detailed routing, the GDS and a full `signoff run` are not finished. On r07's global-route netlist, sign-off's equiv, rtl and crossings checks pass. The RTL was frozen at commit `e0bf66e`; three changes followed with their reasons, listed in the specification's RTL freeze section: a flush takes the allocations of its cycle first, every input interface has a registered ready, and the ring link has flow control.

The block is flat, so sign-off's timing of it is the flat timing; there is no hierarchy to time across.

## Targets and results

Figures come from the runs named and are recorded in [runs/](runs/runs.rst): r07 to r09 on the RTL of commit `8653560`, earlier runs on that of commit `e0bf66e`. Slack figures are the flow's, with parasitics estimated from placement or global route, not sign-off figures.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 35 ps uncertainty | 850 MHz (1.176 ns) | WNS +0.6 ps, TNS 0 after global route; +13.4 ps at placement | run r09 |
| Hold at FF, 8 ps uncertainty | met | repaired in the flow with a 15 ps margin (497 hold buffers); not yet judged by sign-off | run r09 |
| Ring clock, asynchronous | 100 MHz | met (slack above 5.7 ns at placement) | run r03 |
| Port budgets | per edge, as specified | constraints pass `signoff --early` (sdc, constrained, exceptions) | `make ci-flow` |
| SLVT share | at most 25% of cells | 3.2% (2,240 of 70,556 cells, most of them clock buffers) | run r09, `scripts/slvt_share.tcl` |
| Clock skew | 80 ps | 56.7 ps SS, 47.2 ps TT, 43.2 ps FF, macro clock pins included, wires estimated | run r09, `scripts/clock_skew.tcl` |
| Insertion delay | 350 ps | 321.4 ps SS, 245.1 ps TT, 204.8 ps FF, wires estimated | run r09 |
| Idle standard-cell power | at most 15% of full load | 12.4% (3.33 of 26.80 mW at TT) on the global-route netlist; 15.9% with r07's BUFx24 tree | run r09, `scripts/idle_power.tcl` |
| Outline | rectangle 1.4:1 at 48% | core 186.46 x 132.57 um, die 1.400:1; 47.8% after global route | run r09, `scripts/outline.tcl` |
| Pin sides | load pipes west, store pipes north, drain east, ring and clocks south | placed so | `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, global route overflow 0; mesh on M8/M9 | run r09 |
| Static IR drop | 3% per rail at 1.0 mW per macro | not measured | |
| Size | about 48,000 placed cells | 66,437 after synthesis, 70,556 after global route, at the smallest legal entry count (81) (open) | run r09 |
| Throughput | 2 store writes, 2 lookups, 1 drain per cycle | 2.0, 2.0, 1.0 | bench run `test=workload` |
| Bench, coverage, mutants | pass | pass | `signoff run --only lock,design,bench,coverage,mutants` |
| Logic checks on a layout netlist | pass | equiv, rtl, crossings, structure and gatesim (22 of 22) pass on r07's global-route netlist, which detailed routing leaves unchanged; structure lists `dr_addr[2:0]` as constant, and gatesim passed once a testbench fault was fixed (record r07) | `signoff run -D stage=5_1_grt --only equiv,rtl,structure,crossings,gatesim` |

## What is open

- Detailed routing, fill and the GDS, then the full `signoff run` in both modes (timing with extracted parasitics, hold, power, IR drop, DRC, LVS, gate-level simulation on the final netlist). Until it has run, no miss of those checks is listed in `signoff/pending`. Detailed routing is slow on this design: r07's first pass took 57 minutes at 12 threads and left 37,684 markers, most of them on M2, where the cell pins are reached, and it was stopped at 60% of its second pass (22,594 markers). Detailed routing of r06 was stopped twice, the second time after nearly three hours in its second iteration, for r07 on the current RTL. Run r09 keeps global routes off M2 (adjustments of 0.5 on M2 and 0.35 on M3, 27% less demand on M2 than r07); its first detailed-route pass (56 minutes at 12 threads, then stopped) left 26,664 markers against r07's 37,684, and 38% fewer on M2.
- `make signoff` has not yet run from a clean checkout to its end; the stages ran one by one in the runs named.
- Skew, insertion and idle power must be read again on the extracted layout.
- Size: about 38% more cells than the planned 48,000 after synthesis, and 47% more after global route, even at 81 entries, the smallest count the specification accepts. No logic was cut or added for size.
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
