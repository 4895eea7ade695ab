Clock report
============

``make clock-report`` measures the clock trees against the clock tree targets
of the specification (section "Floorplan and clocking"). The script reads the
routed DEF with the slow-corner views (1.08 V, 125 C), the functional
constraints with the built tree and parasitics, and propagates both clocks.
Its sinks are every register clock pin and every SRAM clock pin (A_CLK),
found among all registers whatever clock reaches them. Clock gates and
buffers are not sinks. Each ``clk`` sink is sorted into its region by the
same query as the tree script, and ``ring_clk`` forms one region.

The arrival of a sink is its latest rise arrival at the slow corner, with the
constraints' late derate of 5% on cells and nets. Skew is the latest minus the
earliest arrival over a group of sinks. The insertion target is held against
the latest arrival on ``clk`` and the slew target against the worst slew at
any sink of either clock. Every sink is listed with its region, arrival and
slew in ``clock_sinks.txt`` beside the log.

The parasitics are sign-off's slow-corner SPEF when ``CLOCK_SPEF`` names it,
as ``make signoff`` does, and otherwise the script's own extraction of the
DEF with the platform's rules. The report fails on any reader warning (a SPEF
net that the DEF lacks, a constraint that matches nothing), on a driver left
without parasitics, on a sink with no clock, two clocks or no arrival, on a
region without sinks, and on every target that is missed.

Results
-------

The first layout below is the routed layout with the tree builder's own tree,
the second the first routed layout with the designed tree (feed, trunk, taps
and balance), built from a working tree whose clock tree scripts were not yet
committed. No sign-off SPEF exists for the second, so its figures come from
the script's own extraction. Figures are in ns.

============== ============== ===== ===== ===== ===== ========= ===== ======
Layout         Parasitics     Min   Mean  Max   Skew  Ring skew Slew  Result
============== ============== ===== ===== ===== ===== ========= ===== ======
builder's tree sign-off SPEF  1.418 1.899 2.200 0.782 0.009     0.095 FAIL
builder's tree own extraction 1.360 1.831 2.111 0.751 0.009     0.090 FAIL
designed tree  own extraction 2.489 2.713 2.842 0.353 0.010     0.088 FAIL
target                                    1.600 0.150 0.100     0.200
============== ============== ===== ===== ===== ===== ========= ===== ======

Min, mean and max are the insertion delay of ``clk``. The insertion target
was later set to 3.0 ns (design review, finding C1).

Both layouts miss the skew and the insertion delay on ``clk``. The regions of
the designed tree read::

   insertion (ns)        sinks      min     mean      max     skew
   clock clk              5085    2.489    2.713    2.842    0.353
   region control         2602    2.658    2.735    2.842    0.184
   region lanes_01         798    2.636    2.707    2.779    0.143
   region accumulator      679    2.621    2.678    2.725    0.104
   region lanes_23         798    2.489    2.662    2.760    0.272
   region north_srams        3    2.680    2.699    2.727    0.047
   region south_srams        4    2.688    2.756    2.803    0.115
   region pin_channel      201    2.716    2.760    2.796    0.079
   clock ring_clk           86    0.398    0.403    0.408    0.010
   region ring_clk          86    0.398    0.403    0.408    0.010
   slew worst 0.088 ns at u_accumulator.arrival_rows[264]$_DFF_PP0_/CLK (clk)
   FAIL clock report: skew on clk 0.353 ns, target 0.150 ns
   FAIL clock report: insertion delay on clk 2.842 ns, target 1.600 ns

Its earliest sinks are registers of lane 2 behind the lane's clock gate
(``u_lane[2].u_reflection_lane.y_reg``, 2.489 ns), and its latest are the
generator's buffer registers behind the generator's gate (2.842 ns).

On the builder's tree the latest sinks are the target pin registers
(``target_pin_mask[26]``, 2.200 ns) and the earliest the SRAM clock pins.
The timer's own ``report_clock_latency`` gives the same 2.200 ns. Sign-off's
``clock_skew_ns`` on that layout is 0.391 ns. It is the skew of timed paths
between registers, with reconvergence credit, and not the spread of arrivals
that this report and the specification's target count. The script's own
extraction reads about 4% faster than sign-off's SPEF on the same layout, so
the designed tree's insertion delay will read higher on sign-off's SPEF.

Failing cases
-------------

- The real layouts, as above: the report exits 1 with a FAIL line per missed
  target, and the make target ends with ``FAIL clock report: see ...``.
- A copy of the script with the ``clk`` targets raised to 1.0 and 3.0 ns
  passed on the designed tree (exit 0, ``PASS clock report``). With the
  ``ring_clk`` skew target lowered to 0.005 ns and the slew target to
  0.050 ns as well, it failed on both:
  ``FAIL clock report: skew on ring_clk 0.010 ns, target 0.005 ns`` and
  ``FAIL clock report: clock slew 0.088 ns at u_accumulator.arrival_rows[264]$_DFF_PP0_/CLK, target 0.050 ns``.
- In a copy of the designed tree's DEF, the clock pin of
  ``u_lane[2].u_reflection_lane.y_reg[2]`` was taken off its leaf net:
  ``FAIL clock report: u_lane[2].u_reflection_lane.y_reg[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1) has no clock and no arrival``.
- The builder's tree's sign-off SPEF read with the designed tree's DEF
  stopped at the first reader warning:
  ``FAIL clock report: parasitics: [WARNING STA-1647] ...: net clk has no pin clkbuf_0_clk:A.``
- A ``CLOCK_SPEF`` that does not exist:
  ``FAIL clock report: no parasitics at build/signoff/missing.spef``.

Not checked
-----------

- The designed tree on sign-off's SPEF, which needs a sign-off run of that
  layout.
- The fast corner, and the fall arrivals. Every sink is a rising-edge
  register or SRAM.
- The step in ``make signoff``, which was run only as ``make clock-report``.
- Reading the routed database in place of the DEF. With its own extraction
  it gave 80 ps less insertion delay on ``clk`` than the DEF written from the
  same database, so the script reads the DEF, as sign-off does.

Registers and SRAM offsets apart
--------------------------------

For release 1.1 the report runs once for each corner (slow, typical and
fast), each on that corner's views and parasitics, and gives the register
clock pins (``clk``) and the SRAM clock pins (``clk_sram``) apart. The skew
and insertion targets are held at the slow corner over the registers. The
offset of each SRAM clock pin, the register mean less its arrival, must lie
within its corner's window (specification, "SRAM clock offset"). Every
corner runs, and ``make clock-report`` fails at the end if one did.

On the release 1.0 layout, rebuilt clean from 71fca53, with the ECO stage's
extraction at each corner, it failed at every corner, since that tree clocks
the SRAMs with the registers::

   clock clk              5077    2.489    2.572    2.626    0.137
   clock clk_sram            8    2.529    2.559    2.594    0.065
   sram offset window 0.800 to 1.000 ns, measured -0.022 to 0.043 ns
   FAIL clock report: SRAM clock offset -0.006 ns outside 0.800 to 1.000 ns at the slow corner

and the same at the typical corner (window 0.49 to 0.64 ns, measured -0.016
to 0.029 ns) and at the fast corner (window 0.32 to 0.44 ns, measured -0.013
to 0.019 ns), with one FAIL line for each of the eight SRAMs. A trial layout
of release 1.1 whose taps the ECO stage left spread over 0.107 ns failed on
the registers alone::

   FAIL clock report: register skew on clk 0.166 ns, target 0.150 ns

Not checked: the typical corner's figures on sign-off's typical SPEF before
the whole sign-off of release 1.1, and the offset against each SRAM's own
registers, which the report does not compute.
