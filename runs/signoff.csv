name,figure,value
lluta_trg,bench_decisions_per_clock,8
lluta_trg,bench_trigger_latency_cycles,20.125
lluta_trg,cell_area_um2,325213
lluta_trg,core_area_um2,1.55824e+06
lluta_trg,die_area_um2,5.38734e+06
lluta_trg,die_aspect,1.99971
lluta_trg,excepted_endpoints,3573
lluta_trg,exceptions,22
lluta_trg,hold_slack_ns,0.044348
lluta_trg,max_delays_ns,6.666
lluta_trg,period_ns,6.666
lluta_trg,power_mw,133.31
lluta_trg,setup_slack_ns,0.844959
lluta_trg,synth_cells,10103
lluta_trg,timed_endpoints,12879
lluta_trg,wire_length_um,1.91796e+06
lluta_trg.rehearsal,bench_decisions_per_clock,8
lluta_trg.rehearsal,bench_trigger_latency_cycles,20.125
lluta_trg.rehearsal,cell_area_um2,325213
lluta_trg.rehearsal,core_area_um2,1.55824e+06
lluta_trg.rehearsal,die_area_um2,5.38734e+06
lluta_trg.rehearsal,die_aspect,1.99971
lluta_trg.rehearsal,excepted_endpoints,3574
lluta_trg.rehearsal,exceptions,22
lluta_trg.rehearsal,hold_slack_ns,0.044415
lluta_trg.rehearsal,max_delays_ns,6.666
lluta_trg.rehearsal,period_ns,6.666
lluta_trg.rehearsal,power_mw,133.316
lluta_trg.rehearsal,setup_slack_ns,0.844961
lluta_trg.rehearsal,synth_cells,10103
lluta_trg.rehearsal,timed_endpoints,12880
lluta_trg.rehearsal,wire_length_um,1.91867e+06
lluta_trg_deep,bench_decisions_per_clock,8
lluta_trg_deep,bench_trigger_latency_cycles,20.25
lluta_trg_deep,cell_area_um2,358803
lluta_trg_deep,core_area_um2,1.55824e+06
lluta_trg_deep,die_area_um2,5.38734e+06
lluta_trg_deep,die_aspect,1.99971
lluta_trg_deep,excepted_endpoints,3847
lluta_trg_deep,exceptions,22
lluta_trg_deep,hold_slack_ns,0.072135
lluta_trg_deep,max_delays_ns,7.5
lluta_trg_deep,period_ns,7.5
lluta_trg_deep,power_mw,138.486
lluta_trg_deep,setup_slack_ns,0.491392
lluta_trg_deep,synth_cells,12148
lluta_trg_deep,timed_endpoints,13929
lluta_trg_deep,wire_length_um,2.08341e+06
trg_lane,bench_decisions_per_clock,8
trg_lane,bench_trigger_latency_cycles,20.125
trg_lane,cell_area_um2,201371
trg_lane,core_area_um2,875130
trg_lane,die_area_um2,898932
trg_lane,excepted_endpoints,1845
trg_lane,exceptions,15
trg_lane,hold_slack_ns,0.041432
trg_lane,max_delays_ns,6.666
trg_lane,period_ns,6.666
trg_lane,power_mw,16.1461
trg_lane,setup_slack_ns,0.181183
trg_lane,synth_cells,10807
trg_lane,timed_endpoints,4820
trg_lane,wire_length_um,806738
trg_lane.rehearsal,bench_decisions_per_clock,8
trg_lane.rehearsal,bench_trigger_latency_cycles,20.125
trg_lane.rehearsal,cell_area_um2,201371
trg_lane.rehearsal,core_area_um2,875130
trg_lane.rehearsal,die_area_um2,898932
trg_lane.rehearsal,excepted_endpoints,1846
trg_lane.rehearsal,exceptions,15
trg_lane.rehearsal,hold_slack_ns,0.041461
trg_lane.rehearsal,max_delays_ns,6.666
trg_lane.rehearsal,period_ns,6.666
trg_lane.rehearsal,power_mw,16.1537
trg_lane.rehearsal,setup_slack_ns,0.180911
trg_lane.rehearsal,synth_cells,10807
trg_lane.rehearsal,timed_endpoints,4821
trg_lane.rehearsal,wire_length_um,807656
