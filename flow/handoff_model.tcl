source flow/settings.tcl
source flow/handoff_corners.tcl
set_thread_count $threads

# One corner a session, because with several loaded the fast view gets the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set handoff_dir build/handoff
if {![dict exists $handoff_corners $corner]} {
    error "unknown corner $corner"
}

read_corner_views $corner
read_db $build_dir/final.odb
read_spef $handoff_dir/${design_top}_[dict get $handoff_corners $corner].spef
read_sdc $handoff_dir/work/${design_top}_model.sdc

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $handoff_dir/${design_top}_$corner.lib

# port timing for the model comparison
# write_timing_model leaves out derates and uncertainty, so they are taken out here too.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set inputs {s_axis_tdata[0] s_axis_tdata[47] s_axis_tvalid apb_paddr[2] apb_psel apb_penable apb_pwdata[0] apb_pwdata[31]}
set outputs {m_axis_tdata[0] m_axis_tdata[47] m_axis_tuser[0] m_axis_tvalid apb_prdata[0] apb_prdata[31] apb_pready irq_lock}
set report $handoff_dir/work/ports_$corner.rpt
close [open $report w]
proc report_port {report port side delay} {
    set stream [open $report a]
    puts $stream "PORT $port $side $delay"
    close $stream
    report_checks -$side [get_ports $port] -path_delay $delay -format full -digits 4 >> $report
}
foreach port $inputs {
    report_port $report $port from max
    report_port $report $port from min
}
foreach port $outputs {
    report_port $report $port to max
}
puts "model and port report of $corner written"
