# Clock tree of pointer_agc
set stage_input 3_4_scan_stitch.odb
source $::env(FLOW_SRC)/corners.tcl
source $::env(FLOW_SRC)/timing.tcl
source $::env(FLOW_SRC)/backend_timing.tcl

# Build the tree from buffers, in clusters of at most 8 for IHP's fanout limit
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 120 \
    -distance_between_buffers 200 -apply_ndr none
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set max_fanout 8
set copy_master [[ord::get_db] findMaster sg13g2_buf_8]

# Give sinks far from their leaf buffer a buffer of their own on the same input, at their
# centroid. Where a gated clock's registers lie apart, the tree builder can hang a group of
# them on a leaf buffer 500 um away: such a wire gave 374 ps of clock slew at the typical
# corner (run first_signoff), against the 150 ps limit. A new buffer keeps the depth of the
# tree, so such sinks arrive close to the others of the same clock.
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {150 * $dbu}]
set group_span [expr {100 * $dbu}]
set far_buffers 0
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    lassign [pin_location $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        # Only registers and clock gates: the tree's own buffers and dummy loads, and the
        # macros, whose clock branch is set below, keep their places
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]] || [string match clkload* [$load getName]] || [$load isBlock]} continue
        lassign [pin_location $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
            lappend far [list $x $y $iterm]
        }
    }
    if {[llength $far] == 0} continue
    set input [[$buffer findITerm A] getNet]
    # Group the far sinks: each group takes every left sink within the span of its first
    set far [lsort -integer -index 0 $far]
    set group 0
    while {[llength $far] > 0} {
        lassign [lindex $far 0] first_x first_y
        set members {}
        set rest {}
        foreach item $far {
            lassign $item x y
            if {[llength $members] < $max_fanout && abs($x - $first_x) <= $group_span && abs($y - $first_y) <= $group_span} {
                lappend members $item
            } else {
                lappend rest $item
            }
        }
        set far $rest
        incr group
        set name "[$buffer getName]_far$group"
        set copy [odb::dbInst_create $block $copy_master $name]
        set copy_net [odb::dbNet_create $block "[$net getName]_far$group"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $copy_net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $copy setPlacementStatus PLACED
        incr far_buffers
        puts "cts: [$net getName] gives [llength $members] sinks over 150 um away to $name"
    }
}
puts "cts: $far_buffers buffers for far sinks"
if {$far_buffers > 0} {
    detailed_placement
}


# Split the loads of a clock buffer over the fanout limit among copies of it. Where a gated
# subtree spans less than the buffer distance, the tree builder hangs every branch on its
# first buffer. Copies on the same input keep the depth of the subtree, and copies of
# sg13g2_buf_8 keep the load on the clock gate near that of the one sg13g2_buf_16.
# The buffers for far sinks above add loads to their parents, so this comes after them.
set copies 0
foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [$box xMin]
                set y [$box yMin]
            }
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $max_fanout} continue
    set input [[$buffer findITerm A] getNet]
    $buffer swapMaster $copy_master
    set master $copy_master
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 1} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $max_fanout}] [expr {($group + 1) * $max_fanout - 1}]]
        set name "[$buffer getName]_copy$group"
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block "[$net getName]_copy$group"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $copy_net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
    puts "cts: [$net getName] had [llength $loads] loads, now on $groups buffers"
}
puts "cts: $copies buffer copies for the fanout limit"
detailed_placement

# Every clock net within the fanout limit
set over {}
foreach net [sta::find_all_clk_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > $max_fanout} {
        lappend over "[$net getName] ($loads)"
    }
}
if {[llength $over] > 0} {
    error "cts: clock nets over the fanout limit of $max_fanout: [join $over {, }]"
}

# Drive each tree from a root buffer at its clock pin, so that the port's driver sees a short
# wire. The tree builder skips a net that already has a buffer, so this follows the tree.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach clock {clk_smp clk_cfg} {
    set box [[$block findBTerm $clock] getBBox]
    set x [expr {max([$box xMin], [$core xMin]) / double($dbu) + 2.0}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
    if {[$box xMin] > [$core xMax]} {
        set x [expr {[$core xMax] / double($dbu) - 12.0}]
    }
    insert_buffer -net $clock -buffer_cell sg13g2_buf_16 -location [list $x $y] \
        -buffer_name ${clock}_root_buffer -net_name ${clock}_root
}
detailed_placement

# Clock the bin-power memory early. Its read path leaves under 0.5 ns of the cycle, and the
# tree builder delays the macro branch to the flops' level with a chain of buffers. Hang
# both clock pins on an earlier net of that chain and remove the buffers left without load.
estimate_parasitics -placement
set limit_skew 0.6
set margin 0.05
set offset 0.3
set sinks [all_registers -clock clk_smp -clock_pins]
set latest 0.0
foreach pin $sinks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set bins [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
if {[llength $bins] != 1} {
    error "cts: expected one RM_IHPSG13_2P_512x32_c2_bm_bist, found [llength $bins]"
}
set bins_inst [sta::sta_to_db_inst $bins]
set leaf_net [[$bins_inst findITerm B_CLK] getNet]
set clock_pins {}
foreach iterm [$leaf_net getITerms] {
    if {[$iterm getInst] eq $bins_inst} {
        lappend clock_pins $iterm
    }
}
set now [get_property [get_pins [get_full_name $bins]/B_CLK] arrival_max_rise]
set target [expr {max($now - $offset, $latest - $limit_skew + $margin)}]
puts [format "cts: [$bins_inst getName] clock at %.3f ns, latest sink %.3f ns, target %.3f ns" $now $latest $target]

# Loads of a net other than the tree builder's dummy loads
proc real_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Walk up the chain of single-load buffers above the macro
set chosen $leaf_net
set net $leaf_net
set below [llength $clock_pins]
while {[llength [real_loads $net]] == $below} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
    set upper [[$buffer findITerm A] getNet]
    if {[get_property [get_pins [$buffer getName]/A] arrival_max_rise] < $target} break
    set chosen $upper
    set net $upper
    set below 1
}
if {$chosen ne $leaf_net} {
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $chosen
    }

    # Remove the buffers and dummy loads left without a load
    set net $leaf_net
    while {$net ne $chosen && [llength [real_loads $net]] == 0} {
        set buffer [[$net getFirstOutput] getInst]
        set upper [[$buffer findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        puts "cts: remove [$buffer getName]"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upper
    }
}
estimate_parasitics -placement
set now [get_property [get_pins [get_full_name $bins]/B_CLK] arrival_max_rise]
puts [format "cts: [$bins_inst getName] clock now at %.3f ns on net [$chosen getName]" $now]

global_connect
report_clock_latency -clocks clk_smp
write_db $::env(FLOW_DIR)/4_1_cts.odb
