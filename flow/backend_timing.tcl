# Timing settings after the clock tree

# Route every clock net on Metal4 and Metal5, and estimate it so, because with the default
# clock wire estimate the trunk from the southwest pin alone takes 0.6 ns of insertion delay
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Estimate wires as sign-off extracts them: sign-off scales the extracted capacitance by
# 1.12 at the slow corner and by 0.88 at the fast one, and counts each via cut at the
# technology LEF's resistance. The platform's layer figures are the nominal ones. A session
# with one corner loaded (the reports of the slow corner) takes the slow scale.
set rc_scales [expr {[info exists ::flow_corners] ? {slow 1.12 fast 0.88} : {default 1.12}}]
set rc_layers {}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
        lappend rc_layers $layer $res $cap
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> res cap]} {
        set rc_signal [list $res $cap]
    }
}
close $rc_file
if {[llength $rc_layers] != 15 || ![info exists rc_signal]} {
    error "backend_timing: expected five layers and a signal wire figure in setRC.tcl"
}
set rc_tech [ord::get_db_tech]
foreach {corner scale} $rc_scales {
    set corner_arg [expr {$corner eq "default" ? {} : [list -corner $corner]}]
    foreach {layer res cap} $rc_layers {
        set_layer_rc {*}$corner_arg -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        # Ohms per cut in the LEF, kilohms here
        set_layer_rc {*}$corner_arg -via $via -resistance [expr {[[$rc_tech findLayer $via] getResistance] / 1000.0}]
    }
    lassign $rc_signal res cap
    set_wire_rc {*}$corner_arg -signal -resistance $res -capacitance [expr {$cap * $scale}]
    set_wire_rc {*}$corner_arg -clock -layers {Metal4 Metal5}
}
puts "backend_timing: wire estimate at [join $rc_scales { }] times the nominal capacitance"

# Hold scan_en at 0 again, as both sign-off modes hold it constant. Timed at the sample
# clock, its tree of 5,500 loads would draw repair onto paths that never switch in either
# mode. The scan data inputs keep their setup and hold checks, which have no condition.
set_case_analysis 0 [get_ports scan_en]
