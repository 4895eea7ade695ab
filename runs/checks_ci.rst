CI suite from a clean clone
===========================

``make ci`` runs eight steps in order and goes on after a failure: the model
self-test, the function checks of sign-off (lock, design and bench, then
mutants once those pass), global placement, the layout checks, the floorplan
check, equivalence of the placed netlist, early sign-off and the four-state
reset check. The four steps after placement are marked failed without running
when placement fails. The suite ends with a line ``N passed, N failed`` and
fails when any step did.

Sign-off exits 0 on a check that a pending list holds open. The function step
therefore reads each check's own line, and a check that is open counts as
failed, so mutants wait for a bench that really passes.

Run
---

We cloned commit f9b576e into an empty folder, where ``build`` is a plain
folder that does not exist yet, and ran the CI entry point with ``HOME`` empty.
The whole suite took 3 minutes 0 seconds (5 minutes 23 seconds of CPU), with
4 threads at most for any tool.

=================================== ======== ========
Step                                Verdict  Time
=================================== ======== ========
Model self-test                     pass     10 s
Function checks                     fail     45 s
Global placement                    pass     40 s
Layout checks                       fail     1 s
Floorplan check                     fail     2 s
Placed netlist equivalence          pass     12 s
Early sign-off                      pass     69 s
Four-state reset check              fail     1 s
=================================== ======== ========

::

   4 passed, 4 failed

Failures
--------

- Function checks. Two bench runs fail on the RTL and stand in the bench's
  pending list (``test=partial`` and ``test=reconfig``), so the bench is open
  and mutants did not run. An earlier run that let mutants start on the open
  bench stopped after 87 s because the workload run also fails on the RTL as
  sign-off's mutant flow reads it (word 33 of the results differs). The time
  of a mutant run is therefore still unknown.
- Layout checks. The nine buffers that the scan stitch puts in front of
  ``scan_out`` have no supply connection at global placement::

     FAIL supply pin scan_out_buffer_0/VDD is not connected

- Floorplan check. At global placement 18 of the 64 loads of the target's
  ``A_DOUT`` stand outside the pin channel (``rebuffer6295`` among them). The
  same check passed on the routed layout of commit 9b63704.
- Four-state reset check. The RTL's immediate assertions in the reflector
  generator fail while the reset is still unknown, and the testbench judges
  ``ring_out_valid`` one ring edge too early on the netlist. Both are
  described in the reset check's own record.

Sign-off judged its lock check not applicable in the clone, which has no
reference copy of the locked files beside it.
