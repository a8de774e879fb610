set slow_corner ss_100C_1v60_aged
set fast_corner ff_n40C_1v95
if {![info exists extra_corners]} {
    set extra_corners {}
}
define_corners $slow_corner $fast_corner {*}$extra_corners

read_liberty -corner $slow_corner $slow_cell_lib
read_liberty -corner $fast_corner $kit_lib_dir/sky130_fd_sc_hd__$fast_corner.lib
foreach corner $extra_corners {
    read_liberty -corner $corner $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
}

# the flow copies of the SRAM views drop the 0.04 ns pin slew limit, which no driver can meet
foreach master [list $delay_master $history_master] {
    read_liberty -corner $slow_corner $views_dir/flow/${master}_TT_1p8V_25C_aged.lib
    foreach corner [concat $fast_corner $extra_corners] {
        read_liberty -corner $corner $views_dir/flow/${master}_TT_1p8V_25C.lib
    }
}
