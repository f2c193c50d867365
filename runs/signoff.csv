name,figure,value
a2a_engine,bench_chunk_major_drain_tbps,0.8329
a2a_engine,bench_drain_tbps,2.8683
a2a_engine,bench_ingress_egress_latency_cycles,17
a2a_engine,cell_area_um2,17207.9
a2a_engine,core_area_um2,427542
a2a_engine,die_area_um2,428907
a2a_engine,excepted_endpoints,2110
a2a_engine,exceptions,24
a2a_engine,hold_slack_ns,0.001539
a2a_engine,max_delays_ns,0.714
a2a_engine,multicycles,13
a2a_engine,period_ns,0.714
a2a_engine,power_mw,1010.72
a2a_engine,setup_slack_ns,0.000403
a2a_engine,synth_cells,40715
a2a_engine,timed_endpoints,300124
a2a_engine,wire_length_um,3.50335e+06
a2a_partition,bench_chunk_major_drain_tbps,0.8329
a2a_partition,bench_drain_tbps,2.8683
a2a_partition,bench_ingress_egress_latency_cycles,17
a2a_partition,cell_area_um2,8056.81
a2a_partition,core_area_um2,33943
a2a_partition,die_area_um2,35100
a2a_partition,excepted_endpoints,72
a2a_partition,exceptions,9
a2a_partition,hold_slack_ns,0.005724
a2a_partition,multicycles,13
a2a_partition,period_ns,0.714
a2a_partition,power_mw,116.921
a2a_partition,setup_slack_ns,0.006329
a2a_partition,synth_cells,36183
a2a_partition,timed_endpoints,111648
a2a_partition,wire_length_um,777672
