name,figure,value
kanun_demod,bench_cycles,81481
kanun_demod,bench_idle_end_ns,226188
kanun_demod,bench_idle_start_ns,201188
kanun_demod,bench_input_msps,240.003
kanun_demod,bench_lanes,3
kanun_demod,bench_output_mbd,108.753
kanun_demod,cell_area_um2,709676
kanun_demod,core_area_um2,2.95964e+06
kanun_demod,die_area_um2,3.13053e+06
kanun_demod,die_aspect,1.4982
kanun_demod,excepted_endpoints,6658
kanun_demod,exceptions,10
kanun_demod,hold_slack_ns,0.073941
kanun_demod,max_delays_ns,12.5
kanun_demod,period_ns,12.5
kanun_demod,power_mw,112.003
kanun_demod,sample_throughput_per_lane_msps,80.001
kanun_demod,setup_slack_ns,-0.172919
kanun_demod,symbol_rate_per_lane_mbd,36.251
kanun_demod,synth_cells,92656
kanun_demod,timed_endpoints,33796
kanun_demod,wire_length_um,3.05575e+06
