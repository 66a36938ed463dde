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
coati_matcher_signoff_5,coati_matcher,signoff,0.0818,,0.0097,,0,18665,b9a0618
coati_sme_cts_trial_1,coati_sme,4_cts,0.0014,,0.0100,,,,9c2903e
coati_sme_grt_trial_1,coati_sme,5_1_grt,0.0005,0.0,0.0100,0,,86652,9c2903e
coati_sme_cts_trial_2,coati_sme,4_cts,0.0006,,0.0100,,,,9c2903e+
coati_sme_cts_1,coati_sme,4_cts,0.0017,,0.0100,,,,03927a1+
coati_sme_grt_1,coati_sme,5_1_grt,0.0001,0.0,0.0100,0,,86706,03927a1+
coati_sme_cts_2,coati_sme,4_cts,0.0029,,0.0100,,,,2a1dc72
coati_sme_grt_2,coati_sme,5_1_grt,0.0012,0.0,0.0098,0,,86750,2a1dc72
coati_sme_route_stopped_1,coati_sme,5_2_route,,,,,13491,,2a1dc72
coati_sme_cts_trial_3,coati_sme,4_cts,,,,,,,97baa65
coati_sme_grt_trial_3,coati_sme,5_1_grt,0.0029,0.0,0.0100,0,,86748,97baa65
coati_sme_cts_trial_4,coati_sme,4_cts,,,,,,,6c807bf+
coati_sme_grt_trial_4,coati_sme,5_1_grt,0.0006,0.0,0.0099,0,,86763,6c807bf+
coati_sme_cts_trial_5,coati_sme,4_cts,,,,,,,a0b86bc
coati_sme_grt_trial_5,coati_sme,5_1_grt,0.0005,0.0,0.0099,0,,86716,a0b86bc
coati_matcher_signoff_6,coati_matcher,signoff,0.0853,,0.0071,,0,18639,6c807bf
coati_sme_cts_trial_8,coati_sme,4_cts,,,,,,,45fee53+
coati_sme_cts_trial_7,coati_sme,4_cts,,,,,,,45fee53
coati_sme_grt_trial_7,coati_sme,5_1_grt,0.0012,0.0,0.0096,0,,86696,45fee53
coati_matcher_signoff_7,coati_matcher,signoff,0.0845,,-0.0006,,0,18639,45fee53
coati_matcher_signoff_8,coati_matcher,signoff,0.0845,,0.0065,,0,18639,c93ace8
coati_sme_grt_3,coati_sme,5_1_grt,0.0012,0.0,0.0096,0,,86696,c93ace8
coati_sme_route_trial_7,coati_sme,5_2_route,,,,,0,,45fee53+
coati_sme_signoff_trial_7,coati_sme,signoff,-0.0198,-0.0535,-0.0112,,0,,45fee53+
coati_matcher_signoff_9,coati_matcher,signoff,0.0845,,0.0065,,0,18639,9ef0271
coati_sme_cts_4,coati_sme,4_cts,,,,,,,9ef0271
coati_sme_grt_4,coati_sme,5_1_grt,0.0011,0.0,0.0096,0,,86715,9ef0271
coati_sme_route_stopped_2,coati_sme,5_2_route,,,,,,,9ef0271
coati_matcher_grt_trial_9,coati_matcher,5_1_grt,-0.1634,-0.1634,0.0100,,,9582,d051b7c+
coati_matcher_grt_trial_10,coati_matcher,5_1_grt,0.0005,0.0,0.0098,,,9595,6718662
coati_matcher_grt_trial_11,coati_matcher,5_1_grt,-0.0790,-0.0790,0.0101,,,9582,4044177+
coati_matcher_grt_trial_12,coati_matcher,5_1_grt,0.0073,0.0,0.0101,,,9609,5fe6f9f
coati_matcher_route_trial_12,coati_matcher,5_2_route,,,,,0,,5fe6f9f
coati_matcher_final_trial_12,coati_matcher,5_4_vt_check,0.0399,,0.0059,,,,5fe6f9f
coati_matcher_signoff_trial_12,coati_matcher,signoff,0.0388,,0.0059,,0,18665,5fe6f9f
coati_sme_cts_trial_9,coati_sme,4_cts,,,,,,,5fe6f9f
coati_sme_grt_trial_9,coati_sme,5_1_grt,-0.0007,-0.0007,0.0095,0,,86877,5fe6f9f
coati_matcher_grt_rel_08a8470,coati_matcher,5_1_grt,0.0065,,0.0100,0,,,08a8470
coati_matcher_route_rel_08a8470,coati_matcher,5_2_route,,,,,0,,08a8470
coati_matcher_final_rel_08a8470,coati_matcher,5_4_vt_check,0.0305,,0.0079,,,,08a8470
coati_matcher_signoff_rel_08a8470,coati_matcher,signoff,0.0285,,0.0079,,0,18665,08a8470
coati_sme_cts_trial_10,coati_sme,4_1_cts,,,,,,,08a8470
coati_sme_cts_trial_11,coati_sme,4_1_cts,,,,,,,08a8470+
coati_sme_cts_failed_trial_12,coati_sme,4_1_cts,,,,,,,08a8470+
coati_sme_cts_trial_13,coati_sme,4_1_cts,,,,,,,08a8470+
coati_sme_cts_stopped_3,coati_sme,4_1_cts,,,,,,,08a8470
coati_sme_cts_rel_24f66e1,coati_sme,4_cts,0.0001,,0.0100,,,,24f66e1
coati_sme_grt_rel_24f66e1,coati_sme,5_1_grt,-0.0009,-0.0009,0.0100,0,,86707,24f66e1
coati_sme_route_stopped_3,coati_sme,5_2_route,,,,,,,24f66e1
coati_sme_cts_trial_14,coati_sme,4_1_cts,,,,,,,24f66e1
coati_sme_cts_trial_15,coati_sme,4_1_cts,,,,,,,24f66e1+
coati_sme_grt_rel_44d437f,coati_sme,5_1_grt,-0.0043,-0.0051,0.0100,0,,86720,44d437f
coati_sme_route_rel_44d437f,coati_sme,5_2_route,,,,,0,,44d437f
coati_sme_final_rel_44d437f,coati_sme,5_4_vt_check,0.0023,,0.0038,,,,44d437f
coati_sme_signoff_partial_44d437f,coati_sme,signoff,0.0023,,0.0038,,,,44d437f
coati_sme_signoff_rel_44d437f,coati_sme,signoff,0.0023,,0.0038,,0,160876,44d437f
coati_sme_flat_timing_rel_44d437f,coati_sme,flat_timing,-0.1480,,-0.0064,,,,44d437f
coati_sme_cts_failed_1a6a3f8,coati_sme,4_1_cts,,,,,,,1a6a3f8
coati_sme_cts_af6155e,coati_sme,4_1_cts,-0.0861,,0.0100,,,,af6155e
coati_sme_grt_af6155e,coati_sme,5_1_grt,-0.0834,-0.1318,0.0096,0,,86747,af6155e
coati_sme_route_af6155e,coati_sme,5_2_route,,,,,0,,af6155e
coati_sme_final_af6155e,coati_sme,5_4_vt_check,0.0148,,0.0023,,,,af6155e
coati_sme_signoff_af6155e,coati_sme,signoff,0.0148,,0.0023,,0,160876,af6155e
coati_sme_flat_timing_af6155e,coati_sme,flat_timing,0.0122,,0.0012,,,,af6155e
coati_matcher_signoff_release_4beff24,coati_matcher,signoff,0.0285,,0.0079,,0,18665,4beff24
coati_matcher_grt_7974bf7,coati_matcher,5_1_grt,0.0022,,0.0103,0,,9602,7974bf7
coati_matcher_route_7974bf7,coati_matcher,5_2_route,,,,,0,,7974bf7
coati_matcher_final_7974bf7,coati_matcher,5_4_vt_check,0.0305,,0.0079,,,,7974bf7
coati_matcher_signoff_7974bf7,coati_matcher,signoff,0.0285,,0.0079,,0,18665,7974bf7
coati_matcher_signoff_release_7974bf7,coati_matcher,signoff_release,0.0285,,0.0079,,0,18665,7974bf7
coati_sme_cts_7974bf7,coati_sme,4_1_cts,-0.0861,,,,,,7974bf7
coati_sme_grt_7974bf7,coati_sme,5_1_grt,-0.0861,,0.0098,0,,86732,7974bf7
coati_sme_route_7974bf7,coati_sme,5_2_route,,,,,0,,7974bf7
coati_sme_final_7974bf7,coati_sme,5_4_vt_check,0.0116,,0.0042,,,,7974bf7
coati_sme_signoff_7974bf7,coati_sme,signoff,0.0116,,0.0042,,0,160876,7974bf7
coati_sme_signoff_release_7974bf7,coati_sme,signoff_release,0.0116,,0.0042,,0,160876,036be55
coati_sme_flat_timing_7974bf7,coati_sme,flat_timing,0.0111,,-0.0010,,,,7974bf7
coati_sme_signoff_trial_802ba60,coati_sme,signoff,0.0194,,0.0081,,,,802ba60 (trial not kept)
coati_sme_flat_timing_trial_802ba60,coati_sme,flat_timing,-0.0075,,,,,,802ba60 (trial not kept)
coati_matcher_signoff_b6e0898,coati_matcher,signoff,0.0285,,0.0079,,0,18665,b6e0898
coati_matcher_signoff_release_b6e0898,coati_matcher,signoff_release,0.0285,,0.0079,,0,18665,b6e0898
coati_sme_cts_b6e0898,coati_sme,4_1_cts,-0.0861,,,,,,b6e0898
coati_sme_grt_b6e0898,coati_sme,5_1_grt,-0.0861,,0.0098,0,,86732,b6e0898
coati_sme_route_b6e0898,coati_sme,5_2_route,,,,,0,,b6e0898
coati_sme_final_b6e0898,coati_sme,5_4_vt_check,0.0116,,0.0080,,,,b6e0898
coati_sme_signoff_b6e0898,coati_sme,signoff,0.0116,,0.0080,,0,160876,b6e0898
coati_sme_flat_timing_b6e0898,coati_sme,flat_timing,0.0111,,-0.0010,,,,b6e0898
coati_matcher_signoff_44795a8,coati_matcher,signoff,0.0285,,0.0079,,0,18665,44795a8
coati_sme_route_44795a8,coati_sme,5_2_route,,,,,0,,44795a8
coati_sme_final_44795a8,coati_sme,5_4_vt_check,0.0116,,0.0080,,,,44795a8
coati_sme_signoff_44795a8,coati_sme,signoff,0.0116,,0.0080,,0,160876,44795a8
coati_sme_flat_timing_44795a8,coati_sme,flat_timing,0.0111,,-0.0010,,,,44795a8
coati_sme_flat_timing_trial_1round,coati_sme,flat_timing,,,0.0004,,,,e5ff5b1 (one round; FF func only)
coati_sme_final_e5ff5b1,coati_sme,5_4_vt_check,0.0116,,0.0080,,,,e5ff5b1
coati_sme_signoff_e5ff5b1,coati_sme,signoff,0.0116,,0.0080,,0,160876,e5ff5b1
coati_sme_flat_timing_e5ff5b1,coati_sme,flat_timing,0.0111,,0.0008,,,,e5ff5b1
coati_matcher_signoff_44e9bea,coati_matcher,signoff,0.0285,,0.0079,,0,18665,44e9bea
coati_matcher_signoff_release_44e9bea,coati_matcher,signoff_release,0.0285,,0.0079,,0,18665,44e9bea
coati_sme_grt_44e9bea,coati_sme,5_1_grt,-0.0861,,0.0098,0,,86732,44e9bea
coati_sme_signoff_44e9bea,coati_sme,signoff,0.0116,,0.0080,,0,160876,44e9bea
coati_sme_signoff_release_44e9bea,coati_sme,signoff_release,0.0116,,0.0080,,0,160876,44e9bea
coati_sme_flat_timing_44e9bea,coati_sme,flat_timing,0.0111,,0.0008,,,,44e9bea
coati_matcher_signoff_aac88f4,coati_matcher,signoff,0.0256,,0.0061,,0,18686,aac88f4
coati_sme_signoff_aac88f4,coati_sme,signoff,0.0039,,0.0021,,0,161040,aac88f4
coati_sme_flat_timing_aac88f4,coati_sme,flat_timing,0.0039,,0.0021,,,,aac88f4
coati_sme_signoff_affc6c4,coati_sme,signoff,-0.0450,,0.0081,,42,160925,affc6c4
coati_sme_flat_timing_affc6c4,coati_sme,flat_timing,-0.0383,,0.0075,,,,affc6c4
coati_matcher_signoff_release_c3111e4,coati_matcher,signoff_release,0.0256,,0.0061,,0,18686,c3111e4
coati_sme_grt_c3111e4,coati_sme,5_1_grt,0.0008,,0.0100,0,,86792,c3111e4
coati_sme_flat_timing_c3111e4_rerun,coati_sme,flat_timing,0.0181,,0.0053,,,,c3111e4+e57bf68
coati_sme_signoff_c3111e4_rerun,coati_sme,signoff,0.0181,,0.0053,,0,160938,c3111e4+e57bf68
coati_matcher_signoff_b7c1363,coati_matcher,signoff,0.0256,,0.0061,,0,18686,b7c1363
coati_sme_grt_b7c1363,coati_sme,5_1_grt,0.0004,,0.0095,0,,86812,b7c1363
coati_sme_signoff_b7c1363,coati_sme,signoff,0.0102,,0.0032,,0,160938,b7c1363
coati_sme_flat_timing_b7c1363,coati_sme,flat_timing,0.0102,,0.0049,,,,b7c1363
coati_sme_grt_72ab530,coati_sme,5_1_grt,0.0009,,0.0077,0,,86760,72ab530
coati_sme_signoff_72ab530,coati_sme,signoff,0.0102,,-0.0100,,0,160938,72ab530
coati_sme_signoff_d371db7,coati_sme,signoff,0.0101,,0.0003,,0,160938,d371db7
coati_sme_flat_timing_d371db7,coati_sme,flat_timing,0.0101,,0.0035,,,,d371db7
coati_matcher_signoff_cc810de,coati_matcher,signoff,0.0298,,0.0076,,0,18723,cc810de
coati_matcher_grt_db56adb,coati_matcher,5_1_grt,0.0023,,0.0094,0,,9619,db56adb
coati_matcher_signoff_db56adb,coati_matcher,signoff,0.0430,,0.0044,,0,18629,db56adb
coati_sme_grt_db56adb,coati_sme,5_1_grt,0.0012,,0.0100,0,,86596,db56adb
coati_sme_signoff_db56adb,coati_sme,signoff,0.0129,,0.0082,,48,160578,db56adb
coati_sme_signoff_8982d41,coati_sme,signoff,0.0129,,0.0082,,0,160578,8982d41
coati_sme_flat_timing_8982d41,coati_sme,flat_timing,0.0123,,-0.0007,,,,8982d41
coati_sme_grt_baf0ae5,coati_sme,5_1_grt,0.0007,,0.0100,0,,86592,baf0ae5
coati_sme_signoff_baf0ae5,coati_sme,signoff,0.0115,,0.0080,,0,160578,baf0ae5
coati_sme_flat_timing_baf0ae5,coati_sme,flat_timing,0.0115,,0.0015,,,,baf0ae5
