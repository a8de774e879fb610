# ECO, first stage: the nets that the route stage detoured are routed again, before any repair is sized
# on their parasitics.
# In final-3 the route stage ran 15 nets beyond four times their bounding box and 400 um, net258 of the
# worst setup path among them (3,550 um over 290 um). The ECO's repair, sized on those wires, resized
# 3,120 cells, most of them in the middle of the channel, for paths whose wire was the cause, and the
# detailed routes after it did not converge among the resized cells (attempts 6 and 7). The detoured
# nets' wires are taken out, each gets a guide over its pins' box next to its global-route guides, and
# the detailed router lays them again between the kept wires.
set eco_input route.odb
source flow/eco_common.tcl

set detoured [report_detours $block eco_detour_before]
foreach name [dict keys $detoured] {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    pin_box_guides $net
}
eco_detailed_route $block eco_detour
report_detours $block eco_detour_after

write_db $build_dir/eco_detour.odb
estimate_parasitics -placement
write_stage_report eco_detour
