Testbench, coverage and mutants
===============================

We ran the sign-off command's function checks (``--only
lock,design,bench,coverage,mutants``) three times while the RTL came
together. Each run built the testbench in Verilator from the committed RTL.

Gated registers missed the power-on reset
-----------------------------------------

The first run (commit 59f5a13, bench only) left two of the twelve runs
failing::

    fail run/test=partial: ... word 0: got ... 2c00000000000000, expected ... 2c00000200000000
    fail run/test=reconfig: BENCH FAIL bench: address 03 reads 0000, expected 0080

The staged and active configuration registers, and the lanes, sit behind
clock gates whose enables are low in reset. Their reset is asynchronous, but a
simulator sees no falling edge on a reset that is already low at power-up, and
the gated clock gave no edge either, so the registers kept their start value.
The gates now stay open while the core reset is low (commit 00a46f0), which
also matches what silicon needs if the reset synchronizer powers up low. Both
runs then passed.

The RTL read differently by the open front end
----------------------------------------------

The second run (commit 2a89907) passed the bench and coverage but stopped the
mutant check before any mutant, because the workload run failed on the RTL as
the open synthesis front end reads it::

    run test=workload ... does not pass on the RTL as Yosys reads it: BENCH FAIL results:
    word 33: got ... 300201e1cc65d50d, expected ... 3002001f6bbd5d58

Word 33 is the header of the second endmember, so the first reflector was
wrong. Swapping one unit at a time for its front-end reading showed the fault
in the reflector generator alone, and its own unit testbench then failed 64 of
69 cases with every lane but lane 0 written as zero. The generator wrote
``u_data[16*scale_lane +: 16]``, and the front end cut the index ``16*lane``
to the two bits of ``lane``. The lanes are now selected by constant index
(commit 4044f3b), which every tool reads alike. The equivalence check of the
synthesized netlist had passed before the change, because synthesis reads
the RTL with its own front end.

Results
-------

============ ========= ============ ============ ===================
Run          Commit    Bench        Coverage     Mutants
============ ========= ============ ============ ===================
bench1       59f5a13   14 of 16     not run      not run
function1    2a89907   16 of 16     pass         error, bench fails
function2    4044f3b   16 of 16     pass         pass, 4 survivors
final        1a4cec5   16 of 16     pass         pass, 2 survivors
============ ========= ============ ============ ===================

The run function2 caught 28 of 30 mutants over all modules and 18 of 20 in
control logic. The workload run measured ``FIGURE cycles_per_pixel 544``.

Survivors
---------

The four survivors of function2 got better tests in the resets, reconfig
and stalls runs (commit 3136f1d). The run final-function, on the commit that
adds this record (1a4cec5's parent), caught 29 of 30 and 19 of 20, with one
mutant of each draw proved equivalent:

=== ======================================================== ===========================
#   Mutant                                                   Now
=== ======================================================== ===========================
5   STATUS write-one-to-clear enable inverted                caught (resets: a STATUS
                                                             read carrying 0x003F)
104 forwarded data word forced to zero while a header waits  caught (reconfig: other
                                                             stations' frames around
                                                             each access)
25  end-of-spectrum flag inverted while the export waits     survives
103 acknowledge clear of the crossing stuck off               survives
=== ======================================================== ===========================

Each new check was seen to fail on a copy of the RTL with its mutant applied
by hand. The two survivors are not visible at the ports, and we did not
change the design to remove them:

* 25: the inverted branch is the hold path of the export wait, which lasts
  exactly two cycles, so the flag toggles twice and is overwritten before
  ``spectrum_valid`` rises. The packer reads the flag only with
  ``spectrum_valid`` high. A hand-made copy of the mutant passed all twelve
  runs, with 512 spectrum words and 348 stalled cycles inside endmember
  blocks in the stalls run.
* 103: in functional mode the clear can only be high while the access
  sequence is held in reset and idle, and an idle sequence never loads the
  answer. Only ``test_mode`` high could show it, and the interface does not
  define that mode with scan off. A hand-made copy passed all twelve runs.

Training under traffic
----------------------

The stalls run now also starts a training while live lines keep coming. Two
replay requests rose inside live lines, the controller finished each line, and
the training ended. A check that no line started during the replays comes
back scored was seen to fail on a checker copy that marks every line scored,
and the check that the case happened at all was seen to fail with the
traffic turned off.
