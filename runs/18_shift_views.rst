Shift-mode timing models and the budget relation of the view check
==================================================================

Run ``shift_views`` wrote the hand-off views with ``make views THREADS=4`` in a
flow folder of its own, whose final database, DEF, netlist, GDS and SPEFs are
links to those of run ``release_1_0``. The final database and the GDS were
passed to make with ``-o``, so no flow stage ran. A second ``make views`` from
an empty views folder took 6 min 6 s and wrote the same six Liberty files byte
for byte. The LEF and both SDC files equal those in ``views/``.

Cause
-----

The release had Liberty models of the functional mode only. Nothing described
scan mode, where the resets reach every flop straight from their pins, and the
view check held each arc to a bound with the least or the largest clock
insertion and no uncertainty. That bound let an arc pass up to 0.6 ns past its
budget.

Working out the relation showed that the functional models did not have the
ideal drive and the empty load that the script set. ``set_drive 0`` leaves the
SDC's driving cell in place, and a ``set_load`` after the SDC's is not timed
until the parasitics are read again. In sessions on the release database at
the slow corner (slew, delay and time at the clock pin, and the load and
arrival at an output):

.. code-block:: text

   after set_drive 0:        0.0548  0.0273  0.0273 ^ clk_smp (in)           mean 1.9799 ns
   SDC without the driver:   0.0000  0.0000  0.0000 ^ clk_smp (in)           mean 1.9274 ns
   after set_load 0:         0.0113 ... 4.1625 ^ bist_fail[2] (out)
   after reading the SPEF:   0.0013 ... 4.1136 ^ bist_fail[2] (out)

The release models therefore counted the ``sg13g2_buf_4`` at the clock pin
into every arc and the 10 fF load into every clock-to-output arc.

Fix
---

``flow/views.tcl`` now reads each mode's constraints from a scratch copy
without the driving cell and load lines, and fails unless it finds exactly one
of each. It measures the mean register arrival of both clocks in the same
session and keeps it in the library comment. ``make views`` writes
``pointer_agc_shift_slow.lib``, ``pointer_agc_shift_typ.lib`` and
``pointer_agc_shift_fast.lib`` from the shift constraints, one session each,
with ``scan_en`` freed as in the functional models, and lists them among the
views that ``make views-update`` copies.

The view check now holds each budgeted port to the relations derived in the
integration notes (Port budgets, Budgets in the Liberty models), with the mean
arrival from the library comment, the uncertainties and the load from the
mode's constraints, and a tolerance set from the measurement below. It also
requires the scan and reset arcs of each shift model on the right clock.

Results
-------

Every model has 82 ``setup_rising``, 79 ``hold_rising``, 160 ``rising_edge``
and two clock tree path arcs on each clock. Of these, each shift model has on
its scan and reset pins 12 setup (8 ``scan_in``, ``scan_en`` on both clocks,
both resets), 10 hold and 8 clock-to-output arcs. The shift models differ from
the functional ones only in the reset arcs, since ``scan_mode`` drives the
reset bypass and nothing else. They have no removal arc, because the shift
constraints drop the hold check of the resets.

===============================================  ====================  ==================
Figure                                           ``release_1_0``       ``shift_views``
===============================================  ====================  ==================
Liberty models                                   3                     6
``clk_smp`` max clock tree path, slow            2.108 ns              2.054 ns
``clk_smp`` mean register arrival, slow          1.981 ns (sign-off)   1.927 ns
``gain_code[0]`` clock to output at 1 fF, slow   3.035 ns              2.930 ns
``smp_data[11]`` hold, fast                      0.668 ns              0.654 ns
``rst_smp_n`` release to ``clk_smp``, slow       -1.131 ns (func)      3.554 ns (shift)
``rst_cfg_n`` release to ``clk_cfg``, slow       -0.329 ns (func)      0.319 ns (shift)
===============================================  ====================  ==================

Least slacks of the relations in the new report (functional models; the shift
models have the same holds and at least 16.1 ns elsewhere):

.. code-block:: text

   pointer_agc_slow: input setup  clk_smp   34 bits, least slack   0.544 ns (rpt_ready), tolerance 0.0 ns
   pointer_agc_slow: output       clk_smp  126 bits, least slack   1.645 ns (bist_fail[2]), tolerance 0.03 ns
   pointer_agc_fast: input hold   clk_smp   34 bits, least slack   0.178 ns (smp_data[11]), tolerance 0.0 ns
   pointer_agc_fast: input hold   clk_cfg   43 bits, least slack   0.192 ns (reg_req), tolerance 0.0 ns

To set the tolerance, each port's slack in the model was compared with the
port's worst slack from ``find_timing_paths`` in an OpenROAD session of each
corner on the same database and SPEF, from a scratch script that is not kept.
The table gives the model's slack less that slack, in ns, over all budgeted
ports but the constant ones and the resets.

=======  ================================  =================  =================  =================
Corner   Timing                            Input setup        Input hold         Output
=======  ================================  =================  =================  =================
slow     ideal drive, no derates           +0.017 to +0.021   +0.018 to +0.024   -0.060 to +0.033
typ      ideal drive, no derates           +0.012 to +0.022   +0.014 to +0.024   -0.047 to +0.017
fast     ideal drive, no derates           +0.009 to +0.015   +0.011 to +0.017   -0.031 to +0.008
slow     sign-off drive, load, derates     +0.140 to +0.347   +0.103 to +0.254   -0.018 to +0.093
typ      sign-off drive, load, derates     +0.088 to +0.227   +0.071 to +0.173   -0.022 to +0.044
fast     sign-off drive, load, derates     +0.058 to +0.153   +0.052 to +0.122   -0.016 to +0.024
=======  ================================  =================  =================  =================

The inputs differ by about 0.02 ns in the model's own conditions because the
reference register's late and early clock arrivals lie 0.05 ns apart and the
mean is taken midway. The outputs differ because the model's lumped load table
overstates the delay into a resistive port net (``scan_out[2]``, slow: 3.046 ns
from the table at 10 fF, 3.007 ns in the timing). Against sign-off's
conditions no input relation lies below the timing's slack, and no output
relation lies more than 0.022 ns below it. The check holds the input relations
to 0 and the outputs to -0.03 ns.

The resets were left out of the relations, because their maximum delay
replaces their budget: their relations lay 0.11 to 1.8 ns above the timing.
``scan_en`` is held constant in both modes and so never timed by sign-off. Its
relation reads -0.096 ns against the functional budget at the slow corner,
where it is static, and +15.8 ns against the shift budget.

Failing inputs
--------------

Each copy was made outside the repository from the views of this run and
checked with ``python3 flow/check_views.py --views COPY --def
FLOW/6_final.def --netlist FLOW/views/pointer_agc.v --floorplan
doc/floorplan.rst``. With the ``rst_smp_n`` to ``clk_smp`` arc taken out of
``pointer_agc_shift_slow.lib`` (exit 1):

.. code-block:: text

   check_views:        pointer_agc_shift_slow: rst_smp_n: no setup arc to clk_smp
   check_views: FAIL  pointer_agc_shift_slow: arcs of 253 budgeted port bits, 1 missing
   check_views:        pointer_agc_shift_slow: rst_smp_n: no setup_rising or recovery_rising rise_constraint arc to clk_smp
   check_views: FAIL  pointer_agc_shift_slow: scan and reset arcs on their chain's clock, 10 hold_rising, 8 rising_edge, 11 setup_rising, 1 missing or stray
   check_views: FAIL, 2 checks failed

With the ``scan_in[7]`` hold arc of ``pointer_agc_shift_fast.lib`` tied to
``clk_smp`` (exit 1):

.. code-block:: text

   check_views:        pointer_agc_shift_fast: scan_in[7]: hold_rising to clk_smp, not to its chain's clock clk_cfg
   check_views: FAIL  pointer_agc_shift_fast: scan and reset arcs on their chain's clock, 9 hold_rising, 8 rising_edge, 12 setup_rising, 2 missing or stray

With both constraints of the ``smp_data[11]`` hold arc in
``pointer_agc_fast.lib`` raised by 0.2 ns (exit 1):

.. code-block:: text

   check_views:        pointer_agc_fast: input hold smp_data[11] -0.022 ns against its budget
   check_views: FAIL  pointer_agc_fast: input hold   clk_smp   34 bits, least slack  -0.022 ns (smp_data[11]), tolerance 0.0 ns
   check_views: FAIL, 1 checks failed

A missing model stops the check with ``FAIL ... does not exist``, and an empty
library comment fails it with ``no mean register arrival of every clock``.

Port timing beside each model
-----------------------------

The relations above are inequalities, so they fail only where an error takes
an arc past its budget. Only 12 arcs had less than 0.2 ns of slack, all holds
of the fast model, and any other arc could move by 0.2 ns either way unseen.

``flow/views.tcl`` now times every port in the session that writes each model,
right after ``write_timing_model``, in the conditions that the model was
written under: the scratch constraints with ``scan_en`` free, the derates
unset, an ideal input edge, and the constraints' 10 fF on every output. It
writes the worst slack of each port against each clock into
``pointer_agc_slow.ports`` and the five other side files in the build's views
folder, which are not committed. The SPEF is read a second time after the load
is set, because the port nets keep the load of the first timing until then.
At the slow corner ``bist_fail[2]`` has 1.6598 ns of slack after the second
read, as in a session that takes the load with the constraints, and 1.6662 ns
without it.

The view check now requires a line for every relation and a model arc for
every line, and holds each relation's slack to the line's slack, within
0.05 ns at the inputs and 0.08 ns at the outputs. The one-sided relations
stay as they were.

Run ``port_timing`` ran ``make views THREADS=4`` twice in the flow folder of
run ``shift_views``, each time from an empty views folder. Both runs took
6 min 41 s, of which the port timing took 17 to 20 s in each of the six
sessions. The six Liberty files equal those of run ``shift_views`` byte for
byte, and the side files of the two runs are equal. The view check passed:

.. code-block:: text

   check_views: pass  pointer_agc_slow: 320 timed port checks in pointer_agc_slow.ports, 314 of them set against a relation, 0 unread or unmatched
   check_views: pass  pointer_agc_slow: input setup  clk_smp   34 bits, model less timing +0.021 (smp_data[3]) to +0.021 (smp_valid) ns, tolerance 0.05 ns
   check_views: pass  pointer_agc_slow: output       clk_cfg   34 bits, model less timing -0.014 (scan_out[7]) to +0.033 (reg_rdata[13]) ns, tolerance 0.08 ns
   check_views: pass  pointer_agc_slow: output       clk_smp  126 bits, model less timing -0.019 (scan_out[6]) to +0.005 (rpt_data[2]) ns, tolerance 0.08 ns
   check_views: pass  pointer_agc_typ: output       clk_smp  126 bits, model less timing -0.021 (scan_out[5]) to -0.007 (rpt_data[2]) ns, tolerance 0.08 ns

The differences, model less timing in ns, are the same in both modes:

=======  ================  ================  ================
Corner   Input setup       Input hold        Output
=======  ================  ================  ================
slow     +0.017 to +0.021  +0.018 to +0.024  -0.019 to +0.033
typ      +0.012 to +0.022  +0.014 to +0.024  -0.021 to +0.017
fast     +0.009 to +0.015  +0.011 to +0.017  -0.014 to +0.008
=======  ================  ================  ================

The inputs agree with the comparison above. The outputs reach no lower than
-0.021 ns, where that comparison found -0.060 ns at slow. Its script was not
kept, so the cause of the difference is not known. An arc that is 0.2 ns off
leaves its difference at least 0.167 ns from zero.

=====================================================  ====================  ======================
Figure                                                 ``shift_views``       ``port_timing``
=====================================================  ====================  ======================
Arcs held to the timing of their port, each model      0                     314
Least change of the ``rpt_ready`` setup arc (slow)     +0.544 ns, never a    +0.072 ns or -0.029 ns
that fails the check                                   decrease
``make views`` from an empty views folder              6 min 6 s             6 min 41 s
=====================================================  ====================  ======================

Each failing copy was made outside the repository from the views of run
``port_timing``, with both tables of one arc moved by 0.2 ns, and checked with
``python3 flow/check_views.py --views COPY --def FLOW/6_final.def --netlist
FLOW/views/pointer_agc.v --floorplan doc/floorplan.rst``. Each exits with 1,
and each fails on the new check alone:

.. code-block:: text

   rpt_ready setup arc of pointer_agc_slow lowered:
   check_views:        pointer_agc_slow: input setup rpt_ready model 0.744 ns, timing 0.522 ns, difference +0.221 ns
   check_views: FAIL  pointer_agc_slow: input setup  clk_smp   34 bits, model less timing +0.021 (smp_data[3]) to +0.221 (rpt_ready) ns, tolerance 0.05 ns

   smp_valid setup arc of pointer_agc_shift_fast raised:
   check_views:        pointer_agc_shift_fast: input setup smp_valid model 19.188 ns, timing 19.373 ns, difference -0.185 ns
   check_views: FAIL  pointer_agc_shift_fast: input setup  clk_smp   34 bits, model less timing -0.185 (smp_valid) to +0.015 (scan_in[4]) ns, tolerance 0.05 ns

   smp_data[11] hold arc of pointer_agc_fast lowered:
   check_views:        pointer_agc_fast: input hold smp_data[11] model 0.378 ns, timing 0.161 ns, difference +0.217 ns
   check_views: FAIL  pointer_agc_fast: input hold   clk_smp   34 bits, model less timing +0.017 (rpt_ready) to +0.217 (smp_data[11]) ns, tolerance 0.05 ns

   reg_wdata[5] hold arc of pointer_agc_typ raised:
   check_views:        pointer_agc_typ: input hold reg_wdata[5] model 0.351 ns, timing 0.537 ns, difference -0.186 ns
   check_views: FAIL  pointer_agc_typ: input hold   clk_cfg   43 bits, model less timing -0.186 (reg_wdata[5]) to +0.014 (reg_wdata[10]) ns, tolerance 0.05 ns

   gain_code[5] clock-to-output arc of pointer_agc_slow raised:
   check_views:        pointer_agc_slow: output gain_code[5] model 2.328 ns, timing 2.543 ns, difference -0.215 ns
   check_views: FAIL  pointer_agc_slow: output       clk_smp  126 bits, model less timing -0.215 (gain_code[5]) to +0.005 (rpt_data[2]) ns, tolerance 0.08 ns

   scan_out[7] clock-to-output arc of pointer_agc_shift_typ lowered:
   check_views:        pointer_agc_shift_typ: output scan_out[7] model 18.713 ns, timing 18.524 ns, difference +0.189 ns
   check_views: FAIL  pointer_agc_shift_typ: output       clk_cfg   34 bits, model less timing -0.003 (reg_rdata[23]) to +0.189 (scan_out[7]) ns, tolerance 0.08 ns

Copies with a side file removed, with one line removed, with one slack
replaced by ``inf``, with a line for a tied output added, and with the load in
the header changed each exit with 1:

.. code-block:: text

   check_views: FAIL  pointer_agc_typ: /tmp/vx/side_missing/pointer_agc_typ.ports does not exist
   check_views:        pointer_agc_shift_slow: smp_valid: input hold arc to clk_smp has no line in pointer_agc_shift_slow.ports
   check_views:        pointer_agc_fast: /tmp/vx/side_unread/pointer_agc_fast.ports:59: can't read 'reg_ack          output clk_cfg   inf'
   check_views:        pointer_agc_slow: notch0_word[0]: output against clk_smp timed, but the model has no such arc
   check_views:        pointer_agc_shift_fast: /tmp/vx/side_load/pointer_agc_shift_fast.ports: timed with [0.0] pF on the outputs, not the constraints' 0.01 pF

Each of these lines is followed by a ``FAIL`` line of the form
``pointer_agc_slow: 321 timed port checks in pointer_agc_slow.ports, 314 of
them set against a relation, 1 unread or unmatched``.


Not run and open
----------------

* The port timing runs in the session that writes the model, on the same
  database, SPEF, libraries and constraints. An error that the model and the
  timing share, such as a wrong SPEF, is not found. A wrong mean arrival in
  the library comment is found, because only the relation uses it.
* The resets and ``scan_en`` are matched to a line but not compared. The
  timing drops the hold check between the clocks, so the ``scan_en`` hold arc
  to ``clk_cfg`` has no line.
* The outputs are compared at the constraints' 10 fF only, not at the other
  points of the load table.
* No sign-off run. Until ``make views-update`` copies this run's models,
  sign-off's ``rebuilt`` finds 3 Liberty files committed against 6 built, and
  the functional ones differ by the driver and the load (3.5% on
  ``gain_code[0]`` at slow). The new view check fails on the models of run
  ``release_1_0``, which have no mean arrival in their comment and no side
  file.
* The comparison took the flow's SPEF, not sign-off's own extraction, and
  sign-off times no typical corner.
* The models have no earliest clock-to-output, so the hold of a block output
  at the integrator's register rests on the output budgets' minimum of 0.
