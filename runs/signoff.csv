name,figure,value
a2a_partition,bench_chunk_major_drain_tbps,0.8329
a2a_partition,bench_drain_tbps,2.8683
a2a_partition,bench_ingress_egress_latency_cycles,17
a2a_partition,synth_cells,36120
