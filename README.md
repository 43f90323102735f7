# Autonoe-FC delay-Doppler fragment combiner

The combiner is the delay-Doppler fragment combiner of a UWB tracking anchor. It takes 64-tap channel
impulse response fragments from the correlator on an AXI4-Stream port, shifts, rotates and adds every
fragment of a ranging exchange coherently into `LANES` x 8 range-rate and carrier-drift hypotheses, and
sends the best hypothesis, its peak and its first path to the location processor. It is one flat hardened
block, `combiner`, in sky130hd at 110 MHz, with one 512x32 SRAM bank per lane and two 256x32 SRAMs.
`LANES` is 9. It is delivered in two outlines from one netlist: revision A, and revision B with the north
edge 4% of the die height lower.

![Revision A, routed](doc/layout_reva.png)

Revision A after routing and the ECO stage: five banks and the result buffer in the north row (FS), the
staging buffer and four banks in the south row (N), the logic band between them, the free south-east bay,
and the clock, reset and test pins in the central south channel. Revision B: [doc/layout_revb.png](doc/layout_revb.png).

## Targets and results

Figures are from the whole sign-off runs of the frozen design: RTL of commit 83357c4 (the RTL freeze),
laid out by the flow of commit f2354dd, whose ECO stage balances the routed clock tree on the open
extractor's reading (runs `reva-v10` and `revb-v10`), with the bench of commit 75e6a4e. Reports are in
`build/signoff/combiner/` and `build/signoff/combiner_revb/`, excerpts in `runs/signoff.rst`; the main
figures lie within 2% of those recorded in `runs/signoff.csv` from the runs before. The test
command in a fresh clone of commit 66e716c with an empty HOME, synthesis included, passed (18 passed, 0
failed, 27 minutes) and rebuilt the same routed DEF of both revisions and the same final DEF of revision A
as the signed-off layouts, byte for byte. Later commits change only
documents and run records.

| Target | Specification | Revision A | Revision B | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks, frozen included) | met |
| Clock, ss_100C_1v60, func | 9.09 ns | setup +0.100 ns | setup +0.066 ns | met |
| Hold, all corners | >= 0 | +0.099 ns | +0.112 ns | met |
| Recovery | >= 0 | +1.75 ns | +0.90 ns | met |
| Shift mode, 40 ns | >= 0 | met (slack check, both modes) | met | met |
| Cycles per fragment | <= 512 | 512.0 | same netlist | met |
| Latency, last tap to first report beat | <= 640 | 624 | same netlist | met |
| Starting utilization | 50% | 35.3% routed (core sized for 30%) | 39.1% | open |
| Static IR drop | <= 3% | 1.16% | 1.19% | met |
| Power (workload, tt) | none | 268.5 mW | 272.6 mW | recorded |
| Router markers, DRC, LVS, antennas | 0 | 0, pass, pass, pass | 0, pass, pass, pass | met |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over | 0 pins over | met |
| Clock-pin slew at tt | <= 150 ps | 125.7 ps | 116.7 ps | met |
| Pins and logic of B against A | identical | - | 0 changes (frozen), 106 pins alike | met |
| Cells | about 80,000 | 79,140 synthesized (`LANES` = 9) | same netlist | met |
| Coverage, lines and branches | >= 90% | 99.77%, 99.70% | same RTL | met |
| Mutants, all and control | >= 85%, >= 70% | 27 of 30, 16 of 20 | same RTL | met |
| Register clock skew | <= 0.30 ns (project's limit) | 0.245 ns by sign-off, 0.257 ns by `make check-clock` | 0.245 ns by sign-off, 0.257 ns by the check | met |

## What is closed and what is open

Closed:

- Revision A is signed off: `signoff run signoff/combiner.toml` ends SIGNOFF PASS with all 30 applicable
  checks passing, among them slack in both modes at all corners, electrical, clocks, crossings, RTL match,
  equivalence, gate simulation, DRC, LVS, antennas, grid and IR drop.
- Revision B is signed off: `signoff run signoff/combiner_revb.toml` ends SIGNOFF PASS with all 31 applicable
  checks passing, the `frozen` check against revision A included (logic, pins and pin order: 0 changes) and
  its own die-area goal (5.8047 mm2, at most 5.805 mm2). It lays out revision A's stitched netlist; its
  layout netlist is proved equal to the RTL (`make equiv-layout-b`) and its 16 chains shift (`make scan-shift-b`).
- Register clock skew within the project's 0.30 ns by sign-off's own reading and by the project's check:
  0.245 and 0.257 ns in both revisions (sign-off read 0.648 and 0.512 ns at first). The tree builder
  balances on estimated wires, and the routed wires speed the free-running and lane branches up by 0.25 to
  0.3 ns more than the tap-word branches, so the ECO stage balances the routed tree with delay cells ahead
  of early subtrees (`flow/clock_balance.tcl`). It times the tree on the open extractor's parasitics with
  the kit's max rules and cut resistances, as sign-off reads it, since the layout tool's own extraction read
  the spread 50 ps smaller (`runs/clock_skew.rst`). Port-register skew at the slow corner is 0.109 ns (A)
  and 0.101 ns (B).
- The seven mutants that survive sign-off's draws (clock-gate enables and `reset_done` in five lanes, the
  staging SRAM's clock phase, the lost reset of `u_ingest.tap_count`) are each proved on their unit to change
  no output from reset (`make prove-mutants`, about 20 s, in CI), and every proof is seen to fail on a planted
  fault (`make test-prove-mutants`). No survivor points to a missing test (`runs/mutant_proofs.rst`).
- Bench gap found by the first sign-off's mutant draw: lane 8's energy bit 27 stuck at 0 in the peak chain's
  compare survived. Two cases now make each lane win the cross-lane search by a single energy bit and catch
  it (`runs/mutants.rst`); the sign-off runs above include them.
- Specification, reference model, full RTL at `LANES = 9`, the bench (10 runs), coverage and mutants in CI;
  the RTL freeze (`runs/rtl_freeze.rst`); the review table with the runs that cover each finding
  (`doc/design_review.rst`).
- Own checks, each seen to fail once on a bad input: scan shift through all 16 chains of both revisions,
  four-state reset simulation, reset release skewed by one edge between parts (`make reset-skew`, 44 bench
  runs), SRAM read-after-write distance in the bench's runs (no read at the writing edge, banks at least 80
  cycles against the specification's 60), pin comparison between the revisions, register clock skew, utilization
  and band density, floorplan and scan check, routed-layout check, hand-off views check. The clock check's
  insertion and SRAM-offset limits are seen to fail with those limits set to zero (`make test-checks`).

Open:

- Starting utilization. At the specification's 50% the band between the SRAM rows does not route on met1 to
  met4 in the committed floorplan (17,234 gcell edges short). A rearranged floorplan with a bay over the
  crossbar and the staging buffer under it takes revision A at 50% through global and detailed routing
  with no gcell edge short and no router marker, though its ECO rounds did not converge and were stopped
  at -0.12 ns. Revision B in the same outline still leaves 6,222 edges short, and 899 even with revision A
  at 47%. Holding each lane in front of its bank during global placement made both revisions worse
  (16,373 and 38,356 edges short), so it is the band's wiring density, not the lanes' placement, that
  stops revision B. Both revisions must share one outline, so the core stays sized for 30%, and the routed
  layouts stand at 35.3% (A) and 39.1% (B). The six attempts are in `runs/utilization_50.rst`,
  `runs/first_route.rst` and `runs/fence_route.rst`. Pending row `utilization`.
- Limit misstatement: the locked `cells = 160000` states twice the specification's 80,000 cells; the design
  is held to the specification's figure (pending row `size_limit`).
- Weaknesses listed: the proof of the staging SRAM's clock-phase mutant holds under the bench's macro
  model, which returns an unknown word for a read of the word written in the same cycle. Under a model that
  returns the stored word it would also need the staging buffer never to do that, which stayed undecided
  after 15 minutes (`runs/mutant_proofs.rst`); in the bench's runs it reads a word at least 64 cycles after
  writing it (`make sram-gaps`, `runs/sram_gaps.rst`). The reset release
  skewed by one edge between parts is simulated on the RTL only, for 30 of the 4,096 masks, and the bench
  sees a lane only when it wins the report (`runs/reset_skew.rst`).
- Two SRAM clock pins (`clk0` of lane 0's bank and of the staging buffer) read 158 and 156 ps at
  tt_025C_1v80 in revision A by the project's own reading on sign-off's parasitics, as before the clock
  balance. Each sits on its macro's outer edge beside the die margin, which has no rows, so its leaf net runs
  394 and 474 um from a driver in the band. Sign-off's clock-pin check covers the flops only (125.7 ps at
  most), and the SRAMs' Liberty limits these pins to 0.5 ns.

## RTL freeze

The RTL is frozen at commit 83357c4 (`runs/rtl_freeze.rst`). From there on an RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/rtl_changes.rst`.

## Building and testing

The test command, which CI runs, is:

    make test

It checks the reference model and the generated cases, runs the sign-off command's lock, design, bench,
coverage and mutant checks, synthesizes and lays out both revisions at full size through detailed routing
and the ECO stage, runs the sign-off command's early check on the placed layout, the floorplan and scan
check, the seen-to-fail tests of the project's own checks, the routed check of each revision, the
equivalence of each revision's layout netlist to the RTL, the scan shift through all 16 chains of each
revision, the four-state reset simulation, the bench with the reset release skewed by one edge between
parts and its seen-to-fail case, the unit proofs of the surviving mutants and their planted faults, the SRAM read-after-write distance and
its seen-to-fail case, and revision A's GDS with its hand-off views and their check. It
ends with a line `N passed, N failed`.

`make signoff` rebuilds both revisions from a clean checkout to GDS, ECOs included, runs the sign-off
command on each, then the project's own layout checks (clock skew and insertion, utilization and band
density, pin comparison between the revisions) and the scan shift and layout equivalence of both
revisions. Other targets are listed in the Makefile.

The project needs the `signoff` command of this machine (the sign-off), OpenROAD, OpenROAD-flow-scripts,
KLayout, Verilator, Python 3 and the sky130A kit with its SRAM macros. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

## Hand-off views

`make views REVISION=A` (or `B`) writes the views of one revision into `build/views/reva/` (or `revb/`)
from its final database and GDS, and `make check-views` checks them. Both bring the final layout and
GDS up to date first, by the same content stamps as the layout stages, so nothing is rebuilt while the
layout's inputs are unchanged. `make signoff` builds and checks the views of both revisions. With `make -j3 views` the three corners run side by side. Sizes, times and the check's
output on both revisions are in `runs/views.rst`.

| File | Contents | Made by |
|---|---|---|
| `combiner.gds` | layout, pin shapes on the drawing datatype | copy of the final GDS |
| `combiner.lef` | abstract: size, pins, every layer blocked over the block | `flow/views.tcl`, slow session |
| `combiner.v` | layout netlist without taps, fillers and diodes | `flow/views.tcl`, slow session |
| `combiner_pg.v` | layout netlist with every cell and the supply connections | `flow/views.tcl`, slow session |
| `combiner_slow.lib`, `_typ.lib`, `_fast.lib` | timing model of the functional mode, one corner each | `flow/views.tcl`, one session a corner |
| `combiner_slow.spef`, `_typ.spef`, `_fast.spef` | parasitics extracted with the corner's max, nominal or min rules | `flow/views.tcl`, one session a corner |
| `combiner_func.sdc`, `combiner_shift.sdc` | the block's constraints in both modes | copies of `constraints/` |

Each timing model is written in a session that has only its own corner loaded, because with several
corners loaded a model can take another corner's delays, and a fast model with slow clock-to-output
hides hold misses at the parent. The models are written from the functional constraints without
`set_driving_cell` and with the test controls free. The constraints' derates (5%, and 10% on the SRAMs)
reach the models' setup, hold, pulse-width and period tables, but not their clock-to-output delays, and
the clock uncertainty reaches only the minimum period (`runs/views.rst`). The constraint copies source
the sign-off command's `at_mean_arrival` procedure, which the parent must provide or replace. `scripts/check_views.py`
holds every DEF pin to the LEF's pins (direction, layer and shape), the LEF size to the die, every
model to the block's ports with `clk` as clock, and the slow, typical and fast clock-to-`m_axis_tvalid`
delays to falling order, both the tables' largest values and their values at the least slew and load.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`interface.rst`), design plan with floorplan and clocking (`plan.rst`), integration notes (`integration.rst`), review table (`design_review.rst`), layout pictures |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench and SRAM simulation models |
| `tests/` | generated cases, scan and reset simulations, broken inputs for the checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree, routing and ECO scripts and settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`) and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
