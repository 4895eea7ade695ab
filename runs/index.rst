Runs
====

One row per run that decided something. WNS is the worst setup slack at the
slow corner and Hold the worst hold slack of every corner. Slacks marked
"flow" come from the layout flow's own timing on estimated parasitics, and
"ideal" from synthesis with ideal clocks. All others are the sign-off
command's, on extracted parasitics. Area is the standard-cell area
without the SRAM macros (613,430 um2 at four lanes, 471,731 um2 for the
two-lane derivative).

========================= ======= ========= =============== ===== ========= ======== === =================
Run                       Commit  Stage     WNS (ns)        TNS   Hold (ns) Overflow DRC Cell area (um2)
========================= ======= ========= =============== ===== ========= ======== === =================
accumulator loop, unit    a4957d0 synthesis +0.08 at 4.6 ns --    --        --       --  --
first layout, run 3       c5202d0 GDS       +0.27, flow     0     met, flow 0        0   --
first layout, run 4       dd05e94 GDS       +0.219          0     +0.049    0        0   546,110
first layout, run 5       e40d6fc GDS       +0.443          0     +0.009    0        0   545,739
lanes sizing, 4 and 2     59f5a13 synthesis -0.648, ideal   --    --        --       --  545,739 / 387,820
layout pin channel, run 2 59f5a13 GDS       not run         --    not run   3,492    0   --
layout outline, run 4     2a89907 GDS       +0.056          0     +0.029    3,512    0   --
first whole sign-off      178ce9c sign-off  +0.301          0     -0.011    --       0   679,150
layout run 11             8fc0786 GDS       +0.460          0     +0.072    1,488    0   678,580
whole sign-off, pass      701d75a sign-off  +0.460          0     +0.072    --       0   678,602
release sign-off, pass    058d8c3 sign-off  +0.460          0     +0.072    --       0   678,602
closure, 9-row channel    --      GDS       -0.51, flow     -7.58 --        3,165    0   --
closure, twice            e8989d6 GDS       +0.218, own     0     +0.074,   6, free  0   --
                                                                  own
whole sign-off, closure   d3325db sign-off  +0.173          0     +0.053    --       0   713,856
1.1 trial 2               --      GDS       +0.439, own     0     +0.024,   --       --  688,886
                                                                  own
1.1 trial 12              --      GDS       +0.639, own     0     +0.030,   --       --  692,437
                                                                  own
1.1 trial 18              --      GDS       +0.470, own     0     +0.035,   --       --  686,685
                                                                  own
whole sign-off, 1.1       d86358b sign-off  +0.553          0     +0.063    0        0   686,271
1.1 layout at 6.25 ns     --      GDS       -0.451, own     --    --        --       --  686,271
1.2 trial 1, 160 MHz      --      GDS       +0.343, own     0     +0.016,   --       --  --
                                                                  own
1.2 trial 2, 160 MHz      --      GDS       +0.178, own     0     +0.040,   --       --  686,660
                                                                  own
whole sign-off, 137.5 MHz 399a50f sign-off  +0.553          0     +0.063    0        0   686,271
whole sign-off, 160 MHz   399a50f sign-off  +0.163          0     +0.062    0        0   686,660
1.3 ECO, first, 137.5 MHz 15f6836 sign-off  +0.497          0     +0.063    --       0   --
1.3 ECO, first, 160 MHz   15f6836 sign-off  --              --    --        --       0   --
1.3 ECO, trial 2, 160 MHz --      GDS       +0.110, own     0     +0.078,   --       --  --
                                                                  own
1.3 ECO, 137.5 MHz        4450ae6 sign-off  +0.505          0     +0.063    --       0   694,053
1.3 ECO, 160 MHz          4450ae6 sign-off  +0.143          0     +0.062    --       0   694,630
1.4, first, 137.5 MHz     5c16e93 sign-off  +0.359          0     +0.070    0        0   690,713
1.4, first, 160 MHz       5c16e93 sign-off  +0.208          0     +0.088    1, free  0   693,678
1.4, 137.5 MHz            b5080cd sign-off  +0.359          0     +0.070    0        0   690,731
1.4, 160 MHz              b5080cd sign-off  +0.209          0     +0.088    1, free  0   693,591
two-lane, first pass      cbc0a06 sign-off  +0.543          0     +0.043    1, free  0   516,552
two-lane, at the freeze   d6cb2d8 sign-off  +0.543          0     +0.043    1, free  0   516,552
1.4 again, 137.5 MHz      d6cb2d8 sign-off  +0.359          0     +0.070    0        0   690,731
1.4 again, 160 MHz        d6cb2d8 sign-off  +0.209          0     +0.088    1, free  0   693,591
closure, 137.5 MHz        e75ea3b sign-off  +0.462          0     +0.059    0        0   690,330
closure, 160 MHz          e75ea3b sign-off  +0.229          0     +0.104    0        0   692,609
closure, two-lane         e75ea3b sign-off  +0.414          0     +0.031    0        0   514,330
2.0, 137.5 MHz            e9e14b5 sign-off  +0.462          0     +0.059    0        0   690,330
2.0, 160 MHz              e9e14b5 sign-off  +0.229          0     +0.104    0        0   692,609
2.0, two-lane             e9e14b5 sign-off  +0.414          0     +0.031    0        0   514,330
2.1, 137.5 MHz            d327ffe sign-off  +0.333          0     +0.033    0        0   696,753
2.1, 160 MHz              d327ffe sign-off  +0.194          0     +0.072    0        0   698,658
2.1, two-lane             d327ffe sign-off  +0.467          0     +0.043    0        0   519,354
2.2 first, 137.5 MHz      31c50ed sign-off  +0.399          0     +0.042    0        0   697,412
2.2 first, 160 MHz        31c50ed sign-off  +0.221          0     +0.079    0        0   697,648
2.2 first, two-lane       31c50ed sign-off  +0.447          0     +0.021    0        0   519,973
2.2, 137.5 MHz            e6ea285 sign-off  +0.521          0     +0.029    0        0   698,457
2.2, 160 MHz              e6ea285 sign-off  +0.221          0     +0.079    0        0   697,648
2.2, two-lane             e6ea285 sign-off  +0.447          0     +0.021    0        0   519,973
========================= ======= ========= =============== ===== ========= ======== === =================

Records:

* ``accumulator_loop.rst``: the loop and one lane synthesized alone.
* ``first_layout.rst``: the first layouts of the whole block.
* ``synthesis_lanes.rst``: cell count with four and with two lanes.
* ``checks_ci.rst``, ``checks_reset_x.rst``, ``checks_scan_shift.rst``,
  ``checks_loop_slack.rst``: the project's own checks, each seen to fail once.
* ``function_checks.rst``: testbench, coverage and mutants.
* ``layout_outline.rst``, ``layout_pin_channel.rst``, ``layout_hold.rst``:
  the 4:1 outline, the target pin channel and hold into the SRAMs.
* ``signoff_first.rst``: the first whole sign-off run.
* ``signoff_pass.rst``: the whole sign-off run that passed.
* ``eco_stage.rst``, ``views.rst``, ``checks_clock_report.rst``: the ECO
  stage, the hand-off views and the clock report, each seen to fail once
  where it is a check.
* ``layout_closure.rst``: the pin channel at its cause, global routing, the
  designed clock tree, the core reset tree, the lane regions and a repeated
  layout, with the congestion maps ``congestion_first.svg`` and
  ``congestion_final.svg``.
* ``signoff_closure.rst``: the whole sign-off of the closed layout.
* ``release_1_0.rst``: the release bars on the release commit.
* ``power_area_1_0.rst``, ``hold_gap_1_0.rst``: where the power, the added
  cells and the hold margins of release 1.0 went.
* ``release_1_1.rst``: the levers of release 1.1, their trials, its whole
  sign-off and release bars, with a before-and-after table.
* ``release_1_2.rst``: the 160 MHz speed grade, the release 1.1 layout timed
  at 6.25 ns by class of endpoint, the grade's trials, the whole sign-off
  of both grades and their release bars, with a before-and-after table.
* ``release_1_3.rst``: the line peak by ECO on both grades' frozen
  databases: the patch and its own mutants, the ECO stage's figures, the
  attempts, the whole sign-off of both ECO layouts and their release bars,
  with a before-and-after table.
* ``release_1_4.rst``: the line peak folded into the RTL: the fold's
  comparison, the long peak scene and the line peak's mutants, both grades
  laid out from the RTL, the packer's region and compare path, the causes
  of release 1.3's open items, the leaf trim that the first sign-off's
  clock report called for, the whole sign-off and release bars of both
  grades, with a before-and-after table.
* ``two_lane_rtl.rst``: the two-lane derivative's RTL, model, design
  description and function runs, and the proof that the four-lane design
  is unchanged.
* ``two_lane_bench.rst``: the two-lane resets run on a scene of its own,
  and the derivative's mutant survivors, each caught or traced.
* ``minimum_core_reset.rst``: three-cycle core resets inside a pixel
  pair's passes in the resets run, and why the derivative's mutant 23 still
  survives.
* ``two_lane_first_pass.rst``: the two-lane derivative's outline, first
  layout and first whole sign-off, with its misses, and the sign-off at its
  RTL freeze, which signed off the four-lane grades again.
* ``two_lane_closure.rst``: the closure of all three builds before release
  2.0: the global-route edges and the attempts on them, the ``scan_en`` and
  reset port buffers beside their pins, the 160 MHz SRAM clock offset, the
  minimum core reset and the assertions, with a before-and-after table.
* ``release_2_0.rst``: release 2.0, the three builds signed off together
  with the lock check, the checksums that show the layouts are the
  closure's, the views and the release bars.
* ``release_2_1.rst``: release 2.1, the three builds laid out again with
  pins by rule, a ``test_mode`` root and spare cells: the faults found on
  the way, sign-off's logic groups on the first layout with spares, the
  pin and spare checks and their failing inputs, and the release bars
  against release 2.0.
* ``release_2_2.rst``: release 2.2, five functional faults mended in the
  RTL of all three builds: the faults and the bench phases that catch them,
  the window coverage of the sweeps, the spare spread and bench size that
  failed the first CI run, the whole sign-off and the figures against
  release 2.1.
* ``releases.rst``: the figure tables of releases 1.0 to 2.1 and of the
  two-lane derivative's RTL freeze, as the README held them.
* ``reset_assertions.rst``: the RTL assertions under a random start value,
  their reset condition, the bad inputs that still fail each of them, and the
  three builds' netlists, which are unchanged.

Overflow is the global router's count of overflowing tracks (from the
closure on, at the end of the global-route stage; the two-lane full route
before the stage's incremental routes has one edge over); "free" marks
edges over the adjusted capacity that still had free tracks. "own" marks
figures of the ECO stage's extraction of the routed DEF, and the row without
a commit ran on changes that were not committed in that form. Runs with
overflow still routed with no violation.
