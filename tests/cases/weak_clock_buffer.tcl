set database build/kanun_demod/final.odb
if {[info exists ::env(SKEW_DB)]} {
    set database $::env(SKEW_DB)
}
read_db $database
set block [ord::get_db_block]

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

# a unit-drive clock buffer in its place, with the routed wires kept
$weak swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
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
