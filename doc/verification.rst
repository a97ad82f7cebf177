Verification
============

The top-level testbench ``tb/pointer_agc_tb.sv`` drives ``pointer_agc`` at its
ports only and checks what comes out against the reference model. It was
written from the specification and the interface description, not from the
RTL. The model does not run inside the bench. Instead ``model/gen_cases.py``
writes each run's stimulus and expected results as case files under
``tests/cases/``, and the bench plays them back cycle by cycle. A few checks
need no model at all (register port, resets, BIST, output rules), and the bench
makes them itself.

Running the bench
-----------------

You build and run all twelve runs with::

    make bench

This builds the bench with Verilator into ``build/bench/obj`` and prints one
line for each run with its verdict and wall time, followed by the ``FIGURE``
lines of the workload. The log of each run is kept in
``build/bench/NAME.log``. To run one test and see its whole log, use::

    make bench-one TEST=handshake

The bench takes two plusargs. ``+test=NAME`` selects the run and its case
folder ``tests/cases/NAME/``, and ``+period_ns`` sets the ``clk_smp`` period
(8.138 ns by default). ``+test=NAME+NAME`` plays several cases in one run, one
after the other, with the reset between them that separates segments.
``clk_cfg`` runs at 25 ns with a phase that drifts against ``clk_smp``, except
for the low phases that the ``write_at_start`` case and the ``STATUS`` reads of
the ``bist`` run stretch. The case files
are committed. When the model changes you regenerate them with::

    python3 model/gen_cases.py

A run passes when its last line is ``BENCH PASS``. On the first mismatch the
bench prints the cycle, the expected and the received values and
``BENCH FAIL`` with the reason, and stops. A report that differs is printed
whole, word by word, once its eighth word has arrived.

How a run proceeds
------------------

At power-on both resets are pulsed twice and released at different times. The
first pulse brings the reset synchronizers to a known state, so that the
second one gives every flop with an asynchronous reset a real falling edge,
whatever the simulator's initial values. The bench then reads ``ID``, counts the narrowband channels from the reset value of
``CH_DECIM`` and reads the writable registers and a few unused addresses
against their reset values (all 256 addresses in the ``handshake`` run).

Each case consists of one or more segments, and each segment is played in the
same way:

1. The bench polls ``STATUS`` until the histogram sweep has ended.
2. It writes the segment's configuration through the register port and reads
   every written register back. The read-only registers must then hold their
   reset values, with ``STATUS`` at 0.
3. It writes ``CONTROL.RUN`` = 1. The first ``gain_strobe`` after that write
   defines cycle 0 of the segment, and ``STATUS`` must then show the sequencer
   running.
4. From cycle 1 on, it presents one stimulus entry per cycle, drives
   ``rpt_ready`` by the segment's pattern and issues the segment's register
   writes at their cycles.
5. In every cycle it checks the gain strobe and every report word taken.
6. At the segment's end cycle it checks that every expected strobe and report
   word has been seen. A segment that is followed by another one ends with
   ``rst_smp_n`` asserted for 5 cycles, in mid-traffic, and sometimes also
   ``rst_cfg_n``. The next segment starts again from the reset configuration,
   and its first register access is raised in the first ``clk_cfg`` cycle after
   the reset ends.

After the last segment, nothing more is compared with the model. The bench
compares ``REPORT_DROPS`` with the drop counts in the report headers, reads
every writable register back against the values it has written, and compares
``GAIN_CODE`` with the ``gain_code`` port (skipped when a strobe comes during
the read). When the case has cleared ``RUN``, the sequencer must stop, the
FIFO must drain, and ``DWELL_INDEX`` must give the dwell of the last report
when no report was dropped after it. The bench then makes the trials of the
``handshake`` and ``bist`` runs.

Inputs are driven and outputs sampled at the falling edge of their clock, so
the bench has no race with the design's own edges. The bench only reads the
ports, never signals inside ``dut``, and it writes no files.

Case files
----------

A case folder holds one subfolder per segment (``seg0``, ``seg1`` and so on).
Every file is read with ``$readmemh``. Its first line is the number of entries
that follow, in hex, and each further line is one entry.

=================  ======================================================  ================================================
File               Entry                                                   Use
=================  ======================================================  ================================================
``config.hex``     address (8 bits), data (32 bits)                        written after reset and sweep, before RUN
``stim.hex``       valid (bit 24), ``smp_data`` (bits 23 to 0)             entry ``j`` is at the ports in cycle ``j + 1``
``writes.hex``     cycle (32), address (8), data (32)                      register write raised at that cycle
``ready.hex``      start (32), end (32)                                    ``rpt_ready`` is low for start <= c < end
``gain.hex``       cycle (32), trigger (32), code (8), enable (8),         every cycle with ``gain_strobe`` high
                   notch 0 to 3 (16 each)
``reports.hex``    report word (64)                                        every word taken, in order
``run.hex``        end cycle, then 1 when ``rst_cfg_n`` joins the reset    end of the segment
=================  ======================================================  ================================================

The trigger of a fast-attack strobe is the index of the stimulus entry that
completed the clip condition, and it is ``FFFFFFFF`` for a start step. The
generator keeps every register write at least 300 cycles from a start step,
and every edge of a ``rpt_ready`` interval at least 40 cycles from a report
queuing cycle, so the exact landing cycle of a write and the arrival cycle of a
report word do not matter. Report words are compared in order and content,
not by cycle. The ``write_at_start`` case is the exception for writes. Its
``writes.hex`` gives the cycle from which the register holds the new value,
and the bench lands each write in exactly that cycle (see `Writes at a start
step`_).

Checks in every run
-------------------

=====================================================  =====================================================
Check                                                  Rule
=====================================================  =====================================================
Gain strobes                                           high exactly in the cycles of ``gain.hex``, with its
                                                       code, notch words and enables
Fast-attack latency                                    at most 6 cycles from the trigger sample's port cycle
                                                       to the strobe
Report words                                           equal to ``reports.hex``, none missing or extra at
                                                       the end cycle
``gain_code``                                          changes only with ``gain_strobe``
Notch words and ``notch_enable``                       change only with the strobe of a start step
Refused report word                                    ``rpt_data`` and ``rpt_valid`` held while
                                                       ``rpt_ready`` is low
Outputs in ``clk_smp`` reset                           ``gain_*``, ``notch*``, ``rpt_valid``, ``bist_*`` are
                                                       0 after one cycle of reset
Outputs before the first start step                    ``gain_*`` and ``notch*`` 0, ``rpt_valid`` low,
                                                       ``bist_*`` as last set
BIST outputs during a dwell                            unchanged
``reg_ack`` in reset                                   low while ``rst_cfg_n`` is low, and from the third
                                                       ``clk_cfg`` edge of a ``clk_smp`` reset
``reg_ack`` handshake                                  rises only with ``reg_req`` high, falls only after
                                                       ``reg_req`` fell (or a reset)
``reg_rdata``                                          stable while ``reg_ack`` is high
``clk_cfg`` outputs                                    change only at a ``clk_cfg`` edge (``reg_ack`` also
                                                       when ``rst_cfg_n`` falls)
Unknown values                                         none on the control outputs after reset
Register read-back                                     configuration, reset values and final values as
                                                       written, bits not listed read 0
=====================================================  =====================================================

The register master follows the four-phase handshake of the interface
description. It raises ``reg_req`` together with address, write flag and data,
and holds them until it sees ``reg_ack``. It then keeps ``reg_req`` high for
zero to two more cycles, in rotation, so an acknowledge that falls early is
caught. When it lowers ``reg_req`` it scrambles the other three, so a design
that samples them late fails. A register transfer
that gets no acknowledge within 400 ``clk_cfg`` cycles fails the run, and so
does a sweep that does not end, a ``RUN`` without a start step within 20,000
cycles, and a run that outlasts its watchdog (the sum of the segment lengths
plus 60,000 cycles per segment and 120,000 cycles more).

Runs
----

Every run is matched to the model for gain strobes and reports. The table gives
what each case contains and what the bench adds to it. Sign-off takes at most
twelve runs, so three cases follow another case in its run instead of having a
run of their own: ``write_at_start`` follows ``gain_steps``,
``first_bin_blocker`` follows ``dwell_n1`` and ``crest_saturation`` follows
``burst`` (``+test=gain_steps+write_at_start`` and so on).

======================  ==============================================================  ==============  ==============
Case                    Stimulus and extra checks                                       Finding         Figures
======================  ==============================================================  ==============  ==============
``workload``            sustained full-rate traffic, four frames a dwell, clip bursts   DR2             ``fft_frame_``
                        that fire fast attack. ``FFT_CYCLES`` is read at the end and                    ``cycles``,
                        must lie in 1 to 2,900. The run fails if it has no                              ``fast_attack_``
                        fast-attack step to measure. It gives the activity for power.                   ``cycles``
``gain_steps``          fast-attack steps inside dwells, some during frame capture,     exit criterion
                        and register writes between start steps
``write_at_start``      register writes loaded in the cycle before, the cycle of and
                        the cycle after a start step, and ``RUN`` cleared in a start
                        cycle and in the cycle before one. Played in the
                        ``gain_steps`` run.
``dwell_n1``            one frame a dwell, lengths just below and above the minimum     DR1
``first_bin_blocker``   a constant offset puts the only blocker of the first dwell on
                        bin 0, between bins 511 and 1, and the second dwell ranks it
                        behind a tone on bin 300. The notch enables and report words
                        0 and 6 fail a search that skips bin 0. Played in the
                        ``dwell_n1`` run.
``dwell_n16``           sixteen frames a dwell, lengths just below and above the        DR1
                        minimum
``burst``               a clip burst longer than the window walks the gain down to      DR2
                        ``GAIN_MIN``
``crest_saturation``    one sample in histogram bin 255 a dwell over a quiet input
                        gives crest factors of 73,827 and exactly 65,536 before
                        saturation, both within the divider's 24-bit quotient.
                        Report word 2 must carry 65,535, which fails a crest factor
                        that saturates only on a divider overflow. Played in the
                        ``burst`` run.
``end_clip``            clipping during end processing and across a start step          DR12
``split_frame``         a fast-attack step in the middle of a frame capture             DR10
``gaps``                gaps in ``smp_valid`` and a long freeze during a transform      DR11
``backpressure``        ``rpt_ready`` low across four dwell ends, two reports           DR9
                        dropped, then ``RUN`` cleared
``smp_reset``           ``rst_smp_n`` in the middle of a dwell, then a fresh run        DR5
``handshake``           ``rst_cfg_n`` and ``rst_smp_n`` trials on open transfers        DR8, DR13
``bist``                BIST from idle with ``STATUS`` read at the hand-off to the      DR7
                        sweep, ``RUN`` written during a BIST, ``bist_start`` during
                        the sweep and during dwells, six blockers ranked by power
                        with one tie
======================  ==============================================================  ==============  ==============

``FIGURE fft_frame_cycles`` is the ``FFT_CYCLES`` register, the longest frame
transform since reset. ``FIGURE fast_attack_cycles`` is the worst fast-attack
latency seen at the ports over the run, counted from the port cycle of the
trigger sample to the strobe. The specification's limits are 2,900 and 6
cycles.

Register port trials
--------------------

The ``handshake`` run makes these trials, besides its model comparison.

During the segment, with samples flowing, ``rst_cfg_n`` alone is pulsed three
times between ``clk_cfg`` edges. Each trial uses a write of a register's own
value or a read, so the model's results stay valid whatever the outcome.

* A write is held across the reset with its acknowledge pending. ``reg_ack``
  must fall at once, stay low, and the held write must be served after the
  release.
* The reset falls just after ``reg_ack`` of a read, and ``reg_req`` is lowered
  during it. A read of ``CONTROL`` is raised in the first cycle after the
  reset and must return the value written.
* A write is abandoned during the reset, and a read of another register is
  raised in the first cycle after it. It must return that register's value and
  not a stale acknowledge.

After the last segment, with samples still flowing, the bench resets the
sample side and the configuration side alone:

* ``rst_smp_n`` for 40 cycles during an open read of ``CONTROL``. An
  acknowledge seen before or within three ``clk_cfg`` edges of the reset must
  carry the old value, and a request served after the release must carry the
  reset value.
* ``rst_smp_n`` just after ``reg_ack``, then a write raised in the first cycle
  after the reset. The write must land, and ``DWELL_LENGTH`` must read its reset
  value.
* ``rst_smp_n`` during a held write. The write must hold its value when it is
  served after the release, and the reset value when it was acknowledged
  before.
* ``rst_smp_n`` at six growing delays into a write of ``SETTLE``, from before
  the ``clk_smp`` side has seen the request to after the acknowledge.
  ``reg_req`` is lowered during the reset, once ``reg_ack`` has fallen, and a
  read raised in the first ``clk_cfg`` cycle after the release must return the
  reset value. A request dropped during the reset must cause no access after
  it.
* ``rst_cfg_n`` at 30 points into a write of ``CH_FREQ``, at growing delays and
  phases. Each write must either land whole or leave the old value. A write
  that was acknowledged before the reset must land. The bench prints how many
  landed.
* All ones and then all zeros to every writable register, which must read back
  masked to its listed bits, and writes to read-only and unlisted addresses,
  which must be ignored. A final sweep reads all 256 addresses.

BIST run
--------

The ``bist`` run raises ``bist_start`` during the histogram sweep after
power-on, where it must be ignored. It then runs the test three times from
idle. Each time ``bist_done`` must fall with the accepted start, ``STATUS``
must show the test running, ``bist_done`` must rise 5,126 cycles after the edge
that first samples ``bist_start`` high, with ``bist_fail`` = 0, and
``BIST_STATUS`` must read 1.

Each of these tests also gets one ``STATUS`` read landed at its hand-off to the
histogram sweep. With ``h`` the cycle that begins with the rise of
``bist_done``, the reads sample cycles ``h``, ``h + 1`` and ``h + 2`` and must
return ``00000004``, ``00000006`` and ``00000002``. These values follow from
the rules of the interface description, because the model does not cover
``STATUS``. The bench places each read as it places the writes of
``write_at_start`` (see `Writes at a start step`_), with the edge that takes the
request 0.2, 0.5 or 0.8 of a cycle into the cycle three cycles before the
sampled one. Together the three reads fix the cycle in which bit 1 rises, the
cycle in which bit 2 falls, and the cycle that a read samples.

The segment itself is started by a fourth test. The bench writes the
configuration, starts the test from idle and writes ``RUN`` = 1 while it runs.
It then polls ``STATUS`` until bits 1 and 2 are both low. The first read must
still show the test running, one read must show the sweep, and a read raised
after the first start step must show neither. ``bist_done`` must be 1 and
``bist_fail`` 0 at the first start step. The case keeps its time base, so the
reports also fail if the sweep overlaps the first dwell and clears its
histogram counts.

The first dwell of the case has six blockers, on bins 37, 88, 161, 240, 333 and
410, whose order by power differs from their order by bin. Bins 88 and 333 have
the same averaged power, and the weakest blocker lies at the highest bin, after
the fourth strongest. The notch words and report words 6 and 7 therefore check
the ranking, the tie rule and the fourth place.

During the segment ``bist_start`` is raised at cycle 600 and 200 cycles before
later start steps. The BIST outputs must not change, and every strobe and
report must still match the model. After the last segment a ``clk_smp`` reset
must clear ``bist_done``.

Writes at a start step
----------------------

The ``write_at_start`` case checks the rule of the interface description for a
register write loaded next to a start step. For each write the bench stretches
one low phase of ``clk_cfg`` so that the edge that takes the request falls a
set fraction into the cycle five cycles before the one in ``writes.hex``. The
fifth ``clk_smp`` edge after it then begins that cycle. The fraction rotates
through 0.1, 0.5 and 0.9 of a cycle, and the run fails when the edge does not
come where it was placed. The bench waits three ``clk_cfg`` cycles with
``reg_ack`` low before each of these writes. The model loads each write in its
cycle, so every strobe and report after it shows which step took the write.

==========  ==========================  ==========  ======================================
Step ``d``  Write                       Loaded in   Taken by
==========  ==========================  ==========  ======================================
4082        ``SETTLE`` = 160            ``d - 1``   this step
8294        ``DWELL_LENGTH`` = 3700     ``d``       this step
12794       ``SETTLE`` = 8              ``d + 1``   the next step
17294       ``CH_FREQ`` of channel 0    ``d``       this step
21642       ``DWELL_LENGTH`` = 3412     ``d + 1``   the next step
25990       ``CONTROL`` = 0             ``d``       the next dwell end, because ``RUN`` is
                                                    read in ``d - 1``
30050       ``CONTROL`` = 0             ``d - 1``   this dwell end, so no step is made
==========  ==========================  ==========  ======================================

``RUN`` is written to 1 again in cycle 27490, between the two clears. The
generator refuses the case unless each of these writes changes a strobe or a
report when it is loaded one cycle on the other side of its boundary, so a
design that copies the registers one cycle early or late fails the run.

These runs show that the check acts. The first is the case alone, as
``make bench-one TEST=write_at_start`` runs it. The others were made once, on
copies of the bench or of the case files, and are not kept.

=============================================  ======  =======  ======================================
Run                                            Result  Seconds  First failure
=============================================  ======  =======  ======================================
``write_at_start`` on the RTL                  pass    0.36
expected files with the ``DWELL_LENGTH``       fail    0.29     missing gain strobe in cycle 12508
write of cycle 8294 taken by the next step
bench that counts the load at the fourth edge  fail    0.29     unexpected gain strobe in cycle 12508
bench that counts the load at the sixth edge   fail    0.26     unexpected gain strobe in cycle 17144
=============================================  ======  =======  ======================================

Mutants
-------

The mutant check of sign-off run ``clean_signoff_3`` drew 30 mutants over all
modules and 20 in control logic, and three of them survived. Two change no
port, which the proofs below show. The third changes one ``STATUS`` bit in a
single cycle, which the interface description fixes and the ``bist`` run
checks. A mutant check of sign-off (``--only mutants``) with this bench on the
same RTL catches 94 in the ``bist`` run, and 28 and 100 still survive. The
release runs ``release_1_0`` and ``release_1_1`` each caught 29 of 30 mutants
and 19 of 20 control mutants, with 28 and 100 as their survivors.

The clock gates of the FFT transform and the fast-attack window (commit
``baeddb9``) moved the draw. A mutant check of sign-off (``--only mutants``) on
that RTL caught 28 of 30 mutants and 18 of 20 control mutants, with survivors
27, 28, 90 and 101. Survivor 101 is the mutant that the proofs call 100, which
the draw now numbers differently. Survivors 27 and 90 only keep the transform
clock running in idle cycles. With the new gates forced open, none of the
twelve runs saw a gated register change in a cycle in which its gate was
closed, so neither changes a port in the runs. Both are proved below and are
part of ``make mutant-proofs``. The release run ``release_1_2`` on that RTL
caught the same 28 of 30 and 18 of 20, with the same four survivors.

The repair of the register port and of fast attack (commit ``f3e16de``) moved
the draw again. A mutant check of sign-off (``--only mutants``) on that RTL
caught 28 of 30 mutants and 18 of 20 control mutants, with survivors 27, 32,
90 and 101. Mutant 28 is no longer drawn, and its proof is kept. Survivor 32
removes the reset of ``fast_in_end`` in ``rtl/agc_decision.sv``. The flop only
chooses the start code of a dwell that follows another, and the first start
step after a reset is always a first dwell, which takes ``GAIN_INIT`` and
clears the flop. It changes no port, which the proof below shows. The release
run ``release_1_4`` on that RTL caught the same 28 of 30 and 18 of 20, with the
same four survivors.

With ``first_bin_blocker`` and ``crest_saturation`` in the runs, a check of
sign-off (``--only lock,design,bench,coverage,mutants``) on the same RTL caught
28 of 30 mutants and 18 of 20 control mutants again, with survivors 27, 32, 90
and 101. Its twelve runs covered 99.4% of the lines and 97.7% of the branches.

========  ====================================  =================================  ===============================
Survivor  Place                                 Mutation                           Verdict
========  ====================================  =================================  ===============================
28        ``rtl/agc_sync.sv`` line 15,          reset of ``sync_stage2`` lost      changes no port, proved by
          ``u_reg_port.u_request_sync``                                            ``make mutant-proofs``
94        ``rtl/agc_bist.sv`` line 203,         ``phase == HANDOFF`` stuck at 0    caught by the ``bist`` run
          ``u_bist.busy``
100       ``rtl/agc_blocker_search.sv`` line    ``start`` stuck at 1 in            changes no port, proved by
          39, ``u_decision.u_search``           ``start | searching``              ``make mutant-proofs``
          ``.u_search_gate.enable``
27        ``rtl/agc_clock_gate.sv`` line 10,    ``enable`` stuck at 1              changes no port, proved by
          ``u_fft.u_transform_gate``                                               ``make mutant-proofs``
90        ``rtl/agc_fft.sv`` line 102,          ``settle_count != 4'd0``           changes no port, proved by
          ``u_fft.settle_count``                inverted                           ``make mutant-proofs``
32        ``rtl/agc_decision.sv`` line 259,     reset of ``fast_in_end`` lost      changes no port, proved by
          ``u_decision.fast_in_end``                                               ``make mutant-proofs``
========  ====================================  =================================  ===============================

Survivor 94
   The mutant keeps ``busy`` high one cycle longer when the BIST hands over to
   the histogram sweep, so ``STATUS`` bit 2 falls in cycle ``h + 3`` instead of
   ``h + 2``. ``busy`` drives only that bit and the sequencer's start
   condition, and the sweep holds off the start for longer anyway. The read of
   cycle ``h + 2`` in the ``bist`` run (see `BIST run`_) catches it. The runs
   below show that the check acts. The first is the ``bist`` run as
   ``make bench-one TEST=bist`` runs it. The others were made once, on copies of
   the RTL or of the bench outside the repository, and are not kept.

   ===================================  ======  =======  ==============================================
   Run                                  Result  Seconds  First failure
   ===================================  ======  =======  ==============================================
   ``bist`` on the RTL                  pass    0.28
   ``bist`` with mutant 94              fail    0.26     ``STATUS`` reads ``00000006`` in cycle
                                                         ``h + 2``, expected ``00000002``
   bench that takes the read's sample   fail    0.10     ``STATUS`` reads ``00000006`` in cycle ``h``,
   at the second edge                                    expected ``00000004``
   bench that takes the read's sample   fail    0.18     ``STATUS`` reads ``00000004`` in cycle
   at the fourth edge                                    ``h + 1``, expected ``00000006``
   ===================================  ======  =======  ==============================================

Survivor 28
   While the ``clk_smp`` reset lasts, ``armed``, ``access_strobe`` and
   ``ack_level`` are 0, so no logic reads ``request_seen``. The reset
   synchronizer keeps the reset for at least two ``clk_smp`` edges, and at the
   first of them the unreset second stage takes the cleared first stage. After
   the release ``armed`` waits two more edges before it reads the
   synchronizer. The proof runs on a miter of the two reset
   synchronizers, the register port and the register file (one channel, as the
   top is built), original against mutant, with free clocks, resets, requests
   and status inputs from a start of zeros. Only ``u_request_sync`` gets the
   copy of the synchronizer whose second stage is a plain flop without reset.
   ``reg_ack``, ``reg_rdata`` and every configuration output must be equal in
   every step.

Survivor 100
   With the gate held open, the search registers also clock outside a search.
   No search read is then issued or in flight, so ``check_valid`` stays 0, no
   blocker is ranked, and the notch list, ``search_read`` and the counters
   hold. Only the power window, ``check_bin`` and ``search_addr`` move, and
   ``search_addr`` reaches the bin-power memory only as its port B address
   while port B does not read. The proof runs on a miter of the blocker search
   and the averager, original against mutant. The memory's enables, its address
   and data while enabled, and the notch list must be equal in every step. It
   is a k-induction, with invariants on the count of reads in flight and on the
   state of the two copies. It assumes two things that the top guarantees. A
   search starts only when none runs, and searches keep clear of bin-power
   updates, which the averager asserts. The memory's read data is one input
   shared by both sides, which is sound because both give the memory the same
   reads and writes.

Survivors 27 and 90
   Mutant 90 never counts ``settle_count`` down from its reset value, so the
   transform gate stays open in every cycle, as mutant 27 holds it. The
   original closes the gate only 10 edges after the last butterfly issue, or
   15 after a reset or a memory test, and no transform register lies deeper
   than that. Each register therefore already holds the value that the
   mutant's extra edges load. The proof runs on a miter of ``agc_fft``,
   original against mutant, with the frame read data as free inputs held
   between reads, as for 100. Every output must be equal in every step, except
   ``frame_a_din``, which is compared with a write, and ``bin_power``, which is
   compared with ``bin_valid``, because the memories and the averager take
   them only then. It is a k-induction at depth 2, made 1-inductive by
   invariants on the transform's control, the edges since the last issue, the
   bin count, and the equality of both copies' pipelines. The products and
   what follows them are compared only after edges that clocked both copies,
   which keeps the solver from proving that a multiplier's output stays put.
   The prove task restarts yices for each query (``--noincr``), because the
   incremental solver expands the multipliers of both copies before it uses
   their equal inputs and then runs past the time-out.

Survivor 32
   Without its reset, ``fast_in_end`` keeps its value through a reset, so the
   two copies can differ in it from the reset on. The flop is read only by the
   start code, and only for a start step that is not the first of a run. After
   a reset the sequencer is idle, and it leaves idle only through a first
   start step, which takes ``GAIN_INIT`` and loads the flop with 0 in both
   copies. The proof runs on a miter of the whole decision unit (with the
   blocker search, divider, dwell schedule and report builder), original
   against mutant, with free inputs, ``test_enable`` included, from a start of
   zeros. Every output must be equal in every step. It is a k-induction at
   depth 2, made inductive by invariants: the other 103 registers and latches
   are equal in both copies, and a difference in ``fast_in_end`` occurs only
   while the sequencer is idle (``running``, ``start_pulse``, ``in_dwell``,
   ``measure`` low and ``end_count`` 0) or in the first start step of a run.
   The prove task restarts yices for each query (``--noincr``), as for 27. The
   cover task starts from a free state, so that ``fast_in_end`` can be set when
   the reset comes.

Mutant proofs
-------------

You run the proofs of survivors 27, 28, 32, 90 and 100 with::

    make mutant-proofs

The target is not part of CI, but ``make signoff`` runs it among its own
checks and fails when a proof fails or is not decided. For each run, ``tests/formal/make_mutant.py``
copies the files of ``rtl/`` that the mutant touches into
``build/formal/copies/`` and makes the change there under a new module name.
It refuses a line that no longer holds the text it expects, so an edit of the
RTL cannot move the mutation unnoticed. SymbiYosys then runs one task of
``tests/formal/mutant_28.sby``, ``mutant_100.sby``, ``mutant_27.sby``,
``mutant_90.sby`` or ``mutant_32.sby`` on the miter in ``tests/formal/``
(``miter_28.sv``, ``miter_100.sv``, ``miter_27.sv`` for both FFT mutants, and
``miter_32.sv``). Each mutant has
three tasks:

* ``prove`` proves the miter and must pass.
* ``broken`` checks a copy with a second change that does reach the ports, and
  must fail. For 28 the hold term of ``ack_level`` is lost as well, for 100
  the threshold compare takes ``>=`` for ``>``, for 27 the transform owns the
  other frame buffer, for 90 a frame that ends during a transform starts
  it again, and for 32 a first start step loads ``GAIN_INIT`` with its lowest
  bit inverted.
* ``cover`` must reach a step in which the mutant's own state differs from the
  original, so the proof is not vacuous.

The target prints each task's status and wall time, and it fails when a task
ends with any other status than the expected one. A proof that is undecided
(``UNKNOWN``), a task that runs past ``FORMAL_TIMEOUT`` (600 s) or leaves no
status, and a broken copy that passes all count as failures. One run of the
target on this RTL (commit ``f3e16de``) gave these results, one task at a
time:

========  =======  ======================  ==================================  =======
Mutant    Task     Engine and depth        Status                              Seconds
========  =======  ======================  ==================================  =======
28        prove    ``abc pdr``             PASS                                44.7
28        broken   ``smtbmc yices``, 40    FAIL, ``reg_rdata`` in step 30      53.8
28        cover    ``smtbmc yices``, 40    PASS, stages apart in step 17       2.2
100       prove    ``smtbmc yices``, 6     PASS by k-induction                 4.4
100       broken   ``smtbmc yices``, 40    FAIL, notch list in step 19         6.2
100       cover    ``smtbmc yices``, 40    PASS, addresses apart in step 1     2.3
27        prove    ``smtbmc yices``, 2     PASS by k-induction                 71.1
27        broken   ``smtbmc yices``, 40    FAIL, ``frame_a_write`` in step 5   3.5
27        cover    ``smtbmc yices``, 40    PASS, in steps 19 and 33            9.5
90        prove    ``smtbmc yices``, 2     PASS by k-induction                 77.3
90        broken   ``smtbmc yices``, 40    FAIL, ``busy`` in step 7            3.8
90        cover    ``smtbmc yices``, 40    PASS, in steps 19 and 33            8.0
32        prove    ``smtbmc yices``, 2     PASS by k-induction                 20.7
32        broken   ``smtbmc yices``, 40    FAIL, ``gain_register`` in step 3   1.7
32        cover    ``smtbmc yices``, 40    PASS, apart in reset in step 0      1.4
========  =======  ======================  ==================================  =======

The whole target took 313 s, while a layout run shared the machine. The runs
below show that it fails. They were made once, the last five on a copy of the
repository, and are not kept.

=================================================  ======  ==========================================
Run                                                Result  Report
=================================================  ======  ==========================================
``FORMAL_TIMEOUT=5``                               fail    28 ``prove`` ``TIMEOUT`` after 5.0 s
``sby`` not on the ``PATH``                        fail    100 ``cover`` ``NONE``
100 ``prove`` without its invariants               fail    ``UNKNOWN`` after 1.6 s, the induction
                                                           step fails
32 ``prove`` without its invariants                fail    ``UNKNOWN`` after 1.7 s, the induction
                                                           step fails
27 ``prove`` on the copy of 27 ``broken``          fail    ``UNKNOWN`` after 114 s, the induction
                                                           step fails
100 ``broken`` without its second change           fail    ``TIMEOUT`` after 600 s, no ``FAIL``
line 39 of ``rtl/agc_blocker_search.sv`` edited    fail    no mutant copy, line 39 holds
                                                           other text
=================================================  ======  ==========================================

Freeze coverage
---------------

The bench shows at the ports that measurement stops during a freeze. The
freeze report (``flow/freeze_report.tcl``) shows it in the routed netlist, for
every register that the specification lists as measurement state (Pointer-AGC
specification, Fast attack, settle and freeze). You run it, together with the
clock report and the SRAM read-path report, with::

    make reports-final

It reads the final database with the extracted parasitics of both corners,
and ``make signoff`` runs it there. ``make reports-cts`` runs it on the
database after the clock tree, with estimated parasitics.

The report reads the table of measurement state from the specification and
walks the netlist forward from the freeze registers (``measure``, ``freeze`` and
the dwell schedule's ``cap_valid``) through logic to register and clock gate
inputs:

* A register whose data input the walk reaches is frozen directly. The scan
  inputs (``SCD`` and ``SCE``) are skipped, because the scan chain runs through
  every flop.
* A clock gate whose enable the walk reaches is frozen, and so is every clone
  of it, since the clones share the enable. Each register whose clock pin the
  gate's output reaches through clock buffers and inverters is frozen through
  the gate. Anything else on a gated clock stops the report.
* Inside a unit the measure enable travels with its sample as a registered
  valid flag (``sample_measured``, ``comb_phase``, ``square_valid``). The walk
  therefore goes on from each register that it freezes directly, but only
  inside that register's unit, and never from a register that holds
  measurement state or sits behind a frozen gate. Otherwise a frozen
  integrator bit would count as freezing the next bit through its carry.

The report fails when a listed register is neither frozen directly nor behind
a frozen gate, when a pattern of the table matches no register, or when the
table is missing or cannot be read. It also gives, per unit, the worst slack of
any path into the frozen gates' enables and into the directly frozen registers
(slow setup, fast hold), and the worst slack of the freeze enable and the
sample bus at both corners. A negative slack, or a frozen pin without a timed
path, fails the report too. On the release databases of runs ``release_1_0``
and ``release_1_1`` it counted these registers:

=================  =====  ======  =====  ================  =======
Unit               Gates  Direct  Gated  Listed registers  Missing
=================  =====  ======  =====  ================  =======
``wideband``       2      0       64     64                0
``channel_0``      9      1       796    797               0
``histogram``      2      0       188    188               0
``fft_capture``    3      1       39     40                0
``dwell_counter``  2      0       87     87                0
=================  =====  ======  =====  ================  =======

On that of run ``release_1_2`` it counted the same listed, direct and gated
registers, none missing, behind 17 gates: three in ``wideband`` and one in
``fft_capture``, the other units as above. Why the gate counts of those two
units moved was not traced.

A register behind a frozen gate counts as gated even where its data logic
also takes the freeze, as in the dwell schedule. With the enable of one copy
of the wideband sum gate tied high in a scratch copy of this database, the
report failed with 24 bits of ``power_sum`` not frozen. The slack figures and
that run are in the run record "Freeze coverage of the gated registers".

Unit benches
------------

Four unit benches under ``tests/unit/`` test the register port, the report
FIFO, the memory BIST and the decision unit at their own ports. You run them
all with::

    make unit

The register port bench runs under Verilator for ``CHANNELS`` 1 to 3 and under
Icarus in four-state logic. Besides the transfers and resets of every kind, it
makes these sweeps, each of which prints how many placements failed:

* A ``clk_smp`` reset between the fourth and fifth ``clk_smp`` edge of a write
  of ``SETTLE`` (544 placements). The write must not be acknowledged before it
  is loaded, and it must land after the release.
* A ``clk_smp`` pulse of 1 to 3 cycles after an acknowledge with ``reg_req``
  still held, for a read and a write, with the pins unchanged or already
  driving another write (780 placements). Each request must get exactly one
  access and one acknowledge.
* A read whose acknowledge is on its way to ``clk_cfg`` when a pulse of 3 ns
  (``clk_cfg`` at 40 MHz) or 150 ns (10 MHz) arrives, at 41 phases of
  ``clk_smp``. The read result must not change within 1 ns of the ``clk_cfg``
  edge that loads ``reg_rdata``.
* A ``clk_smp`` reset with the acknowledge up and ``reg_req`` held (20
  placements). The request must not be served again.

The decision bench plays a scripted sequence of window counts and sums, and
ends with dwells at ``FA_STEP`` = 0 in which the window count reaches its
threshold every 200 cycles. These must make no strobe and no freeze beyond
the start steps, queue one report for every dwell, and stop at the end of the
dwell in which ``RUN`` falls.

The first of these dwells also checks the blocker search at bin 0 and the
saturation of the crest factor. Its bin powers put 5,000,000 on bins 0 and 1,
4,999,999 on bin 511 and 0 elsewhere, so bin 0 is the only blocker. Its mean
power is 341,200 / 3,412 = 100 with the peak in histogram bin 255, which gives
16 x 2048 x 2048 / 100 = 671,088 before saturation, within the divider's
24-bit quotient. Report words 0, 2 and 6 must show one blocker on bin 0 and a
crest factor of 65,535, and the next start step must set ``notch_enable`` to 1
with word 0.

``make unit-before UNIT_RTL=folder`` runs the same benches on another RTL
folder. On the RTL of release 1.3 the four sweeps above fail 30, 192, 19 and
20 placements, and the ``FA_STEP`` = 0 dwells give 163 strobes and no report.

Fault tests
-----------

The ``first_bin_blocker`` and ``crest_saturation`` cases and the matching
checks of the decision bench are each aimed at a one-line fault that no other
run shows. You check that they catch these faults with::

    make fault-tests

The target copies ``rtl/`` into ``build/faults/search/`` and
``build/faults/crest/`` and makes one edit in each copy. It refuses a line that
does not hold the text it expects and an edit that leaves the file unchanged.
It then builds the testbench with Verilator on the RTL and on each copy, runs
both cases alone on each, and runs the decision bench. Each verdict is printed
as it comes.

==========  =====================  ===================================  ==============================================
Copy        Test                   Failure it must give                 Edit
==========  =====================  ===================================  ==============================================
``search``  ``first_bin_blocker``  ``BENCH FAIL: notches in cycle``     ``rtl/agc_blocker_search.sv`` line 101,
                                                                        ``word_count >= 10'd2`` becomes
                                                                        ``word_count > 10'd2``, so bin 0 is never
                                                                        checked
``search``  decision bench         a failed check named ``first bin``   as above
``crest``   ``crest_saturation``   a mismatch of                        ``rtl/agc_decision.sv`` line 465,
                                   ``(word 2 of its report)``           ``divide_overflow ||`` becomes
                                                                        ``divide_overflow &&``, so a crest factor
                                                                        above 16 bits saturates only when the
                                                                        divider overflows
``crest``   decision bench         a failed check named                 as above
                                   ``crest saturation``
==========  =====================  ===================================  ==============================================

The target passes only when the RTL passes every run and each copy fails both
of its tests with the failure given above. A copy that fails for another
reason therefore does not count as caught. A missing input, a failed build, and
a run that crashes, outlasts ``FAULTS_TIMEOUT`` (300 s) or ends without
``BENCH PASS`` or ``BENCH FAIL`` fail the target. CI runs it after the unit
benches.

One run of the target on this RTL took 52 s, while a layout run shared the
machine. The RTL passed all three tests. The search copy failed
``first_bin_blocker`` at the start step of cycle 4084 (``notch_enable`` 0,
expected 1) and three ``first bin`` checks of the decision bench. The crest
copy failed ``crest_saturation`` with a crest factor of 0x2063 in the first
report, expected 0xFFFF, and the ``crest saturation`` check. Each copy passed
the other fault's case. The runs below show that the target fails on a bad
input. They were made once and are not kept.

==================================================  ======  ==========================================
Run                                                 Result  Report
==================================================  ======  ==========================================
``SEARCH_FAULT_NEW`` with ``word_count > 10'd1``,   fail    the search copy passes both of its tests
an edit that keeps the behaviour
``SEARCH_FAULT_LINE=100``                           fail    line 100 holds other text, no copy made
``CREST_FAULT_NEW`` equal to the old text           fail    the edit leaves the file unchanged
``FAULTS_SRC`` set to a copy of ``rtl/`` without    fail    missing ``agc_divider.sv``
``agc_divider.sv``
``FAULTS_TIMEOUT=0.05``                             fail    9 runs without a verdict (exit 124)
==================================================  ======  ==========================================

Limits of the bench
-------------------

* Verilator has two states, so the check for unknown outputs only acts in a
  four-state simulator.
* The channel count is taken from the reset value of the ``CH_DECIM``
  registers, because the bench may not read the design's parameter. A wrong
  count also changes report words 4 and 5, which the model then catches.
* ``REPORT_DROPS`` is only checked to be at least the sum of the header drop
  counts, because a drop after the last report taken is in no header.
* The BIST is never shown a faulty memory, because that needs access inside
  the design. Only the pass result is checked.
* A crest factor whose quotient overflows the divider's 24 bits needs a
  ``MEAN`` of 1 to 4 together with a peak bin of at least 127, which takes more
  than 400,000 measured samples. No run has such a dwell, so the overflow term
  of the crest factor's saturation is only reached together with a quotient
  above 16 bits (a zero ``MEAN`` gives both).
* The rule that a ``clk_smp`` reset stops new transfers is checked through
  ``reg_ack`` staying low and through the values returned, not directly.
* Landed writes and reads are placed so that the request synchronizer takes
  the request at the first possible ``clk_smp`` edge. The edge later that
  silicon can also give is not simulated.
* A clock gate that is held open outside its unit's work, such as the
  blocker search's gate, changes no port, so the bench cannot test it. For the
  blocker search's gate ``make mutant-proofs`` proves this (see `Mutants`_).
* The freeze report is structural. A register counts as frozen directly when
  any of its data logic depends on the freeze, whatever that logic does with
  it. That the freeze actually holds the value is shown by the bench only.
