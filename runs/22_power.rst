Power of release 1.1
====================

Release 1.1 (commit ``eb7ef18``, run ``release_1_1``) signed off at 60.6 mW on
the workload, of which the sign-off tool counted 22.5 mW in the clock network.
``make power-table`` (``flow/power_table.tcl``) splits that power by group, by
clock class, by clock gate, by unit and by macro. It reads the sign-off run's
own final database, typical-corner SPEF, port loads and the workload's pin
activity, so every pin is annotated as in the sign-off power step. It was run on
the sign-off folder of ``release_1_1`` (commit ``09bd85b`` of the script).

Its total is 60.527 mW against sign-off's 60.584 mW, and its clock group is
sign-off's 22.484 mW to the microwatt. The instances differ by at most 2.4 uW,
because the SRAMs' Liberty files are the kit's and not the sign-off tool's own
copies. A first version read the kit's cell library instead of the platform's,
which the sign-off power step reads, and came out 0.75 mW high.

Groups
------

=============  ========
Group          Power
=============  ========
Clock network  22.484 mW
Registers      19.951 mW
Macros         9.469 mW
Other logic    8.623 mW
Total          60.527 mW
=============  ========

Clock network by class
----------------------

Capacitance is that of the typical SPEF, the wire's split from the sink pins'
in proportion. The rate is the mean output toggle rate over the clock's.

===========  =======  ===================  ==========  =====  ========  =======  =======  ========  =========  =====
Class        Drivers  Masters              Loads each  Sinks  Wire um   Wire pF  Pins pF  Internal  Switching  Rate
===========  =======  ===================  ==========  =====  ========  =======  =======  ========  =========  =====
Trunk        5        buf_16               1.2         0      2,675     0.27     0.10     0.090     0.067      1.00
Upper tree   18       buf_16               5.7         0      14,058    1.61     0.60     0.326     0.390      1.00
Taps         16       buf_16               2.5         0      1,398     0.15     0.42     0.285     0.100      1.00
Macro taps   6        buf_8                4.0         24     290       0.04     0.09     0.054     0.022      1.00
Delay pads   145      buf_4                1.0         0      1,307     0.21     0.87     0.642     0.190      1.00
Gates        58       slgcp_1              1.0         0      727       0.11     1.01     0.137     0.042      0.21
Gate drivers 10       buf_16               3.2         0      1,623     0.17     0.28     0.034     0.018      0.19
Subtree      248      buf_16 184, buf_8 64 5.6         0      61,408    6.95     24.24    1.879     2.779      0.49
Leaves       1,270    buf_16               4.7         5,501  130,424   19.26    17.77    12.065    3.133      0.54
Dummy loads  483      inv_1                0           0      0         0        0        0.139     0          0
clk_cfg      32       buf_16 30, slgcp_1 2 3.7         81     1,669     0.21     0.77     0.071     0.017      0.38
===========  =======  ===================  ==========  =====  ========  =======  =======  ========  =========  =====

Power is in mW. The leaves alone drew 15.2 mW, 12.1 mW of it inside their
``sg13g2_buf_16``. They carried 4.3 sinks each, and their 1,270 inputs were
most of the subtree's 24.2 pF of pin load. The tree builder had made them: its
H-trees stop at regions of at most 8 sinks, it clustered no sinks (its log gives
``CTS-0100`` leaf buffers 0 for every net), and it drove each leaf with the
largest buffer of its list. The delay pads at the full clock rate drew 0.83 mW.

Clock gates and units
---------------------

The enable fraction is the gate output's toggle rate over the clock's.

==================================================  =======  =========  ==========
Gate                                                Enabled  Registers  Their power
==================================================  =======  =========  ==========
``gen_channel[0].u_channel.u_cic.u_low_gate``       0.906    168        1.302 mW
``u_histogram.u_pipe_gate``                         0.930    156        0.988 mW
``gen_channel[0].u_channel.u_cic.u_high_gate``      0.906    152        0.894 mW
``gen_channel[0].u_channel.u_cic.u_ring_low_gate``  0.453    152        0.622 mW
``u_decision.u_schedule.u_dwell_gate``              0.918    79         0.357 mW
``u_report.gen_entry[*].u_entry_gate`` (16)         0.000    64 each    0.015 mW in all
``u_reg_file`` gates (8)                            0.001    8 to 24    0.00 mW
==================================================  =======  =========  ==========

==========================  =========  =======  =========  =============
Unit                        Registers  Ungated  Power      Ungated power
==========================  =========  =======  =========  =============
``gen_channel[*]``          1,167      321      6.889 mW   2.702 mW
``u_fft`` transform         747        747      4.641 mW   4.641 mW
``u_fft.u_capture``         64         25       0.316 mW   0.207 mW
``u_histogram``             267        55       1.641 mW   0.371 mW
``u_wideband``              206        124      1.226 mW   0.826 mW
``u_averager``              217        217      1.219 mW   1.219 mW
``u_decision`` (all)        1,123      220      1.677 mW   1.143 mW
``u_report``                1,104      16       0.099 mW   0.083 mW
Read-data registers         192        192      1.064 mW   1.064 mW
==========================  =========  =======  =========  =============

The FFT transform (address generator, twiddle generator, butterfly, bin-power
stage and the engine's own registers) was clocked in every cycle, while
``u_fft.busy`` was high in 67.3% of the workload. Its state cannot change in the
other 32.7%, apart from the cycles just after a reset or a memory test. The
fast-attack window in ``u_wideband`` (64 flags and a count, 71 registers,
0.38 mW) was empty in more than 99% of the cycles. Both now have a clock gate
(``doc/spec.rst``). The channel's ungated registers and ``u_input`` follow the
bus in every cycle. The averager's state changes while the FFT is busy and on
search reads, and was not gated.

Macros
------

==============================  ========  ==============  ==============
Macro                           Power     Port A enabled  Port B enabled
==============================  ========  ==============  ==============
``u_mem_hist``                  6.257 mW  0.928           0.915
``u_mem_frame0_even``           0.741 mW  0.301           0.296
``u_mem_frame0_odd``            0.740 mW  0.301           0.296
``u_mem_frame1_even``           0.732 mW  0.296           0.296
``u_mem_frame1_odd``            0.731 mW  0.296           0.296
``u_mem_bins``                  0.267 mW  0.132           0.165
==============================  ========  ==============  ==============

Port A only writes and port B only reads, and on every macro each port's
``MEN`` has the activity of its ``WEN`` or ``REN`` exactly, so no macro is
enabled in a cycle in which it is not read or written. The histogram memory is
read and written for nearly every sample, as the histogram needs.

New clock tree at the tree stage
--------------------------------

Each candidate tree was judged at the tree stage and at global route with the
same table, on estimated wires and with the release 1.1 activity. Pins of new
clock cells take their gate's or clock's rate. Release 1.1's own tree estimates
at 23.2 mW there.

==============================================  ==============  =========  ========  =====
Trial (from the release 1.1 placement)          Stage           Clock net  Total     Pads
==============================================  ==============  =========  ========  =====
Release 1.1 tree                                global route    23.2 mW    62.3 mW   145
``clock_power_a``: tree builder, buf_8 list     tree repaired   15.1 mW    53.9 mW   142
``clock_power_c``: tree builder, buf_4 list     tree repaired   11.3 mW    50.0 mW   211
``clock_power_d``: own subtrees                 tree built      8.6 mW     47.1 mW   179
==============================================  ==============  =========  ========  =====

The tree builder ignores ``-sink_clustering_buffer`` for the leaves and uses its
tree buffer, and trial ``clock_power_c``'s slower subtrees needed 211 pads. The
own subtrees (``doc/floorplan.rst``, Clock tree) have 708 leaves of 7.8 sinks.
At global route, trial ``clock_power_e`` (the same with ``sg13g2_buf_8`` gate
drivers) read -0.76 ns of setup and +0.03 ns of fast-corner hold, against
-0.67 and +0.05 ns for release 1.1's tree, which ended at +0.298 and +0.069 ns
once routed and repaired. Trial ``clock_power_d`` stopped in its incremental
global route after repair with ``GRT-0116``. That route is now allowed to end
with overflow, since every net is routed again in full after it.

The table's own limit check fails on release 1.1, as it must: ``make
power-table`` on the ``release_1_1`` folder ends with ``power_table: FAIL clock
network 22.484 mW, limit 15.0 mW``.
