# ECO, second stage: the block is routed again in full along its guides, on the repaired database of
# flow/eco_repair.tcl, and antennas are repaired on the routed wires.
set eco_input eco_repair.odb
source flow/eco_common.tcl

# port skew of clk
# Run final-3r: the loops gate's enable register, a port register, took its clock 0.515 ns after the
# mean of the port registers at ss_100C_1v60_aged (bound 0.5). It hangs on a clkbuf_8 leaf of the
# ungated tree with three other registers. Its clock pin moves up to that leaf's own input net, one
# buffer earlier; the register launches only the gate's enable, whose setup gains by as much.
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
    # the upper net's guides end at its own leaves
    pin_box_guides $upper
    puts "clock pin of $inst_name moved from [$leaf_net getName] to [$upper getName]"
}
clock_pin_up $block {loops_gate_enable$_DFF_PN0_}

# full route
# Attempt 6 of final-3's ECO kept every wire that the repair had not touched and routed 10,642 nets
# again between them. Its markers fell slowly (415 after 23 passes, a pass taking 19 minutes at the
# end), with a third of them in the middle of the channel where the repair had resized most cells.
# The route stage had converged from guides alone, so every signal and clock wire is taken out and the
# detailed router lays the whole block again: untouched nets along their global-route guides, the
# changed ones along those and a guide over their pins. This also leaves no stored wire for the
# router's reader to misread.
set taken 0
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unguided [pin_box_guides $net]
    }
}
puts "wires taken out: $taken; nets without guides that got one over their pins: $unguided"
eco_detailed_route $block eco_route

# antennas on the routed wires
# The repair at global route works from guides, so the routed wires can still break the ratio. Diodes
# go where the routed wires ask for them, the repaired nets are laid again, and the check follows.
set antenna_nets [check_antennas -report_file $report_dir/eco_antenna_before.rpt]
puts "antenna nets on the routed wires: $antenna_nets"
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] 1
    }
    repair_antennas -iterations 1 -ratio_margin $antenna_margin
    # the wires of nets that got a diode no longer reach it
    set rerouted 0
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                pin_box_guides $net
                incr rerouted
            }
        }
    }
    puts "antenna round $round: wires taken out of nets with new diodes: $rerouted"
    check_placement -verbose
    eco_detailed_route $block eco_antenna_$round
    set antenna_nets [check_antennas -report_file $report_dir/eco_antenna_$round.rpt]
    puts "antenna nets after round $round: $antenna_nets"
}
puts "antenna nets after the ECO: $antenna_nets"
check_placement -verbose
global_connect

estimate_parasitics -placement
write_stage_report eco
write_db $build_dir/eco.odb

# checks again on the routed result, after the database is written, since extraction orders its wires
foreach rc {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $build_dir/eco_after_$rc.spef
}
read_corners eco_after
