# Autonoe-FC delay-Doppler fragment combiner

The combiner is the delay-Doppler fragment combiner of a UWB tracking anchor. It takes 64-tap channel
impulse response fragments from the correlator on an AXI4-Stream port, shifts, rotates and adds every
fragment of a ranging exchange coherently into `LANES` x 8 range-rate and carrier-drift hypotheses, and
sends the best hypothesis, its peak and its first path to the location processor. It is one flat hardened
block, `combiner`, in sky130hd at 110 MHz, with one 512x32 SRAM bank per lane and two 256x32 SRAMs.
`LANES` is 9. It is delivered in two outlines from one netlist: revision A, and revision B with the north
edge 4% of the die height lower.

![Revision A, routed](doc/layout_reva.png)

Revision A of release 1.3 (run `reva-v15`): five lanes and a bay in the north row, four lanes, the staging
buffer and the result buffer in the south row, and the logic band between them with 68 groups of spare
cells (`doc/plan.rst`). Revision B: [doc/layout_revb.png](doc/layout_revb.png).

## Targets

The figures are release 1.3's, from the clean `make signoff` run of commit 71d3246 (runs `reva-v15` and
`revb-v15`, signoff 1.6d), unless a row names another run. Excerpts are in `runs/signoff.rst`.

| Target | Specification | Revision A | Revision B | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS with the release bars, 30 checks | PASS with the release bars, 31 checks | met |
| Setup, ss_100C_1v60, func | 9.09 ns | +0.229 ns | +0.040 ns | met |
| Hold, all corners | >= 0 | +0.060 ns | +0.104 ns | met |
| Recovery | >= 0 | +0.90 ns | +0.46 ns | met |
| Setup, shift mode, 40 ns | >= 0 | +0.460 ns | +0.239 ns | met |
| Cycles per fragment | <= 512 | 512.0 | same netlist | met |
| Latency, last tap to first report beat | <= 640 without contention | 624, and 627 or 628 where a stored final fragment's last tap comes at or after its earliest start | same netlist | met |
| Utilization | 50% at start | 49.9% at the floorplan, 56.0% routed with spares (55.1% without) | 62.8% routed with spares (61.9% without) | met |
| Static IR drop | <= 3% | 1.19% | 1.26% | met |
| Power, workload, tt | none | 257.1 mW | 257.7 mW | recorded |
| Router markers, DRC, LVS, antennas | 0, pass | 0, pass, pass, pass | 0, pass, pass, pass | met |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over | 0 pins over | met |
| Clock-pin slew at tt, registers, SRAMs | <= 150 ps | 138.2 ps, 75 ps | 133.2 ps, 54 ps | met |
| Register skew (project's limit) | <= 0.30 ns | 0.217 ns by sign-off, 0.228 ns by the project's check | 0.228 ns by sign-off, 0.239 ns by the check | met |
| Routing headroom in the band (project's limit) | <= 2% of gcell edges over 90% | 0.00% / 0.00% global, 0.05% / 0.29% routed | 0.00% / 0.10% global, 0.29% / 0.37% routed | met |
| Pins and logic of B against A | identical | - | 0 changes | met |
| Delivered constraints, port slack against sign-off | within 10 ps | 6,229 paths, widest 0.04 ps apart | 6,213 paths, widest 0.05 ps apart | met |
| Spare cells | plan: 1 to 2% | 1,360 cells, 14,974 um2, all unused | same | met |
| Cells | about 80,000 | 76,525 synthesized | same netlist | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | same RTL | met |
| Mutants killed, all and control | >= 85%, >= 70% | 27 of 30, 16 of 20 | same RTL | met |

## What is closed and what is open

Closed in release 1.3:

- Both revisions pass sign-off with the release bars from one netlist in the clean run of 71d3246
  (2 h 15 min, 29 steps, all passed), and both revisions' GDS and LEF rebuild to the recorded
  checksums in it (`doc/release.rst`, `runs/signoff.rst`).
- The 640-cycle latency bound for slow stored fragments: a stored fragment that is combined is delivered
  as soon as its bank is free, its reads one cycle behind its writes. A final fragment stored behind two
  sweeps whose taps pause inside it reported 691 cycles after its earliest start, and a source paced at
  511 cycles per fragment 685. They now read 628 and 624. The bench times `slow_first` again and adds
  these cases, cuts of a fragment whose delivery has started and resets inside such a delivery, and
  `make test-latency-bounds` holds them to their figures (`runs/rtl_changes.rst`).
- A new layout of both revisions with the spare plan's 68 groups of spare cells (1,360 cells), no cell of
  the base layout moved by the spare stage. Revision B's register skew is back under the project's
  0.30 ns (0.239 ns by its check), and the west macros are mirrored so that every SRAM clock pin reads at
  most 75 ps at tt, which closes the weakness of lane 0's clock pin (`runs/sram_clock.rst`).
- The pins are release 1.2's: the 106 signal pins of revision A lie where the floorplan of commit
  6b02adf's flow puts them, in the same order, and revision B keeps revision A's pins and logic.
- The specification states the delivery of stored fragments, defines contention, and settles the
  configuration port's beat count, `s_axis_tready` after reset and the fragment count of the report
  (`doc/interface.rst`).

Open:

- Revision B meets setup by +0.040 ns at sign-off (+0.229 ns in revision A), which leaves little for a
  later change on B. Hold at the fast corner is +0.060 ns in revision A (+0.107 ns in release 1.2).
- After detailed routing a few gcell edges of the band carry more wires than tracks (worst 112% in
  revision B), although the share over 90% meets the project's limit.
- The bench's twelve runs take 29 to 47 s together, against the 40 s that the sign-off command asks
  for; it notes that this makes its gate-level and mutant runs slow, and they passed.
- The bench's aim for a header-only start held by `load_done` now meets it between stored discards
  (`discard_rows`); the first-marked situation that `slow_first` used to reach no longer arises. The
  paced-source case has five exchanges, and the new resets use one stored case.
- Release 1.3 changes every mask against release 1.2, and the spares have not yet carried a metal-only
  change that met timing (release 1.2's trials, `runs/metal_eco.rst`). The ECO flow of releases 1.1 and
  1.2 is no longer run by the build.
- Weaknesses carried from earlier releases, each in `doc/release.rst`: `combiner.v` without antenna
  diodes, the staging SRAM's proof caveat (its reads now follow its writes by one cycle in the bench),
  reset skew simulated on the RTL only, and the equivalent mutants of the discard decision.
- The locked limits' `cells = 160000` reads as "cells planned" in sign-off, against the specification's
  80,000; the design is held to about 80,000 (76,525 synthesized).

## Building and testing

The test command, which CI runs, is `make test`. It checks the reference model, runs the sign-off
command's lock, design, bench, coverage and mutant checks, lays out both revisions at full size through
detailed routing and the spare stage, and runs the project's own checks with their seen-to-fail cases.
It ends with a line `N passed, N failed`. In a fresh clone of a338863 with an empty HOME it passed 23 of 23 in 64 minutes, beside other runs; later commits change only records and documents.

`make signoff` lays out both revisions from a clean checkout to GDS, the base layout in `build/layout`
and the spare stage in `build/`, builds and checks their hand-off views and holds them to the release
checksums, runs the sign-off command on each with the release bars and then every check of the
project's own. Each step is logged under `build/signoff_steps/`. The steps and the history of each
release are in `doc/release.rst`, and how the chip uses the views in `doc/integration.rst`.

Releases 1.0 to 1.2 were a chain of ECOs on routed layouts. Their flow (`flow/functional_patch.py`,
`flow/functional_eco.tcl`, `flow/metal_eco.tcl`, `flow/cone_timing.tcl`, `flow/metal.mk`,
`tools/metal.mk`, `tools/spare_map.tcl` and the RTL diffs in `rtl/`) stays in the tree outside the build,
and runs at commit 6b02adf, whose `make signoff` rebuilds each of those releases to its checksums.

The project needs:

- the machine's `signoff` command, which is the project's sign-off
- OpenROAD and its static timer `sta`, and OpenROAD-flow-scripts
- KLayout, Verilator, and Python 3 with NumPy
- the sky130A kit with its SRAM macros

The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed
in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`interface.rst`), plan with floorplan and clocking (`plan.rst`), integration and release notes, review table (`design_review.rst`), layout pictures |
| `rtl/` | SystemVerilog RTL, and the RTL changes of releases 1.1 and 1.2 |
| `model/` | reference model and case generator |
| `tb/`, `tests/` | testbench, SRAM models, cases and the checks' test inputs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts and settings, and the ECO scripts of releases 1.1 and 1.2 |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, sign-off figures, run records, release checksums |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
