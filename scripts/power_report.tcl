source flow/settings.tcl
source flow/handoff_corners.tcl
set_thread_count $threads

set corner tt_025C_1v80
read_corner_views $corner
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${design_top}_func.sdc

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "POWER RUN $::env(POWER_RUN) $::env(POWER_SAIF)"
report_activity_annotation
report_power -digits 6

# clock tree
# The tree is every buffer, inverter and clock gate reached from the clock ports through buffers,
# inverters and the gates' clock inputs.
set tree {}
set nets [get_nets {clk pclk}]
while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        set name [get_full_name $cell]
        if {[dict exists $tree $name]} {
            continue
        }
        set gate [regexp {__s?dlclkp_} [get_name $master]]
        if {$gate && [regsub {.*/} [get_full_name $pin] {}] ne "CLK"} {
            continue
        }
        if {$gate || [get_property $master is_buffer] || [get_property $master is_inverter]} {
            dict set tree $name $cell
            lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    set nets $next
}
set gates 0
foreach name [dict keys $tree] {
    if {[regexp {__s?dlclkp_} [get_name [get_lib_cells -of_objects [dict get $tree $name]]]]} {
        incr gates
    }
}
puts "POWER TREE [dict size $tree] cells $gates gates"
report_power -instances [dict values $tree] -digits 6
puts "POWER DONE"
