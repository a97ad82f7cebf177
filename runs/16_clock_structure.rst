Sample clock structure from the floorplan
=========================================

Runs ``clock_taps``, ``clock_taps_2`` and ``clock_taps_3`` rebuilt the ``clk_smp``
tree of ``flow/cts.tcl`` on the placement of run ``clean_signoff_1`` (commit
``87764b2``; no stage before the tree has changed since). Figures come from
``flow/clock_spread.tcl``: late arrivals at the slow corner with the 5% derate, over
all 5,513 sinks with the 12 macro clock pins, estimated after the tree and its repair,
from the global routes at global routing, and from extracted SPEF at sign-off's scale
after detailed routing.

Cause
-----

The tree of run ``clean_signoff_3`` was the tree builder's over the whole clock,
patched by script. Gated subtrees sat at different depths, and the buffers for far
sinks hung on parent nets, so its own clock report read 0.815 ns of skew:

.. code-block:: text

   clock_report: earliest 1.831 ns at u_decision.u_search.power_mid[26]_reg/CLK
   clock_report: latest   2.646 ns at u_wideband.clip_level[9]_reg/CLK
   clock_report: west band      1669     1.855     2.646     0.791
   clock_report: skew_ns 0.815 limit 0.6

(the region line was computed afterwards on the same database with the region table
that the clock report now prints)

By gate, the 18 registers of ``u_wideband.u_config_gate`` lay over 860 um of the
south band and arrived from 2.435 to 2.646 ns, and the 306 of
``u_decision.u_search`` over 1,000 um from 1.831 ns. The sinks without a gate, macro
pins included, spread over 0.48 ns, 13 to 16 buffers deep at the tree stage.

Structure
---------

The new tree is described in ``doc/spec.rst`` (Clock) and derived in
``doc/floorplan.rst`` (Clock tree): gates cloned by register cluster, a trunk from
the pin, an upper tree built level by level so that every tap and gate lies 7
buffers from the pin, taps for the free registers of each band and for each macro,
the tree builder's subtrees below them, and ``sg13g2_buf_4`` delay buffers in front
of each early tap and gate. The logic equivalence check of sign-off passed on the
cloned gates (``signoff run --only equiv`` on the tree database of ``clock_taps``,
6 of 6).

Run ``clock_taps`` balanced every tap and gate to the latest register. Before the
delay buffers its arrivals spread from 1.327 to 2.263 ns. An independent review of the
structure on its databases found six faults (``doc/design_review.rst``, DR14 to
DR19), four of which changed the scripts for ``clock_taps_2``:

* four ``sg13g2_buf_8`` copies on one gate output: estimated clock-pin slews up to
  0.297 ns at typical. Each gate now drives its loads through one
  ``sg13g2_buf_16``.
* the 256x32 taps padded to the latest register: 205 slow and 297 fast hold misses
  before repair, nearly all at SRAM inputs, and 431 hold buffers. They are now
  balanced 0.25 ns early: 81 and 105 misses in ``clock_taps_3``.
* the 512x32 offset measured from the tree's latest register rather than from its
  own capture registers.
* clones with a single register behind seven delay buffers.

Run ``clock_taps_3`` took the 512x32 offset from 0.3 to 0.25 ns, because with the
rounding of the delay buffers it came to 0.345 ns and made most of the skew. The
512x32 read path keeps 0.85 ns at the slow corner after repair with 0.3 ns.

Results
-------

========================  ==================  ==================  ==================  ==================
Stage                     insertion (ns),     skew (ns),          insertion (ns),     skew (ns),
                          ``clock_taps``      ``clock_taps``      ``clock_taps_3``    ``clock_taps_3``
========================  ==================  ==================  ==================  ==================
tree estimate             2.340               0.350               2.155               0.371
after repair              2.336               0.340               2.150               0.375
global route              2.377               0.375               2.181               0.421
detailed route            2.389               0.381               2.205               0.433
final, extracted          2.379               0.385               2.214               0.448
========================  ==================  ==================  ==================  ==================

Routing added 0.045 ns to the spread of ``clock_taps`` and 0.073 ns to that of
``clock_taps_3``, from the repair to the final database. The registers of ``clock_taps_3`` spread over 0.19 ns after repair; the
rest of its skew is the macro offsets. Delay buffers: 312 in ``clock_taps``, 145 in
``clock_taps_3``.

========================  ==============  ==============
``clock_taps_3``, region  earliest (ns)   latest (ns)
========================  ==============  ==============
west band                 1.960           2.150
north band                1.981           2.143
south band                1.954           2.116
macro pins                1.775           1.861
========================  ==============  ==============

(after repair, estimated)

The final database of ``clock_taps_3`` (setup +0.18 ns, hold +0.15 ns slow and
+0.03 ns fast in the flow's own tables) gave:

.. code-block:: text

   clock_report: earliest 1.765 ns at u_mem_hist.gen_256.u_sram/A_CLK
   clock_report: latest   2.214 ns at u_mem_frame1_odd.b_dout[17]_reg/CLK
   clock_report: west band      1669     1.979     2.175     0.196
   clock_report: north band     2739     2.003     2.213     0.210
   clock_report: south band     1093     2.027     2.214     0.187
   clock_report: macro pins       12     1.765     1.901     0.136
   clock_report: insertion_delay_ns 2.214 limit 2.7
   clock_report: skew_ns 0.448 limit 0.6
   clock_report: PASS

Its hand-off views are the ones committed in ``views/`` before the clean rebuild.

Not done
--------

Clock nets are routed in the same detailed routing pass as the signals, not before
them, and they are not held fixed through the routed repair: in ``clock_taps`` the
repair's routing left five clock nets open where it had taken the double-width rule
off, and two in ``clock_taps_3``; the ECO stage found and rerouted them
(``flow/spef_opens.py``). No
latency balancing on the routed database was needed.
