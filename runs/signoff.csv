name,figure,value
coati_matcher,bench_cycles,2501
coati_matcher,cell_area_um2,1796.26
coati_matcher,core_area_um2,18317.6
coati_matcher,die_area_um2,18628.8
coati_matcher,excepted_endpoints,0
coati_matcher,exceptions,4
coati_matcher,hold_slack_ns,0.004363
coati_matcher,period_ns,1
coati_matcher,power_mw,36.1703
coati_matcher,setup_slack_ns,0.043031
coati_matcher,synth_cells,10095
coati_matcher,timed_endpoints,12043
coati_matcher,wire_length_um,118010
coati_sme,bench_active_end_ns,4963.5
coati_sme,bench_active_start_ns,3364.5
coati_sme,bench_bytes_per_cycle,8
coati_sme,bench_records_per_cycle,0.6019
coati_sme,cell_area_um2,5630.48
coati_sme,core_area_um2,159712
coati_sme,die_area_um2,160578
coati_sme,excepted_endpoints,322
coati_sme,exceptions,12
coati_sme,hold_slack_ns,0.008034
coati_sme,max_delays_ns,12.25
coati_sme,period_ns,1
coati_sme,power_mw,172.689
coati_sme,setup_slack_ns,0.011495
coati_sme,synth_cells,29414
coati_sme,timed_endpoints,36119
coati_sme,wire_length_um,326957
