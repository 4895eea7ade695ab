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

Unless a row names another run, the figures come from the whole sign-off of
`make signoff` on a clean checkout of commit d3325db
(`runs/signoff_closure.rst`), whose figures are recorded in
`runs/signoff.csv`.

| Target | Required | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, extracted | 7.27 ns | setup slack +0.173 ns |
| Hold, every corner and mode | 0 ns | +0.053 ns (fast corner) |
| Accumulator loop in one cycle, slow corner, extracted | met | slack +1.145 ns |
| Throughput, sustained workload | 544 cycles a pixel | 544 |
| Outline, frozen at RTL freeze | 3205.44 x 801.36 um (4:1) | 3205.44 x 801.36 um, 53.6% after routing |
| Clock skew on `clk`, slow corner (specification) | 150 ps | 128 ps (clock report on sign-off's parasitics) |
| Clock insertion delay on `clk` (specification) | 3.0 ns | 2.605 ns at the latest sink, 2.546 ns mean |
| Global routing | no overflow | no edge short of tracks; one edge one track over its adjusted capacity, with free tracks (`runs/layout_closure.rst`) |
| Static IR drop, fed at the chip strap crossings | 3% per rail | 0.21% |
| DRC, LVS, antennas | clean | clean (0 markers, 0 router violations), LVS pass, antennas pass |
| Testbench, coverage, mutants | pass | pass; 29 of 30 and 19 of 20 mutants caught |
| Cells | about 31,000 | 35,592 synthesized (33,586 logic) |
| Power, workload at 137.5 MHz | -- | 99.5 mW |

The cell count is 15% over the estimate of 31,000, almost all in the four
lanes' Booth multipliers (`runs/synthesis_lanes.rst`). Two lanes would halve
the throughput, so four stay.

## Release 1.0

Release 1.0 is commit ac9b037. It is signed off: `make signoff` on a clean
checkout of its design (d3325db, the same layout inputs) gave SIGNOFF PASS
with every project check passing, and `signoff run signoff/saguenay.toml
--release` on ac9b037 gave SIGNOFF PASS with 30 checks, `record` included
(`runs/release_1_0.rst`). Nothing stands in `signoff/pending`.

## Closed and open

Closed:

- Specification, interface, integration and floorplan notes, the reference
  model and the design review table, including the review of the clock tree
  and the registered target read (`doc/`).
- Full RTL at planned size, with a self-checking testbench of twelve runs,
  coverage and mutants in CI.
- RTL to GDS on the designed floorplan: datapath regions for each lane and
  the accumulator, the target's pin channel sized from what it holds with one
  load on each read pin, the project's own clock tree, repair and ECO stages,
  and global routing with no edge short of tracks.
- The hand-off views with their checks (`make views`).

Open:

- Against the sign-off of 701d75a, setup slack fell from +0.460 to
  +0.173 ns and hold from +0.072 to +0.053 ns, because the designed tree no
  longer clocks the SRAMs 400 ps early; power rose from 91.2 to 99.5 mW and
  wire length by 27%. All are within their limits; `runs/signoff_closure.rst`
  gives the causes.
- Two mutants survive that no test at the ports can reach (an end-of-spectrum
  flag that is overwritten before use, and a clear of the crossing that only
  `test_mode` could expose); `runs/function_checks.rst` gives the reasoning.
- Global routing ends with one edge over its adjusted capacity by one track,
  with free tracks left, and none short of tracks.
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
| `make signoff` | rebuilds everything from an empty build folder and runs the whole sign-off and the project's own checks: scan shift, four-state reset, floorplan, accumulator loop slack and clock report |
| `make views` | the hand-off views and their checks: GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF per corner and one SDC per mode |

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
