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

# one gap left without its soft blockage
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        break
    }
}

# the register file's held words moved into the APB gap
expr {srand(7)}
set gap_x 1480
foreach inst [$block getInsts] {
    if {[string match {u_regs.held_*} [$inst getName]]} {
        $inst setLocation [expr {round(($gap_x + rand() * 140) * 1000)}] [expr {round((80 + rand() * 300) * 1000)}]
    }
}

write_db build/kanun_demod/broken_floorplan.odb
