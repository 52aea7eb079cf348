name,figure,value
aru,bench_head_cycles,64
aru,block_leakage_mw,1.21115
aru,cell_area_um2,8583.74
aru,cell_leakage_mw,0.0510523
aru,core_area_um2,29553.5
aru,die_area_um2,31070.3
aru,excepted_endpoints,324
aru,exceptions,31
aru,hold_slack_ns,0.005818
aru,logic_power_mw,20.4365
aru,max_delays_ns,0.941176
aru,period_ns,0.941176
aru,power_mw,81.7412
aru,setup_slack_ns,0.016374
aru,synth_cells,50123
aru,timed_endpoints,52672
aru,wire_length_um,393131
aru_1125,bench_head_cycles,64
aru_1125,block_leakage_mw,1.21977
aru_1125,cell_area_um2,8873.27
aru_1125,cell_leakage_mw,0.0596747
aru_1125,core_area_um2,29553.5
aru_1125,die_area_um2,31070.3
aru_1125,excepted_endpoints,380
aru_1125,exceptions,31
aru_1125,hold_slack_ns,0.004458
aru_1125,logic_power_mw,22.0183
aru_1125,max_delays_ns,1.83006
aru_1125,period_ns,0.888888
aru_1125,power_mw,87.027
aru_1125,setup_slack_ns,0.025372
aru_1125,synth_cells,51067
aru_1125,timed_endpoints,53016
aru_1125,wire_length_um,401258
aru_eco,bench_head_cycles,64
aru_eco,block_leakage_mw,1.2088
aru_eco,cell_area_um2,8619.36
aru_eco,cell_leakage_mw,0.0487011
aru_eco,cells_disturbed,93
aru_eco,core_area_um2,29553.5
aru_eco,die_area_um2,31070.3
aru_eco,excepted_endpoints,380
aru_eco,exceptions,31
aru_eco,hold_slack_ns,0.005798
aru_eco,logic_power_mw,20.46
aru_eco,max_delays_ns,0.941176
aru_eco,period_ns,0.941176
aru_eco,power_mw,81.7649
aru_eco,setup_slack_ns,0.017035
aru_eco,synth_cells,50166
aru_eco,timed_endpoints,53016
aru_eco,wire_length_um,397261
aru_l2,bench_head_cycles,64
aru_l2,block_leakage_mw,1.19894
aru_l2,cell_area_um2,6264.78
aru_l2,cell_leakage_mw,0.0388363
aru_l2,core_area_um2,24554.6
aru_l2,die_area_um2,25938.9
aru_l2,excepted_endpoints,380
aru_l2,exceptions,31
aru_l2,hold_slack_ns,0.004398
aru_l2,logic_power_mw,20.4264
aru_l2,max_delays_ns,0.941176
aru_l2,period_ns,0.941176
aru_l2,power_mw,81.6149
aru_l2,setup_slack_ns,0.006621
aru_l2,synth_cells,34865
aru_l2,timed_endpoints,41392
aru_l2,wire_length_um,293764
aru_r14,bench_head_cycles,64
aru_r14,block_leakage_mw,1.21215
aru_r14,cell_area_um2,8742.14
aru_r14,cell_leakage_mw,0.0520533
aru_r14,core_area_um2,29553.5
aru_r14,die_area_um2,31070.3
aru_r14,excepted_endpoints,380
aru_r14,exceptions,31
aru_r14,hold_slack_ns,0.003579
aru_r14,logic_power_mw,20.462
aru_r14,max_delays_ns,0.941176
aru_r14,period_ns,0.941176
aru_r14,power_mw,81.8356
aru_r14,setup_slack_ns,0.016941
aru_r14,synth_cells,50418
aru_r14,timed_endpoints,53016
aru_r14,wire_length_um,397619
aru_r141,bench_head_cycles,64
aru_r141,block_leakage_mw,1.21215
aru_r141,cell_area_um2,8742.14
aru_r141,cell_leakage_mw,0.0520548
aru_r141,core_area_um2,29553.5
aru_r141,die_area_um2,31070.3
aru_r141,excepted_endpoints,380
aru_r141,exceptions,31
aru_r141,hold_slack_ns,0.003579
aru_r141,logic_power_mw,20.4689
aru_r141,max_delays_ns,0.941176
aru_r141,period_ns,0.941176
aru_r141,power_mw,81.8425
aru_r141,setup_slack_ns,0.016945
aru_r141,synth_cells,50574
aru_r141,timed_endpoints,53016
aru_r141,wire_length_um,403500
aru_tp,bench_head_cycles,64
aru_tp,block_leakage_mw,1.20469
aru_tp,cell_area_um2,8731.32
aru_tp,cell_leakage_mw,0.0445903
aru_tp,core_area_um2,29553.5
aru_tp,die_area_um2,31070.3
aru_tp,excepted_endpoints,380
aru_tp,exceptions,31
aru_tp,hold_slack_ns,0.004502
aru_tp,logic_power_mw,20.5883
aru_tp,max_delays_ns,0.941176
aru_tp,period_ns,0.941176
aru_tp,power_mw,84.7359
aru_tp,setup_slack_ns,0.016706
aru_tp,synth_cells,50399
aru_tp,timed_endpoints,53028
aru_tp,wire_length_um,389354
