name,figure,value
makatite_mds,bench_cycles,29595
makatite_mds,bench_samples_per_cycle,2
makatite_mds,cell_area_um2,6725.54
makatite_mds,core_area_um2,27191.1
makatite_mds,die_area_um2,30177.1
makatite_mds,excepted_endpoints,12
makatite_mds,exceptions,4
makatite_mds,hold_slack_ns,0.010054
makatite_mds,max_delays_ns,5.4167
makatite_mds,period_ns,1.25
makatite_mds,power_mw,46.9989
makatite_mds,setup_slack_ns,0.193418
makatite_mds,synth_cells,39597
makatite_mds,timed_endpoints,29924
makatite_mds,wire_length_um,336085
makatite_mds-1.1,bench_cycles,29595
makatite_mds-1.1,bench_samples_per_cycle,2
makatite_mds-1.1,cell_area_um2,6727.97
makatite_mds-1.1,core_area_um2,27191.1
makatite_mds-1.1,die_area_um2,30177.1
makatite_mds-1.1,excepted_endpoints,12
makatite_mds-1.1,exceptions,4
makatite_mds-1.1,hold_slack_ns,0.002121
makatite_mds-1.1,max_delays_ns,5.4167
makatite_mds-1.1,period_ns,1.25
makatite_mds-1.1,power_mw,62.0803
makatite_mds-1.1,setup_slack_ns,0.035107
makatite_mds-1.1,synth_cells,39405
makatite_mds-1.1,timed_endpoints,29906
makatite_mds-1.1,wire_length_um,334603
makatite_mds-900,bench_cycles,29595
makatite_mds-900,bench_samples_per_cycle,2
makatite_mds-900,cell_area_um2,6725.54
makatite_mds-900,core_area_um2,27191.1
makatite_mds-900,die_area_um2,30177.1
makatite_mds-900,excepted_endpoints,12
makatite_mds-900,exceptions,4
makatite_mds-900,hold_slack_ns,0.010054
makatite_mds-900,max_delays_ns,4.9997
makatite_mds-900,period_ns,1.111
makatite_mds-900,power_mw,48.2803
makatite_mds-900,setup_slack_ns,0.054418
makatite_mds-900,synth_cells,39597
makatite_mds-900,timed_endpoints,29924
makatite_mds-900,wire_length_um,336085
