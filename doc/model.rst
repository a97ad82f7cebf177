Reference model
===============

The reference model in ``model/`` defines, bit for bit, what ``pointer_agc``
computes, and cycle for cycle when its gain strobes come. It is plain Python
and follows the specification. Fixed-point paths use integers only. The model
has three parts:

====================  =======================================================================
Script                Use
====================  =======================================================================
``sine_tables.py``    designs the sine generator's tables, measures their spur-free range and
                      writes ``rtl/agc_sine_tables_pkg.sv`` and ``runs/sine_sfdr.txt``
``agc_model.py``      the model of the whole block, and a check of one case folder against it
``gen_cases.py``      generates the testbench cases in ``tests/cases/`` from fixed seeds
====================  =======================================================================

You need Python 3 and numpy. Numpy is used only to measure the sine spectrum.


Running it
----------

From the repository root:

============================  ==========================================================
Command                       Result
============================  ==========================================================
``make model``                regenerates the sine tables package and fails below 72 dBc
``make sine-test``            runs ``agc_sine_gen`` in Verilator over all 16,384 phases
                              against the model
``make cases``                regenerates every case folder in ``tests/cases/``
============================  ==========================================================

``make cases`` takes about 40 seconds. The cases are generated for
``CHANNELS`` = 2. If the design is built with another channel count, you
regenerate them with ``python3 model/gen_cases.py --channels N``, because
report words 3 to 5 carry the channel powers. You regenerate one case with
``--only NAME``, and the generator refuses a case that no longer shows the
behaviour it was written for.

To check one case folder against the model, for example after editing the
model, run::

    python3 model/agc_model.py tests/cases/workload

It replays every segment, prints each dwell as it ends, and exits non-zero when
a gain strobe or a report word differs from the files.


Sine generator
--------------

The generator uses quarter-wave symmetry and a table of initial values plus
one table of offsets, after "Reducing Lookup-Table Size in Direct Digital
Frequency Synthesizers Using Optimized Multipartite Table Method" (De Caro,
Petra and Strollo, sections II and III). The 12 quarter-wave bits split into
7 segment bits, which address the initial values, and 5 low bits. The offset
table is addressed by the 4 upper segment bits (16 shared slopes) and the 4
low bits below the segment centre, because the offsets are symmetric about the
centre. The lower half of a segment uses the inverted low bits and subtracts.

=================================  ==============
Quantity                           Value
=================================  ==============
Initial values                     128 x 11 bits
Offsets                            256 x 4 bits
Total                              2,432 bits
Guard bits                         0
Amplitude scale before rounding    1 - 13/8192
Largest output                     2,045
Worst SFDR, sine and cosine        74.07 dBc
=================================  ==============

Each segment stores the mean of its samples. Each slope group stores the mean
of its segments' least-squares slopes. The amplitude is scaled down slightly
before rounding, as the reference describes, and the scale with the best
worst-case range over the measured frequency words is kept.

The range is measured on the 12-bit outputs of a 24-bit NCO whose phase is
truncated to 14 bits. Twelve words step the 14-bit phase exactly and are
measured with a rectangular window over 16,384 points. Six of them visit every
phase or every fourth one, and six repeat after 8 to 512 samples, where the
rounding of a few table entries decides the spurs. Sixteen more words leave a remainder in the low
accumulator bits, so that phase truncation adds its own spurs. They are
measured over 131,072 points with a 4-term Blackman-Harris window, leaving out
8 bins on each side of the carrier. The figures of every word are in
``runs/sine_sfdr.txt``. The limiting words are the short-period ones (fs/8
gives 74.07 dBc). Over all phases, where only the approximation counts, the
range is 86.2 dBc.

``python3 model/sine_tables.py --search`` lists the splits by table size and
stops at the first one that reaches 72 dBc with 2 dB to spare. It takes about
two minutes. With ``--split SEGMENT,SLOPE,GUARD[,SCALE]`` you measure another
split. The script then exits non-zero below 72 dBc and leaves the package as it
is (``--split 7,2,0,10`` gives 64.6 dBc).

``agc_sine_gen`` registers the table outputs, then the sum, then the
negation, so ``LATENCY`` is 3 cycles from the phase input to the registered
sine and cosine.


What the model covers
---------------------

============================  ==================================================================
Unit                          Modelled
============================  ==================================================================
Wideband detector             power sum, clip count, clip flags and the fast-attack window
Narrowband channels           NCO, mixer, CIC with its exact integrator update, power sum
Histogram                     bins, peak, clip count, clear at every dwell start
FFT and averager              capture schedule with restarts, transform with its rounding,
                              bin-power sums
Decision unit                 start steps, settle and freeze, ``measure``, end cycle, fast
                              attack with its floor, slow loop, ``MEAN``, ``CREST``, blocker
                              search, notch words, report words, dwell index
Report FIFO                   16 words, whole-report drops, drop counts, against the
                              ``rpt_ready`` pattern
============================  ==================================================================

The model does not cover the register port's handshake timing, the ``STATUS``
register, BIST, scan, the histogram sweep, the internal pipelines of the units,
or the cycles in which report words arrive. It compares reports by order and
content only.

It takes a register write as landed in the cycle given in ``writes.hex``, so
the register holds the new value from that cycle on. A start step in cycle
``d`` copies the registers as they are in cycle ``d``, and ``RUN`` is read one
cycle before the step, in cycle ``d - 1``. In most cases the generator keeps
every write at least 300 cycles from a start step, so the exact landing cycle
does not matter. The ``write_at_start`` case instead places its writes in the
cycle before, the cycle of and the cycle after a step, and the testbench lands
each of them in exactly its cycle through the register port's timing.

It takes a report word as offered two cycles after it is pushed, which is safe
because every ``rpt_ready`` edge is at least 40 cycles from a report queuing
cycle. A segment runs one sequence of dwells from one ``RUN``. A second
``RUN`` inside a segment is not modelled, because its start cycle depends on
the register port.


Time base
---------

Cycles count ``clk_smp`` cycles from the first ``gain_strobe`` of a segment,
which is cycle 0. In the model, the first start step is therefore made in
cycle -2. Every other step also shows at the ports two cycles after the
cycle in which it is made.

==========================================  ====================
Event                                       Cycle
==========================================  ====================
First start step                            -2
Stimulus entry ``j`` at the ports           ``j + 1``
Stimulus entry ``j`` on the sample bus      ``j + 3``
Step made in cycle ``d``, strobe at ports   ``d + 2``
Fast attack triggered by entry ``j``        strobe at ``j + 6``
Dwell ending in cycle ``e``, next start     ``e + 640``
==========================================  ====================

The stimulus, register writes, ``rpt_ready`` pattern and expected outputs of
each segment are written in the case files that the verification guide
(``doc/verification.rst``) describes.
