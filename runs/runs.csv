run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
stub_grid,2026-12-20,none,2_5_pdn,,,,,,,bring-up netlist; PDN-0179 with Metal5 stripes over the rows; Metal5 moved to the memory grid
stub_checks,2026-12-20,none,3_1_gpl,-6.570,-1669.59,,0.099,,1147714,bring-up netlist; 2415 floating scan inputs and two resets without input delay stopped check_setup; fixed; five planted faults each stop the stage
full_two_channels,2026-12-20,10e7552+rtl,3_3_place,-0.381,-22.080,,0.098,,1433563,CHANNELS 2; read data flops up to 260 um from their pins; sram_read_512 +0.550
flops_at_pins,2026-12-20,10e7552+rtl,3_3_place,-0.487,-18.810,,0.100,,1434950,CHANNELS 2; read data flops fixed at their pins; sram_read_512 +0.650; DPL-0004 and PSM-0069 fixed on the way
repair_before_legalize,2026-12-20,10e7552+rtl,3_3_place,-0.330,-2.380,,0.100,,1435675,CHANNELS 2; repair_timing -setup after repair_design on the same placement
ripple_adders,2026-12-20,9a768ca+rtl,3_3_place,-0.932,-19.710,,0.099,,1281867,CHANNELS 1; default adder mapping; worst path the one-stage mixer
booth_prefix,2026-12-20,9a768ca+rtl,3_3_place,-1.025,-6.350,,0.098,,1281910,yosys -booth and Han-Carlson adders; mixer slower
adder_trees,2026-12-20,9a768ca+rtl,3_3_place,-1.720,-28.220,,0.098,,1305632,arith_tree carry-save trees and Han-Carlson adders; full-adder chains slower on IHP
prefix_adders,2026-12-20,9a768ca+rtl,3_3_place,-0.650,-12.030,,0.099,,1283052,Han-Carlson adders only
prefix_and_repair,2026-12-20,9a768ca+rtl,3_3_place,-0.560,-2.350,,0.100,,1283743,Han-Carlson adders and repair_timing before legalization; only the mixer misses (7 endpoints)
logic_target,2026-12-20,9a768ca+rtl,3_3_place,-0.120,-0.330,,0.098,,1278692,ABC mapped and sized to a 6.5 ns logic target; 3 mixer endpoints miss
larger_units,2026-12-20,0c0c595,3_3_place,-0.340,-2.600,,0.098,,1306046,flow as committed; channel and FFT grew to 37142 cells in all; 16 mixer endpoints miss
mixer_two_stages,2026-12-20,da41da8,3_3_place,-0.040,-0.050,,0.099,,1303224,mixer in two pipeline stages; u_mixer.cos_i[23] misses by 0.04 ns and u_wideband.sample_power[15] by 0.01 ns; sram_read_512 +0.650; global route estimate -0.85 / -44.14 with no overflow
margin_0p3,2026-12-20,da41da8,3_3_place,0.190,0.000,,0.099,,1303720,repair_timing -setup_margin 0.3; global route estimate -0.66 / -31.89
margin_0p6,2026-12-20,da41da8,3_3_place,0.350,0.000,,0.099,,1305267,repair_timing -setup_margin 0.6 as committed; global route estimate -0.51 / -12.95 with no overflow
bands_by_units,2026-12-20,da41da8,3_3_place,0.430,0.000,,0.099,,1306550,north and south band heights from the synthesized area of their units (367 and 357 um); scan_en still unbuffered
scan_en_two_clocks,2026-12-20,da41da8,3_3_place,-6.940,-37024.430,,0.099,,1325418,scan_en freed in the flow with input delays on both clocks; false crossing failures
scan_en_buffered,2026-12-20,da41da8,3_3_place,0.430,0.000,,0.099,,1315025,scan_en on clk_smp only and buffered; repair_design 10% slew and cap margin; no electrical violation; global route estimate -0.46 / -12.52 with no overflow
two_channels_check,2026-12-20,f12beeb,3_3_place,0.150,0.000,,0.099,,1479578,RTL_PARAMS CHANNELS=2 in a scratch build; core 2059 x 1289 um at 53.90%; west band 613 um at 43.6% density
cts_stock,2026-12-20,9a768ca+rtl,4_1_cts,,,,,,,stock tree with a buffer every 100 um: clk_smp insertion 3.115 ns and skew 0.519 ns at the slow corner against 2.7 and 0.6
cts_metal45,2026-12-20,9a768ca+rtl,4_1_cts,,,,,,,buffer every 200 um; root buffer at the pin; buffer copies for fanout 8; clock nets on Metal4 and Metal5: insertion 2.039 ns and skew 0.359 ns; bin-power clock 0.2 ns early
cts_repair_strings,2026-12-20,9a768ca+rtl,4_2_cts_repair,-0.600,-2.030,0.040,,,1363858,38 rebuffer cells strung on a channel power sum
cts_repair_no_strings,2026-12-20,9a768ca+rtl,4_2_cts_repair,-0.140,-0.640,0.040,,,1362844,rebuffer strings removed and sized again; clock report 2.031 ns and 0.361 ns
grt_hold_only,2026-12-20,9a768ca+rtl,5_1_grt,-1.620,-126.850,-0.190,0,,,no setup repair on global routes; nets across macro rows detour through the channels
grt_repair_ndr,2026-12-20,9a768ca+rtl,5_1_grt,,,,,,,failed: GRT-0229 in incremental routing of clock nets with a non-default rule during repair
grt_repair,2026-12-20,9a768ca+rtl,5_1_grt,-0.940,-81.970,-0.090,0,,1365995,repair_design and sizing on global routes; clock rule applied after repair
route_stopped,2026-12-20,9a768ca+rtl,5_2_route,,,,,1368,,stopped after the second iteration to route the later placement
final_cts,2026-12-20,f12beeb+flow,4_2_cts_repair,0.140,0.000,0.040,,,1387850,placement with the mixer in two stages; 12 rebuffer cells removed; 365 hold buffers
final_grt,2026-12-20,f12beeb+flow,5_1_grt,-0.470,-7.340,-0.080,0,,1392128,global-route estimate after repair_design and sizing; antennas repaired in four rounds
final_route,2026-12-20,f12beeb+flow,6_final,0.140,0.000,-0.050,0,0,1392128,extracted; 27 min detailed route; 3 antenna nets; 15 slew and 1 capacitance misses; clock 2.324 ns insertion and 0.513 ns skew; 512x32 read +0.690 ns
final_route_repair,2026-12-20,f12beeb+flow,5_3_route_repair,,,,,0,,failed its own check: 1 antenna net (SRAM B_BIST_REN input at ratio 334) after one repair round; stage now repeats up to three rounds
final_route_repair_rounds,2026-12-20,f12beeb+flow,5_3_route_repair,,,,,0,,antenna repair in rounds: 1 net left after rounds one and two; stopped in round three for time
first_signoff,2026-12-20,ccb9821,signoff,-0.327,-0.327,-0.028,0,0,1392128,full signoff run on final_route: 25 checks pass (drc 0 markers and lvs clean); antenna 3 nets; 22 slew and 7 capacitance misses; one clock leaf 374 ps at typical; IR drop 0.14%; clk_smp 1.97 ns insertion and 0.54 ns skew
route_repair_opens,2026-12-20,1d48ce7,5_3_route_repair,0.348,0.000,-0.045,0,0,,signoff subset: setup met; 104 clock nets open and 181 min-area markers after rerouting; 1 antenna net; 27 fast hold endpoints; final database taken from detailed routing again
grt_margins,2026-12-20,d0aed41+flow,5_1_grt,-0.690,-15.710,0.020,0,,,clock tree with 73 buffers for sinks over 150 um from their leaf buffer; repair at sign-off's RC scale (1.12 slow and 0.88 fast) with 20% slew and cap margins and 0.08 ns hold margin; the second full global route for the clock rule left slew misses up to 3.61 ns against 2.51
route_repair_ndr,2026-12-20,d0aed41+flow,6_final,0.040,0.000,-0.080,0,0,,routed repair of final_route at sign-off's RC scale with unchanged cells locked: setup met and 0 antenna nets after three rounds; 123 clock nets on the double-width rule rerouted shorter though not destroyed; clock arrivals moved by up to 0.19 ns and 40 fast hold endpoints miss
route_repair_locked,2026-12-20,87764b2,6_final,-0.150,-0.150,0.040,0,0,1404967,flow without the clock rule through routed repair at sign-off's RC scale: 76 hold buffers and 3 repair buffers; 0 router violations and 0 antenna nets after one round; no clock net rerouted; bin_power[17] at 3.02 ns slew and two flops over 300 fF left; five clock buffers over fanout 8 from the far-sink buffers
route_repair_ndr_off,2026-12-20,73b9dbe~,6_final,-0.030,-0.050,0.030,0,0,1394964,routed repair of final_route with the clock rule taken off before rerouting: clock wires kept as routed; own clock report 2.380 ns insertion and 0.550 ns skew; 24 nets buffered at their driver; SRAM BIST address pins at 0.63 ns against 0.60 and one repair buffer at fanout 20 left
clean_signoff_1,2026-12-21,87764b2,signoff,0.069,0.000,0.005,0,0,1404967,make signoff from a clean checkout; SIGNOFF FAIL: 25 passed; antenna slack and clock slew clean but failed on stale pending rows; electrical open (1 slew 2 capacitance 5 clock fanout); own clock report 2.737 ns insertion and 0.754 ns skew; sign-off clock latency 2.116 ns and skew 0.581 ns; 59.2 mW
clean_signoff_2,2026-12-21,916224a,signoff,,,,0,,1405897,make signoff with the clock rule kept and taken off before the routed repair (build of clean_signoff_1 reused up to scan stitching); SIGNOFF FAIL: 24 passed; routing lvs parasitics and drc failed on 3 clock nets left open with 4 Min_Area markers where the rule had been taken off; one 318 fF capacitance miss; slack and clocks passed; own clock report 2.630 ns insertion and 0.824 ns skew
cts_far_on_leaf,2026-12-21,358418b+cts,4_1_cts,,,,,,,experiment: buffers for far sinks driven from the leaf net instead of its parent: own clock report at the clock-tree estimate 0.532 ns skew and 2.477 ns insertion against 0.628 and 2.445 for the parent form of clean_signoff_2; not routed
clean_signoff_3,2026-12-21,bc2ff67,signoff,0.407,0.000,0.066,0,0,1406257,make signoff with the routed ECO stage (build of clean_signoff_2 reused to the routed repair): SIGNOFF PASS with 29 checks; 3 open clock nets rerouted and 15 buffers on 6 nets; clock-pin slew 37.5 ps; sign-off clock latency 1.953 ns and skew 0.774 ns; own clock report 2.646 ns insertion and 0.815 ns skew (skew missed); IR 0.14%; 58.9 mW
clock_taps,2026-12-21,cf0d6a3,6_final,0.170,0.000,0.050,0,0,1408559,clock tree from the floorplan (gate clones by register cluster; trunk; level-built upper tree to 16 taps 6 macro taps and 65 gates; 312 delay buffers): own clock report 2.340/0.350 ns insertion/skew at the tree estimate and 2.379/0.385 routed; routed repair left 5 clock nets open and the ECO rerouted them; sign-off 28 passed and LVS failed on one short (net16945 with _17610_) that a KLayout connectivity trace of the GDS window did not find; power 61.5 mW
clock_taps_2,2026-12-21,bda84d2+0.3 ns offset,5_1_grt,-0.670,-15.010,0.040,,,1402735,review fixes: no clone under 8 registers; one sg13g2_buf_16 after each gate; 256x32 taps 0.25 ns early; 512x32 0.3 ns ahead of its capture registers: 2.155/0.419 ns at the tree estimate and 2.184/0.455 at global route
clock_taps_3,2026-12-21,bda84d2,6_final,0.180,0.000,0.030,0,0,1404368,as clock_taps_2 with the 512x32 offset 0.25 ns: 2.155/0.371 ns at the tree estimate 2.181/0.421 at global route and 2.214/0.448 final (own clock report PASS); 145 delay buffers; 2 clock nets reopened by the routed repair and rerouted by the ECO; views committed from it
release_1_0,2026-12-21,906b71a,signoff,0.311,0.000,0.061,0,0,1404368,make signoff THREADS=8 SIGNOFF_ARGS=--record in a fresh clone with an empty build/ (7379 s): SIGNOFF PASS with 30 checks and every own check passing; own clock report 2.214 ns insertion and 0.448 ns skew; views equal to the committed ones; IR 0.098%; 60.6 mW; 29/30 and 19/20 mutants
shift_views,2026-12-21,6f12aeb+views,views,,,,,,,make views on the final database of release_1_0 with shift-mode Liberty at three corners; functional models found to carry the clock pin's sg13g2_buf_4 and the 10 fF load; view check seen failing with one shift arc removed and one tied to the wrong clock
port_timing,2026-12-21,6f12aeb+views,views,,,,,,,view check compares every budgeted arc with the port's own timing in the writing session: model less timing +0.009 to +0.024 ns on inputs and -0.021 to +0.033 ns on outputs; tolerance 0.05 and 0.08 ns; seen failing on six arcs moved by 0.2 ns
freeze_coverage,2026-12-21,6f12aeb+report,6_final,,,,,,,freeze report on the final database of release_1_0: 1176 listed measurement registers all frozen (2 direct and 1174 behind 18 frozen gates); seen failing with one wideband gate's enable tied high (24 bits of power_sum)
clock_hold_trials,2026-12-21,6f12aeb+flow,5_3_route,,,,,,,clock-only routing from the global route of release_1_0 (0 violations in 3 min) then signal routing with the clock nets held: DRT-0218 with guides; DRT-0300 with stale access points; special boxes of no shape type extended; 12158/5409/5190 violations after passes 0 to 2
clock_first,2026-12-21,cdd129f,signoff,0.230,0.000,0.050,0,,,clock-first routing with each held clock net carrying a copy of its wire: router 0 violations but the copies were not seen; sign-off failed routing with 6713 clock-to-signal shorts and grid with 14 unconnected diode supply pins; views committed from it in b95c734 and since obsolete
clock_first_stripes,2026-12-21,eb9b572-,5_3_route,,,,,,,clock-first routing with the clock nets held as special stripes after one pin access for every pin: 16507 and 5104 violations after passes 0 and 1 (3269 Metal2 shorts); stopped; clock-first routing dropped
clock_hold_probe,2026-12-21,eb9b572,5_2_route,,,,,,,one router pass on the routed database of release_1_0 with the clock nets held: 256 markers of which 252 name one held clock net alone and 4 are the two rule-spacing misses (0.275 um) of that database
clock_held,2026-12-21,f6f9e12,5_4_route_eco,0.160,0.000,0.040,0,,,routed database of release_1_0 through the routed repair (2700 s) and ECO with the clock nets held: 0 router markers beyond those inside held clock nets; clock wiring failed at the routed repair: 11 clock nets open and 3 with a diode from the antenna repair
clock_diodes,2026-12-21,2a067a1,5_2_route,,,,,0,,detailed routing with the clock's antenna diodes placed in that stage (3 rounds: 9 4 1 diodes) in a flow folder of its own from synthesis: 0 router violations and 0 antenna nets in 2487 s; every clock net connected on its rule's widths; 2 rule spacing misses as in release_1_0 left for the routed repair; later stages not run
clock_wiring_fixed,2026-12-21,833a478,6_final,0.160,0.000,0.050,0,0,,run clock_diodes' detailed routing taken through routed repair (2081 s) and ECO (1909 s) with the clock nets held: clock wiring 0 rewired/rebuffered/open/rule/narrow/spacing at every stage; ECO found 0 open nets in the SPEF and 0 without wire; clock report 2.214 ns insertion 0.441 ns skew; views committed in eb7ef18
clock_wiring_fixed_signoff,2026-12-21,eb7ef18,signoff,0.298,0.000,0.069,0,0,2432900,signoff run (-j 6) on the flow folder of run clock_wiring_fixed with the views of eb7ef18: SIGNOFF PASS 31 passed incl. rebuilt lvs drc (3088 s) routing clocks and record; power 60.6 mW
release_1_1,2026-12-21,eb7ef18,signoff,0.298,0.000,0.069,0,0,1404489,make signoff THREADS=8 SIGNOFF_ARGS=--record in a fresh clone with an empty build/ (11944 s): SIGNOFF PASS with 30 checks and every own check passing; clock wiring 0 rewired/rebuffered/open/rule/narrow/spacing at every stage after detailed routing; own clock report 2.214 ns insertion and 0.441 ns skew (+5 ps from detailed routing); 9 of 9 views equal to the committed ones; IR 0.098%; 60.6 mW; 29/30 and 19/20 mutants; release bars (--release -j 14) SIGNOFF PASS 31 passed in 846 s
clock_power_a,2026-12-21,uncommitted,4_2_cts_repair,0.070,0.000,0.080,,,,release 1.1 placement (build/flow2) with the tree builder given sg13g2_buf_4/8 and -sink_clustering_buffer sg13g2_buf_4: leaves came out sg13g2_buf_8 (the builder uses its tree buffer) and 1270 of them; clock network 15.1 mW at the tree stage (own power table with the release 1.1 activity); stopped during global route
clock_power_b,2026-12-21,uncommitted,4_2_cts_repair,0.070,0.000,0.080,,,,as clock_power_a with a cluster diameter of 160 um: the same 1270 leaves (no clustering under 200 sinks); stopped
clock_power_c,2026-12-21,uncommitted,5_1_grt,-0.770,-18.660,0.030,,,,tree builder with sg13g2_buf_4 tree buffers: 1270 sg13g2_buf_4 leaves and 211 pads; clock network 11.3 mW at the tree stage; release 1.1's tree reads -0.670 at global route
clock_power_d,2026-12-21,34ffce2,5_1_grt,,,,,,,own subtrees (even_groups of 8, sg13g2_buf_4 leaves, sg13g2_buf_8 levels, sg13g2_buf_16 gate drivers), sg13g2_buf_2 pads: 708 leaves, 179 pads, clock network 8.6 mW and total 47.1 mW estimated at the tree stage; tree repair setup +0.050; global route stopped with GRT-0116 in the incremental route after repair
clock_power_e,2026-12-21,34ffce2,5_1_grt,-0.760,-17.080,0.030,,,,clock_power_d with sg13g2_buf_8 gate drivers; clock spread 1.792 to 2.186 ns at global route; the stage then stopped on a script edit after its reports
clock_power_dev12,2026-12-22,baeddb9,5_1_grt,-1.030,-23.300,0.010,,,,make signoff THREADS=8 in a fresh clone with the RTL clock gates; stopped after global route on the review's findings: leaves up to 139 fF and 0.155 ns typical clock-pin slew, a gate leaf across the middle macro row (0.323 ns), clk_cfg spread 0.53 ns
hold_frames,2026-12-22,4bafe81,5_3_route_repair,,,,,,,routed repair of release 1.1's 5_2_route.odb (build/flow2) with the frame strips cut back from each held net's own shapes: still 257 markers all inside held clock nets (157 Metal5 0.40 x 0.22 um and 74 Metal4 0.28 x 0.40 um across jog gaps); stopped after its routing
clock_power_f,2026-12-22,c611051,5_1_grt,-0.960,-22.680,-0.020,,,,candidate tree on the new netlist (bands and a 160 um leaf span, clk_cfg on the tree builder): 1043 leaves, 131 levels, 151 pads; tree repair setup -0.270 (mixer cos_q, Q side +5 ns); worst clock-pin slew 0.124 ns slow; clock spread 1.768 to 2.139 ns at global route
hold_frames_joined,2026-12-22,1bc8a0c,5_3_route_repair,,,,,,,routed repair of release 1.1's 5_2_route.odb with the frames cut back and the segments of each jog drawn overlapping by 5 nm: still 257 markers inside held clock nets; stopped after its routing
clock_power_g,2026-12-22,ce639eb,5_1_grt,-0.910,-22.680,-0.020,,,,clock_power_f's tree with registers that miss setup after the tree's repair clocked late through one sg13g2_buf_2 (6 cos_q registers on 3 leaves): tree repair -0.270 to -0.080; latest sink 2.134 ns estimated
clock_power_candidate,2026-12-22,a796892,signoff,0.119,0.000,0.065,0,0,718720,make signoff THREADS=8 in a fresh clone of aea92e2, routed repair stopped on ODB-0370 and the folder pulled to a796892 and run again from 5_3: own checks PASS; SIGNOFF FAIL 29 passed, failed rebuilt (release 1.1 views) and record (release 1.1 figures); drc lvs goals pass; power 44.39 mW, clock network 7.700 mW (own table); insertion 2.178 ns skew 0.399 ns; die 1961.28 x 1236.06 um (core not yet held)
clock_power_candidate2,2026-12-22,9c46601,5_1_grt,,,,,,,make signoff THREADS=8 in a fresh clone with release 1.1's core and north band: outline, core, macro places and all 255 pins equal to release 1.1 after 2_4_pins; tree repair setup +0.040 hold +0.080, no late clocks needed, worst clock-pin slew 0.130 ns slow, spread 1.720 to 2.074 ns; stopped in global route with GRT-0229 (vertical edge usage 65535 at gcell 27 39) when timing repair began in the incremental route
grt_split,2026-12-22,a18f370+,5_1_grt,,,,,,,clock_power_candidate2's tree stage with repair_design's nets routed in an incremental session of their own: the same GRT-0229 at the same gcell when that session ended; not committed
grt_no_unbuffer,2026-12-22,1cb3316+,5_1_grt,-0.740,-21.070,-0.030,0,,,"clock_power_candidate2's tree stage (9c46601) with setup repair in the incremental route run without buffer removal (-skip_buffer_removal): no GRT-0229, 0 overflow, 430 rule nets, 402 resized and 25 hold buffers; slack with global-route parasitics, slow setup -0.740 (65 endpoints), fast hold -0.030; the same database with buffer removal and -verbose stopped with GRT-0229 at gcell 27 39 after 420 setup moves (trial grt_diag)"
clock_power_candidate3,2026-12-22,eb6671a,5_3_route_repair,-0.610,,0.000,0,3,,"make gds views THREADS=14 in a fresh clone: tree repair setup +0.040 hold +0.080 and global route (0 overflow, slow setup -0.740) as in grt_no_unbuffer; detailed routing 2583 s; slack before the routed repair (extracted) slow setup -0.610 fast hold 0.000; the routed repair stopped with 3 router violations (2 shorts and 1 spacing fault) between net16677 and clk_sub_u_wideband_u_window_gate_gclk_0_2_net on Metal2 near (1771.6, 454.3) um, beside 233 markers inside held clock nets; the folder was pulled to d1d3d33 and run again from 5_3"
clock_power_candidate3b,2026-12-22,d1d3d33,6_final,0.130,0.000,0.050,0,0,,"clock_power_candidate3's folder pulled to d1d3d33 and rebuilt from the routed repair: 3 cells moved off clock Metal2 in the routed repair and 1 in the ECO stage, 0 router violations in both (233 markers inside held clock nets), final slow setup +0.130 fast hold +0.050, view check PASS; its views committed in 065401c"
release_1_2,2026-12-22,065401c,signoff,0.394,0.000,0.067,0,0,1350242,"make signoff THREADS=14 SIGNOFF_ARGS=--record in a fresh clone with an empty build/ (8319 s): SIGNOFF PASS with 30 checks and every own check passing; workload power 44.365 mW (goal 54.0), clock network 7.597 mW in the own power table (limit 15.0); clock wiring 0 rewired/rebuffered/open/rule/narrow/spacing at every stage after detailed routing; own clock report 2.135 ns insertion and 0.395 ns skew (-12 ps from detailed routing); clock-pin slew 78.1 ps; 9 of 9 views equal to the committed ones; IR 0.072%; 28/30 and 18/20 mutants; 233 markers inside held clock nets in each held routing; release bars (--release -j 14) SIGNOFF PASS 31 passed in 799 s"
held_fresh_trial,2026-12-22,065401c+,5_3_route_repair,,,,,20,,"release_1_2's 5_2_route.odb: pin access in one session, then a new session holds the clock nets and runs detailed_route -no_pin_access -droute_end_iter 2 (2 threads): the router read 1493 special nets (1491 held), 0 markers inside held clock nets, 0 wires written on held nets, 20 markers between 2 signal nets and rule-net frames at iterations 0 to 2; not committed"
held_fresh_trial8,2026-12-22,065401c+,5_3_route_repair,,,,,0,,"as held_fresh_trial with -droute_end_iter 8 (4 threads): 0 markers at iteration 3, where the router stopped; not committed"
held_sessions_candidate,2026-12-22,ebaf056,6_final,0.130,0.000,0.050,0,0,,"release_1_2's stages to 5_2_route copied into a clone of 3ea2712 with the flow change of ebaf056 (the same but for two comments), the routed stages in sessions of their own (make gds views THREADS=14, 1672 s): routed repair 710 s (1029 in release_1_2), 0 markers inside held clock nets and 0 router violations after 4 passes without a cap, one round of antenna diodes; ECO 326 s (1036), 8 buffers on 3 nets, 11 nets routed again, 0 violations; final slow setup +0.130 hold +0.180, fast setup +2.630 hold +0.050, as in release_1_2; view check PASS; its views committed in ebaf056"
release_1_3,2026-12-22,ebaf056,signoff,0.394,0.000,0.064,0,0,1349901,"make signoff THREADS=14 SIGNOFF_ARGS=--record in a fresh clone with an empty build/ (6867 s): SIGNOFF PASS with 30 checks and every own check passing; held routings in sessions of their own: 0 markers inside held clock nets, 4 router passes without a cap, routed repair 654 s and ECO 273 s; workload power 44.365 mW, clock network 7.598 mW; clock wiring 0 touched after detailed routing; own clock report 2.138 ns insertion and 0.397 ns skew; clock-pin slew 78.0 ps; 9 of 9 views equal; IR 0.072%; release bars (--release -j 14) SIGNOFF PASS 31 passed in 811 s"
port_repair_candidate,2026-12-23,f3e16de,6_final,0.200,0.000,0.050,0,0,,"make views THREADS=14 on the working tree of f3e16de with an empty build/: every stage from synthesis; global route slow setup -0.720 ns; 0 router violations; routed repair 0 markers inside held clock nets; ECO 11 buffers on 5 nets, 16 nets routed again; final slow setup +0.200 hold +0.200, fast setup +2.550 hold +0.050; 1524 clock nets, own clock report 2.248 ns insertion and 0.459 ns skew; view check PASS; its views committed in 8b0d934"
clean_1_4_cache,2026-12-23,8b0d934,signoff,0.374,0.000,0.071,0,0,1352928,"make signoff THREADS=14 SIGNOFF_ARGS=--record in a fresh clone outside the project's folder with an empty build/ (4080 s): SIGNOFF PASS 29 passed with lock not applicable (no locked limits beside the clone), every own check passing; figures as release_1_4; not the release"
release_1_4,2026-12-23,8b0d934,signoff,0.374,0.000,0.071,0,0,1352928,"make signoff THREADS=14 SIGNOFF_ARGS=--record in a fresh clone with an empty build/ (4010 s): SIGNOFF PASS with 30 checks and every own check passing; workload power 44.438 mW, clock network 7.739 mW over 1530 drivers; clock wiring 0 touched after detailed routing on 1524 clock nets; own clock report 2.248 ns insertion and 0.459 ns skew; clock-pin slew 74.5 ps; 9 of 9 views equal; IR 0.064%; 28/30 and 18/20 mutants; release bars (--release -j 14) SIGNOFF PASS 31 passed in 469 s, its DRC without the kit's extra rules (over 10,000 cells)"
antenna_1_4_rebuild,2026-12-23,5212eaa,6_final,,,,0,0,1352928,"make gds THREADS=8 of release 1.4's flow and RTL with an empty build/, then make antenna-strict on its GDS (586 s at 4 threads): 68 markers over 220 from 16 gates inside the four frame memories, worst 263.0 on Metal4, and 54 markers from 14 gates between 200 and 220; the router's check 0 nets; strict check FAIL"
antenna_diodes,2026-12-23,59c9ba3,6_final,0.040,0.000,0.050,0,0,1363353,"make views THREADS=14 of the working tree with an empty build/: 2044 antenna diodes at the macros fixed in the floorplan, starting utilization 54.34%; global route slow setup -1.020 ns; 0 router violations; routed repair first stopped on RSZ-3006 (a clock gate enable with only dont_touch loads), rerun from the routed repair after flow/buffer_loaded_nets.tcl rewired such enables; final slow setup +0.040 hold +0.250, fast hold +0.050; 1489 clock nets held; strict antenna deck on the final GDS 0 markers over 220, 4 standard-cell gates at 200.1 (446 s); view check PASS; its views committed in 59c9ba3"
release_1_5,2026-12-23,215bd50,signoff,0.344,0.000,0.069,0,0,1363353,"make signoff THREADS=14 SIGNOFF_ARGS=--record in a fresh clone with an empty build/ (4288 s): SIGNOFF PASS with 31 checks (faults 2 of 2 among them) and every own check passing; strict antenna deck 0 gates over 220, 4 at 200.1 (549 s); 2044 antenna diodes at the macros; workload power 44.291 mW, clock network 7.570 mW over 1495 drivers; clock wiring 0 touched after detailed routing on 1489 clock nets; own clock report 2.156 ns insertion and 0.410 ns skew; clock-pin slew 76.2 ps; 9 of 9 views equal; IR 0.075%; 28/30 and 18/20 mutants; release bars (--release -j 14) SIGNOFF PASS 32 passed in 531 s, its DRC without the kit's extra rules (over 10,000 cells)"
