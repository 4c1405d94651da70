name,figure,value
render_engine,bench_cycles,41678
render_engine,bench_idle_end_ns,28341.4
render_engine,bench_idle_start_ns,26140.9
render_engine,bench_load_end_ns,25380
render_engine,bench_load_start_ns,24792.5
render_engine,bench_pixels_per_cycle,12
render_engine,cell_area_um2,8444.75
render_engine,core_area_um2,20556
render_engine,die_area_um2,21849.8
render_engine,excepted_endpoints,864
render_engine,exceptions,8
render_engine,hold_slack_ns,0.00979
render_engine,max_delays_ns,0.68
render_engine,period_ns,0.68
render_engine,power_mw,204.554
render_engine,setup_slack_ns,0.015857
render_engine,synth_cells,47353
render_engine,timed_endpoints,40862
render_engine,wire_length_um,443317
render_engine_eco,bench_cycles,41678
render_engine_eco,bench_idle_end_ns,28341.4
render_engine_eco,bench_idle_start_ns,26140.9
render_engine_eco,bench_load_end_ns,25380
render_engine_eco,bench_load_start_ns,24792.5
render_engine_eco,bench_pixels_per_cycle,12
render_engine_eco,cell_area_um2,8448.61
render_engine_eco,core_area_um2,20556
render_engine_eco,die_area_um2,21849.8
render_engine_eco,excepted_endpoints,864
render_engine_eco,exceptions,8
render_engine_eco,hold_slack_ns,0.009791
render_engine_eco,max_delays_ns,0.68
render_engine_eco,period_ns,0.68
render_engine_eco,power_mw,204.561
render_engine_eco,setup_slack_ns,0.015857
render_engine_eco,synth_cells,47556
render_engine_eco,timed_endpoints,40829
render_engine_eco,wire_length_um,443975
render_engine_fast,bench_cycles,45093
render_engine_fast,bench_idle_end_ns,28228.5
render_engine_fast,bench_idle_start_ns,26028.1
render_engine_fast,bench_load_end_ns,25298.9
render_engine_fast,bench_load_start_ns,24758
render_engine_fast,bench_pixels_per_cycle,12
render_engine_fast,cell_area_um2,8681.76
render_engine_fast,core_area_um2,20556
render_engine_fast,die_area_um2,21849.8
render_engine_fast,excepted_endpoints,868
render_engine_fast,exceptions,8
render_engine_fast,hold_slack_ns,0.009141
render_engine_fast,max_delays_ns,0.625
render_engine_fast,period_ns,0.625
render_engine_fast,power_mw,224.519
render_engine_fast,setup_slack_ns,0.007556
render_engine_fast,synth_cells,48134
render_engine_fast,timed_endpoints,40837
render_engine_fast,wire_length_um,445006
render_engine_gate_control,bench_cycles,8846
render_engine_gate_control,bench_idle_end_ns,28341.4
render_engine_gate_control,bench_idle_start_ns,26140.9
render_engine_gate_control,bench_load_end_ns,25380
render_engine_gate_control,bench_load_start_ns,24792.5
render_engine_gate_control,bench_pixels_per_cycle,12
render_engine_gate_control,cell_area_um2,8727.03
render_engine_gate_control,core_area_um2,20556
render_engine_gate_control,die_area_um2,21849.8
render_engine_gate_control,excepted_endpoints,872
render_engine_gate_control,exceptions,8
render_engine_gate_control,hold_slack_ns,0.010096
render_engine_gate_control,max_delays_ns,0.68
render_engine_gate_control,period_ns,0.68
render_engine_gate_control,power_mw,128.668
render_engine_gate_control,setup_slack_ns,0.014715
render_engine_gate_control,synth_cells,47707
render_engine_gate_control,timed_endpoints,41045
render_engine_gate_control,wire_length_um,450137
render_engine_low_power,bench_cycles,41678
render_engine_low_power,bench_idle_end_ns,28341.4
render_engine_low_power,bench_idle_start_ns,26140.9
render_engine_low_power,bench_load_end_ns,25380
render_engine_low_power,bench_load_start_ns,24792.5
render_engine_low_power,bench_pixels_per_cycle,12
render_engine_low_power,cell_area_um2,8553.68
render_engine_low_power,core_area_um2,20556
render_engine_low_power,die_area_um2,21849.8
render_engine_low_power,excepted_endpoints,868
render_engine_low_power,exceptions,8
render_engine_low_power,hold_slack_ns,0.010096
render_engine_low_power,max_delays_ns,0.68
render_engine_low_power,period_ns,0.68
render_engine_low_power,power_mw,128.645
render_engine_low_power,setup_slack_ns,0.013502
render_engine_low_power,synth_cells,47860
render_engine_low_power,timed_endpoints,41009
render_engine_low_power,wire_length_um,447324
render_engine_spare,bench_cycles,41678
render_engine_spare,bench_idle_end_ns,28341.4
render_engine_spare,bench_idle_start_ns,26140.9
render_engine_spare,bench_load_end_ns,25380
render_engine_spare,bench_load_start_ns,24792.5
render_engine_spare,bench_pixels_per_cycle,12
render_engine_spare,cell_area_um2,8727.03
render_engine_spare,core_area_um2,20556
render_engine_spare,die_area_um2,21849.8
render_engine_spare,excepted_endpoints,868
render_engine_spare,exceptions,8
render_engine_spare,hold_slack_ns,0.010096
render_engine_spare,max_delays_ns,0.68
render_engine_spare,period_ns,0.68
render_engine_spare,power_mw,128.658
render_engine_spare,setup_slack_ns,0.014621
render_engine_spare,synth_cells,47860
render_engine_spare,timed_endpoints,41009
render_engine_spare,wire_length_um,449015
