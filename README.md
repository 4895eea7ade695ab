# Saguenay-OSP

Saguenay-OSP is the hyperspectral target detector of an Earth-observation
payload processor. It learns up to 16 background endmembers from replayed
training pixels, keeps them as Householder reflectors, and scores every live
pixel of 128 bands against the part of a target signature that the
background cannot explain (orthogonal subspace projection in Householder-QR
form). It is one flat hard macro on IHP SG13G2, built three ways from one
RTL:

| Build | Lanes | SRAMs | Clock | Die | Cycles a pixel | Sign-off configuration |
|---|---|---|---|---|---|---|
| 137.5 MHz grade | 4 | 8 | 137.5 MHz (7.27 ns) | 3205.44 x 801.36 um | 544 | `signoff/saguenay.toml` |
| 160 MHz grade | 4 | 8 | 160 MHz (6.25 ns) | 3205.44 x 801.36 um | 544 | `signoff/saguenay_160.toml` |
| Two-lane derivative | 2 | 6 | 137.5 MHz (7.27 ns) | 2812.32 x 703.08 um | 1,088 | `signoff/saguenay_two_lane.toml` |

All three have the same ports and pins: every signal pin stands at the
same edge, layer and offset from the die's south-west corner in each build,
so the two grades are pin-compatible (floorplan note, section "Pins").
Each layout holds spare cells for metal-only changes. Release 2.2 mends
five functional faults of the apply, flag and target-lock logic in the RTL
that all three builds share, and lays them out again. Release 2.2, commit
dc3c5be, releases all three (signed off on e6ea285).

![Layout of the 137.5 MHz grade, release 2.2](doc/layout.png)

## Targets and release 2.2's results

From `make signoff SIGNOFF_ARGS=--record` on a clean checkout of e6ea285
(`runs/release_2_2.rst`): each configuration gave SIGNOFF PASS with every
check, and every project check passed on each layout, the floorplan check
with its pin and spare items among them. Hold and balance cells come from
`make added-cells`, skew, arrival, offsets and the loop from the project's
clock report and loop check on sign-off's parasitics, and pin loads from
`make views`, all on the same layouts.

| Target | Required: 137.5 MHz / 160 MHz / two-lane | 137.5 MHz | 160 MHz | Two-lane |
|---|---|---|---|---|
| Setup slack, slow corner (1.08 V, 125 C), 5% OCV, extracted | +0.25 / 0 / +0.25 ns | +0.521 ns | +0.221 ns | +0.447 ns |
| Hold slack, every corner and mode | 0 ns | +0.029 ns | +0.079 ns | +0.021 ns |
| Workload power | 96.0 / 111.7 / 58.0 mW | 95.7 mW | 110.2 mW | 55.2 mW |
| Standard-cell area, spares included | 700,000 / 700,000 / 530,000 um2 | 698,457 um2 | 697,648 um2 | 519,973 um2 |
| Die (locked) | 3205.44 x 801.36 / the same / 2812.32 x 703.08 um | at the goal | at the goal | at the goal |
| Hold cells, delay cells of the clock balance | 300, 100 | 221, 95 | 149, 75 | 193, 50 |
| Register skew on `clk`, slow corner | 150 ps | 131 ps | 141 ps | 148 ps |
| Latest register clock arrival, slow corner | 3.0 / 3.4 / 3.0 ns | 2.642 ns | 2.954 ns | 2.336 ns |
| SRAM clock offset, slow / typical / fast | inside each build's windows (`runs/release_2_1.rst`) | 0.860-0.913 / 0.532-0.591 / 0.349-0.408 ns | 1.266-1.325 / 0.766-0.833 / 0.507-0.569 ns | 0.856-0.896 / 0.536-0.583 / 0.355-0.400 ns |
| Accumulator loop in one cycle, slow corner | met | +1.333 ns | +1.011 ns | +1.105 ns |
| Global routing, end of the stage | no edge over its adjusted capacity | none | none | none |
| `scan_en` and `test_mode` roots beside their pins (pin loads, slow model) | yes | 10.1, 10.2 fF | 10.1, 10.3 fF | 9.9, 10.1 fF |
| Pins by rule, compared with the 137.5 MHz grade | the grades identical | reference | identical | the same offsets |
| Spare cells (groups), every logic cell within | 384 / 384 / 256 (24 / 24 / 16), about 250 um | 384 (24), 225.5 um | 384 (24), 222.7 um | 256 (16), 245.4 um |
| Throughput, sustained workload | 544 / 544 / 1,088 cycles a pixel | 544 | 544 | 1,088 |
| Static IR drop, fed at the chip strap crossings | 3% per rail | 0.30% | 0.11% | 0.17% |
| DRC, LVS, antennas | clean | clean | clean | clean |
| Mutants caught, all and control | 85%, 70% | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| Cells, synthesized | about 31,000 (four lanes) | 35,906 | 35,888 | 24,352 |

The spread figure leaves out the target's pin channel, where no group may
stand; its cells lie within 293.2, 301.9 and 312.7 um of a group. The cell
count of the grades is 16% over the estimate of 31,000, almost all in the
four lanes' Booth multipliers (`runs/synthesis_lanes.rst`). Release 2.1's
figures stand beside these in `runs/release_2_2.rst`, and the tables of
releases 1.0 to 2.1 in `runs/releases.rst`.

## Releases

| Release | Commit | What changed | Record |
|---|---|---|---|
| 1.0 | ac9b037 (signed off on d3325db) | first release, 137.5 MHz | `runs/release_1_0.rst`, `runs/signoff_closure.rst` |
| 1.1 | d2753b1 (signed off on d86358b) | power, area and hold brought under their bars | `runs/release_1_1.rst` |
| 1.2 | ccf5949 | the 160 MHz grade beside the 137.5 MHz grade | `runs/release_1_2.rst` |
| 1.3 | d8be772 | the line peak, by ECO on release 1.2's routed layouts | `runs/release_1_3.rst` |
| 1.4 | 1c0a295 | the line peak in the RTL, both grades laid out again | `runs/release_1_4.rst` |
| 2.0 | 7fe2d45 (signed off on e9e14b5) | the two-lane derivative joins the grades; all three laid out again with the closure's fixes; the testbench's minimum core reset in mid-pass | `runs/release_2_0.rst`, `runs/two_lane_closure.rst` |
| 2.1 | 0c518bc (signed off on d327ffe) | pins by rule (the grades pin-compatible), a `test_mode` root buffer and spare cells; all three laid out again from release 2.0's RTL | `runs/release_2_1.rst` |
| 2.2 | dc3c5be (signed off on e6ea285) | five faults of the apply, flag and target-lock logic mended in the RTL, the bench's phases that catch them, the window coverage of its sweeps; all three laid out again, the 137.5 MHz grade's spare groups pulled to meet 250 um at global placement | `runs/release_2_2.rst` |

The figure tables of releases 1.0 to 2.1 and of the two-lane derivative's
RTL freeze are in `runs/releases.rst`. Each release rebuilds from its own
commit: check out the commit and run `make signoff`, which rebuilds every
level from an empty build folder with that commit's flow. At d8be772 that
rebuilds both grades' release 1.2 layouts, holds them to their checksums
and runs the ECO on each; at ccf5949 and 1c0a295 it builds both grades; at
d86358b and d3325db the one grade of 137.5 MHz; from release 2.0 on, all
three builds. At four threads a layout repeats exactly. Each commit's
`runs/signoff.csv` holds the figures of its build, which its `--release`
run compares against.

## Closed and open

Closed in release 2.2: the five faults at the ports of the apply, flag and
target-lock logic, mended in the RTL of all three builds, each caught by a
phase of a bench run that fails on release 2.1's RTL; the window coverage
of the bench's one-cycle sweeps; the interface and specification rules for
an apply after a core reset and for live lines and a pending apply during
a training, and twelve gaps and one false statement in those documents;
every target in the table above, in all three builds, with SIGNOFF PASS
under each configuration (the lock check included) and every project
check on each layout, and with `--release` on dc3c5be (30 checks each,
`record` and `goals` included); the hand-off views of all three builds with their
checks. No ECO script or patch was made for release 2.2: the builds were
laid out again from the RTL. Release 2.1's work (pins by rule, the
`test_mode` root, spare cells) and earlier work are closed as their
records say (`runs/index.rst`). CI (`.ci/run` on a clean clone with an
empty HOME, the lock check and the early sign-off in every build) passed
on e6ea285: 26 steps, 12 minutes 12 seconds, the three builds side by
side, with the whole sign-off running beside it.

Open:

- Mutant 23 of the two-lane draw survives. It drops the reset of one 2-bit
  field, the sequencer's stage 7 pass kind, whose only load is stage 8
  with the same reset, so no port can differ under the specification's
  three-cycle minimum reset with `clk` running; sign-off's proof stopped
  at its limit of 8 frames (`runs/minimum_core_reset.rst`). Of the other
  survivors, 18 (an inverted SRAM clock) is a timing fault only, and 25
  and 103 (24 and 104 in the derivative's draw) cannot reach the ports
  (`runs/function_checks.rst`, `runs/two_lane_bench.rst`).
- The two-lane global router's full route leaves one edge one track over
  its adjusted capacity at the raw memory's north-east corner; the stage's
  incremental routes clear it, and the stage ends with none.
- Every lane register is behind a clock gate, so a spare register in a lane
  region hangs on a register tap of another region, up to 389 um from the
  tap's centre; the clock report's skew includes them.
- The target's pin channel holds no spare group, so its cells lie up to
  293.2, 301.9 and 312.7 um from one.
- The clock balance aims the SRAM taps from the latest tap, not from the
  register mean that the offset counts from. Every SRAM offset is inside
  its window, but the slow corner's reaches 0.913 ns in the 137.5 MHz
  grade against its setting of 0.90 ns.
- Thin margins: the derivative's register skew is 148 ps at the slow corner
  against 150 ps, and the 137.5 MHz grade's power is 0.27 mW, its cell
  area 1,543 um2 and its balance delay cells 5 under their bars.
- The bench's one-cycle sweeps are centred by constants fitted to its own
  timing; only `make window-coverage`, whose probes name RTL signals, sees
  a sweep that drifts off its window.
- The spare pull runs only where the spare script's minimax rounds miss
  250 um, so the derivative's groups (249.8 um at global placement) stand
  where those rounds put them.
- No clock gating was tried beyond the RTL's existing gates.
- The ring crossing's reset handshake assumes `clk` faster than `ring_clk`
  and is covered by the testbench only, not by a proof.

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
| `make ci` | the test command: model self-test, the check of each build's design description and configuration, the window coverage of the bench's sweeps, and for each build the testbench (coverage and mutants under 137.5 MHz, the line peak's own mutants without the long scene under 160 MHz), the flow through global placement with its checks, equivalence, early sign-off and the four-state reset check |
| `make` | synthesis to GDS (with the ECO stage) and equivalence, for every build |
| `make signoff` | builds every build from empty build folders and runs the whole sign-off and the project's own checks on each layout: scan shift, four-state reset, floorplan, accumulator loop slack, clock report at three corners, and (137.5 MHz side) the line peak's own mutants with the long scene, (160 MHz side) the window coverage (`make grade-signoff GRADE=160` for one build) |
| `make peak-mutants`, `make peak-mutants-long` | the line peak's own mutants against every bench run, without and with the long scene `tests/peak_cases/peak_high` |
| `make window-coverage` | builds the bench with `tb/window_probes.sv` beside it under all three design descriptions and runs reconfig and k1, failing any sweep of a ring access across a one-cycle event of the core that misses an offset from -2 to +2 cycles |
| `make views` | each build's hand-off views and their checks: GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF per corner and one SDC per mode, in `build/views/`, `build/views_160/` and `build/views_two_lane/`; then each build's pin loads and the pin comparison with the 137.5 MHz grade, which fails on any shift but the one that `PIN_SHIFTS` expects (none) |
| `make added-cells`, `make power-breakdown`, `make hold-gap`, `make sram-timing`, `make grade-paths`, `make peak-path`, `make region-picture`, `make spare-picture` | the measurements of the run records: added cells by class and spare cells by master, the workload power split, the hold gap between estimate and extraction, the SRAM paths at each corner, setup endpoints by class, the line peak's placement and paths, the picture of the packer's region and that of the spare groups (`make grade-paths GRADE=137 CORE_PERIOD=6.25` times the 137.5 MHz layout at 160 MHz) |

`make equivalence-release RELEASE_SYNTH=...` proves a released four-lane
netlist equal to the current RTL.

`build/` is where every result goes. It can be a link to a cache folder.

## Where things are

- `rtl/`: the RTL, one module per file; `tb/`: the testbench and the
  window probes of `make window-coverage`, which only that target builds;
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
