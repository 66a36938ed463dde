run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
coati_matcher_cts_1,coati_matcher,4_cts,-6.9553,,0.0100,,,,139c27f+
coati_matcher_cts_2,coati_matcher,4_cts,-0.0578,,0.0100,,,,139c27f+
coati_matcher_cts_3,coati_matcher,4_cts,0.0094,,0.0101,,,,139c27f+
coati_matcher_cts_4,coati_matcher,4_cts,0.0873,0.0,0.0100,,,,139c27f+
coati_matcher_route_1,coati_matcher,5_1_grt,0.0546,0.0,0.0102,0,,9562,139c27f+
coati_matcher_route_1,coati_matcher,5_2_route,,,,,,,139c27f+
coati_matcher_route_2,coati_matcher,5_1_grt,0.0546,0.0,0.0102,0,,9562,139c27f+
coati_matcher_route_2,coati_matcher,5_2_route,,,,,0,,139c27f+
coati_matcher_signoff_1,coati_matcher,signoff,0.0839,0.0,0.0014,,0,9463,139c27f+
coati_matcher_cts_5,coati_matcher,4_cts,0.0846,0.0,0.0100,,,,6bab88f
coati_matcher_route_3,coati_matcher,5_1_grt,0.0496,0.0,0.0101,0,,9593,6bab88f
coati_matcher_place_1,coati_matcher,3_place,0.1805,0.0,-0.0055,,,18665,139c27f+
coati_sme_place_1,coati_sme,3_place,0.0015,0.0,0.0109,,,160877,139c27f+
coati_matcher_route_3,coati_matcher,5_2_route,,,,,0,,6bab88f
coati_matcher_signoff_2,coati_matcher,signoff,0.0771,0.0,0.0044,,0,9495,d0d1a56
coati_matcher_signoff_3,coati_matcher,signoff,0.0771,0.0,0.0044,,0,9495,d0d1a56+
