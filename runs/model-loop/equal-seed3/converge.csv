scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
converge,0,0,normal,0,-16.0000,swapped,-25.4081,-25.4081,32.8778,32.1049,32.8778,32.1049,-15.5371,-4.6893,63611,2279,1,44,16381,0,0,11566.3348,0,1,9187,-2628,1.0795,0,,3.3590
converge,0,0,normal,1,-16.0000,swapped,-30.8368,-25.3112,37.7803,37.1835,32.7180,31.9711,-15.5393,-3.8849,64316,1245,1,44,16381,0,0,12970.6993,0,0,9126,-2516,1.1516,0,,1.2231
converge,0,0,normal,2,-16.0000,swapped,-36.2163,-25.3796,43.1131,42.4990,32.9011,32.1974,-15.4709,-3.9513,64935,675,2,40,16381,0,0,14285.0865,0,0,9097,-2457,1.2068,0,,1.0793
converge,0,0,normal,3,-16.0000,swapped,-40.3388,-25.3316,46.7007,45.7566,32.7004,32.0117,-15.3969,-4.2957,65285,285,2,40,16381,0,0,15221.1819,0,0,9085,-2432,1.2435,0,,1.0843
converge,0,0,normal,4,-16.0000,swapped,-42.8306,-25.3964,49.5148,48.5406,33.0526,32.2483,-15.3372,-4.6897,65434,314,3,40,16381,0,0,15355.3583,0,0,9084,-2408,1.2717,0,,1.1373
converge,0,0,normal,5,-16.0000,swapped,-43.0121,-25.3215,49.1997,48.2700,32.6955,32.0284,-15.3010,-4.8655,65392,155,4,40,16381,0,0,15883.9031,0,0,9077,-2395,1.2961,0,,1.1559
converge,0,0,normal,6,-16.0000,swapped,-43.2991,-25.2854,49.8104,48.7182,32.7493,32.0025,-15.2772,-5.0304,65399,98,5,40,16381,0,0,16350.6585,0,0,9069,-2386,1.3114,0,,1.2793
converge,0,0,normal,7,-16.0000,swapped,-44.1672,-25.3801,50.2769,49.7344,32.6812,32.0926,-15.2613,-5.1519,65535,155,4,40,16381,0,0,15754.3046,0,0,9072,-2375,1.3171,0,,1.1701
converge,0,0,normal,8,-16.0000,swapped,-44.5547,-25.4255,50.5821,50.3315,32.8684,32.2293,-15.2451,-5.2185,65785,14,4,40,16381,0,0,15875.4263,0,0,9090,-2379,1.3170,0,,1.0970
converge,0,0,normal,9,-16.0000,swapped,-43.4914,-25.3818,49.9507,49.0905,32.7530,32.1688,-15.2418,-5.3131,65212,227,6,40,16381,0,0,16876.2278,0,0,9072,-2357,1.3185,0,,1.1351
converge,0,0,normal,10,-16.0000,swapped,-43.8477,-25.2770,49.6868,49.0029,32.6622,31.9285,-15.2489,-5.3251,65468,-320,5,40,16381,0,0,16786.2795,0,0,9062,-2378,1.3218,0,,0.9983
converge,0,0,normal,11,-16.0000,swapped,-42.5885,-25.2356,47.9286,46.9127,32.4076,31.9126,-15.2436,-5.3392,65349,401,7,40,16381,0,0,17471.8632,0,0,9056,-2347,1.3324,0,,1.2152
converge,0,0,normal,12,-16.0000,swapped,-44.5633,-25.4619,50.2635,50.0759,33.0112,32.2428,-15.2367,-5.4034,65604,40,4,40,16381,0,0,15788.5920,0,0,9061,-2345,1.3278,0,,1.3600
converge,0,0,normal,13,-16.0000,swapped,-44.9288,-25.4007,50.8434,50.7231,32.9420,32.1492,-15.2277,-5.3943,65745,-168,4,40,16381,0,0,15632.5124,0,0,9073,-2360,1.3240,0,,1.0089
converge,0,0,normal,14,-16.0000,swapped,-45.3080,-25.4282,51.0996,51.0315,33.1367,32.3999,-15.2207,-5.4378,65323,177,3,40,16381,0,0,15563.7750,0,0,9062,-2344,1.3159,0,,1.0116
converge,0,0,normal,15,-16.0000,swapped,-45.4059,-25.4570,51.5476,51.0859,32.9279,32.1792,-15.2255,-5.4667,65803,-483,3,40,16381,0,0,15111.7528,0,0,9072,-2382,1.3159,0,,1.4259
converge,0,0,normal,16,-16.0000,swapped,-44.6737,-25.3303,50.0112,49.7583,32.6614,32.0695,-15.2230,-5.4288,65353,259,4,40,16381,0,0,16605.0819,0,0,9064,-2361,1.3158,0,,1.1369
converge,0,0,normal,17,-16.0000,swapped,-45.1675,-25.2275,51.1045,51.0469,32.5253,31.8630,-15.2279,-5.3681,65616,-235,3,40,16381,0,0,14928.9794,0,0,9065,-2379,1.3155,0,,1.0349
converge,0,0,normal,18,-16.0000,swapped,-44.1005,-25.2715,49.7433,49.3695,32.9097,32.1076,-15.2305,-5.4571,65606,25,5,40,16381,0,0,17160.5106,0,0,9070,-2378,1.3179,0,,1.0833
converge,0,0,normal,19,-16.0000,swapped,-43.7074,-25.2535,48.9812,48.0910,32.7974,31.9338,-15.2304,-5.3172,65427,-242,6,40,16381,0,0,17295.9428,0,0,9058,-2393,1.3228,0,,1.1522
converge,0,0,normal,20,-16.0000,swapped,-44.1256,-25.3469,49.3427,48.7183,32.6597,31.9805,-15.2323,-5.2968,65433,87,5,40,16381,0,0,17164.4468,0,0,9053,-2385,1.3230,0,,1.1458
converge,0,0,normal,21,-16.0000,swapped,-45.2147,-25.3870,50.7948,50.8542,32.8121,32.0046,-15.2291,-5.2827,65770,54,3,40,16381,0,0,15376.4519,0,0,9070,-2386,1.3182,0,,1.3358
converge,0,0,normal,22,-16.0000,swapped,-46.2352,-25.4365,52.1271,52.0276,33.1030,32.4482,-15.2246,-5.2355,65312,42,2,40,16381,0,0,14623.4248,0,0,9055,-2379,1.3073,0,,1.0946
converge,0,0,normal,23,-16.0000,swapped,-44.1432,-25.2573,49.7241,48.9548,32.5676,31.8749,-15.2353,-5.2911,65445,128,5,40,16381,0,0,17249.0147,0,0,9051,-2369,1.3166,0,,1.0822
converge,1,0,normal,0,-16.0000,swapped,-23.5143,-23.5143,29.5189,30.7254,29.5189,30.7254,-17.1867,40.5726,62514,-2463,1,44,16381,0,0,12565.5017,0,1,9835,6958,1.1130,0,,4.2378
converge,1,0,normal,1,-16.0000,swapped,-29.2082,-23.4801,34.9391,35.8410,29.3068,30.5434,-17.1907,39.6256,63926,-1232,1,44,16381,0,0,14102.5590,0,0,9780,6780,1.2147,0,,1.0354
converge,1,0,normal,2,-16.0000,swapped,-34.6167,-23.4734,40.4593,41.1747,29.6663,30.7625,-17.0781,39.6672,64422,-898,2,44,16381,0,0,14776.4125,0,0,9743,6655,1.3005,0,,1.3132
converge,1,0,normal,3,-16.0000,swapped,-38.7219,-23.4757,43.4909,44.9373,29.3188,30.5101,-16.9709,39.9676,65128,-679,4,40,16381,0,0,15811.8961,0,0,9747,6584,1.3730,0,,1.1285
converge,1,0,normal,4,-16.0000,swapped,-41.4599,-23.4733,46.1390,47.6217,29.4284,30.5428,-16.8778,40.3333,65094,-137,5,40,16381,0,0,16499.5030,0,0,9721,6552,1.4233,0,,1.2744
converge,1,0,normal,5,-16.0000,swapped,-43.1468,-23.4851,47.5496,48.9331,29.3533,30.6307,-16.8207,40.6573,65326,-243,5,40,16381,0,0,16337.1497,0,0,9718,6524,1.4579,0,,1.1183
converge,1,0,normal,6,-16.0000,swapped,-43.4664,-23.5058,48.0506,49.9054,29.4849,30.7284,-16.7721,40.8476,65110,-68,6,40,16381,0,0,16853.2783,0,0,9690,6498,1.4802,0,,1.0914
converge,1,0,normal,7,-16.0000,swapped,-42.6469,-23.4549,47.5194,49.2982,29.3996,30.6691,-16.7459,40.9944,65632,-318,7,40,16381,0,0,18005.7045,0,0,9713,6479,1.5049,0,,1.0782
converge,1,0,normal,8,-16.0000,swapped,-43.0929,-23.4287,47.5032,48.8925,29.3297,30.4015,-16.7169,41.0887,65604,248,6,40,16381,0,0,18179.7076,0,0,9706,6501,1.5162,0,,1.0726
converge,1,0,normal,9,-16.0000,swapped,-42.1841,-23.3897,45.9588,48.4647,29.1043,30.4608,-16.7094,41.2206,65541,-497,8,40,16381,0,0,19096.4006,0,0,9731,6465,1.5283,0,,1.0088
converge,1,0,normal,10,-16.0000,swapped,-43.3528,-23.6061,48.2652,49.6358,29.6073,30.7701,-16.7050,41.1957,65741,-126,6,40,16381,0,0,17266.1460,0,0,9753,6466,1.5204,0,,1.0646
converge,1,0,normal,11,-16.0000,swapped,-43.3648,-23.5181,48.2613,49.7762,29.5560,30.6437,-16.7052,41.3152,65362,132,6,40,16381,0,0,17057.8220,0,0,9734,6467,1.5174,0,,1.0463
converge,1,0,normal,12,-16.0000,swapped,-43.9280,-23.6440,48.9255,49.9035,29.6934,30.9188,-16.7061,41.4017,65878,-137,5,40,16381,0,0,16979.2498,0,0,9766,6474,1.5120,0,,1.0603
converge,1,0,normal,13,-16.0000,swapped,-43.6450,-23.5295,48.5708,50.0388,29.5130,30.6553,-16.7050,41.4006,65280,447,6,40,16381,0,0,16633.6894,0,0,9725,6495,1.5109,0,,1.0881
converge,1,0,normal,14,-16.0000,swapped,-43.4888,-23.4891,48.1701,49.4178,29.2918,30.5954,-16.7137,41.4575,65720,-329,6,40,16381,0,0,18323.3055,0,0,9755,6480,1.5135,0,,1.1351
converge,1,0,normal,15,-16.0000,swapped,-43.3638,-23.4117,48.3062,49.4809,29.1253,30.3977,-16.7090,41.3611,65501,268,7,40,16381,0,0,16404.4569,0,0,9739,6498,1.5139,0,,1.0714
converge,1,0,normal,16,-16.0000,swapped,-43.1447,-23.4475,47.9093,49.5120,29.5447,30.6357,-16.7193,41.3877,65425,-53,7,40,16381,0,0,18563.6312,0,0,9733,6489,1.5153,0,,1.0687
converge,1,0,normal,17,-16.0000,swapped,-43.4274,-23.5018,48.1668,49.3123,29.4707,30.4326,-16.7175,41.3494,65582,403,6,40,16381,0,0,18621.8776,0,0,9716,6521,1.5156,0,,1.0683
converge,1,0,normal,18,-16.0000,swapped,-43.5303,-23.4814,48.0546,49.5325,29.3291,30.4689,-16.7163,41.3416,65533,-68,6,40,16381,0,0,18647.0519,0,0,9719,6516,1.5159,0,,1.1825
converge,1,0,normal,19,-16.0000,swapped,-43.6679,-23.5035,48.5478,49.7262,29.4327,30.5357,-16.7147,41.2402,65441,-192,6,40,16381,0,0,16692.2048,0,0,9722,6497,1.5151,0,,1.1143
converge,1,0,normal,20,-16.0000,swapped,-44.4179,-23.5870,49.4920,50.4703,29.6758,30.9435,-16.7137,41.2218,65912,-73,4,40,16381,0,0,15906.8315,0,0,9753,6510,1.5094,0,,1.1440
converge,1,0,normal,21,-16.0000,swapped,-43.3160,-23.4179,47.9912,49.8452,29.1911,30.3585,-16.7139,41.2333,65525,-332,7,40,16381,0,0,18706.4894,0,0,9769,6485,1.5114,0,,1.0817
converge,1,0,normal,22,-16.0000,swapped,-43.5661,-23.4759,48.4918,50.1008,29.3450,30.4153,-16.7235,41.2858,65257,-36,6,40,16381,0,0,17468.2030,0,0,9750,6469,1.5094,0,,1.2051
converge,1,0,normal,23,-16.0000,swapped,-43.8429,-23.5361,48.8499,49.9429,29.5589,30.5705,-16.7263,41.3496,65572,406,5,40,16381,0,0,18479.5304,0,0,9733,6501,1.5066,0,,1.1208
converge,2,0,normal,0,-16.0000,swapped,-27.6033,-27.6033,33.6268,30.5416,33.6268,30.5416,-14.6267,-114.1869,64314,3710,2,40,16381,0,0,12600.9049,0,1,7349,-3740,1.0233,0,,5.3823
converge,2,0,normal,1,-16.0000,swapped,-32.7904,-27.4568,39.1528,35.8451,33.6459,30.5074,-14.6254,-112.9503,64754,2267,1,40,16381,0,0,13181.6116,0,0,7370,-3591,1.0424,0,,0.9850
converge,2,0,normal,2,-16.0000,swapped,-37.8887,-27.5337,44.6167,41.2815,33.5579,30.5896,-14.5851,-113.0550,65207,1295,1,40,16381,0,0,12965.3039,0,0,7387,-3509,1.0544,0,,0.9890
converge,2,0,normal,3,-16.0000,swapped,-41.9956,-27.6309,49.8878,46.6278,33.7246,30.6832,-14.5359,-113.5752,65472,759,1,40,16381,0,0,13307.2649,0,0,7404,-3464,1.0605,0,,0.9838
converge,2,0,normal,4,-16.0000,swapped,-43.7779,-27.5952,53.3182,49.9652,33.6345,30.6575,-14.5047,-114.1379,65230,366,1,40,16381,0,0,14018.8851,0,0,7396,-3435,1.0642,0,,1.2680
converge,2,0,normal,5,-16.0000,swapped,-45.3605,-27.4492,55.5685,52.3806,33.5767,30.4569,-14.4867,-114.5373,65633,41,1,40,16381,0,0,14159.0340,0,0,7403,-3435,1.0653,0,,1.2169
converge,2,0,normal,6,-16.0000,swapped,-44.9022,-27.4480,53.2314,50.1203,33.3888,30.4917,-14.4680,-114.7439,65355,254,2,40,16381,0,0,14690.0051,0,0,7399,-3416,1.0925,0,,1.1336
converge,2,0,normal,7,-16.0000,swapped,-47.1063,-27.7114,58.3897,55.9455,33.8405,30.6893,-14.4608,-115.0485,65577,21,1,40,16381,0,0,13510.3205,0,0,7402,-3416,1.1029,0,,1.1431
converge,2,0,normal,8,-16.0000,swapped,-47.6662,-27.6363,59.1691,56.6677,33.8198,30.5842,-14.4522,-115.0656,65658,-17,1,40,16381,0,0,13537.4311,0,0,7408,-3420,1.1129,0,,1.1722
converge,2,0,normal,9,-16.0000,swapped,-48.0848,-27.7252,59.3456,56.8578,33.9438,30.8305,-14.4449,-115.1368,65405,42,1,40,16381,0,0,13506.9473,0,0,7402,-3414,1.1225,0,,1.1728
converge,2,0,normal,10,-16.0000,swapped,-48.4800,-27.6800,59.9776,57.2963,33.7644,30.6086,-14.4460,-115.2301,65799,-176,1,40,16381,0,0,13113.2181,0,0,7412,-3431,1.1320,0,,1.1803
converge,2,0,normal,11,-16.0000,swapped,-48.2651,-27.5762,57.8695,55.1972,33.5696,30.5686,-14.4439,-115.1473,65431,53,1,40,16381,0,0,14324.5026,0,0,7408,-3425,1.1470,0,,1.1657
converge,2,0,normal,12,-16.0000,swapped,-48.8487,-27.4488,59.6991,57.2596,33.4331,30.3909,-14.4488,-115.1675,65645,-75,0,40,16381,0,0,13026.9752,0,0,7412,-3432,1.1575,0,,1.1998
converge,2,0,normal,13,-16.0000,swapped,-48.0685,-27.5178,57.6167,54.8733,33.8518,30.6019,-14.4539,-115.2797,65582,-9,1,40,16381,0,0,14804.9401,0,0,7414,-3434,1.1775,0,,1.1536
converge,2,0,normal,14,-16.0000,swapped,-48.0022,-27.4842,56.8262,53.7770,33.6635,30.4524,-14.4556,-115.1309,65585,-23,1,40,16381,0,0,14933.5016,0,0,7416,-3437,1.2007,0,,1.2372
converge,2,0,normal,15,-16.0000,swapped,-48.6534,-27.5640,57.8742,55.0785,33.5806,30.5091,-14.4588,-115.1134,65402,41,1,40,16381,0,0,14784.7721,0,0,7410,-3431,1.2189,0,,1.2190
converge,2,0,normal,16,-16.0000,swapped,-50.2125,-27.6391,60.3278,58.1254,33.6880,30.5074,-14.4611,-115.1656,65623,-20,0,40,16381,0,0,13401.3657,0,0,7414,-3434,1.2207,0,,1.2111
converge,2,0,normal,17,-16.0000,swapped,-50.9652,-27.6894,61.6579,59.4410,33.9256,30.8715,-14.4590,-115.1215,65412,-107,0,40,16381,0,0,12813.9507,0,0,7404,-3437,1.2207,0,,1.0688
converge,2,0,normal,18,-16.0000,swapped,-49.1188,-27.4863,58.3595,55.4236,33.4967,30.3938,-14.4635,-115.1945,65484,-70,1,40,16381,0,0,15115.2335,0,0,7399,-3440,1.2207,0,,1.2890
converge,2,0,normal,19,-16.0000,swapped,-50.1751,-27.5486,60.0086,57.1822,33.6559,30.4237,-14.4594,-114.9991,65558,158,0,40,16381,0,0,14023.3134,0,0,7404,-3432,1.2207,0,,1.2175
converge,2,0,normal,20,-16.0000,swapped,-50.5713,-27.5752,60.2966,57.6816,33.8200,30.5555,-14.4535,-115.1149,65478,-6,0,40,16381,0,0,14692.2037,0,0,7401,-3431,1.2207,0,,1.2501
converge,2,0,normal,21,-16.0000,swapped,-50.4014,-27.6037,60.0702,57.3773,33.7516,30.6238,-14.4528,-115.1136,65538,25,0,40,16381,0,0,14043.3418,0,0,7402,-3430,1.2207,0,,1.0953
converge,2,0,normal,22,-16.0000,swapped,-50.7530,-27.5304,60.6843,58.0292,33.5220,30.5499,-14.4482,-115.1367,65496,134,0,40,16381,0,0,14053.6733,0,0,7403,-3421,1.2207,0,,1.0717
converge,2,0,normal,23,-16.0000,swapped,-50.7922,-27.6462,59.9893,57.0472,33.7214,30.5718,-14.4513,-115.1261,65488,-61,0,40,16381,0,0,14751.4473,0,0,7399,-3423,1.2207,0,,1.0339
converge,3,0,normal,0,-16.0000,swapped,-25.5327,-25.5327,28.5624,29.4498,28.5624,29.4498,-16.8211,165.7715,60989,1153,0,44,16381,0,0,12889.5426,0,1,10785,-1163,1.1400,0,,4.7421
converge,3,0,normal,1,-16.0000,swapped,-30.9735,-25.5724,34.3866,35.0212,28.9014,29.6702,-16.8138,166.1561,62910,601,0,44,16381,0,0,13998.4277,0,0,10574,-1090,1.2819,0,,1.0074
converge,3,0,normal,2,-16.0000,swapped,-35.8220,-25.4961,39.1312,39.9075,28.6000,29.4588,-16.6603,166.1360,64120,260,1,44,16381,0,0,15554.4837,0,0,10462,-1057,1.4172,0,,1.0448
converge,3,0,normal,3,-16.0000,swapped,-39.8511,-25.4829,43.7432,44.2928,28.6598,29.4588,-16.4910,165.9988,64572,321,3,44,16381,0,0,16870.9138,0,0,10388,-1024,1.5288,0,,1.1395
converge,3,0,normal,4,-16.0000,swapped,-42.7711,-25.5307,46.8929,47.5125,28.5796,29.5387,-16.3613,165.8665,64973,139,3,40,16381,0,0,17212.5874,0,0,10345,-1009,1.6146,0,,1.0301
converge,3,0,normal,5,-16.0000,swapped,-44.0868,-25.6016,48.7233,50.0263,28.7173,29.6320,-16.2606,165.7396,65070,82,4,40,16381,0,0,18136.1206,0,0,10309,-999,1.6781,0,,0.9939
converge,3,0,normal,6,-16.0000,swapped,-43.5051,-25.5314,48.6011,49.8127,28.6402,29.5908,-16.1972,165.6324,65255,58,5,40,16381,0,0,19609.2081,0,0,10287,-992,1.7331,0,,1.1205
converge,3,0,normal,7,-16.0000,swapped,-43.9663,-25.4353,48.5829,49.6642,28.5812,29.3593,-16.1492,165.5807,65359,95,5,40,16377,4,1,20088.6918,0,0,10274,-983,1.7710,0,,1.1740
converge,3,0,normal,8,-16.0000,swapped,-42.7463,-25.3712,46.6930,48.5843,28.3922,29.4209,-16.1186,165.5613,65363,-37,6,40,16372,9,3,21126.5463,0,0,10260,-985,1.8044,0,,1.1749
converge,3,0,normal,9,-16.0000,swapped,-44.4056,-25.7368,49.6507,51.0520,28.8381,29.6591,-16.0942,165.4788,65581,-85,5,40,16381,0,0,19562.5302,0,0,10263,-992,1.8147,0,,1.1761
converge,3,0,normal,10,-16.0000,swapped,-44.1670,-25.5976,49.2288,50.7119,28.8023,29.5470,-16.0785,165.5009,65387,9,5,40,16381,0,0,19555.7873,0,0,10251,-990,1.8253,0,,1.2356
converge,3,0,normal,11,-16.0000,swapped,-44.4550,-25.7808,49.7216,50.9034,28.9219,29.8045,-16.0664,165.5052,65644,-25,4,40,16381,0,0,19594.2970,0,0,10259,-993,1.8266,0,,1.1443
converge,3,0,normal,12,-16.0000,swapped,-44.1336,-25.6375,49.3820,50.7176,28.7502,29.5596,-16.0580,165.4972,65389,80,5,40,16381,0,0,19113.0408,0,0,10248,-986,1.8344,0,,1.1641
converge,3,0,normal,13,-16.0000,swapped,-43.8170,-25.5250,48.8002,49.7723,28.5488,29.5149,-16.0574,165.5350,65578,-91,5,40,16377,4,1,21156.9700,0,0,10251,-993,1.8409,0,,1.1004
converge,3,0,normal,14,-16.0000,swapped,-43.7885,-25.3970,49.1182,50.3565,28.3907,29.3245,-16.0504,165.5149,65503,75,6,40,16381,0,0,18897.8291,0,0,10249,-987,1.8475,0,,1.0725
converge,3,0,normal,15,-16.0000,swapped,-43.4215,-25.4973,48.4823,50.0659,28.8261,29.5568,-16.0547,165.4873,65520,-35,5,40,16372,9,3,21572.1770,0,0,10247,-990,1.8492,0,,1.0591
converge,3,0,normal,16,-16.0000,swapped,-43.3343,-25.5343,48.2722,49.3318,28.7010,29.3695,-16.0508,165.5191,65527,135,5,40,16368,13,4,21643.9646,0,0,10247,-979,1.8504,0,,1.0430
converge,3,0,normal,17,-16.0000,swapped,-43.7535,-25.5171,48.7789,50.0510,28.5822,29.4181,-16.0498,165.5306,65526,-8,5,40,16361,20,5,21571.5077,0,0,10246,-980,1.8489,0,,1.2289
converge,3,0,normal,18,-16.0000,swapped,-44.1116,-25.5571,49.6354,50.7370,28.6804,29.4503,-16.0478,165.4844,65522,-115,5,40,16381,0,0,19442.0895,0,0,10244,-989,1.8522,0,,1.2314
converge,3,0,normal,19,-16.0000,swapped,-44.4789,-25.7320,50.2656,50.9933,28.9092,29.8403,-16.0460,165.4803,65659,-43,4,40,16381,0,0,18518.4816,0,0,10253,-993,1.8488,0,,1.0431
converge,3,0,normal,20,-16.0000,swapped,-43.6510,-25.4085,48.8231,49.6334,28.4699,29.3107,-16.0485,165.4856,65514,-125,5,40,16372,9,3,21740.1112,0,0,10250,-1003,1.8530,0,,1.0069
converge,3,0,normal,21,-16.0000,swapped,-44.0085,-25.4912,49.5695,50.5679,28.6139,29.3475,-16.0506,165.5563,65505,-6,5,40,16373,8,2,20415.0595,0,0,10248,-1003,1.8515,0,,0.9717
converge,3,0,normal,22,-16.0000,swapped,-43.9251,-25.5550,49.4981,50.2065,28.8054,29.4895,-16.0495,165.5408,65549,166,5,40,16376,5,2,21483.6091,0,0,10250,-990,1.8470,0,,1.0862
converge,3,0,normal,23,-16.0000,swapped,-44.0367,-25.5352,49.3500,50.5182,28.7546,29.5519,-16.0513,165.5722,65525,-37,5,40,16376,5,2,20328.5960,0,0,10249,-993,1.8522,0,,1.2499
