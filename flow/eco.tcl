# ECO, third stage: the nets that the repair changed are routed again between the kept wires, along the
# incremental global router's guides, and antennas are repaired on the routed wires.
# Attempt 7 of final-3's ECO took out every wire of the repaired block and routed it all again along the
# route stage's guides plus one over each changed net's pins: 55,092 markers after the first pass, 725
# after the 20th, not converging. Here only the changed nets are laid again, and every other wire stays.
set eco_input eco_repair.odb
source flow/eco_common.tcl

eco_detailed_route $block eco_route
report_detours $block eco_route

antenna_rounds $block eco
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
