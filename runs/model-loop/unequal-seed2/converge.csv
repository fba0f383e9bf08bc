scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
converge,0,0,normal,0,-16.0000,swapped,-26.9447,-26.9447,34.1429,30.0410,34.1429,30.0410,-15.3753,-3.7935,64257,2209,1,44,16381,0,0,11658.7720,0,1,9065,-2589,1.0896,0,,2.1680
converge,0,0,normal,1,-16.0000,swapped,-32.6138,-27.0223,39.6737,35.5542,34.3043,30.0128,-15.3734,-3.0114,64669,1152,1,44,16381,0,0,12562.7529,0,0,9028,-2492,1.1566,0,,0.8175
converge,0,0,normal,2,-16.0000,swapped,-37.8965,-27.0303,44.8724,40.5037,34.3631,29.9921,-15.3296,-3.0640,65032,667,1,44,16381,0,0,13236.3414,0,0,9006,-2436,1.2066,0,,0.7454
converge,0,0,normal,3,-16.0000,swapped,-41.0485,-26.9364,48.2529,43.1007,34.2245,29.8630,-15.2797,-3.2773,65125,410,2,40,16381,0,0,15251.0474,0,0,8985,-2400,1.2478,0,,0.7207
converge,0,0,normal,4,-16.0000,swapped,-45.9591,-27.0740,53.6845,48.7122,34.5522,30.1938,-15.2340,-3.7254,65729,262,1,44,16381,0,0,13262.1275,0,0,9003,-2386,1.2663,0,,0.7493
converge,0,0,normal,5,-16.0000,swapped,-44.1768,-26.8437,51.7836,45.7537,34.0829,29.7718,-15.2019,-3.9843,65373,155,3,40,16381,0,0,14642.7973,0,0,8995,-2372,1.2886,0,,0.8793
converge,0,0,normal,6,-16.0000,swapped,-47.0855,-27.0593,54.7830,49.2205,34.5485,30.1088,-15.1877,-4.0640,65418,-48,2,40,16381,0,0,14583.6059,0,0,8986,-2373,1.2926,0,,0.7815
converge,0,0,normal,7,-16.0000,swapped,-47.1050,-27.0642,54.2358,48.8345,34.3810,30.1789,-15.1770,-4.1220,65444,176,2,40,16381,0,0,14442.6347,0,0,8983,-2359,1.2954,0,,0.9590
converge,0,0,normal,8,-16.0000,swapped,-46.5223,-27.1165,53.2913,47.4739,34.4835,30.0063,-15.1687,-4.2777,65570,60,2,40,16381,0,0,14950.8639,0,0,8986,-2355,1.3013,0,,1.0226
converge,0,0,normal,9,-16.0000,swapped,-45.9195,-26.9753,53.2409,47.7093,34.3755,30.1950,-15.1619,-4.2866,65448,-42,3,40,16381,0,0,15165.6452,0,0,8979,-2356,1.3062,0,,1.0474
converge,0,0,normal,10,-16.0000,swapped,-45.5005,-26.8689,52.9409,47.3211,34.0895,29.7341,-15.1572,-4.2764,65441,-33,3,40,16381,0,0,15531.9807,0,0,8972,-2357,1.3127,0,,1.0364
converge,0,0,normal,11,-16.0000,swapped,-45.7179,-27.0327,51.9193,46.4284,34.2412,30.0402,-15.1525,-4.4698,65752,171,3,40,16381,0,0,15619.8286,0,0,8990,-2349,1.3150,0,,1.0478
converge,0,0,normal,12,-16.0000,swapped,-46.3750,-27.0078,53.2665,47.6925,34.4019,29.9690,-15.1467,-4.3497,65640,-81,2,40,16381,0,0,15652.9813,0,0,8996,-2356,1.3115,0,,1.0672
converge,0,0,normal,13,-16.0000,swapped,-46.5812,-27.1065,53.0502,47.6341,34.3436,30.1850,-15.1519,-4.3585,65339,-17,3,40,16381,0,0,15316.8648,0,0,8982,-2354,1.3066,0,,1.0777
converge,0,0,normal,14,-16.0000,swapped,-46.6257,-26.9549,52.9414,47.6264,34.1689,29.9862,-15.1597,-4.3989,65438,-27,2,40,16381,0,0,15081.8244,0,0,8975,-2354,1.3060,0,,1.0335
converge,0,0,normal,15,-16.0000,swapped,-47.1253,-26.8137,54.0971,49.0454,33.9394,29.5715,-15.1547,-4.4053,65557,71,2,40,16381,0,0,14458.1925,0,0,8978,-2349,1.3039,0,,1.1028
converge,0,0,normal,16,-16.0000,swapped,-46.7898,-26.9601,53.5987,48.1253,34.2603,29.9433,-15.1501,-4.2999,65561,26,2,40,16381,0,0,14874.6450,0,0,8980,-2348,1.3048,0,,1.0780
converge,0,0,normal,17,-16.0000,swapped,-47.2629,-27.0095,53.7871,48.7442,34.3902,29.9900,-15.1484,-4.3247,65524,-30,2,40,16381,0,0,15436.2803,0,0,8979,-2350,1.2985,0,,1.0707
converge,0,0,normal,18,-16.0000,swapped,-46.7086,-26.9564,53.3148,47.9020,34.2895,29.8775,-15.1490,-4.4312,65685,17,3,40,16381,0,0,16562.3249,0,0,8990,-2351,1.2972,0,,0.8929
converge,0,0,normal,19,-16.0000,swapped,-47.6608,-27.1038,54.4835,49.4015,34.4628,30.0777,-15.1438,-4.4712,65467,-123,2,40,16381,0,0,15009.7610,0,0,8983,-2358,1.2923,0,,0.7348
converge,0,0,normal,20,-16.0000,swapped,-48.0502,-26.9411,54.6352,49.6759,34.0579,29.7169,-15.1528,-4.3955,65509,29,1,40,16381,0,0,14494.8507,0,0,8982,-2355,1.2911,0,,0.7343
converge,0,0,normal,21,-16.0000,swapped,-48.1917,-27.0526,54.5530,49.7090,34.4590,30.1914,-15.1506,-4.4193,65712,21,2,40,16381,0,0,14987.5165,0,0,8994,-2357,1.2881,0,,0.7103
converge,0,0,normal,22,-16.0000,swapped,-47.9801,-27.0434,54.5390,49.4854,34.5097,30.2018,-15.1509,-4.4630,65663,-61,2,40,16381,0,0,14676.8268,0,0,9002,-2363,1.2870,0,,0.9929
converge,0,0,normal,23,-16.0000,swapped,-48.7299,-27.0823,55.3187,50.5594,34.4398,30.1383,-15.1561,-4.4071,65350,-103,1,40,16381,0,0,13913.3680,0,0,8987,-2367,1.2809,0,,1.0469
converge,1,0,normal,0,-16.0000,swapped,-24.6249,-24.6249,30.8543,28.4678,30.8543,28.4678,-17.3249,40.8879,61902,-2330,1,44,16381,0,0,11738.9041,0,1,9973,7003,1.1026,0,,3.7094
converge,1,0,normal,1,-16.0000,swapped,-30.2391,-24.5728,36.3244,33.6745,30.7514,28.3410,-17.3278,39.8470,63709,-1381,2,44,16381,0,0,14190.2164,0,0,9908,6800,1.2092,0,,1.0039
converge,1,0,normal,2,-16.0000,swapped,-36.2042,-24.6486,42.4108,39.7009,31.0625,28.6932,-17.1949,39.9254,64256,-812,1,44,16381,0,0,12966.0602,0,0,9853,6672,1.2883,0,,0.9797
converge,1,0,normal,3,-16.0000,swapped,-39.2786,-24.4173,44.8005,42.7553,30.6686,28.3215,-17.0759,40.2550,64877,-598,3,44,16381,0,0,14781.8124,0,0,9834,6594,1.3705,0,,0.7653
converge,1,0,normal,4,-16.0000,swapped,-44.0950,-24.6880,49.3530,47.0841,31.0158,28.5775,-16.9636,40.6011,65500,-150,3,44,16381,0,0,15242.5615,0,0,9839,6581,1.4161,0,,0.8094
converge,1,0,normal,5,-16.0000,swapped,-44.6700,-24.5872,49.2444,47.4990,30.8694,28.6892,-16.8922,40.9074,65586,-150,4,44,16381,0,0,15428.9511,0,0,9850,6572,1.4493,0,,0.7903
converge,1,0,normal,6,-16.0000,swapped,-44.3084,-24.7084,48.7302,46.7759,30.9701,28.4967,-16.8545,41.0869,65192,-268,5,44,16381,0,0,15963.4595,0,0,9838,6535,1.4734,0,,0.8845
converge,1,0,normal,7,-16.0000,swapped,-43.5703,-24.5131,48.7111,47.0313,30.8587,28.7217,-16.8379,41.2159,65542,-45,6,40,16381,0,0,16495.2746,0,0,9841,6532,1.4979,0,,0.8344
converge,1,0,normal,8,-16.0000,swapped,-43.6756,-24.5497,48.9110,46.8439,30.6507,28.2455,-16.8141,41.3427,65535,-122,6,40,16381,0,0,17006.6446,0,0,9847,6523,1.5122,0,,0.7467
converge,1,0,normal,9,-16.0000,swapped,-43.4379,-24.5301,47.9018,46.0987,30.8288,28.6197,-16.8076,41.3990,64977,-226,6,40,16381,0,0,17369.0439,0,0,9816,6478,1.5228,0,,0.7390
converge,1,0,normal,10,-16.0000,swapped,-43.6203,-24.5515,48.5627,46.5859,30.9589,28.4446,-16.7993,41.4649,65504,131,6,40,16381,0,0,17288.0153,0,0,9807,6486,1.5313,0,,0.7572
converge,1,0,normal,11,-16.0000,swapped,-44.1154,-24.6347,48.7596,46.9277,30.8399,28.6977,-16.7801,41.5406,65930,94,5,40,16381,0,0,16835.1220,0,0,9832,6513,1.5363,0,,0.8671
converge,1,0,normal,12,-16.0000,swapped,-43.8327,-24.5534,48.7086,46.2748,30.7203,28.4818,-16.7696,41.5653,65696,-54,6,40,16381,0,0,17015.4208,0,0,9847,6517,1.5353,0,,1.0743
converge,1,0,normal,13,-16.0000,swapped,-44.0501,-24.4370,49.0020,46.7666,30.4653,28.0717,-16.7759,41.5436,65501,-29,5,40,16381,0,0,16198.2600,0,0,9846,6513,1.5333,0,,0.8661
converge,1,0,normal,14,-16.0000,swapped,-43.9382,-24.5829,49.0817,46.4859,30.7790,28.4623,-16.7848,41.5554,65515,7,6,40,16381,0,0,16758.4427,0,0,9844,6513,1.5336,0,,0.8199
converge,1,0,normal,15,-16.0000,swapped,-44.3705,-24.6674,49.1242,47.0953,30.8857,28.4876,-16.7893,41.5474,65670,15,4,40,16381,0,0,17450.4705,0,0,9853,6521,1.5267,0,,0.8591
converge,1,0,normal,16,-16.0000,swapped,-44.5077,-24.5872,49.0976,47.2660,30.8734,28.3793,-16.7899,41.5519,65330,-1,4,40,16381,0,0,18685.7501,0,0,9838,6511,1.5193,0,,1.0841
converge,1,0,normal,17,-16.0000,swapped,-44.6668,-24.5985,49.3086,47.5912,30.9302,28.5637,-16.7914,41.5420,65726,77,4,40,16381,0,0,16678.2051,0,0,9848,6526,1.5166,0,,1.0222
converge,1,0,normal,18,-16.0000,swapped,-44.7949,-24.5384,49.6403,47.5037,30.6056,28.2423,-16.7906,41.5468,65568,54,4,40,16381,0,0,16014.0712,0,0,9848,6532,1.5162,0,,0.9729
converge,1,0,normal,19,-16.0000,swapped,-44.9042,-24.6494,49.6514,47.5823,30.9308,28.7273,-16.7921,41.5195,65329,1,4,40,16381,0,0,16883.0126,0,0,9832,6522,1.5170,0,,1.0854
converge,1,0,normal,20,-16.0000,swapped,-44.8424,-24.6110,49.5683,47.8216,31.0154,28.6939,-16.7964,41.5009,65438,59,4,40,16381,0,0,16371.5074,0,0,9822,6522,1.5171,0,,1.0707
converge,1,0,normal,21,-16.0000,swapped,-45.0458,-24.6366,49.8949,47.9528,30.9401,28.6428,-16.7913,41.4916,65887,87,4,40,16381,0,0,15486.0589,0,0,9844,6546,1.5160,0,,1.0827
converge,1,0,normal,22,-16.0000,swapped,-45.0519,-24.5585,49.7459,48.2213,30.6319,28.4522,-16.7862,41.4711,65728,126,4,40,16381,0,0,19184.5466,0,0,9852,6565,1.5139,0,,1.0851
converge,1,0,normal,23,-16.0000,swapped,-43.9386,-24.5198,48.8442,47.0678,30.6481,28.4286,-16.7967,41.4444,65053,-172,6,40,16381,0,0,18573.3468,0,0,9824,6528,1.5198,0,,1.0489
converge,2,0,normal,0,-16.0000,swapped,-28.7043,-28.7043,34.8486,28.3292,34.8486,28.3292,-14.5519,-112.7120,64352,3879,1,44,16381,0,0,11938.0456,0,1,7275,-3736,1.0358,0,,5.5541
converge,2,0,normal,1,-16.0000,swapped,-34.5045,-29.0023,40.8224,34.0535,35.1594,28.5694,-14.5463,-111.3042,65010,2077,1,44,16381,0,0,12198.0462,0,0,7305,-3606,1.0585,0,,1.1332
converge,2,0,normal,2,-16.0000,swapped,-39.5054,-28.8909,46.2517,39.4219,34.9986,28.6284,-14.5111,-111.3977,65226,1294,1,44,16381,0,0,12344.2264,0,0,7323,-3525,1.0732,0,,1.1462
converge,2,0,normal,3,-16.0000,swapped,-43.5985,-29.0246,51.4658,43.9268,35.1088,28.4164,-14.4748,-112.0704,65328,654,1,40,16381,0,0,12881.0089,0,0,7329,-3483,1.0838,0,,1.1316
converge,2,0,normal,4,-16.0000,swapped,-45.8178,-28.8149,55.5501,48.1032,35.0083,28.7011,-14.4482,-112.5370,65491,324,1,40,16381,0,0,13188.9958,0,0,7335,-3464,1.0899,0,,1.1145
converge,2,0,normal,5,-16.0000,swapped,-47.0907,-28.8245,58.1597,50.3346,34.7614,28.2727,-14.4241,-112.8644,65502,123,1,40,16381,0,0,13452.2242,0,0,7336,-3456,1.0928,0,,1.1332
converge,2,0,normal,6,-16.0000,swapped,-47.7466,-28.8606,58.0092,50.2354,34.9857,28.5404,-14.4122,-113.3796,65401,232,1,40,16381,0,0,13593.7734,0,0,7335,-3439,1.0928,0,,1.1516
converge,2,0,normal,7,-16.0000,swapped,-48.4952,-28.9534,60.2018,52.3827,35.0815,28.4544,-14.4039,-113.3845,65592,28,1,40,16381,0,0,13612.4728,0,0,7339,-3439,1.0909,0,,1.1457
converge,2,0,normal,8,-16.0000,swapped,-48.9985,-28.9676,60.2995,52.4729,34.9750,28.6557,-14.3964,-113.4848,65525,-9,0,40,16381,0,0,13339.5295,0,0,7338,-3439,1.0878,0,,1.1358
converge,2,0,normal,9,-16.0000,swapped,-49.2635,-28.8517,60.1685,52.4045,34.8659,28.5162,-14.3964,-113.6014,65560,-47,0,40,16381,0,0,13211.3857,0,0,7338,-3442,1.0850,0,,1.1496
converge,2,0,normal,10,-16.0000,swapped,-49.7246,-28.6339,61.7393,54.3990,34.6407,28.1165,-14.3942,-113.6518,65500,95,0,40,16381,0,0,12803.0542,0,0,7339,-3436,1.0810,0,,1.1722
converge,2,0,normal,11,-16.0000,swapped,-49.6764,-28.8450,60.7224,52.9456,34.8985,28.4574,-14.3936,-113.5309,65525,16,0,40,16381,0,0,13080.6503,0,0,7339,-3435,1.0796,0,,1.1455
converge,2,0,normal,12,-16.0000,swapped,-50.2055,-28.8926,61.1524,53.5814,35.0224,28.4679,-14.3935,-113.5773,65531,-67,0,40,16381,0,0,13454.9093,0,0,7337,-3439,1.0870,0,,1.1466
converge,2,0,normal,13,-16.0000,swapped,-49.4324,-28.8345,59.4103,51.7220,35.0027,28.3778,-14.3934,-113.7172,65551,55,0,40,16381,0,0,14442.9237,0,0,7339,-3436,1.0988,0,,1.1102
converge,2,0,normal,14,-16.0000,swapped,-50.9133,-28.9761,62.0412,54.6180,35.1043,28.5390,-14.3879,-113.7623,65575,-141,0,40,16381,0,0,13305.7041,0,0,7338,-3445,1.1055,0,,1.1212
converge,2,0,normal,15,-16.0000,swapped,-51.4441,-28.8026,62.6237,55.1346,34.7408,28.2599,-14.3918,-113.6621,65512,77,0,40,16381,0,0,12874.2171,0,0,7339,-3440,1.1109,0,,1.1288
converge,2,0,normal,16,-16.0000,swapped,-51.6240,-28.9171,62.2506,54.6496,35.1009,28.6484,-14.3911,-113.7030,65560,44,0,40,16381,0,0,13271.4030,0,0,7341,-3438,1.1170,0,,0.9162
converge,2,0,normal,17,-16.0000,swapped,-51.7502,-28.9637,62.6900,55.0285,35.1633,28.6347,-14.3919,-113.7687,65610,-7,0,40,16381,0,0,12959.9298,0,0,7345,-3440,1.1231,0,,0.7874
converge,2,0,normal,18,-16.0000,swapped,-52.2896,-28.9535,63.4633,55.9229,35.0615,28.6244,-14.3933,-113.7075,65551,-136,0,40,16381,0,0,12478.4263,0,0,7342,-3448,1.1275,0,,0.9197
converge,2,0,normal,19,-16.0000,swapped,-50.2149,-28.8958,59.1387,51.5844,34.7568,28.4551,-14.3971,-113.6031,65637,-14,0,40,16381,0,0,14602.9704,0,0,7347,-3451,1.1418,0,,0.9562
converge,2,0,normal,20,-16.0000,swapped,-49.2763,-28.7806,58.0511,50.2416,34.8005,28.4456,-14.3982,-113.5980,65487,196,1,40,16381,0,0,14306.7415,0,0,7349,-3439,1.1632,0,,0.9811
converge,2,0,normal,21,-16.0000,swapped,-52.2897,-28.8890,62.1659,54.9094,34.9268,28.4120,-14.3975,-113.6726,65481,-61,0,40,16381,0,0,12885.2428,0,0,7344,-3441,1.1698,0,,0.7039
converge,2,0,normal,22,-16.0000,swapped,-52.8535,-29.0006,62.9102,55.7661,34.9589,28.4629,-14.3985,-113.6921,65631,45,0,40,16381,0,0,13549.1432,0,0,7351,-3441,1.1768,0,,0.7106
converge,2,0,normal,23,-16.0000,swapped,-52.0782,-28.8272,62.0204,54.0252,34.6880,28.3812,-14.3993,-113.5944,65440,-35,0,40,16381,0,0,13967.2234,0,0,7345,-3440,1.1859,0,,0.7465
converge,3,0,normal,0,-16.0000,swapped,-26.2731,-26.2731,29.9439,27.2542,29.9439,27.2542,-16.8314,166.0761,60963,1091,0,44,16381,0,0,13045.9854,0,1,10799,-1171,1.1422,0,,3.6922
converge,3,0,normal,1,-16.0000,swapped,-32.0179,-26.3832,35.8632,33.1874,30.2422,27.5800,-16.8238,166.4729,62921,588,0,44,16381,0,0,12378.9626,0,0,10589,-1099,1.2756,0,,0.7363
converge,3,0,normal,2,-16.0000,swapped,-36.3360,-26.0290,40.4365,37.8226,29.8830,27.2352,-16.6769,166.4495,63997,336,1,44,16381,0,0,14617.9071,0,0,10468,-1059,1.4161,0,,0.8361
converge,3,0,normal,3,-16.0000,swapped,-42.3381,-26.4392,46.6502,43.4894,30.2074,27.4675,-16.5006,166.3313,64796,215,1,44,16381,0,0,15606.4887,0,0,10411,-1036,1.5179,0,,0.7525
converge,3,0,normal,4,-16.0000,swapped,-44.6641,-26.3391,49.2669,46.2057,30.0571,27.5662,-16.3689,166.2073,65103,136,2,44,16381,0,0,16266.1097,0,0,10378,-1022,1.6007,0,,0.7735
converge,3,0,normal,5,-16.0000,swapped,-45.2634,-26.5008,50.2142,46.6642,30.1543,27.3650,-16.2783,166.0574,65037,49,3,44,16381,0,0,17316.8172,0,0,10339,-1014,1.6669,0,,0.8245
converge,3,0,normal,6,-16.0000,swapped,-44.6153,-26.2175,50.4962,47.3048,30.0541,27.6182,-16.2209,165.9836,65247,81,5,44,16381,0,0,18162.4766,0,0,10317,-1005,1.7266,0,,0.8022
converge,3,0,normal,7,-16.0000,swapped,-44.6142,-26.1498,50.5916,47.0117,29.8417,27.1593,-16.1720,165.9486,65299,17,5,40,16381,0,0,18953.8814,0,0,10299,-1002,1.7714,0,,0.8524
converge,3,0,normal,8,-16.0000,swapped,-44.5536,-26.2056,49.6277,46.6317,30.0286,27.5008,-16.1414,165.8486,65175,26,5,40,16381,0,0,19530.6203,0,0,10271,-997,1.8042,0,,0.7613
converge,3,0,normal,9,-16.0000,swapped,-44.6977,-26.2441,50.3316,46.9414,30.1445,27.3543,-16.1149,165.8648,65485,35,5,40,16381,0,0,19665.9772,0,0,10267,-994,1.8273,0,,1.0459
converge,3,0,normal,10,-16.0000,swapped,-44.9993,-26.3587,50.3423,47.3575,30.0202,27.5852,-16.0925,165.8431,65618,28,5,40,16381,0,0,19255.3993,0,0,10274,-992,1.8416,0,,1.2357
converge,3,0,normal,11,-16.0000,swapped,-44.6271,-26.2146,50.0875,46.5892,29.9215,27.4009,-16.0801,165.8179,65506,-26,5,40,16381,0,0,19455.4868,0,0,10271,-994,1.8514,0,,1.3502
converge,3,0,normal,12,-16.0000,swapped,-44.5830,-26.0470,50.2791,46.8249,29.6685,26.9839,-16.0750,165.8020,65458,9,5,40,16381,0,0,18544.3212,0,0,10265,-993,1.8596,0,,1.3541
converge,3,0,normal,13,-16.0000,swapped,-44.6043,-26.2754,50.5263,46.7659,29.9622,27.3486,-16.0716,165.8291,65524,12,5,40,16381,0,0,19314.4226,0,0,10264,-992,1.8657,0,,1.1749
converge,3,0,normal,14,-16.0000,swapped,-44.9284,-26.3634,50.5326,47.2207,30.0707,27.3690,-16.0684,165.8209,65647,-48,4,40,16377,4,1,20155.4890,0,0,10272,-997,1.8600,0,,0.8023
converge,3,0,normal,15,-16.0000,swapped,-44.6877,-26.2430,50.2368,46.7025,30.0549,27.2770,-16.0656,165.7898,65511,-8,4,44,16376,5,2,21559.1675,0,0,10270,-997,1.8533,0,,0.9690
converge,3,0,normal,16,-16.0000,swapped,-45.3634,-26.3172,51.0556,47.6693,30.1238,27.4472,-16.0642,165.7889,65629,-30,4,40,16381,0,0,19363.8916,0,0,10277,-1000,1.8514,0,,0.9257
converge,3,0,normal,17,-16.0000,swapped,-45.1376,-26.1764,51.0091,47.2242,29.7987,27.1427,-16.0683,165.8171,65469,53,5,40,16381,0,0,18553.2808,0,0,10272,-995,1.8550,0,,1.0527
converge,3,0,normal,18,-16.0000,swapped,-45.2804,-26.3578,51.0874,47.6087,30.1242,27.5960,-16.0688,165.8144,65536,-11,4,40,16381,0,0,19540.8397,0,0,10272,-996,1.8558,0,,0.9530
converge,3,0,normal,19,-16.0000,swapped,-45.2310,-26.3383,50.9494,47.7564,30.2048,27.5742,-16.0696,165.7975,65522,-5,4,40,16381,0,0,18990.3519,0,0,10271,-996,1.8577,0,,0.9253
converge,3,0,normal,20,-16.0000,swapped,-45.3331,-26.3593,51.2929,47.7354,30.1158,27.5273,-16.0688,165.8041,65688,-10,4,40,16381,0,0,17925.1511,0,0,10283,-998,1.8541,0,,0.9286
converge,3,0,normal,21,-16.0000,swapped,-44.9941,-26.2655,50.7256,47.0614,29.8212,27.3592,-16.0695,165.8353,65690,-10,4,40,16376,5,2,22112.1739,0,0,10295,-1000,1.8493,0,,1.0571
converge,3,0,normal,22,-16.0000,swapped,-44.5282,-26.1550,50.1057,47.0928,29.8626,27.3488,-16.0750,165.8302,65367,13,4,40,16367,14,5,21428.7282,0,0,10282,-998,1.8498,0,,1.0579
converge,3,0,normal,23,-16.0000,swapped,-45.4579,-26.2327,51.2559,47.5598,29.9424,27.3048,-16.0767,165.8140,65539,-43,4,40,16381,0,0,18860.4455,0,0,10282,-1001,1.8516,0,,0.8670
