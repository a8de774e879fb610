# The detailed router's connectivity error (DRT-0206, "checkConnectivity error"). The router stopped with
# it in eco_reroute in runs final-4 (10 threads) and final-5 (14 threads), after its third pass, on net
# _064212_, which that pass had left in pieces. Before it raises the error the router writes its current
# wires into the database, and it names each broken net on standard output only ("Error:
# checkConnectivity break, net NAME"). Sourced after flow/eco_common.tcl by the stages that route after
# eco_finish; eco_reroute.tcl then runs itself again in a new process, and eco_close.tcl and
# eco_limits.tcl route again in the same one (resume_in_session below).
set resume_limit 3

# The stage's standard output is its log file (flow.mk); "" when it is not a file.
proc stage_log {} {
    if {[catch {file readlink /proc/[pid]/fd/1} log] || ![file isfile $log]} {
        return ""
    }
    return $log
}

# the nets that the router named broken in what it wrote to the log after offset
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

# Runs the route; returns "" when it ends, the broken nets' names after the connectivity error, whose
# wires it has taken out (their guides stay), and raises any other error, or this one when the names
# cannot be read.
proc route_or_broken_nets {block tag args} {
    flush stdout
    set log [stage_log]
    set offset [expr {$log eq "" ? 0 : [file size $log]}]
    if {![catch {eco_detailed_route_once $block $tag {*}$args} message options]} {
        return ""
    }
    if {![string match "*DRT-0206*" $message] && ![string match "*checkConnectivity error*" $message]} {
        return -options $options $message
    }
    flush stdout
    if {$log eq ""} {
        error "$tag: the router stopped with the connectivity error, and standard output is not a file, so its broken nets cannot be read"
    }
    set names [broken_nets $log $offset]
    if {[llength $names] == 0} {
        error "$tag: the router stopped with the connectivity error, but the log names no broken net"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$tag: broken net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "$tag: wire of broken net $name taken out, [llength [$net getGuides]] guides kept"
    }
    return $names
}

rename eco_detailed_route eco_detailed_route_once

# eco_close and eco_limits repair the block before they route, so they cannot run again from the start:
# after the error they route once more in the same session, from the wires the router wrote, at most
# resume_limit times for each route.
proc resume_in_session {} {
    proc ::eco_detailed_route {block tag args} {
        global resume_limit build_dir
        for {set resume 0} {1} {incr resume} {
            set names [route_or_broken_nets $block $tag {*}$args]
            if {$names eq ""} {
                return
            }
            if {$resume >= $resume_limit} {
                error "$tag: the router stopped with the connectivity error after $resume resumes (nets: $names)"
            }
            write_db $build_dir/${tag}_resume_[expr {$resume + 1}].odb
            puts "$tag: connectivity error on [llength $names] nets; routed again in this session, resume [expr {$resume + 1}]"
        }
    }
}
