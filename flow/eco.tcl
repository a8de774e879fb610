source flow/settings.tcl
source flow/report.tcl
set_thread_count $threads

# the ECO also repairs hold at the slow corner without ageing
set extra_corners {ss_100C_1v60}
read_db $build_dir/route.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_sdc constraints/kanun_demod_flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# net names
set block [ord::get_db_block]
source flow/net_names.tcl

# The antenna repair's own reroute marks the guides of nets through congested gcells, which the detailed
# router refuses (DRT-0352), so they are written again unmarked as in the route stage, just before each
# detailed route.
proc unmark_congested_guides {block} {
    set rewritten 0
    foreach net [$block getNets] {
        set marked {}
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend marked $guide
            }
        }
        foreach guide $marked {
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsJumper [$guide isJumper]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            incr rewritten
        }
    }
    puts "guides written again unmarked: $rewritten"
}

# extracted parasitics
# Each corner gets the extraction of its sign-off RC: maximum for the slow corners, minimum for the
# fast one.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rc [list $slow_corner max ss_100C_1v60 max $fast_corner min]
define_process_corner -ext_model_index 0 extraction
proc read_corners {tag} {
    global corner_rc build_dir
    foreach {corner rc} $corner_rc {
        read_spef -corner $corner $build_dir/${tag}_$rc.spef
    }
    foreach {corner rc} $corner_rc {
        puts "$tag $corner"
        report_checks -path_delay max -corner $corner -group_path_count 1 -format end
        report_checks -path_delay min -corner $corner -group_path_count 1 -format end
    }
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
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
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {round($gcell_size * $dbu)}]
set die [$block getDieArea]
set tech [ord::get_db_tech]
proc pin_box_guides {net} {
    global gcell die tech
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
        return 0
    }
    set x0 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$xs] / $gcell - 1) * $gcell)}]
    set y0 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$ys] / $gcell - 1) * $gcell)}]
    set x1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$xs] / $gcell + 2) * $gcell)}]
    set y1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$ys] / $gcell + 2) * $gcell)}]
    foreach {name via} {li1 met1 met1 met2 met2 met3 met3 met4 met4 met4} {
        odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    return 1
}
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


# wires that the detailed router misreads
# The router's reader of stored wires does not end a path at a point that carries a wire extension, and
# joins that point to the next path's point into one segment that is neither horizontal nor vertical
# (DRT-1010). In final-3 this stopped the ECO's route on 57 nets, untouched ones among them; the five of
# them that were read back each had such a point. Before each detailed route, the wires of every net with
# an extended point are taken out and the router lays those nets again along their guides; the other
# wires stay as they are.
proc extended_point_nets {block} {
    set decoder [odb::dbWireDecoder]
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 12} {
            # 5 is a point with an extension, 12 the end of the wire
            if {$opcode == 5} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

proc eco_detailed_route {block tag} {
    global report_dir
    set nets [extended_point_nets $block]
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts "$tag: wires with extended points taken out: [llength $nets]"
    unmark_congested_guides $block
    detailed_route -output_drc $report_dir/${tag}_drc.rpt -verbose 1
}

write_db $build_dir/eco_repair.odb
eco_detailed_route $block eco_route

# antennas on the routed wires
# The repair at global route works from guides, so the routed wires can still break the ratio. Diodes
# go where the routed wires ask for them, the repaired nets are laid again, and the check follows.
set antenna_nets [check_antennas -report_file $report_dir/eco_antenna_before.rpt]
puts "antenna nets on the routed wires: $antenna_nets"
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] 1
    }
    repair_antennas -iterations 1 -ratio_margin $antenna_margin
    # the wires of nets that got a diode no longer reach it
    set rerouted 0
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                pin_box_guides $net
                incr rerouted
            }
        }
    }
    puts "antenna round $round: wires taken out of nets with new diodes: $rerouted"
    check_placement -verbose
    eco_detailed_route $block eco_antenna_$round
    set antenna_nets [check_antennas -report_file $report_dir/eco_antenna_$round.rpt]
    puts "antenna nets after round $round: $antenna_nets"
}
puts "antenna nets after the ECO: $antenna_nets"
check_placement -verbose
global_connect

estimate_parasitics -placement
write_stage_report eco
write_db $build_dir/eco.odb

# checks again on the routed result, after the database is written, since extraction orders its wires
foreach rc {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $build_dir/eco_after_$rc.spef
}
read_corners eco_after
