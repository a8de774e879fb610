# sign-off corners and their extraction corners
set handoff_corners {
    ss_100C_1v60_aged max
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}

# The SRAMs have a typical view only. The aged corner takes its aged copy, as sign-off does.
proc read_corner_views {corner args} {
    global slow_cell_lib kit_lib_dir views_dir delay_master history_master
    set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
    if {$corner eq "ss_100C_1v60_aged"} {
        read_liberty {*}$args $slow_cell_lib
        foreach master [list $delay_master $history_master] {
            read_liberty {*}$args $views_dir/${master}_TT_1p8V_25C_aged.lib
        }
    } else {
        read_liberty {*}$args $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
        foreach master [list $delay_master $history_master] {
            read_liberty {*}$args $sram_dir/${master}_TT_1p8V_25C.lib
        }
    }
}
