name,figure,value
acq_subband,bench_block_cycles,14579
acq_subband,bench_hyp_cycles,18724
acq_subband,bench_hyp_interval_cycles,73728
acq_subband,cell_area_um2,254139
acq_subband,core_area_um2,891901
acq_subband,die_area_um2,903834
acq_subband,excepted_endpoints,0
acq_subband,exceptions,4
acq_subband,hold_slack_ns,0.070815
acq_subband,period_ns,8.5747
acq_subband,power_mw,20.3846
acq_subband,setup_slack_ns,0.571087
acq_subband,synth_cells,13812
acq_subband,timed_endpoints,8512
acq_subband,wire_length_um,785706
