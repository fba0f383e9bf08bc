scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
limit,0,0,limited,0,-16.0000,swapped,-26.9447,-26.9447,34.1429,30.0410,34.1429,30.0410,-15.3753,-3.7935,64257,2209,1,44,16381,0,0,11658.7720,0,1,9065,-2589,1.0896,0,,1.9565
limit,0,0,limited,1,-16.0000,swapped,-32.6138,-27.0223,39.6737,35.5542,34.3043,30.0128,-15.3734,-3.0114,64669,1152,1,44,16381,0,0,12562.7529,0,0,9028,-2492,1.1566,0,,0.8991
limit,0,0,limited,2,-16.0000,swapped,-37.8965,-27.0303,44.8724,40.5037,34.3631,29.9921,-15.3296,-3.0640,65032,667,1,44,16381,0,0,13236.3414,0,0,9006,-2436,1.2066,0,,0.7038
limit,0,0,limited,3,-16.0000,swapped,-41.0485,-26.9364,48.2529,43.1007,34.2245,29.8630,-15.2797,-3.2773,65125,410,2,40,16381,0,0,15251.0474,0,0,8985,-2400,1.2478,0,,0.6969
limit,0,0,limited,4,-16.0000,swapped,-45.9186,-27.0740,53.6275,48.6494,34.5522,30.1938,-15.2341,-3.7254,65728,261,1,44,16381,0,0,13230.0133,0,0,9003,-2386,1.2666,0,,0.7109
limit,0,0,limited,5,-16.0000,swapped,-44.1139,-26.8437,51.6969,45.7034,34.0829,29.7718,-15.2020,-3.9831,65372,152,3,40,16381,0,0,14580.9962,0,0,8995,-2373,1.2890,0,,0.8330
limit,0,0,limited,6,-16.0000,swapped,-47.0199,-27.0593,54.6982,49.1473,34.5485,30.1088,-15.1878,-4.0645,65413,-43,2,40,16381,0,0,14499.6167,0,0,8986,-2374,1.2934,0,,0.7196
limit,0,0,limited,7,-16.0000,swapped,-47.0241,-27.0642,54.1296,48.7497,34.3810,30.1789,-15.1773,-4.1191,65439,180,2,40,16381,0,0,14358.3357,0,0,8983,-2360,1.2965,0,,0.7198
limit,0,0,limited,8,-16.0000,swapped,-46.4121,-27.1165,53.1398,47.3782,34.4835,30.0063,-15.1690,-4.2746,65565,64,2,40,16381,0,0,14821.5149,0,0,8986,-2356,1.3027,0,,0.9400
limit,0,0,limited,9,-16.0000,swapped,-45.7781,-26.9753,53.0827,47.6008,34.3755,30.1950,-15.1623,-4.2808,65441,-36,3,40,16381,0,0,14994.7874,0,0,8979,-2357,1.3078,0,,0.8921
limit,0,0,limited,10,-16.0000,swapped,-45.3303,-26.8689,52.7647,47.1913,34.0895,29.7341,-15.1577,-4.2714,65433,-30,3,40,16381,0,0,15301.4669,0,0,8971,-2357,1.3148,0,,0.9668
limit,0,0,limited,11,-16.0000,swapped,-45.5283,-27.0327,51.6822,46.2800,34.2412,30.0402,-15.1530,-4.4634,65751,169,3,40,16381,0,0,15338.6066,0,0,8989,-2349,1.3177,0,,0.7959
limit,0,0,limited,12,-16.0000,swapped,-46.1810,-27.0078,53.0537,47.5163,34.4019,29.9690,-15.1466,-4.3471,65636,-83,2,40,16381,0,0,15338.1433,0,0,8994,-2356,1.3151,0,,1.0520
limit,0,0,limited,13,-16.0000,swapped,-46.3667,-27.1065,52.8273,47.4519,34.3436,30.1850,-15.1514,-4.3551,65339,-16,3,40,16381,0,0,15036.6537,0,0,8980,-2354,1.3110,0,,1.1229
limit,0,0,limited,14,-16.0000,swapped,-46.3416,-26.9549,52.6195,47.3638,34.1689,29.9862,-15.1587,-4.3957,65436,-26,2,40,16381,0,0,14824.6225,0,0,8973,-2354,1.3114,0,,1.1468
limit,0,0,limited,15,-16.0000,swapped,-46.8345,-26.8137,53.7820,48.7749,33.9394,29.5715,-15.1534,-4.4012,65552,72,2,40,16381,0,0,14263.5957,0,0,8975,-2349,1.3100,0,,1.0401
limit,0,0,limited,16,-16.0000,swapped,-46.4577,-26.9601,53.2126,47.8420,34.2603,29.9433,-15.1484,-4.2967,65563,31,2,40,16381,0,0,14660.1174,0,0,8977,-2347,1.3112,0,,0.8292
limit,0,0,limited,17,-16.0000,swapped,-46.9704,-27.0095,53.4497,48.4936,34.3902,29.9900,-15.1463,-4.3210,65531,-34,2,40,16381,0,0,15151.6401,0,0,8976,-2349,1.3051,0,,0.7224
limit,0,0,limited,18,-16.0000,swapped,-46.3277,-26.9564,52.8510,47.5914,34.2895,29.8775,-15.1464,-4.4301,65692,12,2,40,16381,0,0,15998.6870,0,0,8987,-2351,1.3036,0,,0.7967
limit,0,0,limited,19,-16.0000,swapped,-47.3496,-27.1038,54.1584,49.1252,34.4628,30.0777,-15.1411,-4.4710,65467,-119,2,40,16381,0,0,14749.4930,0,0,8980,-2358,1.2991,0,,0.7549
limit,0,0,limited,20,-16.0000,swapped,-47.6996,-26.9411,54.2827,49.3385,34.0579,29.7169,-15.1503,-4.3919,65505,32,2,40,16381,0,0,14318.8145,0,0,8979,-2355,1.2983,0,,0.8614
limit,0,0,limited,21,-16.0000,swapped,-47.8284,-27.0526,54.1555,49.3661,34.4590,30.1914,-15.1480,-4.4160,65712,28,2,40,16381,0,0,14747.4196,0,0,8992,-2356,1.2954,0,,0.7472
limit,0,0,limited,22,-16.0000,swapped,-47.6051,-27.0434,54.1680,49.1234,34.5097,30.2018,-15.1484,-4.4576,65657,-63,2,40,16381,0,0,14486.3636,0,0,8999,-2362,1.2943,0,,0.8093
limit,0,0,limited,23,-16.0000,swapped,-48.3661,-27.0823,54.9472,50.2232,34.4398,30.1383,-15.1537,-4.4066,65352,-104,1,40,16381,0,0,13784.0752,0,0,8984,-2366,1.2884,0,,0.8239
limit,1,0,limited,0,-16.0000,swapped,-24.6249,-24.6249,30.8543,28.4678,30.8543,28.4678,-17.3249,40.8879,61902,-2330,1,44,16381,0,0,11738.9041,0,1,9973,7003,1.1026,0,,3.2428
limit,1,0,limited,1,-16.0000,swapped,-30.2391,-24.5728,36.3244,33.6745,30.7514,28.3410,-17.3278,39.8470,63709,-1381,2,44,16381,0,0,14190.2164,0,0,9908,6800,1.2092,0,,0.8615
limit,1,0,limited,2,-16.0000,swapped,-36.2042,-24.6486,42.4108,39.7009,31.0625,28.6932,-17.1949,39.9254,64256,-812,1,44,16381,0,0,12966.0602,0,0,9853,6672,1.2883,0,,0.9320
limit,1,0,limited,3,-16.0000,swapped,-39.2786,-24.4173,44.8005,42.7553,30.6686,28.3215,-17.0759,40.2550,64877,-598,3,44,16381,0,0,14781.8124,0,0,9834,6594,1.3705,0,,0.7571
limit,1,0,limited,4,-16.0000,swapped,-44.0950,-24.6880,49.3530,47.0841,31.0158,28.5775,-16.9636,40.6011,65500,-150,3,44,16381,0,0,15242.5615,0,0,9839,6581,1.4161,0,,0.7227
limit,1,0,limited,5,-16.0000,swapped,-44.6700,-24.5872,49.2444,47.4990,30.8694,28.6892,-16.8922,40.9074,65586,-150,4,44,16381,0,0,15428.9511,0,0,9850,6572,1.4493,0,,0.8217
limit,1,0,limited,6,-16.0000,swapped,-44.3084,-24.7084,48.7302,46.7759,30.9701,28.4967,-16.8545,41.0869,65192,-268,5,44,16381,0,0,15963.4595,0,0,9838,6535,1.4734,0,,0.9012
limit,1,0,limited,7,-16.0000,swapped,-43.4772,-24.5131,48.6895,46.8766,30.8587,28.7217,-16.8380,41.2159,65577,-17,5,42,16373,8,2,16495.2746,0,0,9842,6536,1.4938,0,,0.7414
limit,1,0,limited,8,-16.0000,swapped,-43.5462,-24.5497,48.8650,46.8019,30.6507,28.2455,-16.8145,41.3419,65544,-112,5,40,16373,8,2,16854.1338,0,0,9848,6528,1.5066,0,,0.9344
limit,1,0,limited,9,-16.0000,swapped,-43.2493,-24.5301,47.7804,45.8060,30.8288,28.6197,-16.8092,41.3920,65004,-209,5,40,16369,12,3,17145.0301,0,0,9818,6486,1.5142,0,,1.0188
limit,1,0,limited,10,-16.0000,swapped,-43.5623,-24.5515,48.6151,46.5926,30.9589,28.4446,-16.8017,41.4534,65492,125,5,40,16377,4,1,16997.0118,0,0,9808,6493,1.5230,0,,0.8244
limit,1,0,limited,11,-16.0000,swapped,-44.1015,-24.6347,48.8012,46.8288,30.8399,28.6977,-16.7836,41.5216,65925,89,5,40,16376,5,2,16517.3717,0,0,9833,6519,1.5287,0,,0.8179
limit,1,0,limited,12,-16.0000,swapped,-43.7771,-24.5534,48.6855,46.2140,30.7203,28.4818,-16.7736,41.5405,65687,-52,5,40,16376,5,2,16692.1237,0,0,9847,6523,1.5290,0,,0.8201
limit,1,0,limited,13,-16.0000,swapped,-44.0621,-24.4370,49.0744,46.8188,30.4653,28.0717,-16.7796,41.5215,65471,-47,5,40,16381,0,0,15945.3698,0,0,9844,6516,1.5305,0,,0.7688
limit,1,0,limited,14,-16.0000,swapped,-43.7796,-24.5829,48.9623,46.3399,30.7790,28.4623,-16.7881,41.5322,65521,11,5,40,16373,8,2,16456.8802,0,0,9842,6516,1.5316,0,,0.9230
limit,1,0,limited,15,-16.0000,swapped,-44.1108,-24.6674,49.0073,46.7209,30.8857,28.4876,-16.7911,41.5274,65695,28,4,44,16372,9,3,17033.5625,0,0,9853,6526,1.5227,0,,1.1587
limit,1,0,limited,16,-16.0000,swapped,-43.4831,-24.5872,48.4125,45.9059,30.8734,28.3793,-16.7913,41.5319,65334,6,4,43,16376,5,2,17928.1087,0,0,9838,6516,1.5147,0,,1.1686
limit,1,0,limited,17,-16.0000,swapped,-44.5919,-24.5985,49.3272,47.5202,30.9302,28.5637,-16.7931,41.5213,65730,80,4,44,16373,8,2,16334.7703,0,0,9849,6532,1.5115,0,,1.1972
limit,1,0,limited,18,-16.0000,swapped,-44.7223,-24.5384,49.5871,47.4788,30.6056,28.2423,-16.7927,41.5263,65530,28,4,40,16381,0,0,15734.6853,0,0,9847,6534,1.5145,0,,1.0917
limit,1,0,limited,19,-16.0000,swapped,-44.6661,-24.6494,49.4425,47.2817,30.9308,28.7273,-16.7948,41.4983,65327,-3,4,40,16377,4,1,16522.9866,0,0,9831,6523,1.5158,0,,1.0336
limit,1,0,limited,20,-16.0000,swapped,-44.6822,-24.6110,49.4410,47.6073,31.0154,28.6939,-16.7980,41.4847,65436,56,4,40,16377,4,1,16062.7410,0,0,9821,6522,1.5174,0,,1.0217
limit,1,0,limited,21,-16.0000,swapped,-44.9268,-24.6366,49.8122,47.8125,30.9401,28.6428,-16.7920,41.4813,65872,75,4,44,16381,0,0,15311.8099,0,0,9842,6544,1.5184,0,,1.0171
limit,1,0,limited,22,-16.0000,swapped,-43.4919,-24.5585,48.5887,45.8909,30.6319,28.4522,-16.7869,41.4645,65762,139,4,40,16376,5,2,18280.2585,0,0,9852,6566,1.5145,0,,0.9789
limit,1,0,limited,23,-16.0000,swapped,-42.2247,-24.5198,47.6588,44.6459,30.6481,28.4286,-16.7969,41.4438,65130,-121,4,40,16362,19,7,17818.4907,0,0,9827,6537,1.5124,0,,0.9916
limit,2,0,limited,0,-16.0000,swapped,-28.7043,-28.7043,34.8486,28.3292,34.8486,28.3292,-14.5519,-112.7120,64352,3879,1,44,16381,0,0,11938.0456,0,1,7275,-3736,1.0358,0,,3.6610
limit,2,0,limited,1,-16.0000,swapped,-34.5045,-29.0023,40.8224,34.0535,35.1594,28.5694,-14.5463,-111.3042,65010,2077,1,44,16381,0,0,12198.0462,0,0,7305,-3606,1.0585,0,,0.7380
limit,2,0,limited,2,-16.0000,swapped,-39.5054,-28.8909,46.2517,39.4219,34.9986,28.6284,-14.5111,-111.3977,65226,1294,1,44,16381,0,0,12344.2264,0,0,7323,-3525,1.0732,0,,0.7543
limit,2,0,limited,3,-16.0000,swapped,-43.5985,-29.0246,51.4658,43.9268,35.1088,28.4164,-14.4748,-112.0704,65328,654,1,40,16381,0,0,12881.0089,0,0,7329,-3483,1.0838,0,,0.9319
limit,2,0,limited,4,-16.0000,swapped,-45.7782,-28.8149,55.4644,48.0616,35.0083,28.7011,-14.4484,-112.5370,65489,324,1,40,16381,0,0,13144.5612,0,0,7335,-3464,1.0903,0,,0.9934
limit,2,0,limited,5,-16.0000,swapped,-47.0251,-28.8245,57.9661,50.2436,34.7614,28.2727,-14.4243,-112.8668,65498,121,1,40,16381,0,0,13390.7458,0,0,7336,-3456,1.0935,0,,0.9474
limit,2,0,limited,6,-16.0000,swapped,-47.6722,-28.8606,57.7236,50.1238,34.9857,28.5404,-14.4122,-113.3795,65397,231,1,40,16381,0,0,13515.8660,0,0,7334,-3439,1.0939,0,,0.9037
limit,2,0,limited,7,-16.0000,swapped,-48.4219,-28.9534,59.8867,52.2372,35.0815,28.4544,-14.4041,-113.3838,65592,30,1,40,16381,0,0,13521.2127,0,0,7338,-3439,1.0925,0,,0.7576
limit,2,0,limited,8,-16.0000,swapped,-48.9122,-28.9676,59.9464,52.3074,34.9750,28.6557,-14.3961,-113.4835,65524,-6,0,40,16381,0,0,13256.6319,0,0,7337,-3439,1.0897,0,,0.9418
limit,2,0,limited,9,-16.0000,swapped,-49.1556,-28.8517,59.7184,52.1989,34.8659,28.5162,-14.3959,-113.6000,65558,-45,0,40,16381,0,0,13134.3337,0,0,7337,-3442,1.0873,0,,0.9784
limit,2,0,limited,10,-16.0000,swapped,-49.6215,-28.6339,61.3073,54.1399,34.6407,28.1165,-14.3935,-113.6488,65496,99,0,40,16381,0,0,12736.6417,0,0,7337,-3435,1.0838,0,,0.8998
limit,2,0,limited,11,-16.0000,swapped,-49.5226,-28.8450,60.1462,52.6920,34.8985,28.4574,-14.3928,-113.5280,65532,15,0,40,16381,0,0,13003.0446,0,0,7337,-3434,1.0821,0,,0.7689
limit,2,0,limited,12,-16.0000,swapped,-50.0637,-28.8926,60.5825,53.3151,35.0224,28.4679,-14.3919,-113.5749,65539,-69,0,40,16381,0,0,13341.1571,0,0,7335,-3438,1.0779,0,,0.9940
limit,2,0,limited,13,-16.0000,swapped,-49.2473,-28.8345,58.7728,51.5211,35.0027,28.3778,-14.3914,-113.7158,65559,54,0,40,16381,0,0,14194.1349,0,0,7338,-3436,1.0757,0,,0.7505
limit,2,0,limited,14,-16.0000,swapped,-50.7406,-28.9761,61.4151,54.3008,35.1043,28.5390,-14.3858,-113.7624,65570,-138,0,40,16381,0,0,13179.4347,0,0,7336,-3445,1.0723,0,,0.9363
limit,2,0,limited,15,-16.0000,swapped,-51.2582,-28.8026,61.8734,54.7239,34.7408,28.2599,-14.3904,-113.6603,65512,85,0,40,16381,0,0,12783.3692,0,0,7337,-3440,1.0696,0,,0.9310
limit,2,0,limited,16,-16.0000,swapped,-51.3986,-28.9171,61.3978,54.2351,35.1009,28.6484,-14.3897,-113.6987,65559,51,0,40,16381,0,0,13145.5143,0,0,7340,-3438,1.0672,0,,0.9028
limit,2,0,limited,17,-16.0000,swapped,-51.4984,-28.9637,61.8343,54.5431,35.1633,28.6347,-14.3901,-113.7635,65600,-3,0,40,16381,0,0,12856.8824,0,0,7344,-3440,1.0652,0,,0.9853
limit,2,0,limited,18,-16.0000,swapped,-52.0613,-28.9535,62.5600,55.4623,35.0615,28.6244,-14.3920,-113.7029,65541,-132,0,40,16381,0,0,12404.6536,0,0,7341,-3448,1.0616,0,,0.9121
limit,2,0,limited,19,-16.0000,swapped,-49.8731,-28.8958,58.2470,51.2713,34.7568,28.4551,-14.3959,-113.5997,65629,-11,0,40,16381,0,0,14248.9658,0,0,7346,-3451,1.0608,0,,0.8998
limit,2,0,limited,20,-16.0000,swapped,-48.7455,-28.7806,56.8795,49.7686,34.8005,28.4456,-14.3975,-113.5951,65472,196,1,40,16381,0,0,13984.3794,0,0,7348,-3438,1.0632,0,,0.8501
limit,2,0,limited,21,-16.0000,swapped,-51.9626,-28.8890,61.1699,54.2686,34.9268,28.4120,-14.3967,-113.6694,65468,-65,0,40,16381,0,0,12747.9765,0,0,7343,-3440,1.0600,0,,1.0502
limit,2,0,limited,22,-16.0000,swapped,-52.5244,-29.0006,61.7740,55.0669,34.9589,28.4629,-14.3974,-113.6922,65618,43,0,40,16381,0,0,13327.3665,0,0,7349,-3440,1.0583,0,,1.0337
limit,2,0,limited,23,-16.0000,swapped,-51.5610,-28.8272,60.6752,53.2972,34.6880,28.3812,-14.3981,-113.5958,65433,-35,0,40,16381,0,0,13671.8422,0,0,7342,-3439,1.0572,0,,0.9965
limit,3,0,limited,0,-16.0000,swapped,-26.2731,-26.2731,29.9439,27.2542,29.9439,27.2542,-16.8314,166.0761,60963,1091,0,44,16381,0,0,13045.9854,0,1,10799,-1171,1.1422,0,,3.1344
limit,3,0,limited,1,-16.0000,swapped,-32.0179,-26.3832,35.8632,33.1874,30.2422,27.5800,-16.8238,166.4729,62921,588,0,44,16381,0,0,12378.9626,0,0,10589,-1099,1.2756,0,,0.9732
limit,3,0,limited,2,-16.0000,swapped,-36.3360,-26.0290,40.4365,37.8226,29.8830,27.2352,-16.6769,166.4495,63997,336,1,44,16381,0,0,14617.9071,0,0,10468,-1059,1.4161,0,,0.9351
limit,3,0,limited,3,-16.0000,swapped,-42.3381,-26.4392,46.6502,43.4894,30.2074,27.4675,-16.5006,166.3313,64796,215,1,44,16381,0,0,15606.4887,0,0,10411,-1036,1.5179,0,,0.8064
limit,3,0,limited,4,-16.0000,swapped,-44.6291,-26.3391,49.2397,46.1324,30.0571,27.5662,-16.3689,166.2072,65114,133,2,44,16377,4,1,16266.1097,0,0,10379,-1022,1.5993,0,,0.7577
limit,3,0,limited,5,-16.0000,swapped,-44.7162,-26.5008,49.7720,45.9021,30.1543,27.3650,-16.2786,166.0583,65125,26,2,44,16359,22,7,17303.0046,0,0,10347,-1017,1.6551,0,,0.8086
limit,3,0,limited,6,-16.0000,swapped,-43.3754,-26.2175,49.5991,45.7977,30.0541,27.6182,-16.2226,165.9843,65314,67,3,44,16350,31,10,18041.4055,0,0,10330,-1010,1.7057,0,,0.7620
limit,3,0,limited,7,-16.0000,swapped,-43.0735,-26.1498,49.5684,45.4572,29.8417,27.1593,-16.1776,165.9541,65366,1,3,44,16340,41,14,18712.3140,0,0,10317,-1009,1.7415,0,,0.7784
limit,3,0,limited,8,-16.0000,swapped,-42.6614,-26.2056,47.8782,43.7447,30.0286,27.5008,-16.1509,165.8610,65257,5,3,44,16326,55,19,19125.2659,0,0,10295,-1006,1.7632,0,,0.7689
limit,3,0,limited,9,-16.0000,swapped,-43.2603,-26.2441,49.2358,45.1121,30.1445,27.3543,-16.1285,165.8841,65542,22,2,44,16322,59,20,19116.7879,0,0,10296,-1004,1.7757,0,,0.7914
limit,3,0,limited,10,-16.0000,swapped,-43.7840,-26.3587,49.4934,45.0958,30.0202,27.5852,-16.1105,165.8744,65587,32,3,44,16342,39,12,18631.8879,0,0,10300,-1002,1.7900,0,,0.7824
limit,3,0,limited,11,-16.0000,swapped,-43.3523,-26.2146,49.0525,44.5106,29.9215,27.4009,-16.1033,165.8533,65529,-20,3,44,16322,59,20,18674.3085,0,0,10299,-1004,1.7988,0,,1.1697
limit,3,0,limited,12,-16.0000,swapped,-43.8433,-26.0470,50.2000,46.2335,29.6685,26.9839,-16.0990,165.8398,65431,21,3,44,16325,56,17,17953.4496,0,0,10291,-1001,1.8091,0,,1.1040
limit,3,0,limited,13,-16.0000,swapped,-42.9083,-26.2754,49.2079,44.4812,29.9622,27.3486,-16.0969,165.8678,65549,-2,3,44,16325,56,20,18511.3559,0,0,10292,-1001,1.8110,0,,0.7690
limit,3,0,limited,14,-16.0000,swapped,-44.0080,-26.3634,49.9324,45.5136,30.0707,27.3690,-16.0927,165.8555,65572,-33,3,44,16353,28,10,19133.6368,0,0,10295,-1004,1.8121,0,,1.0254
limit,3,0,limited,15,-16.0000,swapped,-42.9672,-26.2430,48.8644,44.4210,30.0549,27.2770,-16.0908,165.8247,65469,0,3,44,16346,35,11,20199.4921,0,0,10290,-1003,1.8100,0,,1.1296
limit,3,0,limited,16,-16.0000,swapped,-44.1653,-26.3172,50.3813,46.1513,30.1238,27.4472,-16.0872,165.8180,65615,-26,3,44,16348,33,12,18743.5905,0,0,10296,-1006,1.8094,0,,0.7912
limit,3,0,limited,17,-16.0000,swapped,-44.4519,-26.1764,50.3859,46.3546,29.7987,27.1427,-16.0893,165.8438,65462,63,3,44,16334,47,14,18004.1913,0,0,10291,-1000,1.8155,0,,1.0426
limit,3,0,limited,18,-16.0000,swapped,-44.2775,-26.3578,49.9881,45.8747,30.1242,27.5960,-16.0883,165.8387,65558,-18,3,44,16324,57,18,18818.9715,0,0,10293,-1002,1.8118,0,,1.1772
limit,3,0,limited,19,-16.0000,swapped,-44.2565,-26.3383,50.0028,46.1730,30.2048,27.5742,-16.0881,165.8161,65499,-1,3,44,16337,44,14,18274.5431,0,0,10290,-1002,1.8151,0,,0.7135
limit,3,0,limited,20,-16.0000,swapped,-45.1315,-26.3593,51.2476,47.2320,30.1158,27.5273,-16.0876,165.8256,65675,-9,3,44,16342,39,12,17470.8471,0,0,10301,-1004,1.8125,0,,0.7231
limit,3,0,limited,21,-16.0000,swapped,-42.6740,-26.2655,48.5955,44.1425,29.8212,27.3592,-16.0884,165.8550,65650,3,3,44,16341,40,13,20439.7696,0,0,10310,-1005,1.8115,0,,0.7159
limit,3,0,limited,22,-16.0000,swapped,-40.2955,-26.1550,46.4737,41.9749,29.8626,27.3488,-16.0950,165.8520,65408,15,3,44,16314,67,25,20107.4817,0,0,10300,-1003,1.8102,0,,0.8098
limit,3,0,limited,23,-16.0000,swapped,-44.3381,-26.2327,50.0721,45.7063,29.9424,27.3048,-16.0931,165.8342,65542,-38,3,44,16335,46,16,18101.5648,0,0,10300,-1006,1.8110,0,,0.8407
