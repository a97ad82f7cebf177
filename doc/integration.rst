Integration notes
=================

``pointer_agc`` is delivered as a hard macro for the SoC's top level. This page
lists what you get and what the block expects of the chip around it. Ports,
registers and reports are in ``doc/interface.rst``.


Views
-----

``make views`` writes every view into ``build/flow/views/`` from the final
database.

======================================  =============================================
File                                    Content
======================================  =============================================
``pointer_agc.gds``                     layout, SRAM macros and cells included
``pointer_agc.lef``                     abstract, pins on Metal2 and Metal3,
                                        supply pins on TopMetal1
``pointer_agc_slow.lib``,               timing models at 1.08 V 125 C, 1.20 V 25 C
``pointer_agc_typ.lib``,                and 1.32 V -40 C, each written in a session
``pointer_agc_fast.lib``                with only its own corner loaded
``pointer_agc.v``                       final netlist, scan chains stitched
``pointer_agc_slow.spef`` and others    extracted parasitics of each corner, the
                                        capacitance scaled by 1.12 (slow), 1.0
                                        (typical) and 0.88 (fast)
``pointer_agc_func.sdc``,               the block's own constraints by mode
``pointer_agc_shift.sdc``
======================================  =============================================

The timing models are written with an ideal drive on every input and no load
on the outputs, so your own drivers and loads apply and no driving cell is
counted twice. The block's SDC files source the sign-off tool's
``sdc.tcl`` for ``at_mean_arrival``. At the top level you replace that with
your own clock references.


Placement and routing
---------------------

The block is about 1,962 by 1,240 um, long side east to west. Signals use
Metal1 to Metal5 inside it. TopMetal1 carries the block's VDD and VSS stripes,
which are its supply pins. TopMetal2 is free over the whole block, so that the
chip's grid can cross it there. Connect VDD and VSS from TopMetal2 down to the
TopMetal1 stripes.

Place the block with its west edge toward the converter and the RF control
serializer. ``clk_smp`` enters at the southwest corner, and the sample, gain and
notch pins lie along the west edge in that order from south to north. The
report and register pins lie on the east edge within the north half. Scan and
BIST pins lie on the south edge under the west band.


Clocks and resets
-----------------

``clk_smp`` (122.88 MHz) and ``clk_cfg`` (up to 40 MHz) are asynchronous, and
the block holds its own synchronizers. Drive each reset low asynchronously. The
block releases each one through a synchronizer in its own domain, so you may
release them in any order and at any time. The block's sample-clock insertion
delay is within the specification's 2.7 ns, and port timing counts from the
mean clock arrival at the port registers, so a top-level tree can balance the
block against its neighbours with one latency figure.

The budgets at the block's ports are those of the specification: 3.3 ns on the
sample inputs, 4.4 ns on the gain outputs, 3.7 ns on the notch words and the
report port, and 12.5 ns on the register port, all in functional mode.


Power
-----

The static IR-drop limit of the specification is 3% per rail for the chip as a
whole, and the block's own drop adds to the chip grid's. Give the block's share
to the block's sign-off (``ir_drop_pct`` in ``signoff/pointer_agc.limits.toml``)
and keep the rest for the chip's grid from the pads to the block's TopMetal1
stripes.


Test
----

Hold ``scan_en`` and ``scan_mode`` at 0 in functional operation. Scan shift runs
at 25 MHz on both clocks. Chains 0 to 6 hold ``clk_smp`` flops and chain 7 the
``clk_cfg`` flops. The memory test starts on a rising edge of ``bist_start``
while ``RUN`` is 0 and the block is idle, and takes about 5,100 cycles.
