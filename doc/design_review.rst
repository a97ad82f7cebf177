Design review
=============

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it. Each finding below was shown with a concrete
failing case. The plan and the specification were then fixed, and each finding
names the testbench run or flow report that covers it. Findings DR10 to DR13
came from a second reading of the plan, and DR14 to DR19 from a review of the
clock structure of ``doc/spec.rst`` (Clock) against the databases of run
``clock_taps``. DR20 to DR28 came from a review of the power-recovery clock
tree (``doc/floorplan.rst``, Clock tree) against the tree-stage and
global-route databases of run ``clock_power_dev12``. Runs are described in
``doc/verification.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - N = 16 with a 21,000-sample dwell: the ninth pass of frame 8 and the
       blocker search both need port B of the bin-power memory, and the
       number of frames summed depends on the dwell length, not on N.
     - high
     - Each dwell captures exactly N whole frames from its start and lasts at
       least until the last one is averaged. The search starts after that.
       The report gives the frames averaged.
     - runs ``dwell_n1`` and ``dwell_n16`` (lengths just below and above the
       minimum), matched to the model
   * - DR2
     - Window 16, threshold 4, a burst longer than the window: the gain
       steps down every few cycles to code 0 and each step restarts the
       freeze, so no dwell ends.
     - high
     - Every step clears the clip window, flags are ignored until the freeze
       ends, a start step in a fast-attack freeze restarts it, and at
       ``GAIN_MIN`` no step is made and a sticky bit is reported.
     - run ``burst``, and the latency figure of run ``workload``
   * - DR3
     - The 512x32 read path has 0.4 to 0.6 ns of slack before skew, while its
       clock pin is at the macro's centre and its capture flops spread over
       680 um.
     - high
     - Read data goes straight into flops at the pins, the macro clock is
       early by a scripted offset within the skew limit, and the path is
       reported on its own.
     - read-path report in ``runs/`` after the clock tree and after routing
   * - DR4
     - At ``CHANNELS`` = 2 the west band holds about 17,600 of 32,600 cells,
       62% local density against 34% in the bands, and the macro rows leave
       no room to widen it.
     - high
     - The west band's width is set from the synthesized area of its units,
       channels may spill into the west ends of the bands, and the east pins
       sit in the north band's span.
     - region densities printed by the placement stage, congestion map in
       ``runs/``
   * - DR5
     - ``rst_smp_n`` pulses mid-dwell while bin 17 holds 5,000. The next
       report's histogram starts from 5,000, not from 0.
     - high
     - A sweep that clears the 256 bins follows every ``clk_smp`` reset
       release and every BIST, and the first dwell waits for it.
     - run ``smp_reset``
   * - DR6
     - Sizing the core at 54% from the netlist without scan gives 56 to 58%
       at placement, before any buffer.
     - medium
     - Starting utilization counts the scan netlist with the macros.
     - floorplan check in CI (53 to 55%)
   * - DR7
     - ``bist_start`` rises mid-dwell. The macro forbids access around a
       ``BIST_EN`` change, and the test overwrites frames and counts.
     - medium
     - BIST starts only while ``RUN`` is 0 and the sequencer, the sweep and
       the test are idle, ``MEN`` is held low around each ``BIST_EN`` edge,
       and the histogram sweep follows.
     - run ``bist``
   * - DR8
     - ``rst_cfg_n`` falls just after ``reg_req`` rises, the address and data
       flops clear, and the sample side writes 0 to address 0.
     - medium
     - The hold registers have no reset and load only at a transfer start,
       and a write already seen by the sample side completes.
     - run ``handshake``
   * - DR9
     - A receiver holds ``rpt_ready`` low across two dwell ends, or a reset
       hits a report in flight, and the word alignment is lost.
     - medium
     - A header with a tag starts every report, the FIFO holds two whole
       reports, a report that does not fit is dropped whole and counted, and
       a reset empties the FIFO.
     - run ``backpressure``
   * - DR10
     - N = 1, a blocker on bin 100, and a 6 dB fast-attack step in the middle
       of the frame. The frame's second half is inverted and smaller, so the
       four largest maxima are bins 97, 99, 101 and 103.
     - high
     - A step during capture discards the partial frame, which starts again
       after the freeze.
     - run ``split_frame``
   * - DR11
     - N = 1, length 1,000 and a 1,000-cycle freeze during the transform: the
       frame start and dwell end depend on the transform's latency in
       cycles, not on accepted samples.
     - medium
     - Frames start 2,900 measured samples apart, and the dwell ends no
       earlier than 3,412 measured samples after the last frame start.
     - run ``gaps``
   * - DR12
     - Clipping starts during end processing. With fast attack off it goes
       unanswered for about 700 cycles, and with it on the slow loop's code
       turns the gain back up into clipping.
     - medium
     - Fast attack stays active during end processing, and the start step
       then applies the lower of the slow loop's code and the current code.
     - run ``end_clip``
   * - DR13
     - A ``clk_smp`` reset clears the ``reg_ack`` flop asynchronously while a
       ``clk_cfg`` master samples it, so the master can see a partial
       acknowledge.
     - medium
     - ``rst_smp_n`` reaches the ``clk_cfg`` handshake flops only through a
       two-flop synchronizer, as a synchronous clear.
     - run ``handshake``, and the crossings check of sign-off
   * - DR14
     - The 512x32 clock was balanced 0.3 ns ahead of the latest register of
       the tree, but its 32 capture registers finish 0.06 to 0.09 ns before
       that, so the offset against them was 0.18 to 0.21 ns.
     - medium
     - The offset is taken from the latest arrival of the macro's own
       capture registers.
     - ``clock_balance`` lines of the tree stage and the read-path report of
       run ``clock_taps_3``
   * - DR15
     - Every macro tap was padded up to the latest register, so each 256x32
       clock arrived after the registers that drive its inputs. 290 of the
       300 fast hold misses before repair were at SRAM inputs (worst
       -0.280 ns at ``u_mem_hist``), and repair added 431 hold buffers.
     - medium
     - The 256x32 taps are balanced 0.25 ns ahead of the latest register.
       Their read paths keep over 2 ns of slack.
     - slack tables of the repair after the tree in run ``clock_taps_3``
   * - DR16
     - Cloning gave three gates a single register each, each behind seven
       delay buffers.
     - low
     - A cluster of fewer than 8 registers joins the nearest other cluster of
       its gate.
     - ``clock_gates`` lines of the tree stage in run ``clock_taps_3``
   * - DR17
     - The documented sink counts of the taps and gates did not match the
       database, and the run that the figures came from had no record.
     - low
     - ``doc/floorplan.rst`` (Clock tree) takes its figures from run
       ``clock_taps_3``, which ``runs/16_clock_structure.rst`` records.
     - ``runs/16_clock_structure.rst``
   * - DR18
     - The specification said that clock nets route on Metal4 and Metal5, but
       the leaf nets routed largely on Metal2 and Metal3 (37,000 of
       49,000 um), so the placement estimate understated their delay.
     - low
     - Only the nets between clock buffers carry the Metal4 and Metal5 rule.
       The specification says so, and the clock spread is reported after
       global and detailed routing as well as after the tree.
     - ``global_route_clock`` lines and the final clock report
   * - DR19
     - Four ``sg13g2_buf_8`` copies hung on one ``sg13g2_slgcp_1`` output
       gave estimated clock-pin slews up to 0.297 ns at the typical corner,
       against sign-off's 150 ps.
     - medium
     - Each clock gate drives its loads through one buffer beside it
       (``sg13g2_buf_16`` in release 1.1, ``sg13g2_buf_8`` from release 1.2,
       when it drives at most 8 subtree buffers).
     - clocks check of sign-off (clock-pin slew)
   * - DR20
     - Groups of 8 split by count alone spanned up to 551 um where registers
       are sparse. The worst leaves carried 124 to 139 fF and reached 0.150
       to 0.155 ns at the typical corner on estimated wires, and 19 clock pins
       exceeded 0.150 ns on the global route's wires.
     - high
     - A leaf group whose half-perimeter exceeds 160 um is split again, and
       the tree's repair stage stops on a clock-pin slew over 0.20 ns at the
       slow corner.
     - ``cts_repair: worst register clock-pin slew`` line, and the clocks
       check of sign-off (clock-pin slew)
   * - DR21
     - A gate's leaf joined ``u_fft.u_capture.frame_first_reg``, north of
       the middle macro row, to 7 registers south of it. Its global route
       detoured round the row, to 0.323 ns of slew at the typical corner and
       0.511 ns of skew.
     - high
     - Every subtree net's sinks are sorted into the bands between the macro
       rows before they are grouped, as the taps are.
     - ``global_route_clock`` lines, and the clocks check of sign-off
   * - DR22
     - Built like ``clk_smp``, the free registers of ``clk_cfg`` arrived
       0.53 ns before those behind its two gates, against 0.068 ns in
       release 1.1. Before repair, a scan path into ``u_reg_port.hold_addr``
       failed hold by 0.011 ns, and ``reg_ack`` was clocked 0.53 ns before
       ``reg_rdata``.
     - medium
     - ``clk_cfg`` and its gates keep the tree builder's subtrees of release
       1.1.
     - ``CTS-0098`` lines of ``clk_cfg`` in the tree stage, and the timing
       and port checks of sign-off
   * - DR23
     - The bin-power memory is balanced against its latest capture register,
       while its worst read path ends at the earliest, so the setup check
       sees only 0.053 ns of the 0.25 ns offset after the late derate.
     - low
     - None needed: that path has 0.703 ns of slack at the tree stage, above
       the 0.4 to 0.6 ns of DR3. ``doc/floorplan.rst`` (Balancing) names the
       register it counts from.
     - ``6_sram_path_report`` of the final database
   * - DR24
     - The 0.25 ns offset of the five 256x32 macros had no written reason,
       and the pad step rounds it to 0.30 to 0.33 ns, about 0.2 ns of the
       own skew of 0.359 ns.
     - low
     - ``doc/floorplan.rst`` (Balancing) gives the reason, the hold margin
       of the macro inputs.
     - final clock report
   * - DR25
     - Gate clones of exactly 8 registers each need a gate, a leaf and 4 or
       5 delay buffers at the full clock rate, for 8 registers.
     - low
     - Not changed. A larger minimum cluster moves the gates of release 1.1
       and their registers' timing, for about 0.05 mW.
     - ``clock_gates`` lines of the tree stage
   * - DR26
     - A gate with no loads on its output stopped the tree stage on a
       division by zero, and the floorplan said that a gate of up to 8
       registers drives its leaf through its driver.
     - low
     - A clock net without loads stops the stage with its name, and the text
       matches the code: a gate with one leaf drives it directly.
     - tree stage log
   * - DR27
     - The gates of ``clk_cfg`` are not moved to their registers, so one
       driver lies 121 um from its leaves.
     - low
     - Not changed. These subtrees are those of release 1.1 (DR22).
     - ``CTS-0098`` lines of ``clk_cfg``
   * - DR28
     - The inputs of the upper tree's first level reach 0.219 ns of slew at
       the slow corner on estimated wires, and 0.232 ns at the typical corner
       routed in release 1.1. They are buffer inputs, which the clock-pin
       check does not see.
     - low
     - Not changed. The upper tree is that of release 1.1.
     - ``report_check_types`` of the routing stages

