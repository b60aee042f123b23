name,figure,value
partridge,bench_virus_from_ns,10202
partridge,bench_virus_to_ns,544017
partridge,bench_vote_cycles_per_hit,4.219
partridge,cell_area_um2,887800
partridge,core_area_um2,3.07257e+06
partridge,die_area_um2,6.042e+06
partridge,excepted_endpoints,33790
partridge,exceptions,21
partridge,hold_slack_ns,0.042321
partridge,max_delays_ns,17.5
partridge,period_ns,7.5
partridge,power_mw,105.747
partridge,setup_slack_ns,0.144335
partridge,synth_cells,36589
partridge,timed_endpoints,104158
partridge,wire_length_um,2.84053e+06
