source flow/settings.tcl
source flow/report.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
source flow/libraries.tcl
read_verilog $build_dir/synth.v
link_design $design_top
source flow/timing.tcl
read_sdc constraints/kanun_demod_flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# macros by master, in name order
set delay_macros {}
set history_macros {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] \
        $delay_master {dict set delay_macros [$inst getName] $inst} \
        $history_master {dict set history_macros [$inst getName] $inst}
}
set delay_names [lsort -dictionary [dict keys $delay_macros]]
set history_names [lsort -dictionary [dict keys $history_macros]]
if {[llength $delay_names] != 4 || [llength $history_names] != 2} {
    error "expected four $delay_master and two $history_master, found [llength $delay_names] and [llength $history_names]"
}
set delay_lib_master [[dict get $delay_macros [lindex $delay_names 0]] getMaster]
set history_lib_master [[dict get $history_macros [lindex $history_names 0]] getMaster]
set delay_width [$delay_lib_master getWidth]
set delay_height [$delay_lib_master getHeight]
set history_width [$history_lib_master getWidth]
set history_height [$history_lib_master getHeight]

# The router's cells are squares of gcell_size from the die origin. A macro edge that enters such a cell
# by about 0.8 um left the channel routable, while 2.5 and 3.6 um overflowed, so the channel-facing edge
# of each macro is set by whole rows to enter its cell by macro_edge_cut.
proc cut_miss {edge macro_side} {
    set gcell [dbu $::gcell_size]
    set into [expr {$edge % $gcell}]
    if {$macro_side eq "above"} {
        set into [expr {($gcell - $into) % $gcell}]
    }
    return [expr {abs($into - [dbu $::macro_edge_cut])}]
}

proc settle_row {flush height row} {
    global row_height
    set best_miss 1e9
    for {set step 0} {$step < 4} {incr step} {
        if {$row eq "south"} {
            set y [expr {$flush + $step * $row_height}]
            set miss [cut_miss [expr {$y + $height}] below]
        } else {
            set y [expr {$flush - $step * $row_height}]
            set miss [cut_miss $y above]
        }
        set miss [expr {$miss + 10 * $step}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best_y $y
        }
    }
    return $best_y
}

# core outline
set core_w [expr {round($core_width * $dbu / $site_width) * $site_width}]
set core_x0 [expr {int(ceil($die_margin * $dbu / $site_width)) * $site_width}]

set first_row [expr {int(ceil($die_margin * $dbu / $row_height))}]
set best_miss 1e9
for {set row $first_row} {$row < $first_row + 12} {incr row} {
    set y [expr {$row * $row_height}]
    set miss [expr {[cut_miss [expr {$y + $delay_height}] below] + 10 * ($row - $first_row)}]
    if {$miss < $best_miss} {
        set best_miss $miss
        set core_y0 $y
    }
}

set target_rows [expr {round(($core_w / $core_aspect - $delay_height) / $row_height)}]
set best_miss 1e9
for {set rows [expr {$target_rows - 12}]} {$rows <= $target_rows + 12} {incr rows} {
    set y [expr {$core_y0 + $rows * $row_height}]
    set miss [expr {[cut_miss $y above] + 10 * abs($rows - $target_rows)}]
    if {$miss < $best_miss} {
        set best_miss $miss
        set north_y $y
    }
}
# the core ends on a whole row, just above the north delay macros
set core_y1 [expr {$north_y + ($delay_height + $row_height - 1) / $row_height * $row_height}]
set core_x1 [expr {$core_x0 + $core_w}]

# The south margin is set by the macro edge rule, the other three by die_margin, which keeps the die
# inside the outline of the sign-off limits.
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [um [expr {$core_x1 + $core_x0}]] [um [expr {$core_y1 + $core_x0}]]] \
    -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
make_tracks

# macro rows
# Each row holds, from the west, two delay-line macros and a history macro, with one macro of each
# delay bank per row. Port 0 faces the channel, and the west-end macros are mirrored so that their
# port-0 side pins face a gap.
set north_gap [expr {($core_w - 2 * $delay_width - $history_width) / 2 / $site_width * $site_width}]
set south_gap [expr {int(ceil($macro_gap * $dbu / $site_width)) * $site_width}]
set apb_gap [expr {$core_w - 2 * $delay_width - $history_width - $south_gap}]
if {$north_gap < [dbu $macro_gap] || $apb_gap < [dbu $macro_gap]} {
    error "core width [um $core_w] um leaves no room for the macro gaps"
}
set history_top_row [expr {$core_y0 + ($core_y1 - $history_height - $core_y0) / $row_height * $row_height}]
set history_north_y [settle_row $history_top_row $history_height north]
set history_south_y [settle_row $core_y0 $history_height south]
set delay_south_y [settle_row $core_y0 $delay_height south]
set delay_north_y [settle_row $north_y $delay_height north]

set placements [list \
    [lindex $delay_names 0] $core_x0 $delay_north_y MY \
    [lindex $delay_names 2] [expr {$core_x0 + $delay_width + $north_gap}] $delay_north_y R0 \
    [lindex $history_names 0] [expr {$core_x1 - $history_width}] $history_north_y R0 \
    [lindex $delay_names 1] $core_x0 $delay_south_y R180 \
    [lindex $delay_names 3] [expr {$core_x0 + $delay_width + $south_gap}] $delay_south_y MX \
    [lindex $history_names 1] [expr {$core_x1 - $history_width}] $history_south_y MX]
foreach {name x y orientation} $placements {
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance

# gaps between macros
# The placer would fill the gaps with logic that then crowds their mouths, so each gets a soft
# blockage. The widened east gap of the south row stays open for the APB pins and the register file,
# under a partial blockage that holds its cells to apb_gap_density percent of its rows.
set channel_low $core_y0
set channel_high $core_y1
foreach row {north south} {
    set boxes {}
    foreach {name x y orientation} $placements {
        set box [[$block findInst $name] getBBox]
        set in_north [expr {[$box yMin] > ($core_y0 + $core_y1) / 2}]
        if {($row eq "north") == $in_north} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
        lassign [lindex $boxes $index] left_x0 left_y0 left_x1 left_y1
        lassign [lindex $boxes $index+1] right_x0 right_y0 right_x1 right_y1
        set gap_x0 [um $left_x1]
        set gap_x1 [um $right_x0]
        if {$row eq "north"} {
            set blockage [list $gap_x0 [um [expr {min($left_y0, $right_y0)}]] $gap_x1 [um $core_y1]]
            if {$index == 0} {
                set scan_region "top:$gap_x0-$gap_x1"
            }
        } else {
            set blockage [list $gap_x0 [um $core_y0] $gap_x1 [um [expr {max($left_y1, $right_y1)}]]]
            if {$index == [llength $boxes] - 2} {
                set apb_region "bottom:$gap_x0-$gap_x1"
                create_blockage -region $blockage -max_density $apb_gap_density
                continue
            }
        }
        create_blockage -region $blockage -soft
    }
    foreach box $boxes {
        if {$row eq "north"} {
            set channel_high [expr {min($channel_high, [lindex $box 1])}]
        } else {
            set channel_low [expr {max($channel_low, [lindex $box 3])}]
        }
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell

# pins
proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

set sample_pins [port_names {s_axis_*}]
set symbol_pins [port_names {m_axis_*}]
set apb_pins [port_names {apb_* pclk presetn irq_lock}]
set scan_pins [port_names {scan_* test_mode}]
set placed_pins [concat $sample_pins $symbol_pins $apb_pins $scan_pins clk rst_n]
set loose_pins {}
foreach name [port_names *] {
    if {$name ni $placed_pins} {
        lappend loose_pins $name
    }
}
if {[llength $loose_pins]} {
    error "ports without a side: $loose_pins"
}

set middle [expr {($channel_low + $channel_high) / 2}]
place_pin -pin_name clk -layer $pin_hor_layer -location [list 0 [um $middle]] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_hor_layer -location [list 0 [um [expr {$middle - [dbu 6.8]}]]] -force_to_die_boundary

set channel "[um $channel_low]-[um $channel_high]"
set_io_pin_constraint -pin_names $sample_pins -region left:$channel -group -order
set_io_pin_constraint -pin_names $symbol_pins -region right:$channel -group -order
set_io_pin_constraint -pin_names $apb_pins -region $apb_region
set_io_pin_constraint -pin_names $scan_pins -region $scan_region
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

write_stage_report floorplan
write_db $build_dir/floorplan.odb
