Routing with the clock nets held, in sessions of their own
==========================================================

The routed repair and the ECO stage route with the clock nets held as special
nets (``doc/floorplan.rst``, Clock routing). Up to release 1.2 each held routing
ran in the session where pin access had just run, and the router then only
updated the design that pin access had read with the clock nets regular. It
kept them regular, took their held shapes as its own route shapes, marked the
spacing between two of them across every jog (233 markers in each held routing
of run ``release_1_2``), wrote a wire on every held net, and never cleared the
markers, so its passes were capped at 8 (``runs/24_release_1_2.rst``, Markers
inside held clock nets, with the router's source lines).

Commit ``ebaf056`` runs each held routing in a session of its own
(``flow/held_route.tcl``, called by ``route_held_sessions`` in
``flow/clock_hold.tcl``). The stage runs pin access with the clock nets regular
and saves the database; a new session holds the clock nets, routes without pin
access and without a pass cap, puts the clock wires back, counts the markers and
the nets over the antenna ratio, and saves the result with its figures beside
it. Each round of antenna diodes is one more session that protects the gates,
fills and runs pin access, and another that routes. The stage's database is the
last routing session's.

Candidate
---------

Run ``held_sessions_candidate``: the stages of run ``release_1_2`` up to the
detailed routing (``5_2_route.odb``, the same inputs as a fresh run) copied into
a clone of commit ``3ea2712`` with the flow change of ``ebaf056`` (the same but
for two comments), ``make gds views THREADS=14`` (1,672 s).

.. code-block:: text

   [INFO DRT-0150] Reading design.            (pin access, clock nets regular)
   Number of snets:          2
   clock_hold: 1491 clock nets held as special stripes, 430 of them framed by 37636 obstructions at their rule's spacing
   [INFO DRT-0150] Reading design.            (routing session)
   Number of snets:          1493
   [INFO DRT-0199]   Number of violations = 778.
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 0.
   clock_hold: the router wrote wires on 0 held clock nets, dropped:
   clock_hold: 0 markers, 0 of them between the shapes of one held clock net alone
   ...                                        (one round of antenna diodes, then)
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   clock_hold: route_repair: 0 router violations, 0 markers inside held clock nets, 0 nets over the antenna ratio after 1 rounds of diodes

The routing session read the 1,491 held nets as special nets, left no marker
inside them and wrote no wire on them, and the router stopped on its own after
its fourth pass in each routing. The first pass's 778 markers are more than
``release_1_2``'s 297: with the held nets fixed, the router checks the signal
wires that repair left beside them against the frames and the fixed shapes; it
cleared them by the fourth pass.

====================================  ================  ==========================
Figure                                ``release_1_2``   ``held_sessions_candidate``
====================================  ================  ==========================
Routed repair                         1,029 s           710 s
Routed ECO                            1,036 s           326 s
Markers inside held clock nets        233 each          0
Router passes in a held routing       8 (capped)        4 (no cap)
Rounds of antenna diodes, repair      1 (1 diode)       1 (2 diodes)
ECO buffers                           22 on 7 nets      8 on 3 nets
Nets routed again by the ECO          29                11
Final slow setup / hold               +0.130 / +0.180   +0.130 / +0.180
Final fast setup / hold               +2.630 / +0.050   +2.630 / +0.050
View check                            PASS              PASS
====================================  ================  ==========================

The slack is the flow's own final report with extracted parasitics, not
sign-off's. The sign-off command was not run on this candidate. Its views are
committed in ``ebaf056``: the LEF and the two SDC files equal release 1.2's, and
the six Liberty files differ in their figures, because the ECO stage buffered
fewer nets.

Commit ``ebaf056`` was then built clean and signed off as release 1.3 (run
``release_1_3``, ``runs/26_release_1_3.rst``), with the same routing results as
this candidate in both routed stages.
