Release 1.5: one clean make signoff
===================================

Run ``release_1_5``: a fresh clone of commit ``215bd50`` with an empty
``build/`` (a link to an empty folder), ``make signoff THREADS=14
SIGNOFF_ARGS=--record``. Every stage was built in this run. Release 1.5 is
release 1.4 with an antenna diode beside every macro input pin and every
read-data flop (``runs/29_antenna_diodes.rst``), the strict antenna deck and
the fault tests among the own checks, and two sign-off faults. Its RTL,
constraints and limits are those of release 1.4.

=======================  =============================
Stage                    Seconds
=======================  =============================
synthesis                28
netlist to placement     144
scan stitching           13
clock tree               39
repair after the tree    60
global routing           186
detailed routing         664
routed repair            361
routed ECO               299
final stage              32
GDS and views            about 250
own checks               about 540 (strict antenna deck 549, beside the others)
sign-off                 about 1,640 (DRC decks 1,621)
=======================  =============================

The whole ``make`` took 4,288 s and returned 0 (4,010 s in run
``release_1_4``). Beside it ran ``.ci/run`` on the same commit in another
clone (8 threads, 330 s, during synthesis and placement) and reads of its
finished files. The stage times come from the flow's own lines and the dates of
the files that each step wrote. The nine committed views, from run
``antenna_diodes``, equal the rebuild (sign-off ``rebuilt``).

Routed stages
-------------

.. code-block:: text

   global_route: slow   setup    -1.020    -25.400        69
   global_route: slow   hold      0.240      0.000         0
   detail_route: 0 violations left by the router
   detail_route: 0 nets over the antenna ratio after 2 rounds of diodes
   route_repair: u_decision.u_schedule.u_dwell_gate.enable buffered in 2 groups
   clock_hold: 1489 clock nets held as special stripes, 433 of them framed by 38228 obstructions at their rule's spacing
   clock_hold: route_repair: 0 router violations, 0 markers inside held clock nets, 0 nets over the antenna ratio after 1 rounds of diodes
   route_eco: 21 buffers on 10 nets near their slew or capacitance limit
   route_eco: 31 nets to route again
   clock_hold: route_eco: 0 router violations, 0 markers inside held clock nets, 0 nets over the antenna ratio after 1 rounds of diodes
   final: slow   setup     0.040      0.000         0
   final: slow   hold      0.250      0.000         0
   final: fast   setup     2.640      0.000         0
   final: fast   hold      0.050      0.000         0

These equal the figures of run ``antenna_diodes`` on the same flow and thread
count.

Clock wiring and clock spread
-----------------------------

.. code-block:: text

   clock_wiring: class          nets  on rule   length_um  longest_um  on_Metal4_5  cap_fF_each  coupling
   clock_wiring: trunk             8        8        2732         905          99%         36.5        0%
   clock_wiring: upper tree       18       18       13960        2445          98%         94.6        1%
   clock_wiring: gate output      66       66         735          27          13%          1.9       32%
   clock_wiring: subtree         291      291       83825        1129          97%         36.4        2%
   clock_wiring: leaf           1106       50      103831         701           9%         15.2       33%
   clock_wiring:            6_final       1489          0          0          0          0          0          0
   clock_wiring: PASS

   clock_report: region        sinks  earliest    latest    spread
   clock_report: west band      1616     1.908     2.070     0.162
   clock_report: north band     2742     1.897     2.156     0.259
   clock_report: south band     1151     1.923     2.121     0.199
   clock_report: macro pins       12     1.746     1.856     0.110
   clock_report: 5_2_route                 2.167    0.409
   clock_report: 5_3_route_repair          2.156    0.410  -0.011 +0.001
   clock_report: 6_final                   2.156    0.410  +0.000 +0.000
   clock_report: PASS

The diodes moved the placement, so the tree differs from release 1.4: 1,489
clock nets instead of 1,524, 2.156 ns insertion and 0.410 ns skew instead of
2.248 and 0.459 ns. The clock nets counted 0 rewired, rebuffered, opened or
off their rule at each stage after detailed routing.

Own checks
----------

All passed (``signoff: own checks: PASS``): the four-state reset check (9,438
cycles, 8 gain strobes, no unknown control output), the unit benches (46 s),
the fault tests (64 s, each faulty copy failing its own tests), the scan shift
through all eight chains (seven of 787 flops, one of 84), the clock report,
the freeze report (1,176 measurement registers, 2 frozen directly and 1,174
behind 19 clock gates, none missing; enable worst setup +0.80 ns, worst hold
+0.11 ns), the SRAM read paths (512x32 +0.73 ns, 256x32 +1.95 ns at least),
the clock wiring, the mutant proofs (0 of 15 runs wrong, 266 s, survivor 32's
proof among them), the open-net check of the final SPEF (0 of 45,092 nets
open), the floorplan check (starting utilization 54.34%), the view check and
the strict antenna deck, then the power table:

.. code-block:: text

   antenna-strict: deck took 549 s
   antenna_markers: 0 markers over the limit, 16 standing up to 10% over the rule
   antenna_markers: pass
   power_table: clock network total 7.570 mW over 1495 drivers
   power_table: PASS clock network 7.570 mW, limit 15.0 mW

The 16 standing markers are the four gates of one standard-cell net at 1,648,
318 um, at a ratio of 200.1 on Metal4 and above, as in run ``antenna_diodes``.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 18 s
   PASS  antenna      1 of 1 items passed, 41 s
   PASS  slack        39 of 39 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 336 s
   PASS  lvs          11 of 11 items passed, 577 s
   PASS  drc          3 of 3 items passed, 1621 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 14 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pointer_agc: 31 passed; not applicable: frozen, levels, record

   slack setup/func/slow_1p08V_125C | 0.34411 ns (at least 0), u_decision.u_schedule.frame_start[4]_reg/Q to u_decision.u_schedule.last_sample[21]_reg/D
   slack hold/func/fast_1p32V_m40C | 0.068943 ns (at least 0), u_fft.u_address.odd_pipe[1][2]_reg/Q to u_mem_frame0_odd.gen_256.u_sram/B_ADDR[2]
   ir drop/VDD | 0.075 % (at most 3), 0.9 mV at clk_smp_tap_west_1 (429.36, 227.307)
   ir drop/VSS | 0.074917 % (at most 3), 0.899 mV at clk_sub_gen_channel_0__u_channel_u_cic_low_clk_0_20 (433.804, 570.403)
   goals power_mw | 44.291 (at most 54)
   size cells | 34315 cells (at most 99000), buffers and ties aside; 66000 planned
   mutants all | 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The other 21 checks passed as in run ``release_1_4``. The DRC's notes say that
the insides of the SRAM macros and the density rules were not checked. The ``faults`` check
planted each patch of ``tests/faults`` in a copy and found it caught by its own
bench run. The survivors are 27, 32, 90 and 101, as in release 1.4. The record
renewed ``runs/signoff.csv``.

Release bars
------------

``signoff run signoff/pointer_agc.toml --release -j 14 --out
build/signoff/release`` in the same clone, on the same build and the renewed
``runs/signoff.csv``, took 531 s and returned 0:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 508 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  faults       2 of 2 items passed, 19 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pointer_agc: 32 passed; not applicable: frozen, levels

Every other check passed as in the run of record. The release bars' DRC ran
without the kit's extra rules, as its note says; the run of record ran them
(1,621 s) and found no marker. Both DRC runs left the insides of the SRAM
macros and the density rules unchecked, as their notes say.

Release 1.5 against release 1.4
-------------------------------

==========================================  ============  ============
Figure                                      Release 1.5   Release 1.4
==========================================  ============  ============
Setup, worst of modes and corners           +0.344 ns     +0.374 ns
Hold, worst (fast corner)                   +0.069 ns     +0.071 ns
Insertion delay, own report                 2.156 ns      2.248 ns
Skew, own report                            0.410 ns      0.459 ns
Mean arrival at port registers, slow        1.889 ns      1.953 ns
Clock-pin slew, typical                     76.2 ps       74.5 ps
Static IR drop, VDD and VSS                 0.075%        0.064%, 0.062%
Workload power, typical                     44.291 mW     44.438 mW
Clock network power                         7.570 mW      7.739 mW
Clock nets                                  1,489         1,524
Starting utilization                        54.34%        53.87%
Antenna diodes at the macros                2,044         0
Strict antenna deck, gates over 220         0             16 (8-thread rebuild)
Wire length (sign-off)                      2,381,970 um  2,291,990 um
==========================================  ============  ============

Not checked
-----------

The release 1.4 column's strict deck figure comes from the 8-thread rebuild of
its commit (run ``antenna_1_4_rebuild``), not from its release build, which
no longer exists. No trial showed which of the diodes the strict deck needs.
