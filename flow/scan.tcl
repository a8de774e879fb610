source flow/settings.tcl
source flow/report.tcl
set_thread_count $threads

read_db $build_dir/pdn.odb
source flow/timing.tcl
read_sdc constraints/kanun_demod_flow.sdc

# scan flops
# Chains are stitched after global placement, by location. Here every flop is swapped for its scan
# twin, so that placement and repair already see the scan cells' size and delay.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
report_dft_config
scan_replace
global_connect

write_stage_report scan
write_db $build_dir/scan.odb
