create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]

# scan shift
# the tester holds scan enable high for the whole shift, so only chain paths are timed
set_case_analysis 1 [get_ports scan_en]
# test mode is high during shift, so reset synchronizers are bypassed and root clock gates stay open
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] kanun_demod_common.sdc]
