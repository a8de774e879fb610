source flow/settings.tcl
set_thread_count $threads

set database $build_dir/global_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
}
read_db $database
source flow/timing.tcl

set sdc constraints/kanun_demod_flow.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc $::env(SDC_FILE)
}
set failures {}

# constraints that match nothing
tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log \n] {
    if {[regexp {not found} $line]} {
        lappend failures "$sdc: $line"
    }
}

# unconstrained endpoints
# Until the chains are stitched, the scan pins of the swapped flops are open, and the unused SRAM port
# is clocked by a tie cell. Both are counted and passed over.
set block [ord::get_db_block]
proc pin_state {name} {
    global block tie_cell
    set split [string last / $name]
    if {$split < 0} {
        return driven
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 $split-1]]]
    if {$inst eq "NULL"} {
        return driven
    }
    set net [[$inst findITerm [string range $name $split+1 end]] getNet]
    if {$net eq "NULL"} {
        return open
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_cell} {
            return tied
        }
    }
    return driven
}

# An endpoint that one sign-off mode leaves untimed may be timed in the other, so for those modes the
# endpoints go to a list that the caller compares across modes.
set endpoints {}
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set passed {open 0 tied 0}
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set state [pin_state $name]
    if {$state ne "driven"} {
        dict incr passed $state
    } elseif {[info exists ::env(ENDPOINT_LIST)] && [string match *unconstrained* $heading]} {
        lappend endpoints $name
    } else {
        lappend failures "check_setup: $heading $name"
    }
}
puts "check_setup passed over [dict get $passed open] open scan pins and [dict get $passed tied] tied clock pins"
if {[info exists ::env(ENDPOINT_LIST)]} {
    set channel [open $::env(ENDPOINT_LIST) w]
    foreach name [lsort $endpoints] {
        puts $channel $name
    }
    close $channel
}

# macros
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_pins > 10} {
    lappend failures "[expr {$open_pins - 10}] more supply pins are not connected"
}
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "FLOW CHECKS FAILED on $sdc"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "flow checks passed on $sdc"
