# Extraction of a routed database in a session of its own, for the ECO stage.
# extract_parasitics orders the stored wires of every net it reads, and the detailed router misreads
# ordered wires (final-3, ECO attempt 5: 547,198 markers after the first pass of a route that kept
# them, against 3,163 with the wires as the router wrote them). The ECO session therefore reads the
# parasitics from SPEF and keeps the wires as they are.
# EXTRACT_DB names the database, EXTRACT_TAG the SPEF files: $build_dir/TAG_max.spef and TAG_min.spef.
source flow/settings.tcl
set_thread_count $threads

read_db $::env(EXTRACT_DB)
source flow/libraries.tcl

# net names, as in the ECO stage
source flow/net_names.tcl

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 extraction
foreach rc {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $build_dir/$::env(EXTRACT_TAG)_$rc.spef
}
