# ECO, last stage: the nets of failing setup paths that the seventh stage's route laid round their box are
# routed again directly, as in the fifth stage, then antennas are repaired on the routed wires and the
# result is extracted and timed.
set eco_input eco_reroute.odb
source flow/eco_common.tcl
source flow/route_resume.tcl
resume_in_session

straighten_failing_paths $block eco_reroute.odb eco_close
report_detours $block eco_close_after
antenna_rounds $block eco_close
check_placement -verbose
global_connect

estimate_parasitics -placement
write_stage_report eco_close
write_db $build_dir/eco_close.odb

# checks again on the routed result, after the database is written, since extraction orders its wires
foreach rc {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $build_dir/eco_close_after_$rc.spef
}
read_corners eco_close_after
