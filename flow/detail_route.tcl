# Detailed routing of pointer_agc
set stage_input 5_1_grt.odb
source $::env(FLOW_SRC)/load.tcl

# Fill the empty sites first, so that the router sees their rails. Decap cells are left
# out, because next to some cells they break the Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route on Metal2 to Metal5 along the global routes, clocks on Metal4 and Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set report_dir $::env(FLOW_DIR)/reports
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1

# Protect the gates that the routes leave over the antenna ratio and route again, for up
# to three rounds. This stage routes the clock nets, which no later stage touches, so the
# clock's diodes are placed here (three upper-tree nets into small buffers in run
# release_1_0).
set round 0
while {[check_antennas] > 0 && $round < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    check_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
    incr round
}

# Save the routes before judging them
set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations left by the router"
set antenna_nets [check_antennas -report_file $report_dir/5_2_route_antenna.rpt]
puts "detail_route: $antenna_nets nets over the antenna ratio after $round rounds of diodes"
write_db $::env(FLOW_DIR)/5_2_route.odb
if {$violations > 0} {
    error "detail_route: $violations routing violations, see $report_dir/5_2_route_drc.rpt"
}
