source flow/settings.tcl
set_thread_count $threads

set handoff_dir build/handoff
set work_dir $handoff_dir/work
file mkdir $work_dir

read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlists
write_verilog -remove_cells [concat $fill_cells $tap_cell] $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design_top}_pg.v

# pins and outline for the abstract check
set stream [open $work_dir/pins.txt w]
set die [$block getDieArea]
puts $stream [format "die %.3f %.3f %.3f %.3f" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $stream [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getSigType] \
                [[$box getTechLayer] getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}
close $stream

# abstract
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

# parasitics at each extraction corner
# The sign-off corners share three extraction corners: max RC for both ss corners, nom for tt and min for ff.
set rc_corners {max nom min}
foreach rc $rc_corners {
    file delete -force $handoff_dir/${design_top}_$rc.spef
}
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed > 0} {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    define_process_corner -ext_model_index 0 extraction
    foreach rc $rc_corners {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
        write_spef $handoff_dir/${design_top}_$rc.spef
    }
    puts "parasitics extracted from $routed routed nets"
} elseif {[info exists ::env(HANDOFF_ESTIMATE)]} {
    # A trial database without routing gets the placement estimate in every file, which the log says.
    source flow/handoff_corners.tcl
    read_corner_views tt_025C_1v80
    source $platform_dir/setRC.tcl
    foreach rc $rc_corners {
        estimate_parasitics -placement -spef_file $handoff_dir/${design_top}_$rc.spef
    }
    puts "ESTIMATED parasitics: the database holds no routed net, so every file has the placement estimate"
} else {
    error "$build_dir/final.odb holds no routed signal net"
}
foreach rc $rc_corners {
    if {![file exists $handoff_dir/${design_top}_$rc.spef]} {
        error "no parasitics written for the $rc corner"
    }
}
puts "views of $design_top written to $handoff_dir"
