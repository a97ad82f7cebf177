Release 1.2: one clean make signoff
===================================

Run ``release_1_2``: a fresh clone of commit ``065401c`` with an empty ``build/``
(a link to an empty folder), ``make signoff THREADS=14 SIGNOFF_ARGS=--record``.
Every stage was built in this run. Release 1.2 recovers clock and register power
at release 1.1's clock, outline, floorplan, macro and pin places and limits: the
tree below the taps and gates is built for power (``doc/floorplan.rst``, Clock
tree; ``runs/22_power.rst`` and ``runs/23_power_candidate.rst``), and the FFT
transform and the fast-attack window have clock gates (``doc/spec.rst``).

======================  =============================
Stage                   Seconds
======================  =============================
synthesis               43
netlist to placement    248
scan stitching          27
clock tree              68
repair after the tree   84
global routing          316
detailed routing        1,321
routed repair           1,029
routed ECO              1,036
final stage             61
GDS                     about 65
views and their check   about 610
own checks              about 500
sign-off command        about 2,870 (DRC decks 2,648)
power table             about 60
======================  =============================

The whole ``make`` took 8,319 s and returned 0. The times without a stage line of
their own come from the dates of the files and log lines that each step wrote.
The routed stages ran at the same flow and thread count as the third candidate
(run ``clock_power_candidate3b``, ``runs/23_power_candidate.rst``), whose views
commit ``065401c`` holds, and gave the same final slack and the same views: the
sign-off ``rebuilt`` check found all nine equal.

Flow
----

The detailed routing placed the clock's antenna diodes in three rounds and left
no router violation and no net over the antenna ratio. The routed repair
buffered 13 nets near their slew or capacitance limit (36 buffers), inserted 11
hold buffers, moved 3 newly placed cells off clock wiring on Metal2 and changed
79 nets, none of them a clock net. Its routing with the clock nets held left
only the 233 markers that lie between the shapes of one held clock net (see
below). The ECO stage found no open net, buffered 7 nets (22 buffers), moved one
cell off clock wiring and routed 29 nets again:

.. code-block:: text

   route_eco: spef_opens: 0 of 45021 nets open
   route_eco: 0 nets of two pins or more without a wire:
   route_eco: 0 open nets:
   route_eco: 0 open clock nets
   route_eco: 22 buffers on 7 nets near their slew or capacitance limit
   clock_hold: route_eco: 1 placed cells moved off clock wires on Metal2 in 1 rounds, 0 left near one
   route_eco: 29 nets to route again
   route_eco: 0 violations left by the router
   route_eco: 0 nets over the antenna ratio
   final: slow   setup     0.130      0.000         0
   final: slow   hold      0.180      0.000         0
   final: fast   setup     2.630      0.000         0
   final: fast   hold      0.050      0.000         0

Clock wiring and clock spread
-----------------------------

.. code-block:: text

   clock_wiring: rule clock_double on Metal4: width 0.40 um, spacing 0.42 um
   clock_wiring: rule clock_double on Metal5: width 0.40 um, spacing 0.42 um
   clock_wiring: 1491 clock nets at 5_2_route, 430 on a non-default rule
   clock_wiring: class          nets  on rule   length_um  longest_um  on_Metal4_5  cap_fF_each  coupling
   clock_wiring: trunk             8        8        2827         952          98%         39.4        1%
   clock_wiring: upper tree       18       18       13263        2421          98%         91.9        2%
   clock_wiring: gate output      64       64         653          18           0%          1.7       34%
   clock_wiring: subtree         289      289       84623        1398          97%         36.6        1%
   clock_wiring: leaf           1112       51      102896         647           8%         14.9       33%
   clock_wiring:              stage       nets    rewired rebuffered       open       rule     narrow    spacing
   clock_wiring:          5_2_route       1491          -          -          0          -          0          -
   clock_wiring:   5_3_route_repair       1491          0          0          0          0          0          -
   clock_wiring:      5_4_route_eco       1491          0          0          0          0          0          -
   clock_wiring:            6_final       1491          0          0          0          0          0          0
   clock_wiring: PASS

No clock net was rewired, rebuffered, opened or taken off its rule after the
detailed routing, and every rule net keeps its 0.40 um width and 0.42 um
spacing on Metal4 and Metal5 in the final database. All 18 upper-tree nets are
now on the rule, the three that also drive a clock gate among them (15 of 18 in
release 1.1).

.. code-block:: text

   clock_report: region        sinks  earliest    latest    spread
   clock_report: west band      1732     1.918     2.130     0.212
   clock_report: north band     2731     1.907     2.135     0.228
   clock_report: south band     1042     1.948     2.135     0.188
   clock_report: macro pins       12     1.741     1.899     0.158
   clock_report: stage               insertion_ns  skew_ns  change_ns
   clock_report: 5_2_route                 2.147    0.406
   clock_report: 5_3_route_repair          2.135    0.395  -0.012 -0.011
   clock_report: 6_final                   2.135    0.395  +0.000 +0.000
   clock_report: insertion_delay_ns 2.135 limit 2.7
   clock_report: skew_ns 0.395 limit 0.6
   clock_report: PASS

Insertion delay and skew moved by 12 and 11 ps from the detailed routing to the
final database, within 20 ps, all of it at the routed repair, whose clock wires
and clock cells are unchanged; the signal nets that it rerouted beside the clock
wires were not traced.

Own checks
----------

All passed (``signoff: own checks: PASS``): the four-state reset check, the scan
shift through all eight chains (5,586 scan flops, chains of 787 down to 81), the
clock report, the freeze report, the SRAM read paths, the clock wiring, the
mutant proofs (0 of 12 runs wrong, 485 s), the open-net check of the final SPEF
(0 of 45,043 nets open), the floorplan check (starting utilization 53.80%) and
the view check, then the power table after the sign-off command.

.. code-block:: text

   freeze_report: 1176 registers hold measurement state
   freeze_report: coverage unit            gates  direct   gated   state  missing
   freeze_report: coverage wideband            3       0      64      64        0
   freeze_report: coverage channel_0           9       1     796     797        0
   freeze_report: coverage histogram           2       0     188     188        0
   freeze_report: coverage fft_capture         1       1      39      40        0
   freeze_report: coverage dwell_counter       2       0      87      87        0
   freeze_report: PASS

   sram_path_report: instance                           size   slow_setup slow_hold fast_setup fast_hold
   sram_path_report: u_mem_bins.gen_512.u_sram          512x32     0.730     6.000     5.260     2.150
   sram_path_report: u_mem_frame0_even.gen_256.u_sram   256x32     2.100     4.660     5.770     1.650
   sram_path_report: u_mem_frame0_odd.gen_256.u_sram    256x32     2.100     4.700     5.750     1.680
   sram_path_report: u_mem_frame1_even.gen_256.u_sram   256x32     1.990     4.780     5.720     1.700
   sram_path_report: u_mem_frame1_odd.gen_256.u_sram    256x32     2.030     4.780     5.720     1.710
   sram_path_report: u_mem_hist.gen_256.u_sram          256x32     2.040     4.740     5.750     1.680
   sram_path_report: PASS

   power_table: clock network total 7.597 mW over 1497 drivers
   power_table: PASS clock network 7.597 mW, limit 15.0 mW

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  antenna      1 of 1 items passed, 94 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  crossings    8 of 8 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   19 of 19 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  slack        39 of 39 items passed, 153 s
   PASS  corners      12 of 12 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  macros       11 of 11 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 284 s
   PASS  exceptions   3 of 3 items passed, 284 s
   PASS  constrained  19 of 19 items passed, 284 s
   PASS  sdc          21 of 21 items passed, 286 s
   PASS  gatesim      24 of 24 items passed, 321 s
   PASS  mutants      2 of 2 items passed, 321 s
   PASS  power        4 of 4 items passed, 567 s
   PASS  routing      6 of 6 items passed, 621 s
   PASS  ir           2 of 2 items passed, 722 s
   PASS  rtl          7 of 7 items passed, 899 s
   PASS  lvs          11 of 11 items passed, 978 s
   PASS  drc          3 of 3 items passed, 2648 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pointer_agc: 30 passed; not applicable: frozen, levels, faults, record

Its figures: setup +0.394 ns (slow corner,
``u_decision.u_schedule.frame_start[3]`` to ``last_sample[23]``), hold +0.067 ns
(fast corner, an FFT capture address register to a 256x32 macro's address pin),
``clk_smp`` mean arrival at the port registers 1.896 ns with 0.062 ns of port
skew, clock-pin slew 78.1 ps at typical (0 of 5,586 pins over 150 ps), IR drop
0.072% on ``VDD`` and 0.067% on ``VSS``, workload power 44.365 mW (clock network
7.597 mW, registers 18.573 mW, macros 9.480 mW, combinational 8.715 mW) against
the goal of 54.0 mW, 28 of 30 mutants and 18 of 20 control mutants caught, 99.4%
of lines and 97.5% of branches covered, die area 2,432,864 um2 against the goal
of 2,440,000. ``runs/signoff.csv`` is its ``--record`` output.

The release bars on the same build, ``signoff run signoff/pointer_agc.toml
--release -j 14``, in the same checkout after the run, ran every check and
took 799 s; ``record`` passed against the ``runs/signoff.csv`` that the run of
record had just written:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 64 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  crossings    8 of 8 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 101 s
   PASS  electrical   19 of 19 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  corners      12 of 12 items passed, 106 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  macros       11 of 11 items passed, 115 s
   PASS  clocks       16 of 16 items passed, 204 s
   PASS  constrained  19 of 19 items passed, 204 s
   PASS  exceptions   3 of 3 items passed, 205 s
   PASS  sdc          21 of 21 items passed, 207 s
   PASS  gatesim      24 of 24 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 275 s
   PASS  power        4 of 4 items passed, 412 s
   PASS  routing      6 of 6 items passed, 447 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  rtl          7 of 7 items passed, 663 s
   PASS  lvs          11 of 11 items passed, 786 s
   PASS  drc          3 of 3 items passed, 789 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pointer_agc: 31 passed; not applicable: frozen, levels, faults

The release run emptied the sign-off folder of the run of record, as every
sign-off run does, and its figures equal those above. Nothing stands in ``signoff/pending``.

Before and after
----------------

Release 1.1's figures are from run ``release_1_1`` (``runs/21_release_1_1.rst``)
and its power table (``runs/22_power.rst``); release 1.2's from this run and
``make power-table`` on its sign-off folder (``build/flow/reports/power_table.txt``).
Power is at the typical corner on the workload, in mW.

=================================  ================================  ================================
Figure                             Release 1.1 (``release_1_1``)     Release 1.2 (``release_1_2``)
=================================  ================================  ================================
Workload power (sign-off)          60.584                            44.365 (goal 54.0)
Clock network (own table)          22.484                            7.597 (limit 15.0)
Registers                          19.951                            18.528
Macros                             9.469                             9.469
Other logic                        8.623                             8.715
Trunk                              0.157 (5 buf_16)                  0.156 (5 buf_16)
Upper tree                         0.716 (18 buf_16)                 0.680 (18 buf_16)
Taps and macro taps                0.461 (16 buf_16, 6 buf_8)        0.394 (10 buf_16, 6 buf_8)
Balancing pads                     0.832 (145 buf_4)                 0.445 (127 buf_2)
Gates and gate drivers             0.231 (58 gates, 10 buf_16)       0.426 (62 gates, 61 buf_8)
Subtree                            4.658 (248 buf_16, buf_8)         1.159 (131 buf_8)
Leaves                             15.198 (1,270 buf_16)             4.248 (1,037 buf_4)
Dummy loads                        0.139 (483 inv_1)                 0.000 (8 inv_1)
``clk_cfg`` tree                   0.088                             0.088
Setup, worst                       +0.298 ns                         +0.394 ns
Hold, worst                        +0.069 ns                         +0.067 ns
Insertion (own report)             2.214 ns                          2.135 ns
Skew (own report)                  0.441 ns                          0.395 ns
Mean arrival, port registers       1.989 ns                          1.896 ns
Clock-pin slew, typical            54.5 ps                           78.1 ps
IR drop VDD / VSS                  0.087% / 0.098%                   0.072% / 0.067%
DRC, LVS, router, antenna          0, clean, 0, 0                    0, clean, 0, 0
Cell area                          772,506 um2                       718,259 um2
Wire length                        2,290,877 um                      2,282,484 um
Clock nets                         1,810                             1,491
Clock buffers                      1,748 and 483 dummy loads         1,425 and 8 dummy loads
Leaf sinks per driver              4.3                               5.3
Clock nets touched later           none                              none
Views equal to the rebuild         9 of 9                            9 of 9
=================================  ================================  ================================

Each class's power is the sum of its drivers' internal and switching power, as
the power table gives it. The leaves' ``sg13g2_buf_4`` and the subtree's
``sg13g2_buf_8`` took the clock network from 22.5 to 7.6 mW; the clock gates of
the FFT transform and the fast-attack window and the smaller clock pins' load
took the registers from 19.95 to 18.53 mW. Setup gained 96 ps and hold lost
2 ps; the clock-pin slew rose to 78.1 ps, 72 ps under sign-off's 150 ps, as the
tree was designed for (``doc/floorplan.rst``, Subtrees and leaves). Every figure
stays within its limit, and the die, outline, macro places and pins are release
1.1's.

Markers inside held clock nets
------------------------------

Each routing of the routed repair and the ECO stage with the clock nets held left
233 markers in this run (257 in ``release_1_1``), each a Metal Spacing marker
whose only source is one held clock net, across the gap between two parallel
segments of that net a track apart, joined by a jog. The cause is in how the
router's design is built in a session where a router command has already run.
The log of the routed repair shows it: pin access reads the design with the
clock nets regular, and the routing after the clock nets are held does not read
it again.

.. code-block:: text

   [INFO DRT-0150] Reading design.            (pin access, clock nets regular)
   Number of snets:          2
   clock_hold: 1491 clock nets held as special stripes, 430 of them framed by 37636 obstructions at their rule's spacing
   [INFO DRT-0157] Number of guides:     345553   (detailed_route: no DRT-0150, no net count)
   [INFO DRT-0199]   Number of violations = 233.   (iterations 2 to 7)
   clock_hold: the router wrote wires on 1491 held clock nets, dropped: clk_cfg_root20281 clk_smp ...
   clock_hold: 233 markers, 233 of them between the shapes of one held clock net alone

OpenROAD's detailed router source (repository The-OpenROAD-Project/OpenROAD,
``src/drt``, as stored in a public source index; the installed OpenROAD 26Q2
build itself was not read) gives the path. ``TritonRoute::initDesign`` only
updates an existing design:

.. code-block:: text

   const bool design_exists = getDesign()->getTopBlock() != nullptr;
   if (design_exists) { parser.updateDesign(); } else { ... parser.readDesign(db_); }

``io::Parser::updateDesign`` adds only nets that it does not know, and
``addNet`` is the only place read that makes a net special or sets its rule, so
a clock net read as regular stays regular with its former rule, while
``updateNetRouting`` turns the net's new special boxes into route shapes of it:

.. code-block:: text

   for (auto db_net : block->getNets()) {
     auto netIn = getBlock()->findNet(db_net->getName());
     if (netIn == nullptr) { netIn = addNet(db_net); }
     netIn->clearConns(); netIn->clearRPins(); netIn->clearGuides(); netIn->clearOrigGuides();
     updateNetRouting(netIn, db_net);
   }

The spacing check (``FlexGC_main.cpp``, ``checkMetalSpacing_prl``) skips a pair
of shapes only when both are fixed, which the special boxes of a special net
read afresh are, and adds a rule net's extra spacing without regard to the net:

.. code-block:: text

   // no violation if fixed shapes
   if (rect1->isFixed() && rect2->isFixed()) { return; }
   ...
   if (!rect1->isFixed() && net1->isNondefault() && !rect1->isTapered()) { ndrSpc1 = ...

So the held boxes were route shapes of a regular rule net, the gap between two
runs of one net a track apart (0.02 um on Metal5, 0.08 um on Metal4) was held to
the rule's 0.42 um, and the router wrote a wire on every held net, which the flow
dropped. The frames and the overlapping jog segments did not change which
shapes the router took as fixed, which is why neither removed a marker
(``runs/23_power_candidate.rst``).

Two trials on this run's detailed routing (``5_2_route.odb``) show it, each in
sessions of their own and judged by the router's own report:

==========================================  =========  ==================  ==========
Trial (pin access in one session, then a    Snets      Markers inside a    Other
new session holds the clocks and routes)    read       held net            markers
==========================================  =========  ==================  ==========
``held_fresh_trial``, 3 router passes       1,493      0                   20, iterations 0 to 2
``held_fresh_trial8``, up to 8 passes       1,493      0                   0 at iteration 3
==========================================  =========  ==================  ==========

In a session of its own the router read the 1,491 held nets as special nets,
left no marker inside them, wrote no wire on them and ended at zero after its
fourth pass. The 20 other markers lay between two signal nets and the frames
of rule nets (near (397, 916) um on Metal4 and (1,700, 795) um on Metal5), and
its fourth pass cleared them. Release 1.2 keeps the flow of commit
``065401c``, so its count stays 233 and the router's passes stay capped at 8 in
the held sessions; the flow that routes in sessions of their own follows the
release (``runs/25_held_sessions.rst``).
