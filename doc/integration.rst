Integration notes
=================

``pointer_agc`` is a flat IHP SG13G2 hard macro of 1,962.24 by 1,239.84 um
with six two-port SRAM macros inside. It runs almost entirely on ``clk_smp``
(122.88 MHz), with a register port on the asynchronous ``clk_cfg`` (up to
40 MHz). This page tells you how to place, connect, clock, power and test it
in your chip. The behaviour at the ports and the registers is given in the
Pointer-AGC interface description.

The views of record are those of release 1.5, commit ``215bd50`` (written in
run ``antenna_diodes`` and committed in ``59c9ba3``), and were rebuilt and
signed off in run ``release_1_5`` (``runs/30_release_1_5.rst``). Release 1.4's views
(commit ``8b0d934``, run ``release_1_4``) are superseded.


Views
-----

``make views`` writes every view from the final database into
``build/flow/views/`` and then checks them. The LEF, the six Liberty files
and the two SDC files are also kept in ``views/``. Sign-off compares those
copies with the rebuild, so a stale copy fails the sign-off run. After a run
of record, ``make views-update`` copies the rebuilt ones into ``views/``.

==================================  ==============  ==========================================
File                                Kept in         Content
==================================  ==============  ==========================================
``pointer_agc.lef``                 ``views/``      abstract with pins, supply stripes and
                                                    obstructions
``pointer_agc_slow.lib``            ``views/``      functional timing model at 1.08 V, 125 C
``pointer_agc_typ.lib``             ``views/``      functional timing model at 1.20 V, 25 C
``pointer_agc_fast.lib``            ``views/``      functional timing model at 1.32 V, -40 C
``pointer_agc_shift_slow.lib``      ``views/``      scan-mode timing model at 1.08 V, 125 C
``pointer_agc_shift_typ.lib``       ``views/``      scan-mode timing model at 1.20 V, 25 C
``pointer_agc_shift_fast.lib``      ``views/``      scan-mode timing model at 1.32 V, -40 C
``pointer_agc_func.sdc``            ``views/``      the block's functional constraints
``pointer_agc_shift.sdc``           ``views/``      the block's scan shift constraints
``pointer_agc.gds``                 build only      layout, cells and SRAM macros included
``pointer_agc.v``                   build only      final netlist, scan chains stitched
``pointer_agc_slow.spef``,          build only      extracted parasitics, capacitance scaled
``pointer_agc_fast.spef``                           by 1.12 (slow) and 0.88 (fast)
``pointer_agc_*.ports``             build only      worst slack of each port in the session
                                                    that wrote the model of the same name
==================================  ==============  ==========================================

Use the functional models whenever ``scan_mode`` is 0, which covers every
mission mode. Use the shift models for scan test, in shift and in capture,
with your test-mode constraints. Each model is written in an OpenROAD session
that loads only its own corner, with the final parasitics and the constraints
of its mode (functional, or scan shift with ``scan_mode`` at 1). The driving
cell and the load that those constraints put on the block edge are left out,
so your own drivers and loads apply and every arc counts from an ideal clock
edge at the block's clock pin. ``scan_en`` is left free in both modes, so
every model carries the setup and hold of ``scan_en`` and ``scan_in``. The
twelve notch word bits that tie cells drive (bits 2 to 0 of each word) have no
arc.

The two kinds of model differ only in the arcs of the resets, as described
under Test. Each model's library comment gives the mean register arrival of
each clock at its corner, counted from the same ideal edge. The port budgets
count from that arrival.

The block's own constraints count its port budgets from the register whose
clock arrives nearest the mean of all registers. In the SDC files of
``views/`` that register's clock pin is written out by name, chosen on the
final layout with all three corners loaded, so the files can be read without
the sign-off tool. Use them to time the block's netlist with its SPEF inside
your chip, or to rerun its own timing.

The check of ``make views`` (``flow/check_views.py``, report in
``build/flow/reports/check_views.txt``) fails when any of the following does
not hold:

* Every port is a LEF pin on the edge and layer of the floorplan's pin table.
* ``VDD`` and ``VSS`` are on TopMetal1 only, and no shape is on TopMetal2.
* The LEF outline equals the die of the final DEF.
* Each Liberty model has every port, with setup and hold arcs on every
  budgeted input and a clock-to-output arc on every budgeted output, both
  against the clock of the port's budget in the model's mode. The resets need
  no hold arc, and a port that the mode holds constant or a tie cell drives
  needs no arc.
* Each model gives the mean register arrival of both clocks, and each lies
  within that clock's clock tree path arcs.
* Each arc meets its budget by the relations under Port budgets, to within
  their tolerance. Ports that the mode holds constant and the resets, which
  the constraints bound by a maximum delay instead, are left out.
* The slack of each of those relations lies within its tolerance of the
  port's slack in the session that wrote the model. The ``.ports`` file
  beside the model has a line for every such relation, and every line in it
  belongs to an arc of the model.
* Each shift model has the setup and hold of every ``scan_in`` bit and the
  clock-to-output of every ``scan_out`` bit against its chain's clock and no
  other, the setup and hold of ``scan_en`` against both clocks, and the
  release of each reset against its own clock.


Placement and pins
------------------

Place the block unmirrored, with its west edge toward the converter and the
RF control serializer and its east edge toward the report receiver and the
register master. ``clk_smp`` enters at the southwest corner.

Every signal pin is a 0.3 um wide, 1 um deep shape on the edge. Positions are
the pin centres, measured along the edge from the southwest corner, and bus
bit 0 is nearest that corner.

=======  ======  ===================================  ===================
Edge     Layer   Ports, in order                      Position (um)
=======  ======  ===================================  ===================
West     Metal3  ``clk_smp``                          16.38
West     Metal3  ``rst_smp_n``                        30.24
West     Metal3  ``smp_valid``                        44.52
West     Metal3  ``smp_data[23:0]``                   58.38 to 380.94
West     Metal3  ``gain_strobe``                      395.22
West     Metal3  ``gain_code[5:0]``                   409.08 to 479.22
West     Metal3  ``notch_enable[3:0]``                493.08 to 535.08
West     Metal3  ``notch0_word[11:0]``                549.36 to 703.50
West     Metal3  ``notch1_word[11:0]``                717.78 to 871.92
West     Metal3  ``notch2_word[11:0]``                885.78 to 1,040.34
West     Metal3  ``notch3_word[11:0]``                1,054.20 to 1,208.34
East     Metal3  ``clk_cfg``, ``rst_cfg_n``,          656.88 to 664.02
                 ``reg_req``, ``reg_write``
East     Metal3  ``reg_addr[7:0]``                    666.54 to 683.34
East     Metal3  ``reg_wdata[31:0]``                  685.44 to 758.94
East     Metal3  ``reg_ack``                          761.46
East     Metal3  ``reg_rdata[31:0]``                  763.56 to 837.06
East     Metal3  ``rpt_ready``, ``rpt_valid``         839.58 to 842.10
East     Metal3  ``rpt_data[63:0]``                   844.20 to 993.72
South    Metal2  ``scan_en``, ``scan_mode``           49.44 to 65.76
South    Metal2  ``scan_in[7:0]``                     82.08 to 195.84
South    Metal2  ``scan_out[7:0]``                    212.16 to 326.40
South    Metal2  ``bist_start``, ``bist_done``        342.72 to 358.56
South    Metal2  ``bist_fail[5:0]``                   374.88 to 456.48
=======  ======  ===================================  ===================

West pins are about 14 um apart, east pins about 2.3 um and south pins about
16.3 um. The north edge has no pins.

The supply pins are the block's vertical TopMetal1 stripes, 2.2 um wide, which
run over the full height of the core. ``VDD`` has 26 stripes and ``VSS`` 27,
one of them a short piece near the north edge. Each net repeats every
75.6 um, and a ``VDD`` stripe lies 6.2 um east of each full ``VSS`` stripe.

The LEF obstructs Metal1 to TopMetal1 over the block, from the south edge up
to 1,229.13 um, and your router must reach the pins from outside the outline.
The strip above that, along the north edge, holds no shape of the block.
TopMetal2 is left free over the whole block for your grid and your signals.
Drop ``VDD`` and ``VSS`` from your TopMetal2 straps onto the TopMetal1
stripes with TopVia2. The obstruction on TopMetal1 covers the stripes too, so
your tool must accept vias onto pin shapes inside an obstruction.


Clocks and resets
-----------------

``clk_smp`` runs at 122.88 MHz, the converter rate, and its tree is balanced
inside the block. The specification limits its insertion delay to 2.7 ns and
its skew to 0.6 ns at the slow corner, so that you can balance the front end's
sample timing against it. Use the figures below, or the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the Liberty models, in your own balancing.

==========================================  =======  ===========================
``clk_smp`` at the slow corner              Limit    Run ``release_1_5``
==========================================  =======  ===========================
Insertion delay, latest register            2.7 ns   2.156 ns
Skew, own clock report                      0.6 ns   0.410 ns
Mean arrival at the registers (sign-off)             1.889 ns
==========================================  =======  ===========================

The mean arrival was 1.212 ns at the typical corner and 0.836 ns at the fast
corner. The skew counts every register and the 12 macro clock pins. The macros
are clocked on purpose ahead of the registers (their clock pins at 1.746 to
1.856 ns), so the registers alone spread over 0.259 ns (1.897 to 2.156 ns).

``clk_cfg`` runs at up to 40 MHz and has no phase or frequency relation to
``clk_smp``. Do not balance the two clocks against each other. Every
crossing goes through the block's own synchronizers and held registers, and
the block's constraints bound each crossing to one sample period. The mean
``clk_cfg`` arrival at the slow corner was 0.857 ns in run ``release_1_5``. In scan shift both clocks run at 25 MHz.

``rst_smp_n`` and ``rst_cfg_n`` are active low. You may assert each one at any
time, without a clock. The block releases each through a two-flop
synchronizer on its own clock, so the clock must run for the release to take
effect, and you may release the two resets in either order. Note the
following:

* While either domain is in reset, the register port acknowledges only an
  access that was completed before the reset (Pointer-AGC interface, Register
  port). A request that you hold across a reset and that was not acknowledged
  before it is served once both domains are out of reset. One that was
  acknowledged is not served again after a ``rst_smp_n`` reset, and is taken as
  a new request after a ``rst_cfg_n`` reset. The port needs no least
  ``rst_smp_n`` pulse width.
* After ``rst_smp_n`` is released, the block clears its histogram memory in a
  sweep that ends as the Pointer-AGC specification gives (Magnitude
  histogram). No dwell starts before the sweep ends, and a ``bist_start``
  edge during the sweep is ignored.
* With ``scan_mode`` at 1 the synchronizers are bypassed, and the reset pins
  reach the flops directly.


Port budgets
------------

The block was signed off against the budgets below at the slow, typical and
fast corners, with 5% on-chip variation, 0.25 ns setup and 50 ps hold
uncertainty, an ``sg13g2_buf_4`` driving each input and 10 fF on each output.
Each budget counts from the mean clock arrival at the block's registers, not
from the clock pin. When your tree gives the outside register the same
arrival, an input budget is the time from that register's clock edge to the
block pin, and an output budget is the time from the block pin to the outside
register's edge, its setup included. Every minimum is 0. For an output this
means that your path from the pin must cover the outside register's hold
time.

================================  ==========================================  ========  ========
Interface                         Ports                                       Clock     Budget
================================  ==========================================  ========  ========
Sample stream, in                 ``smp_data``, ``smp_valid``                 clk_smp   3.3 ns
Gain code, out                    ``gain_code``, ``gain_strobe``              clk_smp   4.4 ns
Notch words, out                  ``notch0_word`` to ``notch3_word``,         clk_smp   3.7 ns
                                  ``notch_enable``
Dwell reports, out                ``rpt_data``, ``rpt_valid``                 clk_smp   3.7 ns
Dwell reports, in                 ``rpt_ready``                               clk_smp   3.7 ns
Register port, in                 ``reg_req``, ``reg_write``, ``reg_addr``,   clk_cfg   12.5 ns
                                  ``reg_wdata``
Register port, out                ``reg_ack``, ``reg_rdata``                  clk_cfg   12.5 ns
Memory BIST, in and out           ``bist_start``, ``bist_done``,              clk_smp   4.069 ns
                                  ``bist_fail``
Scan, functional mode             ``scan_en``, ``scan_mode``, ``scan_in``     clk_smp   4.069 ns
                                  and ``scan_out`` bits 0 to 6
Scan, functional mode             ``scan_in[7]``, ``scan_out[7]``             clk_cfg   12.5 ns
Every port, scan shift mode       all but the clocks                          own       20 ns
================================  ==========================================  ========  ========

The sample stream's 3.3 ns and the gain code's 4.4 ns are the tight ones: the
gain code travels to a distant serializer, and the block leaves it only
3.738 ns of the 8.138 ns cycle. The resets have no budget of their own. Their
assertion is bounded to one period of their own clock from the pin, 8.138 ns
for ``rst_smp_n`` and 25 ns for ``rst_cfg_n``, input delays of 4.069 ns and
12.5 ns included, and they have no hold check.

Budgets in the Liberty models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A model's arcs count from the clock edge at the block's pin, and each one
already contains the clock insertion delay of the registers behind the port.
For a register with clock insertion delay L, setup and hold times s and h,
clock-to-Q delay q and data delay d between it and the pin, OpenROAD's
``write_timing_model`` forms the arcs over all the registers that a port
reaches:

* the setup arc S, the largest d - L + s, with the latest data delay
* the hold arc H, the largest L - d + h, with the earliest data delay
* the clock-to-output arc A, the largest L + q + d, as a table over the load
  on the pin

The budgets count from the mean register arrival M in the model's library
comment, which lies between the model's ``min_clock_tree_path`` and
``max_clock_tree_path`` (the macros, clocked early, set the minimum). With T
the period of the port's clock and U the setup or hold uncertainty of the
mode, the model meets the budgets D_max and D_min when:

.. code-block:: text

   M + D_max + S    <=  T - U_setup        input, setup
   H                <=  M + D_min - U_hold  input, hold
   A(10 fF) + D_max <=  T - U_setup + M    output

The difference between the two sides is the port's slack in the model. The
model has no derates and no driving cell, so for an input it lies above the
slack that sign-off finds. For an output it can lie slightly below, because
the model's lumped load table overstates the delay into a resistive port net.
The view check therefore holds the input relations to 0 and the output
relation to -0.03 ns. Ports that a mode holds constant were never timed
against that mode's budget and are left out, and so are the resets, whose
budget gives way to the maximum delay above.

These bounds catch only an arc that an error takes past its budget. The view
check also compares each arc with the block's own timing of its port in the
session that wrote the model. After writing the model, that session times
every port with OpenROAD in the model's conditions: the mode's constraints
with ``scan_en`` free, no derates, an ideal edge at every input and the
constraints' 10 fF on every output. It writes the worst slack of each port
against each clock into the ``.ports`` file beside the model. The slack of
each relation above must lie within the tolerance below of the slack in that
file, so an arc that is wrong in either direction fails. The differences come
from the six models written from the final database of run ``release_1_5``,
in ns, model less timing. The shift models give the
same figures as the functional ones.

============  =================  =================  =================  =========
Check         Slow               Typical            Fast               Tolerance
============  =================  =================  =================  =========
Input setup   +0.017 to +0.019   +0.012 to +0.016   +0.010 to +0.014   0.05
Input hold    +0.017 to +0.021   +0.014 to +0.018   +0.011 to +0.015   0.05
Output        -0.017 to +0.031   -0.015 to +0.016   -0.013 to +0.006   0.08
============  =================  =================  =================  =========

The inputs lie above the timing by a fixed amount for each corner and clock,
because the timing launches an input at the late or early clock arrival of the
reference register, and the model at the mean arrival. The outputs lie on both
sides, because the model adds the load to the output buffer as a lumped
capacitance, while the timing sees it through the resistance of the port net.
An arc that is 0.2 ns off leaves its difference at least 0.169 ns from zero,
over twice the output tolerance and over three times the input one.

The models give the latest clock-to-output only. Your hold check at a register
that a block output feeds must therefore rest on the output budgets' minimum
of 0, and not on the model's arc.

The fast models give the hold that each input needs at the block's pin after
the clock edge there. A budget minimum of 0 leaves M - U_hold - H of it to
your own path. The figures below come from the fast functional model of run
``release_1_5``. The shift models give the same holds.

============================  ========  ==============  ===================
Inputs                        Clock     Hold at pin     Left by the budget
============================  ========  ==============  ===================
``smp_data``                  clk_smp   0.612 ns        0.155 ns
``smp_valid``                 clk_smp   0.386 ns        0.382 ns
``rpt_ready``                 clk_smp   0.402 ns        0.366 ns
``bist_start``                clk_smp   0.441 ns        0.327 ns
``scan_in`` bits 0 to 6       clk_smp   0.618 ns        0.149 ns
``scan_en``                   clk_smp   0.480 ns        0.288 ns
``reg_req``                   clk_cfg   0.126 ns        0.185 ns
``reg_write``                 clk_cfg   -0.026 ns       0.337 ns
``reg_addr``                  clk_cfg   -0.015 ns       0.326 ns
``reg_wdata``                 clk_cfg   -0.011 ns       0.322 ns
``scan_in[7]``                clk_cfg   -0.009 ns       0.320 ns
``scan_en``                   clk_cfg   -0.358 ns       0.669 ns
============================  ========  ==============  ===================

The mean register arrival M of that model is 0.8177 ns for ``clk_smp`` and
0.3610 ns for ``clk_cfg``. It lies below sign-off's figures under Clocks and
resets because sign-off counts the ``sg13g2_buf_4`` that drives the clock pin
in the block's constraints.


Power
-----

The specification limits the static IR drop to 3% per rail, for the path from
your pads to every cell of the block. The block's own drop and your grid's
drop add, so your grid may drop at most 3% less the block's own figure at the
block's TopMetal1 stripes. The block's sign-off took its stripes as ideal
supplies.

=====================================  =====  ===============================
Figure                                 Limit  Run ``release_1_5``
=====================================  =====  ===============================
Static IR drop, ``VDD``, estimate      3%     0.075% (0.90 mV)
Static IR drop, ``VSS``, estimate      3%     0.075% (0.90 mV)
Left to your grid, each rail           3%     2.92%
Workload power, typical, estimate             44.3 mW (SRAMs 9.5 mW, clock
                                              tree 7.6 mW)
=====================================  =====  ===============================

The power comes from the testbench's workload run (sustained full-rate
samples, four frames a dwell, clip bursts) at the typical corner, and is about
37 mA at 1.2 V.


Test
----

Scan runs with ``scan_mode`` at 1 for the whole test and ``scan_en`` at 1
while shifting, with both clocks at 25 MHz. Chains 0 to 6 hold ``clk_smp``
flops and chain 7 the ``clk_cfg`` flops. No chain mixes the two clocks. The
two test pins act as follows:

=============  =====  =========================================================
Pin            Value  Effect
=============  =====  =========================================================
``scan_mode``  0      each reset pin reaches only the two flops of its
                      synchronizer, which pass the release on two edges later
``scan_mode``  1      the synchronizers are bypassed, and each reset pin
                      drives the reset of every flop of its clock directly
``scan_en``    0      the flops take their functional inputs, and every clock
                      gate follows its functional enable
``scan_en``    1      the flops take their scan inputs, and every clock gate
                      is held open by its test enable
=============  =====  =========================================================

==========  ===============  ================  ========  ============================
Chain       Input            Output            Clock     Length in ``release_1_5``
==========  ===============  ================  ========  ============================
0 to 6      ``scan_in[i]``   ``scan_out[i]``   clk_smp   787 flops each
7           ``scan_in[7]``   ``scan_out[7]``   clk_cfg   84 flops
==========  ===============  ================  ========  ============================

The chains are stitched by location, so their lengths can change between
layouts. ``make scan-sim`` prints the lengths of the final netlist and shifts a
pattern through every chain. Only shift is a sign-off mode. Capture runs the
functional paths, which were signed off at 122.88 MHz with ``scan_mode`` at 0.
Hold ``scan_en`` and ``scan_mode`` at 0 in functional operation.

Time the test modes with the shift models. They hold ``scan_mode`` at 1 and
leave ``scan_en`` free, so they serve shift and capture alike. Their reset
arcs describe the bypass: the release of each reset against its own clock is
the rise constraint of a ``setup_rising`` arc on the reset pin, because
``write_timing_model`` writes a recovery check that way. The shift
constraints drop the hold check of the resets, as the functional ones do, so
the models have no removal arc, and the block's sign-off does not bound a
release that comes shortly after a clock edge. Hold both resets high while the
test clocks run, in shift and in capture. To reset the flops in scan mode,
assert and release a reset with both clocks stopped, and release it at least
the time below ahead of the next rising edge of its clock. The figures come
from the shift models of run ``release_1_5``.

=============  ========  ==============  ==============
Reset          Clock     Release, slow   Release, fast
=============  ========  ==============  ==============
``rst_smp_n``  clk_smp   3.134 ns        1.038 ns
``rst_cfg_n``  clk_cfg   0.403 ns        0.115 ns
=============  ========  ==============  ==============

``rst_smp_n`` also reaches the register port as data in the ``clk_cfg``
domain, through a two-flop synchronizer, so every model also has an arc from
``rst_smp_n`` to ``clk_cfg``.

The memory test runs March C- on all six SRAMs at once. You start it as
follows:

1. Leave ``CONTROL.RUN`` at 0 and wait until the sequencer, the histogram
   sweep and any earlier test are idle (``STATUS`` bits 0 to 2 read 0).
2. Raise ``bist_start`` for at least one ``clk_smp`` cycle. The block takes
   its rising edge, and ignores an edge at any other time.
3. The test takes 5,126 ``clk_smp`` cycles. ``bist_done`` then rises
   and stays high until the next accepted start.
4. ``bist_fail[i]`` is 1 when memory ``i`` gave a wrong word: 0 and 1 frame 0
   even and odd, 2 and 3 frame 1 even and odd, 4 bin powers, 5 histogram. The
   same bits read in ``BIST_STATUS``.

A histogram sweep follows the test, up to cycle ``h + 257``, where ``h`` is
the cycle that the rise of ``bist_done`` begins (Pointer-AGC interface, Memory
BIST). A reset of ``clk_smp`` or the next accepted start clears ``bist_done``
and ``bist_fail``.


Estimates
---------

The following figures rest on an abstract or on a model that stands in for a
missing one, and are estimates:

* The Liberty models are themselves timing abstracts of the block, written
  from one corner each.
* At the fast corner the SRAMs are timed with their -55 C view, because the
  kit has none at -40 C.
* The IR drop counts the SRAMs at the supply pins of their abstracts, with
  their internal grid left out.
* The power takes the SRAMs from their Liberty view at the typical corner,
  and the activity from a run without cell delays, which leaves glitches out.
* DRC and LVS take the SRAMs as the kit's black boxes.
