Release 1.3: one clean make signoff
===================================

Run ``release_1_3``: a fresh clone of commit ``ebaf056`` with an empty ``build/``
(a link to an empty folder), ``make signoff THREADS=14 SIGNOFF_ARGS=--record``.
Every stage was built in this run. Release 1.3 is release 1.2 (RTL, floorplan,
clock tree, constraints and limits unchanged) with the routed repair and the
ECO stage routing around the held clock nets in sessions of their own, so that
the router reads them as special nets, leaves no marker inside them and needs
no cap on its passes (``runs/25_held_sessions.rst``; ``runs/24_release_1_2.rst``,
Markers inside held clock nets, for the cause).

=======================  =============================
Stage                    Seconds
=======================  =============================
synthesis                66
netlist to placement     323
scan stitching           25
clock tree               67
repair after the tree    78
global routing           312
detailed routing         1,512
routed repair            654
routed ECO               273
final stage              57
GDS                      about 60
views and their check    about 520
own checks and sign-off  about 2,860 (DRC decks 2,352)
power table              about 60
=======================  =============================

The whole ``make`` took 6,867 s and returned 0, 1,452 s less than run
``release_1_2``: the routed repair and the ECO stage took 927 s instead of
2,065 s. The times without a stage line of their own come from the dates of the
files and log lines that each step wrote. The nine committed views, from run
``held_sessions_candidate``, equal the rebuild (sign-off ``rebuilt``).

Routed stages
-------------

Every held routing read the held nets as special nets (1,493 special nets: the
1,491 clock nets and the two supplies), wrote no wire on them, left no marker
inside them and stopped on its own after its fourth pass:

.. code-block:: text

   Number of snets:          2            (pin access)
   Number of snets:          1493         (routing session)
   [INFO DRT-0199]   Number of violations = 778.
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 0.
   clock_hold: the router wrote wires on 0 held clock nets, dropped:
   ...                                    (one round of antenna diodes, then)
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   clock_hold: route_repair: 0 router violations, 0 markers inside held clock nets, 0 nets over the antenna ratio after 1 rounds of diodes
   route_eco: 8 buffers on 3 nets near their slew or capacitance limit
   route_eco: 11 nets to route again
   [INFO DRT-0199]   Number of violations = 97.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   clock_hold: route_eco: 0 router violations, 0 markers inside held clock nets, 0 nets over the antenna ratio after 0 rounds of diodes
   final: slow   setup     0.130      0.000         0
   final: slow   hold      0.180      0.000         0
   final: fast   setup     2.630      0.000         0
   final: fast   hold      0.050      0.000         0

The routed repair buffered the same 13 nets (36 buffers), inserted the same 11
hold buffers and moved the same 3 cells off clock wiring on Metal2 as in run
``release_1_2``, since everything up to its routing is unchanged.

Clock wiring and clock spread
-----------------------------

.. code-block:: text

   clock_wiring: class          nets  on rule   length_um  longest_um  on_Metal4_5  cap_fF_each  coupling
   clock_wiring: trunk             8        8        2827         952          98%         39.4        2%
   clock_wiring: upper tree       18       18       13263        2421          98%         91.9        2%
   clock_wiring: gate output      64       64         653          18           0%          1.7       33%
   clock_wiring: subtree         289      289       84623        1398          97%         36.6        1%
   clock_wiring: leaf           1112       51      102896         647           8%         14.9       33%
   clock_wiring:              stage       nets    rewired rebuffered       open       rule     narrow    spacing
   clock_wiring:          5_2_route       1491          -          -          0          -          0          -
   clock_wiring:   5_3_route_repair       1491          0          0          0          0          0          -
   clock_wiring:      5_4_route_eco       1491          0          0          0          0          0          -
   clock_wiring:            6_final       1491          0          0          0          0          0          0
   clock_wiring: PASS

   clock_report: region        sinks  earliest    latest    spread
   clock_report: west band      1732     1.918     2.133     0.215
   clock_report: north band     2731     1.908     2.137     0.229
   clock_report: south band     1042     1.948     2.138     0.190
   clock_report: macro pins       12     1.741     1.899     0.159
   clock_report: stage               insertion_ns  skew_ns  change_ns
   clock_report: 5_2_route                 2.147    0.406
   clock_report: 5_3_route_repair          2.138    0.397  -0.009 -0.009
   clock_report: 6_final                   2.138    0.397  +0.000 +0.000
   clock_report: insertion_delay_ns 2.138 limit 2.7
   clock_report: skew_ns 0.397 limit 0.6
   clock_report: PASS

The clock wiring is that of the detailed routing, as in release 1.2. Insertion
and skew moved by 9 ps at the routed repair, whose clock wires and cells are
unchanged; the signal nets that it rerouted were not traced.

Own checks
----------

All passed (``signoff: own checks: PASS``): the four-state reset check, the scan
shift through all eight chains (5,586 scan flops, chains of 787 down to 81), the
clock report, the freeze report (the same coverage as release 1.2, none
missing; enable worst setup +0.84 ns, worst hold +0.17 ns), the SRAM read paths
(512x32 +0.73 ns, 256x32 +1.99 ns at least, as in release 1.2), the clock
wiring, the mutant proofs (0 of 12 runs wrong, 340 s), the open-net check of
the final SPEF (0 of 45,029 nets open), the floorplan check (starting
utilization 53.80%) and the view check, then the power table:

.. code-block:: text

   power_table: clock network total 7.598 mW over 1497 drivers
   power_table: PASS clock network 7.598 mW, limit 15.0 mW

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 72 s
   PASS  crossings    8 of 8 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  corners      12 of 12 items passed, 108 s
   PASS  slack        39 of 39 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  macros       11 of 11 items passed, 116 s
   PASS  constrained  19 of 19 items passed, 208 s
   PASS  clocks       16 of 16 items passed, 208 s
   PASS  exceptions   3 of 3 items passed, 208 s
   PASS  sdc          21 of 21 items passed, 209 s
   PASS  gatesim      24 of 24 items passed, 233 s
   PASS  mutants      2 of 2 items passed, 234 s
   PASS  power        4 of 4 items passed, 405 s
   PASS  routing      6 of 6 items passed, 445 s
   PASS  ir           2 of 2 items passed, 525 s
   PASS  rtl          7 of 7 items passed, 650 s
   PASS  lvs          11 of 11 items passed, 755 s
   PASS  drc          3 of 3 items passed, 2352 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pointer_agc: 30 passed; not applicable: frozen, levels, faults, record

Its figures: setup +0.394 ns (slow corner, the same path as release 1.2), hold
+0.064 ns (fast corner, the same FFT capture address to a 256x32 macro's address
pin), ``clk_smp`` mean arrival at the port registers 1.896 ns with 0.062 ns of
port skew, clock-pin slew 78.0 ps at typical, IR drop 0.072% on ``VDD`` and
0.067% on ``VSS``, workload power 44.365 mW (clock network 7.598 mW) against the
goal of 54.0 mW, 28 of 30 mutants and 18 of 20 control mutants caught, 99.4% of
lines and 97.5% of branches covered, die area 2,432,864 um2. ``runs/signoff.csv``
is its ``--record`` output.

The release bars on the same build, ``signoff run signoff/pointer_agc.toml
--release -j 14``, in the same checkout after the run, ran every check and
took 811 s; ``record`` passed against the ``runs/signoff.csv`` that the run of
record had just written:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 127 s
   PASS  crossings    8 of 8 items passed, 133 s
   PASS  slack        39 of 39 items passed, 133 s
   PASS  corners      12 of 12 items passed, 136 s
   PASS  macros       11 of 11 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 239 s
   PASS  constrained  19 of 19 items passed, 239 s
   PASS  exceptions   3 of 3 items passed, 239 s
   PASS  sdc          21 of 21 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 265 s
   PASS  power        4 of 4 items passed, 448 s
   PASS  routing      6 of 6 items passed, 495 s
   PASS  ir           2 of 2 items passed, 577 s
   PASS  rtl          7 of 7 items passed, 683 s
   PASS  lvs          11 of 11 items passed, 774 s
   PASS  drc          3 of 3 items passed, 799 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pointer_agc: 31 passed; not applicable: frozen, levels, faults

The release run emptied the sign-off folder of the run of record, as every
sign-off run does; a copy of that folder was taken before it, and the figures
above come from the copy. Nothing stands in ``signoff/pending``.

Against release 1.2
-------------------

==============================  =============================  =============================
Figure                          Release 1.2 (``release_1_2``)  Release 1.3 (``release_1_3``)
==============================  =============================  =============================
Workload power (sign-off)       44.365 mW                      44.365 mW
Clock network (own table)       7.597 mW                       7.598 mW
Setup, worst                    +0.394 ns                      +0.394 ns
Hold, worst                     +0.067 ns                      +0.064 ns
Insertion (own report)          2.135 ns                       2.138 ns
Skew (own report)               0.395 ns                       0.397 ns
Clock-pin slew, typical         78.1 ps                        78.0 ps
IR drop VDD / VSS               0.072% / 0.067%                0.072% / 0.067%
Cell area                       718,259 um2                    717,918 um2
Wire length                     2,282,484 um                   2,282,496 um
Markers inside held clock nets  233 in each held routing       0
Router passes in held routings  capped at 8                    4, no cap
Routed repair and ECO           2,065 s                        927 s
==============================  =============================  =============================

The ECO stage buffered 3 nets with 8 buffers instead of 7 with 22, because the
routed repair's signal routing came out otherwise once the held shapes were
fixed to the router; hold lost 3 ps and every figure stays within its limit.
