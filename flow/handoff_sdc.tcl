source flow/settings.tcl
source flow/handoff_corners.tcl
set_thread_count $threads

set mode $::env(HANDOFF_MODE)
set handoff_dir build/handoff
set source_sdc constraints/${design_top}_$mode.sdc

define_corners {*}[dict keys $handoff_corners]
dict for {corner rc} $handoff_corners {
    read_corner_views $corner -corner $corner
}
read_db $build_dir/final.odb
dict for {corner rc} $handoff_corners {
    read_spef -corner $corner $handoff_dir/${design_top}_$rc.spef
}

# The port budgets count from the register nearest the clock's mean arrival at every corner. Reading
# the SDC here picks those registers, and the copy names them in place of the arrival procedure.
set ::clock_tree_built 1
read_sdc $source_sdc
set reference {}
foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set label [string range $key [string length $clock,] end]
    if {[dict exists $reference $clock] && [dict get $reference $clock] ne $label} {
        error "$clock budgets count from two registers, [dict get $reference $clock] and $label"
    }
    dict set reference $clock $label
}
foreach clock [lmap object [all_clocks] {get_name $object}] {
    if {![dict exists $reference $clock]} {
        error "no reference register was chosen for $clock"
    }
    puts "$mode: $clock budgets count from [dict get $reference $clock]"
}

proc resolved {path reference} {
    set stream [open $path r]
    set lines [split [read $stream] \n]
    close $stream
    set text ""
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            append text [resolved [file join [file dirname $path] $name] $reference]
            continue
        }
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> name]} {
            if {[file tail $name] ne "sdc.tcl"} {
                error "$path: cannot resolve $line"
            }
            append text "# the clock tree is built\nset_propagated_clock \[all_clocks\]\n"
            continue
        }
        while {[regexp {\{\*\}\[at_mean_arrival (\w+)\]} $line call clock]} {
            if {![dict exists $reference $clock]} {
                error "$path: no reference register for $clock"
            }
            set words "-clock $clock -reference_pin \[get_pins {[dict get $reference $clock]}\]"
            set line [string map [list $call $words] $line]
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
            error "$path: cannot resolve $line"
        }
        append text $line\n
    }
    return $text
}

set text "# written by flow/handoff_sdc.tcl from $source_sdc and the routed database\n"
append text [string trimright [resolved $source_sdc $reference]]\n
set stream [open $handoff_dir/${design_top}_$mode.sdc w]
puts -nonewline $stream $text
close $stream

# Timing models are written without the input driver, since write_timing_model would count the
# driving cell into every arc and the chip top adds its own.
if {$mode eq "func"} {
    set model_text ""
    set dropped 0
    foreach line [split $text \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr dropped
            continue
        }
        append model_text $line\n
    }
    if {$dropped != 1} {
        error "expected one set_driving_cell in $source_sdc, found $dropped"
    }
    set stream [open $handoff_dir/work/${design_top}_model.sdc w]
    puts -nonewline $stream [string trimright $model_text]\n
    close $stream
}
