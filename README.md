# Autonoe-FC delay-Doppler fragment combiner

The combiner is the delay-Doppler fragment combiner of a UWB tracking anchor. It takes 64-tap channel
impulse response fragments from the correlator on an AXI4-Stream port, shifts, rotates and adds every
fragment of a ranging exchange coherently into `LANES` x 8 range-rate and carrier-drift hypotheses, and
sends the best hypothesis, its peak and its first path to the location processor. It is one flat hardened
block, `combiner`, in sky130hd at 110 MHz, with one 512x32 SRAM bank per lane and two 256x32 SRAMs.
`LANES` is 9. It is delivered in two outlines from one netlist: revision A, and revision B with the north
edge 4% of the die height lower.

![Revision A, routed](doc/layout_reva.png)

Revision A of release 1.1 (run `reva-v13`) after routing and the functional ECO. Five lanes and a bay
stand in the north row, four lanes, the staging buffer and the result buffer in the south row, and the
logic band runs between them (`doc/plan.rst`). Revision B: [doc/layout_revb.png](doc/layout_revb.png).

## Targets

The figures are release 1.1's, from the clean `make signoff` run of commit 781ba5b (runs `reva-v13` and
`revb-v13`, signoff 1.6d). Excerpts are in `runs/signoff.rst` and the figures in `runs/signoff.csv`.

| Target | Specification | Revision A | Revision B | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS with the release bars, 31 checks | PASS with the release bars, 31 checks | met |
| Setup, ss_100C_1v60, func | 9.09 ns | +0.206 ns | +0.203 ns | met |
| Hold, all corners | >= 0 | +0.107 ns | +0.107 ns | met |
| Recovery | >= 0 | +0.66 ns | +0.55 ns | met |
| Setup, shift mode, 40 ns | >= 0 | +0.437 ns | +0.599 ns | met |
| Cycles per fragment | <= 512 | 512.0 | same netlist | met |
| Latency, last tap to first report beat | <= 640 without contention | 624, but 658 to 794 behind 7 to 9 stored discarded fragments | same netlist | one listed miss |
| Utilization | 50% at start | 49.8% at the floorplan, 55.8% routed | 62.5% routed | met |
| Static IR drop | <= 3% | 1.25% | 1.31% | met |
| Power, workload, tt | none | 261.5 mW | 260.3 mW | recorded |
| Router markers, DRC, LVS, antennas | 0, pass | 0, pass, pass, pass | 0, pass, pass, pass | met |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over | 0 pins over | met |
| Clock-pin slew at tt, registers, SRAMs | <= 150 ps | 114.1, 139 ps | 138.1, 135 ps | met |
| Register clock skew (project's limit) | <= 0.30 ns | 0.242 ns by sign-off, 0.254 ns by the project's check | 0.267 ns, 0.280 ns | met |
| Routing headroom in the band (project's limit) | <= 2% of gcell edges over 90% | 0.04% / 0.42% routed | 0.08% / 0.13% routed | met |
| Pins and logic of B against A | identical | - | 0 changes | met |
| Cells | about 80,000 | 76,483 | same netlist | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | same RTL | met |
| Mutants killed, all and control | >= 85%, >= 70% | 27 of 30, 16 of 20 | same RTL | met |

## What is closed and what is open

Closed in release 1.1:

- Both revisions pass sign-off with the release bars, from one netlist (`doc/release.rst`).
- A final fragment after a header with no idle cycle, or behind a discarded fragment, reports within 640
  cycles (691 in release 1.0), but for the listed miss below. The change reached the routed layouts of release 1.0 as a functional ECO of
  338 cells, proved equal to the new RTL (`runs/functional_eco.rst`).
- Port slack read with the delivered views lies within 0.05 ps of sign-off's (`doc/integration.rst`).
- The 50% starting utilization, routing headroom in the band, SRAM clock-pin slew, and proofs of the seven
  mutants that survive sign-off's draws (`runs/`).

Open:

- Release 1.2 (spare base and metal-only ECO) is in progress, and its figures are not yet recorded.
- Listed miss of release 1.1: a final fragment behind seven to nine stored discarded fragments reports
  658 to 794 cycles after its earliest start, and up to 828 behind more in scratch runs. The RTL change of
  release 1.2 removes it (`runs/rtl_changes.rst`).
- Weaknesses of release 1.1, each in `doc/release.rst`: lane 0's SRAM clock pin in revision B, the ECO's
  cell sizes, `combiner.v` without antenna diodes, two SRAM proofs, reset skew simulated on the RTL only,
  and revision B's setup slack and skew after the ECO.

## Building and testing

The test command, which CI runs, is `make test`. It checks the reference model, runs the sign-off
command's lock, design, bench, coverage and mutant checks, lays out both revisions at full size through
detailed routing, and runs the project's own checks with their seen-to-fail cases. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds release 1.0, release 1.1 and the spare base from a clean checkout, each in a
folder of its own under `build/` and held to its checksums, takes both revisions to release 1.2 by the
metal-only ECO and on to GDS, builds and checks their hand-off views, runs the sign-off command on each
with the release bars and then every check of the project's own. Each step is logged under
`build/signoff_steps/`. `make release-1.0`, `make release-1.1` and `make release-1.2-base` rebuild one
release alone. The steps and the history of each release are in `doc/release.rst`, and how the chip uses
the views in `doc/integration.rst`.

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
