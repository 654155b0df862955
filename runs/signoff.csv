name,figure,value
zaniah,bench_bundle_cycles,1536
zaniah,bench_cancel_latency_cycles,20
zaniah,bench_cycles,12927
zaniah,bench_decision_latency_cycles,8
zaniah,cell_area_um2,8530.29
zaniah,core_area_um2,29666
zaniah,die_area_um2,31205.2
zaniah,excepted_endpoints,0
zaniah,exceptions,1
zaniah,hold_slack_ns,0.002908
zaniah,logic_power_mw,19.2995
zaniah,period_ns,0.888889
zaniah,power_mw,40.3762
zaniah,setup_slack_ns,0.014283
zaniah,synth_cells,47796
zaniah,timed_endpoints,58257
zaniah,wire_length_um,426911
zaniah_1200,bench_bundle_cycles,1536
zaniah_1200,bench_cancel_latency_cycles,20
zaniah_1200,bench_cycles,12927
zaniah_1200,bench_decision_latency_cycles,8
zaniah_1200,cell_area_um2,8771.98
zaniah_1200,core_area_um2,29666
zaniah_1200,die_area_um2,31205.2
zaniah_1200,excepted_endpoints,0
zaniah_1200,exceptions,1
zaniah_1200,hold_slack_ns,0.005504
zaniah_1200,logic_power_mw,20.8227
zaniah_1200,period_ns,0.833333
zaniah_1200,power_mw,43.289
zaniah_1200,setup_slack_ns,0.013476
zaniah_1200,synth_cells,49269
zaniah_1200,timed_endpoints,58257
zaniah_1200,wire_length_um,423942
zaniah_compact,bench_bundle_cycles,1536
zaniah_compact,bench_cancel_latency_cycles,20
zaniah_compact,bench_cycles,12927
zaniah_compact,bench_decision_latency_cycles,8
zaniah_compact,cell_area_um2,8646.49
zaniah_compact,core_area_um2,24395.3
zaniah_compact,die_area_um2,25792.6
zaniah_compact,excepted_endpoints,0
zaniah_compact,exceptions,1
zaniah_compact,hold_slack_ns,0.004363
zaniah_compact,logic_power_mw,19.156
zaniah_compact,period_ns,0.888889
zaniah_compact,power_mw,40.2382
zaniah_compact,setup_slack_ns,0.013466
zaniah_compact,synth_cells,47670
zaniah_compact,timed_endpoints,58262
zaniah_compact,wire_length_um,421042
zaniah_compact_metal,bench_bundle_cycles,1536
zaniah_compact_metal,bench_cancel_latency_cycles,20
zaniah_compact_metal,bench_cycles,12927
zaniah_compact_metal,bench_decision_latency_cycles,8
zaniah_compact_metal,cell_area_um2,8646.49
zaniah_compact_metal,core_area_um2,24395.3
zaniah_compact_metal,die_area_um2,25792.6
zaniah_compact_metal,excepted_endpoints,0
zaniah_compact_metal,exceptions,1
zaniah_compact_metal,hold_slack_ns,0.003272
zaniah_compact_metal,logic_power_mw,19.1587
zaniah_compact_metal,period_ns,0.888889
zaniah_compact_metal,power_mw,40.2409
zaniah_compact_metal,setup_slack_ns,0.011051
zaniah_compact_metal,synth_cells,47472
zaniah_compact_metal,timed_endpoints,58269
zaniah_compact_metal,wire_length_um,421162
zaniah_compact_metal_pilot,bench_bundle_cycles,1536
zaniah_compact_metal_pilot,bench_cancel_latency_cycles,20
zaniah_compact_metal_pilot,bench_cycles,12927
zaniah_compact_metal_pilot,bench_decision_latency_cycles,8
zaniah_compact_metal_pilot,cell_area_um2,8649.58
zaniah_compact_metal_pilot,core_area_um2,24395.3
zaniah_compact_metal_pilot,die_area_um2,25792.6
zaniah_compact_metal_pilot,excepted_endpoints,0
zaniah_compact_metal_pilot,exceptions,1
zaniah_compact_metal_pilot,hold_slack_ns,0.003305
zaniah_compact_metal_pilot,logic_power_mw,19.1589
zaniah_compact_metal_pilot,period_ns,0.888889
zaniah_compact_metal_pilot,power_mw,40.2411
zaniah_compact_metal_pilot,setup_slack_ns,0.01109
zaniah_compact_metal_pilot,synth_cells,47788
zaniah_compact_metal_pilot,timed_endpoints,58269
zaniah_compact_metal_pilot,wire_length_um,421726
zaniah_compact_pilot,bench_bundle_cycles,1536
zaniah_compact_pilot,bench_cancel_latency_cycles,20
zaniah_compact_pilot,bench_cycles,12927
zaniah_compact_pilot,bench_decision_latency_cycles,8
zaniah_compact_pilot,cell_area_um2,8649.58
zaniah_compact_pilot,core_area_um2,24395.3
zaniah_compact_pilot,die_area_um2,25792.6
zaniah_compact_pilot,excepted_endpoints,0
zaniah_compact_pilot,exceptions,1
zaniah_compact_pilot,hold_slack_ns,0.003633
zaniah_compact_pilot,logic_power_mw,19.1563
zaniah_compact_pilot,period_ns,0.888889
zaniah_compact_pilot,power_mw,40.2385
zaniah_compact_pilot,setup_slack_ns,0.013034
zaniah_compact_pilot,synth_cells,47926
zaniah_compact_pilot,timed_endpoints,58262
zaniah_compact_pilot,wire_length_um,421605
zaniah_eco,bench_bundle_cycles,1536
zaniah_eco,bench_cancel_latency_cycles,20
zaniah_eco,bench_cycles,12927
zaniah_eco,bench_decision_latency_cycles,8
zaniah_eco,cell_area_um2,8532.23
zaniah_eco,core_area_um2,29666
zaniah_eco,die_area_um2,31205.2
zaniah_eco,excepted_endpoints,0
zaniah_eco,exceptions,1
zaniah_eco,hold_slack_ns,0.002924
zaniah_eco,logic_power_mw,19.3031
zaniah_eco,period_ns,0.888889
zaniah_eco,power_mw,40.3797
zaniah_eco,setup_slack_ns,0.014283
zaniah_eco,synth_cells,47781
zaniah_eco,timed_endpoints,58267
zaniah_eco,wire_length_um,426999
zaniah_metal,bench_bundle_cycles,1536
zaniah_metal,bench_cancel_latency_cycles,20
zaniah_metal,bench_cycles,12927
zaniah_metal,bench_decision_latency_cycles,8
zaniah_metal,cell_area_um2,8637.86
zaniah_metal,core_area_um2,29666
zaniah_metal,die_area_um2,31205.2
zaniah_metal,excepted_endpoints,0
zaniah_metal,exceptions,1
zaniah_metal,hold_slack_ns,0.003006
zaniah_metal,logic_power_mw,19.3052
zaniah_metal,period_ns,0.888889
zaniah_metal,power_mw,40.3819
zaniah_metal,setup_slack_ns,0.01418
zaniah_metal,synth_cells,47670
zaniah_metal,timed_endpoints,58277
zaniah_metal,wire_length_um,427785
zaniah_pilot,bench_bundle_cycles,1536
zaniah_pilot,bench_cancel_latency_cycles,20
zaniah_pilot,bench_cycles,12927
zaniah_pilot,bench_decision_latency_cycles,8
zaniah_pilot,cell_area_um2,8640.69
zaniah_pilot,core_area_um2,29666
zaniah_pilot,die_area_um2,31205.2
zaniah_pilot,excepted_endpoints,0
zaniah_pilot,exceptions,1
zaniah_pilot,hold_slack_ns,0.002691
zaniah_pilot,logic_power_mw,19.3054
zaniah_pilot,period_ns,0.888889
zaniah_pilot,power_mw,40.382
zaniah_pilot,setup_slack_ns,0.014188
zaniah_pilot,synth_cells,47926
zaniah_pilot,timed_endpoints,58277
zaniah_pilot,wire_length_um,428149
zaniah_spare,bench_bundle_cycles,1536
zaniah_spare,bench_cancel_latency_cycles,20
zaniah_spare,bench_cycles,12927
zaniah_spare,bench_decision_latency_cycles,8
zaniah_spare,cell_area_um2,8637.86
zaniah_spare,core_area_um2,29666
zaniah_spare,die_area_um2,31205.2
zaniah_spare,excepted_endpoints,0
zaniah_spare,exceptions,1
zaniah_spare,hold_slack_ns,0.003006
zaniah_spare,logic_power_mw,19.3042
zaniah_spare,period_ns,0.888889
zaniah_spare,power_mw,40.3808
zaniah_spare,setup_slack_ns,0.01418
zaniah_spare,synth_cells,47781
zaniah_spare,timed_endpoints,58267
zaniah_spare,wire_length_um,427509
