name,figure,value
pdu,bench_add_latency_cycles,7
pdu,bench_alu_ops_per_kcycle,1000
pdu,bench_cycles,7135
pdu,bench_div_cycles,64
pdu,bench_mul_cycles,16
pdu,cell_area_um2,7546.72
pdu,core_area_um2,23813.2
pdu,die_area_um2,25194.2
pdu,excepted_endpoints,44
pdu,exceptions,14
pdu,hold_slack_ns,0.009871
pdu,max_delays_ns,1
pdu,period_ns,1.0667
pdu,power_mw,45.1941
pdu,setup_slack_ns,0.010693
pdu,synth_cells,58450
pdu,timed_endpoints,21452
pdu,wire_length_um,543109
pdu-revb,bench_add_latency_cycles,7
pdu-revb,bench_alu_ops_per_kcycle,1000
pdu-revb,bench_cycles,7135
pdu-revb,bench_div_cycles,64
pdu-revb,bench_mul_cycles,16
pdu-revb,cell_area_um2,7546.72
pdu-revb,core_area_um2,23813.2
pdu-revb,die_area_um2,25194.2
pdu-revb,excepted_endpoints,48
pdu-revb,exceptions,14
pdu-revb,hold_slack_ns,0.009867
pdu-revb,max_delays_ns,1
pdu-revb,period_ns,1.0667
pdu-revb,power_mw,45.1954
pdu-revb,setup_slack_ns,0.010755
pdu-revb,synth_cells,58841
pdu-revb,timed_endpoints,21464
pdu-revb,wire_length_um,543760
