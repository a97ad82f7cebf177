Routed repair with locked cells, and the clock rule
===================================================

Run ``route_repair_ndr``: stage ``5_3_route_repair`` (``flow/route_repair.tcl`` of commit
``87764b2``) on the routed database of run ``final_route``, 6 threads, then
``flow/finish.tcl``. Its own reports, at sign-off's RC scale (capacitance 1.12 times the
extraction at the slow corner, 0.88 at the fast one):

.. code-block:: text

   route_repair_before: slow   setup    -0.480     -0.620         4
   route_repair_before: fast   hold     -0.060     -0.310        13
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0036] Found 11 capacitance violations.
   [INFO RSZ-0038] Inserted 4 buffers in 23 nets.
   [INFO RSZ-0046] Found 141 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 127 hold buffers.
   route_repair: 282 nets changed by repair, 1 of them clock nets
   route_repair: 0 violations left by the router
   route_repair: 0 nets over the antenna ratio
   final: slow   setup     0.040      0.000         0
   final: fast   hold     -0.080     -1.600        40

Every cell that repair neither added nor resized was locked during legalization, and
only the 282 nets whose pins changed lost their wires. Antenna repair took two rounds
(7 nets, 10 diodes; then 2 nets, 5 diodes). Setup, slew, capacitance and antennas
came clean; hold at the fast corner did not.

Diagnosis
---------

The worst hold miss, ``u_decision.work_target_high[6]_reg/Q`` to
``u_reg_file.cfg_gain_init[1]_reg/SCD``, was timed before and after the stage. Its
capture clock arrived 0.058 ns earlier after the stage and its launch clock 0.193 ns
earlier, through ``clkbuf_0_clk_smp`` (0.184 ns before, 0.044 ns after) and smaller steps
down the same branch. A comparison of every clock net's wire length between the two
databases found 126 changed, 123 of them nets between clock buffers on the
double-width and double-spacing rule, most of them shorter, although the stage had
destroyed the wire of only one clock net (a leaf, not on the rule). In run
``route_repair_opens`` sign-off found 104 such nets open. The detailed router's repair
pass reroutes nets on that rule on its own.

Fix that follows
----------------

The clock nets keep the default width and spacing on Metal4 and Metal5
(``flow/global_route.tcl``). That also removes the second full global route that
applying the rule after repair needed, which in run ``grt_margins`` left slew misses up
to 3.61 ns against the 2.51 ns limit after repair. The next run is ``make signoff`` from
a clean checkout with this flow.
