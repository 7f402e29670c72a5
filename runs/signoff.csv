name,figure,value
trg_lane,cell_area_um2,205152
trg_lane,core_area_um2,875130
trg_lane,die_area_um2,898932
trg_lane,excepted_endpoints,496
trg_lane,exceptions,14
trg_lane,hold_slack_ns,0.05877
trg_lane,max_delays_ns,7.5
trg_lane,period_ns,7.5
trg_lane,setup_slack_ns,0.207664
trg_lane,synth_cells,10489
trg_lane,timed_endpoints,5926
trg_lane,wire_length_um,793040
