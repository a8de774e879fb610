# ECO, fifth stage: nets of failing setup paths that the ECO's route laid round their box are routed
# again directly.
# Run final-3g: the worst path at ss_100C_1v60_aged (-3.85 ns) crossed four nets that the ECO's route
# had lengthened without reaching the detour rule of the earlier stages, for instance a two-pin net
# over a 9.5 um box laid in 164.6 um and a three-pin net over 41.5 um laid in 278.8 um. Their guides
# from the incremental global router already went round the crowded gcells, and the detailed router
# followed them; those four stages cost about 3 ns of that path. Here the database is extracted, the
# nets of the failing paths at the aged corner are read from the timing report, and each one whose
# wire runs beyond twice its pins' half perimeter and 40 um longer than it is routed again along a guide
# over its pins' box. What is left is reported.
set eco_input eco_straight.odb
source flow/eco_common.tcl

straighten_failing_paths $block eco_straight.odb eco_paths
report_detours $block eco_paths_after
set antenna_nets [check_antennas -report_file $report_dir/eco_paths_antenna.rpt]
puts "antenna nets after the stage: $antenna_nets"
check_placement -verbose

write_db $build_dir/eco_paths.odb
estimate_parasitics -placement
write_stage_report eco_paths
