# Timing repair after the clock tree
set stage_input 4_1_cts.odb
source $::env(FLOW_SRC)/corners.tcl

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SRC)/timing.tcl
source $::env(FLOW_SRC)/backend_timing.tcl
source $::env(FLOW_SRC)/slack_table.tcl
source $::env(FLOW_SRC)/rebuffer_strings.tcl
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
