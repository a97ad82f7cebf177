# Latency balancing of the clk_smp taps and gates

set bins_offset 0.25
set macro_offset 0.25
set pad_master sg13g2_buf_2
set pad_step 0.13
set pad_rounds 4

# The tap or gate above a sink: the first one on the way up through buffers
proc upper_element {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match clk_smp_tap_* [$inst getName]]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Clock pins of the registers that capture a macro's read data
proc capture_clock_pins {macro} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock clk_smp -clock_pins] {
        dict set clock_pins [sta::sta_to_db_pin $pin] $pin
    }
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set clock [[$load getInst] findITerm CLK]
            if {$load ne $iterm && $clock ne "NULL" && [dict exists $clock_pins $clock]} {
                lappend pins [dict get $clock_pins $clock]
            }
        }
    }
    if {[llength $pins] < 32} {
        error "clock_balance: [$macro getName] has [llength $pins] capture registers, expected 32 or more"
    }
    return $pins
}

# Earliest and latest arrival of the sinks below each tap and gate
proc element_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock clk_smp -clock_pins] {
        set element [upper_element [sta::sta_to_db_pin $pin]]
        if {$element eq ""} {
            error "clock_balance: [get_full_name $pin] hangs on no tap or gate"
        }
        set arrival [get_property $pin arrival_max_rise]
        set name [$element getName]
        if {[dict exists $arrivals $name]} {
            lassign [dict get $arrivals $name] low high
            dict set arrivals $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        } else {
            dict set arrivals $name [list $arrival $arrival]
        }
    }
    return $arrivals
}

# Put a pad buffer in front of the clock input of a tap or gate
proc add_pad {element} {
    set block [ord::get_db_block]
    set input [expr {[string match clk_smp_tap_* [$element getName]] ? "A" : "CLK"}]
    set iterm [$element findITerm $input]
    set net [$iterm getNet]
    set index 1
    while {[$block findInst "[$element getName]_pad$index"] ne "NULL"} {
        incr index
    }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::pad_master] "[$element getName]_pad$index"]
    set pad_net [odb::dbNet_create $block "[$element getName]_pad${index}_net"]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $pad_net
    $iterm disconnect
    $iterm connect $pad_net
    lassign [$element getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
}

# Take out the pad buffer right in front of a tap or gate, if it has one
proc remove_pad {element} {
    set input [expr {[string match clk_smp_tap_* [$element getName]] ? "A" : "CLK"}]
    set iterm [$element findITerm $input]
    set pad_net [$iterm getNet]
    set pad [[$pad_net getFirstOutput] getInst]
    if {![string match "[$element getName]_pad*" [$pad getName]]} {
        return 0
    }
    set net [[$pad findITerm A] getNet]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    return 1
}

proc balance_clock_tree {} {
    set bins [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
    set capture_pins [capture_clock_pins [sta::sta_to_db_inst $bins]]
    for {set round 1} {$round <= $::pad_rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [element_arrivals]

        # The target is the latest register sink before any pad, so that pads never move it
        set latest 0.0
        set earliest 1e9
        dict for {name range} $arrivals {
            lassign $range low high
            set earliest [expr {min($earliest, $low)}]
            if {$name ne "clk_smp_tap_bins"} {
                set latest [expr {max($latest, $high)}]
            }
        }
        if {$round == 1} {
            set target $latest
        }
        set capture_latest 0.0
        foreach pin $capture_pins {
            set capture_latest [expr {max($capture_latest, [get_property $pin arrival_max_rise])}]
        }
        puts [format "clock_balance: round %d, %d taps and gates, arrivals %.3f to %.3f ns, target %.3f ns, bin-power capture %.3f ns" \
            $round [dict size $arrivals] $earliest $latest $target $capture_latest]

        # Pad each element to the nearest step of its target, or take pads out where it is late
        set added 0
        set removed 0
        dict for {name range} $arrivals {
            set element [[ord::get_db_block] findInst $name]
            if {$name eq "clk_smp_tap_bins"} {
                set goal [expr {$capture_latest - $::bins_offset}]
            } elseif {[string match clk_smp_tap_u_mem_* $name]} {
                set goal [expr {$target - $::macro_offset}]
            } else {
                set goal $target
            }
            set steps [expr {int(round(($goal - [lindex $range 1]) / $::pad_step))}]
            for {set pad 0} {$pad < $steps} {incr pad} {
                add_pad $element
                incr added
            }
            for {set pad 0} {$pad < -$steps} {incr pad} {
                incr removed [remove_pad $element]
            }
        }
        puts "clock_balance: round $round adds $added pad buffers and removes $removed"
        if {$added == 0 && $removed == 0} {
            break
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
