Release 1.0: one clean make signoff
===================================

Run ``release_1_0``: a fresh clone of commit ``906b71a`` with an empty ``build/``,
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. Every stage was built in this run.

=====================  ==========
Stage                  Seconds
=====================  ==========
synthesis              67
netlist to placement   246
scan stitching         27
clock tree             103
repair after the tree  92
global routing         476
detailed routing       1,450
routed repair          1,581
routed ECO             463
final stage            59
GDS                    68
views and their check  180
own checks             165
sign-off command       about 2,450 (DRC decks 2,448)
=====================  ==========

The placement, the clock tree, the global route, the final timing tables and the six
committed views came out identical to those of the trial ``clock_taps_3`` (the same
flow, clock tree and later stages at 6 threads): the views in ``views/`` equal the
rebuild byte for byte.

Flow
----

The routed repair buffered 23 nets near their slew or capacitance limit (42
buffers), inserted 10 hold buffers and took the double-width rule off 458 clock nets
before routing again. Two clock nets came out of it open, and the ECO stage routed
them again:

.. code-block:: text

   route_eco: 2 open nets: clknet_2_1_0_u_decision.config_clk {clknet_2_1_0_u_report.gen_entry\[7\].entry_clk}
   route_eco: 0 violations left by the router
   route_eco: 0 nets over the antenna ratio
   final: slow   setup     0.180      0.000         0
   final: fast   hold      0.030      0.000         0
   spef_opens: 0 of 45488 nets open

Own checks
----------

All passed (``signoff: own checks: PASS``): the four-state reset check, the scan shift
through all eight chains (5,582 scan flops, chains of 786 down to 81), the open-net
check, the floorplan check, the view check, and the three reports below.

.. code-block:: text

   clock_report: earliest 1.765 ns at u_mem_hist.gen_256.u_sram/A_CLK
   clock_report: latest   2.214 ns at u_mem_frame1_odd.b_dout[17]_reg/CLK
   clock_report: region        sinks  earliest    latest    spread
   clock_report: west band      1669     1.979     2.175     0.196
   clock_report: north band     2739     2.003     2.213     0.210
   clock_report: south band     1093     2.027     2.214     0.187
   clock_report: macro pins       12     1.765     1.901     0.136
   clock_report: insertion_delay_ns 2.214 limit 2.7
   clock_report: skew_ns 0.448 limit 0.6
   clock_report: PASS

Freeze enable and sample bus, worst slack in ns by destination unit, final routed
database with extracted parasitics (``flow/freeze_report.tcl``). The last column
counts the registers and clock gates of each unit that the netlist walk finds the
freeze reaching; none is missing from the timed endpoints.

.. code-block:: text

   freeze_report: the freeze reaches 107 registers and clock gates of the units in the netlist
   freeze_report: enable unit           slow_setup slow_hold fast_setup fast_hold  reached
   freeze_report: enable wideband           2.350     0.720     5.860     0.230        9
   freeze_report: enable channel_0          1.650     0.720     5.570     0.220        1
   freeze_report: enable histogram          2.690     0.870     5.970     0.270        1
   freeze_report: enable fft_capture        5.730     1.230     7.050     0.390        4
   freeze_report: enable dwell_counter      1.440     0.500     5.650     0.120       92
   freeze_report: 107 registers reached by the freeze, 0 missing from the report
   freeze_report: bus    unit           slow_setup slow_hold fast_setup fast_hold  reached
   freeze_report: bus    wideband           6.580     0.530     7.340     0.150        -
   freeze_report: bus    channel_0          6.610     0.540     7.350     0.150        -
   freeze_report: bus    histogram          6.420     0.550     7.290     0.150        -
   freeze_report: bus    fft_capture        6.580     0.540     7.400     0.160        -
   freeze_report: bus    dwell_counter      3.260     1.570     6.160     0.540        -
   freeze_report: PASS

SRAM read paths (``flow/sram_path_report.tcl``), worst slack in ns:

.. code-block:: text

   sram_path_report: u_mem_bins.gen_512.u_sram          512x32     0.740     5.960     5.290     2.100
   sram_path_report: u_mem_frame0_even.gen_256.u_sram   256x32     2.150     4.650     5.800     1.610
   sram_path_report: u_mem_hist.gen_256.u_sram          256x32     2.200     4.580     5.810     1.580
   sram_path_report: PASS

Sign-off
--------

The whole ``make`` took 7,379 s and returned 0. The sign-off command:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  bench        16 of 16 items passed, 31 s
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 633 s
   PASS  lvs          11 of 11 items passed, 845 s
   PASS  drc          3 of 3 items passed, 2448 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pointer_agc: 30 passed; not applicable: frozen, levels, faults, record

Its figures: setup +0.311 ns (slow corner, ``rpt_ready`` to the report FIFO's offer
gate), hold +0.061 ns (fast corner), ``clk_smp`` mean arrival 1.981 ns with 0.228 ns of
skew over the registers that it counts, port skew 0.083 ns, clock-pin slew 54.5 ps at
typical, IR drop 0.087% on ``VDD`` and 0.098% on ``VSS``, workload power 60.6 mW (clock
tree 22.5 mW, SRAMs 9.5 mW), 29 of 30 mutants and 19 of 20 control mutants caught,
99.4% of lines and 97.4% of branches covered, die area 2,432,864 um2 against the goal
of 2,440,000. ``runs/signoff.csv`` is its ``--record`` output.

The release bars on the same build, ``signoff run signoff/pointer_agc.toml --release
-j 14``, in the same checkout after the run:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        39 of 39 items passed, 131 s
   PASS  lvs          11 of 11 items passed, 808 s
   PASS  drc          3 of 3 items passed, 889 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pointer_agc: 31 passed; not applicable: frozen, levels, faults

It took 897 s at 14 threads, and its figures equal those of the run of record, so the
record check passed against ``runs/signoff.csv``. Nothing stands in
``signoff/pending``.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed on commit ``2b0b5d4``, the
first commit after the release commit, in 617 s.

Violations by class
-------------------

==================  ===================================  ===================================
Class               Before (``clean_signoff_3``,         Release 1.0
                    ``clock_taps``)
==================  ===================================  ===================================
Timing              setup +0.407 ns, hold +0.066 ns      setup +0.311 ns, hold +0.061 ns
Own clock report    skew 0.815 ns (limit 0.6)            skew 0.448 ns, insertion 2.214 ns
Electrical          no miss                              no miss
Antenna             0 nets                               0 nets
Routing             0; 3 clock nets reopened by the      0; 2 clock nets reopened by the
                    routed repair, rerouted by the ECO   routed repair, rerouted by the ECO
DRC and LVS         0 markers, clean; one short in       0 markers, clean
                    ``clock_taps`` (below)
Power grid          IR drop 0.14%                        IR drop 0.098%
Goals               die area goal not yet locked         die area 2,432,864 um2 (goal 2,440,000)
==================  ===================================  ===================================

In run ``clock_taps`` sign-off's LVS found one short, between ``net16945`` and
``_17610_`` (south band, about x 1,228 to 1,507 um, y 202 to 210 um), where its own
routing check and the router found none. A connectivity trace of that run's GDS in
KLayout (Metal1 to Metal5 with their vias, contacts, poly and diffusion cut by the
gates, over a 410 x 150 um window around both nets) found the two nets apart. The
cause was not found. Runs ``clock_taps_3`` and ``release_1_0``, with a different
routing there, passed LVS.
