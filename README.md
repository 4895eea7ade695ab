# Saguenay-OSP

Saguenay-OSP is the hyperspectral target detector of an Earth-observation
payload processor. It learns up to 16 background endmembers from replayed
training pixels, keeps them as Householder reflectors, and scores every live
pixel of 128 bands against the part of a target signature that the background
cannot explain (orthogonal subspace projection in Householder-QR form). It is
one flat hard macro on IHP SG13G2 with four reflection lanes, about 36,000
synthesized cells and eight single-port SRAMs, in two speed grades of the
same RTL, outline and pins: 137.5 MHz and 160 MHz.

![Layout of the 160 MHz grade, release 1.3](doc/layout_160_eco.png)

## Targets and results

Release 1.3 figures come from the whole sign-off of `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit 4450ae6, which rebuilt
both grades' release 1.2 layouts, ran the line peak ECO on each and signed
off both ECO layouts (`runs/release_1_3.rst`), recorded in
`runs/signoff.csv` at d8be772. Release 1.2 figures come from the whole
sign-off of `make signoff` on a clean checkout of commit 399a50f, which
built and signed off both grades
(`runs/release_1_2.rst`), recorded in `runs/signoff.csv` at ccf5949.
Release 1.1 figures come from the whole sign-off of d86358b
(`runs/release_1_1.rst`), and release 1.0 figures from that of d3325db
(`runs/signoff_closure.rst`). The 137.5 MHz grade of release 1.2 has release
1.1's routed DEF, byte for byte. A figure that another run gave names that run.

| Target | Required | Release 1.0 | Release 1.1 | 1.2, 137.5 MHz | 1.2, 160 MHz | 1.3, 137.5 MHz | 1.3, 160 MHz |
|---|---|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, extracted: setup slack | 7.27 ns, at least +0.25 ns from 1.1; 6.25 ns, at least 0 | +0.173 ns | +0.553 ns | +0.553 ns | +0.163 ns | +0.505 ns | +0.143 ns |
| Hold, every corner and mode | 0 ns | +0.053 ns | +0.063 ns (fast corner) | +0.063 ns | +0.062 ns | +0.063 ns | +0.062 ns |
| Workload power at the grade's clock (sign-off goal) | at most 96.0 mW; 111.7 mW at 160 MHz | 99.5 mW | 93.8 mW | 93.8 mW | 109.4 mW | 94.1 mW | 109.8 mW |
| Standard-cell area (sign-off goal) | at most 700,000 um2 | 713,856 um2 | 686,271 um2 | 686,271 um2 | 686,660 um2 | 694,053 um2 | 694,630 um2 |
| Hold cells (project's count) | at most 300 | 1,085 (rebuild of 71fca53) | 258 | 258 | 72 | 258 (none added) | 72 (none added) |
| Delay cells of the clock balance (project's count) | at most 100 | 252 (rebuild of 71fca53) | 90 | 90 | 78 | 90 (tree unchanged) | 78 (tree unchanged) |
| Register skew on `clk`, slow corner (specification) | 150 ps | 128 ps (SRAMs included) | 130 ps | 130 ps | 129 ps | 132 ps | 129 ps |
| SRAM clock offset, slow / typical / fast (specification) | 0.80-1.00 / 0.49-0.64 / 0.32-0.44 ns; 1.20-1.40 / 0.73-0.94 / 0.48-0.66 ns at 160 MHz | none | 0.88-0.92 / 0.56-0.61 / 0.38-0.43 ns | the same | 1.24-1.30 / 0.75-0.82 / 0.50-0.56 ns | 0.88-0.92 / 0.56-0.61 / 0.38-0.43 ns | 1.24-1.30 / 0.75-0.82 / 0.50-0.56 ns |
| Clock insertion delay on `clk`, latest register (specification) | 3.0 ns; 3.4 ns at 160 MHz | 2.605 ns | 2.617 ns | 2.617 ns | 2.898 ns | 2.619 ns | 2.898 ns |
| Accumulator loop in one cycle, slow corner, extracted | met | +1.145 ns | +1.337 ns | +1.337 ns | +0.887 ns | +1.337 ns | +0.887 ns |
| Throughput, sustained workload | 544 cycles a pixel | 544 | 544 | 544 | 544 | 544 | 544 |
| Outline, frozen at RTL freeze | 3205.44 x 801.36 um (4:1) | 53.6% after routing | 52.4% after routing | 52.4% | 52.5% | 52.8% | 52.8% |
| Global routing | no overflow | one edge one track over its adjusted capacity | no edge over its adjusted capacity | the same | no edge over its adjusted capacity | incremental, new and changed nets only; routing check passed | the same |
| Static IR drop, fed at the chip strap crossings | 3% per rail | 0.21% | 0.22% | 0.22% | 0.10% | 0.22% | 0.10% |
| DRC, LVS, antennas | clean | clean | clean | clean | clean (0 markers, 0 router violations) | clean | clean |
| Testbench, coverage, mutants | pass | pass; 29 of 30 and 19 of 20 | pass; 29 of 30 and 19 of 20 | the same | pass at 6.25 ns; 29 of 30 and 19 of 20 | pass (patched copy); 29 of 30 and 19 of 20; line peak's own 105 of 110 | pass at 6.25 ns; 29 of 30 and 19 of 20 |
| Cells | about 31,000 | 35,592 synthesized (33,586 logic) | the same netlist | the same netlist | 35,593 synthesized (33,954 logic) | 35,893 synthesized (patched RTL), 565 added by the ECO | 35,915 synthesized, 582 added |

The skew, offset and insertion figures are the clock report's on sign-off's
parasitics. The cell count is 15% over the estimate of 31,000, almost all
in the four lanes' Booth multipliers (`runs/synthesis_lanes.rst`). Two lanes
would halve the throughput, so four stay. At 160 MHz a pixel takes 3.40 us
(294,118 pixels/s against 252,757 at 137.5 MHz) at the same energy a cycle.

## Releases

Release 1.3 is commit d8be772. It adds the line peak (the pixel index of
each line's highest score in bits 31:16 of the line word) by a scripted ECO
on each grade's release 1.2 routed database: the RTL, model, bench and case
change is `eco/line_peak.patch`, which make applies to a copy of the
sources under `build/eco/source`, and the ECO stage is
`flow/line_peak_eco.tcl`. `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of 4450ae6 rebuilt both grades' release 1.2 layouts with their
released checksums (`eco/release_1_2.sha256`), ran the ECO on each and gave
SIGNOFF PASS with 30 checks under `signoff/saguenay_eco.toml` and
`signoff/saguenay_160_eco.toml`, `frozen` (ports, pins, pin order, outline,
placement and clock tree of release 1.2) and the ECO's goals (no cell
moved, at most 700 added) included, and every project check passing on
each ECO layout. Between 4450ae6 and d8be772 only the CI's step order
(e2be2f5), the figures that run recorded and the pictures changed. `signoff run signoff/saguenay_eco.toml --release` and `signoff
run signoff/saguenay_160_eco.toml --release` on d8be772 then gave SIGNOFF
PASS with 31 checks each, `frozen`, `record` and `goals` included
(`runs/release_1_3.rst`). CI passed on d8be772 (20 steps). Nothing stands
in `signoff/pending`.

Release 1.2 is commit ccf5949. Its layouts are release 1.3's start: release
1.3 changes none of the frozen design's RTL, bench, cases, constraints or
layout scripts, and its clean run on 4450ae6 rebuilt both with release
1.2's checksums. `make signoff-frozen` signs them off under
`signoff/saguenay.toml` and `signoff/saguenay_160.toml` and `make
views-frozen` writes their views (neither was run for release 1.3).
`make signoff SIGNOFF_ARGS=--record` on a
clean checkout of 399a50f built both grades side by side and gave SIGNOFF
PASS with 29 checks under each configuration (`signoff/saguenay.toml` and
`signoff/saguenay_160.toml`), the power and area goals among them, and
every project check passing on each layout; ccf5949 adds only the figures
that run recorded and the picture of the 160 MHz layout. `signoff run
signoff/saguenay.toml --release` and `signoff run signoff/saguenay_160.toml
--release` on ccf5949 then gave SIGNOFF PASS with 30 checks each, `record`
and `goals` included (`runs/release_1_2.rst`). Nothing
stands in `signoff/pending`.

Release 1.1 is commit d2753b1, signed off on d86358b
(`runs/release_1_1.rst`), and release 1.0 is commit ac9b037, signed off on
d3325db (`runs/release_1_0.rst`). Each is rebuilt from its own commit:
check out the commit and run `make signoff`, which rebuilds every level
from an empty build folder with that commit's flow (one grade, 137.5 MHz,
in both); at four threads the layout repeats exactly. Each commit's
`runs/signoff.csv` holds the figures of its build, which its `--release`
run compares against.

## Closed and open

Closed:

- Specification, interface, integration and floorplan notes, the reference
  model and the design review table, including the reviews of the clock
  tree, of the release 1.1 clock plan and of the 160 MHz grade (`doc/`).
- Full RTL at planned size, with a self-checking testbench of twelve runs,
  coverage and mutants in CI.
- RTL to GDS on the designed floorplan: datapath regions for each lane and
  the accumulator, the target's pin channel sized from what it holds, the
  project's own clock tree with the SRAMs clocked ahead of the registers,
  `scan_en` on its own tree and timed in shift mode against both clocks,
  repair and ECO stages, and global routing with no overflow.
- Release 1.1: every target met, with the measurements of release 1.0 that
  ordered the work (`runs/power_area_1_0.rst`, `runs/hold_gap_1_0.rst`).
- Release 1.2: the 160 MHz grade beside the 137.5 MHz grade, from one RTL
  and one constraint source for each mode, each grade with its own layout
  and sign-off configuration, every target of both grades met
  (`runs/release_1_2.rst`). The 160 MHz grade needed no RTL change.
- The hand-off views of both grades with their checks (`make views`).
- Release 1.3, the line peak, by ECO on both grades' frozen release 1.2
  databases: 565 and 582 cells added, none moved, resized or removed, the
  48 new flops in one `clk` chain each (682 and 683 flops), both ECO
  layouts signed off (`runs/release_1_3.rst`). The line peak's own mutants
  (`make peak-mutants`, in CI): 105 of 110 caught.

Open:

- Five mutants of the line peak survive that no short run reaches:
  `peak_index` bits 11 to 15 stuck at 0 show only on a line whose peak lies
  at pixel 2048 or later, and the longest line of the cases has 2033
  pixels. `scripts/peak_mutants.py` lists them with that reason and fails
  if any of them is caught.
- Two mutants survive that no test at the ports can reach (an end-of-spectrum
  flag that is overwritten before use, and a clear of the crossing that only
  `test_mode` could expose); `runs/function_checks.rst` gives the reasoning.
- No further clock gating was tried in the RTL; the registers' clock pins
  take 22.1 mW of the 93.8 mW at 137.5 MHz.
- The reset handshake of the ring crossing assumes `clk` faster than
  `ring_clk` and is covered by the testbench only; two lanes elaborate but
  were not simulated.

## Using it

The tools that the project needs are the machine's sign-off command
(`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator,
Yosys and KLayout, plus the four tools that `tools/README.rst` lists with
their versions and the steps they run.

`all`, `signoff`, `views` and `ci` serve both grades side by side, each in
a make of its own with its log in `build/logs/`. Every other target serves
the grade that `GRADE` names: 137 (the default) or 160, whose settings stand
in `flow/grade_137.mk` and `flow/grade_160.mk`, with their layouts in
`build/flow/` and `build/flow_160/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, the check of each grade's design description and configuration, and for each grade the testbench (coverage and mutants under 137.5 MHz) and the patched copy's bench under its ECO configuration (coverage and mutants under 137.5 MHz, the line peak's own mutants under 160 MHz), the flow through global placement with its checks, equivalence, early sign-off and the four-state reset check |
| `make` | synthesis to GDS (with the ECO stage) and equivalence, for both grades |
| `make signoff` | rebuilds both grades' release 1.2 layouts from empty build folders, checks their checksums, runs the line peak ECO on each, and runs the whole sign-off of release 1.3 and the project's own checks on each ECO layout: scan shift, four-state reset, floorplan, accumulator loop slack and clock report at three corners (`make grade-eco-signoff GRADE=160` for one grade; `make signoff-frozen` signs off release 1.2's layouts) |
| `make peak-mutants` | the line peak's own mutants against every bench run of the patched copy |
| `make views` | each grade's release 1.3 hand-off views and their checks: GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF per corner and one SDC per mode, in `build/views_eco/` and `build/views_160_eco/` (`make views-frozen`: release 1.2's, in `build/views/` and `build/views_160/`) |
| `make added-cells`, `make power-breakdown`, `make hold-gap`, `make sram-timing`, `make grade-paths` | the measurements of the run records: added cells by class, the workload power split, the hold gap between estimate and extraction, the SRAM paths at each corner, and setup endpoints by class (`make grade-paths GRADE=137 CORE_PERIOD=6.25` times the 137.5 MHz layout at 160 MHz) |

`build/` is where every result goes. It can be a link to a cache folder.

## Where things are

- `rtl/`: the RTL, one module per file; `tb/`: the testbench.
- `eco/`: the line peak's patch, its changed logic and constraints for the
  ECO stage, the design descriptions of the patched copy and the checksums
  of the release 1.2 layouts.
- `model/`: the bit-exact reference model and the scene generator.
- `design.json` and `design_160.json`: the design description of each grade
  (the second generated from the first by `scripts/grade_design.py`).
- `constraints/`: one SDC per mode for both grades; `flow/`: the layout
  settings, the grades' settings and the scripts, clock tree and ECO
  included; `scripts/`: the project's own checks, the
  hand-off view scripts and the pictures.
- `signoff/`: each grade's sign-off configuration and locked limits, what
  the grades share, and the feed points of the IR-drop analysis; `runs/`: the runs table and the records
  of each run.
- `doc/`: specification, interface, integration notes, floorplan and design
  review.
- `tools/`: everything that names the synthesis, layout, simulation and
  equivalence tools.
