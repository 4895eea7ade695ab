Hold gap between estimate and extraction
========================================

Hold is repaired before detailed routing, on estimated parasitics, and the
routed SRAM inputs came out faster than their estimate (*Hold into the
SRAMs*). The flow answers with one extra margin for every SRAM input. We
measured the gap per endpoint on the layout of 71fca53, to see what margin
each class of endpoint needs before routing.

Method
------

``scripts/hold_gap.tcl`` loads a routed database at the slow and fast corners
(the flow's libraries, with the build's SRAM views from ``build/flow/lib``)
and times hold at every endpoint twice, on the same netlist:

* with ``estimate_parasitics -placement``, which the repair after the clock
  tree uses
* with the routed DEF extracted in a session of its own by
  ``flow/extract_def.tcl`` and the platform's rules, the capacitance scaled
  by 1.12 at the slow corner and 0.88 at the fast one, which the ECO stage
  uses

The constraints are ``constraints/func.sdc`` with ``SCAN_PINS_FREE=1`` and
without ``SRAM_HOLD_MARGIN``, so every slack carries the 50 ps of hold
uncertainty and nothing more. The gap is the extracted slack less the
estimated one. A negative gap means the routed path is faster than its
estimate. An endpoint counts as near its margin when its estimated slack is
below 0.3 ns. Percentiles take the nearest rank, so in a class of fewer than
20 near endpoints the 5th percentile is the minimum.

The script ran on ``build/flow/eco/saguenay.odb``, which fill and the GDS
take, and on ``build/flow/route/saguenay.odb``, from a clean build of
71fca53. It is run in the layout tool like the other scripts
(``-exit -no_init -threads 4``), with ``FLOW_HOME`` and ``OPENROAD_EXE`` set::

   GAP_DATABASE=build/flow/eco/saguenay.odb GAP_LIB_DIR=build/flow/lib
   GAP_SDC=constraints/func.sdc GAP_REPORT_DIR=<folder>

It writes ``hold_gap.tsv`` (one line per endpoint and corner) and
``hold_gap.txt`` (the tables below), and takes about 10 s. Its extraction of
the ECO database matched the ECO stage's own SPEF line for line, header
aside. All 45,126 signal nets were extracted, and the 18,328 endpoints were
timed on both sides at both corners.

Results
-------

Fast corner, ECO database. Slacks and gaps are in ns. The worst extracted
slack is over every endpoint of the class, near or not.

======================== ========= ====== ======= ======= ======= ======= ==========
Class                    Endpoints Near   Gap min Gap p5  Median  Gap max Worst ext.
======================== ========= ====== ======= ======= ======= ======= ==========
SRAM ``A_DIN``           448       36     -0.128  -0.093  -0.039  +0.005  0.161
SRAM ``A_BM``            64        2      +0.003  +0.003  +0.003  +0.033  0.293
SRAM ``A_ADDR``          62        15     -0.061  -0.061  -0.030  +0.021  0.191
Other SRAM inputs        24        7      -0.043  -0.043  -0.020  -0.001  0.192
Register ``D``           5,125     2,641  -0.111  -0.053  -0.005  +0.073  0.090
Register ``SCD``         5,163     4,617  -0.077  -0.023  -0.003  +0.100  0.069
Register ``SCE``         5,077     11     -0.018  -0.018  -0.006  -0.004  0.165
``RESET_B`` and others   2,365     104    -0.132  -0.095  -0.055  -0.011  0.115
======================== ========= ====== ======= ======= ======= ======= ==========

The other SRAM inputs are ``A_MEN``, ``A_WEN`` and ``A_REN``. The seven
macros other than the target have ``A_BM`` tied high, so only the target's
64 are timed. The last class holds 2,215 ``RESET_B`` removal checks, 94 ports and the
clock gates' ``GATE`` and ``SCE`` pins. Its near endpoints are 93 output
ports (``scan_out`` among them) and 11 ``RESET_B`` pins. Every endpoint holds
after extraction. With ``SRAM_HOLD_MARGIN`` back in, ``A_DIN`` reads
0.161 - 0.1 = 0.061 ns, the ECO report's fast hold figure.

At the slow corner only 7 endpoints are near: 3 ``D`` pins with gaps of
+0.063 to +0.070 ns and 4 ``SCD`` pins with -0.023 to +0.007 ns. The worst
extracted slack there is 0.248 ns (``SCD``).

The gap grows with the estimated slack, because both come from long wires.
The fast corner, every class together::

   corner estimate       ends  gap min   gap p5  gap p50
   fast     0.0-0.1        39   -0.024   -0.022    0.018
   fast     0.1-0.2      3276   -0.074   -0.029   -0.002
   fast     0.2-0.3      4118   -0.132   -0.046   -0.006
   fast     0.3-0.5      2695   -0.189   -0.098   -0.019
   fast     0.5-1.0      4160   -0.546   -0.282   -0.104
   fast     1.0-100.0    4040   -0.577   -0.473   -0.283

For example, ``residual_pin_data[81]`` reads 0.559 ns on the estimate and
0.264 ns extracted. The estimate puts 0.267 ns and a slew of 0.567 ns on the
0.256 pF net from ``max_cap11960``, where extraction gives 0.096 ns and
0.228 ns. The slower estimated slew also lowers the flop's hold time by
60 ps. Such endpoints lie far above any margin, so the table takes its gaps
from the near endpoints only.

Margins
-------

Both slacks are taken against the same constraints, so the 50 ps of hold
uncertainty is in both and cancels in the gap. Repair before routing leaves
every endpoint with an estimated slack of at least its margin M, and that
slack already counts the 50 ps. After routing the slack is at least
M + gap, which stays at or above zero, with the 50 ps still in hand, when
M >= -gap. The margin of a class is therefore the negated lowest gap of its
near endpoints, the worse of the two databases, rounded up to 10 ps. No
further 50 ps is added. For the SRAM inputs the flow's margin today is
HOLD_SLACK_MARGIN + SRAM_HOLD_MARGIN = 0.2 ns, because the SRAM margin enters
as 0.15 ns of uncertainty at ``A_CLK`` and repair aims 0.1 ns above that. A
class's SRAM_HOLD_MARGIN is its margin less HOLD_SLACK_MARGIN.

======================== ================ ================ ========= ========= ========
Class                    Gap min,         Gap p5,          Margin,   Margin,   Flow
                         ECO / routed     ECO / routed     all       95%       today
======================== ================ ================ ========= ========= ========
SRAM ``A_DIN``           -0.128 / -0.079  -0.093 / -0.061  0.13      0.10      0.20
SRAM ``A_BM``            +0.003 / -0.017  +0.003 / -0.017  0.02      0.02      0.20
SRAM ``A_ADDR``          -0.061 / -0.063  -0.061 / -0.063  0.07      0.07      0.20
Other SRAM inputs        -0.043 / -0.096  -0.043 / -0.096  0.10      0.10      0.20
Register ``D``           -0.111 / -0.139  -0.053 / -0.055  0.14      0.06      0.10
Register ``SCD``         -0.077 / -0.076  -0.023 / -0.023  0.08      0.03      0.10
Register ``SCE``         -0.018 / -0.048  -0.018 / -0.048  0.05      0.05      0.10
``RESET_B`` and others   -0.132 / -0.099  -0.095 / -0.067  0.14      0.10      0.10
======================== ================ ================ ========= ========= ========

Fast corner, ns. The routed database has 28, 5, 16, 7, 2,661, 4,624, 10 and
104 near endpoints in the order of the table.

* The SRAM inputs need at most 0.13 ns (``A_DIN``) against the 0.2 ns they
  get, so SRAM_HOLD_MARGIN = 0.03 would cover ``A_DIN`` on these two
  databases, and the other SRAM pins need none beyond the general 0.1 ns.
* Register ``D`` pins and the output ports need 0.14 ns on their worst near
  endpoint, more than the 0.1 ns they get. Nothing failed, because every
  gap below -0.1 ns sits at an estimate of 0.25 to 0.30 ns (the
  ``u_accumulator.arrival_rows`` registers and ``scan_out`` ports). Endpoints that
  repair leaves at 0.1 to 0.2 ns show no gap below -0.074 ns.
* The 5th percentiles of the register classes are small (0.03 to 0.06 ns).
  A margin taken from them would leave the long-wire tail to the ECO stage.

Global-routing estimate
-----------------------

The last hold repair before detailed routing runs in the global routing
stage, on ``estimate_parasitics -global_routing`` with the same 0.1 ns (159
hold buffers in this build). ``GAP_ESTIMATE=global_routing`` on the routed
database gives smaller gaps. Lowest gap of the near endpoints, fast corner:

============================ ======= =======
Class                        Near    Gap min
============================ ======= =======
SRAM ``A_DIN``               106     -0.064
SRAM ``A_BM``                7       -0.034
SRAM ``A_ADDR``              19      -0.062
Other SRAM inputs            8       -0.055
Register ``D``               2,919   -0.069
Register ``SCD``             4,802   -0.059
Register ``SCE``             25      -0.011
``RESET_B`` and others       107     -0.060
============================ ======= =======

Every class is inside 0.07 ns there, which the general 0.1 ns covers. Two
nets (the first is ``scan_in[0]``) had left their global routes and kept
stale estimates.

Port paths
----------

The port budgets take a reference pin from the clock arrivals at the time
the constraints are read. The script reads them on the estimate, as the
repair after the clock tree does, and keeps that pin for both sets of
parasitics. A session that reads the constraints before any parasitics, as
the ECO stage does, picks another pin, and its port paths then time up to
15.5 ps lower at the fast corner (the 5,077 ``SCE`` pins behind ``scan_en``,
267 ``D`` pins and 122 others). That shift is not part of the gaps above.

Not measured
------------

* The gap on the clock tree database itself, where the repair after the
  tree ran. The routed netlist differs from it by the global-routing repair
  and the ECO stage's clock tap changes.
* Sign-off's extraction and its fast-corner RC. Only the flow's extraction
  with scaled capacitance was used.
* Shift mode (``constraints/shift.sdc``).
* A layout built with the derived margins, so they are not shown to close.
* Any other placement. Both databases come from one build.
