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
special net is never routed, and its special wires are read as fixed shapes.
Sessions on the release-1.0 global route and on the new clock routing (runs
``clock_hold_trials`` and ``clock_first``) showed what else decides how a clock
net can be held that way:

* A special net that still has global routing guides stops the router:

  .. code-block:: text

     [ERROR DRT-0218] Guide is not connected to design for net _15335_

* A special net whose pins keep preferred access points that the router's own
  pin access then replaces stops it when it writes its result:

  .. code-block:: text

     [ERROR DRT-0300] Preferred access point is not found

* When it writes its result, the router destroys the wire of every net, special
  nets included, unless the wire's first path is FIXED
  (``io::Writer::updateDb`` in OpenROAD's router).

* The router does not read the regular wire of a special net at all. Run
  ``clock_first`` held each clock net as a special net carrying a copy of its
  wire: the signal routing reported 0 violations, and sign-off then found
  6,713 shorts between clock and signal nets.

  .. code-block:: text

     fail shorts: 6713 shorts: clknet_5_1__leaf_clk_smp_tap_west_4_net to net16464 on Metal2 at 27.360 609.210 um, ...

* A special box of no shape type is extended by half its width at each end.

* The router's pin access skips the pins of special nets. With the clock nets
  held as special stripes and pin access run in the signal session, the data
  pins next to a clock pin got access vias that the fixed clock via blocks,
  and the signal routing did not converge:

  ===================================================  =======  ==========  ==========  ==========
  Clock nets held as                                   Threads  Pass 0      Pass 1      Pass 2
  ===================================================  =======  ==========  ==========  ==========
  special boxes of no shape type (ends extended)       8        12,158      5,409       5,190
  special stripes, rule spacing grown                  8        11,995      5,163       4,939
  special stripes, one pin access before the clock     8        16,507      5,104
  special stripes, rule spacing not grown              4        11,942
  a copy of the wire on a special net (not seen)       4        8,686
  ===================================================  =======  ==========  ==========  ==========

  The release's own routing had 11,486, 1,831 and 1,411 after the same passes.
  After the second pass most of the rest were Metal2 shorts (3,269) and Metal2
  spacing faults (1,537). The likely cause is that a clock router with the
  signal nets waiting leaves no room for the access vias of the data pins next
  to each clock pin. The locations of the markers were not read.

Flow
----

The clock nets are therefore routed together with the signal nets in the
detailed routing stage (``5_2_route``, ``flow/detail_route.tcl`` as in release
1.0), and nothing after that stage touches them. The routed repair
(``5_3_route_repair``) first locks every cell on a clock net and marks the cells
of the tree dont_touch, and each repair session sets the register masters on
clock nets dont_use, so that repair cannot resize a register whose clock pin
ends a wire. A register is not marked dont_touch, because hold repair must
still buffer its data pin:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term D of dont_touch instance u_fft.u_power.bin_power\[16\]_reg

The routed repair and the ECO stage (``5_4_route_eco``) route through
``route_with_clocks_held`` in ``flow/clock_hold.tcl``. It runs pin access with
the clock nets regular, which gives the cells added by repair their access
points, and then takes each clock net's wire off the net and draws its shapes
(the router's patches included) as special stripes. A rule net's rule is taken
off while it is held, and a frame of routing obstructions, drawn as 0.2 um
strips whose outer edge lies 0.21 um out, keeps other nets at the rule's
0.42 um. The router runs without its own pin access, and the wires and rules
go back afterwards. The routed repair and the ECO stage stop if repair changes
a clock net's pins, and the ECO stage stops on an open clock net instead of
routing it again. The rule is no longer taken off before the routed repair.

Markers inside a held clock net
-------------------------------

With the clock nets held, the router's first check of the routed release
database already found 256 markers (run ``clock_hold_probe``, the routed
database of this flow, which equals that of ``release_1_0``). 252 of them name
one held clock net alone, such as

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clk_smp_trunk_2_net
   	bbox = (217.8600, 704.0200) - (218.2600, 704.2400) on Layer Metal5

and the other four name a signal net and a rule net 0.275 um apart, the two
rule spacing misses that ``flow/clock_wiring.py`` measures on that database.
The 252 stayed through every pass, whether the rule's spacing was drawn as
grown special boxes, as special frames or as obstructions, so they come from
the held shapes of one net and not from the rule. The clock wire itself was
clean when it was routed, and sign-off's DRC reads the final layout. The
routing sessions therefore count the markers that involve only a held clock
net apart (``held_route_violations``) and stop on any other, and cap the
router at 8 passes, since it would spend its full count on markers it cannot
repair. On the probe's report that count is 4, so the check fails there.

Run ``clock_held``
------------------

Run ``clock_held`` took the routed database of ``release_1_0`` (the same
detailed routing stage) through the routed repair and the ECO stage of this
flow, at 8 threads. The routed repair took 2,700 s, of which about 8 minutes in
each of its three router sessions went to passes that could not clear the
markers inside held clock nets. Its router sessions ended with no marker that
involves another net:

.. code-block:: text

   route_repair: 91 nets changed by repair, 0 clock nets
   clock_hold: 252 markers, 252 of them between the shapes of one held clock net alone
   [INFO ANT-0002] Found 9 net violations.
   clock_hold: 248 markers, 248 of them between the shapes of one held clock net alone
   [INFO ANT-0002] Found 1 net violations.
   route_repair: 0 violations left by the router
   route_repair: 0 nets over the antenna ratio

The ECO stage (817 s) found no open net in its SPEF and routed ten nets again,
and the final stage timed the flow's own extraction at +0.160 ns setup (slow)
and +0.040 ns hold (fast). The clock wiring check (``make clock-wiring``) and
the clock report gave:

.. code-block:: text

   clock_wiring:              stage       nets    rewired rebuffered       open       rule     narrow    spacing
   clock_wiring:          5_2_route       1810          -          -          0          -          0          -
   clock_wiring:   5_3_route_repair       1810         11          3         11          0          0          -
   clock_wiring:      5_4_route_eco       1810         11          3         11          0          0          -
   clock_wiring:            6_final       1810         11          3         11          0          0          0
   clock_wiring: FAIL, 86 findings

   clock_report: stage               insertion_ns  skew_ns  change_ns
   clock_report: 5_2_route                 2.205    0.433
   clock_report: 5_3_route_repair          2.203    0.452  -0.002 +0.019
   clock_report: 6_final                   2.203    0.452  +0.000 +0.000

No rule changed, every rule net kept its width, and the final database has no
rule spacing miss: the routed repair rerouted the two signal nets that the
detailed routing had left 0.275 um from a rule net. Insertion delay and skew
moved less than 20 ps from the detailed routing on (release 1.0: 2.214 ns and
0.448 ns). ``runs/routed_clock_held.png`` is the final layout of this run.

The antenna repair of that stage still checked the clock nets. The routed
release database has three upper-tree clock nets over the antenna ratio
(``clk_smp_L1_3_net``, ``clk_smp_L1_10_net`` and ``clk_smp_L1_13_net`` into
``sg13g2_buf_4`` delay buffers). After the repair, eleven clock nets had
another wire than at the detailed routing, three of them with a new diode, and
the check found all eleven open, because the held clock nets are never routed
again. The ECO stage's SPEF open check did not report them: the eleven nets had
no wire at all in the repaired database, and extraction writes no ``*D_NET`` for
a net without wire, so ``flow/spef_opens.py`` never saw them. Since commit
``833a478`` the ECO stage also counts every net of two pins or more without a
wire as open; on that run's repaired database it lists all eleven, and on
release 1.0's repaired and final databases none. The flow now
places the antenna diodes in the detailed routing stage, which routes the
clock nets, and the later stages check and repair antennas with the clock nets
held, so that the checker skips them.

Run ``clock_diodes`` ran the detailed routing stage of that version (commit
``2a067a1``) in a flow folder of its own, from synthesis on. It took 2,487 s.
Three rounds of diodes (9, 4 and 1) left no net over the antenna ratio and no
router violation, and every clock net was connected on its rule's widths, with
the same two rule spacing misses as the release's routing, which the routed
repair reroutes:

.. code-block:: text

   detail_route: 0 violations left by the router
   [INFO ANT-0002] Found 0 net violations.
   detail_route: 0 nets over the antenna ratio after 3 rounds of diodes
   clock_wiring:          5_2_route       1810          0          0          0          0          0          2

Run ``clock_wiring_fixed`` took that folder on through the routed repair, the
ECO stage, the final stage and the views, with the flow of commit ``833a478``
at 8 threads. The routed repair (2,081 s) buffered 22 nets near their limits
(41 buffers) and changed 92 nets, none of them a clock net. Each held routing
left only the 257 markers that lie between the shapes of one held clock net,
and no net over the antenna ratio. The ECO stage (1,909 s) found no open net,
in the SPEF or without a wire, buffered 4 nets (9 buffers) and routed 13 nets
again. The own checks on its databases:

.. code-block:: text

   route_eco: spef_opens: 0 of 45482 nets open
   route_eco: 0 nets of two pins or more without a wire:
   route_eco: 0 open clock nets
   final: slow   setup     0.160      0.000         0
   final: fast   hold      0.050      0.000         0

   clock_wiring:              stage       nets    rewired rebuffered       open       rule     narrow    spacing
   clock_wiring:          5_2_route       1810          -          -          0          -          0          -
   clock_wiring:   5_3_route_repair       1810          0          0          0          0          0          -
   clock_wiring:      5_4_route_eco       1810          0          0          0          0          0          -
   clock_wiring:            6_final       1810          0          0          0          0          0          0
   clock_wiring: PASS

   clock_report: stage               insertion_ns  skew_ns  change_ns
   clock_report: 5_2_route                 2.209    0.436
   clock_report: 5_3_route_repair          2.214    0.441  +0.005 +0.005
   clock_report: 6_final                   2.214    0.441  +0.000 +0.000

No clock net was rewired, rebuffered, opened or taken off its rule after the
detailed routing, and the two rule spacing misses of the detailed routing were
gone in the final database. The view check, the freeze report, the SRAM path
report and the scan shift of all eight chains passed on this folder. Its views
are those committed in ``eb7ef18``. The sign-off command on this folder (``signoff run signoff/pointer_agc.toml
-D flow_dir=build/flow2 -j 6``, with the views of ``eb7ef18``) gave ``SIGNOFF
PASS pointer_agc: 31 passed``, LVS and DRC included, with setup +0.298 ns and
hold +0.069 ns. This is not a run of record: the folder was built by more than
one ``make``. The release run (``runs/21_release_1_1.rst``) builds the same flow
from an empty folder.

