# Repair of the routed design, at sign-off's parasitics
set stage_input 5_2_route.odb
source $::env(FLOW_SRC)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_SRC)/timing.tcl
source $::env(FLOW_SRC)/backend_timing.tcl
source $::env(FLOW_SRC)/slack_table.tcl
source $::env(FLOW_SRC)/spef_corners.tcl
source $::env(FLOW_SRC)/clock_hold.tcl
source $::env(FLOW_SRC)/clock_spread.tcl
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports

# Time both corners on wires extracted in a separate session, because extraction in this
# one leaves wires that the router then refuses (DRT-1010), and scale them per corner
set ::env(EXTRACT_INPUT) 5_2_route.odb
set ::env(EXTRACT_OUTPUT) 5_2_route.spef
exec openroad -no_init -exit $::env(FLOW_SRC)/extract_spef.tcl >@ stdout 2>@ stderr
foreach {corner file} [write_corner_spefs $::env(FLOW_DIR)/5_2_route.spef $::env(FLOW_DIR)/5_2_route] {
    if {$corner in {slow fast}} {
        read_spef -corner $corner $file
    }
}
slack_table route_repair_before
save_clock_spread 5_2_route
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note each net's pins and their places, to find the nets that repair changes
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(FLOW_SRC)/buffer_loaded_nets.tcl

# Fix every cell on a clock net in place and keep repair off the cells of the tree. The
# clock nets are routed now, and from here on no stage may move, resize or rebuffer a
# clock cell, because each one ends a routed clock wire.
set clock_cells [clock_instances]
foreach inst $clock_cells {
    $inst setPlacementStatus LOCKED
}
set tree_cells [clock_tree_cells]
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}
puts "route_repair: [llength $clock_cells] cells on clock nets locked, [llength $tree_cells] of them tree cells kept from repair"
keep_clock_sinks

# Repair slew, capacitance, setup and hold on the extracted wires, in the room of the
# fill cells. Setup repair sizes only: buffering during incremental routing strung
# rebuffer cells in the global routing stage.
remove_fillers
global_route -start_incremental
buffer_loaded_nets route_repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.05

# Legalize only the cells that repair added or resized: every other placed cell is
# locked for the legalizer. The clock cells stay locked throughout.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
clear_clock_metal route_repair
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# Remove the wires of every net whose pins changed or moved, so that the router makes them
# again. No clock net may be among them.
set after [net_signatures]
set changed 0
set clock_changed {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clock_changed $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "route_repair: $changed nets changed by repair, [llength $clock_changed] clock nets"
if {[llength $clock_changed] > 0} {
    error "route_repair: repair changed clock nets: [lrange $clock_changed 0 19]"
}

# Fill before routing, so that the router sees the fill cells' rails, and route with the
# clock nets held in sessions of their own, with up to three rounds of antenna diodes. The
# routed database is saved before it is judged, so that the GDS of the best routing is
# still written. A net left over the antenna ratio is reported here and judged by
# sign-off.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set result [route_held_sessions route_repair $report_dir/5_3_route_drc.rpt $report_dir/5_3_route_antenna.rpt 3 \
                $::env(FLOW_DIR)/5_3_route_repair.odb]
set violations [dict get $result violations]
puts "route_repair: $violations violations left by the router"
puts "route_repair: [dict get $result antenna_nets] nets over the antenna ratio"
if {$violations > 0} {
    error "route_repair: $violations routing violations left"
}
