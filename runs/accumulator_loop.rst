Accumulator loop in unit synthesis
==================================

We synthesized the sweep accumulator and one reflection lane on their own,
before the first synthesis of the whole block, to see whether the one-cycle
loop (running sum, one 3:2 level with the two pre-compressed rows, a 48-bit
adder, the s44 clamp and the pass-start clear) fits the core clock. Each unit
was read from its RTL with the slow-corner library (1.08 V, 125 C) and the
technology LEF. The unit constraint had one clock, a 3% setup uncertainty, a
5% late derate on every path and ideal input and output delays. No scan swap,
placement or extraction was run, so the figures below come from the
synthesis timing report with ideal clocks and wires estimated by fan-out.

The rows sit on a 48-bit grid rather than 44 bits. Four energy products of a
saturated residual can each reach 2^44, and the loop must resolve the true sum
before it clamps to s44, or a wrapped sum would escape the clamp. A prefix
adder of 48 bits has the same depth as one of 44.

Runs
----

The loop was built twice, once against the real period and once against a
tight one, because synthesis spends any spare time on area.

======================= ========== ========== ========= ==============
Constraint              Cells      Registers  Area um2  Loop arrival
======================= ========== ========== ========= ==============
7.27 ns, 0.218 ns       2,770      677        56,355    6.97 ns
4.60 ns, 0.138 ns       2,989      677        56,872    4.14 ns
======================= ========== ========== ========= ==============

At 7.27 ns the synthesis estimate reports the clock met with 0.03 ns to spare,
and the fan-out report puts the loop at -0.16 ns, with 35 gates after the
register where the faster build has 16. Built for 4.6 ns, the loop closes with 0.08 ns to
spare for 8% more cells:

::

   running_sum[3] CLK -> Q (sg13g2_dfrbpq_1)    0.32 ns
   ... 16 gates of the 3:2 level, adder and clamp
   running_sum[32] D                            4.14 ns arrival
                                                4.22 ns required, slack 0.08 ns

At 7.27 ns the budget is 7.05 ns after the uncertainty, with the derate already
in the arrival. The scan flop that replaces the loop register has a setup of
up to 0.34 ns at the slow corner, against 0.19 ns for the plain flop. The
4.14 ns loop therefore leaves about 2.5 ns for the wires of the accumulator's
placement region and for clock skew. This matches the plan's 4.6 ns estimate.

Pass-end rounding
-----------------

The first version of the rounding stage added 2^(n-1) - 1 and then incremented
the shifted sum when the dropped bits were all ones, which puts two carry
chains in series. Because the sum is already resolved there, its sign picks
the bias (2^(n-1) or 2^(n-1) - 1) and one adder rounds ties away from zero.

======================================= =============== ===============
Rounding path at 7.27 ns                Before          After
======================================= =============== ===============
running_sum to result_score, fan-out    -0.61 ns        -0.39 ns
Synthesis estimate                      met, 0.002 ns   met, 0.03 ns
======================================= =============== ===============

The lane itself came to 5,003 cells, 387 registers and 64,620 um2, with the
estimate met by 0.19 ns. Its worst fan-out path (-0.40 ns) runs from the
updated residual through the energy operand rounding into the dot operand
register. Four lanes come to about 20,000 cells, against 14,000 in the plan.

Open points
-----------

- The loop was not placed, so its slack from extracted parasitics is still to
  be read from the first layout.
- At the real period the loop is built close to its limit. A tighter clock on
  the accumulator in synthesis would keep the margin measured above.
- The fan-out report and the synthesis estimate differ by up to 0.4 ns on
  these units. Neither includes the clock tree.
