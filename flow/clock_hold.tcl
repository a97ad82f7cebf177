# Clock nets held as routed
# The detailed router rips up and reroutes any regular net near a violation, clock nets
# included, and marks on routed wires (FIXED, dont_touch) do not stop it. It never routes
# a special net and reads the special wires of one as fixed shapes, but it reads no
# regular wire of a special net, and when it writes its result it destroys the wire of
# every net, special nets included (io::Writer::updateDb). Each routing session after
# clock routing therefore takes every clock wire off its net, draws the same shapes as
# special stripes, and puts the wire back afterwards.
#
# The router's own pin access skips the pins of special nets and stops on their stale
# access points (DRT-0300), so each session runs pin access with the clock nets still
# regular and routes without it.
#
# The router keeps only its default spacing from fixed shapes, so a rule net is held
# with its rule taken off and a frame of obstructions around its shapes on the rule
# layers, at the rule's extra spacing.

# Extend each drawn box that faces another drawn box of the same layer across a gap
# narrower than the layer's spacing, so that the two overlap
proc join_close_boxes {boxes} {
    set count [expr {[llength $boxes] / 6}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange $boxes [expr {$i * 6}] [expr {$i * 6 + 5}]] layer x0 y0 x1 y1 drawn
        if {!$drawn} continue
        set spacing [$layer getSpacing]
        for {set j 0} {$j < $count} {incr j} {
            if {$j == $i} continue
            lassign [lrange $boxes [expr {$j * 6}] [expr {$j * 6 + 5}]] other ox0 oy0 ox1 oy1 other_drawn
            if {!$other_drawn || $other ne $layer} continue
            if {min($x1, $ox1) > max($x0, $ox0)} {
                if {$oy0 > $y1 && $oy0 - $y1 < $spacing} {
                    set y1 [expr {$oy0 + 5}]
                } elseif {$y0 > $oy1 && $y0 - $oy1 < $spacing} {
                    set y0 [expr {$oy1 - 5}]
                }
            } elseif {min($y1, $oy1) > max($y0, $oy0)} {
                if {$ox0 > $x1 && $ox0 - $x1 < $spacing} {
                    set x1 [expr {$ox0 + 5}]
                } elseif {$x0 > $ox1 && $x0 - $ox1 < $spacing} {
                    set x0 [expr {$ox1 - 5}]
                }
            }
        }
        set boxes [lreplace $boxes [expr {$i * 6}] [expr {$i * 6 + 5}] $layer $x0 $y0 $x1 $y1 $drawn]
    }
    return $boxes
}

# Add special stripes for each shape of a wire, and a frame on the rule layers. The
# boxes are stripes, because the router extends the ends of a special box of no shape
# type by half its width. The path iterator leaves out the router's patches, so they are
# read from the wire's own encoding: each patch is four offsets from the last point of
# its path.
proc hold_wire_shapes {swire wire grow} {
    set boxes {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y STRIPE
                foreach box [$via getBoxes] {
                    lappend boxes [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] 0
                }
            } else {
                lappend boxes [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 1
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape

    # Patches
    set patch_index {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend patch_index $index
        }
    }
    set decoder [odb::new_dbWireDecoder]
    odb::dbWireDecoder_begin $decoder $wire
    set patches 0
    while {[set opcode [odb::dbWireDecoder_next $decoder]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [odb::dbWireDecoder_getPoint $decoder] x y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [odb::dbWireDecoder_getPoint_ext $decoder] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set index [lindex $patch_index $patches]
            if {$index eq ""} {
                error "clock_hold: [[$wire getNet] getName] has more patches than its encoding"
            }
            lappend boxes [odb::dbWireDecoder_getLayer $decoder] \
                [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}] 1
            incr patches
        }
    }
    odb::delete_dbWireDecoder $decoder
    if {$patches != [llength $patch_index]} {
        error "clock_hold: [[$wire getNet] getName] has [llength $patch_index] patches, $patches decoded"
    }

    # Join the segments of a jog. Two parallel segments of one net a track apart lie
    # 0.02 um (Metal5) or 0.08 um (Metal4) apart as separate boxes, with the jog's box over
    # the gap, and each of the 257 markers of every held routing in release 1.1 lay across
    # such a gap. Each such pair is drawn overlapping by 5 nm. The markers stayed, as they
    # did with the frames cut back from the net's own shapes (runs hold_frames and
    # hold_frames_joined): their cause was the session (route_held_sessions).
    set boxes [join_close_boxes $boxes]

    # Segments and patches as drawn, and on the rule layers a frame of routing obstructions
    # around every shape, with its outer edge GROW away. An obstruction belongs to no net,
    # so the router checks no spacing inside the frame, where a special net's own boxes
    # would leave notches it cannot repair. The frame is drawn as narrow strips, because a
    # box 0.39 um or wider takes the wide-metal spacing of the spacing table.
    set block [ord::get_db_block]
    set side 200
    foreach {layer x0 y0 x1 y1 drawn} $boxes {
        if {$drawn} {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        }
        if {$grow > 0 && [$layer getName] in $::clock_rule_layers} {
            set left [expr {$x0 - $grow}]
            set bottom [expr {$y0 - $grow}]
            set right [expr {$x1 + $grow}]
            set top [expr {$y1 + $grow}]
            foreach strip [list [list $left $bottom [expr {$left + $side}] $top] \
                               [list [expr {$right - $side}] $bottom $right $top] \
                               [list $left $bottom $right [expr {$bottom + $side}]] \
                               [list $left [expr {$top - $side}] $right $top]] {
                lappend ::held_obstructions [odb::dbObstruction_create $block $layer {*}$strip]
            }
        }
    }
}

# Hold every clock net: wire off, special stripes on, rule off and no guide, because a
# special net with a guide stops the router (DRT-0218)
set ::clock_rule_layers {Metal4 Metal5}
proc hold_clock_nets {} {
    set ::held_clock_nets {}
    set ::held_obstructions {}
    set tech [ord::get_db_tech]
    set held 0
    set grown 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set wire [$net getWire]
        set rule [$net getNonDefaultRule]
        set grow 0
        if {$rule ne "NULL"} {
            # Extra spacing of the rule over the layer's own, the larger of the rule layers
            foreach layer_name $::clock_rule_layers {
                set layer [$tech findLayer $layer_name]
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL"} {
                    error "clock_hold: rule [$rule getName] has no $layer_name entry"
                }
                set grow [expr {max($grow, [$layer_rule getSpacing] - [$layer getSpacing])}]
            }
            $net setNonDefaultRule NULL
            incr grown
        }
        if {$wire ne "NULL"} {
            hold_wire_shapes [odb::dbSWire_create $net ROUTED] $wire $grow
            odb::dbWire_detach $wire
        }
        $net clearGuides
        $net setSpecial
        lappend ::held_clock_nets $net $wire $rule
        incr held
    }
    puts "clock_hold: $held clock nets held as special stripes, $grown of them framed by [llength $::held_obstructions] obstructions at their rule's spacing"
    return $held
}

# Put the clock wires and rules back and make the nets regular again. The router writes
# a wire on some held nets when it writes its result. That wire is dropped, and the
# clock wiring check compares what is put back with the routed stage.
proc release_clock_nets {} {
    set dropped {}
    foreach {net wire rule} $::held_clock_nets {
        odb::dbNet_destroySWires $net
        if {[$net getWire] ne "NULL"} {
            lappend dropped [$net getName]
            odb::dbWire_destroy [$net getWire]
        }
        if {$wire ne "NULL"} {
            odb::dbWire_attach $wire $net
        }
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
        $net clearSpecial
    }
    foreach obstruction $::held_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set ::held_clock_nets {}
    set ::held_obstructions {}
    puts "clock_hold: the router wrote wires on [llength $dropped] held clock nets, dropped: [lrange $dropped 0 9]"
}

# Instances on a clock net: clock buffers, gates, diodes, registers and macros
proc clock_instances {} {
    set insts [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            dict set insts [$iterm getInst] 1
        }
    }
    return [dict keys $insts]
}

# Cells of the clock tree itself: those that drive a clock net, and the diodes on one
proc clock_tree_cells {} {
    set cells {}
    foreach inst [clock_instances] {
        set master [[$inst getMaster] getName]
        set drives 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                set drives 1
            }
        }
        if {$drives || $master eq "sg13g2_antennanp"} {
            lappend cells $inst
        }
    }
    return $cells
}

# Keep repair from resizing the registers that end clock wires: their masters may not be
# chosen while the session repairs. A register cannot be marked dont_touch, because hold
# and slew repair must still buffer its data pins.
proc keep_clock_sinks {} {
    set tree [dict create]
    foreach inst [clock_tree_cells] {
        dict set tree $inst 1
    }
    set masters [dict create]
    foreach inst [clock_instances] {
        if {[dict exists $tree $inst] || [$inst isBlock]} continue
        dict set masters [[$inst getMaster] getName] 1
    }
    foreach master [dict keys $masters] {
        set_dont_use [get_lib_cells $master]
    }
    puts "clock_hold: [dict size $masters] register masters on clock nets kept from resizing: [lsort [dict keys $masters]]"
}

# Count the markers of a router report that involve any net other than a held clock net.
# Markers between the special boxes of one held clock net, which the router cannot
# repair, are counted apart; routing in a session of its own leaves none.
proc held_route_violations {drc_report} {
    set in [open $drc_report]
    set text [read $in]
    close $in
    set block [ord::get_db_block]
    set markers 0
    set held_only 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        incr markers
        set clock_only 1
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.+)$} $source -> name]} {
                set clock_only 0
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                set clock_only 0
            }
        }
        incr held_only $clock_only
    }
    if {$markers != [regexp -all -line {^violation type:} $text]} {
        error "clock_hold: $drc_report has markers without a source line"
    }
    puts "clock_hold: $markers markers, $held_only of them between the shapes of one held clock net alone"
    set ::held_only_markers $held_only
    return [expr {$markers - $held_only}]
}

# Route the nets that need it around the held clock nets, and protect the gates that the
# routes leave over the antenna ratio for up to ROUNDS rounds, because a rerouted net can
# break the rule once more. Pin access runs here, with the clock nets regular, so that new
# cells get access points that suit the clock pins. Each routing then runs in a session of
# its own (flow/held_route.tcl), whose first router command reads the design with the
# clock nets special, so that their shapes are fixed. In the session where pin access ran,
# the router only updates the design that it read then (io::Parser::updateDesign), which
# keeps each clock net a regular net with its old rule: the held shapes became route
# shapes of that net, the router marked the spacing between two of them across every jog
# (233 to 257 markers in each held routing) and wrote a wire on every held net
# (runs/24_release_1_2.rst, Markers inside held clock nets). This session's database is
# stale afterwards: the stage's result is the last session's OUTPUT.
proc route_held_sessions {stage drc_report antenna_report rounds output} {
    set dir $::env(FLOW_DIR)
    pin_access
    set input $dir/${stage}_held_in.odb
    write_db $input
    set routed $dir/${stage}_held_routed.odb
    set round 0
    while 1 {
        held_session route $input $routed $drc_report $antenna_report
        set result [held_result $routed]
        if {[dict get $result signal_antennas] == 0 || $round >= $rounds} break
        incr round
        held_session antennas $routed $input
    }
    file rename -force $routed $output
    file delete $input $routed.result
    puts "clock_hold: $stage: [dict get $result violations] router violations, [dict get $result held_only] markers inside held clock nets, [dict get $result antenna_nets] nets over the antenna ratio after $round rounds of diodes"
    return $result
}

proc held_session {step input output {drc_report ""} {antenna_report ""}} {
    set ::env(HELD_STEP) $step
    set ::env(HELD_INPUT) $input
    set ::env(HELD_OUTPUT) $output
    set ::env(HELD_DRC) $drc_report
    set ::env(HELD_ANTENNA_REPORT) $antenna_report
    file delete $output.result
    exec openroad -no_init -exit -threads $::env(THREADS) $::env(FLOW_SRC)/held_route.tcl >@ stdout 2>@ stderr
}

# The figures that a routing session wrote beside its database, which it writes last
proc held_result {routed} {
    if {![file exists $routed.result]} {
        error "clock_hold: the routing session wrote no result beside $routed"
    }
    set in [open $routed.result]
    set result [string trim [read $in]]
    close $in
    foreach key {violations held_only signal_antennas antenna_nets} {
        if {![dict exists $result $key] || ![string is integer -strict [dict get $result $key]]} {
            error "clock_hold: no $key in the result of $routed: $result"
        }
    }
    return $result
}

# Signal nets over the antenna ratio, and their repair. The clock nets are held meanwhile,
# so that the checker skips them and no diode lands on a clock net after routing: the
# clock's own diodes are placed in the detailed routing stage.
proc signal_antennas {} {
    hold_clock_nets
    set count [check_antennas]
    release_clock_nets
    return $count
}

proc repair_signal_antennas {} {
    hold_clock_nets
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    release_clock_nets
}

# Move the cells that the legalizer just placed off the held clock wiring. A signal pin
# under a clock net's Metal2 gets an access point from pin access, which runs with the
# clock nets regular, that the held clock shape then blocks, and the router leaves a short
# (run clock_power_candidate3: a new cell under a gate's subtree wire on Metal2). Each
# round puts a placement blockage over the clock boxes that come within the margin of
# such a pin and legalizes again. Call it while every other cell is locked.
proc clear_clock_metal {stage {margin 0.3} {rounds 3}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($margin * $dbu)}]
    set bin [expr {10 * $dbu}]
    set metal2 [[ord::get_db_tech] findLayer Metal2]

    # Bin the clock wires' Metal2 boxes
    set clock_boxes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set itr [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        odb::dbWirePathItr_begin $itr [$net getWire]
        while {[odb::dbWirePathItr_getNextPath $itr $path]} {
            while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set boxes {}
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne $metal2} continue
                        lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                    }
                } elseif {[$shape getTechLayer] eq $metal2} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                            dict lappend clock_boxes "$bx,$by" $box
                        }
                    }
                }
            }
        }
        odb::delete_dbWirePathItr $itr
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathShape $path_shape
    }

    set blockages {}
    set moved [dict create]
    for {set round 0} {$round <= $rounds} {incr round} {
        # Find the unlocked cells with a signal pin near a clock box
        set conflicts {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} continue
            set found {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pin [$iterm getBBox]
                set px0 [expr {[$pin xMin] - $margin}]
                set py0 [expr {[$pin yMin] - $margin}]
                set px1 [expr {[$pin xMax] + $margin}]
                set py1 [expr {[$pin yMax] + $margin}]
                for {set bx [expr {$px0 / $bin}]} {$bx <= $px1 / $bin} {incr bx} {
                    for {set by [expr {$py0 / $bin}]} {$by <= $py1 / $bin} {incr by} {
                        if {![dict exists $clock_boxes "$bx,$by"]} continue
                        foreach box [dict get $clock_boxes "$bx,$by"] {
                            lassign $box x0 y0 x1 y1
                            if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                                lappend found $box
                            }
                        }
                    }
                }
            }
            if {[llength $found] > 0} {
                lappend conflicts $inst [lsort -unique $found]
            }
        }
        if {[llength $conflicts] == 0 || $round == $rounds} break

        # Block the clock boxes near each such cell and legalize again
        foreach {inst found} $conflicts {
            dict set moved [$inst getName] 1
            set cell [$inst getBBox]
            foreach box $found {
                lassign $box x0 y0 x1 y1
                set x0 [expr {max($x0 - $margin, [$cell xMin] - $bin)}]
                set y0 [expr {max($y0 - $margin, [$cell yMin] - $bin)}]
                set x1 [expr {min($x1 + $margin, [$cell xMax] + $bin)}]
                set y1 [expr {min($y1 + $margin, [$cell yMax] + $bin)}]
                lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
            }
        }
        detailed_placement
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    set left [expr {[llength $conflicts] / 2}]
    puts "clock_hold: $stage: [dict size $moved] placed cells moved off clock wires on Metal2 in $round rounds, $left left near one"
    foreach {inst found} [lrange $conflicts 0 19] {
        puts "clock_hold: $stage:   [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }
    return $left
}
