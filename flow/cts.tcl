# Clock tree of pointer_agc
set stage_input 3_4_scan_stitch.odb
source $::env(FLOW_SRC)/corners.tcl
source $::env(FLOW_SRC)/timing.tcl
source $::env(FLOW_SRC)/backend_timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set tree_master [[ord::get_db] findMaster sg13g2_buf_16]
set macro_tap_master [[ord::get_db] findMaster sg13g2_buf_8]

# Clone the gates by register cluster and place each at its registers' centroid
source $::env(FLOW_SRC)/clock_gates.tcl
detailed_placement

# Location of a pin, or of its instance's centre where the pin has no shape
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [inst_center [$iterm getInst]] x y
    }
    return [list $x $y]
}

# Centroid of items {x y payload}
proc centroid {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# A clock buffer at x y (database units) driving a new net, with the items' pins moved onto it
proc drive_items {name master items x y} {
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Bands between the macro rows: the west band beside the rows, and the north and south
# bands split at the middle of the middle row, whose pins face south
set rows_west 1e12
set middle_bottom 1e12
set middle_top -1e12
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set rows_west [expr {min($rows_west, [$box xMin])}]
    if {[string match *frame1* [$inst getName]]} {
        set middle_bottom [expr {min($middle_bottom, [$box yMin])}]
        set middle_top [expr {max($middle_top, [$box yMax])}]
    }
}
if {$middle_top < 0} {
    error "cts: no middle macro row (frame1) found"
}
set band_split [expr {($middle_bottom + $middle_top) / 2}]

# Sort the free sinks of clk_smp into the bands, and keep the gates and the bin-power
# memory for the upper tree
set bins [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
if {[llength $bins] != 1} {
    error "cts: expected one RM_IHPSG13_2P_512x32_c2_bm_bist, found [llength $bins]"
}
set bins_inst [sta::sta_to_db_inst $bins]
set band_items [dict create west {} north {} south {}]
set macro_items [dict create]
set macro_diodes [dict create]
set upper {}
foreach iterm [[$block findNet clk_smp] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [pin_location $iterm] x y
    if {[$inst isBlock]} {
        dict lappend macro_items $inst [list $x $y $iterm]
    } elseif {[regexp {^antenna_(\w+)_[AB]_(BIST_)?CLK$} [$inst getName] -> key]} {
        dict lappend macro_diodes $key [list $x $y $iterm]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend upper [list $x $y $iterm]
    } elseif {$x < $rows_west} {
        dict lappend band_items west [list $x $y $iterm]
    } elseif {$y >= $band_split} {
        dict lappend band_items north [list $x $y $iterm]
    } else {
        dict lappend band_items south [list $x $y $iterm]
    }
}
if {[dict size $macro_items] != 6 || [llength [dict get $macro_items $bins_inst]] != 4} {
    error "cts: expected six macros on clk_smp, with the four clock pins of [$bins_inst getName]"
}

# Give each compact group of at most tap_size free sinks in a band a tap buffer
set tap_size 200
set leaf_nets {}
foreach band {west north south} {
    set index 0
    foreach group [bisect_items [dict get $band_items $band] $tap_size] {
        incr index
        lassign [centroid $group] x y
        set tap [drive_items clk_smp_tap_${band}_$index $tree_master $group $x $y]
        lappend upper [list $x $y [$tap findITerm A]]
        lappend leaf_nets [[[$tap findITerm X] getNet] getName]
        puts [format "cts: tap %-22s %4d sinks at %.0f %.0f um" [$tap getName] [llength $group] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Each macro takes its clock pins from a tap of its own at the pins, in the band that they
# face, and the diodes beside the pins go with them. The bin-power memory's tap is balanced
# ahead of the registers for its read path.
set diodes_moved 0
foreach macro [dict keys $macro_items] {
    set items [dict get $macro_items $macro]
    lassign [centroid $items] x y
    regexp {u_mem_(\w+?)\.} [$macro getName] -> key
    if {[dict exists $macro_diodes $key]} {
        set diodes [dict get $macro_diodes $key]
        if {[llength $diodes] != [llength $items]} {
            error "cts: [llength $diodes] diodes beside the [llength $items] clock pins of [$macro getName]"
        }
        lappend items {*}$diodes
        incr diodes_moved [llength $diodes]
        dict unset macro_diodes $key
    }
    set name [expr {$macro eq $bins_inst ? "clk_smp_tap_bins" : "clk_smp_tap_[lindex [split [$macro getName] .] 0]"}]
    set tap [drive_items $name $macro_tap_master $items $x $y]
    lappend upper [list $x $y [$tap findITerm A]]
}
if {[dict size $macro_diodes] > 0} {
    error "cts: clock pin diodes of no macro: [dict keys $macro_diodes]"
}
puts "cts: $diodes_moved macro clock pin diodes moved with their pins onto the macro taps"

# Build the upper tree level by level, so that every tap and gate lies at the same depth.
# Each level splits its loads into compact groups of at most 8 with a buffer at each
# group's centroid.
set level 1
while {[llength $upper] > $max_fanout} {
    set next {}
    set index 0
    foreach group [bisect_items $upper $max_fanout] {
        incr index
        lassign [centroid $group] x y
        set buffer [drive_items clk_smp_L${level}_$index $tree_master $group $x $y]
        lappend next [list $x $y [$buffer findITerm A]]
    }
    puts "cts: upper level $level has [llength $next] buffers"
    set upper $next
    incr level
}
lassign [centroid $upper] center_x center_y
set center [drive_items clk_smp_center $tree_master $upper $center_x $center_y]

# Trunk from the clock pin north up the west band and east to the centre, with a buffer
# every trunk_pitch, so that the port drives one short wire
set trunk_pitch [expr {500 * $dbu}]
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk_smp] getBBox]
set pin_x [expr {max([$pin_box xMin], [$core xMin]) + 2 * $dbu}]
set pin_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax])}]
set trunk_length [expr {abs($center_y - $pin_y) + abs($center_x - $pin_x)}]
set stages [expr {max(1, int(ceil($trunk_length / double($trunk_pitch))))}]
set load [list [list $center_x $center_y [$center findITerm A]]]
for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    # Point at this distance along the path, north first
    set distance [expr {$stage * $trunk_length / double($stages)}]
    set rise [expr {abs($center_y - $pin_y)}]
    if {$distance <= $rise} {
        set x $pin_x
        set y [expr {int($pin_y + ($center_y > $pin_y ? 1 : -1) * $distance)}]
    } else {
        set x [expr {int($pin_x + ($center_x > $pin_x ? 1 : -1) * ($distance - $rise))}]
        set y $center_y
    }
    set buffer [drive_items clk_smp_trunk_$stage $tree_master $load $x $y]
    set load [list [list $x $y [$buffer findITerm A]]]
}
set root [drive_items clk_smp_root_buffer $tree_master $load $pin_x $pin_y]
[$root findITerm A] connect [$block findNet clk_smp]
puts "cts: trunk of $stages stages over [expr {$trunk_length / $dbu}] um to the centre at\
    [expr {$center_x / $dbu}] [expr {$center_y / $dbu}] um"
detailed_placement

# Subtrees below the taps and gates of clk_smp. Each net's sinks are sorted into the bands
# between the macro rows and split in each band into compact groups of at most 8, IHP's
# fanout limit, as evenly as their count allows, with a leaf buffer at each group's
# centroid. A group whose half-perimeter exceeds leaf_span is split again, because sparse
# groups of 8 reached 139 fF and a clock-pin slew of 0.155 ns at the typical corner (run
# clock_power_dev12). The leaf buffers are grouped the same way, level by level, until at
# most 8 remain on the net. The tree builder's H-trees stopped at regions of at most 8
# sinks, clustered none (CTS-0100, leaf buffers 0), and left 4.3 sinks on each
# sg13g2_buf_16 leaf with 483 dummy loads (runs/22_power.rst). The masters and the span are
# derived in doc/floorplan.rst (Clock tree).
set smp_nets {}
set cfg_nets {clk_cfg}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[[$inst findITerm GCLK] getNet] getName]
    if {[[[$inst findITerm CLK] getNet] getName] eq "clk_cfg"} {
        lappend cfg_nets $gated
    } else {
        lappend smp_nets $gated
    }
}
lappend leaf_nets {*}$smp_nets
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set level_master [[ord::get_db] findMaster $::env(CTS_TREE_BUFFER)]
set leaf_span [expr {$::env(CTS_LEAF_SPAN) * $dbu}]

# Split items into ceil(n / size) groups of nearly equal count by recursive bisection
# along the longer side, and split again any group wider than span (0 for no limit)
proc even_groups {items size span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && ($span == 0 || $count == 1 || $width + $height <= $span)} {
        return [list $items]
    }
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set left_groups [expr {$groups / 2}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set split [expr {$count * $left_groups / $groups}]
    return [concat [even_groups [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
        [even_groups [lrange $sorted $split end] $size $span]]
}

# Band of a point, as the taps are sorted
proc band_of {x y} {
    if {$x < $::rows_west} {
        return west
    }
    return [expr {$y >= $::band_split ? "north" : "south"}]
}

set subtree_buffers 0
set leaf_buffers 0
foreach net_name $leaf_nets {
    set net [$block findNet $net_name]
    set banded [dict create west {} north {} south {}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_location $iterm] x y
        dict lappend banded [band_of $x $y] [list $x $y $iterm]
    }
    set groups {}
    dict for {band items} $banded {
        if {[llength $items] > 0} {
            lappend groups {*}[even_groups $items $max_fanout $leaf_span]
        }
    }
    if {[llength $groups] == 0} {
        error "cts: clock net $net_name has no loads"
    }
    set base [string map {\\ {} [ _ ] _ . _} $net_name]
    set level 0
    set master $leaf_master
    while {$level == 0 || [llength $groups] > 1} {
        set next {}
        set index 0
        foreach group $groups {
            incr index
            lassign [centroid $group] x y
            set buffer [drive_items clk_sub_${base}_${level}_$index $master $group $x $y]
            lappend next [list $x $y [$buffer findITerm A]]
            incr subtree_buffers
            if {$level == 0} {
                incr leaf_buffers
            }
        }
        set master $level_master
        incr level
        if {[llength $next] <= $max_fanout} {
            set groups [list $next]
            break
        }
        set groups [even_groups $next $max_fanout 0]
    }
    foreach item [lindex $groups 0] {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
}
puts "cts: subtrees of [llength $leaf_nets] nets with $leaf_buffers leaf buffers ([$leaf_master getName]) and\
    [expr {$subtree_buffers - $leaf_buffers}] level buffers ([$level_master getName])"
detailed_placement

# clk_cfg and its gates from the tree builder, as in release 1.1, which balances the gated
# branches against the free ones. Its tree draws under 0.1 mW, and the own subtrees left
# 0.295 to 0.826 ns of clk_cfg arrivals against 0.068 ns (run clock_power_dev12).
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $cfg_nets " "] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 120 \
    -distance_between_buffers 200 -apply_ndr none
set_propagated_clock [all_clocks]

# Split the loads of a clock buffer over the fanout limit among copies of it. Where a gated
# subtree spans less than the buffer distance, the tree builder hangs every branch on its
# first buffer. Copies on the same input keep the depth of the subtree.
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
    $buffer swapMaster $macro_tap_master
    set master $macro_tap_master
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

# Drive the loads of each clock gate through one buffer beside it. The gate
# (sg13g2_slgcp_1) is a weak driver: four copies of sg13g2_buf_8 on one gate gave
# estimated clock-pin slews up to 0.30 ns at the typical corner (run clock_taps). The
# buffer drives at most 8 subtree buffers, so it is the subtree's master.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list 0 0 $iterm]
        }
    }
    if {[llength $loads] < 2} continue
    lassign [$inst getLocation] x y
    set buffer [drive_items "[$inst getName]_driver" $level_master $loads $x $y]
    [$buffer findITerm A] connect $gated_net
    incr gate_buffers
}
puts "cts: $gate_buffers clock gates drive their loads through a buffer"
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


# Drive clk_cfg from a root buffer at its pin, so that the port's driver sees a short wire
set box [[$block findBTerm clk_cfg] getBBox]
set x [expr {[$box xMin] / double($dbu)}]
set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
if {[$box xMin] > [$core xMax]} {
    set x [expr {[$core xMax] / double($dbu) - 12.0}]
} else {
    set x [expr {max($x, [$core xMin] / double($dbu)) + 2.0}]
}
insert_buffer -net clk_cfg -buffer_cell sg13g2_buf_16 -location [list $x $y] \
    -buffer_name clk_cfg_root_buffer -net_name clk_cfg_root
detailed_placement

# Balance the taps and gates: each one whose sinks arrive early gets delay buffers in front
# of it, until its latest sink is within a pad step of the latest sink of the tree. The
# bin-power memory is balanced to bins_offset ahead of that, for its read path.
source $::env(FLOW_SRC)/clock_balance.tcl
balance_clock_tree

global_connect
source $::env(FLOW_SRC)/clock_spread.tcl
report_clock_spread cts_clock
write_db $::env(FLOW_DIR)/4_1_cts.odb
