# ECO, seventh stage: the nets that the sixth stage changed are routed again between the kept wires,
# along the incremental global router's guides, and the nets that this route detours are routed again
# directly, two rounds at most.
# The detailed router stopped in its sixth pass, the first of its guide-tile passes, in eco_finish's
# first version and in eco_close (vector<bool>::_M_fill_insert, 21 GB): those passes make a worker of
# each guide that a marker touches, and the guides over the pins' boxes of a few long new nets were up
# to 500 um square. Such nets now get a trunk and branches (pin_box_guides), and the route runs in one
# call again.
#
# Resume after the router's connectivity error. In runs final-4 (10 threads) and final-5 (14 threads)
# the router stopped after its third pass with DRT-0206 ("checkConnectivity error") on net _064212_,
# which its pass had left in two pieces. Before it raises that error the router writes its current
# wires into the database, and it names each broken net on standard output only ("Error:
# checkConnectivity break, net NAME"). The stage then takes out the broken nets' wires, keeps their
# guides, writes the database as eco_reroute_resume_N.odb and runs itself again on it in a new process
# (the router's own state after the error is not reused), at most three times. Each resume is logged
# with the nets it took out; a fourth error, an error of another kind, or an error whose broken nets
# cannot be read from the log stops the stage as before.
set resume_limit 3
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
puts "eco_reroute: attempt [expr {$attempt + 1}], input $eco_input"

# The stage's standard output is its log file (flow.mk); the broken nets are read from what the router
# wrote there during the failed call.
proc stage_log {} {
    if {[catch {file readlink /proc/[pid]/fd/1} log] || ![file isfile $log]} {
        return ""
    }
    return $log
}

proc broken_nets {log offset} {
    set channel [open $log r]
    seek $channel $offset
    set text [read $channel]
    close $channel
    set names {}
    foreach {line name} [regexp -all -inline -line {^Error: checkConnectivity break, net (\S+)$} $text] {
        lappend names $name
    }
    return [lsort -unique $names]
}

rename eco_detailed_route eco_detailed_route_once
proc eco_detailed_route {block tag args} {
    global attempt resume_limit build_dir
    flush stdout
    set log [stage_log]
    set offset [expr {$log eq "" ? 0 : [file size $log]}]
    if {![catch {eco_detailed_route_once $block $tag {*}$args} message options]} {
        return
    }
    if {![string match "*DRT-0206*" $message] && ![string match "*checkConnectivity error*" $message]} {
        return -options $options $message
    }
    flush stdout
    if {$log eq ""} {
        error "eco_reroute: $tag stopped with the connectivity error, and standard output is not a file, so its broken nets cannot be read"
    }
    set names [broken_nets $log $offset]
    if {[llength $names] == 0} {
        error "eco_reroute: $tag stopped with the connectivity error, but the log names no broken net"
    }
    if {$attempt >= $resume_limit} {
        error "eco_reroute: $tag stopped with the connectivity error after $attempt resumes (nets: $names)"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_reroute: broken net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco_reroute: resume [expr {$attempt + 1}]: wire of broken net $name taken out, [llength [$net getGuides]] guides kept"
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
