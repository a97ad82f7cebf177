Pointer-AGC interface
=====================

This is what you see of ``pointer_agc`` at its ports and registers, complete
enough to drive and check it. The behaviour behind it is in the specification
(``doc/spec.rst``).


Ports
-----

All ``clk_smp`` ports are sampled or launched on the rising edge of
``clk_smp``, and all ``reg_*`` ports on the rising edge of ``clk_cfg``. Every
output comes straight from a flop.

=======  ==================  =====  =====  ========  ==========================================
Edge     Port                Dir    Width  Clock     Use
=======  ==================  =====  =====  ========  ==========================================
West     ``clk_smp``         in     1                sample clock, 122.88 MHz, southwest corner
West     ``rst_smp_n``       in     1      async     sample-domain reset, active low
West     ``smp_data``        in     24     clk_smp   I in [23:12], Q in [11:0], two's complement
West     ``smp_valid``       in     1      clk_smp   ``smp_data`` holds a sample
West     ``gain_code``       out    6      clk_smp   analog gain code, higher is more gain
West     ``gain_strobe``     out    1      clk_smp   one-cycle pulse with each gain step
West     ``notch0_word``     out    12     clk_smp   notch frequency, sample rate / 4096 units
         to ``notch3_word``
West     ``notch_enable``    out    4      clk_smp   bit ``i`` enables notch ``i``
East     ``rpt_data``        out    64     clk_smp   report word
East     ``rpt_valid``       out    1      clk_smp   ``rpt_data`` holds a word
East     ``rpt_ready``       in     1      clk_smp   the receiver takes the word
East     ``clk_cfg``         in     1                configuration clock, 40 MHz
East     ``rst_cfg_n``       in     1      async     configuration-domain reset, active low
East     ``reg_req``         in     1      clk_cfg   request, four-phase handshake
East     ``reg_write``       in     1      clk_cfg   1 for a write
East     ``reg_addr``        in     8      clk_cfg   word address
East     ``reg_wdata``       in     32     clk_cfg   write data
East     ``reg_ack``         out    1      clk_cfg   acknowledge
East     ``reg_rdata``       out    32     clk_cfg   read data, valid while ``reg_ack`` is high
South    ``scan_en``         in     1                scan shift enable
South    ``scan_mode``       in     1                scan test mode, bypasses reset synchronizers
South    ``scan_in``         in     8                scan chain inputs
South    ``scan_out``        out    8                scan chain outputs
South    ``bist_start``      in     1      clk_smp   rising edge starts the memory test
South    ``bist_done``       out    1      clk_smp   memory test finished
South    ``bist_fail``       out    6      clk_smp   one bit for each memory (see `Memory BIST`_)
=======  ==================  =====  =====  ========  ==========================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0.


Sample stream
-------------

A sample is taken in every ``clk_smp`` cycle in which ``smp_valid`` is high.
There is no back-pressure. The converter normally gives a sample in every
cycle. Gaps are allowed and are not counted as samples.


Gain and notch outputs
----------------------

``gain_code`` changes only together with a one-cycle ``gain_strobe`` pulse.
The notch words and ``notch_enable`` change only at the strobe of a dwell's
start step. A sample presented at the port in cycle ``p`` that completes a
fast-attack condition gives the strobe in cycle ``p + 5``.

After a ``clk_smp`` reset all these outputs are 0 until the first start
step.


Register port
-------------

Each transfer is a four-phase handshake on ``clk_cfg``:

1. You set ``reg_addr``, ``reg_write`` and, for a write, ``reg_wdata``, and
   raise ``reg_req`` with them or later. They must stay stable until
   ``reg_ack`` is high.
2. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid from that edge while ``reg_ack`` stays high.
3. You lower ``reg_req``. The block then lowers ``reg_ack``.
4. You may raise ``reg_req`` again once ``reg_ack`` is low.

With both domains out of reset, a request is taken at the first rising edge
of ``clk_cfg`` at which ``reg_req`` is high and ``reg_ack`` low, and no earlier
than the third ``clk_cfg`` edge after the edge at which ``reg_ack`` rose for
the previous transfer. An acknowledged request is never served again. After
an acknowledge the block takes a new request only once it has sampled
``reg_req`` low, also when a ``clk_smp`` reset has already cleared ``reg_ack``.
A ``clk_cfg`` reset clears this memory, so a request that is still high after
a ``clk_cfg`` reset is taken as a new one.

A write is loaded into its register at the fifth rising edge of ``clk_smp``
after the edge that takes the request, and the register holds the new value
from the cycle that this edge begins. A read returns every bit as it is in the
cycle that the third rising edge of ``clk_smp`` after that edge begins.
``reg_ack`` rises at the third ``clk_cfg`` edge after that fifth ``clk_smp``
edge, for a read as for a write, and falls at the first ``clk_cfg`` edge that
samples ``reg_req`` low. Each crossing goes through a two-flop synchronizer,
so in silicon each can also come one edge later. The request can reach
``clk_smp`` one edge later (the sixth edge for a write, the fourth for a read)
when a ``clk_smp`` edge follows the ``clk_cfg`` edge closely, and ``reg_ack``
can rise at the fourth ``clk_cfg`` edge.

``reg_ack`` is low from the third ``clk_cfg`` edge after ``rst_smp_n`` is
asserted (at once for ``rst_cfg_n``) until both domains are out of reset.
Before that edge it can rise only for an access that was completed before the
reset, and then with that access's read data. A request that is held high
across a reset and was not acknowledged before it is served once both domains
are out of reset, on the register values after the reset. The specification
(Clocks and resets) gives what the port does for a ``rst_smp_n`` pulse shorter
than a ``clk_cfg`` period.


Registers
---------

Addresses are word addresses. Reads of addresses not listed return 0. Writes
to them, and to read-only registers, are ignored. Bits not listed read 0.

=======  ===================  ======  ============  =======================================================
Addr     Name                 Access  Reset         Bits
=======  ===================  ======  ============  =======================================================
0x00     ``ID``               RO      0x50414743    block identifier
0x01     ``CONTROL``          RW      0             [0] ``RUN``
0x02     ``STATUS``           RO      0             [0] running, [1] histogram sweep, [2] BIST running,
                                                    [3] fast-attack floor (sticky until reported),
                                                    [12:8] words in the report FIFO
0x03     ``DWELL_LENGTH``     RW      16384         [23:0] measured samples
0x04     ``FRAMES``           RW      0             [2:0] frames averaged is ``2^FRAMES``, 5 to 7 act as 4
0x05     ``SETTLE``           RW      64            [15:0] freeze length in ``clk_smp`` cycles, 0 acts as 1
0x06     ``GAIN_INIT``        RW      32            [5:0] code of a first dwell
0x07     ``GAIN_LIMITS``      RW      0x3F00        [5:0] ``GAIN_MIN``, [13:8] ``GAIN_MAX``
0x08     ``GAIN_STEPS``       RW      0x060201      [5:0] ``SLOW_UP``, [13:8] ``SLOW_DOWN``, [21:16] ``FA_STEP``
0x09     ``TARGET_LOW``       RW      0x010000      [23:0] mean power below which the gain rises
0x0A     ``TARGET_HIGH``      RW      0x040000      [23:0] mean power above which the gain falls
0x0B     ``CLIP_LEVEL``       RW      2000          [11:0] a sample clips when ``|I|`` or ``|Q|`` reaches it
0x0C     ``FAST_ATTACK``      RW      0x0410        [6:0] ``FA_WINDOW`` (1 to 64, 0 and above 64 act as 64),
                                                    [14:8] ``FA_THRESHOLD`` (0 turns fast attack off)
0x0D     ``NOTCH_THRESHOLD``  RW      0x00010000    [31:0] least averaged bin power of a blocker
0x0E     ``HIST_CLIP_BIN``    RW      240           [7:0] first bin of the histogram clip count
0x10     ``DWELL_INDEX``      RO      0             [15:0] index of the current or last dwell
0x11     ``GAIN_CODE``        RO      0             [5:0] gain register
0x12     ``REPORT_DROPS``     RO      0             [15:0] reports dropped since reset, saturating
0x13     ``BIST_STATUS``      RO      0             [0] done, [6:1] fail bits as ``bist_fail``
0x14     ``FFT_CYCLES``       RO      0             [11:0] longest frame transform since reset, in cycles
0x20+2c  ``CH_FREQ``          RW      0             [23:0] NCO frequency of channel ``c``, 2^24 is the sample rate
0x21+2c  ``CH_DECIM``         RW      3             [2:0] ``D``, decimation ``2^D``, below 3 acts as 3, above 6 as 6
=======  ===================  ======  ============  =======================================================

Channel registers exist for ``c`` below ``CHANNELS`` and read 0 otherwise.
The working registers of a dwell are copied at its start step, so a write
during a dwell takes effect at the next start step. A first dwell's start step
is made in the cycle after the first cycle in which ``RUN`` is 1 and the
sequencer, the histogram sweep and the test are idle. At the end of each dwell
the sequencer reads ``RUN`` again and goes on or stops.

The read-only fields change in the cycles below, with ``d`` the cycle of a
start step and ``e`` the end cycle of a dwell, as in the specification.

==================  ========================================================================
Field               Change
==================  ========================================================================
``STATUS[0]``       reads 1 from the start cycle of a first dwell to the stop cycle
                    ``e + 640`` after the last dwell
``STATUS[1]``       see `Memory BIST`_, and the specification (Magnitude histogram) for the
                    sweep after a reset
``STATUS[2]``       reads 1 from the cycle after the one begun by the edge that first samples
                    an accepted ``bist_start`` edge high, and falls as in `Memory BIST`_
``STATUS[3]``       reads 1 from the cycle after a floor hit to the cycle in which the next
                    report is queued
``STATUS[12:8]``    see the specification (Reports)
``DWELL_INDEX``     takes its new value in cycle ``d + 1``
``REPORT_DROPS``    counts a report dropped at the end of a dwell from cycle ``e + 641``
``BIST_STATUS``     reads as ``bist_done`` and ``bist_fail`` in the same cycle
==================  ========================================================================


Report words
------------

A report is eight words, sent in order. Fields not listed are 0.

====  ========  ================================================================
Word  Bits      Field
====  ========  ================================================================
0     [63:56]   tag, 0xA5
0     [55:40]   dwell index
0     [39:34]   gain code applied by the dwell's start step
0     [33:29]   frames averaged (1 to 16)
0     [28]      fast attack hit ``GAIN_MIN`` since the previous report
0     [27:20]   reports dropped since the previous queued report, saturating
0     [19:17]   blockers found (0 to 4)
0     [15:0]    fast-attack steps from this dwell's start step to the next, saturating
1     [63:24]   wideband power sum
1     [23:0]    measured samples, saturating
2     [63:40]   mean power ``MEAN``
2     [39:24]   crest factor ``CREST``, 1/16 units
2     [23:16]   peak histogram bin
2     [15:0]    histogram clip count, saturating
3     [63:40]   wideband clip count, saturating
3     [39:0]    channel 0 power sum
4     [45:40]   gain register in cycle ``e``, before any step of that cycle
4     [39:0]    channel 1 power sum (0 without the channel)
5     [39:0]    channel 2 power sum (0 without the channel)
6     [63:32]   notch 0: bin in [31:23], averaged power in [22:0] saturating
6     [31:0]    notch 1, as notch 0
7     [63:32]   notch 2
7     [31:0]    notch 3
====  ========  ================================================================

A notch without a blocker is 0.


Memory BIST
-----------

``bist_fail`` bits: [0] frame 0 even, [1] frame 0 odd, [2] frame 1 even,
[3] frame 1 odd, [4] bin powers, [5] histogram. A rising edge of
``bist_start`` is accepted only when ``RUN`` is 0 and the sequencer, the
histogram sweep and the test are idle in the cycle that the edge first sampling
``bist_start`` high begins. An edge at any other time is ignored and changes no
output.

An accepted test always takes the same time. ``bist_done`` rises at the
5,126th rising edge of ``clk_smp`` after the edge that first samples
``bist_start`` high. The test then hands over to the histogram sweep. When
``bist_done`` rises at the edge that begins cycle ``h``, the ``STATUS`` bits
read as follows:

===========  ==========================  =============================
Cycle        Bit 2 (BIST running)        Bit 1 (histogram sweep)
===========  ==========================  =============================
``h``        1                           0
``h + 1``    1                           1
``h + 2``    0                           1
``h + 257``  0                           1
``h + 258``  0                           0
===========  ==========================  =============================

Bit 2 therefore falls one cycle after bit 1 rises, and both read 1 in cycle
``h + 1`` only. The sweep writes the 256 bins, and it is idle from cycle
``h + 258``.


Where requests meet
-------------------

=================================================  =========================================================
Case                                               Outcome
=================================================  =========================================================
Register write during a dwell                      takes effect at the next start step
Register write loaded next to a start step         the start step in cycle ``d`` copies the registers as they
                                                   are in cycle ``d``. A write loaded at the edge that begins
                                                   cycle ``d`` or earlier takes effect at that step, one
                                                   loaded at the edge that ends cycle ``d`` or later at the
                                                   next. Seen from the ports either can happen, because the
                                                   synchronizer can move the load by one edge (see
                                                   `Register port`_)
``RUN`` cleared next to a start step               ``RUN`` is read in cycle ``e + 639``, the cycle before the
                                                   step. A clear loaded at the edge that begins that cycle
                                                   or earlier stops the sequencer in cycle ``e + 640``. One
                                                   loaded later lets the step of ``e + 640`` happen, and
                                                   the sequencer stops at the end of that dwell. Seen from
                                                   the ports either can happen, as above
``RUN`` cleared during a dwell                     the dwell ends normally, its report is queued, then the
                                                   sequencer stops with gain and notches unchanged
``RUN`` set while a BIST or sweep runs             the first dwell starts when both are done
``bist_start`` while ``RUN`` is 1 or a dwell runs  ignored
Read of a read-only register as it changes         the value in the cycle that the read samples (see
                                                   `Register port`_). A change at the edge that ends
                                                   that cycle is not seen
Report queued with fewer than 8 words free         the whole report is dropped and counted
Fast attack in the start cycle                     dropped; the start step clears the window
Fast attack during end processing                  stepped at once; the start step then applies the lower of
                                                   the slow loop's code and the current code
Start step during a fast-attack freeze             restarts the freeze with the new dwell's ``SETTLE``
Histogram scan against updates                     cannot meet: the scan runs only during end processing
Blocker search against bin-power writes            cannot meet: the search starts after the last frame
Capture against transform                          never the same frame buffer (frames 2,900 samples apart)
``rst_smp_n`` during a handshake                   ``reg_ack`` falls at the third ``clk_cfg`` edge. A request
                                                   not yet acknowledged is served after the release, on the
                                                   reset register values. An acknowledged one is never
                                                   served again
``rst_cfg_n`` during a handshake                   ``reg_ack`` falls at once. A write already seen by
                                                   ``clk_smp`` completes. A request still high after the
                                                   release is served as a new one
=================================================  =========================================================
