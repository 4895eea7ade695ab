Four-state reset check
======================

``make reset-x-check`` runs the reset testbench (``tb/reset_x_check.sv``) in
the four-state simulator from an unknown start, on two views of the block:

- the RTL, with the kit's models of the clock gate cell and the SRAMs
- the synthesized netlist, with the kit's cell models and their timing off

A view passes only when the testbench prints its PASS line and the simulator
exits without an error. The netlist run takes under a second, so both views
are part of the check and of CI. Both runs below used the RTL and testbench
of commit 59f5a13.

Results
-------

======================= ====================== ===============================
View                    Verdict                Cause
======================= ====================== ===============================
RTL                     fail                   PASS line, with four failed
                                               immediate assertions
Synthesized netlist     fail                   ``ring_out_valid`` unknown in
                                               1 of 400 cycles
RTL, reset of           fail (deliberate)      ``replay_req`` unknown in
``replay_req`` removed                         400 of 400 cycles
======================= ====================== ===============================

The check fails on the committed design for two reasons that lie outside the
check itself, in the RTL and in the testbench.

Assertions in the reflector generator
-------------------------------------

The simulator reports four failed immediate assertions in the reflector
generator, at lines 190, 243 and 244 of its source, on the first two core
edges (3.635 ns and 10.905 ns). The testbench then prints its PASS line. The
simulator's lines are kept in the tool notes' log excerpts.

``reset_sync`` asserts the reset synchronously through two stages, so the
reset that the generator sees is unknown up to the second core edge. An
unknown reset takes the ``else`` branch of the generator's register blocks,
where the immediate assertions then read unknown operands and fail. Verilator
runs in two states and never sees this. We left the check as it is. The
assertions need a guard against an unknown reset in the RTL.

The ring output in the netlist
------------------------------

::

   unknown at 29.1 ns: pixel_ready 0 replay_req 0 result_valid 0 result_last 0 ring_out_valid x scan_out 000000000
   RESET X CHECK FAIL: 1 of 400 cycles with an unknown control output

The testbench judges the outputs from the fourth core edge on, and its
comment says that three ring edges have passed by then. The first ring edge
comes at 13.1 ns and the second at 33.1 ns, so only one has passed at the
first sample (29.1 ns). The ring reset reaches ``ring_out_valid`` at the second
ring edge, through the same two stages. The RTL passes only because an
unknown reset takes the ``else`` branch there as well. A copy of the
testbench in the build folder that starts judging after three ring edges
passed on the same netlist, with a clean exit. The fix belongs in the
testbench.

Deliberate fault
----------------

To see the check fail on a real fault, we removed ``replay_req <= 1'b0`` from
the reset branch of the training tracker in a copy of the RTL in the build
folder. ``replay_req`` stayed unknown in every checked cycle, the testbench
printed its FAIL line and the check failed with no PASS line. Nothing of this
copy is committed.

Not run
-------

- The routed netlist, which differs from the synthesized one by its scan
  stitch, buffers and clock tree.
- Other seeds or random start values. Every run used seed 1.
