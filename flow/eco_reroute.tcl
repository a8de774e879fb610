# ECO, seventh stage: the nets that the sixth stage changed are routed again between the kept wires,
# along the incremental global router's guides, and the nets that this route detours are routed again
# directly, two rounds at most.
# In one session with the repair, the detailed router stopped in its sixth pass, the first of its
# guide-tile passes, with 82 markers left (vector<bool>::_M_fill_insert). The route therefore runs in
# two calls: the first ends after pass 5, and the second takes the markers that are left. The router
# keeps its pass limit within a session, so the second call sets it back to 64; in commit 2492fc8 it did
# not, and the second call and the detour rounds also ended after pass 5 with markers left, which the
# last stage's route took.
set eco_input eco_finish.odb
source flow/eco_common.tcl

eco_detailed_route $block eco_reroute -droute_end_iter 5
eco_detailed_route $block eco_reroute_rest -droute_end_iter 64
straighten_detours $block eco_reroute_straight 2
set antenna_nets [check_antennas -report_file $report_dir/eco_reroute_antenna.rpt]
puts "antenna nets after the stage: $antenna_nets"
check_placement -verbose

write_db $build_dir/eco_reroute.odb
estimate_parasitics -placement
write_stage_report eco_reroute
