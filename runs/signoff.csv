name,figure,value
coati_matcher,bench_cycles,2500
coati_matcher,cell_area_um2,1778.93
coati_matcher,core_area_um2,18353.7
coati_matcher,die_area_um2,18665.3
coati_matcher,excepted_endpoints,0
coati_matcher,exceptions,4
coati_matcher,hold_slack_ns,0.007875
coati_matcher,period_ns,1
coati_matcher,power_mw,36.0971
coati_matcher,setup_slack_ns,0.028487
coati_matcher,synth_cells,9810
coati_matcher,timed_endpoints,11918
coati_matcher,wire_length_um,118901
coati_sme,bench_active_end_ns,4963.5
coati_sme,bench_active_start_ns,3364.5
coati_sme,bench_bytes_per_cycle,8
coati_sme,bench_records_per_cycle,0.6019
coati_sme,cell_area_um2,5624.1
coati_sme,core_area_um2,160010
coati_sme,die_area_um2,160876
coati_sme,excepted_endpoints,316
coati_sme,exceptions,12
coati_sme,hold_slack_ns,0.008025
coati_sme,max_delays_ns,12.25
coati_sme,period_ns,1
coati_sme,power_mw,172.718
coati_sme,setup_slack_ns,0.011575
coati_sme,synth_cells,29513
coati_sme,timed_endpoints,35798
coati_sme,wire_length_um,334967
