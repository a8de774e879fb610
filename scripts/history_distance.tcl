source flow/settings.tcl
read_db $::env(DISTANCE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# register centroid of each unit in the reference update
foreach unit {u_pilot u_fll u_predictor u_history} {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {[string match "${unit}.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "no registers of $unit"
    }
    dict set centres $unit [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# port-0 pins of the history macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $history_master} {
        continue
    }
    set pins 0
    set pin_x 0.0
    set pin_y 0.0
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(din0|dout0|addr0|csb0|web0)} $name] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr pins
    }
    if {$pins == 0} {
        error "no connected port-0 pins on [$inst getName]"
    }
    set pin_x [expr {$pin_x / $pins}]
    set pin_y [expr {$pin_y / $pins}]
    foreach unit [dict keys $centres] {
        lassign [dict get $centres $unit] x y count
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        puts [format "%-14s %-12s %5d registers  %7.1f um" [$inst getName] $unit $count $distance]
    }
}
