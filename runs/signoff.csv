name,figure,value
zpad_slice,bench_pad_cycles,31669
zpad_slice,bench_pad_samples,184320
zpad_slice,bench_virus_bank_reads_per_cycle,6.0232
zpad_slice,bench_virus_bank_writes_per_cycle,3.3108
zpad_slice,bench_virus_clock_gates_open,23.5507
zpad_slice,bench_virus_cycles,37716
zpad_slice,bench_virus_r_beats_per_cycle,0.5518
zpad_slice,bench_virus_samples_per_cycle,5.8645
zpad_slice,bench_virus_w_beats_per_cycle,0.2138
zpad_slice,cell_area_um2,11219.6
zpad_slice,core_area_um2,33375.7
zpad_slice,die_area_um2,34293.7
zpad_slice,excepted_endpoints,0
zpad_slice,exceptions,2
zpad_slice,hold_slack_ns,0.00803
zpad_slice,period_ns,0.6734
zpad_slice,power_mw,73.635
zpad_slice,setup_slack_ns,0.015322
zpad_slice,synth_cells,63781
zpad_slice,timed_endpoints,66160
zpad_slice,wire_length_um,546833
zpad_top,bench_pad_cycles,31669
zpad_top,bench_pad_samples,184320
zpad_top,bench_virus_bank_reads_per_cycle,6.0232
zpad_top,bench_virus_bank_writes_per_cycle,3.3108
zpad_top,bench_virus_clock_gates_open,23.5507
zpad_top,bench_virus_cycles,37716
zpad_top,bench_virus_r_beats_per_cycle,0.5518
zpad_top,bench_virus_samples_per_cycle,5.8645
zpad_top,bench_virus_w_beats_per_cycle,0.2138
zpad_top,cell_area_um2,8727
zpad_top,core_area_um2,172273
zpad_top,die_area_um2,172273
zpad_top,excepted_endpoints,24
zpad_top,exceptions,6
zpad_top,hold_slack_ns,0.002019
zpad_top,max_delays_ns,0.6734
zpad_top,period_ns,0.6734
zpad_top,power_mw,338.533
zpad_top,setup_slack_ns,0.001375
zpad_top,synth_cells,36578
zpad_top,timed_endpoints,65341
zpad_top,wire_length_um,822216
