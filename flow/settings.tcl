set design_top kanun_demod
set build_dir build/kanun_demod
set views_dir build/views
set report_dir $build_dir/reports

set threads 8
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}

# views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set delay_master sky130_sram_2kbyte_1rw1r_32x512_8
set history_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lefs [list $views_dir/$delay_master.lef $views_dir/$history_master.lef]

# synthesis
set slow_cell_lib $views_dir/sky130_fd_sc_hd__ss_100C_1v60_aged.lib
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
}
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer {sky130_fd_sc_hd__buf_4 A X}

# adder carry trees
# Without a map file, yosys's own techmap builds each carry chain as a Brent-Kung tree.
set adder_maps {}

# delay target of the mapped logic, in ps of the aged slow Liberty without wires
# The period less the setup uncertainty is divided by the late derate, then the scan flop's clock to
# output and setup and the 2.7 ns that placement added to the worst paths of run synth-a come off.
set clock_period 12.5
set setup_uncertainty 0.4
set late_derate 1.05
set flop_overhead 1.05
set placement_allowance 2.7
set abc_delay_target [expr {round(1000.0 * (($clock_period - $setup_uncertainty) / $late_derate \
    - $flop_overhead - $placement_allowance))}]

# floorplan
set site_name unithd
set core_width 2125.0
if {[info exists ::env(CORE_WIDTH)]} {
    set core_width $::env(CORE_WIDTH)
}
set core_aspect 1.5
set die_margin 20.0
set macro_halo 20.0
set macro_gap 60.0
set gcell_size 6.9
set macro_edge_cut 0.8
# The APB gap, about 220 um wide, opens to the channel only at its mouth, which met2 and met4 cross with
# about 500 tracks after the layer adjustments. In run final-8 the gap held 41,000 um2 of cells at 47%
# (register file words, the predictor's products and their logic) and 622 nets crossed the mouth, the
# global route overflowed there, and the predictor's nets that detoured round it read -6.3 ns. A partial
# blockage holds the gap to a quarter of its rows, about 18,000 um2, which the APB pins' own logic
# fills, so that the crossings stay well under the mouth's tracks.
set apb_gap_density 25
set pin_hor_layer met3
set pin_ver_layer met2
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch 54.4
set strap_offset 13.6

# scan
set scan_chains 16
set scan_enable_buffer sky130_fd_sc_hd__buf_4

# placement
set place_density 0.55
set routability_inflation 1.5
# Rails and straps are already taken from the router's capacity. The layer adjustments, which the
# placer's routability mode reads too, keep back what pin access takes on met1 and met2 and what the
# strap via stacks and the detailed router's detours take on met3 and met4.
set route_adjustments {met1 0.5 met2 0.35 met3 0.15 met4 0.15}
set signal_layers met1-met4
set clock_layers met3-met4
# The floorplan check holds the floorplan stage to the starting utilization within half of the largest
# step that its row choice can make, and the placed and final databases to max_utilization.
set start_utilization 0.46
set start_utilization_tolerance 0.025
set max_utilization 0.60

# clock tree
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set clock_cluster_size 16
set clock_cluster_diameter 60
set clock_branch_size 12
set clock_trunk_stage 900
set clock_stage_delay 0.3
# transition at the loads of a tree net, on the placement estimate at the aged corner, above which the
# clock tree stage splits the net (the constraints' clock path limit is 0.5 ns)
set clock_tree_slew 0.40
set clock_tree_split_rounds 6
# tree levels from which branch nets take the trunk's double width and spacing
set clock_branch_rule_level 2
set setup_margin 0.75
set hold_margin 0.1

# routing
set legalize_displacement {1500 200}
set eco_hold_margin 0.05
# Antenna repair at global route aims only a little below the limit, so that long nets do not collect
# dozens of diodes (run final-2: 2,441 diodes at five iterations and a 30% margin, up to 56 on one net,
# which broke the fanout limit). What the detailed route leaves is repaired on the routed wires.
set antenna_iterations 3
set antenna_margin 10
set antenna_rounds 2

# finishing
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
