Floorplan
=========

The floorplan is built by ``flow/floorplan.py`` and ``flow/pins.py`` from the
scan netlist, so every figure below follows the synthesized design. The figures
are those of the placement run ``margin_0p6`` in ``runs/runs.csv`` (RTL of
commit ``da41da8``).


Core size
---------

The core is sized for 54% starting utilization, counting the macros and the
standard cells of the netlist that enters placement, scan flops included.

=====================================  ==============
Quantity                               Value
=====================================  ==============
Standard cells after scan replacement  37,874 cells
Their area                             642,020 um2
Flops replaced by scan flops           5,582 (14.5 um2 each)
Five 256x32 macros (702.83 x 136.97)   481,333 um2
One 512x32 macro (685.49 x 219.77)     150,650 um2
Core area at 54%                       2,359,000 um2
Core, 1.6 to 1                         1,943.04 x 1,217.16 um
Die                                    1,962.24 x 1,239.84 um
Starting utilization                   53.87%
=====================================  ==============

The core width is ``sqrt(1.6 * A)`` and its height ``sqrt(A / 1.6)``, rounded
to the placement rows and sites. The flow's buffers, the clock tree and the
hold repair then raise the utilization, and each stage reports it.


Macro rows
----------

=====================  ========  ===========  ===========================
Macro                  Row       Orientation  Lower left (um)
=====================  ========  ===========  ===========================
``u_mem_hist``         north     R0           523.68, 1,091.53
``u_mem_bins``         north     R0           1,266.72, 1,008.73
``u_mem_frame1_even``  middle    R0           506.40, 505.10
``u_mem_frame1_odd``   middle    R0           1,249.44, 505.10
``u_mem_frame0_even``  south     MX           506.40, 11.34
``u_mem_frame0_odd``   south     MX           1,249.44, 11.34
=====================  ========  ===========  ===========================

The macros' pins are all on one long edge. The north and middle rows keep them
facing south, and the south row is mirrored so that they face north. The four
frame memories thus face the south band, where the FFT engine lies, and the
histogram and bin-power memories face the north band. The north row is flush
with the north core edge and the south row with the south edge, so that no
short rows remain beside them. The channel between the two macros of a row is
40.2 um wide, with a soft placement blockage over it.

The west band is the 506 um to the west of the rows. The height of each band is
set from the synthesized area of the units placed in it: the north band holds
138,280 um2 of logic (histogram, averager, register file, report FIFO) and is
366.7 um high, and the south band holds 132,560 um2 (FFT engine) and is
356.8 um high.

The 32 read-data flops of each macro port are placed and fixed at the macro's
data pins before global placement, because the 512x32's read path leaves under
0.5 ns at the slow corner.

At the end of placement the densities are 35.6% in the west band, 46.4% in the
north band and 34.9% in the south band.


Pins
----

=======  ===========================================  =========  ============================
Edge     Ports                                        Layer      Span and pitch
=======  ===========================================  =========  ============================
West     ``smp_*``, ``gain_*``, ``notch*``,           Metal3     16 to 1,209 um, 14.03 um
         ``rst_smp_n``, ``clk_smp`` at the south end
East     ``rpt_*``, ``reg_*``, ``clk_cfg``,           Metal3     657 to 994 um (north band),
         ``rst_cfg_n``                                           2.37 um
South    ``scan_*``, ``bist_*``                       Metal2     50 to 456 um, 16.27 um
=======  ===========================================  =========  ============================

The east pins sit within the north band, next to the register file and the
report FIFO, which keeps the report and register paths short.


Clock tree
----------

``clk_smp`` enters on the west edge at its south end, 5 um above the core's
lower left corner. The tree's centre is the centroid of the loads of its top
level, (1,012, 710) um, so the trunk runs about 695 um north up the west band and
about 1,000 um east along the north edge of the middle row, 1,689 um in all. The
platform gives Metal5 0.684 ohm and 0.086 fF per um, and sign-off scales the
capacitance by 1.12 at the slow corner, so a 500 um stage of ``sg13g2_buf_16``
drives 342 ohm and 48 fF of wire into the next buffer's 16 fF. Its wire delay is
about 14 ps (Elmore), against about 0.14 ns for the buffer itself, so the
buffer pitch is set by the clock slew limit rather than by delay. A pitch of at
most 500 um gives the root buffer and three trunk stages, 422 um apart.

From the centre, two buffers at (564, 706) and (1,460, 703) um each drive 8 of
the 16 first-level buffers, each of which drives 5 taps or gates. Every tap and
gate is thus 7 buffers from the clock pin, not counting its delay buffers. The
figures below are those of run ``clock_taps_3`` at the tree stage, with
estimated wires, at the slow corner with the 5% late derate. The release run
``release_1_0`` built the same tree, with the same figures.

==============================  =====================================
Point of the upper tree         Estimated arrival at its output
==============================  =====================================
Root buffer at the pin          0.161 ns
Trunk stages 1 to 3             0.314, 0.454, 0.586 ns
Centre                          0.736 ns
Second level (2 buffers)        0.971 to 0.988 ns
First level (16 buffers)        1.173 to 1.253 ns
==============================  =====================================

==============================  =======  ============  ===========  ===================
Load of the upper tree          Count    Sinks each    Delay bufs   Arrival at its input
==============================  =======  ============  ===========  ===================
Taps of the west band           4        116 to 117    2            1.50 to 1.56 ns
Taps of the north band          4        147 to 148    2            1.50 to 1.53 ns
Taps of the south band          8        130 to 131    2            1.54 to 1.55 ns
Taps of the 256x32 macros       5        4 pins        3            1.67 to 1.68 ns
Tap of the 512x32 macro         1        4 pins        4            1.75 ns
Clock gates and their clones    58       8 to 176      0 to 3       1.22 to 1.63 ns
==============================  =======  ============  ===========  ===================

The arrivals in the last column include the delay buffers, about 0.13 ns each.
A gate's subtree is shallower than a tap's, and a macro's tap has no subtree, so
they need more. The 49 gates of ``clk_smp`` became 58 by cloning, and the tree
has 145 delay buffers in all. The clock spread at each stage of the same run is
in ``runs/16_clock_structure.rst``.


Power grid
----------

Metal1 follower rails run along the rows and are fed from TopMetal1 vertical
stripes (2.2 um wide, 75.6 um pitch) through via stacks. The TopMetal1 stripes
are the block's VDD and VSS pins. Metal5 runs parallel to the rails, so over
the rows it would add little. It is used over the macros instead, where
horizontal Metal5 stripes (2 um wide, 25.2 um pitch) cross each macro's Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 stripes
above. Nothing is drawn on TopMetal2. Signals route on Metal2 to Metal5.
