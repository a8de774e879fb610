# transition at every load of the clock network, worst first, as {slew pin}: the nets from the clk and
# pclk ports down through clock buffers and gates to the registers and macros
proc clock_load_slews {} {
    set block [ord::get_db_block]
    set pending {}
    foreach port {clk pclk} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    set slews {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            }
            if {$pin eq ""} {
                error "clock load $name is not in the timer's netlist"
            }
            lappend slews [list [get_property $pin slew_max] $name]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+$} $master]
                || ($master eq "sky130_fd_sc_hd__sdlclkp_4" && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [lsort -real -decreasing -index 0 $slews]
}

proc report_clock_slews {tag limit} {
    set slews [clock_load_slews]
    set count 0
    foreach item $slews {
        if {[lindex $item 0] > $limit} {
            incr count
        }
    }
    puts [format "%s: %d of %d clock loads over %.2f ns, worst %.3f ns at %s" $tag $count [llength $slews] $limit \
        {*}[lindex $slews 0]]
    foreach item [lrange $slews 0 [expr {min($count, 10) - 1}]] {
        puts [format "  %.3f %s" {*}$item]
    }
}
