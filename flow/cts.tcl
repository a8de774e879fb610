source flow/settings.tcl
source flow/report.tcl
source flow/clock_slews.tcl
set_thread_count $threads

read_db $build_dir/place.odb
source flow/timing.tcl
read_sdc constraints/kanun_demod_flow.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc sink_pins {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc place_near {inst x y} {
    set core $::core
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# root gates and their enable flops
# Each gate stands at the centroid of its own sinks. Its enable flop, and any buffer that repair put
# between them, stands beside it.
set root_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend root_gates $inst
    }
}
if {[llength $root_gates] != 3} {
    error "found [llength $root_gates] root clock gates, expected 3"
}
set enable_cells {}
foreach gate $root_gates {
    lassign [centroid [sink_pins [[$gate findITerm GCLK] getNet]]] x y
    place_near $gate $x $y
    set offset [expr {-10 * $dbu}]
    set net [[$gate findITerm GATE] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        place_near $inst [expr {$x + $offset}] $y
        lappend enable_cells $inst
        set offset [expr {$offset - 10 * $dbu}]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    puts [format "root gate %s at %.1f %.1f um, enable %s" [$gate getName] [um $x] [um $y] [[lindex $enable_cells end] getName]]
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst [concat $root_gates $enable_cells] {
    $inst setPlacementStatus FIRM
}

# clock input buffers
# The ports are driven by a weak cell, so each clock gets a strong buffer right at its pin and the
# port net stays a short stub.
foreach port {clk pclk} {
    set port_net [[$block findBTerm $port] getNet]
    set tree_net [odb::dbNet_create $block ${port}_buffered]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $tree_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] ${port}_input_buffer]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $tree_net
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    place_near $buffer [$pin_box xMin] [$pin_box yMin]
}

# cluster trees
# Sinks are split by location, halving along the longer side, until each cluster holds at most the
# level's fanout within the level's diameter, and a buffer at each cluster's centroid drives it. The
# buffers are clustered the same way, with the diameter growing fourfold a level, until one remains.
# Slow-corner clock buffers lose more to a heavy net than to an extra level, so each net is kept light.
proc split_clusters {items size diameter} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && max($dx, $dy) <= $diameter} {
        return [list $items]
    }
    set wanted [expr {max(2, ($count + $size - 1) / $size)}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set left_count [expr {max(1, round(double($count) * ($wanted / 2) / $wanted))}]
    return [concat [split_clusters [lrange $sorted 0 [expr {$left_count - 1}]] $size $diameter] \
        [split_clusters [lrange $sorted $left_count end] $size $diameter]]
}

set branch_nets {}
proc build_tree {name driver_net sinks} {
    global db block dbu clock_cluster_size clock_cluster_diameter clock_branch_size clock_leaf_buffer clock_root_buffer branch_nets
    set current $sinks
    set level 0
    set size $clock_cluster_size
    set diameter [expr {$clock_cluster_diameter * $dbu}]
    while {$level == 0 || [llength $current] > 1} {
        set items [lmap iterm $current {concat [pin_location $iterm] [list $iterm]}]
        set clusters [split_clusters $items $size $diameter]
        set master [$db findMaster [expr {$level == 0 ? $clock_leaf_buffer : $clock_root_buffer}]]
        set next {}
        set index 0
        foreach cluster $clusters {
            set cluster_name ${name}_level${level}_$index
            set net [odb::dbNet_create $block $cluster_name]
            set buffer [odb::dbInst_create $block $master $cluster_name]
            foreach item $cluster {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm X] connect $net
            lassign [centroid [lmap item $cluster {lindex $item 2}]] x y
            place_near $buffer $x $y
            if {$level > 0} {
                $net setSigType CLOCK
                lappend branch_nets [list $net $level]
            }
            lappend next [$buffer findITerm A]
            incr index
        }
        puts [format "%s level %d: %d buffers" $name $level [llength $clusters]]
        set current $next
        set size $clock_branch_size
        set diameter [expr {4 * $diameter}]
        incr level
    }
    foreach iterm $current {
        $iterm connect $driver_net
    }
}

# gated trees
set trunk_nets {}
foreach gate $root_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set name [string map {. _ / _} [$gate getName]]
    build_tree ${name}_tree $gated_net [sink_pins $gated_net]
    lappend trunk_nets $gated_net
}

# ungated branch
# The ungated clk registers, the enable flops among them, hang below a buffer that stands in for a
# gate, so that they land in the same window as the gated registers.
set clk_net [$block findNet clk_buffered]
set gate_clocks [lmap gate $root_gates {$gate findITerm CLK}]
set ungated {}
foreach iterm [sink_pins $clk_net] {
    if {[lsearch -exact $gate_clocks $iterm] < 0} {
        lappend ungated $iterm
    }
}
set standin_net [odb::dbNet_create $block clk_ungated]
$standin_net setSigType CLOCK
set standin [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clk_ungated_standin]
[$standin findITerm X] connect $standin_net
build_tree clk_ungated_tree $standin_net $ungated
set top [[lindex [sink_pins $standin_net] 0] getInst]
place_near $standin {*}[lrange [pin_location [$top findITerm A]] 0 1]
[$standin findITerm A] connect $clk_net
lappend trunk_nets $standin_net

# trunk
# Each gate and the stand-in get their own chain of repeaters from the input buffer, every chain with
# the same number of stages, so that they see nearly equal arrival over light nets.
set input_location [pin_location [[$block findInst clk_input_buffer] findITerm X]]
set trunk_sinks [concat $gate_clocks [list [$standin findITerm A]]]
set longest 0
foreach iterm $trunk_sinks {
    lassign [pin_location $iterm] x y
    set longest [expr {max($longest, abs($x - [lindex $input_location 0]) + abs($y - [lindex $input_location 1]))}]
}
set stages [expr {max(1, int(ceil(double($longest) / ($clock_trunk_stage * $dbu))))}]
set chain 0
foreach iterm $trunk_sinks {
    lassign $input_location x0 y0
    lassign [pin_location $iterm] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    $iterm disconnect
    set driver_net $clk_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set stage_name clk_trunk_${chain}_$stage
        set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $stage_name]
        [$buffer findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block $stage_name]
        [$buffer findITerm X] connect $driver_net
        lappend trunk_nets $driver_net
        # along the channel first, then across it
        set travel [expr {double($length) * $stage / ($stages + 1)}]
        set run [expr {abs($x1 - $x0)}]
        if {$travel <= $run} {
            set x [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $travel)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($travel - $run))}]
        }
        place_near $buffer $x $y
    }
    $iterm connect $driver_net
    incr chain
}
puts "trunk: [llength $trunk_sinks] chains of $stages stages, longest [format %.0f [um $longest]] um"

# pclk tree
set pclk_net [$block findNet pclk_buffered]
build_tree pclk_tree $pclk_net [sink_pins $pclk_net]

# light tree nets
# The clusters bound count and diameter only, and the long upper nets broke the 0.5 ns clock path limit.
# So each tree net over clock_tree_slew on the placement estimate at the aged corner is split in two, the
# far half on a copy of its buffer driven from the same net. The next round reads the net above.
proc tree_net_slew {net} {
    set worst 0.0
    set worst_pin ""
    foreach iterm [sink_pins $net] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin eq ""} {
            error "cts: no timer pin for $name"
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    return [list $worst $worst_pin]
}
proc next_tree_name {prefix} {
    global block
    set index 0
    while {[$block findInst $prefix$index] ne "NULL" || [$block findNet $prefix$index] ne "NULL"} {
        incr index
    }
    return $prefix$index
}
set tree_splits 0
for {set round 1} {1} {incr round} {
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set over {}
    foreach inst [$block getInsts] {
        if {![regexp {^(.*_tree_level)([0-9]+)_[0-9]+$} [$inst getName] -> stem level]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [sink_pins $net]] < 2} {
            continue
        }
        lassign [tree_net_slew $net] slew pin
        if {$slew > $clock_tree_slew} {
            lappend over [list $inst $stem $level $slew $pin]
        }
    }
    puts [format "tree split round %d: %d tree nets over %.2f ns at the aged corner" $round [llength $over] $clock_tree_slew]
    if {![llength $over]} {
        break
    }
    if {$round > $clock_tree_split_rounds} {
        error "cts: [llength $over] tree nets still over $clock_tree_slew ns after $clock_tree_split_rounds rounds of splits"
    }
    foreach item $over {
        lassign $item inst stem level slew pin
        set net [[$inst findITerm X] getNet]
        set loads [sink_pins $net]
        set items [lmap iterm $loads {concat [pin_location $iterm] [list $iterm]}]
        set halves [split_clusters $items [expr {([llength $items] + 1) / 2}] 1e12]
        set copy_name [next_tree_name ${stem}${level}_]
        set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
        set copy_net [odb::dbNet_create $block $copy_name]
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm X] connect $copy_net
        foreach item [lindex $halves 1] {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        if {$level > 0} {
            $copy_net setSigType CLOCK
            lappend branch_nets [list $copy_net $level]
        }
        lassign [centroid [lmap item [lindex $halves 0] {lindex $item 2}]] x0 y0
        place_near $inst $x0 $y0
        lassign [centroid [lmap item [lindex $halves 1] {lindex $item 2}]] x1 y1
        place_near $copy $x1 $y1
        incr tree_splits
        puts [format "  %s: %.3f ns at %s, %d of its %d loads moved to %s" [$inst getName] $slew $pin \
            [llength [lindex $halves 1]] [llength $loads] $copy_name]

        # new top level
        # a gate, the stand-in or a port buffer cannot be copied, so a split top goes below a new buffer
        set parent [[$inst findITerm A] getNet]
        set parent_driver [$parent getFirstOutput]
        if {$parent_driver ne "NULL" && [regexp {_tree_level[0-9]+_[0-9]+$} [[$parent_driver getInst] getName]]} {
            continue
        }
        set top_name [next_tree_name ${stem}[expr {$level + 1}]_]
        set top [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $top_name]
        set top_net [odb::dbNet_create $block $top_name]
        $top_net setSigType CLOCK
        [$top findITerm A] connect $parent
        [$top findITerm X] connect $top_net
        foreach buffer [list $inst $copy] {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $top_net
        }
        place_near $top [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        lappend branch_nets [list $top_net [expr {$level + 1}]]
        puts "  $top_name above [$inst getName] and $copy_name"
    }
}
puts "tree nets split: $tree_splits"

# balance
# The gates that the trunk reaches early, and the stand-in, get extra stages in front of them until
# the mean arrivals of the four groups at the aged corner lie within about half a stage.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing_cmd 1

proc mean_arrival {net} {
    # mean rising arrival at the registers below a trunk sink's output net, at the slow corner
    set pending [list $net]
    set sum 0.0
    set count 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [sink_pins $net] {
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] in {CLOCK SIGNAL}
                && [string match *tree_level* [$inst getName]]} {
                lappend pending [$output getNet]
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] rise max]
            if {$path ne "NULL"} {
                set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
                incr count
            }
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

set balance_sinks [concat $gate_clocks [list [$standin findITerm A]]]
set means {}
foreach iterm $balance_sinks {
    set inst [$iterm getInst]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    lappend means [mean_arrival [$output getNet]]
}
set latest [tcl::mathfunc::max {*}$means]
foreach iterm $balance_sinks mean $means {
    set inst [$iterm getInst]
    set extra [expr {int(round(($latest - $mean) / $clock_stage_delay))}]
    puts [format "group %s: mean arrival %.3f ns, %d extra stages" [$inst getName] $mean $extra]
    lassign [pin_location $iterm] x y
    for {set stage 0} {$stage < $extra} {incr stage} {
        set net [$iterm getNet]
        set name [string map {. _ / _} [$inst getName]]_delay_$stage
        set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $name]
        set delayed [odb::dbNet_create $block $name]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $delayed
        $iterm connect $delayed
        lappend trunk_nets $delayed
        place_near $buffer [expr {$x - (10 + 10 * $stage) * $dbu}] [expr {$y + 10 * $dbu}]
    }
}

# trunk rule
# The trunk is the clk port's net, the net from the input buffer to the gates, and each gate's output
# net up to the first buffer of its tree. It runs at twice the minimum width and spacing, and as a
# non-leaf clock net it is held to met3 and met4 by the clock layer range.
lappend trunk_nets [[$block findBTerm clk] getNet] $clk_net
create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
foreach net $trunk_nets {
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk nets: [lmap net $trunk_nets {$net getName}]"

# branch rule
# The long nets between tree buffers, from the second level up, take the trunk's rule too. In run
# final-2 the trunk nets, which had it, routed within 1.1 times their bounding box, while branch nets
# without it detoured in the congested middle of the channel, one of them to 5.4 times (6.4 mm,
# 1.23 pF), which put its sinks 2.9 ns late. The global router gives up the rule of a net that stays in
# congestion, one net at a time, and reroutes everything after each, so the rule goes only where it pays:
# not on the short first-level nets and not on the pclk tree, which lies in the APB gap beside the
# congested pin edge of the south history macro (run final-3a gave up the rule of two pclk nets there,
# after a full round of the router each).
set ruled 0
foreach item $branch_nets {
    lassign $item net level
    if {$level >= $clock_branch_rule_level && ![string match pclk_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr ruled
    }
}
puts "branch nets with the trunk rule: $ruled"

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# timing after the tree
# The port budgets count from the mean clock arrival, so the constraints are read again now that
# the tree is built.
set ::clock_tree_built 1
read_sdc constraints/kanun_demod_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_clock_slews "placement estimate, clock path limit" 0.5
write_stage_report cts
write_db $build_dir/cts.odb
