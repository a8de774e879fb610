source flow/settings.tcl

set database build/kanun_demod/final.odb
if {[info exists ::env(SKEW_DB)]} {
    set database $::env(SKEW_DB)
}
set corner ss_100C_1v60_aged
if {[info exists ::env(SKEW_CORNER)]} {
    set corner $::env(SKEW_CORNER)
}
# a tree judged before routing takes wires estimated from placement
set parasitics extracted
if {[info exists ::env(SKEW_PARASITICS)]} {
    set parasitics $::env(SKEW_PARASITICS)
}
if {$parasitics ni {extracted placement}} {
    puts "CLOCK SKEW CHECK FAILED: unknown parasitics '$parasitics'"
    exit 1
}
set skew_limit 0.6
set insertion_limit 3.5
set transition_limit 0.5

proc stop {message} {
    puts "CLOCK SKEW CHECK FAILED: $message"
    exit 1
}

# views of the corner
switch -- $corner {
    ss_100C_1v60_aged {
        set cell_lib $slow_cell_lib
        set sram_view TT_1p8V_25C_aged
        set extraction max
    }
    ss_100C_1v60 - tt_025C_1v80 - ff_n40C_1v95 {
        set cell_lib $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
        set sram_view TT_1p8V_25C
        set extraction [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    }
    default {
        stop "unknown corner '$corner'"
    }
}
set sram_libs [list $views_dir/flow/${delay_master}_$sram_view.lib $views_dir/flow/${history_master}_$sram_view.lib]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extraction.calibre
foreach file [list $database $cell_lib {*}$sram_libs $rules] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

define_corners $corner
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $database
read_sdc constraints/kanun_demod_func.sdc
set_propagated_clock [all_clocks]

# clock tree from the port
# Each net is walked with the group that its sinks report under and the kind of its driver, so that
# a sink hanging straight on the port or a root gate shows that no tree was built.
set block [ord::get_db_block]
set clk_term [$block findBTerm clk]
if {$clk_term eq "NULL" || [$clk_term getNet] eq "NULL"} {
    stop "no clk port net in $database"
}
set pending [list [$clk_term getNet] ungated port]
set tree_nets {}
set tree_buffers 0
set group_of {}
set direct {}
while {[llength $pending]} {
    set pending [lassign $pending net group driver]
    if {[dict exists $tree_nets [$net getName]]} {
        continue
    }
    dict set tree_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "sky130_fd_sc_hd__sdlclkp_4" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [[$inst findITerm GCLK] getNet] [$inst getName] gate
            continue
        }
        set inputs 0
        set outputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                incr inputs
            } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend outputs [$pin getNet]
            }
        }
        if {![$master isBlock] && $inputs == 1 && [llength $outputs] == 1} {
            incr tree_buffers
            lappend pending [lindex $outputs 0] $group buffer
            continue
        }
        dict set group_of "[$inst getName]/[[$iterm getMTerm] getName]" $group
        if {$driver ne "buffer"} {
            lappend direct "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
# The tree builder may hang a macro straight on its gate, so a few direct sinks are reported, and only
# a tree without buffers or with most sinks direct counts as missing.
if {$tree_buffers == 0 || [llength $direct] > 0.01 * [dict size $group_of]} {
    stop "$database has no clock tree: $tree_buffers buffers below clk, [llength $direct] sinks straight on the port or a root gate"
}
foreach pin $direct {
    puts "sink straight on the port or a root gate: $pin"
}
set unrouted {}
foreach name [dict keys $tree_nets] {
    if {[[dict get $tree_nets $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] && $parasitics eq "extracted"} {
    stop "[llength $unrouted] of [dict size $tree_nets] clock nets have no routed wires, such as [lindex $unrouted 0]"
}

# parasitics
if {$parasitics eq "extracted"} {
    define_process_corner -ext_model_index 0 $extraction
    extract_parasitics -ext_model_file $rules
    file mkdir build/clockcheck
    set spef build/clockcheck/[file rootname [file tail $database]]_$corner.spef
    write_spef $spef
    # A net named like an instance reads back as that instance's pins (STA-1652) and loses its
    # parasitics, which makes the tree look fast, so such a reading stops the check.
    tee -quiet -variable spef_log [list read_spef $spef]
    set dropped [regexp -all {STA-1652} $spef_log]
    if {$dropped} {
        stop "$dropped SPEF nodes of $spef name pins that the database does not have (STA-1652), so their nets lost their parasitics"
    }
    set parasitics_source "extracted with [file tail $rules] into $spef"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics_source "estimated from placement"
}

# sinks
set clk [get_clocks clk]
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[lsearch -exact [get_property $pin clocks] $clk] >= 0} {
        lappend sinks $pin
    }
}
set sink_names [lmap pin $sinks {get_full_name $pin}]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $delay_master $history_master]} {
        continue
    }
    set clocked 0
    foreach port {clk0 clk1} {
        set pin [get_pins [$inst getName]/$port]
        if {[lsearch -exact [get_property $pin clocks] $clk] >= 0} {
            incr clocked
            if {[lsearch -exact $sink_names [get_full_name $pin]] < 0} {
                lappend sinks $pin
            }
        }
    }
    if {!$clocked} {
        stop "no clock pin of [$inst getName] is clocked by clk"
    }
    incr macros
}
if {$macros != 6} {
    stop "found $macros SRAM macros, expected 6"
}

# arrivals
sta::find_timing_cmd 1
set arrivals {}
set groups {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] rise max]
    if {$path eq "NULL"} {
        stop "no clk arrival at $name"
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {![string is double -strict $arrival]} {
        stop "arrival '$arrival' at $name is not a number"
    }
    lappend arrivals [list $arrival $name]
    set iterm [sta::sta_to_db_pin $pin]
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $group_of $key]} {
        stop "$name is clocked by clk but is not reached through the clock tree"
    }
    dict lappend groups [dict get $group_of $key] $arrival
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set sum 0.0
foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

# transition at the clock loads
# Every input on a net of the clk and pclk trees is read against the clock path limit, the inputs of
# the tree's own buffers and gates as well as the registers and macros.
set pending [list [[$block findBTerm pclk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $tree_nets [$net getName]]} {
        continue
    }
    dict set tree_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set inputs 0
        set outputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                incr inputs
            } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend outputs [$pin getNet]
            }
        }
        if {$inputs == 1 && [llength $outputs] == 1} {
            lappend pending [lindex $outputs 0]
        }
    }
}
set transitions {}
dict for {name net} $tree_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        }
        if {$pin eq ""} {
            stop "clock load $pin_name is not in the timing netlist"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            stop "transition '$slew' at $pin_name is not a number"
        }
        lappend transitions [list $slew [get_full_name $pin]]
    }
}
set transitions [lsort -real -decreasing -index 0 $transitions]
set over_limit 0
foreach entry $transitions {
    if {[lindex $entry 0] > $transition_limit} {
        incr over_limit
    }
}
lassign [lindex $transitions 0] worst_transition worst_transition_pin

# report
puts "clock skew within clk on $database"
puts "corner $corner, func constraints with their derates, late arrival of the rising edge"
puts "parasitics $parasitics_source"
puts ""
puts [format "%-22s %10s %6s %8s %8s" group "gate CLK" sinks "min ns" "max ns"]
foreach group [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $group]]
    set gate_arrival ""
    if {$group ne "ungated"} {
        set vertex [lindex [sta::Pin_vertices [get_pins $group/CLK]] 0]
        set gate_arrival [format %.3f [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]]
    }
    puts [format "%-22s %10s %6d %8.3f %8.3f" $group $gate_arrival [llength $values] [lindex $values 0] [lindex $values end]]
}
puts ""
puts [format "sinks          %d (%d SRAM clock pins)" [llength $arrivals] \
    [llength [lsearch -all -regexp [lmap entry $arrivals {lindex $entry 1}] {/clk[01]$}]]]
puts [format "min arrival    %.3f ns at %s" $earliest $earliest_pin]
puts [format "max arrival    %.3f ns at %s" $latest $latest_pin]
puts [format "mean arrival   %.3f ns" $mean]
puts [format "skew           %.3f ns (limit %.1f)" $skew $skew_limit]
puts [format "insertion      %.3f ns (limit %.1f)" $latest $insertion_limit]
puts [format "transition     %.3f ns at %s (limit %.1f), %d of %d clk and pclk loads over" $worst_transition \
    $worst_transition_pin $transition_limit $over_limit [llength $transitions]]
foreach entry [lrange $transitions 0 [expr {min($over_limit, 20) - 1}]] {
    puts [format "  over the transition limit: %.3f ns at %s" {*}$entry]
}

set failures {}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.3f ns is over %.1f ns" $skew $skew_limit]
}
if {$latest > $insertion_limit} {
    lappend failures [format "insertion delay %.3f ns is over %.1f ns" $latest $insertion_limit]
}
if {$over_limit} {
    lappend failures [format "clock transition %.3f ns at %s is over %.1f ns, %d loads over" $worst_transition \
        $worst_transition_pin $transition_limit $over_limit]
}
if {[llength $failures]} {
    puts "CLOCK SKEW CHECK FAILED at $corner on $database"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "clock skew check passed at $corner on $database"
