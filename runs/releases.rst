Releases 1.0 to 2.1 and the two-lane derivative's freeze
========================================================

The figure tables below stood in the README up to release 2.2 and are moved
here unchanged, with the paragraphs that named their runs. The README now
holds release 2.2's figures; release 2.2's record is ``release_2_2.rst``,
release 2.1's ``release_2_1.rst``, release 2.0's ``release_2_0.rst`` and the
closure's that came before it ``two_lane_closure.rst``.

Release 2.1
-----------

This table and its paragraphs stood in the README for release 2.1 and are
moved here unchanged.

From ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of d327ffe
(``runs/release_2_1.rst``): each configuration gave SIGNOFF PASS with every
check, and every project check passed on each layout, the floorplan check
with its pin and spare items among them. Hold and balance cells come from
``make added-cells``, skew, arrival, offsets and the loop from the project's
clock report and loop check on sign-off's parasitics, and pin loads from
``make views``, all on the same layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Required: 137.5 MHz / 160 MHz / two-lane
     - 137.5 MHz
     - 160 MHz
     - Two-lane
   * - Setup slack, slow corner (1.08 V, 125 C), 5% OCV, extracted
     - +0.25 / 0 / +0.25 ns
     - +0.333 ns
     - +0.194 ns
     - +0.467 ns
   * - Hold slack, every corner and mode
     - 0 ns
     - +0.033 ns
     - +0.072 ns
     - +0.043 ns
   * - Workload power
     - 96.0 / 111.7 / 58.0 mW
     - 94.8 mW
     - 110.3 mW
     - 55.8 mW
   * - Standard-cell area, spares included
     - 700,000 / 700,000 / 530,000 um2
     - 696,753 um2
     - 698,658 um2
     - 519,354 um2
   * - Die (locked)
     - 3205.44 x 801.36 / the same / 2812.32 x 703.08 um
     - at the goal
     - at the goal
     - at the goal
   * - Hold cells, delay cells of the clock balance
     - 300, 100
     - 251, 92
     - 287, 81
     - 197, 70
   * - Register skew on ``clk``, slow corner
     - 150 ps
     - 137 ps
     - 125 ps
     - 116 ps
   * - Latest register clock arrival, slow corner
     - 3.0 / 3.4 / 3.0 ns
     - 2.575 ns
     - 2.888 ns
     - 2.512 ns
   * - SRAM clock offset, slow / typical / fast
     - inside each build's windows (``runs/release_2_1.rst``)
     - 0.876-0.904 / 0.537-0.591 / 0.353-0.412 ns
     - 1.274-1.305 / 0.765-0.830 / 0.492-0.572 ns
     - 0.886-0.908 / 0.550-0.585 / 0.364-0.404 ns
   * - Accumulator loop in one cycle, slow corner
     - met
     - +1.155 ns
     - +0.798 ns
     - +1.079 ns
   * - Global routing, end of the stage
     - no edge over its adjusted capacity
     - none
     - none
     - none
   * - ``scan_en`` and ``test_mode`` roots beside their pins (pin loads, slow model)
     - yes
     - 9.9, 9.8 fF
     - 10.0, 9.8 fF
     - 10.0, 10.5 fF
   * - Pins by rule, compared with the 137.5 MHz grade
     - the grades identical
     - reference
     - identical
     - the same offsets
   * - Spare cells (groups), every logic cell within
     - 384 / 384 / 256 (24 / 24 / 16), about 250 um
     - 384 (24), 233.5 um
     - 384 (24), 223.1 um
     - 256 (16), 234.8 um
   * - Throughput, sustained workload
     - 544 / 544 / 1,088 cycles a pixel
     - 544
     - 544
     - 1,088
   * - Static IR drop, fed at the chip strap crossings
     - 3% per rail
     - 0.25%
     - 0.24%
     - 0.17%
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
   * - Mutants caught, all and control
     - 85%, 70%
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Cells, synthesized
     - about 31,000 (four lanes)
     - 35,893
     - 35,915
     - 24,411

The spread figure leaves out the target's pin channel, where no group may
stand; its cells lie within 294.6, 302.5 and 403.4 um of a group. The cell
count of the grades is 15% over the estimate of 31,000, almost all in the
four lanes' Booth multipliers (``runs/synthesis_lanes.rst``). Release 2.0's
table is in ``runs/releases.rst``.

Release 2.0
-----------

This table and its paragraphs stood in the README for release 2.0 and are
moved here unchanged.

From ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of e9e14b5
(``runs/release_2_0.rst``): each configuration gave SIGNOFF PASS with every
check, and every project check passed on each layout. Each routed DEF and
netlist is byte for byte that of the closure before release 2.0 (e75ea3b).
Hold and balance cells come from ``make added-cells``, skew, offsets and the
loop from the project's clock report and loop check on sign-off's
parasitics, all on the same build.

.. list-table::
   :header-rows: 1

   * - Target
     - Required: 137.5 MHz / 160 MHz / two-lane
     - 137.5 MHz
     - 160 MHz
     - Two-lane
   * - Setup slack, slow corner (1.08 V, 125 C), 5% OCV, extracted
     - +0.25 / 0 / +0.25 ns
     - +0.462 ns
     - +0.229 ns
     - +0.414 ns
   * - Hold slack, every corner and mode
     - 0 ns
     - +0.059 ns
     - +0.104 ns
     - +0.031 ns
   * - Workload power
     - 96.0 / 111.7 / 58.0 mW
     - 94.2 mW
     - 110.1 mW
     - 55.2 mW
   * - Standard-cell area
     - 700,000 / 700,000 / 530,000 um2
     - 690,330 um2
     - 692,609 um2
     - 514,330 um2
   * - Die (locked)
     - 3205.44 x 801.36 / the same / 2812.32 x 703.08 um
     - at the goal
     - at the goal
     - at the goal
   * - Hold cells, delay cells of the clock balance
     - 300, 100
     - 206, 91
     - 239, 95
     - 131, 65
   * - Register skew on ``clk``, slow corner
     - 150 ps
     - 130 ps
     - 120 ps
     - 117 ps
   * - Latest register clock arrival, slow corner
     - 3.0 / 3.4 / 3.0 ns
     - 2.566 ns
     - 2.960 ns
     - 2.441 ns
   * - SRAM clock offset, slow / typical / fast
     - inside each build's windows (``runs/release_2_0.rst``)
     - 0.874-0.911 / 0.548-0.604 / 0.368-0.428 ns
     - 1.275-1.318 / 0.776-0.841 / 0.510-0.574 ns
     - 0.871-0.907 / 0.540-0.586 / 0.354-0.403 ns
   * - Accumulator loop in one cycle, slow corner
     - met
     - +1.128 ns
     - +0.905 ns
     - +1.093 ns
   * - Global routing, end of the stage
     - no edge over its adjusted capacity
     - none
     - none
     - none
   * - ``scan_en`` root beside its pin (pin load, slow model)
     - yes
     - 10.0 fF
     - 10.0 fF
     - 10.1 fF
   * - Throughput, sustained workload
     - 544 / 544 / 1,088 cycles a pixel
     - 544
     - 544
     - 1,088
   * - Static IR drop, fed at the chip strap crossings
     - 3% per rail
     - 0.24%
     - 0.14%
     - 0.19%
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
   * - Mutants caught, all and control
     - 85%, 70%
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Cells, synthesized
     - about 31,000 (four lanes)
     - 35,893
     - 35,915
     - 24,411


The cell count of the grades is 15% over the estimate of 31,000, almost
all in the four lanes' Booth multipliers (``runs/synthesis_lanes.rst``).


Targets and results
-------------------

Release 1.4 figures come from the whole sign-off of ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit b5080cd, which laid
out both grades from the RTL and signed them off (``release_1_4.rst``),
recorded in ``runs/signoff.csv`` at 1c0a295; the cell counts under the bars
come from ``make added-cells`` on that layout. Release 1.3 figures come from
the whole sign-off of ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of 4450ae6, which rebuilt both grades' release 1.2 layouts, ran the
line peak ECO on each and signed off both ECO layouts
(``release_1_3.rst``), recorded at d8be772. Release 1.2 figures come
from the whole sign-off of ``make signoff`` on a clean checkout of 399a50f
(``release_1_2.rst``), recorded at ccf5949. Release 1.1 figures come
from the whole sign-off of d86358b (``release_1_1.rst``), and release
1.0 figures from that of d3325db (``signoff_closure.rst``). The
137.5 MHz grade of release 1.2 has release 1.1's routed DEF, byte for byte.
A figure that another run gave names that run.

.. list-table:: Targets and results of releases 1.0 to 1.4
   :header-rows: 1

   * - Target
     - Required
     - Release 1.0
     - Release 1.1
     - 1.2, 137.5 MHz
     - 1.2, 160 MHz
     - 1.3, 137.5 MHz
     - 1.3, 160 MHz
     - 1.4, 137.5 MHz
     - 1.4, 160 MHz
   * - Core clock, slow corner (1.08 V, 125 C), 5% OCV, extracted: setup slack
     - 7.27 ns, at least +0.25 ns from 1.1; 6.25 ns, at least 0
     - +0.173 ns
     - +0.553 ns
     - +0.553 ns
     - +0.163 ns
     - +0.505 ns
     - +0.143 ns
     - +0.359 ns
     - +0.209 ns
   * - Hold, every corner and mode
     - 0 ns
     - +0.053 ns
     - +0.063 ns (fast corner)
     - +0.063 ns
     - +0.062 ns
     - +0.063 ns
     - +0.062 ns
     - +0.070 ns
     - +0.088 ns
   * - Workload power at the grade's clock (sign-off goal)
     - at most 96.0 mW; 111.7 mW at 160 MHz
     - 99.5 mW
     - 93.8 mW
     - 93.8 mW
     - 109.4 mW
     - 94.1 mW
     - 109.8 mW
     - 94.1 mW
     - 109.6 mW
   * - Standard-cell area (sign-off goal)
     - at most 700,000 um2
     - 713,856 um2
     - 686,271 um2
     - 686,271 um2
     - 686,660 um2
     - 694,053 um2
     - 694,630 um2
     - 690,731 um2
     - 693,591 um2
   * - Hold cells (project's count)
     - at most 300
     - 1,085 (rebuild of 71fca53)
     - 258
     - 258
     - 72
     - 258 (none added)
     - 72 (none added)
     - 250
     - 152
   * - Delay cells of the clock balance (project's count)
     - at most 100
     - 252 (rebuild of 71fca53)
     - 90
     - 90
     - 78
     - 90 (tree unchanged)
     - 78 (tree unchanged)
     - 89
     - 96
   * - Register skew on ``clk``, slow corner (specification)
     - 150 ps
     - 128 ps (SRAMs included)
     - 130 ps
     - 130 ps
     - 129 ps
     - 132 ps
     - 129 ps
     - 126 ps
     - 122 ps
   * - SRAM clock offset, slow / typical / fast (specification)
     - 0.80-1.00 / 0.49-0.64 / 0.32-0.44 ns; 1.20-1.40 / 0.73-0.94 / 0.48-0.66 ns at 160 MHz
     - none
     - 0.88-0.92 / 0.56-0.61 / 0.38-0.43 ns
     - the same
     - 1.24-1.30 / 0.75-0.82 / 0.50-0.56 ns
     - 0.88-0.92 / 0.56-0.61 / 0.38-0.43 ns
     - 1.24-1.30 / 0.75-0.82 / 0.50-0.56 ns
     - 0.86-0.91 / 0.53-0.59 / 0.36-0.42 ns
     - 1.26-1.30 / 0.76-0.82 / 0.50-0.56 ns
   * - Clock insertion delay on ``clk``, latest register (specification)
     - 3.0 ns; 3.4 ns at 160 MHz
     - 2.605 ns
     - 2.617 ns
     - 2.617 ns
     - 2.898 ns
     - 2.619 ns
     - 2.898 ns
     - 2.553 ns
     - 2.954 ns
   * - Accumulator loop in one cycle, slow corner, extracted
     - met
     - +1.145 ns
     - +1.337 ns
     - +1.337 ns
     - +0.887 ns
     - +1.337 ns
     - +0.887 ns
     - +1.156 ns
     - +0.902 ns
   * - Throughput, sustained workload
     - 544 cycles a pixel
     - 544
     - 544
     - 544
     - 544
     - 544
     - 544
     - 544
     - 544
   * - Outline, frozen at RTL freeze
     - 3205.44 x 801.36 um (4:1)
     - 53.6% after routing
     - 52.4% after routing
     - 52.4%
     - 52.5%
     - 52.8%
     - 52.8%
     - 52.6%
     - 52.7%
   * - Global routing
     - no overflow
     - one edge one track over its adjusted capacity
     - no edge over its adjusted capacity
     - the same
     - no edge over its adjusted capacity
     - incremental, new and changed nets only; routing check passed
     - the same
     - no edge over its adjusted capacity
     - one edge one track over its adjusted capacity (closed since)
   * - Static IR drop, fed at the chip strap crossings
     - 3% per rail
     - 0.21%
     - 0.22%
     - 0.22%
     - 0.10%
     - 0.22%
     - 0.10%
     - 0.26%
     - 0.10%
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - clean (0 markers, 0 router violations)
     - clean
     - clean
     - clean
     - clean
   * - Testbench, coverage, mutants
     - pass
     - pass; 29 of 30 and 19 of 20
     - pass; 29 of 30 and 19 of 20
     - the same
     - pass at 6.25 ns; 29 of 30 and 19 of 20
     - pass (patched copy); 29 of 30 and 19 of 20; line peak's own 105 of 110
     - pass at 6.25 ns; 29 of 30 and 19 of 20
     - pass; 29 of 30 and 19 of 20; line peak's own 110 of 110
     - pass at 6.25 ns; 29 of 30 and 19 of 20
   * - Cells
     - about 31,000
     - 35,592 synthesized (33,586 logic)
     - the same netlist
     - the same netlist
     - 35,593 synthesized (33,954 logic)
     - 35,893 synthesized (patched RTL), 565 added by the ECO
     - 35,915 synthesized, 582 added
     - 35,893 synthesized
     - 35,915 synthesized

The skew, offset and insertion figures are the clock report's on sign-off's
parasitics. The cell count is 15% over the estimate of 31,000, almost all
in the four lanes' Booth multipliers (``synthesis_lanes.rst``). Two lanes
would halve the throughput, so four stay. At 160 MHz a pixel takes 3.40 us
(294,118 pixels/s against 252,757 at 137.5 MHz) at the same energy a cycle.

The two-lane derivative at its RTL freeze
-----------------------------------------

The derivative's figures come from ``make signoff SIGNOFF_ARGS=--record``
on a clean checkout of d6cb2d8, which gave SIGNOFF PASS with 29 checks under
``signoff/saguenay_two_lane.toml`` and passed every project check on its
layout, beside release 1.4's four-lane grades. Its routed DEF is byte for
byte that of its first full pass on cbc0a06
(``two_lane_first_pass.rst``), whose sign-off read the same figures but
failed on the bench's ``resets`` run, since answered by a scene of its own
(``two_lane_bench.rst``). Hold and balance cells come from ``make
added-cells`` on that layout.

.. list-table:: The two-lane derivative at its RTL freeze, against release 1.4
   :header-rows: 1

   * - Figure
     - Two-lane, 137.5 MHz
     - 1.4, 137.5 MHz
     - 1.4, 160 MHz
   * - Cells, synthesized (logic)
     - 24,411 (23,144)
     - 35,893
     - 35,915
   * - Registers
     - 4,180
     - 5,211
     - 5,211
   * - SRAM macros
     - 6, 471,731 um2
     - 8, 613,430 um2
     - 8, 613,430 um2
   * - Standard-cell area
     - 516,552 um2
     - 690,731 um2
     - 693,591 um2
   * - Die
     - 2812.32 x 703.08 um (1,977,286 um2)
     - 3205.44 x 801.36 um
     - the same
   * - Utilization after routing
     - 52.1%
     - 52.6%
     - 52.7%
   * - Setup slack, slow corner, extracted
     - +0.543 ns
     - +0.359 ns
     - +0.209 ns
   * - Hold slack, every corner and mode
     - +0.043 ns
     - +0.070 ns
     - +0.088 ns
   * - Workload power
     - 55.6 mW
     - 94.1 mW
     - 109.6 mW
   * - Static IR drop
     - 0.16%
     - 0.26%
     - 0.10%
   * - Throughput, sustained workload
     - 1,088 cycles a pixel
     - 544
     - 544
   * - Register skew on ``clk``, slow corner
     - 127 ps
     - 126 ps
     - 122 ps
   * - Hold cells, delay cells of the balance
     - 190, 69
     - 250, 89
     - 152, 96
   * - Global routing
     - one edge one track over its adjusted capacity (closed since)
     - no edge over
     - one edge one track over (closed since)
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean

How releases 1.0 to 1.4 were made
---------------------------------

Release 1.4 is commit 1c0a295. It takes the line peak, which release 1.3
added by ECO, into the RTL: ``eco/line_peak.patch`` was applied for good to
``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``, and these folders equal
release 1.3's patched copy but for the bench's default case folder. Both
grades are laid out again by the normal flow. ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of b5080cd built both grades and
gave SIGNOFF PASS with 29 checks under ``signoff/saguenay.toml`` and
``signoff/saguenay_160.toml``, with every project check passing on each
layout, the line peak's own mutants with the long scene among them (110 of
110 caught). Between b5080cd and 1c0a295 only the figures that run recorded
and the pictures changed. ``signoff run signoff/saguenay.toml --release``
and ``signoff run signoff/saguenay_160.toml --release`` on 1c0a295 then gave
SIGNOFF PASS with 30 checks each, ``record`` and ``goals`` included. ``make
views`` wrote and checked both grades' views. CI passed on b5080cd (18
steps). One target stays open: the 160 MHz grade's global routing left one
edge one track over its adjusted capacity (closed since). Nothing stands in
``signoff/pending``. ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of d6cb2d8 signed off both grades again beside the two-lane
derivative: their netlists and routed DEFs are byte for byte release 1.4's,
and each gave SIGNOFF PASS with 29 checks and release 1.4's figures
(``two_lane_first_pass.rst``).

Release 1.3 is commit d8be772: the line peak by a scripted ECO on each
grade's release 1.2 routed database (``release_1_3.rst``). Release 1.2
is commit ccf5949 (``release_1_2.rst``), release 1.1 is commit d2753b1,
signed off on d86358b (``release_1_1.rst``), and release 1.0 is commit
ac9b037, signed off on d3325db (``release_1_0.rst``).
