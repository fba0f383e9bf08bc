scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
converge,0,0,normal,0,-16.0000,swapped,-27.1156,-27.1156,34.3803,29.9999,34.3803,29.9999,-15.3704,-3.7408,64210,2143,1,44,16381,0,0,11408.9713,0,1,9056,-2589,1.0851,0,,2.7600
converge,0,0,normal,1,-16.0000,swapped,-32.4153,-26.9593,39.3144,35.1352,34.1490,29.8975,-15.3702,-3.0262,64807,1262,1,44,16381,0,0,12642.1794,0,0,9031,-2487,1.1581,0,,1.0932
converge,0,0,normal,2,-16.0000,swapped,-37.8599,-27.0282,44.9260,40.6027,34.3382,30.1280,-15.3230,-2.9522,64944,567,1,44,16381,0,0,13398.4422,0,0,9001,-2437,1.2089,0,,1.0274
converge,0,0,normal,3,-16.0000,swapped,-42.1419,-26.9821,48.9025,43.8430,34.1035,29.8772,-15.2773,-3.3410,65377,466,1,44,16381,0,0,14614.8293,0,0,8999,-2402,1.2427,0,,1.1027
converge,0,0,normal,4,-16.0000,swapped,-44.2098,-27.0045,51.4334,45.9156,34.3319,30.0133,-15.2331,-3.7998,65600,377,2,40,16381,0,0,14790.9455,0,0,9010,-2377,1.2680,0,,1.1025
converge,0,0,normal,5,-16.0000,swapped,-44.6903,-26.9530,51.6176,45.7729,34.0241,29.9043,-15.2055,-3.9210,65363,66,2,40,16381,0,0,14846.0880,0,0,8999,-2369,1.2893,0,,1.0497
converge,0,0,normal,6,-16.0000,swapped,-45.2223,-26.8974,52.6976,46.6250,34.1797,29.9782,-15.1917,-4.0976,65356,103,3,40,16381,0,0,15242.6977,0,0,8989,-2359,1.3009,0,,1.0614
converge,0,0,normal,7,-16.0000,swapped,-46.9667,-27.0150,54.3499,49.0523,34.0990,29.9594,-15.1802,-4.2492,65488,-54,2,40,16381,0,0,14045.5183,0,0,8985,-2362,1.3022,0,,1.0773
converge,0,0,normal,8,-16.0000,swapped,-45.9917,-27.0449,52.5788,46.9665,34.2784,30.0442,-15.1648,-4.3324,65434,106,3,40,16381,0,0,15249.7563,0,0,8980,-2353,1.3058,0,,1.0522
converge,0,0,normal,9,-16.0000,swapped,-44.9571,-26.9880,52.6295,47.0097,34.1984,30.0166,-15.1614,-4.4423,65705,56,4,40,16381,0,0,15677.6154,0,0,8993,-2352,1.3129,0,,1.0723
converge,0,0,normal,10,-16.0000,swapped,-46.1398,-26.9485,53.0081,47.6630,34.1627,29.8893,-15.1549,-4.4377,65642,-25,3,40,16381,0,0,16005.0579,0,0,9000,-2356,1.3086,0,,1.0561
converge,0,0,normal,11,-16.0000,swapped,-43.9649,-26.8483,50.0567,43.7827,33.8525,29.8670,-15.1607,-4.4293,65379,45,5,40,16381,0,0,16428.3604,0,0,8990,-2350,1.3186,0,,1.0417
converge,0,0,normal,12,-16.0000,swapped,-46.6537,-27.1404,53.0839,48.0494,34.4818,30.1171,-15.1640,-4.3722,65412,-151,2,40,16381,0,0,14407.1822,0,0,8979,-2358,1.3096,0,,1.1000
converge,0,0,normal,13,-16.0000,swapped,-46.1566,-26.9576,52.8722,47.8010,34.2099,30.0532,-15.1613,-4.3524,65586,-11,3,40,16381,0,0,15576.0754,0,0,8982,-2360,1.3110,0,,1.1099
converge,0,0,normal,14,-16.0000,swapped,-47.4523,-27.1269,53.9014,49.1331,34.6379,30.3145,-15.1521,-4.3939,65572,-2,2,40,16381,0,0,14998.6632,0,0,8984,-2361,1.3026,0,,1.1768
converge,0,0,normal,15,-16.0000,swapped,-47.0514,-27.0308,53.5903,48.5067,34.2456,30.0795,-15.1501,-4.4181,65493,-8,2,40,16381,0,0,15267.1895,0,0,8981,-2361,1.3019,0,,1.1558
converge,0,0,normal,16,-16.0000,swapped,-46.3352,-26.9670,52.4087,46.9057,34.0951,29.9593,-15.1529,-4.3772,65540,52,3,40,16381,0,0,16111.1177,0,0,8982,-2358,1.3026,0,,1.1476
converge,0,0,normal,17,-16.0000,swapped,-46.8813,-26.8456,53.5608,48.6533,34.0314,29.7651,-15.1488,-4.3244,65438,-47,2,40,16381,0,0,15417.4935,0,0,8974,-2359,1.3018,0,,1.1288
converge,0,0,normal,18,-16.0000,swapped,-46.0508,-26.9309,52.5585,46.8615,34.3637,30.0179,-15.1523,-4.3426,65554,58,3,40,16381,0,0,16100.9830,0,0,8976,-2355,1.3047,0,,1.0962
converge,0,0,normal,19,-16.0000,swapped,-45.6666,-26.9439,51.6248,45.8675,34.2748,29.8060,-15.1474,-4.3402,65515,-14,4,40,16381,0,0,16262.6571,0,0,8974,-2356,1.3091,0,,1.0823
converge,0,0,normal,20,-16.0000,swapped,-46.2022,-26.9708,52.2602,46.6668,34.1252,29.9059,-15.1458,-4.3204,65415,-35,3,40,16381,0,0,15822.1081,0,0,8965,-2356,1.3092,0,,1.1002
converge,0,0,normal,21,-16.0000,swapped,-47.0927,-26.9936,53.4838,48.3077,34.1808,29.9194,-15.1421,-4.3098,65692,-1,2,40,16381,0,0,14974.9608,0,0,8976,-2359,1.3060,0,,1.1396
converge,0,0,normal,22,-16.0000,swapped,-47.8701,-27.1032,54.4307,49.5689,34.4722,30.3166,-15.1398,-4.3299,65742,-26,2,40,16381,0,0,14540.3767,0,0,8990,-2364,1.2987,0,,1.0788
converge,0,0,normal,23,-16.0000,swapped,-46.1264,-26.8766,52.6499,46.9938,33.9190,29.8920,-15.1463,-4.3207,65434,74,3,40,16381,0,0,15895.1092,0,0,8984,-2357,1.3013,0,,1.1632
converge,1,0,normal,0,-16.0000,swapped,-24.5794,-24.5794,30.8658,28.6720,30.8658,28.6720,-17.3243,40.8986,61917,-2396,1,44,16381,0,0,11837.5804,0,1,9978,7002,1.1037,0,,4.1238
converge,1,0,normal,1,-16.0000,swapped,-30.3108,-24.5627,36.2216,33.7966,30.5994,28.4137,-17.3303,39.8856,63570,-1372,1,44,16381,0,0,13571.4194,0,0,9902,6793,1.2040,0,,1.2723
converge,1,0,normal,2,-16.0000,swapped,-35.6382,-24.4796,41.6094,39.0852,30.9015,28.5492,-17.2000,39.9206,64157,-895,2,44,16381,0,0,14327.9833,0,0,9844,6654,1.2928,0,,1.2404
converge,1,0,normal,3,-16.0000,swapped,-39.7167,-24.5358,44.8454,42.9077,30.6012,28.4291,-17.0693,40.2609,65118,-550,3,44,16381,0,0,15064.0430,0,0,9841,6591,1.3740,0,,1.1249
converge,1,0,normal,4,-16.0000,swapped,-42.5693,-24.5648,47.6392,45.3688,30.7166,28.5020,-16.9559,40.6311,65296,-271,4,44,16381,0,0,15988.4181,0,0,9837,6559,1.4293,0,,1.1412
converge,1,0,normal,5,-16.0000,swapped,-44.4764,-24.5670,49.1174,46.9638,30.6674,28.4819,-16.8898,40.9389,65519,-55,4,44,16381,0,0,14897.7020,0,0,9839,6554,1.4630,0,,1.1430
converge,1,0,normal,6,-16.0000,swapped,-43.9236,-24.5557,48.4534,46.7047,30.7935,28.5276,-16.8431,41.1469,65430,-212,5,40,16381,0,0,16438.6606,0,0,9842,6533,1.4863,0,,1.1500
converge,1,0,normal,7,-16.0000,swapped,-43.0086,-24.4519,48.4794,46.7465,30.7741,28.5218,-16.8259,41.2618,65081,-150,6,40,16381,0,0,17140.1231,0,0,9815,6499,1.5097,0,,1.1866
converge,1,0,normal,8,-16.0000,swapped,-43.9409,-24.5187,48.7734,46.5054,30.7151,28.3489,-16.8099,41.3658,65409,20,5,40,16381,0,0,17594.0941,0,0,9805,6494,1.5211,0,,1.1650
converge,1,0,normal,9,-16.0000,swapped,-42.2270,-24.4250,46.4259,44.7945,30.4521,28.4066,-16.7929,41.4591,65544,-27,8,40,16381,0,0,18018.1402,0,0,9807,6492,1.5440,0,,1.1455
converge,1,0,normal,10,-16.0000,swapped,-43.9388,-24.6791,48.5187,46.6283,30.9868,28.6668,-16.7741,41.4872,66006,74,5,40,16381,0,0,16417.1077,0,0,9839,6521,1.5394,0,,1.1136
converge,1,0,normal,11,-16.0000,swapped,-43.2912,-24.5529,48.1199,46.5889,30.7390,28.5325,-16.7677,41.5142,65400,74,7,40,16381,0,0,17840.4796,0,0,9825,6520,1.5408,0,,1.0528
converge,1,0,normal,12,-16.0000,swapped,-44.3370,-24.7626,49.1667,46.9835,31.1040,28.8499,-16.7755,41.5226,65601,-69,4,40,16381,0,0,16750.8104,0,0,9833,6518,1.5290,0,,0.8972
converge,1,0,normal,13,-16.0000,swapped,-44.0932,-24.5403,48.8525,47.0485,30.7510,28.5700,-16.7784,41.4923,65566,-35,5,40,16381,0,0,17267.5526,0,0,9837,6517,1.5311,0,,0.8648
converge,1,0,normal,14,-16.0000,swapped,-43.8955,-24.5023,48.2698,46.6414,30.6259,28.4902,-16.7822,41.5084,65548,-10,6,40,16381,0,0,18262.2082,0,0,9838,6517,1.5331,0,,1.1291
converge,1,0,normal,15,-16.0000,swapped,-43.7130,-24.5018,48.4858,46.7753,30.5345,28.2673,-16.7806,41.5056,65691,5,6,40,16381,0,0,17703.4004,0,0,9849,6525,1.5336,0,,1.1422
converge,1,0,normal,16,-16.0000,swapped,-43.6376,-24.5128,48.4452,46.2898,30.9328,28.5593,-16.7877,41.5244,65446,-68,6,40,16381,0,0,17894.8109,0,0,9846,6515,1.5326,0,,1.0160
converge,1,0,normal,17,-16.0000,swapped,-44.0465,-24.6386,48.6841,46.4064,30.8517,28.3243,-16.7899,41.5087,65475,76,5,40,16381,0,0,18461.2028,0,0,9838,6518,1.5295,0,,0.9194
converge,1,0,normal,18,-16.0000,swapped,-44.0100,-24.5441,48.6474,46.1227,30.6973,28.4094,-16.7924,41.5277,65778,137,5,40,16381,0,0,17591.3170,0,0,9849,6540,1.5314,0,,0.9342
converge,1,0,normal,19,-16.0000,swapped,-44.0472,-24.5604,48.9004,46.5447,30.7288,28.4298,-16.7882,41.5264,65491,-18,6,40,16381,0,0,16851.8765,0,0,9847,6536,1.5303,0,,1.0379
converge,1,0,normal,20,-16.0000,swapped,-44.5882,-24.6343,49.2190,47.4969,30.9562,28.8362,-16.7979,41.4879,65438,70,5,40,16381,0,0,16404.7813,0,0,9836,6536,1.5245,0,,1.0759
converge,1,0,normal,21,-16.0000,swapped,-43.9331,-24.4931,48.9629,46.3926,30.4350,28.3911,-16.8011,41.4790,65546,-69,6,40,16381,0,0,17563.0548,0,0,9840,6531,1.5317,0,,0.8979
converge,1,0,normal,22,-16.0000,swapped,-44.1817,-24.5556,48.9638,46.8960,30.7256,28.3607,-16.7981,41.4620,65437,-2,5,40,16381,0,0,17170.2859,0,0,9833,6526,1.5308,0,,0.7169
converge,1,0,normal,23,-16.0000,swapped,-44.4347,-24.6257,49.2407,47.3597,30.8838,28.4726,-16.7944,41.4553,65465,-8,4,40,16381,0,0,18843.6424,0,0,9828,6522,1.5237,0,,0.7323
converge,2,0,normal,0,-16.0000,swapped,-28.8833,-28.8833,34.7419,28.4557,34.7419,28.4557,-14.5470,-112.6374,64487,3711,1,44,16381,0,0,12063.2424,0,1,7286,-3725,1.0280,0,,5.2476
converge,2,0,normal,1,-16.0000,swapped,-34.1338,-28.7386,40.4220,33.8578,34.8637,28.5054,-14.5452,-111.3490,64901,2159,1,40,16381,0,0,12692.2427,0,0,7312,-3587,1.0485,0,,1.1263
converge,2,0,normal,2,-16.0000,swapped,-39.3494,-28.8167,45.9840,39.1664,34.7872,28.4698,-14.5122,-111.5168,65313,1140,1,44,16381,0,0,12025.1757,0,0,7331,-3517,1.0601,0,,0.8769
converge,2,0,normal,3,-16.0000,swapped,-43.1068,-28.8728,51.0595,43.8566,34.9315,28.5404,-14.4705,-112.0648,65308,669,1,40,16381,0,0,13113.6235,0,0,7336,-3473,1.0679,0,,0.7487
converge,2,0,normal,4,-16.0000,swapped,-44.8693,-28.8015,55.2506,47.4214,34.9328,28.5476,-14.4474,-112.6874,65478,356,1,40,16381,0,0,13524.0293,0,0,7342,-3452,1.0734,0,,0.7376
converge,2,0,normal,5,-16.0000,swapped,-46.7008,-28.7750,58.5255,50.3140,34.8637,28.4066,-14.4266,-113.0316,65539,223,1,40,16381,0,0,13841.3338,0,0,7348,-3440,1.0723,0,,0.7220
converge,2,0,normal,6,-16.0000,swapped,-45.8302,-28.6896,55.0359,46.6354,34.6378,28.4748,-14.4162,-113.2370,65504,176,1,40,16381,0,0,14237.4016,0,0,7351,-3429,1.0748,0,,0.7113
converge,2,0,normal,7,-16.0000,swapped,-48.0063,-29.0257,60.5568,53.0432,35.0976,28.5996,-14.4094,-113.3332,65575,-106,1,40,16381,0,0,12788.3585,0,0,7350,-3436,1.0688,0,,0.7548
converge,2,0,normal,8,-16.0000,swapped,-47.8510,-28.8589,59.4527,52.0444,34.8890,28.5324,-14.4052,-113.4088,65511,95,1,40,16381,0,0,13674.6623,0,0,7351,-3430,1.0739,0,,0.6990
converge,2,0,normal,9,-16.0000,swapped,-48.9433,-29.0788,61.2165,54.1059,35.2308,28.7612,-14.4011,-113.5450,65545,-68,0,40,16381,0,0,13175.9545,0,0,7350,-3434,1.0794,0,,0.7134
converge,2,0,normal,10,-16.0000,swapped,-49.0535,-28.8749,61.1655,53.4948,34.9017,28.5557,-14.3991,-113.6530,65532,-36,0,40,16381,0,0,13389.8069,0,0,7349,-3436,1.0872,0,,0.7219
converge,2,0,normal,11,-16.0000,swapped,-48.7946,-28.8321,58.8888,51.0070,34.8074,28.4833,-14.4007,-113.6049,65557,61,1,40,16381,0,0,14062.6413,0,0,7352,-3433,1.0995,0,,0.7530
converge,2,0,normal,12,-16.0000,swapped,-49.3923,-28.7607,61.0642,53.5762,34.7276,28.3085,-14.3975,-113.5399,65540,-37,0,40,16381,0,0,13541.8674,0,0,7351,-3435,1.1088,0,,0.7206
converge,2,0,normal,13,-16.0000,swapped,-49.0635,-28.8287,59.5499,51.3921,35.0991,28.5170,-14.4021,-113.5663,65542,39,1,40,16381,0,0,14058.2884,0,0,7352,-3433,1.1221,0,,0.8701
converge,2,0,normal,14,-16.0000,swapped,-49.0344,-28.8499,58.6863,50.2160,34.9236,28.3277,-14.4003,-113.5744,65482,-11,1,40,16381,0,0,14133.7931,0,0,7349,-3432,1.1374,0,,0.7987
converge,2,0,normal,15,-16.0000,swapped,-49.7827,-28.8285,60.0989,51.8477,34.8384,28.4697,-14.4014,-113.5351,65528,-10,0,40,16381,0,0,13839.8681,0,0,7348,-3432,1.1486,0,,0.8585
converge,2,0,normal,16,-16.0000,swapped,-50.7428,-28.8930,61.5781,53.8742,34.8845,28.4540,-14.3978,-113.5183,65620,-17,0,40,16381,0,0,13263.1843,0,0,7352,-3435,1.1562,0,,0.8627
converge,2,0,normal,17,-16.0000,swapped,-51.4082,-28.9607,62.7063,55.3531,35.1041,28.7559,-14.3992,-113.5591,65604,-10,0,40,16381,0,0,12866.5861,0,0,7356,-3437,1.1616,0,,0.7807
converge,2,0,normal,18,-16.0000,swapped,-50.2516,-28.7798,60.7052,52.0797,34.6195,28.4686,-14.4036,-113.5478,65491,35,0,40,16381,0,0,13995.7046,0,0,7354,-3434,1.1740,0,,0.7073
converge,2,0,normal,19,-16.0000,swapped,-51.1913,-28.8722,61.8327,54.0183,34.8772,28.3646,-14.4063,-113.5301,65524,16,0,40,16381,0,0,13591.9565,0,0,7354,-3433,1.1826,0,,0.7198
converge,2,0,normal,20,-16.0000,swapped,-51.1669,-28.8776,61.4587,53.6971,35.0246,28.4482,-14.4038,-113.6530,65495,-78,0,40,16381,0,0,14590.2286,0,0,7350,-3436,1.1932,0,,0.7487
converge,2,0,normal,21,-16.0000,swapped,-51.8293,-28.8816,62.5911,54.9431,35.0072,28.4609,-14.4031,-113.7571,65608,131,0,40,16381,0,0,13326.3697,0,0,7357,-3430,1.1998,0,,0.7148
converge,2,0,normal,22,-16.0000,swapped,-52.1273,-28.8604,63.1724,55.3038,34.7474,28.5313,-14.4002,-113.6547,65532,-80,0,40,16381,0,0,13200.7749,0,0,7355,-3434,1.2057,0,,0.7249
converge,2,0,normal,23,-16.0000,swapped,-52.1316,-28.9880,63.1529,54.7261,34.9681,28.4167,-14.4044,-113.5042,65515,-50,0,40,16381,0,0,13607.2762,0,0,7353,-3436,1.2137,0,,0.7626
converge,3,0,normal,0,-16.0000,swapped,-26.2414,-26.2414,29.8121,27.3010,29.8121,27.3010,-16.8342,166.0903,60896,1076,0,44,16381,0,0,12449.6329,0,1,10795,-1174,1.1380,0,,3.7273
converge,3,0,normal,1,-16.0000,swapped,-31.6679,-26.1924,35.5798,32.9154,30.0856,27.4352,-16.8307,166.4488,62874,609,0,44,16381,0,0,13642.9806,0,0,10581,-1100,1.2807,0,,0.7745
converge,3,0,normal,2,-16.0000,swapped,-36.6872,-26.1919,40.4663,38.0075,29.8102,27.3505,-16.6706,166.4736,64116,312,1,44,16381,0,0,14866.2470,0,0,10469,-1063,1.4193,0,,0.9672
converge,3,0,normal,3,-16.0000,swapped,-41.0921,-26.2060,45.4900,42.4826,29.9124,27.4082,-16.4978,166.3398,64673,242,2,44,16381,0,0,16340.0246,0,0,10402,-1037,1.5325,0,,1.1983
converge,3,0,normal,4,-16.0000,swapped,-44.5828,-26.2339,49.2674,45.7340,29.8501,27.3780,-16.3676,166.1917,65059,153,2,44,16381,0,0,15767.7202,0,0,10365,-1021,1.6164,0,,1.0633
converge,3,0,normal,5,-16.0000,swapped,-44.8963,-26.2784,49.9277,46.7327,29.9851,27.4283,-16.2692,166.0697,65135,79,4,44,16381,0,0,17798.5113,0,0,10334,-1012,1.6830,0,,1.0071
converge,3,0,normal,6,-16.0000,swapped,-44.0668,-26.1434,50.2262,47.0065,29.9786,27.4444,-16.2110,165.9559,65115,77,5,40,16381,0,0,18802.0089,0,0,10301,-1003,1.7415,0,,0.7047
converge,3,0,normal,7,-16.0000,swapped,-45.2153,-26.1902,50.8102,47.0875,29.9106,27.2845,-16.1658,165.9017,65337,52,4,40,16381,0,0,19577.4973,0,0,10286,-997,1.7778,0,,0.7115
converge,3,0,normal,8,-16.0000,swapped,-43.4468,-26.0461,48.1704,45.5235,29.6941,27.3678,-16.1340,165.8675,65361,65,6,40,16372,9,3,20229.2792,0,0,10273,-990,1.8177,0,,0.7316
converge,3,0,normal,9,-16.0000,swapped,-45.2021,-26.4465,50.5335,47.3794,30.1637,27.5290,-16.1059,165.8504,65674,-54,4,40,16381,0,0,18420.4013,0,0,10283,-995,1.8287,0,,0.7564
converge,3,0,normal,10,-16.0000,swapped,-44.5353,-26.2301,49.9510,47.1572,29.9398,27.4296,-16.0890,165.8288,65449,54,5,40,16373,8,2,20195.8817,0,0,10277,-990,1.8395,0,,1.0921
converge,3,0,normal,11,-16.0000,swapped,-45.2974,-26.5273,50.9794,47.5066,30.2863,27.7061,-16.0802,165.8009,65517,-63,4,40,16381,0,0,19149.8860,0,0,10275,-995,1.8372,0,,1.0756
converge,3,0,normal,12,-16.0000,swapped,-44.8700,-26.2367,50.3497,47.2939,29.9432,27.4659,-16.0758,165.7731,65456,11,5,40,16381,0,0,19757.0379,0,0,10269,-993,1.8489,0,,0.7668
converge,3,0,normal,13,-16.0000,swapped,-44.5466,-26.1843,49.7815,46.6602,29.8414,27.3928,-16.0747,165.7905,65560,-8,4,40,16373,8,2,20960.8220,0,0,10271,-994,1.8537,0,,0.6997
converge,3,0,normal,14,-16.0000,swapped,-44.5470,-26.1259,50.1245,47.2475,29.7486,27.1847,-16.0665,165.8048,65536,4,5,40,16377,4,1,20284.5964,0,0,10271,-994,1.8584,0,,0.9492
converge,3,0,normal,15,-16.0000,swapped,-44.4350,-26.2103,50.1093,46.6251,30.1509,27.4437,-16.0703,165.8027,65489,-16,5,40,16372,9,3,20637.8057,0,0,10267,-995,1.8602,0,,0.7905
converge,3,0,normal,16,-16.0000,swapped,-44.5632,-26.3268,49.7712,46.4230,30.0240,27.2285,-16.0666,165.8045,65552,18,4,40,16372,9,3,21150.1362,0,0,10268,-994,1.8583,0,,0.9086
converge,3,0,normal,17,-16.0000,swapped,-44.7768,-26.2149,50.0390,46.7565,29.8996,27.3386,-16.0664,165.8207,65629,40,5,40,16377,4,1,20294.4968,0,0,10276,-992,1.8630,0,,1.0167
converge,3,0,normal,18,-16.0000,swapped,-44.8053,-26.2261,50.5962,47.0091,29.9277,27.3392,-16.0638,165.8247,65521,-21,5,40,16381,0,0,19442.3612,0,0,10275,-993,1.8659,0,,1.0390
converge,3,0,normal,19,-16.0000,swapped,-45.1485,-26.4027,50.7290,47.6007,30.1392,27.7117,-16.0694,165.8115,65584,-37,4,40,16381,0,0,18938.0116,0,0,10278,-996,1.8621,0,,1.0524
converge,3,0,normal,20,-16.0000,swapped,-44.6195,-26.1274,50.3935,46.5601,29.6589,27.3329,-16.0724,165.8105,65501,-6,5,40,16377,4,1,20403.9650,0,0,10275,-996,1.8684,0,,1.0406
converge,3,0,normal,21,-16.0000,swapped,-44.7715,-26.2342,50.5563,46.9655,29.9229,27.2615,-16.0732,165.8181,65517,-8,5,40,16381,0,0,19876.3169,0,0,10274,-996,1.8677,0,,1.0451
converge,3,0,normal,22,-16.0000,swapped,-44.7396,-26.2935,50.4384,46.7839,30.0723,27.3586,-16.0705,165.7969,65565,-48,4,40,16377,4,1,21667.9451,0,0,10276,-1000,1.8582,0,,1.0541
converge,3,0,normal,23,-16.0000,swapped,-45.0397,-26.2367,50.6576,47.1989,30.0492,27.3806,-16.0720,165.7823,65446,56,5,40,16381,0,0,19240.9641,0,0,10269,-995,1.8641,0,,1.0664
