First whole sign-off
====================

We ran ``make signoff`` once on a clean clone of commit 178ce9c: synthesis to
GDS with the project's flow, then the whole sign-off command in both modes and
the project's own checks. The run took 51 minutes of sign-off after three of
layout. Its verdict was::

    SIGNOFF FAIL saguenay (not signed off): 27 passed; failed: crossings, slack, record

DRC (the kit's main and extra rules) and LVS passed on the first GDS, as did
the testbench on the synthesized and final netlists from random starts,
equivalence, antennas, the grid and the IR drop.

Failures and fixes
------------------

* ``crossings``: the ring station's crossing had no entries in the sign-off
  configuration::

      fail unlisted/func: 48 crossings with no [[crossing]] entry: u_ring_station.core_hold (clk) to ...

  We listed the toggles and reset handshake levels as synchronizers and the
  held request and answer words as qualified crossings (commit a83ca66). The
  check then passed on its own (``--only crossings``).
* ``slack``: one hold path into a residual SRAM missed at the fast corner in
  both modes::

      fail hold/func/fast_1p32V_m40C: -0.011081 ns (at least 0), residual_pin_data[92]$_DFF_P_/Q to u_residual_bank1_lanes23.u_macro/A_DIN[44]

  The flow repairs hold on estimated parasitics, and the routed SRAM input
  paths came out about 70 ps faster. The flow now repairs the SRAM inputs to
  0.1 ns more (commit 8fc0786, see the hold record).
* ``record``: no ``runs/signoff.csv`` existed yet. The next whole run writes it.

Among the project's own checks, the floorplan check failed on two target read
loads left outside the pin channel (the channel fence came later, commit
8887855). Scan shift, the four-state reset check and the loop slack passed.

Figures
-------

========================================== =================
Figure                                     Value
========================================== =================
Setup slack, slow corner, func             +0.301 ns
Hold slack, fast corner, func and shift    -0.011 ns
Hold slack, typical corner                 +0.010 ns
Accumulator loop slack, sign-off SPEF      +0.873 ns
Clock skew                                 0.154 ns
Power, workload at 137.5 MHz               71.0 mW
IR drop (fed over whole straps)            0.06%
Utilization                                53.1%
Router violations, DRC markers             0, 0
Synthesized cells                          35,774
========================================== =================

The IR drop of this run was fed over the whole TopMetal1 straps, which the
specification does not allow as a feed. The feed-point table came later
(commit faa6713), and the next run reads it.
