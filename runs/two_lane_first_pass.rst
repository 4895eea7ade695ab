Two-lane derivative: first full pass
====================================

The derivative was laid out on its own outline and signed off whole for the
first time by ``make GRADE=two_lane grade-signoff`` on a clean checkout of
cbc0a06, which rebuilds every stage from an empty build folder. The bench
then still had the ``resets`` run pending, so this record is the first
pass "however dirty"; the bench answers of the record *Two-lane derivative:
resets run and mutants* came after it.

Outline and placement
---------------------

A first trial on a 184-row outline (from the four-lane buffer share of
8.9%) read 52.3% at global placement, with 41,955 um2 of ties, port
buffers and placement repair, or 10.6% of the synthesized cells. With that
figure the core needs 1,867,065 um2 at 52%, and the next even row count is
186 rows: die 2812.32 x 703.08 um (floorplan note, section "Two-lane
derivative"). Global placement on it read 51.1%, routing 52.1%.

At detailed placement, with ideal clocks and the flow's constraints (scan
flops, clock gates, the 5% derates and the 0.218 ns setup uncertainty in),
the worst setup path was -0.30 ns, 4.1% of the period::

   Startpoint: u_lane[0].u_reflection_lane.update_carry_reg[0]$_DFF_P_
   Endpoint: u_lane[0].u_reflection_lane.y_prime[20]$_DFF_P_
   ... u_lane[0].u_reflection_lane.update_carry_reg[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.17 pF  slew 1.04
                                 -0.30   slack (VIOLATED)

This is within the 5% that the RTL freeze asks for, so no RTL change was
made. The worst path is the same lane adder as at synthesis; its launch
flop drives 0.17 pF before repair, which the later stages buffer.

Layout
------

The stages took about 12 minutes at four threads, 283 s of it in the clock
tree step. The ECO stage's extraction::

   figure                               before      after
   setup slack slow                      0.093      0.546
   hold slack fast                       0.072      0.046
   failing setup endpoints                   0          0
   failing hold endpoints                    0          0
   rerouted nets 207

Global routing ended with one gcell edge one track over its adjusted
capacity (28 against 27, horizontal, at x = 1101.6 to 1108.8 um,
y = 302.4 to 309.6 um), over the raw memory's north halo at the west edge of
the lane 0 region, with free tracks left. Detailed routing ended with no
violation. No attempt was made on the edge; it stands as open.

Sign-off
--------

``signoff run signoff/saguenay_two_lane.toml`` (2,084 s)::

   PASS  lvs          12 of 12 items passed, 1192 s
   PASS  routing      6 of 6 items passed, 1278 s
   PASS  slack        36 of 36 items passed, 1737 s
   PASS  drc          3 of 3 items passed, 2054 s
   PASS  clocks       16 of 16 items passed, 2069 s
   PASS  ir           2 of 2 items passed, 2078 s
   ERROR coverage     1 of 2 items passed, 193 s
   OPEN  bench        15 of 16 items passed, 260 s
   ERROR mutants      0 of 1 items passed, 2062 s
   FAIL  gatesim      22 of 24 items passed, 2079 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL saguenay_two_lane (not signed off): 25 passed; failed: coverage, mutants, gatesim, record; open: bench

Coverage, mutants and the two gate-level items failed on the ``resets``
run alone, which then missed its own case at two lanes (listed in
``signoff/pending`` as ``saguenay_two_lane:bench:run/test=resets``).
``record`` had no row, since the derivative had never been recorded. Every
physical and timing check passed.

============================== =====================
Figure                         First pass (cbc0a06)
============================== =====================
setup slack, slow corner       +0.543 ns
hold slack, fast corner        +0.043 ns
workload power                 55.6 mW
standard-cell area             516,552 um2
utilization after routing      52.1%
static IR drop                 0.16%
register skew on ``clk``       121 ps (sign-off)
insertion delay on ``clk``     2.286 ns mean (sign-off)
cells placed                   30,079
hold cells                     190
delay cells of the balance     69
DRC, router violations         0, 0
============================== =====================

The hold and balance counts are ``make added-cells`` on the same layout.

Own checks
----------

Scan shift (9 chains, 4,180 flops), the four-state reset check, the
floorplan check and the accumulator loop slack passed. The clock report
failed at every corner on its own count: it expected eight SRAM clock pins.
It now counts the layout's macros. Run again on the same layout with
sign-off's SPEF of each corner, it passed::

   clock clk              4094    2.339    2.401    2.466    0.127
   clock clk_sram            6    1.493    1.513    1.526    0.033
   sram offset window 0.800 to 1.000 ns, measured 0.875 to 0.908 ns
   sram offset window 0.490 to 0.640 ns, measured 0.544 to 0.586 ns
   sram offset window 0.320 to 0.440 ns, measured 0.354 to 0.405 ns

Those were the four-lane windows. The derivative's typical and fast windows
were then set from this tree's corner ratio (specification, section
"Two-lane derivative"), and its power, cell area and outline goals from
these figures.

The floorplan check's two-lane rules were seen to fail once: read with
``LANES=4`` on this layout, it failed the orientation, keep-out and pin
channel items (6 macros against 8, and the stack in the south row). The
four-state reset check with ``SAGUENAY_LANES=3`` failed on the RTL's lane
assertion.

Sign-off at the freeze
----------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of d6cb2d8
rebuilt every build from an empty folder. The derivative's routed DEF is
byte for byte the first pass's, and its whole sign-off passed::

   PASS  bench        16 of 16 items passed, 1297 s
   PASS  coverage     3 of 3 items passed, 896 s
   PASS  gatesim      24 of 24 items passed, 2149 s
   PASS  mutants      2 of 2 items passed, 2398 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS saguenay_two_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants caught 27 of 30, and 19 of 20 in control logic; the survivors 18,
23, 24 and 104 are those that the record *Two-lane derivative: resets run
and mutants* traces. Every figure of the table above came out the same.
The project's checks all passed: scan shift, the four-state reset check,
the floorplan check, the accumulator loop (+1.192 ns) and the clock report
at three corners with the derivative's windows. The run wrote the
derivative's row of ``runs/signoff.csv``.

The same run signed off both four-lane grades again. Their synthesized
netlists (sha256 ``37227ccb29b5de72...`` and ``5ca9d98a6e73d3fb...``) and
routed DEFs are byte for byte release 1.4's sign-off build (b5080cd), and
each gave SIGNOFF PASS with 29 checks and every project check passing, the
line peak's own mutants with the long scene among them (110 of 110), with
release 1.4's figures: setup +0.359 / +0.209 ns, hold +0.070 / +0.088 ns,
94.1 / 109.6 mW, 690,731 / 693,591 um2 at 137.5 / 160 MHz. The whole run
took 82 minutes with the three builds side by side.

``make GRADE=two_lane grade-views``, on a build whose routed DEF is byte
for byte this one, wrote and checked the views: the abstract's outline
(2812.32 x 703.08 um) and pins, both SDC files, and the timing models
within 2.9 ps of the block's timing.
