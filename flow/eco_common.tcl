# Session set-up and procedures shared by the four ECO stages on the routed database: flow/eco_detour.tcl
# routes the detoured nets again, flow/eco_repair.tcl repairs the block on the parasitics of those wires
# and has the incremental global router guide the nets it changed, flow/eco.tcl routes those nets again
# between the kept wires and repairs antennas, and flow/eco_straight.tcl routes again the nets that
# flow/eco.tcl detoured. The caller names the database to read in eco_input.
source flow/settings.tcl
source flow/report.tcl
set_thread_count $threads

# the ECO also repairs hold at the slow corner without ageing
set extra_corners {ss_100C_1v60}
read_db $build_dir/$eco_input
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
# guide over a net's pins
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
# detoured nets
# A signal net whose routed length exceeds four times its bounding box's half perimeter, and 400 um,
# went round congestion (final-3: one net of the worst setup path ran 3,550 um over a 290 um box). Its
# wire is taken out and its guide over its pins' box lets the detailed router take a direct path.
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

proc report_detours {block tag} {
    set detoured [detoured_nets $block]
    puts "$tag: detoured nets: [dict size $detoured]"
    dict for {name figures} $detoured {
        puts "  detoured $name routed/box um $figures"
    }
    return $detoured
}
