# Autonoe-FC delay-Doppler fragment combiner

The combiner is the delay-Doppler fragment combiner of a UWB tracking anchor. It takes 64-tap channel
impulse response fragments from the correlator on an AXI4-Stream port, shifts, rotates and adds every
fragment of a ranging exchange coherently into `LANES` x 8 range-rate and carrier-drift hypotheses, and
sends the best hypothesis, its peak and its first path to the location processor. It is one flat hardened
block, `combiner`, in sky130hd at 110 MHz, with one 512x32 SRAM bank per lane and two 256x32 SRAMs.
`LANES` is 9. It is delivered in two outlines from one netlist: revision A, and revision B with the north
edge 4% of the die height lower.

![Revision A, routed](doc/layout_reva.png)

Revision A of release 1.4 (run `reva-v16`): five lanes and a bay in the north row, four lanes, the staging
buffer and the result buffer in the south row, and the logic band between them with 68 groups of spare
cells (`doc/plan.rst`). Revision B: [doc/layout_revb.png](doc/layout_revb.png).

## Targets

The figures are release 1.4's, from the clean `make signoff` run of commit fcc5830 (runs `reva-v16` and
`revb-v16`, signoff 1.6d), unless a row names another run. Excerpts are in `runs/signoff.rst`.

| Target | Specification | Revision A | Revision B | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS with the release bars, 30 checks | PASS with the release bars, 31 checks | met |
| Setup, ss_100C_1v60, func | 9.09 ns | +0.413 ns | +0.124 ns | met |
| Hold, all corners | >= 0 | +0.043 ns | +0.110 ns | met |
| Recovery | >= 0 | +1.15 ns | +1.12 ns | met |
| Setup, shift mode, 40 ns | >= 0 | +1.958 ns | +1.101 ns | met |
| Cycles per fragment | <= 512 | 512.0 | same netlist | met |
| Latency, last tap to first report beat | <= 640 without contention | 624, and 627 or 628 where a stored final fragment's last tap comes at or after its earliest start | same netlist | met |
| Utilization | 50% at start | 49.8% at the floorplan, 56.5% routed with spares (55.6% without) | 62.8% routed with spares (61.8% without) | met |
| Static IR drop | <= 3% | 1.22% | 1.31% | met |
| Power, workload, tt | none | 258.4 mW | 259.6 mW | recorded |
| Router markers, DRC, LVS, antennas | 0, pass | 0, pass, pass, pass | 0, pass, pass, pass | met |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over | 0 pins over | met |
| Clock-pin slew at tt, registers, SRAMs | <= 150 ps | 127.5 ps, 54 ps | 128.8 ps, 72 ps | met |
| Register skew (project's limit) | <= 0.30 ns | 0.204 ns by sign-off, 0.214 ns by the project's check | 0.221 ns by sign-off, 0.232 ns by the check | met |
| Routing headroom in the band (project's limit) | <= 2% of gcell edges over 90% | 0.00% / 0.00% global, 0.04% / 0.26% routed | 0.00% / 0.06% global, 0.23% / 0.14% routed | met |
| Pins and logic of B against A | identical | - | 0 changes | met |
| Delivered constraints, port slack against sign-off | within 10 ps | 6,221 paths, widest 0.05 ps apart | 6,225 paths, widest 0.05 ps apart | met |
| Spare cells | plan: 1 to 2% | 1,360 cells, 14,974 um2, all unused | same | met |
| Cells | about 80,000 | 76,158 synthesized | same netlist | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | same RTL | met |
| Mutants killed, all and control | >= 85%, >= 70% | 27 of 30, 16 of 20 | same RTL | met |

## What is closed and what is open

Closed in release 1.4:

- A stored fragment that is dropped in the cycle at which its bank frees is no longer loaded. Before, it
  was loaded all the same, so the exchange's report and later reports carried wrong data. The bench's
  `backpressure` run steps the dropping beat one edge at a time across that cycle, for a cut by the next
  header, for `tlast` before tap 63 and for tap 63 without `tlast`. On release 1.3's RTL it fails at
  exactly that edge, and on release 1.4 every report equals the model's (`runs/rtl_changes.rst`). The
  latency figures are unchanged.
- A new layout of both revisions from the RTL, by release 1.3's flow and floorplan with its 68 groups of
  spare cells (1,360 cells), no cell of the base layout moved by the spare stage. Both revisions pass
  sign-off with the release bars from one netlist in the clean run of fcc5830 (2 h 31 min, 29 steps, all passed), and both
  revisions' GDS and LEF rebuild to the recorded checksums in it (`doc/release.rst`, `runs/signoff.rst`).
  Revision B's setup margin rises from +0.040 to +0.124 ns.
- Carried from release 1.3: stored fragments that are combined are delivered while they arrive, so the
  640-cycle latency bound holds for slow stored fragments, the west macros are mirrored so that every SRAM
  clock pin reads well under 150 ps, and the pins are release 1.2's.

Open:

- Hold at the fast corner is +0.043 ns in revision A, on a scan data input in functional mode.
- The new bench cases pause the dropped fragment after 15 taps only (63 where tap 63 has no `tlast`),
  never give it markers, and run with `m_axis_tready` at 1. No aim confirms that a drop met the bank's
  release, and `make test-latency-bounds` does not run them. The `backpressure` run now takes 503,343
  cycles against its watchdog of 600,000.
- After detailed routing a few gcell edges of the band carry more wires than tracks (worst 104.5% in revision A),
  although the share over 90% meets the project's limit.
- The bench's twelve runs take 38.6 to 56.5 s together, against the 40 s that the sign-off command asks
  for; it notes that this makes its gate-level and mutant runs slow, and they passed.
- The bench's aim for a header-only start held by `load_done` is met between stored discards
  (`discard_rows`). The paced-source case has five exchanges, and the resets inside a delivery use one
  stored case.
- Releases 1.3 and 1.4 each change every mask, and the spares have not yet carried a metal-only change
  that met timing (release 1.2's trials, `runs/metal_eco.rst`). The ECO flow of releases 1.1 and 1.2 is not
  run by the build.
- Weaknesses carried from earlier releases, each in `doc/release.rst`: `combiner.v` without antenna
  diodes, the staging SRAM's proof caveat (its reads follow its writes by one cycle in the bench), reset
  skew simulated on the RTL only, and the equivalent mutants of the discard decision.
- The locked limits' `cells = 160000` reads as "cells planned" in sign-off, against the specification's
  80,000; the design is held to about 80,000 (76,158 synthesized).

## Building and testing

The test command, which CI runs, is `make test`. It checks the reference model, runs the sign-off
command's lock, design, bench, coverage and mutant checks, lays out both revisions at full size through
detailed routing and the spare stage, and runs the project's own checks with their seen-to-fail cases.
It ends with a line `N passed, N failed`. In a fresh clone of 5cbe6e3 with an empty HOME it passed 23 of 23 in 66 minutes, beside other runs; later commits change only records and documents.

`make signoff` lays out both revisions from a clean checkout to GDS, the base layout in `build/layout`
and the spare stage in `build/`, builds and checks their hand-off views and holds them to the release
checksums, runs the sign-off command on each with the release bars and then every check of the
project's own. Each step is logged under `build/signoff_steps/`. The steps and the history of each
release are in `doc/release.rst`, and how the chip uses the views in `doc/integration.rst`.

Releases 1.0 to 1.2 were a chain of ECOs on routed layouts. Their flow (`flow/functional_patch.py`,
`flow/functional_eco.tcl`, `flow/metal_eco.tcl`, `flow/cone_timing.tcl`, `flow/metal.mk`,
`tools/metal.mk`, `tools/spare_map.tcl` and the RTL diffs in `rtl/`) stays in the tree outside the build,
and runs at commit 6b02adf, whose `make signoff` rebuilds each of those releases to its checksums.
Release 1.3 is rebuilt to its checksums by `make signoff` at commit 52db119.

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
