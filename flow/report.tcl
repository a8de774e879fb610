proc write_stage_report {stage {overflow ""}} {
    global report_dir slow_corner fast_corner
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set cells 0
    set flops 0
    set scan_flops 0
    set taps 0
    set macros 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
        } else {
            incr cells
        }
        if {[regexp {__s?e?df} [$master getName]]} {
            incr flops
            if {[regexp {__se?df} [$master getName]]} {
                incr scan_flops
            }
        }
        set cell_area [expr {$cell_area + $area}]
    }

    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set lines {}
    lappend lines "stage $stage"
    lappend lines [format "cells %d, taps %d, macros %d, flip-flops %d (scan %d)" $cells $taps $macros $flops $scan_flops]
    lappend lines [format "cell area %.0f um2 (taps included), macro area %.0f um2, core %.0f um2" \
        $cell_area $macro_area $core_area]
    if {$row_area > 0} {
        lappend lines [format "utilization %.1f%% of the free rows, signoff utilisation_pct %.1f%%" \
            [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    }
    foreach corner [list $slow_corner $fast_corner] {
        lappend lines [format "%s setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
    if {$overflow ne ""} {
        lappend lines "placement overflow $overflow"
    }

    file mkdir $report_dir
    set channel [open $report_dir/$stage.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
