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
set before [cell_states $block]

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

legalize_changed $block $before
set touched [dict merge [dict create [$clock_leaf getName] $clock_leaf] [touched_nets $block $before]]
guide_touched_nets $touched eco

write_db $build_dir/eco_repair.odb
estimate_parasitics -placement
write_stage_report eco_repair
