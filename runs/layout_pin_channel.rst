Target pin channel
==================

The floorplan check failed its pin channel line on every layout so far:

::

   FAIL pin-channel  128 of 128 A_DOUT loads outside the channel, such as _59798_

Cause
-----

The macro placer of the flow draws its own halos (``MACRO_PLACE_HALO``,
40 um by default on this platform) as soft blockages around every macro. Around
the target and the raw pixel macro these covered the whole 50 um channel, so
global placement kept every cell out of it, and the target's pin registers
stood under the raw macro, beside the lanes. Our macro script already draws
each halo as a hard blockage, with 5 um on the channel's faces.

Fix
---

We turned the placer's halos off and fenced the target's pin cells into the
channel with a placement region, found by query through the target's nets.
Four more problems showed up on the way, each in a sign-off or floorplan check:

- Buffers that timing-driven global placement put on a read net joined no
  group and stood outside the channel (run 1). The read nets are held.
- With 10 rows the channel overflowed at its east end, and detailed routing
  took 631 s instead of 17 s (run 2). The channel now has 16 rows (72.94 um).
- The ring read mux takes ``A_DOUT`` bits 16 apart on each input, so a held
  read net runs up to 600 um (run 4), and a released one got buffers outside
  the group (run 5)::

     fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_target.u_macro/A_DOUT[58] 76.13 fF (at most 64)
     fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_target.u_macro/A_DOUT[25] 151.3 fF (at most 64)

  Each read pin now drives one ``sg13g2_buf_4`` of its own, fixed in the
  channel's top row under the pin, and the mux is left free (runs 7 to 9).
  With the mux gates fenced in, the ring read path went from the ring station
  to the channel and back, and missed setup by 0.102 ns (run 7).
- The region admits only its group, so the tree's leaf buffers for the
  channel stood under the raw macro and their wires ran round it (run 7)::

     fail slew/func/typ_1p20V_25C: 249.49 ps (at most 150), target_pin_address[4]$_DFF_P_/CLK; 20 of 5162 pins over

  Leaf clusters are now held to 100 um, and after the tree every leaf buffer
  whose registers all lie in the channel is moved into the group.

Run 6 is left out of the table. Its group took the target macro itself
through the read buffers' input nets, so the fence did not hold. Its global
route overflowed by only 23 tracks, which shows that most of the overflow left
in the table comes from the fenced channel. Run 10 widened the gap between the
stack and the reflectors from 80 um to 120 um. The hot spot moved 40 um west
and the overflow stayed at 1,692 tracks, while the flow missed setup by
0.72 ns into the mask registers, so the gap stays at 80 um.

Results
-------

All runs were made in a copy of the tree under ``build/``: runs 1 to 3 on the
netlist of commit 59f5a13, runs 4 to 10 on that of 2a89907 and run 11 on that
of 33dfb97. Runs 4 and later also carry the new outline (*Outline of the
block*) and runs 5 and later the SRAM hold margin (*Hold into the SRAMs*).
Overflow is the last global route's count against the adjusted capacity, with
the edges that lack physical tracks in brackets.

===== ============================ =========== ============ ======== ===== ================================
Run   Change                       Pin channel Overflow     Detailed DRC   Sign-off (slack, electrical,
                                   check                    route          clocks)
===== ============================ =========== ============ ======== ===== ================================
first no region                    fail 128    1 (0)        17 s     0     +0.443 / +0.009 ns
1     region, placer halos off     fail 2      not routed   --       --    not run
2     read nets held               pass        3,492 (440)  631 s    0     not run
3     16 rows                      pass        5,059 (0)    61 s     0     not run
4     new outline                  pass        3,512 (0)    43 s     0     electrical fails (76.13 fF)
5     read nets released           pass        3,461 (27)   40 s     0     all three fail
7     read buffers                 pass        2,176 (11)   36 s     0     slack and clocks fail
8     mux free, leaf buffers moved pass        1,566 (1)    30 s     0     electrical fails (66.29 fF)
9     read buffers fixed           pass        2,055 (13)   28 s     0     pass, +0.073 / +0.104 ns
11    as run 9, commit 33dfb97     pass        1,488 (0)    31 s     0     pass, +0.460 / +0.072 ns
===== ============================ =========== ============ ======== ===== ================================

In the first row the slacks are those of run 5 of *First layout of the whole
block*, and the overflow and routing time those of the last full run in the
shared build folder before this work. Sign-off slacks are setup and hold in
ns. In run 8 one read buffer had been placed 273 um from its pin, which run 9
fixed.

In run 11 the group holds 405 cells (14,655 um2 in 54,410 um2 of channel) at
the floorplan, and 33 of 34 leaf buffers of its registers were moved in. The
tightest area of the global route is at the raw macro's north-east corner, at
105% of what detailed routing can fill. The floorplan check passes every line
after global placement and after routing, the layout checks pass, the placed
netlist is equivalent to the RTL, and early sign-off passes.

With the read buffers in place, the floorplan check's pin channel line would
pass on the buffers alone, so it now follows each buffer on a read pin to the
registers that it loads. It reads 128 loads and registers on run 11. With
``target_data_reg[5]`` moved out of the channel in a copy of that placement it
fails, as it should::

   FAIL pin-channel  1 of 128 A_DOUT loads and their registers outside the channel, such as target_data_reg\[5\]$_DFF_P_

Not run
-------

DRC and LVS decks, antennas, IR drop and the function checks on the final
netlist were not run on these layouts.
