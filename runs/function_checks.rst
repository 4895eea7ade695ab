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
============ ========= ============ ============ ===================

The run function2 caught 28 of 30 mutants over all modules and 18 of 20 in
control logic. The four survivors (a status write enable, the last-word flag
of an endmember spectrum, the crossing's acknowledge clear, and a forwarding
path of the ring framing) are being answered with better tests. The
workload run measured ``FIGURE cycles_per_pixel 544``.
