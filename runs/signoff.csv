name,figure,value
lugano_mig,bench_hit_burst_cycles,1024
lugano_mig,bench_idle_end_ns,4210
lugano_mig,bench_idle_start_ns,3610
lugano_mig,bench_lookup_cycles,7
lugano_mig,bench_page_move_far_cycles,128
lugano_mig,bench_wakeup_cycles,8
lugano_mig,cell_area_um2,16664.4
lugano_mig,core_area_um2,35047
lugano_mig,core_aspect,1.4
lugano_mig,die_area_um2,35871.9
lugano_mig,excepted_endpoints,2736
lugano_mig,exceptions,11
lugano_mig,hold_slack_ns,0.002338
lugano_mig,max_delays_ns,1
lugano_mig,period_ns,1
lugano_mig,power_mw,94.0561
lugano_mig,setup_slack_ns,0.001239
lugano_mig,synth_cells,77322
lugano_mig,timed_endpoints,105144
lugano_mig,wire_length_um,992212
