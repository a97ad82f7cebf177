# Freeze coverage and slack by unit
source $::env(FLOW_SRC)/report_setup.tcl

# The FFT capture takes the freeze through the dwell schedule's registered capture strobe
set sources {
    enable {u_decision.measure_reg u_decision.freeze_reg u_decision.start_pulse_reg u_decision.u_schedule.cap_valid_reg}
    bus {u_input.bus_i* u_input.bus_q* u_input.bus_valid_reg}
}
set freeze_registers {u_decision.measure_reg u_decision.freeze_reg u_decision.u_schedule.cap_valid_reg}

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

# Destination units by instance, each channel a unit of its own
set units [list wideband u_wideband]
foreach index [lsort -integer [dict keys $channels]] {
    lappend units channel_$index "gen_channel\[$index\].u_channel"
}
lappend units histogram u_histogram fft_capture u_fft.u_capture dwell_counter u_decision.u_schedule

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc unit_of {name} {
    foreach {unit instance} $::units {
        if {[string first $instance. $name] == 0} {
            return $unit
        }
    }
    return other
}

# Read the measurement state table of the specification's freeze section
set spec_path [file join [file dirname [file normalize $::env(FLOW_SRC)]] doc spec.rst]
set spec_file [open $spec_path]
set spec_lines [split [read $spec_file] "\n"]
close $spec_file
set title [lsearch -exact $spec_lines "Fast attack, settle and freeze"]
if {$title < 0} {
    error "freeze_report: no section 'Fast attack, settle and freeze' in $spec_path"
}
set section {}
foreach line [lrange $spec_lines [expr {$title + 2}] end] next [lrange $spec_lines [expr {$title + 3}] end] {
    if {$line ne "" && [regexp {^-{3,}$} $next]} break
    lappend section $line
}

# Locate the table by its header and take the column starts from its top border
set header [lsearch -regexp $section {^Unit\s+Instance\s+Registers\s*$}]
if {$header < 1 || ![regexp {^=+ +=+ +=+$} [lindex $section [expr {$header - 1}]]]} {
    error "freeze_report: no table of Unit, Instance and Registers in the freeze section of $spec_path"
}
set starts [lmap range [regexp -all -inline -indices {=+} [lindex $section [expr {$header - 1}]]] {lindex $range 0}]
if {[lindex $section [expr {$header + 1}]] ne [lindex $section [expr {$header - 1}]]} {
    error "freeze_report: the state table's header in $spec_path has no border below it"
}
set rows {}
set closed 0
foreach line [lrange $section [expr {$header + 2}] end] {
    if {[regexp {^=+ +=+ +=+$} $line]} {
        set closed 1
        break
    }
    if {[string trim $line] eq ""} {
        error "freeze_report: blank line inside the state table of $spec_path"
    }
    set cells [list [string range $line 0 [expr {[lindex $starts 1] - 1}]] \
        [string range $line [lindex $starts 1] [expr {[lindex $starts 2] - 1}]] \
        [string range $line [lindex $starts 2] end]]
    set cells [lmap cell $cells {string trim $cell}]
    if {[lindex $cells 0] ne ""} {
        lappend rows $cells
    } elseif {![llength $rows]} {
        error "freeze_report: state table row without a unit in $spec_path: $line"
    } else {
        set last [lindex $rows end]
        foreach column {0 1 2} {
            lset last $column [string trim "[lindex $last $column] [lindex $cells $column]"]
        }
        lset rows end $last
    }
}
if {!$closed || ![llength $rows]} {
    error "freeze_report: the state table in $spec_path has no rows or no closing border"
}

# Turn each row into register patterns for every unit that its instance names. The
# channel row names its instance with the channel number c.
set state_patterns [dict create]
foreach row $rows {
    lassign $row title instance registers
    if {![regexp {^``([A-Za-z0-9_.\[\]]+)``$} $instance -> instance]} {
        error "freeze_report: state table instance of '$title' is not one literal: $instance"
    }
    set patterns [lmap {literal name} [regexp -all -inline {``([A-Za-z0-9_.*]+)``} $registers] {set name}]
    regsub -all {``[A-Za-z0-9_.*]+``} $registers {} rest
    if {![llength $patterns] || [string trim [string map {, {}} $rest]] ne ""} {
        error "freeze_report: state table registers of '$title' are not a list of literals: $registers"
    }
    set matched 0
    foreach {unit unit_instance} $units {
        set channel {}
        regexp {^gen_channel\[([0-9]+)\]} $unit_instance -> channel
        if {$instance eq $unit_instance || ($channel ne "" && [string map [list {[c]} "\[$channel\]"] $instance] eq $unit_instance)} {
            if {[dict exists $state_patterns $unit]} {
                error "freeze_report: unit $unit has two rows in the state table"
            }
            dict set state_patterns $unit $patterns
            incr matched
        }
    }
    if {!$matched} {
        error "freeze_report: state table instance $instance of '$title' is no destination unit"
    }
}
foreach {unit instance} $units {
    if {![dict exists $state_patterns $unit]} {
        error "freeze_report: no row for $unit ($instance) in the state table of $spec_path"
    }
}
puts "freeze_report: state table with [llength $rows] rows for [dict size $state_patterns] units from $spec_path"

# Sort a Liberty cell by its timing arcs into logic, buffer, register or clock gate, the
# gate being the cell whose output follows the clock of its setup checks. The kit's scan
# flops and its clock gate take the chain and the test enable on SCD and SCE, and the
# walk skips those pins, because the scan chain runs through every flop.
set scan_pins {SCD SCE}
proc cell_kind {master} {
    global cell_kinds scan_pins
    set name [$master getName]
    if {[info exists cell_kinds($name)]} {
        return $cell_kinds($name)
    }
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} {
        error "freeze_report: no Liberty cell for $name"
    }
    set clocks {}
    set data {}
    set passes {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [get_name [$arc_set from]]
        set to [get_name [$arc_set to]]
        switch -- [$arc_set role] {
            setup {
                lappend clocks $from
                if {$to ni $scan_pins} {
                    lappend data $to
                }
            }
            combinational {
                lappend passes $from $to
            }
        }
    }
    set clocks [lsort -unique $clocks]
    set outputs {}
    foreach {from to} $passes {
        if {$from in $clocks} {
            lappend outputs $to
        }
    }
    if {[llength $outputs]} {
        set kind [list gate $clocks [lsort -unique $data] [lsort -unique $outputs]]
    } elseif {[llength $clocks]} {
        set kind [list register $clocks [lsort -unique $data] {}]
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        set kind [list buffer {} {} {}]
    } else {
        set kind [list logic {} {} {}]
    }
    set cell_kinds($name) $kind
    return $kind
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Match the registers of every unit against its patterns, with a bit index or none
set expressions [dict create]
foreach {unit instance} $units {
    foreach pattern [dict get $state_patterns $unit] {
        set expression [string map {* {[^.]*}} [regsub -all {[\[\]\\.^$+?(){}|]} $instance.$pattern {\\&}]]
        dict lappend expressions $unit $pattern "^$expression\(\\\[\[0-9\]+\\\]\)*_reg\$"
    }
}
set state [dict create]
set pattern_counts [dict create]
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    set unit [unit_of $name]
    if {$unit eq "other" || [lindex [cell_kind [$inst getMaster]] 0] ne "register"} continue
    foreach {pattern expression} [dict get $expressions $unit] {
        if {[regexp $expression $name]} {
            dict set state $name $unit
            dict incr pattern_counts "$unit $pattern"
        }
    }
}
puts "freeze_report: [dict size $state] registers hold measurement state"

# Walk from the freeze registers through logic to the first register or clock gate
# input. Inside a unit the freeze travels on with its sample as a registered valid flag,
# so the walk goes on through the unit's own registers that it reaches there, but not
# through measurement state, which must never count as freezing its neighbour, nor into
# another unit.
set queue {}
foreach name $freeze_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "freeze_report: no freeze register $name in the netlist"
    }
    foreach net [output_nets $inst] {
        lappend queue [list freeze $net]
    }
}
set visited [dict create]
set carriers [dict create]
set direct [dict create]
set frozen_gates [dict create]
set first_cycle [dict create]
set timed_pins [dict create]
while {[llength $queue]} {
    lassign [lindex $queue end] origin net
    set queue [lrange $queue 0 end-1]
    if {[dict exists $visited "$origin [$net getName]"]} continue
    dict set visited "$origin [$net getName]" 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [cell_kind [$inst getMaster]] kind clocks data
        if {$kind in {logic buffer}} {
            foreach output [output_nets $inst] {
                lappend queue [list $origin $output]
            }
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set name [plain_name [$inst getName]]
        set unit [unit_of $name]
        if {$pin ni $data || $unit eq "other" || ($origin ne "freeze" && $origin ne $unit)} continue
        if {$origin eq "freeze"} {
            dict set first_cycle $name 1
        }
        dict set timed_pins "[$inst getName]/$pin" $unit
        if {$kind eq "gate"} {
            dict set frozen_gates $name $inst
            continue
        }
        dict set direct $name $unit
        if {![dict exists $state $name] && ![dict exists $carriers $name]} {
            dict set carriers $name 1
            foreach output [output_nets $inst] {
                lappend queue [list $unit $output]
            }
        }
    }
}
puts "freeze_report: the freeze reaches [dict size $frozen_gates] clock gates and the logic of [dict size $direct] registers, [dict size $carriers] of them carrying it on"

# Walk each frozen gate's clock through buffers and inverters to the clock pins
set gated [dict create]
foreach gate_name [lsort [dict keys $frozen_gates]] {
    set gate [dict get $frozen_gates $gate_name]
    set queue {}
    foreach pin [lindex [cell_kind [$gate getMaster]] 3] {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend queue $net
        }
    }
    set behind 0
    set tree_nets [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $tree_nets [$net getName]]} continue
        dict set tree_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            lassign [cell_kind [$inst getMaster]] kind clocks
            set pin [[$iterm getMTerm] getName]
            set name [plain_name [$inst getName]]
            if {$kind eq "buffer"} {
                set queue [concat $queue [output_nets $inst]]
            } elseif {$kind eq "register" && $pin in $clocks} {
                dict set gated $name $gate_name
                incr behind
            } elseif {$kind eq "logic" && ![llength [output_nets $inst]]} {
                # Antenna diodes load the clock nets and pass nothing on
            } else {
                error "freeze_report: the clock of $gate_name reaches $name/$pin ([[$inst getMaster] getName])"
            }
        }
    }
    if {!$behind} {
        error "freeze_report: no register behind the frozen clock gate $gate_name"
    }
}
puts "freeze_report: [dict size $gated] registers behind the frozen clock gates"

# Count the measurement state of each unit by how the freeze stops it
set failed 0
puts [format "freeze_report: %-8s %-14s %6s %7s %7s %7s %8s" coverage unit gates direct gated state missing]
set missing {}
foreach {unit instance} $units {
    set counts [dict create gates 0 direct 0 gated 0 state 0 missing 0]
    foreach name [dict keys $frozen_gates] {
        if {[unit_of $name] eq $unit} {
            dict incr counts gates
        }
    }
    dict for {name owner} $state {
        if {$owner ne $unit} continue
        dict incr counts state
        if {[dict exists $gated $name]} {
            dict incr counts gated
        } elseif {[dict exists $direct $name]} {
            dict incr counts direct
        } else {
            dict incr counts missing
            lappend missing $name
        }
    }
    puts [format "freeze_report: %-8s %-14s %6d %7d %7d %7d %8d" coverage $unit \
        {*}[lmap key {gates direct gated state missing} {dict get $counts $key}]]
}
foreach name [lrange [lsort -dictionary $missing] 0 19] {
    puts "freeze_report: not frozen: $name"
}
if {[llength $missing]} {
    puts "freeze_report: [llength $missing] measurement registers are neither frozen directly nor behind a frozen clock gate"
    set failed 1
}
foreach unit [dict keys $state_patterns] {
    foreach pattern [dict get $state_patterns $unit] {
        if {![dict exists $pattern_counts "$unit $pattern"]} {
            puts "freeze_report: state pattern $pattern of $unit matches no register"
            set failed 1
        }
    }
}

# Worst slack of any path into the frozen gates' enables and into the logic of the
# directly frozen registers, slow setup and fast hold
set pins {}
foreach path [dict keys $timed_pins] {
    set pin [sta::find_pin $path]
    if {$pin eq "NULL" || $pin eq ""} {
        error "freeze_report: no timing pin [plain_name $path]"
    }
    lappend pins $pin
}
set worst [dict create]
foreach {corner delay} {slow max fast min} {
    sta::redirect_string_begin
    report_checks -to $pins -path_delay $delay -scenes $corner -format end -no_line_splits \
        -group_path_count 1000000 -endpoint_path_count 1
    set text [sta::redirect_string_end]
    set seen [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint pin slack]} {
            continue
        }
        set endpoint [plain_name $endpoint]
        set group [expr {[dict exists $frozen_gates $endpoint] ? "gate" : "direct"}]
        set key [list [unit_of $endpoint] $group $delay]
        dict set seen "$endpoint/$pin" 1
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $endpoint]
        }
    }
    set untimed 0
    foreach path [dict keys $timed_pins] {
        if {![dict exists $seen [plain_name $path]]} {
            if {$untimed < 10} {
                puts "freeze_report: no [expr {$delay eq "max" ? "setup" : "hold"}] path at the $corner corner into [plain_name $path]"
            }
            incr untimed
        }
    }
    if {$untimed} {
        puts "freeze_report: $untimed frozen pins untimed at the $corner corner"
        set failed 1
    }
}
puts [format "freeze_report: %-8s %-14s %15s %14s %17s %16s" slack unit gate_setup_slow gate_hold_fast direct_setup_slow direct_hold_fast]
foreach {unit instance} $units {
    set row {}
    foreach group {gate direct} {
        foreach delay {max min} {
            set key [list $unit $group $delay]
            if {[dict exists $worst $key]} {
                set slack [lindex [dict get $worst $key] 0]
                lappend row [format %.3f $slack]
                if {$slack < 0} {
                    set failed 1
                }
            } else {
                lappend row -
            }
        }
    }
    puts [format "freeze_report: %-8s %-14s %15s %14s %17s %16s" slack $unit {*}$row]
}
foreach {unit instance} $units {
    foreach group {gate direct} {
        if {[dict exists $worst [list $unit $group max]]} {
            puts "freeze_report: slack worst $group setup endpoint in $unit at slow: [lindex [dict get $worst [list $unit $group max]] 1]"
        }
    }
}

# Slack of the enable and the bus registers by destination unit, every corner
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
                set endpoint [plain_name $endpoint]
                dict set endpoints [list $corner $check] $endpoint 1
                set key [list [unit_of $endpoint] $corner $check]
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $endpoint]
                }
            }
        }
    }

    # One row per unit, worst slack at each corner
    puts [format "freeze_report: %-6s %-14s %9s %9s %9s %9s" $source unit slow_setup slow_hold fast_setup fast_hold]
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
        puts [format "freeze_report: %-6s %-14s %s" $source $unit [join $row " "]]
        foreach value $row {
            if {[string is double -strict [string trim $value]] && $value < 0} {
                set failed 1
            }
        }
    }
    foreach unit [dict keys $units] {
        puts "freeze_report: $source worst setup endpoint in $unit at slow: [lindex [dict get $worst [list $unit slow setup]] 1]"
    }

    # Every register and gate one cycle from the freeze registers must be an endpoint of
    # the enable at both corners, for setup and hold, and every unit must have one
    if {$source eq "enable"} {
        foreach unit [dict keys $units] {
            set reached 0
            foreach name [dict keys $first_cycle] {
                if {[unit_of $name] eq $unit} {
                    incr reached
                }
            }
            if {!$reached} {
                puts "freeze_report: the freeze reaches no register of $unit in the cycle after the step"
                set failed 1
            }
        }
        set untimed {}
        foreach name [lsort [dict keys $first_cycle]] {
            foreach key [dict keys $endpoints] {
                if {![dict exists $endpoints $key $name]} {
                    lappend untimed "$name ([join $key { }])"
                }
            }
        }
        foreach line [lrange $untimed 0 9] {
            puts "freeze_report: not in the report: $line"
        }
        puts "freeze_report: [dict size $first_cycle] registers and clock gates one cycle from the freeze, [llength $untimed] missing from the report"
        if {[llength $untimed] || [dict size $endpoints] != 4} {
            set failed 1
        }
    }
}
if {$failed} {
    puts "freeze_report: FAIL"
    exit 1
}
puts "freeze_report: PASS"
