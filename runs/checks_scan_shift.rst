Scan shift of the routed netlist
================================

``make scan-shift`` simulates the final routed netlist in shift mode, with
``scan_en`` and ``test_mode`` high, both resets held asserted and both clocks
at 40 ns. Every chain shifts at once. Each chain gets its own pattern, longer
than the chain by 64 bits: 64 alternating bits, single ones behind gaps that
grow by one up to half the chain length, then bits of a 16-bit LFSR seeded by
the chain index, so that two chains of equal length never carry the same
bits. The bit that goes in before rising edge k must come out of ``scan_out``
before edge k plus the chain length, with the lengths read from the chain
list of the scan stitch. Before simulating, the check counts the netlist's
scan flops and fails if the chain list does not add up to them.

The netlist runs on the kit's cell models with their timing off. No bit was
lost behind the clock tree, so Q needs no added delay in this simulator.

Results
-------

The layout was built with ``make gds`` from an empty build folder at commit
9b63704, with the check's scripts added.

===================================== ============ ==========================
Input                                 Verdict      Detail
===================================== ============ ==========================
Routed netlist and its chain list     pass         9 chains, 5,162 flops,
                                                   no mismatch, 2.7 s
Chain 3 cut at its 300th flop         fail         214 mismatches on chain 3
(deliberate, copy in build folder)                 alone
Routed netlist of an older build      fail         chain list 5,162 flops,
with a newer chain list                            netlist 5,161
===================================== ============ ==========================

::

   chain 0 on clk: 635 flops, 699 bits compared, 0 mismatches
   chain 1 on clk: 634 flops, 698 bits compared, 0 mismatches
   ...
   chain 8 on ring_clk: 86 flops, 150 bits compared, 0 mismatches
   SCAN SHIFT PASS: 9 chains shifted

For the deliberate fault, the scan input of ``u_accumulator.arrival_rows[344]``
(the 300th flop of chain 3) was tied low in a copy of the netlist. Everything
behind it then shifts zeros, so every one of the pattern came out wrong and
the other eight chains stayed clean::

   chain 3: bit 0 came out as 0, expected 1 (25400.0 ns)
   chain 3 on clk: 634 flops, 698 bits compared, 214 mismatches
   SCAN SHIFT FAIL: 1 of 9 chains did not shift

The third row came from the main work tree, whose final netlist was older than
its chain list. The check stopped before simulating, which is what it should
do when the two come from different layouts.

Not run
-------

- Capture cycles, and shift with timing from the extracted layout. Sign-off
  times the shift mode at both corners.
- Shift with the resets released. They are held asserted to show that
  ``test_mode`` keeps them off.
