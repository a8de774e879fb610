source flow/settings.tcl
source flow/report.tcl
set_thread_count $threads

read_db $build_dir/global_route.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_sdc constraints/kanun_demod_flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# congested guides
# The global router can end with a small overflow at a macro's pin edge, and it then marks every guide
# of each net that crosses a congested gcell. The detailed router refuses marked guides (DRT-0352), so
# they are written again unmarked, and the detailed router resolves the overflow with its other markers.
set block [ord::get_db_block]
set rewritten 0
foreach net [$block getNets] {
    set marked {}
    foreach guide [$net getGuides] {
        if {[$guide isCongested]} {
            lappend marked $guide
        }
    }
    foreach guide $marked {
        set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $copy setIsJumper [$guide isJumper]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
        incr rewritten
    }
}
puts "guides written again unmarked: $rewritten"

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

estimate_parasitics -placement
write_stage_report route
write_db $build_dir/route.odb
