Release 1.4: one clean make signoff
===================================

Run ``release_1_4``: a fresh clone of commit ``8b0d934`` with an empty ``build/``
(a link to an empty folder), ``make signoff THREADS=14 SIGNOFF_ARGS=--record``.
Every stage was built in this run. Release 1.4 is release 1.3 with the register
port and fast attack repaired (commit ``f3e16de``, ``runs/27_port_repair.rst``).
Floorplan, clock structure, constraints, flow and limits are those of release
1.3; the constraint comment and the sign-off crossing list name the new
readiness synchronizer.

=======================  =============================
Stage                    Seconds
=======================  =============================
synthesis                28
netlist to placement     180
scan stitching           22
clock tree               56
repair after the tree    77
global routing           242
detailed routing         723
routed repair            321
routed ECO               173
final stage              47
GDS                      about 10
views and their check    about 325
own checks and sign-off  about 1,780 (DRC decks 1,346)
=======================  =============================

The whole ``make`` took 4,010 s and returned 0 (6,867 s in run
``release_1_3``). Beside it ran only mutant proofs, one task at a time, for
about 12 minutes at its start. The stage times come
from the dates of the logs that each stage wrote. The nine committed views,
from run ``port_repair_candidate``, equal the rebuild (sign-off ``rebuilt``).

An earlier clean run of the same commit, ``clean_1_4_cache``, was made in a
clone outside the project's folder. It gave the same figures and
``SIGNOFF PASS pointer_agc: 29 passed``, with the lock check not applicable
because the clone had no locked limits beside it, so it does not stand as the
release.

Routed stages
-------------

.. code-block:: text

   global_route: slow   setup    -0.720    -17.990        58
   global_route: slow   hold      0.130      0.000         0
   detail_route: 0 violations left by the router
   detail_route: 0 nets over the antenna ratio after 2 rounds of diodes
   clock_hold: route_repair: 5 placed cells moved off clock wires on Metal2 in 1 rounds, 0 left near one
   clock_hold: 1524 clock nets held as special stripes, 458 of them framed by 39256 obstructions at their rule's spacing
   clock_hold: 0 markers, 0 of them between the shapes of one held clock net alone
   clock_hold: route_repair: 0 router violations, 0 markers inside held clock nets, 0 nets over the antenna ratio after 1 rounds of diodes
   route_eco: spef_opens: 0 of 45073 nets open
   route_eco: 11 buffers on 5 nets near their slew or capacitance limit
   route_eco: 16 nets to route again
   clock_hold: route_eco: 0 router violations, 0 markers inside held clock nets, 0 nets over the antenna ratio after 0 rounds of diodes
   final: slow   setup     0.200      0.000         0
   final: slow   hold      0.200      0.000         0
   final: fast   setup     2.550      0.000         0
   final: fast   hold      0.050      0.000         0

These are the figures of run ``port_repair_candidate`` on the same RTL, flow
and thread count.

Clock wiring and clock spread
-----------------------------

.. code-block:: text

   clock_wiring: class          nets  on rule   length_um  longest_um  on_Metal4_5  cap_fF_each  coupling
   clock_wiring: trunk             8        8        2775         940          99%         40.3        0%
   clock_wiring: upper tree       18       18       14307        2453          98%         94.2        1%
   clock_wiring: gate output      64       64         686          18           6%          1.8       35%
   clock_wiring: subtree         305      305       86907        1538          97%         35.7        2%
   clock_wiring: leaf           1129       63      103406         643           9%         14.8       33%
   clock_wiring:              stage       nets    rewired rebuffered       open       rule     narrow    spacing
   clock_wiring:          5_2_route       1524          -          -          0          -          0          -
   clock_wiring:   5_3_route_repair       1524          0          0          0          0          0          -
   clock_wiring:      5_4_route_eco       1524          0          0          0          0          0          -
   clock_wiring:            6_final       1524          0          0          0          0          0          0
   clock_wiring: PASS

   clock_report: region        sinks  earliest    latest    spread
   clock_report: west band      1687     1.963     2.198     0.234
   clock_report: north band     2752     1.941     2.248     0.307
   clock_report: south band     1070     1.986     2.191     0.205
   clock_report: macro pins       12     1.789     1.883     0.095
   clock_report: stage               insertion_ns  skew_ns  change_ns
   clock_report: 5_2_route                 2.249    0.460
   clock_report: 5_3_route_repair          2.248    0.459  -0.001 -0.001
   clock_report: 6_final                   2.248    0.459  +0.000 +0.000
   clock_report: insertion_delay_ns 2.248 limit 2.7
   clock_report: skew_ns 0.459 limit 0.6
   clock_report: PASS

The repaired RTL gave a new netlist (37,391 cells from synthesis against
37,117), so placement and the clock tree differ from release 1.3: 1,524 clock
nets instead of 1,491, and 2.248 ns insertion and 0.459 ns skew instead of
2.138 and 0.397 ns. The latest sink (``u_fft.u_capture.frame_first_reg``) is
in the north band, whose spread grew from 0.229 to 0.307 ns; the tree's
structure and settings are unchanged, and the cause of the larger spread was
not traced. Both figures stay within their limits (2.7 and 0.6 ns).

Own checks
----------

All passed (``signoff: own checks: PASS``): the four-state reset check (9,438
cycles, 8 gain strobes, no unknown control output), the unit benches (58 s),
the scan shift through all eight chains (seven of 787 flops, one of 84), the
clock report, the freeze report (1,176 measurement registers, 2 frozen
directly and 1,174 behind 17 clock gates, none missing; enable worst setup
+1.12 ns, worst hold +0.09 ns), the SRAM read paths (512x32 +0.67 ns, 256x32
+1.98 ns at least), the clock wiring, the mutant proofs (0 of 12 runs wrong,
231 s), the open-net check of the final SPEF (0 of 45,084 nets open), the
floorplan check (starting utilization 53.87%) and the view check, then the
power table:

.. code-block:: text

   power_table: clock network total 7.739 mW over 1530 drivers
   power_table: PASS clock network 7.739 mW, limit 15.0 mW

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  bench        16 of 16 items passed, 13 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  crossings    8 of 8 items passed, 50 s
   PASS  parasitics   3 of 3 items passed, 59 s
   PASS  electrical   19 of 19 items passed, 60 s
   PASS  corners      12 of 12 items passed, 61 s
   PASS  slack        39 of 39 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  macros       11 of 11 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  constrained  19 of 19 items passed, 118 s
   PASS  clocks       16 of 16 items passed, 118 s
   PASS  exceptions   3 of 3 items passed, 119 s
   PASS  sdc          21 of 21 items passed, 119 s
   PASS  gatesim      24 of 24 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 227 s
   PASS  power        4 of 4 items passed, 233 s
   PASS  routing      6 of 6 items passed, 264 s
   PASS  ir           2 of 2 items passed, 311 s
   PASS  rtl          7 of 7 items passed, 402 s
   PASS  lvs          11 of 11 items passed, 436 s
   PASS  drc          3 of 3 items passed, 1346 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pointer_agc: 30 passed; not applicable: frozen, levels, faults, record

   slack setup/func/slow_1p08V_125C | 0.37412 ns (at least 0), rpt_ready to u_report.rpt_data[20]_reg/D
   ir drop/VDD | 0.063917 % (at most 3), 0.767 mV at u_histogram.sample_i[8]_reg (443.572, 378.491)
   ir drop/VSS | 0.062083 % (at most 3), 0.745 mV at u_histogram.sample_q[8]_reg (502.503, 373.917)
   goals power_mw | 44.438 (at most 54)
   size cells | 34315 cells (at most 99000), buffers and ties aside; 66000 planned
   mutants all | 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are 27, 32, 90 and 101, as in the mutant check on ``f3e16de``
(``runs/27_port_repair.rst``). The record renewed ``runs/signoff.csv``; the
excepted endpoints rose from 7,110 to 7,126 with the new readiness
synchronizer's crossing.

Release bars
------------

``signoff run signoff/pointer_agc.toml --release -j 14 --out
build/signoff/release`` in the same clone, on the same build and the renewed
``runs/signoff.csv``, took 469 s and returned 0:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 466 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pointer_agc: 31 passed; not applicable: frozen, levels, faults

Every other check passed as in the run of record. The release bars' DRC ran
without the kit's extra rules, as its note says; the run of record ran them
(1,346 s) and found no marker.

Release 1.4 against release 1.3
-------------------------------

==========================================  ============  ============  ==========
Figure                                      Release 1.3   Release 1.4   Limit
==========================================  ============  ============  ==========
setup slack, slow, worst mode               +0.394 ns     +0.374 ns     0
hold slack, every corner                    +0.064 ns     +0.071 ns     0
``clk_smp`` insertion (own report)          2.138 ns      2.248 ns      2.7 ns
``clk_smp`` skew (own report)               0.397 ns      0.459 ns      0.6 ns
mean arrival at the port registers, slow    1.896 ns      1.953 ns
clock-pin slew, typical                     78.0 ps       74.5 ps       150 ps
static IR drop, VDD and VSS                 0.072, 0.067  0.064, 0.062  3%
workload power, typical                     44.365 mW     44.438 mW     54.0 mW
clock network power (own)                   7.598 mW      7.739 mW      15.0 mW
logic cells                                 34,156        34,315        about 33,000
cell area                                   717,918 um2   720,945 um2
wire length                                 2,282,500 um  2,291,990 um
starting utilization                        53.80%        53.87%        54%
clock nets                                  1,491         1,524
timed endpoints                             30,643        30,682
==========================================  ============  ============  ==========
