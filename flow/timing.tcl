if {[get_libs -quiet *] eq ""} {
    source flow/libraries.tcl
}
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
