Assertions under a random start
===============================

The RTL testbench was built by the simulator in its two-state compiled mode,
as the line peak's mutant check builds it, and run with a random start value
in every variable (``+verilator+rand+reset+2``) in place of zeros. On the RTL of commit 96bf53f, 180 of 288 runs stopped on a
concurrent assertion at the first or second core edge, before the power-on
reset had reached the blocks. Sign-off's bench check does not use this
option and never saw it. The simulator's lines are kept in
``tools/logs/reset_assertions.txt``.

What fired
----------

The simulator stops on the first failed assertion, so each stopped run shows
one. Over the 288 runs that one was ``start_only_idle``, ``energy_inside_round``
or ``one_slot_release``. To see every assertion that fails, we ran a copy of
the RTL in the build folder with an action on each assertion that printed its
operands, ``rst_n`` and both synchronizer stages, with the error limit raised
to 100. That copy ran the workload for 300 cycles at random start seeds 1 to 60
in each build. The same 31 seeds failed in every build, always with the
block's ``rst_n`` high, and 10 of the 14 assertions failed.

=========================== ============================== ===== =======
Assertion                   Source at 96bf53f              Seeds Edges
=========================== ============================== ===== =======
``work_only_at_copy``       ``pass_sequencer.sv:1018``     20    1
``one_slot_release``        ``pass_sequencer.sv:992``      13    1
``one_residual_access``     ``pass_sequencer.sv:598``      7     1, 2
``generator_started_idle``  ``pass_sequencer.sv:1015``     7     1
``start_only_idle``         ``reflector_generator.sv:191`` 7     1
``start_arguments_legal``   ``reflector_generator.sv:194`` 6     1
``energy_inside_round``     ``training_tracker.sv:145``    6     1
``read_data_on_time``       ``reflector_generator.sv:188`` 5     1, 2
``one_reflector_access``    ``pass_sequencer.sv:642``      4     1, 2
``energy_never_negative``   ``sweep_accumulator.sv:222``   3     1, 2
=========================== ============================== ===== =======

Seeds counts the seeds of 60 that failed the assertion, and the counts are
the same in all three builds. Edge 1 is at 3.635 ns (3.125 ns at 160 MHz) and
edge 2 at 10.905 ns (9.375 ns). ``one_target_access``,
``replay_pixels_in_training``, ``pass_length_legal`` and ``even_pass_start``
did not fail at these seeds. Two examples:

- seed 1, with ``u_core_reset_sync`` stage 1 at 0 and stage 2 at 1 before
  edge 1: ``start_only_idle`` with ``start`` 1 in generator state 0xC, and
  ``work_only_at_copy`` with ``start_training`` 1 and ``apply_copy`` 0
- seed 16, with stage 1 at 0 and stage 2 at 1 before edge 2:
  ``read_data_on_time`` with ``read_history`` 0b110 and ``vec_valid`` 0

Cause
-----

Every concurrent assertion in the RTL is disabled while ``rst_n !== 1'b1``,
where ``rst_n`` is the block's core reset, the output of ``reset_sync``. The
synchronizer has no reset of its own (both reset edges are sampled), so with
the reset pin low from time 0 its output reads the start value of stage 2 at
the first edge and that of stage 1 at the second. Where it reads 1 at the
first edge, or at the second edge with no reset taken at the first (both
stages started at 1, or a clock gate stayed shut), the assertions are enabled
before any reset has reached the block's registers, and they judge random
state. After the second edge the output is 0 at every seed, the registers'
asynchronous reset acts, and no assertion failed after it. In four states both stages start unknown, ``rst_n !== 1'b1`` holds,
and the checks stay off, which is why the four-state reset check never showed
this.

The fault is in the checks alone. We also compared the control outputs
(``pixel_ready``, ``replay_req``, ``result_valid``, ``result_last``,
``ring_out_valid``, ``scan_out``) and the valid result and ring words of each
random-start run with the same run from zeros, on every change from 60 ns on,
in a copy of the testbench in the build folder. All 576 comparisons matched,
so we found no unknown that reaches a control output after reset.

Fix
---

The four modules with concurrent assertions (``pass_sequencer``,
``reflector_generator``, ``sweep_accumulator``, ``training_tracker``) each hold
a flag ``reset_seen``. It starts at 0 in an initial statement and is set
whenever the block's own ``rst_n`` is low, on the block's own clock (the gated
one for the generator and the tracker) or on the falling edge of ``rst_n``.
Each assertion is now disabled while ``rst_n !== 1'b1 || !reset_seen``. After
the first reset the flag stays 1, so from then on every assertion is disabled
under exactly the old condition.

- The flag is written by a plain ``always`` block, because ``always_ff``
  allows no second writer beside the initial statement.
- Its ``else`` arm only holds the flag. Our first version had no ``else``
  arm, and sign-off's mutant check then failed to read the RTL, since its
  reader takes an asynchronous load only in if-else form::

     rtl/pass_sequencer.sv:156:5: error: simple if-else pattern expected in modeling an asynchronous load on a flip-flop

  The same error came for the other three modules. The simulations, the
  synthesis and the checks below were all repeated on the final RTL.
- Synthesis warns that no cell holds the flag's start value and removes the
  flag as unread, as it already removes ``read_history``.

Runs
----

Every run of each build's design description ran to its end, with the
build's ``+period_ns``, except the short workload runs, which ended on the
bench's cycle limit. The 160 MHz grade uses the four-lane binary at
6.25 ns.

===================================== ============= =============== ===============
Runs                                  Seeds         96bf53f         Final RTL
===================================== ============= =============== ===============
Workload, 300 cycles, each build      1 to 60       31 seeds fail   none fail
12 runs, 137.5 MHz                    1 to 8        36 of 96 pass   96 of 96 pass
12 runs, 160 MHz                      1 to 8        36 of 96 pass   96 of 96 pass
12 runs, two lanes                    1 to 8        36 of 96 pass   96 of 96 pass
12 runs, each build                   9 to 16       not run         288 of 288 pass
Control outputs against a zero start  1 to 8        288 match       not run
Control outputs against a zero start  9 to 16       not run         288 match
===================================== ============= =============== ===============

Every failure at 96bf53f was an assertion at edge 1 or 2. Seeds 3, 4 and 5
passed every run there.

Bad inputs
----------

To show that each assertion still checks after reset, a copy of the
testbench in the build folder forced the operands of one assertion into a
failing state for three cycles. The forces also opened the clock gate of the
generator or the tracker where the assertion sits behind it. There were 14
such inputs, one for each assertion, and each went into three places:

- the first cycle after the power-on reset ends (the first falling clock edge
  after the rise of the core reset)
- 3,000 cycles later, in the workload
- the first cycle after the mid-traffic core reset of the resets run

Each combination ran in all three builds, from zeros and from random start
seeds 1 and 2. In all 378 runs the first failed assertion was the one that
the input aimed at. At 137.5 MHz, for example, ``one_residual_access`` failed
at 149.035 ns, the first edge after the reset, and at 84,379.255 ns after the
mid-traffic reset. Nothing of the copies is committed.

Netlists
--------

Each build was synthesized from the untouched commit 96bf53f at two threads,
and again from the final RTL.

========== ==================================================================
Build      sha256 of ``saguenay.v``, the same before and after
========== ==================================================================
137.5 MHz  ``37227ccb29b5de728844a550663e8e81b54bb95ce660ca63dc2ce26956933542``
160 MHz    ``5ca9d98a6e73d3fb98ddbde1216a8cd28303755f4c5162af9c44050376edab64``
Two lanes  ``88798c85b756ae83f134eb181867456d8d721bee20e56a36aa3e70dbb9c8e935``
========== ==================================================================

Every netlist is byte for byte the one of 96bf53f, so no synthesized logic
changed. The register record gains the four flags as removed, unused
registers and is otherwise the same. ``make equivalence`` proved each build's
netlist equal to the final RTL.

Four-state reset check
----------------------

``make reset-x-check``, ``make GRADE=160 reset-x-check`` and
``make GRADE=two_lane reset-x-check`` passed on the final RTL and on each
synthesized netlist, with 400 cycles from reset and every control output
known. The script, run by hand on a copy of the 96bf53f RTL, passed as well.
The check and its testbench are unchanged.

Sign-off function checks
------------------------

Sign-off ran its function checks on the final RTL, and on a clone of
96bf53f for coverage and mutants, each in an output folder of its own.

=================== ===================== ====================== ======================
Check               Configuration         96bf53f                Final RTL
=================== ===================== ====================== ======================
design, bench       all three             not run                pass
coverage            137.5 MHz             98.96% lines,          98.98% lines,
                                          96.90% branches        96.94% branches
mutants             137.5 MHz             28 of 30, control      28 of 30, control
                                          19 of 20               19 of 20
=================== ===================== ====================== ======================

The mutant draw and every verdict are the same on both, line numbers aside.
The survivors are 18 (``A_CLK`` of a residual macro inverted), 25
(``spectrum_last`` on the export hold path) and control mutant 103
(``crossing_clear`` stuck at 0), as before.

Not run
-------

- Sign-off's gate-level runs, its register checks of the final netlist and
  every layout check. No layout was built, and the netlists are unchanged.
- Mutants and coverage under the 160 MHz and two-lane configurations, which
  CI does not run either, the line peak's own mutants and sign-off's lock
  check.
- The four-state simulator's own random start mode.
- Seeds above 16 in full runs, and above 60 in the short runs.
