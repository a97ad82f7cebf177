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
        set mode $::env(VIEW_MODE)
        read_final [list $corner]

        # Read the constraints of the mode without the driving cell and the load of the block
        # edge, which the integrator's own replace. Cut them from a scratch copy, because
        # set_drive 0 leaves a driving cell in place and a later set_load is not timed until
        # the parasitics are read again.
        set library [expr {$mode eq "func" ? "pointer_agc_$corner" : "pointer_agc_${mode}_$corner"}]
        set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
        set text [file_text $sdc]
        if {![regexp -line {^set_load ([0-9.]+) \[all_outputs\]$} $text -> load]} {
            error "views: $sdc sets no load on every output"
        }
        set edge {^set_(driving_cell|load) [^\n]*\[all_(inputs|outputs)\]$}
        if {[regsub -all -line $edge $text {} text] != 2} {
            error "views: $sdc does not set exactly one driving cell and one load on the block edge"
        }
        set scratch $views/$library.sdc.raw
        set out [open $scratch w]
        puts -nonewline $out $text
        close $out
        read_sdc $scratch
        file delete $scratch

        # Measure the mean register arrival that the port budgets count from, with the
        # ideal clock edge of the model and the case analysis of the mode
        set means {}
        foreach clock {clk_smp clk_cfg} {
            lappend means "$clock [format %.4f [mean_clock_arrival $clock]] ns"
        }
        puts "views: $mode $corner mean register arrival [join $means {, }]"

        # Free scan_en, which both modes hold constant, so that the model carries the setup
        # and hold of scan_en and, in the functional model, of scan_in. scan_mode keeps its
        # value, so the functional model has no reset bypass and the shift model has it.
        unset_case_analysis [get_ports scan_en]

        # Write the model, then end the area line, which the writer leaves without a semicolon
        set scratch $views/$library.lib.raw
        write_timing_model -library_name $library $scratch
        set text [file_text $scratch]
        file delete $scratch
        if {[regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text] != 1} {
            error "views: no single area line in the $library model"
        }

        # Keep the mean arrivals in the library comment, where the view check reads them
        set comment "\"mean register arrival [join $means {, }]\";"
        if {[regsub -line {^(\s*comment\s*: )"";$} $text "\\1$comment" text] != 1} {
            error "views: no single empty comment line in the $library model"
        }
        write_view $views/$library.lib "/* %s */" $text " and $sdc"

        # Time every port in the conditions of the model. write_timing_model leaves out the
        # derates, and the scratch constraints give an ideal input edge. The outputs get the
        # constraints' load back, because the view check reads the clock-to-output tables at
        # that load. Read the parasitics again so that the port nets see the load.
        set start [clock seconds]
        unset_timing_derate
        set_load $load [all_outputs]
        read_spef $::env(FLOW_DIR)/6_final_$corner.spef

        # Silence the warning that the clocks have no common period, which every path search
        # repeats. They are asynchronous, and maximum delays bound every crossing.
        suppress_message STA 1010

        # List every endpoint and keep the worst slack against each clock, because a reset's
        # recovery check shares its path group with the unclocked ends of its maximum delay
        set lines {}
        set endpoints [sta::endpoint_count]
        foreach {check from delay ports} [list setup -from max [all_inputs -no_clocks] hold -from min [all_inputs -no_clocks] \
                                          output -to max [all_outputs]] {
            foreach port $ports {
                set worst {}
                foreach end [find_timing_paths $from $port -path_delay $delay -group_path_count $endpoints -endpoint_path_count 1] {
                    if {[$end target_clk] eq "NULL"} continue
                    set clock [get_name [$end target_clk]]
                    set slack [sta::time_sta_ui [$end slack]]
                    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
                        dict set worst $clock $slack
                    }
                }
                dict for {clock slack} $worst {
                    lappend lines [format "%-16s %-6s %-7s %8.4f" [get_full_name $port] $check $clock $slack]
                }
            }
        }
        puts "views: $mode $corner timed [llength $lines] port checks in [expr {[clock seconds] - $start}] s"

        # Write the slacks beside the model, where the view check sets each arc against them
        set columns "# port, check, clock and worst slack in ns, without derates, with an ideal input edge and $load pF on each output"
        write_view $views/$library.ports "# %s" "$columns\n[join [lsort -dictionary $lines] \n]\n" " and $sdc"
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
