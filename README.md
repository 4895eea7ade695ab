# Saguenay-OSP

Saguenay-OSP is the hyperspectral target detector of an Earth-observation
payload processor. It learns up to 16 background endmembers from replayed
training pixels, keeps them as Householder reflectors, and scores every live
pixel of 128 bands against the part of a target signature that the background
cannot explain (orthogonal subspace projection in Householder-QR form). It is
one flat hard macro on IHP SG13G2 with four reflection lanes, about 36,000
synthesized cells and eight single-port SRAMs, in two speed grades of the
same RTL, outline and pins: 137.5 MHz and 160 MHz. A second product from
the same RTL, the two-lane derivative, has six SRAMs on a shorter strip with
the same ports and pins; its RTL is frozen, but it is not released. All
three builds have since been laid out again and signed off together ahead of
release 2.0 (section "Closure before release 2.0").

![Layout of the 160 MHz grade, closure build of e75ea3b](doc/layout_160.png)

## Targets and results

Release 1.4 figures come from the whole sign-off of `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit b5080cd, which laid
out both grades from the RTL and signed them off (`runs/release_1_4.rst`),
recorded in `runs/signoff.csv` at 1c0a295; the cell counts under the bars
come from `make added-cells` on that layout. Release 1.3 figures come from
the whole sign-off of `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of 4450ae6, which rebuilt both grades' release 1.2 layouts, ran the
line peak ECO on each and signed off both ECO layouts
(`runs/release_1_3.rst`), recorded at d8be772. Release 1.2 figures come
from the whole sign-off of `make signoff` on a clean checkout of 399a50f
(`runs/release_1_2.rst`), recorded at ccf5949. Release 1.1 figures come
from the whole sign-off of d86358b (`runs/release_1_1.rst`), and release
1.0 figures from that of d3325db (`runs/signoff_closure.rst`). The
137.5 MHz grade of release 1.2 has release 1.1's routed DEF, byte for byte.
A figure that another run gave names that run.

| Target | Required | Release 1.0 | Release 1.1 | 1.2, 137.5 MHz | 1.2, 160 MHz | 1.3, 137.5 MHz | 1.3, 160 MHz | 1.4, 137.5 MHz | 1.4, 160 MHz |
|---|---|---|---|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, extracted: setup slack | 7.27 ns, at least +0.25 ns from 1.1; 6.25 ns, at least 0 | +0.173 ns | +0.553 ns | +0.553 ns | +0.163 ns | +0.505 ns | +0.143 ns | +0.359 ns | +0.209 ns |
| Hold, every corner and mode | 0 ns | +0.053 ns | +0.063 ns (fast corner) | +0.063 ns | +0.062 ns | +0.063 ns | +0.062 ns | +0.070 ns | +0.088 ns |
| Workload power at the grade's clock (sign-off goal) | at most 96.0 mW; 111.7 mW at 160 MHz | 99.5 mW | 93.8 mW | 93.8 mW | 109.4 mW | 94.1 mW | 109.8 mW | 94.1 mW | 109.6 mW |
| Standard-cell area (sign-off goal) | at most 700,000 um2 | 713,856 um2 | 686,271 um2 | 686,271 um2 | 686,660 um2 | 694,053 um2 | 694,630 um2 | 690,731 um2 | 693,591 um2 |
| Hold cells (project's count) | at most 300 | 1,085 (rebuild of 71fca53) | 258 | 258 | 72 | 258 (none added) | 72 (none added) | 250 | 152 |
| Delay cells of the clock balance (project's count) | at most 100 | 252 (rebuild of 71fca53) | 90 | 90 | 78 | 90 (tree unchanged) | 78 (tree unchanged) | 89 | 96 |
| Register skew on `clk`, slow corner (specification) | 150 ps | 128 ps (SRAMs included) | 130 ps | 130 ps | 129 ps | 132 ps | 129 ps | 126 ps | 122 ps |
| SRAM clock offset, slow / typical / fast (specification) | 0.80-1.00 / 0.49-0.64 / 0.32-0.44 ns; 1.20-1.40 / 0.73-0.94 / 0.48-0.66 ns at 160 MHz | none | 0.88-0.92 / 0.56-0.61 / 0.38-0.43 ns | the same | 1.24-1.30 / 0.75-0.82 / 0.50-0.56 ns | 0.88-0.92 / 0.56-0.61 / 0.38-0.43 ns | 1.24-1.30 / 0.75-0.82 / 0.50-0.56 ns | 0.86-0.91 / 0.53-0.59 / 0.36-0.42 ns | 1.26-1.30 / 0.76-0.82 / 0.50-0.56 ns |
| Clock insertion delay on `clk`, latest register (specification) | 3.0 ns; 3.4 ns at 160 MHz | 2.605 ns | 2.617 ns | 2.617 ns | 2.898 ns | 2.619 ns | 2.898 ns | 2.553 ns | 2.954 ns |
| Accumulator loop in one cycle, slow corner, extracted | met | +1.145 ns | +1.337 ns | +1.337 ns | +0.887 ns | +1.337 ns | +0.887 ns | +1.156 ns | +0.902 ns |
| Throughput, sustained workload | 544 cycles a pixel | 544 | 544 | 544 | 544 | 544 | 544 | 544 | 544 |
| Outline, frozen at RTL freeze | 3205.44 x 801.36 um (4:1) | 53.6% after routing | 52.4% after routing | 52.4% | 52.5% | 52.8% | 52.8% | 52.6% | 52.7% |
| Global routing | no overflow | one edge one track over its adjusted capacity | no edge over its adjusted capacity | the same | no edge over its adjusted capacity | incremental, new and changed nets only; routing check passed | the same | no edge over its adjusted capacity | one edge one track over its adjusted capacity (closed since) |
| Static IR drop, fed at the chip strap crossings | 3% per rail | 0.21% | 0.22% | 0.22% | 0.10% | 0.22% | 0.10% | 0.26% | 0.10% |
| DRC, LVS, antennas | clean | clean | clean | clean | clean (0 markers, 0 router violations) | clean | clean | clean | clean |
| Testbench, coverage, mutants | pass | pass; 29 of 30 and 19 of 20 | pass; 29 of 30 and 19 of 20 | the same | pass at 6.25 ns; 29 of 30 and 19 of 20 | pass (patched copy); 29 of 30 and 19 of 20; line peak's own 105 of 110 | pass at 6.25 ns; 29 of 30 and 19 of 20 | pass; 29 of 30 and 19 of 20; line peak's own 110 of 110 | pass at 6.25 ns; 29 of 30 and 19 of 20 |
| Cells | about 31,000 | 35,592 synthesized (33,586 logic) | the same netlist | the same netlist | 35,593 synthesized (33,954 logic) | 35,893 synthesized (patched RTL), 565 added by the ECO | 35,915 synthesized, 582 added | 35,893 synthesized | 35,915 synthesized |

The skew, offset and insertion figures are the clock report's on sign-off's
parasitics. The cell count is 15% over the estimate of 31,000, almost all
in the four lanes' Booth multipliers (`runs/synthesis_lanes.rst`). Two lanes
would halve the throughput, so four stay. At 160 MHz a pixel takes 3.40 us
(294,118 pixels/s against 252,757 at 137.5 MHz) at the same energy a cycle.

### Closure before release 2.0

These figures come from `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of e75ea3b, recorded in `runs/signoff.csv` at ba1a5d0
(`runs/two_lane_closure.rst`). It laid out all three builds, and each
configuration passed 28 checks and failed only `lock`, on
`tb/saguenay_tb.sv`: the testbench now applies a three-cycle core reset in
mid-pass, and the locked copy follows at the lock's next refresh. Every
project check passed on each layout. Hold and balance cells come from `make
added-cells` and the pin loads from `make views` on the same layouts. CI
(`.ci/run` on a clean clone with an empty HOME) passed on 2c00681: 22 steps,
the three builds side by side, 14 minutes.

| Figure | 137.5 MHz | 160 MHz | Two-lane |
|---|---|---|---|
| Setup slack, slow corner, extracted (target) | +0.462 ns (+0.25) | +0.229 ns (0) | +0.414 ns (+0.25) |
| Hold slack, every corner and mode | +0.059 ns | +0.104 ns | +0.031 ns |
| Workload power (goal) | 94.2 mW (96.0) | 110.1 mW (111.7) | 55.2 mW (58.0) |
| Standard-cell area (goal) | 690,330 um2 | 692,609 um2 | 514,330 um2 (530,000) |
| Die (locked goal) | 3205.44 x 801.36 um | the same | 2812.32 x 703.08 um |
| Hold cells, delay cells of the balance | 206, 91 | 239, 95 | 131, 65 |
| Register skew on `clk`, slow corner | 130 ps | 120 ps | 117 ps |
| SRAM clock offset, slow / typical / fast | 0.874-0.911 / 0.548-0.604 / 0.368-0.428 ns | 1.275-1.318 / 0.776-0.841 / 0.510-0.574 ns | 0.871-0.907 / 0.540-0.586 / 0.354-0.403 ns |
| Accumulator loop, slow corner | +1.128 ns | +0.905 ns | +1.093 ns |
| Static IR drop | 0.24% | 0.14% | 0.19% |
| Global routing | no edge over its adjusted capacity | no edge over | no edge over |
| `scan_en` pin load, first cell beside the pin | 10.0 fF, 12.4 um | 10.0 fF, 12.4 um | 10.1 fF, 11.6 um |
| DRC, LVS, antennas | clean | clean | clean |
| Mutants, all and control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| Throughput, sustained workload | 544 cycles a pixel | 544 | 1,088 |

![Layout of the two-lane derivative, closure build of e75ea3b](doc/layout_two_lane.png)

### Two-lane derivative

The derivative's figures come from `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of d6cb2d8, which gave SIGNOFF PASS with 29 checks under
`signoff/saguenay_two_lane.toml` and passed every project check on its
layout, beside release 1.4's four-lane grades. Its routed DEF is byte for
byte that of its first full pass on cbc0a06
(`runs/two_lane_first_pass.rst`), whose sign-off read the same figures but
failed on the bench's `resets` run, since answered by a scene of its own
(`runs/two_lane_bench.rst`). Hold and balance cells come from `make
added-cells` on that layout.

| Figure | Two-lane, 137.5 MHz | 1.4, 137.5 MHz | 1.4, 160 MHz |
|---|---|---|---|
| Cells, synthesized (logic) | 24,411 (23,144) | 35,893 | 35,915 |
| Registers | 4,180 | 5,211 | 5,211 |
| SRAM macros | 6, 471,731 um2 | 8, 613,430 um2 | 8, 613,430 um2 |
| Standard-cell area | 516,552 um2 | 690,731 um2 | 693,591 um2 |
| Die | 2812.32 x 703.08 um (1,977,286 um2) | 3205.44 x 801.36 um | the same |
| Utilization after routing | 52.1% | 52.6% | 52.7% |
| Setup slack, slow corner, extracted | +0.543 ns | +0.359 ns | +0.209 ns |
| Hold slack, every corner and mode | +0.043 ns | +0.070 ns | +0.088 ns |
| Workload power | 55.6 mW | 94.1 mW | 109.6 mW |
| Static IR drop | 0.16% | 0.26% | 0.10% |
| Throughput, sustained workload | 1,088 cycles a pixel | 544 | 544 |
| Register skew on `clk`, slow corner | 127 ps | 126 ps | 122 ps |
| Hold cells, delay cells of the balance | 190, 69 | 250, 89 | 152, 96 |
| Global routing | one edge one track over its adjusted capacity (closed since) | no edge over | one edge one track over (closed since) |
| DRC, LVS, antennas | clean | clean | clean |


## Releases

Release 1.4 is commit 1c0a295. It takes the line peak, which release 1.3
added by ECO, into the RTL: `eco/line_peak.patch` was applied for good to
`rtl/`, `model/`, `tb/` and `tests/cases/`, and these folders equal release
1.3's patched copy but for the bench's default case folder. Both grades are
laid out again by the normal flow. `make signoff SIGNOFF_ARGS=--record` on a
clean checkout of b5080cd built both grades and gave SIGNOFF PASS with 29
checks under `signoff/saguenay.toml` and `signoff/saguenay_160.toml`, with
every project check passing on each layout, the line peak's own mutants
with the long scene among them (110 of 110 caught). Between b5080cd and
1c0a295 only the figures that run recorded and the pictures changed.
`signoff run signoff/saguenay.toml --release` and `signoff run
signoff/saguenay_160.toml --release` on 1c0a295 then gave SIGNOFF PASS with
30 checks each, `record` and `goals` included. `make views` wrote and
checked both grades' views. CI passed on b5080cd (18 steps). One target stays open: the 160 MHz grade's global
routing left one edge one track over its adjusted capacity (see Open).
Nothing stands in `signoff/pending`. `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of d6cb2d8 signed off both grades again beside the
two-lane derivative: their netlists and routed DEFs are byte for byte
release 1.4's, and each gave SIGNOFF PASS with 29 checks and release 1.4's
figures (`runs/two_lane_first_pass.rst`).

Release 1.3 is commit d8be772: the line peak by a scripted ECO on each
grade's release 1.2 routed database (`runs/release_1_3.rst`). Release 1.2
is commit ccf5949 (`runs/release_1_2.rst`), release 1.1 is commit d2753b1,
signed off on d86358b (`runs/release_1_1.rst`), and release 1.0 is commit
ac9b037, signed off on d3325db (`runs/release_1_0.rst`). Each is rebuilt
from its own commit: check out the commit and run `make signoff`, which
rebuilds every level from an empty build folder with that commit's flow. At
d8be772 that rebuilds both grades' release 1.2 layouts, holds them to their
checksums and runs the ECO on each; at ccf5949 it builds both grades; at
d86358b and d3325db the one grade of 137.5 MHz. At four threads a layout
repeats exactly. Each commit's `runs/signoff.csv` holds the figures of its
build, which its `--release` run compares against.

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
  repair and ECO stages, and global routing with no overflow up to release
  1.3 and again in every build since the closure (release 1.4 at 160 MHz had one edge over).
- Release 1.1: every target met, with the measurements of release 1.0 that
  ordered the work (`runs/power_area_1_0.rst`, `runs/hold_gap_1_0.rst`).
- Release 1.2: the 160 MHz grade beside the 137.5 MHz grade, from one RTL
  and one constraint source for each mode, each grade with its own layout
  and sign-off configuration, every target of both grades met
  (`runs/release_1_2.rst`). The 160 MHz grade needed no RTL change.
- The hand-off views of both grades with their checks (`make views`).
- Release 1.3, the line peak, by ECO on both grades' frozen release 1.2
  databases: 565 and 582 cells added, none moved, resized or removed, both
  ECO layouts signed off (`runs/release_1_3.rst`).
- The two-lane derivative (`LANES` = 2, `GRADE=two_lane`): RTL, model,
  design description and bench (`runs/two_lane_rtl.rst`,
  `runs/two_lane_bench.rst`), its outline derived as for four lanes and
  its floorplan with the target and raw stack in the south row (floorplan
  note, section "Two-lane derivative"), a first full pass to GDS, and a
  whole sign-off at d6cb2d8 with SIGNOFF PASS (29 checks) and every project
  check passing (`runs/two_lane_first_pass.rst`). Its RTL is frozen with
  that outline (specification, section "Two-lane derivative"). The
  four-lane grades' netlists and layouts are byte for byte release 1.4's.
- Release 1.4, the line peak in the RTL: both grades laid out from it by
  the normal flow and signed off, with every sign-off bar met and every
  project check passing (`runs/release_1_4.rst`). The line peak's own
  mutants, with a scene of a 63,489-pixel line
  (`tests/peak_cases/peak_high`, `make peak-mutants-long`, from `make
  signoff`): 110 of 110 caught. The causes of release 1.3's slower
  137.5 MHz ring station path, and of the 160 MHz grade's lower IR drop
  and `scan_en` load, are given in the same record.
- Closure before release 2.0 (`runs/two_lane_closure.rst`): the target pin
  channel keeps its own ties and repair cells, the two-lane band starts east
  of the stack with cells held to 40% over the raw memory's corner, and
  global routing ends with no edge over in all three builds; `scan_en` and
  the reset ports drive a buffer beside their pins; the 160 MHz SRAM clock
  offset is set to 1.32 ns; the testbench applies three-cycle core resets
  in mid-pass (`runs/minimum_core_reset.rst`); the RTL assertions wait for
  the first reset under a random start, with all three netlists unchanged
  (`runs/reset_assertions.rst`); the derivative's outline is a locked goal.

Open:

- The `lock` check fails in every configuration on `tb/saguenay_tb.sv`,
  which now holds the minimum core reset in mid-pass. Sign-off refuses a
  pending row on the lock ("the lock can't be left open"), so
  `signoff/pending` is empty, and CI leaves out the lock check and the
  early sign-off (which always runs the lock) until the lock's next
  refresh; `make signoff` still runs both. No build is signed off until then, and no
  `--release` run was made.
- Mutant 23 of the two-lane draw survives the new step. It drops the reset
  of one 2-bit field of the sequencer's stage 7, which reloads from the
  reset stage 6 on the first clock of any reset, so no output can differ
  while `clk` runs through a reset, as the specification requires; the
  proof stopped at its frame limit (`runs/two_lane_closure.rst`). Three
  more cannot show at the ports (`runs/two_lane_bench.rst`), and at four
  lanes two mutants that no port test can reach survive
  (`runs/function_checks.rst`).
- The two-lane global router's full route leaves one edge one track over
  (20 against 19) at the raw memory's north-east corner; the stage's
  incremental routes clear it, and the stage ends with none.
- The balance aims the SRAM taps from the latest tap, 26 to 43 ps after the
  register mean that the offset counts from, so every offset stands under
  its plan; only the 160 MHz setting was moved (1.32 ns).
- No further clock gating was tried in the RTL; the registers' clock pins
  take 22.1 mW of the 93.8 mW at 137.5 MHz.
- The reset handshake of the ring crossing assumes `clk` faster than
  `ring_clk` and is covered by the testbench only.

## Using it

The tools that the project needs are the machine's sign-off command
(`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator,
Yosys and KLayout, plus the four tools that `tools/README.rst` lists with
their versions and the steps they run.

`all`, `signoff`, `views` and `ci` serve every build side by side, each in
a make of its own with its log in `build/logs/`. Every other target serves
the build that `GRADE` names: 137 (the default), 160 or two_lane, whose
settings stand in `flow/grade_137.mk`, `flow/grade_160.mk` and
`flow/grade_two_lane.mk`, with their layouts in `build/flow/`,
`build/flow_160/` and `build/flow_two_lane/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, the check of each build's design description and configuration, and for each build the testbench (coverage and mutants under 137.5 MHz, the line peak's own mutants without the long scene under 160 MHz), the flow through global placement with its checks, equivalence, early sign-off and the four-state reset check |
| `make` | synthesis to GDS (with the ECO stage) and equivalence, for every build |
| `make signoff` | builds every build from empty build folders and runs the whole sign-off and the project's own checks on each layout: scan shift, four-state reset, floorplan, accumulator loop slack, clock report at three corners, and (137.5 MHz side) the line peak's own mutants with the long scene (`make grade-signoff GRADE=160` for one build) |
| `make peak-mutants`, `make peak-mutants-long` | the line peak's own mutants against every bench run, without and with the long scene `tests/peak_cases/peak_high` |
| `make views` | each build's hand-off views and their checks: GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF per corner and one SDC per mode, in `build/views/`, `build/views_160/` and `build/views_two_lane/` |
| `make added-cells`, `make power-breakdown`, `make hold-gap`, `make sram-timing`, `make grade-paths`, `make peak-path`, `make region-picture` | the measurements of the run records: added cells by class, the workload power split, the hold gap between estimate and extraction, the SRAM paths at each corner, setup endpoints by class, the line peak's placement and paths, and the picture of the packer's region (`make grade-paths GRADE=137 CORE_PERIOD=6.25` times the 137.5 MHz layout at 160 MHz) |

`make equivalence-release RELEASE_SYNTH=...` proves a released four-lane
netlist equal to the current RTL.

`build/` is where every result goes. It can be a link to a cache folder.

## Where things are

- `rtl/`: the RTL, one module per file; `tb/`: the testbench;
  `tests/cases/`: the bench's scenes; `tests/peak_cases/`: the long line
  peak scene, outside the bench's runs.
- `model/`: the bit-exact reference model and the scene generator.
- `design.json` and `design_160.json`: the design description of each grade,
  and `design_two_lane.json` the two-lane derivative's (both generated from
  `design.json` by `scripts/grade_design.py`); `tests/cases_two_lane/`: the
  derivative's own scenes (the resets run's, whose line is longer, and any
  that end differently at two lanes, none today).
- `constraints/`: one SDC per mode for every build; `flow/`: the layout
  settings, each build's settings and the scripts, clock tree and ECO
  stage included; `scripts/`: the project's own checks, the
  hand-off view scripts and the pictures.
- `signoff/`: each build's sign-off configuration and locked limits, what
  the builds share, and the feed points of the IR-drop analysis
  (`power.toml` for the four-lane outline, `power_two_lane.toml` for the
  derivative's); `runs/`: the runs table and the records
  of each run.
- `doc/`: specification, interface, integration notes, floorplan and design
  review.
- `tools/`: everything that names the synthesis, layout, simulation and
  equivalence tools.
