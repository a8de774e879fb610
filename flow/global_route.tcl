source flow/settings.tcl
source flow/report.tcl
source flow/clock_slews.tcl
set_thread_count $threads

read_db $build_dir/cts.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_sdc constraints/kanun_demod_flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# worst setup paths on the current parasitics, with each net's guide length against its pins' box
proc net_guide_length {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    return [expr {double($length) / $dbu}]
}
proc report_path_nets {file count} {
    global slow_corner
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    sta::redirect_file_begin $file
    report_checks -path_delay max -corner $slow_corner -group_path_count $count -endpoint_path_count 1 \
        -fields {slew cap fanout net} -digits 3
    sta::redirect_file_end
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set rows {}
    foreach {line name} [regexp -all -inline -line {^.*\s(\S+) \(net\)\s*$} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { continue }
        set box [$net getTermBBox]
        set half [expr {double([$box dx] + [$box dy]) / $dbu}]
        set guide [net_guide_length $net]
        lappend rows [format "%-50s fanout %3d  guide %8.1f um  box half-perimeter %7.1f um" $name \
            [llength [$net getITerms]] $guide $half]
    }
    set channel [open $file a]
    puts $channel "\nnets of these paths: guide length (tiles' long sides) against the pins' box"
    puts $channel [join [lsort -unique $rows] \n]
    close $channel
}

# layer adjustments
# met1 and met2 carry the pin access of dense rows, so they keep the most room back
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose -critical_nets_percentage 10 -resistance_aware

# repair on global-route parasitics
# Setup repair is left to the clock stage's margin and the routed database, since on global-route
# parasitics it made no visible progress in 20 minutes. The repair is followed by a full second
# routing rather than an incremental one, which stopped on congestion (GRT-0232) although the first
# pass had ended without overflow.
estimate_parasitics -global_routing
report_path_nets $report_dir/global_route_paths_first.txt 20
repair_design
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
# The root gates and their enable flops are FIRM from the clock-tree stage, and repair can size one of
# them onto a neighbour (final-10: loops_gate_enable, sized up onto a tap cell, failed the placement
# check after the antenna repair). They are legalized with the other cells and held again after.
set firm_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lappend firm_cells $inst
    }
}
# repeaters that repair drops on a net's route across a macro lie far from the nearest row
detailed_placement -max_displacement $legalize_displacement
foreach inst $firm_cells {
    $inst setPlacementStatus FIRM
}
tee -variable route_log [list global_route -congestion_report_file $report_dir/congestion_repair.rpt -allow_congestion -verbose -critical_nets_percentage 10 -resistance_aware]

# antennas
# The reroute after diode insertion is an incremental global route. Without -allow_congestion it
# restarts its overflow loop each time it takes the non-default rule off one more clock net, and in
# run final-8 it was still doing so after more than an hour. The stage's own routes already allow
# congestion and leave what remains to the detailed router, so the reroute does the same.
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
check_placement -verbose

global_connect
# After antenna repair the router may hold no routes to estimate from (EST-0005), and the stage report
# then times with placement wires, which it says.
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "stage report on placement parasitics: $message"
    estimate_parasitics -placement
}

report_path_nets $report_dir/global_route_paths.txt 20

# the last line of the router's congestion table gives the total overflow
set overflow [lindex [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $route_log] end]
if {$overflow eq ""} {
    error "no congestion table in the global route log"
}
# clock nets by guide length
# A clock net that detours far beyond its pins' bounding box makes its sinks late, which the placement
# estimate before this stage does not show. The longest are listed with the ratio of guide length to
# the bounding box half-perimeter.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set length 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] < 2} {
            continue
        }
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    set box [$net getTermBBox]
    set span [expr {max([$box dx] + [$box dy], 1)}]
    lappend clock_rows [list [$net getName] [expr {double($length) / $dbu}] [expr {double($span) / $dbu}]]
}
if {[llength $clock_rows] == 0} {
    error "no clock nets with guides"
}
set channel [open $report_dir/clock_guides.txt w]
puts $channel "clock nets by guide length (met1 to met4), longest 20"
foreach row [lrange [lsort -real -decreasing -index 1 $clock_rows] 0 19] {
    lassign $row name length span
    puts $channel [format "%-45s guide %7.0f um  bbox half-perimeter %6.0f um  ratio %4.1f" $name $length $span [expr {$length / $span}]]
}
close $channel

report_clock_slews "global route parasitics, clock path limit" 0.5
write_stage_report global_route
set channel [open $report_dir/global_route.txt a]
puts $channel "global route overflow $overflow"
close $channel
write_db $build_dir/global_route.odb
