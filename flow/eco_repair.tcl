# ECO, second stage: extraction of the database whose detours the first stage removed, repair at the
# sign-off corners, legalization of the changed cells, guides for the changed nets from the incremental
# global router, and the wires of those nets taken out.
set eco_input eco_detour.odb
source flow/eco_common.tcl

# The database is extracted in a session of its own (flow/extract.tcl), since extraction orders the
# stored wires and the detailed router misreads ordered wires.
exec env EXTRACT_DB=$build_dir/eco_detour.odb EXTRACT_TAG=eco_before openroad -exit -no_init flow/extract.tcl \
    > $build_dir/logs/eco_extract.log 2>@1
read_corners eco_before

# cells before the repair
# Each cell is recorded with its master, its place and the net on each of its pins, since a pin swap or a
# buffer changes a cell's nets while its master and place stay.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# port skew of clk
# Run final-3r: the loops gate's enable register, a port register, took its clock 0.515 ns after the
# mean of the port registers at ss_100C_1v60_aged (bound 0.5). It hangs on a clkbuf_8 leaf of the
# ungated tree with three other registers. Its clock pin moves up to that leaf's own input net, one
# buffer earlier, ahead of the repairs, so that hold repair sees the earlier clock. The register
# launches only the gate's enable, whose setup gains by as much.
proc clock_pin_up {block inst_name} {
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm CLK]
    set leaf_net [$pin getNet]
    set leaf NULL
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf eq "NULL" || ![string match *clkbuf* [[$leaf getMaster] getName]]} {
        error "$inst_name: the net on its clock pin is not driven by a clock buffer"
    }
    set upper [[$leaf findITerm A] getNet]
    $pin disconnect
    $pin connect $upper
    puts "clock pin of $inst_name moved from [$leaf_net getName] to [$upper getName]"
    return $leaf_net
}
set clock_leaf [clock_pin_up $block {loops_gate_enable$_DFF_PN0_}]

# repair
# The repairs run before the incremental global route starts: inside it, the router's update of a
# repaired net stopped on a pin it had no segment for (GRT-0703, final-3's first ECO attempt).
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $eco_hold_margin
global_route -start_incremental

# Only new and resized cells move: the rest are locked around the legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
# repeaters that repair drops on a net's route across a macro lie far from the nearest row
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved
set touched [dict create [$clock_leaf getName] $clock_leaf]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# guides of the changed nets
# Reconnecting a pin marks its net for the incremental global router, which saw no repair. Attempt 3 of
# final-3's ECO routed the whole block again along such guides and converged in 17 passes, where
# attempts 6 and 7, with the old guides and one over the pins' box, stopped at 415 and 725 markers.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
# The incremental router leaves out nets that the repairs created before it started: each gets a guide
# over its pins' box.
set guided 0
foreach net [dict values $touched] {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr guided [pin_box_guides $net]
    }
}
puts "nets routed again: [dict size $touched], $guided of them with a guide over their pins only"

write_db $build_dir/eco_repair.odb
estimate_parasitics -placement
write_stage_report eco_repair
