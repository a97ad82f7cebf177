Freeze coverage of the gated registers
======================================

The freeze report (``flow/freeze_report.tcl``) was run on the final database of run
``release_1_0`` (``6_final.odb`` with ``6_final_slow.spef`` and ``6_final_fast.spef``,
linked into a scratch flow folder under ``build/``), in the environment that
``make reports-final`` gives it, at 4 threads:

.. code-block:: text

   REPORT_STAGE=6_final FLOW_DIR=build/freeze_dev/flow FLOW_SRC=flow THREADS=4 \
       PLATFORM_DIR=/opt/orfs/flow/platforms/ihp-sg13g2 \
       SDC_FUNC=constraints/pointer_agc_func.sdc SDC_SHIFT=constraints/pointer_agc_shift.sdc \
       openroad -no_init -exit -threads 4 flow/freeze_report.tcl

No stage was built. The database and the RTL are those of the release.

Cause
-----

The earlier report walked from the freeze registers through logic and stopped at the
first register or clock gate input. A clock gate counted as one register, and nothing
behind it was seen. Of its 107 for the release, 92 were registers and gates of the dwell
schedule, which ``measure`` reaches in one cycle. For the channel it found only
``sample_measured``, while the channel's 797 registers of CIC and power-integrator
state take the freeze through the valid pipeline and nine gates. The count was not tied
to the specification's list of measurement state, so a gate left open would have gone
unnoticed. The walk also followed scan data inputs, and counted
``u_decision.u_schedule.cap_index[8]_reg`` because its ``SCD`` is on
``cap_valid_reg/Q``.

Fix
---

The specification's freeze section now lists the registers that hold measurement state
as name patterns per unit, and the report reads that table. It walks from the freeze
registers through logic, skipping ``SCD`` and ``SCE``, and on through the registers of
a unit that it freezes directly, because the measure enable travels with its sample as
a valid flag (``sample_measured``, ``delay_measured``, ``mixer_measured``,
``comb_phase``, ``out_valid``, ``second_half``, ``square_valid``). It never goes on
from measurement state or from a gated register, and never into another unit. From
each clock gate whose enable it reaches, it follows the gated clock through buffers and
inverters to the registers' clock pins, which takes in every clone that the clock tree
made. Each listed register must be frozen directly or behind a frozen gate, and each
pattern must match a register. The report also gives the worst slack into the frozen
gates' enables and into the directly frozen registers. Cells are sorted by their
Liberty timing arcs, and gates, clones and clock buffers are found by query, so the
reworked clock routing can rename them freely.

Result on the release database
------------------------------

.. code-block:: text

   freeze_report: 1176 registers hold measurement state
   freeze_report: the freeze reaches 18 clock gates and the logic of 347 registers, 115 of them carrying it on
   freeze_report: 1174 registers behind the frozen clock gates
   freeze_report: coverage unit            gates  direct   gated   state  missing
   freeze_report: coverage wideband            2       0      64      64        0
   freeze_report: coverage channel_0           9       1     796     797        0
   freeze_report: coverage histogram           2       0     188     188        0
   freeze_report: coverage fft_capture         3       1      39      40        0
   freeze_report: coverage dwell_counter       2       0      87      87        0
   freeze_report: slack    unit           gate_setup_slow gate_hold_fast direct_setup_slow direct_hold_fast
   freeze_report: slack    wideband                 2.780          0.370             1.470            0.180
   freeze_report: slack    channel_0                2.050          0.290             0.680            0.160
   freeze_report: slack    histogram                3.800          0.540             4.450            0.160
   freeze_report: slack    fft_capture              5.730          0.520             6.250            0.390
   freeze_report: slack    dwell_counter            1.440          0.740             1.060            0.170
   freeze_report: 106 registers and clock gates one cycle from the freeze, 0 missing from the report
   freeze_report: PASS

The enable and bus tables are unchanged from the release run (worst setup +1.44 ns at
the dwell schedule's gate, worst hold +0.12 ns at the fast corner). The worst direct
setup slack in the channel (+0.68 ns) is the squarer path into
``u_power.square_held[25]``, not a freeze path. Slack is in ns.

===============  =======================  =====  ======  =====  ==================  =======
Unit             Earlier report, reached  Gates  Direct  Gated  Listed registers    Missing
===============  =======================  =====  ======  =====  ==================  =======
wideband         9                        2      0       64     64                  0
channel_0        1                        9      1       796    797                 0
histogram        1                        2      0       188    188                 0
fft_capture      4                        3      1       39     40                  0
dwell_counter    92                       2      0       87     87                  0
===============  =======================  =====  ======  =====  ==================  =======

The earlier count is of registers and gates one cycle from the freeze, with gates
counted once. The new columns count the listed registers only.

Failing runs
------------

In a scratch copy of the final database, outside the repository, the enable of
``u_wideband.u_sum_gate.u_icg`` (the first of the two copies of the wideband sum gate)
was moved to a new ``sg13g2_tiehi``, and the two SPEF files were copied beside it:

.. code-block:: text

   read_db 6_final.odb
   set block [ord::get_db_block]
   set gate [$block findInst u_wideband.u_sum_gate.u_icg]
   set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] freeze_demo_tie]
   set one [odb::dbNet_create $block freeze_demo_one]
   [$tie findITerm L_HI] connect $one
   [$gate findITerm GATE] disconnect
   [$gate findITerm GATE] connect $one
   write_db build/freeze_dev/tied/flow/6_final.odb

The report with ``FLOW_DIR=build/freeze_dev/tied/flow`` exited with status 1:

.. code-block:: text

   freeze_report: the freeze reaches 17 clock gates and the logic of 347 registers, 115 of them carrying it on
   freeze_report: 1150 registers behind the frozen clock gates
   freeze_report: coverage unit            gates  direct   gated   state  missing
   freeze_report: coverage wideband            1       0      40      64       24
   freeze_report: coverage channel_0           9       1     796     797        0
   freeze_report: not frozen: u_wideband.power_sum[0]_reg
   freeze_report: not frozen: u_wideband.power_sum[1]_reg
   ...
   freeze_report: not frozen: u_wideband.power_sum[19]_reg
   freeze_report: 24 measurement registers are neither frozen directly nor behind a frozen clock gate
   freeze_report: FAIL

The 24 bits are exactly those that the tied copy clocks. The other copy still holds
16 bits of ``power_sum`` and the clip count. Reading the SPEF gave four ``STA-1651``
warnings for the moved pin, which the coverage does not use.

On copies of the repository outside it, the report also failed on the specification of
the release, which has no table (``Error: ... no table of Unit, Instance and Registers
in the freeze section``), on a pattern ``peak_hold`` added to the wideband row
(``freeze_report: state pattern peak_hold of wideband matches no register``), and on
the FFT capture row with its last comma replaced by "and" (``state table registers of
'FFT capture' are not a list of literals``). Each exited with status 1.
The copies are not kept.

==================================  ======  =======
Run                                 Result  Seconds
==================================  ======  =======
earlier report, release database    pass    49
release database                    pass    39
release ``4_2_cts_repair.odb``      pass    24
one sum gate copy tied high         fail    41
specification without the table     fail    28
==================================  ======  =======

Not checked
-----------

``make reports-final`` and ``make reports-cts`` themselves were not run, because
their prerequisites would build stages in the scratch flow folder. The report was run
on one channel only, as built, and not on a database of the reworked clock routing.
It shows which registers the freeze reaches, not that their logic holds them, which
is left to the bench.
