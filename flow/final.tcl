source flow/settings.tcl
source flow/report.tcl
set_thread_count $threads

read_db $build_dir/eco_trim.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_sdc constraints/kanun_demod_flow.sdc
set_propagated_clock [all_clocks]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -placement
write_stage_report final
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
