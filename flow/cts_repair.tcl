# Timing repair after the clock tree
set stage_input 4_1_cts.odb
source $::env(FLOW_SRC)/corners.tcl

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SRC)/timing.tcl
source $::env(FLOW_SRC)/backend_timing.tcl
source $::env(FLOW_SRC)/slack_table.tcl
source $::env(FLOW_SRC)/rebuffer_strings.tcl
set block [ord::get_db_block]
estimate_parasitics -placement
slack_table cts_repair_before

# Repair slew and capacitance, then setup at both corners. The 20% margins on slew and
# capacitance leave room for the detours of detailed routing and cover the SRAM inputs'
# tighter limit at the typical corner (0.476 ns against 0.595 ns at the slow one), which
# the flow does not load.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100

# Remove the strings of rebuffer cells that setup repair leaves on side paths, then size
# without new buffers. One such string of 38 buffers alone cost 0.4 ns.
if {[remove_rebuffer_strings] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -skip_buffering
}

# Delay the clock of each register that still misses setup while its outputs have over
# 1 ns to spare, by one sg13g2_buf_2 between its leaf and its clock pin. At this stage the
# mixer's cos_q registers missed by up to 0.27 ns with over 5 ns after them, and release
# 1.1's routed repair had closed that path with only 0.65 ns (run clock_power_f).
set late_pins [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set end [get_property $path endpoint]
    set register [get_cells -of_objects $end]
    if {[get_property $end direction] ne "input"} continue
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    set output [get_pins -quiet [get_full_name $register]/Q]
    if {[llength $clock_pin] != 1 || [llength $output] != 1 || [get_property $output slack_max] < 1.0} continue
    set iterm [sta::sta_to_db_pin $clock_pin]
    dict lappend late_pins [[$iterm getNet] getName] $iterm
}
set delay_buffers 0
dict for {net_name iterms} $late_pins {
    set iterms [lsort -unique $iterms]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${net_name}_late"]
    set late_net [odb::dbNet_create $block "${net_name}_late_net"]
    $late_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $late_net
    }
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm X] connect $late_net
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr delay_buffers
    puts "cts_repair: [llength $iterms] registers of $net_name clocked late through [$buffer getName]"
}
if {$delay_buffers > 0} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -skip_buffering
}

# Repair hold at both corners, with a margin for the clock tree's routed wires
repair_timing -hold -hold_margin 0.08

# Legalize the new buffers
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
slack_table cts_repair
source $::env(FLOW_SRC)/clock_spread.tcl
report_clock_spread cts_repair_clock

# Stop on a register clock pin slower than 0.20 ns at the slow corner. Sign-off limits the
# clock-pin slew to 0.150 ns at the typical corner, which the slow corner exceeds by about
# half, and routed leaves came within 11% of this estimate in release 1.1.
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "cts_repair: worst register clock-pin slew %.3f ns at the slow corner, at %s" $worst_slew $worst_pin]
if {$worst_slew > 0.20} {
    error "cts_repair: clock-pin slew over 0.20 ns at the slow corner"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $::env(FLOW_DIR)/4_2_cts_repair.odb
