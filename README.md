# Autonoe-FC delay-Doppler fragment combiner

The combiner is the delay-Doppler fragment combiner of a UWB tracking anchor. It takes 64-tap channel
impulse response fragments from the correlator on an AXI4-Stream port, shifts, rotates and adds every
fragment of a ranging exchange coherently into `LANES` x 8 range-rate and carrier-drift hypotheses, and
sends the best hypothesis, its peak and its first path to the location processor. It is one flat hardened
block, `combiner`, in sky130hd at 110 MHz, with one 512x32 SRAM bank per lane and two 256x32 SRAMs.
`LANES` is 9.

![Revision A, routed](doc/layout_reva.png)

Revision A after routing: five banks and the result buffer in the north row (FS), the staging buffer and four banks in the south row (N), logic in the band between.

## Targets and results

Figures are from revision A's whole sign-off run on the layout built by the flow of commit ebd2a0a
(report `build/signoff/combiner/report.json`, run record `runs/route_reva.rst`), with the bench
figures from the same run. Revision B has no routed layout yet.

| Target | Specification | Measured (revision A) | Status |
|---|---|---|---|
| Clock, ss_100C_1v60, func | 9.09 ns | setup WNS -1.031 ns (322 endpoints), recovery -0.021 ns | open |
| Hold, ss and ff | >= 0 | +0.120 ns | met |
| Shift mode, 40 ns | >= 0 | setup +0.911 ns, hold +0.120 ns | met |
| Cycles per fragment | <= 512 | 512.0 | met |
| Latency, last tap to first report beat | <= 640 | 610 | met |
| Starting utilization | 50% | 37.2% placed (core sized for 30%) | open |
| Static IR drop | <= 3% | 1.24% | met |
| Power (workload, tt) | none | 278.8 mW | recorded |
| Router markers, DRC, LVS, antennas | 0 | 0, pass, pass, pass | met |
| Slew, capacitance | Liberty and SDC | 62 slew and 12 capacitance misses | open |
| Clock-pin slew at tt | <= 150 ps | 274 ps behind tap-word gates | open |
| Cells | about 80,000 | 76,557 synthesized (LANES = 9) | met |
| Coverage, lines and branches | >= 90% | 99.8%, 99.7% | met |
| Mutants, all and control | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | met |

## What is closed and what is open

The design is not signed off. Revision A's whole sign-off run ends SIGNOFF FAIL on slack,
clocks, electrical and record; its other 26 checks pass, among them bench, gate simulation,
equivalence, RTL match, crossings, DRC, LVS, antennas, grid and IR drop. Every miss stands in
`signoff/pending` with its figure.

Open:

- Routing congestion sets the outline. At the specification's 50% starting utilization the band
  between the SRAM rows did not route on met1 to met4 (about 1,530 nets across the band against
  about 1,200 horizontal tracks, `runs/first_route.rst`). Taller bands, lower placement density,
  register clusters, fan-in cone clusters and a fenced crossbar at the band's centre were tried;
  the layout routes only with the core sized for 30%. The 50% target stays open.
- Setup at the slow corner misses by 1.03 ns on the crossbar bank select, which crosses the
  crowded band; slew and capacitance misses are on nets the ECO routed again.
- Revision B (north edge 4% lower, same pins, same stitched netlist) overflows at global route
  and has no detailed route, GDS or sign-off yet.
- RTL freeze is not declared.

Closed: specification and reference model, full RTL at `LANES = 9` (nearest 80,000 cells at the
first synthesis, `runs/first_synthesis.rst`), the bench with ten runs, coverage and mutants in CI,
revision A routed to GDS with an ECO stage, equivalence of the synthesized and layout netlists to
the RTL, the scan shift simulation of all 16 chains and the four-state reset simulation.

Note that the locked limit `cells = 160000` states twice the specification's 80,000 cells; the
project holds itself to the specification's figure (pending row `size_limit`).

## Building and testing

The test command, which CI runs, is:

    make test

It checks the reference model and the generated cases, runs the sign-off command's lock, design, bench,
coverage and mutant checks, synthesizes and lays out the design at full size, runs the sign-off command's
early check on the placed layout, the floorplan and scan check, and the equivalence of the synthesized
netlist to the RTL. It ends with a line `N passed, N failed`.

`make signoff` rebuilds both revisions from a clean checkout to GDS and runs the sign-off command and the
project's own checks on them. Other targets are listed in the Makefile.

The project needs the `signoff` command of this machine (the sign-off), OpenROAD, OpenROAD-flow-scripts,
KLayout, Verilator, Python 3 and the sky130A kit with its SRAM macros. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`interface.rst`), design plan with floorplan and clocking (`plan.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench and SRAM simulation models |
| `tests/` | generated cases, scan and reset simulations, broken inputs for the checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree, routing and ECO scripts and settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
