create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# mission mode
# scan shift is off in mission mode, so the scan muxes pass functional data only
set_case_analysis 0 [get_ports scan_en]
# test mode is off in mission mode, so the reset synchronizers and root clock gates work as designed
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] kanun_demod_common.sdc]
