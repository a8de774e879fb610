set database build/kanun_demod/final.odb
if {[info exists ::env(SKEW_DB)]} {
    set database $::env(SKEW_DB)
}
read_db $database
set block [ord::get_db_block]

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The routed wires do not meet the smaller cell's pins, and extraction then loses the driver, so the
# buffer's nets are drawn again as met2 branches from their drivers, each wire marked ordered.
proc draw {net} {
    set layer [[ord::get_db_tech] findLayer met2]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set driver [$net getFirstOutput]
    lassign [centre $driver] x0 y0
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [centre $iterm] x1 y1
        $encoder newPath $layer ROUTED
        $encoder addPoint $x0 $y0
        $encoder addITerm $driver
        if {$x0 != $x1 && $y0 != $y1} {
            $encoder addPoint $x0 $y1
        }
        if {$x0 != $x1 || $y0 != $y1} {
            $encoder addPoint $x1 $y1
        }
        $encoder addITerm $iterm
    }
    $encoder end
    $net setWireOrdered 1
}

# first clkbuf_16 by name below clk that drives four or more clock buffers
set pending [list [[$block findBTerm clk] getNet]]
set candidates {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__clkbuf_* $master] || $master eq "sky130_fd_sc_hd__sdlclkp_4"} {
            incr buffers
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend pending [$pin getNet]
                }
            }
        }
    }
    set driver [$net getFirstOutput]
    if {$buffers >= 4 && $driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"} {
        lappend candidates [list [[$driver getInst] getName] [$driver getInst]]
    }
}
if {![llength $candidates]} {
    error "no clkbuf_16 below clk drives four clock buffers"
}
set weak [lindex [lsort -index 0 $candidates] 0 1]

# a unit-drive clock buffer in its place
$weak swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
draw [[$weak findITerm X] getNet]
file mkdir build/clockcheck
set record [open build/clockcheck/weak_clock_buffer.txt w]
foreach iterm [[[$weak findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        puts $record "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
}
close $record
puts "[$weak getName] is now a clkbuf_1"
write_db build/clockcheck/weak_clock_buffer.odb
