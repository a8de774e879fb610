source flow/settings.tcl

set database $build_dir/global_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
}

# the floorplan stage's database has no scan flops yet and holds the starting utilization
set start [expr {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) eq "floorplan"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc fail {message} {
    global failures
    lappend failures $message
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# outline
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $core_aspect) > 0.03} {
    fail [format "core aspect %.3f, expected %.2f" $aspect $core_aspect]
}

# macro rows
set rows {north {} south {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $delay_master $history_master]} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] > $core_middle ? "north" : "south"}]
    dict lappend rows $row [list [$box xMin] [$inst getName] $master [$inst getOrient] $inst]
}
set delay_names {}
foreach entry [concat {*}[dict values $rows]] {
    if {[lindex $entry 2] eq $delay_master} {
        lappend delay_names [lindex $entry 1]
    }
}
set delay_names [lsort -dictionary $delay_names]
set gaps {}
foreach row {north south} {
    set macros [lsort -integer -index 0 [dict get $rows $row]]
    if {[lmap entry $macros {lindex $entry 2}] ne [list $delay_master $delay_master $history_master]} {
        fail "$row row from the west is [lmap entry $macros {lindex $entry 2}], expected two delay-line macros and a history macro"
        continue
    }
    set expected [expr {$row eq "north" ? {MY R0 R0} : {R180 MX MX}}]
    foreach entry $macros orientation $expected {
        if {[lindex $entry 3] ne $orientation} {
            fail "[lindex $entry 1] in the $row row is [lindex $entry 3], expected $orientation"
        }
    }
    set banks [lsort [lmap entry [lrange $macros 0 1] {expr {[lsearch $delay_names [lindex $entry 1]] / 2}}]]
    if {$banks ne {0 1}} {
        fail "$row row does not hold one macro of each delay bank"
    }

    foreach entry $macros {
        set inst [lindex $entry 4]
        set box [$inst getBBox]
        set core_gap [expr {$row eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {$core_gap < 0 || $core_gap > 3 * $row_height} {
            fail [format "%s is %.2f um from the %s core edge" [$inst getName] [um $core_gap] $row]
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            fail "[$inst getName] is off the placement grid"
        }
        set edge [expr {$row eq "north" ? [um [$box yMin]] : [um [$box yMax]]}]
        set into [expr {fmod($edge, $gcell_size)}]
        if {$row eq "north"} {
            set into [expr {fmod($gcell_size - $into, $gcell_size)}]
        }
        puts [format "%-40s %-6s %-5s channel edge %.2f um into its routing cell" [$inst getName] $row [$inst getOrient] $into]
        if {abs($into - $macro_edge_cut) > 0.5} {
            fail [format "%s channel edge enters its routing cell by %.2f um, expected about %.1f" [$inst getName] $into $macro_edge_cut]
        }
    }

    # gaps and keep-outs
    for {set index 0} {$index < 2} {incr index} {
        set left [[lindex $macros $index 4] getBBox]
        set right [[lindex $macros $index+1 4] getBBox]
        set gap [um [expr {[$right xMin] - [$left xMax]}]]
        if {$gap < $macro_gap} {
            fail [format "%s row gap %d is %.1f um, under %.0f" $row $index $gap $macro_gap]
        }
        dict set gaps $row $index [list [$left xMax] [$right xMin] $gap]
        set covered 0
        set partial {}
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$area xMin] <= [$left xMax] && [$area xMax] >= [$right xMin]
                && [$area yMin] < [$left yMax] && [$area yMax] > [$left yMin]} {
                if {[$blockage isSoft]} {
                    set covered 1
                } elseif {[$blockage getMaxDensity] > 0} {
                    lappend partial [$blockage getMaxDensity]
                }
            }
        }
        set apb_gap [expr {$row eq "south" && $index == 1}]
        if {!$covered && !$apb_gap} {
            fail "$row row gap $index has no soft placement blockage"
        }
        if {$covered && $apb_gap} {
            fail "the APB gap is blocked"
        }
        # The partial blockage steers global placement and is taken out before legalization, so
        # the floorplan stage must carry it and the placed stages are judged on the cells in the gap.
        if {$apb_gap && $start && $partial ne [list [expr {double($apb_gap_density)}]]} {
            fail "the APB gap has partial blockages of {$partial} percent, not one of $apb_gap_density"
        }
        if {$apb_gap && !$start} {
            set gap_x0 [$left xMax]
            set gap_x1 [$right xMin]
            set gap_top [expr {min([$left yMax], [$right yMax])}]
            set gap_rows 0.0
            foreach placement_row [$block getRows] {
                set box [$placement_row getBBox]
                set x0 [expr {max([$box xMin], $gap_x0)}]
                set x1 [expr {min([$box xMax], $gap_x1)}]
                if {$x1 > $x0 && [$box yMax] <= $gap_top} {
                    set gap_rows [expr {$gap_rows + double($x1 - $x0) * [$box dy]}]
                }
            }
            set gap_cells 0.0
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {$x >= $gap_x0 && $x < $gap_x1 && $y < $gap_top} {
                    set gap_cells [expr {$gap_cells + double([$master getWidth]) * [$master getHeight]}]
                }
            }
            if {$gap_rows <= 0} {
                fail "the APB gap has no rows"
            } else {
                set gap_density [expr {100.0 * $gap_cells / $gap_rows}]
                puts [format "APB gap: cells %.0f um2 on %.0f um2 of rows, %.1f%%" \
                    [expr {$gap_cells / $dbu / $dbu}] [expr {$gap_rows / $dbu / $dbu}] $gap_density]
                if {$gap_density > $apb_gap_density} {
                    fail [format "the APB gap holds cells at %.1f%% of its rows, over %d%%" $gap_density $apb_gap_density]
                }
            }
        }
    }
}
if {![dict exists $gaps north 1] || ![dict exists $gaps south 1]} {
    fail "the macro rows are not in place"
    set gaps {north {0 {0 0 0} 1 {0 0 0}} south {0 {0 0 0} 1 {0 0 0}}}
} elseif {[lindex [dict get $gaps south 1] 2] <= [lindex [dict get $gaps south 0] 2]} {
    fail "the south row's east gap is not the widened one"
}

# halos
# Cells are only held to the halos once they are legalized, which shows in their site alignment.
set halo [expr {round($macro_halo * $dbu)}]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        set legal 0
        break
    }
}
puts [expr {$legal ? "cells are legalized and held to the halos" : "cells are not legalized, so only rows are held to the halos"}]
foreach row {north south} {
    foreach entry [dict get $rows $row] {
        set box [[lindex $entry 4] getBBox]
        set x0 [expr {[$box xMin] - $halo + 1}]
        set y0 [expr {[$box yMin] - $halo + 1}]
        set x1 [expr {[$box xMax] + $halo - 1}]
        set y1 [expr {[$box yMax] + $halo - 1}]
        foreach placement_row [$block getRows] {
            if {[overlaps [$placement_row getBBox] $x0 $y0 $x1 $y1]} {
                fail "row [$placement_row getName] enters the halo of [lindex $entry 1]"
                break
            }
        }
        if {!$legal} {
            continue
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
                fail "[$inst getName] is placed in the halo of [lindex $entry 1]"
                break
            }
        }
    }
}

# utilization
set cell_area 0.0
set macro_area 0.0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__s?e?df} [$master getName]]} {
        incr flops
        if {![regexp {__se?df} [$master getName]]} {
            lappend plain_flops [$inst getName]
        }
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $row_area}]
puts [format "utilization %.1f%% (cells and taps over the free rows), signoff utilisation_pct %.1f%% (with macros over the core)" \
    [expr {100 * $utilization}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {$start} {
    if {abs($utilization - $start_utilization) > $start_utilization_tolerance} {
        fail [format "starting utilization %.1f%% is outside %.1f%% +- %.1f" [expr {100 * $utilization}] \
            [expr {100 * $start_utilization}] [expr {100 * $start_utilization_tolerance}]]
    }
} elseif {$utilization > $max_utilization} {
    fail [format "utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# pins
set channel_low [$core yMin]
set channel_high [$core yMax]
foreach entry [dict get $rows south] {
    set channel_low [expr {max($channel_low, [[[lindex $entry 4] getBBox] yMax])}]
}
foreach entry [dict get $rows north] {
    set channel_high [expr {min($channel_high, [[[lindex $entry 4] getBBox] yMin])}]
}
set middle [expr {($channel_low + $channel_high) / 2}]
set north_gaps [list [lrange [dict get $gaps north 0] 0 1] [lrange [dict get $gaps north 1] 0 1]]
set apb_span [lrange [dict get $gaps south 1] 0 1]

foreach term [$block getBTerms] {
    set name [$term getName]
    set box [$term getBBox]
    set pins [$term getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        fail "pin $name is not placed"
        continue
    }
    set layers [lsort -unique [lmap shape [[lindex $pins 0] getBoxes] {[$shape getTechLayer] getName}]]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    if {[$term getSigType] in {POWER GROUND}} {
        if {$layers ne "met5"} {
            fail "supply pin $name is on $layers, expected met5"
        }
        continue
    }
    if {[llength [lsearch -all -inline -not -regexp $layers "^($pin_hor_layer|$pin_ver_layer)\$"]]} {
        fail "pin $name is on $layers"
    }
    switch -glob -- $name {
        clk - rst_n {
            set expected west
            if {abs($y - $middle) > 0.05 * ($channel_high - $channel_low)} {
                fail [format "pin %s is %.1f um from the middle of the west edge" $name [um [expr {abs($y - $middle)}]]]
            }
        }
        s_axis_* {
            set expected west
        }
        m_axis_* {
            set expected east
        }
        apb_* - pclk - presetn - irq_lock {
            set expected south
            if {$x < [lindex $apb_span 0] || $x > [lindex $apb_span 1]} {
                fail "pin $name is outside the APB gap"
            }
        }
        scan_* - test_mode {
            set expected north
            set within 0
            foreach span $north_gaps {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                    set within 1
                }
            }
            if {!$within} {
                fail "pin $name is not over a gap of the north row"
            }
        }
        default {
            set expected none
        }
    }
    if {$side ne $expected} {
        fail "pin $name is on the $side side, expected $expected"
    }
    if {$side in {west east} && ($y < $channel_low || $y > $channel_high)} {
        fail "pin $name is not beside the channel"
    }
}

# flow settings
if {$signal_layers ne "met1-met4"} {
    fail "signal routing layers are $signal_layers, expected met1-met4"
}
if {[lindex [split $clock_layers -] 1] ni {met3 met4}} {
    fail "clock routing reaches [lindex [split $clock_layers -] 1], above met4"
}
if {[lsort [list $pin_hor_layer $pin_ver_layer]] ne {met2 met3}} {
    fail "pins are on $pin_hor_layer and $pin_ver_layer, expected met2 and met3"
}

# scan
if {$start} {
    set plain_flops {}
}
if {$scan_chains != 16} {
    fail "the flow builds $scan_chains scan chains, expected 16"
}
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] of $flops flip-flops have no scan input, such as [lindex $plain_flops 0]"
}

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED on $database"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "floorplan check passed on $database"
