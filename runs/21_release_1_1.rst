Release 1.1: one clean make signoff
===================================

Run ``release_1_1``: a fresh clone of commit ``eb7ef18`` with an empty ``build/``
(a link to an empty folder), ``make signoff THREADS=8 SIGNOFF_ARGS=--record``.
Every stage was built in this run. The RTL is release 1.0's (commit ``da41da8``),
with the flow, views and own checks added since release 1.0: the clock nets
held fixed from the detailed routing on (``runs/20_clock_routing.rst``), the
shift-mode timing models and the two-sided view check (``runs/18_shift_views.rst``),
freeze coverage to the registers behind the clock gates
(``runs/19_freeze_coverage.rst``) and the mutant proofs among the own checks.

=====================  ==========
Stage                  Seconds
=====================  ==========
synthesis              62
netlist to placement   327
scan stitching         31
clock tree             96
repair after the tree  100
global routing         458
detailed routing       2,895
routed repair          2,264
routed ECO             2,403
final stage            74
GDS                    about 80
views and their check  about 440
own checks             about 350
sign-off command       about 2,435 (DRC decks 2,428)
=====================  ==========

The whole ``make`` took 11,944 s and returned 0. The times without a stage line
of their own come from the dates of the files that each step wrote. The routed
repair and the ECO stage take longer than in release 1.0 (1,581 s and 463 s),
because each routing with the clock nets held runs the router's pin access
first and then up to 8 passes.

The databases after the clock tree's repair (``4_2_cts_repair.odb``) and after
global routing (``5_1_grt.odb``) are the same files byte for byte as those of
run ``release_1_0``, and the detailed routing and the routed repair
(``5_2_route.odb``, ``5_3_route_repair.odb``) the same as those of runs
``clock_diodes`` and ``clock_wiring_fixed``, which built the same flow in
another folder. The nine
committed views equal the rebuild (sign-off ``rebuilt``).

Flow
----

The detailed routing placed the clock's antenna diodes in three rounds and left
no router violation and no net over the antenna ratio. The routed repair
buffered 22 nets near their slew or capacitance limit (41 buffers), inserted
12 hold buffers and changed 92 nets, none of them a clock net. Its routing with
the clock nets held left only the 257 markers that lie between the shapes of
one held clock net. The ECO stage found no open net, neither in the SPEF nor
without a wire, buffered 4 nets (9 buffers) and routed 13 nets again:

.. code-block:: text

   route_eco: spef_opens: 0 of 45482 nets open
   route_eco: 0 nets of two pins or more without a wire:
   route_eco: 0 open nets:
   route_eco: 0 open clock nets
   route_eco: 9 buffers on 4 nets near their slew or capacitance limit
   route_eco: 13 nets to route again
   route_eco: 0 violations left by the router
   route_eco: 0 nets over the antenna ratio
   final: slow   setup     0.160      0.000         0
   final: slow   hold      0.130      0.000         0
   final: fast   setup     2.520      0.000         0
   final: fast   hold      0.050      0.000         0

Clock wiring and clock spread
-----------------------------

``make clock-wiring``, one of the own checks, compares every clock net's wire
(patches included), pins and rule in each stage after the detailed routing with
that stage, checks that each net's shapes join all its pins, and measures the
rule's widths and spacing in the final database:

.. code-block:: text

   clock_wiring: rule clock_double on Metal4: width 0.40 um, spacing 0.42 um
   clock_wiring: rule clock_double on Metal5: width 0.40 um, spacing 0.42 um
   clock_wiring: class          nets  on rule   length_um  longest_um  on_Metal4_5  cap_fF_each  coupling
   clock_wiring: trunk             8        8        2797         936          99%         39.5        1%
   clock_wiring: upper tree       18       15       14087        2286          98%         99.9        6%
   clock_wiring: gate output      60       60         789          73          45%          2.1       23%
   clock_wiring: subtree         375      375       65943         641          92%         22.3        4%
   clock_wiring: leaf           1349        0      133295         773          13%         16.2       35%
   clock_wiring:              stage       nets    rewired rebuffered       open       rule     narrow    spacing
   clock_wiring:          5_2_route       1810          -          -          0          -          0          -
   clock_wiring:   5_3_route_repair       1810          0          0          0          0          0          -
   clock_wiring:      5_4_route_eco       1810          0          0          0          0          0          -
   clock_wiring:            6_final       1810          0          0          0          0          0          0
   clock_wiring: PASS

No clock net was rewired, rebuffered, opened or taken off its rule after the
detailed routing, and every rule net keeps its 0.40 um width and 0.42 um
spacing on Metal4 and Metal5 in the final database. The own clock report's
per-stage table, from the same databases with extracted parasitics at the slow
corner:

.. code-block:: text

   clock_report: region        sinks  earliest    latest    spread
   clock_report: west band      1669     1.986     2.188     0.202
   clock_report: north band     2739     2.011     2.211     0.200
   clock_report: south band     1093     2.038     2.214     0.175
   clock_report: macro pins       12     1.772     1.922     0.149
   clock_report: stage               insertion_ns  skew_ns  change_ns
   clock_report: 5_2_route                 2.209    0.436
   clock_report: 5_3_route_repair          2.214    0.441  +0.005 +0.005
   clock_report: 6_final                   2.214    0.441  +0.000 +0.000
   clock_report: insertion_delay_ns 2.214 limit 2.7
   clock_report: skew_ns 0.441 limit 0.6
   clock_report: PASS

Insertion delay and skew moved by 5 ps from the detailed routing to the final
database, within 20 ps, all of it at the routed repair. The clock wires and the
cells on the clock nets did not change there, so the 5 ps come from the
parasitics around them: the routed repair changed and rerouted 92 signal nets.
Which of them lie beside the clock wires was not traced.

Own checks
----------

All passed (``signoff: own checks: PASS``): the four-state reset check, the scan
shift through all eight chains (5,582 scan flops, chains of 786 down to 81), the
clock report, the freeze report, the SRAM read paths, the clock wiring, the
mutant proofs, the open-net check of the final SPEF, the floorplan check and the
view check.

.. code-block:: text

   freeze_report: 1176 registers hold measurement state
   freeze_report: coverage unit            gates  direct   gated   state  missing
   freeze_report: coverage wideband            2       0      64      64        0
   freeze_report: coverage channel_0           9       1     796     797        0
   freeze_report: coverage histogram           2       0     188     188        0
   freeze_report: coverage fft_capture         3       1      39      40        0
   freeze_report: coverage dwell_counter       2       0      87      87        0
   freeze_report: PASS

   sram_path_report: instance                           size   slow_setup slow_hold fast_setup fast_hold
   sram_path_report: u_mem_bins.gen_512.u_sram          512x32     0.750     5.960     5.290     2.100
   sram_path_report: u_mem_frame0_even.gen_256.u_sram   256x32     2.140     4.650     5.800     1.610
   sram_path_report: u_mem_frame0_odd.gen_256.u_sram    256x32     2.100     4.720     5.770     1.660
   sram_path_report: u_mem_frame1_even.gen_256.u_sram   256x32     2.010     4.760     5.720     1.670
   sram_path_report: u_mem_frame1_odd.gen_256.u_sram    256x32     2.100     4.700     5.770     1.630
   sram_path_report: u_mem_hist.gen_256.u_sram          256x32     2.200     4.580     5.810     1.580
   sram_path_report: PASS

   XCHECK PASS
   scan_shift_sim: netlist chains hold 5582 of 5582 scan flops: [786, 786, 786, 786, 786, 786, 785, 81]
   scan_shift_sim: PASS
   clock_report: PASS
   mutant-proofs: 28   prove   PASS     expected PASS  ok       36.6 s
   mutant-proofs: 28   broken  FAIL     expected FAIL  ok       32.2 s
   mutant-proofs: 28   cover   PASS     expected PASS  ok        3.9 s
   mutant-proofs: 100  prove   PASS     expected PASS  ok        4.3 s
   mutant-proofs: 100  broken  FAIL     expected FAIL  ok        7.4 s
   mutant-proofs: 100  cover   PASS     expected PASS  ok        3.7 s
   mutant-proofs: 0 of 6 runs wrong, 89.5 s in all
   spef_opens: 0 of 45491 nets open
   spef_opens: PASS
   check_floorplan: PASS
   signoff: own checks: PASS

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  bench        16 of 16 items passed, 31 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  antenna      1 of 1 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  crossings    8 of 8 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  macros       11 of 11 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 161 s
   PASS  electrical   19 of 19 items passed, 161 s
   PASS  slack        39 of 39 items passed, 166 s
   PASS  corners      12 of 12 items passed, 166 s
   PASS  constrained  19 of 19 items passed, 288 s
   PASS  clocks       16 of 16 items passed, 289 s
   PASS  exceptions   3 of 3 items passed, 289 s
   PASS  sdc          21 of 21 items passed, 290 s
   PASS  gatesim      24 of 24 items passed, 382 s
   PASS  power        4 of 4 items passed, 473 s
   PASS  routing      6 of 6 items passed, 525 s
   PASS  ir           2 of 2 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 597 s
   PASS  rtl          7 of 7 items passed, 746 s
   PASS  lvs          11 of 11 items passed, 787 s
   PASS  drc          3 of 3 items passed, 2428 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pointer_agc: 30 passed; not applicable: frozen, levels, faults, record

Its figures: setup +0.298 ns (slow corner, ``rpt_ready`` to the report FIFO's offer
gate), hold +0.069 ns (fast corner, an FFT address register to a 256x32 macro's
address pin), ``clk_smp`` mean arrival 1.989 ns with 0.220 ns of skew over the
registers that it counts, port skew 0.074 ns, clock-pin slew 54.5 ps at typical,
IR drop 0.087% on ``VDD`` and 0.098% on ``VSS``, workload power 60.6 mW (clock
tree 22.5 mW, SRAMs 9.5 mW), 29 of 30 mutants and 19 of 20 control mutants caught,
99.4% of lines and 97.4% of branches covered, die area 2,432,864 um2 against the goal
of 2,440,000. ``runs/signoff.csv`` is its ``--record`` output.

The release bars on the same build, ``signoff run signoff/pointer_agc.toml --release
-j 14``, in the same checkout after the run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  crossings    8 of 8 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   19 of 19 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  corners      12 of 12 items passed, 118 s
   PASS  slack        39 of 39 items passed, 121 s
   PASS  macros       11 of 11 items passed, 137 s
   PASS  gatesim      24 of 24 items passed, 210 s
   PASS  constrained  19 of 19 items passed, 221 s
   PASS  clocks       16 of 16 items passed, 221 s
   PASS  exceptions   3 of 3 items passed, 222 s
   PASS  sdc          21 of 21 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 240 s
   PASS  power        4 of 4 items passed, 434 s
   PASS  routing      6 of 6 items passed, 480 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  rtl          7 of 7 items passed, 699 s
   PASS  lvs          11 of 11 items passed, 770 s
   PASS  drc          3 of 3 items passed, 838 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pointer_agc: 31 passed; not applicable: frozen, levels, faults

It ran every check, took 846 s at 14 threads, and its figures equal those of the
run of record, so the record check passed against ``runs/signoff.csv``. Nothing
stands in ``signoff/pending``.

Before and after
----------------

"Clock nets touched later" counts the stages after the detailed routing.

===========================  ==============================  ==============================
Figure                       Release 1.0 (``release_1_0``)   Release 1.1 (``release_1_1``)
===========================  ==============================  ==============================
Setup, worst                 +0.311 ns                       +0.298 ns
Hold, worst                  +0.061 ns                       +0.069 ns
Insertion (own report)       2.214 ns                        2.214 ns
Skew (own report)            0.448 ns                        0.441 ns
Mean arrival (sign-off)      1.981 ns                        1.989 ns
Clock-pin slew, typical      54.5 ps                         54.5 ps
Workload power               60.6 mW (60.566)                60.6 mW (60.584)
IR drop VDD / VSS            0.087% / 0.098%                 0.087% / 0.098%
DRC, LVS, router             0 markers, clean, 0             0 markers, clean, 0
Cell area                    772,385 um2                     772,506 um2
Wire length                  2,289,990 um                    2,290,877 um
Clock nets touched later     458 taken off the rule and      none (0 rewired, rebuffered,
                             rerouted, 2 opened and          opened or off the rule)
                             rerouted by the ECO stage
Rule spacing, final          not measured                    0 misses
Views equal to the rebuild   6 of 6                          9 of 9 (shift models added)
Freeze coverage              107 registers reached, gated    1,176 registers of the
                             registers not counted           specification's table, none
                                                             missing
===========================  ==============================  ==============================

Setup lost 13 ps and hold gained 8 ps. The detailed routing of this flow places
the clock's antenna diodes itself, and the routed repair no longer takes the rule
off the clock nets and reroutes them, so the signal routing around the clock and
the repair's buffers differ from release 1.0's. Every figure stays within its
limit.

CI (``.ci/run`` in a fresh clone of commit ``eb7ef18`` with an empty HOME) passed
in 517 s.
