# Final database, layout and parasitics of pointer_agc
set stage_input 5_4_route_eco.odb
source $::env(FLOW_SRC)/corners.tcl

# Fill any site left empty and tie every supply pin
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Write the database and DEF before extraction, which drops the router's patches
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v

# Extract with the platform's rules, scale per corner as sign-off does, and time both
# corners on the result
set ::clock_tree_built 1
source $::env(FLOW_SRC)/timing.tcl
source $::env(FLOW_SRC)/backend_timing.tcl
source $::env(FLOW_SRC)/slack_table.tcl
source $::env(FLOW_SRC)/spef_corners.tcl
source $::env(FLOW_SRC)/clock_spread.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef
foreach {corner file} [write_corner_spefs $::env(FLOW_DIR)/6_final.spef $::env(FLOW_DIR)/6_final] {
    if {$corner in {slow fast}} {
        read_spef -corner $corner $file
    }
}
slack_table final
save_clock_spread 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
