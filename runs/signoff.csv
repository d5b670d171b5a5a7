name,figure,value
biotite_ide,bench_kflit_cycles,4000
biotite_ide,bench_late_flits,0
biotite_ide,cell_area_um2,9493.58
biotite_ide,core_area_um2,113663
biotite_ide,die_area_um2,115155
biotite_ide,excepted_endpoints,4
biotite_ide,exceptions,5
biotite_ide,hold_slack_ns,-0.003545
biotite_ide,max_delays_ns,2.98
biotite_ide,period_ns,0.943
biotite_ide,power_mw,244.356
biotite_ide,setup_slack_ns,0.015541
biotite_ide,synth_cells,38278
biotite_ide,timed_endpoints,67927
biotite_ide,wire_length_um,976798
cipher_lane,bench_lane_cycles_per_kblock,3500
cipher_lane,cell_area_um2,6899.4
cipher_lane,core_area_um2,11148
cipher_lane,die_area_um2,11609.6
cipher_lane,excepted_endpoints,0
cipher_lane,exceptions,1
cipher_lane,hold_slack_ns,0.007112
cipher_lane,period_ns,0.943
cipher_lane,power_mw,35.4691
cipher_lane,setup_slack_ns,0.015343
cipher_lane,synth_cells,56328
cipher_lane,timed_endpoints,15268
cipher_lane,wire_length_um,297502
ghash_unit,bench_ghash_cycles_per_kflit,4000
ghash_unit,cell_area_um2,5193.12
ghash_unit,core_area_um2,13832.6
ghash_unit,die_area_um2,14359.9
ghash_unit,excepted_endpoints,0
ghash_unit,exceptions,1
ghash_unit,hold_slack_ns,0.004689
ghash_unit,period_ns,0.943
ghash_unit,power_mw,40.6448
ghash_unit,setup_slack_ns,0.026468
ghash_unit,synth_cells,28522
ghash_unit,timed_endpoints,28243
ghash_unit,wire_length_um,227951
