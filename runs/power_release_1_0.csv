# Release 1.0 power of every workload, copied from runs/power_table.rst at commit f902bfe (final netlist of route-6, typical corner, sign-off parasitics)
workload,window_us,cycles,total,internal,switching,leakage,clock,srams,pads
virus,603.9,80518,106.53,49.24,4.13,0.010,17.64,29.02,6.48
reference,1170.0,156004,97.06,48.14,2.20,0.010,17.64,23.61,5.47
random,413.1,55074,86.80,46.71,1.37,0.010,17.64,15.92,5.15
back_to_back,408.1,54418,77.48,47.14,0.40,0.010,17.64,7.47,4.82
directed,162.9,21726,71.96,44.56,0.50,0.010,17.64,3.57,5.68
bist,216.8,28913,70.80,46.48,0.31,0.010,17.64,1.40,4.95
resets,1917.4,255650,70.77,47.82,0.14,0.010,17.64,0.23,4.93
fifo_full,235.5,31404,70.06,45.24,0.29,0.010,17.64,0.54,6.34
no_conflict,178.0,23728,69.89,46.28,0.26,0.010,17.64,0.86,4.83
pairing,185.9,24782,69.56,45.94,0.22,0.010,17.64,0.52,5.23
spi,1712.1,228276,69.48,46.81,0.10,0.010,17.64,0.09,4.83
