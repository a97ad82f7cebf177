# Clock nets held as routed
# The detailed router rips up and reroutes any regular net near a violation, clock nets
# included, and marks on routed wires (FIXED, dont_touch) do not stop it. It never routes
# a special net and reads a special net's wire as fixed shapes, but when it writes its
# result it destroys the wire of every net, special nets included (io::Writer::updateDb).
# Each routing session after clock routing therefore makes the clock nets special with a
# copy of their wire for the router to see, and puts the original wire back afterwards.
#
# The router keeps only its default spacing from another net's fixed shapes, so a rule
# net is held with its rule taken off and special boxes over its shapes on the rule layers,
# grown by the rule's extra spacing.

# Add a special box over each shape of a wire on the rule layers, grown by GROW. The boxes
# are stripes, because the router extends the ends of a special box of no shape type by
# half its width. The path iterator leaves out the router's patches, so they are read from
# the wire's own encoding: each patch is four offsets from the last point of its path.
proc hold_rule_spacing {swire wire grow} {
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
                foreach box [$via getBoxes] {
                    lappend boxes [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
                }
            } else {
                lappend boxes [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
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
                [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]
            incr patches
        }
    }
    odb::delete_dbWireDecoder $decoder
    if {$patches != [llength $patch_index]} {
        error "clock_hold: [[$wire getNet] getName] has [llength $patch_index] patches, $patches decoded"
    }

    # Grow the shapes on the rule layers
    foreach {layer x0 y0 x1 y1} $boxes {
        if {[$layer getName] in $::clock_rule_layers} {
            odb::dbSBox_create $swire $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
                [expr {$x1 + $grow}] [expr {$y1 + $grow}] STRIPE
        }
    }
}

# Hold every clock net: original wire off and a copy on, rule off, grown boxes on, and no
# guide and no preferred access point, because a special net with either stops the router
# (DRT-0218, DRT-0300)
set ::clock_rule_layers {Metal4 Metal5}
proc hold_clock_nets {} {
    set ::held_clock_nets {}
    set tech [ord::get_db_tech]
    set held 0
    set grown 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set wire [$net getWire]
        set rule [$net getNonDefaultRule]
        if {$wire ne "NULL"} {
            odb::dbWire_detach $wire
            set copy [odb::dbWire_create $net]
            odb::dbWire_append $copy $wire
        }
        if {$rule ne "NULL"} {
            # Extra spacing of the rule over the layer's own, the larger of the rule layers
            set grow 0
            foreach layer_name $::clock_rule_layers {
                set layer [$tech findLayer $layer_name]
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL"} {
                    error "clock_hold: rule [$rule getName] has no $layer_name entry"
                }
                set grow [expr {max($grow, [$layer_rule getSpacing] - [$layer getSpacing])}]
            }
            if {$wire ne "NULL" && $grow > 0} {
                hold_rule_spacing [odb::dbSWire_create $net ROUTED] $wire $grow
            }
            $net setNonDefaultRule NULL
            incr grown
        }
        $net clearGuides
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $net setSpecial
        lappend ::held_clock_nets $net $wire $rule
        incr held
    }
    puts "clock_hold: $held clock nets held as special nets, $grown of them with their rule's spacing"
    return $held
}

# Put the original clock wires and rules back and make the nets regular again. The router
# has destroyed the copies; a copy still there is destroyed here.
proc release_clock_nets {} {
    foreach {net wire rule} $::held_clock_nets {
        odb::dbNet_destroySWires $net
        set copy [$net getWire]
        if {$copy ne "NULL"} {
            odb::dbWire_destroy $copy
        }
        if {$wire ne "NULL"} {
            odb::dbWire_attach $wire $net
        }
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
        $net clearSpecial
    }
    set ::held_clock_nets {}
}

# Make every signal net special for the clock routing session, keeping its guides to
# restore them afterwards
proc hold_signal_nets {} {
    set ::held_guides {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        lappend ::held_guides $net $guides
        $net clearGuides
        $net setSpecial
    }
    puts "clock_hold: [expr {[llength $::held_guides] / 2}] signal nets held as special"
}

proc release_signal_nets {} {
    foreach {net guides} $::held_guides {
        $net clearSpecial
        foreach guide $guides {
            lassign $guide layer via_layer box congested jumper to_term
            set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
            if {$jumper} {
                $restored setIsJumper 1
            }
            if {$to_term} {
                $restored setIsConnectedToTerm 1
            }
        }
    }
    set ::held_guides {}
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
