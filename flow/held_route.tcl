# One session of the routed stages with the clock nets held (flow/clock_hold.tcl,
# route_held_sessions): HELD_STEP route routes around the held clock nets and judges the
# result; HELD_STEP antennas protects the gates over the antenna ratio, fills and runs
# pin access for the next routing. The router reads its design afresh in each session.
read_db $::env(HELD_INPUT)
set_thread_count $::env(THREADS)
source $::env(FLOW_SRC)/clock_hold.tcl

proc fill {} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

switch $::env(HELD_STEP) {
    route {
        # The router's first command in this session, so the held nets are read as
        # special nets with fixed shapes. It runs until no marker is left.
        hold_clock_nets
        set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
        detailed_route -no_pin_access -output_drc $::env(HELD_DRC) -verbose 1
        release_clock_nets
        set violations [held_route_violations $::env(HELD_DRC)]
        set signal [signal_antennas]
        set antenna_nets [check_antennas -report_file $::env(HELD_ANTENNA_REPORT)]
        check_placement
        write_db $::env(HELD_OUTPUT)
        set out [open $::env(HELD_OUTPUT).result w]
        puts $out "violations $violations held_only $::held_only_markers signal_antennas $signal antenna_nets $antenna_nets"
        close $out
    }
    antennas {
        remove_fillers
        repair_signal_antennas
        check_placement
        fill
        pin_access
        write_db $::env(HELD_OUTPUT)
    }
    default {
        error "held_route: unknown step $::env(HELD_STEP)"
    }
}
