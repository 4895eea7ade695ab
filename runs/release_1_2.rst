Release 1.2
===========

Release 1.2 adds a 160 MHz speed grade beside the 137.5 MHz grade of
release 1.1: the same RTL, outline, pins, SRAMs, ring clock and shift clock,
with a layout of its own. One constraint source for each mode takes the
grade's period, the 137.5 MHz grade keeps release 1.1's layout settings,
and the 160 MHz grade clocks the SRAMs 1.30 ns ahead of the registers
through a register stage on the trunk.

What missed at 6.25 ns
----------------------

We timed the release 1.1 layout with the 160 MHz constraints at the slow
corner, on the ECO stage's extraction of its routed design
(``scripts/grade_paths.tcl``). The layout was trial 19 of release 1.1,
built from d86358b's flow; the 137.5 MHz grade rebuilt at 1b540b6 gave a
routed DEF identical to it. Endpoints by class, with the worst path of each:

========================== ====== ======== ======== ======== ==============================================
Class                      < 0    < +0.25  < +1.0   worst    worst path
========================== ====== ======== ======== ======== ==============================================
lanes                      15     63       706      -0.370   ``u_sequencer.stages[3][29]`` to
                                                             ``u_lane[1]``'s ``y_reg[19]``
configuration              3      9        84       -0.451   ``u_ring_station.u_registers.access_state[0]``
                                                             to ``response_data[12]``
control and pin registers  78     140      350      -0.326   ``u_tracker.best_energy[16]`` to
                                                             ``slot_free_id[2]``
target pin channel         12     27       114      -0.325   ``u_sequencer.word[0]`` to
                                                             ``target_pin_mask[25]``
SRAM reads                 8      64       328      -0.152   ``u_residual_bank0_lanes23`` ``A_DOUT[29]`` to
                                                             ``residual_data_reg[77]``
ports                      8      125      348      -0.031   ``pixel_valid`` to ``u_pixel_buffer``
accumulator, into the      0      44       122      +0.120   ``u_accumulator.pair_first`` to
running sum                                                  ``running_sum[32]``
accumulator loop           0      --       --       +0.278   running sum to running sum (loop script)
SRAM inputs                0      0        0        +1.583   ``residual_pin_write[3]`` to ``A_WEN``
ring station (framing)     0      0        0        --       none under +1.0 ns
========================== ====== ======== ======== ======== ==============================================

124 endpoints failed. The SRAM reads need the clock offset, since nothing
lies between a read pin and its register. Every register class had kept
+0.54 to +0.66 ns at 7.27 ns, where release 1.1's repair stopped at
+0.3 ns, and the worst of them drives 79 fF of wire from a ``nand4_1`` in
the ring station's read multiplexer. So the work went to the clock tree
first and to the layout's own repair at 6.25 ns, with an RTL change held
back for any class that would still fail there.

Attempts
--------

Each trial was a full layout of the working tree in a clean build folder at
four threads, judged on the ECO stage's extraction of its routed design and
the project's scripts on that build.

Trial 1: register stage of three buffers
  The SRAM taps stay on the first trunk level, and three ``sg13g2_buf_16``
  below each first-level node delay the registers' side. Before the
  balance, the latest SRAM tap plus the 1.30 ns offset came to 2.560 ns and
  the latest register tap to 2.523 ns, so the SRAM taps set the aim (2.620
  ns after the moves were taken back) and every register tap was padded by
  the difference: 81 delay cells after the balance. On the extracted wires
  the ECO stage ended at +0.343 ns setup (slow) and +0.016 ns hold (fast),
  and the shift check passed. A sign-off run on this build was stopped,
  because a later make target rebuilt the folder under it with the next
  settings; none of its results is used.

Trial 2: four buffers (the grade's settings)
  The fourth buffer makes the register taps the later ones, as the
  review had worked out from the Liberty tables. 18 late taps moved up a
  level (the latest from 2.624 to 2.575 ns), the aim was 2.709 ns, and the
  balance added 76 delay cells. The ECO stage took setup from -0.033 to
  +0.178 ns (slow) in six rounds and left hold at +0.040 ns (fast). On the
  same extraction (``make grade-paths``, ``make clock-report``,
  ``scripts/sram_timing.tcl``, ``scripts/loop_slack.tcl``) no class
  missed:

  ============================ ========== ================================================
  Class                        worst (ns) path
  ============================ ========== ================================================
  SRAM reads                   +0.178     ``u_reflector_odd`` ``A_DOUT[15]`` to
                                          ``reflector_data_reg[79]``
  lanes                        +0.194     ``u_sequencer.stages[3][12]`` to ``u_lane[1]``
  control and pin registers    +0.217     ``u_tracker.best_energy[23]`` to
                                          ``best_energy[26]``
  configuration                +0.247     ``target_data_reg[46]`` to ``response_data[14]``
  target pin channel           +0.363     a lane's ``y_out[1]`` to ``target_pin_data[23]``
  ports                        +0.377     ``pixel_last`` to ``u_pixel_buffer``
  accumulator loop             +0.824     running sum to running sum
  SRAM inputs                  +2.006     ``A_WEN``; hold +0.141 ns at ``A_BM`` (fast)
  ============================ ========== ================================================

  Register skew 126 ps, latest register 2.879 ns, SRAM offsets 1.264 to
  1.298 ns (slow), 0.788 to 0.832 ns (typical) and 0.528 to 0.573 ns
  (fast), every corner within its window. Sign-off on a frozen copy of this
  build passed every check but ``record``, which had no row for the trial's
  name: setup +0.163 ns, hold +0.062 ns, 109.4 mW, 686,660 um2.

The 160 MHz layout needed no RTL change: every class that missed on the
release 1.1 layout closed under the layout's own repair at 6.25 ns. The
ring station's read multiplexer, the worst of them, went from -0.451 to
+0.247 ns once repair saw its period.

The 137.5 MHz grade
  With the constraints taking the period from the grade, the 137.5 MHz
  grade rebuilt at 1b540b6 gave a routed DEF identical to release 1.1's
  (trial 19 of that release, d86358b's flow). The shift constraints then
  gained ``scan_en``'s arrival on ``ring_clk``, and the layout rebuilt with
  them was again the same, since the shift pass found no hold to repair on
  those paths. Its shift check now judges them (below).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 399a50f, next to
the locked limits, built and signed off both grades side by side in 94
minutes. The 137.5 MHz grade's routed DEF is byte for byte release 1.1's,
and the 160 MHz grade's is trial 2's. Each grade's summary::

   SIGNOFF PASS saguenay: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS sign-off (3558 s)
   PASS scan shift (4 s)
   PASS four-state reset check (1 s)
   PASS floorplan check (4 s)
   PASS accumulator loop slack (3 s)
   PASS clock report (9 s)
   7 passed, 0 failed

   SIGNOFF PASS saguenay_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS sign-off (3467 s)
   PASS scan shift (5 s)
   PASS four-state reset check (1 s)
   PASS floorplan check (4 s)
   PASS accumulator loop slack (3 s)
   PASS clock report (7 s)
   7 passed, 0 failed

At 160 MHz the worst setup path is an SRAM read at the slow corner
(``u_reflector_odd`` to ``reflector_data_reg[79]``, +0.163 ns), and the
worst hold path runs from ``pixel_data[11]`` into the pixel buffer at the
fast corner (+0.062 ns). The clock report on sign-off's parasitics::

   clock clk              5077    2.769    2.838    2.898    0.129
   clock clk_sram            8    1.543    1.577    1.602    0.059
   sram offset window 1.200 to 1.400 ns, measured 1.236 to 1.295 ns
   sram offset window 0.730 to 0.940 ns, measured 0.752 to 0.815 ns
   sram offset window 0.480 to 0.660 ns, measured 0.501 to 0.555 ns
   loop setup slack 0.887 ns

The shift checks on the ECO stage's extraction judge ``scan_en`` at both
clocks' registers. The 137.5 MHz grade's::

   scan_en setup slack 26.207 ns at the core clock's registers
   scan_en setup slack 26.775 ns at the ring clock's registers
   scan_en hold slack 0.344 ns, 0.503 ns at the ring clock's registers
   PASS shift check

and the 160 MHz grade's::

   scan_en setup slack 26.293 ns at the core clock's registers
   scan_en setup slack 26.889 ns at the ring clock's registers
   scan_en hold slack 0.431 ns, 0.522 ns at the ring clock's registers
   PASS shift check

Both runs recorded their figures in ``runs/signoff.csv``, one row set for
each configuration's name, and the record held both sets after the two runs
ended. The commit that records them, ccf5949, is release 1.2; its layout
inputs are those of 399a50f. The same clone, brought to ccf5949 (a
fast-forward that changed no layout input), then ran ``signoff run
signoff/saguenay.toml --release`` and ``signoff run
signoff/saguenay_160.toml --release`` on that build, side by side, in 28
minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 1538 s
   PASS  mutants      2 of 2 items passed, 1657 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone with an empty HOME) passed on 399a50f with
both grades: 17 passed, 0 failed, in 7 minutes. The hand-off views of both
grades were then written on the same build by ``make views`` with the
scripts of 2585e14, whose hand-off SDC script learnt the grade's period:
the first ``make views`` stopped on the period's line of the constraints.
Every view check passed for both grades; the 160 MHz grade's read::

   PASS outline 3205.44 x 801.36 um
   PASS supply pins on TopMetal1: VDD 36, VSS 32 straps
   PASS saguenay_func.sdc: plain SDC, every object matched, every endpoint constrained
   PASS saguenay_shift.sdc: plain SDC, every object matched, every endpoint constrained
   PASS Liberty comparison: 8 arcs at the slow corner within 10.0 ps of the block's timing
   PASS Liberty comparison: 8 arcs at the fast corner within 10.0 ps of the block's timing

Its hand-off SDC gives ``clk`` 6.25 ns, a setup uncertainty of 0.1875 ns
and crossing bounds of 6.25 ns, and its models match the block within
1.1 ps.

Before and after
----------------

The 160 MHz grade against the release 1.1 layout timed at 6.25 ns, and the
two grades of release 1.2 side by side. Sign-off's figures unless the row
says otherwise; "flow" is the ECO stage's extraction, and counts come from
``scripts/added_cells.tcl``.

=========================================== =============== =============== ===============
Figure                                      1.1 at 6.25 ns  1.2, 137.5 MHz  1.2, 160 MHz
=========================================== =============== =============== ===============
Failing setup endpoints at 6.25 ns (flow)   124             --              0
Worst setup slack at the grade's period     -0.451 (flow)   +0.553          +0.163
Worst hold slack                            --              +0.063          +0.062
Accumulator loop slack                      +0.278 (flow)   +1.337          +0.887
SRAM clock offset, slow corner              0.88 to 0.92    0.88 to 0.92    1.24 to 1.30
Register skew on ``clk``                    --              130 ps          129 ps
Latest register clock arrival               --              2.617 ns        2.898 ns
Workload power at the grade's clock         --              93.8 mW         109.4 mW
Energy a cycle                              --              0.682 nJ        0.684 nJ
Clock network (sign-off's clock group)      --              13.0 mW         15.4 mW
SRAMs                                       --              32.5 mW         37.8 mW
Cell area                                   --              686,271 um2     686,660 um2
Hold cells                                  --              258             72
Delay cells of the balance                  --              90              78
Register stage cells                        --              0               8
Wire length                                 --              3.19 m          3.10 m
Static IR drop, worst                       --              0.22%           0.10%
=========================================== =============== =============== ===============

Power scales with the clock at the same energy a cycle. The larger offset
clocks the SRAMs earlier still against the registers that feed them, so
their inputs meet the macros' hold time with fewer delay cells than at
137.5 MHz (72 hold cells against 258). Sign-off reads a lower worst IR drop
for the 160 MHz grade although its average drop is higher (0.37 mV against
0.32 mV); we did not look into where the worst point of each run lies.

Not run, or open
----------------

* The two known mutant survivors (25 and 103) survive under both
  configurations.
* Trial 1's sign-off run was stopped and is not used, as said above.
* No RTL change was made, so none was needed by a failing class.
