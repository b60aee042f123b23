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
partridge,cell_area_um2,868902
partridge,core_area_um2,3.07257e+06
partridge,die_area_um2,6.042e+06
partridge,excepted_endpoints,33910
partridge,exceptions,20
partridge,hold_slack_ns,0.023268
partridge,max_delays_ns,17.5
partridge,period_ns,7.5
partridge,power_mw,72.229
partridge,setup_slack_ns,0.511408
partridge,synth_cells,32490
partridge,timed_endpoints,113097
partridge,wire_length_um,2.8322e+06
partridge_150,bench_virus_busy_fraction,0.507
partridge_150,bench_virus_fifo_fill_min,251
partridge_150,bench_virus_from_ns,10202
partridge_150,bench_virus_to_ns,484807
partridge_150,bench_virus_vote_fraction_x0,0.652
partridge_150,bench_virus_vote_fraction_x1,0.652
partridge_150,bench_virus_vote_fraction_x2,0.652
partridge_150,bench_virus_vote_fraction_x3,0.652
partridge_150,bench_virus_vote_fraction_y0,0.655
partridge_150,bench_virus_vote_fraction_y1,0.655
partridge_150,bench_virus_vote_fraction_y2,0.655
partridge_150,bench_virus_vote_fraction_y3,0.655
partridge_150,bench_vote_cycles_per_hit,4.219
partridge_150,cell_area_um2,868902
partridge_150,core_area_um2,3.07257e+06
partridge_150,die_area_um2,6.042e+06
partridge_150,excepted_endpoints,33910
partridge_150,exceptions,20
partridge_150,hold_slack_ns,0.023268
partridge_150,max_delays_ns,16.667
partridge_150,period_ns,6.667
partridge_150,power_mw,79.3035
partridge_150,setup_slack_ns,0.341926
partridge_150,synth_cells,32490
partridge_150,timed_endpoints,113097
partridge_150,wire_length_um,2.8322e+06
partridge_eco,bench_virus_busy_fraction,0.563
partridge_eco,bench_virus_fifo_fill_min,251
partridge_eco,bench_virus_from_ns,10202
partridge_eco,bench_virus_to_ns,544017
partridge_eco,bench_virus_vote_fraction_x0,0.652
partridge_eco,bench_virus_vote_fraction_x1,0.652
partridge_eco,bench_virus_vote_fraction_x2,0.652
partridge_eco,bench_virus_vote_fraction_x3,0.652
partridge_eco,bench_virus_vote_fraction_y0,0.653
partridge_eco,bench_virus_vote_fraction_y1,0.653
partridge_eco,bench_virus_vote_fraction_y2,0.653
partridge_eco,bench_virus_vote_fraction_y3,0.653
partridge_eco,bench_vote_cycles_per_hit,4.219
partridge_eco,cell_area_um2,860657
partridge_eco,core_area_um2,3.07257e+06
partridge_eco,die_area_um2,6.042e+06
partridge_eco,excepted_endpoints,33846
partridge_eco,exceptions,20
partridge_eco,hold_slack_ns,-1.72211
partridge_eco,max_delays_ns,17.5
partridge_eco,period_ns,7.5
partridge_eco,power_mw,71.5058
partridge_eco,setup_slack_ns,0.440224
partridge_eco,synth_cells,32539
partridge_eco,timed_endpoints,113097
partridge_eco,wire_length_um,2.85975e+06
partridge_mask,bench_virus_busy_fraction,0.563
partridge_mask,bench_virus_fifo_fill_min,251
partridge_mask,bench_virus_from_ns,10202
partridge_mask,bench_virus_to_ns,544017
partridge_mask,bench_virus_vote_fraction_x0,0.652
partridge_mask,bench_virus_vote_fraction_x1,0.652
partridge_mask,bench_virus_vote_fraction_x2,0.652
partridge_mask,bench_virus_vote_fraction_x3,0.652
partridge_mask,bench_virus_vote_fraction_y0,0.653
partridge_mask,bench_virus_vote_fraction_y1,0.653
partridge_mask,bench_virus_vote_fraction_y2,0.653
partridge_mask,bench_virus_vote_fraction_y3,0.653
partridge_mask,bench_vote_cycles_per_hit,4.219
partridge_mask,cell_area_um2,877431
partridge_mask,core_area_um2,3.07257e+06
partridge_mask,die_area_um2,6.042e+06
partridge_mask,excepted_endpoints,34214
partridge_mask,exceptions,20
partridge_mask,hold_slack_ns,0.055643
partridge_mask,max_delays_ns,17.5
partridge_mask,period_ns,7.5
partridge_mask,power_mw,72.4224
partridge_mask,setup_slack_ns,0.511394
partridge_mask,synth_cells,33524
partridge_mask,timed_endpoints,114105
partridge_mask,wire_length_um,2.96e+06
partridge_mask_150,bench_virus_busy_fraction,0.507
partridge_mask_150,bench_virus_fifo_fill_min,251
partridge_mask_150,bench_virus_from_ns,10202
partridge_mask_150,bench_virus_to_ns,484807
partridge_mask_150,bench_virus_vote_fraction_x0,0.652
partridge_mask_150,bench_virus_vote_fraction_x1,0.652
partridge_mask_150,bench_virus_vote_fraction_x2,0.652
partridge_mask_150,bench_virus_vote_fraction_x3,0.652
partridge_mask_150,bench_virus_vote_fraction_y0,0.655
partridge_mask_150,bench_virus_vote_fraction_y1,0.655
partridge_mask_150,bench_virus_vote_fraction_y2,0.655
partridge_mask_150,bench_virus_vote_fraction_y3,0.655
partridge_mask_150,bench_vote_cycles_per_hit,4.219
partridge_mask_150,cell_area_um2,877431
partridge_mask_150,core_area_um2,3.07257e+06
partridge_mask_150,die_area_um2,6.042e+06
partridge_mask_150,excepted_endpoints,34214
partridge_mask_150,exceptions,20
partridge_mask_150,hold_slack_ns,0.055643
partridge_mask_150,max_delays_ns,16.667
partridge_mask_150,period_ns,6.667
partridge_mask_150,power_mw,79.5188
partridge_mask_150,setup_slack_ns,0.341927
partridge_mask_150,synth_cells,33524
partridge_mask_150,timed_endpoints,114105
partridge_mask_150,wire_length_um,2.96e+06
partridge_restart,bench_virus_busy_fraction,0.563
partridge_restart,bench_virus_fifo_fill_min,251
partridge_restart,bench_virus_from_ns,10202
partridge_restart,bench_virus_to_ns,544017
partridge_restart,bench_virus_vote_fraction_x0,0.652
partridge_restart,bench_virus_vote_fraction_x1,0.652
partridge_restart,bench_virus_vote_fraction_x2,0.652
partridge_restart,bench_virus_vote_fraction_x3,0.652
partridge_restart,bench_virus_vote_fraction_y0,0.653
partridge_restart,bench_virus_vote_fraction_y1,0.653
partridge_restart,bench_virus_vote_fraction_y2,0.653
partridge_restart,bench_virus_vote_fraction_y3,0.653
partridge_restart,bench_vote_cycles_per_hit,4.219
partridge_restart,cell_area_um2,877464
partridge_restart,core_area_um2,3.07257e+06
partridge_restart,die_area_um2,6.042e+06
partridge_restart,excepted_endpoints,34214
partridge_restart,exceptions,20
partridge_restart,hold_slack_ns,0.057875
partridge_restart,max_delays_ns,17.5
partridge_restart,period_ns,7.5
partridge_restart,power_mw,72.4233
partridge_restart,setup_slack_ns,0.511394
partridge_restart,synth_cells,33338
partridge_restart,timed_endpoints,114105
partridge_restart,wire_length_um,2.96048e+06
partridge_restart_150,bench_virus_busy_fraction,0.507
partridge_restart_150,bench_virus_fifo_fill_min,251
partridge_restart_150,bench_virus_from_ns,10202
partridge_restart_150,bench_virus_to_ns,484807
partridge_restart_150,bench_virus_vote_fraction_x0,0.652
partridge_restart_150,bench_virus_vote_fraction_x1,0.652
partridge_restart_150,bench_virus_vote_fraction_x2,0.652
partridge_restart_150,bench_virus_vote_fraction_x3,0.652
partridge_restart_150,bench_virus_vote_fraction_y0,0.655
partridge_restart_150,bench_virus_vote_fraction_y1,0.655
partridge_restart_150,bench_virus_vote_fraction_y2,0.655
partridge_restart_150,bench_virus_vote_fraction_y3,0.655
partridge_restart_150,bench_vote_cycles_per_hit,4.219
partridge_restart_150,cell_area_um2,877464
partridge_restart_150,core_area_um2,3.07257e+06
partridge_restart_150,die_area_um2,6.042e+06
partridge_restart_150,excepted_endpoints,34214
partridge_restart_150,exceptions,20
partridge_restart_150,hold_slack_ns,0.057875
partridge_restart_150,max_delays_ns,16.667
partridge_restart_150,period_ns,6.667
partridge_restart_150,power_mw,79.5197
partridge_restart_150,setup_slack_ns,0.341926
partridge_restart_150,synth_cells,33338
partridge_restart_150,timed_endpoints,114105
partridge_restart_150,wire_length_um,2.96048e+06
partridge_scan,bench_virus_busy_fraction,0.563
partridge_scan,bench_virus_fifo_fill_min,251
partridge_scan,bench_virus_from_ns,10202
partridge_scan,bench_virus_to_ns,544017
partridge_scan,bench_virus_vote_fraction_x0,0.652
partridge_scan,bench_virus_vote_fraction_x1,0.652
partridge_scan,bench_virus_vote_fraction_x2,0.652
partridge_scan,bench_virus_vote_fraction_x3,0.652
partridge_scan,bench_virus_vote_fraction_y0,0.653
partridge_scan,bench_virus_vote_fraction_y1,0.653
partridge_scan,bench_virus_vote_fraction_y2,0.653
partridge_scan,bench_virus_vote_fraction_y3,0.653
partridge_scan,bench_vote_cycles_per_hit,4.219
partridge_scan,cell_area_um2,860753
partridge_scan,core_area_um2,3.07257e+06
partridge_scan,die_area_um2,6.042e+06
partridge_scan,excepted_endpoints,33846
partridge_scan,exceptions,20
partridge_scan,hold_slack_ns,0.005619
partridge_scan,max_delays_ns,17.5
partridge_scan,period_ns,7.5
partridge_scan,power_mw,71.5057
partridge_scan,setup_slack_ns,0.440224
partridge_scan,synth_cells,32539
partridge_scan,timed_endpoints,113097
partridge_scan,wire_length_um,2.85977e+06
