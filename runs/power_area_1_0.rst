Power and added cells of release 1.0
====================================

The release 1.0 layout draws 99.5 mW on the workload at the typical corner,
and the layout adds 11,390 cells (113,006 um2) to the synthesized netlist.
We split both figures by where they go. Both come from one clean rebuild of
commit 71fca53, whose layout inputs are those of d3325db.

Runs
----

* ``make gds`` on a clean checkout of 71fca53, with an empty build folder.
* The sign-off command's power check alone, into a folder of its own::

     signoff run signoff/saguenay.toml --only power --out <power run> -j 4

  It passed (``4 of 4 items passed, 262 s``) with 99.517 mW: 76.238 mW
  internal, 23.269 mW switching and 0.011 mW leakage. All 152,643 pins
  were annotated. Its groups were 17.484 mW clock, 33.003 mW sequential,
  32.538 mW SRAM and 16.492 mW combinational, as in the whole sign-off run
  of d3325db.
* ``scripts/power_breakdown.tcl`` in OpenROAD, from the checkout's root::

     POWER_RUN=<power run> openroad -no_splash -no_init -threads 4 -exit scripts/power_breakdown.tcl

  It reads the same inputs as the power check and gives 99.517 mW, with
  each of sign-off's four groups within 0.001 mW. It takes about 70 s.
* ``scripts/added_cells.tcl`` in the layout tool, like the other scripts
  (``-exit -no_init -threads 4``). It reads ``build/flow/final/saguenay.odb``
  and, for the names, ``build/flow/synth/saguenay.v``. It takes about 1 s.

The power check simulates the workload test (``+test=workload``) on the final
netlist without cell delays. It counts each pin's toggle rate and duty from
915,471 ns to 1,152,764 ns, which is 237.3 us of ``clk`` at 7.27 ns. It
extracts the routed DEF with the kit's rules to a typical-corner SPEF, and
computes every instance's power with the typical Liberty
(``typ_1p20V_25C``), its own copies of the SRAM views and the port loads and
drivers of ``constraints/func.sdc``. That session defines no clocks. The
groups come from a second session with the constraints. A cell is in the
clock group when one of its outputs carries a clock, and in the sequential
group when it is a register.

The power script reads that SPEF, the SRAM views, the port constraints and
the activity table from the power run's folder. It reads the layout as DEF
with the platform's LEF, as the check does. It runs in OpenROAD because the
layout tool's timer gave 88.635 mW on the same inputs, with the same
annotation of every pin. The switching power matched, but the scan flops'
internal power came out 10.7 mW lower, about 3.4 uW less for every flop
that is clocked each cycle.

Power
-----

Each cell is counted in the first group that it matches, in this order:

* the clock cells by name (``clk_root``, ``clk_feed_*``, ``clk_trunk_*``,
  ``clk_tap_*_buffer``, ``clk_branch_*``, ``clk_pad_*``) and the
  ``sg13g2_slgcp_1`` gates
* the core reset tree, which is every buffer and inverter reached from the
  root that drives the most ``RESET_B`` pins, and that root
* the clock leaf buffers, which are the other buffers and inverters reached
  from ``clk`` through buffers and gates (the tree builder's ``clkbuf*``)
* the ``ring_clk`` tree, then the ``scan_en`` tree
* ``hold*``, then the repair prefixes
* SRAMs, then registers by their top-level instance name
* tie cells, then combinational cells by unit

Top level means the SRAM pin and read registers (``residual_data_reg``,
``target_pin_mask`` and the like), which sit outside the units. A
combinational cell belongs to its datapath group's unit when it has one.
Otherwise it belongs to the unit whose register inputs its output reaches.
Cells that reach the registers of more than one unit are counted as shared.
The ``rebuffer*`` row leaves out the 1,394 such cells on the ``scan_en`` tree
and the 18 on the core reset tree. No ``split*`` or ``wire*`` cell exists.
Figures are in mW, and rows add up to the total within rounding.

============================================ ======= ======== ========= ======= =======
Group                                        Cells   Internal Switching Leakage Total
============================================ ======= ======== ========= ======= =======
SRAMs                                        8       32.379   0.157     0.001   32.538
Clock leaf buffers                           866     5.156    6.129     0.001   11.285
Registers, top level                         881     5.862    1.111     0.001   6.973
Registers, ``u_accumulator``                 679     4.433    0.251     0.000   4.685
Registers, ``u_lane[0]``                     399     3.130    0.503     0.000   3.634
Repair, ``rebuffer*``                        3,742   0.408    3.225     0.000   3.633
Clock taps and branches                      125     1.993    1.639     0.000   3.633
Registers, ``u_lane[1]``                     399     3.127    0.436     0.000   3.563
Registers, ``u_lane[3]``                     399     3.120    0.437     0.000   3.558
Registers, ``u_lane[2]``                     399     3.107    0.418     0.000   3.526
Registers, ``u_sequencer``                   505     2.929    0.045     0.000   2.975
Combinational, ``u_lane[1]``                 4,364   0.933    1.480     0.001   2.414
Combinational, ``u_lane[3]``                 4,329   0.912    1.382     0.001   2.295
Combinational, ``u_lane[0]``                 4,330   0.905    1.365     0.001   2.270
Combinational, ``u_lane[2]``                 4,311   0.903    1.311     0.001   2.215
Registers, ``u_result_packer``               385     2.043    0.000     0.000   2.043
Tap delay buffers                            252     1.172    0.326     0.000   1.498
Registers, ``u_pixel_buffer``                265     1.430    0.003     0.000   1.434
Combinational, ``u_accumulator``             2,547   0.322    0.490     0.000   0.812
Clock feed and trunk                         21      0.425    0.380     0.000   0.805
Repair, ``max_cap*``                         190     0.108    0.639     0.000   0.747
Repair, ``fanout*``                          758     0.137    0.562     0.000   0.700
Registers, ``u_ring_station``                292     0.569    0.000     0.000   0.570
Repair, ``load_slew*``                       452     0.088    0.476     0.000   0.565
Hold buffers                                 1,085   0.387    0.106     0.000   0.493
Combinational, top level                     547     0.063    0.129     0.000   0.192
Clock gates                                  28      0.092    0.087     0.000   0.178
``ring_clk`` tree                            16      0.026    0.058     0.000   0.085
Repair, ``remap*``                           258     0.016    0.044     0.000   0.060
Combinational, shared by units               386     0.004    0.054     0.000   0.058
Registers, ``u_generator``                   459     0.030    0.000     0.000   0.031
Combinational, ``u_sequencer``               796     0.008    0.013     0.000   0.021
Registers, ``u_core_reset_sync``             2       0.012    0.000     0.000   0.012
Combinational, ``u_pixel_buffer``            835     0.002    0.003     0.000   0.004
Combinational, SRAM inputs                   7       0.001    0.003     0.000   0.004
Repair, ``input*``                           87      0.001    0.003     0.000   0.004
Combinational, ``u_result_packer``           1,260   0.000    0.001     0.000   0.002
Combinational, ``u_tracker``                 402     0.001    0.001     0.000   0.001
Combinational, ``u_generator``               2,974   0.000    0.000     0.000   0.001
Registers, ``u_tracker``                     99      0.000    0.000     0.000   0.001
``scan_en`` tree                             1,788   0.000    0.000     0.000   0.000
Combinational, ``u_ring_station``            931     0.000    0.000     0.000   0.000
Repair, ``output*``                          85      0.000    0.000     0.000   0.000
Core reset tree                              668     0.000    0.000     0.000   0.000
Tie cells                                    966     0.000    0.000     0.000   0.000
Rest (fill, antenna, ``scan_out`` buffers)   80,459  0.000    0.000     0.000   0.000
Total                                        125,036 76.238   23.269    0.011   99.517
============================================ ======= ======== ========= ======= =======

The clock network counted both ways:

=================================================== ====== ======== ========
Grouping                                            Cells  mW       Share
=================================================== ====== ======== ========
Sign-off's clock group                              1,308  17.484   17.6%
Our six clock rows                                  1,308  17.484   17.6%
Our clock rows and the registers' clock pins        1,308  39.762   40.0%
=================================================== ====== ======== ========

Our six clock rows hold the same cells as sign-off's clock group. The leaf
buffers take 11.285 mW of it. The registers' clock pins were measured with
every other register pin held still at its duty. This gives 22.278 mW of the
registers' 33.003 mW. It is an estimate, because a flop's clock-pin power in
the Liberty depends on its data and output states.

* The SRAMs and the registers take two thirds of the power. The top-level
  SRAM pin and read registers draw the most of the registers (7.0 mW), then
  the accumulator and each lane. A lane draws about 5.9 mW with its logic.
* The generator and the tracker draw almost nothing, because their clock
  gates stay closed in this workload. ``scan_en``, the core reset and the
  ties do not toggle.
* The repair rows draw 5.7 mW, with ``rebuffer*`` at 3.6 mW, and the hold
  buffers 0.5 mW.

Added cells
-----------

The synthesized netlist has 35,600 instances with the 8 SRAMs. The layout
removed 2,401 of them (20,929 um2) and resized 204 (+142 um2), not counting
the swap to scan flops. A cell is counted as added when the synthesized
netlist has no instance of its name. The tie cells are named after the
register that they serve, and the clock gate clones after the original
gate with ``_station`` added. Areas are in um2.

=========================================== ====== =======
Prefix                                      Cells  Area
=========================================== ====== =======
``rebuffer``                                5,154  37,585
``clkbuf_leaf``                             1,119  17,908
``hold``                                    1,085  14,865
``fanout``                                  1,214  10,130
``load_slew``                               547    5,799
``clkbuf``                                  254    4,427
``sg13g2_tiehi``                            578    4,195
``clk_pad``                                 252    3,476
``sg13g2_tielo``                            388    2,816
``clk_branch``                              58     2,631
``remap``                                   258    2,286
``clk_tap``                                 67     1,961
``max_cap``                                 190    1,932
``clk_trunk``                               17     771
``input``                                   88     709
``output``                                  85     617
Clock gate clones                           20     617
``clk_feed``                                3      136
``scan_out_buffer``                         9      82
``clk_root``                                1      45
``ANTENNA``                                 3      16
Total                                       11,390 113,006
=========================================== ====== =======

Each added cell is given the class of the net that it serves. Ties come
first, then the ``scan_en``, core reset and clock trees (reached from their
roots through buffers and inverters, and through the gates for the clock).
Next come the SRAM pins that the cell reaches through buffers and
inverters. A buffer that is driven from an SRAM's ``A_DOUT`` counts as read
data. After that, the datapath takes a cell in a datapath group, or one whose
loads all belong to a lane or the accumulator. The rest is configuration and
control.

=========================================== ====== =======
Net class                                   Cells  Area
=========================================== ====== =======
Clock                                       1,300  28,894
SRAM ``A_DIN``                              1,641  17,828
Datapath                                    2,591  17,199
``scan_en``                                 1,788  15,671
Configuration and control                   1,639  12,314
Ties                                        966    7,011
Core reset                                  667    5,060
SRAM ``A_BM``                               267    3,496
SRAM ``A_DOUT`` (read data)                 277    2,656
SRAM ``A_ADDR``                             200    2,263
SRAM enables and other pins                 54     613
Total                                       11,390 113,006
=========================================== ====== =======

The ``scan_en`` tree holds 1,394 ``rebuffer``, 393 ``fanout`` and one
``input`` cell. The core reset tree holds 491 of the tree builder's cells and
176 repair buffers.

A hold chain is a series of ``hold*`` cells. It ends at a hold cell that
drives no other, and its endpoint is the pin that this cell reaches through
any other buffers.

=========================================== ====== ===== =======
Endpoint                                    Chains Cells Longest
=========================================== ====== ===== =======
SRAM ``A_DIN``                              355    737   5
SRAM ``A_BM``                               64     192   3
SRAM ``A_ADDR``                             41     82    4
Register ``SCD``                            33     33    1
Register ``D``                              18     19    2
Other SRAM pins and logic, both             6      8     2
Other SRAM pins                             5      10    4
Other                                       3      3     1
Register ``D`` and ``SCD``, both            1      1     1
Register ``SCE``                            0      0     0
Total                                       526    1,085 5
=========================================== ====== ===== =======

Clock taps
----------

The final database has 252 delay buffers on 67 taps. The ECO report of the
same build gives the same count on every tap. It also gives each tap's mean
arrival at the slow corner on the ECO stage's own extraction, with the
capacitance scaled by 1.12.

=========================== ==== ============= =============================
Taps                        Taps Delay buffers Mean arrival, min to max (ns)
=========================== ==== ============= =============================
Register taps               31   4 to 7 (147)  2.529 to 2.599
Control clock-gate taps     12   2 to 5 (38)   2.527 to 2.589
Lane clock-gate taps        16   0 to 3 (17)   2.526 to 2.601
SRAM taps                   8    5 to 7 (50)   2.529 to 2.594
=========================== ==== ============= =============================

The aim is 2.588 ns, and the means spread over 0.076 ns. Five lane
clock-gate taps have no delay buffer: ``clk_tap_lanes_01_4_gate14``,
``_gate27``, ``_gate28`` and ``_gate31``, and ``clk_tap_lanes_23_6_gate12``,
so these set the aim.

Not run
-------

* Only the power check of the sign-off command ran on this build. Timing, IR
  drop, DRC and LVS were not run.
* The tap means are the ECO report's figures. They were not measured again
  on sign-off's parasitics.
* The activity comes from a simulation without cell delays, so glitch power
  is left out, as sign-off notes.
