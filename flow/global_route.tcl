# Global routing of pointer_agc
set stage_input 4_2_cts_repair.odb
source $::env(FLOW_SRC)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_SRC)/timing.tcl
source $::env(FLOW_SRC)/backend_timing.tcl
source $::env(FLOW_SRC)/slack_table.tcl

# Check the tracks on the cell grid, 0.48 um across and 0.42 um up on Metal1 to Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$grid eq "NULL"} {
        error "global_route: $layer has no tracks"
    }
    set x_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
    set y_pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
    if {abs($x_pitch - 0.48) > 1e-6 || abs($y_pitch - 0.42) > 1e-6} {
        error "global_route: $layer tracks have pitches $x_pitch and $y_pitch um"
    }
}
puts "global_route: tracks at 0.48 and 0.42 um on Metal1 to Metal5"

# Leave room on the crowded lower layers, where pin access needs it
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set report_dir $::env(FLOW_DIR)/reports
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_first.rpt

# Repair on the routed wires, then route the nets that the new cells and their
# legalization changed. Vertical wires cannot cross a macro row, which blocks Metal1 to
# Metal4, so a net between the bands detours through a channel that placement did not see.
estimate_parasitics -global_routing
slack_table global_route_before
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
# Size without new buffers here, because buffering during incremental routing strung
# rebuffer cells again and the removal of those crashed the session. Remove no buffer
# either: with buffer removal, setup repair stopped the router with GRT-0229, an
# edge usage of 65535 (its own count run below zero) at gcell (27, 39), in runs
# clock_power_candidate2 and grt_split; without it the same database routed with no
# overflow (run grt_no_unbuffer).
repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 0.08
detailed_placement

# Let the incremental route end with overflow, because every net is routed again in full
# below, and that route must end without. One trial of the power-recovery clock tree
# (run clock_power_d) stopped here with GRT-0116 although its trial with smaller gate
# drivers did not.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair.rpt

# Route every clock net between drivers wide and spaced: each net whose loads are all
# buffers or clock gates. Without the rule the routed clock came to 2.737 ns of insertion
# delay and 0.754 ns of skew in the own clock report, against 2.7 and 0.6 (run
# clean_signoff_1). The leaf nets keep the default rule (doc/floorplan.rst, Clock net rule).
# The rule is set after repair, because incremental routing of a net with a non-default
# rule during repair stopped with GRT-0229, so every net is routed once more with it.
create_ndr -name clock_double -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
set trunk 0
foreach net [sta::find_all_clk_nets] {
    set loads 0
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {[regexp {^sg13g2_(buf_[0-9]+|slgcp_1)$} [[[$iterm getInst] getMaster] getName]]} {
            incr drivers
        }
    }
    if {$loads > 0 && $loads == $drivers} {
        $net setNonDefaultRule [$block findNonDefaultRule clock_double]
        incr trunk
    }
}
puts "global_route: $trunk clock nets between drivers on the double width and spacing rule"

global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose

# Break the long nets that would charge a gate beyond the antenna ratio
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
global_connect

# Report timing with wire parasitics from the routes
estimate_parasitics -global_routing
slack_table global_route
source $::env(FLOW_SRC)/clock_spread.tcl
report_clock_spread global_route_clock
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $::env(FLOW_DIR)/5_1_grt.odb
