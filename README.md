# Saguenay-OSP

Saguenay-OSP is the hyperspectral target detector of an Earth-observation
payload processor. It learns up to 16 background endmembers from replayed
training pixels, keeps them as Householder reflectors, and scores every live
pixel of 128 bands against the part of a target signature that the background
cannot explain (orthogonal subspace projection in Householder-QR form). It is
one flat hard macro on IHP SG13G2 at 137.5 MHz, with four reflection lanes,
about 36,000 synthesized cells and eight single-port SRAMs.

![Layout](doc/layout.png)

## Targets and results

Release 1.1 figures come from the whole sign-off of `make signoff` on a
clean checkout of commit d86358b (`runs/release_1_1.rst`), recorded in
`runs/signoff.csv` at d2753b1. Release 1.0 figures come from the whole
sign-off of d3325db (`runs/signoff_closure.rst`). A figure that another
run gave names that run.

| Target | Required | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, extracted | 7.27 ns; +0.25 ns for 1.1 | setup slack +0.173 ns | +0.553 ns |
| Hold, every corner and mode | 0 ns | +0.053 ns | +0.063 ns (fast corner) |
| Workload power at 137.5 MHz (sign-off goal) | at most 96.0 mW | 99.5 mW | 93.8 mW |
| Standard-cell area (sign-off goal) | at most 700,000 um2 | 713,856 um2 | 686,271 um2 |
| Hold cells (project's count) | at most 300 | 1,085 (rebuild of 71fca53) | 258 |
| Delay cells of the clock balance (project's count) | at most 100 | 252 (rebuild of 71fca53) | 90 |
| Register skew on `clk`, slow corner (specification) | 150 ps | 128 ps (SRAMs included) | 130 ps |
| SRAM clock offset, slow / typical / fast (specification) | 0.80-1.00 / 0.49-0.64 / 0.32-0.44 ns | none | 0.88-0.92 / 0.56-0.61 / 0.38-0.43 ns |
| Clock insertion delay on `clk` (specification) | 3.0 ns | 2.605 ns | 2.617 ns at the latest sink, 2.561 ns mean |
| Accumulator loop in one cycle, slow corner, extracted | met | +1.145 ns | +1.337 ns |
| Throughput, sustained workload | 544 cycles a pixel | 544 | 544 |
| Outline, frozen at RTL freeze | 3205.44 x 801.36 um (4:1) | 53.6% after routing | 52.4% after routing |
| Global routing | no overflow | one edge one track over its adjusted capacity | no edge over its adjusted capacity |
| Static IR drop, fed at the chip strap crossings | 3% per rail | 0.21% | 0.22% |
| DRC, LVS, antennas | clean | clean | clean (0 markers, 0 router violations), LVS pass, antennas pass |
| Testbench, coverage, mutants | pass | pass; 29 of 30 and 19 of 20 | pass; 29 of 30 and 19 of 20 |
| Cells | about 31,000 | 35,592 synthesized (33,586 logic) | the same netlist |

The skew, offset and insertion figures are the clock report's on sign-off's
parasitics. The cell count is 15% over the estimate of 31,000, almost all
in the four lanes' Booth multipliers (`runs/synthesis_lanes.rst`). Two lanes
would halve the throughput, so four stay.

## Releases

Release 1.1 is commit d2753b1. `make signoff SIGNOFF_ARGS=--record` on a
clean checkout of d86358b gave SIGNOFF PASS with 29 checks, the power and
area goals among them, and every project check passing; d2753b1 adds only
the figures that run recorded and its layout picture. `signoff run
signoff/saguenay.toml --release` on d2753b1 then gave SIGNOFF PASS with 30
checks, `record` and `goals` included (`runs/release_1_1.rst`). Nothing stands in `signoff/pending`.

Release 1.0 is commit ac9b037, signed off the same way on d3325db
(`runs/release_1_0.rst`). It is still built from its own commit: check out
ac9b037 and run `make signoff`, which rebuilds every level from an empty
build folder with that commit's flow; at four threads the layout repeats
exactly. Its `runs/signoff.csv` holds the figures of that build, which its
`--release` run compares against.

## Closed and open

Closed:

- Specification, interface, integration and floorplan notes, the reference
  model and the design review table, including the reviews of the clock
  tree and of the release 1.1 clock plan (`doc/`).
- Full RTL at planned size, with a self-checking testbench of twelve runs,
  coverage and mutants in CI.
- RTL to GDS on the designed floorplan: datapath regions for each lane and
  the accumulator, the target's pin channel sized from what it holds, the
  project's own clock tree with the SRAMs clocked 0.9 ns ahead of the
  registers, `scan_en` on its own tree and timed in shift mode, repair and
  ECO stages, and global routing with no overflow.
- Release 1.1: every target of the table met, with the measurements of
  release 1.0 that ordered the work (`runs/power_area_1_0.rst`,
  `runs/hold_gap_1_0.rst`) and a before-and-after table for each lever.
- The hand-off views with their checks (`make views`).

Open:

- Two mutants survive that no test at the ports can reach (an end-of-spectrum
  flag that is overwritten before use, and a clear of the crossing that only
  `test_mode` could expose); `runs/function_checks.rst` gives the reasoning.
- `scan_en`'s paths into the ring clock's registers are listed and not
  judged by the shift check, since the crossing bound between the clocks
  applies to them; sign-off holds `scan_en` constant in both modes.
- No further clock gating was tried in the RTL; the registers' clock pins
  take 22.1 mW of the 93.8 mW.
- The reset handshake of the ring crossing assumes `clk` faster than
  `ring_clk` and is covered by the testbench only; two lanes elaborate but
  were not simulated.

## Using it

The tools that the project needs are the machine's sign-off command
(`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator,
Yosys and KLayout, plus the four tools that `tools/README.rst` lists with
their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, testbench, coverage and mutants, the flow through global placement with its checks, equivalence, early sign-off and the four-state reset check |
| `make` | synthesis to GDS (with the ECO stage) and equivalence |
| `make signoff` | rebuilds everything from an empty build folder and runs the whole sign-off and the project's own checks: scan shift, four-state reset, floorplan, accumulator loop slack and clock report at three corners |
| `make views` | the hand-off views and their checks: GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF per corner and one SDC per mode |
| `make added-cells`, `make power-breakdown`, `make hold-gap`, `make sram-timing` | the measurements of the run records: added cells by class, the workload power split, the hold gap between estimate and extraction, and the SRAM paths at each corner |

`build/` is where every result goes. It can be a link to a cache folder.

## Where things are

- `rtl/`: the RTL, one module per file; `tb/`: the testbench.
- `model/`: the bit-exact reference model and the scene generator.
- `constraints/`: one SDC per mode; `flow/`: the layout settings and scripts,
  clock tree and ECO included; `scripts/`: the project's own checks, the
  hand-off view scripts and the pictures.
- `signoff/`: the sign-off configuration, the locked limits and the feed
  points of the IR-drop analysis; `runs/`: the runs table and the records
  of each run.
- `doc/`: specification, interface, integration notes, floorplan and design
  review.
- `tools/`: everything that names the synthesis, layout, simulation and
  equivalence tools.
