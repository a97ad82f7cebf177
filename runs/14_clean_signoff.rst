make signoff from a clean checkout
==================================

Run ``clean_signoff_1``: a fresh clone of commit ``87764b2`` with an empty ``build/``,
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. The flow ran every stage from synthesis
to the GDS in 3,119 s (52 min): detailed routing 1,426 s, routed repair about 1,300 s.
The own checks then ran: ``make xcheck`` and the scan shift simulation passed, and the own
clock report failed:

.. code-block:: text

   clock_report: latest   2.737 ns at u_mem_frame1_odd.gen_256.u_sram/B_CLK
   clock_report: insertion_delay_ns 2.737 limit 2.7
   clock_report: skew_ns 0.754 limit 0.6
   clock_report: FAIL

At that commit a failing own check stopped ``make`` before the sign-off command, so
``mk/signoff.mk`` was changed to run both and fail if either fails (commit ``4433257``),
and ``make signoff`` was run again in the same checkout: every stage was up to date, the
own checks ran again and the sign-off command followed (3,637 s, drc 3,423 s of it). Its
verdict:

.. code-block:: text

   SIGNOFF FAIL pointer_agc (not signed off): 25 passed; failed: antenna, slack, clocks, record; open: electrical

The four failed checks failed only on their ``signoff/pending`` rows, under which nothing
failed any more: antenna had no net over the ratio, setup and hold were met at every
corner (+0.069 ns setup at the slow corner, +0.0046 ns hold at the fast one), clock-pin
slew was 38.8 ps at most, and the record row stood although the run wrote
``runs/signoff.csv``. The open electrical items, each at the slow corner and in both
modes:

.. code-block:: text

   slew: 2 pins over; worst u_fft.u_power.bin_power[17]_reg/D 3.022 ns (at most 2.507)
   capacitance: 2 pins over; worst u_fft.fft_cycles[1]_reg/Q 329.8 fF (at most 300),
       u_mem_frame1_odd.b_dout[21]_reg/Q 301.9 fF
   fanout: 5 pins over; worst clkbuf_0_u_decision.u_report.u_word_gate.gclk/X 11 (at most 8)

Sign-off's figures: clock latency 2.116 ns and skew 0.581 ns (mean arrival and spread at
the slow corner), power 59.2 mW, IR drop 0.16%, 0 DRC markers, LVS clean.

Causes and fixes
----------------

- Own clock report. Without the double-width rule, which this commit had dropped, the
  routed clock wires are slower than the tree builder's estimate; the frame memories'
  branches, with chains of delay buffers, arrive up to 0.58 ns later than estimated. The
  rule is back (``flow/global_route.tcl``), and the routed repair takes it off the nets
  just before routing again, which keeps the wires as routed: on the database of run
  ``final_route`` that gave 2.380 ns and 0.550 ns (run ``route_repair_ndr_off``).
- Slew and capacitance. ``repair_design`` in the routed repair times nets without
  wires (EST-0027) and did not see these three nets. The stage now finds every net within
  10% of its slew or capacitance limit on the extracted wires and drives it through
  buffers, at most 8 loads each.
- Fanout. The buffers for far clock sinks hang on the parent nets, after the fanout split
  had run; the split now comes after them, and ``flow/cts.tcl`` stops on any clock net
  over 8 loads.

The next run is ``make signoff`` with these changes, from the same stage database up to
the scan stitching (commit ``73b9dbe`` on, in a copy of this checkout's ``build/``).
