name,figure,value
lluta_trg,bench_decisions_per_clock,8
lluta_trg,bench_trigger_latency_cycles,20.125
lluta_trg,cell_area_um2,315263
lluta_trg,core_area_um2,1.55824e+06
lluta_trg,die_area_um2,5.38734e+06
lluta_trg,die_aspect,1.99971
lluta_trg,excepted_endpoints,3568
lluta_trg,exceptions,22
lluta_trg,hold_slack_ns,0.073161
lluta_trg,max_delays_ns,7.5
lluta_trg,period_ns,7.5
lluta_trg,power_mw,112.232
lluta_trg,setup_slack_ns,0.954389
lluta_trg,synth_cells,10009
lluta_trg,timed_endpoints,12766
lluta_trg,wire_length_um,1.95705e+06
trg_lane,bench_decisions_per_clock,8
trg_lane,bench_trigger_latency_cycles,20.125
trg_lane,cell_area_um2,196501
trg_lane,core_area_um2,875130
trg_lane,die_area_um2,898932
trg_lane,excepted_endpoints,1845
trg_lane,exceptions,15
trg_lane,hold_slack_ns,0.041266
trg_lane,max_delays_ns,7.5
trg_lane,period_ns,7.5
trg_lane,power_mw,13.3311
trg_lane,setup_slack_ns,0.307585
trg_lane,synth_cells,10709
trg_lane,timed_endpoints,4763
trg_lane,wire_length_um,809652
