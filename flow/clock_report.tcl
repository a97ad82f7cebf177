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
puts [format "clock_report: insertion_delay_ns %.3f limit %.1f" $latest $limit_latency]
puts [format "clock_report: skew_ns %.3f limit %.1f" $skew $limit_skew]
puts "clock_report: $status"
if {$status ne "PASS"} {
    exit 1
}
