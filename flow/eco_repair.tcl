# ECO, first stage: extraction of the routed database, repair at the sign-off corners, legalization of
# the changed cells, and the wires of every changed or detoured net taken out with a guide over its pins.
set eco_input route.odb
source flow/eco_common.tcl

# The routed database is extracted in a session of its own (flow/extract.tcl), since extraction orders
# the stored wires and the detailed router below misreads ordered wires.
exec env EXTRACT_DB=$build_dir/route.odb EXTRACT_TAG=eco_before openroad -exit -no_init flow/extract.tcl \
    > $build_dir/logs/eco_extract.log 2>@1
read_corners eco_before

# cells before the repair
# Each cell is recorded with its master, its place and the net on each of its pins, since a pin swap or a
# buffer changes a cell's nets while its master and place stay.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# detoured nets
# A signal net whose routed length exceeds four times its bounding box's half perimeter, and 400 um,
# went round congestion (final-3: one net of the worst setup path ran 3,550 um over a 290 um box). Its
# wires are taken out with the repaired nets', and its guide over its pins' box lets the detailed router
# take a direct path.
proc wire_length {decoder wire} {
    $decoder begin $wire
    set length 0
    set last {}
    # opcodes 0 to 3 start a path, 4 and 5 are points, 12 ends the wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 4 || $opcode == 5} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {$length + abs([lindex $point 0] - [lindex $last 0])
                    + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode <= 3} {
            set last {}
        }
    }
    return $length
}
proc detoured_nets {block} {
    set dbu [$block getDbUnitsPerMicron]
    set decoder [odb::dbWireDecoder]
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set length [expr {[wire_length $decoder $wire] / double($dbu)}]
        if {$length < 400} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$length > 4 * $half_perimeter} {
            dict set found [$net getName] [format "%.0f %.0f" $length $half_perimeter]
        }
    }
    return $found
}
set detoured [detoured_nets $block]
puts "detoured nets: [dict size $detoured]"
dict for {name figures} $detoured {
    puts "  detoured $name routed/box um $figures"
}

# repair
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move: the rest are locked around the legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
# repeaters that repair drops on a net's route across a macro lie far from the nearest row
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set repaired [dict size $touched]
foreach name [dict keys $detoured] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
# Guides of the nets routed again
# No incremental global route: each net routed again keeps the guides it had from the global route
# stage, if it had any, and gets one more over its pins' bounding box widened by a gcell on every signal
# layer, so that the router can take the direct path or the old one. (Attempts 4 and 5 of final-3's ECO,
# one with the incremental router's guides and one with these, both started their detailed route from
# over 540,000 markers; the cause was the extraction in the same session, which had reordered the kept
# wires, see flow/extract.tcl.)
set guided 0
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr guided [pin_box_guides $net]
    }
}
puts "nets routed again: [dict size $touched] ($repaired repaired, the rest detoured), $guided with a guide over their pins"

write_db $build_dir/eco_repair.odb
estimate_parasitics -placement
write_stage_report eco_repair
