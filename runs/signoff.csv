name,figure,value
acq_subband,bench_block_cycles,14580
acq_subband,bench_hyp_cycles,18724
acq_subband,bench_hyp_interval_cycles,73728
acq_subband,cell_area_um2,252492
acq_subband,core_area_um2,890987
acq_subband,die_area_um2,905386
acq_subband,excepted_endpoints,0
acq_subband,exceptions,4
acq_subband,hold_slack_ns,0.084311
acq_subband,period_ns,8.5747
acq_subband,power_mw,19.5229
acq_subband,setup_slack_ns,0.841852
acq_subband,synth_cells,13812
acq_subband,timed_endpoints,8512
acq_subband,wire_length_um,777663
acq_top,bench_block_cycles,14580
acq_top,bench_hyp_cycles,18724
acq_top,bench_hyp_interval_cycles,73728
acq_top,cell_area_um2,438457
acq_top,core_area_um2,1.01233e+06
acq_top,die_area_um2,4.74316e+06
acq_top,excepted_endpoints,12361
acq_top,exceptions,13
acq_top,hold_slack_ns,0.09731
acq_top,max_delays_ns,8.5
acq_top,period_ns,8.5747
acq_top,power_mw,95.5871
acq_top,setup_slack_ns,0.705217
acq_top,synth_cells,18050
acq_top,timed_endpoints,14159
acq_top,wire_length_um,1.8724e+06
