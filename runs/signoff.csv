name,figure,value
mdc_bank,bench_accesses_per_cycle,2.555
mdc_bank,bench_cycles,7314
mdc_bank,cell_area_um2,6804.91
mdc_bank,core_area_um2,21711.4
mdc_bank,die_area_um2,22453
mdc_bank,excepted_endpoints,0
mdc_bank,exceptions,2
mdc_bank,hold_slack_ns,0.001798
mdc_bank,period_ns,1
mdc_bank,power_mw,50.276
mdc_bank,setup_slack_ns,-0.020892
mdc_bank,synth_cells,33149
mdc_bank,timed_endpoints,38654
mdc_bank,wire_length_um,372341
mdc_port,bench_accesses_per_cycle,2.555
mdc_port,bench_cycles,7314
mdc_port,cell_area_um2,2470.49
mdc_port,core_area_um2,3645.28
mdc_port,die_area_um2,4083.44
mdc_port,excepted_endpoints,6
mdc_port,exceptions,5
mdc_port,hold_slack_ns,0.005014
mdc_port,max_delays_ns,1.02
mdc_port,period_ns,1
mdc_port,power_mw,12.4385
mdc_port,setup_slack_ns,-0.070656
mdc_port,synth_cells,12295
mdc_port,timed_endpoints,11664
mdc_port,wire_length_um,118565
mdc_top,bench_accesses_per_cycle,2.555
mdc_top,bench_cycles,7314
mdc_top,cell_area_um2,3768.57
mdc_top,core_area_um2,129179
mdc_top,die_area_um2,129382
mdc_top,excepted_endpoints,1261
mdc_top,exceptions,20
mdc_top,hold_slack_ns,-0.002732
mdc_top,max_delays_ns,4.55
mdc_top,period_ns,1
mdc_top,power_mw,237.867
mdc_top,setup_slack_ns,-0.213079
mdc_top,synth_cells,21639
mdc_top,timed_endpoints,22812
mdc_top,wire_length_um,842646
