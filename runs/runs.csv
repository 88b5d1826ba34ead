run,lanes,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,drc,area_um2,cells,utilization_pct,run_time_s,record
place-01,4,place,-1527.1,-5990659.5,-14.9,,,16516,75198,55.8,541,place-01.rst
synth-02,4,synth,101.6,0.0,,,,15300,74481,,111,synth-02.rst
place-02,4,place,-200.3,-20951.6,-25.7,,,17983,83227,60.1,1578,place-02.rst
place-02a,4,place,-247.1,-23561.0,-25.8,,,17694,75978,59.1,203,place-02-variants.rst
place-02b,4,place,-210.9,-19806.3,-25.7,,,17697,75974,59.1,1498,place-02-variants.rst
place-02c,4,place,-276.4,-409384.8,-15.0,,,16407,75248,54.8,1440,place-02-variants.rst
place-03,2,place,-36.5,-160.5,-25.9,,,9997,45522,59.1,680,place-03.rst
place-03ci,2,place,-58.8,-250.0,-25.6,,,9995,45503,59.0,97,place-03.rst
checks-01,2,checks,,,,,,,,,288,checks-01.rst
place-04,2,place,0.0,0.0,-25.7,,,9963,45150,59.1,780,place-04.rst
checks-02,2,checks,,,,,,,,,2,checks-02.rst
place-05,2,place,0.0,0.0,-25.7,,,9883,45150,58.6,767,route-01.rst
cts-01,2,cts,0.0,0.0,0.0,,,10474,50945,62.1,140,route-01.rst
route-01g,2,global route,-22.7,-560.1,-2.8,0,,10474,50945,62.1,35,route-01.rst
route-01,2,route,,,,0,27,10474,50945,62.1,1104,route-01.rst
signoff-01,2,signoff,-1.9,-1.9,-9.2,0,27,10474,50945,62.6,1140,signoff-01.rst
eco-01,2,eco,4.8,0.0,-1.3,0,5,10474,50955,62.6,600,eco-01.rst
cts-02,2,cts,0.0,0.0,0.0,,,,,,90,cts-02.rst
place-06,2,place,-29.1,-1039.0,-25.7,,,9953,44364,59.1,740,route-02.rst
cts-03,2,cts,0.0,0.0,0.0,,,10393,48107,61.7,119,route-02.rst
route-02g,2,global route,0.0,0.0,0.0,0,,10405,48261,61.7,113,route-02.rst
route-02,2,route,,,,0,0,10405,48261,61.7,990,route-02.rst
eco-02,2,eco,14.1,0.0,8.0,0,0,10425,48537,61.9,822,route-02.rst
signoff-02,2,signoff,18.0,0.0,2.4,0,0,10425,48537,61.9,1028,route-02.rst
signoff-03,2,signoff,18.0,0.0,2.4,0,0,10425,48537,62.3,1020,signoff-03.rst
checks-03,2,checks,,,,,,,,,600,checks-03.rst
place-07,2,place,-29.1,-1039.0,-25.7,,,,44364,,732,route-03.rst
cts-04a,2,cts,0.7,0.0,-0.3,,,,,,,cts-04.rst
cts-04b,2,cts,-2.7,-8.9,-2.5,,,,,,,cts-04.rst
cts-04c,2,cts,-2.7,-8.1,-2.4,,,,,,,cts-04.rst
cts-04d,2,cts,-2.7,-8.1,-2.4,,,,,,,cts-04.rst
place-08,2,place,,,,,,,,,,place-08.rst
route-03g,2,global route,0.0,0.0,-1.9,0,,,,,108,route-03.rst
route-03,2,route,,,,0,0,,,,887,route-03.rst
eco-03,2,eco,,,,0,0,,,,583,eco-03.rst
signoff-04,2,signoff,6.8,0.0,4.7,0,0,,46823,62.1,1006,route-03.rst
synth-03,2,synth,,,,,,,43968,,72,synth-03.rst
route-04,2,route,,,,0,98,,,,4712,route-04.rst
signoff-05,2,signoff,10.8,0.0,3.3,0,0,,,,750,route-04.rst
route-05g,2,global route,0.0,0.0,0.0,0,,,,,107,route-05.rst
route-05,2,route,,,,0,0,10393,46911,62.1,2674,route-05.rst
signoff-06,2,signoff,6.8,0.0,3.3,0,0,10393,46911,62.1,792,route-05.rst
signoff-07,2,release,6.8,0.0,3.3,0,0,10393,46911,62.1,892,route-05.rst
checks-04,2,checks,,,,,,,,,724,checks-04.rst
hold-01,2,timing,,,3.3,,,,,,,hold-01.rst
handoff-01,2,views,,,,,,,,,,handoff-01.rst
repeat-01,2,place,,,,,,,,,,repeat-01.rst
route-06g,2,global route,-3.4,-3.4,0.0,0,,,,,111,route-06.rst
route-06,2,route,,,,0,0,10413,47109,62.3,3345,route-06.rst
signoff-08,2,signoff,4.5,0.0,9.0,0,0,10413,47109,62.3,924,route-06.rst
eco-04,2,eco,11.6,0.0,9.0,,0,,,,,eco-04.rst
route-07g,2,global route,-3.4,-3.4,0.0,0,,,,,86,route-07.rst
route-07,2,route,,,,0,0,10414,47116,62.3,3297,route-07.rst
signoff-09,2,signoff,12.3,0.0,8.9,0,0,10414,47116,62.3,771,route-07.rst
signoff-10,2,release,12.3,0.0,8.9,0,0,10414,47116,62.3,,route-07.rst
checks-05,2,checks,,,,,,,,,1085,checks-05.rst
spare-01,2,eco trial,12.3,0.0,,0,0,10414,47116,62.3,494,spare-01.rst
route-08,2,route,,,,0,0,10413,47110,62.3,3148,route-08.rst
signoff-11,2,signoff,11.4,0.0,8.9,0,0,10413,47110,62.3,689,route-08.rst
spare-02,2,eco,,,,0,0,10414,47116,62.3,482,spare-02.rst
signoff-12,2,signoff,12.3,0.0,8.9,0,0,10414,47116,62.3,760,spare-02.rst
signoff-13,2,release,11.4,0.0,8.9,0,0,10413,47110,62.3,754,route-08.rst
signoff-14,2,release,12.3,0.0,8.9,0,0,10414,47116,62.3,768,spare-02.rst
checks-06,2,checks,,,,,,,,,1986,checks-06.rst
four-place-01,4,place,-46.6,-1833.8,-25.8,,,12340,80287,58.98,2534,four-place-01.rst
four-place-02,4,place,-25.5,-454.7,-25.8,,,12344,80299,,2332,four-place-02.rst
four-route-01,4,eco,10.8,,-19.2,0,142,,,,,four-route-01.rst
four-route-02,4,route,13.2,0.0,9.0,0,0,13047,81003,,4400,four-route-02.rst
signoff-15,4,signoff,13.2,0.0,1.5,0,0,13047,81003,,1100,four-route-02.rst
four-route-03,4,route,16.6,0.0,15.0,0,0,13285,83336,,5000,four-route-03.rst
signoff-16,4,signoff,16.7,0.0,14.4,0,0,13285,83336,,1100,four-route-03.rst
route-09,2,route,11.4,0.0,8.8,0,0,7604,47114,,3222,release-20.rst
signoff-17,2,signoff,11.4,0.0,8.8,0,0,7604,47114,,768,release-20.rst
spare-03,2,eco,12.3,0.0,8.9,0,0,7605,47116,,510,release-20.rst
signoff-18,2,signoff,12.3,0.0,8.9,0,0,7605,47116,,850,release-20.rst
four-route-04,4,route,-11.2,-11.2,14.2,0,1,13288,,,8303,release-20.rst
signoff-19,4,signoff,-11.2,-11.2,14.2,0,1,13288,,,1114,release-20.rst
signoff-20,2,signoff,11.4,0.0,8.8,0,0,7604,47114,,1356,release-20.rst
signoff-21,2,signoff,12.3,0.0,8.9,0,0,7605,47116,,1364,release-20.rst
four-route-05,4,closure,10.3,0.0,15.0,0,0,13290,83383,,1868,release-20.rst
signoff-22,4,signoff,10.3,0.0,15.0,0,0,13290,83383,,821,release-20.rst
signoff-23,4,signoff,10.3,0.0,15.0,0,0,13290,83383,,933,release-20.rst
route-10,2,route,10.4,0.0,8.5,0,0,7605,47122,,3290,release-21.rst
signoff-24,2,signoff,10.4,0.0,8.5,0,0,7605,47122,,820,release-21.rst
signoff-25,2,signoff,10.4,0.0,8.5,0,0,7605,47122,,778,release-21.rst
spare-04,2,eco,12.3,0.0,8.9,0,0,7605,47116,,558,release-21.rst
signoff-26,2,signoff,12.3,0.0,8.9,0,0,7605,47116,,991,release-21.rst
signoff-27,2,signoff,12.3,0.0,8.9,0,0,7605,47116,,983,release-21.rst
four-route-06,4,eco,,,,0,698,,,,11929,release-21.rst
repeat-03,2,place,,,,,,,47213,,848,repeat-03.rst
route-11,2,eco,10.4,0.0,8.5,0,0,7605,47122,,1614,release-21.rst
signoff-28,2,signoff,10.4,0.0,8.5,0,,7605,47122,,1300,release-21.rst
signoff-29,2,signoff,,,,,0,,,,990,release-21.rst
four-route-07,4,closure,13.0,0.0,15.0,0,0,13288,83364,,7350,release-21.rst
signoff-30,4,signoff,13.0,0.0,15.0,0,0,13288,83364,,700,release-21.rst
route-12,2,route,13.4,0.0,9.0,0,0,7605,47119,,3001,release-22.rst
signoff-31,2,signoff,13.4,0.0,9.0,0,0,7605,47119,,771,release-22.rst
signoff-32,2,signoff,13.4,0.0,9.0,0,0,7605,47119,,721,release-22.rst
spare-05,2,eco,12.3,0.0,8.9,0,0,7605,47116,,561,release-22.rst
signoff-33,2,signoff,12.3,0.0,8.9,0,0,7605,47116,,848,release-22.rst
signoff-34,2,signoff,12.3,0.0,8.9,0,0,7605,47116,,912,release-22.rst
four-route-08,4,closure,15.6,0.0,15.0,0,0,13287,83353,,13748,release-22.rst
signoff-35,4,signoff,15.6,0.0,15.0,0,0,13287,83353,,1207,release-22.rst
signoff-36,4,signoff,15.6,0.0,15.0,0,0,13287,83353,,1153,release-22.rst
route-13,2,finish,17.6,0.0,7.3,0,0,7604,47099,,4384,route-13.rst
signoff-37,2,signoff,17.6,0.0,9.0,0,0,7604,47099,,1113,route-13.rst
signoff-38,2,signoff,17.6,0.0,7.3,0,0,7604,47099,,1025,route-13.rst
signoff-39,2,signoff,17.6,0.0,7.3,0,0,7604,47099,,971,route-13.rst
four-route-09,4,finish,16.6,0.0,7.4,0,0,13339,83684,,15140,four-route-09.rst
signoff-40,4,signoff,16.6,0.0,7.4,0,0,13339,83684,,1244,four-route-09.rst
signoff-41,4,signoff,16.6,0.0,7.4,0,0,13339,83684,,1482,four-route-09.rst
