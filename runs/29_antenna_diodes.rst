Antenna diodes at the macros
============================

The router's antenna check (``check_antennas``) and sign-off's ``antenna``
check passed on every release up to 1.4, but a stricter reading of the kit's
rules fails the layout of release 1.4. The kit's antenna deck lets a diode or
driver protect a gate on every layer once any metal joins it. The strict deck
(``make antenna-strict``, ``mk/antenna.mk``) is derived from the kit's deck by
three edits, so that a diode protects a gate only on the layers at and above
the metal that joins it. It runs on the streamed GDS, so the gates and wire
inside the SRAM macros count, which ``check_antennas`` does not see. Its
rules are the technology LEF's cumulative ratio of 200 for metal and 20 for
vias. ``flow/antenna_markers.py`` reads its markers and fails on any ratio
over 220, or on any marker whose ratio it cannot read.

Cause
-----

Run ``antenna_1_4_rebuild``: ``make gds THREADS=8`` of commit ``5212eaa``
(release 1.4's flow and RTL) with an empty ``build/``, then the strict deck on
its GDS at 4 threads (586 s). The deck marks each failing gate on every layer
from the failing one up, so 68 markers over 220 come from 16 gates, all inside
four frame memories, and 54 markers between 200 and 220 from 14 gates.

.. code-block:: text

   antenna_markers: fail   Ant.b_Metal4 at 832.25, 95.80 um, ratio 263.0 against 200
   antenna_markers: fail   Ant.b_Metal4 at 856.22, 98.44 um, ratio 258.6 against 200
   antenna_markers: fail   Ant.b_Metal4 at 1599.26, 558.65 um, ratio 253.0 against 200
   antenna_markers: fail   Ant.b_Metal3 at 856.22, 553.99 um, ratio 241.8 against 200
   antenna_markers: 68 markers over the limit, 54 standing up to 10% over the rule
   antenna_markers: FAIL  68 antenna markers

By their locations the gates lie inside ``u_mem_frame0_even``,
``u_mem_frame0_odd``, ``u_mem_frame1_even`` and ``u_mem_frame1_odd``, in pairs
2 um apart near the pin edge. They were not traced to their pins. The macro LEF
puts up to 82.4 of the ratio (``ANTENNAMAXAREACAR``) in the macro's own wire,
and the likely rest is a route that reaches the pin on Metal3 or Metal4 before
it joins its driver. The router's check found no net over its ratio in this
run.

Fix
---

``flow/floorplan.py`` now places and fixes an ``sg13g2_antennanp`` beside each
of the 308 input pins of a 256x32 macro (312 at the 512x32) and beside the
D pin of each of the 32 read-data flops of a macro, 2,044 diodes in all
(``doc/floorplan.rst``, Macro rows). The diodes of a macro's four clock pins
are on ``clk_smp`` until the clock tree stage, which moves them with the pins
onto the macro's tap (``flow/cts.tcl``). The floorplan check accepts a diode as
a second load of a macro's read data. The starting utilization rose from
53.87% to 54.34%, within the floorplan check's 53 to 55%.

The new placement gave the routed repair a net that stopped it: a
``sg13g2_nand2b_1`` drove the enable of two clock gates 827 um apart, and
``repair_design`` failed with RSZ-3006 because both loads were dont_touch.

.. code-block:: text

   route_repair: u_decision.u_schedule.u_dwell_gate.enable buffered in 0 groups
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_decision.u_schedule.u_dwell_gate.enable

``flow/buffer_loaded_nets.tcl`` now moves a clock gate's enable onto its new
buffer too, lifting the gate's dont_touch only while it rewires the pin. The
gate keeps its place and size.

Candidate
---------

Run ``antenna_diodes``: ``make views THREADS=14`` of the working tree with
an empty ``build/``, the routed repair and later stages run again after the
repair of ``flow/buffer_loaded_nets.tcl``. Its views were committed in
``59c9ba3``.

=================================  ====================  ====================
Figure                             Release 1.4 rebuild   ``antenna_diodes``
=================================  ====================  ====================
Strict deck, gates over 220        16 (worst 263.0)      0
Strict deck, gates 200 to 220      14                    4 (200.1)
Diodes at the macros               0                     2,044
Starting utilization               53.87%                54.34%
Global route, slow setup           -0.720 ns             -1.020 ns
Detailed routing violations        0                     0
Final, slow setup (flow)           +0.200 ns             +0.040 ns
Final, fast hold (flow)            +0.050 ns             +0.050 ns
Design area, final                 1,352,928 um2         1,363,353 um2
Clock nets held after routing      1,524                 1,489
=================================  ====================  ====================

The release 1.4 column's timing and clock figures are those of run
``port_repair_candidate`` at 14 threads; its antenna figures are those of the
8-thread rebuild above. The four gates left between 200 and 220 are those of
one standard-cell net in the south band at 1,648, 318 um, which the router's
check passes. The strict deck on the candidate's GDS took 446 s.

.. code-block:: text

   detail_route: 0 violations left by the router
   clock_hold: route_repair: 0 router violations, 0 markers inside held clock nets, 0 nets over the antenna ratio after 1 rounds of diodes
   route_eco: spef_opens: 0 of 45071 nets open
   final: slow   setup     0.040      0.000         0
   final: fast   hold      0.050      0.000         0
   antenna_markers: 0 markers over the limit, 16 standing up to 10% over the rule
   antenna_markers: pass

The global route's worst path is a 24-stage comparison in
``u_decision.u_schedule`` (``frame_start[2]`` to ``last_sample[22]``), which
does not pass a diode. The routed repair closed it, as in release 1.4.

Not checked
-----------

The strict deck is not the kit's own deck, and its 220 is the ratio that may
stand under it, not a rule of the kit. The strict deck was run only on the
release 1.4 rebuild, on the candidate's detailed routing and final GDS, and in
the release run. No trial left the clock pins without diodes, so their share
of the fix is not known.
