# Clock gate clones by register cluster

# Registers of one gate closer than this chain into one cluster
set gate_cluster_gap 150
# Larger clusters are split so that no gated subtree outgrows a tap's
set gate_cluster_size 200
# Smaller clusters join the nearest other cluster of their gate, so that no clone serves a
# handful of registers behind its own delay buffers
set gate_cluster_minimum 8

# Group items {x y payload} whose chain of neighbours lies within the gap
proc single_link_clusters {items gap} {
    set count [llength $items]
    set cluster [lrepeat $count -1]
    set next 0
    for {set seed 0} {$seed < $count} {incr seed} {
        if {[lindex $cluster $seed] >= 0} continue
        lset cluster $seed $next
        set queue [list $seed]
        while {[llength $queue] > 0} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lassign [lindex $items $current] x y
            for {set other 0} {$other < $count} {incr other} {
                if {[lindex $cluster $other] >= 0} continue
                lassign [lindex $items $other] ox oy
                if {abs($ox - $x) <= $gap && abs($oy - $y) <= $gap} {
                    lset cluster $other $next
                    lappend queue $other
                }
            }
        }
        incr next
    }
    set groups [lrepeat $next {}]
    for {set index 0} {$index < $count} {incr index} {
        set id [lindex $cluster $index]
        lset groups $id [concat [lindex $groups $id] [list [lindex $items $index]]]
    }
    return $groups
}

# Merge each cluster of fewer than minimum items into the nearest other cluster, by centroid
proc merge_small_clusters {clusters minimum} {
    while {[llength $clusters] > 1} {
        set sizes [lmap cluster $clusters {llength $cluster}]
        set smallest [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
        if {[lindex $sizes $smallest] >= $minimum} break
        lassign [cluster_centroid [lindex $clusters $smallest]] x y
        set nearest -1
        set best 1e18
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            if {$index == $smallest} continue
            lassign [cluster_centroid [lindex $clusters $index]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        lset clusters $nearest [concat [lindex $clusters $nearest] [lindex $clusters $smallest]]
        set clusters [lreplace $clusters $smallest $smallest]
    }
    return $clusters
}

proc cluster_centroid {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Split items {x y payload} at the median of their longer extent until each part has
# at most size items
proc bisect_items {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [bisect_items [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [bisect_items [lrange $sorted $half end] $size]]
}

# Centre of an instance in database units
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clone each clk_smp gate once for each cluster of its registers, at the cluster's centroid
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set block [ord::get_db_block]
set clones 0
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] ne "clk_smp"} continue
    incr gates
    set gated_net [[$inst findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend registers [concat [inst_center [$iterm getInst]] [list $iterm]]
    }
    set clusters {}
    set linked [single_link_clusters $registers [expr {$gate_cluster_gap * $dbu}]]
    foreach cluster [merge_small_clusters $linked $gate_cluster_minimum] {
        set clusters [concat $clusters [bisect_items $cluster $gate_cluster_size]]
    }

    # The first cluster keeps the gate, each other one gets a clone on the same inputs
    set index 0
    foreach cluster $clusters {
        lassign [cluster_centroid $cluster] x y
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$index"]
            set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
            $clone_net setSigType CLOCK
            foreach pin {GATE SCE CLK} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$gate findITerm GCLK] connect $clone_net
            foreach item $cluster {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $clone_net
            }
            incr clones
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr index
    }
    if {[llength $clusters] > 1} {
        puts "clock_gates: [$inst getName] has [llength $registers] registers in [llength $clusters] clusters"
    }
}
puts "clock_gates: $gates gates of clk_smp, $clones clones"
