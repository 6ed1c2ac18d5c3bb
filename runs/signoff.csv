name,figure,value
cse,bench_sustained_msps,8.75
cse,cell_area_um2,18090.6
cse,core_area_um2,47176.2
cse,die_area_um2,49711.5
cse,excepted_endpoints,19170
cse,exceptions,21
cse,hold_slack_ns,0.005598
cse,max_delays_ns,14.4445
cse,period_ns,0.8889
cse,power_mw,88.9233
cse,setup_slack_ns,0.092103
cse,synth_cells,99190
cse,timed_endpoints,119400
cse,wire_length_um,716940
cse_1_0_1,bench_sustained_msps,8.75
cse_1_0_1,cell_area_um2,18091.4
cse_1_0_1,core_area_um2,47176.2
cse_1_0_1,die_area_um2,49711.5
cse_1_0_1,excepted_endpoints,19170
cse_1_0_1,exceptions,21
cse_1_0_1,hold_slack_ns,0.006662
cse_1_0_1,max_delays_ns,14.4445
cse_1_0_1,period_ns,0.8889
cse_1_0_1,power_mw,88.9228
cse_1_0_1,setup_slack_ns,0.092104
cse_1_0_1,synth_cells,99190
cse_1_0_1,timed_endpoints,119400
cse_1_0_1,wire_length_um,716949
cse_1_1,bench_sustained_msps,8.75
cse_1_1,cell_area_um2,18091.4
cse_1_1,core_area_um2,47176.2
cse_1_1,die_area_um2,49711.5
cse_1_1,excepted_endpoints,19176
cse_1_1,exceptions,21
cse_1_1,hold_slack_ns,0.006662
cse_1_1,max_delays_ns,14.4445
cse_1_1,period_ns,0.8889
cse_1_1,power_mw,88.924
cse_1_1,setup_slack_ns,0.02404
cse_1_1,synth_cells,100776
cse_1_1,timed_endpoints,119403
cse_1_1,wire_length_um,717948
cse_1_2,bench_sustained_msps,8.75
cse_1_2,cell_area_um2,18214.7
cse_1_2,core_area_um2,47176.2
cse_1_2,die_area_um2,49711.5
cse_1_2,excepted_endpoints,19236
cse_1_2,exceptions,21
cse_1_2,hold_slack_ns,0.003319
cse_1_2,max_delays_ns,14.4445
cse_1_2,period_ns,0.8889
cse_1_2,power_mw,88.272
cse_1_2,setup_slack_ns,0.054828
cse_1_2,synth_cells,100988
cse_1_2,timed_endpoints,119767
cse_1_2,wire_length_um,709762
cse_1_3,bench_sustained_msps,8.75
cse_1_3,cell_area_um2,18580.7
cse_1_3,core_area_um2,47176.2
cse_1_3,die_area_um2,49711.5
cse_1_3,excepted_endpoints,19854
cse_1_3,exceptions,21
cse_1_3,hold_slack_ns,0.005894
cse_1_3,max_delays_ns,14.4445
cse_1_3,period_ns,0.8889
cse_1_3,power_mw,88.7226
cse_1_3,setup_slack_ns,0.053247
cse_1_3,synth_cells,101815
cse_1_3,timed_endpoints,121336
cse_1_3,wire_length_um,730219
cse_1_4,bench_sustained_msps,8.75
cse_1_4,cell_area_um2,18565.6
cse_1_4,core_area_um2,47176.2
cse_1_4,die_area_um2,49711.5
cse_1_4,excepted_endpoints,19562
cse_1_4,exceptions,21
cse_1_4,hold_slack_ns,0.007603
cse_1_4,max_delays_ns,14.4445
cse_1_4,period_ns,0.8889
cse_1_4,power_mw,88.9448
cse_1_4,setup_slack_ns,0.101411
cse_1_4,synth_cells,101692
cse_1_4,timed_endpoints,120583
cse_1_4,wire_length_um,725542
cse_1_5,bench_sustained_msps,8.75
cse_1_5,cell_area_um2,18466.1
cse_1_5,core_area_um2,47176.2
cse_1_5,die_area_um2,49711.5
cse_1_5,excepted_endpoints,19570
cse_1_5,exceptions,21
cse_1_5,hold_slack_ns,0.005386
cse_1_5,max_delays_ns,14.4445
cse_1_5,period_ns,0.8889
cse_1_5,power_mw,88.3219
cse_1_5,setup_slack_ns,0.099845
cse_1_5,synth_cells,101520
cse_1_5,timed_endpoints,120607
cse_1_5,wire_length_um,735480
