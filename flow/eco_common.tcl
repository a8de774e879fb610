# Session set-up and procedures shared by the ECO stages on the routed database: flow/eco_detour.tcl
# routes the detoured nets again, flow/eco_repair.tcl repairs the block on the parasitics of those wires
# and has the incremental global router guide the nets it changed, flow/eco.tcl routes those nets again
# between the kept wires and repairs antennas, flow/eco_straight.tcl routes again the nets that
# flow/eco.tcl detoured, flow/eco_paths.tcl those of the failing setup paths that run well beyond their
# box, flow/eco_finish.tcl repairs slew, capacitance, setup, hold and one clock pin on the routed
# parasitics with guides for what it changed, flow/eco_reroute.tcl routes those nets, and
# flow/eco_close.tcl routes the failing paths' lengthened nets again and repairs antennas, and
# flow/eco_limits.tcl mends the electrical limits and setup mostly by sizing and routes what it changed.
# The caller names the database to read in eco_input.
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
# A net's guide covers its pins' box, one gcell beyond it, where that box spans at most
# $pin_box_gcells gcells. A larger net gets a trunk and branches instead: a trunk three gcells wide along
# the box's longer side, through the median of its pins, and a branch three gcells wide from each pin's
# gcell to the trunk, so that the direct tree stays open to the router while no guide is wider than three
# gcells across its run. The detailed router's guide-tile passes make one worker of each guide that a
# marker touches: a box over pins 450 um apart (final-3h, eco_close: a net over a box of 953 um half
# perimeter) grew the router to 21 GB and stopped it in vector<bool>::_M_fill_insert, in eco_finish's
# first route and in eco_close.
set pin_box_gcells 400
# the macros' boxes in gcells, two gcells in from each edge, since a branch reaches a gcell beyond the
# gcell of a pin on a macro's edge
set macro_gcells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_gcells [list [expr {[$box xMin] / $gcell + 2}] [expr {[$box yMin] / $gcell + 2}] \
            [expr {[$box xMax] / $gcell - 1}] [expr {[$box yMax] / $gcell - 1}]]
    }
}
proc guide_rect {net x0 y0 x1 y1} {
    global tech die
    set x0 [expr {max([$die xMin], $x0)}]
    set y0 [expr {max([$die yMin], $y0)}]
    set x1 [expr {min([$die xMax], $x1)}]
    set y1 [expr {min([$die yMax], $y1)}]
    foreach {name via} {li1 met1 met1 met2 met2 met3 met3 met4 met4 met4} {
        odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
}
proc pin_box_guides {net} {
    global gcell pin_box_gcells
    set xs {}
    set ys {}
    set points {}
    # a pin's own shapes, since a macro's pin lies on the macro's edge
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2 / $gcell}] [expr {([$box yMin] + [$box yMax]) / 2 / $gcell}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2 / $gcell}] [expr {([$box yMin] + [$box yMax]) / 2 / $gcell}]
    }
    if {[llength $xs] == 0} {
        return 0
    }
    set gx0 [expr {[tcl::mathfunc::min {*}$xs] / $gcell - 1}]
    set gy0 [expr {[tcl::mathfunc::min {*}$ys] / $gcell - 1}]
    set gx1 [expr {[tcl::mathfunc::max {*}$xs] / $gcell + 2}]
    set gy1 [expr {[tcl::mathfunc::max {*}$ys] / $gcell + 2}]
    if {($gx1 - $gx0) * ($gy1 - $gy0) <= $pin_box_gcells} {
        guide_rect $net [expr {$gx0 * $gcell}] [expr {$gy0 * $gcell}] [expr {$gx1 * $gcell}] [expr {$gy1 * $gcell}]
        return 1
    }
    set px {}
    set py {}
    foreach {x y} $points {
        lappend px $x
        lappend py $y
    }
    set horizontal [expr {$gx1 - $gx0 >= $gy1 - $gy0}]
    # The trunk's place across its run is the median of the pins' gcells, or the nearest place, up to
    # three gcells beyond the pins, from which neither the trunk nor a branch crosses a macro.
    set across [lsort -integer [expr {$horizontal ? $py : $px}]]
    set median [lindex $across [expr {[llength $across] / 2}]]
    set candidates {}
    for {set c [expr {[lindex $across 0] - 3}]} {$c <= [lindex $across end] + 3} {incr c} {
        lappend candidates [list [expr {abs($c - $median)}] $c]
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        set rects [trunk_rects $horizontal [lindex $candidate 1] $px $py]
        if {![rects_cross_macro $rects]} {
            set chosen $rects
            break
        }
    }
    if {$chosen eq ""} {
        puts "  [$net getName]: every trunk place crosses a macro; the median is kept"
        set chosen [trunk_rects $horizontal $median $px $py]
    }
    foreach rect $chosen {
        lassign $rect x0 y0 x1 y1
        guide_rect $net [expr {$x0 * $gcell}] [expr {$y0 * $gcell}] [expr {$x1 * $gcell}] [expr {$y1 * $gcell}]
    }
    return 1
}

# rectangles in gcells of a trunk at the given place across its run and a branch from each pin
proc trunk_rects {horizontal place px py} {
    set rects [dict create]
    if {$horizontal} {
        dict set rects [list [expr {[tcl::mathfunc::min {*}$px] - 1}] [expr {$place - 1}] \
            [expr {[tcl::mathfunc::max {*}$px] + 2}] [expr {$place + 2}]] 1
        foreach x $px y $py {
            dict set rects [list [expr {$x - 1}] [expr {min($y, $place) - 1}] [expr {$x + 2}] [expr {max($y, $place) + 2}]] 1
        }
    } else {
        dict set rects [list [expr {$place - 1}] [expr {[tcl::mathfunc::min {*}$py] - 1}] \
            [expr {$place + 2}] [expr {[tcl::mathfunc::max {*}$py] + 2}]] 1
        foreach x $px y $py {
            dict set rects [list [expr {min($x, $place) - 1}] [expr {$y - 1}] [expr {max($x, $place) + 2}] [expr {$y + 2}]] 1
        }
    }
    return [dict keys $rects]
}

# whether a rectangle in gcells reaches into a macro's inner box
proc rects_cross_macro {rects} {
    global macro_gcells
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        foreach macro $macro_gcells {
            lassign $macro mx0 my0 mx1 my1
            if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
                return 1
            }
        }
    }
    return 0
}

# A guide wider than the pin-box rule allows, from a database written before it, is laid again as the
# rule lays it, just before each detailed route.
proc limit_wide_guides {block} {
    global gcell pin_box_gcells
    set limit [expr {$pin_box_gcells * $gcell * $gcell}]
    set relaid 0
    foreach net [$block getNets] {
        set wide 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box dx] > 3 * $gcell && [$box dy] > 3 * $gcell && double([$box dx]) * [$box dy] > $limit} {
                set wide 1
                break
            }
        }
        if {$wide} {
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
            pin_box_guides $net
            incr relaid
        }
    }
    puts "nets whose wide guides were laid again as trunk and branches: $relaid"
}

# The incremental global router, allowed congestion, laid guides of final-9's eco stage across the south
# history macro on met1 and met2, where the macro's obstructions cover the whole macro, and the detailed
# router left 46 shorts inside it. A net with a guide more than three gcells inside a macro, deeper than a
# guide over a pin on the macro's edge reaches, is laid again as the pin-box rule lays it, just before
# each detailed route.
set macro_inner {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_inner [list [expr {[$box xMin] + 3 * $gcell}] [expr {[$box yMin] + 3 * $gcell}] \
            [expr {[$box xMax] - 3 * $gcell}] [expr {[$box yMax] - 3 * $gcell}]]
    }
}
proc relay_macro_guides {block} {
    global macro_inner
    set relaid {}
    foreach net [$block getNets] {
        set crossing 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach macro $macro_inner {
                lassign $macro x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    set crossing 1
                }
            }
        }
        if {$crossing} {
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
            pin_box_guides $net
            lappend relaid [$net getName]
        }
    }
    puts "nets whose guides crossed a macro, laid again over their pins: [llength $relaid] [lrange $relaid 0 19]"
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
# half perimeter of the box over a net's pins, from the centres of its cells and ports, in database
# units; empty for a net with fewer than two pins
proc half_perimeter {net} {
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
        return ""
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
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
        set half_perimeter [half_perimeter $net]
        if {$half_perimeter eq ""} {
            continue
        }
        set half_perimeter [expr {$half_perimeter / double($dbu)}]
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

# Further arguments go to detailed_route.
proc eco_detailed_route {block tag args} {
    global report_dir
    set nets [extended_point_nets $block]
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts "$tag: wires with extended points taken out: [llength $nets]"
    unmark_congested_guides $block
    limit_wide_guides $block
    relay_macro_guides $block
    detailed_route -output_drc $report_dir/${tag}_drc.rpt -verbose 1 {*}$args
}

# Detoured nets are routed again along guides over their pins' boxes, for the given number of rounds at
# most; the detours left are reported and returned.
proc straighten_detours {block tag rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set detoured [report_detours $block ${tag}_before_$round]
        if {[dict size $detoured] == 0} {
            break
        }
        foreach name [dict keys $detoured] {
            set net [$block findNet $name]
            odb::dbWire_destroy [$net getWire]
            pin_box_guides $net
        }
        eco_detailed_route $block ${tag}_$round
    }
    return [report_detours $block ${tag}_after]
}

proc report_detours {block tag} {
    set detoured [detoured_nets $block]
    puts "$tag: detoured nets: [dict size $detoured]"
    dict for {name figures} $detoured {
        puts "  detoured $name routed/box um $figures"
    }
    return $detoured
}

# cells before a repair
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
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

# Only new and resized cells move: the rest are locked around the legalization.
proc legalize_changed {block before} {
    global tie_cell legalize_displacement
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # a root gate or enable flop that repair sized is legalized too, as in the global route stage
    set firm {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
            && (![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName])} {
            $inst setPlacementStatus PLACED
            lappend firm $inst
        }
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    # repeaters that repair drops on a net's route across a macro lie far from the nearest row
    detailed_placement -max_displacement $legalize_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $firm {
        $inst setPlacementStatus FIRM
    }
}

# nets whose pins changed or moved, as a dictionary from name to net
proc touched_nets {block before} {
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
    return $touched
}

# guides of the changed nets
# Reconnecting a pin marks its net for the incremental global router, which saw no repair. Attempt 3 of
# final-3's ECO routed the whole block again along such guides and converged in 17 passes, where
# attempts 6 and 7, with the old guides and one over the pins' box, stopped at 415 and 725 markers.
# The caller has started the incremental global route before the legalization.
proc guide_touched_nets {touched tag} {
    global report_dir
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${tag}_congestion.rpt
    # The incremental router leaves out nets that the repairs created before it started: each gets a
    # guide over its pins' box.
    set guided 0
    foreach net [dict values $touched] {
        if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr guided [pin_box_guides $net]
        }
    }
    puts "nets routed again: [dict size $touched], $guided of them with a guide over their pins only"
}

# antennas on the routed wires
# The repair at global route works from guides, so the routed wires can still break the ratio. Diodes
# go where the routed wires ask for them, the repaired nets are laid again, and the check follows.
proc antenna_rounds {block tag} {
    global report_dir antenna_rounds antenna_margin
    set antenna_nets [check_antennas -report_file $report_dir/${tag}_antenna_before.rpt]
    puts "antenna nets on the routed wires: $antenna_nets"
    for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
        set cells [dict create]
        foreach inst [$block getInsts] {
            dict set cells [$inst getName] 1
        }
        repair_antennas -iterations 1 -ratio_margin $antenna_margin
        # The wires of nets that got a diode no longer reach it. repair_antennas has taken them out by then
        # (final-3i: no net of the 110 diodes of eco_close's first round still had a wire); one still in
        # place is taken out here.
        set diode_nets [dict create]
        set rerouted 0
        foreach inst [$block getInsts] {
            if {[dict exists $cells [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                dict set diode_nets [$net getName] 1
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    pin_box_guides $net
                    incr rerouted
                }
            }
        }
        puts "antenna round $round: nets with new diodes: [dict size $diode_nets], of them with a wire still in place: $rerouted"
        check_placement -verbose
        eco_detailed_route $block ${tag}_antenna_$round
        set antenna_nets [check_antennas -report_file $report_dir/${tag}_antenna_$round.rpt]
        puts "antenna nets after round $round: $antenna_nets"
    }
    puts "antenna nets after the ECO: $antenna_nets"
    return $antenna_nets
}

# failing setup paths' lengthened nets
# The database named by input is extracted in a session of its own, the nets of the failing paths at
# the aged corner are read from the timing report, and each one whose wire runs beyond twice its pins'
# half perimeter and 40 um longer than it is routed again along a guide over its pins' box.
proc straighten_failing_paths {block input tag} {
    global build_dir report_dir slow_corner
    set dbu [$block getDbUnitsPerMicron]
    exec env EXTRACT_DB=$build_dir/$input EXTRACT_TAG=${tag}_before openroad -exit -no_init \
        flow/extract.tcl > $build_dir/logs/${tag}_extract.log 2>@1
    read_corners ${tag}_before

    set path_report $report_dir/${tag}_failing.rpt
    report_checks -path_delay max -corner $slow_corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -fields {net} > $path_report
    set path_nets [dict create]
    set failing_paths 0
    set file [open $path_report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Startpoint:} $line]} {
            incr failing_paths
        } elseif {[regexp {(\S+) \(net\)} $line -> name]} {
            dict set path_nets $name 1
        }
    }
    close $file
    puts "failing paths at $slow_corner: $failing_paths, with [dict size $path_nets] nets"
    if {$failing_paths > 0 && [dict size $path_nets] == 0} {
        error "the failing paths' report of $path_report named no net"
    }

    set decoder [odb::dbWireDecoder]
    set chosen {}
    set unknown 0
    set excess 0.0
    foreach name [dict keys $path_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
        }
        if {$net eq "NULL"} {
            incr unknown
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set length [expr {[wire_length $decoder $wire] / double($dbu)}]
        set box [half_perimeter $net]
        if {$box eq ""} {
            continue
        }
        set box [expr {$box / double($dbu)}]
        if {$length > 2 * $box && $length - $box > 40} {
            lappend chosen $net
            set excess [expr {$excess + $length - $box}]
            puts [format "  lengthened %s routed/box um %.1f %.1f" [$net getName] $length $box]
        }
    }
    if {$unknown > 0} {
        error "$unknown nets of the failing paths' report are not in the database"
    }
    puts [format "nets of failing paths routed again: %d, %.0f um beyond their boxes" [llength $chosen] $excess]

    foreach net $chosen {
        odb::dbWire_destroy [$net getWire]
        pin_box_guides $net
    }
    # The router runs even when no net is chosen, so that it takes any marker that an earlier stage left.
    eco_detailed_route $block $tag
    return [llength $chosen]
}
