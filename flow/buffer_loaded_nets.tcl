# Buffers for nets that routing overloads, named PREFIX_buffer_N and PREFIX_net_N
# Drive each net that the extracted wires take within 10% of the slow corner's slew or
# capacitance limit through new buffers. repair_design does not see these
# nets here: with no estimate in this session it times nets as if they had no wires
# (EST-0027), and an estimate would replace the extracted wires that detour. In run
# route_repair_locked it left an sg13g2_xnor2_1 on a 238 fF net at 3.02 ns of slew and
# a flop on 330 fF. The design limits are tightened for the search and then lifted, so
# that the Liberty limits rule again.
proc buffer_loaded_nets {prefix} {
    set block [ord::get_db_block]
    set_max_transition 2.25 [current_design]
    set_max_capacitance 0.27 [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -scenes slow -no_line_splits
    set text [sta::redirect_string_end]
    set_max_transition 100 [current_design]
    set_max_capacitance 100 [current_design]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
    # Group each net's loads by place, at most 8 a group and 150 um across. A net whose
    # loads form one group gets a buffer at its driver, which then drives the long wire;
    # a net with several groups gets a buffer at each group's centroid. insert_buffer
    # crashed here in odb::dbBlock::makeNewInstName, so cells and nets are made directly.
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set dbu [$block getDbUnitsPerMicron]
    set span [expr {150 * $dbu}]
    set count 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $x $y $iterm]
        }
        set loads [lsort -integer -index 0 $loads]
        set groups {}
        while {[llength $loads] > 0} {
            lassign [lindex $loads 0] first_x first_y
            set members {}
            set rest {}
            foreach item $loads {
                lassign $item x y
                if {[llength $members] < 8 && abs($x - $first_x) <= $span && abs($y - $first_y) <= $span} {
                    lappend members $item
                } else {
                    lappend rest $item
                }
            }
            lappend groups $members
            set loads $rest
        }
        foreach members $groups {
            incr count
            set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$count"]
            set load_net [odb::dbNet_create $block "${prefix}_net_$count"]
            set sum_x 0
            set sum_y 0
            foreach item $members {
                lassign $item x y iterm

                # Lift a clock gate's dont_touch while its enable moves onto the buffer's
                # net, because the database refuses to rewire a dont_touch cell. The gate
                # itself stays in place and unsized. A nand2b_1 left driving the enable
                # of two gates 827 um apart, whose loads were all dont_touch, stopped
                # repair_design with RSZ-3006 (run antenna_diodes).
                set inst [$iterm getInst]
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $load_net
                $inst setDoNotTouch $kept
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $load_net
            if {[llength $groups] == 1} {
                lassign [$driver getAvgXY] found x y
                if {!$found} {
                    lassign [[$driver getInst] getLocation] x y
                }
            } else {
                set x [expr {$sum_x / [llength $members]}]
                set y [expr {$sum_y / [llength $members]}]
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        puts "$prefix: $name buffered in [llength $groups] groups"
    }
    puts "$prefix: $count buffers on [dict size $nets] nets near their slew or capacitance limit"
    return $count
}
