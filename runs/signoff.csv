name,figure,value
partridge,bench_virus_busy_fraction,0.563
partridge,bench_virus_fifo_fill_min,251
partridge,bench_virus_from_ns,10202
partridge,bench_virus_to_ns,544017
partridge,bench_virus_vote_fraction_x0,0.652
partridge,bench_virus_vote_fraction_x1,0.652
partridge,bench_virus_vote_fraction_x2,0.652
partridge,bench_virus_vote_fraction_x3,0.652
partridge,bench_virus_vote_fraction_y0,0.653
partridge,bench_virus_vote_fraction_y1,0.653
partridge,bench_virus_vote_fraction_y2,0.653
partridge,bench_virus_vote_fraction_y3,0.653
partridge,bench_vote_cycles_per_hit,4.219
partridge,cell_area_um2,860657
partridge,core_area_um2,3.07257e+06
partridge,die_area_um2,6.042e+06
partridge,excepted_endpoints,33846
partridge,exceptions,21
partridge,hold_slack_ns,0.005629
partridge,max_delays_ns,17.5
partridge,period_ns,7.5
partridge,power_mw,71.5055
partridge,setup_slack_ns,0.440516
partridge,synth_cells,32539
partridge,timed_endpoints,104498
partridge,wire_length_um,2.85975e+06
