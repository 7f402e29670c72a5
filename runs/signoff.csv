name,figure,value
lluta_trg,bench_decisions_per_clock,8
lluta_trg,bench_trigger_latency_cycles,20.125
lluta_trg,cell_area_um2,347158
lluta_trg,core_area_um2,1.55824e+06
lluta_trg,die_area_um2,5.38734e+06
lluta_trg,die_aspect,1.99971
lluta_trg,excepted_endpoints,552
lluta_trg,exceptions,21
lluta_trg,hold_slack_ns,0.07974
lluta_trg,max_delays_ns,7.5
lluta_trg,period_ns,7.5
lluta_trg,power_mw,197.289
lluta_trg,setup_slack_ns,0.921848
lluta_trg,synth_cells,10009
lluta_trg,timed_endpoints,15784
lluta_trg,wire_length_um,1.99682e+06
trg_lane,bench_decisions_per_clock,8
trg_lane,bench_trigger_latency_cycles,20.125
trg_lane,cell_area_um2,206642
trg_lane,core_area_um2,875130
trg_lane,die_area_um2,898932
trg_lane,excepted_endpoints,496
trg_lane,exceptions,14
trg_lane,hold_slack_ns,0.062825
trg_lane,max_delays_ns,7.5
trg_lane,period_ns,7.5
trg_lane,power_mw,34.5581
trg_lane,setup_slack_ns,0.178829
trg_lane,synth_cells,10474
trg_lane,timed_endpoints,5932
trg_lane,wire_length_um,767609
