Register port across a clk_smp reset, and fast attack with FA_STEP 0
=====================================================================

Release 1.3 had four defects at its ports. Three were in the register port's
handshake (``rtl/agc_reg_port.sv``) and shared one cause, and the fourth was in
the fast-attack decision (``rtl/agc_decision.sv``). Commit ``f3e16de`` repairs
all four, and run ``port_repair_candidate`` lays the repaired design out.

Causes
------

* **Write acknowledged before it lands.** ``ack_level`` rose at the same
  ``clk_smp`` edge at which the register file registers its write select, one
  edge before the register loads. A ``clk_smp`` reset between the two edges
  cleared the select but not an acknowledge that a ``clk_cfg`` edge had
  already taken into ``u_ack_sync``, so the host was told that a write was
  done which never landed.
* **Request taken again after its acknowledge.** ``start`` needed only
  ``reg_req`` high with ``reg_ack``, ``request`` and ``ack_seen`` low. A
  ``clk_smp`` reset clears ``reg_ack`` on the ``clk_cfg`` side, which then had
  no memory that ``reg_req`` still belonged to an acknowledged transfer, and
  served it a second time with whatever the pins held.
* **Read result reloaded at its capture edge.** After a short ``clk_smp``
  reset, the ``clk_smp`` side served the request that ``clk_cfg`` still held
  and reloaded ``result``, while ``clk_cfg`` took the acknowledge that was in
  flight before the reset and loaded ``reg_rdata`` from the moving word.
* **FA_STEP 0.** ``fast_step`` needed only a fast-attack decision above
  ``GAIN_MIN``, so with ``FA_STEP`` = 0 every decision strobed the unchanged
  code, froze the measurement and restarted frame 0, and the dwell never
  ended.

Repair
------

* ``ack_level`` rises one edge after the strobe (``access_done``), at the edge
  that loads the register, and no access is taken in that cycle.
* ``acked`` on the ``clk_cfg`` side is set with the acknowledge and cleared
  only when ``reg_req`` is sampled low, and it gates ``start``. A ``clk_smp``
  reset does not clear it, and ``rst_cfg_n`` does.
* After its reset the ``clk_smp`` side serves nothing until it has seen the
  request low (``armed``, read two edges after the release, when the request
  synchronizer holds a sample). ``armed`` reaches ``clk_cfg`` through its own
  synchronizer (``u_armed_sync``) and clears the handshake there like the
  reset pin. An open request is therefore dropped by ``clk_cfg`` and raised
  again, whatever the reset's length, and ``result`` keeps its value until
  ``clk_cfg`` has taken an acknowledge that was in flight.
* ``fast_step`` also needs ``FA_STEP`` above 0. A decision that leaves the code
  unchanged makes no step, no strobe and no freeze.

The functional constraints and the sign-off crossing list name the new
synchronizer. Its path is bounded to one sample period like the other
crossings.

Tests
-----

``make unit`` (``mk/unit.mk``) runs the unit benches of the register port
(Verilator for ``CHANNELS`` 1 to 3, and Icarus), the report FIFO, the memory
BIST and the decision unit, and it is part of ``make ci`` and of the own checks
of ``make signoff``. Each defect has a sweep. ``make unit-before
UNIT_RTL=folder`` ran the same benches on a folder holding ``rtl/`` of commit
``f3e16de`` with ``agc_reg_port.sv`` and ``agc_decision.sv`` of release 1.3
(commit ``54f513e``):

=====================================================  ==========  ===========  ============
Sweep                                                  Placements  Release 1.3  ``f3e16de``
=====================================================  ==========  ===========  ============
reset between the fourth and fifth edge of a write            544    30 failed      0 failed
pulse after an acknowledge, ``reg_req`` held                  780   192 failed      0 failed
read in flight, 3 ns pulse at 40 MHz                           41    10 failed      0 failed
read in flight, 150 ns pulse at 10 MHz                         41     9 failed      0 failed
acknowledged request held across a reset                       20    20 failed      0 failed
``FA_STEP`` 0 dwells (decision bench)                 8 dwells   7,036 errors      0 errors
=====================================================  ==========  ===========  ============

.. code-block:: text

   reg_port_tb: write cut before its load: 544 placements, 30 failed
   reg_port_tb: held request after a clk_smp pulse: 780 placements, 192 failed
   reg_port_tb: read at 40 MHz, 3 ns pulse: 41 placements, 10 failed
   reg_port_tb: read at 10 MHz, 150 ns pulse: 41 placements, 9 failed
   decision_tb: sequencer still running in cycle 91684
   decision_tb: FA_STEP 0 dwells gave 163 strobes, 0 report words and 31896 measured samples
   unit: a bench failed on build/unit_before/rtl, after 11 s

   reg_port_tb: 64924 checks, 0 errors
   decision_tb: FA_STEP 0 dwells gave 8 strobes, 64 report words and 27296 measured samples
   unit: every bench passed on rtl in 11 s

The fifth row is the earlier task ``smp_reset_after_ack``, which expected an
acknowledged request held across a ``clk_smp`` reset to be served again. It
now expects one access and one acknowledge. The decision bench, which no make
target ran before, failed 25 checks on both RTLs because it offered the seven
free FIFO words of its drop test in cycle ``e + 640``, while the drop is judged
in cycle ``e + 639``. The stimulus moved to that cycle.

On ``f3e16de`` the top-level testbench (twelve runs), the four-state reset
check, and sign-off's lock, design, bench, coverage and mutant checks passed
(``--only``, coverage 99.4% of lines and 97.5% of branches). CI (``.ci/run``,
fresh clone, empty HOME) passed on that commit in 518 s.

Weak points of the tests: the write sweep fails release 1.3 only at one of 17
phases, because the failing window at these clock rates is under 0.6 ns; the
acknowledged-request sweep fails it only when the host holds ``reg_req``
through the fourth ``clk_cfg`` edge after the acknowledge; the read sweep
catches it only by the 1 ns window around the capture edge, never by a wrong
value; the ``FA_STEP`` 0 dwells drive the decision unit's window count, not
the sample port; and the decision bench runs under Verilator only.

Mutants
-------

The new RTL moved the draw. Sign-off's mutant check on ``f3e16de`` caught 28
of 30 and 18 of 20 control mutants, as on release 1.2's RTL, with survivors
27, 32, 90 and 101:

.. code-block:: text

   survivor 32 (all): rtl/agc_decision.sv:254: u_decision.fast_in_end is never reset

Survivor 32 changes no port by reading (``doc/verification.rst``, Mutants),
but it is not proved. A proof on a ``miter -equiv`` of the whole decision
unit with ``abc pdr`` ran past the 600 s time-out. Mutant 28, no longer
drawn, keeps its proof. Its line numbers follow the port's new lines, and its
three tasks gave PASS (36 s), FAIL as required (41 s) and PASS (2 s).

Layout
------

Run ``port_repair_candidate``: ``make views THREADS=14`` on the working tree of
``f3e16de`` with an empty ``build/``. Every stage ran. Stage times in seconds:
synthesis 30, netlist to placement 211, scan stitching 14, clock tree 40,
repair after the tree 67, global routing 231, detailed routing 701, routed
repair 313, routed ECO 166, final stage 38.

.. code-block:: text

   global_route: slow   setup    -0.720    -17.990        58
   detail_route: 0 violations left by the router
   clock_hold: 1524 clock nets held as special stripes, 458 of them framed by 39256 obstructions at their rule's spacing
   clock_hold: route_repair: 0 router violations, 0 markers inside held clock nets, 0 nets over the antenna ratio after 1 rounds of diodes
   route_eco: 11 buffers on 5 nets near their slew or capacitance limit
   clock_hold: route_eco: 0 router violations, 0 markers inside held clock nets, 0 nets over the antenna ratio after 0 rounds of diodes
   final: slow   setup     0.200      0.000         0
   final: slow   hold      0.200      0.000         0
   final: fast   setup     2.550      0.000         0
   final: fast   hold      0.050      0.000         0
   check_views: PASS

The global-route slack is that of earlier candidates (-0.74 ns in
``clock_power_candidate``), and the routed repair closes it as before. The
synthesized netlist changed, so placement and the clock tree differ from
release 1.3: the tree has 1,524 clock nets instead of 1,491, and the own clock
report gives 2.248 ns insertion and 0.459 ns skew (2.138 and 0.397 ns in
release 1.3, limits 2.7 and 0.6 ns). Its views are
committed in ``8b0d934``, and the clean run ``release_1_4`` of that commit
rebuilds them (``runs/28_release_1_4.rst``).
