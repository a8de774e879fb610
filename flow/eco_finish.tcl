# ECO, sixth stage: repair of slew, capacitance, setup and hold on the parasitics of the routed ECO and
# a clock leaf of its own for the loops gate's enable register, with guides for the changed nets from
# the incremental global router; flow/eco_reroute.tcl routes them.
# Run final-3g, after the first four stages: 958 pins over the 1.0 ns transition limit and 18 over
# capacitance at ss_100C_1v60_aged, mostly on nets that the ECO's route lengthened or gave diodes, and
# on 79 of the second stage's 83 slew buffers, which repair_design took from the clock delay cells
# (clkdlybuf4s15_1 and _2, whose drive is that of a buf_1); and 197.4 ps of clock transition at
# tt_025C_1v80 on the clock pin that the second stage moved up to a level-1 net (bound 150 ps). After
# the fifth stage the worst setup path (-2.22 ns at the aged corner) ran through unit-drive gates into
# 40 to 60 fF, which the second stage's repair had not sized since those paths had slack on its
# parasitics.
set eco_input eco_paths.odb
source flow/eco_common.tcl

exec env EXTRACT_DB=$build_dir/eco_paths.odb EXTRACT_TAG=eco_finish_before openroad -exit -no_init \
    flow/extract.tcl > $build_dir/logs/eco_finish_extract.log 2>@1
read_corners eco_finish_before

set before [cell_states $block]

# clock leaf of the loops gate's enable register
# The second stage hung the register on its leaf's input net for the port skew of clk, 160 um from that
# net's clkbuf_16, which drives the level-0 leaves as well. A clock leaf buffer of its own now drives
# the register's clock pin alone. It stands beside the level-1 buffer and takes that buffer's input, so
# that the register's clock comes no later than it does now (the port skew, 0.440 ns in final-3g, stays
# within 0.5 ns) and its transition is that of a lightly loaded leaf.
proc own_clock_leaf {block inst_name leaf_name} {
    global clock_leaf_buffer
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
        error "$inst_name: the net on its clock pin is not driven by a clock buffer"
    }
    set branch [$driver getInst]
    set upper [[$branch findITerm A] getNet]
    set master [[ord::get_db] findMaster $clock_leaf_buffer]
    set leaf [odb::dbInst_create $block $master $leaf_name]
    set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $upper
    [$leaf findITerm X] connect $leaf_net
    $pin disconnect
    $pin connect $leaf_net
    $leaf setLocation {*}[$branch getLocation]
    $leaf setPlacementStatus PLACED
    puts "clock pin of $inst_name moved from [$net getName] to $leaf_name ($clock_leaf_buffer) on [$upper getName]"
    return [dict create [$net getName] $net [$upper getName] $upper [$leaf_net getName] $leaf_net]
}
set clock_nets [own_clock_leaf $block {loops_gate_enable$_DFF_PN0_} clk_ungated_tree_enable_leaf]
global_connect

# slew buffers from the clock delay cells
# The ECO's slew buffers (fanout, wire and split cells on signal nets) that are clock delay cells become
# buf_4 cells, and the repairs below may not use delay cells or the unit-drive buffers; hold repair may
# use the delay cells again.
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__buf_1}]
set plain_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(fanout|wire|split)[0-9]+$} [$inst getName]]
        || ![string match sky130_fd_sc_hd__clkdlybuf4s* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    $inst swapMaster $plain_buffer
    incr swapped
}
puts "slew buffers swapped from clock delay cells to buf_4: $swapped"

# repair
# A margin of a tenth leaves room for what the route and antenna diodes add to the repaired nets.
set_dont_use $delay_cells
set_dont_use $weak_buffers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
global_route -start_incremental

legalize_changed $block $before
set touched [dict merge $clock_nets [touched_nets $block $before]]
guide_touched_nets $touched eco_finish

write_db $build_dir/eco_finish.odb
estimate_parasitics -placement
write_stage_report eco_finish
