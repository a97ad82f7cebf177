Clock nets routed first and held
================================

In release 1.0 the clock nets were routed in the same detailed routing pass as
the signals. The routed repair then took the double-width rule off 458 clock
nets so that the router would not rework them, the router rerouted 318 of them
anyway, and two came out open. The ECO stage found those in the extracted SPEF
and routed them again (``runs/17_release.rst``). ``flow/clock_wiring.py``, run
on the stage databases of ``release_1_0``, shows it:

.. code-block:: text

   clock_wiring:              stage       nets    rewired rebuffered       open       rule     narrow    spacing
   clock_wiring:          5_2_route       1810          -          -          0          -          0          -
   clock_wiring:   5_3_route_repair       1810        318          0          2        458          0          -
   clock_wiring:            6_final       1810        318          0          0        458          0          1
   clock_wiring: FAIL, 47 findings

That is also the check's failing case on a real input: it exits 1 there.

What the router does with routed wires
--------------------------------------

The detailed router rips up and reroutes any regular net near a violation,
clock nets included, and a FIXED wire type or dont_touch does not stop it. A
special net is never routed, and its wires are read as fixed shapes. Three
behaviours of the router decide how a clock net can be held that way. They
were seen in trial sessions on the release-1.0 global route (run
``clock_hold_trials``):

* A special net that still has global routing guides stops the router:

  .. code-block:: text

     [ERROR DRT-0218] Guide is not connected to design for net _15335_

* A special net whose pins keep the preferred access points of an earlier
  session stops it when it writes its result:

  .. code-block:: text

     [ERROR DRT-0300] Preferred access point is not found

* When it writes its result, the router destroys the wire of every net, special
  nets included, unless the wire's first path is FIXED
  (``io::Writer::updateDb`` in OpenROAD's router). A special clock net would
  lose its wiring.

Held clock shapes drawn as special boxes of no shape type are extended by half
their width at each end, and even as stripes they routed worse than the wire
itself. The signal routing sessions from the same clock routing gave these
violation counts after the router's first pass:

===================================================  =======  ==========
Clock nets held as                                   Threads  Pass 0
===================================================  =======  ==========
special boxes of no shape type (ends extended)       8        12,158
special stripes, with the rule's spacing grown       8        11,995
special stripes, with the rule's spacing grown       4        11,995
special stripes, without the grown spacing           4        11,942
special stripes, preferred access points kept        4        11,995
the routed wire itself, on a special net             4        8,686
===================================================  =======  ==========

With stripes the count did not converge (5,163 and 4,939 after the next two
passes at 8 threads), where the release's own routing had 11,486, 1,831 and
1,411 after its first three passes. Clearing the preferred access points made
no difference, and neither did the grown spacing.

Flow
----

``flow/clock_route.tcl`` (stage ``5_2_clock_route``) runs after global routing
and its repair, which are the last steps that may change a clock cell. It locks
every cell on a clock net and marks it dont_touch, makes every signal net
special for the session with its guides kept aside, routes the clock nets,
repairs their antenna faults with diodes and routes again, and then gives the
signal nets back their guides. The clock nets keep no guide.

Every later routing session (``5_3_route``, ``5_4_route_repair``,
``5_5_route_eco``) holds the clock nets with ``hold_clock_nets`` in
``flow/clock_hold.tcl``: it takes each clock net's wire off the net, gives the
net a copy of it for the router to read, clears the net's guides and its pins'
preferred access points, and makes the net special. A rule net's rule is taken
off while it is held, and special stripes over its Metal4 and Metal5 shapes,
grown by the rule's extra spacing (0.21 um), keep other nets at the rule's
spacing. ``release_clock_nets`` puts the original wire and the rule back. The
routed repair and the ECO stage stop if repair changes a clock net's pins, and
the ECO stage stops on an open clock net instead of routing it again.
