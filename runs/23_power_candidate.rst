Power tree and gates, release 1.2 candidate
===========================================

Release 1.2 recovers clock and register power at the same clock, outline and
limits. ``runs/22_power.rst`` gives release 1.1's power by group and class,
which led to three changes:

* Own subtrees below the taps and gates of ``clk_smp`` (``flow/cts.tcl``,
  ``doc/floorplan.rst``, Clock tree): leaves of at most 8 sinks within one band
  and 160 um of half-perimeter on ``sg13g2_buf_4``, levels and gate drivers on
  ``sg13g2_buf_8``, and ``sg13g2_buf_2`` delay buffers. Release 1.1 had the
  tree builder's 1,270 ``sg13g2_buf_16`` leaves of 4.3 sinks and 483 dummy
  loads.
* Every clock net between drivers, clock gates included, on the double rule.
* Clock gates on the FFT transform (747 registers, idle in 33% of the workload)
  and the fast-attack window (71 registers, empty in over 99%), behind
  ``agc_clock_gate`` (``doc/spec.rst``).

Trials
------

Each tree was judged with the own power table at the tree stage and with the
slack at global route before any detailed routing (``runs/runs.csv``).

=======================  ============  ==========  ===========  ==================================
Run                      Clock net     Setup, GR   Hold, GR     Result
=======================  ============  ==========  ===========  ==================================
release 1.1's tree       23.2 mW       -0.670 ns   +0.050 ns    reference
``clock_power_c``        11.3 mW       -0.770 ns   +0.030 ns    tree builder, buf_4: 211 pads
``clock_power_e``        8.6 mW        -0.760 ns   +0.030 ns    own subtrees
``clock_power_dev12``                  -1.030 ns   +0.010 ns    stopped on the review (DR20 to 22)
``clock_power_f``        8.9 mW        -0.960 ns   -0.020 ns    bands, 160 um span, clk_cfg as 1.1
=======================  ============  ==========  ===========  ==================================

The clock figures are estimates at the tree stage, with release 1.1's
activity and the new gates at the full clock rate. ``clock_power_dev12`` and
``clock_power_f`` carry the new RTL, whose placement put the mixer's
``cos_q`` path 0.27 ns short at the tree stage (``+0.02`` in release 1.1), with
over 5 ns after its registers.

Review
------

The new tree was reviewed on the databases of ``clock_power_dev12``
(``doc/design_review.rst``, DR20 to DR28). Its two high findings, leaves of up
to 139 fF and 0.155 ns of typical clock-pin slew, and a gate leaf across the
middle macro row at 0.323 ns, are fixed by the bands and the span limit. On
``clock_power_f`` the worst register clock-pin slew is 0.124 ns at the slow
corner after the tree's repair, and the clock spread at global route is 1.768
to 2.139 ns, against 1.754 to 2.265 ns.

Markers inside held clock nets
------------------------------

Every marker that the router leaves while the clock nets are held is a Metal
Spacing marker across the gap between two parallel segments of one rule net a
track apart, joined by a jog: 0.40 x 0.22 um on Metal5 (a 0.02 um gap) and
0.28 x 0.40 um on Metal4 (a 0.08 um gap), with the jog's own box over the gap.

==========================================================  =======
Held shapes (routed repair of release 1.1's routing)        Markers
==========================================================  =======
Release 1.1: boxes as routed, frame around each box         257
``hold_frames``: frames cut back from the net's own boxes   257
``hold_frames_joined``: also jog segments overlapping       257
==========================================================  =======

Neither the frames nor the gaps between the boxes are the cause, and it was
not found. The candidate keeps the overlapping segments, its routed repair
left 238 such markers and no other, and the router's passes stay capped at 8
in the held sessions.

First candidate
---------------

Run ``clock_power_candidate`` is ``make signoff THREADS=8`` in a fresh clone
of commit ``aea92e2`` with an empty ``build/``. Its routed repair stopped with
``ODB-0370``: the enable net of ``u_decision.u_schedule.u_dwell_gate`` was over
the slew search limit of the loaded-net buffering, which tried to move the
gate's ``GATE`` pin, a dont_touch tree cell, onto a new buffer. Commit
``a796892`` leaves dont_touch cells on their net, and the same folder was
pulled to that commit and ``make signoff`` run again, which rebuilt the routed
repair and every later stage. No earlier stage's inputs changed.

Its sign-off gave ``SIGNOFF FAIL pointer_agc (not signed off): 29 passed;
failed: rebuilt, record``. The committed views are release 1.1's, and the
record check compares the figures with release 1.1's ``runs/signoff.csv``,
which the release run renews. DRC (3,316 s), LVS, antenna, routing, IR, power
and the goals passed, the power goal of 54.0 mW among them, and every own check
passed. Sign-off's own clock power, 7.700 mW, equals the own table's. The ``make``
that ran this candidate was stopped by mistake together with another run,
after its own checks had passed and while the sign-off command ran on, so the
sign-off command finished on its own and ``make power-table`` did not run in
it. The table above comes from ``flow/power_table.tcl`` of the same commit, run
by hand on that sign-off folder with the same inputs (``power_table: PASS
clock network 7.700 mW, limit 15.0 mW``). Its die came out 1,961.28 x
1,236.06 um, because the floorplan still sized the core for 54% of a netlist
that the clock gates had made smaller. Commits ``4805f87`` and ``9c46601`` hold
release 1.1's core and north band, and the second candidate (commit
``9c46601``, with the late clock of commit ``c4923e1``) rebuilds the same
outline, macro places and pins as release 1.1, all 255 pins equal after
``2_4_pins``.

========================================  ===============  ===========================
Figure                                    ``release_1_1``  ``clock_power_candidate``
========================================  ===============  ===========================
Workload power (sign-off ``power``)       60.584 mW        44.391 mW
Clock network (own table)                 22.484 mW        7.700 mW
Registers                                 19.951 mW        18.530 mW
Macros                                    9.469 mW         9.469 mW
Other logic                               8.623 mW         8.636 mW
Clock leaves                              15.198 mW        4.253 mW
Clock subtree and gate drivers            4.710 mW         1.435 mW
Delay pads                                0.832 mW         0.521 mW
Setup, worst                              +0.298 ns        +0.119 ns
Hold, worst (fast corner)                 +0.069 ns        +0.065 ns
Insertion, own report                     2.214 ns         2.178 ns
Skew, own report                          0.441 ns         0.399 ns
Clock nets                                1,810            1,524
Clock buffers (and dummy loads)           1,748 (483)      1,456 (8)
Leaves, sinks each                        1,270, 4.3       1,043, 5.3
Clock-pin slew, typical (sign-off)        54.5 ps          72.4 ps
Cell area (sign-off)                      772,506 um2      718,720 um2
Signal wire length (sign-off)             2,290,877 um     2,278,497 um
Static IR drop, worst rail                0.098%           0.071%
========================================  ===============  ===========================

The worst setup path is the mixer's ``cos_q[23]``, which the tree stage had
left 0.27 ns short on this placement. The second candidate clocks the six worst
``cos_q`` registers late (``doc/floorplan.rst``, Balancing), which took the tree
stage from -0.27 to -0.08 ns on the same placement (run ``clock_power_g``).

The layout picture of the first candidate is ``runs/routed_candidate_1_2.png``
(written by ``flow/stream_gds.py`` with its GDS).

Second candidate
----------------

Run ``clock_power_candidate2`` is ``make signoff THREADS=8`` in a fresh clone
of commit ``9c46601``. After ``2_4_pins`` its die, core, macro places and all
255 pins equal release 1.1's. Its tree repair ended at +0.040 ns of setup and
+0.080 ns of fast-corner hold with no register clocked late, a worst clock-pin
slew of 0.130 ns at the slow corner, and a clock spread of 1.720 to 2.074 ns.

Its global route stopped in the incremental route after repair with
``GRT-0229``, a vertical edge usage of 65535 against a limit of 2800 at gcell
(27, 39), near (194, 281) um in the west band. A usage of 65535 is an
underflow of the router's own count, not a demand of the design. Routing the
24 buffers of ``repair_design`` in an incremental session of their own (trial
``grt_split``) stopped the same way at the same gcell when that session ended,
so that change was not kept.

Global route without buffer removal
-----------------------------------

The same tree stage was routed again in a session of its own. With
``repair_timing -verbose`` it stopped the same way after 420 setup moves, of
which a few removed buffers (trial ``grt_diag``). A usage count that runs below
zero is the router's own bookkeeping when a net is ripped up, and removing a
buffer deletes one net and reroutes the merged one. With setup repair in the
incremental route run with ``-skip_buffer_removal`` (commit ``eb6671a``), the
same database routed with no overflow (run ``grt_no_unbuffer``):

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: SizeUpMove SwapPinsMove CloneMove
   global_route: 430 clock nets between drivers on the double width and spacing rule
   Total          1320308        326188           24.71%             0 /  0 /  0
   global_route: slow   setup    -0.740    -21.070        65
   global_route: fast   hold     -0.030     -0.030         1

The global-route slack stays that of the other candidates (-0.76 ns in
``clock_power_e``), and the routed repair, on extracted wires, repairs the
rest.

Third candidate
---------------

Run ``clock_power_candidate3`` is ``make gds views THREADS=14`` in a fresh
clone of commit ``eb6671a``. Its stages up to global route gave the same
figures as the second candidate and ``grt_no_unbuffer``. The routed repair
then stopped on the router's result:

.. code-block:: text

   clock_hold: 236 markers, 233 of them between the shapes of one held clock net alone
   route_repair: 3 violations left by the router
   Error: route_repair.tcl, 146 route_repair: 3 routing violations left

The three were two shorts and a spacing fault on Metal2 near (1771.6, 454.3) um
between ``net16677``, a reset branch of the fast-attack window, and
``clk_sub_u_wideband_u_window_gate_gclk_0_2_net``, a subtree net of the new
window gate, where a vertical clock wire runs on Metal2 from 451.4 to 455.8 um.
Repair had resized or moved a cell of ``net16677`` beside that wire. Pin access
runs with the clock nets regular, so it gave the cell an access point under the
clock wire, which the held clock shape then blocked. Commit ``d1d3d33`` moves
every cell that repair added or resized off the clock wiring on Metal2 before
the held routing (``clear_clock_metal`` in ``flow/clock_hold.tcl``): a placement
blockage over each clock box within 0.3 um of such a cell's signal pin, and a
second legalization of those cells. The same folder was pulled to that commit
and ``make`` rebuilt the routed repair and every later stage:

.. code-block:: text

   clock_hold: route_repair: 3 placed cells moved off clock wires on Metal2 in 1 rounds, 0 left near one
   clock_hold: 233 markers, 233 of them between the shapes of one held clock net alone
   route_repair: 0 violations left by the router
   clock_hold: route_eco: 1 placed cells moved off clock wires on Metal2 in 1 rounds, 0 left near one
   route_eco: 0 violations left by the router
   final: slow   setup     0.130      0.000         0
   final: fast   hold      0.050      0.000         0
   check_views: PASS

The detailed routing took 2,583 s at 14 threads, the routed repair 1,820 s and
the ECO stage 1,305 s. Its views were committed (commit ``065401c``), and the
release run of that commit is ``release_1_2``. The sign-off command was not run
on this candidate's full layout. Its layout picture, written with the GDS
(``flow/stream_gds.py``), is the same file byte for byte as that of run ``release_1_2``, and is
kept once, as ``runs/routed_1_2.png``.

