Hold into the SRAMs
===================

Sign-off's hold slack stood at +0.009 ns on run 5 of the first layouts, in
shift mode at the fast corner, into ``A_DIN`` of a residual macro. Run 4 of
*Target pin channel* showed the same kind of path, in both modes alike::

   hold_slack_func_fast_1p32V_m40C_ns 0.029113
   hold_slack_shift_fast_1p32V_m40C_ns 0.029136

   residual_pin_data[41]$_DFF_P_ -> u_residual_bank1_lanes01.u_macro/A_DIN[41]
      0.3720    0.9872   library hold time
                0.0291   slack (MET)

Cause
-----

The SRAMs need 0.37 to 0.39 ns of hold at the fast corner, the most in the
block, so their inputs are the endpoints that hold repair leaves right at its
margin. The last repair runs after global routing, on the global router's
estimates, and it ended with its worst endpoint at 0.100 ns. On the routed
wires the flow's own extraction read 0.04 ns for the path above, and sign-off,
with the minimum RC of its fast corner, 0.029 ns. The routed SRAM input nets
are about 70 ps faster than their estimate. The mode plays no part: the path
is a functional one and has the same slack in both.

Fix
---

The flow sets ``SRAM_HOLD_MARGIN = 0.1``, and the functional constraints turn
it into a hold uncertainty of 0.15 ns at the SRAM clock pins, in the layout
flow only. Hold repair then takes the SRAM inputs to 0.2 ns and every other
endpoint to 0.1 ns as before. Sign-off reads the constraints without the
variable and keeps the specification's 50 ps.

The same runs showed a flow slack of -1.47 ns (run 5) on a path from
``test_mode`` into the reset tree. The flow left ``test_mode`` free together
with ``scan_en``, but ``test_mode`` only holds the resets inactive in shift,
and no mode times that path. The flow now holds ``test_mode`` low and leaves
only ``scan_en`` free, which still gives the shift paths their hold repair.

Results
-------

=========================== ============ ============ ============
Figure                      Run 4        Run 9        Run 11
=========================== ============ ============ ============
Hold, sign-off, worst       +0.029       +0.104       +0.072
Hold into SRAM inputs       +0.029       above 0.104  +0.109
Setup, sign-off             +0.056       +0.073       +0.460
Hold buffers, tree / route  471 / 195    824 / 155    639 / 146
Flow WNS, final report      0.00         0.00         0.00
=========================== ============ ============ ============

Slacks are in ns, both modes and all three corners, from ``signoff run
--only slack,electrical,clocks``. Hold is worst at the fast corner in both
modes. In run 11 the worst hold is a port path (``scan_in[7]`` into the first
register of its chain), and the worst SRAM input is ``A_DIN[22]`` of
``u_residual_bank1_lanes23``, read from sign-off's parasitics in a separate
timing session. The worst setup path of runs 9 and 11 is the lane's
``dot_b`` to ``row_sum``, which varies between +0.07 and +0.46 ns from run to
run. Run 4 had neither the margin nor the read buffers of *Target pin
channel*, so the runs differ in more than the margin.

Not run
-------

A run with the margin alone on the layout of run 4, and the DRC and LVS decks.
