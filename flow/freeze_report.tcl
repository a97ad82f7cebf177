# Freeze enable and sample bus slack by unit
source $::env(FLOW_SRC)/report_setup.tcl

# The FFT capture takes the freeze through the dwell schedule's registered capture strobe
set sources {
    enable {u_decision.measure_reg u_decision.freeze_reg u_decision.start_pulse_reg u_decision.u_schedule.cap_valid_reg}
    bus {u_input.bus_i* u_input.bus_q* u_input.bus_valid_reg}
}

# Find the narrowband channels of the netlist
set block [ord::get_db_block]
set channels {}
foreach inst [$block getInsts] {
    if {[regexp {^gen_channel\\?\[([0-9]+)\\?\]\.} [$inst getName] -> index]} {
        dict set channels $index 1
    }
}
if {![dict size $channels]} {
    error "freeze_report: no gen_channel instances in the netlist"
}

# Destination units by instance prefix, each channel a unit of its own
set units [list wideband u_wideband.]
foreach index [lsort -integer [dict keys $channels]] {
    lappend units channel_$index "gen_channel\[$index\]."
}
lappend units histogram u_histogram. fft_capture u_fft.u_capture. dwell_counter u_decision.u_schedule.

# Sort an instance into its unit by prefix
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    foreach {unit prefix} $::units {
        if {[string first $prefix $name] == 0} {
            return $unit
        }
    }
    return other
}

# Walk the netlist from the freeze registers through logic to the first register or clock
# gate input, which is where the freeze arrives one cycle after the step
proc is_register {master} {
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        error "freeze_report: no Liberty cell for [$master getName]"
    }
    foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] eq "setup"} {
            return 1
        }
    }
    return 0
}
set freeze_registers {u_decision.measure_reg u_decision.freeze_reg u_decision.u_schedule.cap_valid_reg}
set register_masters [dict create]
set queue {}
foreach name $freeze_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "freeze_report: no freeze register $name in the netlist"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
set visited [dict create]
set reached [dict create]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![dict exists $register_masters [$master getName]]} {
            dict set register_masters [$master getName] [expr {[$master isBlock] || [is_register $master]}]
        }
        if {[dict get $register_masters [$master getName]]} {
            set name [string map {\\ {}} [$inst getName]]
            if {[unit_of $name] ne "other"} {
                dict set reached $name 1
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
set reached_in [dict create]
foreach name [dict keys $reached] {
    dict lappend reached_in [unit_of $name] $name
}
puts "freeze_report: the freeze reaches [dict size $reached] registers and clock gates of the units in the netlist"

set failed 0
foreach {source patterns} $sources {
    set cells [get_cells $patterns]
    if {[llength $cells] < 3} {
        error "freeze_report: the $source registers $patterns are missing"
    }
    puts "freeze_report: $source from [llength $cells] registers"
    set worst [dict create]
    set endpoints [dict create]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            sta::redirect_string_begin
            report_checks -from $cells -path_delay $delay -scenes $corner -format end -no_line_splits \
                -group_path_count 1000000 -endpoint_path_count 1
            set text [sta::redirect_string_end]
            foreach line [split $text "\n"] {
                if {![regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
                    continue
                }
                set endpoint [string map {\\ {}} $endpoint]
                dict set endpoints [list $corner $check] $endpoint 1
                set key [list [unit_of $endpoint] $corner $check]
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $endpoint]
                }
            }
        }
    }

    # One row per unit, worst slack at each corner, and for the enable the registers that
    # the freeze reaches there
    puts [format "freeze_report: %-6s %-14s %9s %9s %9s %9s %8s" $source unit slow_setup slow_hold fast_setup fast_hold reached]
    foreach unit [concat [dict keys $units] other] {
        set row {}
        foreach corner {slow fast} {
            foreach check {setup hold} {
                set key [list $unit $corner $check]
                if {[dict exists $worst $key]} {
                    lappend row [format %9.3f [lindex [dict get $worst $key] 0]]
                } elseif {$unit eq "other"} {
                    lappend row [format %9s -]
                } else {
                    error "freeze_report: no $check path from the $source registers to $unit at the $corner corner"
                }
            }
        }
        if {$unit eq "other" && [string trim [join $row ""] " -"] eq ""} continue
        set count -
        if {$source eq "enable" && $unit ne "other"} {
            set count [expr {[dict exists $reached_in $unit] ? [llength [dict get $reached_in $unit]] : 0}]
        }
        puts [format "freeze_report: %-6s %-14s %s %8s" $source $unit [join $row " "] $count]
        foreach value $row {
            if {[string is double -strict [string trim $value]] && $value < 0} {
                set failed 1
            }
        }
    }
    foreach unit [dict keys $units] {
        puts "freeze_report: $source worst setup endpoint in $unit at slow: [lindex [dict get $worst [list $unit slow setup]] 1]"
    }

    # Every register that the freeze reaches must be an endpoint of the enable at both
    # corners, for setup and hold, and every unit must have one
    if {$source eq "enable"} {
        foreach unit [dict keys $units] {
            if {![dict exists $reached_in $unit]} {
                puts "freeze_report: the freeze reaches no register of $unit in the netlist"
                set failed 1
            }
        }
        set missing {}
        foreach name [lsort [dict keys $reached]] {
            foreach key [dict keys $endpoints] {
                if {![dict exists $endpoints $key $name]} {
                    lappend missing "$name ([join $key { }])"
                }
            }
        }
        foreach line [lrange $missing 0 9] {
            puts "freeze_report: not in the report: $line"
        }
        puts "freeze_report: [dict size $reached] registers reached by the freeze, [llength $missing] missing from the report"
        if {[llength $missing] || [dict size $endpoints] != 4} {
            set failed 1
        }
    }
}
if {$failed} {
    puts "freeze_report: FAIL"
    exit 1
}
puts "freeze_report: PASS"
