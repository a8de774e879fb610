set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so their own delays get twice the kit cells' derate
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# electrical limits
set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]
set_max_fanout 16 [current_design]

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# sample input
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}[at_mean_arrival clk] -max 5.0 $sample_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.5 $sample_inputs

# symbol output
set symbol_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}[at_mean_arrival clk] -max 6.0 $symbol_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $symbol_outputs

# apb and interrupt
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}[at_mean_arrival pclk] -max 20.0 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.5 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_lock}]
set_output_delay {*}[at_mean_arrival pclk] -max 20.0 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_outputs

# scan chains
# chain 15 holds the pclk registers, so its ports are timed against pclk
set clk_scan_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}[at_mean_arrival clk] -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.5 $clk_scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $clk_scan_outputs
set pclk_scan_budget [expr {0.2 * [get_property [get_clocks pclk] period]}]
set_input_delay {*}[at_mean_arrival pclk] -max $pclk_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}[at_mean_arrival pclk] -min 0.5 [get_ports {scan_in[15]}]
set_output_delay {*}[at_mean_arrival pclk] -max $pclk_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 [get_ports {scan_out[15]}]

# clk and pclk crossings
# configuration and status cross as held words behind a four-phase handshake, so each path is
# bounded to one clk period rather than timed between the two asynchronous clocks
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the acknowledge and status direction is bounded in the same way
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold between asynchronous clocks has no meaning and is left to the synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# hold is dropped in the other direction for the same reason
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# both resets are asserted asynchronously and released through two-stage synchronizers, so their
# paths are bounded to one clk period instead of being timed against a clock
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# asynchronous reset inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
