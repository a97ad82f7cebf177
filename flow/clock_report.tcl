# Sample clock insertion delay and skew
set report_slow_only 1
source $::env(FLOW_SRC)/report_setup.tcl

set limit_latency 2.7
set limit_skew 0.6

source $::env(FLOW_SRC)/clock_spread.tcl
lassign [report_clock_spread clock_report] latest skew

# Judge against the specification's limits
set status PASS
if {$latest > $limit_latency || $skew > $limit_skew} {
    set status FAIL
}

# Show insertion and skew at each stage from detailed routing on, as each stage measured them
# on its extracted wires. A change over 20 ps between stages is marked for its record.
if {$stage eq "6_final"} {
    puts "clock_report: stage               insertion_ns  skew_ns  change_ns"
    set previous {}
    foreach routed_stage {5_2_route 5_3_route_repair 6_final} {
        set file $::env(FLOW_DIR)/reports/clock_spread_$routed_stage.txt
        if {![file exists $file]} {
            puts "clock_report: no clock spread of stage $routed_stage in $file"
            set status FAIL
            continue
        }
        set in [open $file]
        lassign [read $in] name stage_latest stage_skew
        close $in
        if {$name ne $routed_stage || ![string is double -strict $stage_latest] || ![string is double -strict $stage_skew]} {
            puts "clock_report: $file is not read"
            set status FAIL
            continue
        }
        set change ""
        if {$previous ne ""} {
            lassign $previous previous_latest previous_skew
            set step [expr {max(abs($stage_latest - $previous_latest), abs($stage_skew - $previous_skew))}]
            set change [format "%+.3f %+.3f%s" [expr {$stage_latest - $previous_latest}] \
                [expr {$stage_skew - $previous_skew}] [expr {$step > 0.020 ? "  over 20 ps" : ""}]]
        }
        puts [format "clock_report: %-18s %12.3f %8.3f  %s" $routed_stage $stage_latest $stage_skew $change]
        set previous [list $stage_latest $stage_skew]
    }
}
puts [format "clock_report: insertion_delay_ns %.3f limit %.1f" $latest $limit_latency]
puts [format "clock_report: skew_ns %.3f limit %.1f" $skew $limit_skew]
puts "clock_report: $status"
if {$status ne "PASS"} {
    exit 1
}
