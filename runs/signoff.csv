name,figure,value
zpad_slice,bench_pad_cycles,31586
zpad_slice,bench_pad_samples,184320
zpad_slice,bench_virus_bank_writes_per_cycle,2.8467
zpad_slice,bench_virus_cycles,30031
zpad_slice,bench_virus_r_beats_per_cycle,0.4744
zpad_slice,bench_virus_w_beats_per_cycle,0.2174
zpad_slice,cell_area_um2,11696
zpad_slice,core_area_um2,33375.7
zpad_slice,die_area_um2,34293.7
zpad_slice,excepted_endpoints,0
zpad_slice,exceptions,2
zpad_slice,hold_slack_ns,0.009465
zpad_slice,period_ns,0.6734
zpad_slice,power_mw,76.8266
zpad_slice,setup_slack_ns,0.004844
zpad_slice,synth_cells,63781
zpad_slice,timed_endpoints,66160
zpad_slice,wire_length_um,521876
zpad_top,bench_pad_cycles,31586
zpad_top,bench_pad_samples,184320
zpad_top,bench_virus_bank_writes_per_cycle,2.8467
zpad_top,bench_virus_cycles,30031
zpad_top,bench_virus_r_beats_per_cycle,0.4744
zpad_top,bench_virus_w_beats_per_cycle,0.2174
zpad_top,cell_area_um2,8431.8
zpad_top,core_area_um2,172273
zpad_top,die_area_um2,172273
zpad_top,excepted_endpoints,24
zpad_top,exceptions,6
zpad_top,hold_slack_ns,-0.004326
zpad_top,max_delays_ns,0.6734
zpad_top,period_ns,0.6734
zpad_top,power_mw,346.678
zpad_top,setup_slack_ns,-0.084206
zpad_top,synth_cells,30859
zpad_top,timed_endpoints,54227
zpad_top,wire_length_um,867830
