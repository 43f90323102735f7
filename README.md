# Autonoe-FC delay-Doppler fragment combiner

The combiner is the delay-Doppler fragment combiner of a UWB tracking anchor. It takes 64-tap channel
impulse response fragments from the correlator on an AXI4-Stream port, shifts, rotates and adds every
fragment of a ranging exchange coherently into `LANES` x 8 range-rate and carrier-drift hypotheses, and
sends the best hypothesis, its peak and its first path to the location processor. It is one flat hardened
block, `combiner`, in sky130hd at 110 MHz, with one 512x32 SRAM bank per lane and two 256x32 SRAMs.
`LANES` is 9. It is delivered in two outlines from one netlist: revision A, and revision B with the north
edge 4% of the die height lower.

![Revision A, routed](doc/layout_reva.png)

Revision A of release 1.2 (run `reva-v14`): five lanes and a bay in the north row, four lanes, the staging
buffer and the result buffer in the south row, and the logic band between them with 68 groups of spare
cells (`doc/plan.rst`). Revision B: [doc/layout_revb.png](doc/layout_revb.png).

## Targets

The figures are release 1.2's, from the clean `make signoff` run of commit 357b747 (runs `reva-v14` and
`revb-v14`, signoff 1.6d), unless a row names another run. Excerpts are in `runs/signoff.rst`.

| Target | Specification | Revision A | Revision B | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS with the release bars, 31 checks | PASS with the release bars, 31 checks | met |
| Setup, ss_100C_1v60, func | 9.09 ns | +0.203 ns | +0.205 ns | met |
| Hold, all corners | >= 0 | +0.107 ns | +0.107 ns | met |
| Recovery | >= 0 | +0.65 ns | +0.51 ns | met |
| Setup, shift mode, 40 ns | >= 0 | +0.413 ns | +0.527 ns | met |
| Cycles per fragment | <= 512 | 512.0 | same netlist | met |
| Latency, last tap to first report beat | <= 640 without contention | 624 in every measured report, behind 1 to 16 stored discarded fragments too | same netlist | met |
| Utilization | 50% at start | 49.8% at the floorplan, 56.7% routed with spares (55.8% without) | 63.5% on the spare base; not run on release 1.2 in this run | met |
| Static IR drop | <= 3% | 1.25% | 1.31% | met |
| Power, workload, tt | none | 261.7 mW | 260.6 mW | recorded |
| Router markers, DRC, LVS, antennas | 0, pass | 0, pass, pass, pass | 0, pass, pass, pass | met |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over | 0 pins over | met |
| Clock-pin slew at tt, registers, SRAMs | <= 150 ps | 114.1, 139 ps | 132.7, 135 ps | met |
| Register skew (project's limit) | <= 0.30 ns | 0.241 ns by sign-off, 0.253 ns by the project's check | 0.318 ns by sign-off, 0.334 ns by the check (0.282 on the spare base) | not met in B |
| Routing headroom in the band (project's limit) | <= 2% of gcell edges over 90% | 0.00% / 0.00% global, 0.03% / 0.46% routed | not run in this run (the step stopped at B's clock check) | met in A |
| Pins and logic of B against A | identical | - | 0 changes | met |
| Changes against the spare base (frozen) | ports, pins, pin order, outline and tree kept | kept; 725 cells added, 636 removed, 6 resized, 13 moved, 2,593 nets rerouted | kept; 785 cells added, 658 removed, 9 resized, 71 moved, 4,322 nets rerouted | met |
| Delivered constraints, port slack against sign-off | within 10 ps | 6,214 paths, widest 0.03 ps apart | 6,212 paths, widest 0.03 ps apart | met |
| Spare cells | plan: 1 to 2% | 1,360 cells, 14,974 um2, all unused | same | met |
| Cells | about 80,000 | 76,680 synthesized | same netlist | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | same RTL | met |
| Mutants killed, all and control | >= 85%, >= 70% | 27 of 30, 16 of 20 | same RTL | met |
| Metal-only ECO | base layers kept | not met: best trial -4.13 ns | -3.24 ns | not met |

## What is closed and what is open

Closed in release 1.2:

- Both revisions pass sign-off with the release bars from one netlist in the clean run of 357b747
  (2 h 24 min), and releases 1.0, 1.1, the spare base and 1.2 rebuild to their recorded checksums in it
  (`doc/release.rst`, `runs/signoff.rst`). One step of that run failed, below.
- Spare cells: 68 groups, 1,360 cells, in both revisions' base layers. The spare base is signed off on its
  own (revision A PASS, 30 checks; revision B PASS, 30 checks) and frozen. The project's scan trace, floorplan and
  scan check, clock check, utilization and equivalence know unused spares by name (`doc/plan.rst`, Spare
  cells).
- The 640-cycle latency bound with no listed miss: a stored fragment that is to be discarded passes on its
  header alone, and the bench holds every final fragment to 640 and measures 624, behind 1 to 16 stored
  discarded fragments at 0 and 8 idle cycles among the rest (`runs/rtl_changes.rst`). The change went in
  as a functional ECO on the spare base, which rebuilds the staging buffer's logic from the new synthesis
  (246 cells) and is proved equal to the new RTL (`runs/functional_eco.rst`).
- Port slack read with the delivered views lies within 10 ps of sign-off's (`doc/integration.rst`), and
  the 50% starting utilization, routing headroom, SRAM clock-pin slew and the mutant proofs hold.

Open:

- The metal-only ECO is not met. The patch fitted the spares by count, but the best of three trials missed
  setup by 4.13 ns, since the spares near the staging buffer were too few for its cone, and that patch
  later proved incomplete (`runs/metal_eco.rst`, which is also the evidence for the next spare plan).
- Revision B's register skew: 0.334 ns by the project's check on release 1.2, over its 0.30 ns limit
  (0.280 in release 1.1, 0.282 on the spare base; sign-off reads 0.318 ns and passes), so the clean run's
  `layout-checks` step failed, and revision B's utilization and headroom were not checked in it. The
  cause is not yet analysed; the ECO rerouted 4,322 nets of revision B. Setup is +0.205 ns (+0.203 in
  release 1.1). Both margins at each stage are in `doc/release.rst`.
- The patch derivation finds changed registers on random patterns and reuses nets matched by value, which
  missed a rare change in release 1.2; the staging buffer is now taken whole, and for other units only the
  equivalence proofs would catch such a miss (`runs/functional_eco.rst`).
- The metal-only trials were mapped onto the spares before the spare base was signed off, and the spare
  base was signed off in runs with `--record`, which the command does not take with `--release`
  (`runs/signoff.rst`).
- Weaknesses carried from release 1.1, each in `doc/release.rst`: lane 0's SRAM clock pin in revision B,
  `combiner.v` without antenna diodes, the staging SRAM's proof caveat, reset skew simulated on the RTL
  only, and the equivalent mutants of the discard decision.
- The locked limits' `cells = 160000` reads as "cells planned" in sign-off, against the specification's
  80,000; the design is held to about 80,000 (76,691 synthesized).

## Building and testing

## Building and testing

The test command, which CI runs, is `make test`. It checks the reference model, runs the sign-off
command's lock, design, bench, coverage and mutant checks, lays out both revisions at full size through
detailed routing, and runs the project's own checks with their seen-to-fail cases. It ends with a line
`N passed, N failed`. In a fresh clone of f66665f with an empty HOME it passed 26 of 26 in 52 minutes.

`make signoff` rebuilds release 1.0, release 1.1 and the spare base from a clean checkout, each in a
folder of its own under `build/` and held to its checksums, takes both revisions to release 1.2 by the
functional ECO on the spare base and on to GDS, builds and checks their hand-off views, runs the
sign-off command on each with the release bars and then every check of the project's own. Each step is
logged under `build/signoff_steps/`. `make release-1.0`, `make release-1.1` and `make release-1.2-base`
rebuild one release alone, `make signoff-base-A` and `make signoff-base-B` sign off the spare base, and
`make metal-trial` builds the metal-only trial in `build/metal-trial`. The steps and the history of each
release are in `doc/release.rst`, and how the chip uses the views in `doc/integration.rst`.

The project needs:

- the machine's `signoff` command, which is the project's sign-off
- OpenROAD and its static timer `sta`, and OpenROAD-flow-scripts
- KLayout, Verilator, and Python 3 with NumPy
- the sky130A kit with its SRAM macros
- GNU patch, which takes later RTL changes back out for the earlier releases

The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed
in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`interface.rst`), plan with floorplan and clocking (`plan.rst`), integration and release notes, review table (`design_review.rst`), layout pictures |
| `rtl/` | SystemVerilog RTL and the changes of each release |
| `model/` | reference model and case generator |
| `tb/`, `tests/` | testbench, SRAM models, cases and the checks' test inputs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout and ECO scripts and settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, sign-off figures, run records, release checksums |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
