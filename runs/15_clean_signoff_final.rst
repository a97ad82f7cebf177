Sign-off runs 2 and 3: clock rule, open clock nets and the routed ECO
====================================================================

Run ``clean_signoff_2``
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``916224a``
(flow of ``73b9dbe``), with the stage databases of run ``clean_signoff_1`` up to scan
stitching copied in, so that the flow ran from the clock tree on: tree 63 s, repair after
the tree 106 s, global routing 504 s, detailed routing 1,426 s, routed repair 1,116 s
(84 buffers on 43 overloaded nets, 32 hold buffers, the double-width rule taken off 445
clock nets before routing again).

The own clock report failed: 2.630 ns of insertion delay (limit 2.7) and 0.824 ns of skew
(limit 0.6). Sign-off:

.. code-block:: text

   FAIL  parasitics   3 of 45770 loaded nets have no or partial parasitics (unrouted or open?):
         clknet_0_gen_channel\[0\].u_channel.u_cic.ring_high_clk, clknet_1_0_1_clk_smp,
         clknet_3_1_0_u_decision.u_schedule.dwell_clk
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst _46719_/Y 318.2 fF
   FAIL  routing      opens: 3 of 45971 signal nets open; rules/Min_Area/Metal4: 2; Metal5: 2
   FAIL  lvs          opens: 3 opens, the same nets
   FAIL  drc          rule/M4.d: 2 of 'Min. Metal4 area (µm²) = 0.144' at (647.52, 750.54),
                      (647.52, 723.66); rule/M5.d: 2 at (148.32, 871.50), (739.20, 764.82)
   SIGNOFF FAIL pointer_agc (not signed off): 24 passed; failed: routing, drc, lvs,
   parasitics, electrical

Slack, clocks (clock-pin slew and port skew) and antenna passed. The run took 7,633 s,
the DRC decks 4,096 s of it.

The three open nets are clock nets whose double-width rule the routed repair had taken
off: the router reworked them in its repair pass, left each in two pieces with Min_Area
markers where they stop (the four DRC markers), and counted no violation of its own. The 318 fF net was within
10% of its limit on none of the routed repair's extracted wires, and over it after the
repair's own rerouting.

Fix: stage ``5_4_route_eco`` (``flow/route_eco.tcl``) extracts the repaired database,
finds the nets whose resistor network does not join all their pins
(``flow/spef_opens.py``: it lists exactly these three nets on this run's final SPEF and
none on that of ``clean_signoff_1``), destroys their wires and routes them again, and
buffers the nets still within 10% of a slew or capacitance limit. ``make signoff`` checks
the final SPEF for open nets.

Run ``clean_signoff_3``
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``bc2ff67``,
with the stage databases of ``clean_signoff_2`` copied in: only the ECO stage (1,242 s:
3 open nets and 21 nets around 15 new buffers on 6 overloaded nets routed again, 0
router violations, 0 antenna nets), the final stage and the GDS ran. The flow's own
final timing at sign-off's RC scale:

.. code-block:: text

   final: slow   setup     0.150      0.000         0
   final: fast   hold      0.050      0.000         0
   spef_opens: 0 of 45785 nets open

Own checks: ``make xcheck``, the scan shift simulation through all eight chains, the
freeze and sample-bus report and the SRAM read-path report passed; the clock report
failed on skew:

.. code-block:: text

   clock_report: earliest 1.831 ns at u_decision.u_search.power_mid[26]_reg/CLK
   clock_report: latest   2.646 ns at u_wideband.clip_level[9]_reg/CLK
   clock_report: insertion_delay_ns 2.646 limit 2.7
   clock_report: skew_ns 0.815 limit 0.6

That failure stopped the rest of the own-check recipe; the open-net check and the
floorplan check were run by hand on this run's database and passed, and the recipe now
runs every own check before it fails (commit ``a115127``).

Its sign-off run (5,294 s for the whole ``make``, the DRC decks 3,699 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3699 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pointer_agc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make`` returned 2, because the own clock report failed. Sign-off's figures: setup
+0.407 ns and hold +0.066 ns at worst over both modes and all corners, clock latency
1.953 ns (mean arrival, slow corner), clock skew 0.774 ns, clock-pin slew 37.5 ps, IR
drop 0.14%, power 58.9 mW, 0 DRC markers, LVS clean. ``runs/signoff.csv`` is this run's
``--record`` output. The skew miss stands in ``signoff/pending`` as a project row.
