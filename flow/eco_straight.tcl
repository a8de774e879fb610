# ECO, fourth stage: nets that the ECO's own route detoured are routed again directly.
# In the third stage the changed nets find their room between kept wires, and some go round the crowded
# middle of the channel (final-3g: 58 nets beyond four times their bounding box and 400 um, the worst
# 8,103 um over 323 um). As in the first stage, which left none of the route stage's 15 detours, their
# wires are taken out and each gets a guide over its pins' box next to its global-route guides. Two
# rounds at most; what is left is reported.
set eco_input eco.odb
source flow/eco_common.tcl

straighten_detours $block eco_straight 2
set antenna_nets [check_antennas -report_file $report_dir/eco_straight_antenna.rpt]
puts "antenna nets after the ECO: $antenna_nets"
check_placement -verbose

write_db $build_dir/eco_straight.odb
estimate_parasitics -placement
write_stage_report eco_straight
