scenario,module,element,stage,fit,level,status,nmse,bare_nmse,acpr_lower,acpr_upper,bare_lower,bare_upper,power,phase,gain_re,gain_im,residual,held,rows,excluded,limited,peak,lag,repeats,scale_re,scale_im,coef_max,clamped,held_change,seconds
limit,0,0,limited,0,-16.0000,swapped,-25.4081,-25.4081,32.8778,32.1049,32.8778,32.1049,-15.5371,-4.6893,63611,2279,1,44,16381,0,0,11566.3348,0,1,9187,-2628,1.0795,0,,1.7850
limit,0,0,limited,1,-16.0000,swapped,-30.8368,-25.3112,37.7803,37.1835,32.7180,31.9711,-15.5393,-3.8849,64316,1245,1,44,16381,0,0,12970.6993,0,0,9126,-2516,1.1516,0,,0.7267
limit,0,0,limited,2,-16.0000,swapped,-36.2163,-25.3796,43.1131,42.4990,32.9011,32.1974,-15.4709,-3.9513,64935,675,2,40,16381,0,0,14285.0865,0,0,9097,-2457,1.2068,0,,0.7373
limit,0,0,limited,3,-16.0000,swapped,-40.3030,-25.3316,46.6398,45.7235,32.7004,32.0117,-15.3971,-4.2956,65287,284,2,40,16381,0,0,15100.7391,0,0,9085,-2433,1.2436,0,,0.7781
limit,0,0,limited,4,-16.0000,swapped,-42.7500,-25.3964,49.4089,48.4713,33.0526,32.2483,-15.3374,-4.6900,65434,318,3,40,16381,0,0,15212.0016,0,0,9084,-2409,1.2720,0,,0.7322
limit,0,0,limited,5,-16.0000,swapped,-42.8934,-25.3215,49.0334,48.1719,32.6955,32.0284,-15.3015,-4.8616,65391,158,4,40,16381,0,0,15674.2062,0,0,9077,-2395,1.2967,0,,0.6734
limit,0,0,limited,6,-16.0000,swapped,-43.1431,-25.2854,49.6038,48.6010,32.7493,32.0025,-15.2778,-5.0254,65419,86,4,40,16377,4,1,16048.2605,0,0,9071,-2387,1.3105,0,,0.7195
limit,0,0,limited,7,-16.0000,swapped,-44.0486,-25.3801,50.1353,49.6294,32.6812,32.0926,-15.2619,-5.1495,65519,154,4,40,16381,0,0,15476.9975,0,0,9073,-2376,1.3174,0,,0.7640
limit,0,0,limited,8,-16.0000,swapped,-44.4264,-25.4255,50.4285,50.2544,32.8684,32.2293,-15.2465,-5.2148,65772,14,4,40,16381,0,0,15544.6707,0,0,9090,-2379,1.3186,0,,0.7372
limit,0,0,limited,9,-16.0000,swapped,-43.1902,-25.3818,49.6413,48.8732,32.7530,32.1688,-15.2436,-5.3095,65225,213,5,40,16377,4,1,16311.5383,0,0,9072,-2359,1.3195,0,,0.7962
limit,0,0,limited,10,-16.0000,swapped,-43.6049,-25.2770,49.3856,48.8255,32.6622,31.9285,-15.2501,-5.3224,65476,-320,4,40,16377,4,1,16188.9720,0,0,9062,-2380,1.3226,0,,0.7160
limit,0,0,limited,11,-16.0000,swapped,-42.0444,-25.2356,47.1802,46.4264,32.4076,31.9126,-15.2448,-5.3318,65385,381,5,40,16372,9,3,16685.1127,0,0,9059,-2351,1.3302,0,,0.7300
limit,0,0,limited,12,-16.0000,swapped,-44.6256,-25.4619,50.3955,50.1624,33.0112,32.2428,-15.2372,-5.3936,65566,56,4,40,16381,0,0,15404.4143,0,0,9062,-2348,1.3278,0,,0.7067
limit,0,0,limited,13,-16.0000,swapped,-44.8258,-25.4007,50.7046,50.6418,32.9420,32.1492,-15.2300,-5.3800,65720,-157,4,40,16381,0,0,15288.1171,0,0,9072,-2362,1.3261,0,,0.6873
limit,0,0,limited,14,-16.0000,swapped,-45.1461,-25.4282,50.8885,50.8957,33.1367,32.3999,-15.2227,-5.4215,65310,187,3,40,16381,0,0,15239.3466,0,0,9060,-2345,1.3196,0,,0.6871
limit,0,0,limited,15,-16.0000,swapped,-45.1396,-25.4570,51.2178,50.8460,32.9279,32.1792,-15.2265,-5.4524,65794,-474,3,40,16381,0,0,14868.3464,0,0,9069,-2382,1.3207,0,,0.7004
limit,0,0,limited,16,-16.0000,swapped,-44.3193,-25.3303,49.5111,49.4041,32.6614,32.0695,-15.2229,-5.4162,65375,254,4,40,16377,4,1,16084.2204,0,0,9063,-2362,1.3194,0,,0.7988
limit,0,0,limited,17,-16.0000,swapped,-44.8875,-25.2275,50.6951,50.7133,32.5253,31.8630,-15.2266,-5.3620,65601,-228,3,40,16381,0,0,14701.0320,0,0,9063,-2379,1.3204,0,,0.8837
limit,0,0,limited,18,-16.0000,swapped,-43.6198,-25.2715,49.2394,48.8448,32.9097,32.1076,-15.2297,-5.4491,65636,13,4,40,16376,5,2,16532.4623,0,0,9070,-2380,1.3210,0,,0.7076
limit,0,0,limited,19,-16.0000,swapped,-43.1330,-25.2535,48.3608,47.5624,32.7974,31.9338,-15.2294,-5.3105,65477,-256,4,40,16368,13,4,16620.0817,0,0,9061,-2397,1.3205,0,,0.8816
limit,0,0,limited,20,-16.0000,swapped,-43.8675,-25.3469,49.0267,48.4895,32.6597,31.9805,-15.2321,-5.2887,65418,91,4,40,16377,4,1,16483.7575,0,0,9055,-2388,1.3213,0,,0.8973
limit,0,0,limited,21,-16.0000,swapped,-45.1743,-25.3870,50.7900,50.8169,32.8121,32.0046,-15.2309,-5.2696,65738,69,3,40,16381,0,0,15060.3594,0,0,9070,-2387,1.3192,0,,0.7539
limit,0,0,limited,22,-16.0000,swapped,-46.1481,-25.4365,52.0239,51.9584,33.1030,32.4482,-15.2268,-5.2211,65287,51,2,40,16381,0,0,14418.2496,0,0,9054,-2379,1.3105,0,,0.9194
limit,0,0,limited,23,-16.0000,swapped,-43.6140,-25.2573,49.0728,48.5098,32.5676,31.8749,-15.2368,-5.2818,65460,121,4,40,16377,4,1,16568.7890,0,0,9051,-2369,1.3190,0,,0.8812
limit,1,0,limited,0,-16.0000,swapped,-23.5143,-23.5143,29.5189,30.7254,29.5189,30.7254,-17.1867,40.5726,62514,-2463,1,44,16381,0,0,12565.5017,0,1,9835,6958,1.1130,0,,2.5320
limit,1,0,limited,1,-16.0000,swapped,-29.2082,-23.4801,34.9391,35.8410,29.3068,30.5434,-17.1907,39.6256,63926,-1232,1,44,16381,0,0,14102.5590,0,0,9780,6780,1.2147,0,,0.7834
limit,1,0,limited,2,-16.0000,swapped,-34.6167,-23.4734,40.4593,41.1747,29.6663,30.7625,-17.0781,39.6672,64422,-898,2,44,16381,0,0,14776.4125,0,0,9743,6655,1.3005,0,,0.7803
limit,1,0,limited,3,-16.0000,swapped,-38.7219,-23.4757,43.4909,44.9373,29.3188,30.5101,-16.9709,39.9676,65128,-679,4,40,16381,0,0,15811.8961,0,0,9747,6584,1.3730,0,,0.7455
limit,1,0,limited,4,-16.0000,swapped,-41.3561,-23.4733,46.1004,47.4702,29.4284,30.5428,-16.8781,40.3333,65124,-113,4,40,16373,8,2,16380.8963,0,0,9722,6555,1.4200,0,,0.7069
limit,1,0,limited,5,-16.0000,swapped,-43.0366,-23.4851,47.4442,48.8029,29.3533,30.6307,-16.8212,40.6570,65329,-229,4,40,16373,8,2,16168.1713,0,0,9718,6528,1.4536,0,,0.7770
limit,1,0,limited,6,-16.0000,swapped,-43.2638,-23.5058,47.9574,49.6211,29.4849,30.7284,-16.7735,40.8425,65136,-44,4,40,16369,12,3,16626.8065,0,0,9691,6505,1.4731,0,,0.7489
limit,1,0,limited,7,-16.0000,swapped,-41.9521,-23.4549,47.1849,48.5500,29.3996,30.6691,-16.7484,40.9827,65674,-273,5,40,16363,18,6,17521.5188,0,0,9715,6492,1.4938,0,,0.7385
limit,1,0,limited,8,-16.0000,swapped,-42.5574,-23.4287,47.1522,48.3118,29.3297,30.4015,-16.7208,41.0681,65600,247,5,40,16365,16,4,17590.5566,0,0,9707,6514,1.5050,0,,0.7140
limit,1,0,limited,9,-16.0000,swapped,-40.7155,-23.3897,44.5966,46.2075,29.1043,30.4608,-16.7162,41.1864,65561,-471,6,40,16352,29,11,18128.6849,0,0,9732,6480,1.5152,0,,0.7110
limit,1,0,limited,10,-16.0000,swapped,-43.4247,-23.6061,48.3700,49.6552,29.6073,30.7701,-16.7107,41.1533,65727,-147,5,40,16365,16,4,16767.5969,0,0,9753,6479,1.5090,0,,0.8024
limit,1,0,limited,11,-16.0000,swapped,-43.2917,-23.5181,48.1623,49.7338,29.5560,30.6437,-16.7120,41.2642,65344,107,6,40,16372,9,3,16616.7947,0,0,9733,6478,1.5092,0,,0.7321
limit,1,0,limited,12,-16.0000,swapped,-43.8049,-23.6440,48.7672,49.7391,29.6934,30.9188,-16.7123,41.3502,65883,-150,4,40,16368,13,4,16571.8230,0,0,9766,6484,1.5036,0,,0.8775
limit,1,0,limited,13,-16.0000,swapped,-43.5256,-23.5295,48.3909,49.8996,29.5130,30.6553,-16.7103,41.3520,65253,417,6,40,16373,8,2,16257.9217,0,0,9724,6501,1.5055,0,,0.7880
limit,1,0,limited,14,-16.0000,swapped,-42.7752,-23.4891,47.2823,48.4528,29.2918,30.5954,-16.7193,41.4118,65726,-316,5,40,16367,14,5,17679.3106,0,0,9754,6487,1.5077,0,,0.7562
limit,1,0,limited,15,-16.0000,swapped,-43.1846,-23.4117,48.0643,49.3839,29.1253,30.3977,-16.7128,41.3254,65477,240,7,40,16377,4,1,16085.5344,0,0,9738,6502,1.5114,0,,0.7818
limit,1,0,limited,16,-16.0000,swapped,-42.0464,-23.4475,46.8596,48.2287,29.5447,30.6357,-16.7230,41.3567,65451,-16,6,40,16352,29,8,17851.3698,0,0,9733,6497,1.5091,0,,0.7630
limit,1,0,limited,17,-16.0000,swapped,-41.9867,-23.5018,46.7350,47.5005,29.4707,30.4326,-16.7207,41.3210,65591,397,5,40,16363,18,6,17844.3498,0,0,9717,6529,1.5091,0,,0.7267
limit,1,0,limited,18,-16.0000,swapped,-42.4659,-23.4814,47.1576,48.0385,29.3291,30.4689,-16.7198,41.3115,65543,-55,5,40,16361,20,5,17877.1007,0,0,9720,6525,1.5080,0,,0.7062
limit,1,0,limited,19,-16.0000,swapped,-43.5904,-23.5035,48.5188,49.6090,29.4327,30.5357,-16.7183,41.2105,65415,-219,6,40,16373,8,2,16318.3096,0,0,9722,6503,1.5101,0,,0.7012
limit,1,0,limited,20,-16.0000,swapped,-44.4430,-23.5870,49.5963,50.4286,29.6758,30.9435,-16.7176,41.1886,65873,-111,4,40,16381,0,0,15657.7173,0,0,9753,6512,1.5081,0,,0.7179
limit,1,0,limited,21,-16.0000,swapped,-42.1248,-23.4179,47.0453,48.1058,29.1911,30.3585,-16.7181,41.2044,65539,-315,6,40,16356,25,7,17962.8066,0,0,9769,6489,1.5084,0,,0.7257
limit,1,0,limited,22,-16.0000,swapped,-42.9029,-23.4759,48.1355,49.0718,29.3450,30.4153,-16.7260,41.2681,65269,-12,5,40,16360,21,6,17031.9548,0,0,9750,6475,1.5040,0,,0.7248
limit,1,0,limited,23,-16.0000,swapped,-43.2406,-23.5361,48.4426,49.2090,29.5589,30.5705,-16.7287,41.3345,65564,386,5,40,16372,9,3,17809.0363,0,0,9733,6505,1.5020,0,,0.7580
limit,2,0,limited,0,-16.0000,swapped,-27.6033,-27.6033,33.6268,30.5416,33.6268,30.5416,-14.6267,-114.1869,64314,3710,2,40,16381,0,0,12600.9049,0,1,7349,-3740,1.0233,0,,3.1614
limit,2,0,limited,1,-16.0000,swapped,-32.7820,-27.4568,39.1360,35.8434,33.6459,30.5074,-14.6257,-112.9503,64752,2265,1,40,16381,0,0,13102.9022,0,0,7370,-3591,1.0427,0,,0.8525
limit,2,0,limited,2,-16.0000,swapped,-37.8688,-27.5337,44.5627,41.2672,33.5579,30.5896,-14.5853,-113.0555,65206,1294,1,40,16381,0,0,12903.6474,0,0,7387,-3509,1.0549,0,,0.8479
limit,2,0,limited,3,-16.0000,swapped,-41.9602,-27.6309,49.7968,46.6053,33.7246,30.6832,-14.5361,-113.5751,65469,757,1,40,16381,0,0,13230.3789,0,0,7404,-3465,1.0613,0,,1.0281
limit,2,0,limited,4,-16.0000,swapped,-43.7063,-27.5952,53.0806,49.8942,33.6345,30.6575,-14.5049,-114.1375,65222,371,1,40,16381,0,0,13884.4617,0,0,7396,-3436,1.0654,0,,1.0641
limit,2,0,limited,5,-16.0000,swapped,-45.2679,-27.4492,55.1478,52.2466,33.5767,30.4569,-14.4872,-114.5349,65623,46,1,40,16381,0,0,13991.2969,0,0,7402,-3436,1.0669,0,,1.0559
limit,2,0,limited,6,-16.0000,swapped,-44.7506,-27.4480,52.6472,49.9640,33.3888,30.4917,-14.4688,-114.7398,65347,262,2,40,16381,0,0,14426.7291,0,0,7398,-3416,1.0684,0,,0.9517
limit,2,0,limited,7,-16.0000,swapped,-47.0208,-27.7114,57.9019,55.6751,33.8405,30.6893,-14.4611,-115.0416,65571,24,1,40,16381,0,0,13373.5620,0,0,7401,-3416,1.0641,0,,0.9596
limit,2,0,limited,8,-16.0000,swapped,-47.5510,-27.6363,58.4818,56.3300,33.8198,30.5842,-14.4520,-115.0612,65647,-13,1,40,16381,0,0,13387.4038,0,0,7407,-3420,1.0598,0,,0.9330
limit,2,0,limited,9,-16.0000,swapped,-47.9572,-27.7252,58.5864,56.5366,33.9438,30.8305,-14.4443,-115.1330,65394,44,1,40,16381,0,0,13349.6572,0,0,7400,-3414,1.0544,0,,0.7069
limit,2,0,limited,10,-16.0000,swapped,-48.3084,-27.6800,59.0218,56.8558,33.7644,30.6086,-14.4456,-115.2267,65792,-169,1,40,16381,0,0,12992.4376,0,0,7410,-3430,1.0517,0,,0.7017
limit,2,0,limited,11,-16.0000,swapped,-48.0066,-27.5762,56.7447,54.7605,33.5696,30.5686,-14.4427,-115.1432,65424,50,1,40,16381,0,0,14029.3855,0,0,7405,-3424,1.0484,0,,0.7413
limit,2,0,limited,12,-16.0000,swapped,-48.6099,-27.4488,58.5098,56.7043,33.4331,30.3909,-14.4472,-115.1640,65643,-74,1,40,16381,0,0,12886.8334,0,0,7409,-3431,1.0457,0,,0.8821
limit,2,0,limited,13,-16.0000,swapped,-47.7047,-27.5178,56.2959,54.3036,33.8518,30.6019,-14.4516,-115.2770,65578,-7,1,40,16381,0,0,14381.6508,0,0,7411,-3432,1.0435,0,,0.8683
limit,2,0,limited,14,-16.0000,swapped,-47.5614,-27.4842,55.3872,53.1355,33.6635,30.4524,-14.4531,-115.1272,65580,-28,1,40,16381,0,0,14444.7252,0,0,7413,-3435,1.0422,0,,0.8894
limit,2,0,limited,15,-16.0000,swapped,-48.2314,-27.5640,56.1958,54.3110,33.5806,30.5091,-14.4559,-115.1131,65392,36,1,40,16381,0,0,14323.8308,0,0,7406,-3429,1.0393,0,,0.8188
limit,2,0,limited,16,-16.0000,swapped,-49.8496,-27.6391,58.8352,57.2681,33.6880,30.5074,-14.4580,-115.1678,65618,-19,0,40,16381,0,0,13177.7568,0,0,7410,-3432,1.0356,0,,0.9042
limit,2,0,limited,17,-16.0000,swapped,-50.6738,-27.6894,60.3601,58.6559,33.9256,30.8715,-14.4550,-115.1236,65411,-102,0,40,16381,0,0,12676.1075,0,0,7400,-3435,1.0304,0,,0.7694
limit,2,0,limited,18,-16.0000,swapped,-48.5061,-27.4863,56.3696,54.4002,33.4967,30.3938,-14.4596,-115.1945,65474,-68,1,40,16381,0,0,14525.0138,0,0,7395,-3437,1.0321,0,,0.8709
limit,2,0,limited,19,-16.0000,swapped,-49.5568,-27.5486,58.0321,56.0761,33.6559,30.4237,-14.4550,-115.0008,65553,154,0,40,16381,0,0,13703.2145,0,0,7400,-3429,1.0316,0,,0.8444
limit,2,0,limited,20,-16.0000,swapped,-49.9760,-27.5752,58.1982,56.4785,33.8200,30.5555,-14.4487,-115.1183,65475,-12,0,40,16381,0,0,14232.0473,0,0,7396,-3428,1.0296,0,,0.7552
limit,2,0,limited,21,-16.0000,swapped,-49.7209,-27.6037,57.5773,55.8504,33.7516,30.6238,-14.4479,-115.1196,65538,24,0,40,16381,0,0,13710.3180,0,0,7397,-3427,1.0293,0,,1.0063
limit,2,0,limited,22,-16.0000,swapped,-50.1294,-27.5304,58.3949,56.4094,33.5220,30.5499,-14.4427,-115.1420,65501,135,0,40,16381,0,0,13762.0715,0,0,7399,-3418,1.0279,0,,0.7745
limit,2,0,limited,23,-16.0000,swapped,-50.0671,-27.6462,57.7352,55.2867,33.7214,30.5718,-14.4456,-115.1299,65490,-65,0,40,16381,0,0,14279.6656,0,0,7395,-3420,1.0268,0,,0.8272
limit,3,0,limited,0,-16.0000,swapped,-25.5327,-25.5327,28.5624,29.4498,28.5624,29.4498,-16.8211,165.7715,60989,1153,0,44,16381,0,0,12889.5426,0,1,10785,-1163,1.1400,0,,2.4797
limit,3,0,limited,1,-16.0000,swapped,-30.9735,-25.5724,34.3866,35.0212,28.9014,29.6702,-16.8138,166.1561,62910,601,0,44,16381,0,0,13998.4277,0,0,10574,-1090,1.2819,0,,0.7460
limit,3,0,limited,2,-16.0000,swapped,-35.8220,-25.4961,39.1312,39.9075,28.6000,29.4588,-16.6603,166.1360,64120,260,1,44,16381,0,0,15554.4837,0,0,10462,-1057,1.4172,0,,0.7182
limit,3,0,limited,3,-16.0000,swapped,-39.7279,-25.4829,43.6671,44.1851,28.6598,29.4588,-16.4911,165.9988,64605,310,2,44,16373,8,2,16870.9138,0,0,10390,-1025,1.5247,0,,0.7172
limit,3,0,limited,4,-16.0000,swapped,-42.4241,-25.5307,46.6229,47.1572,28.5796,29.5387,-16.3619,165.8673,65009,128,2,44,16364,17,5,17163.4585,0,0,10349,-1011,1.6063,0,,0.7655
limit,3,0,limited,5,-16.0000,swapped,-42.9111,-25.6016,47.6922,48.5266,28.7173,29.6320,-16.2626,165.7416,65137,72,3,44,16348,33,9,18000.2644,0,0,10318,-1002,1.6630,0,,0.7821
limit,3,0,limited,6,-16.0000,swapped,-40.9924,-25.5314,46.7575,47.2407,28.6402,29.5908,-16.2018,165.6406,65366,27,3,44,16319,62,20,19197.8320,0,0,10305,-998,1.7054,0,,0.7716
limit,3,0,limited,7,-16.0000,swapped,-41.4159,-25.4353,46.3383,46.6226,28.5812,29.3593,-16.1576,165.5899,65404,81,3,40,16321,60,21,19478.2916,0,0,10295,-991,1.7367,0,,0.8621
limit,3,0,limited,8,-16.0000,swapped,-38.9232,-25.3712,43.2565,43.5856,28.3922,29.4209,-16.1344,165.5798,65470,-48,4,42,16260,121,40,19997.6591,0,0,10289,-994,1.7588,0,,0.7171
limit,3,0,limited,9,-16.0000,swapped,-42.6319,-25.7368,48.0044,48.3599,28.8381,29.6591,-16.1109,165.5018,65553,-84,3,44,16326,55,19,18735.0972,0,0,10290,-1001,1.7686,0,,0.8817
limit,3,0,limited,10,-16.0000,swapped,-42.3548,-25.5976,47.6540,48.4157,28.8023,29.5470,-16.1009,165.5293,65409,14,3,43,16291,90,27,18812.0834,0,0,10280,-999,1.7762,0,,0.9026
limit,3,0,limited,11,-16.0000,swapped,-42.8810,-25.7808,48.2019,48.4900,28.9219,29.8045,-16.0902,165.5404,65601,-15,3,44,16335,46,16,18840.8457,0,0,10285,-1001,1.7804,0,,1.0675
limit,3,0,limited,12,-16.0000,swapped,-42.2842,-25.6375,47.6191,48.4636,28.7502,29.5596,-16.0841,165.5299,65435,61,3,44,16278,103,33,18353.1500,0,0,10278,-995,1.7823,0,,1.0391
limit,3,0,limited,13,-16.0000,swapped,-41.2978,-25.5250,45.9800,46.4170,28.5488,29.5149,-16.0847,165.5677,65581,-80,3,40,16290,91,31,19968.9718,0,0,10281,-1002,1.7875,0,,0.8362
limit,3,0,limited,14,-16.0000,swapped,-41.5178,-25.3970,46.8613,47.5643,28.3907,29.3245,-16.0790,165.5480,65524,73,3,40,16270,111,33,18255.2465,0,0,10281,-996,1.7915,0,,0.7085
limit,3,0,limited,15,-16.0000,swapped,-40.1475,-25.4973,45.3174,45.7438,28.8261,29.5568,-16.0844,165.5224,65523,-40,3,40,16285,96,33,20281.8944,0,0,10280,-999,1.7915,0,,0.8965
limit,3,0,limited,16,-16.0000,swapped,-39.9234,-25.5343,44.8406,44.8981,28.7010,29.3695,-16.0817,165.5514,65543,125,3,43,16271,110,38,20324.4766,0,0,10282,-989,1.7896,0,,1.0394
limit,3,0,limited,17,-16.0000,swapped,-40.6177,-25.5171,45.2268,45.5705,28.5822,29.4181,-16.0816,165.5610,65480,2,3,42,16285,96,33,20165.5311,0,0,10278,-988,1.7903,0,,1.0007
limit,3,0,limited,18,-16.0000,swapped,-42.2291,-25.5571,47.4986,48.0314,28.6804,29.4503,-16.0799,165.5175,65532,-123,3,42,16272,109,34,18651.9856,0,0,10277,-998,1.7912,0,,0.9884
limit,3,0,limited,19,-16.0000,swapped,-44.2314,-25.7320,49.6609,50.4579,28.9092,29.8403,-16.0760,165.5102,65572,-24,3,40,16323,58,16,17854.0843,0,0,10280,-1000,1.7948,0,,0.9867
limit,3,0,limited,20,-16.0000,swapped,-39.7999,-25.4085,45.0917,45.1591,28.4699,29.3107,-16.0825,165.5133,65557,-117,3,40,16253,128,44,20437.4897,0,0,10281,-1009,1.7946,0,,0.9066
limit,3,0,limited,21,-16.0000,swapped,-40.8054,-25.4912,46.4762,46.5645,28.6139,29.3475,-16.0812,165.5815,65508,-16,3,42,16272,109,34,19481.6674,0,0,10279,-1010,1.7922,0,,0.7334
limit,3,0,limited,22,-16.0000,swapped,-41.7301,-25.5550,47.2520,47.4234,28.8054,29.4895,-16.0793,165.5624,65528,162,3,40,16300,81,27,20172.7279,0,0,10280,-997,1.7897,0,,0.7200
limit,3,0,limited,23,-16.0000,swapped,-40.8868,-25.5352,46.3829,46.3587,28.7546,29.5519,-16.0822,165.5917,65529,-33,3,40,16266,115,37,19438.6245,0,0,10279,-999,1.7943,0,,0.7342
