name,figure,value
iotlb,bench_cycles,24514
iotlb,bench_hit_latency_max,4
iotlb,bench_hits_per_cycle,1
iotlb,cell_area_um2,12033.7
iotlb,core_area_um2,51278.7
iotlb,die_area_um2,53292.3
iotlb,excepted_endpoints,68708
iotlb,exceptions,23
iotlb,hit_mtps,900.09
iotlb,hold_slack_ns,0.005442
iotlb,max_delays_ns,12.444
iotlb,period_ns,1.111
iotlb,power_mw,42.7896
iotlb,setup_slack_ns,0.007496
iotlb,synth_cells,71831
iotlb,timed_endpoints,78588
iotlb,wire_length_um,782700
