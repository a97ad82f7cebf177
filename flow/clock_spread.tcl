# Spread of the clk_smp arrivals, by region
# Prints each line with the prefix given, and returns the latest arrival and the skew
proc report_clock_spread {prefix} {
    # Collect every clk_smp sink, macro clock pins included
    set sinks [all_registers -clock clk_smp -clock_pins]
    set macro_pins 0
    set arrivals {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6 || $arrival < -1e6} {
            error "$prefix: $name has no clock arrival"
        }
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
            incr macro_pins
        }
        lappend arrivals [list $arrival $name]
    }
    if {[llength $arrivals] < 1000 || $macro_pins != 12} {
        error "$prefix: [llength $arrivals] sinks with $macro_pins macro clock pins, expected every flop and 12 macro pins"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]

    # Show how the arrivals spread
    puts "$prefix: clk_smp at the slow corner, late arrivals with the 5% derate, from the clock port"
    puts [format "$prefix: %d sinks, %d of them macro clock pins" [llength $arrivals] $macro_pins]
    puts [format "$prefix: earliest %.3f ns at %s" $earliest $earliest_pin]
    puts [format "$prefix: latest   %.3f ns at %s" $latest $latest_pin]
    set step 0.1
    set bins [dict create]
    foreach item $arrivals {
        set bin [expr {int(floor([lindex $item 0] / $step))}]
        dict incr bins $bin
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        puts [format "$prefix:   %.1f to %.1f ns  %5d" [expr {$bin * $step}] [expr {($bin + 1) * $step}] [dict get $bins $bin]]
    }
    foreach item $arrivals {
        if {[string match {*u_sram/*CLK} [lindex $item 1]]} {
            puts [format "$prefix:   macro %-45s %.3f ns" [lindex $item 1] [lindex $item 0]]
        }
    }

    # Bands between the macro rows, from the macros' outlines
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows_west 1e12
    set middle_bottom 1e12
    set middle_top -1e12
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set box [$inst getBBox]
        set rows_west [expr {min($rows_west, [$box xMin])}]
        if {[string match *frame1* [$inst getName]]} {
            set middle_bottom [expr {min($middle_bottom, [$box yMin])}]
            set middle_top [expr {max($middle_top, [$box yMax])}]
        }
    }
    if {$middle_top < 0} {
        error "$prefix: no middle macro row (frame1) found"
    }
    # Earliest and latest arrival by region
    set region_arrivals [dict create]
    foreach pin $sinks {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lassign [$inst getLocation] x y
        if {[$inst isBlock]} {
            set region "macro pins"
        } elseif {$x < $rows_west} {
            set region "west band"
        } elseif {$y >= $middle_top} {
            set region "north band"
        } elseif {$y < $middle_bottom} {
            set region "south band"
        } else {
            set region "middle row"
        }
        dict lappend region_arrivals $region [get_property $pin arrival_max_rise]
    }
    puts [format "$prefix: %-12s %6s %9s %9s %9s" region sinks earliest latest spread]
    foreach region {"west band" "north band" "south band" "middle row" "macro pins"} {
        if {![dict exists $region_arrivals $region]} continue
        set values [lsort -real [dict get $region_arrivals $region]]
        set low [lindex $values 0]
        set high [lindex $values end]
        puts [format "$prefix: %-12s %6d %9.3f %9.3f %9.3f" $region [llength $values] $low $high [expr {$high - $low}]]
    }
    return [list $latest $skew]
}

# Keep a stage's latest arrival and skew for the clock report's table by stage
proc save_clock_spread {stage} {
    lassign [report_clock_spread ${stage}_clock] latest skew
    set out [open $::env(FLOW_DIR)/reports/clock_spread_$stage.txt w]
    puts $out [format "%s %.3f %.3f" $stage $latest $skew]
    close $out
}
