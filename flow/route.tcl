source flow/settings.tcl
source flow/report.tcl
set_thread_count $threads

read_db $build_dir/global_route.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_sdc constraints/kanun_demod_flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

estimate_parasitics -placement
write_stage_report route
write_db $build_dir/route.odb
