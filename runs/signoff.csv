name,figure,value
acq_subband,bench_block_cycles,14580
acq_subband,bench_hyp_cycles,18724
acq_subband,bench_hyp_interval_cycles,73728
acq_subband,cell_area_um2,259256
acq_subband,core_area_um2,890987
acq_subband,die_area_um2,905386
acq_subband,excepted_endpoints,0
acq_subband,exceptions,4
acq_subband,hold_slack_ns,0.073349
acq_subband,period_ns,8.5747
acq_subband,power_mw,19.4886
acq_subband,setup_slack_ns,0.901026
acq_subband,synth_cells,13812
acq_subband,timed_endpoints,8512
acq_subband,wire_length_um,779831
acq_subband_fr,bench_block_cycles,10910
acq_subband_fr,bench_hyp_cycles,10296
acq_subband_fr,bench_hyp_interval_cycles,73728
acq_subband_fr,cell_area_um2,264137
acq_subband_fr,core_area_um2,896626
acq_subband_fr,die_area_um2,911044
acq_subband_fr,excepted_endpoints,0
acq_subband_fr,exceptions,4
acq_subband_fr,hold_slack_ns,0.142369
acq_subband_fr,period_ns,8.5747
acq_subband_fr,power_mw,20.6004
acq_subband_fr,setup_slack_ns,1.05752
acq_subband_fr,synth_cells,15244
acq_subband_fr,timed_endpoints,7406
acq_subband_fr,wire_length_um,819656
acq_subband_lp,bench_block_cycles,10910
acq_subband_lp,bench_hyp_cycles,10296
acq_subband_lp,bench_hyp_interval_cycles,73728
acq_subband_lp,cell_area_um2,266864
acq_subband_lp,core_area_um2,902265
acq_subband_lp,die_area_um2,916703
acq_subband_lp,excepted_endpoints,0
acq_subband_lp,exceptions,4
acq_subband_lp,hold_slack_ns,0.154333
acq_subband_lp,period_ns,8.5747
acq_subband_lp,power_mw,15.5144
acq_subband_lp,setup_slack_ns,1.31905
acq_subband_lp,synth_cells,15247
acq_subband_lp,timed_endpoints,7616
acq_subband_lp,wire_length_um,830462
acq_top,bench_block_cycles,14580
acq_top,bench_hyp_cycles,18724
acq_top,bench_hyp_interval_cycles,73728
acq_top,cell_area_um2,449984
acq_top,core_area_um2,1.01233e+06
acq_top,die_area_um2,4.74316e+06
acq_top,excepted_endpoints,12361
acq_top,exceptions,13
acq_top,hold_slack_ns,0.085228
acq_top,max_delays_ns,8.5
acq_top,period_ns,8.5747
acq_top,power_mw,95.2053
acq_top,setup_slack_ns,0.666588
acq_top,synth_cells,18047
acq_top,timed_endpoints,14159
acq_top,wire_length_um,1.84837e+06
acq_top_eco,bench_block_cycles,14580
acq_top_eco,bench_hyp_cycles,18724
acq_top_eco,bench_hyp_interval_cycles,73728
acq_top_eco,cell_area_um2,449984
acq_top_eco,core_area_um2,1.01233e+06
acq_top_eco,die_area_um2,4.74316e+06
acq_top_eco,excepted_endpoints,12361
acq_top_eco,exceptions,13
acq_top_eco,hold_slack_ns,0.085211
acq_top_eco,max_delays_ns,8.5
acq_top_eco,period_ns,8.5747
acq_top_eco,power_mw,95.2078
acq_top_eco,setup_slack_ns,0.666301
acq_top_eco,synth_cells,18122
acq_top_eco,timed_endpoints,14159
acq_top_eco,wire_length_um,1.85563e+06
acq_top_fr,bench_block_cycles,10910
acq_top_fr,bench_hyp_cycles,10296
acq_top_fr,bench_hyp_interval_cycles,73728
acq_top_fr,cell_area_um2,452907
acq_top_fr,core_area_um2,999357
acq_top_fr,die_area_um2,4.75453e+06
acq_top_fr,excepted_endpoints,12361
acq_top_fr,exceptions,13
acq_top_fr,hold_slack_ns,0.09427
acq_top_fr,max_delays_ns,8.5
acq_top_fr,period_ns,8.5747
acq_top_fr,power_mw,100.409
acq_top_fr,setup_slack_ns,0.344924
acq_top_fr,synth_cells,17649
acq_top_fr,timed_endpoints,14159
acq_top_fr,wire_length_um,1.91604e+06
acq_top_lp,bench_block_cycles,10910
acq_top_lp,bench_hyp_cycles,10296
acq_top_lp,bench_hyp_interval_cycles,73728
acq_top_lp,cell_area_um2,454549
acq_top_lp,core_area_um2,1.01071e+06
acq_top_lp,die_area_um2,4.78865e+06
acq_top_lp,excepted_endpoints,12403
acq_top_lp,exceptions,13
acq_top_lp,hold_slack_ns,0.076905
acq_top_lp,max_delays_ns,8.5
acq_top_lp,period_ns,8.5747
acq_top_lp,power_mw,74.78
acq_top_lp,setup_slack_ns,0.474857
acq_top_lp,synth_cells,18204
acq_top_lp,timed_endpoints,14265
acq_top_lp,wire_length_um,1.8632e+06
