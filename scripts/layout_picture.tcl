read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $channel [format "die die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# every placed instance with the unit its name starts with
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match "*FILL*" [$master getType]]} {
        continue
    }
    set name [$inst getName]
    set unit [lindex [split $name "."] 0]
    if {[$master isBlock]} {
        set unit macro
    } elseif {![string match "u_*" $unit] && ![string match "g_lane*" $unit]} {
        set unit top
    }
    set box [$inst getBBox]
    puts $channel [format "%s %s %.2f %.2f %.2f %.2f" $unit $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $channel
