# Power table of pointer_agc
# Without POWER_SPEF the wires are estimated (POWER_ESTIMATE = placement or global_routing),
# and clock-network pins that the workload does not name take their gate's or clock's
# activity, so that a tree can be judged before it is routed.

set_thread_count $::env(THREADS)
# Read the platform's copy of the cell library, which the sign-off power step reads. The
# kit's own copy gave 0.75 mW more on release 1.1.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
foreach name {POWER_ODB POWER_ACTIVITY POWER_PORTS} {
    if {![file exists $::env($name)]} {
        error "power_table: $name $::env($name) does not exist"
    }
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_cmd_units -time ns -capacitance pF -resistance kOhm

set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set parasitics "extracted ([file tail $spef])"
} else {
    set ::clock_tree_built 1
    source $::env(FLOW_SRC)/timing.tcl
    set parasitics "estimated from $::env(POWER_ESTIMATE)"
    estimate_parasitics -$::env(POWER_ESTIMATE)
}
source $::env(POWER_PORTS)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Routed length of each net, from flow/wire_lengths.py (empty before detailed routing)
set wire_length [dict create]
set in [open $::env(POWER_WIRES)]
while {[gets $in row] >= 0} {
    lassign [split $row \t] name length
    dict set wire_length $name $length
}
close $in

set clock_rate [lindex $::so::activity(clk_smp) 0]
set cfg_rate [lindex $::so::activity(clk_cfg) 0]
if {![string is double -strict $clock_rate] || $clock_rate < 2.4e8 || $clock_rate > 2.5e8} {
    error "power_table: clk_smp toggles at $clock_rate per second, expected 2 / 8.138 ns"
}

# Walk the clock networks of both clocks from their ports. Each buffer, inverter or clock gate
# on the way is a clock-network driver; register and macro clock pins are its sinks.
set drivers {}
set sinks_of [dict create]
set clock_of [dict create]
set gate_of [dict create]
set other_loads 0
foreach clock {clk_smp clk_cfg} {
    set queue [list [list [$block findNet $clock] ""]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net gate
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[$inst isBlock] || [regexp {^sg13g2_s?df} $master] || [regexp {^sg13g2_dll} $master]} {
                dict lappend sinks_of [$net getName] $iterm
                continue
            }
            if {$master eq "sg13g2_antennanp"} {
                continue
            }
            if {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
                set output [$inst findITerm GCLK]
                set next_gate $inst
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set output [$inst findITerm Y]
                if {$output eq "NULL"} {
                    set output [$inst findITerm X]
                }
                set next_gate $gate
            } else {
                incr other_loads
                puts "power_table: clock $clock reaches [$inst getName] ($master) pin $pin"
                continue
            }
            lappend drivers $inst
            dict set clock_of $inst $clock
            dict set gate_of $inst $next_gate
            if {[$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $next_gate]
            }
        }
    }
}
if {$other_loads > 0} {
    error "power_table: $other_loads clock loads are neither drivers nor sinks"
}

# Activity of clock-network pins that the workload does not name: the gate's output rate, or
# the clock's
set filled 0
foreach inst $drivers {
    set gate [dict get $gate_of $inst]
    if {$gate ne ""} {
        set key "[string map {\\ {}} [$gate getName]].GCLK"
        if {![info exists ::so::activity($key)]} {
            if {$spef ne ""} {
                error "power_table: the workload gives no activity for $key"
            }
            puts "power_table: no workload activity for $key, taken at the clock's rate"
            set ::so::activity($key) $::so::activity(clk_smp)
        }
        set activity $::so::activity($key)
    } elseif {[dict get $clock_of $inst] eq "clk_cfg"} {
        set activity $::so::activity(clk_cfg)
    } else {
        set activity $::so::activity(clk_smp)
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set key "[string map {\\ {}} [$inst getName]].[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getName] eq "GATE"} continue
        if {![info exists ::so::activity($key)]} {
            set ::so::activity($key) $activity
            incr filled
        }
    }
}
# Annotate as the sign-off power step does
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}

# Power of every instance, by the name that the workload's activity uses
proc key {name} {
    return [string map {\\ {} / .} $name]
}
set power [dict create]
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {} / .} [get_full_name $inst]]
    dict set power $name [sta::instance_power $inst [sta::cmd_scene]]
    if {[info exists ::env(POWER_INSTANCES)]} {
        lappend instance_rows [join [list $name [get_property $inst ref_name] {*}[dict get $power $name]] \t]
    }
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
    }
}

# Output of a clock-network driver
proc output_of {inst} {
    foreach pin {X Y GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "power_table: [$inst getName] has no output X, Y or GCLK"
}

if {[info exists ::env(POWER_INSTANCES)]} {
    set table [open $::env(POWER_INSTANCES) w]
    puts $table [join $instance_rows \n]
    close $table
}

# Class of a clock-network driver
proc driver_class {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[output_of $inst] getNet] eq "NULL"} { return dummy }
    if {[dict get $::clock_of $inst] eq "clk_cfg"} { return cfg }
    if {$master eq "sg13g2_slgcp_1"} { return gate }
    if {[regexp {^clk_smp_(root_buffer|trunk_|center$)} $name]} { return trunk }
    if {[regexp {^clk_smp_L[0-9]+_} $name]} { return upper }
    if {[regexp {_pad[0-9]+$} $name]} { return pad }
    if {[regexp {^clk_smp_tap_(west|north|south)_} $name]} { return tap }
    if {[regexp {^clk_smp_tap_} $name]} { return macro_tap }
    if {[regexp {_driver$} $name]} { return gate_driver }
    set net [[output_of $inst] getNet]
    if {$net ne "NULL" && [dict exists $::sinks_of [$net getName]]} {
        return leaf
    }
    return subtree
}

set vdd 1.2
set classes {trunk upper tap macro_tap pad gate gate_driver subtree leaf dummy cfg}
foreach class $classes {
    foreach field {count loads sinks wire_um wire_pf pin_pf internal switching leakage enabled} {
        dict set stats $class $field 0
    }
    dict set stats $class masters [dict create]
}
foreach inst $drivers {
    set class [driver_class $inst]
    set output [output_of $inst]
    set net [$output getNet]
    dict set stats $class count [expr {[dict get $stats $class count] + 1}]
    set class_masters [dict get $stats $class masters]
    dict incr class_masters [[$inst getMaster] getName]
    dict set stats $class masters $class_masters
    lassign [dict get $power [key [$inst getName]]] internal switching leakage total
    if {$net eq "NULL"} {
        foreach field {internal switching leakage} {
            dict set stats $class $field [expr {[dict get $stats $class $field] + [set $field]}]
        }
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    set sink_count [expr {[dict exists $sinks_of [$net getName]] ? [llength [dict get $sinks_of [$net getName]]] : 0}]
    set wire_um [expr {[dict exists $wire_length [$net getName]] ? [dict get $wire_length [$net getName]] : 0.0}]
    set sta_net [get_nets [$net getName]]
    set wire_pf [expr {[sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max] * 1e12}]
    set pin_pf [expr {[sta::Net_pin_capacitance $sta_net [sta::cmd_scene] max] * 1e12}]
    lassign [dict get $power [key [$inst getName]]] internal switching leakage total
    set rate [lindex $::so::activity([key [$inst getName]].[[$output getMTerm] getName]) 0]
    dict set stats $class loads [expr {[dict get $stats $class loads] + $loads}]
    dict set stats $class sinks [expr {[dict get $stats $class sinks] + $sink_count}]
    dict set stats $class wire_um [expr {[dict get $stats $class wire_um] + $wire_um}]
    dict set stats $class wire_pf [expr {[dict get $stats $class wire_pf] + $wire_pf}]
    dict set stats $class pin_pf [expr {[dict get $stats $class pin_pf] + $pin_pf}]
    dict set stats $class internal [expr {[dict get $stats $class internal] + $internal}]
    dict set stats $class switching [expr {[dict get $stats $class switching] + $switching}]
    dict set stats $class leakage [expr {[dict get $stats $class leakage] + $leakage}]
    set reference [expr {[dict get $clock_of $inst] eq "clk_cfg" ? $cfg_rate : $clock_rate}]
    if {![string is double -strict $rate]} {
        error "power_table: no activity for the output of [$inst getName]: $rate"
    }
    dict set stats $class enabled [expr {[dict get $stats $class enabled] + $rate / $reference}]
}

set out [open $::env(POWER_OUT) w]
proc line {text} {
    puts $::out $text
    puts "power_table: $text"
}
line "# Written by flow/power_table.tcl from [file tail $::env(POWER_ODB)], $parasitics, typical corner"
line "# activity: [llength [array names ::so::activity]] pins named by the workload, $filled clock-network pins filled from their gate or clock, $unannotated pins left to propagation"

# Unit of a register: its first two levels of hierarchy, the channels counted together
proc unit_of {name} {
    set name [key $name]
    regsub {^gen_channel\[[0-9]+\]} $name {gen_channel[*]} name
    regexp {^([^.]+(\.u_[^.]+)?)} $name -> unit
    return $unit
}

# Groups, as the sign-off power step sorts them: clock network, registers, macros, the rest
set group_power [dict create clock 0 register 0 macro 0 combinational 0]
set clock_names [dict create]
foreach inst $drivers { dict set clock_names [$inst getName] 1 }
set unit_power [dict create]
set unit_count [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $power [key $name]]} continue
    set total [lindex [dict get $power [key $name]] 3]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_names $name]} {
        dict set group_power clock [expr {[dict get $group_power clock] + $total}]
    } elseif {[$inst isBlock]} {
        dict set group_power macro [expr {[dict get $group_power macro] + $total}]
    } elseif {[regexp {^sg13g2_(s?df|dll)} $master]} {
        dict set group_power register [expr {[dict get $group_power register] + $total}]
        set unit [unit_of $name]
        dict set unit_power $unit [expr {([dict exists $unit_power $unit] ? [dict get $unit_power $unit] : 0) + $total}]
        dict incr unit_count $unit
    } else {
        dict set group_power combinational [expr {[dict get $group_power combinational] + $total}]
    }
}
set sum 0
line ""
line "group                     power_mw"
dict for {group value} $group_power {
    line [format "%-24s %9.3f" $group [expr {$value * 1e3}]]
    set sum [expr {$sum + $value}]
}
line [format "%-24s %9.3f" total [expr {$sum * 1e3}]]

line ""
line "clock class   drivers  masters                                   loads/driver  sinks  wire_um  wire_pf  pin_pf  internal_mw  switching_mw  wire_mw  pins_mw  mean_rate"
set clock_total 0
foreach class $classes {
    dict with stats $class {
        if {$count == 0} continue
        set master_text [join [lmap {m n} $masters {format "%s:%d" [string map {sg13g2_ {}} $m] $n}] " "]
        set share [expr {$wire_pf + $pin_pf > 0 ? $wire_pf / ($wire_pf + $pin_pf) : 0}]
        line [format "%-12s %8d  %-40s %13.2f %6d %8.0f %8.2f %7.2f %12.3f %13.3f %8.3f %8.3f %10.3f" \
            $class $count $master_text [expr {double($loads) / $count}] $sinks $wire_um $wire_pf $pin_pf \
            [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$switching * $share * 1e3}] \
            [expr {$switching * (1 - $share) * 1e3}] [expr {$enabled / $count}]]
        set clock_total [expr {$clock_total + $internal + $switching + $leakage}]
    }
}
line [format "clock network total %.3f mW over %d drivers" [expr {$clock_total * 1e3}] [llength $drivers]]
set clock_mw [expr {$clock_total * 1e3}]

# Clock gates: enable fraction (output rate over the clock's), registers behind each and their power
line ""
line "clock gate                                               enabled  registers  register_mw"
set gate_regs [dict create]
set gate_reg_power [dict create]
foreach inst $drivers {
    set gate [dict get $gate_of $inst]
    if {$gate eq ""} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL" || ![dict exists $sinks_of [$net getName]]} continue
    foreach iterm [dict get $sinks_of [$net getName]] {
        set reg [[$iterm getInst] getName]
        dict lappend gate_regs [$gate getName] $reg
        set total [lindex [dict get $power [key $reg]] 3]
        dict set gate_reg_power [$gate getName] [expr {([dict exists $gate_reg_power [$gate getName]] ? [dict get $gate_reg_power [$gate getName]] : 0) + $total}]
    }
}
foreach inst $drivers {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set name [$inst getName]
    set rate [lindex $::so::activity([string map {\\ {}} $name].GCLK) 0]
    set reference [expr {[dict get $clock_of $inst] eq "clk_cfg" ? $cfg_rate : $clock_rate}]
    set count [expr {[dict exists $gate_regs $name] ? [llength [dict get $gate_regs $name]] : 0}]
    set reg_mw [expr {[dict exists $gate_reg_power $name] ? [dict get $gate_reg_power $name] * 1e3 : 0}]
    line [format "%-56s %7.4f %10d %12.3f" $name [expr {$rate / $reference}] $count $reg_mw]
}

# Registers per unit, and those clocked every cycle
set free_regs [dict create]
foreach inst $drivers {
    if {[dict get $gate_of $inst] ne ""} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL" || ![dict exists $sinks_of [$net getName]]} continue
    foreach iterm [dict get $sinks_of [$net getName]] {
        if {[[$iterm getInst] isBlock]} continue
        dict set free_regs [[$iterm getInst] getName] 1
    }
}
line ""
line "unit                                  registers  ungated  register_mw  ungated_mw"
set free_count [dict create]
set free_power [dict create]
dict for {reg one} $free_regs {
    set unit [unit_of $reg]
    dict incr free_count $unit
    dict set free_power $unit [expr {([dict exists $free_power $unit] ? [dict get $free_power $unit] : 0) + [lindex [dict get $power [key $reg]] 3] * 1e3}]
}
dict for {unit count} $unit_count {
    set free [expr {[dict exists $free_count $unit] ? [dict get $free_count $unit] : 0}]
    set free_mw [expr {[dict exists $free_power $unit] ? [dict get $free_power $unit] : 0}]
    line [format "%-38s %9d %8d %12.3f %11.3f" $unit $count $free [expr {[dict get $unit_power $unit] * 1e3}] $free_mw]
}

# Macros: power and the fraction of cycles with each port enabled
line ""
line "macro                                         power_mw  port_A_enabled  port_B_enabled"
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set name [$inst getName]
    set fractions {}
    foreach port {A B} {
        set key "[string map {\\ {}} $name].${port}_MEN"
        if {![info exists ::so::activity($key)]} {
            error "power_table: the workload gives no activity for $key"
        }
        lappend fractions [lindex $::so::activity($key) 1]
    }
    line [format "%-44s %9.3f %15.4f %15.4f" $name [expr {[lindex [dict get $power [key $name]] 3] * 1e3}] {*}$fractions]
}
close $out

# Judge the clock network against its limit, when one is given
if {[info exists ::env(POWER_CLOCK_LIMIT)] && $::env(POWER_CLOCK_LIMIT) ne ""} {
    if {$clock_mw <= $::env(POWER_CLOCK_LIMIT)} {
        puts [format "power_table: PASS clock network %.3f mW, limit %.1f mW" $clock_mw $::env(POWER_CLOCK_LIMIT)]
    } else {
        puts [format "power_table: FAIL clock network %.3f mW, limit %.1f mW" $clock_mw $::env(POWER_CLOCK_LIMIT)]
        exit 1
    }
}
