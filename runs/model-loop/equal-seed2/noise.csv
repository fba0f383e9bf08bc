scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
noise,0,0,normal,0,-16.0000,swapped,-25.3310,-25.3310,32.7892,32.1516,32.7892,32.1516,-15.5408,-4.6350,63337,2130,1,44,16381,0,0,12012.8788,0,1,9165,-2635,1.0823,0,,2.2071
noise,1,1,normal,0,-16.0000,swapped,-23.5643,-23.5643,29.5878,30.6617,29.5878,30.6617,-17.1843,40.6214,62549,-2208,1,44,16381,0,0,12047.5528,0,1,9825,6976,1.1104,0,,2.9663
noise,2,2,normal,0,-16.0000,swapped,-27.3675,-27.3675,33.4492,30.2354,33.4492,30.2354,-14.6372,-114.2905,63965,3963,2,40,16381,0,0,11722.0425,0,1,7339,-3725,1.0212,0,,4.1983
noise,3,3,normal,0,-16.0000,swapped,-25.6309,-25.6309,28.9163,29.7156,28.9163,29.7156,-16.8116,165.7852,60957,1062,0,44,16381,0,0,11948.0015,0,1,10774,-1169,1.1401,0,,3.3732
noise,0,0,normal,1,-16.0000,swapped,-31.0703,-25.4116,38.3356,37.7262,33.0554,32.2404,-15.5371,-3.8176,64426,1367,1,44,16381,0,0,12510.2059,0,0,9115,-2517,1.1497,0,,1.0085
noise,1,1,normal,1,-16.0000,swapped,-29.2166,-23.5233,34.9390,35.8673,29.3366,30.5676,-17.1856,39.6119,64068,-1613,1,44,16381,0,0,14230.8724,0,0,9801,6777,1.2129,0,,0.9920
noise,2,2,normal,1,-16.0000,swapped,-32.8365,-27.5185,39.0075,35.8100,33.5270,30.4557,-14.6292,-112.7231,64833,2247,2,40,16381,0,0,12953.3764,0,0,7364,-3579,1.0426,0,,1.0319
noise,3,3,normal,1,-16.0000,swapped,-30.9742,-25.5266,34.2064,34.7817,28.7363,29.3938,-16.8131,166.1719,63033,522,0,44,16381,0,0,12883.2886,0,0,10573,-1104,1.2806,0,,0.9919
noise,0,0,normal,2,-16.0000,swapped,-36.2974,-25.3623,43.0241,42.3611,32.8341,32.0440,-15.4598,-3.8549,65137,992,1,44,16381,0,0,13296.9134,0,0,9106,-2440,1.2042,0,,0.9862
noise,1,1,normal,2,-16.0000,swapped,-34.5222,-23.4427,39.9071,40.8652,29.2155,30.4567,-17.0819,39.6182,64440,-1046,2,44,16381,0,0,14477.1415,0,0,9773,6642,1.2982,0,,0.9637
noise,2,2,normal,2,-16.0000,swapped,-37.5179,-27.3605,44.1991,40.7142,33.4028,30.3398,-14.5816,-112.9785,65184,1256,1,40,16381,0,0,13172.2533,0,0,7379,-3499,1.0580,0,,1.0018
noise,3,3,normal,2,-16.0000,swapped,-36.1668,-25.5881,39.7237,40.3017,28.9442,29.6421,-16.6529,166.1906,64089,374,1,44,16381,0,0,14997.1046,0,0,10460,-1062,1.4086,0,,1.0588
noise,0,0,normal,3,-16.0000,swapped,-39.4324,-25.3137,45.8942,44.7486,32.7998,32.0327,-15.3873,-4.2693,64967,323,3,40,16381,0,0,15761.6581,0,0,9073,-2407,1.2489,0,,0.9805
noise,1,1,normal,3,-16.0000,swapped,-39.3343,-23.5034,44.1527,45.4863,29.4548,30.6343,-16.9780,40.0031,64924,-442,3,44,16381,0,0,15364.4598,0,0,9750,6578,1.3617,0,,1.0789
noise,2,2,normal,3,-16.0000,swapped,-41.7283,-27.5896,49.8466,46.3425,33.8192,30.8517,-14.5322,-113.4421,65355,678,1,40,16381,0,0,13599.1724,0,0,7387,-3456,1.0653,0,,1.1108
noise,3,3,normal,3,-16.0000,swapped,-40.5601,-25.6144,44.1394,44.7741,28.7255,29.6587,-16.4879,166.0882,64677,222,2,44,16381,0,0,15255.0738,0,0,10393,-1037,1.5144,0,,1.0545
noise,0,0,normal,4,-16.0000,swapped,-42.0370,-25.3894,48.3809,47.0599,32.8880,31.9230,-15.3379,-4.7239,65591,240,4,40,16381,0,0,14923.6747,0,0,9081,-2391,1.2834,0,,1.0977
noise,1,1,normal,4,-16.0000,swapped,-42.0309,-23.5103,46.8348,48.0490,29.5770,30.5907,-16.8881,40.4004,65450,-74,4,40,16381,0,0,15279.7959,0,0,9747,6568,1.4137,0,,1.0324
noise,2,2,normal,4,-16.0000,swapped,-44.4666,-27.5479,54.0070,50.6462,33.5899,30.4714,-14.4953,-114.1670,65706,276,1,40,16381,0,0,13166.1958,0,0,7404,-3445,1.0667,0,,1.0744
noise,3,3,normal,4,-16.0000,swapped,-41.3787,-25.6137,45.8388,46.7856,28.7924,29.4648,-16.3599,165.9501,64991,109,4,40,16381,0,0,18625.1470,0,0,10351,-1024,1.6076,0,,1.0771
noise,0,0,normal,5,-16.0000,swapped,-44.9013,-25.4650,51.2396,50.7157,32.9719,32.2331,-15.2909,-4.9593,65451,173,3,40,16381,0,0,14566.9992,0,0,9078,-2377,1.2948,0,,1.0686
noise,1,1,normal,5,-16.0000,swapped,-43.1367,-23.6070,47.7365,49.3987,29.6677,30.7866,-16.8245,40.7182,65242,-595,5,40,16381,0,0,15507.0231,0,0,9755,6509,1.4472,0,,1.1692
noise,2,2,normal,5,-16.0000,swapped,-45.6454,-27.5471,55.6835,52.8504,33.6997,30.3630,-14.4706,-114.6089,65442,298,1,40,16381,0,0,13192.6992,0,0,7407,-3426,1.0673,0,,1.0530
noise,3,3,normal,5,-16.0000,swapped,-42.8558,-25.5949,47.5002,48.5034,28.7668,29.6049,-16.2677,165.8213,65069,206,5,40,16381,0,0,18574.8769,0,0,10316,-1004,1.6785,0,,1.0227
noise,0,0,normal,6,-16.0000,swapped,-44.0014,-25.3504,49.8619,48.9113,32.6804,31.8327,-15.2724,-5.0909,65277,280,4,40,16381,0,0,16231.1205,0,0,9065,-2353,1.3073,0,,1.0060
noise,1,1,normal,6,-16.0000,swapped,-42.8953,-23.4446,47.2919,48.8274,29.3610,30.4510,-16.7877,40.8668,65269,-64,6,40,16381,0,0,16623.8976,0,0,9738,6491,1.4750,0,,1.0480
noise,2,2,normal,6,-16.0000,swapped,-46.0650,-27.6423,55.8483,53.1440,33.7272,30.5333,-14.4625,-114.8802,65465,119,1,40,16381,0,0,14476.3212,0,0,7406,-3417,1.0843,0,,1.0874
noise,3,3,normal,6,-16.0000,swapped,-43.9915,-25.5276,48.6214,49.7921,28.5535,29.4046,-16.2013,165.7206,65162,-10,5,40,16381,0,0,19377.5691,0,0,10286,-1002,1.7283,0,,1.0285
noise,0,0,normal,7,-16.0000,swapped,-44.8554,-25.4071,50.8533,50.2067,32.8627,32.1713,-15.2555,-5.2212,65516,-244,3,40,16381,0,0,15516.3255,0,0,9059,-2370,1.3130,0,,1.1089
noise,1,1,normal,7,-16.0000,swapped,-42.8905,-23.4708,47.3701,49.5038,29.4904,30.6288,-16.7626,41.0829,65529,17,7,40,16381,0,0,17491.6209,0,0,9737,6492,1.4958,0,,1.0392
noise,2,2,normal,7,-16.0000,swapped,-47.6556,-27.6076,59.4721,57.0872,33.6707,30.4141,-14.4567,-114.9960,65443,-100,1,40,16381,0,0,12939.5815,0,0,7398,-3420,1.0917,0,,1.0545
noise,3,3,normal,7,-16.0000,swapped,-44.1012,-25.6315,49.3471,50.6976,28.9808,29.5722,-16.1518,165.6260,65351,24,5,40,16381,0,0,19990.8269,0,0,10272,-999,1.7654,0,,1.0762
noise,0,0,normal,8,-16.0000,swapped,-44.5587,-25.4172,50.8622,50.1196,33.0734,32.2719,-15.2380,-5.3716,65566,135,4,40,16381,0,0,16010.0008,0,0,9064,-2361,1.3163,0,,1.0560
noise,1,1,normal,8,-16.0000,swapped,-43.0016,-23.4773,47.6630,49.3875,29.3982,30.6532,-16.7372,41.2210,65500,-210,7,40,16381,0,0,17273.1776,0,0,9745,6475,1.5072,0,,1.1648
noise,2,2,normal,8,-16.0000,swapped,-47.1803,-27.6809,57.2913,54.3887,33.7161,30.6676,-14.4523,-115.0872,65625,-8,1,40,16381,0,0,13712.9734,0,0,7403,-3423,1.1075,0,,0.9609
noise,3,3,normal,8,-16.0000,swapped,-43.7179,-25.3424,48.4851,50.1301,28.3753,29.1435,-16.1207,165.6072,65544,-50,6,40,16381,0,0,19343.1217,0,0,10272,-1003,1.7995,0,,1.1233
noise,0,0,normal,9,-16.0000,swapped,-43.5517,-25.2515,49.7378,48.9676,32.6599,31.9442,-15.2323,-5.3876,65496,47,5,40,16381,0,0,15883.1239,0,0,9062,-2357,1.3265,0,,1.0898
noise,1,1,normal,9,-16.0000,swapped,-43.4263,-23.5144,48.2941,49.4597,29.3914,30.4001,-16.7260,41.2754,65689,-238,6,40,16381,0,0,16177.9789,0,0,9768,6465,1.5096,0,,1.1267
noise,2,2,normal,9,-16.0000,swapped,-47.6304,-27.5853,58.5607,55.8266,33.6409,30.5465,-14.4468,-115.0955,65583,-56,1,40,16381,0,0,13835.5693,0,0,7404,-3427,1.1213,0,,1.1012
noise,3,3,normal,9,-16.0000,swapped,-43.9916,-25.6337,48.8130,50.1765,28.8243,29.4987,-16.0955,165.5964,65366,50,5,40,16377,4,1,21513.9113,0,0,10259,-998,1.8095,0,,1.0730
noise,0,0,normal,10,-16.0000,swapped,-44.2718,-25.3585,50.2847,49.8134,33.0224,32.2086,-15.2279,-5.4147,65465,-73,4,40,16381,0,0,16722.5795,0,0,9056,-2361,1.3261,0,,1.1080
noise,1,1,normal,10,-16.0000,swapped,-42.9690,-23.4822,47.4262,49.2558,29.2615,30.4269,-16.7236,41.3480,65142,-269,7,40,16381,0,0,18311.7406,0,0,9752,6426,1.5113,0,,1.1002
noise,2,2,normal,10,-16.0000,swapped,-48.4911,-27.6434,59.5945,57.0800,33.7956,30.7074,-14.4453,-115.1458,65472,181,1,40,16381,0,0,13379.1803,0,0,7405,-3415,1.1314,0,,1.1322
noise,3,3,normal,10,-16.0000,swapped,-44.4589,-25.6399,50.0775,50.9868,28.6453,29.5456,-16.0816,165.5623,65523,141,4,40,16381,0,0,19089.7653,0,0,10259,-987,1.8147,0,,1.1577
noise,0,0,normal,11,-16.0000,swapped,-44.9650,-25.4411,50.8630,50.5344,32.9912,32.3461,-15.2246,-5.3408,65676,-279,3,40,16381,0,0,15556.7922,0,0,9061,-2383,1.3215,0,,1.0596
noise,1,1,normal,11,-16.0000,swapped,-43.4918,-23.5250,48.2527,49.7114,29.5165,30.6853,-16.7201,41.4376,65656,312,6,40,16381,0,0,17769.0588,0,0,9746,6455,1.5140,0,,1.1066
noise,2,2,normal,11,-16.0000,swapped,-48.1077,-27.6331,58.0461,55.1830,33.6545,30.5596,-14.4455,-115.1512,65449,-3,1,40,16381,0,0,14492.4312,0,0,7400,-3413,1.1466,0,,1.0320
noise,3,3,normal,11,-16.0000,swapped,-44.0368,-25.5450,49.4694,50.3883,28.5853,29.4294,-16.0724,165.5370,65517,40,4,40,16376,5,2,21961.3903,0,0,10258,-984,1.8196,0,,1.0525
noise,0,0,noise,12,-16.0000,swapped,-45.3765,-25.4220,51.2952,50.8719,32.9892,32.1894,-15.2199,-5.4153,65523,-32,3,40,16381,0,0,15828.4425,0,0,9060,-2385,1.3171,0,,1.1183
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9746,6455,1.5140,,,0.4867
noise,2,2,noise,12,-16.0000,swapped,-46.1849,-27.6935,55.7580,52.7952,33.7279,30.6398,-14.4466,-115.2710,65642,-145,2,40,16381,0,0,16446.0155,0,0,7402,-3424,1.1770,0,,1.1580
noise,3,3,noise,12,-16.0000,swapped,-44.0094,-25.5166,48.9175,50.2927,28.5122,29.3824,-16.0644,165.5317,65337,-106,6,40,16377,4,1,20120.9150,0,0,10242,-991,1.8352,0,,1.2113
noise,0,0,noise,13,-16.0000,swapped,-45.3540,-25.4365,51.3404,51.1819,33.0757,32.2075,-15.2242,-5.3613,65421,161,3,40,16381,0,0,16124.4441,0,0,9055,-2372,1.3127,0,,1.0992
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9746,6455,1.5140,,,0.5161
noise,2,2,noise,13,-16.0000,swapped,-48.5802,-27.6197,58.4991,56.0215,33.7080,30.5610,-14.4444,-115.2603,65670,-48,1,40,16381,0,0,14227.9467,0,0,7408,-3430,1.1926,0,,1.0337
noise,3,3,noise,13,-16.0000,swapped,-43.5797,-25.4914,48.7017,50.2473,28.6978,29.4584,-16.0591,165.4776,65514,-35,5,40,16369,12,3,21619.1898,0,0,10240,-993,1.8414,0,,1.0478
noise,0,0,noise,14,-16.0000,swapped,-44.1788,-25.3658,50.2769,49.9114,32.9826,32.0955,-15.2301,-5.3069,65452,214,5,40,16381,0,0,16903.9688,0,0,9053,-2356,1.3200,0,,1.0282
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9746,6455,1.5140,,,0.4226
noise,2,2,noise,14,-16.0000,swapped,-49.4784,-27.6901,59.7398,56.7667,33.8445,30.6703,-14.4439,-115.1839,65532,64,0,40,16381,0,0,13474.8540,0,0,7409,-3426,1.2028,0,,1.1136
noise,3,3,noise,14,-16.0000,swapped,-43.4166,-25.3330,48.2520,49.7996,28.4649,29.3269,-16.0522,165.4986,65550,-13,5,40,16364,17,5,21290.8426,0,0,10241,-994,1.8496,0,,1.1059
noise,0,0,noise,15,-16.0000,swapped,-44.2016,-25.3620,49.8463,49.3741,32.9944,32.2524,-15.2239,-5.2790,65451,39,5,40,16381,0,0,16392.2462,0,0,9048,-2352,1.3244,0,,1.1005
noise,1,1,noise,12,-16.0000,skipped,,,,,,,,,,,,,,,,,,,9746,6455,1.5140,,,0.3901
noise,2,2,noise,15,-16.0000,swapped,-49.5541,-27.6175,60.4465,57.9031,33.6567,30.6689,-14.4477,-115.1722,65586,-53,0,40,16381,0,0,14308.3565,0,0,7410,-3430,1.2146,0,,1.0781
noise,3,3,noise,15,-16.0000,swapped,-43.5911,-25.4267,48.6249,49.7906,28.5493,29.2588,-16.0478,165.5326,65494,148,5,40,16369,12,3,21236.7599,0,0,10239,-982,1.8538,0,,1.2180
noise,0,0,return,16,-16.0000,swapped,-44.8732,-25.3644,50.6397,50.3537,32.7425,32.0343,-15.2189,-5.3802,65708,-114,4,40,16381,0,0,16103.9099,0,0,9058,-2363,1.3234,0,,1.2073
noise,1,1,return,12,-16.0000,swapped,-43.0737,-23.4780,47.5261,49.2867,29.3799,30.5350,-16.7076,41.5609,65517,-93,7,40,16381,0,0,18235.3228,0,0,9749,6447,1.5187,0,,1.1340
noise,2,2,return,16,-16.0000,swapped,-49.8333,-27.6376,60.2304,57.2917,33.7979,30.5870,-14.4528,-115.1627,65532,110,0,40,16381,0,0,13947.2587,0,0,7413,-3424,1.2207,0,,1.0928
noise,3,3,return,16,-16.0000,swapped,-43.8080,-25.4338,49.3937,50.2443,28.5639,29.2038,-16.0442,165.5174,65519,-42,5,40,16381,0,0,18500.1397,0,0,10237,-985,1.8565,0,,1.0350
noise,0,0,return,17,-16.0000,swapped,-45.1167,-25.4090,50.8329,50.5817,33.0979,32.3675,-15.2142,-5.3190,65576,-17,3,40,16381,0,0,15393.8823,0,0,9060,-2365,1.3191,0,,1.1340
noise,1,1,return,13,-16.0000,swapped,-43.5331,-23.4667,48.5003,49.6643,29.2916,30.3915,-16.7039,41.5036,65512,465,6,40,16381,0,0,15965.3897,0,0,9724,6480,1.5171,0,,1.1694
noise,2,2,return,17,-16.0000,swapped,-49.8320,-27.7115,59.6838,56.9173,33.9078,30.6889,-14.4545,-115.1638,65570,-112,0,40,16381,0,0,14202.5635,0,0,7412,-3431,1.2207,0,,1.2151
noise,3,3,return,17,-16.0000,swapped,-43.3177,-25.3694,48.3930,49.7956,28.4412,29.3344,-16.0428,165.4976,65516,38,5,40,16376,5,2,22059.1393,0,0,10236,-982,1.8630,0,,1.1178
noise,0,0,return,18,-16.0000,swapped,-43.4519,-25.3067,49.0691,48.5269,32.8430,31.9516,-15.2173,-5.3455,65346,86,7,40,16381,0,0,17027.4099,0,0,9048,-2356,1.3239,0,,1.0804
noise,1,1,return,14,-16.0000,swapped,-43.4755,-23.5031,48.4027,49.7383,29.5099,30.7322,-16.7068,41.5353,65788,-199,6,40,16381,0,0,17073.5454,0,0,9752,6478,1.5190,0,,1.0115
noise,2,2,return,18,-16.0000,swapped,-48.0663,-27.5770,56.4435,53.4133,33.6207,30.5033,-14.4550,-115.2974,65466,78,1,40,16381,0,0,16474.2261,0,0,7410,-3425,1.2207,0,,1.1456
noise,3,3,return,18,-16.0000,swapped,-43.9144,-25.5712,49.3320,50.5194,28.6983,29.5744,-16.0411,165.5071,65649,8,5,40,16372,9,3,20466.4519,0,0,10245,-982,1.8572,0,,1.1191
noise,0,0,return,19,-16.0000,swapped,-44.5591,-25.3458,49.9715,49.6251,32.7225,32.0681,-15.2201,-5.3376,65432,-268,4,40,16381,0,0,16218.9989,0,0,9036,-2373,1.3256,0,,1.1619
noise,1,1,return,15,-16.0000,swapped,-43.6105,-23.5465,48.7452,49.8194,29.5126,30.4866,-16.7047,41.4368,65725,224,6,40,16381,0,0,16738.2964,0,0,9755,6504,1.5136,0,,1.4296
noise,2,2,return,19,-16.0000,swapped,-48.7041,-27.5291,56.7238,54.3751,33.6005,30.4169,-14.4587,-115.1768,65511,-119,1,40,16381,0,0,15508.7283,0,0,7406,-3431,1.2207,0,,1.2538
noise,3,3,return,19,-16.0000,swapped,-43.4614,-25.4743,49.3785,49.7769,28.6376,29.4470,-16.0406,165.4820,65538,126,5,40,16376,5,2,22958.1491,0,0,10246,-972,1.8555,0,,1.2147
noise,0,0,return,20,-16.0000,swapped,-45.4649,-25.3175,51.1614,50.7990,32.7519,32.0237,-15.2164,-5.3236,65551,-55,3,40,16381,0,0,15676.3208,0,0,9036,-2377,1.3204,0,,1.0962
noise,1,1,return,16,-16.0000,swapped,-43.9638,-23.5419,49.0940,49.9606,29.5324,30.6352,-16.7125,41.4223,65585,83,5,40,16381,0,0,16895.7114,0,0,9755,6513,1.5022,0,,1.0879
noise,2,2,return,20,-16.0000,swapped,-50.6241,-27.6265,60.1573,58.0023,33.6491,30.6202,-14.4521,-115.1966,65464,-107,0,40,16381,0,0,13738.4746,0,0,7399,-3435,1.2207,0,,1.1621
noise,3,3,return,20,-16.0000,swapped,-43.9427,-25.4899,49.5836,50.3669,28.6049,29.4261,-16.0416,165.4896,65531,-52,5,40,16377,4,1,20878.7720,0,0,10245,-976,1.8559,0,,1.0384
noise,0,0,return,21,-16.0000,swapped,-44.6891,-25.4210,50.6161,49.8577,32.9265,32.2944,-15.2077,-5.3268,65690,250,5,40,16381,0,0,17804.5727,0,0,9051,-2363,1.3203,0,,1.0452
noise,1,1,return,17,-16.0000,swapped,-44.3084,-23.5855,49.6925,50.2870,29.5760,30.8257,-16.7193,41.3806,65333,-377,4,40,16381,0,0,17940.2480,0,0,9759,6475,1.4932,0,,1.1379
noise,2,2,return,21,-16.0000,swapped,-50.4215,-27.6586,60.1066,57.3229,33.7046,30.5284,-14.4544,-115.1571,65639,-45,0,40,16381,0,0,14093.0071,0,0,7404,-3440,1.2207,0,,1.2734
noise,3,3,return,21,-16.0000,swapped,-44.2703,-25.5788,50.2040,50.6793,28.8518,29.7292,-16.0421,165.4264,65524,-146,4,40,16377,4,1,20245.5647,0,0,10243,-987,1.8480,0,,1.2066
noise,0,0,return,22,-16.0000,swapped,-45.3916,-25.4189,50.8015,50.3635,32.9796,32.2245,-15.2077,-5.2312,65435,8,4,40,16381,0,0,16170.3930,0,0,9044,-2361,1.3181,0,,1.0784
noise,1,1,return,18,-16.0000,swapped,-43.7676,-23.5006,48.2913,49.9432,29.5548,30.7498,-16.7281,41.3190,65351,142,6,40,16381,0,0,19088.6446,0,0,9738,6476,1.5025,0,,1.0873
noise,2,2,return,22,-16.0000,swapped,-51.6515,-27.6458,61.8332,59.3826,33.8603,30.5660,-14.4511,-115.0835,65409,18,0,40,16381,0,0,13469.0084,0,0,7397,-3436,1.2207,0,,1.0669
noise,3,3,return,22,-16.0000,swapped,-44.3968,-25.4889,50.0560,51.2158,28.5044,29.3636,-16.0423,165.5126,65549,-2,5,40,16381,0,0,19052.7544,0,0,10244,-987,1.8492,0,,0.9876
noise,0,0,return,23,-16.0000,swapped,-42.6874,-25.1876,48.2602,47.4789,32.6583,32.0388,-15.2137,-5.3409,65656,19,8,40,16381,0,0,18551.5655,0,0,9053,-2362,1.3331,0,,1.2025
noise,1,1,return,19,-16.0000,swapped,-43.6792,-23.5436,48.1134,49.5566,29.2982,30.5118,-16.7269,41.3952,65118,-304,6,40,16381,0,0,18237.9901,0,0,9722,6433,1.5074,0,,1.1749
noise,2,2,return,23,-16.0000,swapped,-51.0496,-27.5912,60.7020,58.0951,33.7372,30.5111,-14.4546,-115.1852,65524,83,0,40,16381,0,0,14367.5606,0,0,7399,-3431,1.2207,0,,1.1322
noise,3,3,return,23,-16.0000,swapped,-43.6911,-25.5992,48.4251,49.6942,28.7156,29.4946,-16.0457,165.5158,65602,13,5,40,16376,5,2,22738.2818,0,0,10249,-986,1.8505,0,,1.1513
noise,0,0,return,24,-16.0000,swapped,-44.8485,-25.4121,50.2453,50.1366,32.9633,32.1977,-15.2098,-5.3464,65462,-80,4,40,16381,0,0,16704.0010,0,0,9046,-2366,1.3228,0,,1.0847
noise,1,1,return,20,-16.0000,swapped,-43.8058,-23.4418,48.5494,49.9858,29.2692,30.3515,-16.7189,41.3886,65806,397,5,40,16381,0,0,19321.4406,0,0,9722,6476,1.5178,0,,1.1027
noise,2,2,return,24,-16.0000,swapped,-51.0440,-27.6658,60.4606,57.8164,33.9009,30.8008,-14.4503,-115.1949,65473,155,0,40,16381,0,0,15115.0929,0,0,7400,-3421,1.2207,0,,1.3325
noise,3,3,return,24,-16.0000,swapped,-43.3533,-25.5816,48.2347,49.2100,28.7025,29.5548,-16.0471,165.4946,65524,-12,5,40,16369,12,3,22021.2529,0,0,10248,-987,1.8524,0,,1.1689
noise,0,0,return,25,-16.0000,swapped,-45.2236,-25.2634,50.7170,50.6636,32.5320,31.7985,-15.2130,-5.3733,65941,-64,3,40,16381,0,0,15938.0760,0,0,9073,-2378,1.3196,0,,1.3467
noise,1,1,return,21,-16.0000,swapped,-43.6250,-23.4714,48.5289,49.6714,29.3275,30.4452,-16.6982,41.4692,65933,-166,6,40,16381,0,0,16772.7881,0,0,9760,6483,1.5185,0,,1.3209
noise,2,2,return,25,-16.0000,swapped,-51.0695,-27.5550,59.9246,57.5813,33.5528,30.3886,-14.4484,-115.1851,65526,-221,0,40,16381,0,0,15037.2023,0,0,7394,-3433,1.2207,0,,1.0460
noise,3,3,return,25,-16.0000,swapped,-42.8352,-25.5177,48.2080,49.3250,28.8148,29.4793,-16.0496,165.5256,65638,-7,5,40,16359,22,7,23199.2874,0,0,10256,-988,1.8501,0,,1.2029
noise,0,0,return,26,-16.0000,swapped,-44.3475,-25.3879,49.8942,48.9784,32.7540,32.0981,-15.2093,-5.4014,65480,-92,5,40,16381,0,0,18516.9443,0,0,9067,-2383,1.3164,0,,1.2435
noise,1,1,return,22,-16.0000,swapped,-43.7632,-23.5597,48.5189,49.9136,29.5288,30.6295,-16.7002,41.3967,65395,57,6,40,16381,0,0,17321.7361,0,0,9747,6480,1.5126,0,,1.0974
noise,2,2,return,26,-16.0000,swapped,-48.8290,-27.4485,57.0453,54.3120,33.4803,30.2328,-14.4461,-115.2148,65555,108,1,40,16381,0,0,15301.6426,0,0,7398,-3427,1.2207,0,,1.4286
noise,3,3,return,26,-16.0000,swapped,-44.5035,-25.5834,50.3586,51.0308,28.7044,29.3215,-16.0471,165.4851,65602,-83,4,40,16381,0,0,19317.6014,0,0,10261,-995,1.8460,0,,1.2437
noise,0,0,return,27,-16.0000,swapped,-45.3477,-25.4178,51.0132,50.8341,32.7891,31.9972,-15.2230,-5.3401,65596,-174,4,40,16381,0,0,16319.1025,0,0,9068,-2396,1.3096,0,,1.3301
noise,1,1,return,23,-16.0000,swapped,-44.2106,-23.5654,49.4428,50.3573,29.4889,30.6777,-16.7088,41.4148,65749,67,5,40,16381,0,0,17145.1130,0,0,9760,6496,1.5090,0,,1.3459
noise,2,2,return,27,-16.0000,swapped,-51.7468,-27.6436,60.5482,58.5066,33.6634,30.5689,-14.4442,-115.0686,65612,17,0,40,16381,0,0,13965.2771,0,0,7403,-3428,1.2207,0,,1.7921
noise,3,3,return,27,-16.0000,swapped,-44.1655,-25.5085,49.5377,50.5543,28.7562,29.3773,-16.0505,165.5026,65666,-92,5,40,16369,12,3,20416.8429,0,0,10270,-1003,1.8438,0,,1.5485
