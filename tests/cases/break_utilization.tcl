read_db build/kanun_demod/floorplan.odb
set block [ord::get_db_block]

# every eighth standard cell removed, which takes the utilization out of its band
set removed {}
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [incr count] % 8 == 0} {
        lappend removed $inst
    }
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}

# the APB gap without its partial blockage
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

write_db build/kanun_demod/broken_utilization.odb
