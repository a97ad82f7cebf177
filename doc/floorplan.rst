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
Starting utilization                   54.34%
=====================================  ==============

The core width is ``sqrt(1.6 * A)`` and its height ``sqrt(A / 1.6)``, rounded
to the placement rows and sites. The outline was frozen with release 1.1, so
the flow now holds that core (``CORE_SIZE``, 1,943.04 x 1,217.16 um) and that
north band (``NORTH_BAND``, 366.66 um), whatever the netlist's area. The clock
gates of release 1.2 made the scan netlist smaller (640,447 um2), which would
have shrunk the core to 1,942.08 x 1,213.38 um and moved the middle row one
row south. With the frozen core and the antenna diodes at the macros (Macro
rows) its starting utilization is 54.34%. The flow's buffers, the clock tree and the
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

Every input pin of a macro and every read-data flop has an antenna diode
(``sg13g2_antennanp``) beside it, placed and fixed with the flops. A macro's
input pin charges gates inside the macro through the macro's own wire, whose
ratio the macro LEF gives as up to 82.4 (``ANTENNAMAXAREACAR``), 41% of the
technology LEF's limit of 200, and which the router's antenna check does not
count. The read-data flops take their charge from a
driver that only the macro's Metal2 pin joins. The diode beside the flop sits
on its D side in the flop's row. The diodes of the input pins fill the next two
rows beyond the halo, alternately, each centred on its pin where the row
leaves room, so every diode lies within 25 um of its pin. There are 2,044
diodes, 340 at each 256x32 and 344 at the 512x32, and they add 11,126 um2. The
24 diodes beside the macros' clock pins move with those pins onto the macro
taps in the clock tree stage.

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
level, (1,023, 723) um in run ``release_1_2``, so the trunk runs about 700 um
north up the west band and about 1,000 um east along the north edge of the
middle row, 1,719 um in all (the tree stage's log). The
platform gives Metal5 0.684 ohm and 0.086 fF per um, and sign-off scales the
capacitance by 1.12 at the slow corner, so a 500 um stage of ``sg13g2_buf_16``
drives 342 ohm and 48 fF of wire into the next buffer's 16 fF. Its wire delay is
about 14 ps (Elmore), against about 0.14 ns for the buffer itself, so the
buffer pitch is set by the clock slew limit rather than by delay. A pitch of at
most 500 um gives the root buffer and three trunk stages, about 430 um apart.

From the centre, two buffers (at (564, 706) and (1,460, 703) um in run
``clock_taps_3``) each drive 8 of the 16 first-level buffers, each of which
drives 5 taps or gates. Every tap and gate is thus 7 buffers from the clock
pin, not counting its delay buffers. The upper tree is built by
``flow/cts.tcl`` from the placement alone, with the same masters in every
release; its places follow each run's placement, and the clock gates of
release 1.2 moved them a little (10 register taps of 117 to 139 sinks in run
``release_1_2``). The figures below are those of run ``clock_taps_3`` at the
tree stage, with estimated wires, at the slow corner with the 5% late derate.

==============================  =====================================
Point of the upper tree         Estimated arrival at its output
==============================  =====================================
Root buffer at the pin          0.161 ns
Trunk stages 1 to 3             0.314, 0.454, 0.586 ns
Centre                          0.736 ns
Second level (2 buffers)        0.971 to 0.988 ns
First level (16 buffers)        1.173 to 1.253 ns
==============================  =====================================


Subtrees and leaves
~~~~~~~~~~~~~~~~~~~

Below each tap and each clock gate of ``clk_smp``, ``flow/cts.tcl`` builds
the subtree itself. The sinks of the net are sorted into the three bands
between the macro rows, as the taps are, and split in each band by recursive
bisection along the longer side into ``ceil(n / 8)`` compact groups of nearly
equal count. A group whose half-perimeter exceeds 160 um
(``CTS_LEAF_SPAN``) is split again. A leaf buffer is placed at each group's
centroid. The leaf buffers are then grouped the same way, with a level buffer
at each centroid, until at most 8 remain on the tap or gate.

The group size is the fanout limit of 8 in the cells' Liberty, which sign-off
applies to clock nets too. The 5,582 registers lie on the 1.73 mm2 of core
outside the macros, about 310 um2 each, so a group of 8 covers about 2,500 um2,
some 50 um on a side, where the registers are dense. In release 1.1 a register
clock pin was 3.23 fF and a leaf wire 0.148 fF per um (17.77 pF over 5,501
sinks, and 19.26 pF over 130 mm of leaf wire, from ``runs/22_power.rst``), so
a dense leaf of 8 carries about 26 fF of pins and 27 fF of wire. Where the
registers are sparse, a group of 8 can span several hundred um: in run
``clock_power_dev12``, without the span limit, the worst leaves carried 124 to
139 fF over 428 to 551 um and reached 0.150 to 0.155 ns at the typical corner,
and one group joined registers on both sides of the middle macro row. The
bands keep a leaf from crossing a row, and the span limit keeps a leaf of 8
under about 26 fF plus 0.2 fF per um of half-perimeter, 58 fF.

The masters follow from the slow-corner Liberty tables, at the 0.097 ns input
transition row, against sign-off's clock slew limit of 0.150 ns. The energy
column is the internal energy of one rising output at the same row.

=================  ==============  ==========================  ==========  ===========
Class              Master          Load                        Slew        Energy
=================  ==============  ==========================  ==========  ===========
Leaf               sg13g2_buf_4    8 clock pins, 55 fF         0.11 ns     0.015 pJ
Subtree level      sg13g2_buf_8    8 leaf inputs, 75 fF        0.08 ns     0.031 pJ
Gate driver        sg13g2_buf_8    up to 8 subtree inputs      0.08 ns     0.031 pJ
Delay buffer       sg13g2_buf_2    one tap or gate, 20 fF      0.08 ns     0.008 pJ
Tap, upper tree    sg13g2_buf_16   unchanged                   see above   0.062 pJ
=================  ==============  ==========================  ==========  ===========

An ``sg13g2_buf_2`` leaf would reach 0.16 ns at 47 fF, over the limit, and an
``sg13g2_buf_8`` leaf takes twice the energy of an ``sg13g2_buf_4`` for slew
the limit does not need. An ``sg13g2_buf_4`` subtree buffer would reach about
0.14 ns at 75 fF, too close to the limit for the longer spans, so the levels
and the gate drivers use ``sg13g2_buf_8``. As a delay buffer, an
``sg13g2_buf_2`` driving one input has about the delay of an ``sg13g2_buf_4``
(0.17 ns), with half its energy.

A tap of 116 to 148 sinks has about 20 to 30 leaves and one level of 3 or 4
buffers below it. A gate whose registers fit one leaf drives that leaf
directly, one with up to 8 leaves drives them through its driver, and a larger
one drives a level above them.

``clk_cfg`` and its two gates keep the tree builder's subtrees of release 1.1
(``clock_tree_synthesis`` with ``sg13g2_buf_4`` to ``sg13g2_buf_16``, clusters
of 8 within 120 um), which balance the gated registers against the free ones.
Built like ``clk_smp``, the free registers arrived 0.53 ns before the gated
ones, against 0.068 ns in release 1.1 (run ``clock_power_dev12``). That tree
draws under 0.1 mW.

In release 1.1 the tree builder (``clock_tree_synthesis``) built these
subtrees. Its H-trees stopped at regions of at most 8 sinks and clustered none
of them (``CTS-0100``, no leaf buffers), so its 1,270 leaves carried 4.3 sinks
each, every one on an ``sg13g2_buf_16``, with 483 dummy loads for balance. The
leaves drew 12.1 mW of the clock network's 22.5 mW
(``runs/22_power.rst``).


Balancing
~~~~~~~~~

A gate's subtree is one or two stages shallower than a tap's, and a macro's tap
has no subtree, so each tap and gate whose latest sink arrives early gets delay
buffers in front of it, 0.13 ns each, until its latest sink is within a step of
the latest sink of the tree. The bin-power memory is balanced 0.25 ns ahead of
its latest capture register, for its read path (``doc/design_review.rst``,
DR3). The other macros are balanced 0.25 ns ahead of the latest sink, which
gives their inputs hold margin against the registers that drive them. The clock
spread at each stage of release 1.1's tree is in
``runs/16_clock_structure.rst``, and that of release 1.2's routed tree in
``runs/24_release_1_2.rst`` (Clock wiring and clock spread).

After the repair at the tree stage, each register that still misses setup
while its outputs have over 1 ns to spare is clocked late through one
``sg13g2_buf_2`` between its leaf and its clock pin, about 0.15 ns. On the
placement of run ``clock_power_f`` this took 6 of the mixer's ``cos_q``
registers from -0.27 to -0.08 ns, with over 5 ns after them, and moved the
latest estimated sink from 2.080 to 2.134 ns (run ``clock_power_g``). In run
``release_1_5`` the repair at the tree stage left -0.014 ns of setup, and one
register of the leaf ``clk_sub_clk_smp_tap_north_1_net_0_11_net`` was clocked
late, after which the stage ended at +0.010 ns. In run ``release_1_4`` no
register was clocked late.

Clock net rule
~~~~~~~~~~~~~~

Each net between two clock drivers carries the rule ``clock_double``: 0.40 um
wide with 0.42 um spacing on Metal4 and Metal5, twice the layers' 0.20 um width
and 0.21 um spacing. The nets that end at registers and macro clock pins use
the default rule. ``flow/global_route.tcl`` sets the rule by query (every clock
net whose loads are all buffers or clock gates) before the last global route,
and the router keeps its widths and spacing from then on. The table gives each class of net
as routed in run ``release_1_2``, from ``flow/clock_wiring.py`` on its final
database with the slow-corner SPEF. The clock wiring there is that of the
detailed routing stage, which no later stage changed in that run. The trunk row includes the two nets of ``clk_cfg`` from its pin
to its root buffer's output. Capacitance is that of the slow-corner SPEF,
coupling included, and the coupling column is the part of it to other nets.

==============  ====  =======  ==========  =========  ===========  ===========  ========
Class           Nets  On rule  Length um   Longest    On Metal4/5  Cap each fF  Coupling
==============  ====  =======  ==========  =========  ===========  ===========  ========
Trunk           8     8        2,827       952 um     98%          39.4         1%
Upper tree      18    18       13,263      2,421 um   98%          91.9         2%
Gate outputs    64    64       653         18 um      0%           1.7          34%
Below taps      289   289      84,623      1,398 um   97%          36.6         1%
Leaves          1112  51       102,896     647 um     8%           14.9         33%
==============  ====  =======  ==========  =========  ===========  ===========  ========

The platform gives Metal4 0.63 ohm and 0.17 fF per um at the default width,
and the technology LEF adds little capacitance for the double width (its area
term is 0.009 fF per um2 against 0.09 fF per um for the two edges), so the rule
halves the resistance at almost the same capacitance. A distributed wire of
length l has an Elmore delay of about 0.5 r c l squared. With the slow corner's
capacitance (0.19 fF per um) that is about 0.35 ns for the longest net of the
upper tree at the default width, and 0.12 ns for the longest net below the taps
and gates, each halved by the rule. These nets are where the
tree's insertion delay and its branch-to-branch differences come from, and
where a neighbour's switching would shift an arrival that no other branch
sees, so the doubled spacing keeps their coupling low.

In release 1.1 three of the upper tree's nets also drove a clock gate
directly, so not all of their loads were buffers and they kept the default
rule. Clock gates now count as drivers, so these nets are on the rule of their
class. ``flow/clock_wiring.py`` classes a net as a leaf when any of its loads is
not a buffer, so the 51 leaf nets on the rule in the table are rule nets of that
kind: 48 that feed a clock gate and 3 level nets that carry an antenna diode
(read from the final DEF of run ``release_1_2``).

The rule doubles the width as well as the spacing. Against single width at
double spacing, the extra 0.2 um of width adds only the area term, about
0.002 fF per um or 1% of the wire's capacitance, and halves the resistance of
the upper tree's long nets. Double spacing, not the width, keeps the coupling
down, and both rules have it. The 1% is about 0.13 pF over the nets between
drivers, about 0.02 mW at the clock rate, so the double width is kept for its
delay.

The gate outputs are short, so the rule adds nothing to their delay. A gate
drives one ``sg13g2_buf_8`` beside it, or a single leaf at the centroid of its
registers, where the gate itself is placed. The gate (``sg13g2_slgcp_1``) is the
weakest driver of the tree, and the rule keeps other nets at double spacing
from its output. The leaves end at the registers' clock pins on Metal2 and
Metal3, where the tracks are most crowded. In run ``release_1_1`` a leaf
averaged 98 um, with a wire delay under 1 ps, and the longest (a macro tap's
four clock pins) about 35 ps. The rule would take two tracks for each of
their 103 mm of wire with little gain in timing, so they keep the default rule.
Double spacing alone would cut their coupling, 33% of their capacitance, but it
takes the same second track where the tracks are scarcest.

Clock routing
~~~~~~~~~~~~~

The clock nets are routed in the detailed routing stage (``5_2_route``), in
the same pass as the signal nets, and nothing after that stage touches them.
The routed repair first locks every cell on a clock net and marks the cells of
the tree dont_touch, and each repair session keeps the registers on clock nets
from being resized, because each of these cells ends a routed clock wire.

A clock routing pass ahead of the signals was tried and dropped (run
``clock_first_stripes``). The signal routing that followed, around the fixed
clock wires, stayed above 5,000 violations after its second pass, 3,269 of
them Metal2 shorts, where the release's own routing was down to 1,411. The
likely cause is that a clock router with the signal nets waiting leaves no
room for the access vias of the data pins next to each clock pin. The
locations of the shorts were not read, so this is not shown
(``runs/20_clock_routing.rst``).

The routed repair and the ECO stage route only the nets that repair changed,
with the clock nets held as special nets (``flow/clock_hold.tcl``). The router
reads a special net's special wires as fixed shapes and never routes the net,
but it ignores a special net's regular wire and destroys every wire when it
writes its result. The session therefore takes each clock wire off its net,
draws the same shapes (patches included) as special stripes, and puts the wire
back afterwards. The router keeps only its default spacing from fixed shapes,
so each rule net's Metal4 and Metal5 shapes get a frame of routing
obstructions whose outer edge lies 0.21 um out, drawn as 0.2 um strips because
a wider box would take the wide-metal spacing. Pin access runs with the clock nets still regular, so
that the cells added by repair get access points, and the router then runs
without its own pin access, in a session of its own (``flow/held_route.tcl``):
its first router command there reads the design with the held nets as special
nets, whose shapes it takes as fixed. In the session where pin access ran, the
router only updates the design it read then, which leaves each clock net a
regular net with its former rule; the held shapes then became route shapes of
that net, the router marked the spacing between two of them across every jog
(233 markers in each held routing of run ``release_1_2``, 257 in
``release_1_1``) and its passes had to be capped at 8 (``runs/24_release_1_2.rst``,
Markers inside held clock nets). In a session of its own it leaves no such
marker and runs to zero violations without a cap (run ``held_sessions_candidate``,
``runs/25_held_sessions.rst``). Each round of antenna diodes is another pair of
sessions: one that repairs, fills and runs pin access, and one that routes. Such an access point can lie under a clock wire on
Metal2, which the held shape then blocks, so the router leaves a short. After
legalizing the cells that repair added or resized, both stages therefore put a
placement blockage over every clock box on Metal2 that comes within 0.3 um of
one of their signal pins and legalize them again, up to three rounds. The
routed repair and the ECO stage stop if repair
changes a clock net's pins, and the ECO stage stops on an open clock net,
whether its extracted network falls apart or it has no wire at all. Apart from
the diodes beside the macros' clock pins, which the floorplan places, the clock
nets' antenna diodes are placed in the detailed routing stage, in up to three
rounds of repair and routing, and the later stages check and repair antennas
with the clock nets held, so that no diode lands on a clock net after it is
routed.
``flow/clock_wiring.py`` compares every clock net's wire, pins and rule in each
later stage with the detailed routing stage and measures the rule's widths and
spacing in the final database.

Power grid
----------

Metal1 follower rails run along the rows and are fed from TopMetal1 vertical
stripes (2.2 um wide, 75.6 um pitch) through via stacks. The TopMetal1 stripes
are the block's VDD and VSS pins. Metal5 runs parallel to the rails, so over
the rows it would add little. It is used over the macros instead, where
horizontal Metal5 stripes (2 um wide, 25.2 um pitch) cross each macro's Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 stripes
above. Nothing is drawn on TopMetal2. Signals route on Metal2 to Metal5.
