# ECO, tenth stage: the clock arrival at the port registers, clock nets over the slew limit and SRAM
# outputs over their capacitance limit, on the routed database of eco_limits.
#
# Run final-10's sign-off found three misses that the stages before leave in place:
# - Port registers of clk clocked early: the input stage's registers hang on the ungated branch of the
#   tree, whose stand-in delays did not reach the gate and delays of the gated branches in that run.
#   beat_valid was 0.767 ns before the mean of the 151 port registers at ss_100C_1v60_aged, against the
#   0.5 ns that sign-off allows, and five more were over. The specification (Clocks, resets and modes)
#   puts every clk register in one window.
# - The pclk net of the second tree level, one clkbuf_16 driving eight level-one buffers spread over
#   540 x 515 um on the trunk rule, carried 0.74 pF, so that its loads saw 1.34 ns of transition at
#   the aged corner (limit 1.0 ns). eco_limits leaves clock nets out of its sizing.
# - Three SRAM data outputs over the SRAM's 27.56 fF (up to 35.3 fF): in eco_limits, antenna diodes and
#   the route of the last pass lengthened them after its first step had buffered the outputs then over,
#   and its timer here does not name every output over the limit (step 3).
#
# The stage delays early port registers by a clock buffer, gives a delayed register whose own output
# then misses setup a buffer beside it, splits each clock net over the slew target between its driver
# and a copy of it (same level of the tree), buffers each SRAM output near its limit beside the pin,
# repairs hold, and routes the changed nets between the kept wires with the detour and antenna rounds of
# the earlier stages.
set eco_input eco_limits.odb
source flow/eco_common.tcl
source flow/route_resume.tcl
resume_in_session

# targets of this stage
# Arrival at the aged corner, as the timer of this session gives it at the register's clock pin, counts
# against the mean arrival of the port registers of the same clock, from which sign-off allows a block
# with macros 3% of the period or 0.5 ns, whichever is more (0.5 ns for clk, 1.2 ns for pclk). Sign-off
# reads beat_valid 0.15 ns further from the mean than this session does (0.767 against 0.619 ns in
# final-10, where the earliest register that sign-off passed read 0.336 ns here), so
# a register more than port_margin inside that bound before the mean is delayed, and its group aims at
# port_aim before the mean. The aim stays near the window's edge, since each delay moves the mean: in
# the first trial of this stage, with a window of 0.22 ns and an aim of 0.08 ns, each of its three rounds
# found more registers before the window (51, 27, 19) and the mean rose by 0.135 ns.
set port_margin 0.22
set port_aim 0.15
proc port_window {clock} {
    global port_margin
    set period [get_property [get_clocks $clock] period]
    return [expr {max(0.5, 0.03 * $period) - $port_margin}]
}
# ports that carry no data to or from a port register: clocks, resets, scan enable and test mode
set held_ports {clk pclk rst_n presetn scan_en test_mode}
# delay cells tried, shortest first, for each group of early registers
set port_delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
# the transition at a delayed clock pin, at the aged corner, stays under this (about 140 ps at typical)
set port_delay_slew 0.30
# a delayed register whose output then has less setup slack than this drives a buffer beside it
set q_margin 0.05
set q_buffer sky130_fd_sc_hd__buf_8
# a clock net whose loads see more transition than this at the aged corner is split (the constraints'
# clock path limit is 0.5 ns; the margin is for the fill and the route of the changed nets)
set clock_slew_target 0.45
set output_buffer sky130_fd_sc_hd__buf_4

exec env EXTRACT_DB=$build_dir/eco_limits.odb EXTRACT_TAG=eco_trim_before openroad -exit -no_init \
    flow/extract.tcl > $build_dir/logs/eco_trim_extract.log 2>@1
read_corners eco_trim_before

set before [cell_states $block]
set dbu [$block getDbUnitsPerMicron]
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# the nearest point to (x, y), in database units, where a cell of the given width stands in a row and
# outside every macro (as in eco_limits)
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
    if {$best eq ""} {
        error "eco_trim: no row point near ($x, $y)"
    }
    return [lrange $best 1 2]
}
proc microns {point} {
    global dbu
    return [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}
proc db_net_of {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}
# pins over a limit at the aged corner, from the timer's report
proc violators {kind} {
    global slow_corner report_dir
    set report $report_dir/eco_trim_$kind.rpt
    report_check_types -$kind -violators -corner $slow_corner > $report
    set pins {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(?:-[0-9.]+\s+)?\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $file
    return [lsort -unique $pins]
}
proc db_inst_of {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco_trim: no instance $name in the database"
    }
    return $inst
}
proc get_db_net_of_pin {pin_name} {
    global block
    set net [db_net_of $block [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
    if {$net eq "NULL"} {
        error "eco_trim: no database net on $pin_name"
    }
    return $net
}
proc clock_pin_of {cell_name} {
    return [get_pins -quiet $cell_name/CLK]
}

# loads of a net over the fanout limit: its driver, its loads other than diodes (distance from the
# driver, timer pin, x, y) and its diodes
set fanout_limit 16
proc fanout_loads {name} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$driver eq ""} {
        error "eco_trim: fanout violator $name is not in the timer's netlist"
    }
    set driver_iterm [sta::sta_to_db_pin $driver]
    set driver_box [[$driver_iterm getInst] getBBox]
    set loads {}
    set diodes {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            lappend diodes [$iterm getInst]
            continue
        }
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]
        lappend loads [list $distance $pin [$box xMin] [$box yMin]]
    }
    return [list $driver_iterm $loads $diodes]
}

# 0. diodes beyond the fanout limit
# One net of final-13 carried 33 diodes for a single load, an SRAM address pin, whose small gate area
# sets a high ratio on a long wire. Each macro pin of a net over the limit gets a buffer beside it, as in
# eco_limits, so that the long wire ends on the buffer's input. The net then keeps the diodes nearest its
# loads, up to two below the limit once step 3b has split it, and the antenna rounds below judge its
# routed wire again. This happens before the incremental global router starts: with the diodes taken
# off after it and the SRAM pin still on the long wire, its antenna repair crashed (signal 11 in
# RepairAntennas::setDiodeLoc).
set diode_nets [dict create]
foreach name [violators max_fanout] {
    lassign [fanout_loads $name] driver_iterm loads diodes
    set staying [expr {[llength $loads] >= $fanout_limit - 4 ? [llength $loads] / 2 + 1 : [llength $loads]}]
    if {$staying + [llength $diodes] <= $fanout_limit - 2} {
        continue
    }
    foreach item $loads {
        set iterm [sta::sta_to_db_pin [lindex $item 1]]
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$iterm getBBox]
        set macro_box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set y [expr {$y - [$macro_box yMin] < [$macro_box yMax] - $y ? [$macro_box yMin] - 3 * $dbu : [$macro_box yMax] + 3 * $dbu}]
        set pin_name [get_full_name [lindex $item 1]]
        set buffer_name [string map {. _ / _ [ _ ] _} $pin_name]_fanout_buffer
        insert_buffer -buffer_cell $output_buffer -load_pins [list [lindex $item 1]] -location [microns [list $x $y]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts "  $name: macro pin $pin_name takes $buffer_name beside it"
    }
    set ranked {}
    foreach diode $diodes {
        set box [$diode getBBox]
        set nearest ""
        foreach item $loads {
            set distance [expr {abs([$box xMin] - [lindex $item 2]) + abs([$box yMin] - [lindex $item 3])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        lappend ranked [list $nearest $diode]
    }
    set kept [expr {max(0, $fanout_limit - 2 - $staying)}]
    set net [$driver_iterm getNet]
    dict set diode_nets [$net getName] $net
    set removed 0
    foreach item [lrange [lsort -integer -index 0 $ranked] $kept end] {
        odb::dbInst_destroy [lindex $item 1]
        incr removed
    }
    puts [format "  %s: %d of its %d diodes taken off" $name $removed [llength $diodes]]
}
puts "nets whose diodes were taken off: [dict size $diode_nets]"

# The incremental global router starts before the edits, so that it routes the nets they create.
global_route -start_incremental

# 0b. ungated branch
# The clock tree stage balances the stand-in's branch against the gates on placement-estimated wires in
# whole clkbuf_16 stages. On final-13's routed wires its earliest register (the reset synchronizer's
# first stage, 3.851 ns at the aged corner) came 0.32 ns before the gated trees' earliest, and it set the
# skew. While that lead is over half a stage, the branch's top buffer takes one more clkbuf_16 ahead of it.
proc tree_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend pending [$output getNet]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend registers [$inst getName]
            }
        }
    }
    return $registers
}
proc earliest {names} {
    set best ""
    foreach name $names {
        set pin [clock_pin_of $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK]
        }
        if {$pin eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && ($best eq "" || $arrival < $best)} {
            set best $arrival
        }
    }
    return $best
}
set standin [$block findInst clk_ungated_standin]
set ungated_top [[[$standin findITerm X] getNet] getITerms]
set top_buffer ""
foreach iterm $ungated_top {
    if {[$iterm isInputSignal]} {
        set top_buffer [$iterm getInst]
    }
}
if {$top_buffer eq ""} {
    error "eco_trim: the stand-in drives no buffer"
}
set ungated_first [earliest [tree_registers [[$standin findITerm X] getNet]]]
set gated_first ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        set first [earliest [tree_registers [[$inst findITerm GCLK] getNet]]]
        if {$gated_first eq "" || $first < $gated_first} {
            set gated_first $first
        }
    }
}
puts [format "earliest register: ungated branch %.3f ns, gated trees %.3f ns" $ungated_first $gated_first]
if {$gated_first - $ungated_first > 0.5 * $clock_stage_delay} {
    set box [$top_buffer getBBox]
    set point [row_point [$box xMin] [expr {[$box yMin] + 3 * $dbu}] 0]
    insert_buffer -load_pins [list [get_full_name [get_pins [$top_buffer getName]/A]]] -buffer_cell $clock_root_buffer \
        -location [microns $point] -buffer_name clk_ungated_standin_delay_eco -net_name clk_ungated_standin_delay_eco_net
    set eco_net [[$top_buffer findITerm A] getNet]
    $eco_net setSigType CLOCK
    puts "ungated branch: [[[$eco_net getFirstOutput] getInst] getName] ahead of [$top_buffer getName]"
    puts [format "earliest register of the ungated branch now %.3f ns" [earliest [tree_registers [[$standin findITerm X] getNet]]]]
}

# 1. port registers clocked early
# The port registers are the endpoints of timed paths from the data inputs and the startpoints of
# timed paths to the outputs. The paths are collected before any other query, since a timing query
# rebuilds the paths that the list refers to.
proc port_registers {} {
    global held_ports
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $held_ports} {
            lappend inputs $port
        }
    }
    set pins {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $path endpoint]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $path startpoint]
    }
    set registers [dict create]
    foreach pin $pins {
        # a port, where a path starts or ends outside the block
        if {[string first / [get_full_name $pin]] < 0} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set clock_pin [clock_pin_of $name]
        if {$clock_pin eq ""} {
            continue
        }
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        dict set registers $name [get_name [lindex $clocks 0]]
    }
    return $registers
}
proc arrival_of {name} {
    return [get_property [clock_pin_of $name] arrival_max_rise]
}
proc mean_arrivals {registers} {
    set sums [dict create]
    set counts [dict create]
    dict for {name clock} $registers {
        dict incr counts $clock
        dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + [arrival_of $name]}]
    }
    set means [dict create]
    dict for {clock sum} $sums {
        dict set means $clock [expr {$sum / [dict get $counts $clock]}]
    }
    return $means
}
proc report_port_arrivals {registers tag} {
    set means [mean_arrivals $registers]
    dict for {clock mean} $means {
        set early ""
        set late ""
        dict for {name c} $registers {
            if {$c ne $clock} {
                continue
            }
            set offset [expr {[arrival_of $name] - $mean}]
            if {$early eq "" || $offset < [lindex $early 1]} {
                set early [list $name $offset]
            }
            if {$late eq "" || $offset > [lindex $late 1]} {
                set late [list $name $offset]
            }
        }
        puts [format "%s: clock %s, mean arrival of its port registers %.3f ns; earliest %s %+.3f, latest %s %+.3f" \
            $tag $clock $mean [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1]]
    }
    return $means
}

set registers [port_registers]
puts "port registers: [dict size $registers]"
if {[dict size $registers] == 0} {
    error "eco_trim: no port registers found"
}
set means [report_port_arrivals $registers eco_trim_before]

# The delay cell of a group: the one whose average arrival over the group comes nearest the aim, with
# the transition at the group's clock pins under port_delay_slew and no register beyond the window
# after the mean. Nets that this stage changes are timed without their new wires until the route, so the
# figures of the session are those of the cells and the kept wires.
proc pick_delay {buffer_name names clock} {
    global port_delay_cells port_delay_slew port_aim registers
    set best ""
    foreach cell $port_delay_cells {
        replace_cell $buffer_name $cell
        set mean [dict get [mean_arrivals $registers] $clock]
        set aim [expr {$mean - $port_aim}]
        set arrivals [lmap name $names { arrival_of $name }]
        set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $names]}]
        set slew [tcl::mathfunc::max {*}[lmap name $names { get_property [clock_pin_of $name] slew_max }]]
        if {$slew > $port_delay_slew || [tcl::mathfunc::max {*}$arrivals] > $mean + [port_window $clock]} {
            continue
        }
        set miss [expr {abs($arrival - $aim)}]
        if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $cell $miss $arrival $slew $aim]
        }
    }
    if {$best eq ""} {
        error "eco_trim: no delay cell for $buffer_name keeps its transition under $port_delay_slew ns"
    }
    replace_cell $buffer_name [lindex $best 0]
    return $best
}

# Rounds: each delay moves the mean, so registers that were inside the window may fall out of it, and
# a group already delayed takes another cell.
set delay_groups [dict create]
for {set round 1} {$round <= 3} {incr round} {
    set means [mean_arrivals $registers]
    set groups [dict create]
    dict for {name clock} $registers {
        if {[dict get $means $clock] - [arrival_of $name] > [port_window $clock]} {
            set net [get_db_net_of_pin [get_full_name [clock_pin_of $name]]]
            dict lappend groups [$net getName] $name
        }
    }
    puts "round $round: port registers before the window: [llength [concat {*}[dict values $groups]]]"
    if {[dict size $groups] == 0} {
        break
    }
    dict for {net_name names} $groups {
        set net [$block findNet $net_name]
        set leaf [[$net getFirstOutput] getInst]
        set clock [dict get $registers [lindex $names 0]]
        if {[dict exists $delay_groups [$leaf getName]]} {
            # the registers hang on a delay cell of an earlier round
            set buffer_name [$leaf getName]
            dict set delay_groups $buffer_name [lsort -unique [concat [dict get $delay_groups $buffer_name] $names]]
            set where "again"
        } else {
            # The delay cell drives the early registers of the net, beside them, so that only the leaf
            # net and the cell's own net are routed again. In the first run of this stage the cells
            # stood ahead of the leaf buffers whose loads were mostly early; the route of the changed
            # level-two net of the ungated branch (clk_ungated_tree_level2_2_net, whose rule the global
            # router dropped for congestion) then took its loads to 1.4 to 1.8 ns of transition and the
            # registers below it 1.2 ns late, with hold misses of 0.54 ns at the aged corner.
            set sinks [expr {[llength [$net getITerms]] - 1}]
            set buffer_name [string map {. _ / _ [ _ ] _ \\ _ $ _} [$leaf getName]]_port_delay
            set load_pins [lmap name $names { get_full_name [clock_pin_of $name] }]
            set where "on [llength $names] of the [$leaf getName] net's $sinks loads"
            set xs 0
            set ys 0
            foreach name $names {
                lassign [[db_inst_of $block $name] getLocation] x y
                incr xs $x
                incr ys $y
            }
            set point [row_point [expr {$xs / [llength $names]}] [expr {$ys / [llength $names]}] 0]
            insert_buffer -load_pins $load_pins -buffer_cell [lindex $port_delay_cells 0] -location [microns $point] \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
            # the name that the buffer got (insert_buffer may add a number to the names given)
            set net [get_db_net_of_pin [lindex $load_pins 0]]
            set buffer_name [[[$net getFirstOutput] getInst] getName]
            $net setSigType CLOCK
            dict set delay_groups $buffer_name $names
        }
        set before_arrival [tcl::mathfunc::min {*}[lmap name $names { arrival_of $name }]]
        lassign [pick_delay $buffer_name [dict get $delay_groups $buffer_name] $clock] cell miss arrival slew aim
        puts [format "  %s (%s) %s: earliest %.3f, now %.3f on average, aim %.3f, transition %.3f ns" \
            $buffer_name $cell $where $before_arrival $arrival $aim $slew]
    }
}
set delayed [lsort -unique [concat {*}[dict values $delay_groups]]]
puts "port registers delayed: [llength $delayed] in [dict size $delay_groups] groups"
set means [report_port_arrivals $registers eco_trim_delayed]

# 1b. a delayed register whose output now misses setup drives a buffer beside it
set q_buffers 0
foreach name $delayed {
    set q [get_pins -quiet $name/Q]
    if {$q eq ""} {
        continue
    }
    set slack [get_property $q slack_max]
    if {$slack eq "" || $slack >= $q_margin} {
        continue
    }
    set inst [db_inst_of $block $name]
    set box [$inst getBBox]
    set buffer_name [string map {. _ / _ [ _ ] _ \\ _ $ _} $name]_q_buffer
    insert_buffer -net [get_full_name [get_nets -of_objects $q]] -buffer_cell $q_buffer \
        -location [microns [row_point [$box xMax] [$box yMin] 0]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr q_buffers
    puts [format "  %s/Q had %.3f ns of setup slack after the delay: it drives %s" $name $slack $buffer_name]
}
puts "register outputs buffered: $q_buffers"

# 2. clock nets over the transition target, split between the driver and a copy of it
# The loads are split into two groups around the two loads furthest apart, and the copy, driven from
# the driver's input net, drives the group further from the driver. Its net takes the original's
# non-default rule.
proc split_loads {loads} {
    set points [dict create]
    foreach iterm $loads {
        set box [$iterm getBBox]
        dict set points $iterm [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set seeds ""
    set far -1
    foreach a $loads {
        foreach b $loads {
            lassign [dict get $points $a] ax ay
            lassign [dict get $points $b] bx by
            set d [expr {abs($ax - $bx) + abs($ay - $by)}]
            if {$d > $far} {
                set far $d
                set seeds [list [dict get $points $a] [dict get $points $b]]
            }
        }
    }
    for {set round 0} {$round < 10} {incr round} {
        set groups [list {} {}]
        foreach iterm $loads {
            lassign [dict get $points $iterm] x y
            set distances [lmap seed $seeds { expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])} }]
            set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
            lset groups $index [concat [lindex $groups $index] [list $iterm]]
        }
        set seeds {}
        foreach group $groups {
            set xs [lmap iterm $group { lindex [dict get $points $iterm] 0 }]
            set ys [lmap iterm $group { lindex [dict get $points $iterm] 1 }]
            lappend seeds [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    return [list $groups $seeds]
}
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin eq ""} {
            error "eco_trim: clock net load $name is not in the timer's netlist"
        }
        if {[get_property $pin slew_max] > $clock_slew_target} {
            dict set clock_nets [$net getName] $net
            break
        }
    }
}
puts "clock nets with a load over $clock_slew_target ns: [dict size $clock_nets]"
set split 0
dict for {net_name net} $clock_nets {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0]
    if {$input eq "" || [$input getNet] eq "NULL" || [$master getName] ni {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}} {
        puts "  clock net $net_name ([$inst getName], [$master getName]) is not driven by a clock buffer: left"
        continue
    }
    set loads [lmap iterm [$net getITerms] { if {$iterm ne $driver} { set iterm } else { continue } }]
    if {[llength $loads] < 2} {
        continue
    }
    lassign [split_loads $loads] parts seeds
    set box [$inst getBBox]
    set distances [lmap seed $seeds { expr {abs([lindex $seed 0] - [$box xMin]) + abs([lindex $seed 1] - [$box yMin])} }]
    set index [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]
    set moved [lindex $parts $index]
    set copy_name [$inst getName]_split
    set copy [odb::dbInst_create $block $master $copy_name]
    set point [row_point {*}[lindex $seeds $index] [$master getWidth]]
    $copy setLocation {*}$point
    $copy setPlacementStatus PLACED
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $copy_net
    }
    incr split
    puts [format "  clock net %s (%s): %d of its %d loads moved to %s at (%.0f, %.0f)" $net_name [$master getName] \
        [llength $moved] [llength $loads] $copy_name {*}[microns $point]]
}
puts "clock nets split: $split"

# 3. SRAM outputs near their capacitance limit drive one buffer beside the pin
# The SRAM views allow 27.56 fF on a data output. Final-10's sign-off found three outputs over it, and in
# the second run of this stage, which buffered only the outputs over the limit in this session's timer,
# sign-off found u_delay.u_ram0.u_macro/dout0[0] at 27.80 fF, the same figure as this stage's extraction,
# which the timer's report here had not named. Every SRAM output whose net carries more than
# sram_cap_share of the limit on the maximum extraction now takes a buffer beside its pin.
set sram_cap_limit 0.02756
set sram_cap_share 0.85
proc net_capacitance {net} {
    global report_dir
    set report $report_dir/eco_trim_net.rpt
    report_net -digits 5 [get_full_name $net] > $report
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "eco_trim: no capacitance in the report of net [get_full_name $net]"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}
set buffered_outputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin eq ""} {
            error "eco_trim: SRAM output $name is not in the timer's netlist"
        }
        set capacitance [net_capacitance [get_nets -of_objects $pin]]
        if {$capacitance <= $sram_cap_share * $sram_cap_limit} {
            continue
        }
        set pin_box [$iterm getBBox]
        set macro_box [$inst getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$py - [$macro_box yMin] < [$macro_box yMax] - $py} {
            set by [expr {[$macro_box yMin] - 3 * $dbu}]
        } else {
            set by [expr {[$macro_box yMax] + 3 * $dbu}]
        }
        set buffer_name [string map {. _ / _ [ _ ] _} $name]_trim_buffer
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell $output_buffer \
            -location [microns [list $px $by]] -buffer_name $buffer_name -net_name ${buffer_name}_net
        incr buffered_outputs
        puts [format "  %s (%.2f fF) drives %s beside it" $name [expr {1000 * $capacitance}] $buffer_name]
    }
}
puts "SRAM outputs buffered: $buffered_outputs"

# 3b. nets over the fanout limit
# Antenna diodes are loads, and after eco_limits in final-13 repair buffers of the timing-driven
# placement drove 17 and 18 loads with them (limit 16), which no earlier stage mends. repair_design
# split them with clock delay cells of unit drive, which then drove 0.2 pF at 3.1 ns of transition. Here
# the farther half of each such net's loads, diodes left in place, moves to a buf_4 at their centroid,
# so that both halves keep room for the diodes of the antenna rounds below.
set fanout_split 0
foreach name [violators max_fanout] {
    lassign [fanout_loads $name] driver_iterm loads diodes
    if {[llength $loads] < $fanout_limit - 4} {
        continue
    }
    set moved [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set xs [lmap item $moved { lindex $item 2 }]
    set ys [lmap item $moved { lindex $item 3 }]
    set point [row_point [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 0]
    set buffer_name [string map {. _ / _ [ _ ] _ \\ _ $ _} [[$driver_iterm getInst] getName]]_fanout_split
    insert_buffer -load_pins [lmap item $moved { lindex $item 1 }] -buffer_cell $output_buffer \
        -location [microns $point] -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr fanout_split
    puts [format "  %s: %d of its %d loads moved to %s at (%.0f, %.0f)" $name [llength $moved] [llength $loads] \
        $buffer_name {*}[microns $point]]
}
set fanout_left [violators max_fanout]
puts "nets over the fanout limit split: $fanout_split, pins still over it: [llength $fanout_left] $fanout_left"

# 3c. data nets near the transition limit
# eco_limits leaves nets between its 0.9 ns target and the 1.0 ns limit, and this stage's route takes
# out and lays again every wire with extended points, which lengthens some of them. So the driver of
# each data net over the target at the aged corner takes the next size of its cell before the route.
set data_slew_target 0.9
set data_slew_limit 1.0
proc next_size {master} {
    global dont_use_cells
    if {![regexp {^sky130_fd_sc_hd__(.+)_([0-9]+)$} $master -> base size]} {
        return ""
    }
    set best ""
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
        if {$banned} {
            continue
        }
        if {$best eq "" || $candidate < [lindex $best 0]} {
            set best [list $candidate $name]
        }
    }
    return [lindex $best 1]
}
set_max_transition $data_slew_target [current_design]
set near_drivers [dict create]
foreach name [violators max_slew] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_nets -quiet -of_objects $pin] eq ""} {
        continue
    }
    set net [db_net_of $block [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set inst [[$net getFirstOutput] getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tie_cell} {
        continue
    }
    dict set near_drivers [$inst getName] [list $inst [$net getName] [get_property $pin slew_max]]
}
set_max_transition $data_slew_limit [current_design]
set sized_drivers 0
dict for {name entry} $near_drivers {
    lassign $entry inst net_name slew
    set master [[$inst getMaster] getName]
    set larger [next_size $master]
    if {$larger eq ""} {
        puts [format "  %s (%s) on %s at %.3f ns has no larger size" $name $master $net_name $slew]
        continue
    }
    replace_cell $name $larger
    incr sized_drivers
    puts [format "  %s on %s at %.3f ns: %s to %s" $name $net_name $slew $master $larger]
}
puts "drivers of data nets over $data_slew_target ns sized up: $sized_drivers of [dict size $near_drivers]"

# 4. hold, with the delay cells that the earlier stages keep for it
repair_timing -hold -hold_margin $eco_hold_margin
report_tns
report_check_types -max_slew -max_capacitance -violators

# 5. route of the changed nets between the kept wires
# npc spacing
# final-13's sign-off DRC found npc.2 between an and2_0 and the o21ai_1 it abutted, a pair that placement
# laid. Each and2_0 that abuts an o21ai cell is legalized again with a site of padding on both sides, and
# the padding comes off again for the checks.
set npc_master sky130_fd_sc_hd__and2_0
set o21ai_edges [dict create]
set npc_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__o21ai_* $master]} {
        set box [$inst getBBox]
        dict set o21ai_edges "[$box yMin] [$box xMin]" 1
        dict set o21ai_edges "[$box yMin] [$box xMax]" 1
    } elseif {$master eq $npc_master} {
        lappend npc_cells $inst
    }
}
set npc_moved 0
foreach inst $npc_cells {
    set box [$inst getBBox]
    if {[dict exists $o21ai_edges "[$box yMin] [$box xMin]"] || [dict exists $o21ai_edges "[$box yMin] [$box xMax]"]} {
        dict set before [$inst getName] [lreplace [dict get $before [$inst getName]] 0 0 npc]
        incr npc_moved
    }
}
puts "and2_0 cells beside an o21ai cell, legalized again: $npc_moved"
set_placement_padding -masters $npc_master -left 1 -right 1
legalize_changed $block $before
set_placement_padding -masters $npc_master -left 0 -right 0
set touched [dict merge [touched_nets $block $before] $diode_nets]
puts "changed nets: [dict size $touched]"
# Clock nets that the stage changes keep their routed length, as in eco_limits: one that the route makes
# more than a quarter and 20 um longer is routed again along a guide over its pins' box.
set decoder [odb::dbWireDecoder]
set clock_lengths [dict create]
dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        dict set clock_lengths $name [expr {[wire_length $decoder [$net getWire]] / double($dbu)}]
    }
}
proc longer_clock_nets {tag} {
    global block clock_lengths decoder dbu
    set longer {}
    dict for {name before} $clock_lengths {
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
puts "changed clock nets with a route before the stage: [dict size $clock_lengths]"
guide_touched_nets $touched eco_trim
eco_detailed_route $block eco_trim
straighten_detours $block eco_trim_straight 2
set longer [longer_clock_nets eco_trim_clock_before]
if {[llength $longer] > 0} {
    foreach net $longer {
        odb::dbWire_destroy [$net getWire]
        pin_box_guides $net
    }
    eco_detailed_route $block eco_trim_clock
    longer_clock_nets eco_trim_clock_after
}
# legalize_changed leaves the tie cells' padding on, and five tie cells that eco_limits moved beside
# SRAM pins stand next to antenna diodes placed without it (DPL-0011 in the first run of this stage, and
# in final-13 at the check inside the antenna rounds). The diode_2 cell has neither poly nor npc, so it
# cannot break the tie cell's npc.2 spacing, which is what the padding is for; the padding is taken off
# before the antenna rounds and their checks, as in eco_limits.
set_placement_padding -masters $tie_cell -left 0 -right 0

# 6. macro pins over an antenna ratio on the routed wires
# repair_antennas crashed (signal 11 in RepairAntennas::setDiodeLoc) on a diode for an SRAM input that
# this stage's route had left over the side-area ratio. As in eco_limits, such a pin takes a buffer
# beside it, so that the long wire ends on the buffer's input, and both nets are routed again along
# guides over their pins before the antenna rounds.
set antenna_report $report_dir/eco_trim_antenna_macro.rpt
check_antennas -report_file $antenna_report
set macro_pins [dict create]
set file [open $antenna_report]
set pin_name ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*Net:} $line]} {
        set pin_name ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
        dict set macro_pins $pin_name 1
    }
}
close $file
set before_antenna [cell_states $block]
set antenna_nets [dict create]
foreach pin_name [dict keys $macro_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        error "eco_trim: antenna pin $pin_name of $antenna_report is not in the design"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {$y - [$macro_box yMin] < [$macro_box yMax] - $y ? [$macro_box yMin] - 3 * $dbu : [$macro_box yMax] + 3 * $dbu}]
    set net [$iterm getNet]
    set buffer_name [string map {. _ / _ [ _ ] _} $pin_name]_antenna_buffer
    insert_buffer -buffer_cell $output_buffer -load_pins [list $pin_name] -location [microns [list $x $y]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    dict set antenna_nets [$net getName] $net
    set buffer_net [$iterm getNet]
    dict set antenna_nets [$buffer_net getName] $buffer_net
    puts "  antenna: macro pin $pin_name on [$net getName] takes [[[$buffer_net getFirstOutput] getInst] getName] beside it"
}
puts "macro pins over an antenna ratio given a buffer: [expr {[dict size $antenna_nets] / 2}]"
if {[dict size $antenna_nets]} {
    legalize_changed $block $before_antenna
    set_placement_padding -masters $tie_cell -left 0 -right 0
    dict for {name net} $antenna_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        pin_box_guides $net
    }
    eco_detailed_route $block eco_trim_antenna_buffers
}
antenna_rounds $block eco_trim
check_placement -verbose
global_connect

estimate_parasitics -placement
write_stage_report eco_trim
write_db $build_dir/eco_trim.odb

# checks again on the routed result, after the database is written, since extraction orders its wires
foreach rc {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $build_dir/eco_trim_after_$rc.spef
}
read_corners eco_trim_after
report_port_arrivals $registers eco_trim_after
