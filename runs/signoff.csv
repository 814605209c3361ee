name,figure,value
hiu,bench_mem_requests_per_kcycle,1000
hiu,bench_mem_write_lines_per_kcycle,1000
hiu,bench_uncontended_walk_cycles,70
hiu,cell_area_um2,9186.49
hiu,core_area_um2,22309.5
hiu,die_area_um2,23624.3
hiu,excepted_endpoints,4650
hiu,exceptions,21
hiu,hold_slack_ns,0.00715
hiu,max_delays_ns,12.25
hiu,period_ns,1
hiu,power_mw,83.1328
hiu,setup_slack_ns,0.043723
hiu,synth_cells,52546
hiu,timed_endpoints,51358
hiu,wire_length_um,464075
hiu_1100mhz,bench_mem_requests_per_kcycle,1000
hiu_1100mhz,bench_mem_write_lines_per_kcycle,1000
hiu_1100mhz,bench_uncontended_walk_cycles,71
hiu_1100mhz,bench_uncontended_walk_cycles_register,71
hiu_1100mhz,cell_area_um2,9194.19
hiu_1100mhz,core_area_um2,22309.5
hiu_1100mhz,die_area_um2,23624.3
hiu_1100mhz,excepted_endpoints,4764
hiu_1100mhz,exceptions,21
hiu_1100mhz,hold_slack_ns,0.005449
hiu_1100mhz,max_delays_ns,12.159
hiu_1100mhz,period_ns,0.909
hiu_1100mhz,power_mw,88.933
hiu_1100mhz,setup_slack_ns,0.005385
hiu_1100mhz,synth_cells,52273
hiu_1100mhz,timed_endpoints,51358
hiu_1100mhz,wire_length_um,474550
hiu_compact,bench_mem_requests_per_kcycle,1000
hiu_compact,bench_mem_write_lines_per_kcycle,1000
hiu_compact,bench_uncontended_walk_cycles,70
hiu_compact,bench_uncontended_walk_cycles_register,72
hiu_compact,cell_area_um2,9102.91
hiu_compact,core_area_um2,19406.6
hiu_compact,die_area_um2,20634.1
hiu_compact,excepted_endpoints,4764
hiu_compact,exceptions,21
hiu_compact,hold_slack_ns,0.010816
hiu_compact,max_delays_ns,12.25
hiu_compact,period_ns,1
hiu_compact,power_mw,83.2245
hiu_compact,setup_slack_ns,0.042824
hiu_compact,synth_cells,52273
hiu_compact,timed_endpoints,51358
hiu_compact,wire_length_um,470868
hiu_eco1,bench_mem_requests_per_kcycle,1000
hiu_eco1,bench_mem_write_lines_per_kcycle,1000
hiu_eco1,bench_uncontended_walk_cycles,70
hiu_eco1,bench_uncontended_walk_cycles_register,32
hiu_eco1,cell_area_um2,9194.19
hiu_eco1,core_area_um2,22309.5
hiu_eco1,die_area_um2,23624.3
hiu_eco1,excepted_endpoints,4764
hiu_eco1,exceptions,21
hiu_eco1,hold_slack_ns,0.007329
hiu_eco1,max_delays_ns,12.25
hiu_eco1,period_ns,1
hiu_eco1,power_mw,83.1517
hiu_eco1,setup_slack_ns,0.043972
hiu_eco1,synth_cells,52273
hiu_eco1,timed_endpoints,51358
hiu_eco1,wire_length_um,474550
hiu_eco2,bench_mem_requests_per_kcycle,1000
hiu_eco2,bench_mem_write_lines_per_kcycle,1000
hiu_eco2,bench_one_host_requests_per_kcycle,1000
hiu_eco2,bench_one_host_write_lines_per_kcycle,1000
hiu_eco2,bench_uncontended_walk_cycles,70
hiu_eco2,bench_uncontended_walk_cycles_register,72
hiu_eco2,cell_area_um2,9976.41
hiu_eco2,core_area_um2,22309.5
hiu_eco2,die_area_um2,23624.3
hiu_eco2,excepted_endpoints,4766
hiu_eco2,exceptions,21
hiu_eco2,hold_slack_ns,0.008096
hiu_eco2,max_delays_ns,12.25
hiu_eco2,period_ns,1
hiu_eco2,power_mw,84.2282
hiu_eco2,setup_slack_ns,0.047764
hiu_eco2,synth_cells,56256
hiu_eco2,timed_endpoints,53670
hiu_eco2,wire_length_um,514541
hiu_meco,bench_mem_requests_per_kcycle,1000
hiu_meco,bench_mem_write_lines_per_kcycle,1000
hiu_meco,bench_uncontended_walk_cycles,70
hiu_meco,bench_uncontended_walk_cycles_register,72
hiu_meco,cell_area_um2,9525.51
hiu_meco,core_area_um2,22309.5
hiu_meco,die_area_um2,23624.3
hiu_meco,excepted_endpoints,4766
hiu_meco,exceptions,21
hiu_meco,hold_slack_ns,0.00724
hiu_meco,max_delays_ns,12.25
hiu_meco,period_ns,1
hiu_meco,power_mw,83.1593
hiu_meco,setup_slack_ns,0.04391
hiu_meco,synth_cells,52592
hiu_meco,timed_endpoints,51362
hiu_meco,wire_length_um,476511
hiu_spare,bench_mem_requests_per_kcycle,1000
hiu_spare,bench_mem_write_lines_per_kcycle,1000
hiu_spare,bench_uncontended_walk_cycles,70
hiu_spare,bench_uncontended_walk_cycles_register,72
hiu_spare,cell_area_um2,9525.51
hiu_spare,core_area_um2,22309.5
hiu_spare,die_area_um2,23624.3
hiu_spare,excepted_endpoints,4764
hiu_spare,exceptions,21
hiu_spare,hold_slack_ns,0.007364
hiu_spare,max_delays_ns,12.25
hiu_spare,period_ns,1
hiu_spare,power_mw,83.1579
hiu_spare,setup_slack_ns,0.04391
hiu_spare,synth_cells,52273
hiu_spare,timed_endpoints,51358
hiu_spare,wire_length_um,476141
