Pointer-AGC specification
=========================

Pointer-AGC is the blocker-aware automatic gain and scan-gain controller of a
scanning receiver's baseband. It takes the converter's complex sample stream at
122.88 MHz and, for each scan dwell, measures the wideband power, the power in a
few narrowband channels, a magnitude histogram and an averaged 512-point
spectrum. At the end of each dwell it sets the next analog gain code and up to
four notch frequencies and queues a dwell report. Clipping inside a dwell steps
the gain down at once, and every measurement freezes while the analog gain
settles.

The block is hardened as one flat IHP SG13G2 macro, ``pointer_agc``. This
document is the specification and the implementation plan. The ports, registers
and report words are tabulated in the interface description
(``doc/interface.rst``). The reference model in ``model/`` follows this document
and is the definition of every bit that it leaves to a table.

.. contents::
   :local:
   :depth: 1


Units
-----

============================  ==========================================================  ==================
Unit                          Content                                                     RTL
============================  ==========================================================  ==================
Input stage                   port registers, sample bus register                         ``agc_input_stage``
Wideband detector             I squared plus Q squared, 40-bit saturating integrator,     ``agc_wideband``
                              clip flags and clip count, fast-attack window
Narrowband channel            24-bit NCO, complex mixer rounded to 14 bits, order-4 CIC   ``agc_channel``
(``CHANNELS`` copies)         decimating by 8 to 64, 40-bit saturating power integrator
Magnitude histogram           magnitude estimate, 256-bin update pipeline with            ``agc_histogram``
                              forwarding, dwell-end scan and clear
FFT engine                    frame capture, conflict-free addressing, one radix-2        ``agc_fft``
                              butterfly a cycle, twiddles, 1/2 scaling each pass
Bin-power averager            power of each final bin, sum over the dwell's frames        ``agc_averager``
Decision unit                 dwell sequencer, fast attack, settle timer and freeze,      ``agc_decision``
                              slow gain loop, mean power and crest factor, blocker
                              search, notch words
Register port and file        ``clk_cfg`` handshake, register file in ``clk_smp``         ``agc_reg_port``,
                                                                                          ``agc_reg_file``
Report FIFO                   16 words of 64 bits, two whole reports                      ``agc_report_fifo``
Memory BIST                   March C- on all six memories                                ``agc_bist``
============================  ==========================================================  ==================

The channel count ``CHANNELS`` is a parameter of the top from 1 to 3. It moves
the size more than anything else. Its value is set after the first synthesis
(see `Size`_).


Clocks and resets
-----------------

Almost all logic runs on the sample clock ``clk_smp`` (8.138 ns, the converter
rate). The configuration clock ``clk_cfg`` (25 ns) is asynchronous to it and
clocks only the register port's handshake flops. In scan shift (mode
``shift``) both clocks run at 40 ns.

``rst_smp_n`` and ``rst_cfg_n`` are active low. Each is asserted
asynchronously and released through a reset synchronizer in its own domain.
``scan_mode`` bypasses both synchronizers.

A ``clk_smp`` reset alone does the following:

* Every ``clk_smp`` register returns to its reset value, the register file
  included, so the sequencer stops and ``RUN`` reads 0.
* ``gain_code``, ``gain_strobe``, the notch words and ``notch_enable`` go to 0.
* The report FIFO is emptied and ``rpt_valid`` is low while the reset lasts.
* The ``clk_cfg`` side drops ``reg_ack`` at the third ``clk_cfg`` edge after
  the reset is asserted (in silicon possibly the fourth) and takes no new
  request until the ``clk_smp`` side is out of reset. A request that was not
  acknowledged before the reset is served after the release (see the
  Pointer-AGC interface, Register port).
* After the release, a sweep clears the histogram memory before the first
  dwell can start (see `Magnitude histogram`_).

A ``clk_cfg`` reset alone clears only the handshake flops on the ``clk_cfg``
side. ``reg_ack`` falls at once, because this reset is asynchronous in its own
domain. The register file keeps its contents. A write that the ``clk_smp``
side has already seen completes. A request that is still high after the
release is taken as a new one, even if it was acknowledged before the reset.
The address and data hold registers have no reset and load only when a
transfer starts, so neither reset changes data that the other side is
sampling.

The ``clk_smp`` reset is brought into ``clk_cfg`` as data through a two-flop
synchronizer (reset by ``rst_cfg_n``) and used there as a synchronous clear.
A ``clk_smp`` reset therefore never changes a ``clk_cfg`` output between two
``clk_cfg`` edges. After its reset the ``clk_smp`` side serves no access until
it has seen the request low, and it reports this state to ``clk_cfg`` through a
second two-flop synchronizer. The port therefore needs no least ``rst_smp_n``
pulse width. A request that is open when a pulse of any length arrives is
either acknowledged once, with the data of an access completed before the
reset, or dropped by ``clk_cfg`` and served after the release. The read
result does not change until ``clk_cfg`` has taken it. A pulse shorter than a
``clk_cfg`` period that meets no open request can be missed by the
``clk_cfg`` side, and ``reg_ack``, if it is high, then stays high until you
lower ``reg_req``.


Formats and rounding
--------------------

============================  ============================================================
Quantity                      Format
============================  ============================================================
I, Q samples                  12-bit two's complement, I in ``smp_data[23:12]``
NCO phase                     24 bits, unsigned, one turn = 2^24
Sine and cosine               12-bit two's complement, in -2047 to 2047
Mixer products                rounded to 14-bit two's complement
FFT data                      16-bit two's complement I and Q, halved each pass
Power accumulators            40-bit unsigned, saturating at 2^40 - 1
Bin powers                    32-bit unsigned sums, saturating
============================  ============================================================

Every rounding is half-up: a value ``v`` is rounded by ``k`` bits as
``(v + 2^(k-1)) >> k`` with an arithmetic shift. Saturating counters and
accumulators stop at their largest value.


Sample path and measurement enable
----------------------------------

The input stage registers ``smp_valid`` and ``smp_data`` at the west edge
(the port registers) and drives one registered sample bus to every unit. A
sample presented at the port in cycle ``p`` is on the bus in cycle ``p + 2``.
In this document a bus cycle is named by ``t`` and a bus sample by the cycle in
which it is on the bus.

The decision unit drives one registered measurement enable ``measure`` to
every measurement unit. A bus sample ``t`` is *measured* when
``bus_valid(t)`` and ``measure(t)`` are both high. Only measured samples enter
the wideband integrator, the clip count, the channel CICs and integrators, the
histogram, the FFT capture and the dwell's sample counter. ``measure`` is high
while a dwell runs and no freeze is active (see `Fast attack, settle and
freeze`_). The NCO phase and the fast-attack clip window do not depend on it.


Wideband detector
-----------------

For each measured sample the detector adds ``I*I + Q*Q`` (24 bits unsigned) to
a 40-bit saturating power sum, and counts the samples with ``|I| >= CLIP_LEVEL``
or ``|Q| >= CLIP_LEVEL`` in a 24-bit saturating clip count. ``|-2048|`` is
2048. Both are cleared at each dwell start.

The detector also computes the clip flag for fast attack from the port
register, one cycle ahead of the bus, so that the flag is registered in the
same cycle as the bus sample ``t`` that it belongs to. The flag of a bus cycle
is ``bus_valid(t)`` and the same level test, whatever ``measure`` is.

The fast-attack window (64 flags and the 7-bit count) is clocked through a gate
that is enabled while a flag enters, while the window is cleared and while any
flag is still in it. An empty window with no flag entering would only shift in
a zero, so it holds its state without a clock. In release 1.1 the window was
empty in more than 99% of the workload's cycles, and its 71 registers drew
0.38 mW without a gate.


Sine generator
--------------

One module, ``agc_sine_gen``, gives the NCO's and the FFT's sine and cosine.
It takes a 14-bit phase (the top 14 bits of a 24-bit NCO phase, or the FFT's
twiddle index shifted left by 5) and returns 12-bit sine and cosine. It uses
the quarter-wave symmetry of the sine and a table of initial values plus one
table of offsets, as in "Reducing Lookup-Table Size in Direct Digital Frequency
Synthesizers Using Optimized Multipartite Table Method" (De Caro, Petra and
Strollo, sections II and III). The two most significant phase bits select the
quadrant. The low 12 bits address the quarter wave, mirrored by inverting them
in the second and fourth quadrants, and the result is negated in the third and
fourth. The quarter wave is sampled at the centres of its 4096 phase steps, so
that the inversion mirrors it exactly. The cosine is the sine at the phase plus
one quarter turn.

The split of the 12 quarter-wave bits between the two tables, and the tables
themselves, are generated by the model (``model/sine_tables.py``) as the
SystemVerilog package ``rtl/agc_sine_tables_pkg.sv``. The same script measures
the spur-free dynamic range of the 12-bit sine and cosine over a set of
frequency words and fails below 72 dBc. The figures of the committed tables are
in ``runs/sine_sfdr.txt``.


Narrowband channel
------------------

Each channel ``c`` has a frequency word ``CH_FREQ[c]`` and a decimation
``CH_DECIM[c]`` (``D`` from 3 to 6, decimation ``R = 2^D``).

NCO
   The phase is cleared at the end of the start cycle ``d``, so the bus
   sample of cycle ``d + 1`` is mixed with phase 0. The phase advances by the
   frequency word on every valid bus sample, measured or not, so it stays
   continuous through a freeze. Bus sample ``t`` is mixed with the sine and
   cosine of the phase before that sample's advance. The 14-bit
   sine-generator phase is the top 14 bits of the 24-bit phase (truncated).

Mixer
   The channel shifts the signal down by the NCO frequency:
   ``y_i = round11(I*C + Q*S)`` and ``y_q = round11(Q*C - I*S)``, where ``C``
   and ``S`` are the cosine and sine and ``round11`` rounds half-up by 11
   bits. The result is a 14-bit two's complement value.

CIC
   Order 4, differential delay 1, decimation ``R``. The four integrators are
   38 bits wide and wrap modulo 2^38. They update only on measured samples, all
   at once from their previous values::

       i1 <= i1 + y
       i2 <= i2 + i1
       i3 <= i3 + i2
       i4 <= i4 + i3

   A counter of measured samples marks every ``R``-th one. With that sample,
   the new value of ``i4`` (after this update) enters the comb section, four
   differences ``c_k = c_(k-1) - c_(k-1)_previous`` at the decimated rate,
   also modulo 2^38. The output is ``round(c4, 4*D)``, rounding half-up by
   ``4*D`` bits and saturating to 14 bits. Integrators, combs and the counter
   are cleared at each dwell start and hold during a freeze.

Power integrator
   Each CIC output adds ``y_i*y_i + y_q*y_q`` to a 40-bit saturating sum,
   cleared at each dwell start. The first output of a dwell comes with its
   ``R``-th measured sample.


Magnitude histogram
-------------------

Each measured sample has the magnitude estimate
``m = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)`` and falls into bin
``min(m >> 3, 255)``. The unit keeps one 32-bit count for each bin in the
256x32 histogram memory, read on port B and written on port A. An update is a
read, an increment and a write. A second sample that falls into a bin while the
first sample's update is still in the pipeline takes the in-flight count
instead of the memory's. The unit never reads and writes one address in the
same cycle, because the macro does not resolve that case.

At the dwell end the unit scans the 256 counts on port B and writes 0 behind
the scan on port A, so the memory starts the next dwell cleared. The scan
gives the peak bin (the highest bin with a count) and the histogram clip count
(the sum of the counts of bins from ``HIST_CLIP_BIN`` up, 16-bit saturating).

The memory keeps its contents through a reset, so a sweep writes 0 to all 256
bins after a ``clk_smp`` reset and after BIST, and no dwell starts until it is
done. After a ``clk_smp`` reset the sweep runs from the reset on, and
``STATUS`` bit 1 reads 0 from cycle ``r + 258``, where ``r`` is the cycle that
the first ``clk_smp`` edge sampling ``rst_smp_n`` high begins. The sweep after
BIST is timed in the Pointer-AGC interface description (Memory BIST).


FFT engine and bin-power averager
---------------------------------

Capture
   A dwell averages ``N = 2^FRAMES`` frames (1, 2, 4, 8 or 16). A frame is 512
   consecutive measured samples. Frame ``k`` of a dwell starts at the measured
   sample with index ``f_k`` (counted from 0 at the dwell start): ``f_0 = 0``
   and ``f_(k+1) = f_k + 2900``. Sample ``n`` of the frame (0 to 511) is
   written, with I and Q sign-extended to 16 bits, to point ``bitrev9(n)`` of
   the frame memory.

Restart after a step
   When a gain step is made while a frame is partly captured (1 to 511 of its
   samples written), the partial frame is discarded. A sample measured in the
   step cycle itself still belongs to the frame being captured, and a frame
   that this sample completes is kept. The frame starts again at
   the next measured sample, and the later frames keep their 2,900-sample
   spacing from this new start. This applies to every step inside a dwell
   (see `Fast attack, settle and freeze`_). A step in cycle ``d`` puts the new
   code on the ``gain_code`` port from cycle ``d + 2``, and the first sample
   measured after the step was presented at the port in cycle
   ``d + SETTLE - 1``. A frame thus holds samples of one gain setting when
   ``SETTLE`` is at least 3 plus the analog settling time and the converter
   latency, both counted in cycles.

Memory mapping
   The two frame buffers (frame 0 and frame 1) alternate between frames:
   frame ``k`` of a dwell goes to buffer ``k mod 2``, and a restarted frame
   reuses its buffer. Point
   ``i`` (9 bits) of a buffer lies in its even memory when the parity of the
   bits of ``i`` is even and in its odd memory otherwise, at address
   ``i[8:1]``. The two points of every butterfly differ in exactly one bit, so
   they lie in different memories in every pass. A point is a 32-bit word with
   I in bits 31 to 16 and Q in bits 15 to 0.

Transform
   Radix-2 decimation in time, in place, on bit-reversed input, giving bins in
   natural order. Pass ``s`` (0 to 8) pairs points ``a = x[j]`` and
   ``b = x[j + 2^s]`` for each ``j`` whose bit ``s`` is 0. The twiddle is
   ``W = C - jS`` with ``C`` and ``S`` the cosine and sine of index
   ``k = (j mod 2^s) << (8 - s)``, that is of the 14-bit phase ``k << 5``.
   The butterfly is::

       t_i = round11(b_i*C + b_q*S)
       t_q = round11(b_q*C - b_i*S)
       a'  = round1(a + t)
       b'  = round1(a - t)

   with ``round11`` and ``round1`` rounding half-up by 11 bits and 1 bit, per
   component. The magnitude of a point never exceeds about 2,905 (2,048 times
   the square root of 2, plus the rounding of nine passes), because the
   butterfly halves the sum. The engine therefore computes the low 13 bits of
   each 16-bit component and sign-extends them, which gives the same result
   with a smaller datapath.

Bin powers
   The last pass does not write the frame memory. Each of its results gives
   ``P = X_i*X_i + X_q*X_q`` directly to the averager. The first frame of a
   dwell writes ``P`` to the 512x32 bin-power memory at the bin's address, and
   each later frame adds ``P`` to the stored value (32-bit saturating). The
   averaged power of bin ``k`` is the stored sum shifted right by ``FRAMES``.

Schedule
   Eight passes of 256 butterflies run at one butterfly a cycle, with a drain
   of a few cycles between passes so that no read overtakes a pending write.
   The last pass runs at half rate, since the averager takes one bin a cycle
   through the read-add-write of its memory. The transform and the bin-power
   update of one frame take 8 x 256 + 7 x 6 + 512 + 15 = 2,617 cycles with the
   six-cycle drains of the RTL, against the specification's limit of 2,900.
   The engine measures each frame from the cycle after the write of its last
   point to the cycle in which its last bin power leaves for the averager
   (whose write follows 4 cycles later), and keeps the largest figure in the
   read-only register ``FFT_CYCLES``.

Clock gating
   The transform registers are clocked through one gate (``u_transform_gate``).
   These are the address generator, the twiddle generator, the butterfly, the
   bin-power stage and the engine's own busy, buffer and cycle registers, 747
   flops in all. The gate is enabled by ``start`` and ``busy``, and for 15
   more cycles after a reset and after a memory test, because the data
   pipelines have no reset and the test reads the frame memories through
   them. The last of these registers changes in the cycle in which ``busy``
   falls, so the gate never holds a register that would have changed. The
   capture keeps its own gate. In release 1.1 the FFT was idle in 33% of the
   workload's cycles, and these registers drew 4.6 mW without a gate.

Because frames start 2,900 measured samples apart, and a measured sample takes
at least one cycle, a transform always ends before the next frame's capture
ends, and the frame buffer that a capture writes is always idle. Frame starts
depend only on measured samples, never on the transform's own latency.

Port use per cycle: the capture writes the idle buffer on port A. The
butterfly reads the busy buffer on port B and writes it on port A. The averager
reads the bin-power memory on port B and writes it on port A, and the blocker
search reads it on port B only after the dwell's last frame is written.


Dwell sequence
--------------

The sequencer runs while ``CONTROL.RUN`` is 1. Each dwell has four phases.

1. **Start step.** In the start cycle ``d`` the configuration registers are
   copied into the dwell's working copies, the dwell index advances (the first
   dwell is index 0), every measurement is cleared (integrators, counts, CIC
   state, NCO phases, frame capture, the sample counter) and a gain step is
   made. The first dwell after ``RUN`` is set applies ``GAIN_INIT`` and clears
   the notches. Later dwells apply the result of the previous dwell (see
   `Slow gain loop and blocker search`_). A start step always strobes and always
   starts a settle, even when the code does not change.
2. **Settle.** The freeze lasts ``SETTLE`` cycles after the start step, then
   ``measure`` rises. A ``SETTLE`` of 0 acts as 1, so that no sample is
   measured in the cycle after a step, when the working copies have just been
   loaded.
3. **Measure.** The dwell counts measured samples ``m``. It ends with the
   measured sample that makes ``m`` reach
   ``max(DWELL_LENGTH, f_(N-1) + 3412)``, where ``f_(N-1)`` is the start of
   the last frame. The bus cycle of that sample is the dwell's end cycle ``e``.
   The dwell therefore always holds exactly ``N`` whole frames, each averaged
   before the end, and a shorter programmed length is stretched.
4. **End processing.** From cycle ``e + 1`` nothing is measured. The histogram
   is scanned and cleared, the bin powers are searched, the mean power and the
   crest factor are computed, and the slow loop gives the next gain code. These
   run side by side and take a fixed 640 cycles: the next start step is made in
   cycle ``e + 640``, and the report is queued in the same cycle.

The sequencer reads ``RUN`` in cycle ``e + 639``. If it is 0, the report is
still queued in cycle ``e + 640``, no step is made and the sequencer stops.
Gain and notch outputs keep their values, and a fast-attack decision of the
stop cycle is dropped as in a start cycle. Setting ``RUN`` again starts a new
first dwell, which applies ``GAIN_INIT`` and has dwell index 0 again.

A dwell therefore lasts ``SETTLE + max(DWELL_LENGTH, 512 + (N - 1) * 2900 +
2900)`` measured cycles plus freezes, gaps in ``smp_valid`` and the 640 cycles
of end processing.

Register writes during a dwell take effect at the next start step, because the
units work from the copies taken there. Reads return the registers as written.


Fast attack, settle and freeze
------------------------------

Fast attack lowers the gain by ``FA_STEP`` codes when at least
``FA_THRESHOLD`` of the last ``FA_WINDOW`` bus cycles held a clip flag. It
decides in the measure and end-processing phases of every dwell, but never
during a freeze, and it is off while the sequencer is stopped.
``FA_THRESHOLD = 0`` turns it off.

Timing, in bus cycles:

* The clip flag of bus sample ``t`` enters the window count at the end of
  cycle ``t``. A flag counts only when no freeze is active in cycle ``t``.
* In cycle ``t + 1`` the count is compared with the threshold. When it is
  reached, the gain register takes the new code at the end of that cycle,
  which is the *step cycle* ``d``.
* ``gain_code`` and ``gain_strobe`` change at the port at the end of cycle
  ``d + 1``, so a clipping sample presented at the port in cycle ``p`` gives a
  strobe at the port in cycle ``p + 5``. The specification's limit is 6 cycles.
* The freeze register is set at the end of cycle ``d`` and reaches every
  measurement flop in cycle ``d + 1``. ``measure`` is low in cycles ``d + 1``
  to ``d + SETTLE``.
* Every step clears the clip window at the end of cycle ``d``, the flag of
  cycle ``d`` included. Clip flags are ignored until the freeze ends, because
  samples taken before the analog gain has moved still clip.
* A start step made during a fast-attack freeze restarts the freeze, which
  then lasts the new dwell's ``SETTLE`` cycles from the start step.

The new code is ``max(code - FA_STEP, GAIN_MIN)``. At or below ``GAIN_MIN``
fast attack makes no step, no strobe and no freeze, and sets a sticky floor
bit that the next queued report carries. With ``FA_STEP`` = 0 fast attack
makes no step, no strobe and no freeze, because a decision that leaves the
code unchanged is never a step. A start step uses the new dwell's
``SETTLE``, and a fast-attack step the working copy of the running dwell. A start step and a fast-attack step never share a cycle:
in the start cycle the fast-attack decision is dropped, and the window is
cleared by the start step.

The freeze holds the wideband and channel power integrators, the clip count,
the CIC state and decimation counters, the histogram updates, the FFT capture
and the dwell's sample counter. The NCO phase keeps running. A dwell thus
stretches by the settle count of each step inside it.

The registers that hold this state are listed below by unit. A name is the
register's path in the netlist below the unit's instance, without the bit index
and the ``_reg`` suffix that synthesis adds. ``*`` stands for any part of one
name and ``c`` for the channel number. The freeze report
(``flow/freeze_report.tcl``) reads this table and fails when the freeze does not
stop one of these registers (Verification, Freeze coverage).

=======================  ============================  =============================================
Unit                     Instance                      Registers
=======================  ============================  =============================================
Wideband detector        ``u_wideband``                ``power_sum``, ``clip_count``
Narrowband channel       ``gen_channel[c].u_channel``  ``u_cic.integrator_*``, ``u_cic.sample_*``,
                                                       ``u_cic.comb_low``, ``u_cic.comb_high``,
                                                       ``u_cic.comb_borrow``, ``u_cic.comb_fresh``,
                                                       ``u_cic.ring_*``, ``u_cic.out_i``,
                                                       ``u_cic.out_q``, ``u_power.square_held``,
                                                       ``u_power.power_sum``
Magnitude histogram      ``u_histogram``               ``abs_*``, ``bin``, ``bin_valid``, ``read_*``,
                                                       ``flight*``, ``write*``
FFT capture              ``u_fft.u_capture``           ``capture_*``, ``write_*``, ``frame_*``
Dwell schedule           ``u_decision.u_schedule``     ``sample_count``, ``capturing``,
                                                       ``capture_count``, ``frames_begun``,
                                                       ``frame_start``, ``next_start``,
                                                       ``frame_buffer``, ``frame_first``
=======================  ============================  =============================================


Slow gain loop and blocker search
---------------------------------

End processing works on the dwell's final measurements.

Mean power
   ``MEAN = floor(P_wb / m)``, saturated to 24 bits, where ``P_wb`` is the
   wideband power sum and ``m`` the number of measured samples.

Crest factor
   ``CREST = floor(16 * A * A / MEAN)``, saturated to 16 bits, where
   ``A = 8 * (peak bin + 1)`` is the top of the peak bin's magnitude range. A
   zero ``MEAN`` gives 65,535. The unit is 1/16, so 16 is a crest factor of 1
   in power.

Slow loop
   Let ``g`` be the gain register in cycle ``e``, before any step made in that
   cycle. If ``MEAN > TARGET_HIGH`` (tested first), the next code is
   ``max(g - SLOW_DOWN, GAIN_MIN)``. Otherwise, if ``MEAN < TARGET_LOW``, it
   is ``min(g + SLOW_UP, GAIN_MAX)``, and otherwise it is ``g``. When fast
   attack has stepped during end processing (cycles ``e`` to ``e + 639``),
   the start step applies the lower of the slow loop's code and the current
   code, so the start step never undoes a fast-attack step of end processing.

Blocker search
   The averaged power of bin ``k`` is ``p(k) = sum(k) >> FRAMES``. Bin ``k``
   is a local maximum when ``p(k) > p(k-1)`` and ``p(k) >= p(k+1)``, with bin
   indices taken modulo 512, and a blocker when it also exceeds
   ``NOTCH_THRESHOLD``. The four blockers of largest power are kept, the lower
   bin first on equal power. Notch ``i`` gets the ``i``-th largest, with the
   word ``k << 3`` (a frequency in units of the sample rate over 4096, two's
   complement) and its ``notch_enable`` bit set. Notches without a blocker get
   word 0 and enable 0. The search reads the 512 bins, plus bins 511 and 0 again
   for the wrap, on port B of the bin-power memory.


Reports
-------

Every dwell queues one report of eight 64-bit words, header first, in the start
cycle of the next dwell (or when the sequencer stops). The words are listed in
``doc/interface.rst``. The header is assembled in cycle ``e + 639``, so it
counts a fast-attack step or floor hit of that cycle. The FIFO holds 16 words.
If fewer than 8 words are free in cycle ``e + 639``, the whole report is
dropped. A word transferred at the edge that ends that cycle still counts as
held. Only reads can happen between the two cycles, so a report that is kept
always fits. The eight words of a kept report enter the FIFO one a cycle, word
``i`` in cycle ``e + 640 + i``. ``STATUS[12:8]`` counts a word from the cycle
after it enters to the cycle of its transfer.

The floor bit and the drop count of the header are cleared only when a report
is queued, so a dropped report leaves them to the next. The header of the next
report that is queued gives the number of reports dropped since the previous
queued one (8-bit saturating), and ``REPORT_DROPS`` counts all drops since the
reset (16-bit saturating). A ``clk_smp`` reset empties the FIFO.

``rpt_data`` and ``rpt_valid`` come from flops. A word is transferred in each
cycle in which ``rpt_valid`` and ``rpt_ready`` are both high at the clock edge.
Once ``rpt_valid`` is high, ``rpt_valid`` and ``rpt_data`` hold until the word
is transferred. The next word is offered in the cycle after the transfer when
the FIFO received it before the cycle of the transfer. A word that the FIFO
receives in cycle ``c`` is offered no later than cycle ``c + 2`` when the FIFO
ahead of it is empty.


Memory BIST
-----------

A rising edge on ``bist_start`` starts the test when ``RUN`` is 0, the
sequencer is stopped and no histogram sweep or test runs, judged in the cycle
that the edge first sampling ``bist_start`` high begins. Otherwise the edge is
ignored and nothing changes. The test runs March C- on all six memories at once
through their BIST pins: write 0 upwards; read 0 and write 1 upwards; read 1
and write 0 upwards; read 0 and write 1 downwards; read 1 and write 0
downwards; read 0. Writes use port A and reads port B, with the background
words all zeros and all ones. The 256-word memories take part in the addresses
below 256 and are idle for the rest of each sweep. Both ``MEN`` pins of every
macro are held low in the cycle before and the cycle after ``BIST_EN`` changes,
as the macro's datasheet requires.

``bist_done`` rises when the test ends and stays high until the next accepted
start. ``bist_fail[i]`` is 1 when memory ``i`` gave a wrong word. Both are
cleared by the next accepted start and by reset. The histogram sweep follows the
test. The test takes 5,126 cycles, counted as in ``doc/interface.rst``.


Scan
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. The chains do
not mix ``clk_smp`` and ``clk_cfg`` flops, and the ``clk_cfg`` flops form a
chain of their own. No chain ends on a synchronizer's first stage. The RTL
declares the scan ports and ties ``scan_out`` low. The flow replaces every flop
with a scan flop before the power grid is built and stitches the chains by
location after global placement. Clock gates (``sg13g2_slgcp_1``) take
``scan_en`` on their test enable, and ``scan_mode`` bypasses the reset
synchronizers.


Floorplan
---------

.. code-block:: text

    north  +--------+----------------------------------------------+
           |        | [ histogram 256x32 ]  [ bin powers 512x32  ] |
           |        |   north band: histogram, averager, registers | east: rpt_*, reg_*
    west:  | west   | [ frame 1 even     ]  [ frame 1 odd        ] |
    smp_*, | band   |   south band: FFT engine                     |
    gain_*,|        | [ frame 0 even     ]  [ frame 0 odd        ] |
    notch* +--------+----------------------------------------------+
    clk_smp at the southwest corner, scan_* and bist_* on the south edge

The core is sized for 54% starting utilization, counting the macros and the
standard cells of the scan netlist that enters placement, with the aspect ratio
1.6:1 and the long side east to west. The macros are placed in three rows. The
north row (histogram, bin powers) is flush with the north core edge with its
pins facing south. The middle row (frame 1) faces south. The south row
(frame 0) is flush with the south edge and mirrored so that its pins face
north. The four frame memories thus all face the south band, where the FFT
engine lies. Channels between macros are at least 40 um wide, with soft
placement blockages at their mouths.

The west band holds the input stage, the wideband detector, the decision unit
and the channels, and its width is set from the synthesized area of those
units. East pins sit in the span of the north band, next to the register file
and the report FIFO. Scan and BIST pins sit on the south edge, west of the
south row. The sizes of the committed floorplan are derived in
``doc/floorplan.rst`` from the synthesized netlist.

Power
   Metal1 rails, Metal5 horizontal stripes, TopMetal1 vertical stripes, with
   the block's VDD and VSS pins on TopMetal1. Metal5 stripes cross each
   macro's Metal4 supply pins. TopMetal2 is left to the chip. Signals route on
   Metal2 to Metal5. The static IR-drop limit of the specification is 3% per
   rail.

Clock
   ``clk_smp`` enters at the southwest corner. The specification's limits are
   2.7 ns of insertion delay and 0.6 ns of skew at the slow corner, counted
   over every register and the 12 macro clock pins. The tree is built by
   ``flow/cts.tcl`` in five steps, each finding its objects in the placed
   design by query:

   * Clock gates are cloned by register cluster. Registers of one gate closer
     than 150 um chain into one cluster, a cluster of fewer than 8 registers
     joins the nearest other cluster of its gate, and a cluster of over 200 is
     split in two. Each cluster gets its own copy of the gate on the same
     enable and test enable, placed at the cluster's centroid.
   * A trunk of ``sg13g2_buf_16`` runs from a root buffer at the clock pin north
     up the west band and east to the centre of the tree, with a buffer at
     most every 500 um. From the centre, an upper tree of ``sg13g2_buf_16`` is
     built level by level, each level splitting its loads into compact groups
     of at most 8, so that every tap and every gate lies at the same depth.
   * The loads of the upper tree are the gates and the taps. The free
     registers of each band (west, north, south) are split into compact groups
     of at most 200, each with a tap at its centroid. Each macro takes its
     four clock pins from a tap of its own at the pins, which lie in the band
     that they face.
   * Below each tap and gate, the sinks of each band are split into compact
     groups of at most 8, as evenly as their count allows and within 160 um of
     half-perimeter, each on an ``sg13g2_buf_4`` leaf at its centroid. The
     leaves are grouped the same way under ``sg13g2_buf_8`` level buffers
     until at most 8 remain. Each gate with more than one load drives them
     through one ``sg13g2_buf_8`` beside it, because ``sg13g2_slgcp_1`` is too
     weak to drive several buffers at a sharp edge. ``clk_cfg`` and its gates
     get their subtrees from the tree builder, in clusters of at most 8 within
     120 um.
   * Each tap and gate whose latest sink is early gets ``sg13g2_buf_2`` delay
     buffers in front of it, to within half a buffer's delay of the latest
     register of the unpadded tree (``flow/clock_balance.tcl``). The 256x32
     macros are balanced 0.25 ns ahead of that, which keeps the hold repair at
     their inputs small. The 512x32 bin-power memory is balanced 0.25 ns ahead
     of its own capture registers, because its read path leaves under 0.5 ns
     at the slow corner. Both offsets count inside the 0.6 ns.

   The derivation of the trunk and the measured figures are in
   ``doc/floorplan.rst`` (Clock tree). Nets between clock drivers carry a
   non-default rule of double width and spacing on Metal4 and Metal5, and the
   nets to the registers and macros use the default rule. The clock nets are
   routed in the detailed routing stage together with the signal nets, and are
   held fixed from then on: no later stage moves, resizes or rebuffers a cell
   on a clock net, or routes a clock net again (``doc/floorplan.rst``, Clock
   routing).

Timing
------

The slow corner is 1.08 V and 125 C with 5% OCV derates, and hold is also
checked at the fast corner. Setup uncertainty is 0.25 ns and hold uncertainty
50 ps. Port budgets count from the mean clock arrival at the registers.

============================  ======================  =========================
Interface                     Budget                  Mode
============================  ======================  =========================
``smp_*`` inputs              3.3 ns input delay      ``func``
``gain_*`` outputs            4.4 ns output delay     ``func``
``notch*`` outputs            3.7 ns output delay     ``func``
``rpt_*`` both ways           3.7 ns                  ``func``
``reg_*`` both ways           12.5 ns on ``clk_cfg``  ``func``
``scan_*``, ``bist_*``        half the period         ``func``, ``shift``
every port                    half the 40 ns period   ``shift``
============================  ======================  =========================

The SRAM read paths bind. At the slow corner the 256x32's clock-to-output is
5.25 to 5.57 ns (about 5.85 ns with the 5% derate), which leaves about 1.8 ns
of the cycle, and the 512x32's is 6.56 to 6.86 ns (7.2 ns derated), which
leaves under 0.5 ns before skew. Every ``A_DOUT`` and ``B_DOUT`` bit therefore
goes straight into a flop in the memory wrapper, with no logic between. The
bin-power memory's clock is driven early by a scripted offset within the skew
limit.

The other paths to watch are the freeze and ``measure`` enables from the west
band to the far ends of both bands in one cycle, the sample bus hop, the
histogram update loop, the butterfly multiplier (two pipeline stages) and the
40-bit saturating accumulators.


RTL freeze
----------

The RTL is frozen from commit ``da41da8`` (the mixer in two stages), after
the bench reached 99.4% of lines and 97.1% of branches and placed timing met
the slow corner. A later RTL change needs a reason from a report, a review
finding or a failing test, written in its commit.


Size
----

The plan estimated 32,600 cells at ``CHANNELS = 2``. The first synthesis of the
full RTL gave 33,882 cells at ``CHANNELS = 1``, 43,012 at 2 and 53,572 at 3,
because a channel came to about 9,500 cells against the 6,500 planned and the
decision unit to about 7,100 against 2,500. ``CHANNELS`` is therefore 1, the
count nearest 33,000. The counts by unit are in ``runs/synth_counts.rst``.
