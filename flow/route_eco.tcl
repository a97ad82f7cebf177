# ECO on the routed and repaired database: reroute open nets, buffer overloaded ones
# Extraction shows a net that the router left open, with Min_Area markers where it stops,
# while the router counted no violation of its own: its resistor network falls into pieces
# (flow/spef_opens.py, run clean_signoff_2). This stage destroys the wires of such signal
# nets and routes them again, and buffers the nets that the routed wires still bring within
# 10% of a slew or capacitance limit (one net at 318 fF in that run). Nets of two pins or
# more without any wire are open too, since extraction leaves them out of the SPEF. A clock
# net is never routed again here: an open clock net stops the stage.
set stage_input 5_3_route_repair.odb
source $::env(FLOW_SRC)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_SRC)/timing.tcl
source $::env(FLOW_SRC)/backend_timing.tcl
source $::env(FLOW_SRC)/slack_table.tcl
source $::env(FLOW_SRC)/spef_corners.tcl
source $::env(FLOW_SRC)/buffer_loaded_nets.tcl
source $::env(FLOW_SRC)/clock_hold.tcl
source $::env(FLOW_SRC)/clock_spread.tcl
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports

# Extract in a separate session and scale per corner
set ::env(EXTRACT_INPUT) 5_3_route_repair.odb
set ::env(EXTRACT_OUTPUT) 5_3_route_repair.spef
exec openroad -no_init -exit $::env(FLOW_SRC)/extract_spef.tcl >@ stdout 2>@ stderr
foreach {corner file} [write_corner_spefs $::env(FLOW_DIR)/5_3_route_repair.spef $::env(FLOW_DIR)/5_3_route_repair] {
    if {$corner in {slow fast}} {
        read_spef -corner $corner $file
    }
}
slack_table route_eco_before
save_clock_spread 5_3_route_repair

# Nets with two pins or more that carry no wire; supply and special nets are left out
proc unwired_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets whose extracted resistor network does not join all their pins: open nets
set opens_text [exec python3 $::env(FLOW_SRC)/spef_opens.py $::env(FLOW_DIR)/5_3_route_repair.spef]
set open_nets {}
foreach line [split $opens_text "\n"] {
    if {[regexp {^open (\S+)$} $line -> name]} {
        # The SPEF escapes dots and brackets, the database only brackets
        set net [$block findNet [string map {\\. .} $name]]
        if {$net eq "NULL"} {
            error "route_eco: open net $name is not in the database"
        }
        lappend open_nets $net
    } elseif {[string match "spef_opens:*" $line]} {
        puts "route_eco: $line"
    }
}
# A net with no wire at all is not written to the SPEF, so the database is asked for those:
# every net with two pins or more and no wire is open too (run clock_held left eleven
# clock nets so, which the SPEF did not show)
set unwired_nets [unwired_nets $block]
puts "route_eco: [llength $unwired_nets] nets of two pins or more without a wire: [lmap net $unwired_nets {$net getName}]"
foreach net $unwired_nets {
    if {$net ni $open_nets} {
        lappend open_nets $net
    }
}
puts "route_eco: [llength $open_nets] open nets: [lmap net $open_nets {$net getName}]"
set open_clocks {}
foreach net $open_nets {
    if {[$net getSigType] eq "CLOCK"} {
        lappend open_clocks [$net getName]
    }
}
puts "route_eco: [llength $open_clocks] open clock nets"
if {[llength $open_clocks] > 0} {
    error "route_eco: open clock nets, which this stage must not route: $open_clocks"
}

# Note pins and places, as the routed repair does, to find the nets that buffering changes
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

keep_clock_sinks

# Buffer the overloaded nets in the room of the fill cells, and legalize only the new cells
remove_fillers
global_route -start_incremental
buffer_loaded_nets route_eco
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
clear_clock_metal route_eco
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# Destroy the wires of the open nets and of every net whose pins changed or moved
set after [net_signatures]
set destroyed 0
foreach net $open_nets {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
set clock_changed {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {$net in $open_nets} continue
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_changed $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr destroyed
}
puts "route_eco: $destroyed nets to route again"
if {[llength $clock_changed] > 0} {
    error "route_eco: buffering changed clock nets: [lrange $clock_changed 0 19]"
}

# Fill, route with the clock nets held in sessions of their own, and protect gates over
# the antenna ratio for up to two rounds
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set result [route_held_sessions route_eco $report_dir/5_4_route_drc.rpt $report_dir/5_4_route_antenna.rpt 2 \
                $::env(FLOW_DIR)/5_4_route_eco.odb]
set violations [dict get $result violations]
puts "route_eco: $violations violations left by the router"
puts "route_eco: [dict get $result antenna_nets] nets over the antenna ratio"
if {$violations > 0} {
    error "route_eco: $violations routing violations left"
}
