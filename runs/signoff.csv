name,figure,value
amalthea_ulbf,bench_lanes,4
amalthea_ulbf,bench_prb_cycles,96
amalthea_ulbf,cell_area_um2,7920.63
amalthea_ulbf,core_area_um2,33528.2
amalthea_ulbf,die_area_um2,35139.3
amalthea_ulbf,excepted_endpoints,416
amalthea_ulbf,exceptions,18
amalthea_ulbf,hold_slack_ns,0.002244
amalthea_ulbf,max_delays_ns,0.941
amalthea_ulbf,period_ns,0.941
amalthea_ulbf,power_mw,123.809
amalthea_ulbf,prb_lane_cycles,384
amalthea_ulbf,setup_slack_ns,0.053501
amalthea_ulbf,synth_cells,41941
amalthea_ulbf,timed_endpoints,45784
amalthea_ulbf,wire_length_um,376658
amalthea_ulbf_saturation,bench_lanes,4
amalthea_ulbf_saturation,bench_prb_cycles,96
amalthea_ulbf_saturation,cell_area_um2,7962.59
amalthea_ulbf_saturation,core_area_um2,33528.2
amalthea_ulbf_saturation,die_area_um2,35139.3
amalthea_ulbf_saturation,excepted_endpoints,416
amalthea_ulbf_saturation,exceptions,18
amalthea_ulbf_saturation,hold_slack_ns,0.002506
amalthea_ulbf_saturation,max_delays_ns,0.941
amalthea_ulbf_saturation,period_ns,0.941
amalthea_ulbf_saturation,power_mw,123.937
amalthea_ulbf_saturation,prb_lane_cycles,384
amalthea_ulbf_saturation,setup_slack_ns,0.052633
amalthea_ulbf_saturation,synth_cells,41966
amalthea_ulbf_saturation,timed_endpoints,45784
amalthea_ulbf_saturation,wire_length_um,377944
