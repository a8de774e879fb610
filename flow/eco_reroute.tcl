# ECO, seventh stage: the nets that the sixth stage changed are routed again between the kept wires,
# along the incremental global router's guides, and the nets that this route detours are routed again
# directly, two rounds at most.
# The detailed router stopped in its sixth pass, the first of its guide-tile passes, in eco_finish's
# first version and in eco_close (vector<bool>::_M_fill_insert, 21 GB): those passes make a worker of
# each guide that a marker touches, and the guides over the pins' boxes of a few long new nets were up
# to 500 um square. Such nets now get a trunk and branches (pin_box_guides), and the route runs in one
# call again.
#
# Resume after the router's connectivity error (flow/route_resume.tcl): the stage takes out the broken
# nets' wires, keeps their guides, writes the database as eco_reroute_resume_N.odb and runs itself again
# on it in a new process, so that the router's own state after the error is not reused, at most three
# times. A fourth error, an error of another kind, or one whose broken nets cannot be read from the log
# stops the stage as before.
set attempt 0
if {[info exists ::env(ECO_REROUTE_RESUME)]} {
    set attempt $::env(ECO_REROUTE_RESUME)
}
if {$attempt > 0} {
    set eco_input eco_reroute_resume_$attempt.odb
} else {
    set eco_input eco_finish.odb
}
source flow/eco_common.tcl
source flow/route_resume.tcl
puts "eco_reroute: attempt [expr {$attempt + 1}], input $eco_input"

proc eco_detailed_route {block tag args} {
    global attempt resume_limit build_dir
    set names [route_or_broken_nets $block $tag {*}$args]
    if {$names eq ""} {
        return
    }
    if {$attempt >= $resume_limit} {
        error "eco_reroute: $tag stopped with the connectivity error after $attempt resumes (nets: $names)"
    }
    set next [expr {$attempt + 1}]
    write_db $build_dir/eco_reroute_resume_$next.odb
    puts "eco_reroute: $tag stopped with the connectivity error; the stage runs again on eco_reroute_resume_$next.odb"
    flush stdout
    exec env ECO_REROUTE_RESUME=$next openroad -exit -no_init flow/eco_reroute.tcl >@ stdout 2>@ stderr
    exit 0
}

eco_detailed_route $block eco_reroute
straighten_detours $block eco_reroute_straight 2
set antenna_nets [check_antennas -report_file $report_dir/eco_reroute_antenna.rpt]
puts "antenna nets after the stage: $antenna_nets"
check_placement -verbose

write_db $build_dir/eco_reroute.odb
estimate_parasitics -placement
write_stage_report eco_reroute
