# Clock routing of pointer_agc
set stage_input 5_1_grt.odb
source $::env(FLOW_SRC)/load.tcl
source $::env(FLOW_SRC)/clock_hold.tcl
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports

# Fix every cell on a clock net in place, and keep repair off the cells of the tree. From
# here on no stage may move, resize or rebuffer a clock cell, because each one ends a
# routed clock wire. The registers are kept from resizing in each repair session.
set clock_cells [clock_instances]
foreach inst $clock_cells {
    $inst setPlacementStatus LOCKED
}
set tree_cells [clock_tree_cells]
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}
puts "clock_route: [llength $clock_cells] cells on clock nets locked, [llength $tree_cells] of them tree cells kept from repair"

# Route the clock nets alone, on their global routes, while the signal nets wait as
# special nets
hold_signal_nets
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $report_dir/5_2_clock_route_drc.rpt -verbose 1

# Protect the gates that the clock wires leave over the antenna ratio, and route again.
# The wide rule doubles a wire's area, so a long upper-tree net into a small buffer can
# pass the ratio. With the signal nets special only clock nets are checked.
set round 0
while {[check_antennas] > 0 && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    check_placement
    detailed_route -output_drc $report_dir/5_2_clock_route_drc.rpt -verbose 1
    incr round
}
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $report_dir/5_2_clock_route_antenna.rpt]
puts "clock_route: $violations violations and $antenna_nets clock nets over the antenna ratio"

# Fix the diodes too, which now end clock wires
foreach inst [clock_instances] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst [clock_tree_cells] {
    $inst setDoNotTouch 1
}

# Give the signal nets back their guides. The clock nets keep none: nothing routes them again.
release_signal_nets
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net clearGuides
    }
}
check_placement
write_db $::env(FLOW_DIR)/5_2_clock_route.odb

# Measure the routed clock at the slow corner, extracted in a session of its own. The
# signal nets are not routed yet, so the clock wires see no coupling to them.
set ::env(EXTRACT_INPUT) 5_2_clock_route.odb
set ::env(EXTRACT_OUTPUT) 5_2_clock_route.spef
exec openroad -no_init -exit $::env(FLOW_SRC)/extract_spef.tcl >@ stdout 2>@ stderr
set ::clock_tree_built 1
source $::env(FLOW_SRC)/timing.tcl
source $::env(FLOW_SRC)/backend_timing.tcl
source $::env(FLOW_SRC)/spef_corners.tcl
source $::env(FLOW_SRC)/clock_spread.tcl
foreach {corner file} [write_corner_spefs $::env(FLOW_DIR)/5_2_clock_route.spef $::env(FLOW_DIR)/5_2_clock_route] {
    if {$corner eq "slow"} {
        read_spef $file
    }
}
save_clock_spread 5_2_clock_route
if {$violations > 0 || $antenna_nets > 0} {
    error "clock_route: $violations routing violations and $antenna_nets antenna nets left"
}
