# ECO, seventh stage: the nets that the sixth stage changed are routed again between the kept wires,
# along the incremental global router's guides, and the nets that this route detours are routed again
# directly, two rounds at most.
# The detailed router stopped in its sixth pass, the first of its guide-tile passes, in eco_finish's
# first version and in eco_close (vector<bool>::_M_fill_insert, 21 GB): those passes make a worker of
# each guide that a marker touches, and the guides over the pins' boxes of a few long new nets were up
# to 500 um square. Such nets now get a trunk and branches (pin_box_guides), and the route runs in one
# call again.
set eco_input eco_finish.odb
source flow/eco_common.tcl

eco_detailed_route $block eco_reroute
straighten_detours $block eco_reroute_straight 2
set antenna_nets [check_antennas -report_file $report_dir/eco_reroute_antenna.rpt]
puts "antenna nets after the stage: $antenna_nets"
check_placement -verbose

write_db $build_dir/eco_reroute.odb
estimate_parasitics -placement
write_stage_report eco_reroute
