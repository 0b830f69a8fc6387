name,figure,value
l3_bank,cell_area_um2,1945.19
l3_bank,core_area_um2,12835.1
l3_bank,die_area_um2,29561.2
l3_bank,excepted_endpoints,0
l3_bank,exceptions,1
l3_bank,hold_slack_ns,0.008276
l3_bank,period_ns,1.25
l3_bank,power_mw,79.0547
l3_bank,setup_slack_ns,0.165526
l3_bank,synth_cells,7774
l3_bank,timed_endpoints,14522
l3_bank,wire_length_um,305405
l3_bank_800,cell_area_um2,1947.09
l3_bank_800,core_area_um2,12835.1
l3_bank_800,die_area_um2,29561.2
l3_bank_800,eco_changed_cells,112
l3_bank_800,excepted_endpoints,0
l3_bank_800,exceptions,1
l3_bank_800,hold_slack_ns,0.008302
l3_bank_800,period_ns,1.25
l3_bank_800,power_mw,79.0681
l3_bank_800,setup_slack_ns,0.162904
l3_bank_800,synth_cells,7795
l3_bank_800,timed_endpoints,14522
l3_bank_800,wire_length_um,306042
l3_bank_900,cell_area_um2,2042.83
l3_bank_900,core_area_um2,12835.1
l3_bank_900,die_area_um2,29561.2
l3_bank_900,excepted_endpoints,0
l3_bank_900,exceptions,1
l3_bank_900,hold_slack_ns,0.009501
l3_bank_900,period_ns,1.111
l3_bank_900,power_mw,89.0408
l3_bank_900,setup_slack_ns,0.040228
l3_bank_900,synth_cells,8028
l3_bank_900,timed_endpoints,14522
l3_bank_900,wire_length_um,300632
l3_bank_eco,cell_area_um2,1946.87
l3_bank_eco,core_area_um2,12835.1
l3_bank_eco,die_area_um2,29561.2
l3_bank_eco,eco_changed_cells,109
l3_bank_eco,excepted_endpoints,0
l3_bank_eco,exceptions,1
l3_bank_eco,hold_slack_ns,0.008302
l3_bank_eco,period_ns,1.25
l3_bank_eco,power_mw,79.0668
l3_bank_eco,setup_slack_ns,0.162904
l3_bank_eco,synth_cells,7795
l3_bank_eco,timed_endpoints,14522
l3_bank_eco,wire_length_um,306037
l3_slice,bench_hit_bits_per_cycle,256
l3_slice,bench_hit_latency_cycles,9
l3_slice,bench_one_core_bits_per_cycle,256
l3_slice,bench_ring_latency_cycles,2
l3_slice,cell_area_um2,8973.63
l3_slice,core_area_um2,167573
l3_slice,die_area_um2,167573
l3_slice,excepted_endpoints,0
l3_slice,exceptions,1
l3_slice,hold_slack_ns,0.009404
l3_slice,period_ns,1.25
l3_slice,power_mw,334.451
l3_slice,setup_slack_ns,0.10432
l3_slice,synth_cells,34317
l3_slice,timed_endpoints,57082
l3_slice,wire_length_um,1.07215e+06
l3_slice_800,bench_hit_bits_per_cycle,256
l3_slice_800,bench_hit_latency_cycles,9
l3_slice_800,bench_one_core_bits_per_cycle,256
l3_slice_800,bench_ring_latency_cycles,2
l3_slice_800,cell_area_um2,9070.13
l3_slice_800,core_area_um2,167573
l3_slice_800,die_area_um2,167573
l3_slice_800,excepted_endpoints,0
l3_slice_800,exceptions,1
l3_slice_800,hold_slack_ns,0.010998
l3_slice_800,period_ns,1.25
l3_slice_800,power_mw,334.153
l3_slice_800,setup_slack_ns,0.154358
l3_slice_800,synth_cells,34218
l3_slice_800,timed_endpoints,57082
l3_slice_800,wire_length_um,1.0727e+06
l3_slice_900,bench_hit_bits_per_cycle,256
l3_slice_900,bench_hit_latency_cycles,9
l3_slice_900,bench_one_core_bits_per_cycle,256
l3_slice_900,bench_ring_latency_cycles,2
l3_slice_900,cell_area_um2,9075.32
l3_slice_900,core_area_um2,167573
l3_slice_900,die_area_um2,167573
l3_slice_900,excepted_endpoints,0
l3_slice_900,exceptions,1
l3_slice_900,hold_slack_ns,0.007236
l3_slice_900,period_ns,1.111
l3_slice_900,power_mw,375.638
l3_slice_900,setup_slack_ns,0.085303
l3_slice_900,synth_cells,34358
l3_slice_900,timed_endpoints,57082
l3_slice_900,wire_length_um,1.08852e+06
l3_slice_eco,bench_hit_bits_per_cycle,256
l3_slice_eco,bench_hit_latency_cycles,9
l3_slice_eco,bench_one_core_bits_per_cycle,256
l3_slice_eco,bench_ring_latency_cycles,2
l3_slice_eco,cell_area_um2,8973.63
l3_slice_eco,core_area_um2,167573
l3_slice_eco,die_area_um2,167573
l3_slice_eco,excepted_endpoints,0
l3_slice_eco,exceptions,1
l3_slice_eco,hold_slack_ns,0.009404
l3_slice_eco,period_ns,1.25
l3_slice_eco,power_mw,334.632
l3_slice_eco,setup_slack_ns,0.10432
l3_slice_eco,synth_cells,34317
l3_slice_eco,timed_endpoints,57082
l3_slice_eco,top_changed_cells,0
l3_slice_eco,wire_length_um,1.07215e+06
