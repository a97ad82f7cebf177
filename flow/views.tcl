# Hand-off views of pointer_agc
set view $::env(VIEW)
set views $::env(FLOW_DIR)/views
file mkdir $views
set_thread_count $::env(THREADS)

set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set header "Written by make views (flow/views.tcl) from the final database"

# Write TEXT to FILE below a header line in the format's own comment syntax
proc write_view {file comment text {source ""}} {
    set out [open $file w]
    puts $out [format $comment "$::header$source"]
    puts -nonewline $out $text
    close $out
    puts "views: wrote [file tail $file]"
}

proc file_text {file} {
    set in [open $file]
    set text [read $in]
    close $in
    return $text
}

# Read the final database with the cells and macros of CORNERS, and the final SPEF of each
proc read_final {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$corner_arg $::cell_dir/lib/sg13g2_stdcell_[dict get $::cell_corners $corner].lib
        foreach macro $::macros {
            read_liberty {*}$corner_arg $::sram_dir/lib/${macro}_[dict get $::sram_corners $corner].lib
        }
    }
    read_db $::env(FLOW_DIR)/6_final.odb
    foreach corner $corners {
        set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$corner_arg $::env(FLOW_DIR)/6_final_$corner.spef
    }
    set ::clock_tree_built 1
}

switch $view {
    lib {
        # Each corner is written in a session of its own, because with several corners
        # loaded every timing view takes the slow corner's clock-to-output.
        set corner $::env(VIEW_CORNER)
        read_final [list $corner]

        # Time with the functional constraints, without the edge drivers and loads, which
        # the integrator's own replace. An ideal drive replaces the SDC's driving cell,
        # because a timing model counts a driving cell into every arc.
        read_sdc $::env(SDC_FUNC)
        set_drive 0 [all_inputs]
        set_load 0 [all_outputs]

        # Free scan_en, which the functional constraints hold at 0, so that the model also
        # carries the setup and hold of scan_in and scan_en. scan_mode stays at 0, so the
        # reset bypass of shift mode is not in the model.
        unset_case_analysis [get_ports scan_en]

        # Write the model, then end the area line, which the writer leaves without a semicolon
        set scratch $views/pointer_agc_${corner}.lib.raw
        write_timing_model -library_name pointer_agc_${corner} $scratch
        set text [file_text $scratch]
        file delete $scratch
        if {[regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text] != 1} {
            error "views: no single area line in the $corner model"
        }
        write_view $views/pointer_agc_${corner}.lib "/* %s */" $text
    }
    lef {
        read_db $::env(FLOW_DIR)/6_final.odb

        # Write the abstract with every used layer blocked over the layout, pins and supply
        # stripes included
        set scratch $views/pointer_agc.lef.raw
        write_abstract_lef -bloat_occupied_layers $scratch
        set text [file_text $scratch]
        file delete $scratch
        write_view $views/pointer_agc.lef "# %s" $text
    }
    sdc {
        # Resolve the port budgets' clock reference on the final layout, with every corner
        # loaded, so that the hand-off constraints read without the sign-off tool's helper
        set mode $::env(VIEW_MODE)
        set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
        read_final {slow typ fast}
        read_sdc $sdc

        # Replace the helper and each reference by the words that it gave
        set text [file_text $sdc]
        set note "# Clock trees are built, and port budgets count from the register nearest the mean clock arrival\n"
        append note "set_propagated_clock \[all_clocks\]"
        if {[regsub -line {^source /opt/signoff/sdc.tcl$} $text $note text] != 1} {
            error "views: $sdc does not source the clock reference helper once"
        }
        foreach {variable clock} {sample clk_smp config clk_cfg} {
            set words [set ::$variable]
            if {[lindex $words 2] ne "-reference_pin"} {
                error "views: $variable of $sdc has no reference pin: $words"
            }
            set pin [string map {[ \\[ ] \\]} [get_full_name [lindex $words 3]]]
            set line "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
            if {[regsub -line "^set $variable \\\[at_mean_arrival $clock\\\]$" $text $line text] != 1} {
                error "views: no single 'set $variable \[at_mean_arrival $clock\]' line in $sdc"
            }
            puts "views: $mode $clock reference [get_full_name [lindex $words 3]]"
        }
        if {[string match *at_mean_arrival* $text]} {
            error "views: $sdc calls at_mean_arrival outside the two references"
        }
        write_view $views/pointer_agc_$mode.sdc "# %s" $text " and $sdc"
    }
    default {
        error "views: unknown view $view"
    }
}
