name,figure,value
iotlb,bench_cycles,23991
iotlb,bench_hit_latency_max,4
iotlb,bench_hits_per_cycle,1
iotlb,cell_area_um2,11881.1
iotlb,core_area_um2,51278.7
iotlb,die_area_um2,53292.3
iotlb,excepted_endpoints,6278
iotlb,exceptions,20
iotlb,hit_mtps,900.09
iotlb,hold_slack_ns,0.002928
iotlb,max_delays_ns,12.444
iotlb,period_ns,1.111
iotlb,power_mw,42.8863
iotlb,setup_slack_ns,0.010644
iotlb,synth_cells,71463
iotlb,timed_endpoints,62678
iotlb,wire_length_um,779300
