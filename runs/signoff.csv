name,figure,value
msl_section,bench_rx_blocks_per_cycle,5.333
msl_section,bench_tx_blocks_per_cycle,5.3326
msl_section,cell_area_um2,2213.49
msl_section,core_area_um2,3149.28
msl_section,die_area_um2,3433.88
msl_section,excepted_endpoints,640
msl_section,exceptions,24
msl_section,hold_slack_ns,0.001721
msl_section,max_delays_ns,5.85333
msl_section,period_ns,0.853333
msl_section,power_mw,4.07873
msl_section,setup_slack_ns,0.054762
msl_section,synth_cells,10103
msl_section,timed_endpoints,14386
msl_section,wire_length_um,63545.2
msl_top,bench_rx_blocks_per_cycle,5.333
msl_top,bench_tx_blocks_per_cycle,5.3326
msl_top,cell_area_um2,5958.07
msl_top,core_area_um2,93453
msl_top,die_area_um2,98980.3
msl_top,excepted_endpoints,154
msl_top,exceptions,14
msl_top,hold_slack_ns,0.001261
msl_top,max_delays_ns,0.853333
msl_top,multicycles,3
msl_top,period_ns,0.853333
msl_top,power_mw,136.378
msl_top,setup_slack_ns,0.013232
msl_top,synth_cells,28613
msl_top,timed_endpoints,44468
msl_top,wire_length_um,898494
