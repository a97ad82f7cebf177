# Repair of the routed design, at sign-off's parasitics
set stage_input 5_2_route.odb
source $::env(FLOW_SRC)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_SRC)/timing.tcl
source $::env(FLOW_SRC)/backend_timing.tcl
source $::env(FLOW_SRC)/slack_table.tcl
source $::env(FLOW_SRC)/spef_corners.tcl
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

# Drive each net that the extracted wires take within 10% of the slow corner's slew or
# capacitance limit through new buffers. repair_design does not see these
# nets here: with no estimate in this session it times nets as if they had no wires
# (EST-0027), and an estimate would replace the extracted wires that detour. In run
# route_repair_locked it left an sg13g2_xnor2_1 on a 238 fF net at 3.02 ns of slew and
# a flop on 330 fF. The design limits are tightened for the search and then lifted, so
# that the Liberty limits rule again.
proc buffer_loaded_nets {} {
    set block [ord::get_db_block]
    set_max_transition 2.25 [current_design]
    set_max_capacitance 0.27 [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -scenes slow -no_line_splits
    set text [sta::redirect_string_end]
    set_max_transition 100 [current_design]
    set_max_capacitance 100 [current_design]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
    # Group each net's loads by place, at most 8 a group and 150 um across. A net whose
    # loads form one group gets a buffer at its driver, which then drives the long wire;
    # a net with several groups gets a buffer at each group's centroid. insert_buffer
    # crashed here in odb::dbBlock::makeNewInstName, so cells and nets are made directly.
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {150 * $dbu}]
    set count 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $x $y $iterm]
        }
        set loads [lsort -integer -index 0 $loads]
        set groups {}
        while {[llength $loads] > 0} {
            lassign [lindex $loads 0] first_x first_y
            set members {}
            set rest {}
            foreach item $loads {
                lassign $item x y
                if {[llength $members] < 8 && abs($x - $first_x) <= $span && abs($y - $first_y) <= $span} {
                    lappend members $item
                } else {
                    lappend rest $item
                }
            }
            lappend groups $members
            set loads $rest
        }
        foreach members $groups {
            incr count
            set buffer [odb::dbInst_create $block $master "route_repair_buffer_$count"]
            set load_net [odb::dbNet_create $block "route_repair_net_$count"]
            set sum_x 0
            set sum_y 0
            foreach item $members {
                lassign $item x y iterm
                $iterm disconnect
                $iterm connect $load_net
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $load_net
            if {[llength $groups] == 1} {
                lassign [$driver getAvgXY] found x y
                if {!$found} {
                    lassign [[$driver getInst] getLocation] x y
                }
            } else {
                set x [expr {$sum_x / [llength $members]}]
                set y [expr {$sum_y / [llength $members]}]
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        puts "route_repair: $name buffered in [llength $groups] groups"
    }
    puts "route_repair: $count buffers on [dict size $nets] nets near their slew or capacitance limit"
    return $count
}

# Repair slew, capacitance, setup and hold on the extracted wires, in the room of the
# fill cells. Setup repair sizes only: buffering during incremental routing strung
# rebuffer cells in the global routing stage.
remove_fillers
global_route -start_incremental
buffer_loaded_nets
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.05

# Legalize only the cells that repair added or resized: every other placed cell is
# locked, so that clock buffers and their wide wires stay as routed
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
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# Remove the wires of every net whose pins changed or moved, so that the router makes them
# again. A clock net must not be among them: its buffers are locked.
set after [net_signatures]
set changed 0
set clock_changed {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_changed $name
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "route_repair: $changed nets changed by repair, [llength $clock_changed] of them clock nets"
if {[llength $clock_changed] > 0} {
    puts "route_repair: changed clock nets: [lrange $clock_changed 0 19]"
}

# Take the double-width rule off the clock nets before routing again. Their wires stay as
# routed, wider and further apart than the default rule asks; with the rule on, the
# router's repair pass rerouted 123 such nets that it had not been asked to touch, shorter
# and in part open (runs route_repair_ndr and route_repair_opens).
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "route_repair: rule taken off $ndr_nets clock nets"

# Fill before routing, so that the router sees the fill cells' rails, and route
proc fill {} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}
fill
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $report_dir/5_3_route_drc.rpt -verbose 1

# Protect the gates that the routes leave over the antenna ratio and route those nets
# again, for up to three rounds, because a rerouted net can break the rule once more
set round 0
while {[check_antennas] > 0 && $round < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    check_placement
    fill
    detailed_route -output_drc $report_dir/5_3_route_drc.rpt -verbose 1
    incr round
}

# Save the routes before judging them
set violations [detailed_route_num_drvs]
puts "route_repair: $violations violations left by the router"
set antenna_nets [check_antennas -report_file $report_dir/5_3_route_antenna.rpt]
puts "route_repair: $antenna_nets nets over the antenna ratio"
check_placement
write_db $::env(FLOW_DIR)/5_3_route_repair.odb
# Stop on routing violations. A net left over the antenna ratio is reported here and
# judged by sign-off, so that the GDS of the best routing is still written.
if {$violations > 0} {
    error "route_repair: $violations routing violations left"
}
