# Autonoe-FC delay-Doppler fragment combiner

The combiner is the delay-Doppler fragment combiner of a UWB tracking anchor. It takes 64-tap channel
impulse response fragments from the correlator on an AXI4-Stream port, shifts, rotates and adds every
fragment of a ranging exchange coherently into `LANES` x 8 range-rate and carrier-drift hypotheses, and
sends the best hypothesis, its peak and its first path to the location processor. It is one flat hardened
block, `combiner`, in sky130hd at 110 MHz, with one 512x32 SRAM bank per lane and two 256x32 SRAMs.
`LANES` is 9. It is delivered in two outlines from one netlist: revision A, and revision B with the north
edge 4% of the die height lower.

![Revision A, routed](doc/layout_reva.png)

Revision A after routing and the ECO stage: lanes 0 and 1, a bay and lanes 2 to 4 in the north row (FS);
lanes 5 and 6, the staging buffer under the bay, lanes 7 and 8 and the result buffer in the south row (N);
the logic band between them, with the tap file and crossbar spreading into the bay; the clock, reset and
test pins in the south channel beside the staging buffer. Revision B:
[doc/layout_revb.png](doc/layout_revb.png).

## Targets and results

Figures are from the whole sign-off runs of commit 2d44ab9 (runs `reva-v11` and `revb-v11`, signoff 1.6d,
8 threads): the RTL with the tap file loaded by shifting and the peak index registered in each lane
(`runs/rtl_changes.rst`), the core sized for the specification's 50% utilization (`runs/utilization_50.rst`,
seventh attempt). Reports are in `build/signoff/combiner/` and `build/signoff/combiner_revb/`, excerpts in
`runs/signoff.rst`, and both runs recorded their figures in `runs/signoff.csv`. The test command in a fresh
clone of commit 1356500 with an empty HOME, synthesis included, passed (18 passed, 0 failed, 30 minutes)
and rebuilt the same routed and ECO layouts of both revisions and the same final layout of revision A as
the signed-off ones, byte for byte. Later commits change only documents and run records.

| Target | Specification | Revision A | Revision B | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks, frozen included) | met |
| Clock, ss_100C_1v60, func | 9.09 ns | setup +0.333 ns | setup +0.067 ns | met |
| Hold, all corners | >= 0 | +0.119 ns | +0.089 ns | met |
| Recovery | >= 0 | +1.08 ns | +0.89 ns | met |
| Shift mode, 40 ns | >= 0 | met (slack check, both modes) | met | met |
| Cycles per fragment | <= 512 | 512.0 | same netlist | met |
| Latency, last tap to first report beat | <= 640 | 624 | same netlist | met |
| Starting utilization | 50% | 49.8% at the floorplan, 52.6% placed, 54.9% routed | 58.9% placed, 61.5% routed (about 57% planned) | met |
| Static IR drop | <= 3% | 1.23% | 1.28% | met |
| Power (workload, tt) | none | 259.0 mW | 256.8 mW | recorded |
| Router markers, DRC, LVS, antennas | 0 | 0, pass, pass, pass | 0, pass, pass, pass | met |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over | 0 pins over | met |
| Clock-pin slew at tt | <= 150 ps | 124.0 ps | 139.0 ps | met |
| Pins and logic of B against A | identical | - | 0 changes (frozen), 106 pins alike | met |
| Cells | about 80,000 | 76,212 synthesized (`LANES` = 9) | same netlist | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | same RTL | met |
| Mutants, all and control | >= 85%, >= 70% | 27 of 30, 16 of 20 | same RTL | met |
| Register clock skew | <= 0.30 ns (project's limit) | 0.211 ns by sign-off, 0.221 ns by `make check-clock` | 0.216 ns by sign-off, 0.226 ns by the check | met |
| Band density | <= 68% (project's limit) | 61.5% routed | 69.5% routed | open |

## What is closed and what is open

Closed:

- Revision A is signed off: `signoff run signoff/combiner.toml` ends SIGNOFF PASS with all 29 applicable
  checks passing, among them slack in both modes at all corners, electrical, clocks, crossings, RTL match,
  equivalence, gate simulation, DRC, LVS, antennas, grid, IR drop and its die-area goal (4.9876 mm2).
- Revision B is signed off: `signoff run signoff/combiner_revb.toml` ends SIGNOFF PASS with all 30 applicable
  checks passing, the `frozen` check against revision A included (logic, pins and pin order: 0 changes) and
  its own die-area goal (4.7881 mm2, at most 4.789 mm2). It lays out revision A's stitched netlist; its
  layout netlist is proved equal to the RTL (`make equiv-layout-b`) and its 16 chains shift (`make scan-shift-b`).
- The specification's 50% starting utilization. The core is sized for 50% with scan flops counted (49.8%
  after rounding to whole rows on the SRAM edge grid), and revision B is the same die less 4% of its height.
  Both revisions route with no gcell edge short and no router marker. Six earlier attempts had missed it;
  the seventh measured which nets filled the crowded gcells and took wire out: the tap file loads by
  shifting (its 128 word clocks crossed the whole crossbar), synthesis prices wire against area, soft
  blockages cover whole channels, and the bay in the north row with the staging buffer under it is kept from
  the fifth attempt (`runs/utilization_50.rst`). Revision B's global route went from 6,222 gcell edges short
  to none, and its wire from 7.9 m to 6.0 m.
- Register clock skew within the project's 0.30 ns by sign-off's own reading and by the project's check.
  The ECO stage balances the routed tree on the open extractor's parasitics (`flow/clock_balance.tcl`,
  `runs/clock_skew.rst`), and timing repair no longer moves clock arrivals (no last gasp), which in
  revision B had left one register 50 ps behind the tree.
- The seven mutants that survive sign-off's draws (clock-gate enables and `reset_done` in five lanes, the
  staging SRAM's clock phase, the lost reset of `u_ingest.tap_count`) are each proved on their unit to change
  no output from reset (`make prove-mutants`, under a minute, in CI), and every proof is seen to fail on a planted
  fault (`make test-prove-mutants`, `runs/mutant_proofs.rst`).
- The bench reaches the tap file's abort path: `errors` sends twelve faulty fragments into an empty staging
  FIFO, so that they are cut through and aborted in the tap file, and the mutant that never raises
  `load_abort` fails it (`doc/design_review.rst`, T1).
- Specification, reference model, full RTL at `LANES = 9`, the bench (10 runs, about 10 s), coverage and
  mutants in CI; the review tables with the runs that cover each finding (`doc/design_review.rst`).
- Own checks, each seen to fail once on a bad input: scan shift through all 16 chains of both revisions,
  four-state reset simulation, reset release skewed by one edge between parts (`make reset-skew`), SRAM
  read-after-write distance in the bench's runs, pin comparison between the revisions, register clock skew,
  utilization and band density, floorplan and scan check (with the new macro rows: bay, staging buffer
  under it, result buffer at the south-east corner), routed-layout check, hand-off views check.

Open:

- Band density of revision B, 69.5% on the routed layout against the project's own 68%, which was the
  highest density that routing on met1 to met4 had been seen to take when the limit was set. Revision B
  holds 66.6% at placement, as the plan foresaw for the specification's outline, and routes with no gcell
  edge short and no router marker. `make signoff` fails on it until it is decided (pending row
  `band_density`).
- Limit misstatement: the locked `cells = 160000` states twice the specification's 80,000 cells; the design
  is held to the specification's figure (pending row `size_limit`).
- Weaknesses listed:
  - A final fragment whose header follows the last beat of another fragment with no idle cycle goes
    through the staging SRAM and reports up to 691 cycles after its last tap, over the 640 that holds
    without contention. The specification states the case; the bench does not check latency there
    (`doc/interface.rst`, `doc/design_review.rst`, T3).
  - SRAM clock pins by the project's own reading at tt_025C_1v80 with the kit's nominal rules: `clk0` of
    lane 0's bank 146.7 ps in revision A, and in revision B 177.2, 166.1 and 161.8 ps on `clk0` of lanes 0,
    5 and 3, over the 150 ps that sign-off holds the flops' clock pins to. These pins sit on the macros'
    outer edges, beside the die margin, which has no rows. Sign-off's clock-pin check covers the flops only,
    and the SRAMs' Liberty limits these pins to 0.5 ns.
  - The proof of the staging SRAM's clock-phase mutant holds under the bench's macro model, which returns
    an unknown word for a read of the word written in the same cycle; the property that the staging buffer
    never does that stayed undecided (`runs/mutant_proofs.rst`). In the bench's runs it reads a word at
    least 64 cycles after writing it (`make sram-gaps`, `runs/sram_gaps.rst`).
  - The reset release skewed by one edge between parts is simulated on the RTL only, for 30 of the 4,096
    masks, and the bench sees a lane only when it wins the report (`runs/reset_skew.rst`).

## RTL freeze

The RTL was frozen at commit 83357c4 (`runs/rtl_freeze.rst`). From there on an RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/rtl_changes.rst`. Two have been made since:
the tap file loads by shifting, and each lane registers the peak index.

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
