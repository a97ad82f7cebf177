# Database and parasitics for the reports
set stage $::env(REPORT_STAGE)
set stage_input $stage.odb
set routed [string match {[56]_*} $stage]
if {[info exists report_slow_only] && $report_slow_only} {
    source $::env(FLOW_SRC)/load.tcl
} else {
    source $::env(FLOW_SRC)/corners.tcl
}
set ::clock_tree_built 1
source $::env(FLOW_SRC)/timing.tcl
source $::env(FLOW_SRC)/backend_timing.tcl

# Read the SPEF written beside a routed database for every corner, or estimate the
# parasitics of a placed one
if {$routed} {
    # The SPEF of each corner, scaled as sign-off scales it
    set corners [expr {[info exists report_slow_only] && $report_slow_only ? {slow} : {slow fast}}]
    foreach corner $corners {
        set spef $::env(FLOW_DIR)/${stage}_$corner.spef
        if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(FLOW_DIR)/$stage_input]} {
            error "report: $spef is missing or older than $stage_input"
        }
        if {[llength $corners] == 1} {
            read_spef $spef
        } else {
            read_spef -corner $corner $spef
        }
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated"
}
puts "report: $stage with $parasitics parasitics"
