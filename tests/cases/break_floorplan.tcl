read_db build/kanun_demod/global_place.odb
set block [ord::get_db_block]

# south-west delay macro turned back to R0
set corner ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getOrigin] x y
        if {$corner eq "" || $x + $y < [lindex $corner 0]} {
            set corner [list [expr {$x + $y}] $inst]
        }
    }
}
set macro [lindex $corner 1]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# symbol valid moved to the west edge
set die [$block getDieArea]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name m_axis_tvalid -layer met3 -location [list 0 [expr {$middle + 20}]] -force_to_die_boundary

# one gap left without its soft blockage, and the APB gap without its partial blockage
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        break
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

write_db build/kanun_demod/broken_floorplan.odb
