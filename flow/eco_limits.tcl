# ECO, ninth stage: the electrical limits on the routed wires, mostly by sizing. Run final-3i (the eight stages before this one): at ss_100C_1v60_aged 283 pins over the 1.0 ns
# transition limit and 6 over capacitance, and setup at -1.87 ns. The worst nets were long nets of
# earlier repairs whose buffers the legalization had moved away from the route over a macro (a clkbuf_2
# driving 1,213 um to an SRAM data pin, a buf_2 driving 18 reset pins over 1,037 um), SRAM data outputs
# loaded beyond the SRAM's own limit, tie cells up to 440 um from the unused SRAM address pins that they
# hold (0.21 ns against the SRAM's 0.04 ns), two nets over an antenna ratio after the diode rounds, and
# 16 register clock pins at 158.9 ps of transition at tt_025C_1v80 under one leaf (the sign-off bar is
# 150 ps). In order: tie cells beside their pins; a buffer beside each overloaded SRAM output and each
# pin still over an antenna ratio; the next clock buffer up on leaves over the clock target; drivers of
# nets over the slew and capacitance targets sized up where they stand; buffers for what sizing cannot
# mend; hold; then a route of the changed nets between the kept wires, with the detour and antenna rounds
# of the earlier stages. Setup is not repaired here (step 4 says why).
set eco_input eco_close.odb
source flow/eco_common.tcl
source flow/route_resume.tcl
resume_in_session

# targets of this stage
# a tenth under the limits, for what the route and diodes add to the changed nets
set slew_target 0.9
set sizing_rounds 6
# register clock pins at tt_025C_1v80, 10 ps under the sign-off bar of 150 ps
set clock_target_ps 140
# tie cells further than this from the macro pin that they hold are moved beside it
set tie_distance_um 60.0
# and only where a row lies at least this much nearer to the pin
set tie_gain_um 20.0
set output_buffer sky130_fd_sc_hd__buf_4
set clock_upsize {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

exec env EXTRACT_DB=$build_dir/eco_close.odb EXTRACT_TAG=eco_limits_before openroad -exit -no_init \
    flow/extract.tcl > $build_dir/logs/eco_limits_extract.log 2>@1
read_corners eco_limits_before
exec env CLOCK_DB=$build_dir/eco_close.odb CLOCK_SPEF=$build_dir/eco_limits_before_max.spef \
    CLOCK_LIST=$report_dir/eco_limits_clock.txt CLOCK_TARGET_PS=$clock_target_ps openroad -exit -no_init \
    flow/eco_limits_clock.tcl > $build_dir/logs/eco_limits_clock.log 2>@1
puts [exec tail -n 1 $build_dir/logs/eco_limits_clock.log]

set before [cell_states $block]
set dbu [$block getDbUnitsPerMicron]

# violations at the slow corner, as a list of pin names with their kind
proc limit_violators {} {
    global slow_corner report_dir
    set report $report_dir/eco_limits_violators.rpt
    report_check_types -max_slew -max_capacitance -violators -corner $slow_corner > $report
    set pins {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $file
    return [lsort -unique $pins]
}

# 1. tie cells beside the macro pins that they hold
# A tie cell's net is constant, but its wire still gives the macro pin a transition in timing.
set moved_ties 0
set kept_ties 0
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_cell} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
            continue
        }
        set macro_pin ""
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set macro_pin $load
            }
        }
        if {$macro_pin eq "" || [llength [$net getITerms]] != 2} {
            continue
        }
        set pin_box [$macro_pin getBBox]
        set cell_box [$inst getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set distance [expr {(abs($px - ([$cell_box xMin] + [$cell_box xMax]) / 2)
            + abs($py - ([$cell_box yMin] + [$cell_box yMax]) / 2)) / double($dbu)}]
        if {$distance <= $tie_distance_um} {
            continue
        }
        # The nearest point of any row to the pin: rows stop at the macros, so a pin on a macro's edge
        # that faces the die edge has its nearest row at one of the macro's corners. In the first run of
        # this stage (final-3j) the ties of such pins went to a point beside the pin outside the rows, and
        # the legalization took them 500 to 700 um away, further than they had stood; a tie now moves
        # only where a row lies nearer to its pin than the tie does.
        set best ""
        foreach row $row_boxes {
            lassign $row x0 y0 x1 y1
            set x [expr {min(max($px, $x0), $x1 - [$cell_box getDX])}]
            set y $y0
            set gap [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap [list $x $y]]
            }
        }
        if {[lindex $best 0] + $tie_gain_um > $distance} {
            incr kept_ties
            puts [format "  tie %s for %s/%s kept %.0f um away: the nearest row is %.0f um away" [$inst getName] \
                [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] $distance [lindex $best 0]]
            continue
        }
        $inst setLocation {*}[lindex $best 1]
        $inst setPlacementStatus PLACED
        incr moved_ties
        puts [format "  tie %s for %s/%s moved from %.0f um away" [$inst getName] \
            [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] $distance]
    }
}
puts "tie cells moved beside their macro pins: $moved_ties; kept where they stand: $kept_ties"

# 2. SRAM outputs over their capacitance limit drive one buffer beside the pin
set buffered_outputs 0
foreach name [limit_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # the SRAMs' data pins lie on their lower or upper edge
    if {$py - [$macro_box yMin] < [$macro_box yMax] - $py} {
        set by [expr {[$macro_box yMin] - 3 * $dbu}]
    } else {
        set by [expr {[$macro_box yMax] + 3 * $dbu}]
    }
    set net [$iterm getNet]
    set buffer_name [string map {. _ / _ [ _ ] _} $name]_limit_buffer
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell $output_buffer \
        -location [list [expr {$px / double($dbu)}] [expr {$by / double($dbu)}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr buffered_outputs
    puts "  $name drives $buffer_name beside it"
}
puts "SRAM outputs buffered: $buffered_outputs"

# 2b. pins whose routed wires still break an antenna rule after the earlier stages' diode rounds get a
# buffer beside them, so that the long wire ends on the buffer's input, which the diodes already on the
# net protect, and the pin's own wire is short (final-3i: a met4 wire to an SRAM's web0 at a side-area
# ratio of 8,541 against 3,623, and a met3 wire at 616 against 400, each with diodes)
proc antenna_pins {report} {
    set pins [dict create]
    set net ""
    set pin ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set pins $pin $net
        }
    }
    close $file
    return $pins
}
set antenna_before [check_antennas -report_file $report_dir/eco_limits_antenna_start.rpt]
set antenna_buffers 0
dict for {pin_name net_name} [antenna_pins $report_dir/eco_limits_antenna_start.rpt] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        error "antenna pin $pin_name of $report_dir/eco_limits_antenna_start.rpt is not in the design"
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[[$inst getMaster] isBlock]} {
        set macro_box [$inst getBBox]
        set y [expr {[lindex $location 1] * $dbu}]
        if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
            lset location 1 [expr {([$macro_box yMin] - 3 * $dbu) / double($dbu)}]
        } else {
            lset location 1 [expr {([$macro_box yMax] + 3 * $dbu) / double($dbu)}]
        }
    }
    set buffer_name [string map {. _ / _ [ _ ] _} $pin_name]_antenna_buffer
    insert_buffer -buffer_cell $output_buffer -load_pins [list $pin_name] -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr antenna_buffers
    puts "  antenna: $pin_name on $net_name takes $buffer_name beside it"
}
puts "antenna nets at the start: $antenna_before; pins given a buffer: $antenna_buffers"

# 3. clock leaves over the target at tt_025C_1v80 take the next clock buffer up
set sized_leaves 0
set file [open $report_dir/eco_limits_clock.txt]
while {[gets $file line] >= 0} {
    lassign $line name slew
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock driver $name of $report_dir/eco_limits_clock.txt is not in the database"
    }
    set master [[$inst getMaster] getName]
    set index [lsearch $clock_upsize $master]
    if {$index < 0 || $index == [llength $clock_upsize] - 1} {
        puts "  clock driver $name ($master, [expr {1000 * $slew}] ps) has no larger clock buffer here"
        continue
    }
    replace_cell $name [lindex $clock_upsize [expr {$index + 1}]]
    incr sized_leaves
    puts "  clock leaf $name ($master, [format %.0f [expr {1000 * $slew}]] ps at tt) sized to [lindex $clock_upsize [expr {$index + 1}]]"
}
close $file
puts "clock leaves sized up: $sized_leaves"

# 4. no setup repair here
# The first run of this stage (final-3j) sized 885 cells and swapped the pins of 737 for setup here, and
# timed the result at -0.50 ns on the kept extraction; after the route of the 4,312 changed nets its own
# extraction read -2.30 ns at the aged corner, against -1.86 ns before the stage. The resized cells' pins
# stand elsewhere, so their nets are routed again between the kept wires, and in the crowded channel
# they detour: on the worst path after the stage, 9 of its 40 nets carried over 50% more capacitance
# than before it (a nand2 output from 4.9 to 43.8 fF, a 16-load inverter output from 50 to 94 fF). The
# stage therefore changes only the cells that the electrical limits name. Delay cells and the weakest
# buffers stay out of the repairs below, and the delay cells come back for hold.
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__buf_1}]
set_dont_use $delay_cells
set_dont_use $weak_buffers

# The database names a net of a bus bit with its brackets escaped (u_regs.held_fll_ki\[1\]), and the
# timer without: before this, the sizing below found no database net for such a name and skipped the
# register outputs of bus bits (final-6: 11 such nets among those over the slew limit at sign-off).
proc db_net_of {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# 5. drivers of nets over the transition or capacitance target sized up where they stand
# A buffer of the clock family on a signal net joins the buf family. Sizing keeps each net's extracted
# parasitics (replace_cell leaves a net's SPEF in place), so each round is timed on the kept wires.
proc larger_masters {master} {
    global dont_use_cells
    if {![regexp {^sky130_fd_sc_hd__(.+)_([0-9]+)$} $master -> base size]} {
        return {}
    }
    if {$base eq "clkbuf"} {
        set base buf
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */sky130_fd_sc_hd__${base}_*] {
        set name [get_name $cell]
        if {![regexp "^sky130_fd_sc_hd__${base}_(\[0-9\]+)\$" $name -> candidate] || $candidate <= $size} {
            continue
        }
        set banned 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set banned 1
            }
        }
        if {!$banned} {
            lappend sizes $candidate
        }
    }
    set masters {}
    foreach candidate [lsort -integer -unique $sizes] {
        lappend masters sky130_fd_sc_hd__${base}_$candidate
    }
    return $masters
}
proc legalize_moved {block before} {
    global tie_cell legalize_displacement
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement -max_displacement $legalize_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The antenna rounds' diodes are placed without this padding, and a diode beside a tie cell that now
    # stands at an SRAM pin then failed the placement check (DPL-0011, three tie cells in the first run
    # of this stage). The diode_2 cell has neither poly nor npc in its layout, so it cannot break the tie
    # cell's npc.2 spacing, which is what the padding is for; the padding is taken off once the tie cells
    # are placed.
    set_placement_padding -masters $tie_cell -left 0 -right 0
}
proc longer_clock_nets {block lengths tag} {
    set decoder [odb::dbWireDecoder]
    set dbu [$block getDbUnitsPerMicron]
    set longer {}
    dict for {name before} $lengths {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "$tag: clock net $name has no wire after the route"
        }
        set after [expr {[wire_length $decoder [$net getWire]] / double($dbu)}]
        set mark ""
        if {$after > 1.25 * $before && $after > $before + 20} {
            lappend longer $net
            set mark " (longer)"
        }
        puts [format "  %s: clock net %s routed %.1f um, %.1f um before the stage%s" $tag $name $after $before $mark]
    }
    puts "$tag: clock nets longer than before: [llength $longer]"
    return $longer
}

# 6. what sizing cannot mend: a repeater on the net
# Run final-6: at the end of this stage 36 drivers stood at their largest size over the targets (buf_16
# on routes of 1,700 to 3,000 um over boxes of 730 to 1,370 um, gates of drive 4 on 100 to 1,150 um,
# register outputs of 330 to 950 um), and repair_design, which this step ran before, added buffers on
# nets that it timed with wire-load models (EST-0027, since the nets of the kept extraction have no
# estimate), so that it took 84 violations for mended and inserted buf_2 cells that then drove routes of
# 1,100 to 1,230 um (fanout3057, fanout3064 and fanout3065, 48 of the 201 pins over the slew limit at
# sign-off). Each net whose driver has no larger size here gets one buffer instead: a buffer drives the
# long wire from the middle of the way between its driver and its loads' centroid, a gate or a register
# drives one beside itself on a route of up to repeater_beside_um and from the middle on a longer one.
# The repeater stands at the nearest point of a row outside the macros, and the next pass sizes it on
# its routed wire.
set repeater_beside_um 800.0
set repeater_cell sky130_fd_sc_hd__buf_8
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# the nearest point to (x, y) where a cell of the given width stands in a row and outside every macro
proc row_point {x y width} {
    global row_boxes macro_boxes
    set best ""
    foreach row $row_boxes {
        lassign $row x0 y0 x1 y1
        set cx [expr {min(max($x, $x0), $x1 - $width)}]
        set inside 0
        foreach macro $macro_boxes {
            lassign $macro m0 n0 m1 n1
            if {$cx + $width > $m0 && $cx < $m1 && $y1 > $n0 && $y0 < $n1} {
                set inside 1
                break
            }
        }
        if {$inside} {
            continue
        }
        set gap [expr {abs($x - $cx) + abs($y - $y0)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $cx $y0]
        }
    }
    return [lrange $best 1 2]
}
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc insert_repeaters {block nets pass} {
    global dbu repeater_beside_um repeater_cell
    set decoder [odb::dbWireDecoder]
    set width [[[ord::get_db] findMaster $repeater_cell] getWidth]
    set count 0
    dict for {name sta_name} $nets {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        lassign [box_centre [[$driver getInst] getBBox]] dx dy
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver && [$iterm isInputSignal]} {
                lassign [box_centre [$iterm getBBox]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set lx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set ly [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        set routed 0.0
        if {[$net getWire] ne "NULL"} {
            set routed [expr {[wire_length $decoder [$net getWire]] / double($dbu)}]
        }
        set master [[$driver getInst] getMaster]
        if {[regexp {__(clk)?buf_} [$master getName]] || $routed > $repeater_beside_um} {
            set where middle
            set point [row_point [expr {round(($dx + $lx) / 2)}] [expr {round(($dy + $ly) / 2)}] $width]
        } else {
            set where beside
            set point [row_point $dx $dy $width]
        }
        if {$point eq ""} {
            error "eco_limits: no row point for a repeater on $name"
        }
        set buffer_name [string map {. _ / _ [ _ ] _ \\ _ $ _} $name]_repeater_$pass
        insert_buffer -net $sta_name -buffer_cell $repeater_cell \
            -location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        incr count
        puts [format "  repeater %s on %s (%s %s, %d loads, routed %.0f um) %s" $buffer_name $name \
            [[$driver getInst] getName] [$master getName] [llength $xs] $routed $where]
    }
    return $count
}

# passes: sizing, repeaters, hold and a route of the changed nets; each pass after the first starts from
# an extraction of the previous pass's route, since the route of the changed nets between the kept wires
# detours and lengthens some of them (final-6: 14 drivers of gates over the slew limit at sign-off whose
# nets this stage had routed again at two to four times their box)
set limit_passes 3
set repeaters 0
set decoder [odb::dbWireDecoder]
for {set pass 1} {$pass <= $limit_passes} {incr pass} {
    if {$pass > 1} {
        write_db $build_dir/eco_limits_pass[expr {$pass - 1}].odb
        exec env EXTRACT_DB=$build_dir/eco_limits_pass[expr {$pass - 1}].odb EXTRACT_TAG=eco_limits_pass$pass \
            openroad -exit -no_init flow/extract.tcl > $build_dir/logs/eco_limits_extract_$pass.log 2>@1
        read_corners eco_limits_pass$pass
        set before [cell_states $block]
        set remaining [llength [limit_violators]]
        puts "pass $pass: pins over the limits at $slow_corner on the routed wires: $remaining"
        if {$remaining == 0} {
            break
        }
    }

    # 5. drivers of the nets over the targets sized up where they stand
    set_max_transition $slew_target [current_design]
    set sized [dict create]
    set largest [dict create]
    for {set round 1} {$round <= $sizing_rounds} {incr round} {
        set drivers [dict create]
        foreach name [limit_violators] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set db_net [db_net_of $block [get_full_name $net]]
            if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [$db_net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tie_cell} {
                continue
            }
            dict set drivers [$inst getName] [list $inst [$db_net getName] [get_full_name $net]]
        }
        set changed 0
        dict for {name entry} $drivers {
            lassign $entry inst net_name sta_name
            set master [[$inst getMaster] getName]
            set masters [larger_masters $master]
            if {[llength $masters] == 0} {
                dict set largest $net_name $sta_name
                continue
            }
            replace_cell $name [lindex $masters 0]
            dict set sized $name [lindex $masters 0]
            incr changed
        }
        puts "pass $pass, sizing round $round: [dict size $drivers] drivers over the targets, $changed sized up"
        if {$changed == 0} {
            break
        }
    }
    set_max_transition 1.0 [current_design]
    puts "pass $pass: drivers sized up: [dict size $sized]; nets whose driver is at its largest size: [dict size $largest]"

    # 6. a repeater where the driver has no larger size, then hold
    # The incremental global router starts before the repeaters, so that it routes their nets. A net
    # that it does not know gets a guide over its pins' box on every layer (guide_touched_nets), and in
    # the first trial of the repeaters, where it started after them, the route of net2529 (a buf_16 to
    # two loads 1,365 um apart) ran over an SRAM on met2 and left three shorts with the macro after 57
    # passes of the router.
    global_route -start_incremental
    set added [insert_repeaters $block $largest $pass]
    incr repeaters $added
    puts "pass $pass: repeaters: $added"
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $delay_cells
    report_tns
    report_check_types -max_slew -max_capacitance -violators

    # 7. route of the changed nets between the kept wires
    legalize_moved $block $before
    set touched [touched_nets $block $before]
    # 7a. clock nets that the stage changes keep their routed length
    # Run final-6: step 3 sized two leaves under u_gate_loops_u_cell_tree_level1_6 to clkbuf_16, the
    # legalization moved them by up to 22 um, and the route of that net between the kept wires took its
    # extracted capacitance at the aged corner from 154 to 306 fF. The input transition of its leaves rose
    # from 0.28 to 0.51 ns, the launch clock of u_fll.operand_recip came 0.31 ns later, and the worst setup
    # path went from -1.87 to -2.21 ns with its data path unchanged. The detour rounds leave clock nets out,
    # so each changed clock net's routed length is kept here, and a clock net that the route makes more than
    # a quarter and 20 um longer is routed again along a guide over its pins' box.
    set clock_lengths [dict create]
    dict for {name net} $touched {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            dict set clock_lengths $name [expr {[wire_length $decoder [$net getWire]] / double($dbu)}]
        }
    }
    puts "pass $pass: changed clock nets with a route before it: [dict size $clock_lengths]"
    guide_touched_nets $touched eco_limits_$pass
    eco_detailed_route $block eco_limits_$pass
    straighten_detours $block eco_limits_straight_$pass 2
    set longer [longer_clock_nets $block $clock_lengths eco_limits_clock_before_$pass]
    if {[llength $longer] > 0} {
        foreach net $longer {
            odb::dbWire_destroy [$net getWire]
            pin_box_guides $net
        }
        eco_detailed_route $block eco_limits_clock_$pass
        longer_clock_nets $block $clock_lengths eco_limits_clock_after_$pass
    }
    antenna_rounds $block eco_limits_$pass
}
puts "repeaters in all passes: $repeaters"
check_placement -verbose
global_connect

estimate_parasitics -placement
write_stage_report eco_limits
write_db $build_dir/eco_limits.odb

# checks again on the routed result, after the database is written, since extraction orders its wires
foreach rc {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $build_dir/eco_limits_after_$rc.spef
}
read_corners eco_limits_after
