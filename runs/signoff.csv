name,figure,value
zaniah,bench_bundle_cycles,1536
zaniah,bench_cancel_latency_cycles,20
zaniah,bench_cycles,12927
zaniah,bench_decision_latency_cycles,8
zaniah,cell_area_um2,8975.2
zaniah,core_area_um2,29666
zaniah,die_area_um2,31205.2
zaniah,excepted_endpoints,0
zaniah,exceptions,2
zaniah,hold_slack_ns,0.008938
zaniah,period_ns,0.888889
zaniah,power_mw,44.397
zaniah,setup_slack_ns,0.035651
zaniah,synth_cells,51218
zaniah,timed_endpoints,46852
zaniah,wire_length_um,426656
