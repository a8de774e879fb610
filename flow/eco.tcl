# ECO, third stage: the nets that the repair changed are routed again between the kept wires, along the
# incremental global router's guides, and antennas are repaired on the routed wires.
# Attempt 7 of final-3's ECO took out every wire of the repaired block and routed it all again along the
# route stage's guides plus one over each changed net's pins: 55,092 markers after the first pass, 725
# after the 20th, not converging. Here only the changed nets are laid again, and every other wire stays.
set eco_input eco_repair.odb
source flow/eco_common.tcl

eco_detailed_route $block eco_route
report_detours $block eco_route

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
