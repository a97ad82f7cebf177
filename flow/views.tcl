# Hand-off views of pointer_agc for one corner
# Each corner is written in a session of its own, because with several corners
# loaded every timing view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(FLOW_DIR)/views
file mkdir $views
set_thread_count $::env(THREADS)

set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Read the cells, the macros and the final database
read_liberty $cell_dir/lib/sg13g2_stdcell_${cell_corner}.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${macro}_${sram_corner}.lib
}
read_db $::env(FLOW_DIR)/6_final.odb

# Time with the final parasitics and the functional constraints, without the edge
# drivers and loads, which the integrator's own replace. An ideal drive replaces the
# SDC's driving cell, because a timing model counts a driving cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_drive 0 [all_inputs]
set_load 0 [all_outputs]

# Extract, and scale the capacitance of this corner as sign-off does
source $::env(FLOW_SRC)/spef_corners.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set scratch $views/scratch_$corner
file mkdir $scratch
write_spef $scratch/nominal.spef
file rename -force [dict get [write_corner_spefs $scratch/nominal.spef $scratch/pointer_agc] $corner] \
    $views/pointer_agc_${corner}.spef
file delete -force $scratch
read_spef $views/pointer_agc_${corner}.spef

# Write the timing model of this corner
write_timing_model -library_name pointer_agc_${corner} $views/pointer_agc_${corner}.lib
puts "views: wrote pointer_agc_${corner}.lib and .spef"

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/pointer_agc.lef
    write_verilog $views/pointer_agc.v
    file copy -force $::env(SDC_FUNC) $views/pointer_agc_func.sdc
    file copy -force $::env(SDC_SHIFT) $views/pointer_agc_shift.sdc
    puts "views: wrote pointer_agc.lef, pointer_agc.v and the SDC files"
}
